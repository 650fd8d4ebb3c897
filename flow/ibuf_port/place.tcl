# -----------------------------------------------------------------------------
# place.tcl
# Timing-driven placement with repair
# -----------------------------------------------------------------------------

set results $::env(PORT_RESULTS)

read_db $results/5_stitch.odb
source flow/common/liberty.tcl
read_sdc constraints/ibuf_port.sdc
source flow/common/setup.tcl

# -----------------------------------------------------------------------------
# Placement
# -----------------------------------------------------------------------------

# A buffer at every switching port keeps the pins' loads and slews the
# partition's own, whatever the top hangs on them
buffer_ports

global_placement -timing_driven -density 0.75

# scan_en is held by case analysis but still fans out to every scan flop and
# clock gate. Repair leaves the nets of such ports alone, so the case is
# lifted while it runs.
estimate_parasitics -placement
unset_case_analysis [get_ports scan_en]
repair_design
set_case_analysis 0 [get_ports scan_en]

detailed_placement
improve_placement
check_placement

# -----------------------------------------------------------------------------
# Results
# -----------------------------------------------------------------------------

estimate_parasitics -placement
set report_stage 6_place
source flow/common/report.tcl

write_db  $results/6_place.odb
write_def $results/6_place.def
