# -----------------------------------------------------------------------------
# flat_timing.tcl
# Flat routed timing of one level, mode and corner
# -----------------------------------------------------------------------------

# Environment: MEASURE_LEVEL (ibuf or ibuf_port), MEASURE_CORNER, IBUF_MODE,
# MEASURE_OUT (prefix of the result files), MEASURE_TOP_NETLIST and
# MEASURE_TOP_SPEF, and at the top MEASURE_PORT_NETLIST and MEASURE_PORT_SPEF.
# MEASURE_EDIT may name a script that alters the timing after the constraints.
set level  $::env(MEASURE_LEVEL)
set corner $::env(MEASURE_CORNER)
set out    $::env(MEASURE_OUT)

# -----------------------------------------------------------------------------
# Cells, SRAMs and netlists
# -----------------------------------------------------------------------------

set platform $::env(FLOW_HOME)/platforms/asap7
foreach vt {LVT SLVT} {
  foreach group {AO INVBUF OA SIMPLE SEQ} {
    foreach file [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_*.lib*] {
      read_liberty $file
    }
  }
}
read_liberty $platform/lib/NLDM/fakeram7_256x256.lib
read_liberty $platform/lib/NLDM/fakeram7_256x32.lib

# The partition is read as its own routed netlist, never as its timing view
if {$level eq "ibuf"} {
  read_verilog $::env(MEASURE_PORT_NETLIST)
}
read_verilog $::env(MEASURE_TOP_NETLIST)
link_design $level

# -----------------------------------------------------------------------------
# Parasitics
# -----------------------------------------------------------------------------

read_spef $::env(MEASURE_TOP_SPEF)
set partitions {}
if {$level eq "ibuf"} {
  set partitions [lmap cell [get_cells -filter "ref_name == ibuf_port" *] {get_full_name $cell}]
  if {[llength $partitions] != 4} {
    error "flat_timing: [llength $partitions] ibuf_port instances at the top, not 4"
  }
  foreach partition $partitions {
    read_spef -path $partition $::env(MEASURE_PORT_SPEF)
  }
}

# -----------------------------------------------------------------------------
# Constraints
# -----------------------------------------------------------------------------

set ::clock_tree_built 1
read_sdc constraints/$level.sdc
set_propagated_clock [all_clocks]

# Core period of design.json, which both levels' constraints must hold
package require json
set file [open design.json]
set design [json::json2dict [read $file]]
close $file
set core_periods {}
if {[dict exists $design clocks]} {
  foreach clock [dict get $design clocks] {
    if {[dict exists $clock port] && [dict get $clock port] eq "core_clk" && [dict exists $clock period_ns]} {
      lappend core_periods [dict get $clock period_ns]
    }
  }
}
if {[llength $core_periods] != 1 || ![string is double -strict [lindex $core_periods 0]]} {
  error "flat_timing: design.json has [llength $core_periods] core_clk entries with a period_ns, not 1"
}
set core_period [expr {round(1000 * [lindex $core_periods 0])}]

set file [open constraints/ibuf_port.sdc]
set port_sdc [read $file]
close $file
if {![regexp -line {^set func_core_period\s+(\S+)\s*$} $port_sdc -> port_core_period]} {
  error "flat_timing: constraints/ibuf_port.sdc sets no func_core_period"
}
set level_core_period [expr {[info exists ::func_core_period] ? $::func_core_period : "no"}]
foreach {source value} [list constraints/$level.sdc $level_core_period constraints/ibuf_port.sdc $port_core_period] {
  if {![string is double -strict $value] || $value != $core_period} {
    error "flat_timing: $source has a func core period of $value ps, design.json $core_period ps"
  }
}

# The partition's crossings, as its own constraints derive them from the
# core period, for each copy on its own rx clock. The top's constraints
# leave them out, because the partition is timed alone there.
set half_core_period [expr {$core_period / 2}]
if {$partitions ne ""} {
  puts "crossings: core period $core_period ps, pointers and fill level $half_core_period ps, FIFO words $core_period ps"
}
foreach partition $partitions {
  set port [string index $partition end]
  set rx_clock [get_clocks rx_clk$port]
  set write_pointer_syncs [get_cells -hierarchical -filter "full_name =~ $partition/u_fifo*g_write_sync*stage1*" *]
  set read_pointer_syncs  [get_cells -hierarchical -filter "full_name =~ $partition/u_fifo*g_read_sync*stage1*" *]
  set fill_syncs          [get_cells -hierarchical -filter "full_name =~ $partition/u_fill_status*g_fill_sync*stage1*" *]
  set fifo_entries        [get_cells -hierarchical -filter "full_name =~ $partition/u_fifo*g_entry*stored*" *]

  # Gray-coded pointers and fill level, under half a core period
  set_max_delay $half_core_period -ignore_clock_latency -from $rx_clock -to $write_pointer_syncs
  set_false_path -hold -from $rx_clock -to $write_pointer_syncs
  set_max_delay $half_core_period -ignore_clock_latency -from [get_clocks core_clk] -to $read_pointer_syncs
  set_false_path -hold -from [get_clocks core_clk] -to $read_pointer_syncs
  set_max_delay $half_core_period -ignore_clock_latency -from [get_clocks core_clk] -to $fill_syncs
  set_false_path -hold -from [get_clocks core_clk] -to $fill_syncs

  # FIFO words, read at least two core cycles after their pointer step
  set_max_delay $core_period -ignore_clock_latency -from $fifo_entries -to [get_clocks core_clk]
  set_false_path -hold -from $fifo_entries -to [get_clocks core_clk]
}

