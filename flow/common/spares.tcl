# -----------------------------------------------------------------------------
# spares.tcl
# Spare cell clusters, their ties and their report
# -----------------------------------------------------------------------------

# -----------------------------------------------------------------------------
# Cluster mix
# -----------------------------------------------------------------------------

# LVT, as the function's logic and flops. The kit has no 2:1 mux, so AO22
# with a spare inverter stands in for one. DFFHQNx1 has only QN.
set spare_mix {
  nand2 NAND2x1_ASAP7_75t_L  2
  nor2  NOR2x1_ASAP7_75t_L   2
  inv   INVx1_ASAP7_75t_L    2
  aoi21 AOI21x1_ASAP7_75t_L  1
  oai21 OAI21x1_ASAP7_75t_L  1
  ao22  AO22x1_ASAP7_75t_L   1
  xor2  XOR2x1_ASAP7_75t_L   1
  xnor2 XNOR2x1_ASAP7_75t_L  1
  buf   BUFx2_ASAP7_75t_L    1
  dff   DFFHQNx1_ASAP7_75t_L 1
  tiehi TIEHIx1_ASAP7_75t_L  1
  tielo TIELOx1_ASAP7_75t_L  1
}

# Flops of the area that a spare flop takes its clock from
set spare_clock_flops 8

# -----------------------------------------------------------------------------
# Queries
# -----------------------------------------------------------------------------

proc spare_cells {} {
  set cells {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match spare_* [$inst getName]]} {
      lappend cells $inst
    }
  }
  return $cells
}

# Logic and tie cells of the function; taps, fill and spares are left out
proc function_cells {} {
  set cells {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getType] in {CORE CORE_TIEHIGH CORE_TIELOW}
        && ![string match spare_* [$inst getName]]} {
      lappend cells $inst
    }
  }
  return $cells
}

