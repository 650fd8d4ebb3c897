# -----------------------------------------------------------------------------
# views_sdc_missing_port.sed
# Partition constraints with a budget on a missing port
# -----------------------------------------------------------------------------

# region_free is nine bits wide, so a tenth bit matches no port.
$a\
set_input_delay 400.0000 -clock [get_clocks {core_clk}] -max -add_delay [get_ports {region_free[9]}]
