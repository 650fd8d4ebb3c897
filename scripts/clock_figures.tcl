# -----------------------------------------------------------------------------
# clock_figures.tcl
# Insertion delay, skew and scheduled arrivals per clock
# -----------------------------------------------------------------------------

# Usage: tclsh scripts/clock_figures.tcl LEVEL FOLDER SCHEDULE
# FOLDER holds the flat run's func_SS and func_FF arrival tables. SCHEDULE is
# the skew schedule's table of offsets, or "" where there is none yet.
# Exit 0 every figure within its limit, 1 a miss, 2 no verdict.
lassign $argv level folder schedule_file

# Limits of the specification, in ps
set limits {
  core_top_insertion       350
  core_partition_insertion 600
  rx_insertion             350
  core_skew                100
  rx_skew                  80
  schedule_tolerance       20
}

# -----------------------------------------------------------------------------
# Sinks
# -----------------------------------------------------------------------------

# Group of a sink: flop, gated (behind a clock gate), gate, sram, or at the
# top partition for every flop inside a partition
proc sink_group {sink kind} {
  if {[regexp {^u_port[0-9]+/} $sink] && $kind in {flop gated}} {
    return partition
  }
  return $kind
}

proc read_arrivals {file_name} {
  if {![file exists $file_name]} {
    puts "clock_figures: $file_name is missing"
    exit 2
  }
  set file [open $file_name]
  gets $file
  set rows {}
  while {[gets $file line] >= 0} {
    lassign [split $line \t] clock sink kind early late
    lappend rows [list $clock $sink [sink_group $sink $kind] $early $late]
  }
  close $file
  return $rows
}

# -----------------------------------------------------------------------------
# Schedule
# -----------------------------------------------------------------------------

# Offsets by corner, clock and group: how much earlier than the mean of the
# top's ungated flops a group's edge is scheduled. Groups it leaves out have
# no offset.
set schedule {}
set schedule_status missing
if {$schedule_file ne "" && [file exists $schedule_file]} {
  set file [open $schedule_file]
  set header {}
  while {[gets $file line] >= 0} {
    if {[string match #* $line] || [string trim $line] eq ""} {
      continue
    }
    set fields [split $line \t]
    if {$header eq ""} {
      set header $fields
      continue
    }
    set row [dict create]
    foreach key $header value $fields {
      dict set row $key $value
    }
    foreach corner {SS FF} {
      dict set schedule $corner [dict get $row clock] [dict get $row group] [dict get $row ${corner}_offset_ps]
    }
  }
  close $file
  set schedule_status read
}

proc offset {corner clock group} {
  global schedule
  if {[dict exists $schedule $corner $clock $group]} {
    return [dict get $schedule $corner $clock $group]
  }
  return 0.0
}

# -----------------------------------------------------------------------------
# Figures
# -----------------------------------------------------------------------------

proc mean {values} {
  expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}

set misses 0
set results {}
proc figure {corner name value limit {compare le}} {
  global misses results
  set verdict ok
  if {($compare eq "le" && $value > $limit) || ($compare eq "abs" && abs($value) > $limit)} {
    set verdict MISS
    incr misses
  }
  lappend results [format "  %-3s %-44s %9.1f %7s  %s" $corner $name $value $limit $verdict]
}

foreach corner {SS FF} {
  set rows [read_arrivals $folder/func_$corner.arrivals.tsv]
  set clocks [lsort -unique [lmap row $rows {lindex $row 0}]]
  foreach clock $clocks {
    set late_of {}
    set middle_of {}
    foreach row $rows {
      lassign $row name sink group early late
      if {$name ne $clock} {
        continue
      }
      dict lappend late_of $group $late
      dict lappend middle_of $group [expr {($early + $late) / 2.0}]
    }
    set rx [string match rx_clk* $clock]

    # Insertion delay, the latest edge of each group
    foreach group [lsort [dict keys $late_of]] {
      if {$group eq "gate"} {
        continue
      }
      set latest [tcl::mathfunc::max {*}[dict get $late_of $group]]
      if {$rx} {
        set limit [dict get $limits rx_insertion]
      } elseif {$group eq "partition" || $level eq "ibuf_port"} {
        set limit [dict get $limits core_partition_insertion]
      } else {
        set limit [dict get $limits core_top_insertion]
      }
      figure $corner "$clock insertion $group" $latest $limit
    }

    # Skew with each group moved by its scheduled offset
    set shifted {}
    dict for {group values} $middle_of {
      if {$group eq "gate"} {
        continue
      }
      set shift [offset $corner $clock $group]
      lappend shifted {*}[lmap value $values {expr {$value + $shift}}]
    }
    set skew [expr {[tcl::mathfunc::max {*}$shifted] - [tcl::mathfunc::min {*}$shifted]}]
    figure $corner "$clock skew" $skew [dict get $limits [expr {$rx ? "rx_skew" : "core_skew"}]]

    # Scheduled arrivals against the mean of the ungated flops: each group's
    # mean, each SRAM clock pin on its own, and each partition's core_clk pin
    # by the mean of the flops behind it
    if {$schedule_status ne "read" || ![dict exists $middle_of flop]} {
      continue
    }
    set reference [mean [dict get $middle_of flop]]
    set tolerance [dict get $limits schedule_tolerance]
    dict for {group values} $middle_of {
      if {$group in {flop gate}} {
        continue
      }
      set target [expr {$reference - [offset $corner $clock $group]}]
      figure $corner "$clock $group mean from schedule" [expr {[mean $values] - $target}] $tolerance abs
    }
    set pin_values {}
    foreach row $rows {
      lassign $row name sink group early late
      if {$name ne $clock} {
        continue
      }
      if {$group eq "sram"} {
        dict lappend pin_values [list sram [lindex [split $sink /] 0]] [expr {($early + $late) / 2.0}]
      } elseif {$group eq "partition" && !$rx} {
        dict lappend pin_values [list partition [lindex [split $sink /] 0]] [expr {($early + $late) / 2.0}]
      }
    }
    foreach key [lsort [dict keys $pin_values]] {
      lassign $key group pin
      set target [expr {$reference - [offset $corner $clock $group]}]
      figure $corner "$clock $group pin $pin" [expr {[mean [dict get $pin_values $key]] - $target}] $tolerance abs
    }
  }
}

puts [format "  %-3s %-44s %9s %7s" corner figure ps limit]
puts [join $results \n]
if {$schedule_status ne "read"} {
  puts "clock_figures $level: FAIL, no verdict: the skew schedule's table ($schedule_file) is missing"
  exit 2
}
if {$misses} {
  puts "clock_figures $level: FAIL, $misses figures miss"
  exit 1
}
puts "clock_figures $level: PASS"
