# -----------------------------------------------------------------------------
# eco.tcl
# Hold and schedule repair on extracted routes
# -----------------------------------------------------------------------------

source flow/ibuf/read.tcl
read_physical
read_corners {SS FF}
read_db $results/14_fill.odb

set ::clock_tree_built 1
source flow/ibuf/constraints.tcl
source flow/ibuf/clocks.tcl
unset_dont_use {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# Margins
# The extraction matches sign-off's wire capacitance layer by layer, but
# sign-off keeps each straight wire segment as one resistor with its
# capacitance at the far end, where this extraction spreads it along the
# wire. On long clock segments sign-off reads up to 4.7 ps more delay to the
# far sinks, and times FF hold up to 4.3 ps worse on the endpoints near zero
# (T12), so hold is repaired to 5 ps here. Scheduled pins are trimmed once
# they land more than 8 ps off target at either corner, since sign-off's
# arrivals differ from these by up to 5 ps.
set hold_margin   5.0
set setup_margin  10.0
set pin_aim       8.0
set pin_tolerance 20.0
set rounds        4
set slew_margin   15.0

# -----------------------------------------------------------------------------
# Timing on extracted routes
# -----------------------------------------------------------------------------

# ASAP7 has one set of extraction rules, so one extraction serves both
# corners. The constraints are read again behind it, so that the port
# budgets follow the extracted tree's mean arrival, as in sign-off.
source flow/common/rcx_rules.tcl
set rcx_rules [fitted_rules $results ibuf]

proc extract_routes {} {
  global rcx_rules results sdc
  extract_parasitics -ext_model_file $rcx_rules
  write_spef $results/15_eco.spef
  foreach name {SS FF} {
    read_spef -corner $name $results/15_eco.spef
  }
  read_sdc $sdc
  set_propagated_clock [all_clocks]
  flat_input_budgets
}

# Inputs into the partitions at their flat budget
# The top's timer puts a partition's input registers at its rx_clk pin, so
# an rx input's budget counts from that pin's early arrival. Flat timing
# finds the registers behind the partition's own tree and counts the budget
# from their mean arrival, which is later by the partition's rx_clk
# insertion. The hold delay that the view asks for on these inputs then
# left a scan input of the farthest partition 2.8 ps short in flat timing
# (release 1.1, first run). Each rx input's late budget is raised by that
# insertion here, so that setup repair and the hold repair's own setup check
# see what flat timing sees. The long routes from the west edge read up to
# 40 ps faster here than on sign-off's parasitics (integration notes,
# section 9), so the raise carries 50 ps more. Early budgets and the
# sign-off constraints stay as they are.
set corner SS
set rx_insertion [expr {[partition_insertion rx_clk] + 50.0}]
puts [format "eco: rx inputs into the partitions timed %.1f ps later" $rx_insertion]

# Late budget of every rx input into a partition, as the constraints set it
proc rx_input_budgets {} {
  global results
  set inputs {}
  foreach port {0 1 2 3} {
    foreach pin [[[ord::get_db_block] findInst u_port$port] getITerms] {
      set net [$pin getNet]
      if {$net ne "NULL" && [$pin isInputSignal]} {
        lappend inputs {*}[lmap bterm [port_drivers $net] {$bterm getName}]
      }
    }
  }
  write_sdc $results/15_eco.budgets.sdc
  set file [open $results/15_eco.budgets.sdc]
  set budgets [dict create]
  while {[gets $file line] >= 0} {
    if {[regexp {^set_input_delay (\S+) .*-clock \[get_clocks \{(rx_clk\d)\}\].* -max .*\[get_ports \{(.+)\}\]$} $line -> delay clock name]
        && $name in $inputs} {
      dict set budgets $name [list $clock $delay]
    }
  }
  close $file
  return $budgets
}

# Top ports whose nets reach the given net through buffers, inverters and
# the MAC bus isolation gates
proc port_drivers {net} {
  set found [$net getBTerms]
  set driver [output_iterm_of_net $net]
  if {$driver eq "NULL"} {
    return $found
  }
  set inst [$driver getInst]
  if {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
    lappend found {*}[port_drivers [[$inst findITerm A] getNet]]
  } elseif {[regexp {^AND2} [[$inst getMaster] getName]]} {
    foreach pin {A B} {
      lappend found {*}[port_drivers [[$inst findITerm $pin] getNet]]
    }
  }
  return $found
}

set rx_budgets [rx_input_budgets]
puts "eco: [dict size $rx_budgets] rx inputs reach a partition"
if {[dict size $rx_budgets] == 0} {
  error "eco: no rx input into a partition found in the constraints"
}

proc flat_input_budgets {} {
  global rx_budgets rx_insertion
  dict for {name entry} $rx_budgets {
    lassign $entry clock delay
    set_input_delay {*}[at_mean_arrival $clock] -max [expr {$delay + $rx_insertion}] [get_ports $name]
  }
}

proc worst_setup {scene} {
  set path [lindex [find_timing_paths -path_delay max -scene $scene -sort_by_slack -group_path_count 1] 0]
  return [list [get_property $path slack] [get_full_name [get_property $path endpoint]]]
}

proc worst_hold {scene} {
  set path [lindex [find_timing_paths -path_delay min -scene $scene -sort_by_slack -group_path_count 1] 0]
  return [list [get_property $path slack] [get_full_name [get_property $path endpoint]]]
}

# Clock arrival at a pin at SS and FF
proc pin_arrivals {iterm} {
  global corner
  set times {}
  foreach corner {SS FF} {
    lappend times [rise_arrival [sta_pin $iterm] core_clk]
  }
  return $times
}

# Target arrival of each schedule group at SS and FF
proc schedule_targets {} {
  global corner
  set targets {}
  foreach corner {SS FF} {
    set groups [clock_groups core_clk]
    set top_mean [lindex [group_stats [dict get $groups flop]] 2]
    foreach group {sram partition_pin} {
      dict lappend targets $group [expr {$top_mean - [schedule_offset $group]}]
    }
  }
  return $targets
}

proc pin_errors {iterm targets} {
  lmap time [pin_arrivals $iterm] target $targets {expr {$time - $target}}
}

proc worst_error {errors} {
  tcl::mathfunc::max {*}[lmap error $errors {expr {abs($error)}}]
}

# -----------------------------------------------------------------------------
# Trims of one scheduled pin
# -----------------------------------------------------------------------------

# A buffer that drives the pin alone and is the only load of its input net
# can be resized or left out without touching any other sink
proc pin_driver {iterm} {
  set net [$iterm getNet]
  set driver [output_iterm_of_net $net]
  if {$driver eq "NULL" || [llength [$net getITerms]] != 2} {
    return NULL
  }
  set inst [$driver getInst]
  if {![string match BUF* [[$inst getMaster] getName]]} {
    return NULL
  }
  set input [[$inst findITerm A] getNet]
  if {$input eq "NULL" || [llength [$input getITerms]] != 2} {
    return NULL
  }
  return $inst
}

# A new trim goes in front of the pin's own driver where there is one, and
# beside that driver's source, where the chain's wire starts. Put at the
# pin, it sat at the end of the rows beside the SRAM, the grid's weakest
# spot, and took the VSS drop there from 1.58 to 1.84%. Returns the pin that
# the trim drives.
proc put_trim {iterm cell} {
  set load $iterm
  set driver [pin_driver $iterm]
  if {$driver ne "NULL"} {
    set load [$driver findITerm A]
  }
  set source [output_iterm_of_net [$load getNet]]
  lassign [iterm_point [expr {$source eq "NULL" ? $load : $source}]] x y
  set name [string map {. _ / _} [[$iterm getInst] getName]]_trim
  insert_buffer -buffer_cell $cell -load_pins [sta_pin $load] -location [list $x $y] \
    -buffer_name $name -net_name $name
  return $load
}

# Joins the pin to the input of the buffer that drives it, which is then
# left without load; remove_driver deletes it
proc skip_driver {iterm} {
  set buffer [[output_iterm_of_net [$iterm getNet]] getInst]
  $iterm disconnect
  $iterm connect [[$buffer findITerm A] getNet]
  return $buffer
}

proc remove_driver {buffer} {
  set net [[$buffer findITerm Y] getNet]
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $net
}

# Each candidate is made, timed and taken back. Its effect is the change of
# arrival against the pin as it stands once taken back, which is then timed
# on the same kind of wires, and is added to the extracted errors.
proc trim_pin {iterm errors cells} {
  set label [[$iterm getInst] getName]
  set best [list [worst_error $errors] keep {} $errors]
  set driver [pin_driver $iterm]
  set candidates [lmap cell $cells {list insert $cell}]
  if {$driver ne "NULL"} {
    set own [[$driver getMaster] getName]
    lappend candidates {skip {}}
    foreach cell $cells {
      if {$cell ne $own} {
        lappend candidates [list size $cell]
      }
    }
  }
  foreach candidate $candidates {
    lassign $candidate kind cell
    switch $kind {
      insert {
        set load [put_trim $iterm $cell]
        set times [pin_arrivals $iterm]
        remove_driver [skip_driver $load]
      }
      skip {
        set original [$iterm getNet]
        skip_driver $iterm
        set times [pin_arrivals $iterm]
        $iterm disconnect
        $iterm connect $original
      }
      size {
        set original [$driver getMaster]
        $driver swapMaster [[ord::get_db] findMaster $cell]
        set times [pin_arrivals $iterm]
        $driver swapMaster $original
      }
    }
    set expected [lmap error $errors time $times base [pin_arrivals $iterm] {expr {$error + $time - $base}}]
    if {[worst_error $expected] < [lindex $best 0] - 2.0} {
      set best [list [worst_error $expected] $kind $cell $expected]
    }
  }

  lassign $best worst kind cell expected
  switch $kind {
    insert { put_trim $iterm $cell }
    skip   { remove_driver [skip_driver $iterm] }
    size   { $driver swapMaster [[ord::get_db] findMaster $cell] }
  }
  puts [format "eco: %-32s SS %6.1f FF %6.1f ps off, %s %s, expected SS %6.1f FF %6.1f" $label \
    {*}$errors $kind $cell {*}$expected]
  return [expr {$kind ne "keep"}]
}

# Cells a trim may use: clock pins of the SRAMs take the smaller buffers,
# the partitions' core_clk pins the larger
set trim_cells {
  sram          {BUFx4_ASAP7_75t_SL BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL}
  partition_pin {BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL}
}

# -----------------------------------------------------------------------------
# Resets into the partitions
# -----------------------------------------------------------------------------

# Flat timing bounds each reset from its port to the partitions' reset
# synchronizers at 500 ps, counted from the core clock's mean arrival over
# every register, the partitions' included. The top's timer sees only the
# partition's view, which reads these paths about 110 ps better, and the
# trims that bring the partitions' flops onto the schedule left the farthest
# one 4 ps short in flat timing. The buffers and inverters that carry a
# reset to a partition take their SLVT twins, which keep the footprint and
# the wires.
proc partition_repeaters {net} {
  set found {}
  set reaches 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {$master eq "ibuf_port"} {
      set reaches 1
    } elseif {[regexp {^(BUF|INV)} $master]} {
      lassign [partition_repeaters [[output_iterm $inst] getNet]] below beyond
      if {$beyond} {
        lappend found $inst {*}$below
        set reaches 1
      }
    }
  }
  return [list $found $reaches]
}

