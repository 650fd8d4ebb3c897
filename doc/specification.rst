==============================
Hippocampus-IBUF specification
==============================

1 Design
========

Hippocampus-IBUF is the ingress buffer in front of one ingress pipeline of
the switch. Four 200GbE MACs deliver 256-bit words at 781.25 MHz, and the
block gives the pipeline one 512-bit beat per core_clk cycle at 1.25 GHz
(640 Gb/s). Four ports at line rate offer 800 Gb/s, so the output is
oversubscribed 1.25:1, and the excess is held in a 16 KB region per port.

A beat is sent straight to the output when its port has nothing stored and
the beat wins arbitration. This is the bypass path. A beat that loses is
written to its port's region, and every later beat of that port follows it
there until the region has drained. This is the stored path. Beats of one
port therefore leave in the order in which they arrived.

The block is built in ASAP7 as a top level that contains four placements of
one hardened port partition. The ports, registers and rules seen from outside
are given in the Hippocampus-IBUF interface specification.

1.1 Levels
----------

The two levels are listed below with their synthesized cell counts
(section 8).

========== ========= ======================= ============================================ ===================
Level      Module    Instances               Contents                                     Cells
========== ========= ======================= ============================================ ===================
Partition  ibuf_port u_port0 to u_port3      MAC capture, clock-crossing FIFO, packer,    7,184 each
                                             admission, fill status, port counters
Top        ibuf      one                     four store controllers, 12 SRAM macros,      55,609 of its own
                                             arbiter, output mux, APB registers, MAC
                                             bus isolation
========== ========= ======================= ============================================ ===================

The parameters are listed below. Every instance uses these defaults, so the
partition is hardened once. The package ibuf_pkg holds the sizes shared by
both levels.

========== =============== ===== ============================================================
Module     Parameter       Value Meaning
========== =============== ===== ============================================================
ibuf_port  FIFO_DEPTH      10    FIFO entries, 6 to 10 allowed
ibuf_store QUEUE_ENTRIES   2     rows in the write queue, behind the hold register and P
ibuf_store READ_SLOTS      4     row slots in the read buffer
========== =============== ===== ============================================================

1.2 Units
---------

Each unit is one module. The units of the partition are listed below.

================== ===================== ==========================================================
Unit               Clock                 Function
================== ===================== ==========================================================
port_rx_capture    rx_clk                Registers the MAC bus on every rx_clk edge.
port_cdc_fifo      rx_clk, core_clk      FIFO_DEPTH word entries of 264 bits that carry the words
                                         into core_clk.
port_packer        core_clk              Packs two words, or a frame's odd last word, into a beat
                                         and applies the frame rules.
port_admission     core_clk              Admits or drops each frame at its first word and numbers
                                         the admitted frames.
port_fill_status   core_clk, rx_clk      Turns region occupancy into the 2-bit rx_fill level.
port_counters      core_clk              Holds the five 32-bit frame counters of the port.
================== ===================== ==========================================================

The units of the top are listed below.

================== ===================== ==========================================================
Unit               Clock                 Function
================== ===================== ==========================================================
ibuf_store         core_clk              One per port. Beat and hold registers, pending word,
                                         row write queue, region counters and macro control.
ibuf_read_buffer   core_clk              One per port, in ibuf_store. Row slots read ahead of
                                         the grants, beat rebuild, staging and read registers.
ibuf_arbiter       core_clk              Round-robin over the four ports, each raising either a
                                         bypass or a stored request.
ibuf_output        core_clk              4:1 AND-OR mux of the read registers and the output
                                         register.
ibuf_apb           pclk                  APB registers, configuration shadow, request side of
                                         the configuration transfer and counter reads.
ibuf_config        core_clk              Core copy of the configuration and counter snapshot.
ibuf_rx_isolate    none                  One per port. Holds the MAC data and sideband at zero
                                         while rx_valid is 0, ahead of the partition's pins.
================== ===================== ==========================================================

Clock gates, synchronizers, reset synchronizers and SRAMs are used only
through the wrappers ibuf_clock_gate (ICGx2_ASAP7_75t_L), ibuf_sync (two
flops), ibuf_reset_sync (asynchronous assertion, synchronous release),
ibuf_sram_beat (fakeram7_256x256) and ibuf_sram_ctrl (fakeram7_256x32).

2 Data path
===========

2.1 Port partition
------------------

The capture register takes the MAC bus on every rx_clk edge. Its valid flop
runs on the ungated clock. The 264 bits of data and sideband sit behind a
root clock gate that opens when rx_valid is 1, so an idle port clocks almost
nothing.

The FIFO holds FIFO_DEPTH entries of 264 bits (word, start, end, bytes,
error). A one-hot write token opens the clock gate of one entry per
write. The write and read pointers count modulo 2 x FIFO_DEPTH in a Gray code
cut from the middle of the reflected code, which changes one bit on every
step, the wrap included, at every depth from 6 to 10. Each pointer crosses
through a two-flop synchronizer, and the core side reads through a
FIFO_DEPTH:1 mux.

The packer reads a word in every core cycle in which the FIFO holds one. It
forms a beat from two words, or from a frame's odd last word, and can send
beats in consecutive cycles. It also enforces the frame rules (runt,
oversize, a start while a frame is open, words outside a frame).

Admission decides at each frame's first word. A frame is admitted when its
port is enabled and the free entries of the region, less the beats still on
their way to it, reach the larger of 24 beats and the programmed threshold.
Twenty-four beats hold one 1,536-byte frame, so an admitted frame always fits
and software can only add headroom. Each admitted frame takes the next 16-bit
sequence number of its port.

The fill status compares the region occupancy with three thresholds and
sends the resulting level to the MAC as rx_fill for pause generation. The
level rises as soon as a threshold is reached but falls below it only once
the occupancy is min(T, 24) rows under the threshold T, so that a port held
at a threshold does not make its MAC send a stream of pause and resume
frames (interface specification, sections 7.2 and 7.3). While the port is
disabled the fill status takes the counts reached and held as 3, so a
disabled port asks its MAC to pause instead of sending frames that would be
dropped. A core reset starts the target and the level at 3, and the core's
copy of the configuration resets with every port disabled, so rx_fill reads
3 from the core reset until the first transfer after the release enables
the port (interface specification, section 7.4).

2.2 Top
-------

The store controller of each port sits in the channel between that port's
word macros. Every partition output is registered again in the top before
use, and the top drives every partition input from a register, apart from
the MAC bus and the clocks and resets.

Each MAC data and sideband pin goes through an AND gate with its port's
rx_valid (ibuf_rx_isolate) before it reaches the partition. The partition
uses these bits only in a word with rx_valid set, so the gate changes no
word that it takes. Only the values loaded into the capture register while
rx_rst_n is low, which are never read, become 0. A MAC may drive any value
on its bus between words, and the gate keeps the wires, the hold delay
cells and the capture register's inputs behind it still while the port
idles. Each pin drives its port buffer and the gate alone, and the hold
delay of the MAC inputs lies between the gate and the partition (section 7).

The beat register of the store controller takes each beat from the
partition, at most one per cycle, and a hold register copies it on the next
edge, so every beat is present for two cycles. In the cycle after the beat
register is loaded the arbiter sees a bypass request from the port when the
beat is valid and the port is not stored. A beat that is not granted a
bypass, or that arrives while the port is stored, is a stored beat. It
enters the port's stored stream from the hold register in the next cycle.

2.2.1 Words and rows
^^^^^^^^^^^^^^^^^^^^

A region stores the words of its port's stored stream, two to a row and
across frame ends. Word k of the stream goes to row (k / 2) mod 256, half
k mod 2. Half 0 is the low word macro and half 1 the high word macro. A beat
holds two words, or one when it is a frame's odd last word. A beat is one
word exactly when end is set and its byte count is 1 to 32. Word 0 of a beat
is its data[255:0] and word 1 its data[511:256].

Each word carries an 8-bit control field {start, end, error, bytes[4:0]},
where bytes 0 means 32. A beat's start goes to its first word, its end to its
last word, and its error to both. In a beat of two words, word 0 has bytes 0
and word 1 has the beat's bytes[4:0]. A one-word beat gives its word the
beat's bytes[4:0].

The control macro holds one 32-bit word per row, listed below.

======== ================= ========================================================
Bits     Field             Meaning
======== ================= ========================================================
[7:0]    control of half 0 {start, end, error, bytes[4:0]}
[15:8]   control of half 1 {start, end, error, bytes[4:0]}, or start and end both set
                           when the half is empty
