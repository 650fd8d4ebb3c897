# -----------------------------------------------------------------------------
# report.tcl
# Slack per clock, worst paths and design size
# -----------------------------------------------------------------------------

# Needs results and a stage name in report_stage
file mkdir $results/reports
set prefix $results/reports/$report_stage

# Worst and total negative setup slack per clock, worst hold slack, and the
# worst setup path with its depth in cells. Crossings and resets, bounded by
# set_max_delay, stand in the path report.
set summary [open $prefix.timing.txt w]
puts $summary [format "%-12s %9s %9s %9s %7s %6s  %s" clock wns_ps tns_ps hold_ps failing depth "worst path"]
foreach group [lmap clock [all_clocks] {get_name $clock}] {
  set worst [lindex [find_timing_paths -path_delay max -group_path_count 1 -path_group $group] 0]
  if {$worst eq ""} {
    continue
  }
  set total 0.0
  set failing 0
  foreach path [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max 0 -path_group $group] {
    set total [expr {$total + [get_property $path slack]}]
    incr failing
  }
  set hold [lindex [find_timing_paths -path_delay min -group_path_count 1 -path_group $group] 0]
  set hold_slack [expr {$hold eq "" ? "-" : [format %.1f [get_property $hold slack]]}]
  set depth -1
  foreach point [get_property $worst points] {
    if {[get_property [get_property $point pin] direction] eq "output"} {
      incr depth
    }
  }
  puts $summary [format "%-12s %9.1f %9.1f %9s %7d %6d  %s -> %s" $group \
    [get_property $worst slack] $total $hold_slack $failing $depth \
    [get_full_name [get_property $worst startpoint]] [get_full_name [get_property $worst endpoint]]]
}
close $summary

report_checks -path_delay max -group_path_count 5 -fields {fanout cap slew} -digits 1 > $prefix.paths.txt
report_checks -path_delay min -group_path_count 2 -digits 1                        > $prefix.hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators              > $prefix.electrical.txt
report_design_area                                                                > $prefix.area.txt

# Cells by threshold; SLVT may be at most 32% of the cells. Spare cells are
# counted apart.
set counts {LVT 0 SLVT 0 other 0 spare 0}
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match spare_* [$inst getName]]} {
    dict incr counts spare
  } elseif {[string match *_ASAP7_75t_SL $master]} {
    dict incr counts SLVT
  } elseif {[string match *_ASAP7_75t_L $master]} {
    dict incr counts LVT
  } else {
    dict incr counts other
  }
}
set cells [expr {[dict get $counts LVT] + [dict get $counts SLVT]}]
set threshold [open $prefix.vt.txt w]
puts $threshold [format "%-6s %8d" LVT [dict get $counts LVT]]
puts $threshold [format "%-6s %8d  %.1f%%" SLVT [dict get $counts SLVT] [expr {100.0 * [dict get $counts SLVT] / max(1, $cells)}]]
puts $threshold [format "%-6s %8d" other [dict get $counts other]]
puts $threshold [format "%-6s %8d" spare [dict get $counts spare]]
close $threshold
