# -----------------------------------------------------------------------------
# port_patch.tcl
# Disabled-port pause mapped onto the spare cells
# -----------------------------------------------------------------------------

set release $::env(PORT_RESULTS)
set results $::env(ECO_RESULTS)
file mkdir $results/reports

# The release DEF, whose text the patched partition keeps but for the nets
# that the patch changes
source flow/common/lef.tcl
source flow/eco/wires.tcl
read_def $release/final.def
set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]

# Layers that the new wires may take, up to M3 or M4 (ECO_TOP_LAYER); every
# other layer is held
set top_layer $::env(ECO_TOP_LAYER)
set free_layers [dict get {M3 {M1 V1 M2 V2 M3} M4 {M1 V1 M2 V2 M3 V3 M4}} $top_layer]

# -----------------------------------------------------------------------------
# Registers and their D nets
# -----------------------------------------------------------------------------

# Registers by their RTL names, the instance name before '$' without escapes
set register_of {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isSequential]} {
    dict set register_of [string map {\\ {}} [lindex [split [$inst getName] $] 0]] $inst
  }
}

proc register {name} {
  global register_of
  if {![dict exists $register_of $name]} {
    error "port_patch: register $name is not in $::release/final.def"
  }
  return [dict get $register_of $name]
}

# Registers that share a D net share one new gate. The flow's scan swap
# leaves scan flops (SDFH) whose D pin is the functional input; a plain flop
# would have its scan mux ahead of D, where the new gate would also break the
# shift path.
proc by_d_net {names} {
  set groups {}
  foreach name $names {
    set flop [register $name]
    if {[$flop findITerm SI] eq "NULL"} {
      error "port_patch: $name is no scan flop, so its D pin may carry the shift path"
    }
    set net [[$flop findITerm D] getNet]
    dict lappend groups [$net getName] $name
  }
  return $groups
}

set target_groups [by_d_net {u_fill_status.target[0] u_fill_status.target[1]}]
set level_groups  [by_d_net {u_fill_status.level[0] u_fill_status.level[1] u_fill_status.level_code[1]}]

# -----------------------------------------------------------------------------
# Source nets
# -----------------------------------------------------------------------------

# Every copy of a signal behind buffers and inverters, as {net inverted}
proc copies {net inverted} {
  set found [list [list $net $inverted]]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set master [[[$iterm getInst] getMaster] getName]
    if {[regexp {^(BUF|HB)} $master]} {
      set flip 0
    } elseif {[regexp {^INV} $master]} {
      set flip 1
    } else {
      continue
    }
    foreach output [[$iterm getInst] getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        lappend found {*}[copies [$output getNet] [expr {$inverted ^ $flip}]]
      }
    }
  }
  return $found
}

# Copies of the true signal, without the port net itself, since a partition
# input keeps its input buffer as its only load
proc true_copies {net inverted} {
  set nets {}
  foreach copy [copies $net $inverted] {
    lassign $copy copy_net copy_inverted
    if {!$copy_inverted && [llength [$copy_net getBTerms]] == 0} {
      lappend nets $copy_net
    }
  }
  if {[llength $nets] == 0} {
    error "port_patch: no buffered copy of [$net getName]"
  }
  return $nets
}

# The synchronizer's last stage holds core_reset_n and drives its complement
set reset_stage [register u_core_reset.stage2]
set reset_nets  [true_copies [[$reset_stage findITerm QN] getNet] 1]
set enable_nets [true_copies [[$block findBTerm cfg_enable] getNet] 0]
dict set sources core_reset_n $reset_nets
dict set sources cfg_enable   $enable_nets

# -----------------------------------------------------------------------------
# Spares
# -----------------------------------------------------------------------------

proc tie_net {net} {
  if {$net eq "NULL"} {
    return 0
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [regexp {^TIE(HI|LO)} [[[$iterm getInst] getMaster] getName]]} {
      return 1
    }
  }
  return 0
}

# A spare has every input on a tie cell and drives nothing
set spares {}
foreach inst [$block getInsts] {
  if {![string match spare* [$inst getName]] || [[$inst getMaster] isSequential]} {
    continue
  }
  set free 1
  set inputs 0
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      incr inputs
      set free [expr {$free && [tie_net [$iterm getNet]]}]
    } elseif {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      set free [expr {$free && [llength [[$iterm getNet] getITerms]] == 1}]
    }
  }
  if {$free && $inputs > 0} {
    lappend spares $inst
  }
}
puts "port_patch: [llength $spares] free spare gates"