[31:16]  seq               sequence number of the frame that holds half 0
======== ================= ========================================================

A start in half 1 belongs to the frame after the one in half 0, and its
number is seq + 1 modulo 65,536. This holds because a port numbers its
admitted frames consecutively and every admitted frame of a stored port
passes through its stored stream. Every frame has at least two words (the
partition drops one-word frames), so a row holds at most one start, and no
word carries both start and end. Every row therefore carries its own
numbers, including the rows of a frame that became stored in its middle.

A frame that is closed early (a start while it is open, or its port's rx
reset) ends with a closing beat marked end and error. When the frame has
sent no beat yet, the packer still holds its first word W, and the closing
beat carries W and a second word, with start, end and error. Its byte count
is never 1 to 32 (it is 0, or 33 to 63 when the FIFO presents an end word in
that cycle), so the beat is two words. W is therefore stored with start and
the second word with end and error, never as a single word with start and
end, which would read as an empty half. The rule holds also when rx_rst_n
closes a frame whose only word is in the packer while its port is stored
with a full pending word, the case that make close-bench drives.

2.2.2 Write side
^^^^^^^^^^^^^^^^

Each port has a pending word P, with its frame's sequence number. A stored
beat in the hold register joins P as listed below.

=========== ============= ============================= ============
P before    Stored beat   Row formed                    P after
=========== ============= ============================= ============
empty       two words     {word 0, word 1}              empty
empty       one word      none                          word 0
word        two words     {P, word 0}                   word 1
word        one word      {P, word 0}                   empty
=========== ============= ============================= ============

Each stored beat therefore forms at most one row, and the write queue holds
rows. When P holds a word, no stored beat is in the hold register, the write
queue is empty and the region holds no unread row, P is written alone as a
half row (a flush), with half 1 marked empty. The next word starts a new
row. A flush happens whenever the read side has caught up with the writes,
including the gap between short frames of a port without backlog. It wastes
half a row and one macro cycle.

A formed row is written in the same cycle when the macros are free and the
write queue is empty, and waits in the write queue otherwise. The queue holds
QUEUE_ENTRIES rows and is written oldest first in the port's free macro
cycles. When the queue is full and another row is formed, the oldest queued
row is written in that cycle whatever the read side asks (a forced write).

2.2.3 Read side
^^^^^^^^^^^^^^^

Each port has a read buffer of READ_SLOTS row slots after its macros. A row
read is issued ahead of the grants, from registered state, when the region
holds an unread row, a slot is free for it counting the slots that rows
already issued will take, and no forced write takes the macros. Reads have
priority over queued writes otherwise. A read's data are captured into the
slot at the edge after the read.

Beats are rebuilt at the buffer head. The head word starts a beat. When it
has end set the beat is that word alone, and otherwise it is the head word
and the next word. The rebuilt beat has the start and error of its first
word, the end of its last word, and bytes {bytes = 0, bytes} of its word for
one word or {bytes != 0, bytes} of its last word for two. Its sequence
number is the row's seq, plus 1 when its first word is a start in half 1.
These are exactly the beats that the partition sent, apart from data[511:256]
of a one-word beat, which is undefined.

The port raises its stored request when the buffer head holds a complete
beat. The request comes from registered state, and a grant pops the beat in
the same cycle, so the grant, the stored flag and the next request close in
one core cycle. At 0.8 ns this loop is closed by structure. The buffer's
ready is a register (ready_q), whose next value each column computes for
both outcomes of the grant, and the request register of every port sits in
the arbiter (request_q), loaded from the column's two next requests by the
grant. The grant is then the last select of every register that it moves,
so within one cycle the grant crosses the die once, into the columns, and
the two next requests cross once, into the arbiter. The head's control
flags are read through a copy of the one-hot head position, so that the
512-bit word selects do not load the same register. Four slots let a port that is granted in every cycle drain
at one beat per cycle with the two-edge read latency, at either word
alignment.

2.2.4 Output path
^^^^^^^^^^^^^^^^^

At the grant edge a stored beat moves from the buffer head into a staging
register, and at the next edge into the read register. A bypass beat moves
from the beat register into the hold register at the grant edge, and into
the read register at the next. Both paths therefore take two edges from the
grant, and beats granted in different cycles never reach their read
registers at the same edge. A 4:1 AND-OR mux of the four read
registers feeds the output register, with out_port taken from the mux's
one-hot select.

A port is stored while any of its words is in the hold register as a stored
beat, in the write queue, in P, in the region, in a read in flight or in the
read buffer, or while its beat register holds a beat and the port is
stored. The flag is updated from the grant in the same cycle. A port raises
either a bypass or a stored request, never both, so the arbiter sees one
request per port. It grants at most one per cycle and moves its pointer past
the granted port. The last stored beat of a port reaches its read register
one edge before a later beat of the port can, so order per port holds.

2.2.5 Region and room
^^^^^^^^^^^^^^^^^^^^^

Region n consists of two fakeram7_256x256 macros (half 0 and half 1) and one
fakeram7_256x32 macro (control and seq) at one 8-bit address: 256 rows of
two 32-byte words, 16 KB. Each macro performs one operation per cycle, and
its read data are captured at the edge after the read.

The top returns region_free[n] to partition n from a register, in rows of
two words (64 bytes, the size of a beat). It is 256 less the rows in the
region, the rows in the write queue, and one row for each of P, a stored beat
in the hold register and a valid beat in the beat register. The beat
register is counted even when its beat will bypass, which keeps the figure
one cycle ahead of the grant and never too high. Counting P and each beat as
a whole row bounds the rows that they can still form, flush included, so an
admitted frame of 24 beats always finds its rows. A beat that the partition
sends at core edge e is in the beat register from edge e + 1 and is counted
in region_free from edge e + 2, so the partition's admission counts it as in
flight at its next two margin edges only (interface specification, section
7.1). The figure is held at 0 if
the sum passes 256. Occupancy, the fill thresholds and the admission
threshold use the same unit. At 0.8 ns the room of the region, 256 less its
rows, is a register of its own (region_room_q) stepped with the write and
read pointers, so that region_free is one short subtract of the few rows
outside the region.

2.2.6 Configuration
^^^^^^^^^^^^^^^^^^^

The core's copy of the configuration (u_config) sits in the north-west of
the die beside the APB. Each port's part of it (enable, admission threshold
and three fill thresholds, 37 bits) passes one register stage
(u_config_stage{n}) placed just above the partition's cfg_* pins, so the
wire across the die has a cycle of its own and the partition's inputs come
from a register a few um away. The stage is clocked through a clock gate in
the cycle after the copy changes and while the core is in reset, and resets
with the core to the register map's values with the port disabled.

Inside the partition the admission threshold passes two registers (the floor
of one longest frame, then the margin) before the decision, and the enable is
delayed by two registers to land with it, so that every admission decision
uses one transfer's enable and threshold together. The cycles at which a
transfer takes effect are given in the interface specification, section 9.4.

The partition's cfg_* input budget follows from the short hop alone, not
from the core period, and is derived below at SS.

========================== ======== ==========================================
Item                       Delay    Basis
========================== ======== ==========================================
stage clock to output      50 ps    scan flop of the top into one buffer load
buffer and wire            40 ps    up to 20 um on M2 to M4 into the pin
placement margin           60 ps    region edge to the farthest cfg_* pin
cfg_* input budget         150 ps   sum, against 300 ps for region_free, which
                                    comes from the store column
========================== ======== ==========================================

The budget is the same in both grades (section 4.1). At placement at 0.8 ns
the partition reads +73.2 ps on its cfg_* inputs.

Hold on the hop is short by nature, since the stage and the partition's first
registers are clocked at the same time. The top's hold repair therefore
keeps a reserve of 10 ps on every cfg_* pin at FF beyond the limit, which
covers the largest measured margin of the partition's timing views (9 ps,
integration notes, section 9.2), so that a later change to the partition's
views does not turn this hop into a hold miss.

2.2.7 Partition port budgets
^^^^^^^^^^^^^^^^^^^^^^^^^^^^

Every core-side path across the partition boundary runs from a register at
one level to a register at the other. The partition's constraints bound its
own share by the input or output delay of the pin, and the rest is the top's
hop between the pin and its register in the store column or the
configuration stage. Both sides and the hop must fit the core period less
its setup uncertainty, 800 - 24 = 776 ps. The budgets of both grades are
listed in section 4.1.

