# -----------------------------------------------------------------------------
# hold_cells.tcl
# Delay cells freed for hold repair
# -----------------------------------------------------------------------------

# Sourced after setup.tcl, whose *xp* pattern bars the kit's hold cells with
# the weak drivers. The rx and core inputs need about 20 ps each at FF against
# their zero minimum delay, and a scan hop between clock leaves a few ps. HB
# cells give that delay in far less area than BUFx2 chains.
unset_dont_use {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}