# Each function with the masters that can give it, best first, and their pin
# bindings; a and b are the function's inputs
set forms {
  NAND2 {{^NAND2x {A a B b}} {^OAI21x {A1 a A2 a B b}}}
  NOR2  {{^NOR2x  {A a B b}} {^AOI21x {A1 a A2 a B b}}}
  INV   {{^INVx   {A a}}     {^NAND2x {A a B a}} {^NOR2x {A a B a}} {^AOI21x {A1 a A2 a B a}} {^OAI21x {A1 a A2 a B a}}}
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# The nearest free spare that gives the function. A form further down the
# list counts 2 um more, so that a gate of the function itself is taken unless
# a stand-in for it lies clearly nearer.
proc take_spare {function anchor} {
  global forms spares
  set best ""
  set best_cost 1e18
  set rank 0
  foreach form [dict get $forms $function] {
    lassign $form pattern binding
    foreach inst $spares {
      if {[regexp $pattern [[$inst getMaster] getName]]} {
        set cost [expr {[distance [centre $inst] $anchor] + 2000 * $rank}]
        if {$cost < $best_cost} {
          set best [list $inst $binding]
          set best_cost $cost
        }
      }
    }
    incr rank
  }
  if {$best eq ""} {
    error "port_patch: no free spare gives $function"
  }
  set spares [lsearch -all -inline -not -exact $spares [lindex $best 0]]
  return $best
}

# -----------------------------------------------------------------------------
# New logic
# -----------------------------------------------------------------------------

# Gates as {name function inputs anchor}. An input is a net, a new gate's name
# or a source signal, which takes the copy nearest to the spare.
proc anchor_of {names} {
  set x 0
  set y 0
  foreach name $names {
    lassign [centre [register $name]] cx cy
    incr x $cx
    incr y $cy
  }
  return [list [expr {$x / [llength $names]}] [expr {$y / [llength $names]}]]
}

# Target: old D or not (core_reset_n and cfg_enable)
set gates {}
set loads {}
set target_flops [concat {*}[dict values $target_groups]]
lappend gates [list force_pause NAND2 {core_reset_n cfg_enable} [anchor_of $target_flops]]
foreach {d_net names} $target_groups {
  set name [string map {u_fill_status. {} [ _ ] {}} [lindex $names 0]]
  lappend gates [list ${name}_n NOR2 [list [$block findNet $d_net] force_pause] [anchor_of $names]]
  lappend gates [list $name INV [list ${name}_n] [anchor_of $names]]
  dict set loads $name $names
}

# Level and level_code[1]: old D or not core_reset_n
foreach {d_net names} $level_groups {
  set name [string map {u_fill_status. {} [ _ ] {}} [lindex $names 0]]
  lappend gates [list ${name}_n INV [list [$block findNet $d_net]] [anchor_of $names]]
  lappend gates [list $name NAND2 [list ${name}_n core_reset_n] [anchor_of $names]]
  dict set loads $name $names
}

# -----------------------------------------------------------------------------
# Netlist edits
# -----------------------------------------------------------------------------

set new_nets {}
set cut_pins {}
set new_pins {}
set record {}
set placed {}
foreach gate $gates {
  lassign $gate name function inputs anchor

  # A gate behind another new gate is sought halfway between that gate and
  # the flops, so that the pair stays together
  foreach input $inputs {
    if {[dict exists $placed $input]} {
      lassign [dict get $placed $input] x y
      set anchor [list [expr {([lindex $anchor 0] + $x) / 2}] [expr {([lindex $anchor 1] + $y) / 2}]]
    }
  }
  lassign [take_spare $function $anchor] spare binding
  set place [centre $spare]
  dict set placed $name $place

  # Inputs leave their tie cells
  foreach iterm [$spare getITerms] {
    if {[$iterm isInputSignal]} {
      dict lappend cut_pins [[$iterm getNet] getName] $iterm
      $iterm disconnect
    }
  }

  set nets {}
  foreach input $inputs symbol {a b} {
    if {$input eq ""} {
      continue
    }
    if {[dict exists $sources $input]} {
      set best ""
      set best_distance 1e18
      foreach net [dict get $sources $input] {
        foreach iterm [$net getITerms] {
          set gap [distance [centre [$iterm getInst]] $place]
          if {$gap < $best_distance} {
            set best $net
            set best_distance $gap
          }
        }
      }
      dict set nets $symbol $best
    } elseif {[dict exists $new_nets $input]} {
      dict set nets $symbol [$block findNet eco_$input]
    } else {
      dict set nets $symbol $input
    }
  }
  foreach {pin symbol} $binding {
    set net [dict get $nets $symbol]
    [$spare findITerm $pin] connect $net
    if {![string match eco_* [$net getName]]} {
      lappend new_pins [list [$net getName] [$spare getName] $pin]
    }
  }

  set output [odb::dbNet_create $block eco_$name]
  [$spare findITerm Y] connect $output
  dict set new_nets $name $output

  lappend record [format "%-20s %-6s %-24s %-22s %7.2f %7.2f %6.2f" $name $function [$spare getName] \
    [[$spare getMaster] getName] [expr {[lindex $place 0] / 1000.0}] [expr {[lindex $place 1] / 1000.0}] \
    [expr {[distance $place $anchor] / 1000.0}]]
}

# The registers' D pins move to the new gates' outputs
foreach {name names} $loads {
  foreach register $names {
    set d_pin [[register $register] findITerm D]
    dict lappend cut_pins [[$d_pin getNet] getName] $d_pin
    $d_pin disconnect
    $d_pin connect [dict get $new_nets $name]
  }
}

# -----------------------------------------------------------------------------
# Wire of the nets that lost pins
# -----------------------------------------------------------------------------

# Metal and cut boxes of a wire shape or a pin, {layer x0 y0 x1 y1} each
proc shape_boxes {shape} {
  global tech
  if {[lindex $shape 0] ne "via"} {
    return [list $shape]
  }
  lassign $shape - name x y
  set boxes {}
  foreach box [[$tech findVia $name] getBoxes] {
    lappend boxes [list [[$box getTechLayer] getName] [expr {[$box xMin] + $x}] [expr {[$box yMin] + $y}] \
      [expr {[$box xMax] + $x}] [expr {[$box yMax] + $y}]]
  }
  return $boxes
}

proc pin_boxes {iterm} {
  set boxes {}
  foreach geometry [$iterm getGeometries] {
    lassign $geometry layer rect
    lappend boxes [list [$layer getName] [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
  }
  return $boxes
}

# Whether two sets of boxes share area on a layer, or with edges counted, at
# least an edge
proc touch {boxes others {edges 0}} {
  foreach box $boxes {
    lassign $box layer x0 y0 x1 y1
    foreach other $others {
      lassign $other other_layer u0 v0 u1 v1
      if {$layer ne $other_layer} {
        continue
      }
      if {$edges ? ($x0 <= $u1 && $u0 <= $x1 && $y0 <= $v1 && $v0 <= $y1) \
                 : ($x0 < $u1 && $u0 < $x1 && $y0 < $v1 && $v0 < $y1)} {
        return 1
      }
    }
  }
  return 0
}

# Which shapes are patches: metal on a via's pad, no longer than two widths,
# that holds no via's origin
proc patches {shapes} {
  global tech
  set vias [lmap shape $shapes {expr {[lindex $shape 0] eq "via" ? $shape : [continue]}}]
  set flags {}
  foreach shape $shapes {
    lassign $shape layer x0 y0 x1 y1
    set patch 0
    if {$layer ne "via" && max($x1 - $x0, $y1 - $y0) <= 2 * [[$tech findLayer $layer] getWidth]} {
      foreach via $vias {
        lassign $via - name x y
        if {$x0 <= $x && $x <= $x1 && $y0 <= $y && $y <= $y1} {
          set patch 0
          break
        }
        if {[touch [list $shape] [shape_boxes $via]]} {
          set patch $via
        }
      }
    }
    lappend flags $patch
  }
  return $flags
}

# Whether two wire shapes join as a tracer of wire sees it: segments by
# shared area, a via where its origin lies on the segment. A piece of metal
# that is a patch joins any via that it touches. Two segments that merely
# meet under a via's pad are not joined.
proc joins {shape boxes patch other other_boxes other_patch} {
  if {![touch $boxes $other_boxes]} {
    return 0
  }
  foreach {a b b_patch} [list $shape $other_boxes $other_patch $other $boxes $patch] {
    if {[lindex $a 0] ne "via" || $b_patch ne "0"} {
      continue
    }
    lassign $a - name x y
    set on 0
    foreach box $b {
      lassign $box layer x0 y0 x1 y1
      if {[string match M* $layer] && $x0 <= $x && $x <= $x1 && $y0 <= $y && $y <= $y1} {
        set on 1
      }
    }
    if {!$on} {
      return 0
    }
  }
  return 1
}

# Whether the kept shapes that must stay are all joined
proc joined {kept neighbours stays} {
  set start -1
  set count [llength $kept]
  for {set i 0} {$i < $count} {incr i} {
    if {[lindex $kept $i] && [lindex $stays $i]} {
      set start $i
      break
    }
  }
  if {$start < 0} {
    return 1
  }
  set seen [lrepeat $count 0]
  lset seen $start 1
  set stack [list $start]
  while {[llength $stack] > 0} {
    set i [lindex $stack end]
    set stack [lrange $stack 0 end-1]
    foreach j [lindex $neighbours $i] {
      if {[lindex $kept $j] && ![lindex $seen $j]} {
        lset seen $j 1
        lappend stack $j
      }
    }
  }
  for {set i 0} {$i < $count} {incr i} {
    if {[lindex $kept $i] && [lindex $stays $i] && ![lindex $seen $i]} {
      return 0
    }
  }
  return 1
}

# The shapes that still join the net's pins, but for those joining it now.
# Wire is taken off from the cut pins outward, a shape at a time, as long as
# the pins left and the held wire stay joined; a shape on a held layer or on
# a pin that stays is never taken, and a net left with one such pin keeps
# only that and its held wire. Returns the kept shapes, or "error" where a
# kept shape still touches a cut pin.
proc trim {net cut joining} {
  global free_layers
  set shapes [wire_shapes $net]
  set boxes  [lmap shape $shapes {shape_boxes $shape}]
  set pins {}
  set staying 0
  foreach iterm [$net getITerms] {
    if {$iterm ni $joining} {
      lappend pins {*}[pin_boxes $iterm]
      incr staying
    }
  }
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend pins [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    incr staying
  }
  set cut_boxes {}
  foreach iterm $cut {
    lappend cut_boxes {*}[pin_boxes $iterm]
  }
  set count [llength $shapes]
  set free {}
  for {set i 0} {$i < $count} {incr i} {
    set layers [lmap box [lindex $boxes $i] {lindex $box 0}]
    lappend free [expr {[llength [lmap layer $layers {expr {$layer in $free_layers ? [continue] : $layer}}]] == 0}]
  }
  set lone [expr {$staying < 2 && [lsearch $free 0] < 0}]

  set patch [patches $shapes]
  set neighbours [lrepeat $count {}]
  for {set i 0} {$i < $count} {incr i} {
    for {set j [expr {$i + 1}]} {$j < $count} {incr j} {
      if {[joins [lindex $shapes $i] [lindex $boxes $i] [lindex $patch $i] \
             [lindex $shapes $j] [lindex $boxes $j] [lindex $patch $j]]} {
        lset neighbours $i [concat [lindex $neighbours $i] $j]
        lset neighbours $j [concat [lindex $neighbours $j] $i]
      }
    }
  }

  # Shapes that stay: on a pin that stays, on a held layer, or the landing of
  # held wire
  set stays {}
  set front {}
  for {set i 0} {$i < $count} {incr i} {
    set stay [expr {![lindex $free $i] || (!$lone && [touch [lindex $boxes $i] $pins])}]
    foreach j [lindex $neighbours $i] {
      if {![lindex $free $j]} {
        set stay 1
      }
    }
    lappend stays $stay
    if {$lone || [touch [lindex $boxes $i] $cut_boxes]} {
      lappend front $i
    }
  }

  set kept [lrepeat $count 1]
  while {[llength $front] > 0} {
    set i [lindex $front 0]
    set front [lrange $front 1 end]
    if {![lindex $kept $i] || ![lindex $free $i] || [lindex $stays $i]} {
      continue
    }
    lset kept $i 0
    if {![joined $kept $neighbours $stays]} {
      lset kept $i 1
      continue
    }
    lappend front {*}[lindex $neighbours $i]
  }

  set result {}
  for {set i 0} {$i < $count} {incr i} {
    if {[lindex $kept $i]} {
      if {[touch [lindex $boxes $i] $cut_boxes 1]} {
        return error
      }
      lappend result [lindex $shapes $i]
    }
  }
  return $result
}

# Writes the kept shapes as the net's wire: a patch as a rectangle at its
# via's origin, a segment of the layer's width as a path, a via at its origin
proc rewire {net shapes} {
  global tech
  odb::dbWire_destroy [$net getWire]
  if {[llength $shapes] == 0} {
    return
  }
  set wire [odb::dbWire_create $net]
  set encoder [odb::dbWireEncoder]
  $encoder begin $wire
  foreach shape $shapes patch [patches $shapes] {
    if {[lindex $shape 0] eq "via"} {
      lassign $shape - name x y
      set via [$tech findVia $name]
      $encoder newPath [$via getBottomLayer] ROUTED
      $encoder addPoint $x $y
      $encoder addTechVia $via
      continue
    }
    lassign $shape layer_name x0 y0 x1 y1
    set layer [$tech findLayer $layer_name]
    set width [$layer getWidth]
    set half  [expr {$width / 2}]
    $encoder newPath $layer ROUTED
    if {$patch ne "0"} {
      lassign $patch - - x y
      $encoder addPoint $x $y
      $encoder addRect [expr {$x0 - $x}] [expr {$y0 - $y}] [expr {$x1 - $x}] [expr {$y1 - $y}]
    } elseif {$y1 - $y0 == $width && $x1 - $x0 > $width} {
      $encoder addPoint [expr {$x0 + $half}] [expr {$y0 + $half}]
      $encoder addPoint [expr {$x1 - $half}] [expr {$y0 + $half}]
    } elseif {$x1 - $x0 == $width && $y1 - $y0 > $width} {
      $encoder addPoint [expr {$x0 + $half}] [expr {$y0 + $half}]
      $encoder addPoint [expr {$x0 + $half}] [expr {$y1 - $half}]
    } else {
      $encoder addPoint $x0 $y0
      $encoder addRect 0 0 [expr {$x1 - $x0}] [expr {$y1 - $y0}]
    }
  }
  $encoder end
  if {[lsort [wire_shapes $net]] ne [lsort $shapes]} {
    error "port_patch: the trimmed wire of [$net getName] differs from its kept shapes"
  }
}

# A net that lost pins keeps the wire that still joins the rest, and is routed
# anew only where none is left. A net that gained pins takes a branch from
# its wire for each.
proc pin_count {net} {
  return [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
}

set route_nets [lmap net [dict values $new_nets] {$net getName}]
set trim_nets {}
set trim_shapes {}
dict for {name cut} $cut_pins {
  set net    [$block findNet $name]
  set before [llength [wire_shapes $net]]
  set joining {}
  foreach pin $new_pins {
    lassign $pin net_name inst_name pin_name
    if {$net_name eq $name} {
      lappend joining [[$block findInst $inst_name] findITerm $pin_name]
    }
  }
  set kept [trim $net $cut $joining]
  if {$kept eq "error"} {
    error "port_patch: the wire of $name still touches a pin that left it"
  }
  set removed {}
  foreach shape [wire_shapes $net] {
    if {$shape ni $kept} {
      lappend removed $shape
    }
  }
  dict set trim_shapes $name $removed
  if {[llength $kept] < $before} {
    rewire $net $kept
  }
  if {[llength $kept] == 0 && [pin_count $net] > 1} {
    lappend route_nets $name
  } elseif {[llength $kept] < $before} {
    lappend trim_nets $name
  }
}
foreach pin $new_pins {
  set name [lindex $pin 0]
  if {$name ni $route_nets && [[$block findNet $name] getWire] eq "NULL"} {
    lappend route_nets $name
  }
}
set extend_nets [lsort -unique [lmap pin $new_pins {lindex $pin 0}]]
set extend_nets [lmap name $extend_nets {expr {$name in $route_nets ? [continue] : $name}}]

write_def $results/1_patch.def

# -----------------------------------------------------------------------------
# Results
# -----------------------------------------------------------------------------

set nets_file [open $results/1_patch.nets.tcl w]
puts $nets_file "set eco_route_nets {$route_nets}"
puts $nets_file "set eco_trim_nets {$trim_nets}"
puts $nets_file "set eco_extend_nets {$extend_nets}"
puts $nets_file "set eco_new_pins {$new_pins}"
close $nets_file

# Shapes taken off each trimmed net, which flow/eco/splice_def.py removes
# from the release DEF, with the layers' widths that it needs to read them
set trim_file [open $results/1_patch.trim w]
foreach layer [$tech getLayers] {
  if {[$layer getType] eq "ROUTING"} {
    puts $trim_file "width [$layer getName] [$layer getWidth]"
  }
}
foreach name $trim_nets {
  foreach shape [dict get $trim_shapes $name] {
    puts $trim_file "$name $shape"
  }
}
close $trim_file

set report [open $results/reports/1_patch.txt w]
puts $report [format "%-20s %-6s %-24s %-22s %7s %7s %6s" gate logic spare master x_um y_um from_um]
foreach line $record {
  puts $report $line
}
puts $report ""
puts $report [format "%-36s %s" net change]
foreach name $route_nets {
  puts $report [format "%-36s %s" $name [expr {[string match eco_* $name] ? "new" : "pins cut, routed anew"}]]
}
foreach name $trim_nets {
  puts $report [format "%-36s %s" $name [expr {$name in $extend_nets ? "pins cut, wire trimmed, new branch" : "pins cut, wire trimmed"}]]
}
foreach name $extend_nets {
  if {$name ni $trim_nets} {
    puts $report [format "%-36s %s" $name "new branch"]
  }
}
close $report
puts [join $record \n]
