# Top level of Hippocampus-IBUF, as the flow builds it
# The bump feed points of the power grid come from flow/ibuf/bumps.toml,
# which the top's grid stage writes.
include = ["signoff/ibuf.limits.toml", "flow/ibuf/bumps.toml"]
design  = "design.json"

[files]
synth = "build/ibuf/synth.v"
def   = "build/ibuf/final.def"
gds   = "build/ibuf/final.gds"

# Modes: IBUF_MODE picks the clocks, budgets and case analysis in the SDC
[[mode]]
name = "func"
sdc  = ["constraints/ibuf.sdc"]
vars = { IBUF_MODE = "func" }

[[mode]]
name = "shift"
sdc  = ["constraints/ibuf.sdc"]
vars = { IBUF_MODE = "shift" }

# Macros: the SRAMs and the hardened port partition
[[macro]]
name = "fakeram7_256x256"

[[macro]]
name = "fakeram7_256x32"

[[macro]]
name = "ibuf_port"
lef    = "build/ibuf_port/ibuf_port.lef"
gds    = "build/ibuf_port/final.gds"
lib    = { slow = "build/ibuf_port/ibuf_port_SS.lib", typical = "build/ibuf_port/ibuf_port_TT.lib", fast = "build/ibuf_port/ibuf_port_FF.lib" }
report = "build/so_port_full/report.json"

# Crossings
[[crossing]]
scheme = "other"
from   = ["core_rst_n", "rx_rst_n*"]
to     = ["u_port*"]
reason = "outside pins into the hardened partitions, where they reach only reset synchronizers; the partition's own sign-off checks them"

[[crossing]]
scheme = "reset"
from   = ["core_rst_n", "preset_n"]
reason = "outside pins; core_rst_n reaches the core reset synchronizer, whose stages it clears, and the plain two-flop synchronizer that shows the core's state on pclk; preset_n reaches the plain two-flop synchronizer of the APB reset. Neither pclk synchronizer clears at the fall, so no reset reaches an APB output or the D input of a pclk register between pclk edges"

[[crossing]]
scheme   = "synchroniser"
from     = ["u_apb.config_request_q*", "u_apb.count_request_q*"]
gated_by = ["u_core_reset.stage2*"]
reason   = "configuration and counter requests of the four-phase handshakes, pclk into core_clk; the synchronizers clear with the core reset"

[[crossing]]
scheme   = "synchroniser"
from     = ["u_config.config_acknowledge_q*", "u_config.count_acknowledge_q*"]
gated_by = ["u_apb_reset.stage2*"]
reason   = "acknowledges of the same handshakes, core_clk into pclk; the synchronizers clear with the APB reset"

[[crossing]]
scheme = "qualified"
from   = ["u_apb.shadow_q*", "u_apb.count_address_q*"]
reason = "configuration vector and counter address, held stable on pclk while the request is high and taken by the core once it sees the request"

[[crossing]]
scheme = "qualified"
from   = ["u_config.snapshot_q*"]
reason = "counter snapshot, held on core_clk until the next request and taken on pclk once the acknowledge is seen"

# Scan flops and the top's own chains are added by the flow
[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "flops are swapped for scan flops after the floorplan and stitched after the first global placement; the RTL ties the top's own scan outputs low"

# APB inputs that no register reads
[[allow]]
what   = "unread_input"
names  = ["apb_paddr[0]", "apb_paddr[1]", "apb_pwdata[9]", "apb_pwdata[10]", "apb_pwdata[11]", "apb_pwdata[12]", "apb_pwdata[13]", "apb_pwdata[14]", "apb_pwdata[15]", "apb_pwdata[16]", "apb_pwdata[17]", "apb_pwdata[18]", "apb_pwdata[19]", "apb_pwdata[20]", "apb_pwdata[21]", "apb_pwdata[22]", "apb_pwdata[23]", "apb_pwdata[24]", "apb_pwdata[25]", "apb_pwdata[26]", "apb_pwdata[27]", "apb_pwdata[28]", "apb_pwdata[29]", "apb_pwdata[30]", "apb_pwdata[31]"]
reason = "registers are whole 32-bit words, so the byte address bits are ignored, and no register has a field above bit 8, so those write data bits are not stored"
