..
   ----------------------------------------------------------------------------
   integration.rst
   Placing and connecting the block in a chip
   ----------------------------------------------------------------------------

===================================
Hippocampus-IBUF integration notes
===================================

1 Design
========

Hippocampus-IBUF is delivered as one hard block, ibuf, with an outline of
397.44 x 200.07 um (T12). It contains four placements of the hardened port
partition ibuf_port (85.32 x 31.32 um, P10) in a row along its south edge,
12 SRAM macros in four columns above them, and the output unit at the centre
of its north edge. The MACs connect on the south edge, the ingress pipeline on
the north edge, and the management fabric and scan on the west edge. The
construction is given in the Hippocampus-IBUF specification and the rules
seen at the ports in the Hippocampus-IBUF interface specification.

The block is the 1.25 GHz grade, release 3.1, with core_clk at 0.8 ns. Its
rx clocks, pclk, scan shift, pins and outline goals are those of release
2.1, the 1.0 GHz grade (Hippocampus-IBUF specification, section 4.1).

Both levels carry clusters of spare cells, tied off, so that a small logic
change can be made in metal masks alone (Hippocampus-IBUF specification,
section 5.4). The spare flops are clock sinks and draw power while the block
idles (section 7).

Each region stores two 32-byte words per row across frame ends
(Hippocampus-IBUF specification, section 2.2). region_free, the region
occupancy and the admission and fill thresholds count rows of 64 bytes.

Figures are marked with the run of the Hippocampus-IBUF run records that gave
them. Every figure in ps is at SS (0.63 V, 100 C) unless a corner is named.

2 Pins
======

2.1 Top
-------

The pins of ibuf are listed below by edge, with their spans in the T12 layout.
Pins on the north and south edges are placed on the vertical layers M5 and
M7, and pins on the west edge on the horizontal layers M4 and M6. Port n's
MAC pins lie under partition n.

======== ========= ============================== ========================================== =====
Edge     Layers    Span (um)                      Ports                                      Pins
======== ========= ============================== ========================================== =====
south    M5        x = 13.536 to 91.896           rx0_*, rx_clk0, rx_rst_n0                  269
south    M5        x = 109.440 to 187.800         rx1_*, rx_clk1, rx_rst_n1                  269
south    M5        x = 205.344 to 283.704         rx2_*, rx_clk2, rx_rst_n2                  269
south    M5        x = 301.248 to 379.608         rx3_*, rx_clk3, rx_rst_n3                  269
north    M5, M7    x = 156.672 to 242.328         out_*                                      540
north    M7, M5    x = 198.032 and 197.868        core_rst_n, core_clk                       2
west     M4, M6    y = 36.736 to 197.976          pclk, preset_n, apb_*, test_mode, scan_en, 283
                                                  scan_in, scan_out
======== ========= ============================== ========================================== =====

2.2 Partition
-------------

The pins of ibuf_port are all on M5 and are listed below. They face the MAC
pins of the top below them and the store channel of their column above them.
The supply pins are the partition's M6 straps (section 7.1).

======== ============================== =================================================== =====
Edge     Span (um)                      Ports                                               Pins
======== ============================== =================================================== =====
south    x = 1.440 to 79.800            rx_*, rx_clk, rx_rst_n                              269
north    x = 7.008 to 84.216            core_clk, core_rst_n, beat_*, region_free, cfg_*,   746
                                        cnt_*
north    x = 1.056 to 6.936             test_mode, scan_en, scan_in, scan_out               26
======== ============================== =================================================== =====

The partitions are placed R0 at y = 5.4 um and x = 12.096, 108.000,
203.904 and 299.808 um (Hippocampus-IBUF specification, section 5.2).

3 Timing at the boundary
========================

3.1 Clocks
----------

The clocks enter on the pins below and are asynchronous to each other. In
shift mode every clock runs at 100 MHz (Hippocampus-IBUF specification,
section 4.1).

============= ============ ============= ==================================================
Clock pin     func period  shift period  Sinks
============= ============ ============= ==================================================
core_clk      0.80 ns      10 ns         top flops, 12 SRAMs, core_clk of every partition
rx_clk0 to 3  1.28 ns      10 ns         rx_clk of partition n, through one buffer
pclk          10 ns        10 ns         APB registers of the top
============= ============ ============= ==================================================

The insertion delay from each clock pin is listed below. The flat figures
come from timing the routed top with the partitions' netlists and sign-off's
parasitics (``make clock-figures``) and are the ones to plan with. The timing
views carry a clock tree path per clock pin, given as the shortest and
longest path at an input slew of 20 ps (scripts/view_clock_paths.py on the
views of ``make handoff``). Every figure is from release 3.1's release run
(P25, T36).

