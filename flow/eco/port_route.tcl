# -----------------------------------------------------------------------------
# port_route.tcl
# New wires of the patch on the lowest layers
# -----------------------------------------------------------------------------

set results   $::env(ECO_RESULTS)
set top_layer $::env(ECO_TOP_LAYER)

# A scratch session: every net that the patch leaves alone is made special,
# so that the router can neither move nor reroute it, and the new wires are
# taken from here into the release DEF by flow/eco/splice_def.py. The router
# moves neighbours and clock trunks even where their wires are FIXED. The
# session starts from the DEF, since the same steps on a design read from a
# database have crashed.
source flow/common/lef.tcl
source flow/eco/wires.tcl
read_def $results/1_patch.def
source $results/1_patch.nets.tcl
set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]

# -----------------------------------------------------------------------------
# Branches
# -----------------------------------------------------------------------------

# A net that gained pins keeps its wire. The new pins of each cell are routed
# as a branch net of their own to a short pin cut out of the net's nearest
# wire on M2 up to the top layer, at least margin from the ends of that wire,
# so that the branch lands on it like a tee. Here the held wire stops at both
# ends of that pin.
set margin         60
set pin_length     60
set reach          [expr {$margin + $pin_length / 2}]
set routing_layers [dict get {M3 {M2 M3} M4 {M2 M3 M4}} $top_layer]
set free_layers    [dict get {M3 {M1 M2 M3 VIA12 VIA23} M4 {M1 M2 M3 M4 VIA12 VIA23 VIA34}} $top_layer]

proc anchor_shapes {shapes} {
  global reach routing_layers
  set found {}
  foreach shape $shapes {
    lassign $shape layer x0 y0 x1 y1
    if {$layer in $routing_layers && max($x1 - $x0, $y1 - $y0) >= 2 * $reach} {
      lappend found $shape
    }
  }
  return $found
}

# A net with no such wire left is routed anew, if none of its wire is held
foreach name $eco_extend_nets {
  set net    [$block findNet $name]
  set shapes [wire_shapes $net]
  if {[llength [anchor_shapes $shapes]] > 0} {
    continue
  }
  foreach shape $shapes {
    if {[lindex $shape [expr {[lindex $shape 0] eq "via"}]] ni $free_layers} {
      error "port_route: $name has no wire on M2 to $top_layer to branch from, and wire on held layers"
    }
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  lappend eco_route_nets $name
  set eco_trim_nets [lsearch -all -inline -not -exact $eco_trim_nets $name]
}
set eco_extend_nets [lmap name $eco_extend_nets {expr {$name in $eco_route_nets ? [continue] : $name}}]

# New pins by net and cell
set groups {}
foreach pin $eco_new_pins {
  lassign $pin name inst_name pin_name
  if {$name in $eco_extend_nets} {
    dict lappend groups [list $name $inst_name] $pin_name
  }
}

set branches {}
set anchors  {}
set pieces   {}
dict for {group pin_names} $groups {
  lassign $group name inst_name
  set net    [$block findNet $name]
  set inst   [$block findInst $inst_name]
  set branch [odb::dbNet_create $block ${name}__branch[llength $branches]]
  foreach pin_name $pin_names {
    set iterm [$inst findITerm $pin_name]
    $iterm disconnect
    $iterm connect $branch
  }
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  if {![dict exists $pieces $name]} {
    dict set pieces $name [wire_shapes $net]
  }

  set best {}
  set best_distance 1e18
  foreach shape [anchor_shapes [dict get $pieces $name]] {
    lassign $shape layer x0 y0 x1 y1
    if {$x1 - $x0 >= $y1 - $y0} {
      set along [expr {max($x0 + $reach, min($x, $x1 - $reach))}]
      set gap [expr {abs($along - $x) + abs(($y0 + $y1) / 2 - $y)}]
    } else {
      set along [expr {max($y0 + $reach, min($y, $y1 - $reach))}]
      set gap [expr {abs(($x0 + $x1) / 2 - $x) + abs($along - $y)}]
    }
    if {$gap < $best_distance} {
      set best [list {*}$shape $along]
      set best_distance $gap
    }
  }
  if {$best eq ""} {
    error "port_route: $name has no wire on M2 to $top_layer to branch from"
  }

  # Pin in the middle, held pieces at both ends
  lassign $best layer x0 y0 x1 y1 along
  set low  [expr {$along - $pin_length / 2}]
  set high [expr {$along + $pin_length / 2}]
  if {$x1 - $x0 >= $y1 - $y0} {
    set pin_box [list $low $y0 $high $y1]
    set split [list [list $layer $x0 $y0 $low $y1] [list $layer $high $y0 $x1 $y1]]
  } else {
    set pin_box [list $x0 $low $x1 $high]
    set split [list [list $layer $x0 $y0 $x1 $low] [list $layer $x0 $high $x1 $y1]]
  }
  set index [lsearch -exact [dict get $pieces $name] [lrange $best 0 4]]
  dict set pieces $name [lreplace [dict get $pieces $name] $index $index {*}$split]

  set bterm [odb::dbBTerm_create $branch [$branch getName]_anchor]
  $bterm setIoType INPUT
  set bpin [odb::dbBPin_create $bterm]
  odb::dbBox_create $bpin [$tech findLayer $layer] {*}$pin_box
  $bpin setPlacementStatus PLACED
  dict set anchors [$branch getName] [list $layer {*}$pin_box]
  lappend branches [$branch getName]
  puts [format "port_route: %s %s branches from %s on %s at %.3f um, %.2f um away" \
    $inst_name $pin_names $name $layer [expr {$along / 1000.0}] [expr {$best_distance / 1000.0}]]
}

# -----------------------------------------------------------------------------
# Held nets
# -----------------------------------------------------------------------------

set routed [concat $eco_route_nets $branches]
set held 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getName] in $routed} {
    continue
  }
  if {[dict exists $pieces [$net getName]]} {
    set shapes [dict get $pieces [$net getName]]
  } else {
    set shapes [wire_shapes $net]
  }
  if {[llength $shapes] > 0} {
    set special [odb::dbSWire_create $net ROUTED]
    foreach shape $shapes {
      if {[lindex $shape 0] eq "via"} {
        lassign $shape - via x y
        odb::dbSBox_create $special [$tech findVia $via] $x $y NONE
      } else {
        lassign $shape layer x0 y0 x1 y1
        odb::dbSBox_create $special [$tech findLayer $layer] $x0 $y0 $x1 $y1 NONE
      }
    }
    odb::dbWire_destroy [$net getWire]
  }
  $net setSpecial
  incr held
}
puts "port_route: $held nets held, [llength $routed] routed"

