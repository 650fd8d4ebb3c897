# -----------------------------------------------------------------------------
# fill.tcl
# Row fill and the final database
# -----------------------------------------------------------------------------

set results $::env(PORT_RESULTS)

read_db $results/11_eco.odb

# Decaps first, then plain fillers for the gaps they leave. Each threshold
# has its own fill, because a gap takes the implant of the cells beside it.
set fill_cells {}
foreach vt {L SL} {
  foreach name {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fill_cells ${name}_ASAP7_75t_$vt
  }
}
filler_placement $fill_cells
global_connect
check_placement

# A router check after fill, so that a cell that touches a wire shows here
detailed_route -check_only -output_drc $results/reports/12_fill.drc.rpt

write_db  $results/final.odb
write_def $results/final.def