In release 2.0 at 1.0 ns the partition's share of region_free into the
admission margin was 1,000 - 30 - 400 - 161.2 = 408.8 ps at placement. With
the same budget of 400 ps at 0.8 ns it would have 800 - 24 - 400 = 376 ps,
and the path would miss by 32.8 ps. The region_free budget is therefore
300 ps. In the baseline at 0.8 ns (runs P21 and T24) the partition then
reads +68.3 ps at placement, and the top's hop from the store column
register to the partition pin reads +270.9 ps at the top's placement with
the partition's timing view.

The beat_* and cnt_* outputs keep 400 ps. The partition's own share of them
is about 180 ps (+195.6 ps at placement), and the top's worst path from these
pins reads +101.4 ps at placement.

2.3 Pipeline
------------

The bypass pipeline is listed below for the first beat of a frame, whose two
words are the frame's first two MAC words. Rx edges are counted from the edge
at which the MAC launches the first word, core edges from the first core edge
that takes the synchronized write pointer.

===== ============ ======== =====================================================
Level Edge         Clock    Action
===== ============ ======== =====================================================
MAC   rx 0         rx_clk   The MAC launches word 1.
Part. rx 1         rx_clk   The capture register takes word 1.
Part. rx 2         rx_clk   Word 1 is written to its FIFO entry, the write
                            pointer steps, and word 2 is captured.
Part. rx 3         rx_clk   Word 2 is written and the write pointer steps again.
Part. core 1       core_clk The first synchronizer stage takes the pointer.
Part. core 2       core_clk The second stage makes word 2 visible to the packer.
Part. core 3       core_clk The packer reads word 2 and the partition's beat
                            register takes the beat.
Top   core 4       core_clk The store controller's beat register takes the beat.
                            The arbiter grants the bypass in the following cycle.
Top   core 5       core_clk The hold register takes the beat.
Top   core 6       core_clk The read register takes the hold register.
Top   core 7       core_clk The output register takes the beat and out_valid rises.
===== ============ ======== =====================================================

Word 1 has been read into the packer before core edge 3 because its pointer
crossed one rx cycle earlier. A stored beat also takes three core edges from
its grant: the staging register takes it at the grant edge, the read register
at the next edge and the output register at the edge after that. A port's
last stored beat reaches its read register at least one edge before a later
beat of that port can.

2.4 Bypass latency
------------------

The latency runs from the MAC's launch of a frame's first word to the rise of
out_valid with the beat that holds it, as defined in the interface
specification, section 6.3. The limit is four rx_clk and eight core_clk
periods, 4 x 1.28 + 8 x 0.8 = 11.52 ns.

The write pointer for word 2 leaves at rx edge 3, 3 x 1.28 = 3.84 ns after
launch, and reaches the synchronizer after the crossing delay d. The first
core edge that holds the new pointer follows within one core period of its
arrival. This covers an edge just before the arrival as well as an edge at
the arrival whose first stage resolves to the old value. Six more core edges
follow (section 2.3). The latency is therefore at most

   3 x 1.28 + 7 x 0.8 + d = 9.44 ns + d.

The write pointer's crossing is bounded to half a core period, 400 ps
(section 4.1), so d lies well inside one core period and the latency stays
below 3 x 1.28 + 8 x 0.8 = 10.24 ns. This leaves at least 1.28 ns, one rx
period, against the limit. The later words and beats of a frame follow at
the MAC rate and do not add to the figure.

3 Throughput
============

A region performs one macro operation per cycle, so the row reads and row
writes of one port together cannot exceed one per core cycle. Because a
region stores words two to a row across frame ends, a frame of W words costs
W / 2 row writes and W / 2 row reads, whatever its length.

At line rate a frame of B bytes occupies (B + 20) x 8 / 200 ns of the MAC
(20 bytes of preamble and gap), and never less than its ceil(B / 32) words
at 1.28 ns each. The MAC bus carries at most one word per 1.28 ns, so a port
never brings more than 0.8 / 1.28 / 2 = 0.3125 rows per core cycle. The
macro operations of one port are listed below for two stored ports sharing
the output, each granted every other cycle.

========== ===== ============ ============ =========== ==========
Frame      Words Frame period Rows written Rows read   Operations
========== ===== ============ ============ =========== ==========
64 bytes   2     3.36 ns      0.238        0.500       0.738
65 bytes   3     3.84 ns      0.313        0.375       0.688
79 bytes   3     3.96 ns      0.303        0.375       0.678
80 bytes   3     4.00 ns      0.300        0.375       0.675
129 bytes  5     6.40 ns      0.313        0.417       0.729
1518 bytes 48    61.52 ns     0.312        0.500       0.812
========== ===== ============ ============ =========== ==========

Rows written are words per core cycle over two. Rows read are half the words
of the beats that the port sends in half the cycles (a 65-byte frame is a
beat of two words and one of one), and do not depend on the period. With
three or four stored ports each port is granted at most every third cycle
and needs at most 0.65 operations. The output therefore carries one beat per
core cycle while two or more ports hold stored data, at every frame length.
At 1.0 ns a port brings up to 0.391 rows per core cycle, and the table's
largest figure is 0.890 operations (1,518 bytes).

The margin is spent in short runs. A forced write takes a read cycle, and a
flush takes half a row. The read buffer holds up to two beats beyond the one
being granted, so the other stored port can be granted for up to four
consecutive cycles while one port's read waits. The testbench measures the
rate with two and three stored ports at every frame length class (section
9.2), and the locked goal reads the lowest figure.

4 Clocks, resets and modes
==========================

4.1 Clocks
----------

Every clock is created on the top port of the same name, and in a partition
on core_clk and rx_clk. The clocks are listed below. Setup uncertainty is 3%
of the period and hold uncertainty is 10 ps in both modes.

============== ================= =========== ============ ============== ==============
Clock          Source            func period shift period setup (func)   setup (shift)
============== ================= =========== ============ ============== ==============
core_clk       switch PLL        0.80 ns     10 ns        24 ps          300 ps
rx_clk0 to 3   MAC of port n     1.28 ns     10 ns        38.4 ps        300 ps
pclk           management fabric 10 ns       10 ns        300 ps         300 ps
============== ================= =========== ============ ============== ==============

All clocks are asynchronous to each other in both modes. Every crossing is
constrained by a maximum delay that ignores clock latency, together with a
hold false path, not by clock groups.

The design is built in two grades. Release 3.1 is the 1.25 GHz grade and
release 2.1 the 1.0 GHz grade. Release 2.1 lacks release 3.1's repairs: it
can drop a frame that finds exactly the admission threshold, its APB outputs
change at the fall of core_rst_n or preset_n itself, and its MAC bus has no
isolation gates. The rx clocks, pclk and the 100 MHz scan shift are the
same in both, and so are the levels, pins, edges, modes and outline goals.
Every figure that follows from the core period is listed below for both
grades.

========================== ================== ================== ==================================
Item                       1.0 GHz grade      1.25 GHz grade     Basis
========================== ================== ================== ==================================
core_clk period            1.0 ns             0.8 ns
setup / hold uncertainty   30 / 10 ps         24 / 10 ps         3% of the period, and 10 ps
core scan ports, func      400 ps             320 ps             40% of the period
request, acknowledge       1,000 ps           800 ps             one core period
vector, snapshot           2,000 ps           1,600 ps           two core periods
Gray pointers, fill level  500 ps             400 ps             half a core period
FIFO entry read            1,000 ps           800 ps             one core period
reset, pin to synchronizer 500 ps (300 + 200) 400 ps (250 + 150) half a core period, top's and
                                                                 partition's shares (section 4.2)
region_free input          400 ps             300 ps             partition's path at placement
                                                                 (section 2.2.7)
beat_*, cnt_* outputs      400 ps             400 ps             partition's path at placement
                                                                 (section 2.2.7)
cfg_* inputs               150 ps             150 ps             the hop alone (section 2.2.6)
out_* output delay         550 ps             550 ps             parser's first stage, fixed
out_* left inside          420 ps             226 ps             period less 550 ps and setup
                                                                 uncertainty
bypass latency limit       13,120 ps          11,520 ps          4 x 1.28 ns + 8 core periods
                                                                 (section 2.4)
output rate                512 Gb/s, 1.56:1   640 Gb/s, 1.25:1   one beat a core cycle, against
                                                                 800 Gb/s offered (section 3)
SRAM power for IR          12 and 3 mW        15 and 3.75 mW     one access a core cycle
                                                                 (section 7)
idle power                 15% of full load   15% and 6.19 mW    package's idle budget (section 7)
clock tree, cell shares    limits             same limits        absolute
========================== ================== ================== ==================================