proc cell_centre {inst} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
               [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

proc cell_area {inst} {
  set master [$inst getMaster]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

# Clock port behind a clock pin, through buffers, inverters and clock gates
proc spare_clock_root {net} {
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst   [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}

# Cell of a list of {x y inst} nearest a point
proc nearest_cell {cells x y} {
  set best ""
  set best_distance 1e30
  foreach cell $cells {
    lassign $cell cell_x cell_y
    set distance [expr {abs($cell_x - $x) + abs($cell_y - $y)}]
    if {$distance < $best_distance} {
      set best_distance $distance
      set best $cell
    }
  }
  return $best
}

# -----------------------------------------------------------------------------
# Insertion
# -----------------------------------------------------------------------------

# The core is cut into equal tiles, as few as keep every corner of a tile
# within pitch of its centre, where pitch is reach less the allowance for
# legalization. Each tile that holds function cells takes a cluster at its
# cell nearest the tile centre, and each control unit, a name and a list of
# instance patterns, takes one more at its cell nearest the unit's
# centroid. A cell still further than pitch from every cluster gets a
# cluster of its own.
proc insert_spares {reach allowance control} {
  global spare_kinds
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
  set core  [$block getCoreArea]
  set core_x [expr {[$core xMin] / double($dbu)}]
  set core_y [expr {[$core yMin] / double($dbu)}]
  set core_w [expr {[$core dx] / double($dbu)}]
  set core_h [expr {[$core dy] / double($dbu)}]

  set cells {}
  foreach inst [function_cells] {
    lappend cells [list {*}[cell_centre $inst] $inst]
  }

  # Tiles: the fewest whose centre lies within pitch of every corner
  set pitch [expr {$reach - $allowance}]
  set columns 0
  for {set count 1} {$count <= int(ceil($core_h / $pitch))} {incr count} {
    set room [expr {2 * $pitch - $core_h / $count}]
    if {$room <= 0} {
      continue
    }
    set across [expr {int(ceil($core_w / $room - 1e-9))}]
    if {$columns == 0 || $across * $count < $columns * $rows} {
      set columns $across
      set rows $count
    }
  }
  set tile_w  [expr {$core_w / $columns}]
  set tile_h  [expr {$core_h / $rows}]
  set tiles [dict create]
  foreach cell $cells {
    lassign $cell x y
    set column [expr {min($columns - 1, max(0, int(($x - $core_x) / $tile_w)))}]
    set row    [expr {min($rows - 1, max(0, int(($y - $core_y) / $tile_h)))}]
    dict lappend tiles $row,$column $cell
  }
  set points {}
  for {set row 0} {$row < $rows} {incr row} {
    for {set column 0} {$column < $columns} {incr column} {
      if {![dict exists $tiles $row,$column]} {
        continue
      }
      set centre_x [expr {$core_x + ($column + 0.5) * $tile_w}]
      set centre_y [expr {$core_y + ($row + 0.5) * $tile_h}]
      lassign [nearest_cell [dict get $tiles $row,$column] $centre_x $centre_y] x y
      lappend points [list $x $y tile]
    }
  }
  puts [format "spares: %d x %d tiles of %.2f x %.2f um, %d with cells" \
    $columns $rows $tile_w $tile_h [llength $points]]

  # Control units
  # A pattern list that finds nothing means the names have changed, and the
  # unit would silently lose its cluster.
  foreach {unit patterns} $control {
    set members {}
    foreach cell $cells {
      set name [[lindex $cell 2] getName]
      foreach pattern $patterns {
        if {[string match $pattern $name]} {
          lappend members $cell
          break
        }
      }
    }
    if {![llength $members]} {
      error "spares: control unit $unit matches no cell ($patterns)"
    }
    set sum_x 0.0
    set sum_y 0.0
    foreach member $members {
      set sum_x [expr {$sum_x + [lindex $member 0]}]
      set sum_y [expr {$sum_y + [lindex $member 1]}]
    }
    lassign [nearest_cell $members [expr {$sum_x / [llength $members]}] [expr {$sum_y / [llength $members]}]] x y
    lappend points [list $x $y $unit]
    puts [format "spares: control unit %-10s %6d cells, cluster at %.2f %.2f" $unit [llength $members] $x $y]
  }

  # Cells out of reach
  set distances {}
  foreach cell $cells {
    lassign $cell x y
    set best 1e30
    foreach point $points {
      lassign $point point_x point_y
      set best [expr {min($best, abs($point_x - $x) + abs($point_y - $y))}]
    }
    lappend distances $best
  }
  while 1 {
    set worst [tcl::mathfunc::max {*}$distances]
    if {$worst <= $pitch} {
      break
    }
    lassign [lindex $cells [lsearch -exact -real $distances $worst]] x y
    lappend points [list $x $y reach]
    set distances [lmap cell $cells distance $distances {
      expr {min($distance, abs([lindex $cell 0] - $x) + abs([lindex $cell 1] - $y))}
    }]
  }

  # Clusters
  set spare_kinds [dict create]
  set index 0
  foreach point $points {
    lassign $point x y kind
    build_cluster $index $x $y
    dict set spare_kinds [format spare_%02d $index] $kind
    incr index
  }
  puts "spares: [llength $points] clusters placed"
  return [llength $points]
}

# One cluster: the mix in two rows about the point, inputs on the cluster's
# own TIELO, outputs open
proc build_cluster {index x y} {
  global spare_mix
  set block [ord::get_db_block]
  set db    [ord::get_db]
  set dbu   [$block getDbUnitsPerMicron]
  set core  [$block getCoreArea]
  set prefix [format spare_%02d $index]

  # Masters and row width
  set members {}
  set total 0
  foreach {role master_name count} $spare_mix {
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} {
      error "spares: no master $master_name"
    }
    for {set copy 0} {$copy < $count} {incr copy} {
      lappend members ${prefix}_${role}_$copy $master
      incr total [$master getWidth]
    }
  }

  # Places on the site grid, legalized later with the rest
  set site   [[lindex [$block getRows] 0] getSite]
  set site_w [$site getWidth]
  set row_h  [$site getHeight]
  set row_y  [expr {[$core yMin] + int((round($y * $dbu) - [$core yMin]) / $row_h) * $row_h}]
  if {$row_y + 2 * $row_h > [$core yMax]} {
    set row_y [expr {[$core yMax] - 2 * $row_h}]
  }
  set start_x [expr {round($x * $dbu) - $total / 4}]
  set start_x [expr {[$core xMin] + max(0, ($start_x - [$core xMin]) / $site_w) * $site_w}]
  set place_x $start_x
  set place_y $row_y
  set width 0
  set created {}
  foreach {name master} $members {
    if {$width > 0 && 2 * $width >= $total && $place_y == $row_y} {
      set place_x $start_x
      set place_y [expr {$row_y + $row_h}]
    }
    set inst [odb::dbInst_create $block $master $name]
    $inst setLocation $place_x $place_y
    $inst setPlacementStatus PLACED
    lappend created $inst
    incr place_x [$master getWidth]
    incr width [$master getWidth]
  }

  # Ties
  set tie [$block findInst ${prefix}_tielo_0]
  set tie_net [odb::dbNet_create $block ${prefix}_tielo]
  [$tie findITerm L] connect $tie_net
  foreach inst $created {
    set master [$inst getMaster]
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ne "CLK"} {
        $iterm connect $tie_net
      }
    }
    # The clock tree builder stops on a dont_touch sink (ODB-0370)
    if {![$master isSequential]} {
      $inst setDoNotTouch 1
    }
  }
  $tie_net setDoNotTouch 1
}

