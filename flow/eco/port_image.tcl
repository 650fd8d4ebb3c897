# -----------------------------------------------------------------------------
# port_image.tcl
# Picture of the patched area of the partition
# -----------------------------------------------------------------------------

set results $::env(ECO_RESULTS)

source flow/common/lef.tcl
read_def $results/final.def
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# The cells that the patch added, from its record, highlighted in a window
# 3 um larger than the box that holds them
set record [open $results/reports/1_patch.cells.txt]
set names {}
while {[gets $record line] >= 0} {
  if {[regexp {^(added|repair)\s+(\S+)} $line -> kind name]} {
    lappend names $name
  }
}
close $record
if {[llength $names] == 0} {
  error "port_image: no added cell in $results/reports/1_patch.cells.txt"
}

set x0 1e9
set y0 1e9
set x1 -1e9
set y1 -1e9
foreach name $names {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "port_image: $name is not in $results/final.def"
  }
  set bbox [$inst getBBox]
  set x0 [expr {min($x0, [$bbox xMin])}]
  set y0 [expr {min($y0, [$bbox yMin])}]
  set x1 [expr {max($x1, [$bbox xMax])}]
  set y1 [expr {max($y1, [$bbox yMax])}]
  gui::highlight_inst $name 0
}
set area [list [expr {$x0 / $dbu - 3.0}] [expr {$y0 / $dbu - 3.0}] [expr {$x1 / $dbu + 3.0}] [expr {$y1 / $dbu + 3.0}]]
puts "port_image: [llength $names] added cells within [format {%.2f %.2f %.2f %.2f} {*}$area] um"

# Cell outlines alone, without their layers, so that the highlighted ones
# show. Highlighting needs the GUI, which runs offscreen.
gui::set_display_controls "Layers/*" visible false
save_image -area $area -width 1600 \
  -display_option {{Nets/Signal} false} \
  -display_option {{Nets/Clock} false} \
  -display_option {{Nets/Power} false} \
  -display_option {{Nets/Ground} false} \
  -display_option {{Instances/Physical/Fill cell} false} \
  $results/reports/patch.png
exit
