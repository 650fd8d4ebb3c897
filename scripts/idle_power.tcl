# -----------------------------------------------------------------------------
# idle_power.tcl
# Standard-cell power of one bench run at TT
# -----------------------------------------------------------------------------

# Environment: POWER_TOP_NETLIST, POWER_PORT_NETLIST, POWER_TOP_SPEF,
# POWER_PORT_SPEF, POWER_ACTIVITY (the run's SAIF, scoped at the design) and
# POWER_OUT. POWER_EDIT may name a script that alters the activity.
set platform $::env(FLOW_HOME)/platforms/asap7
foreach vt {LVT SLVT} {
  foreach group {AO INVBUF OA SIMPLE SEQ} {
    foreach file [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_TT_nldm_*.lib*] {
      read_liberty $file
    }
  }
}
read_liberty $platform/lib/NLDM/fakeram7_256x256.lib
read_liberty $platform/lib/NLDM/fakeram7_256x32.lib
read_verilog $::env(POWER_PORT_NETLIST)
read_verilog $::env(POWER_TOP_NETLIST)
link_design ibuf

read_spef $::env(POWER_TOP_SPEF)
set partitions [lmap cell [get_cells -filter "ref_name == ibuf_port" *] {get_full_name $cell}]
foreach partition $partitions {
  read_spef -path $partition $::env(POWER_PORT_SPEF)
}

set ::clock_tree_built 1
set ::env(IBUF_MODE) func
read_sdc constraints/ibuf.sdc
set_propagated_clock [all_clocks]

# -----------------------------------------------------------------------------
# Activity
# -----------------------------------------------------------------------------

# The simulator writes the activity of nets by scope, and none for the pins
# of library cells, which is where the timer looks for it. Each net's
# toggle rate and duty therefore go onto the pin that drives it, and the
# timer carries them to the loads.
set driver_of [dict create]
foreach pin [get_pins -hierarchical *] {
  if {[get_property $pin direction] ne "output" || [get_property $pin is_hierarchical]} {
    continue
  }
  set net [get_nets -quiet -of_objects $pin]
  if {$net ne "" && $net ne "NULL"} {
    dict set driver_of [get_full_name $net] $pin
  }
}
foreach port [get_ports *] {
  if {[get_property $port direction] eq "input"} {
    dict set driver_of [get_full_name $port] $port
  }
}

