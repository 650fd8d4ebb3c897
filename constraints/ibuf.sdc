# -----------------------------------------------------------------------------
# ibuf.sdc
# Top-level constraints, func and shift modes
# -----------------------------------------------------------------------------

# Units are ps and fF, as in the ASAP7 libraries. IBUF_MODE picks the mode.
set mode func
if {[info exists ::env(IBUF_MODE)]} {
  set mode $::env(IBUF_MODE)
}

set ports {0 1 2 3}

# -----------------------------------------------------------------------------
# Clocks
# -----------------------------------------------------------------------------

# The core clock's func period, 0.8 ns in the 1.25 GHz grade. The scan
# budget and the crossing bounds below are derived from it (specification,
# section 4.1).
set func_core_period 800

if {$mode eq "shift"} {
  set core_period 10000
  set rx_period   10000
  set apb_period  10000
} else {
  set core_period $func_core_period
  set rx_period   1280
  set apb_period  10000
}

create_clock -name core_clk -period $core_period [get_ports core_clk]
foreach port $ports {
  create_clock -name rx_clk$port -period $rx_period [get_ports rx_clk$port]
}
create_clock -name pclk -period $apb_period [get_ports pclk]

# Setup uncertainty is 3% of the period, hold uncertainty 10 ps
set_clock_uncertainty -setup [expr {0.03 * $core_period}] [get_clocks core_clk]
set_clock_uncertainty -setup [expr {0.03 * $rx_period}]   [get_clocks rx_clk*]
set_clock_uncertainty -setup [expr {0.03 * $apb_period}]  [get_clocks pclk]
set_clock_uncertainty -hold  10                            [all_clocks]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -net_delay  1.05

# The SRAMs have one timing view for every corner, so they take 10% each way
set srams [get_lib_cells {*/fakeram7_256x256 */fakeram7_256x32}]
set_timing_derate -early -cell_delay 0.90 $srams
set_timing_derate -late  -cell_delay 1.10 $srams

# -----------------------------------------------------------------------------
# Mode
# -----------------------------------------------------------------------------

# Test controls are static in each mode: both low in func, both high in shift
if {$mode eq "shift"} {
  set test_value 1
} else {
  set test_value 0
}
# Scan test mode, held for the whole mode
set_case_analysis $test_value [get_ports test_mode]
# Scan enable, held for the whole mode
set_case_analysis $test_value [get_ports scan_en]

# -----------------------------------------------------------------------------
# Electrical
# -----------------------------------------------------------------------------

# The timing views of the block are written without the driving cell
# (IBUF_VIEW), because the model would count it into every arc.
if {![info exists ::env(IBUF_VIEW)]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
}
set_load 4.0  [all_outputs]
set_load 10.0 [get_ports out_*]

# -----------------------------------------------------------------------------
# Ports
# -----------------------------------------------------------------------------

# Budgets count from the mean clock arrival at the port registers
source /opt/signoff/sdc.tcl
set core_side [at_mean_arrival core_clk]
set apb_side  [at_mean_arrival pclk]

if {$mode eq "shift"} {
  # Every port at 40% of the shift period
  set mac_budget 4000
  set out_budget 4000
  set apb_budget 4000
  set core_scan  4000
  set apb_scan   4000
  set rx_scan    4000
} else {
  # MACs abut the south edge; the parser's first stage sits across the die
  set mac_budget 450
  set out_budget 550
  set apb_budget 4000
  # Scan, 40% of each chain's period
  set core_scan  [expr {0.4 * $func_core_period}]
  set apb_scan   4000
  set rx_scan    512
}

# MAC receive, south edge, each port on its own rx clock
foreach port $ports {
  set rx_side [at_mean_arrival rx_clk$port]
  set mac_inputs [get_ports [list rx${port}_data[*] rx${port}_valid rx${port}_start rx${port}_end rx${port}_bytes[*] rx${port}_error]]
  set fill_outputs [get_ports [list rx${port}_fill[*]]]
  set_input_delay  {*}$rx_side -max $mac_budget $mac_inputs
  set_input_delay  {*}$rx_side -min 0           $mac_inputs
  set_output_delay {*}$rx_side -max $mac_budget $fill_outputs
  set_output_delay {*}$rx_side -min 0           $fill_outputs
}

# Pipeline output, north edge, core_clk
set_output_delay {*}$core_side -max $out_budget [get_ports out_*]
set_output_delay {*}$core_side -min 0           [get_ports out_*]

