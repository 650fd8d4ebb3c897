# -----------------------------------------------------------------------------
# stitch.tcl
# Partition scan chains
# -----------------------------------------------------------------------------

set results $::env(PORT_RESULTS)

read_db $results/4_global.odb
source flow/common/liberty.tcl
source flow/common/setup.tcl

# Eight rx_clk chains and four core_clk chains, as the scan ports are numbered
set scan_chains {
  rx_clk   {0 1 2 3 4 5 6 7}
  core_clk {8 9 10 11}
}
file mkdir $results/reports
set scan_report $results/reports/5_scan_chains.txt
source flow/scan/stitch.tcl

write_db $results/5_stitch.odb
