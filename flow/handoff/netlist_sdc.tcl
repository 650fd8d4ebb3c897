# -----------------------------------------------------------------------------
# netlist_sdc.tcl
# Final netlist and one mode's written constraints
# -----------------------------------------------------------------------------

# HANDOFF_LEVEL names the level, IBUF_MODE the mode, VIEWS_DATABASE the
# routed level and VIEWS_OUT the folder written. One mode a session, since a
# second read_sdc would add to the first. The written SDC holds the port
# budgets as numbers, so it reads without the procedures it was made with.
set level   $::env(HANDOFF_LEVEL)
set mode    $::env(IBUF_MODE)
set handoff $::env(VIEWS_OUT)

if {$level eq "ibuf"} {
  source flow/ibuf/read.tcl
  read_physical
  read_timing
} else {
  source flow/common/lef.tcl
  source flow/common/liberty.tcl
}
read_db $::env(VIEWS_DATABASE)

set ::clock_tree_built 1
read_sdc constraints/$level.sdc
set_propagated_clock [all_clocks]
write_sdc $handoff/$level.$mode.sdc

if {$mode eq "func"} {
  write_verilog $handoff/$level.v
}