==================== ================= ============= ============= =====================
Clock pin            Sinks             Flat, SS      Flat, FF      Timing view, SS
==================== ================= ============= ============= =====================
core_clk             top flops         330 ps        213 ps        183 to 349 ps
core_clk             partition flops   311 ps        201 ps
core_clk             SRAM clock pins   229 ps        141 ps
rx_clk0 to 3         partition flops   184 ps        109 ps        143 to 194 ps
pclk                 APB flops         160 ps        112 ps        133 to 174 ps
ibuf_port core_clk   partition flops                               112 to 137 ps
ibuf_port rx_clk     partition flops                               134 to 165 ps
==================== ================= ============= ============= =====================

The top's view figures carry the derates (section 9.1). The skew of
core_clk over the top's and partitions' flops is 45.2 ps at SS, with the
SRAMs moved by their offset, and that of the rx clocks 10.4 ps. A buffer beside the core_clk pin drives the top's tree and a trunk to
each partition.

3.2 Scheduled pins
------------------

Inside the top, two groups of core_clk sinks are clocked early on purpose
(Hippocampus-IBUF skew schedule, section 2). The SRAM clock pins lead the
top's flops by 80 ps at SS and 50 ps at FF, which gives the write buses into
the SRAMs their hold margin. Each partition's core_clk pin leads them by the
partition's own insertion delay, the mean of its view's shortest and
longest clock tree paths, 124 ps at SS and 73 ps at FF in release 3.1 (P25,
112 to 137 ps and 67 to 80 ps at an input slew of 20 ps), so that the
partition's flops land with the top's flops and the paths across the partition boundary see no skew. The
tolerance of every scheduled arrival is 20 ps. The partition offset is read
from the partition's timing view, so a partition rebuilt with a different
insertion delay needs the top's clock tree built again with the new view.
The partitions' trunks start at the pin buffer, the earliest point of the
tree, so the top can lead a partition by at most about 138 ps at SS. A
partition whose own insertion exceeds that needs a later top tree or a new
offset in the skew schedule.

3.3 Port budgets
----------------

The budgets of the func mode are listed below for the core period of 0.8 ns.
Each is the part of the clock period left to the chip, as an input or output
delay with a minimum of 0. A budget counts from the clock edge as it reaches
the block's own registers, at the register whose arrival lies nearest the
clock's mean, and the hand-off SDC names that register with
``-reference_pin``. The top holds no register on the rx clocks, so the MAC
budgets count from the rx_clk{n} edge at the pin. In shift mode every port
has 4 ns.

================================= =========== ========= ========= ===============================
Ports                             Clock       Input     Output    Counted from
================================= =========== ========= ========= ===============================
rx{n}_data, _valid, _start, _end, rx_clk{n}   450 ps              rx_clk{n} pin
_bytes, _error
rx{n}_fill                        rx_clk{n}             450 ps    rx_clk{n} pin
out_*                             core_clk              550 ps    mean arrival at the top's flops
apb_*                             pclk        4 ns      4 ns      mean arrival at the APB flops
test_mode, scan_en                core_clk    320 ps              mean arrival at the top's flops
scan_in, scan_out of core chains  core_clk    320 ps    320 ps    mean arrival at the top's flops
scan_in, scan_out of rx chains    rx_clk{n}   512 ps    512 ps    rx_clk{n} pin
scan_in[50], scan_out[50]         pclk        4 ns      4 ns      mean arrival at the APB flops
================================= =========== ========= ========= ===============================

The core scan ports have 40% of the period. The output delay of 550 ps on
out_* leaves 800 - 550 - 24 = 226 ps inside the block, counted from the mean
arrival at the output registers. The chip's driver of every input is modelled as a
BUFx4_ASAP7_75t_L, and every output drives 4 fF, out_* 10 fF. Every clock
crossing lies inside the block and is constrained there (Hippocampus-IBUF
specification, section 4.1).

4 Resets
========

The three resets assert asynchronously and are released through a two-flop
synchronizer in each domain. The pclk side samples preset_n and core_rst_n
with plain two-flop synchronizers, so that the APB outputs change only after
pclk edges, and sees each fall at pclk edge 3 (4). Every flop other than the
synchronizers resets synchronously, so each clock must run while its reset
is low. The reset pins
are listed below with their minimum low times (Hippocampus-IBUF interface
specification, section 10).

============ ================================================ ==============================
Reset        Minimum low time                                 Domain
============ ================================================ ==============================
core_rst_n   16 core_clk cycles and 4 cycles of every rx_clk  core side, every FIFO read
             and of pclk                                      side
rx_rst_n{n}  4 rx_clk{n} cycles and 4 core_clk cycles         MAC side of port n
preset_n     4 pclk cycles                                    APB registers
============ ================================================ ==============================

