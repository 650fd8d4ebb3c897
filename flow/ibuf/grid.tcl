# -----------------------------------------------------------------------------
# grid.tcl
# VDD and VSS grid from M1 rails to M9 straps
# -----------------------------------------------------------------------------

source flow/ibuf/read.tcl
read_physical
read_db $results/3_pins.odb

# Supplies
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Rows and straps of the top
# M8 and M9 carry the whole supply. Straps of 1.6 um every 5.2 um a rail,
# 1.0 um apart as the wide-metal spacing asks, cover 62% of each layer and
# give an effective sheet of about 1.3 ohm a square, sized for the SRAM
# columns at 15 and 3.75 mW a macro in the 1.25 GHz grade. At 8 um, with M7
# at half the density, sign-off read 1.88% of VSS drop beside the column
# tops, over the top's 1.7% share.
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12  -spacing 0.072 -pitch 5.4  -offset 0.300
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4  -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.544 -pitch 5.4  -offset 2.0
add_pdn_stripe -grid core -layer M8 -width 1.6   -spacing 1.0   -pitch 5.2  -offset 2.0
add_pdn_stripe -grid core -layer M9 -width 1.6   -spacing 1.0   -pitch 5.2  -offset 2.0

# Cut pitches keep V6 and V8 arrays inside the deck's spacing rules.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# SRAMs, M4 pins to the M5 straps above them
define_pdn_grid -name sram -macro -cells {fakeram7_256x256 fakeram7_256x32} \
  -voltage_domains CORE -halo {1.0 1.0 1.0 1.0}
add_pdn_connect -grid sram -layers {M4 M5}

# Partitions, M6 pins to the M7 straps above them
define_pdn_grid -name partition -macro -cells ibuf_port \
  -voltage_domains CORE -halo {1.0 1.0 1.0 1.0}
add_pdn_connect -grid partition -layers {M6 M7} -cut_pitch {0.078 0.078}

pdngen

# Rail ends beside macros
# Rows stop 2 um short of a macro, where the 5.4 um strap pitch can leave up
# to a whole pitch of M1 and M2 rail past the last M5 strap. Cells there draw
# their current along the rail alone, and a cluster of clock and slew
# buffers in one such end drew 12.5 mV of VDD. Cells are kept off the part of
# every row end that lies more than half a pitch past its strap.
set block     [ord::get_db_block]
set dbu       [$block getDbUnitsPerMicron]
set rail_reach [expr {round(2.7 * $dbu)}]
set straps [dict create VDD {} VSS {}]
foreach net {VDD VSS} {
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M5"} {
        continue
      }
      dict lappend straps $net [list [expr {([$box xMin] + [$box xMax]) / 2}] [$box yMin] [$box yMax]]
    }
  }
}

proc strap_beside {straps net row_y0 row_y1 x side} {
  set best ""
  foreach strap [dict get $straps $net] {
    lassign $strap strap_x strap_y0 strap_y1
    if {$strap_y0 > $row_y0 || $strap_y1 < $row_y1} {
      continue
    }
    if {$side eq "left" && $strap_x <= $x && ($best eq "" || $strap_x > $best)} {
      set best $strap_x
    }
    if {$side eq "right" && $strap_x >= $x && ($best eq "" || $strap_x < $best)} {
      set best $strap_x
    }
  }
  return $best
}

# Fixed cells (end caps and taps) by row
set fixed_cells [dict create]
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    continue
  }
  set box [$inst getBBox]
  dict lappend fixed_cells [$box yMin] [list [$box xMin] [$box xMax]]
}

set rail_ends [dict create]
foreach row [$block getRows] {
  set box [$row getBBox]
  set y0 [$box yMin]
  set y1 [$box yMax]
  set row_fixed {}
  if {[dict exists $fixed_cells $y0]} {
    set row_fixed [dict get $fixed_cells $y0]
  }
  foreach {end side} [list [$box xMax] left [$box xMin] right] {
    set reach {}
    foreach net {VDD VSS} {
      lappend reach [strap_beside $straps $net $y0 $y1 $end $side]
    }
    if {"" in $reach} {
      continue
    }
    if {$side eq "left"} {
      set from [expr {[tcl::mathfunc::min {*}$reach] + $rail_reach}]
      set to   $end
    } else {
      set from $end
      set to   [expr {[tcl::mathfunc::max {*}$reach] - $rail_reach}]
    }

    # The row's end cap stays outside the blockage, which stops at it
    foreach cell $row_fixed {
      lassign $cell cell_x0 cell_x1
      if {$cell_x1 <= $from || $cell_x0 >= $to} {
        continue
      }
      if {$side eq "left"} {
        set to [expr {min($to, $cell_x0)}]
      } else {
        set from [expr {max($from, $cell_x1)}]
      }
    }
    if {$to > $from} {
      dict lappend rail_ends [list $from $to] [list $y0 $y1]
    }
  }
}

# One blockage for each run of abutting rows with the same end
set blocked 0
dict for {span rows} $rail_ends {
  lassign $span from to
  set rows [lsort -integer -index 0 $rows]
  lassign [lindex $rows 0] run_y0 run_y1
  foreach row [lrange $rows 1 end] {
    lassign $row y0 y1
    if {$y0 == $run_y1} {
      set run_y1 $y1
      continue
    }
    odb::dbBlockage_create $block $from $run_y0 $to $run_y1
    incr blocked
    set run_y0 $y0
    set run_y1 $y1
  }
  odb::dbBlockage_create $block $from $run_y0 $to $run_y1
  incr blocked
}
puts "grid: [dict size $rail_ends] rail ends past half a strap pitch, $blocked placement blockages"

save_stage 4_grid
