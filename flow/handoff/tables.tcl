# -----------------------------------------------------------------------------
# tables.tcl
# Table edits of a written timing model
# -----------------------------------------------------------------------------

# Rewrites the table values of a Liberty file in place. Every value is passed
# to the command prefix with a dictionary of its place and the value, and is
# replaced by what the command returns. The place holds the pin, the related
# pin, the timing type, whether the group is an early one (an sdf_cond, or
# the minimum clock tree path), the table, its template and the row. The row
# counts the table's lines from 0, so in a table of two dimensions it is the
# place along the template's index_1.
proc edit_tables {file_name command} {
  set input  [open $file_name]
  set output [open $file_name.edit w]
  set place [dict create pin "" related "" type "" early 0 table "" template "" row 0]
  while {[gets $input line] >= 0} {
    if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
      dict set place pin $pin
    }
    if {[regexp {^\s*timing\(\)} $line]} {
      dict set place related ""
      dict set place type ""
      dict set place early 0
    }
    if {[regexp {related_pin : "([^"]+)";} $line -> related]} {
      dict set place related $related
    }
    if {[regexp {timing_type : (\w+);} $line -> type]} {
      dict set place type $type
    }
    if {[dict get $place type] eq "min_clock_tree_path" || [string match *sdf_cond* $line]} {
      dict set place early 1
    }
    if {[regexp {^\s*(\w+)\((\w*)\)\s*\{} $line -> table template]} {
      dict set place table $table
      dict set place template $template
      dict set place row 0
    }
    if {[dict get $place type] ne "" && [regexp {^(\s*(?:values\(\s*)?)"([^"]*)"(.*)$} $line -> head numbers tail]} {
      set numbers [lmap value [split $numbers ,] {{*}$command $place $value}]
      set line "$head\"[join $numbers ,]\"$tail"
      dict incr place row
    }
    puts $output $line
  }
  close $input
  close $output
  file rename -force $file_name.edit $file_name
}

# index_1 of every table template, as a dictionary by template name
proc table_indices {file_name} {
  set file [open $file_name]
  set text [read $file]
  close $file
  set indices [dict create]
  foreach {-> name index} [regexp -all -inline {lu_table_template\((\w+)\)\s*\{[^\}]*?index_1\("([^"]*)"\)} $text] {
    dict set indices $name [split $index ,]
  }
  return $indices
}

# Margins, {pin patterns} check {corner ps ...} triples, the check being
# setup or hold. An input's checks of that kind grow by the corner's margin.
# An output's late delays grow by it for setup and its early delays shrink by
# it for hold.
proc margin {margins corner place value} {
  dict with place {}
  foreach {patterns check margins_ps} $margins {
    set matched 0
    foreach pattern $patterns {
      if {[string match $pattern $pin]} {
        set matched 1
      }
    }
    if {!$matched} {
      continue
    }
    set margin [dict get $margins_ps $corner]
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
