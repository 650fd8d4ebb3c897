# -----------------------------------------------------------------------------
# view_agreement.tcl
# Port slack of either level's views or of the flat layout
# -----------------------------------------------------------------------------

# Run by scripts/view_agreement.sh, one session a side, corner and mode. The
# side is flat, view (the top's model) or port (the partition's models in the
# top). Each session reads setup and hold slack alike.
set side    $::env(MEASURE_SIDE)
set corner  $::env(MEASURE_CORNER)
set mode    $::env(MEASURE_MODE)
set out     $::env(MEASURE_OUT)
set sdc     $::env(MEASURE_HANDOFF)/ibuf.$mode.sdc
set ::env(CORNER) $corner

# SDC commands, one a line
proc sdc_commands {file_name} {
  set file [open $file_name]
  set text [string map [list "\\\n" ""] [read $file]]
  close $file
  return [split $text \n]
}

# Rising clock-tree delay of the view at 20 ps, linear between table points
proc tree_path {text clock type} {
  set start [string first "pin(\"$clock\")" $text]
  set next  [string first "pin(" $text [expr {$start + 1}]]
  set at    [string first "timing_type : $type;" $text $start]
  if {$start < 0 || $at < 0 || ($next > 0 && $at > $next)
      || ![regexp -start $at {cell_rise\((\w+)\)\s*\{\s*values\("([^"]*)"\)} $text -> template values]
      || [set table [string first "lu_table_template($template)" $text]] < 0
      || ![regexp -start $table {index_1\("([^"]*)"\)} $text -> index]} {
    error "view_agreement: no $type table on pin $clock"
  }
  set index  [split $index ,]
  set values [split $values ,]
  for {set i 1} {$i < [llength $index] - 1 && [lindex $index $i] < 20} {incr i} {}
  lassign [lrange $index [expr {$i - 1}] $i] x0 x1
  lassign [lrange $values [expr {$i - 1}] $i] y0 y1
  return [expr {$y0 + ($y1 - $y0) * (20 - $x0) / ($x1 - $x0)}]
}

# -----------------------------------------------------------------------------
# Cells, SRAMs and the design
# -----------------------------------------------------------------------------

# The shift mode holds every clock gate open through its SE pin. The timer
# then keeps only the gate's conditional arcs, which pass falling edges
# alone, and the registers behind it lose their clock. That mode reads a
# copy of the sequential cells whose gate arcs have no conditions.
set platform $::env(FLOW_HOME)/platforms/asap7
foreach vt {LVT SLVT} {
  foreach group {AO INVBUF OA SIMPLE SEQ} {
    set folder $platform/lib/NLDM
    if {$group eq "SEQ" && $mode eq "shift"} {
      set folder $::env(MEASURE_CELLS)
    }
    foreach file [glob $folder/asap7sc7p5t_${group}_${vt}_${corner}_nldm_*.lib*] {
      read_liberty $file
    }
  }
}
read_liberty $platform/lib/NLDM/fakeram7_256x256.lib
read_liberty $platform/lib/NLDM/fakeram7_256x32.lib

if {$side eq "view"} {
  set view $::env(MEASURE_HANDOFF)/ibuf_$corner.lib
  read_liberty $view
  set cell [get_lib_cells */ibuf]

  # Wrapper, every pin on a top port of its own name. The iterator may give
  # a bus, its bits or both, so buses are rebuilt from the bits' names.
  set iterator [$cell liberty_port_iterator]
  while {[$iterator has_next]} {
    set port [$iterator next]
    set name [get_name $port]
    if {[regexp {^(\w+)\[(\d+)\]$} $name -> bus bit]} {
      lappend bits($bus) $bit
      set direction($bus) [get_property $port direction]
    } elseif {![info exists direction($name)]} {
      set direction($name) [get_property $port direction]
      if {[regexp {\[(\d+):(\d+)\]$} [$port bus_name] -> high low]} {
        lappend bits($name) $high $low
      }
    }
  }
  $iterator finish
  set names [lsort [array names direction]]
  set declarations {}
  foreach name $names {
    set range ""
    if {[info exists bits($name)]} {
      set range "\[[tcl::mathfunc::max {*}$bits($name)]:[tcl::mathfunc::min {*}$bits($name)]\]"
    }
    lappend declarations "  $direction($name) $range $name;"
  }
  set file [open $out.wrapper.v w]
  puts $file "module ibuf_wrapper ([join $names {, }]);\n[join $declarations \n]"
  puts $file "  ibuf u_ibuf ([join [lmap name $names {string cat .$name ( $name )}] {, }]);\nendmodule"
  close $file
  read_verilog $out.wrapper.v
  link_design ibuf_wrapper

  set file [open $view]
  set text [read $file]
  close $file

  # A budget against a register's clock pin counts from the clock's edge
  # instead, with the flat arrival at that register added, so that both sides
  # launch and capture at the same times and only the model's arcs differ.
  # The timer takes the late arrival at a reference pin for -max, inputs and
  # outputs alike, and the early one for -min. Moving the budget to the view's
  # clock pin would count the clock port's own delay twice. Exceptions on
  # inner cells are dropped, and so are the derates, since the model's arcs
  # carry them.
  array set sign {set_input_delay 1 set_output_delay -1}
  set file [open $::env(MEASURE_REFERENCE)]
  foreach line [split [string trim [read $file]] \n] {
    lassign [split $line \t] pin early late
    set arrival(min,$pin) $early
    set arrival(max,$pin) $late
  }
  close $file
  set file [open $out.sdc w]
  set clocks_file [open $out.clocks.tsv w]
  foreach line [sdc_commands $sdc] {
    if {[string match *get_cells* $line] || [string match current_design* $line]
        || [string match set_timing_derate* $line]} {
      continue
    }
    if {[regexp {^create_clock -name (\S+) .*\[get_ports \{(\S+)\}\]} $line -> clock port]} {
      puts $clocks_file [join [list $clock [format %.1f [tree_path $text $port max_clock_tree_path]]] \t]
    }
    if {[string match *-reference_pin* $line]} {
      if {![regexp {^(set_\w+_delay) (\S+) -clock \[get_clocks \{(\S+)\}\] -(min|max) -add_delay -reference_pin \[get_pins \{([^\}]*)\}\] (.*)$} \
              $line -> command value clock min_max pin ports]} {
        error "view_agreement: unexpected reference pin in $line"
      }
      if {![info exists arrival(max,$pin)] || ![string is double -strict $arrival($min_max,$pin)]
          || abs($arrival($min_max,$pin)) > 1e20} {
        error "view_agreement: no flat arrival at $pin"
      }
      set value [expr {$value + $sign($command) * $arrival($min_max,$pin)}]
      set line "$command $value -clock \[get_clocks {$clock}\] -$min_max -add_delay $ports"
    }
    puts $file $line
  }
  close $file
  close $clocks_file
  read_sdc $out.sdc
} elseif {$side eq "port"} {
  # As the top's sign-off times it: the partitions by their models, the
  # constraints with their derates
  read_liberty $::env(MEASURE_PORT_VIEW)
  read_verilog $::env(MEASURE_TOP_NETLIST)
  link_design ibuf
  read_spef $::env(MEASURE_TOP_SPEF)
  read_sdc $sdc
} else {
  read_verilog $::env(MEASURE_PORT_NETLIST)
  read_verilog $::env(MEASURE_TOP_NETLIST)
  link_design ibuf
  read_spef $::env(MEASURE_TOP_SPEF)
  set partitions [get_cells -filter "ref_name == ibuf_port" *]
  if {[llength $partitions] != 4} {
    error "view_agreement: [llength $partitions] ibuf_port instances at the top, not 4"
  }
  foreach partition $partitions {
    read_spef -path [get_full_name $partition] $::env(MEASURE_PORT_SPEF)
  }
  read_sdc $sdc
}

# -----------------------------------------------------------------------------
# Slack of every port
# -----------------------------------------------------------------------------

# Clock ports go to the clock table, held and reset inputs to the notes
set clock_ports [lmap clock [all_clocks] {get_full_name [get_property $clock sources]}]
set held [lmap line [sdc_commands $sdc] {
  if {![regexp {^set_case_analysis \S+ \[get_ports \{(\S+)\}\]} $line -> port]} continue
  set port
}]

set port_file [open $out.ports.tsv w]
array set timed {input {} output {}}
set ports [expr {$side eq "port" ? {} : [get_ports *]}]
foreach port $ports {
  set name [get_full_name $port]
  if {$name in $clock_ports} {
    continue
  }
  set slacks {}
  foreach delay {max min} {
    set slack [get_property $port slack_$delay]
    if {$name in $held} {
      set slack held
    } elseif {[regexp {rst|reset} $name]} {
      set slack reset
    } elseif {$side eq "flat" && ([set net [get_nets -quiet $name]] eq "" || ![llength [get_pins -quiet -of_objects $net]])} {
      set slack unloaded
    } elseif {![string is double $slack] || abs($slack) > 1e20} {
      set slack untimed
    } else {
      set slack [format %.1f $slack]
      if {$delay eq "max"} {
        lappend timed([get_property $port direction]) $port
      }
    }
    lappend slacks $slack
  }
  puts $port_file [join [list $name [get_property $port direction] {*}$slacks] \t]
}
close $port_file

# -----------------------------------------------------------------------------
# Slack at every partition pin
# -----------------------------------------------------------------------------

# The partition's pins are read without clock reconvergence pessimism
# removal on both sides. Through the models the timer's pin slack took a
# larger removal than the paths through the same pin (17 ps against 6 ps at
# u_port3/cnt_runt[23], SS), and both sides share the top's clock tree up to
# the partition's clock pin, so the removal is the same for every path that
# crosses a partition pin. Path queries per pin would take half a second each.
set sta_crpr_enabled 0
if {[sta::crpr_enabled]} {
  error "view_agreement: clock reconvergence pessimism removal still on"
}

# Worst slack through a partition pin. On the port side that is the model's
# own pin. In the flat netlist the pin is hierarchical, so it is the worst of
# the leaf loads beyond it: inside the partition for an input, at the top or
# in another partition for an output.
proc pin_slack {pin delay} {
  if {![get_property $pin is_hierarchical]} {
    return [get_property $pin slack_$delay]
  }
  if {[get_property $pin direction] eq "input"} {
    set net [get_nets -quiet [get_full_name $pin]]
  } else {
    set net [get_nets -quiet -of_objects $pin]
  }
  set slacks {}
  foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
    lappend slacks [pin_slack $load $delay]
  }
  foreach port [get_ports -quiet -of_objects $net -filter "direction == output"] {
    lappend slacks [get_property $port slack_$delay]
  }
  set slacks [lmap slack $slacks {expr {[string is double -strict $slack] ? $slack : 1e30}}]
  return [expr {[llength $slacks] ? [tcl::mathfunc::min {*}$slacks] : 1e30}]
}

# Clock pins are left out
if {$side ne "view"} {
  set pin_file [open $out.pins.tsv w]
  foreach partition [get_cells -filter "ref_name == ibuf_port" *] {
    foreach pin [get_pins -of_objects $partition] {
      set name [get_full_name $pin]
      set base [regsub {^[^/]*/} $name ""]
      if {$base in {core_clk rx_clk}} {
        continue
      }
      set slacks {}
      foreach delay {max min} {
        set slack [pin_slack $pin $delay]
        if {$base in {scan_en test_mode}} {
          set slack held
        } elseif {![string is double $slack] || abs($slack) > 1e20} {
          set slack untimed
        } else {
          set slack [format %.1f $slack]
        }
        lappend slacks $slack
      }
      puts $pin_file [join [list $name [get_property $pin direction] {*}$slacks] \t]
    }
  }
  close $pin_file
}

# Clock arrival at every reference pin, for the view's budgets
if {$side eq "flat"} {
  set file [open $out.reference.tsv w]
  foreach line [sdc_commands $sdc] {
    if {[regexp {\-reference_pin \[get_pins \{([^\}]*)\}\]} $line -> pin] && ![info exists seen($pin)]} {
      set seen($pin) 1
      set early [get_property [get_pins $pin] arrival_min_rise]
      set late  [get_property [get_pins $pin] arrival_max_rise]
      puts $file [join [list $pin [format %.2f $early] [format %.2f $late]] \t]
    }
  }
  close $file
}

