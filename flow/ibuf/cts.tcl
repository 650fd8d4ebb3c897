# -----------------------------------------------------------------------------
# cts.tcl
# Clock trees and the core_clk skew schedule
# -----------------------------------------------------------------------------

source flow/ibuf/read.tcl
read_physical
read_timing
read_db $results/8_place.odb
source flow/ibuf/constraints.tcl
source flow/ibuf/clocks.tcl

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# -----------------------------------------------------------------------------
# Scheduled pins off the tree
# -----------------------------------------------------------------------------

# The tree builder would put the SRAMs and the partitions on one macro tree,
# clock the SRAMs far ahead of the flops and delay the whole register tree
# to lead the partitions' pins. Both are taken off here and hung on the
# register tree, each at its scheduled time, once it stands.
set sram_pins {}
set partition_pins {}
foreach inst [$block getInsts] {
  switch -glob [[$inst getMaster] getName] {
    fakeram7* {
      set iterm [$inst findITerm clk]
      lappend sram_pins $iterm
      $iterm disconnect
    }
    ibuf_port {
      set iterm [$inst findITerm core_clk]
      lappend partition_pins $iterm
      $iterm disconnect
    }
  }
}
puts "schedule: [llength $sram_pins] SRAM and [llength $partition_pins] partition clock pins taken off the tree"

# -----------------------------------------------------------------------------
# Trees
# -----------------------------------------------------------------------------

# SLVT buffers keep the top's insertion under 350 ps with room for the
# partitions' pins, which must lead the flops
set clock_buffers {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL}
clock_tree_synthesis \
  -buf_list $clock_buffers \
  -root_buf BUFx16f_ASAP7_75t_SL \
  -sink_clustering_size 24 \
  -sink_clustering_max_diameter 40 \
  -balance_levels
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# -----------------------------------------------------------------------------
# Scheduled pins
# -----------------------------------------------------------------------------

# Taps: the clock port and every driver of the ungated core_clk tree, as
# {net point arrival}
proc tree_taps {clock} {
  global dbu
  set taps {}
  foreach net [clock_tree_nets [port_net $clock]] {
    set driver [output_iterm_of_net $net]
    if {$driver ne "NULL"} {
      set time [rise_arrival [sta_pin $driver] $clock]
      set point [iterm_point $driver]
    } else {
      set bterm [lindex [$net getBTerms] 0]
      set box [$bterm getBBox]
      set point [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
      set time [rise_arrival [get_ports $clock] $clock]
    }
    if {$time ne ""} {
      lappend taps [list $net $point $time]
    }
  }
  return $taps
}



# Hangs a pin on the tap whose edge lands nearest its target. A buffer
# beside the tap and relays spread along the way drive the wire to the pin,
# so the tap, often a trunk net, takes no more than one input, and a long
# way stays fast. The taps that a wire and buffer estimate ranks first are tried
# on the timer, and the best is kept. Late is priced four times early,
# because an early landing can still be trimmed.
set wire_ps_per_um 0.25
set buffer_ps      22.0
set hang_tries     16

# Pins are hung for a landing this much early, because the trims after
# global routing can delay a pin but never advance it. Without it one SRAM
# pin landed 31 ps late at sign-off.
set hang_lead      12.0

proc landing_miss {time target} {
  return [expr {$time > $target ? 4.0 * ($time - $target) : $target - $time}]
}


proc midpoint {a b} {
  lassign $a ax ay
  lassign $b bx by
  return [list [expr {($ax + $bx) / 2.0}] [expr {($ay + $by) / 2.0}]]
}

proc hang_pin {iterm target taps name hang_buffer relays} {
  global wire_ps_per_um buffer_ps hang_tries hang_lead
  set target [expr {$target - $hang_lead}]
  set point [iterm_point $iterm]
  lassign $point x y
  set ranked {}
  foreach tap $taps {
    lassign $tap net tap_point time
    lassign $tap_point tap_x tap_y
    set distance [expr {abs($tap_x - $x) + abs($tap_y - $y)}]
    set landing [expr {$time + ($relays + 1) * $buffer_ps + $wire_ps_per_um * $distance}]
    lappend ranked [list [expr {[landing_miss $landing $target] + 0.05 * $distance}] $net $tap_point]
  }
  set ranked [lsort -real -index 0 $ranked]

  # Buffers from the pin back to the tap: the last one sits at the tap
  if {[$iterm getNet] ne "NULL"} {
    $iterm disconnect
  }
  $iterm connect [lindex $ranked 0 1]
  set chain {}
  set load [sta_pin $iterm]
  for {set index 0} {$index <= $relays} {incr index} {
    insert_buffer -buffer_cell $hang_buffer -load_pins $load \
      -location $point -buffer_name ${name}_clock -net_name ${name}_clock
    set buffer [[output_iterm_of_net [[lindex [concat [list $iterm] [lmap inst $chain {$inst findITerm A}]] end] getNet]] getInst]
    lappend chain $buffer
    set load [sta_pin [$buffer findITerm A]]
  }
  set input [[lindex $chain end] findITerm A]

  # Further taps are tried only while the landing stays late
  set best ""
  set best_miss 1e9
  set tried 0
  foreach candidate [lrange $ranked 0 [expr {4 * $hang_tries - 1}]] {
    if {[incr tried] > $hang_tries && $best_miss < 40.0} {
      break
    }
    lassign $candidate cost net tap_point
    place_chain $chain $input $net $tap_point $point
    estimate_parasitics -placement
    set time [rise_arrival [sta_pin $iterm] core_clk]
    set miss [landing_miss $time $target]
    if {$miss < $best_miss} {
      set best_miss $miss
      set best $candidate
    }
  }
  lassign $best cost net tap_point
  place_chain $chain $input $net $tap_point $point
  return $net
}

# Hangs a chain on a tap and spreads it evenly from the tap to the pin
proc place_chain {chain input net tap_point point} {
  $input disconnect
  $input connect $net
  lassign $tap_point tap_x tap_y
  lassign $point x y
  set count [llength $chain]
  for {set index 0} {$index < $count} {incr index} {
    set share [expr {double($index) / $count}]
    move_inst [lindex $chain $index] [list [expr {$x + ($tap_x - $x) * ($share + 1.0 / $count)}] [expr {$y + ($tap_y - $y) * ($share + 1.0 / $count)}]]
  }
}

proc trim_pin {iterm target name trim_buffer} {
  global buffer_ps
  lassign [iterm_point $iterm] x y
  for {set step 0} {$step < 6} {incr step} {
    estimate_parasitics -placement
    set pin [sta_pin $iterm]
    set time [rise_arrival $pin core_clk]
    if {$time eq "" || $target - $time < 0.6 * $buffer_ps} {
      return $time
    }
    insert_buffer -buffer_cell $trim_buffer -load_pins $pin \
      -location [list $x $y] -buffer_name ${name}_trim -net_name ${name}_trim
  }
  estimate_parasitics -placement
  return [rise_arrival [sta_pin $iterm] core_clk]
}

# Pin buffer
# The clock port has only a BUFx4 behind it. With the root and several hung
# pins on the port's own net, that net took 23 ps and left a 66 ps edge. One
# strong buffer at the pin drives them instead, and the partitions' trunks
# start there too.
set root_net  [port_net core_clk]
set root_load {}
foreach iterm [$root_net getITerms] {
  if {[$iterm isInputSignal]} {
    lappend root_load [sta_pin $iterm]
  }
}
set pin_box [[lindex [$root_net getBTerms] 0] getBBox]
set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2.0 / $dbu}]
set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2.0 / $dbu - 2.0}]
insert_buffer -buffer_cell BUFx16f_ASAP7_75t_SL -load_pins $root_load \
  -location [list $pin_x $pin_y] -buffer_name core_clk_pin -net_name core_clk_pin
