# -----------------------------------------------------------------------------
# idle_double_rate.tcl
# Clocks and annotated nets at twice their rate
# -----------------------------------------------------------------------------

# Sourced by the power runs of both windows after the activity is read. The
# timer takes a clock net's activity from its clock, never from the bench, so
# each clock is defined again at half its period as well. Every dynamic
# figure doubles, so the idle power must miss the package budget while its
# ratio to full load, which only falls, stays within its limit.
foreach clock [all_clocks] {
  create_clock -name [get_name $clock] -period [expr {[get_property $clock period] / 2.0}] \
    [get_property $clock sources]
}
set_propagated_clock [all_clocks]

# Every activity is read before any is set, since each setting makes the
# timer propagate the activities again on the next read.
proc double_activity {option objects} {
  set annotated {}
  foreach object $objects {
    lassign [get_property $object activity] density duty origin
    if {$origin eq "user"} {
      lappend annotated [list $object $density $duty]
    }
  }
  foreach entry $annotated {
    lassign $entry object density duty
    # Densities read back per second and are set per ps, the libraries' time unit
    set_power_activity $option $object -density [expr {2e-12 * $density}] -duty $duty
  }
  return [llength $annotated]
}

set pins  [get_pins -hierarchical -filter "direction == output" *]
set ports [get_ports -filter "direction == input" *]
set doubled [double_activity -pins $pins]
incr doubled [double_activity -input_ports $ports]
puts "planted: [llength [all_clocks]] clocks at half their period, $doubled annotated activities doubled"
