# -----------------------------------------------------------------------------
# shares.tcl
# Hold buffer area and SLVT count of a routed level
# -----------------------------------------------------------------------------

# Environment: SHARES_DEF, SHARES_LEFS (a list) and SHARES_OUT, a TSV file.
# SHARES_EDIT may name a script that alters the design first.
foreach lef $::env(SHARES_LEFS) {
  read_lef $lef
}
read_def $::env(SHARES_DEF)
set block [ord::get_db_block]

if {[info exists ::env(SHARES_EDIT)] && $::env(SHARES_EDIT) ne ""} {
  source $::env(SHARES_EDIT)
}

# Standard cells with a signal pin count; taps, fillers and decaps do not.
# The hold repair names each buffer it adds hold followed by a number, and
# the top's MAC bus hold delay names its cells hold_mac_. Only those count
# as hold buffers. Delay cells under other names are counted apart, to show
# what the name rule leaves out. Spare cells
# (spare_*) are counted apart too and stay out of both shares.
set dbu [$block getDbUnitsPerMicron]
array set total {cells 0 area 0.0 hold 0 hold_area 0.0 slvt 0 other_delay 0 other_delay_area 0.0 spares 0 spare_area 0.0}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![string match CORE* [$master getType]] || [$master getType] eq "CORE_SPACER" || [$master getType] eq "CORE_WELLTAP"} {
    continue
  }
  set signals 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
      incr signals
    }
  }
  if {!$signals} {
    continue
  }
  set name [$master getName]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[string match spare_* [$inst getName]]} {
    incr total(spares)
    set total(spare_area) [expr {$total(spare_area) + $area}]
    continue
  }
  incr total(cells)
  set total(area) [expr {$total(area) + $area}]
  if {[string match *_ASAP7_75t_SL $name]} {
    incr total(slvt)
  }
  if {[regexp {^hold([0-9]+|_mac_.+)$} [$inst getName]]} {
    incr total(hold)
    set total(hold_area) [expr {$total(hold_area) + $area}]
  } elseif {[string match HB* $name]} {
    incr total(other_delay)
    set total(other_delay_area) [expr {$total(other_delay_area) + $area}]
  }
}

set file [open $::env(SHARES_OUT) w]
puts $file [join {cells cell_area_um2 hold_buffers hold_area_um2 slvt_cells other_delay_cells other_delay_area_um2 \
  spare_cells spare_area_um2} \t]
puts $file [join [list $total(cells) [format %.2f $total(area)] $total(hold) [format %.2f $total(hold_area)] \
  $total(slvt) $total(other_delay) [format %.2f $total(other_delay_area)] $total(spares) [format %.2f $total(spare_area)]] \t]
close $file
