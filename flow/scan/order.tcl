# -----------------------------------------------------------------------------
# order.tcl
# Scan chains reordered by clock leaf
# -----------------------------------------------------------------------------

# Needs results, after the clock tree. A hop between flops on one leaf net
# shares all but the last wire of the clock path, so pessimism removal takes
# back the derates and the hop meets hold at FF with no delay cell. A hop
# between leaves lost 5 to 10 ps of skew and derate and needed one. Each
# chain keeps its flops, its ports and its length, and its flops are grouped
# by leaf: groups in the order of their mean place in the stitched chain,
# and within a group each flop followed by the nearest one left.

set block [ord::get_db_block]

# Driver of a net and the cell's input when the driver is a buffer or an
# inverter, which repair may have put between two scan stages
proc scan_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc scan_repeater {inst} {
  regexp {^(BUF|INV|CKINV|HB)} [[$inst getMaster] getName]
}

# Hops between two leaves along a chain
proc leaf_changes {chain} {
  set changes 0
  set leaf ""
  foreach inst $chain {
    set this [[[$inst findITerm CLK] getNet] getName]
    if {$leaf ne "" && $this ne $leaf} {
      incr changes
    }
    set leaf $this
  }
  return $changes
}

# Walks back from a scan input to the flop or port that feeds it. Returns the
# flop (or the port's name) and the number of inverters passed.
proc scan_source {net} {
  set inversions 0
  while 1 {
    if {$net eq "NULL"} {
      return [list none "" $inversions]
    }
    foreach bterm [$net getBTerms] {
      return [list port [$bterm getName] $inversions]
    }
    set driver [scan_driver $net]
    if {$driver eq ""} {
      return [list none "" $inversions]
    }
    set inst [$driver getInst]
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      return [list flop $inst $inversions]
    }
    if {![scan_repeater $inst]} {
      return [list none "" $inversions]
    }
    if {[regexp {^(INV|CKINV)} [[$inst getMaster] getName]]} {
      incr inversions
    }
    set net [[$inst findITerm A] getNet]
  }
}

# -----------------------------------------------------------------------------
# Chains as stitched
# -----------------------------------------------------------------------------

set flops     {}
set next_flop [dict create]
set first     [dict create]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  lappend flops $inst
  lassign [scan_source [[$inst findITerm SI] getNet]] kind source inversions
  if {$inversions % 2} {
    error "scan_order: [$inst getName] takes its scan data through an odd number of inverters"
  }
  switch $kind {
    flop {
      dict set next_flop $source $inst
    }
    port {
      dict set first $source $inst
    }
    default {
      error "scan_order: no scan source found for [$inst getName]"
    }
  }
}

set report [open $results/reports/7_scan_order.txt w]
puts $report [format "%-14s %6s %8s %8s" chain flops "hops before" "hops after"]
set reordered 0

foreach port [lsort -dictionary [dict keys $first]] {
  set chain {}
  set inst [dict get $first $port]
  while 1 {
    lappend chain $inst
    if {![dict exists $next_flop $inst]} {
      break
    }
    set inst [dict get $next_flop $inst]
  }
  set out_name [string map {scan_in scan_out} $port]
  set out_port [$block findBTerm $out_name]

  # The last flop stays last. Repair may have buffered its output for its
  # logic and the scan output together, so the scan output's wire is left as
  # it is; the walk only checks that it comes from that flop.
  set net [$out_port getNet]
  while 1 {
    set driver [scan_driver $net]
    if {$driver eq ""} {
      error "scan_order: $out_name has no driver"
    }
    set inst [$driver getInst]
    if {$inst eq [lindex $chain end]} {
      break
    }
    if {![scan_repeater $inst]} {
      error "scan_order: $out_name is not fed by the last flop of its chain"
    }
    set net [[$inst findITerm A] getNet]
  }
  set last  [lindex $chain end]
  set chain [lrange $chain 0 end-1]

  # ---------------------------------------------------------------------------
  # New order
  # ---------------------------------------------------------------------------

  set leaves [dict create]
  set position 0
  foreach inst $chain {
    dict lappend leaves [[[$inst findITerm CLK] getNet] getName] [list $position $inst]
    incr position
  }
  set groups {}
  dict for {leaf members} $leaves {
    set sum 0.0
    foreach member $members {
      set sum [expr {$sum + [lindex $member 0]}]
    }
    lappend groups [list [expr {$sum / [llength $members]}] [lmap member $members {lindex $member 1}]]
  }
  set order {}
  lassign [[lindex [concat $chain [list $last]] 0] getLocation] x y
  foreach group [lsort -real -index 0 $groups] {
    set left [lindex $group 1]
    while {[llength $left]} {
      set nearest 0
      set best -1
      for {set index 0} {$index < [llength $left]} {incr index} {
        lassign [[lindex $left $index] getLocation] member_x member_y
        set distance [expr {abs($member_x - $x) + abs($member_y - $y)}]
        if {$best < 0 || $distance < $best} {
          set best $distance
          set nearest $index
        }
      }
      set inst [lindex $left $nearest]
      lappend order $inst
      lassign [$inst getLocation] x y
      set left [lreplace $left $nearest $nearest]
    }
  }

  # The stitched last flop, never a synchronizer's first stage, ends the chain
  lappend chain $last
  lappend order $last

  set hops_before [leaf_changes $chain]
  set hops_after  [leaf_changes $order]

  # ---------------------------------------------------------------------------
  # Reconnection
  # ---------------------------------------------------------------------------

  # First stage on the net that fed the old one, then QN to SI
  set head_net [[[lindex $chain 0] findITerm SI] getNet]
  set old_nets {}
  foreach inst $chain {
    set iterm [$inst findITerm SI]
    lappend old_nets [$iterm getNet]
    $iterm disconnect
  }
  set net $head_net
  foreach inst $order {
    [$inst findITerm SI] connect $net
    set output [$inst findITerm QN]
    set net [$output getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "scan_[$inst getName]"]
      $output connect $net
    }
  }

  # Repeaters left with no load go, back to the flop that fed them
  foreach old_net [lsort -unique $old_nets] {
    while {$old_net ne "NULL" && ![llength [$old_net getBTerms]]} {
      set loads 0
      foreach iterm [$old_net getITerms] {
        if {[$iterm isInputSignal]} {
          incr loads
        }
      }
      set driver [scan_driver $old_net]
      if {$loads || $driver eq "" || ![scan_repeater [$driver getInst]]} {
        break
      }
      set repeater [$driver getInst]
      set input_net [[$repeater findITerm A] getNet]
      odb::dbInst_destroy $repeater
      odb::dbNet_destroy $old_net
      set old_net $input_net
    }
  }

  incr reordered [llength $order]
  puts $report [format "%-14s %6d %8d %8d" $port [llength $order] $hops_before $hops_after]
}
close $report

if {$reordered != [llength $flops]} {
  error "scan_order: $reordered of [llength $flops] scan flops lie on a chain"
}
puts "scan_order: [llength $flops] flops reordered by clock leaf"
