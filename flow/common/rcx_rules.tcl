# -----------------------------------------------------------------------------
# rcx_rules.tcl
# Extraction rules fitted to sign-off's extraction
# -----------------------------------------------------------------------------

# Capacitance factors by layer and level
# Sign-off extracts with OpenRCX from the platform's pattern rules. The
# router's own extractor reads the same rules, but prices a wire that has
# neighbours on its layer and metal above or below it 4 to 7% higher, so the
# release layouts read 7% (top) and 13.8% (partition) more wire
# capacitance than sign-off. Each factor scales the coupling and fringe
# columns of one layer's tables, and is the ratio of the capacitance that the
# two extractors take from those tables over every routed net of the release
# layout of that level (T12, P10). Resistance is kept. OpenRCX reads the
# platform's rules as they are, so scripts that run in OpenROAD take those.
set rcx_factors {
  layer  ibuf   ibuf_port
  M2     0.825  0.748
  M3     0.913  0.894
  M4     0.933  0.910
  M5     0.955  0.938
  M6     0.920  0.968
  M7     0.988  1.000
}

# Writes the fitted rules of a level into a build folder and returns their
# path. Sessions of one level may run side by side, so each writes a file of
# its own and renames it into place.
proc fitted_rules {folder level} {
  global rcx_factors
  set column [lsearch [lrange $rcx_factors 0 2] $level]
  if {$column < 1} {
    error "fitted_rules: no capacitance factors for level $level"
  }
  set factors {}
  foreach {layer top partition} [lrange $rcx_factors 3 end] {
    dict set factors $layer [lindex [list $layer $top $partition] $column]
  }

  set source $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
  set target $folder/rcx_fitted.rules
  set partial $target.[pid]
  set input  [open $source]
  set output [open $partial w]
  set factor 1.0
  while {[gets $input line] >= 0} {
    if {[regexp {^Metal (\d+) (\S+)} $line -> number kind]} {
      set factor 1.0
      if {$kind ne "RESOVER" && [dict exists $factors M$number]} {
        set factor [dict get $factors M$number]
      }
    } elseif {$factor != 1.0 && [llength $line] == 4 && [string is double -strict [lindex $line 0]]} {
      lassign $line distance coupling fringe resistance
      set line [format "%s %.6g %.6g %s" $distance [expr {$coupling * $factor}] \
        [expr {$fringe * $factor}] $resistance]
    }
    puts $output $line
  }
  close $input
  close $output

  file rename -force $partial $target
  return $target
}
