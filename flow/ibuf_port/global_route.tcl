# -----------------------------------------------------------------------------
# global_route.tcl
# Global routes and repair on their parasitics
# -----------------------------------------------------------------------------

set results $::env(PORT_RESULTS)

source flow/ibuf_port/corners.tcl
read_db $results/8_repair.odb
set ::clock_tree_built 1
read_sdc constraints/ibuf_port.sdc
source flow/common/setup.tcl
source flow/ibuf_port/hold_cells.tcl
set_propagated_clock [all_clocks]

# -----------------------------------------------------------------------------
# Global routes
# -----------------------------------------------------------------------------

# M1 is left to cell pins and rails. A quarter of every other layer is held
# back for the detailed router, as the platform does.
set_global_routing_layer_adjustment M2-M6 0.25
file mkdir $results/reports
global_route -congestion_report_file $results/reports/9_groute.congestion.rpt -verbose

# -----------------------------------------------------------------------------
# Repair
# -----------------------------------------------------------------------------

# Cells that repair moves or adds are routed again at the end. Hold keeps
# 12 ps in hand, so that the routed partition still meets hold when flat
# timing of the whole chip reads it 4 to 6 ps worse than the block alone.
# Hops on one clock leaf meet 12 ps without a delay cell. At 14 ps most of
# them took one, and the hold cells rose from 3% to 7% of the cell area.
estimate_parasitics -global_routing
global_route -start_incremental
repair_timing -setup
repair_timing -hold -hold_margin 12 -max_buffer_percent 40
detailed_placement
check_placement
global_route -end_incremental -congestion_report_file $results/reports/9_groute.congestion.rpt

# -----------------------------------------------------------------------------
# Results
# -----------------------------------------------------------------------------

estimate_parasitics -global_routing
set report_stage 9_groute
source flow/common/report.tcl
source flow/ibuf_port/clock_report.tcl
source flow/ibuf_port/share_report.tcl

write_db $results/9_groute.odb
