# -----------------------------------------------------------------------------
# grid.tcl
# VDD and VSS grid from M1 rails to M9 straps
# -----------------------------------------------------------------------------

source flow/ibuf/read.tcl
read_physical
read_db $results/3_pins.odb

# Supplies
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Rows and straps of the top
# M8 and M9 carry the whole supply. Straps of 1.6 um every 5.2 um a rail,
# 1.0 um apart as the wide-metal spacing asks, cover 62% of each layer and
# give an effective sheet of about 1.3 ohm a square, sized for the SRAM
# columns at 15 and 3.75 mW a macro in the 1.25 GHz grade. At 8 um, with M7
# at half the density, sign-off read 1.88% of VSS drop beside the column
# tops, over the top's 1.7% share.
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12  -spacing 0.072 -pitch 5.4  -offset 0.300
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4  -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.544 -pitch 5.4  -offset 2.0
add_pdn_stripe -grid core -layer M8 -width 1.6   -spacing 1.0   -pitch 5.2  -offset 2.0
add_pdn_stripe -grid core -layer M9 -width 1.6   -spacing 1.0   -pitch 5.2  -offset 2.0

# Cut pitches keep V6 and V8 arrays inside the deck's spacing rules.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# SRAMs, M4 pins to the M5 straps above them
define_pdn_grid -name sram -macro -cells {fakeram7_256x256 fakeram7_256x32} \
  -voltage_domains CORE -halo {1.0 1.0 1.0 1.0}
add_pdn_connect -grid sram -layers {M4 M5}

# Partitions, M6 pins to the M7 straps above them
define_pdn_grid -name partition -macro -cells ibuf_port \
  -voltage_domains CORE -halo {1.0 1.0 1.0 1.0}
add_pdn_connect -grid partition -layers {M6 M7} -cut_pitch {0.078 0.078}

pdngen

save_stage 4_grid