Setup uncertainty stays 3% of the period, 24 ps at 0.8 ns, and hold
uncertainty 10 ps. The ports of the core scan chains have 40% of the period
in func mode, 320 ps. A configuration or counter request and its acknowledge
each carry one bit into a synchronizer and are bounded to one core period,
800 ps. The configuration vector and the counter address are held while the
request is high and taken two core edges after the request's first stage,
and the counter snapshot is held until the next request, so both are
bounded to two core periods, 1,600 ps.

The Gray write and read pointers and the fill level are bounded to half a
core period, 400 ps, under the shorter of their two periods, so that at most
one step is in flight on the crossing and wire delay takes little of the
latency margin. A FIFO entry is read at least two core cycles after its
pointer step is sampled, so its bound of one core period, 800 ps, leaves a
cycle in hand.

The out_* output delay stays 550 ps, since the parser's first stage across
the die does not move. It leaves 800 - 550 - 24 = 226 ps from the mean clock
arrival at the output registers. The limits on insertion delay, skew, the
scheduled arrivals and the shares of hold cells and SLVT cells are the same
in absolute terms in both grades.

4.2 Resets
----------

The core domain and the rx side of each port have their own reset
synchronizer (ibuf_reset_sync), which asserts asynchronously and releases
synchronously. The pclk side samples preset_n and core_rst_n with plain
two-flop synchronizers (ibuf_sync), because apb_pready, apb_pslverr and
apb_prdata must change only after pclk edges, and a synchronizer that
cleared at the fall would change them between edges. Every other flop resets
synchronously, because ASAP7's scan flops have no asynchronous reset. A synchronous reset needs clock edges, so every root
clock gate is open while its domain is in reset, and valid and state flops
run on ungated clocks. Only words and their sideband, which are qualified by
an ungated valid flop, sit behind gates and have no reset.

The effect of each reset alone is listed below. The windows after each
release, counted in each domain's own cycles, are given in the interface
specification.

============ ========================================= =========================================
Reset        Clears                                    Effect on the other domains
============ ========================================= =========================================
core_rst_n   region counts, stored flags, arbiter,     out_valid is 0. Every FIFO write side is
             output, every partition's core side and   held in reset, MAC words are ignored and
             FIFO read side, sequence numbers,         rx_fill reads 3. Counter reads over APB
             counters, the core copy of the            get PSLVERR. After release the pclk side
             configuration                             sends the programmed configuration again.
rx_rst_n{n}  capture register of port n, its FIFO      The core side of port n flushes the FIFO
             writes                                    and closes an open frame with one beat
                                                       marked end and error. Other ports run on.
preset_n     APB registers, to their defaults          The core keeps its configuration until
                                                       the defaults are sent after release.
============ ========================================= =========================================

The FIFO write pointer and write token reset only from core_rst_n, through a
synchronizer on rx_clk, and not from rx_rst_n. The pointer therefore does not
jump, and no stale entry can be read as a new word after an rx reset.

The reset inputs are asynchronous, so timing checks only their raw wires.
Every path from a reset pin to its synchronizer, at the top and inside
the partitions, must arrive within 400 ps of the pin, half a core period.
The bound counts from the pin and ignores clock latency, at both levels and
in flat timing, so these checks do not change when the clock tree gets
deeper. The top's wire up to a partition's reset pins has 250 ps of it, and
the partition's own wire the other 150 ps, which the partition's
constraints give as the input delay of its reset pins. The bound protects
the release counts of the interface specification (section 10.3). Those counts
allow one edge more where a synchronizer's first stage resolves late, and
no more. Two synchronizers of one domain therefore must take the release at
the same edge or at adjacent edges, which holds while their wires differ by
less than one period less the domain's skew and setup uncertainty. The kit's
asynchronous flop has a negative recovery time at SS, which is left out.
The largest wire that this allows in each domain is listed below.

=========== ========= ======== =========== ===============
Domain      Period    Skew     Uncertainty Largest wire
=========== ========= ======== =========== ===============
core_clk    800 ps    100 ps   24 ps       676 ps
rx_clk{n}   1,280 ps  80 ps    38 ps       1,162 ps
pclk        10,000 ps 100 ps   300 ps      9,600 ps
=========== ========= ======== =========== ===============

The same wire also carries the assertion. core_rst_n clears the top's
synchronizer output at once, and out_valid is cleared at the next register
edge through a timed path, which meets the two cycles of the interface
specification (section 10.2) for any wire below one period. The bound of
400 ps lies 276 ps inside the smallest limit of 676 ps (870 ps at 1.0 ns),
more than a third of the core period (267 ps), so that a later floorplan
keeps a margin. At placement the worst path inside the partition reads
296.9 ps from the pin with the top's share of 250 ps, about 47 ps of
partition wire. The bound applies in shift mode as well.

4.3 Modes
---------

The block has two modes. In func mode test_mode and scan_en are held at 0.
In shift mode both are held at 1 and every clock runs at 100 MHz.

Scan uses mux-D flops, which are swapped in by script after the floorplan and
stitched by location after a first global placement. There are 99 chains.
The top has 50 core_clk chains and one pclk chain, and each partition has
eight rx_clk and four core_clk chains. A chain stays inside one clock domain,
so no lockup latch is needed. It holds at most 500 flops and never ends on a
synchronizer's first stage. Every clock gate takes scan_en on its test
enable.

5 Floorplan
===========

The floorplan follows the data from the MACs at the south edge to the
pipeline at the north edge. The partitions form a row along the south edge,
one under each macro column. The columns fill the middle of the die, and the
output stage sits at the north centre. The sizes below are those placed by
make place-port and make place-top.

5.1 Partition
-------------

The partition width is fixed at 1,560 sites (84.24 um), close to the 86.5 um
of an SRAM pair with the narrowest channel, so that each partition fits under
its own column. Its height follows from the synthesized cell area at 58% utilization, rounded
up to an even number of rows. The outline is derived below, in um.

=================== ============== ==================================================
Item                Size           Derivation
=================== ============== ==================================================
core width          84.24 um       1,560 sites of 0.054 um
rows                108            1,421.9 um2 / 0.58 / 84.24 um / 0.27 um = 107.8,
                                   rounded up to an even count
core height         29.16 um       108 rows of 0.27 um
die                 85.32 x 31.32  core with 0.54 um at the sides and 1.08 um
                                   north and south for the pins, 2,672 um2 against
                                   the outline goal of 2,720 um2
utilization         57.9%          synthesized cells over the core (72.5% placed,
                                   with scan flops, port buffers and repair)
=================== ============== ==================================================

The pins are placed on M5 as listed below. The supply pins are the M6
straps of the partition grid (section 7).

================== ===== ========================================================
Edge               Pins  Ports
================== ===== ========================================================
south              269   rx bus, rx_clk, rx_rst_n, rx_fill
north, from x = 7  746   core_clk, core_rst_n, beat_*, region_free, cfg_*, cnt_*
north, west end    26    test_mode, scan_en, scan_in, scan_out
================== ===== ========================================================

Partitions route on M1 to M6.

5.2 Top
-------

The fakeram macros have all their pins on the west edge on M4. The low
fakeram7_256x256 of a column (beat data[255:0]) is therefore placed MY and
the high one R0, so that their pin edges face a shared channel that holds the
store controller. The fakeram7_256x32 is placed R0 north of the high macro,
with its pins on the channel's line. Every macro has a keep-out of 2 um in x
and 1 um in y. The arbiter, output mux and output register are placed in the
north band at the die's centre line, under the out_* pins. The APB's pclk
logic sits at the west end of that band, beside the APB and scan pins on the
west edge. The store controllers and the core side of the configuration are
left to the placer.

The main sizes are derived below. The column pitch and the band heights are
rounded to the placement grid.

====================== ============ ======================================================
Item                   Size         Derivation
====================== ============ ======================================================
fakeram7_256x256       33.25 x 84   kit macro
fakeram7_256x32        8.36 x 42    kit macro
column pitch           95.904 um    larger of 85.32 + 10 um (partition and gap) and
                                    2 x 33.25 + 20 um (SRAM pair and smallest channel)
store channel          29.376 um    95.904 - 2 x 33.25 um
gap between partitions 10.58 um     95.904 - 85.32 um, limit 12 um
die width              397.44 um    4 column pitches, 6 um margins at the sides and
                                    0.864 um core margins, with grid rounding