# Optional planted fault
if {[info exists ::env(MEASURE_EDIT)] && $::env(MEASURE_EDIT) ne ""} {
  source $::env(MEASURE_EDIT)
}

# -----------------------------------------------------------------------------
# Slack per path group
# -----------------------------------------------------------------------------

set slack_file [open $out.slack.tsv w]
puts $slack_file [join {level mode corner check group wns_ps tns_ps failing worst_endpoint} \t]
foreach check {setup hold} delay {max min} {
  foreach group [sta::path_group_names] {
    if {$group eq "unconstrained"} {
      continue
    }
    set worst [lindex [find_timing_paths -path_delay $delay -group_path_count 1 -path_group [list $group]] 0]
    if {$worst eq ""} {
      continue
    }
    # Each search frees the paths of the one before
    set worst_slack    [get_property $worst slack]
    set worst_endpoint [get_full_name [get_property $worst endpoint]]
    set total 0.0
    set failing 0
    foreach path [find_timing_paths -path_delay $delay -group_path_count 1000000 -endpoint_path_count 1 \
                    -slack_max 0 -path_group [list $group]] {
      set total [expr {$total + [get_property $path slack]}]
      incr failing
    }
    puts $slack_file [join [list $level $::env(IBUF_MODE) $corner $check $group \
      [format %.1f $worst_slack] [format %.1f $total] $failing $worst_endpoint] \t]
  }
}
close $slack_file

report_checks -path_delay max -group_path_count 3 -digits 1 > $out.setup.txt
report_checks -path_delay min -group_path_count 3 -digits 1 > $out.hold.txt

# -----------------------------------------------------------------------------
# Clock arrivals at every sink
# -----------------------------------------------------------------------------

# Sinks below a clock gate, through buffers and inverters
proc gated_sinks {pin} {
  set sinks {}
  foreach load [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == input"] {
    set instance [get_cells -of_objects $load]
    if {[regexp {^(BUF|INV|HB)} [get_property $instance ref_name]]} {
      foreach output [get_pins -of_objects $instance -filter "direction == output"] {
        lappend sinks {*}[gated_sinks $output]
      }
    } else {
      lappend sinks [get_full_name $load]
    }
  }
  return $sinks
}

# Rising-edge arrivals, early and late, derates included, in ps from the
# clock's port. Kinds: flop, gated (behind a clock gate), gate (a clock
# gate's own clock pin) and sram. Both modes share the tree, so the
# functional mode alone writes them.
if {$::env(IBUF_MODE) eq "func"} {
  set gates [get_cells -hierarchical -filter "ref_name =~ ICG*" *]
  set behind_gate [dict create]
  foreach gate $gates {
    foreach sink [gated_sinks [get_pins [get_full_name $gate]/GCLK]] {
      dict set behind_gate $sink 1
    }
  }
  set gate_pins [lmap gate $gates {get_pins [get_full_name $gate]/CLK}]

  set arrival_file [open $out.arrivals.tsv w]
  puts $arrival_file [join {clock sink kind early_ps late_ps} \t]
  foreach pin [concat [all_registers -clock_pins] $gate_pins] {
    set sink [get_full_name $pin]
    set cell [get_property [get_cells -of_objects $pin] ref_name]
    if {[string match fakeram7* $cell]} {
      set kind sram
    } elseif {[string match ICG* $cell]} {
      set kind gate
    } elseif {[dict exists $behind_gate $sink]} {
      set kind gated
    } else {
      set kind flop
    }
    set late [get_property $pin arrival_max_rise]
    if {$late eq "" || [string match *INF* $late]} {
      continue
    }
    foreach clock [get_property $pin clocks] {
      puts $arrival_file [join [list [get_name $clock] $sink $kind \
        [format %.2f [get_property $pin arrival_min_rise]] [format %.2f $late]] \t]
    }
  }
  close $arrival_file
}
puts "flat_timing: $level $::env(IBUF_MODE) $corner done"