set file [open $::env(POWER_ACTIVITY)]
set scope {}
set open {}
set duration 0
set annotated 0
set unmatched_names {}
set annotated_drivers [dict create]
while {[gets $file line] >= 0} {
  set line [string trim $line]
  if {[regexp {^\(DURATION ([0-9]+)\)} $line -> duration]} {
    continue
  }
  if {[regexp {^\(INSTANCE (\S+)} $line -> name]} {
    lappend scope [string map {\\ ""} $name]
    lappend open instance
    continue
  }
  if {[regexp {^\((\S+) \(T0 ([0-9]+)\) \(T1 ([0-9]+)\) \(TX ([0-9]+)\) \(TC ([0-9]+)\)\)} $line -> name t0 t1 tx tc]} {
    # The first two scopes are the testbench and the design's instance
    set path [join [concat [lrange $scope 2 end] [list [string map {\\ ""} $name]]] /]
    if {![dict exists $driver_of $path]} {
      lappend unmatched_names [list $path $tc]
      continue
    }
    set driver [dict get $driver_of $path]
    dict set annotated_drivers [get_full_name $driver] 1
    set density [expr {max(double($tc) / $duration, 1e-12)}]
    set duty [expr {$t0 + $t1 > 0 ? double($t1) / ($t0 + $t1) : 0.5}]
    if {[llength $scope] == 2 && [get_property $driver direction] eq "input"} {
      set_power_activity -input_ports $driver -density $density -duty $duty
    } else {
      set_power_activity -pins $driver -density $density -duty $duty
    }
    incr annotated
    continue
  }
  if {[string match (* $line] && ![string match *) $line]} {
    lappend open other
    continue
  }
  if {$line eq ")"} {
    if {[lindex $open end] eq "instance"} {
      set scope [lrange $scope 0 end-1]
    }
    set open [lrange $open 0 end-1]
  }
}
close $file

# Names without a driver of their own
# The simulator names every net on each side of a partition's pin, and the
# ports of each SRAM's model inside it. Such a name is an alias when a driver
# of its net was annotated under the other name, and a model pin when it
# lies inside an SRAM. A name that toggles and is neither is lost activity.
set aliases 0
set model_pins 0
set constants 0
set lost 0
foreach entry $unmatched_names {
  lassign $entry path toggles
  set net [get_nets -quiet $path]
  if {$net eq ""} {
    set parent [file dirname $path]
    set cell [expr {$parent eq "." ? "" : [get_cells -quiet $parent]}]
    if {[llength $cell] == 1 && $cell ne "NULL" && [string match fakeram7_* [get_property $cell ref_name]]} {
      incr model_pins
    } elseif {$toggles == 0} {
      incr constants
    } else {
      incr lost
      puts "idle_power: lost activity on $path ($toggles toggles), no such net"
    }
    continue
  }
  set found 0
  foreach pin [sta::net_driver_pins $net] {
    if {[dict exists $annotated_drivers [get_full_name $pin]]} {
      set found 1
    }
  }
  if {$found} {
    incr aliases
  } elseif {$toggles == 0} {
    incr constants
  } else {
    incr lost
    puts "idle_power: lost activity on $path ($toggles toggles), its driver is not annotated"
  }
}
set unmatched [llength $unmatched_names]
puts "idle_power: $annotated nets annotated, $unmatched names without a driver of their own, over $duration ps"
puts "idle_power: of these $aliases aliases across partition pins, $model_pins SRAM model pins, $constants constant, $lost lost"

# Optional planted fault
if {[info exists ::env(POWER_EDIT)] && $::env(POWER_EDIT) ne ""} {
  source $::env(POWER_EDIT)
}

# -----------------------------------------------------------------------------
# Power
# -----------------------------------------------------------------------------

# Groups in order: total, sequential, combinational, clock, macro, pad, each
# as internal, switching, leakage and total
report_power > $::env(POWER_OUT).report.txt
set groups [sta::design_power [lindex [sta::scenes] 0]]
set total [lindex $groups 3]
set macro [lindex $groups 19]
set pad   [lindex $groups 23]
# Spare cells of both levels, from the timer's power of each spare instance
# with the run's activity. Their inputs are tied, so their clock pins and
# leakage make up their power.
set spare_power 0.0
set spare_count 0
foreach cell [get_cells -quiet -hierarchical spare_*] {
  set spare_power [expr {$spare_power + [lindex [sta::instance_power $cell [lindex [sta::scenes] 0]] 3]}]
  incr spare_count
}
puts "idle_power: $spare_count spare cells, [format %.3f [expr {1e6 * $spare_power}]] uW"

# SLVT cells of each level, the four partitions together
set slvt_power   [dict create partition 0.0 top 0.0]
set slvt_leakage [dict create partition 0.0 top 0.0]
set slvt_count   [dict create partition 0 top 0]
foreach cell [get_cells -quiet -hierarchical -filter "ref_name =~ *_ASAP7_75t_SL" *] {
  set level top
  if {[lindex [split [get_full_name $cell] /] 0] in $partitions} {
    set level partition
  }
  lassign [sta::instance_power $cell [lindex [sta::scenes] 0]] internal switching leakage power
  dict set slvt_power $level [expr {[dict get $slvt_power $level] + $power}]
  dict set slvt_leakage $level [expr {[dict get $slvt_leakage $level] + $leakage}]
  dict incr slvt_count $level
}
dict for {level count} $slvt_count {
  puts "idle_power: $count SLVT cells in the $level level, [format %.3f [expr {1e6 * [dict get $slvt_power $level]}]] uW,\
    [format %.3f [expr {1e6 * [dict get $slvt_leakage $level]}]] uW of it leakage"
}

set file [open $::env(POWER_OUT) w]
puts $file [join {total_w macro_w standard_cell_w annotated unmatched lost duration_ps spare_w spare_cells
  slvt_partition_w slvt_partition_cells slvt_top_w slvt_top_cells partitions slvt_partition_leakage_w
  slvt_top_leakage_w} \t]
puts $file [join [list $total $macro [expr {$total - $macro - $pad}] $annotated $unmatched $lost $duration \
  $spare_power $spare_count [dict get $slvt_power partition] [dict get $slvt_count partition] \
  [dict get $slvt_power top] [dict get $slvt_count top] [llength $partitions] [dict get $slvt_leakage partition] \
  [dict get $slvt_leakage top]] \t]
close $file
puts "idle_power: done"
