# -----------------------------------------------------------------------------
# ibuf_port.sdc
# Port partition constraints, func and shift modes
# -----------------------------------------------------------------------------

# Units are ps and fF, as in the ASAP7 libraries. IBUF_MODE picks the mode.
set mode func
if {[info exists ::env(IBUF_MODE)]} {
  set mode $::env(IBUF_MODE)
}

# -----------------------------------------------------------------------------
# Clocks
# -----------------------------------------------------------------------------

# The core clock's func period, 0.8 ns in the 1.25 GHz grade. The crossing
# bounds below are derived from it (specification, section 4.1).
set func_core_period 800

if {$mode eq "shift"} {
  set core_period 10000
  set rx_period   10000
} else {
  set core_period $func_core_period
  set rx_period   1280
}

create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name rx_clk   -period $rx_period   [get_ports rx_clk]

# Setup uncertainty is 3% of the period, hold uncertainty 10 ps
set_clock_uncertainty -setup [expr {0.03 * $core_period}] [get_clocks core_clk]
set_clock_uncertainty -setup [expr {0.03 * $rx_period}]   [get_clocks rx_clk]
set_clock_uncertainty -hold  10                            [get_clocks {core_clk rx_clk}]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -net_delay  1.05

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

# Inputs are driven by the top's buffers. Timing views leave the driver out
# (IBUF_VIEW), because the model would count it into every arc.
if {![info exists ::env(IBUF_VIEW)]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
}
set_load 4.0 [all_outputs]

# -----------------------------------------------------------------------------
# Ports
# -----------------------------------------------------------------------------

# Budgets count from the mean clock arrival at the port registers
source /opt/signoff/sdc.tcl
set rx_side   [at_mean_arrival rx_clk]
set core_side [at_mean_arrival core_clk]

