# -----------------------------------------------------------------------------
# eco.tcl
# Timing repair on the routed partition
# -----------------------------------------------------------------------------

set results $::env(PORT_RESULTS)

source flow/ibuf_port/corners.tcl
read_db $results/10_route.odb
read_spef $results/10_route.spef
set ::clock_tree_built 1
read_sdc constraints/ibuf_port.sdc
source flow/common/setup.tcl
source flow/ibuf_port/hold_cells.tcl
set_propagated_clock [all_clocks]

# -----------------------------------------------------------------------------
# Repair and reroute
# -----------------------------------------------------------------------------

# Only cells on failing paths change. Their nets are routed again from the
# global routes; all other wires stay. Hold keeps 5 ps in hand on extracted
# wires, because paths inside a block can read 4 to 6 ps worse in flat timing
# of the whole chip than in the block alone. A 6 ps margin took the hold
# cells to 9.3% of the cell area, too near the limit of 10%.
global_route -start_incremental
repair_timing -setup -few_cells
repair_timing -hold -hold_margin 5
detailed_placement
global_route -end_incremental
detailed_route \
  -bottom_routing_layer M2 \
  -top_routing_layer M6 \
  -or_seed 1 \
  -output_drc $results/reports/11_eco.drc.rpt \
  -verbose 1

write_db $results/11_eco.odb

# -----------------------------------------------------------------------------
# Results
# -----------------------------------------------------------------------------

set spef $results/11_eco.spef
source flow/ibuf_port/extract.tcl
set report_stage 11_eco
source flow/common/report.tcl
source flow/ibuf_port/clock_report.tcl
source flow/ibuf_port/share_report.tcl