At the core period of 0.8 ns, 16 core_clk cycles last 12.8 ns. Inside the
block every reset reaches its synchronizers within 400 ps of its pin, half
a core period, counted from the clock's edge at the pin without clock
latency. The top's wire up to a partition's reset pins has 250 ps of that
and the partition's own wire 150 ps. The resets carry no hold check
(Hippocampus-IBUF specification, section 4.2).

The resets may be released in any order. A MAC word sampled before rx_clk{n}
edge 3 (4) after the release of core_rst_n or rx_rst_n{n} is ignored. The
configuration reaches the core only after both core_rst_n and preset_n are
released, and until it has been applied every port drops its frames and
counts them in DROPPED. STATUS.CORE_READY reads 1 once the core is out of
reset and a configuration transfer has completed, at the latest from pclk
edge 8 (9) after the later of the two releases, so software waits for it
before it sends traffic that must not be dropped. The windows after each
release are given in the Hippocampus-IBUF interface specification, section
10.3.

5 Fill status and pause
=======================

rx{n}_fill gives the fill level of region n in binary on rx_clk{n}, from 0
(emptiest) to 3 (fullest). The MAC must treat level 3 as a pause request. The
level rises to the number of thresholds PORTn_FILL1 to PORTn_FILL3 that the
occupancy reaches, and falls below a threshold T only once the occupancy is
min(T, 24) rows under it. It moves one step at a time, holds each step for
three core cycles and shows it on rx{n}_fill at most four rx cycles after
the step (Hippocampus-IBUF interface specification, sections 7.2 and 7.3).
A disabled port asks its MAC to pause: rx{n}_fill climbs to 3 while
PORT_ENABLE of port n is 0 and stays there. rx{n}_fill reads 3 while
core_rst_n is low and, without a break, after its release until the first
configuration transfer enables the port (interface specification, section
7.4). The pclk side sends the whole configuration again when the core
leaves reset, and the APB defaults enable every port, so after a core reset
a MAC of an enabled port is held only until that transfer takes effect
(interface specification, section 10.3). A MAC that ignores pause is
unaffected, since a disabled port drops and counts every frame.

With the band, a port held at FILL3 under sustained oversubscription makes
its MAC send a pause and a resume frame about once every 350 core cycles in
the reference sweep at 1.0 ns (release 2.1), and less often at 0.8 ns. A
fill level without the band could change level 3 every three or four core
cycles. A FILL3 of 24 rows or less is released only when the region is
empty, so thresholds that low give little hysteresis at a port that
bypasses.

Pause is a request only. A frame that finds less room than its admission
threshold is dropped whole and counted in DROPPED, and an admitted frame
always finds room for all its beats (Hippocampus-IBUF specification,
section 2.2.5), so no frame is cut by a full region.

6 APB
=====

The APB port follows APB3 with 32-bit words on pclk at 100 MHz. The map is
listed below with the behaviour of each group while a reset is low, which
applies from pclk edge 3 (4) after the fall. Fields and reset values are
given in the Hippocampus-IBUF interface specification, section 9.

================ ============================= ======= ===================== =========================
Address          Registers                     Access  preset_n low          core_rst_n low
================ ============================= ======= ===================== =========================
0x000            CTRL                          RW      PSLVERR, no effect    served, sent after release
0x004            STATUS                        RO      PSLVERR, reads 0      served, CORE_READY 0
0x010 + 0x10 n   PORTn_ADMIT, PORTn_FILL1 to 3 RW      PSLVERR, no effect    served, sent after release
to 0x01C
0x100 + 0x20 n   PORTn_RECEIVED to             RO core PSLVERR, reads 0      PSLVERR, reads 0
to 0x118         PORTn_OCCUPANCY
================ ============================= ======= ===================== =========================

An address outside the map, or a write to a read-only register, completes
with PSLVERR and no effect. apb_pready is low only during a counter read,
for at most three cycles of the access phase, or four for a counter read
whose access phase starts at pclk edge 2 (3) after preset_n rises. A counter
read that is still waiting at pclk edge 3 (4) after either reset falls ends
with PSLVERR and reads 0.
After preset_n rises, accesses that complete before pclk edge 3 (4) still
get PSLVERR. After core_rst_n rises, core register reads whose access phase
starts at edge 3 (4) or later are served, and earlier ones complete with
PSLVERR.

7 Power
=======

7.1 Pins and grid
-----------------

The supplies are VDD and VSS at 0.7 V nominal. The top's grid has M1 and M2
rails and straps on M5 to M9, and reaches the partitions' M6 pins and the
SRAMs' M4 pins through macro grids (Hippocampus-IBUF specification,
section 7). The chip connects to the M8 and M9 straps, which are 1.6 um wide
at a pitch of 8.0 um for each VDD and VSS pair. The top's LEF gives the whole
grid as pin shapes of VDD and VSS.

