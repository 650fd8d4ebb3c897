# -----------------------------------------------------------------------------
# cts.tcl
# Partition clock trees and setup repair
# -----------------------------------------------------------------------------

set results $::env(PORT_RESULTS)

read_db $results/6_place.odb
source flow/common/liberty.tcl
read_sdc constraints/ibuf_port.sdc
source flow/common/setup.tcl

# -----------------------------------------------------------------------------
# Clock trees
# -----------------------------------------------------------------------------

# Clock wires are priced as M5, where the trunks are routed. The platform's
# clock figure (51 ohm/um) is nearly three times M5's and oversizes the tree.
set_wire_rc -clock -layer M5

# LVT buffers only, so that the tree counts nothing against the SLVT share.
# The tree builder balances the root clock gates (rx capture, FIFO entries,
# packer halves) against the ungated flops of the same clock.
clock_tree_synthesis \
  -root_buf BUFx12_ASAP7_75t_L \
  -buf_list {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}

# Port budgets count from the mean arrival of the built tree, so the
# constraints are read again with the tree in place
set ::clock_tree_built 1
read_sdc constraints/ibuf_port.sdc
set_propagated_clock [all_clocks]

detailed_placement

# -----------------------------------------------------------------------------
# Scan order
# -----------------------------------------------------------------------------

source flow/scan/order.tcl

# -----------------------------------------------------------------------------
# Setup repair
# -----------------------------------------------------------------------------

# scan_en is held by case analysis but still feeds every scan flop and clock
# gate. Repair leaves the nets of such ports alone, so the case is lifted
# while it runs.
estimate_parasitics -placement
unset_case_analysis [get_ports scan_en]
repair_design
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup
detailed_placement
check_placement

# -----------------------------------------------------------------------------
# Results
# -----------------------------------------------------------------------------

estimate_parasitics -placement
set report_stage 7_cts
source flow/common/report.tcl
source flow/ibuf_port/clock_report.tcl
source flow/ibuf_port/share_report.tcl

write_db $results/7_cts.odb
