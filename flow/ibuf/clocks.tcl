# -----------------------------------------------------------------------------
# clocks.tcl
# Clock groups, arrivals and skew schedule report
# -----------------------------------------------------------------------------

# Needs results and the read procedures of read.tcl
source flow/ibuf/schedule.tcl

# -----------------------------------------------------------------------------
# Clock network
# -----------------------------------------------------------------------------

proc output_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc output_iterm_of_net {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc iterm_point {iterm} {
  global dbu
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    set box [[$iterm getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  return [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}

proc move_inst {inst point} {
  global dbu
  lassign $point x y
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
}

proc clock_cell {master} {
  return [regexp {^(BUF|INV|CKINV|HB)} $master]
}

# Sinks below a clock net, through tree cells and clock gates, as
# {iterm group} pairs. Groups: flop, gated (behind a root gate), gate, sram,
# partition.
proc clock_sinks {net {behind_gate 0}} {
  set sinks {}
  if {$net eq "NULL"} {
    return $sinks
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst   [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      if {[[$iterm getMTerm] getName] ne "CLK"} {
        continue
      }
      lappend sinks [list $iterm gate]
      lappend sinks {*}[clock_sinks [[$inst findITerm GCLK] getNet] 1]
    } elseif {[clock_cell $master]} {
      set out [output_iterm $inst]
      if {$out ne "NULL"} {
        lappend sinks {*}[clock_sinks [$out getNet] $behind_gate]
      }
    } elseif {[string match fakeram7* $master]} {
      lappend sinks [list $iterm sram]
    } elseif {$master eq "ibuf_port"} {
      lappend sinks [list $iterm partition]
    } else {
      lappend sinks [list $iterm [expr {$behind_gate ? "gated" : "flop"}]]
    }
  }
  return $sinks
}

# Nets of the ungated tree below a clock net, the net itself included
proc clock_tree_nets {net} {
  set nets [list $net]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[clock_cell [[$inst getMaster] getName]]} {
      set out [output_iterm $inst]
      if {$out ne "NULL" && [$out getNet] ne "NULL"} {
        lappend nets {*}[clock_tree_nets [$out getNet]]
      }
    }
  }
  return $nets
}

proc port_net {name} {
  return [[[ord::get_db_block] findBTerm $name] getNet]
}

# -----------------------------------------------------------------------------
# Arrivals
# -----------------------------------------------------------------------------

proc sta_pin {iterm} {
  return [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

# Rising clock edge at a pin, midway between early and late, in ps
proc rise_arrival {pin clock} {
  global corner
  set scene {}
  if {[llength [sta::scenes]] > 1} {
    set scene [list -scene $corner]
  }
  with_output_to_variable text {report_arrival {*}$scene -digits 3 $pin}
  set head "($clock ^) r "
  set at [string first $head $text]
  if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
    return ""
  }
  return [expr {($early + $late) / 2.0}]
}

# Insertion delay of the partition's own tree, from its timing view: the
# mean of its early and late clock tree paths at the given clock slew
proc partition_insertion {pin_name {slew 20.0}} {
  global port_views corner
  set view $port_views/ibuf_port_$corner.lib
  if {![file exists $view]} {
    return 0.0
  }
  set file [open $view]
  set text [read $file]
  close $file
  set start [string first "pin(\"$pin_name\")" $text]
  if {$start < 0} {
    return 0.0
  }
  set body [string range $text $start [expr {$start + 6000}]]
  set sum 0.0
  foreach kind {min_clock_tree_path max_clock_tree_path} {
    set at [string first $kind $body]
    if {$at < 0} {
      return 0.0
    }
    set template [text_between $body "cell_rise(" ")" $at]
    set values [split [text_between $body "values(\"" "\")" $at] ,]
    set index {0}
    set table [string first "lu_table_template($template)" $text]
    if {$template ne "scalar" && $table >= 0} {
      set index [split [text_between $text "index_1(\"" "\")" $table] ,]
    }
    set sum [expr {$sum + [table_value $index $values $slew]}]
  }
  return [expr {$sum / 2.0}]
}

proc text_between {text open close from} {
  set first [expr {[string first $open $text $from] + [string length $open]}]
  set last  [expr {[string first $close $text $first] - 1}]
  return [string range $text $first $last]
}

# Linear interpolation in a one-dimensional Liberty table
proc table_value {index values x} {
  if {[llength $values] == 1} {
    return [lindex $values 0]
  }
  for {set i 1} {$i < [llength $index] - 1} {incr i} {
    if {$x <= [lindex $index $i]} {
      break
    }
  }
  set x0 [lindex $index [expr {$i - 1}]]
  set x1 [lindex $index $i]
  set y0 [lindex $values [expr {$i - 1}]]
  set y1 [lindex $values $i]
  return [expr {$y0 + ($y1 - $y0) * ($x - $x0) / double($x1 - $x0)}]
}

# Arrival of every sink of a clock, by group. Partition pins are counted
# at their flops, the pin's arrival plus the partition's own insertion.
proc clock_groups {clock} {
  set groups {}
  foreach sink [clock_sinks [port_net $clock]] {
    lassign $sink iterm group
    set pin [sta_pin $iterm]
    set time [rise_arrival $pin $clock]
    if {$time eq ""} {
      continue
    }
    if {$group eq "partition"} {
      dict lappend groups partition_pin [list [get_full_name $pin] $time]
      set time [expr {$time + [partition_insertion [[$iterm getMTerm] getName]]}]
    }
    dict lappend groups $group [list [get_full_name $pin] $time]
  }
  return $groups
}

proc group_stats {members} {
  set times [lmap member $members {lindex $member 1}]
  set sum [tcl::mathop::+ {*}$times]
  return [list [llength $times] [tcl::mathfunc::min {*}$times] \
    [expr {$sum / [llength $times]}] [tcl::mathfunc::max {*}$times]]
}

# -----------------------------------------------------------------------------
# Report
# -----------------------------------------------------------------------------

# One table a clock: each group's count, earliest, mean and latest arrival,
# and for core_clk the schedule's target and the worst distance from it.
# Skew is the spread over the top's flops, gated and ungated, and the
# partitions' flops, which the schedule lands together.
proc report_clock_groups {file_name} {
  global corner schedule
  set report [open $file_name w]
  puts $report "corner $corner"
  foreach clock [lmap clock [all_clocks] {get_name $clock}] {
    set groups [clock_groups $clock]
    if {![dict size $groups]} {
      continue
    }
    puts $report ""
    puts $report [format "%-10s %-14s %6s %8s %8s %8s %8s %8s" clock group sinks min_ps mean_ps max_ps target worst]
    set landed {}
    foreach group {flop gated partition} {
      if {[dict exists $groups $group]} {
        lappend landed {*}[dict get $groups $group]
      }
    }
    set top_mean ""
    if {[dict exists $groups flop]} {
      set top_mean [lindex [group_stats [dict get $groups flop]] 2]
    }
    foreach group {flop gated gate sram partition_pin partition} {
      if {![dict exists $groups $group]} {
        continue
      }
      lassign [group_stats [dict get $groups $group]] count low mean high
      set target "-"
      set worst "-"
      if {$clock eq "core_clk" && $top_mean ne ""} {
        set offset [schedule_offset $group]
        if {$offset ne ""} {
          set target [expr {$top_mean - $offset}]
          set worst [expr {max(abs($low - $target), abs($high - $target))}]
          set target [format %.1f $target]
          set worst [format %.1f $worst]
        }
      }
      puts $report [format "%-10s %-14s %6d %8.1f %8.1f %8.1f %8s %8s" $clock $group $count $low $mean $high $target $worst]
    }
    if {[llength $landed]} {
      lassign [group_stats $landed] count low mean high
      puts $report [format "%-10s %-14s %6d %8.1f %8.1f %8.1f %8s %8.1f" $clock skew $count $low $mean $high - [expr {$high - $low}]]
    }
  }
  close $report
}

# -----------------------------------------------------------------------------
# Trims
# -----------------------------------------------------------------------------

# Scheduled pins: SRAM clock pins and the partitions' core_clk pins
proc scheduled_pins {} {
  set pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    switch -glob [[$inst getMaster] getName] {
      fakeram7* { lappend pins [list [$inst findITerm clk] sram] }
      ibuf_port { lappend pins [list [$inst findITerm core_clk] partition_pin] }
    }
  }
  return $pins
}

# Every scheduled pin that lands early by more than half a trim step gets
# one buffer before it. A trim is worth 15 to 30 ps once routed, so the
# caller routes, measures and calls again until nothing is added. Returns
# the count of buffers added.
proc trim_schedule {step {lead 0.0}} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set groups [clock_groups core_clk]
  set top_mean [lindex [group_stats [dict get $groups flop]] 2]
  set added 0
  foreach entry [scheduled_pins] {
    lassign $entry iterm group
    set name [string map {. _ / _} [[$iterm getInst] getName]]
    set target [expr {$top_mean - [schedule_offset $group] - $lead}]
    set time [rise_arrival [sta_pin $iterm] core_clk]
    set trim [expr {$target - $time > $step / 2.0}]
    if {$trim} {
      set cell [expr {$group eq "sram" ? "BUFx4_ASAP7_75t_L" : "BUFx12_ASAP7_75t_SL"}]
      lassign [$iterm getAvgXY] found x y
      insert_buffer -buffer_cell $cell -load_pins [sta_pin $iterm] \
        -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
        -buffer_name ${name}_trim -net_name ${name}_trim
      incr added
    }
    puts [format "schedule: %-36s %7.1f ps, target %7.1f%s" [[$iterm getInst] getName] $time $target [expr {$trim ? ", trimmed" : ""}]]
  }
  return $added
}

# -----------------------------------------------------------------------------
# SRAM paths
# -----------------------------------------------------------------------------

# Worst setup and hold slack into each class of SRAM input pin and out of
# the read data, which the SRAM offset trades against each other
proc report_sram_paths {file_name} {
  set srams [get_cells -filter "ref_name =~ fakeram7*" *]
  set report [open $file_name w]
  puts $report [format "%-12s %10s %10s" pins setup_ps hold_ps]
  foreach class {addr_in ce_in we_in wd_in} {
    set pins [get_pins -of_objects $srams -filter "name =~ $class*"]
    set setup [lindex [find_timing_paths -path_delay max -to $pins -group_path_count 1] 0]
    set hold  [lindex [find_timing_paths -path_delay min -to $pins -group_path_count 1] 0]
    puts $report [format "%-12s %10.1f %10.1f" $class [get_property $setup slack] [get_property $hold slack]]
  }
  set setup [lindex [find_timing_paths -path_delay max -from $srams -group_path_count 1] 0]
  set hold  [lindex [find_timing_paths -path_delay min -from $srams -group_path_count 1] 0]
  puts $report [format "%-12s %10.1f %10.1f" rd_out [get_property $setup slack] [get_property $hold slack]]
  close $report
}
