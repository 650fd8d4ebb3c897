# -----------------------------------------------------------------------------
# views_pin_renamed.sed
# Partition LEF with one pin renamed
# -----------------------------------------------------------------------------

# rx_valid becomes rx_vld in the LEF alone, so the abstract no longer matches
# its Liberty, the netlist or the top's instances.
s/^  PIN rx_valid$/  PIN rx_vld/
s/^  END rx_valid$/  END rx_vld/