# APB, west edge, pclk
set apb_inputs  [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set_input_delay  {*}$apb_side -max $apb_budget $apb_inputs
set_input_delay  {*}$apb_side -min 0           $apb_inputs
set_output_delay {*}$apb_side -max $apb_budget $apb_outputs
set_output_delay {*}$apb_side -min 0           $apb_outputs

# Scan: chains 0 to 49 on core_clk and 50 on pclk, then twelve chains a port,
# eight on its rx clock and four on core_clk
set core_chains 50
set own_chains  [expr {$core_chains + 1}]
set_input_delay {*}$core_side -max $core_scan [get_ports {test_mode scan_en}]
set_input_delay {*}$core_side -min 0          [get_ports {test_mode scan_en}]
for {set chain 0} {$chain < $own_chains + 4 * 12} {incr chain} {
  if {$chain < $core_chains} {
    set side $core_side
    set budget $core_scan
  } elseif {$chain == $core_chains} {
    set side $apb_side
    set budget $apb_scan
  } elseif {($chain - $own_chains) % 12 < 8} {
    set side [at_mean_arrival rx_clk[expr {($chain - $own_chains) / 12}]]
    set budget $rx_scan
  } else {
    set side $core_side
    set budget $core_scan
  }
  set_input_delay  {*}$side -max $budget [get_ports "scan_in\[$chain\]"]
  set_input_delay  {*}$side -min 0       [get_ports "scan_in\[$chain\]"]
  set_output_delay {*}$side -max $budget [get_ports "scan_out\[$chain\]"]
  set_output_delay {*}$side -min 0       [get_ports "scan_out\[$chain\]"]
}

# -----------------------------------------------------------------------------
# Resets
# -----------------------------------------------------------------------------

# A reset's bound counts from its pin. Its input delay therefore takes the
# clock's edge at the port, not a reference pin in the tree, which would
# shorten the bound by the tree's insertion delay.
set_input_delay -clock core_clk 0 [get_ports core_rst_n]
set_input_delay -clock pclk     0 [get_ports preset_n]
foreach port $ports {
  set_input_delay -clock rx_clk$port 0 [get_ports rx_rst_n$port]
}

set resets [get_ports {core_rst_n preset_n rx_rst_n*}]

# Every reset is asynchronous and reaches only synchronizers, here and
# in the port partitions. The bound of half a core period, 400 ps, from the
# pin to every synchronizer is derived in the specification (section 4.2).
set_max_delay [expr {$func_core_period / 2}] -ignore_clock_latency -from $resets
# The synchronizers take the release at any phase, so hold has no meaning here
set_false_path -hold -from $resets

# -----------------------------------------------------------------------------
# Crossings, pclk and core_clk
# -----------------------------------------------------------------------------

# Registers are found by full name, which reads alike in a flat netlist and
# in one that keeps its units
set request_syncs     [get_cells -hierarchical -filter {full_name =~ u_config*request_sync*stage1*} *]
set acknowledge_syncs [get_cells -hierarchical -filter {full_name =~ u_apb*acknowledge_sync*stage1*} *]
set config_copy       [get_cells -hierarchical -filter {full_name =~ u_config*config_q*} *]
set snapshot          [get_cells -hierarchical -filter {full_name =~ u_config*snapshot_q*} *]

# Configuration and counter requests, one bit each into a synchronizer, held
# to one core period
set_max_delay $func_core_period -ignore_clock_latency -from [get_clocks pclk] -to $request_syncs
# Hold is meaningless across unrelated clocks
set_false_path -hold -from [get_clocks pclk] -to $request_syncs

# Acknowledges back into pclk, one core period
set_max_delay $func_core_period -ignore_clock_latency -from [get_clocks core_clk] -to $acknowledge_syncs
# Hold is meaningless across unrelated clocks
set_false_path -hold -from [get_clocks core_clk] -to $acknowledge_syncs

# Configuration vector and counter address, held by the pclk side while its
# request is high and taken by the core two core edges after the request's
# first stage, so two core periods bound them
set_max_delay [expr {2 * $func_core_period}] -ignore_clock_latency -from [get_clocks pclk] -to [concat $config_copy $snapshot]
# Hold is meaningless across unrelated clocks
set_false_path -hold -from [get_clocks pclk] -to [concat $config_copy $snapshot]

# Counter snapshot, held until the next request and read on pclk two pclk
# edges after the acknowledge, bounded like the configuration
set_max_delay [expr {2 * $func_core_period}] -ignore_clock_latency -from $snapshot -to [get_clocks pclk]
# Hold is meaningless across unrelated clocks
set_false_path -hold -from $snapshot -to [get_clocks pclk]
