# -----------------------------------------------------------------------------
# fill.tcl
# Decap and filler cells in every free site
# -----------------------------------------------------------------------------

source flow/ibuf/read.tcl
read_physical
read_db $results/13_droute.odb

filler_placement $fill_cells
global_connect
check_placement -verbose

save_stage 14_fill
