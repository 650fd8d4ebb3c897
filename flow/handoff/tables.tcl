# -----------------------------------------------------------------------------
# tables.tcl
# Table edits of a written timing model
# -----------------------------------------------------------------------------

# Rewrites the table values of a Liberty file in place. Every value is passed
# to the command prefix with the pin, the timing type, whether the group is
# an early one (an sdf_cond, or the minimum clock tree path) and the table's
# name, and is replaced by what it returns.
proc edit_tables {file_name command} {
  set input  [open $file_name]
  set output [open $file_name.edit w]
  set pin   ""
  set type  ""
  set early 0
  set table ""
  while {[gets $input line] >= 0} {
    regexp {^\s*pin\("([^"]+)"\)} $line -> pin
    if {[regexp {^\s*timing\(\)} $line]} {
      set type  ""
      set early 0
    }
    regexp {timing_type : (\w+);} $line -> type
    if {$type eq "min_clock_tree_path" || [string match *sdf_cond* $line]} {
      set early 1
    }
    regexp {^\s*(\w+)\(\w*\)\s*\{} $line -> table
    if {$type ne "" && [regexp {^(\s*(?:values\(\s*)?)"([^"]*)"(.*)$} $line -> head numbers tail]} {
      set numbers [lmap value [split $numbers ,] {{*}$command $pin $type $early $table $value}]
      set line "$head\"[join $numbers ,]\"$tail"
    }
    puts $output $line
  }
  close $input
  close $output
  file rename -force $file_name.edit $file_name
}

# Margins, {pin patterns} check ps triples, the check being setup or hold.
# An input's checks of that kind grow by the margin. An output's late delays
# grow by it for setup and its early delays shrink by it for hold.
proc margin {margins pin type early table value} {
  foreach {patterns check margin} $margins {
    set matched 0
    foreach pattern $patterns {
      if {[string match $pattern $pin]} {
        set matched 1
      }
    }
    if {!$matched} {
      continue
    }
    if {$type in [list ${check}_rising ${check}_falling] && $table in {rise_constraint fall_constraint}} {
      return [format %.2f [expr {$value + $margin}]]
    }
    if {$type in {rising_edge falling_edge} && $table in {cell_rise cell_fall}} {
      if {$check eq "setup" && !$early} {
        return [format %.2f [expr {$value + $margin}]]
      }
      if {$check eq "hold" && $early} {
        return [format %.2f [expr {$value - $margin}]]
      }
    }
  }
  return $value
}