south strip            4.32 um      16 rows for the MAC port buffers, isolation gates and
                                    hold delay cells
partition row          31.32 um     partition height, partitions at y = 5.4 um
band below the SRAMs   15.10 um     253 of the 772 north pins of a partition lie
                                    outside the channel's span and turn toward it on
                                    M4 and M6 at half their tracks (18.2 per um), plus
                                    the 1 um keep-out
SRAM column            127.08 um    84 + 1.08 + 42 um (beat macro, gap, control macro)
north band             20 um        minimum height, above the 16.6 um that the 1,088
                                    read bus tracks to the centre line need beyond the
                                    43.1 um beside the control macros
die height             200.07 um    1.08 + 4.32 + 31.32 + 15.10 + 127.08 + 20 + 1.08 um,
                                    with grid rounding
die area               79,518 um2   397.44 x 200.07 um, against the outline goal of
                                    84,000 um2
====================== ============ ======================================================

The partitions are placed R0 at y = 5.4 um and x = 12.096, 108.000, 203.904
and 299.808 um, one under each column. The die height grows by about 2 um for
every further 100 um2 of partition cells.

The top routes up to M7 and crosses the partitions only on M7. Over the
macros, which block M1 to M4, M5 to M7 are free. M8 and M9 carry power.

5.3 Placed timing
-----------------

The setup slack after placement at SS with ideal clocks is listed below. The
top's figure rests on the partitions' abstract timing views and on the
fakeram timing model, which has one corner only, so it is an estimate.

========= ======== ============= ======================================================
Level     Clock    Setup slack   Worst path
========= ======== ============= ======================================================
Partition core_clk +72.9 ps      a fill threshold input to the fill status target
                                 register; region_free into the admission margin has
                                 +89.9 ps
Partition rx_clk   +390.6 ps     FIFO read pointer synchronizer to the write pointer
Top       core_clk +17.8 ps      the core reset's bound to a partition's reset pin;
                   (est.)        the arbitration loop has +111.0 ps (a read buffer's
                                 head into the arbiter's request register)
Top       rx_clk   +200.6 ps     a partition's scan output to the top's scan output
========= ======== ============= ======================================================

The figures are those of release 3.1's release build (runs P25 and T36), at
a core period of 0.8 ns, from the placement reports and ``make
path-classes``. The path classes of both levels, from the baseline at 0.8 ns
to the release, are listed in the Hippocampus-IBUF run records, records 2.32
to 2.38.

5.4 Spare cells
---------------

Both levels carry clusters of spare cells, so that a later small logic
change can be made by changing metal masks only. Such a change adds,
removes, moves and resizes no cell. It connects spare cells with new wires
on the lowest metal layers, and the partition's M5 and M6 stay as they are.
The flow's ECO stage (flow/eco) maps the change onto the spares, routes its
wires with every other net held as it was, and lists the masks that
change.

Every cluster holds the same generic mix of LVT cells, the threshold of the
function's logic and flops, so that a change not yet known finds what it
needs. The mix of one cluster is listed below.

========== ===================== ===== ===================================================
Function   Master                Count Note
========== ===================== ===== ===================================================
NAND2      NAND2x1_ASAP7_75t_L   2
NOR2       NOR2x1_ASAP7_75t_L    2
inverter   INVx1_ASAP7_75t_L     2
AOI21      AOI21x1_ASAP7_75t_L   1
OAI21      OAI21x1_ASAP7_75t_L   1
AO22       AO22x1_ASAP7_75t_L    1     with an inverter it serves as a 2:1 mux, which the
                                       kit does not have
XOR2       XOR2x1_ASAP7_75t_L    1
XNOR2      XNOR2x1_ASAP7_75t_L   1
buffer     BUFx2_ASAP7_75t_L     1
flip-flop  DFFHQNx1_ASAP7_75t_L  1     its only output is inverted (QN)
tie high   TIEHIx1_ASAP7_75t_L   1     output open, for a change that needs a constant 1
tie low    TIELOx1_ASAP7_75t_L   1     holds every input of its cluster
cluster                          15    5.94 um of row, 1.604 um2
========== ===================== ===== ===================================================

Every input of a cluster, the flop's D included, is tied to the cluster's
own TIELO, and every output but the TIELO's is left open. The gates, the tie cells
and the tie nets are dont_touch, so that repair neither sizes nor buffers
them. The flop is not dont_touch, because the clock tree builder stops on a
dont_touch sink (ODB-0370). Its clock pin is connected to the clock of its
area once it is legalized and before the clock tree is built, so that the
tree builder takes it as a sink. The clock of its area is the clock port
behind most of the eight function flops nearest to it: core_clk or rx_clk
in the partition, core_clk or pclk in the top. The spares are added after
the scan swap and the scan stitching, and DFFHQNx1 has no scan input, so no
spare flop joins a scan chain and the scan reorder at the clock tree stage
never sees one. The tree builder balances the spare flops with the function
flops of their clock, so they land with them, and in the top they count
among the ungated flops that are the reference of the skew schedule.

Each spare instance is named spare_<cluster>_<function>_<copy> (for example
spare_07_nand2_1), and each tie net spare_<cluster>_tielo. Every cell figure
of the project finds the spares by this name and lists them apart from the
function's cells, and the hold-buffer and SLVT shares leave them out.

The clusters are placed in the placement stage of each level, after global
placement, port buffering and repair and before detailed placement, which
legalizes them in free sites with the rest. The rule finds the core area,
the rows and the cells by query and holds no coordinate:

1. The core area is cut into equal tiles, as few as keep every corner of a
   tile within the pitch of its centre. The pitch is the distance bound less
   an allowance for legalization and for the cells that repair adds after
   placement, 2 um in the partition and 6 um at the top, where hold buffers
   fill the south strip between partitions.
2. Each tile that holds standard cells takes a cluster at its cell nearest
   the tile centre, so that no cluster lands on a macro, a partition or a
   blockage.
3. Each control unit takes one more cluster at its cell nearest the unit's
   centroid, so that clusters are denser beside control logic.
4. A cell still further than the pitch from every cluster takes a cluster
   at its own place.

The control units of each level are listed below with the instance names
that find them.

========= ================== ============================================================
Level     Unit               Instances
========= ================== ============================================================
Partition admission          u_admission.*
Partition fill status        u_fill_status.*
Partition counters           u_counters.*
Partition packer control     the packer's frame state, beat control and counter event
                             registers (u_packer.frame_*, outside, half, held_error,
                             beats_left, beat_valid, beat_start, beat_end, beat_bytes,
                             beat_error, beat_seq, count_*), without its data halves
Top       arbiter            u_arbiter.*
Top       configuration      u_config.* and u_apb.*, one cluster each
Top       per-port stages    u_config_stage0.* to u_config_stage3.*, one cluster each
Top       store control      each store unit's pointers, counts and flags (*valid_q,
                             *stored_q, *pointer_q, queue_*, hold_one_word_q,
                             read_in_flight_q, region_free_q, write_drop_q, and the read
                             buffer's head, held, position, tail and bypass registers),
                             one cluster a store unit
========= ================== ============================================================

Distance is measured from a standard cell's centre to the nearest cluster
centre, the mean of its 15 cells' centres, as Manhattan distance, since a
change is wired along the tracks. Every standard cell must lie within the
bound of its level. The bounds and the cluster counts are derived below.

======================== ======================= ========================= ==================================
Item                     Partition               Top                       Derivation
======================== ======================= ========================= ==================================
distance bound           20 um                   36 um                     chosen for about 1% of the area
pitch                    18 um                   30 um                     bound less 2 um and 6 um
core                     84.24 x 29.70 um        395.71 x 198.45 um        floorplans, sections 5.1 and 5.2
tiles                    4 x 2, 21.06 x 14.85 um 15 x 6, 26.38 x 33.07 um  fewest with (w + h) / 2 within the
                                                                           pitch
centre to corner         17.96 um                29.73 um                  (w + h) / 2
tile clusters            8                       89                        tiles holding cells
control clusters         4                       11                        control units
clusters for reach       1                       7                         cells beyond the pitch, release 3.1
clusters                 13                      107                       release 3.1
======================== ======================= ========================= ==================================

The spares' share of each level is listed below from the routed levels of
release 3.1 (make check-spares in the release run, runs P25 and T36). A
level's spare area must lie between 0.5% and 1.5% of its function cells'
area.

========= ======== ===== ========== ============== =========== ==================
Level     Clusters Cells Spare area Function cells Share       Worst distance
========= ======== ===== ========== ============== =========== ==================
Partition 13       195   20.85 um2  1,904.6 um2    1.09%       17.99 um (20 um)
Top       107      1,605 171.61 um2 14,393.9 um2   1.19%       29.98 um (36 um)
========= ======== ===== ========== ============== =========== ==================

The spare flops are clock sinks, so they draw power while the block idles.
The flow writes the timer's power of the spare instances, with the clocks
propagated and every data input held, to each level's reports: 14.4 uW at
SS in release 3.1's routed partition, 13.1 uW of it in its 13 flops (P25).
make idle-power takes the same figure for the spares of both levels under
the bench's activity. In release 3.1 they draw 0.225 mW at TT in both runs, 3.7% of the
idle standard-cell power, and the idle ratio is 12.24% with them and 11.83%
for the function cells alone (run T36).

make check-spares reads each level's DEF and checks the clusters and their
numbering, the mix by master, the share, the ties, the open outputs, the
spare flops' clocks and scan inputs, and the distance bound. make
check-spares-fault deletes the busiest cluster and takes one spare flop off
its clock in a copy of the partition's DEF, and passes only when the check
fails with exit 1 on the clusters, the distance and the flop's clock.

6 Clock tree
============

core_clk enters at the north centre, where one strong buffer takes it from
the pin. The top's tree reaches its flops at most 350 ps after the pin, with
its trunks on M6 and M7, and each partition's core_clk pin has a trunk of
its own from that buffer. Each partition's core_clk pin is driven early by
the partition's own insertion delay, read from its timing view, so that
partition flops are clocked together with the top's flops and below 600 ps.
The macro clock pins are scheduled early by an offset chosen between two
paths, hold on the write buses into the macros (50 ps macro hold) and setup
from the grant to the macro address and enable. The rx clocks enter their
partitions from the south and stay below 350 ps of insertion delay with at
most 80 ps of skew. Skew for core_clk is at most 100 ps apart from the
scheduled offsets.

Root clock gates serve the idle power limit. They are placed on the rx data
register and on each FIFO entry in every partition, on the partition's
core-side datapath, on the top's per-port write and read registers, and on
the output data register. The delay of each gate is balanced against the
ungated sinks of its clock. The skew schedule lists every offset and its
reason, and routed arrivals must match it within 20 ps at SS and FF.

7 Power
=======

The supplies are VDD and VSS. Partitions have M1 and M2 rails with M5 and M6
straps and power pins on the M6 straps. The top carries power on M8 and M9
and reaches the partitions' M6 pins and the macros' M4 pins through macro
grids. It is fed from 32 VDD and 32 VSS bumps, 50 um apart per rail, modelled
as feed points under 16 um pads on the M9 straps. The feed points are
generated from the grid into flow/ibuf/bumps.toml.

The straps of both levels are listed below. The partition's M5 straps are at
half the kit's pitch, because its share of the drop is small.

========= ====== ========= ============ ==========================================
Level     Layer  Width     Pitch        Use
========= ====== ========= ============ ==========================================
Partition M1, M2 0.018 um  row          rails
Partition M5     0.12 um   2.7 um       straps
Partition M6     0.288 um  5.4 um       straps and supply pins
Top       M1, M2 0.018 um  row          rails
Top       M5     0.12 um   5.4 um       straps
Top       M6     0.288 um  5.4 um       straps
Top       M7     0.544 um  5.4 um       straps, onto the partitions' M6 pins
Top       M8, M9 1.6 um    5.2 um       straps, per VDD and VSS pair, 1.0 um apart
========= ====== ========= ============ ==========================================

For IR analysis each macro is taken to make one access a core cycle. A
fakeram7_256x256 then draws 15 mW and a fakeram7_256x32 3.75 mW at 1.25 GHz,
the 12 and 3 mW of the 1.0 GHz grade scaled with the clock, which gives
33.75 mW per column and 135 mW for the block. Over a column pitch of
95.904 um and a column height of 127.08 um this is about 2.8 W/mm2. The
static drop limit of 2% per rail is shared between the levels because their
drops add. The top is allowed 1.7% and a partition 0.3%. The M8 and M9 straps
are therefore denser and wider than a stock grid, with the wide-metal spacing
of 1.0 um between them, and put three straps of each rail under every bump
pad. At 8.0 um, with M7 at 10.8 um, the top read 1.88% of VSS drop at the
grade's SRAM power and 1.22% with the straps above (Hippocampus-IBUF run
records, record 2.35).

