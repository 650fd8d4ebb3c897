# -----------------------------------------------------------------------------
# extract.tcl
# Routed parasitics into the timer
# -----------------------------------------------------------------------------

# Needs results and spef. Extraction drops the router's patches from the
# database, so every stage writes its database before it comes here.
source flow/common/rcx_rules.tcl
extract_parasitics -ext_model_file [fitted_rules $results ibuf_port]
write_spef $spef
read_spef $spef
