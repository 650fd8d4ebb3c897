# -----------------------------------------------------------------------------
# abstract_lef.tcl
# Partition LEF for the top
# -----------------------------------------------------------------------------

set results $::env(PORT_RESULTS)

read_db $results/final.odb

# Layers in use are blocked over the whole partition; the top crosses on M7
write_abstract_lef -bloat_occupied_layers $results/ibuf_port.lef
