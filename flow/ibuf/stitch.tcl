# -----------------------------------------------------------------------------
# stitch.tcl
# Top scan chains
# -----------------------------------------------------------------------------

source flow/ibuf/read.tcl
read_physical
read_timing
read_db $results/6_global.odb
source flow/common/setup.tcl

# 50 core_clk chains and one pclk chain; the partitions own the rest
set core_chains {}
for {set chain 0} {$chain < 50} {incr chain} {
  lappend core_chains $chain
}
set scan_chains [list core_clk $core_chains pclk {50}]
file mkdir $results/reports
set scan_report $results/reports/7_scan_chains.txt
source flow/scan/stitch.tcl

save_stage 7_stitch