# Each spare flop takes the clock of its area, the port behind most of its
# nearest function flops, once it is legalized and before the clock tree is
# built, so that the tree builder takes it as a sink
proc clock_spares {} {
  global spare_clock_flops
  set block [ord::get_db_block]
  set flops {}
  foreach inst [function_cells] {
    if {[[$inst getMaster] isSequential] && ![string match ICG* [[$inst getMaster] getName]]} {
      lappend flops [list {*}[cell_centre $inst] $inst]
    }
  }
  foreach spare [spare_cells] {
    if {![[$spare getMaster] isSequential]} {
      continue
    }
    lassign [cell_centre $spare] x y
    set ranked {}
    foreach flop $flops {
      lassign $flop flop_x flop_y
      lappend ranked [list [expr {abs($flop_x - $x) + abs($flop_y - $y)}] [lindex $flop 2]]
    }
    set votes [dict create]
    foreach entry [lrange [lsort -real -index 0 $ranked] 0 [expr {$spare_clock_flops - 1}]] {
      set root [spare_clock_root [[[lindex $entry 1] findITerm CLK] getNet]]
      if {$root ne ""} {
        dict incr votes $root
      }
    }
    if {![dict size $votes]} {
      error "spares: no clocked flop near [$spare getName]"
    }
    set votes [lsort -integer -decreasing -stride 2 -index 1 $votes]
    [$spare findITerm CLK] connect [[$block findBTerm [lindex $votes 0]] getNet]
    puts "spares: [$spare getName] on [lindex $votes 0], nearest flops $votes"
  }
}

# -----------------------------------------------------------------------------
# Report
# -----------------------------------------------------------------------------

# Power of the spares from the timer at the session's first corner, in W,
# as {flops gates corner}. The ties hold every data input, so the flops'
# clock pins and leakage make up nearly all of it.
proc spare_power {} {
  set scene [lindex [sta::scenes] 0]
  set flops 0.0
  set gates 0.0
  foreach inst [spare_cells] {
    set power [lindex [sta::instance_power [get_cells [$inst getName]] $scene] 3]
    if {[[$inst getMaster] isSequential]} {
      set flops [expr {$flops + $power}]
    } else {
      set gates [expr {$gates + $power}]
    }
  }
  set name [$scene name]
  if {$name eq "default" && [info exists ::corner]} {
    set name $::corner
  }
  return [list $flops $gates $name]
}