The block's standard-cell power at TT with every port idle and its clocks
running (testbench run idle) must be at most 15% of that at full load (run
workload), and at most 6.19 mW. The second limit is the package's idle
budget, from which the ratio was set as 15% of release 2.0's full-load
standard-cell power at 1.0 GHz, 0.15 x 41.27 mW in the same run and corner.
Full-load power rises with the clock, so at 1.25 GHz the ratio alone would
admit about 7.7 mW (Hippocampus-IBUF design review, H3). make idle-power
reports both figures. In idle the MAC model drives random data and
sideband with rx_valid at 0, as in every other run, since no MAC is asked to
hold its bus. The MAC inputs need about 100 ps of hold delay at the top at
FF, because the partitions clock their capture registers behind their own
trees, and every bit of a driven bus would switch that delay, its port
buffer, the partition's hold cells and the capture register's D pin. The
isolation gates of section 2.2 hold all but the port buffer and the gate
still. The flow places the gate right behind the port buffer and inserts
the hold delay between the gate and the partition (hold delay cells named
``hold_mac_``, counted with the hold buffers). With the gates the idle power is
6.020 mW, 12.24% of the 49.188 mW at full load (run T36).

SLVT cells are used by rule, never on hold-critical short paths:

* the top's clock tree buffers and schedule trims, which keep the top's
  insertion delay under 350 ps,
* the buffers and inverters that carry a reset from its pin to a partition,
* the cells that setup repair picks on paths that still miss after the
  structure of section 2.2 (hold repair takes LVT hold buffers alone).

Their shares and idle power in the release run are listed below against the
idle budget of 6.19 mW.

========== ====== ====== ========= =============== ==============
Level      Cells  Share  Idle      Idle leakage    Of the budget
========== ====== ====== ========= =============== ==============
Partition  66     0.69%  0.005 mW  0.001 mW        0.09%
Top        8,424  10.66% 2.953 mW  0.221 mW        47.7%
Chip       8,688  7.40%  2.975 mW  0.225 mW        48.1%
========== ====== ====== ========= =============== ==============

Most of the top's SLVT idle power is the switching of the clock tree, which
runs while the ports idle.

8 Sizes
=======

Synthesis (make synth-port, make synth-top) maps the design at SS onto LVT
cells with SLVT. The counts of release 3.1's partition at FIFO_DEPTH 10
(run P25) are listed below by unit.

============================ ====== ====================================================
Unit                         Cells  Contents
============================ ====== ====================================================
u_fifo                       3,129  10 entries of 264 bits, pointers, synchronizers
u_packer                     1,968  beat register, frame rules
u_counters                   659    five 32-bit counters
u_capture                    268    rx register
u_fill_status                182    level, band, hold, crossing to rx_clk
u_admission                  151    in-flight count, margin, sequence number
reset synchronizers          12     four, 3 cells each
partition level              815    mostly inverters on the outputs
total                        7,184  3,751 registers, 1,431.7 um2
============================ ====== ====================================================

The partition counts at each depth and the top's own counts are listed below
against the planned figures. The plan's figures were estimates. Sign-off's
cell settings are twice each level's first synthesis, 56,000 for the top's
own logic (28,000 cells) and 14,200 for the partition (7,100 cells), and its
size check bars 1.5 times the setting, 84,000 and 21,300 synthesized cells.
In release 3.1 the top's own logic synthesizes to 55,609 cells and the
partition to 7,184, within those bars.

==================== ========== ======= ====================================================
Level                Planned    Cells   Note
==================== ========== ======= ====================================================
ibuf_port, depth 10  20,000     7,184   FIFO_DEPTH chosen, release 3.1
ibuf_port, depth 8   20,000     6,266   first synthesis
ibuf_port, depth 6   20,000     5,361   first synthesis
ibuf (own), beats    16,000     28,343  store unit of one beat per row, u_store0 to
                                        u_store3 about 5,790 each, u_output 2,169
ibuf (own), words    41,900 to  55,609  word-packed regions, release 3.1, u_store0 to
                     46,100             u_store3 12,448 each, u_output 1,630, u_apb 955,
                                        u_config 745 and its four stages 75 each, top
                                        level 2,154 with 1,056 isolation gates
