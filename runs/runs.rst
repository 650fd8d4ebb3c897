..
   ----------------------------------------------------------------------------
   runs.rst
   Table of the implementation runs
   ----------------------------------------------------------------------------

====
Runs
====

1. Table
========

Every run that reached a stage is listed below, latest last. Slack is at the
slow corner (SS, 0.63 V, 100 C) with 5% OCV and the setup uncertainty, in ps;
hold is the worst hold slack at the corner named. Clocks are ideal before the
clock tree. Area is standard-cell area in um2 without fill, taps included;
synthesis slack is the synthesis tool's estimate. n/a marks a figure the run did not
give or that was not kept.

=====  ==========  ===================  ==========  ========  =====  ===========  =========  =====  =======
run    level       stage reached        WNS core    WNS rx    TNS    hold         overflow   DRC    area
=====  ==========  ===================  ==========  ========  =====  ===========  =========  =====  =======
P1     ibuf_port   synthesis, depth 8   +50         n/a       0      n/a          n/a        n/a    n/a
P2     ibuf_port   synthesis, depth 10  +73         +375      0      n/a          n/a        n/a    1,427
P3     ibuf_port   placement            +170        +449      0      +9 (SS)      n/a        n/a    1,814
P4     ibuf_port   clock tree           +154        +363      0      -28 (SS)     n/a        n/a    1,852
P5     ibuf_port   hold repair          +154        +453      0      +4           n/a        n/a    1,970
P6     ibuf_port   global route         +157        +450      0      +3           0          n/a    1,982
P7     ibuf_port   detailed route       +157        +455      0      +3           0          0      1,982
P8     ibuf_port   ECO, fill, GDS       +143        n/a       0      +4.6 (FF)    0          0      1,989
P9     ibuf_port   scan order, ECO, GDS +148        n/a       0      +12.2 (FF)   0          0      1,891
T1     ibuf        first placement      +6          n/a       0      n/a          n/a        n/a    n/a
T2     ibuf        placement            +84         +233      0      n/a          n/a        n/a    n/a
T3     ibuf        first routed layout  +94         n/a       0      -7.3 (FF)    0          0      n/a
T4     ibuf        placement            +46         n/a       0      +33          n/a        n/a    n/a
T5     ibuf        clock tree           -94         n/a       -239   -17          n/a        n/a    n/a
T6     ibuf        setup repair         +99         n/a       0      +3           n/a        n/a    n/a
T7     ibuf        route, fill, GDS     n/a         n/a       0      -11.4 (FF)   0          0      7,294
T8     ibuf        route, fill, GDS     +113        n/a       0      -3.4 (FF)    0          0      7,323
T9     ibuf        route, fill, GDS     +103        n/a       0      -1.8 (FF)    n/a        n/a    n/a
T10    ibuf        placement, words     +113        +240      0      n/a          n/a        n/a    n/a
T11    ibuf        route, ECO, words    +49         +116      0      +5.7 (FF)    0          0      14,147
P10    ibuf_port   release, sign-off    +148        n/a       0      +11.5 (FF)   0          0      1,892
T12    ibuf        release, sign-off    +70         n/a       0      +2.8 (FF)    0          0      14,143
T13    ibuf        route, ECO, new tree +73         +105      0      +6.6 (FF)    0          0      n/a
=====  ==========  ===================  ==========  ========  =====  ===========  =========  =====  =======

