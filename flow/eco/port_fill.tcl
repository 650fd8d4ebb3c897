# -----------------------------------------------------------------------------
# port_fill.tcl
# Row fill of the patched partition
# -----------------------------------------------------------------------------

set results $::env(ECO_RESULTS)

read_db $results/1_patch.odb

# The fill of the release partition, placed again: its cells keep their
# names and places wherever the patch left the sites free
set fill_cells {}
foreach vt {L SL} {
  foreach name {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fill_cells ${name}_ASAP7_75t_$vt
  }
}
filler_placement $fill_cells
global_connect
check_placement

detailed_route -check_only -output_drc $results/reports/2_fill.drc.rpt

write_db  $results/final.odb
write_def $results/final.def
