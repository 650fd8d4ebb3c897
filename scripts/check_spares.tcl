# -----------------------------------------------------------------------------
# check_spares.tcl
# Spare cell clusters: mix, ties, clocks and reach
# -----------------------------------------------------------------------------

# Run in openroad with LEVEL (ibuf_port or ibuf) and DEF set in the
# environment, and PORT_LEF at the top. Prints one line for each check and
# exits 1 on any miss. A check that cannot run exits 2, so that no fault
# twin takes a crash for a catch.

if {[catch {

set level    $::env(LEVEL)
set def_file $::env(DEF)
set platform $::env(FLOW_HOME)/platforms/asap7
if {![file exists $def_file]} {
  error "no layout $def_file"
}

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
  puts [format "%s  %-14s %s" [expr {$ok ? "PASS" : "FAIL"}] $name $text]
  if {!$ok} {
    incr misses
  }
}

proc centre {inst} {
  global dbu
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

proc area {inst} {
  global dbu
  set master [$inst getMaster]
  return [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

# Clock port behind a clock pin, through buffers, inverters and clock gates
proc clock_root {net} {
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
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

# -----------------------------------------------------------------------------
# Targets
# -----------------------------------------------------------------------------

if {$level eq "ibuf_port"} {
  set reach  20.0
  set clocks {core_clk rx_clk}
} else {
  set reach  36.0
  set clocks {core_clk pclk}
}
set share_low   0.5
set share_high  1.5
set clock_flops 8

set mix {
  NAND2x1_ASAP7_75t_L  2
  NOR2x1_ASAP7_75t_L   2
  INVx1_ASAP7_75t_L    2
  AOI21x1_ASAP7_75t_L  1
  OAI21x1_ASAP7_75t_L  1
  AO22x1_ASAP7_75t_L   1
  XOR2x1_ASAP7_75t_L   1
  XNOR2x1_ASAP7_75t_L  1
  BUFx2_ASAP7_75t_L    1
  DFFHQNx1_ASAP7_75t_L 1
  TIEHIx1_ASAP7_75t_L  1
  TIELOx1_ASAP7_75t_L  1
}
set mix [lsort -stride 2 $mix]

# -----------------------------------------------------------------------------
# Cells
# -----------------------------------------------------------------------------

set clusters [dict create]
set function {}
set flops {}
set spare_area 0.0
set function_area 0.0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[regexp {^spare_(\d+)_} $name -> index]} {
    dict lappend clusters [scan $index %d] $inst
    set spare_area [expr {$spare_area + [area $inst]}]
    continue
  }
  set master [$inst getMaster]
  if {[$master getType] ni {CORE CORE_TIEHIGH CORE_TIELOW}} {
    continue
  }
  set function_area [expr {$function_area + [area $inst]}]
  set place [centre $inst]
  lappend function $place
  if {[$master isSequential] && ![string match ICG* [$master getName]]} {
    lappend flops [list {*}$place $inst]
  }
}

# -----------------------------------------------------------------------------
# Clusters and mix
# -----------------------------------------------------------------------------

set count [dict size $clusters]
set indices [lsort -integer [dict keys $clusters]]
set numbered [expr {$count > 0 && [lindex $indices 0] == 0 && [lindex $indices end] == $count - 1}]
verdict clusters $numbered "$count clusters, numbered [lindex $indices 0] to [lindex $indices end]"

set wrong_mix {}
dict for {index members} $clusters {
  set found [dict create]
  foreach inst $members {
    dict incr found [[$inst getMaster] getName]
  }
  if {[lsort -stride 2 $found] ne $mix} {
    lappend wrong_mix $index
  }
}
verdict mix [expr {$count > 0 && [llength $wrong_mix] == 0}] \
  "[expr {$count - [llength $wrong_mix]}] of $count clusters hold exactly the mix [lrange $wrong_mix 0 4]"

set share [expr {100.0 * $spare_area / max($function_area, 1e-9)}]
verdict share [expr {$share >= $share_low && $share <= $share_high}] \
  [format "%.2f um2 of spares, %.2f%% of %.1f um2 of function cells, limits %.1f%% to %.1f%%" \
    $spare_area $share $function_area $share_low $share_high]

# -----------------------------------------------------------------------------
# Ties and open outputs
# -----------------------------------------------------------------------------

# Every input but a flop's clock hangs on a tie cell of its own cluster, and
# a tie drives nothing outside it. Every other output is open.
set untied {}
set driven {}
set cells 0
dict for {index members} $clusters {
  set prefix [format spare_%02d_ $index]
  foreach inst $members {
    incr cells
    set master [$inst getMaster]
    set tie [expr {[$master getType] in {CORE_TIEHIGH CORE_TIELOW}}]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      set pin [[$iterm getMTerm] getName]
      if {[$iterm isInputSignal] && !([$master isSequential] && $pin eq "CLK")} {
        set source ""
        if {$net ne "NULL" && ![llength [$net getBTerms]]} {
          foreach other [$net getITerms] {
            if {[$other isOutputSignal]} {
              set source [$other getInst]
            }
          }
        }
        if {$source eq "" || ![string match $prefix* [$source getName]]
            || [[$source getMaster] getType] ni {CORE_TIEHIGH CORE_TIELOW}} {
          lappend untied "[$inst getName]/$pin"
        }
      } elseif {[$iterm isOutputSignal] && $net ne "NULL"} {
        set loads [llength [$net getBTerms]]
        foreach other [$net getITerms] {
          if {$other eq $iterm} {
            continue
          }
          if {!$tie || ![string match $prefix* [[$other getInst] getName]]} {
            incr loads
          }
        }
        if {$loads} {
          lappend driven "[$inst getName]/$pin"
        }
      }
    }
  }
}
verdict inputs_tied [expr {[llength $untied] == 0}] "[llength $untied] spare inputs not on their cluster's tie cells [lrange $untied 0 3]"
verdict outputs_open [expr {[llength $driven] == 0}] "[llength $driven] spare outputs driving more than their cluster's spares [lrange $driven 0 3]"

# -----------------------------------------------------------------------------
# Flops
# -----------------------------------------------------------------------------

# A spare flop is clocked from the clock of its area, the port behind most of
# its nearest function flops, and has no scan input; with its output open it
# can join no chain.
set wrong_clock {}
set on_chain {}
set spare_flops 0
set roots [dict create]
dict for {index members} $clusters {
  foreach inst $members {
    set master [$inst getMaster]
    if {![$master isSequential]} {
      continue
    }
    incr spare_flops
    if {[$master findMTerm SI] ne "NULL" || [$master findMTerm SE] ne "NULL"} {
      lappend on_chain [$inst getName]
    }
    set root [clock_root [[$inst findITerm CLK] getNet]]
    lassign [centre $inst] x y
    set ranked {}
    foreach flop $flops {
      lassign $flop flop_x flop_y
      lappend ranked [list [expr {abs($flop_x - $x) + abs($flop_y - $y)}] [lindex $flop 2]]
    }
    set votes [dict create]
    foreach entry [lrange [lsort -real -index 0 $ranked] 0 [expr {$clock_flops - 1}]] {
      set flop_root [clock_root [[[lindex $entry 1] findITerm CLK] getNet]]
      if {$flop_root ne ""} {
        dict incr votes $flop_root
      }
    }
    set area_clock [lindex [lsort -integer -decreasing -stride 2 -index 1 $votes] 0]
    dict incr roots [expr {$root eq "" ? "none" : $root}]
    if {$root ni $clocks || $root ne $area_clock} {
      lappend wrong_clock "[$inst getName] ([expr {$root eq "" ? "none" : $root}], area $area_clock)"
    }
  }
}
verdict flop_clock [expr {$spare_flops > 0 && [llength $wrong_clock] == 0}] \
  "$spare_flops spare flops ($roots), [llength $wrong_clock] not on their area's clock [lrange $wrong_clock 0 2]"
verdict off_chains [expr {$spare_flops > 0 && [llength $on_chain] == 0}] \
  "[llength $on_chain] spare flops with a scan input [lrange $on_chain 0 3]"

# -----------------------------------------------------------------------------
# Reach
# -----------------------------------------------------------------------------

set centres {}
dict for {index members} $clusters {
  set sum_x 0.0
  set sum_y 0.0
  foreach inst $members {
    lassign [centre $inst] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  lappend centres [expr {$sum_x / [llength $members]}] [expr {$sum_y / [llength $members]}]
}
set worst 0.0
set worst_place {}
set beyond 0
foreach place $function {
  lassign $place x y
  set best 1e30
  foreach {centre_x centre_y} $centres {
    set best [expr {min($best, abs($centre_x - $x) + abs($centre_y - $y))}]
  }
  if {$best > $reach} {
    incr beyond
  }
  if {$best > $worst} {
    set worst $best
    set worst_place $place
  }
}
verdict distance [expr {[llength $centres] > 0 && $worst <= $reach}] \
  [format "worst %.2f um at (%.1f, %.1f), bound %.1f um, %d of %d cells beyond" \
    $worst {*}[expr {[llength $worst_place] ? $worst_place : {0 0}}] $reach $beyond [llength $function]]

} message]} {
  puts "SPARES CHECK: no verdict, $message"
  exit 2
}

# -----------------------------------------------------------------------------
# Verdict
# -----------------------------------------------------------------------------

if {$misses > 0} {
  puts "SPARES CHECK FAIL: $misses of $checks checks missed, $cells spare cells in $count clusters"
  exit 1
}
puts "SPARES CHECK PASS: $checks checks, $cells spare cells in $count clusters"
exit 0
