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

# -----------------------------------------------------------------------------
# Spare cells
# -----------------------------------------------------------------------------

# Spares go in once repair has added its buffers, so that the clusters
# reach every cell that detailed placement legalizes. Control logic is the
# admission, fill status and counters, and the packer's frame and beat
# control registers without its data halves.
source flow/common/spares.tcl
set spare_reach     20.0
set spare_allowance 2.0
set spare_control {
  admission   {u_admission.*}
  fill_status {u_fill_status.*}
  counters    {u_counters.*}
  packer      {u_packer.frame_* u_packer.outside* u_packer.half* u_packer.held_error*
               u_packer.beats_left* u_packer.beat_valid* u_packer.beat_start* u_packer.beat_end*
               u_packer.beat_bytes* u_packer.beat_error* u_packer.beat_seq* u_packer.count_*}
}
insert_spares $spare_reach $spare_allowance $spare_control
global_connect

detailed_placement
improve_placement
clock_spares
check_placement

# -----------------------------------------------------------------------------
# Results
# -----------------------------------------------------------------------------

estimate_parasitics -placement
set report_stage 6_place
source flow/common/report.tcl
report_spares $results/reports/6_place.spares.txt $spare_reach

write_db  $results/6_place.odb
write_def $results/6_place.def
