# Port partition of Hippocampus-IBUF, as the flow builds it
include = "signoff/ibuf_port.limits.toml"
design  = "designs/ibuf_port.json"

[files]
synth = "build/ibuf_port/synth.v"
def   = "build/ibuf_port/final.def"
gds   = "build/ibuf_port/final.gds"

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
# one, in the store column above. region_free takes 0.3 ns and the outputs
# 0.4 ns, split from the top's hop so that both sides and the hop fit the
# 0.8 ns period less its uncertainty (specification, section 2.2.7).
[[timing.port]]
name      = ["region_free*"]
modes     = ["func"]
input_ns  = [0.0, 0.30]
driver    = "BUFx4_ASAP7_75t_L"
load_ff   = 4.0

[[timing.port]]
name      = ["beat_*", "cnt_*"]
modes     = ["func"]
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

# rx_fill changes in the reference sweep, 1,000 core cycles, the window at
# the 0.8 ns core period (interface specification, section 7.3)
[[goal]]
figure = "bench_fill_changes_per_1000"
min    = 1.9
max    = 2.9
