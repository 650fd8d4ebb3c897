# -----------------------------------------------------------------------------
# image.tcl
# Layout picture of the routed partition
# -----------------------------------------------------------------------------

set results $::env(PORT_RESULTS)

source flow/common/lef.tcl
read_def $results/final.def

# Cells and signal wires, supplies hidden
save_image -width 2400 \
  -display_option {{Nets/Power} false} \
  -display_option {{Nets/Ground} false} \
  $results/reports/final.png
