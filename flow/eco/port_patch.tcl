# -----------------------------------------------------------------------------
# port_patch.tcl
# Fill-status patch on the routed partition
# -----------------------------------------------------------------------------

set release $::env(PORT_RESULTS)
set results $::env(ECO_RESULTS)
file mkdir $results/reports

source flow/ibuf_port/corners.tcl
read_db $release/final.odb
set ::clock_tree_built 1
read_sdc constraints/ibuf_port.sdc
source flow/common/setup.tcl
source flow/ibuf_port/hold_cells.tcl
set_propagated_clock [all_clocks]

# Cones of the patched netlist, from flow/eco/cone.py
source $results/cone.tcl

set db    [ord::get_db]
set block [ord::get_db_block]
set sequential {^(DFF|SDF|DHL|DLL|ICG|ASYNC)}

# -----------------------------------------------------------------------------
# Start cells
# -----------------------------------------------------------------------------

# Every start cell is locked for the legalization, so that only the new
# cells take sites. Fill comes out first and goes back after routing.
remove_fillers
set start_status {}
foreach inst [$block getInsts] {
  dict set start_status [$inst getName] [$inst getPlacementStatus]
}

global_route -start_incremental

# -----------------------------------------------------------------------------
# Leaves
# -----------------------------------------------------------------------------

# Registers by their RTL names, the part of the instance name before '$',
# without the database's escapes
set register_of {}
foreach inst [$block getInsts] {
  if {[regexp $sequential [[$inst getMaster] getName]]} {
    dict set register_of [string map {\\ {}} [lindex [split [$inst getName] $] 0]] $inst
  }
}

proc register {name} {
  global register_of
  if {![dict exists $register_of $name]} {
    error "register $name is not in the database"
  }
  return [dict get $register_of $name]
}

# A register output is its flop's QN net. A partition input is taken after
# its input buffer, as the flow's own loads are.
proc leaf_net {leaf} {
  global block
  lassign $leaf net kind name pin
  switch $kind {
    register {
      return [[[register $name] findITerm $pin] getNet]
    }
    port {
      set port_net [[$block findBTerm $name] getNet]
      set loads [$port_net getITerms]
      if {[llength $loads] == 1} {
        set buffer [[lindex $loads 0] getInst]
        if {[string match input* [$buffer getName]]} {
          foreach iterm [$buffer getITerms] {
            if {[$iterm isOutputSignal]} {
              return [$iterm getNet]
            }
          }
        }
      }
      return $port_net
    }
    default {
      error "leaf $net: kind $kind is not handled"
    }
  }
}

set net_of {}
foreach leaf $eco_leaves {
  dict set net_of [lindex $leaf 0] [leaf_net $leaf]
}

# -----------------------------------------------------------------------------
# New cells
# -----------------------------------------------------------------------------

# The new cells start at the centre of the fill-status logic, and the
# legalization puts them in the free sites nearest to it.
set x_sum 0
set y_sum 0
set count 0
foreach inst [$block getInsts] {
  if {[string match u_fill_status.* [$inst getName]]} {
    lassign [$inst getLocation] x y
    set x_sum [expr {$x_sum + $x}]
    set y_sum [expr {$y_sum + $y}]
    incr count
  }
}
set centre_x [expr {$x_sum / $count}]
set centre_y [expr {$y_sum / $count}]

# Named eco_fill_N in the netlist's order, on new nets eco_fill_net_N
set vdd [$block findNet VDD]
set vss [$block findNet VSS]
set added {}
set touched {}
set index 0
foreach cell $eco_cells {
  lassign $cell source master pins
  set master_cell [$db findMaster $master]
  if {$master_cell eq "NULL"} {
    error "no cell $master for $source"
  }
  set inst [odb::dbInst_create $block $master_cell eco_fill_$index]
  incr index
  foreach {pin net_name} $pins {
    if {![dict exists $net_of $net_name]} {
      dict set net_of $net_name [odb::dbNet_create $block eco_fill_net_[dict size $net_of]]
    }
    set net [dict get $net_of $net_name]
    [$inst findITerm $pin] connect $net
    lappend touched [$net getName]
  }
  [$inst findITerm VDD] connect $vdd
  [$inst findITerm VSS] connect $vss
  $inst setLocation $centre_x $centre_y
  $inst setPlacementStatus PLACED
  lappend added "[$inst getName] $master $source"
}

# -----------------------------------------------------------------------------
# Old cones
# -----------------------------------------------------------------------------