A partition's supply pins are six VDD and six VSS straps on M6, 0.288 um
wide at a pitch of 5.4 um across its full width, fed by the top's M7 straps.

7.2 Bumps and IR drop
---------------------

The static drop limit of 2% per rail is shared between the levels because
their drops add. The top is allowed 1.7% and a partition 0.3%. Sign-off
computes the top's drop from ideal supplies at feed points every 2 um along
each M9 strap of the rail under the pads of 32 VDD and 32 VSS bumps with
16 um pads, 768 points for VDD and 800 for VSS (flow/ibuf/bumps.toml). The
pad centres are listed below. The chip must place supply bumps over these
centres, or the IR figures no longer hold.

====== ================================================================= ===========================
Rail   Pad centres, x (um)                                               Pad centres, y (um)
====== ================================================================= ===========================
VDD    11.22, 61.22, 111.22, 161.22, 211.22, 261.22, 311.22, 361.22      25.305, 75.305, 125.305,
                                                                         175.305
VSS    36.22, 86.22, 136.22, 186.22, 236.22, 286.22, 336.22, 386.22      25.305, 75.305, 125.305,
                                                                         175.305
====== ================================================================= ===========================

The power behind the figures is set by the specification, 15 mW for each
fakeram7_256x256 and 3.75 mW for each fakeram7_256x32 at 1.25 GHz, one
access a core cycle, with the standard cells at the bench's workload run.
Sign-off's power check gives 212.49 mW for the whole block on the workload
run of release 3.1's release run (T36), against 171.7 mW in release 2.1 at
1.0 GHz (T23). The top's M7 straps are twice as dense as release 2.1's and
its M8 and M9 straps cover 62% of each layer, for the SRAM power of the
grade. The static drops are listed below.

========== ======= ======================== ========================
Level      Limit   VDD                      VSS
========== ======= ======================== ========================
ibuf       1.7%    1.21%, 8.46 mV (T36)     1.22%, 8.56 mV (T36)
ibuf_port  0.3%    0.096%, 0.67 mV (P25)    0.102%, 0.71 mV (P25)
========== ======= ======================== ========================

The partition's figure takes its M6 pins as ideal supplies. Dynamic drop and
the package are not analysed.

8 Routing layers
================

The layers that each level uses are listed below. The top's LEF obstructs M1
to M9 over its whole outline, so the chip routes around the block.

========== =========== =========== ================ ================================
Level      Layers used Signal pins Left free        Power
========== =========== =========== ================ ================================
ibuf_port  M1 to M6    M5          M7 to M9         M1 and M2 rails, M5 and M6 straps
ibuf       M1 to M9    M4 to M7    none             M1 and M2 rails, M5 to M9 straps
========== =========== =========== ================ ================================

Signal wires of both levels start at M2, since M1 holds cell pins and rails.
The top routes signals up to M7 and crosses the partitions on M7 only. Over
the SRAMs, which block M1 to M4, it routes on M5 to M7. M8 and M9 carry power
only.

9 Views
=======

The hand-off views are written by ``make handoff`` into build/handoff and
listed below. The timing views and the SPEF are given for SS (0.63 V, 100 C),
TT (0.70 V, 25 C) and FF (0.77 V, 0 C). Each level's timing views are
written from the parasitics of its own sign-off run, which are handed off as
its SPEF, so the views time every wire as sign-off does. The kit has one set
of RC rules, so the three SPEF files of a level hold the same extraction.
``make check-views`` loads every view once and fails on a cell that does not
resolve, a pin that differs between LEF, Liberty and netlist, an unannotated
net with a load, a warning on the SDC, a GDS without its single top cell or
with shapes outside the kit's layers, and a path of the build machine inside
a view.

============================== ========== ========== ================================================
File                           Level      Corner     Use
============================== ========== ========== ================================================
ibuf.lef                       ibuf       all        abstract for placing the block in the chip
ibuf_SS.lib, _TT, _FF          ibuf       each       timing model of the block
ibuf.v                         ibuf       all        routed netlist with fill, decap and tap cells
ibuf_SS.spef, _TT, _FF         ibuf       each       parasitics of the top's own nets, from sign-off
ibuf.func.sdc, ibuf.shift.sdc  ibuf       all        constraints of each mode, budgets as numbers
ibuf.gds                       ibuf       all        layout with the partitions and kit cells merged
ibuf_port.lef                  ibuf_port  all        abstract of the partition in the top
ibuf_port_SS.lib, _TT, _FF     ibuf_port  each       timing model of the partition
ibuf_port.v                    ibuf_port  all        routed netlist with fill, decap and tap cells
ibuf_port_SS.spef, _TT, _FF    ibuf_port  each       parasitics of the partition, from sign-off
ibuf_port.func.sdc, .shift.sdc ibuf_port  all        constraints of each mode, budgets as numbers
ibuf_port.gds                  ibuf_port  all        layout of the partition with kit cells merged
============================== ========== ========== ================================================

