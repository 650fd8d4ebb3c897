# -----------------------------------------------------------------------------
# share_report.tcl
# Hold buffer and SLVT shares of the cells
# -----------------------------------------------------------------------------

# Needs prefix from report.tcl. Only logic cells count: taps, decaps and
# fillers are left out of both shares. Hold repair names its cells hold*.
# Spare cells are counted apart and stay out of both shares.
source flow/common/spares.tcl
set dbu         [[ord::get_db_block] getDbUnitsPerMicron]
set hold_area   0.0
set hold_count  0
set cell_area   0.0
set cell_count  0
set slvt_count  0
set spare_area  0.0
set spare_count 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ni {CORE CORE_TIEHIGH CORE_TIELOW}} {
    continue
  }
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[string match spare_* [$inst getName]]} {
    set spare_area [expr {$spare_area + $area}]
    incr spare_count
    continue
  }
  if {[$master getType] ne "CORE"} {
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  incr cell_count
  if {[string match *_ASAP7_75t_SL [$master getName]]} {
    incr slvt_count
  }
  if {[string match hold* [$inst getName]]} {
    set hold_area [expr {$hold_area + $area}]
    incr hold_count
  }
}
lassign [spare_power] spare_flop_power spare_gate_power spare_corner

set share_file [open $prefix.shares.txt w]
puts $share_file [format "%-14s %10d" cells $cell_count]
puts $share_file [format "%-14s %10.1f um2" cell_area $cell_area]
puts $share_file [format "%-14s %10d" hold_buffers $hold_count]
puts $share_file [format "%-14s %10.1f um2" hold_area $hold_area]
puts $share_file [format "%-14s %10.1f %%" hold_share [expr {100.0 * $hold_area / max($cell_area, 1e-9)}]]
puts $share_file [format "%-14s %10d" slvt_cells $slvt_count]
puts $share_file [format "%-14s %10.1f %%" slvt_share [expr {100.0 * $slvt_count / max($cell_count, 1)}]]
puts $share_file [format "%-14s %10d" spare_cells $spare_count]
puts $share_file [format "%-14s %10.1f um2" spare_area $spare_area]
puts $share_file [format "%-14s %10.2f %%" spare_share [expr {100.0 * $spare_area / max($cell_area, 1e-9)}]]
puts $share_file [format "%-14s %10.3f uW at %s, flops %.3f uW" spare_power \
  [expr {1e6 * ($spare_flop_power + $spare_gate_power)}] $spare_corner [expr {1e6 * $spare_flop_power}]]
close $share_file
