# -----------------------------------------------------------------------------
# constraints.tcl
# Constraints, layers and wire figures of the placed top
# -----------------------------------------------------------------------------

set sdc constraints/ibuf.sdc
if {[info exists ::env(IBUF_SDC)]} {
  set sdc $::env(IBUF_SDC)
}
read_sdc $sdc
source flow/common/setup.tcl

# Clock wires at the leaves are priced as M5, in place of the platform's
# 51 ohm/um
set_wire_rc -clock -layer M5

# The top routes up to M7, and M7 alone crosses the partitions. Clock trunks
# take M6 and M7, the two widest layers that the top may use.
set_routing_layers -signal M2-M7 -clock M6-M7

# Placement density
set place_density 0.60
