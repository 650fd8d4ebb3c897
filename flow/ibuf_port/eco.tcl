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
# global routes; all other wires stay. Hold keeps 11 ps in hand on extracted
# wires, 1 ps under the global-route stage, so that only the ends that
# routing moved are repaired. Sign-off then reads at least 10 ps at FF.
global_route -start_incremental
repair_timing -setup -few_cells
repair_timing -hold -hold_margin 11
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