set mac_inputs    [get_ports {rx_data[*] rx_valid rx_start rx_end rx_bytes[*] rx_error}]
set fill_outputs  [get_ports {rx_fill[*]}]
set core_inputs   [get_ports {region_free[*]}]
set config_inputs [get_ports {cfg_*}]
set core_outputs  [get_ports {beat_* cnt_*}]
set test_inputs   [get_ports {test_mode scan_en}]
set rx_scan_in    [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set rx_scan_out   [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set core_scan_in  [get_ports {scan_in[8] scan_in[9] scan_in[10] scan_in[11]}]
set core_scan_out [get_ports {scan_out[8] scan_out[9] scan_out[10] scan_out[11]}]

if {$mode eq "shift"} {
  # Every port at 40% of the shift period
  set rx_budget   4000
  set fill_budget 4000
  set in_budget   4000
  set cfg_budget  4000
  set out_budget  4000
  set core_scan   4000
  set rx_scan     4000
} else {
  # MAC bus, the top's 450 ps plus 50 ps for the top's port buffer strip
  set rx_budget   500
  set fill_budget 500
  # Core side, between top registers in the store column and the partition,
  # split from the top's hop so that both sides and the hop fit the period
  # less its setup uncertainty (specification, section 2.2)
  set in_budget   300
  set out_budget  400
  # Configuration, from the top's stage just above the cfg_* pins
  set cfg_budget  150
  # Scan, 40% of each chain's period
  set core_scan   [expr {0.4 * $func_core_period}]
  set rx_scan     512
}

# MAC receive, rx_clk
set_input_delay  {*}$rx_side   -max $rx_budget   $mac_inputs
set_input_delay  {*}$rx_side   -min 0            $mac_inputs
set_output_delay {*}$rx_side   -max $fill_budget $fill_outputs
set_output_delay {*}$rx_side   -min 0            $fill_outputs

# Beats, region state, configuration and counters, core_clk
set_input_delay  {*}$core_side -max $in_budget   $core_inputs
set_input_delay  {*}$core_side -min 0            $core_inputs
set_input_delay  {*}$core_side -max $cfg_budget  $config_inputs
set_input_delay  {*}$core_side -min 0            $config_inputs
set_output_delay {*}$core_side -max $out_budget  $core_outputs
set_output_delay {*}$core_side -min 0            $core_outputs

# Scan chains, each on its own domain's clock
set_input_delay  {*}$core_side -max $core_scan   $test_inputs
set_input_delay  {*}$core_side -min 0            $test_inputs
set_input_delay  {*}$rx_side   -max $rx_scan     $rx_scan_in
set_input_delay  {*}$rx_side   -min 0            $rx_scan_in
set_output_delay {*}$rx_side   -max $rx_scan     $rx_scan_out
set_output_delay {*}$rx_side   -min 0            $rx_scan_out
set_input_delay  {*}$core_side -max $core_scan   $core_scan_in
set_input_delay  {*}$core_side -min 0            $core_scan_in
set_output_delay {*}$core_side -max $core_scan   $core_scan_out
set_output_delay {*}$core_side -min 0            $core_scan_out

# -----------------------------------------------------------------------------
# Resets
# -----------------------------------------------------------------------------

# A reset's bound counts from the top's pin, so the input delay takes the
# clock's edge at the port, not a reference pin in the tree. The top's wire
# up to the partition's pin has 250 ps of the 400 ps bound, and the
# partition's own wire the other 150 ps.
set_input_delay -clock core_clk 250 [get_ports core_rst_n]
set_input_delay -clock rx_clk   250 [get_ports rx_rst_n]

set resets [get_ports {core_rst_n rx_rst_n}]
set reset_syncs [get_cells -hierarchical -filter {full_name =~ u_*reset*stage*} *]

# Both resets are asynchronous and reach only the reset synchronizers of both
# domains. The bound is the top's 400 ps (specification, section 4.2), less
# the top's share given as input delay above.
set_max_delay 400 -ignore_clock_latency -from $resets -to $reset_syncs
# The synchronizers take the release at any phase, so hold has no meaning here
set_false_path -hold -from $resets -to $reset_syncs

# -----------------------------------------------------------------------------
# Crossings
# -----------------------------------------------------------------------------

# Registers are found by full name, which reads alike in a flat netlist and
# in one that keeps its units
set write_pointer_syncs [get_cells -hierarchical -filter {full_name =~ u_fifo*g_write_sync*stage1*} *]
set read_pointer_syncs  [get_cells -hierarchical -filter {full_name =~ u_fifo*g_read_sync*stage1*} *]
set fill_syncs          [get_cells -hierarchical -filter {full_name =~ u_fill_status*g_fill_sync*stage1*} *]
set fifo_entries        [get_cells -hierarchical -filter {full_name =~ u_fifo*g_entry*stored*} *]

# Write pointer, Gray coded, rx_clk into core_clk. Held under half a core
# period so that only one step is ever in flight and wire delay does not eat
# the bypass latency margin.
set_max_delay [expr {$func_core_period / 2}] -ignore_clock_latency -from [get_clocks rx_clk] -to $write_pointer_syncs
# Hold is meaningless across unrelated clocks
set_false_path -hold -from [get_clocks rx_clk] -to $write_pointer_syncs

# Read pointer, Gray coded, core_clk into rx_clk, under half a core period
set_max_delay [expr {$func_core_period / 2}] -ignore_clock_latency -from [get_clocks core_clk] -to $read_pointer_syncs
# Hold is meaningless across unrelated clocks
set_false_path -hold -from [get_clocks core_clk] -to $read_pointer_syncs

# Fill level, Gray coded and held three core cycles, core_clk into rx_clk,
# under half a core period
set_max_delay [expr {$func_core_period / 2}] -ignore_clock_latency -from [get_clocks core_clk] -to $fill_syncs
# Hold is meaningless across unrelated clocks
set_false_path -hold -from [get_clocks core_clk] -to $fill_syncs

# FIFO words, read through the entry mux. An entry is read at least two core
# cycles after its pointer step is sampled, so one core period leaves a cycle
# in hand.
set_max_delay $func_core_period -ignore_clock_latency -from $fifo_entries -to [get_clocks core_clk]
# Hold is meaningless across unrelated clocks
set_false_path -hold -from $fifo_entries -to [get_clocks core_clk]
