# -----------------------------------------------------------------------------
# image.tcl
# Layout picture of the routed partition
# -----------------------------------------------------------------------------

set results $::env(PORT_RESULTS)

source flow/common/lef.tcl
read_def $results/final.def

# Spare cells by cluster, centres and corners in um
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set spares [dict create]
foreach inst [$block getInsts] {
  if {[regexp {^spare_(\d+)_} [$inst getName] -> number]} {
    set box [$inst getBBox]
    set corners [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {
      expr {double($value) / $dbu}
    }]
    lassign $corners x_min y_min x_max y_max
    dict lappend spares $number [list [expr {($x_min + $x_max) / 2}] [expr {($y_min + $y_max) / 2}] {*}$corners]
  }
}

# Groups of each cluster
# Detailed placement can carry part of a cluster away, so cells further than
# 4 um from every other cell of their cluster start a group of their own,
# which gets its own ring under the cluster's number.
set groups {}
set reaches {}
dict for {number cells} $spares {
  set parts {}
  foreach cell $cells {
    set joined [list $cell]
    set kept {}
    foreach part $parts {
      set near 0
      foreach other $part {
        if {hypot([lindex $cell 0] - [lindex $other 0], [lindex $cell 1] - [lindex $other 1]) <= 4.0} {
          set near 1
          break
        }
      }
      if {$near} {
        lappend joined {*}$part
      } else {
        lappend kept $part
      }
    }
    set parts [linsert $kept end $joined]
  }
  foreach part $parts {
    set sum_x 0.0
    set sum_y 0.0
    foreach cell $part {
      set sum_x [expr {$sum_x + [lindex $cell 0]}]
      set sum_y [expr {$sum_y + [lindex $cell 1]}]
    }
    set x [expr {$sum_x / [llength $part]}]
    set y [expr {$sum_y / [llength $part]}]
    set reach 0.0
    foreach cell $part {
      lassign $cell - - x_min y_min x_max y_max
      set reach [expr {max($reach, hypot(max($x - $x_min, $x_max - $x), max($y - $y_min, $y_max - $y)))}]
    }
    lappend groups $number $x $y
    lappend reaches $reach
  }
}
set reach 0.0
if {[llength $reaches]} {
  set reach [lindex [lsort -real $reaches] [expr {[llength $reaches] / 2}]]
}
puts [format "image: %d spare clusters in %d groups, median reach %.2f um" \
  [dict size $spares] [llength $reaches] $reach]

# Ring size
# A ring is the glyph U+25EF of the default font, whose clear inside is
# about 1.15 of the font size and which is drawn 0.12 of the size below its
# anchor. It takes a quarter more than the median group's reach and at least
# size 48, so that it still shows in the document's copy at 700 px.
set image_width 2400
set scale      [expr {$image_width / ([[$block getBBox] getDX] / double($dbu))}]
set ring_size  [expr {max(48, int(ceil(2.0 * 1.25 * $reach * $scale / 1.15)) + 4)}]
set ring_rise  [expr {0.12 * $ring_size / $scale}]
set ring_outer [expr {0.7 * $ring_size / $scale}]

# Numbers, each on the side away from the nearest other ring
set marks {}
foreach {number x y} $groups {
  set best 1e30
  set side_x 1.0
  set side_y 0.0
  foreach {- other_x other_y} $groups {
    set distance [expr {hypot($other_x - $x, $other_y - $y)}]
    if {$distance > 0 && $distance < $best} {
      set best $distance
      set side_x [expr {$x - $other_x}]
      set side_y [expr {$y - $other_y}]
    }
  }
  if {abs($side_x) >= abs($side_y)} {
    set anchor  [expr {$side_x >= 0 ? "left center" : "right center"}]
    set label_x [expr {$x + ($side_x >= 0 ? $ring_outer : -$ring_outer)}]
    set label_y $y
  } else {
    set anchor  [expr {$side_y >= 0 ? "bottom center" : "top center"}]
    set label_x $x
    set label_y [expr {$y + ($side_y >= 0 ? $ring_outer : -$ring_outer)}]
  }
  lappend marks $number $x $y $label_x $label_y $anchor
}

# Cells and signal wires, supplies hidden, spares ringed and numbered
# The marks exist only in a GUI session, so save_image runs in one that is
# not interactive. In batch, select and add_label do nothing (GUI-0001).
set image $results/reports/final.png
file delete $image
gui::show {
  select -type Inst -name spare_* -highlight 1
  gui::clear_selections
  foreach {number x y label_x label_y anchor} $marks {
    add_label -position [list $x [expr {$y + $ring_rise}]] -anchor center \
      -color yellow -size $ring_size \u25ef
    add_label -position [list $label_x $label_y] -anchor $anchor \
      -color yellow -size 32 $number
  }
  save_image -width $image_width \
    -display_option {{Nets/Power} false} \
    -display_option {{Nets/Ground} false} \
    $image
} false

# A picture that can't be written is only a warning (GUI-0078)
if {![file exists $image]} {
  error "image: no picture written to $image"
}
