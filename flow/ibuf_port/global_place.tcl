# -----------------------------------------------------------------------------
# global_place.tcl
# First global placement, for the scan order
# -----------------------------------------------------------------------------

set results $::env(PORT_RESULTS)

read_db $results/3_scan.odb
source flow/common/liberty.tcl
read_sdc constraints/ibuf_port.sdc
source flow/common/setup.tcl

# Wire length only: this placement sets the scan order and is placed again
global_placement -density 0.75

write_db $results/4_global.odb