ibuf, whole          96,000     84,345  4 x 7,184 + 55,609, before placement
==================== ========== ======= ====================================================

FIFO_DEPTH sets most of the partition size, and it is set to 10, the allowed
value nearest the planned 20,000. The partition stays about 13,000 cells
short of that figure. Every register serves the function, and no logic is
added to reach a size. Placement adds the clock tree, repair and hold
buffers, spares and taps. In release 3.1 each partition places 9,801
cells and the top 80,642 of its own, 119,846 for the block against the
requirement's estimate of about 96,000 (runs P25 and T36).

A word-packed store unit holds 5,799 registers in release 3.1: four read
buffer slots of 544 bits, two write queue rows of 544 bits, and the beat,
hold, staging and read registers of 537 bits each. About 2,570 of its cells
are the read buffer's head and read register muxes, and 2,020 are
inverters. ASAP7's DFFHQN has only a QN output, so synthesis puts an
inverter on a register's output wherever polarity must be kept, most of
them on the write queue rows at the write mux. The plan's figure of 13,600 to 17,800 added cells counted
the registers but not these inverters and muxes, and the revision added
26,600 when it was made (Hippocampus-IBUF run records, record 2.12).

9 Verification
==============

9.1 Store-ordering model
------------------------

The store and bypass path is model-checked in Murphi (make model), one core
cycle per rule, with word-packed regions: P and the flush, the row write
queue with forcing, the read buffer with its room rule, the beat rebuild, the
staging register and the grant. Frames hold 2 to 4 words, so frame ends fall
in both halves of a row, and frames are admitted by the rule of section 2.2.5
with a threshold of 2 rows. Port 1 is either a second real port (regions of 3
rows) or a rival that requests in any cycle or in every cycle (regions of 4
to 8 rows). Order, loss, the rebuilt start, end and sequence number, queue
and read buffer overrun, full regions, the stored flag, the one-hot read
registers and draining after the stream pauses hold in every run. The output
check requires a stored request from every port whose head beat was written
to the region two or more edges earlier. The runs and their counterexamples
are kept in the run record "Store and bypass ordering model checking". The
runs that settled the sizes are listed below.

================= =========== ==== ===== ===== =====================================
Run               Port 1      Rows Queue Slots Outcome
================= =========== ==== ===== ===== =====================================
shared            every cycle 8    2     4     pass, no forced write
shared_one_entry  every cycle 8    1     4     pass, forced writes cost no grant
free_wide         any cycle   6    2     4     pass
free_one_entry    any cycle   5    1     4     request lost behind a forced write
free_three_slots  any cycle   4    2     3     request lost to the room rule
free_deep         any cycle   7    2     4     request lost behind a forced write
pair              real        3    2     4     pass
================= =========== ==== ===== ===== =====================================

A port that shares the output with another stored port never misses a grant
with either queue depth, so two queue entries are kept because they avoid
forced writes while ports share the output and give a port drained alone a
deeper backlog before its buffer runs dry. A port granted in every cycle
needs up to one read and half a write per cycle, so its buffer runs dry
behind a deep enough backlog; four slots and two entries hold it up to 6 rows
of backlog, and three slots fail through the room rule alone. No rate is
required of a port drained alone. The model leaves out ports 2 and 3, regions
above 8 rows and their addresses, frames above 4 words, data, bytes and
error, the sequence number wrap and resets. Its line-rate traffic rests on a
timing calculation rather than a proof.

