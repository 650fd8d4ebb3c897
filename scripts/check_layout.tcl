# -----------------------------------------------------------------------------
# check_layout.tcl
# Placed design against floorplan and scan targets
# -----------------------------------------------------------------------------

# Run in openroad with LEVEL (ibuf_port or ibuf) and DEF set in the
# environment. Prints one line for each check and fails on the first report
# with any miss, so that CI stops on it.

set level    $::env(LEVEL)
set def_file $::env(DEF)
set platform $::env(FLOW_HOME)/platforms/asap7

read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
if {$level eq "ibuf"} {
  read_lef $platform/lef/fakeram7_256x256.lef
  read_lef $platform/lef/fakeram7_256x32.lef
  read_lef $::env(PORT_LEF)
}
read_def $def_file

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set misses 0
set checks 0

proc verdict {name ok text} {
  global misses checks
  incr checks
  if {$ok} {
    puts [format "PASS  %-22s %s" $name $text]
  } else {
    puts [format "FAIL  %-22s %s" $name $text]
    incr misses
  }
}

proc um {value} {
  global dbu
  return [expr {double($value) / $dbu}]
}

# -----------------------------------------------------------------------------
# Targets
# -----------------------------------------------------------------------------

if {$level eq "ibuf_port"} {
  set start_target 0.58
  set top_layer    M6
  set chain_count  12
  set chain_clocks {rx_clk 8 core_clk 4}
} else {
  set top_layer    M7
  set chain_count  51
  set chain_clocks {core_clk 50 pclk 1}
}

# -----------------------------------------------------------------------------
# Flow settings
# -----------------------------------------------------------------------------

# The layer limit and the starting utilization are read from the flow's own
# scripts, so a change there shows here.
if {$level eq "ibuf_port"} {
  set settings [read [open flow/common/setup.tcl]]
  set found [regexp {set_routing_layers -signal M\d-(M\d)} $settings -> layer]
  verdict settings_layers [expr {$found && $layer eq $top_layer}] "signal layers end at [expr {$found ? $layer : {?}}], target $top_layer"

  set floorplan [read [open flow/ibuf_port/floorplan.tcl]]
  set found [regexp {set target\s+([0-9.]+)} $floorplan -> target]
  verdict settings_utilization [expr {$found && $target == $start_target}] "floorplan target [expr {$found ? $target : {?}}], specification $start_target"
} else {
  set settings [read [open flow/ibuf/constraints.tcl]]
  set found [regexp {set_routing_layers -signal M\d-(M\d)} $settings -> layer]
  verdict settings_layers [expr {$found && $layer eq $top_layer}] "signal layers end at [expr {$found ? $layer : {?}}], target $top_layer"
}

# -----------------------------------------------------------------------------
# Utilization
# -----------------------------------------------------------------------------

set core      [$block getCoreArea]
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {![string match FILLER* [$master getName]] && ![string match DECAP* [$master getName]]} {
    set cell_area [expr {$cell_area + $area}]
  }
}
set utilization [expr {$cell_area / ($core_area - $macro_area)}]
if {$level eq "ibuf_port"} {
  # The floorplan is sized at the starting target from the synthesized cells.
  # Scan flops, taps and repair buffers then add to them, and above 75% the
  # partition's six layers no longer route.
  set ok [expr {$utilization >= $start_target - 0.01 && $utilization <= 0.75}]
  verdict utilization $ok [format "%.1f%% of the core after placement, sized at %.0f%%" [expr {100 * $utilization}] [expr {100 * $start_target}]]
} else {
  verdict utilization [expr {$utilization < 0.70}] [format "%.1f%% of the core less macros and partitions" [expr {100 * $utilization}]]
}

# -----------------------------------------------------------------------------
# Placement
# -----------------------------------------------------------------------------

set unplaced 0
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} {
    incr unplaced
  }
}
verdict placed [expr {$unplaced == 0}] "$unplaced instances not placed"

# -----------------------------------------------------------------------------
# Pin sides and layers
# -----------------------------------------------------------------------------

set die [$block getDieArea]
set wrong_side {}
set wrong_layer {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [[$box getTechLayer] getName]
      if {[string compare -length 1 $layer M] == 0 && [string range $layer 1 end] > [string range $top_layer 1 end]} {
        lappend wrong_layer $name
      }
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      if {$y <= [$die yMin] + [$box getDY]} {
        set side south
      } elseif {$y >= [$die yMax] - [$box getDY]} {
        set side north
      } elseif {$x <= [$die xMin] + [$box getDX]} {
        set side west
      } else {
        set side east
      }
    }
  }
  if {$level eq "ibuf_port"} {
    set want [expr {[string match rx_* $name] ? "south" : "north"}]
  } elseif {[regexp {^(rx\d_|rx_clk|rx_rst_n)} $name]} {
    set want south
  } elseif {[regexp {^(out_|core_clk|core_rst_n)} $name]} {
    set want north
  } else {
    set want west
  }
  if {$side ne $want} {
    lappend wrong_side "$name ($side, not $want)"
  }
}
verdict pin_sides [expr {[llength $wrong_side] == 0}] "[llength $wrong_side] pins off their edge [lrange $wrong_side 0 4]"
verdict pin_layers [expr {[llength $wrong_layer] == 0}] "[llength $wrong_layer] pins above $top_layer"

# -----------------------------------------------------------------------------
# Macros and keep-outs
# -----------------------------------------------------------------------------

