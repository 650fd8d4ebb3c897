# -----------------------------------------------------------------------------
# abstract_lib.tcl
# Partition timing view of one corner
# -----------------------------------------------------------------------------

# One corner a session: with several loaded, every view takes the slow
# clock-to-output. The constraints leave out the driving cell (IBUF_VIEW),
# which the model would otherwise count into every arc.
set results $::env(PORT_RESULTS)
set ::env(IBUF_VIEW) 1

read_db $results/final.odb
source flow/common/liberty.tcl
source flow/common/setup.tcl

# Parasitics come first, so that the port budgets count from the routed tree
set spef $results/ibuf_port_$corner.spef
source flow/ibuf_port/extract.tcl

set ::clock_tree_built 1
read_sdc constraints/ibuf_port.sdc
set_propagated_clock [all_clocks]

write_timing_model -library_name ibuf_port_$corner -cell_name ibuf_port $results/ibuf_port_$corner.lib
