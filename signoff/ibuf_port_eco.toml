# Port partition of Hippocampus-IBUF with the disabled-port pause ECO of release 2.1
include = "signoff/ibuf_port.limits.toml"
design  = "designs/ibuf_port_eco.json"

# The patched RTL's netlist is the reference of the equivalence check
[files]
synth = "build/eco/ibuf_port/synth.v"
def   = "build/eco/ibuf_port/final.def"
gds   = "build/eco/ibuf_port/final.gds"

# Modes: IBUF_MODE picks the clocks, budgets and case analysis in the SDC
[[mode]]
name = "func"
sdc  = ["constraints/ibuf_port.sdc"]
vars = { IBUF_MODE = "func" }

[[mode]]
name = "shift"
sdc  = ["constraints/ibuf_port.sdc"]
vars = { IBUF_MODE = "shift" }

# The top's SRAMs, which the bench builds around the partition
[[macro]]
name = "fakeram7_256x256"

[[macro]]
name = "fakeram7_256x32"

# Port budgets, from the top's
# MAC receive: the top's 450 ps plus 50 ps for its port buffer strip
[[timing.port]]
name      = ["rx_data*", "rx_valid", "rx_start", "rx_end", "rx_bytes*", "rx_error", "rx_fill*"]
modes     = ["func"]
input_ns  = [0.0, 0.50]
output_ns = [0.0, 0.50]
driver    = "BUFx4_ASAP7_75t_L"
load_ff   = 4.0

# Configuration: from the top's stage just above the cfg_* pins
[[timing.port]]
name      = ["cfg_*"]
modes     = ["func"]
input_ns  = [0.0, 0.15]
driver    = "BUFx4_ASAP7_75t_L"
load_ff   = 4.0

# Core side: every input comes from a top register and every output goes to
# one, in the store column above; 0.4 ns each side of the partition's edge
[[timing.port]]
name      = ["region_free*", "beat_*", "cnt_*"]
modes     = ["func"]
input_ns  = [0.0, 0.40]
output_ns = [0.0, 0.40]
driver    = "BUFx4_ASAP7_75t_L"
load_ff   = 4.0

# Clocks, resets, scan in both modes, and every port in scan shift
[[timing.port]]
name       = ["*"]
modes      = ["func", "shift"]
input_pct  = [0, 40]
output_pct = [0, 40]
driver     = "BUFx4_ASAP7_75t_L"
load_ff    = 4.0

# Crossings
[[crossing]]
scheme = "reset"
from   = ["rx_rst_n", "core_rst_n"]
reason = "outside pins; each reaches only reset synchronizers (ibuf_reset_sync), one on rx_clk and one on core_clk"

[[crossing]]
scheme   = "synchroniser"
from     = ["u_fifo.write_pointer*"]
gated_by = ["u_core_reset.stage2*"]
reason   = "FIFO write pointer, a Gray code of 2 x FIFO_DEPTH states from the middle of the reflected code, one bit a step with the wrap; its synchronizer clears with the core reset"

[[crossing]]
scheme   = "synchroniser"
from     = ["u_fifo.read_pointer*"]
gated_by = ["u_rx_core_reset.stage2*"]
reason   = "FIFO read pointer, the same Gray code into rx_clk; its synchronizer clears with the core reset as seen on rx_clk"

[[crossing]]
scheme   = "synchroniser"
from     = ["u_fill_status.level_code*"]
gated_by = ["u_rx_core_reset.stage2*"]
reason   = "fill level, a two-bit Gray code that holds each step for three core cycles; its synchronizer clears with the core reset as seen on rx_clk"

[[crossing]]
scheme = "qualified"
from   = ["u_fifo.g_entry*"]
reason = "FIFO words, written one entry a word under the write token and read through the read token once the synchronized write pointer shows them"

# Scan flops and chains are added by the flow
[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "flops are swapped for scan flops after the floorplan and stitched after the first global placement; the RTL ties scan_out low"

# Test mode
[[allow]]
what   = "unread_input"
names  = ["test_mode"]
reason = "scan_en alone switches the scan muxes and the clock gates' test enables, so no partition logic reads test_mode; the port stays so that the partition and the top share one scan port plan, and the shift mode's case analysis holds it"

# rx_fill changes in the reference sweep, 1,000 core cycles (interface
# specification, section 7.3)
[[goal]]
figure = "bench_fill_changes_per_1000"
min    = 4.3
max    = 6.5

# -----------------------------------------------------------------------------
# Release 2.1: the disabled-port pause, a metal-only ECO on release 2.0
# -----------------------------------------------------------------------------

# The start is release 2.0's routed partition. Every cell keeps its master and
# place, fill included, and the layers that the patch's wires do not reach
# keep every shape.
[frozen]
start  = "build/ibuf_port/final.def"
keep   = ["pins", "pin_order", "outline", "clock_tree", "base_layers"]
layers = ["V0", "V3", "M4", "V4", "M5", "V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9", "V9", "Pad"]
reason = "the new logic takes spare cells that release 2.0 placed, so no cell is added, removed, resized or moved, and its wires lie on M1 to M3, the only layers that change"

[[goal]]
figure = "cells_added"
max    = 0

[[goal]]
figure = "cells_removed"
max    = 0

[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "cells_resized"
max    = 0

# The nets that the change needs (17): 9 new nets of the spare gates, the 2
# target D nets routed anew, the 2 level D nets trimmed and branched, the 2
# clusters' tie nets trimmed, and a branch on the enable and on the reset
[[goal]]
figure = "nets_rerouted"
max    = 17
