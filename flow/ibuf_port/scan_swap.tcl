# -----------------------------------------------------------------------------
# scan_swap.tcl
# Partition flops to scan flops
# -----------------------------------------------------------------------------

set results $::env(PORT_RESULTS)

read_db $results/2_power.odb
source flow/common/liberty.tcl
# Constraints are read by the next stage, since the swap makes the flops anew
source flow/common/setup.tcl

source flow/scan/swap.tcl
global_connect

write_db $results/3_scan.odb
