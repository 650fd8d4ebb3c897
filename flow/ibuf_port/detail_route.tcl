# -----------------------------------------------------------------------------
# detail_route.tcl
# Detailed routes on M2 to M6
# -----------------------------------------------------------------------------

set results $::env(PORT_RESULTS)

source flow/ibuf_port/corners.tcl
read_db $results/9_groute.odb
set ::clock_tree_built 1
read_sdc constraints/ibuf_port.sdc
source flow/common/setup.tcl
set_propagated_clock [all_clocks]

# M7 and above belong to the top, which crosses the partition on M7
detailed_route \
  -bottom_routing_layer M2 \
  -top_routing_layer M6 \
  -or_seed 1 \
  -output_drc $results/reports/10_route.drc.rpt \
  -verbose 1

write_db $results/10_route.odb

# -----------------------------------------------------------------------------
# Results
# -----------------------------------------------------------------------------

set spef $results/10_route.spef
source flow/ibuf_port/extract.tcl
set report_stage 10_route
source flow/common/report.tcl
source flow/ibuf_port/clock_report.tcl
source flow/ibuf_port/share_report.tcl
