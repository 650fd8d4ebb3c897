# -----------------------------------------------------------------------------
# power.tcl
# Partition power grid, rails to M6 pins
# -----------------------------------------------------------------------------

set results $::env(PORT_RESULTS)

read_db $results/1_floorplan.odb
source flow/common/liberty.tcl
read_sdc constraints/ibuf_port.sdc
source flow/common/setup.tcl

# -----------------------------------------------------------------------------
# Supplies
# -----------------------------------------------------------------------------

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# -----------------------------------------------------------------------------
# Grid
# -----------------------------------------------------------------------------

# Rails on M1 and M2 along the rows, M5 and M6 straps, pins on M6 where the
# top's macro grid lands on them. M5 straps stand 2.7 um apart, half the
# kit's pitch, because the partition's share of the drop is only 0.3%. Fed
# along every M6 strap at TT, the placed partition read 0.88% at 5.4 um and
# 0.59% at 2.7 um before the clock tree, with the worst cells at the FIFO
# entry gates, and 0.27% at 2.7 um behind a trial tree.
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12  -spacing 0.072 -pitch 2.7 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
pdngen

check_power_grid -net VDD
check_power_grid -net VSS

write_db $results/2_power.odb
