# -----------------------------------------------------------------------------
# cells.tcl
# Hold buffer share and threshold mix
# -----------------------------------------------------------------------------

# Needs results and report_stage. Hold cells are those the hold repairs
# named, standard cells are all but taps, fill, decap and blocks. Spare
# cells are counted apart and stay out of both shares.
proc cell_mix {file_name} {
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
  set area(all)   0.0
  set area(hold)  0.0
  set area(spare) 0.0
  set count(all)   0
  set count(hold)  0
  set count(slvt)  0
  set count(spare) 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock] || [string match {TAPCELL*} $name] || [string match {FILLER*} $name] || [string match {DECAP*} $name]} {
      continue
    }
    set cell_area [expr {[$master getWidth] * [$master getHeight] / double($dbu) / $dbu}]
    if {[string match spare_* [$inst getName]]} {
      set area(spare) [expr {$area(spare) + $cell_area}]
      incr count(spare)
      continue
    }
    set area(all) [expr {$area(all) + $cell_area}]
    incr count(all)
    if {[string match *_SL $name]} {
      incr count(slvt)
    }
    if {[string match hold* [$inst getName]]} {
      set area(hold) [expr {$area(hold) + $cell_area}]
      incr count(hold)
    }
  }
  set report [open $file_name w]
  puts $report [format "%-22s %10s %10s %8s" item cells area_um2 share]
  puts $report [format "%-22s %10d %10.1f %8s" "standard cells" $count(all) $area(all) -]
  puts $report [format "%-22s %10d %10.1f %7.2f%%" "hold cells" $count(hold) $area(hold) [expr {100.0 * $area(hold) / $area(all)}]]
  puts $report [format "%-22s %10d %10s %7.2f%%" "SLVT cells" $count(slvt) - [expr {100.0 * $count(slvt) / $count(all)}]]
  puts $report [format "%-22s %10d %10.1f %7.2f%%" "spare cells" $count(spare) $area(spare) [expr {100.0 * $area(spare) / $area(all)}]]
  close $report
}