For flat timing of the whole block, read ibuf.v with ibuf_port.v and the
partition's SPEF by instance path. For timing at the chip, the block's
timing model is enough.

The partition's timing views in build/ibuf_port, which the top's synthesis,
layout and sign-off read, are written from the flow's own extraction and are
not part of the hand-off. ``make handoff-port`` writes the partition's
hand-off views alone, and takes the database, sign-off run and output folder
of another partition in PORT_HANDOFF_DB, PORT_SIGNOFF_RUN and HANDOFF.

9.1 Derates
-----------

The block is timed with derates of 5% on cell and wire delays and 10% on the
SRAMs, early and late. The tool that writes the timing models puts them into
the check arcs (setup, hold, pulse width) only, and leaves the clock to
output arcs and the clock tree paths without them. The two levels' models
therefore hold them differently.

* In ibuf_SS.lib, _TT and _FF the delay tables of the clock to output and
  combinational arcs and of the clock tree paths are scaled by 1.05 in the
  late groups and by 0.95 in the early groups (those with an sdf_cond, and
  the minimum clock tree path) as they are written. Every arc then carries
  the derates, and chip timing must not derate the block's model again.
  Paths through the SRAMs take 5% in these arcs, not their own 10%.
* In ibuf_port_SS.lib, _TT and _FF the delay arcs and clock tree paths carry
  no derates. The top's sign-off times the partitions so, with its own
  derates on the partitions' delay arcs as on any cell, and a top that reads
  these views must do the same (set_timing_derate -cell_delay and
  -net_delay, never -cell_check).

9.2 Margins
-----------

Two kinds of residue are left once the views are written as above. The
partition's reset pins lose clock insertion in their setup arcs, which the
partition's view writer adds back. The port groups that cross long wires at
the edge of either level read optimistic for hold, and the views carry a
measured margin for them.

The reset pins of the partition reach only its reset synchronizers, under a
bound of 400 ps that ignores clock latency (Hippocampus-IBUF specification,
section 4.2). The model writer leaves out exceptions that name their end
points, so it writes each reset pin an ordinary setup arc against the
partition's clock pin, less the partition's own clock insertion up to the
synchronizers. The partition's view writer therefore adds to every row of
these arcs the latest early clock arrival at a synchronizer of the arc's
clock, found in the writing session at that row's clock transition. The
rows of each corrected arc then agree within 0.01 ps, as they should for a
bound without clock latency. Without the correction the reset pins read
109.6 to 110.9 ps optimistic at SS, 80.5 to 81.4 ps at TT and 64.9 to
65.6 ps at FF, so release 1.2's margin of 111 ps at every corner fitted SS
alone.

The margins are listed below. The first three were measured on release
1.2's release build of the 1.0 GHz grade (runs P15 and T18) and kept through
release 3.1, whose release build read those groups within them. The region_free
margin was measured on release 3.0's release run (P22, T31), where those
pins read up to 7.6 ps optimistic for hold at SS without it. The cnt_*
margin was measured on release 3.1's release run (P25, T36), where those
pins read up to 5.4 ps optimistic for hold at SS without it. Each is the
group's worst difference to flat timing at that corner without it (section
9.3), rounded up to a whole ps. An input's margin is
added to its hold arcs, and an output's is taken off its early clock to
output delays.

========= ========================== ===== ===== ===== ===== ==========================================
Level     Pins                       Check SS    TT    FF    Worst difference without it, SS / TT / FF
========= ========================== ===== ===== ===== ===== ==========================================
ibuf      scan_in                    hold  15 ps 13 ps 9 ps  +14.8 / +12.6 / +8.9 ps (scan_in[93])
ibuf      apb_paddr, apb_pwdata,     hold  13 ps 10 ps 8 ps  +12.1 / +9.3 / +7.3 ps (apb_pwdata[3])
          apb_psel, apb_penable,
          apb_pwrite
ibuf_port beat_*                     hold  11 ps 8 ps  6 ps  +10.3 / +7.2 / +5.2 ps
                                                             (u_port2/beat_data[461] at SS and FF,
                                                             u_port0/beat_data[461] at TT)
ibuf_port region_free                hold  8 ps  3 ps  0 ps  +7.6 / +2.7 / +0.0 ps
                                                             (u_port1/region_free[5], T31)
ibuf_port cnt_*                      hold  6 ps  4 ps  3 ps  +5.4 / +3.4 / +2.1 ps
                                                             (u_port0/cnt_runt[7] at SS, T36)
========= ========================== ===== ===== ===== ===== ==========================================

