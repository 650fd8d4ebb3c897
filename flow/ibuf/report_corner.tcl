# -----------------------------------------------------------------------------
# report_corner.tcl
# Timing, clock groups and cell mix of one stage at one corner
# -----------------------------------------------------------------------------

# One corner a session, so that each corner keeps its own clock-to-output
# in the partitions' views. IBUF_STAGE names the stage; routed stages are
# extracted, earlier ones estimated.
source flow/ibuf/read.tcl
read_physical
read_timing
set stage $::env(IBUF_STAGE)
read_db $results/$stage.odb

set ::clock_tree_built 1
source flow/ibuf/constraints.tcl
set_propagated_clock [all_clocks]
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1e-10
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1e-10

# The timer sees an extraction only once its SPEF is read back. The
# constraints follow, so that the port budgets count from the extracted
# tree's mean arrival.
if {$stage in {13_droute 14_fill 15_eco final}} {
  source flow/common/rcx_rules.tcl
  extract_parasitics -ext_model_file [fitted_rules $results ibuf]
  write_spef $results/${stage}_$corner.spef
  read_spef $results/${stage}_$corner.spef
  read_sdc $sdc
  set_propagated_clock [all_clocks]
} elseif {$stage in {11_groute 12_hold}} {
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}

set report_stage ${stage}_$corner
source flow/common/report.tcl
source flow/ibuf/clocks.tcl
source flow/ibuf/cells.tcl
report_clock_groups $results/reports/${stage}_$corner.clocks.txt
cell_mix $results/reports/${stage}.cells.txt
report_sram_paths $results/reports/${stage}_$corner.sram.txt
