# -----------------------------------------------------------------------------
# final_report.tcl
# Final timing of one corner on extracted wires
# -----------------------------------------------------------------------------

set results $::env(PORT_RESULTS)

read_db $results/final.odb
source flow/common/liberty.tcl
source flow/common/setup.tcl

# Parasitics come first, so that the port budgets count from the routed tree
set spef $results/final_$corner.spef
source flow/ibuf_port/extract.tcl

set ::clock_tree_built 1
read_sdc constraints/ibuf_port.sdc
set_propagated_clock [all_clocks]

set report_stage final_$corner
source flow/common/report.tcl
source flow/ibuf_port/clock_report.tcl
source flow/ibuf_port/share_report.tcl
