# -----------------------------------------------------------------------------
# final.tcl
# Final database, DEF and netlist of the top
# -----------------------------------------------------------------------------

source flow/ibuf/read.tcl
read_physical
read_db $results/15_eco.odb

global_connect
check_placement -verbose
check_power_grid -net VDD -dont_require_terminals -error_file $results/reports/final_grid_VDD.rpt
check_power_grid -net VSS -dont_require_terminals -error_file $results/reports/final_grid_VSS.rpt

save_stage final
write_verilog $results/final.v
