# -----------------------------------------------------------------------------
# top_repair.tcl
# Hold repair of the top on the patched partition's views
# -----------------------------------------------------------------------------

# The top reads the patched partition's views (PORT_VIEWS) around release
# 1.1's routed top (IBUF_RESULTS) and writes into ECO_RESULTS. Where hold and
# setup keep their margins, the database is written again unchanged.
source flow/ibuf/read.tcl
set release $results
set results $::env(ECO_RESULTS)
file mkdir $results/reports
read_physical
read_corners {SS FF}
read_db $release/final.odb

set ::clock_tree_built 1
source flow/ibuf/constraints.tcl
unset_dont_use {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}
set block [ord::get_db_block]

# Margins
# This extraction reads hold up to 4.3 ps better than sign-off's, so hold
# keeps release 1.1's 5 ps (flow/ibuf/eco.tcl); 8 ps padded 1,542 ends that
# met sign-off. Setup keeps 20 ps, twice release 1.1's, since the new paths
# into the partitions cross the die.
set hold_margin  5.0
set setup_margin 20.0

source flow/common/rcx_rules.tcl
set rcx_rules [fitted_rules $results ibuf]

proc extract_routes {stage} {
  global rcx_rules results sdc
  extract_parasitics -ext_model_file $rcx_rules
  write_spef $results/$stage.spef
  foreach name {SS FF} {
    read_spef -corner $name $results/$stage.spef
  }
  read_sdc $sdc
  set_propagated_clock [all_clocks]
}

proc worst {delay scene} {
  set path [lindex [find_timing_paths -path_delay $delay -scene $scene -sort_by_slack -group_path_count 1] 0]
  return [list [get_property $path slack] [get_full_name [get_property $path endpoint]]]
}

proc timing_line {label} {
  set line [format "%-8s setup SS %7.1f ps (%s), hold SS %7.1f ps (%s), hold FF %7.1f ps (%s)" $label \
    {*}[worst max SS] {*}[worst min SS] {*}[worst min FF]]
  puts "top_repair: $line"
  return $line
}

extract_routes 1_repair_before
set before [timing_line before]
set hold_short [expr {min([lindex [worst min SS] 0], [lindex [worst min FF] 0]) < $hold_margin}]
set setup_short [expr {[lindex [worst max SS] 0] < $setup_margin}]

# -----------------------------------------------------------------------------
# Repair
# -----------------------------------------------------------------------------

# Only cells are added. Start cells are locked and dont_touch, and so are the
# clock nets, so that the tree, the pins and every start cell stay.
set added {}
if {$hold_short || $setup_short} {
  remove_fillers
  set start {}
  foreach inst [$block getInsts] {
    dict set start [$inst getName] [$inst getPlacementStatus]
    $inst setPlacementStatus LOCKED
  }
  set_dont_touch [get_cells *]
  foreach net [$block getNets] {
    if {[$net getSigType] eq "CLOCK"} {
      set_dont_touch [get_nets [$net getName]]
    }
  }
  global_route -start_incremental

  # The margin goes on the hold uncertainty, as in release 1.1's ECO, so
  # that only the ends that miss it are padded
  if {$setup_short} {
    repair_timing -setup -skip_cell_moves -skip_last_gasp -setup_margin $setup_margin
  }
  if {$hold_short} {
    set_clock_uncertainty -hold [expr {10.0 + $hold_margin}] [all_clocks]
    repair_timing -hold -skip_cell_moves -hold_margin -0.01 -max_buffer_percent 5
  }
  detailed_placement
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $start $name]} {
      $inst setPlacementStatus [dict get $start $name]
    } else {
      lappend added "$name [[$inst getMaster] getName]"
    }
  }
  check_placement
  unset_dont_touch [get_cells *]
  unset_dont_touch [get_nets *]
  global_route -end_incremental
  detailed_route \
    -bottom_routing_layer M2 \
    -top_routing_layer M7 \
    -output_drc $results/reports/1_repair.drc.rpt \
    -droute_end_iter 64 \
    -verbose 1
  if {[file size $results/reports/1_repair.drc.rpt] > 0} {
    error "top_repair: routing violations ($results/reports/1_repair.drc.rpt)"
  }
  filler_placement $fill_cells
  global_connect
  check_placement
  extract_routes 1_repair_after
}
set after [timing_line after]

# -----------------------------------------------------------------------------
# Results
# -----------------------------------------------------------------------------

set record [open $results/reports/1_repair.txt w]
puts $record $before
puts $record $after
puts $record "added [llength $added]"
foreach line $added {
  puts $record "added $line"
}
close $record

save_stage final
write_verilog $results/final.v
