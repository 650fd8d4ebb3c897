# -----------------------------------------------------------------------------
# port_views.tcl
# Partition timing view and SPEF of one corner
# -----------------------------------------------------------------------------

# VIEWS_DATABASE names the routed partition, VIEWS_PARASITICS the parasitics
# folder of its sign-off run and VIEWS_OUT the folder written. One corner a
# session, since with several loaded every view takes the slow clock-to-output.
set database   $::env(VIEWS_DATABASE)
set parasitics $::env(VIEWS_PARASITICS)
set out        $::env(VIEWS_OUT)
set ::env(IBUF_VIEW) 1

read_db $database
source flow/common/liberty.tcl
source flow/common/setup.tcl

# Sign-off's own extraction, so that the arcs time the wires as sign-off does
set spef $parasitics/$corner.spef
read_spef $spef
file copy -force $spef $out/ibuf_port_$corner.spef

set ::clock_tree_built 1
read_sdc constraints/ibuf_port.sdc
set_propagated_clock [all_clocks]

set model $out/ibuf_port_$corner.lib
write_timing_model -library_name ibuf_port_$corner -cell_name ibuf_port $model

# Margins by pin group, in ps. Each is the most that the group read
# optimistic in the top against flat timing (integration notes, section 9.2),
# rounded up, and is given at every corner. The reset pins' margin is the
# partition's clock insertion up to its reset synchronizers, which their
# setup arcs leave out while the top's reset bound ignores clock latency.
source flow/handoff/tables.tcl
set margins {
  {core_rst_n rx_rst_n}  setup  111
  {cnt_*}                hold   8
  {beat_*}               hold   6
}
edit_tables $model [list margin $margins]