# -----------------------------------------------------------------------------
# Routing
# -----------------------------------------------------------------------------

# Violations that the router reports at an anchor pin are its own: there the
# branch meets wire of its own net, which this session holds as another. They
# are left out here, and the final check of the spliced layout judges the
# joint.
set halo 100
proc own_violations {report} {
  global anchors halo
  set count 0
  set file [open $report]
  while {[gets $file line] >= 0} {
    if {[regexp {srcs: (.*)} $line -> sources]} {
      set branch ""
      foreach source $sources {
        if {[regexp {^net:(.*__branch\d+)$} $source -> name]} {
          set branch $name
        }
      }
    } elseif {[regexp {bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\)} $line -> x0 y0 x1 y1]} {
      set artifact 0
      if {$branch ne ""} {
        lassign [dict get $anchors $branch] layer ax0 ay0 ax1 ay1
        set artifact [expr {$x0 * 1000 >= $ax0 - $halo && $y0 * 1000 >= $ay0 - $halo \
          && $x1 * 1000 <= $ax1 + $halo && $y1 * 1000 <= $ay1 + $halo}]
      }
      if {!$artifact} {
        incr count
      }
    }
  }
  close $file
  return $count
}

set_routing_layers -signal M2-$top_layer
global_route
detailed_route \
  -bottom_routing_layer M2 \
  -top_routing_layer $top_layer \
  -or_seed 1 \
  -output_drc $results/reports/2_route.drc.rpt \
  -verbose 1
set violations [own_violations $results/reports/2_route.drc.rpt]
puts "port_route: [detailed_route_num_drvs] violations with $top_layer on top, $violations away from the anchors"
if {$violations > 0} {
  error "port_route: the patch does not route clean on M2 to $top_layer"
}

# Every new shape must lie on a free layer
set record [open $results/2_route.nets w]
foreach name $eco_trim_nets {
  puts $record "trim $name"
}
foreach name $routed {
  set layers {}
  foreach shape [wire_shapes [$block findNet $name]] {
    lappend layers [lindex $shape [expr {[lindex $shape 0] eq "via"}]]
  }
  set layers [lsort -unique $layers]
  foreach layer $layers {
    if {$layer ni $free_layers} {
      error "port_route: $name has wire on $layer"
    }
  }
  puts $record "[expr {$name in $branches ? "branch" : "route"}] $name $layers"
}
close $record

write_def $results/2_route.def