set pin_net [[output_iterm [[lindex [$root_net getITerms] 0] getInst]] getNet]
estimate_parasitics -placement

set groups   [clock_groups core_clk]
set top_mean [lindex [group_stats [dict get $groups flop]] 2]

# The port net keeps its one load. The partitions' trunks start at the pin
# buffer, and the SRAMs may hang there too or anywhere on the tree.
set taps {}
set trunk_taps {}
foreach tap [tree_taps core_clk] {
  set net [lindex $tap 0]
  if {$net eq $pin_net} {
    lappend trunk_taps $tap
  }
  if {$net ne $root_net} {
    lappend taps $tap
  }
}
puts [format "schedule: top flops at %.1f ps, %d taps" $top_mean [llength $taps]]

# SRAM clock pins, early by the schedule's offset
set sram_target [expr {$top_mean - [schedule_offset sram]}]
foreach iterm $sram_pins {
  set name [string map {. _ / _} [[$iterm getInst] getName]]
  set tap [hang_pin $iterm $sram_target $taps $name BUFx12_ASAP7_75t_SL 1]
  puts [format "schedule: %s on %s" [[$iterm getInst] getName] [$tap getName]]
}
foreach iterm $sram_pins {
  set name [string map {. _ / _} [[$iterm getInst] getName]]
  set time [trim_pin $iterm $sram_target $name BUFx4_ASAP7_75t_L]
  puts [format "schedule: %-36s %7.1f ps, target %7.1f" [[$iterm getInst] getName] $time $sram_target]
}

# Partition core_clk pins, early by the partition's own insertion
set partition_target [expr {$top_mean - [schedule_offset partition_pin]}]
foreach iterm $partition_pins {
  set name [[$iterm getInst] getName]
  set tap [hang_pin $iterm $partition_target $trunk_taps $name BUFx16f_ASAP7_75t_SL 3]
  puts [format "schedule: %s on %s" $name [$tap getName]]
}
foreach iterm $partition_pins {
  set name [[$iterm getInst] getName]
  set time [trim_pin $iterm $partition_target $name BUFx12_ASAP7_75t_SL]
  puts [format "schedule: %-36s %7.1f ps, target %7.1f" $name/core_clk $time $partition_target]
}

# -----------------------------------------------------------------------------
# Scan order
# -----------------------------------------------------------------------------

# The store units hold most of the top's 23,900 scan flops. Chains stitched
# by location change clock leaf on most hops, and each such hop needs a
# delay cell at FF, so they are reordered by leaf once the tree stands.
source flow/scan/order.tcl

# -----------------------------------------------------------------------------
# Placement and results
# -----------------------------------------------------------------------------

detailed_placement
check_placement -verbose

# Port budgets against the tree's mean arrival
set ::clock_tree_built 1
source flow/ibuf/constraints.tcl
set_propagated_clock [all_clocks]
estimate_parasitics -placement

set report_stage 9_cts
source flow/common/report.tcl
report_clock_groups $results/reports/9_cts.clocks.txt

save_stage 9_cts
