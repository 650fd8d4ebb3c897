# -----------------------------------------------------------------------------
# top_views.tcl
# Top LEF, parasitics and timing view of one corner
# -----------------------------------------------------------------------------

# One corner a session: with several loaded, every view takes the slow
# clock-to-output. The SRAMs have one timing view for every corner.
source flow/ibuf/read.tcl
read_physical
read_timing
read_db $results/final.odb
set handoff build/handoff

if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $handoff/ibuf.lef
}

set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1e-10
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1e-10
source flow/common/rcx_rules.tcl
extract_parasitics -ext_model_file [fitted_rules $results ibuf]
write_spef $handoff/ibuf_$corner.spef

# The timer sees the extracted wires only once the SPEF is read back; without
# it the timing model would carry no wire delay at all.
read_spef $handoff/ibuf_$corner.spef

set ::clock_tree_built 1
set ::env(IBUF_VIEW) 1
read_sdc constraints/ibuf.sdc
set_propagated_clock [all_clocks]

write_timing_model -library_name ibuf_$corner -cell_name ibuf $handoff/ibuf_$corner.lib
