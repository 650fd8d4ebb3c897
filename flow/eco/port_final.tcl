# -----------------------------------------------------------------------------
# port_final.tcl
# Checks of the spliced partition and its database
# -----------------------------------------------------------------------------

set results $::env(ECO_RESULTS)

source flow/common/lef.tcl
read_def $results/3_splice.def
check_placement

# The branches met their nets' wire only here, so the rules are checked on
# the whole partition
drt::check_drc -output_file $results/reports/4_final.drc.rpt
set report [open $results/reports/4_final.drc.rpt]
set violations [regexp -all -line {^violation type:} [read $report]]
close $report
puts "port_final: $violations violations"
if {$violations > 0} {
  error "port_final: the spliced partition breaks the rules ($results/reports/4_final.drc.rpt)"
}

# The spliced DEF is the result, as written, once it passes
file copy -force $results/3_splice.def $results/final.def
write_db $results/final.odb
