# -----------------------------------------------------------------------------
# floorplan.tcl
# Partition outline, rows, taps and pins
# -----------------------------------------------------------------------------

set results $::env(PORT_RESULTS)
set platform $::env(FLOW_HOME)/platforms/asap7

source flow/common/lef.tcl
source flow/common/liberty.tcl
read_verilog $results/synth.v
link_design ibuf_port
read_sdc constraints/ibuf_port.sdc

# -----------------------------------------------------------------------------
# Outline
# -----------------------------------------------------------------------------

# The partition sits under its store column, two 256x256 macros and their
# channel, so its width is fixed near 85 um. The height follows from the
# synthesized cell area at 58% utilization.
set block      [ord::get_db_block]
set dbu        [$block getDbUnitsPerMicron]
set site_width 0.054
set row_height 0.270
set sites      1560
set target     0.58

set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
set core_width [expr {$sites * $site_width}]
set rows       [expr {int(ceil($cell_area / $target / $core_width / $row_height))}]
if {$rows % 2} {
  incr rows
}

# Margins of whole rows and sites, wider north and south for the pins
set side_margin  0.54
set edge_margin  1.08
set die_width    [expr {$core_width + 2 * $side_margin}]

# The die may cover at most 2,720 um2, which leaves room for 110 rows
set die_area_goal 2720
set max_rows [expr {int(($die_area_goal / $die_width - 2 * $edge_margin) / $row_height)}]
if {$rows > $max_rows} {
  error "floorplan: $rows rows exceed the $max_rows that a die of $die_area_goal um2 allows"
}

set core_height  [expr {$rows * $row_height}]
set die_height   [expr {$core_height + 2 * $edge_margin}]
initialize_floorplan -site asap7sc7p5t \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list $side_margin $edge_margin [expr {$side_margin + $core_width}] [expr {$edge_margin + $core_height}]]
source $platform/openRoad/make_tracks.tcl
source flow/common/setup.tcl

# -----------------------------------------------------------------------------
# Taps
# -----------------------------------------------------------------------------

# Taps 25 um apart leave every cell well inside the kit's 30 um reach
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L

# -----------------------------------------------------------------------------
# Pins
# -----------------------------------------------------------------------------

# The MAC bus enters from the south edge. Beats, region state, configuration
# and counters leave by the north edge towards the store column, with the
# scan ports at its west end, towards the top's scan pins.
proc port_names {ports} {
  lmap port $ports {get_name $port}
}
set south [port_names [get_ports rx_*]]
set scan  [port_names [get_ports {test_mode scan_en scan_in* scan_out*}]]
set north {}
foreach name [port_names [get_ports *]] {
  if {$name ni $south && $name ni $scan} {
    lappend north $name
  }
}

set_io_pin_constraint -pin_names $south -region bottom:*
set_io_pin_constraint -pin_names $scan  -region top:1-7
set_io_pin_constraint -pin_names $north -region top:7-*
place_pins -hor_layers M4 -ver_layers M5 -corner_avoidance 1.0

# -----------------------------------------------------------------------------
# Results
# -----------------------------------------------------------------------------

file mkdir $results/reports
set report [open $results/reports/1_floorplan.txt w]
set die  [$block getDieArea]
set core [$block getCoreArea]
puts $report [format "%-22s %8.2f x %6.2f um" die \
  [expr {double([$die dx]) / $dbu}] [expr {double([$die dy]) / $dbu}]]
puts $report [format "%-22s %8.1f um2" die_area \
  [expr {double([$die dx]) * [$die dy] / $dbu / $dbu}]]
puts $report [format "%-22s %8.2f x %6.2f um" core \
  [expr {double([$core dx]) / $dbu}] [expr {double([$core dy]) / $dbu}]]
puts $report [format "%-22s %8.1f um2" synthesized_cell_area $cell_area]
puts $report [format "%-22s %8.1f %%" utilization \
  [expr {100.0 * $cell_area / ([$core dx] / double($dbu)) / ([$core dy] / double($dbu))}]]
puts $report [format "%-22s %8d of %d" rows $rows $max_rows]
puts $report [format "%-22s %8d" pins_south [llength $south]]
puts $report [format "%-22s %8d" pins_north [llength $north]]
puts $report [format "%-22s %8d" pins_scan [llength $scan]]
close $report

write_db $results/1_floorplan.odb
