# -----------------------------------------------------------------------------
# port_views.tcl
# Partition timing view and SPEF of one corner
# -----------------------------------------------------------------------------

# VIEWS_DATABASE names the routed partition, VIEWS_PARASITICS the parasitics
# folder of its sign-off run and VIEWS_OUT the folder written. One corner a
# session, since with several loaded every view takes the slow clock-to-output.
set database   $::env(VIEWS_DATABASE)
set parasitics $::env(VIEWS_PARASITICS)
set out        $::env(VIEWS_OUT)
set ::env(IBUF_VIEW) 1

read_db $database
source flow/common/liberty.tcl
source flow/common/setup.tcl

# Sign-off's own extraction, so that the arcs time the wires as sign-off does
set spef $parasitics/$corner.spef
read_spef $spef
file copy -force $spef $out/ibuf_port_$corner.spef

set ::clock_tree_built 1
read_sdc constraints/ibuf_port.sdc
set_propagated_clock [all_clocks]

set model $out/ibuf_port_$corner.lib
write_timing_model -library_name ibuf_port_$corner -cell_name ibuf_port $model

source flow/handoff/tables.tcl

# -----------------------------------------------------------------------------
# Reset pins
# -----------------------------------------------------------------------------

# The model writer leaves out exceptions with -to, so the reset bound (a
# set_max_delay -ignore_clock_latency to the synchronizers) comes out as an
# ordinary setup arc against the clock pin, less the partition's own clock
# insertion up to the synchronizers. The top's bound ignores clock latency,
# so that insertion is added back to each reset pin's setup arcs: the latest
# early arrival at a synchronizer of the arc's clock, taken again for every
# clock transition of the table's rows.
set synchronizers [dict create]
foreach reset {core_rst_n rx_rst_n} {
  foreach path [find_timing_paths -from [get_ports $reset] -path_delay max -group_path_count 1000 -endpoint_path_count 1] {
    dict lappend synchronizers $reset,[get_name [get_property $path endpoint_clock]] [get_property $path endpoint_clock_pin]
  }
}

proc insertion {synchronizers indices place value} {
  global arrivals
  dict with place {}
  if {$type ne "setup_rising" || $table ni {rise_constraint fall_constraint} || $pin ni {core_rst_n rx_rst_n}} {
    return $value
  }
  if {![dict exists $synchronizers $pin,$related]} {
    error "port_views: no synchronizer of $related behind $pin"
  }
  set transition [lindex [dict get $indices $template] $row]
  set key $pin,$related,$transition
  if {![info exists arrivals($key)]} {
    set_input_transition $transition [get_ports $related]
    set arrivals($key) [tcl::mathfunc::max {*}[lmap clock_pin [dict get $synchronizers $pin,$related] {
      get_property $clock_pin arrival_min_rise
    }]]
  }
  return [format %.2f [expr {$value + $arrivals($key)}]]
}
edit_tables $model [list insertion $synchronizers [table_indices $model]]

# -----------------------------------------------------------------------------
# Margins
# -----------------------------------------------------------------------------

# Margins by pin group and corner, in ps. Each is the most that the group
# read optimistic in the top against flat timing at that corner (integration
# notes, section 9.2), rounded up.
set margins {
  {beat_*}        hold  {SS 11 TT 8 FF 6}
  {region_free*}  hold  {SS 8  TT 3 FF 0}
  {cnt_*}         hold  {SS 6  TT 4 FF 3}
}
edit_tables $model [list margin $margins $corner]