A timing model gives each pin one lumped capacitance, and its arcs are
characterized from an ideal ramp at an input or into a lumped load at an
output. Where a pin hangs on a long resistive wire, flat timing sees a
driver that is shielded from the far part of the wire and a faster edge
at the far end, while the model sees neither. The data then arrive later
through the view than in flat timing, which makes hold optimistic and setup
pessimistic by about as much. The groups in the table read 11.5 to 20.0 ps
pessimistic for setup at SS for that reason.

* scan_in[93] (SS) runs from the west edge to u_port3 with 25.1 fF on the
  port. Through the view, the hand-off driving cell (BUFx4_ASAP7_75t_L)
  drives that as a lump in 30.4 ps, and the model adds 35.7 ps of wire from
  an ideal source, so the first buffer sees its input at 66.1 ps with an
  edge of 180 ps. In flat timing the same cell drives the distributed wire
  and the first buffer sees its input at 56.7 ps with an edge of 152 ps.
  The view is 9.4 ps late there and 3.2 ps later after that buffer, and
  the other 2.3 ps come from u_port3's scan_in[6] pin in the same way. The
  model's own hold arc agrees within 0.1 ps with a session of the top that
  is driven by the same ramp, so the arcs are written correctly for what
  they assume. apb_pwdata[3] shows the same with 22.5 fF on the port.
* u_port2/beat_data[461] (SS) drives 2.3 fF of the top's wire. Through the
  view, the early clock to output arc reaches the top's first inverter
  5.3 ps after flat timing, with an edge of 62 ps against 48 ps, which
  costs 4.2 ps more in that inverter.

The difference depends on the driver and on the wire beyond the pin, so it
is not written into the arcs. The top's margins hold for the hand-off
driving cell, and a stronger driver at the chip leaves less of the
difference. Buffering these pins at the edge would remove it.

The margin of 8 ps on the partition's cnt_* outputs in release 1.2 is
dropped, because its figure came from the comparison and not from the
model. Through the partition's models the timer's pin slack took 17.0 ps of
clock reconvergence pessimism removal where the path through the same pin
takes 6.2 ps (u_port3/cnt_runt[23], SS), and that excess read the counters
up to 11.9 ps optimistic for hold. With the removal left out on both sides,
cnt_* reads at most +4.5 ps (section 9.3).

The groups below read optimistic by less than the 5 ps limit and have no
margin. Their figures are from release 1.2's release build (runs P15 and
T18), at 1.0 ns, and their causes were looked for in the same way, path by
path.

========================== ================ ======= ============================================
Pins                       Check            Worst   Cause
========================== ================ ======= ============================================
ibuf scan_out              setup, TT and FF +4.6 ps inherited from u_port1/scan_out[7] through
                                                    the top's model
ibuf_port scan_out         setup, TT and FF +4.5 ps lumped load at u_port1/scan_out[7] (29.8 fF
                                                    of wire), whose edge at the top's output
                                                    buffer is 189 ps through the view and 231 ps
                                                    flat
ibuf_port cnt_*            hold, SS         +4.5 ps a late arrival as at beat_*
                                                    (u_port3/cnt_runt[18], setup -4.5 ps at the
                                                    same pin), not traced further
ibuf_port scan_in          hold, FF         +2.9 ps lumped pin, seen at u_port3/scan_in[6] (SS,
                                                    +2.3 ps), where the top's buffer drives the
                                                    pin's 12.9 fF in 50.7 ps through the model
                                                    and 46.1 ps flat
ibuf_port scan_out         hold, SS         +1.8 ps not isolated, and inherited by the top's
                                                    scan_out[76] (+1.7 ps)
ibuf out_*, rx{n}_*,       setup or hold    +0.9 ps not isolated
rx{n}_fill, scan_in;
ibuf_port rx_*, rx_fill,
cfg_*, region_free
========================== ================ ======= ============================================

For the margined groups the other pieces of the path were compared as well,
and they agree: the clock arrival at the model's clock pin, the library
setup and hold of the first and last registers, and the derates, which the
models' arcs carry as section 9.1 gives.

9.3 Agreement with flat timing
------------------------------

``make view-agreement`` compares both levels' timing views with flat timing
of the same layout, port by port, for setup and hold at SS, TT and FF in
the func and shift modes. Each corner and mode is a timer session of its
own for each side, and the sessions run side by side. The flat side reads
the routed netlists of both levels with the parasitics of their sign-off
runs, each partition's by instance path, and the hand-off constraints of
the mode. For the top, the model is read in a wrapper with the same
constraints, without the derates, and each budget counts from its clock's
edge with the flat clock arrival at its reference register added (late for
-max, early for -min, as the timer takes it). For the partition, the top's
netlist is read with the partitions as their models, the top's sign-off
parasitics and the hand-off constraints with their derates, as the top's
sign-off times it, and the slack of every partition pin is compared with
that of the same hierarchical pin in flat timing.

Two settings of the timer differ from a plain session.

