# -----------------------------------------------------------------------------
# hold.tcl
# Hold repair at SS and FF on global routes
# -----------------------------------------------------------------------------

source flow/ibuf/read.tcl
read_physical
read_corners {SS FF}
read_db $results/11_groute.odb

set ::clock_tree_built 1
source flow/ibuf/constraints.tcl

# Wire figures
# The platform's layer values come from other designs. On this top's routes
# sign-off's extraction reads M4 to M6 8 to 13% lower in capacitance and M2
# a third lower in resistance, so estimates from them made short paths look
# slower than they are, and this repair left FF hold up to 17 ps short of
# what sign-off saw. The values below are fitted to that extraction (ohm and
# fF per um, by least squares over every routed net of run T8).
foreach {layer resistance capacitance} {
  M2 30.0e-3 0.1996
  M3 31.9e-3 0.1512
  M4 18.2e-3 0.1645
  M5 19.1e-3 0.1558
  M6 12.0e-3 0.1674
  M7 12.7e-3 0.1872
} {
  set_layer_rc -layer $layer -resistance $resistance -capacitance $capacitance
}
set_propagated_clock [all_clocks]

# Routes are not kept in the database, so each session routes again
set_global_routing_layer_adjustment M2-M7 0.25
global_route -congestion_iterations 50
estimate_parasitics -global_routing

# Port budgets count from the mean clock arrival, which the constraints
# find only once the wires are priced
read_sdc $sdc
set_propagated_clock [all_clocks]

# Delay cells
# The partitions clock their input registers behind their own trees, so
# every MAC and scan input that runs straight into one needs about 100 ps of
# hold delay at the top. The HB delay cells give it in a third of the area
# of buffer chains.
unset_dont_use {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}

# MAC bus hold delay
# Each MAC data and sideband pin drives its isolation gate through its port
# buffer alone, and its hold delay must follow the gate, where it stays
# still while the bus idles. Hold repair would put it ahead of the gate, on
# nets that are held, so the delay cells go in here first, one a pin in each
# round, sized to the pin's deficit at the worse of SS and FF.
set mac_reserve 8.0
set mac_pins [get_pins {u_port*/rx_data[*] u_port*/rx_start u_port*/rx_end u_port*/rx_bytes[*] u_port*/rx_error}]
for {set round 1} {$round <= 8} {incr round} {
  set short 0
  set worst ""
  foreach pin $mac_pins {
    set slack [get_property $pin slack_min]
    if {![string is double -strict $slack]} {
      error "MAC bus hold: no hold slack on [get_full_name $pin]"
    }
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
    set deficit [expr {$mac_reserve - $slack}]
    if {$deficit <= 0} {
      continue
    }
    if {$deficit > 45.0} {
      set cell HB4xp67_ASAP7_75t_L
    } elseif {$deficit > 25.0} {
      set cell HB3xp67_ASAP7_75t_L
    } elseif {$deficit > 12.0} {
      set cell HB2xp67_ASAP7_75t_L
    } else {
      set cell HB1xp67_ASAP7_75t_L
    }
    set label "hold_mac_[string map {/ _ [ _ ] _} [get_full_name $pin]]_$round"
    insert_buffer -buffer_cell $cell -load_pins $pin -buffer_name $label -net_name $label
    incr short
  }
  puts [format "MAC bus hold: round %d, worst %.1f ps, %d delay cells added" $round $worst $short]
  if {!$short} {
    break
  }
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental
  estimate_parasitics -global_routing
}

repair_timing -hold -hold_margin 0 -max_buffer_percent 30

# Sign-off read hold on scan inputs into a partition up to 11 ps worse than
# these global-route estimates. A margin for every endpoint took the hold
# cells past 10% of the area, since each MAC input already needs about
# 100 ps, so each partition scan input alone gets one more delay cell.
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] ne "ibuf_port"} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set pin [[$iterm getMTerm] getName]
    if {![string match scan_in* $pin]} {
      continue
    }
    set label "[$inst getName]_[string map {[ _ ] _} $pin]_hold"
    insert_buffer -buffer_cell HB1xp67_ASAP7_75t_L -load_pins [get_pins "[$inst getName]/$pin"] \
      -buffer_name $label -net_name $label
  }
}

# Configuration hop reserve
# The configuration stages sit just above the partitions' cfg_* pins, so
# their hold rests on a few ps of wire and on the partition's view. Each pin
# is held 10 ps above the limit at FF, which covers the views' largest
# margin, so that new views of a changed partition keep this hop met.
set cfg_reserve 10.0
for {set round 1} {$round <= 4} {incr round} {
  set short {}
  set worst ""
  foreach pin [get_pins u_port*/cfg_*] {
    set slack [get_property $pin slack_min]
    if {![string is double -strict $slack]} {
      error "cfg reserve: no hold slack on [get_full_name $pin]"
    }
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
    if {$slack < $cfg_reserve} {
      lappend short $pin
    }
  }
  puts [format "cfg reserve: round %d, worst %.1f ps, %d pins below %.1f ps" $round $worst [llength $short] $cfg_reserve]
  if {![llength $short]} {
    break
  }
  foreach pin $short {
    set label "[string map {/ _ [ _ ] _} [get_full_name $pin]]_reserve$round"
    insert_buffer -buffer_cell HB1xp67_ASAP7_75t_L -load_pins $pin -buffer_name $label -net_name $label
  }
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental
  estimate_parasitics -global_routing
}

global_route -start_incremental
detailed_placement
global_route -end_incremental \
  -congestion_report_file $results/reports/12_hold.congestion.rpt
check_placement -verbose

save_stage 12_hold
