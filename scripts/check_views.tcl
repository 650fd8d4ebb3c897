# -----------------------------------------------------------------------------
# check_views.tcl
# Hand-off views of one level loaded into the router
# -----------------------------------------------------------------------------

# Run by scripts/check_views.sh, one session a task (VIEWS_TASK netlist or
# abstract). Exit 0 clean, 1 a broken view, 2 no verdict.
set handoff  $::env(VIEWS_DIR)
set out      $::env(VIEWS_OUT)
set level    $::env(VIEWS_LEVEL)
set task     $::env(VIEWS_TASK)
set platform $::env(FLOW_HOME)/platforms/asap7
set corners  {SS TT FF}
set failures 0

proc fail {what} {
  global failures
  incr failures
  puts "views: FAIL $what"
}

proc pass {what} {
  puts "views: ok   $what"
}

proc note {what} {
  puts "views: note $what"
}

# Runs a load of one view. A Tcl error or any warning printed during it is a
# fault of that view.
proc load_view {view script} {
  utl::teeStringBegin
  set status [catch {uplevel 1 $script} message]
  set text [utl::teeStringEnd]
  if {$status} {
    fail "$view: $message"
    return 0
  }
  set warnings [regexp -all -inline -line {^\[(?:WARNING|ERROR)[^\n]*} $text]
  if {[llength $warnings]} {
    fail "$view: [llength $warnings] warnings, first: [lindex $warnings 0]"
    return 0
  }
  return 1
}

proc write_lines {file_name lines} {
  set file [open $file_name w]
  puts $file [join $lines \n]
  close $file
}

proc read_lines {file_name} {
  set file [open $file_name]
  set lines [split [string trim [read $file]] \n]
  close $file
  return $lines
}

# Names of a set that are missing from another, at most five shown
proc compare_names {view what expected found} {
  set missing [lmap name [dict keys $expected] {
    if {[dict exists $found $name]} continue
    set name
  }]
  set extra [lmap name [dict keys $found] {
    if {[dict exists $expected $name]} continue
    set name
  }]
  set turned [lmap name [dict keys $expected] {
    if {![dict exists $found $name] || [dict get $found $name] eq [dict get $expected $name]} continue
    set name
  }]
  if {[llength $missing]} {
    fail "$view: [llength $missing] pins of $what missing, [join [lrange [lsort $missing] 0 4] ", "]"
  }
  if {[llength $extra]} {
    fail "$view: [llength $extra] pins not in $what, [join [lrange [lsort $extra] 0 4] ", "]"
  }
  if {[llength $turned]} {
    fail "$view: [llength $turned] pins differ in direction from $what, [join [lrange [lsort $turned] 0 4] ", "]"
  }
  return [expr {![llength $missing] && ![llength $extra] && ![llength $turned]}]
}

# -----------------------------------------------------------------------------
# Netlist, parasitics and constraints of one corner
# -----------------------------------------------------------------------------

proc check_netlist {} {
  global handoff out level platform
  set corner $::env(VIEWS_CORNER)
  set mode   $::env(VIEWS_MODE)

  # Kit and the abstracts under the level
  set ::env(CORNER) $corner
  source flow/common/lef.tcl
  source flow/common/liberty.tcl
  if {$level eq "ibuf"} {
    read_lef $platform/lef/fakeram7_256x256.lef
    read_lef $platform/lef/fakeram7_256x32.lef
    read_liberty $platform/lib/NLDM/fakeram7_256x256.lib
    read_liberty $platform/lib/NLDM/fakeram7_256x32.lib
    if {![load_view ibuf_port.lef {read_lef $handoff/ibuf_port.lef}]
        || ![load_view ibuf_port_$corner.lib {read_liberty $handoff/ibuf_port_$corner.lib}]} {
      exit 1
    }
  }

  # The kit's flops without a layout and its cells without a timing view are
  # named at link time. Resolution is checked below instead.
  suppress_message ORD 2011
  suppress_message ORD 2056
  if {![load_view $level.v {read_verilog $handoff/$level.v; link_design $level}]} {
    exit 1
  }

  # Every instance has a layout view, and a timing view unless it is physical only
  set block [ord::get_db_block]
  set masters {}
  foreach inst [$block getInsts] {
    dict incr masters [[$inst getMaster] getName]
  }
  set physical 0
  set untimed {}
  dict for {name count} $masters {
    set master [[ord::get_db] findMaster $name]
    if {[regexp {^(CORE_SPACER|CORE_WELLTAP|CORE_ANTENNACELL|ENDCAP)} [$master getType]]} {
      incr physical $count
    } elseif {![llength [get_lib_cells -quiet */$name]]} {
      lappend untimed $name
    }
  }
  if {[llength $untimed]} {
    fail "$level.v: [llength $untimed] cells without a timing view at $corner, [join [lrange $untimed 0 4] ", "]"
  } else {
    pass "$level.v: [llength [$block getInsts]] instances of [dict size $masters] cells resolved at $corner,\
      $physical fill, decap and tap cells without timing"
  }
  if {$corner eq "SS"} {
    write_lines $out/$level.masters [dict keys $masters]
    write_lines $out/$level.ports [lmap bterm [$block getBTerms] {
      list [$bterm getName] [string tolower [$bterm getIoType]]
    }]
  }

  # Parasitics. A driver may go without them only where its net has no load.
  set spef ${level}_$corner.spef
  if {[load_view $spef {read_spef $handoff/${level}_$corner.spef}]} {
    sta::redirect_string_begin
    report_parasitic_annotation -report_unannotated
    set report [sta::redirect_string_end]
    regexp {Found (\d+) unannotated drivers} $report -> unannotated
    regexp {Found (\d+) partially unannotated drivers} $report -> partial
    set loaded {}
    set unloaded 0
    foreach line [split $report \n] {
      if {![regexp {^\s+(\S+)$} $line -> name]} {
        continue
      }
      # A port's net carries the port's name; the timer finds nets of pins only
      set object [get_pins -quiet $name]
      if {[llength $object]} {
        set net [get_nets -quiet -of_objects $object]
      } elseif {[llength [get_ports -quiet $name]]} {
        set net [get_nets -quiet $name]
      } else {
        lappend loaded "$name (not found)"
        continue
      }
      set loads {}
      if {[llength $net]} {
        set loads [concat [get_pins -quiet -of_objects $net -filter "direction == input"] \
                          [get_ports -quiet -of_objects $net -filter "direction == output"]]
      }
      if {[llength $loads]} {
        lappend loaded $name
      } else {
        incr unloaded
      }
    }
    if {[llength $loaded] + $unloaded != $unannotated} {
      lappend loaded "[expr {$unannotated - [llength $loaded] - $unloaded}] drivers not listed"
    }
    if {[llength $loaded] || $partial > 0} {
      fail "$spef: [llength $loaded] loaded drivers without parasitics, $partial partly annotated,\
        [join [lrange $loaded 0 4] ", "]"
    } else {
      pass "$spef: every loaded net annotated, $unloaded unloaded drivers without parasitics"
    }
  }

  # Constraints, read once and timed once
  if {$mode eq ""} {
    return
  }
  set sdc $level.$mode.sdc
  if {![load_view $sdc {read_sdc $handoff/$level.$mode.sdc}]} {
    return
  }
  if {![llength [all_clocks]]} {
    fail "$sdc: no clock"
    return
  }
  utl::teeStringBegin
  set status [catch {
    report_worst_slack -max -digits 1
    report_worst_slack -min -digits 1
  } message]
  set text [utl::teeStringEnd]
  set warnings [regexp -all -inline -line {^\[(?:WARNING|ERROR)[^\n]*} $text]
  if {$status || [llength $warnings]} {
    fail "$sdc: timing at $corner stopped or warned, [expr {$status ? $message : [lindex $warnings 0]}]"
    return
  }
  regexp {worst slack max (\S+)} $text -> setup
  regexp {worst slack min (\S+)} $text -> hold
  pass "$sdc: [llength [all_clocks]] clocks, no warning, worst setup $setup ps and hold $hold ps at $corner"
}

# -----------------------------------------------------------------------------
# LEF and Liberty of the level as a block
# -----------------------------------------------------------------------------

proc check_abstract {} {
  global handoff out level platform corners

  read_lef $platform/lef/asap7_tech_1x_201209.lef
  if {![load_view $level.lef {read_lef $handoff/$level.lef}]} {
    exit 1
  }
  set master [[ord::get_db] findMaster $level]
  if {$master eq "NULL"} {
    fail "$level.lef: no macro $level"
    exit 1
  }

  # Pins and layers of the abstract
  set dbu [[ord::get_db] getDbuPerMicron]
  set width  [expr {[$master getWidth] / double($dbu)}]
  set height [expr {[$master getHeight] / double($dbu)}]
  write_lines $out/$level.size [list "$width $height"]
  set lef_pins {}
  set supplies {}
  set pin_layers {}
  foreach mterm [$master getMTerms] {
    set type [$mterm getSigType]
    if {$type in {POWER GROUND}} {
      dict set supplies [$mterm getName] $type
      continue
    }
    dict set lef_pins [$mterm getName] [string tolower [$mterm getIoType]]
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        dict set pin_layers [[$box getTechLayer] getName] 1
      }
    }
  }
  set blocked {}
  foreach box [$master getObstructions] {
    dict set blocked [[$box getTechLayer] getName] 1
  }
  if {[lsort -stride 2 $supplies] ne {VDD POWER VSS GROUND}} {
    fail "$level.lef: supply pins are [dict keys $supplies], not VDD (power) and VSS (ground)"
  }

  # A partition leaves M7 to M9 to the top; the top's signals stay off M8 and M9
  if {$level eq "ibuf_port"} {
    set reserved {M7 M8 M9}
    set used [concat [dict keys $pin_layers] [dict keys $blocked]]
  } else {
    set reserved {M8 M9}
    set used [dict keys $pin_layers]
  }
  set crossing [lsort -unique [lmap layer $used {
    if {$layer ni $reserved} continue
    set layer
  }]]
  if {[llength $crossing]} {
    fail "$level.lef: uses $crossing, which it must leave free"
  }
  pass "$level.lef: [format %.3f $width] x [format %.3f $height] um, [dict size $lef_pins] signal pins on\
    [lsort [dict keys $pin_layers]], obstructions on [lsort [dict keys $blocked]]"

  # Timing view of each corner, pin for pin
  define_corners {*}$corners
  foreach corner $corners {
    set view ${level}_$corner.lib
    if {![load_view $view {read_liberty -corner $corner $handoff/${level}_$corner.lib}]} {
      continue
    }
    set library [sta::find_liberty ${level}_$corner]
    if {$library eq "NULL"} {
      fail "$view: no library ${level}_$corner"
      continue
    }
    set cell [$library find_liberty_cell $level]
    if {$cell eq "NULL"} {
      fail "$view: no cell $level"
      continue
    }
    set lib_pins {}
    set ports [$cell liberty_port_iterator]
    while {[$ports has_next]} {
      set port [$ports next]
      if {[$port is_pwr_gnd]} {
        continue
      }
      set direction [get_property $port direction]
      if {[$port is_bus]} {
        set members [$port member_iterator]
        while {[$members has_next]} {
          dict set lib_pins [[$members next] name] $direction
        }
        $members finish
      } else {
        dict set lib_pins [$port name] $direction
      }
    }
    $ports finish
    if {[compare_names $view $level.lef $lef_pins $lib_pins]} {
      pass "$view: [dict size $lib_pins] pins as in the LEF"
    }
  }

  # Ports of the netlist
  if {![file exists $out/$level.ports]} {
    puts "views: no port list of $level.v from its netlist session"
    exit 2
  }
  set netlist_pins {}
  foreach line [read_lines $out/$level.ports] {
    dict set netlist_pins {*}$line
  }
  if {[compare_names $level.lef $level.v $netlist_pins $lef_pins]} {
    pass "$level.lef: pins as the ports of $level.v"
  }

  # One instance of the block, as the level above would place it
  write_lines $out/$level.wrapper.v [list "module views_wrapper ();" "  $level u_block ();" "endmodule"]
  if {[load_view $level.lef {read_verilog $out/$level.wrapper.v; link_design views_wrapper}]} {
    set instance [get_cells u_block]
    if {[get_property $instance ref_name] ne $level || [$instance liberty_cell] eq "NULL"} {
      fail "$level.lef: an instance of $level does not resolve to the LEF and the Liberty"
    } else {
      pass "$level.lef: an instance of $level resolves to the LEF and the Liberty"
    }
  }
}

# -----------------------------------------------------------------------------
# Run
# -----------------------------------------------------------------------------

if {[catch {check_$task} message]} {
  puts "views: no verdict, $message"
  exit 2
}
puts "views: $level $task done, $failures faults"
exit [expr {$failures > 0}]
