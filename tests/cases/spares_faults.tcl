# -----------------------------------------------------------------------------
# spares_faults.tcl
# Level with a spare cluster missing
# -----------------------------------------------------------------------------

# Reads a placed level from DEF, deletes the cluster nearest to the most
# function cells and takes one other spare flop off its clock, then writes
# BAD_DEF. The spare check must fail clusters, distance and flop_clock.

set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
if {$::env(LEVEL) eq "ibuf"} {
  read_lef $platform/lef/fakeram7_256x256.lef
  read_lef $platform/lef/fakeram7_256x32.lef
  read_lef $::env(PORT_LEF)
}
read_def $::env(DEF)

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc centre {inst} {
  global dbu
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

# Clusters and their centres
set clusters [dict create]
foreach inst [$block getInsts] {
  if {[regexp {^(spare_\d+)_} [$inst getName] -> cluster]} {
    dict lappend clusters $cluster $inst
  }
}
set centres [dict create]
dict for {cluster members} $clusters {
  set sum_x 0.0
  set sum_y 0.0
  foreach inst $members {
    lassign [centre $inst] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  dict set centres $cluster [list [expr {$sum_x / [llength $members]}] [expr {$sum_y / [llength $members]}]]
}

# Cluster that serves the most cells
set served [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "CORE" || [string match spare_* [$inst getName]]} {
    continue
  }
  lassign [centre $inst] x y
  set best 1e30
  dict for {cluster place} $centres {
    set distance [expr {abs([lindex $place 0] - $x) + abs([lindex $place 1] - $y)}]
    if {$distance < $best} {
      set best $distance
      set nearest $cluster
    }
  }
  dict incr served $nearest
}
set dropped [lindex [lsort -integer -decreasing -stride 2 -index 1 $served] 0]

# Missing cluster
foreach inst [dict get $clusters $dropped] {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [string match spare_* [$net getName]]} {
      $net setDoNotTouch 0
    }
  }
}
foreach inst [dict get $clusters $dropped] {
  odb::dbInst_destroy $inst
}
set net [$block findNet ${dropped}_tielo]
if {$net ne "NULL"} {
  odb::dbNet_destroy $net
}

# Spare flop off its clock
foreach cluster [lsort [dict keys $clusters]] {
  if {$cluster ne $dropped} {
    [[$block findInst ${cluster}_dff_0] findITerm CLK] disconnect
    puts "planted: $dropped deleted, ${cluster}_dff_0 without a clock"
    break
  }
}

write_def $::env(BAD_DEF)
