# -----------------------------------------------------------------------------
# place.tcl
# Timing-driven placement of the top
# -----------------------------------------------------------------------------

source flow/ibuf/read.tcl
read_physical
read_timing
read_db $results/7_stitch.odb
source flow/ibuf/constraints.tcl
source flow/ibuf/plan.tcl

# -----------------------------------------------------------------------------
# Unit regions
# -----------------------------------------------------------------------------

# The output mux and register sit under the out_* pins with the arbiter, and
# the APB's pclk side in the north west beside its pins. The store units and
# the core side of the configuration are left to the placer, which keeps
# them in the channels and by the partitions' north edges.
proc unit_region {name patterns boxes} {
  global block dbu
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  foreach box $boxes {
    lassign [lmap value $box {expr {round($value * $dbu)}}] x0 y0 x1 y1
    odb::dbBox_create $region $x0 $y0 $x1 $y1
  }
  set group [odb::dbGroup_create $region $name]
  set members 0
  foreach inst [$block getInsts] {
    foreach pattern $patterns {
      if {[string match $pattern [$inst getName]]} {
        $group addInst $inst
        incr members
        break
      }
    }
  }
  puts "region $name: $members cells"
}

# The output register has 420 ps to the pins after its own delay, so the
# unit keeps to the band above the control SRAMs.
set north_y0   $column_top
set north_y1   [expr {$core_y0 + $core_h}]
set out_span   [expr {[llength [get_ports out_*]] * 4 * 0.048}]
set output_half [expr {max($out_span / 2.0, $column_pitch / 2.0) + 10.0}]
unit_region output {u_output.* u_output/* u_arbiter.* u_arbiter/*} \
  [list [list [expr {$center_x - $output_half}] $north_y0 [expr {$center_x + $output_half}] $north_y1]]
unit_region apb {u_apb.* u_apb/* u_apb_reset.* u_apb_reset/*} \
  [list [list $core_x0 $north_y0 [expr {$center_x - $output_half}] $north_y1]]

# Each configuration stage sits in its port's band just above the
# partition's cfg_* pins, so that its hop into the partition is short and
# the wire across the die ends on its D pins.
set stage_margin 4.0
set stage_rows   12
dict for {index partition} $partitions {
  set pin_x {}
  foreach mterm [[$partition getMaster] getMTerms] {
    if {[string match cfg_* [$mterm getName]]} {
      set box [$mterm getBBox]
      lappend pin_x [$box xMin] [$box xMax]
    }
  }
  set origin_x [expr {[lindex [$partition getOrigin] 0] / double($dbu)}]
  set stage_x0 [expr {$origin_x + [tcl::mathfunc::min {*}$pin_x] / double($dbu) - $stage_margin}]
  set stage_x1 [expr {$origin_x + [tcl::mathfunc::max {*}$pin_x] / double($dbu) + $stage_margin}]
  set stage_y0 [expr {[[$partition getBBox] yMax] / double($dbu)}]
  set stage_y1 [expr {$stage_y0 + $stage_rows * $row_h}]
  unit_region config_stage$index [list u_config_stage$index.* u_config_stage$index/*] \
    [list [list $stage_x0 $stage_y0 $stage_x1 $stage_y1]]
}

# -----------------------------------------------------------------------------
# Placement
# -----------------------------------------------------------------------------

global_placement -timing_driven -density $place_density

# Port buffers land in the south strip, the north band and beside the west
# pins
estimate_parasitics -placement
buffer_ports

# Each MAC data and sideband pin keeps its port buffer and the isolation
# gate right behind it, so that only these two cells switch while the bus
# idles. The nets on both sides of the port buffer are held, and repair and
# hold delay then go on the gated side, which stays still.
set block [ord::get_db_block]
set mac_nets {}
foreach port [get_ports {rx*_data[*] rx*_start rx*_end rx*_bytes[*] rx*_error}] {
  set net [$block findNet [get_full_name $port]]
  set loads [$net getITerms]
  if {[llength $loads] != 1 || ![string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
    error "place: MAC pin [get_full_name $port] has no single port buffer"
  }
  set buffer [[lindex $loads 0] getInst]
  lappend mac_nets [get_full_name $port] [[[$buffer findITerm Y] getNet] getName]
}
set_dont_touch [get_nets $mac_nets]
puts "place: [llength $mac_nets] MAC bus nets held on both sides of their port buffers"
repair_design

# -----------------------------------------------------------------------------
# Spare cells
# -----------------------------------------------------------------------------

# Spares go in once the port buffers and repair stand, so that the clusters
# reach every cell that detailed placement legalizes. Control logic is the
# arbiter, the configuration's core copy, APB registers and per-port stages,
# and each store unit's pointers, counts and flags.
source flow/common/spares.tcl
set spare_reach     36.0
# The allowance covers legalization and the cells that later repair puts
# beside the placed ones. At 2 um, hold buffers that filled the south strip
# between two partitions ended 38.9 um from every cluster (0.8 ns, T29).
set spare_allowance 6.0
set spare_control {
  arbiter {u_arbiter.*}
  config  {u_config.*}
  apb     {u_apb.*}
}
foreach index {0 1 2 3} {
  lappend spare_control stage$index [list u_config_stage$index.*]
  set store u_store$index
  lappend spare_control store$index [list $store.*valid_q* $store.*stored_q* $store.*pointer_q* \
    $store.queue_* $store.hold_one_word_q* $store.read_in_flight_q* $store.region_free_q* \
    $store.write_drop_q* $store.u_read_buffer.he* $store.u_read_buffer.position_q* \
    $store.u_read_buffer.tail_q* $store.u_read_buffer.bypass_q* $store.region_room_q* \
    $store.u_read_buffer.ready_q* $store.u_read_buffer.position_flags_q*]
}
insert_spares $spare_reach $spare_allowance $spare_control

detailed_placement
improve_placement
clock_spares
check_placement -verbose

# -----------------------------------------------------------------------------
# Supplies
# -----------------------------------------------------------------------------

global_connect
check_power_grid -net VDD -dont_require_terminals -error_file $results/reports/8_place_grid_VDD.rpt
check_power_grid -net VSS -dont_require_terminals -error_file $results/reports/8_place_grid_VSS.rpt

# -----------------------------------------------------------------------------
# Results
# -----------------------------------------------------------------------------

estimate_parasitics -placement
set report_stage 8_place
source flow/common/report.tcl
report_spares $results/reports/8_place.spares.txt $spare_reach
source flow/ibuf/paths.tcl

save_stage 8_place