if {$level eq "ibuf"} {
  set wrong {}
  set count 0
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    set name   [$inst getName]
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    incr count
    if {[string match *sram_low* $name]} {
      set want MY
    } else {
      set want R0
    }
    if {[$inst getOrient] ne $want} {
      lappend wrong "$name [$inst getOrient]"
    }
  }
  verdict macro_orientation [expr {$count == 16 && [llength $wrong] == 0}] "$count macros and partitions, [llength $wrong] turned wrongly [lrange $wrong 0 3]"

  # Keep-out: no standard cell within 1 um of an SRAM
  set keepout [expr {int(1.0 * $dbu)}]
  set crowded 0
  set srams {}
  foreach inst [$block getInsts] {
    if {[string match fakeram* [[$inst getMaster] getName]]} {
      lappend srams [$inst getBBox]
    }
  }
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [string match TAPCELL* [$master getName]]} {
      continue
    }
    set box [$inst getBBox]
    foreach sram $srams {
      if {[$box xMax] > [$sram xMin] - $keepout && [$box xMin] < [$sram xMax] + $keepout
          && [$box yMax] > [$sram yMin] - $keepout && [$box yMin] < [$sram yMax] + $keepout} {
        incr crowded
        break
      }
    }
  }
  verdict keepout [expr {$crowded == 0}] "$crowded cells within 1 um of an SRAM"
}

# -----------------------------------------------------------------------------
# Scan chains
# -----------------------------------------------------------------------------

# Follows a clock net back through clock gates, buffers and inverters to the
# port that drives it
proc driven_port {net} {
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst   [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}

# Each scan input is traced back across buffers and inverters, which port
# buffering and repair put on the way, to the flop or port that drives it.
# The chains are then followed forward from each scan_in port.
proc scan_source {net} {
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      set bterms [$net getBTerms]
      return [expr {[llength $bterms] == 1 ? [[lindex $bterms 0] getName] : ""}]
    }
    set inst   [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master]} {
      return $inst
    }
    if {![regexp {^(BUF|HB|INV|CKINV)} $master]} {
      return ""
    }
    set net [[$inst findITerm A] getNet]
  }
  return ""
}

# A chain's last flop drives its scan output through at most a few buffers
proc reaches_port {net name} {
  set nets [list $net]
  for {set depth 0} {$depth < 64 && [llength $nets] > 0} {incr depth} {
    set next_nets {}
    foreach net $nets {
      foreach bterm [$net getBTerms] {
        if {[$bterm getName] eq $name} {
          return 1
        }
      }
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isOutputSignal] && [[$iterm getMTerm] getName] eq "A"
            && [regexp {^(BUF|HB|INV|CKINV)} [[$inst getMaster] getName]]} {
          lappend next_nets [[$inst findITerm Y] getNet]
        }
      }
    }
    set nets $next_nets
  }
  return 0
}

set scan_flops 0
set successor {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  incr scan_flops
  set source [scan_source [[$inst findITerm SI] getNet]]
  if {$source eq ""} {
    continue
  }
  set key [expr {[string match scan_in* $source] ? $source : [$source getName]}]
  dict lappend successor $key $inst
}

set chained 0
set chains_found 0
set long {}
set mixed {}
set bad_end {}
set per_clock {}
for {set index 0} {$index < $chain_count} {incr index} {
  set key "scan_in\[$index\]"
  set length 0
  set clocks {}
  set last ""
  while {[dict exists $successor $key] && [llength [dict get $successor $key]] == 1} {
    set next [dict get $successor $key]
    incr length
    set last $next
    set clock [driven_port [[$next findITerm CLK] getNet]]
    if {$clock ni $clocks} {
      lappend clocks $clock
    }
    set key [$next getName]
  }
  set ends_on_port [expr {$last ne "" && [reaches_port [[$last findITerm QN] getNet] "scan_out\[$index\]"]}]
  if {$length > 0} {
    incr chains_found
    dict incr per_clock [lindex $clocks 0]
  }
  incr chained $length
  if {$length > 500} {
    lappend long "$index ($length)"
  }
  if {[llength $clocks] > 1 || !$ends_on_port} {
    lappend mixed "$index ($clocks, ends on port $ends_on_port)"
  }
  if {$last ne "" && [string match *stage1* [$last getName]]} {
    lappend bad_end "$index ([$last getName])"
  }
}
verdict chain_count [expr {$chains_found == $chain_count && $per_clock eq $chain_clocks}] "$chains_found chains ($per_clock), target $chain_count ($chain_clocks)"
verdict chain_cover [expr {$scan_flops > 0 && $chained == $scan_flops}] "$chained of $scan_flops scan flops on a chain"
verdict chain_length [expr {[llength $long] == 0}] "[llength $long] chains over 500 flops [lrange $long 0 3]"
verdict chain_domain [expr {[llength $mixed] == 0}] "[llength $mixed] chains mixing clocks or not ending on their scan output [lrange $mixed 0 3]"
verdict chain_end [expr {[llength $bad_end] == 0}] "[llength $bad_end] chains ending on a synchronizer's first stage"

# -----------------------------------------------------------------------------
# Verdict
# -----------------------------------------------------------------------------

if {$misses > 0} {
  puts "LAYOUT CHECK FAIL: $misses of $checks checks missed"
  exit 1
}
puts "LAYOUT CHECK PASS: $checks checks"
exit 0