# The patched registers take the new cones. Gates left without a load are
# removed, back to the registers and inputs, which the new cells now load.
set work {}
foreach root $eco_roots {
  lassign $root name net_name
  set d_pin [[register $name] findITerm D]
  lappend work [[$d_pin getNet] getName]
  $d_pin disconnect
  $d_pin connect [dict get $net_of $net_name]
}

set removed {}
while {[llength $work] > 0} {
  set name [lindex $work 0]
  set work [lrange $work 1 end]
  lappend touched $name
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net isSpecial] || [llength [$net getBTerms]] > 0} {
    continue
  }
  set driver ""
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } else {
      incr loads
    }
  }
  if {$loads > 0 || $driver eq ""} {
    continue
  }
  set master [[$driver getMaster] getName]
  if {[regexp $sequential $master]} {
    continue
  }
  lappend removed "[$driver getName] $master"
  foreach iterm [$driver getITerms] {
    set input_net [$iterm getNet]
    if {$input_net ne "NULL" && ![$input_net isSpecial] && ![$iterm isOutputSignal]} {
      lappend work [$input_net getName]
    }
  }
  odb::dbInst_destroy $driver
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  odb::dbNet_destroy $net
}
if {[llength $removed] == 0} {
  error "no gate of the old cones was removed"
}

# -----------------------------------------------------------------------------
# Legalization and routing
# -----------------------------------------------------------------------------

# Start cells are locked from here to the end of repair, which otherwise
# shifts neighbours by a site to make room for its buffers.
foreach inst [$block getInsts] {
  if {[dict exists $start_status [$inst getName]]} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement

# Repair is held to the new cells and the nets whose pins changed: every
# other cell and net is dont_touch, and no cell moves. The margins are those
# of the routed ECO of release 1.1.
set touched [lsort -unique $touched]
foreach inst [$block getInsts] {
  if {[dict exists $start_status [$inst getName]]} {
    set_dont_touch [get_cells [$inst getName]]
  }
}
foreach net [$block getNets] {
  if {![$net isSpecial] && [lsearch -sorted $touched [$net getName]] < 0} {
    set_dont_touch [get_nets [$net getName]]
  }
}
estimate_parasitics -placement
repair_design
repair_timing -setup -skip_cell_moves -skip_last_gasp -setup_margin 20
repair_timing -hold -skip_cell_moves -hold_margin 11
detailed_placement
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $start_status $name]} {
    $inst setPlacementStatus [dict get $start_status $name]
  }
}
check_placement
foreach inst [$block getInsts] {
  if {![dict exists $start_status [$inst getName]]} {
    lappend touched {*}[lmap iterm [$inst getITerms] {
      expr {[$iterm getNet] eq "NULL" || [[$iterm getNet] isSpecial] ? [continue] : [[$iterm getNet] getName]}
    }]
  }
}
unset_dont_touch [get_cells *]
unset_dont_touch [get_nets *]

# Every net whose pins changed is routed again from its global route
set rerouted {}
foreach name [lsort -unique $touched] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    continue
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  lappend rerouted $name
}
global_route -end_incremental
detailed_route \
  -bottom_routing_layer M2 \
  -top_routing_layer M6 \
  -or_seed 1 \
  -output_drc $results/reports/1_patch.drc.rpt \
  -verbose 1

write_db $results/1_patch.odb

# -----------------------------------------------------------------------------
# Results
# -----------------------------------------------------------------------------

file mkdir $results/reports
# Cells of the cones that stand at the end, then those that repair added in
# their place or beside them
set kept {}
set repaired {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $start_status $name]} {
    continue
  }
  if {[string match eco_fill_* $name]} {
    lappend kept "$name [[$inst getMaster] getName]"
  } else {
    lappend repaired "$name [[$inst getMaster] getName]"
  }
}
set record [open $results/reports/1_patch.cells.txt w]
puts $record "# removed: [llength $removed], cone cells: [llength $added], of which [llength $kept] stand;\
  added by repair: [llength $repaired]; rerouted nets: [llength $rerouted]"
foreach line $removed {
  puts $record "removed $line"
}
foreach line $kept {
  puts $record "added   $line"
}
foreach line $repaired {
  puts $record "repair  $line"
}
foreach name $rerouted {
  puts $record "net     $name"
}
close $record

set spef $results/1_patch.spef
set ::env(PORT_RESULTS) $results
source flow/ibuf_port/extract.tcl
set report_stage 1_patch
source flow/common/report.tcl
