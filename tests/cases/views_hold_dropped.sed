# -----------------------------------------------------------------------------
# views_hold_dropped.sed
# Partition FF view without its hold arcs
# -----------------------------------------------------------------------------

# Each timing group is gathered whole and left out when it is a hold check,
# so the partition's inputs keep their setup arcs but have no hold check in
# the top, while flat timing still checks hold on them.
/^      timing() {$/,/^      }$/{
  H
  /^      }$/!d
  s/.*//
  x
  s/^\n//
  /timing_type : hold_rising;/d
}
