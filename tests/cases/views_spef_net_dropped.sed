# -----------------------------------------------------------------------------
# views_spef_net_dropped.sed
# Partition parasitics with one loaded net left out
# -----------------------------------------------------------------------------

# Net *10 drives seven loads, so the timer finds its driver unannotated.
/^\*D_NET \*10 /,/^\*END/d
