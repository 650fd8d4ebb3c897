# -----------------------------------------------------------------------------
# views_setup_zeroed.sed
# Partition setup arcs written as zero
# -----------------------------------------------------------------------------

# Every setup table of the partition's SS view reads 0 ps, as a model that
# lost its inner data paths would give, so the partition's inputs must read
# more than 5 ps optimistic in the top.
/timing_type : setup_rising;/,/^      }/{
  /^ *\(values(\)\{0,1\}"/s/-\{0,1\}[0-9][0-9.]*/0/g
}