set swapped 0
foreach port [get_ports {core_rst_n preset_n rx_rst_n*}] {
  foreach inst [lindex [partition_repeaters [port_net [get_full_name $port]]] 0] {
    set name [[$inst getMaster] getName]
    if {[string match *_ASAP7_75t_L $name]} {
      $inst swapMaster [[ord::get_db] findMaster [regsub {_L$} $name _SL]]
      incr swapped
    }
  }
}
puts "eco: $swapped repeaters on the resets into the partitions take SLVT"

# -----------------------------------------------------------------------------
# Rounds
# -----------------------------------------------------------------------------

# Each round extracts the routes, trims the scheduled pins that are off,
# repairs hold, places the new cells between the standing ones and routes
# again. A pin that no trim brings closer is left as it is.
remove_fillers
set settled {}
for {set round 1} {$round <= $rounds + 1} {incr round} {
  extract_routes
  set hold [dict create SS [worst_hold SS] FF [worst_hold FF]]
  set targets [schedule_targets]
  set off {}
  foreach entry [scheduled_pins] {
    lassign $entry iterm group
    set errors [pin_errors $iterm [dict get $targets $group]]
    if {[worst_error $errors] > $pin_aim && $iterm ni $settled} {
      lappend off [list $iterm $group $errors]
    }
  }
  set hold_short [expr {min([lindex [dict get $hold SS] 0], [lindex [dict get $hold FF] 0]) < $hold_margin - 1.0}]
  set slew_room [sta::max_slew_check_slack_limit]
  set slew_short [expr {$slew_room < $slew_margin / 100.0}]
  set setup [worst_setup SS]
  set setup_short [expr {[lindex $setup 0] < $setup_margin}]
  puts [format "eco: round %d, setup SS %.1f ps (%s), hold SS %.1f ps (%s), FF %.1f ps (%s), slew room %.1f%%, %d scheduled pins to trim" \
    $round {*}$setup {*}[dict get $hold SS] {*}[dict get $hold FF] [expr {100.0 * $slew_room}] [llength $off]]
  if {$round > $rounds || (!$hold_short && !$setup_short && !$slew_short && ![llength $off])} {
    break
  }

  set standing [dict create]
  foreach inst [$block getInsts] {
    dict set standing $inst [$inst getMaster]
  }
  global_route -start_incremental

  set trims 0
  foreach entry $off {
    lassign $entry iterm group errors
    if {[trim_pin $iterm $errors [dict get $trim_cells $group]]} {
      incr trims
    } else {
      lappend settled $iterm
    }
  }

  # Hold with the margin
  # A positive margin has the repair pad every end that meets it narrowly,
  # which took 2,800 cells for 113 ends. The margin goes on the clocks'
  # hold uncertainty instead (10 ps in the constraints), and the repair
  # mends only the ends that miss; the next round reads the constraints
  # again.
  set before [llength [$block getInsts]]
  if {$setup_short} {
    repair_timing -setup -setup_margin $setup_margin
  }
  if {$hold_short} {
    set_clock_uncertainty -hold [expr {10.0 + $hold_margin}] [all_clocks]
    repair_timing -hold -hold_margin -0.01 -max_buffer_percent 5
  }

  # Slews with a margin
  # Sign-off keeps each wire segment's capacitance at its far end and read
  # slews up to 12% above these extracted ones, on scan_en's tree and on
  # cells that setup repair had just remapped. Slews are repaired last in
  # the round, to the margin under the limit, with scan_en's case lifted,
  # since repair leaves the nets of a constant alone.
  if {$slew_short || $setup_short || $hold_short} {
    unset_case_analysis [get_ports scan_en]
    repair_design -slew_margin $slew_margin
    set_case_analysis 0 [get_ports scan_en]
  }
  set added [expr {[llength [$block getInsts]] - $before}]
  puts "eco: round $round, $trims pins trimmed, $added cells added"

  # Standing cells keep their sites, so that only new and resized cells move
  set held {}
  foreach inst [$block getInsts] {
    if {[dict exists $standing $inst] && [dict get $standing $inst] eq [$inst getMaster] \
        && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus FIRM
      lappend held $inst
    }
  }
  detailed_placement
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
  global_route -end_incremental

  # Trials that were taken back leave their nets to be wired again too
  detailed_route \
    -bottom_routing_layer M2 \
    -top_routing_layer M7 \
    -output_drc $results/reports/15_eco.drc.rpt \
    -droute_end_iter 64 \
    -verbose 1
  if {[file size $results/reports/15_eco.drc.rpt] > 0} {
    error "eco: round $round left routing violations ($results/reports/15_eco.drc.rpt)"
  }
}