The four counterexamples of this model are written in a packed case format
(beats with their word counts, starts and ends, and the rival's requests).
The testbench's run cases replays them, together with the nine cases of the
earlier beat-per-row model (section 9.2).

9.2 Testbench
-------------

The self-checking testbench drives the four MACs and APB, checks every beat
against a reference model per port, and reads every counter at the end of
each run. Its runs are listed below.

============= ===============================================================================
Run           Checks
============= ===============================================================================
workload      Four ports at line rate with frames of 64 to 1,518 bytes. Reports
              output_rate_permille and stored_rate_permille and checks rx_fill against the
              occupancy.
latency       100 frames at light load with the rx phase swept over 25 phases. Every beat
              must leave exactly at its bypass time. Reports bypass_latency_ps.
resets_core   Core reset in mid-traffic with settings that differ from the reset copy,
              an access and a MAC word in the first cycle after release, CORE_READY,
              a second core reset with every setting changed, and a third with a word
              pending on two ports and two ports in mid-frame.
resets_rx     rx_rst_n of each port in turn in mid-frame, with a MAC word at release,
              each port reset while stored behind a deep backlog with a word pending, and
              each port reset for exactly the minimum width of four rx cycles with a frame
              open, a frame start at rx edge 1 after the fall and one at rx edge 2 after
              the release. Any rx reset shorter than four rx and four core cycles fails.
resets_apb    preset_n in mid-traffic, with words pending on two ports, and accesses
              during reset and in the first cycle after.
short_frames  65, 72 and 79-byte frames back to back on one port and then on four, pauses
              of a stored stream with a word pending in half 0 and after a full row, and
              grants alternating between a stored and a bypassing port.
two_stored    Two and three stored ports at 64, 65, 72, 79, 80, 96, 97, 128, 129, 256 and
              1,518 bytes and two mixes, a port that becomes stored in the middle of a
              long frame (every beat's out_seq, start, end, bytes and error), one
              port draining alone, and one port draining alone while its MAC goes on at
              line rate with 1,518 and 65-byte frames, which fills its write queue and
              forces writes. Each rate must be 1000.
admission     Frame rules, MAC errors, disabled ports, thresholds of 8, 24, 40, 100 and 300
              under overload, the overload filled to each port's limit in rows with odd
              and even-word frames, OCCUPANCY reads and rx_fill. Port 0 is then held at
              its admission limit with fill thresholds of 229, 233 and 256, and the first
              dropped frame is checked against region_free, rx_fill and OCCUPANCY. The
              claimed rows of a port must never pass 256.
apb           Register map, reset values, unused bits, PSLVERR, counters during traffic,
              a stray end word after a frame counted exactly in DROPPED, and STATUS in
              every pclk cycle across a configuration transfer. After a core reset,
              every ordered pair of enable 0 or 1 and ADMIT 24 or 300 written in one
              transfer while two-word frames arrive at line rate, shifted a core cycle
              a round: no frame may be judged by a mixed pair, the frames must make one
              cut, and the cut must follow the last write by one latency within six
              core cycles.
idle          All ports idle for 2 us with clocks running, for the idle power figure,
              then exact rx_fill levels for fill thresholds of 0 and 1.
counters      32,772 repetitions on every port of a lone start, a runt that closes that
              frame and an end word outside a frame, which takes ADMITTED, DROPPED, RUNT
              and TRUNCATED past 32,768 and RECEIVED past 65,536 on every port, each read
              exactly.
cases         The ordering model's counterexamples. The beat-per-row cases are replayed
              on two stored ports, and the word-packed cases from empty regions and then
              behind a backlog on every port. Checks order, content, loss and the
              counters, and requires 1000 for each case.
============= ===============================================================================

Every run in which two or more ports hold stored data prints
stored_rate_permille, the lowest rate over its cases, over the cycles that
the interface specification defines (section 6.4), and fails below 1000.

A word-packed case cycle is one core cycle. Each frame of port 0 is launched
at its first beat's cycle, or later where the case offers more than a MAC
may send at line rate, and a frame's words are always consecutive. The
rival's requests become two-word frames on ports 1 to 3 in turn, because
one MAC brings at most one beat per 2.56 ns. Every replayed frame must be
delivered whole. The rate of port 0 draining alone is reported as
case_NAME_port0_alone_permille and is not judged, because no rate is
required of a port drained alone (section 9.1).

CFG_BUSY must read 1 in pclk cycles 1 to 4 after the write that makes a
transfer pending. The request rises at a later edge, and the acknowledge
crosses a two-flop synchronizer into pclk both when it rises and when it
falls, so the transfer is in flight for at least four edges. Once CFG_BUSY
reads 0 it must stay 0 until the next write.

The fill checks follow the bands of the interface
specification, section 7.2: over each 40 ns window the lowest and highest
possible target are carried edge by edge from the bench's occupancy bounds,
rx_fill must lie between them, each change of rx_fill is one step that the
target allows, and with three equal thresholds rx_fill never rests at 1 or
2. Two runs carry these cases.

============= ===============================================================================
Run           Added checks
============= ===============================================================================
admission     The reference sweep of the interface specification, section 7.3, for
              the first climb and about twelve sweep periods: port 0 with thresholds
              40, 80 and 160 and a MAC that pauses while rx_fill reads 3, ports 1 to 3
              at line rate. Prints fill_changes_per_1000 and fails outside the window
              of that section at the bench's core period (4.3 to 6.5 at 1.0 ns, 1.9 to
              2.9 at 0.8 ns) or when rx_fill leaves 3 with the occupancy provably above
              136 rows.
idle          Four ports filled to about 80 rows and drained, with thresholds 1, 23 and
              300, three equal at 40 and at 23, and 48, 300 and 12 out of order; then
              three equal at 24 and at 25, and equal thresholds just above the first
              round's peak, so that a brief touch must complete the climb to 3 or not
              start it.
============= ===============================================================================

At the admission limit the bench allows four beats in flight, one more than
the design has (interface specification, section 7.1). A frame is then
dropped only when region_free is below 28, an occupancy of 229 or more, and
admitted only when region_free is 24 or more, an occupancy of 232 or less. rx_fill must
therefore show level 1 or more within 20 ns of the first dropped frame's
first word.

The figures of the sign-off bench (signoff run signoff/ibuf.toml --only
lock,design,bench) are listed below. They are release 2.1's at a core period
of 1.0 ns, from the release run of record 2.31, apart from the bypass
latency, which is also given for the same RTL at 0.8 ns.

=========================== ============ ================= ====================================
Figure                      Run          Result            Limit
=========================== ============ ================= ====================================
output_rate_permille        workload     1000              1000, over a 3,022-cycle window
bypass_latency_ps           latency      9,372 at 0.8 ns,  11,520 at 0.8 ns, 13,120 at 1.0 ns,
                                         10,840 at 1.0 ns  over 25 phases
core_ready_after_release_ns resets_core  49                pclk edge 8 after release, or 9
stored_rate_permille        every run    1000              1000, the locked goal reads the lowest
drain_alone_rate_permille   two_stored   1000              1000, one port granted every cycle
peak_occupancy              admission    237               region of 256 rows
limit_occupancy             admission    238               region of 256 rows, admission at 232
case_*_port0_alone_permille cases        968 to 1000       none, one port granted every cycle
=========================== ============ ================= ====================================

The simulation has no crossing delay, so bypass_latency_ps reaches at most
the bound of section 2.4 with d = 0. At 1.0 ns it equals that bound
(10.84 ns), and at 0.8 ns the 25 phases come within 68 ps of it (9.44 ns). A
first synchronizer stage that resolves a cycle late is not simulated either,
and the 10.24 ns bound rests on the derivation.

Three scripts cover what the bench cannot. The four-state simulation
(make xprop) runs the top on the RTL and on the synthesized netlists and
fails when a control output is unknown after reset. The scan shift
simulation (make scan-sim) shifts a pattern through every chain of the
placed levels. The equivalence check proves the placed partition netlist
(make equiv-port) and the synthesized top (make equiv-synth-top) equal to
their RTL.

The sign-off bench samples apb_pready at the falling edge of pclk, sees
region_free and the partitions' MAC pins only from outside, and cannot tell
some reset and grant faults from the design at the ports. Unit benches
check what it cannot, each with planted faults that it must fail.

============================ ==================================================================
Bench                        Checks
============================ ==================================================================
make apb-reset-bench         core_rst_n or preset_n falling 2 to 8 ns after a pclk edge, in a
                             wait cycle of a counter read or in a CTRL read: no change of
                             apb_pready, apb_pslverr or apb_prdata away from a pclk rising edge
make admission-bench         section 9.3
make isolation-bench         the MAC data and sideband at every partition's pins: 0 while
                             rx_valid is 0, the MAC's values while it is 1, with the MACs
                             driving random values (section 2.2)
make resets-bench            every reset synchronizer output cleared at its reset's fall before
                             a clock edge and released at edge 2, the configuration path at
                             its reset values from core edge 1 after the fall to edge 2 after
                             the rise, rx_fill at 3 through a core reset and at 0 with empty
                             regions under every single-bit fill threshold
make store-grant-bench       one store controller: each granted beat in the read register two
                             edges after its grant and in order, a request in the cycle after
                             a beat reaches an empty port, nothing held after a core reset
                             with rows in the write queue
make store-fill-bench        one store controller filled to exactly 256 rows with no grants,
                             region_free 0, every word read back in order; rows offered to the
                             full region dropped and counted in OVERFLOW, with the store's
                             assertion firing once for each
============================ ==================================================================

9.3 Not covered
---------------

The following are not exercised or not checked exactly.

* The exact admission boundary under load. The sign-off bench checks it
  exactly only at an empty region (thresholds of 256 and 257, and an open frame's reservation
  of 24 rows); under load it is checked against the bounds seen from outside
  (Hippocampus-IBUF interface specification, section 7.1), because the bench
  does not see the beats in flight, the pending word or the write queue.
  The partition's admission bench (make admission-bench) checks the
  boundary exactly at the threshold and one row to either side, behind a
  frame whose last beat is 0 to at least 10 core cycles old at the
  decision, with region_free driven with the top's timing, but not under
  load.
  OCCUPANCY is checked to within about 8 rows at a full region for the same
  reason. Held at its admission limit, port 0 admits frames with region_free
  down to at most 26 and drops them with it up to at least 18, inside the
  band of 24 to 28 that the bench can tell apart.
* The wrap of the sequence number past 65,535, and the upper halves of the
  counters beyond RECEIVED's bit 16.
* FIFO depths other than 10. The bench runs the default only, and the Gray
  code assertion is evaluated at that depth.
* FIFO overflow, which cannot happen at line rate. Slowing core_clk so that
  the FIFO fills writes more than one word per core cycle, which the
  write-pointer crossing assertion forbids, so the overflow rule cannot be
  reached within the specification.
* A region that fills to 256 rows in the whole design, and so a write into
  a full region and the OVERFLOW register. A stored port is granted at least
  one beat in four cycles, so at least 0.19 rows a cycle are read while the
  last admitted frame brings at most 0.31 (0.39 at 1.0 ns). A region held at
  its admission limit of 232 claimed rows peaked at an OCCUPANCY of 238 rows
  in run admission at 1.0 ns. The store fill bench fills one store
  controller's region exactly and overflows it, but not through the APB
  registers. After an overflow it checks only the dropped rows and their
  count. A dropped row that holds the second word of a beat whose first word
  is already stored would split the beat, and the interface specification
  leaves the beats formed after such a loss unspecified (section 7.1).
* Forced writes on ports 1 to 3. Only port 0 is taken through them; the four
  store units are one module.
* The stored rate over the wider interval in which a port merely holds
  stored data. There the output idles whenever the stored ports bring less
  than a beat per cycle, whatever the design, so the figure is taken over the
  cycles of section 6.4 of the interface specification.
* The exact cycles of the word-packed model cases. Three of them offer port
  0 one word per core cycle, more than a MAC sends at line rate, so their
  frames run up to 23 ns behind their cycles, and the rival's requests come
  from three ports that keep their own line-rate spacing. Port 0 draining
  alone still loses grants in three of the four (down to 968 beats per 1,000
  cycles), as the model found.
* Two mutants of sign-off's draw at the top, which no output or register of
  the interface specification can tell from the design. The reset bench
  fails the first by reading the synchronizer's output by hierarchical
  name, and the store fill bench fails the second on one store controller,
  which admission does not bound:

  - The second stage of a partition's rx-domain receive reset synchronizer
    without its reset (u_port1.u_rx_reset.stage2). The rx side then takes
    the word sampled at rx edge 1 after the fall, which the interface
    specification says is ignored. That word is written to the FIFO at rx
    edge 2 and reaches the packer at the third core edge after the write, or
    the fourth with a late first synchronizer stage. The release comes at
    least 2.56 ns after that write, and the core side discards every word
    from its first edge after the fall up to core edge 2 (3) after the
    release, which is the fourth core edge after the write or later. The word
    is therefore discarded without a count. The bench fails any rx reset shorter
    than four rx and four core cycles, and run resets_rx checks at exactly
    that width that a frame whose start is sampled at rx edge 1 is neither
    delivered nor counted.
  - region_full stuck at 0 in a store unit (u_store2). A row is written into
    a full region only when the claimed rows pass 256, which the admission
    rule prevents (interface specification, section 7.1), so no write meets a
    full region and the mutant changes nothing. Run admission fails if the
    claimed rows that the bench can prove of any port pass 256.
