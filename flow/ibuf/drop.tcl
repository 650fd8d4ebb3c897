# -----------------------------------------------------------------------------
# drop.tcl
# Grid connectivity and static drop estimate
# -----------------------------------------------------------------------------

source flow/ibuf/read.tcl
read_physical
read_timing
read_db $results/4_grid.odb

set block [ord::get_db_block]

# Sheet resistances, in the Liberty's kilohms
# The platform gives M8 and M9 none; the extraction rules' values serve.
source $platform/setRC.tcl
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1e-10
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1e-10
set_pdnsim_net_voltage -net VDD -voltage 0.70
set_pdnsim_net_voltage -net VSS -voltage 0.0

# Loads
# SRAMs draw the specification's figures. A partition is taken at 30 mW
# until its own power run gives a figure, and the top's rows at 40 mW spread
# over their tap cells.
set port_mw 30.0
set rows_mw 40.0
set taps {}
foreach inst [$block getInsts] {
  switch -glob [[$inst getMaster] getName] {
    fakeram7_256x256 { set_pdnsim_inst_power -inst [$inst getName] -power 15e-3 }
    fakeram7_256x32  { set_pdnsim_inst_power -inst [$inst getName] -power 3.75e-3 }
    ibuf_port        { set_pdnsim_inst_power -inst [$inst getName] -power [expr {$port_mw * 1e-3}] }
    TAPCELL*         { lappend taps [$inst getName] }
  }
}
foreach tap $taps {
  set_pdnsim_inst_power -inst $tap -power [expr {$rows_mw * 1e-3 / [llength $taps]}]
}

foreach net {VDD VSS} {
  check_power_grid -net $net -dont_require_terminals -error_file $results/reports/grid_$net.rpt
  analyze_power_grid -net $net -vsrc $results/bumps_$net.vsrc \
    -voltage_file $results/reports/drop_$net.csv
}
