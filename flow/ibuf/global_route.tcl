# -----------------------------------------------------------------------------
# global_route.tcl
# Global routes, schedule trims and setup repair
# -----------------------------------------------------------------------------

source flow/ibuf/read.tcl
read_physical
read_timing
read_db $results/10_repair.odb

set ::clock_tree_built 1
source flow/ibuf/constraints.tcl
source flow/ibuf/clocks.tcl
set_propagated_clock [all_clocks]

# Routes
# A quarter of every layer's tracks is held back for the detailed router,
# as on stock ASAP7 blocks.
set_global_routing_layer_adjustment M2-M7 0.25
global_route \
  -congestion_iterations 50 \
  -congestion_report_file $results/reports/11_groute.congestion.rpt \
  -verbose
estimate_parasitics -global_routing

# Schedule trims
# Routed clock trunks come out slower than their placement estimate, while
# the direct wires of the scheduled pins do not, so those pins now land
# early. Each is trimmed back one buffer a round, so that none overshoots.
# The trims aim 10 ps early, because on the sign-off parasitics the pins
# landed 10 to 15 ps later than on these routes, while the flops did not.
for {set round 0} {$round < 6} {incr round} {
  if {[trim_schedule 24.0 10.0] == 0} {
    break
  }
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental
  estimate_parasitics -global_routing
}

# Setup repair on the routes
# Slews are repaired to 10% under the library's 320 ps. Sign-off lumps each
# wire segment's capacitance at its far end and read 332 ps on scan_en
# leaves that met the limit exactly here (baseline at 0.8 ns).
repair_design -slew_margin 10
repair_timing -setup -setup_margin 5

global_route -start_incremental
detailed_placement
global_route -end_incremental \
  -congestion_report_file $results/reports/11_groute.congestion_final.rpt
check_placement -verbose

estimate_parasitics -global_routing
report_clock_groups $results/reports/11_groute.clocks.txt
save_stage 11_groute