Commands: P1 and P2 ``make synth-port`` with FIFO_DEPTH 8 and 10; P3
``make place-port``; P4 to P8 ``make cts-port route-port final-port gds-port``
(hold from P5 on is the worse of SS and FF; the DRC count is the router's; the
first global route overflowed by 51 tracks on 37 edges and its repair route
by none); T1 and T2 ``make place-top`` without and with the regions of the
output unit and the APB (record 2.3). P8's figures are sign-off's, on the
clean rebuild after the counter clock gates (record 2.9); the first sign-off
of the partition is record 2.4. T3 is the
first routed top, on the RTL before the counter clock gates; T4 to T8 are
``make final-top gds-top`` from a clean checkout at the frozen RTL, T7 at
commit 27cd7c1 and T8 after the fixes of record 2.8. Hold from T7 on, and
the setup figures of T3, T7 and T8, are sign-off's; the router's own
extraction prices the long clock wires low and its hold figures at the top
are not used. T8's global route ends 162 tracks over the capacity left after
the 25% routing reserve, with no edge short of tracks; from there on the
overflow column counts edges short of tracks (T12 ends 826 tracks over the
reserve's capacity and T13 904). T13 is ``make final-top`` from T12's
placement with the clock distribution of record 2.15, with the flow's own
figures.

2. Records
==========

2.1 First synthesis and the FIFO depth
--------------------------------------

The partition was synthesized at FIFO_DEPTH 6, 8 and 10 to set the depth
(SS, LVT with SLVT). The counts by unit are listed below.

=============  ========  =========
unit           depth 8   depth 10
=============  ========  =========
u_fifo         2,554     3,134
u_packer       1,701     1,964
u_counters     676       679
u_capture      268       268
u_admission    153       153
u_fill_status  94        95
synchronizers  12        12
partition      808       815
total          6,266     7,120
=============  ========  =========

Depth 6 gave 5,361 cells. Every allowed depth falls far short of the planned
20,000 cells a partition, so FIFO_DEPTH is set to 10, the value nearest it.
Nothing was added to reach a size. The top's own logic is 28,343 cells with the
two-entry write queue of record 2.2, against a plan of 16,000, mostly because
ASAP7's DFFHQN has only QN and a register that keeps its polarity needs an
inverter. The first synthesis also found the 32-bit counters 53 ps short as a
ripple chain; they now step in two 16-bit halves.

2.2 Write queue depth
---------------------

The bench run two_stored failed with the plan's write queue of one extra
entry:

::

   BENCH FAIL 8519.333 ns: two stored ports at 80 bytes: output rate 982 per
   1,000 cycles, after: no beat at 1016.8 ns, backlog 170 165 0 0

A line-rate MAC at 80 bytes sends 24 words in 25 rx cycles, so inside that
stretch a port brings 0.521 beats a core cycle, not the average 0.5. With two
stored ports each read every other cycle, no macro cycle is left over, and the
queue forced a write over a read once every 32 ns. The ordering model
(runs/model.rst) settled two extra entries for the same traffic. With
QUEUE_ENTRIES = 2 and FORCE_LIMIT = 2 the results are listed below
(``signoff run signoff/ibuf.toml --only lock,design,bench``).

==================  ===============  ===============
two stored ports    one extra entry  two extra entries
==================  ===============  ===============
80-byte frames      982              1000
1,518-byte frames   1000             1000
65-byte frames      976              977
==================  ===============  ===============

The 65-byte figure is the stated bound of two stored ports with single-port
regions and is reported, not failed.

2.3 Top placement
-----------------

The first placement of the top (T1) left core_clk 5.7 ps positive, but the
output register sat 60 to 90 um from its pins and used most of its 420 ps
output budget, and the arbiter cone spread across the die. The output mux,
output register and arbiter are now held by a region in the north band under
the out_* pins, and the APB's pclk side in the north-west. Core_clk then read
+84.2 ps (T2). The worst path is the arbitration loop, u_store1.count_q[0] to
u_store0.queue_count_q[2], 98 um and 28 levels ending in an adder chain, so
logic rather than wire sets it. Sharing the bump rows between VDD and VSS
brought the estimated VSS drop from 2.0% to 1.2% (the project's own estimate
with assumed block power, not sign-off's ir check).

2.4 Partition sign-off
----------------------

The first full sign-off of the routed partition
(``signoff run signoff/ibuf_port.toml``) failed on four items:

::

   FAIL  bench        14 of 15 items passed
   ERROR mutants      0 of 1 items passed
   OPEN  gatesim      0 of 22 items passed
   OPEN  structure    5 of 6 items passed

The bench and mutants failures came from testbench edits that were not yet
committed when the run copied the tree. Gate simulation failed from the
all-ones start on the arbiter's one-hot assertion: the bench released
core_rst_n at time zero, so the reset synchronizer came out of its random
start without a reset and the arbiter pointer held ones. The bench now asserts
every reset at 0.5 ns, before the first clock edge, and gate simulation
passes 24 of 24 runs. The structure check found test_mode unread in the
partition, which is so by design (scan_en alone switches the scan muxes and
the clock gates), and the configuration now allows it with that reason.
Mutants caught 23 of 30; the sharper bench checks of record 2.5 catch 29.

The figures of the first passing run, before the counter clock gates of
record 2.6, are listed below. The clean rebuild P8 after those gates gave
+142.9 ps of setup and 0.082% of IR drop (record 2.9).

=============================  ==============  =================
figure                         limit           first pass
=============================  ==============  =================
setup slack, func, SS          0 ps            +158.8 ps
hold slack, FF / TT / SS       0 ps            +4.6 / +10.0 / +20.9 ps
core_clk insertion             600 ps          133 ps
rx_clk insertion               350 ps          172 ps
clock skew                     100 / 80 ps     10.4 ps
hold cells                     10% of area     8.5%
SLVT                           32% of cells    0.3%
IR drop                        0.3%            0.094%
router and DRC markers         0               0
=============================  ==============  =================

Raising the ECO's hold margin from 3 to 5 ps moved the FF hold slack from
+4.0 to +4.6 ps and the hold cells from 7.9% to 8.5% of the area. Flat timing
at the top can read hold inside a block 4 to 6 ps worse than the block alone,
so the partition's own margin is thin; a 6 ps margin took the hold cells to
9.3%, and 5 ps was kept.

2.5 Mutants
-----------

Sign-off's mutants check caught 23 of 30 drawn mutants at the partition and
26 of 30 at the top. The survivors pointed at checks the bench made only with
loose bounds, and each got a sharper test: exact rx_fill levels for fill
thresholds of 0 and 1 in an idle region, exact admission at an empty region
with thresholds of 256 and 257 and with an open frame's reservation, a stray
end word after a complete frame counted exactly in DROPPED, a second core
reset with every setting changed and checked after the resend, a counter read
refused in the first pclk cycles after release, and a counters run that takes
ADMITTED past 32,768. The scores after these tests are listed below
(``signoff run ... --only lock,design,bench,mutants``).

==============  ======  =====
level, draw     before  after
==============  ======  =====
ibuf_port all   23/30   29/30
ibuf_port ctrl  17/20   19/20
ibuf all        26/30   29/30
ibuf ctrl       17/20   16/20
==============  ======  =====

Survivors left: the FIFO's full-close path (two mutants), which cannot be
reached within the specification, because the FIFO fills only when more than
one word is written per core cycle and the write-pointer crossing assertion
forbids that; a lost reset on one rx reset synchronizer stage, whose one extra
word is always flushed within the minimum rx reset width; a shortened
configuration request, which changes only STATUS timing inside the handshake;
region_full stuck at 0, which the admission rule makes unreachable; and the
packer's outside flag stuck at 0, which is always 0 while a frame is open.
Two lost-reset mutants were caught in one draw and not in another, depending
on the flop's random start.

2.6 Idle power and the counter clock gates
------------------------------------------

The first measurement of the idle-power ratio on the routed top
(``make idle-power``, bench runs idle and workload on the routed netlists,
power at TT) missed the limit:

::

     run       window_ns         total_mW    macro_mW    cells_mW
     idle      939 2939            38.732      33.827       4.905
     workload  154 3150            65.795      34.004      31.791
     idle over full-load standard-cell power: 15.43% (limit 15%)

Sequential internal power was 2.30 mW of the 4.905 mW idle figure. About
1,670 core_clk flops ran on the ungated clock, and 950 of them were the
partitions' frame counters, the top's overflow counters, the configuration
copy and the counter snapshot, which change only on an event. Each of these
now sits behind its own clock gate, enabled by its event and during reset.
The partition's workload power in sign-off fell from 2.01 to 1.77 mW. On the
clean rebuild at the frozen RTL (T8) the ratio is within the limit:

::

     run       window_ns         total_mW    macro_mW    cells_mW
     idle      939 2939            37.307      33.827       3.480
     workload  154 3150            64.033      34.004      30.029
     idle over full-load standard-cell power: 11.59% (limit 15%)

The figures rest on zero-delay simulation, so glitch power is left out, and
on the SRAMs' single typical timing view. The macros' own power is excluded
from the ratio, as the limit concerns standard cells.

2.7 RTL freeze
--------------

The RTL is frozen at commit 7c431d1, after the last change that a run called
for: the write queue held as a packed array, so that sign-off's RTL reading
sees registers rather than a memory cell it cannot model. Coverage at freeze
is 98.9% of lines and 97.7% of branches at the top, and 100% of lines and
98.5% of branches at the partition (sign-off's coverage check, build folders
so_mem_top and the partition's clean rebuild), and CI runs the coverage check
from this commit on. A later RTL change needs a reason from a report, a
review or a failing test.

2.8 Top sign-off
----------------

The first full sign-off of the top (T3, before the counter clock gates) failed
on the RTL reading, which stopped at the write queue's unpacked array, on 25
unread APB inputs, on a crash of the placement check where rows had been
removed across the partition band, and on hold into the partitions' scan
inputs. The queue is now a packed array, the unread inputs are allowed with
their reason, and the flow keeps those rows.

The clean rebuild at the frozen RTL (T7) then failed electrical and held
slack open:

::

   FAIL  electrical   12 of 13 items passed
           fail port_buffers: 1 ports meet logic with no buffer or pad between: apb_psel
   OPEN  slack        36 of 42 items passed
           fail hold/func/FF: -0.011353 ns (at least 0), scan_in[37] to u_port1/scan_in[0];
           4 of 27842 endpoints miss

Setup repair behind the clock tree had removed the rebuffering around
apb_psel and its port buffer with it; the repair stage now gives every bare
input its buffer back. The hold misses were all on scan inputs into a
partition, which sign-off read up to 11 ps worse than the hold stage's
global-route estimates. A hold margin of 8 ps on every endpoint fixed them
but took the top's hold cells from 8.5% to 12.0% of the cell area, over the
10% limit, because every MAC input into a partition already needs about
100 ps of delay at the top. That run was stopped before sign-off. Each
partition scan input now gets one more HB1 delay cell after the repair
instead (T8), and the hold cells stay at 8.8%.

T8 passes electrical and every other check that ran, and leaves hold open
by 3.4 ps at FF on three endpoints, the top's own scan inputs into the first
flop of a chain (scan_in[3] to u_store0.read_q[191]). Those paths need the
same treatment as the partition scan inputs, or the ECO stage on sign-off's
parasitics, which is written (flow/ibuf/eco.tcl) but not yet part of the
signed flow.

2.9 Sign-off verdicts
---------------------

Both levels were rebuilt from a clean checkout at the frozen RTL (P8 at
commit 27cd7c1, T8 at commit 02e6432) and signed off in a clone without the
locked limits beside it, so the lock check printed N/A there; CI runs it on
every landing. Excerpts of the partition's run
(``signoff run signoff/ibuf_port.toml --record``):

::

   PASS  slack        36 of 36 items passed, 101 s
   PASS  lvs          7 of 7 items passed, 131 s
   PASS  clocks       16 of 16 items passed, 319 s
   PASS  ir           2 of 2 items passed, 394 s
   PASS  gatesim      24 of 24 items passed, 400 s
   PASS  drc          3 of 3 items passed, 438 s
   PASS  mutants      2 of 2 items passed, 470 s
   SIGNOFF PASS ibuf_port: 25 passed; not applicable: lock, frozen, macros, antenna

Excerpts of the top's run (``signoff run signoff/ibuf.toml``):

::

   PASS  electrical   13 of 13 items passed, 550 s
   OPEN  slack        40 of 42 items passed, 561 s
   PASS  lvs          7 of 7 items passed, 933 s
   PASS  routing      6 of 6 items passed, 1400 s
   PASS  ir           2 of 2 items passed, 1447 s
   PASS  drc          3 of 3 items passed, 2352 s
   PASS  clocks       16 of 16 items passed, 2507 s
   FAIL  levels       1 of 2 items passed, 0 s
   OPEN  record       0 of 1 items passed, 0 s
   SIGNOFF FAIL ibuf (not signed off): 26 passed; failed: levels; open: slack, reco

The levels check failed only on a pending row for the partition's earlier
failing report, which the clean rebuild's PASS made stale; the row is gone.
The top therefore stands open on hold (3.4 ps at FF on three scan inputs)
and on its record, which is written once hold is met. The top's setup slack
is +113.4 ps, its IR drop 1.58% (VSS) against 1.7%, and its power on the
workload 162.2 mW, of which the SRAMs' own Liberty figures are most.

2.10 A delay cell on the top's chain heads
------------------------------------------

Run T9 gave the first scan input of each of the top's own chains, where it
is driven straight from its port buffer, the same HB1 delay cell as the
partition scan inputs (five chain heads). Sign-off's slack check on that
layout (``signoff run signoff/ibuf.toml --only slack,electrical``) cleared
the misses on the chain heads but met new ones elsewhere:

::

   OPEN  slack        40 of 42 items passed
           fail hold/func/FF: -0.001788 ns (at least 0),
           u_store3.queue_q[169]$_DFF_P_/QN to u_store3.read_q[458]$_DFF_P_/SI;
           11 of 27842 endpoints miss, by 0.009037 ns in all

The change moved the placement and routing enough that eleven scan hops
inside a store unit, which had met by a few ps, now miss by up to 1.8 ps.
Patching single paths in the hold stage does not converge on these few-ps
misses, which come from the gap between the hold stage's global-route
estimates and sign-off's extraction. The change was not kept; the flow
stays at T8, and the fix is the ECO stage on sign-off's parasitics of the
routed layout (flow/ibuf/eco.tcl), which repairs hold with the same
parasitics that sign-off reads.

2.11 Hold margin in the partition
---------------------------------

Flat timing at the top can read hold inside a block 4 to 6 ps worse than the
block alone, so the partition's +4.6 ps at FF (P8) was too thin. Raising the
hold margins of the flow alone met +11 ps at FF but took the hold cells over
their limit of 10% of the cell area:

::

   margins 1/1/11 ps:    hold FF +11.0 ps, hold cells 10.7 %
   margins 6/6/11 ps:    hold FF +11.0 ps, hold cells 10.8 %
   margins 11/11/11 ps:  hold FF +11.1 ps, hold cells 11.3 %

(margins of the hold stage, global route and the routed ECO). Nearly all the
hold cells sat on scan hops between two clock leaves. Chains stitched by
location before the tree changed leaf on 108 to 322 of their hops, skew and
derate cost such a hop 5 to 10 ps, and 594 of the 699 unbuffered ones were
under 11 ps. The 703 hops within one leaf all met 11.6 ps with no cell,
because pessimism removal takes back the derates on their shared clock path.

The chains are now reordered by clock leaf right after the tree
(flow/ibuf_port/scan_order.tcl). Each chain keeps its flops, ports and
length, and each flop is followed by its nearest neighbour on the same leaf.
Leaf changes fell to 10 to 40 per chain. Hold keeps 12 ps in hand at global
route and 11 ps in the routed ECO. The hold stage stays at 1 ps, because 11 ps
there took 70 ps of setup from the region_free inputs. The floorplan now
stops if its rows would take the die over the outline goal of 2,720 um2; it
gives 108 of the 110 rows allowed.

Sign-off of run P9 (``signoff run signoff/ibuf_port.toml --record`` in a clean
clone at commit e32a2e6):

::

   SIGNOFF PASS ibuf_port: 26 passed
   hold FF func and shift +12.152 ps, u_packer.beat_high[181] to beat_high[110]/SI

The figures before and after are listed below.

==================================  ============  =============  =============
figure                              limit         P8             P9
==================================  ============  =============  =============
setup, func, SS                     0             +142.9 ps      +148.2 ps
hold FF, func / shift               0             +4.6 / +4.6    +12.2 / +12.2
hold TT / SS                        0             +10.2 / +21.2  +20.4 / +35.1
hold in the partitions, flat, FF    0             +4.7 / +6.5    +12.2 / +12.5
hold cells                          10% of area   8.33%          3.51%
SLVT                                32% of cells  0.19%          0.21%
IR drop, VDD / VSS                  0.3%          0.080/0.082%   0.080/0.080%
cells, synthesized / placed         21,300        7,082 / 11,112 7,082 / 9,408
die area                            2,720 um2     2,672.2 um2    2,672.2 um2
wire length                         none          41,707 um      46,386 um
==================================  ============  =============  =============

Flat timing (make flat-timing) was read on T8's top with P9's views, func
and shift at FF. The scan hops between leaf groups add 11% of wire length;
power on the workload is unchanged (1.758 mW at TT). The record row of
runs/signoff.csv is written by the final sign-off of both levels.

2.12 Word-packed regions and the second RTL freeze
--------------------------------------------------

The store path was revised so that a region stores words two to a row
across frame ends (Hippocampus-IBUF specification, section 2.2), because two
stored ports with 65 to 79-byte frames read only 977 beats per 1,000 cycles
with a beat per row (review finding S3). The synthesis of the revised top
(make synth-top, SS, with the partition's timing view) is listed below by
unit.

================  =========  =========
unit              beats      words
================  =========  =========
u_store0 to 3     5,790 each 12,635 each
u_output          2,171      1,630
u_apb             883        1,011
u_config          798        729
u_arbiter         13         12
top level         1,298      1,023
total             28,362     54,970
================  =========  =========

The total holds 24,204 registers and stays within sign-off's size check
(1.5 times the planned 56,000). The plan expected 41,900 to 46,100, because
it left out the inverters that keep register polarity and the head mux of
the read buffer (section 8 of the specification). Synthesis closes at SS
with +71.7 ps, on the arbitration loop (a read buffer's head position, its
head control mux, the request, the arbiter, the grant and the pop).

The first placement (run T10, make place-top) stopped in scan stitching:

::

   Error: stitch.tcl, 19 stitch: 23854 flops on core_clk need more than 24 chains of 500

The top now has 50 core_clk chains and one pclk chain, 99 chains in all with
the partitions'. Placed at SS with ideal clocks, scan flops, clock gates, OCV
and uncertainty, core_clk has +113.1 ps and the arbitration loop +115.2 ps
(u_store3 head position to u_store0 head position, 284 um), against the plan's
bar of about 50 ps.

The first routed layout of the revision (run T11, make final-top on P9's
views) ran out of hold buffers in the routed ECO:

::

   [INFO RSZ-0046] Found 2870 endpoints with hold violations.
   [ERROR RSZ-0060] Max buffer count reached.

Almost all were scan hops between two clock leaves inside the store units,
as in the partition (record 2.11). The top's chains are now reordered by
clock leaf after the tree with the partition's script (flow/scan/order.tcl),
which took leaf changes from 19,230 to 4,323. The hold stage then inserted
9,020 hold cells and the routed ECO 191, and the layout closed with +48.9 ps
of setup at SS and +5.7 ps of hold at FF in the flow's own reports, with hold
cells at 4.76% and SLVT at 6.18% of the cells.

The RTL is frozen again at commit 435a6fb. Coverage at this freeze is 99.06%
of lines and 98.08% of branches at the top, and sign-off's mutants check
caught 28 of 30 (all) and 18 of 20 (control) mutants (build folder
so_func_top). The survivors are a counter bit that needs 16,384 drops on one
port (a sharper counters run follows), a lost reset on one rx reset
synchronizer stage, a shortened configuration request and region_full stuck
at 0, the last three as in record 2.5.

2.13 Hold at FF at the top and the routed ECO
---------------------------------------------

On T8 sign-off left hold open at FF on three of the top's own scan inputs,
and flat timing and the clock figures missed by a few ps:

::

   fail hold/func/FF: -0.003431 ns, scan_in[3] to u_store0.read_q[191]$_DFF_P_/SI;
   3 of 27842 endpoints miss

On the failing path the hold stage's global-route estimate read +9.9 ps
where sign-off read -3.4 ps. Most of the 13 ps is the net from the port's
delay cell to the flop, listed below.

=========================  =========  ================
view of the net            wire cap   data path delay
=========================  =========  ================
hold stage estimate        5.67 fF    45.3 ps
flow's own extraction      3.86 fF    n/a
sign-off extraction        3.33 fF    35.9 ps
=========================  =========  ================

The platform's layer values price M4 to M6 capacitance 8 to 13% high and M2
resistance about a third high against sign-off's extraction of this top.
The hold stage now uses layer values fitted per layer over every routed net
of T8, which took the worst estimate error at FF from 17.3 to 13.7 ps. The
flow's final reports had also timed the routed top with no wires at all,
because the extraction was never read back; they now read it.

The flow's own extraction still reads 6.9% more capacitance than sign-off's,
and on endpoints under 10 ps at FF it times hold up to 4.3 ps better. A
routed ECO stage (flow/ibuf/eco.tcl, 15_eco) now runs after fill in the flow
that make signoff runs, and final.def, final.odb and final.gds are written
from it. In rounds of up to four it extracts, trims the scheduled clock
pins on extracted wires, repairs hold with 5 ps in hand, reroutes
incrementally and refills. It stops with an error on a hold miss, a
scheduled pin more than 20 ps off, a routing violation or an unwired net.
Two trims at an SRAM's edge had taken the VSS drop from 1.58 to 1.84%, so
new trims go in front of the pin's own driver. The SRAM pins that were late
at SS only had LVT trim buffers from global route, which slow more from FF
to SS than the SLVT tree; the ECO swaps or upsizes them.

The figures on T8's netlist with this flow (a complete top run and its
sign-off) are listed below.

===================================  =================  =================
figure                               T8                 T8 netlist, ECO
===================================  =================  =================
sign-off setup / hold FF             +113.4 / -3.4 ps   +127.1 / +5.1 ps
flat timing                          -5.4 ps FF         met, +4.6 ps FF
worst SRAM pin off schedule, SS/FF   23.7 / -26.9 ps    15.3 / -13.1 ps
core_clk skew, SS / FF               50.6 / 33.9 ps     30.8 / 20.8 ps
hold cells, top                      8.53%              8.77%
IR drop VSS / VDD                    1.58 / 1.22%       1.58 / 1.23%
===================================  =================  =================

The word-packed top of record 2.12 takes this flow unchanged; its figures
are those of the release run (record 2.14).

2.14 Release run
----------------

The release run is ``make signoff THREADS=8`` on a clean clone at commit
974521c, started on 2026-12-21 at 02:38 UTC (runs P10 and T12). Two earlier
starts were stopped. The first stopped at the top's hold stage:

::

   [ERROR STA-1000] build/ibuf_port/ibuf_port_FF.lib can't be read: No such file or directory

The top's stages read the partition's SS and FF timing views, but the
Makefile named only the SS view as their input, so a clean build reached
them before the FF view was written. The views now come first, and the
partition's sign-off runs beside the top's flow. The second start was
stopped because signoff/pending still held the top's hold row, which
sign-off fails once nothing fails under it.

Excerpts of both sign-off reports (``signoff run ... --record``, called by
make signoff):

::

   PASS  slack        36 of 36 items passed, 205 s
   PASS  drc          3 of 3 items passed
   PASS  ir           2 of 2 items passed
   PASS  mutants      2 of 2 items passed
   SIGNOFF PASS ibuf_port: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

   PASS  equiv        6 of 6 items passed, 281 s
   PASS  lvs          7 of 7 items passed, 1254 s
   PASS  slack        42 of 42 items passed, 1479 s
   PASS  ir           2 of 2 items passed, 2576 s
   PASS  drc          3 of 3 items passed, 3111 s
   PASS  clocks       16 of 16 items passed, 4895 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        4 of 4 items passed, 0 s
   SIGNOFF PASS ibuf: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The main figures are listed below; runs/signoff.csv holds every figure of
both runs.

===============================  ================  ================
figure                           ibuf_port, P10    ibuf, T12
===============================  ================  ================
setup slack, SS                  +147.8 ps         +69.9 ps
hold slack, FF, func and shift   +11.5 ps          +2.8 ps
IR drop                          0.080%            1.40%
die area                         2,672.2 um2       79,515.8 um2
synthesized / placed cells       7,096 / 9,418     54,982 / 77,900
standard-cell area               1,891.5 um2       14,143.1 um2
power, workload                  1.76 mW           170.4 mW
mutants caught, all / control    96.7% / 95%       96.7% / 90%
coverage, lines / branches       100% / 100%       99.1% / 98.6%
===============================  ================  ================

The top's first sign-off of the word-packed layout, in the build of run
T11, failed on equivalence: moving the scan output's last repeater to a new
last flop had rewired out_data[95], apb_prdata[17] and 14 registers, because
repair had shared that repeater with the flop's logic. Each chain now keeps
its stitched last flop last (flow/scan/order.tcl), and the release run's
equivalence check passes.

The top's timing views of the hand-off were first written without wire
delay, because the extraction was not read back before the timing model
(clock paths of 141 to 256 ps where the routed flops sit at 301 to 334 ps).
flow/handoff/top_views.tcl now reads it back, and the views of the release
build were written again with it (make handoff at the commit that fixed it);
make check-views loads all 22 views cleanly.

The project's own measurements of the release run (make measure, called by
make signoff) are listed below. The run ended with exit status 1 from the
first two.

=======================  ======  ==============================================================
script                   result  figure
=======================  ======  ==============================================================
make flat-timing         FAIL    hold met (+2.8 ps FF); the 500 ps reset bound into the
                                 partitions misses by 41.9 ps at SS (12 endpoints)
make clock-figures       FAIL    gated top flops reached at 357.6 ps at SS against 350 ps; every
                                 scheduled pin within 13.9 ps; skew 34.4 ps
make shares              PASS    hold cells 3.54% partition, 5.14% top; SLVT 0.21%, 5.56%
make idle-power          PASS    9.58% of full-load standard-cell power
make xprop, scan-sim     PASS    RTL, synthesized and routed netlists; 99 chains
=======================  ======  ==============================================================

Both misses stand in signoff/pending. The flat reset bound is counted from
the mean clock arrival, which the deeper tree of the word-packed top moved
later; the top's own sign-off times the same paths through the partition's
view and meets them. The gated flops' insertion exceeds the specification
by 7.6 ps.


2.15 The top's core_clk distribution
------------------------------------

Release 1.0 reached the top's flops behind root clock gates 357.6 ps after
core_clk at SS, against the specification's 350 ps. The clock path to the
latest flop of the placed tree of T12 (clock tree stage, SS, derates
included) showed where the time went.

==============================  ========  ==================================stage                           ps        note
==============================  ========  =========================================
port net                        22.6      a BUFx4 driving 17.9 fF, 66 ps edge
two root delay buffers          58.6      the first slowed by the port's edge
tree, four levels               137.1     BUFx16f and BUFx12, one stage of 47 ps
two balancing buffers, gate     67.6      fan-out of one, then the root clock gate
below the gate, two levels      54.8      wire to the pin included
total                           340.7     late arrival with 5% OCV
==============================  ========  =========================================

The port is assumed to have only a BUFx4 behind it, and the port's own net
carried the root delay, an outer partition's trunk and three SRAM trunks.
The root delay existed only so that the outer partitions' pins, about 310 um
away, could lead their flops by the partition's insertion. The distribution
is now built from that data flow (flow/ibuf/cts.tcl). A BUFx16f beside the
pin takes the clock, so the port net has one load. Each partition pin has
its own trunk from that buffer, three BUFx16f spread along the way, and the
SRAM pins hang on the pin buffer or anywhere on the tree. The tree's trunks
route on M6 and M7 (set_routing_layers -clock), and the root delay is gone.

On the first trial (run T13, ``make final-top`` from the release placement,
then ``scripts/clock_figures.sh ibuf`` on the flow's own extraction) the
latest flop is an ungated one at 293.5 ps at the clock tree stage. On its
path the port takes 9.1 ps, the pin buffer 28.4 ps, three tree levels
111.5 ps, three balancing buffers 78.7 ps and two leaf levels 63.1 ps. The figures before and after are listed below.

===============================  ================  ================
figure (SS unless named)         T12, release 1.0  T13, new tree
===============================  ================  ================
top flops, ungated               348.3 ps          288.3 ps
top flops behind root gates      357.6 ps          297.5 ps
partition flops                  344.1 ps          288.8 ps
SRAM clock pins                  259.1 ps          209.4 ps
skew, core_clk                   34.4 ps           28.6 ps
worst scheduled pin, SS / FF     11.6 / 13.9 ps    12.1 / 7.9 ps
trunk wire on M6 and M7          88%               98%
trunk / leaf wire                23.5 / 47.6 mm    23.8 / 47.5 mm
setup WNS, flow, SS              +48.9 ps          +73.0 ps
hold, flow, FF                   +5.7 ps           +6.6 ps
===============================  ================  ================

T12's figures are on sign-off's extraction and T13's on the flow's own, which
read the clock paths a few ps faster. The release run of record 2.20
measures the new tree on sign-off's extraction. The idea of moving the root
clock gates beside the root was not tried, because the gates already sit
high in the tree and their branches end with the ungated flops.

2.16 The reset bound
--------------------

Flat timing of release 1.0 missed the 500 ps bound from core_rst_n to the
partitions' reset synchronizers by 41.9 ps at SS. The reset inputs took
their input delay from ``at_mean_arrival``, a reference pin in the clock
tree, while the bound ignores clock latency, so the tree's insertion delay
was charged to the wire and the bound shrank whenever the tree got deeper.
The partition's timing view read the same paths about 110 ps better.

The specification now states what the bound protects and derives it
(section 4.2): two synchronizers of one domain must take a release at the
same or at adjacent edges, which allows a wire of up to 870 ps for
core_clk, and the bound is kept at 500 ps. The reset inputs take their
input delay from the clock's edge at the pin at both levels and in flat
timing, so the bound measures the wire. A review of this change (design
review, V1 to V3) found that the partition's own check then allowed the
whole 500 ps inside the partition, so the partition's reset pins carry the
top's share of 300 ps as input delay and its own wire is held to 200 ps. It
also found that the interface specification counted the reset windows from
the pins, where a wire shorter than the clock's insertion can move a window
by one edge, so the windows are now counted at the registers. On the T12 layout with the new
constraints (make flat-timing with sign-off's netlists and parasitics), the
worst path, core_rst_n to u_port0/u_rx_core_reset.stage2, has 225.0 ps of
delay and +295.8 ps of slack at SS and +359.1 ps at FF. Sign-off's sdc,
constrained, exceptions and clocks checks pass on the partition with the
new constraints (note: "timed by set_max_delay alone, with no port budget:
core_rst_n, rx_rst_n").

Through the partition's timing view the same path has +407.8 ps at SS and
+426.2 ps at FF. The difference, 112 ps and 67 ps, is the partition's own
core_clk insertion up to its synchronizer, which the view's setup arc
contains and the bound leaves out. A Liberty view has no arc that could
carry a bound that ignores clock latency, so the difference stays, and the
integration notes give it.

2.17 Word-packed cases, mutant survivors and a region at its limit
------------------------------------------------------------------

``make bench`` failed after the word-packed model revision, because the four
counterexamples of that model were in tests/cases in a packed format that
run cases could not read, and its list check reported them as left out:

::

   tests/cases/store.list differs from tests/cases/store_*.txt:
       2a3,6
       > store_free_deep
       > store_free_line_one_entry
       > store_free_one_entry
       > store_free_three_slots

Run cases now reads the packed format. Port 0 sends the frames that the
case's beats make up, each launched at its first beat's core cycle or as
soon as line rate allows, and the rival's requests become two-word frames
on ports 1 to 3 in turn. Each case is replayed once from empty regions and
then repeated for about 1,500 cycles behind a backlog on every port, and
every replayed frame must be delivered whole. Every case reads 1000 with two
or more ports holding ready stored data. Port 0 draining alone loses grants
in three of the four, as the model found, which the specification allows:

::

   case_store_free_deep: from empty regions, port 0 frames up to 22.9 ns after their cycle, 35 beats stored
   FIGURE case_store_free_deep_rate_permille 1000
   FIGURE case_store_free_deep_port0_alone_permille 968

Sign-off's mutants check at the top (``signoff run signoff/ibuf.toml --only
lock,design,bench,mutants``, build folder so_mut_top) had left three
survivors:

::

   note: survivor 8 (all): rtl/ibuf_reset_sync.sv:14: u_port1.u_rx_reset.stage2 is never reset
   note: survivor 98 (control): rtl/ibuf_apb.sv:130: 'config_request_q & config_acknowledge_seen' stuck at 1
   note: survivor 102 (control): rtl/ibuf_store.sv:223: u_store2.region_full stuck at 0 in '!region_full'

Survivor 98 drops the configuration request one pclk cycle after it rises,
so CFG_BUSY reads 0 in the second cycle after the write and 1 again in the
third. Run apb now reads STATUS in every pclk cycle across a transfer, in
two passes of back-to-back reads one cycle apart. A transfer is in flight
for at least four pclk edges, because the acknowledge crosses a two-flop
synchronizer both ways, so CFG_BUSY must read 1 in cycles 1 to 4 after the
write and must not return to 1 once it reads 0. The design reads 3 in
cycles 1 to 5 and 1 from cycle 6 on.

Survivor 8 takes the reset of the rx side one rx edge late, so the word
sampled at rx edge 1 after the fall is captured. It reaches the packer at
the third core edge after its FIFO write, and the core side discards every
word up to core edge 2 after the release, which is the fourth core edge
after that write or later at the minimum width of four rx cycles. No output,
counter or register can differ. Run resets_rx now resets every port for
exactly four rx cycles with a frame open, a two-word frame whose start is
sampled at rx edge 1 and a frame whose start is sampled at rx edge 2 after
the release, and the bench fails any rx reset shorter than four rx and four
core cycles, the condition on which the argument rests.

Survivor 102 lets a row be written into a full region. That needs more than
256 claimed rows, which admission prevents, so no write meets a full region.
Run admission now holds port 0 at its admission limit of 232 claimed rows,
with odd and even-word frames and fill thresholds of 229, 233 and 256, and
fails if the claimed rows that the bench can prove of any port pass 256. The
region cannot fill to 256 rows by traffic, because its port is granted at
least one beat in four cycles:

::

   admission limit: port 0 admits with region_free down to at most 26 and drops with it up to at least 18, threshold 24
   admission limit: first drop port 0 frame 99 (NORMAL, 65 bytes, 3 words) at 11589.9 ns, region_free 10 to 19, rx_fill up to 2, OCCUPANCY 233 read 0.0 ns away
   admission limit: port 0 claims at least 240 rows at its peak
   admission limit: port 0 admits 61 and drops 13 frames, OCCUPANCY peaks at 238 of 256 rows

The figures before and after are listed below (``signoff run ... --only
lock,design,bench,mutants,coverage``, build folders so_mut_top,
so_top_after and so_port_after). The coverage figures and the partition's
mutants before are those of the release run.

===============================  ==============  ==============
figure                           before          after
===============================  ==============  ==============
make bench                       fails, 4 cases  passes
word-packed cases replayed       0 of 4          4 of 4
mutants, ibuf, all / control     29/30, 18/20    29/30, 19/20
mutants, ibuf_port               29/30, 19/20    29/30, 19/20
coverage, ibuf, lines / branches 99.1% / 98.6%   99.06% / 98.56%
coverage, ibuf_port              100% / 100%     100% / 100%
peak OCCUPANCY in the bench      237             238
bench runs, CPU time together    29.2 s          32.5 s
===============================  ==============  ==============

Survivors 8 and 102 stay, each listed with its argument in the known limits
of the Hippocampus-IBUF specification (section 9.3). The partition's two
survivors are the FIFO's full-close path, as in record 2.5. The exact cycles
of the three word-packed cases without a word credit are not replayed, because
they offer port 0 more than a MAC sends at line rate.

2.18 Activity names without a driven net
----------------------------------------

The idle-power run of release 1.0 annotated 119,076 nets from the idle
run's activity and reported 8,648 names that match no driven net of the
netlist. The script now resolves each of them (scripts/idle_power.tcl). On
the release layout (T12, idle run of record 2.14) they are:

==========================================  =======  ========================================
kind                                        names    why the activity is not lost
==========================================  =======  ========================================
nets on the far side of a partition pin     4,164    the driver is annotated under the net's
                                                     name on its own side of the pin
ports inside the SRAM simulation models     4,484    the model's own view of the macro pins,
                                                     whose nets outside are annotated
constant nets                               0
lost, toggling with no annotated driver     0
==========================================  =======  ========================================

The far-side names are the partition's input nets seen from inside
(rx_data, scan_in, cfg_* and region_free) and the top's nets driven by a
partition's outputs, named netNNNN at the top. A name that toggles and is
neither counts as lost, and a run with a lost name gives no verdict. With
one switching net of the idle run renamed by hand (u_store0._03069_, 971
toggles), the script reported it as lost and the ratio had no verdict.

2.19 Extraction fitted to sign-off's
------------------------------------

The router's extraction of the top read 7.0% more wire capacitance than
sign-off's (13.8% at the partition), and timed near-zero hold paths at FF
up to 4.9 ps better, so the routed ECO's 5 ps ended at +2.8 ps in sign-off
(T12). Sign-off extracts with OpenRCX from the platform's rules. The router
reads the same rules with an extractor of its own, which prices a wire
with neighbours beside it and metal above or below it 4 to 7% higher (test
layouts of one M4 wire; a lone wire agreed within 0.2%). Re-extracting each
layer of T12 with its tables halved, in both extractors, gave each layer's
share: M2 +21.2%, M3 +9.6%, M4 +7.2%, M5 +4.7%, M6 +8.7% and M7 +1.3% at
the top. Resistance agreed on every layer.

flow/common/rcx_rules.tcl writes a copy of the platform's rules into the
build folder with each layer's coupling and fringe columns scaled, by
factors of each level committed in the script, and every extraction of the
flow at both levels reads it. On a layout not used for the fit the total
capacitance is within 0.2% of sign-off's and every layer within 0.04%; the
median error per net fell from 8.0% to 1.7%.

The routed ECO and final stages were run again from T12's filled database
with the fitted extraction (``make eco-top final-top``), then sign-off's
slack check alone.

======================================  ==============  ==============
figure                                  T12, unfitted   rerun, fitted
======================================  ==============  ==============
top wire capacitance against sign-off   +7.0%           -0.2%
hold cells added by the ECO             305             351
FF hold, flow's own figure              +6.6 ps         +6.4 ps
FF hold, sign-off                       +2.8 ps         +4.1 ps
SS setup, sign-off                      +69.9 ps        +70.1 ps
worst 10 FF hold ends, flow less        +3.5 / +4.9 ps  +3.0 / +4.3 ps
sign-off, mean / max
======================================  ==============  ==============

Capacitance was only a small part of the hold gap. Sign-off keeps each
straight segment as one resistor with its capacitance at the far end, while
the router's extractor cuts wires into pieces of about 50 ohm, so behind
long M6 and M7 clock segments sign-off reads up to 4.7 ps more wire delay.
No rules file can fit that, and the ECO keeps its 5 ps margin for it. The
timing of the ECO on OpenRCX's own parasitics was not tried. The partition
flow was not run again in this study; its re-extracted P10 layout came to
-0.2% of sign-off's capacitance. The agreement of the top's hand-off views
with sign-off is given in the integration notes, section 9.
