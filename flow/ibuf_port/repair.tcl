# -----------------------------------------------------------------------------
# repair.tcl
# Hold repair at both corners behind the tree
# -----------------------------------------------------------------------------

set results $::env(PORT_RESULTS)

source flow/ibuf_port/corners.tcl
read_db $results/7_cts.odb
set ::clock_tree_built 1
read_sdc constraints/ibuf_port.sdc
source flow/common/setup.tcl
source flow/ibuf_port/hold_cells.tcl
set_wire_rc -clock -layer M5
set_propagated_clock [all_clocks]

# -----------------------------------------------------------------------------
# Hold
# -----------------------------------------------------------------------------

# The misses are the inputs, held against a zero minimum delay from the
# mean clock arrival, and scan hops between two clock leaves. The margin
# stays at 1 ps on placement estimates: 11 ps here padded the region_free
# inputs and took 70 ps of setup from them. It is raised at global route.
estimate_parasitics -placement
repair_timing -hold -hold_margin 1 -max_buffer_percent 40

repair_timing -setup
detailed_placement
check_placement

# -----------------------------------------------------------------------------
# Results
# -----------------------------------------------------------------------------

estimate_parasitics -placement
set report_stage 8_repair
source flow/common/report.tcl
source flow/ibuf_port/clock_report.tcl
source flow/ibuf_port/share_report.tcl

write_db $results/8_repair.odb