# Clusters, cells, area and share, mix, places, clocks and power, with the
# worst distance from a function cell to a cluster centre
proc report_spares {file_name reach} {
  global spare_mix spare_kinds
  set clusters [dict create]
  set spare_area 0.0
  foreach inst [spare_cells] {
    regexp {^(spare_\d+)_} [$inst getName] -> cluster
    dict lappend clusters $cluster $inst
    set spare_area [expr {$spare_area + [cell_area $inst]}]
  }
  set function_area 0.0
  set cells {}
  foreach inst [function_cells] {
    set function_area [expr {$function_area + [cell_area $inst]}]
    lappend cells [cell_centre $inst]
  }

  # Centres and the clock of each cluster's flop
  set centres [dict create]
  set clocks  [dict create]
  dict for {cluster members} $clusters {
    set sum_x 0.0
    set sum_y 0.0
    foreach inst $members {
      lassign [cell_centre $inst] x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
      if {[[$inst getMaster] isSequential]} {
        dict set clocks $cluster [spare_clock_root [[$inst findITerm CLK] getNet]]
      }
    }
    dict set centres $cluster [list [expr {$sum_x / [llength $members]}] [expr {$sum_y / [llength $members]}]]
  }

  # Worst distance and the cells each cluster serves
  set worst 0.0
  set served [dict create]
  foreach cell $cells {
    lassign $cell x y
    set best 1e30
    set nearest ""
    dict for {cluster centre} $centres {
      set distance [expr {abs([lindex $centre 0] - $x) + abs([lindex $centre 1] - $y)}]
      if {$distance < $best} {
        set best $distance
        set nearest $cluster
      }
    }
    set worst [expr {max($worst, $best)}]
    dict incr served $nearest
  }

  set report [open $file_name w]
  set spare_count [llength [spare_cells]]
  puts $report [format "%-22s %10d" clusters [dict size $clusters]]
  puts $report [format "%-22s %10d" spare_cells $spare_count]
  puts $report [format "%-22s %10.2f um2" spare_area $spare_area]
  puts $report [format "%-22s %10.2f um2" function_area $function_area]
  puts $report [format "%-22s %10.2f %%" spare_share [expr {100.0 * $spare_area / max($function_area, 1e-9)}]]
  puts $report [format "%-22s %10.2f um, bound %.1f um" worst_distance $worst $reach]
  lassign [spare_power] flop_power gate_power corner
  puts $report [format "%-22s %10.3f uW at %s, flops %.3f uW, gates %.3f uW" spare_power \
    [expr {1e6 * ($flop_power + $gate_power)}] $corner [expr {1e6 * $flop_power}] [expr {1e6 * $gate_power}]]

  puts $report ""
  puts $report [format "%-8s %-22s %6s" role master count]
  foreach {role master count} $spare_mix {
    puts $report [format "%-8s %-22s %6d" $role $master $count]
  }

  puts $report ""
  puts $report [format "%-10s %9s %9s %8s  %-10s %s" cluster x_um y_um served clock placed_for]
  dict for {cluster centre} $centres {
    lassign $centre x y
    set count [expr {[dict exists $served $cluster] ? [dict get $served $cluster] : 0}]
    set clock [expr {[dict exists $clocks $cluster] ? [dict get $clocks $cluster] : "-"}]
    set kind  [expr {[info exists spare_kinds] && [dict exists $spare_kinds $cluster] ? [dict get $spare_kinds $cluster] : "-"}]
    puts $report [format "%-10s %9.2f %9.2f %8d  %-10s %s" $cluster $x $y $count $clock $kind]
  }
  close $report
}