* The partition's pins are compared without clock reconvergence pessimism
  removal on either side. Every path through a partition pin shares the
  top's clock tree up to the partition's clock pin, so the removal is the
  same in flat timing and through the models, but the timer's pin slack at
  the models' outputs took more of it than the paths do (section 9.2).
* In the shift mode the scan enable holds every clock gate open, and the
  timer then keeps only the gate's conditional clock arcs, which pass
  falling edges alone. The shift sessions therefore read a run-time copy of
  the kit's sequential cells whose clock gate arcs have no conditions, and
  the gated registers keep their clock. The functional sessions read the
  kit's cells as they are.

The check fails when any view reads more than 5 ps optimistic, that is,
when its slack less the flat slack exceeds 5 ps, and when flat timing
checks a port that the views leave unchecked. The reset inputs of the top
are left out, since their bounds are exceptions on inner pins that a
timing model does not carry, and so are scan_en and test_mode at both
levels, which the modes hold constant, and the 25 APB inputs that the
logic leaves unloaded. ``make view-agreement-fault`` runs the check twice
on planted faults, the setup tables of the partition's SS view set to
zero and the hold arcs of its FF view left out, and passes when both are
caught.

The differences of the top's views are listed below as view slack less flat
slack, so a positive figure means the view is optimistic. They are from
release 3.1's hand-off views on its release build (runs P25 and T36), with
the views written as described above and the margins of section 9.2. The
most optimistic group reads +2.7 ps (the top's scan_out, hold at SS). The
shift mode gave the same figure for every group, corner and check as the
func mode, within 0.1 ps, so one table serves both. The setup differences
come first.

==================== ====== ============================ =============== =============== ===============
Ports                Number Paths                        Setup, SS (ps)  Setup, TT (ps)  Setup, FF (ps)
==================== ====== ============================ =============== =============== ===============
rx{n}_* inputs       1060   input to partition           +0.4 to +0.5    +0.2 to +0.4    +0.1 to +0.3
out_* outputs        540    register to output           -0.6 to 0.0     -0.6 to -0.1    -0.5 to -0.2
rx{n}_fill outputs   8      partition to output          -0.8 to -0.3    -0.6 to -0.3    -0.5 to -0.3
scan_in inputs       99     input to register            -11.9 to +1.0   -11.7 to +0.6   -9.2 to +0.6
scan_out outputs     99     register to output           -3.6 to 0.0     -2.5 to +1.5    -1.4 to +2.3
apb_* ports          56     input to register, register  -15.4 to -0.3   -12.7 to -0.1   -11.6 to -0.1
                            to output, and through the
                            read multiplexer
==================== ====== ============================ =============== =============== ===============

The hold differences of the top's views in the same run (T36), with the
margins of section 9.2, are listed below.

==================== ====== =============== =============== ===============
Ports                Number Hold, SS (ps)   Hold, TT (ps)   Hold, FF (ps)
==================== ====== =============== =============== ===============
rx{n}_* inputs       1060   -0.1 to 0.0     -0.2 to 0.0     -0.1 to +0.1
out_* outputs        540    +0.5 to +0.9    +0.3 to +0.7    +0.2 to +0.5
rx{n}_fill outputs   8      +0.3 to +0.5    +0.1 to +0.4    +0.1 to +0.3
scan_in inputs       99     -14.9 to +1.7   -12.9 to -1.3   -9.1 to -0.4
scan_out outputs     99     -1.0 to +2.7    -0.3 to +2.4    -0.9 to +1.1
apb_* ports          56     -29.1 to +0.3   -21.8 to +0.3   -17.2 to +0.2
==================== ====== =============== =============== ===============

The setup differences of the partition's views in the top are listed below
in the same way, over the pins of u_port0 to u_port3, in the same run
(P25, T36).

==================== ====== ============================ =============== =============== ===============
Pins                 Number Paths                        Setup, SS (ps)  Setup, TT (ps)  Setup, FF (ps)
==================== ====== ============================ =============== =============== ===============
rx_* inputs          1060   MAC input to register        +0.1 to +0.2    0.0 to +0.1     0.0 to +0.1
rx_fill outputs      8      register to MAC output       -0.5 to 0.0     -0.5 to -0.1    -0.3 to -0.2
beat_* outputs       2152   register to top register     -12.8 to 0.0    -7.9 to -0.1    -5.2 to 0.0
cfg_* inputs         148    top register to register     -9.5 to +0.1    -6.5 to 0.0     -5.3 to +0.1
region_free inputs   36     top register to register     -0.5 to +0.1    -0.4 to +0.1    -0.4 to +0.1
cnt_* outputs        640    register to top register     -4.9 to -0.2    -3.6 to -0.1    -2.5 to -0.1
scan_in inputs       48     chain input to register      -1.8 to +0.1    -1.8 to +0.1    -1.8 to 0.0
scan_out outputs     48     register to chain output     -3.5 to -0.1    -2.6 to +1.9    -1.0 to +2.5
core_rst_n, rx_rst_n 8      reset pin to synchronizer    -0.1 to 0.0     -0.1 to 0.0     -0.1 to 0.0
==================== ====== ============================ =============== =============== ===============

The hold differences of the partition's views in the top in the same run
(P25, T36), with the margins of section 9.2 on beat_*, region_free and
cnt_*, are listed below. The reset pins have no hold check on either side.

==================== ====== =============== =============== ===============
Pins                 Number Hold, SS (ps)   Hold, TT (ps)   Hold, FF (ps)
==================== ====== =============== =============== ===============
rx_* inputs          1060   -0.2 to -0.1    -0.2 to 0.0     -0.1 to 0.0
rx_fill outputs      8      0.0 to +0.2     -0.1 to +0.1    0.0 to +0.1
beat_* outputs       2152   -10.7 to -2.2   -7.8 to -1.8    -5.8 to -1.4
cfg_* inputs         148    -27.2 to 0.0    -20.4 to 0.0    -16.5 to +0.1
region_free inputs   36     -11.6 to -8.0   -5.5 to -3.0    -1.8 to 0.0
cnt_* outputs        640    -5.9 to -0.3    -3.9 to -0.4    -3.0 to -0.7
scan_in inputs       48     -0.2 to +1.5    -0.2 to +1.6    -0.1 to +1.6
scan_out outputs     48     -0.8 to +2.6    -0.6 to +2.2    -0.6 to +1.1
==================== ====== =============== =============== ===============

The views of release 1.1, written from the flow's own extraction and
without the scaling of section 9.1, read up to +52.1 ps optimistic for setup
(scan_out) and +14.5 ps for hold at the top by this comparison at SS and FF,
and up to +8.7 ps for setup at the partition's scan pins and +110.1 ps at its
reset pins. The top's figures came from the delay arcs without derates and
from the flow's extraction, which reads the long west-edge wires faster than
sign-off's.

The clock tree path of each clock pin spans all of that clock's sinks, the
SRAM clock pins included. Its maximum is compared below with the latest
flat clock arrival at a register on a port path, at a slew of 20 ps on the
clock pin, from release 3.1's release build (T36).

========= ======================== ======================== =====================
Clock     Flat, latest port        View, maximum clock      View less flat
          register, SS / TT / FF   tree path, SS / TT / FF  SS / TT / FF
========= ======================== ======================== =====================
core_clk  322.4 / 249.9 / 212.2 ps 332.3 / 260.8 / 224.0 ps +9.9 / +10.9 / +11.8 ps
pclk      164.8 / 134.0 / 117.4 ps 161.6 / 132.7 / 117.5 ps -3.2 / -1.3 / +0.1 ps
rx clocks 183.5 / 135.7 / 109.4 ps 181.0 / 134.8 / 109.6 ps -2.5 / -0.9 / +0.2 ps
========= ======================== ======================== =====================

The core_clk view reads about 10 ps later than the latest port register,
because its maximum path ends at a flop behind a root clock gate, which flat
timing reaches at 329.9 ps at SS (Hippocampus-IBUF skew schedule, section 4).

The comparison takes 18 timer sessions of up to 1.7 GB each, twelve at a
time and then six, and took 2 minutes on the build of record 2.36.

10 Known limits
===============

The limits that integration must allow for are listed below.

* The SRAMs have one typical timing view, which is used at every corner with
  10% derating each way, so the figures of paths through them are estimates.
* The kit has no SRAM layout. The fakeram7_256x256 and fakeram7_256x32 cells
  of ibuf.gds are empty, and the chip must supply their layout. Sign-off's DRC
  took them as their LEF pins.
* The timing models are written from sign-off's parasitics. Margins per
  corner cover the hold of the top's scan and APB inputs and of the
  partition's beat and cnt outputs and region_free inputs, whose long edge
  wires a model holds as one capacitance, and the top's margins assume the
  hand-off driving cell (section 9.2). They were measured on release 1.2's
  release build (runs P15 and T18), for region_free on release 3.0's (P22,
  T31) and for cnt_* on release 3.1's (P25, T36), where no view then read
  more than 2.7 ps optimistic. They are checked on every build by ``make
  view-agreement``, for setup and hold at SS, TT and FF in both modes.
* The top's models carry the block's derates in every arc and must not be
  derated again. The partition's models carry them in their check arcs only
  (section 9.1).
* Only the func and shift modes are constrained. No capture or at-speed test
  mode is given. The 99 scan chains hold at most 478 flops (T12), 51 chains
  of the top and 12 in each partition, whose longest holds 368 (P10).
* The drop figures are static and assume ideal supplies at the bump feed
  points.
