# -----------------------------------------------------------------------------
# path_classes.tcl
# Worst setup slack of each core_clk path class
# -----------------------------------------------------------------------------

# Environment: CLASS_LEVEL (ibuf or ibuf_port), CLASS_DB (a placed or routed
# database of the flow), CLASS_OUT (the table written). A routed database
# takes CLASS_SPEF, else wires are estimated from placement.
set level $::env(CLASS_LEVEL)
set out   $::env(CLASS_OUT)
set corner SS

# -----------------------------------------------------------------------------
# Design
# -----------------------------------------------------------------------------

if {$level eq "ibuf"} {
  source flow/ibuf/read.tcl
  read_physical
  read_timing
  read_db $::env(CLASS_DB)
} else {
  read_db $::env(CLASS_DB)
  source flow/common/liberty.tcl
}
# A routed level is timed on its extracted wires and built clock tree. The
# constraints are read again behind them, so that the port budgets count
# from the tree's mean arrival, as in sign-off.
if {[info exists ::env(CLASS_SPEF)] && $::env(CLASS_SPEF) ne ""} {
  set ::clock_tree_built 1
  read_sdc constraints/$level.sdc
  source flow/common/setup.tcl
  read_spef $::env(CLASS_SPEF)
  set_propagated_clock [all_clocks]
  read_sdc constraints/$level.sdc
  set_propagated_clock [all_clocks]
} elseif {$level eq "ibuf"} {
  # The top's own layers and wire figures, as its placement estimates them.
  # The partition's read a placed counter of the top 115 ps slower.
  source flow/ibuf/constraints.tcl
  estimate_parasitics -placement
} else {
  read_sdc constraints/$level.sdc
  source flow/common/setup.tcl
  estimate_parasitics -placement
}

# -----------------------------------------------------------------------------
# Classes
# -----------------------------------------------------------------------------

proc registers {pattern} {
  get_cells -quiet -filter "is_sequential == true" $pattern
}

proc logic_cells {pattern} {
  get_cells -quiet -filter "is_sequential == false" $pattern
}

# Each class is a name and a list of path queries, each a from, through and
# to list. A path can fall in two classes; the last row takes every core_clk
# path.
set classes {}
if {$level eq "ibuf"} {
  set macros [get_cells -quiet -filter "ref_name =~ fakeram7*" *]
  set macro_inputs [get_pins -quiet -of_objects $macros -filter "direction == input"]

  # The arbitration loop is every path from one store column to another,
  # since only the request and grant cross between columns
  set loop {}
  foreach from {0 1 2 3} {
    foreach to {0 1 2 3} {
      if {$from != $to} {
        lappend loop [list [registers u_store$from.*] {} [registers u_store$to.*]]
      }
    }
  }
  lappend loop [list {} [logic_cells u_arbiter.*] {}]

  lappend classes \
    [list "arbitration loop"                  $loop] \
    [list "macro read to read register"       [list [list $macros {} [registers u_store*.u_read_buffer.*]]]] \
    [list "read register to output register"  [list [list [registers u_store*.u_read_buffer.*] {} [registers u_output.*]]]] \
    [list "output register to north pins"     [list [list [registers u_output.*] {} [get_ports -quiet out_*]]]] \
    [list "store column into region_free"     [list [list {} {} [registers u_store*.region_free_q*]]]] \
    [list "region_free hop into partitions"   [list [list {} {} [get_pins -quiet u_port*/region_free*]]]] \
    [list "store column write side"           [list [list {} {} $macro_inputs]]] \
    [list "partition outputs into the top"    [list [list [get_pins -quiet {u_port*/beat_* u_port*/cnt_*}] {} {}]]] \
    [list "cfg hop"                           [list [list {} {} [get_pins -quiet u_port*/cfg_*]]]] \
    [list "scan inputs"                       [list [list [get_ports -quiet {scan_in* scan_en test_mode}] {} {}]]]
} else {
  lappend classes \
    [list "region_free into admission"        [list [list [get_ports -quiet region_free*] {} {}]]] \
    [list "FIFO read mux"                     [list [list [registers u_fifo*g_entry*] {} {}]]] \
    [list "cfg inputs"                        [list [list [get_ports -quiet cfg_*] {} {}]]] \
    [list "beat and cnt outputs"              [list [list {} {} [get_ports -quiet {beat_* cnt_*}]]]] \
    [list "scan inputs"                       [list [list [get_ports -quiet {scan_in* scan_en test_mode}] {} {}]]]
}
lappend classes [list "every core_clk path" [list [list {} {} {}]]]

# -----------------------------------------------------------------------------
# Worst slack and failing endpoints
# -----------------------------------------------------------------------------

set core [get_clocks core_clk]
set table [open $out w]
puts $table [format "%-36s %10s %8s  %s" class worst_ps failing worst_path]
foreach class $classes {
  lassign $class name queries
  set worst ""
  set worst_path "none"
  set failing {}
  foreach query $queries {
    lassign $query from through to
    if {[llength $from] == 0 && [llength $through] == 0 && [llength $to] == 0 && $name ne "every core_clk path"} {
      error "path_classes: class $name matches no object"
    }
    set options [list -path_delay max -group_path_count 100000 -endpoint_path_count 1]
    foreach {option objects} [list -from $from -through $through -to $to] {
      if {[llength $objects] > 0} {
        lappend options $option $objects
      }
    }
    foreach path [find_timing_paths {*}$options -sort_by_slack] {
      set end_clock [get_property $path endpoint_clock]
      if {$end_clock eq "" || [get_name $end_clock] ne "core_clk"} {
        continue
      }
      set slack [get_property $path slack]
      set endpoint [get_full_name [get_property $path endpoint]]
      if {$worst eq "" || $slack < $worst} {
        set worst $slack
        set worst_path "[get_full_name [get_property $path startpoint]] -> $endpoint"
      }
      if {$slack < 0} {
        dict set failing $endpoint 1
      }
    }
  }
  if {$worst eq ""} {
    error "path_classes: class $name has no core_clk path"
  }
  puts $table [format "%-36s %10.1f %8d  %s" $name $worst [dict size $failing] $worst_path]
}
close $table
puts [exec cat $out]