# -----------------------------------------------------------------------------
# Verdict
# -----------------------------------------------------------------------------

# The stage fails rather than hand on a layout that misses, so that the
# final views never come from a repair that fell short
set report [open $results/reports/15_eco.schedule.txt w]
puts $report [format "%-32s %-14s %8s %8s" pin group SS_ps FF_ps]
set misses {}
foreach entry [scheduled_pins] {
  lassign $entry iterm group
  set errors [pin_errors $iterm [dict get $targets $group]]
  puts $report [format "%-32s %-14s %8.1f %8.1f" [[$iterm getInst] getName] $group {*}$errors]
  if {[worst_error $errors] > $pin_tolerance} {
    lappend misses "[[$iterm getInst] getName] [format %.1f [worst_error $errors]] ps off schedule"
  }
}
close $report
foreach scene {SS FF} {
  lassign [dict get $hold $scene] slack endpoint
  if {$slack < 0} {
    lappend misses "hold at $scene [format %.1f $slack] ps at $endpoint"
  }
}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND} && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1
      && [$net getWire] eq "NULL"} {
    lappend misses "net [$net getName] has no wires"
  }
}
if {[llength $misses]} {
  error "eco: [join $misses {; }]"
}

# -----------------------------------------------------------------------------
# Fill and results
# -----------------------------------------------------------------------------

# The grid's row-end blockages kept cells off the rail ends through every
# placement. Fill must reach those ends too, or their n-wells lose the taps
# of their rows, so the hard blockages go before the fill.
set row_end_blockages 0
foreach blockage [[ord::get_db_block] getBlockages] {
  if {![$blockage isSoft]} {
    odb::dbBlockage_destroy $blockage
    incr row_end_blockages
  }
}
puts "eco: $row_end_blockages row-end blockages taken out before the fill"

filler_placement $fill_cells
global_connect
check_placement -verbose

foreach corner {SS FF} {
  report_clock_groups $results/reports/15_eco_$corner.clocks.txt
}
save_stage 15_eco