# -----------------------------------------------------------------------------
# Clock arrival at the registers on port paths
# -----------------------------------------------------------------------------

# The view states its tree delay above. The flat layout gives the latest
# arrival at a register that an input's path ends on or an output's path
# starts from.
if {$side eq "flat"} {
  # Every property of the paths is read before a pin's arrival frees them
  set registers {}
  if {[llength $timed(input)]} {
    foreach path [find_timing_paths -from $timed(input) -path_delay max -group_path_count 1000000 -endpoint_path_count 1] {
      lappend registers [get_property $path endpoint_clock_pin]
    }
  }
  if {[llength $timed(output)]} {
    foreach path [find_timing_paths -to $timed(output) -path_delay max -group_path_count 1000000 -endpoint_path_count 1] {
      lappend registers [get_property $path startpoint]
    }
  }
  foreach register $registers {
    if {$register ne "" && [string match */* [get_full_name $register]]} {
      foreach clock [get_property $register clocks] {
        lappend arrivals([get_name $clock]) [get_property $register arrival_max_rise]
      }
    }
  }
  set clocks_file [open $out.clocks.tsv w]
  foreach clock [lsort [lmap clock [all_clocks] {get_name $clock}]] {
    set latest [expr {[info exists arrivals($clock)] ? [format %.1f [tcl::mathfunc::max {*}$arrivals($clock)]] : "-"}]
    puts $clocks_file [join [list $clock $latest] \t]
  }
  close $clocks_file
}
puts "view_agreement: $side $corner $mode done"
