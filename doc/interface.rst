==========================================
Hippocampus-IBUF interface specification
==========================================

1 Design
========

The top level ibuf takes the receive buses of four MACs on its south edge and
drives one valid-only beat bus to the ingress pipeline on its north edge. It
is configured and read over APB on its west edge. Each MAC bus enters a port
partition, ibuf_port, placed as u_port0 to u_port3. The partition crosses the
words into core_clk, packs them into beats, admits or drops each frame and
passes the beats to the top, which sends them out directly or through the
port's region.

This document gives the ports of both levels and every rule needed to verify
the block from its ports. The construction is described in the
Hippocampus-IBUF specification.

2 Top ports
===========

The ports of ibuf are listed below. The index n runs from 0 to 3, and
port n's ports sit on the south edge under partition n. A clock of "async"
marks an input that is synchronized inside the block.

================ ===== ===== ========== ================================================
Name             Dir   Width Clock      Description
================ ===== ===== ========== ================================================
core_clk         in    1     (clock)    Core clock, 1.25 GHz
core_rst_n       in    1     async      Core reset, active low
rx_clk{n}        in    1     (clock)    Port n MAC clock, 781.25 MHz
rx_rst_n{n}      in    1     async      Port n receive reset, active low
rx{n}_data       in    256   rx_clk{n}  MAC word, byte k in bits [8k+7:8k]
rx{n}_valid      in    1     rx_clk{n}  Word present
rx{n}_start      in    1     rx_clk{n}  First word of a frame
rx{n}_end        in    1     rx_clk{n}  Last word of a frame
rx{n}_bytes      in    5     rx_clk{n}  Valid bytes of an end word, 0 means 32
rx{n}_error      in    1     rx_clk{n}  Word carries a MAC error
rx{n}_fill       out   2     rx_clk{n}  Fill level of region n, binary, 3 requests pause
out_valid        out   1     core_clk   Beat present
out_data         out   512   core_clk   Beat data, word 0 in [255:0], word 1 in [511:256]
out_port         out   2     core_clk   Port of the beat
out_start        out   1     core_clk   First beat of a frame
out_end          out   1     core_clk   Last beat of a frame
out_bytes        out   6     core_clk   Valid bytes in the beat, 0 means 64
out_error        out   1     core_clk   Beat carries an error
out_seq          out   16    core_clk   Sequence number of the frame within its port
pclk             in    1     (clock)    APB clock, 100 MHz
preset_n         in    1     async      APB reset, active low
apb_psel         in    1     pclk       APB select
apb_penable      in    1     pclk       APB enable
apb_pwrite       in    1     pclk       APB write
apb_paddr        in    12    pclk       APB byte address, bits [1:0] ignored
apb_pwdata       in    32    pclk       APB write data
apb_prdata       out   32    pclk       APB read data
apb_pready       out   1     pclk       APB ready
apb_pslverr      out   1     pclk       APB error
test_mode        in    1     static     0 in func mode, 1 in shift mode
scan_en          in    1     static     0 in func mode, 1 in shift mode
scan_in          in    99    per chain  Scan chain inputs (section 4)
scan_out         out   99    per chain  Scan chain outputs (section 4)
================ ===== ===== ========== ================================================

The port budgets at the top are an input delay of 450 ps and an output delay
of 450 ps on the MAC buses, an output delay of 550 ps on out_*, 4 ns each way
on APB, and 40% of the period on the scan ports (320 ps on the core
chains).

3 Partition ports
=================

The ports of ibuf_port are listed below. Every output comes from a register.
Every input from the top is driven by a top register, apart from the clocks,
the resets and the MAC bus. The top passes the MAC data and sideband through
an AND gate with rx_valid, so rx_data, rx_start, rx_end, rx_bytes and
rx_error read 0 at the partition while rx_valid is 0. The top registers
every partition output again before use. For the counters the snapshot
register of a counter read is that register.

==================== ===== ===== ========== ============================================
Name                 Dir   Width Clock      Description
==================== ===== ===== ========== ============================================
rx_clk               in    1     (clock)    MAC clock
rx_rst_n             in    1     async      Receive reset, active low
rx_data              in    256   rx_clk     MAC word
rx_valid             in    1     rx_clk     Word present
rx_start             in    1     rx_clk     First word of a frame
rx_end               in    1     rx_clk     Last word of a frame
rx_bytes             in    5     rx_clk     Valid bytes of an end word, 0 means 32
rx_error             in    1     rx_clk     Word carries a MAC error
rx_fill              out   2     rx_clk     Fill level, binary, 3 requests pause
core_clk             in    1     (clock)    Core clock
core_rst_n           in    1     async      Core reset, active low
beat_valid           out   1     core_clk   Beat present
beat_data            out   512   core_clk   Beat data
beat_start           out   1     core_clk   First beat of a frame
beat_end             out   1     core_clk   Last beat of a frame
beat_bytes           out   6     core_clk   Valid bytes in the beat, 0 means 64
beat_error           out   1     core_clk   Beat carries an error
beat_seq             out   16    core_clk   Sequence number of the frame
region_free          in    9     core_clk   Free rows of the port's region, 0 to 256
cfg_enable           in    1     core_clk   Port enable
cfg_admit_threshold  in    9     core_clk   Admission threshold in rows
cfg_fill_threshold1  in    9     core_clk   Occupancy for fill level 1
cfg_fill_threshold2  in    9     core_clk   Occupancy for fill level 2
cfg_fill_threshold3  in    9     core_clk   Occupancy for fill level 3
cnt_received         out   32    core_clk   RECEIVED counter
cnt_admitted         out   32    core_clk   ADMITTED counter
cnt_dropped          out   32    core_clk   DROPPED counter
cnt_runt             out   32    core_clk   RUNT counter
cnt_truncated        out   32    core_clk   TRUNCATED counter
test_mode            in    1     static     0 in func mode, 1 in shift mode
scan_en              in    1     static     0 in func mode, 1 in shift mode
scan_in              in    12    per chain  [7:0] rx_clk chains, [11:8] core_clk chains
scan_out             out   12    per chain  Same order as scan_in
==================== ===== ===== ========== ============================================

region_free counts rows of two 32-byte words, 64 bytes each. It is 256 less
the rows stored in the region, the rows waiting in the top's write queue, and
one row for each of the top's pending word, a stored beat in its hold
register and a beat in its beat register. That beat is counted even when it
will bypass. region_free reads 0 rather than wrapping if the sum passes 256.

4 Scan chains
=============

The 99 chains of ibuf are numbered as below. scan_out uses the same bit for
the same chain. Partition n's chains enter through its own scan_in[11:0] at
top bits 51 + 12n to 62 + 12n.

================== =========== ==============================================
Top bits           Clock       Chains
================== =========== ==============================================
[49:0]             core_clk    top core chains
[50]               pclk        top pclk chain
[58:51]            rx_clk0     u_port0 scan_in[7:0]
[62:59]            core_clk    u_port0 scan_in[11:8]
[70:63]            rx_clk1     u_port1 scan_in[7:0]
[74:71]            core_clk    u_port1 scan_in[11:8]
[82:75]            rx_clk2     u_port2 scan_in[7:0]
[86:83]            core_clk    u_port2 scan_in[11:8]
[94:87]            rx_clk3     u_port3 scan_in[7:0]
[98:95]            core_clk    u_port3 scan_in[11:8]
================== =========== ==============================================

In the RTL the top's own scan_out[24:0] and every partition scan_out are tied
to 0, and the partition scan ports are wired straight to the top bits above.
The chains are stitched in the layout flow. In shift mode every clock runs at
100 MHz.

5 MAC receive
=============

5.1 Words
---------

A word is taken when rx_valid is 1 at an rx_clk edge. rx_start marks the
first word of a frame and rx_end its last, and both may be set on one word.
rx_bytes counts the valid bytes of the end word, with 0 meaning 32, and is
ignored on every other word, which is full. Byte k of a word is
rx_data[8k+7:8k]. rx_error may be set on any word. rx_valid may be 0
between the words of a frame, which delays only its beats. Every clock runs
in func mode. A MAC whose link is down keeps rx_clk{n} running and
rx{n}_valid at 0.

At line rate the bus carries 256 bits at 781.25 MHz, which is 200 Gb/s. A
frame of B bytes takes ceil(B / 32) words. Measured from the start of any
earlier frame, a frame starts no earlier than the sum of (B + 20) x 8 / 200 ns
over that frame and those after it, less one rx cycle, and never before the
previous frame's last word has been sent (20 bytes of preamble and gap a
frame). A test MAC at line rate keeps a running time budget and inserts whole
idle rx cycles so that its average rate equals line rate.

5.2 Frames
----------

Frames of 33 to 1,536 bytes (2 to 48 words) are normal. Each is counted in
RECEIVED at its start word and then admitted or dropped as a whole
(section 7). An admitted frame leaves as ceil(B / 64) beats. Its first beat
has start set, its last beat has end set, and a frame of two words or fewer
leaves as one beat with both set.

The special cases below are decided in the core as the words are read.

============================ ==============================================================
Case                         Outcome
============================ ==============================================================
Runt (start and end on one   Dropped. Counted in RECEIVED and RUNT, never in ADMITTED or
word)                        DROPPED. Takes no sequence number, even when the port is
                             disabled or full.
Oversize (no end on the      The 24th beat leaves with end and error set. Words 49 up to
48th word)                   and including the end word, or up to the next start, are
                             discarded without a count. Counted once in TRUNCATED.
Start while a frame is open  The open frame is closed by one extra beat with end and
                             error set, counted in TRUNCATED. The new frame then begins
                             normally.
Words outside a frame        Words after an end and before the next start are discarded.
                             Each run of such words is counted once in DROPPED, whether
                             it ends with an end word or is followed by a start.
MAC error                    The frame is admitted or dropped as usual. Each beat carries
                             the OR of its words' rx_error.
============================ ==============================================================

A frame that was not admitted is discarded to its end. An oversize frame or a
start while it is open then adds no beat and no TRUNCATED count.

A closing beat carries the word that the packer held for the open frame, or
no word. When the open frame has sent no beat yet, its closing beat is also
its first beat and has start set.

5.3 Error beats
---------------

On a beat with error set only valid, start, end, error, seq and port are
defined. Its data and bytes are undefined and are not checked.

5.4 FIFO overflow
-----------------

While core_clk runs at its frequency the FIFO cannot fill. If a word ever
finds it full, the word is dropped, and the rx side drops every later word up
to the next start that finds space. At the first cycle with space it writes
one entry with end and error set. When a start word is written in that cycle
instead, no such entry is written, and the start closes the open frame as in
section 5.2. Either way the frame ends with an error beat. The entry with end
and error set is not counted, because it cannot be told apart from a MAC
error word. An assertion in the RTL flags any write to an unread entry. The
testbench does not exercise this case.

6 Pipeline output
=================

6.1 Beats
---------

out_valid is 1 for each beat and there is no backpressure. While out_valid
is 0 every other out_* value is undefined. out_port gives the beat's port.
out_bytes counts the valid bytes with 0 meaning 64. A beat of one word
carries 1 to 32 bytes in out_data[255:0], and its out_data[511:256] is
undefined. Only the last beat of a frame can be partly filled. Stored beats
leave with exactly the boundaries, control and sequence number with which
the partition sent them.

The beats of one port leave in the order in which their words arrived. The
order between ports is set by the arbiter and is not specified.

6.2 Sequence numbers
--------------------

Each port numbers its admitted frames from 0 after core_rst_n, adding 1 per
admitted frame and wrapping from 65,535 to 0. Every beat of a frame carries
its number on out_seq. Runts and dropped frames take no number.

6.3 Bypass latency
------------------

Bypass latency is measured from the rx_clk edge at which the MAC launches a
frame's first word (the word is sampled at the next rx_clk edge) to the
core_clk edge at which out_valid rises with the beat that holds that word. It
applies to frames whose port holds no stored data and whose first two words
are sent in consecutive rx cycles. The limit is four
rx_clk and eight core_clk periods, 4 x 1.28 + 8 T ns with a core period of
T ns, which is 11.52 ns at 0.8 ns. The design's worst case is below
3 x 1.28 + 8 T ns, 10.24 ns at 0.8 ns (Hippocampus-IBUF specification,
section 2.4). The testbench reports the maximum as bypass_latency_ps.

6.4 Throughput
--------------

Throughput is the number of output beats per 1,000 core cycles over the
cycles in which two or more ports each hold at least two stored beats that
are not yet granted and that reached the top's beat register six or more
core edges earlier. Each beat counts in the cycle of its grant, two core
edges before out_valid rises with it. A stored beat needs up to five edges from the beat
register to the head of its read buffer, when its last word waited as the
pending word, so these are the cycles in which two ports can each be
granted. Over the wider interval in which a port merely holds stored data
the output also idles whenever the stored ports together bring less than
one beat per cycle, whatever the design.

The testbench reports the figure as output_rate_permille for the sustained
workload, and as stored_rate_permille, the lowest rate over the cases of a
run, for every run in which two or more ports hold stored data. Both must be
1000 at every frame length from 64 to 1,518 bytes and for mixed lengths,
with two, three or four ports stored (Hippocampus-IBUF specification,
section 3).

7 Admission and fill status
===========================

7.1 Admission
-------------

A frame is admitted at its first word when the port is enabled and

   region_free - in flight >= max(24, ADMIT)

where region_free and ADMIT count rows of 64 bytes, and in flight counts the
beats that the partition has sent and that region_free does not yet reflect.
A beat holds at most two words, so it takes at most one row. When the start word closes an open admitted
frame, the beats that this frame could still have sent (24 less those sent)
are subtracted as well. The comparison includes equality, so a
frame that finds the threshold itself is admitted. An ADMIT value above 256
cannot be met, so the port then drops every frame. A frame that is not
admitted is read out of the FIFO, discarded and counted once in DROPPED.

The partition judges a first word with region_free as the pins read in the
core cycle before, which counts every beat sent three or more core edges
earlier (Hippocampus-IBUF specification, section 2.2.5). There are therefore
at most three beats in flight: the beat that the partition sends in the
cycle of the decision and the two before it. A testbench that sees
region_free but not the beats in flight must expect, for an enabled port, a
frame to be dropped when region_free is below max(24, ADMIT) at its first
word, admitted when region_free is at least max(24, ADMIT) + 3, and either
outcome in between. A start that closes an open frame widens this band by
that frame's remaining beats. A region cannot overflow, because an admitted
frame has room for 24 rows, which hold the largest frame, and the top counts
its pending word and each waiting beat as a whole row.

A region holds 256 rows of two words. It can fill exactly, so that
region_free reads 0, and no word is lost. A row written into a full region
would be dropped and counted in OVERFLOW, and an assertion flags it. Its two
words are lost, and the frames that they belong to leave without them. How
the port's later beats are formed after such a loss is not specified. The
admission rule keeps it from happening.

7.2 Fill status
---------------

The occupancy is 256 - region_free, in rows. Each threshold FILL1, FILL2 and
FILL3 has a band of min(T, 24) rows below it, where T is the threshold's value
and 24 rows (1,536 bytes) hold the largest frame. Two counts are formed every
core cycle, whatever the order of the thresholds:

* reached, the number of thresholds that the occupancy reaches or exceeds,
* held, the number of thresholds that the occupancy reaches or lies fewer
  than min(T, 24) rows below. An empty region (occupancy 0) lies at least
  min(T, 24) rows below every threshold that it does not reach, so held then
  equals reached.

Each core cycle the target becomes reached when reached is above it, held
when held is below it, and otherwise keeps its value. The target therefore
rises to the count reached as soon as a threshold is reached, and falls below
a threshold T only once the occupancy is at T - min(T, 24) or lower. The fill
level moves one step at a time toward the target. A step is taken at the
first edge at which the level differs from the target and the previous step
is three core cycles old, so each step is held for exactly three core cycles
when the target moves on at once, and every level reaches rx_fill. A climb that has
started completes while the occupancy stays inside the bands, even if it
drops back below the threshold before the level gets there. A step reaches
rx_fill at most four rx cycles after it is taken in the core. rx_fill gives
the level in binary, from 0 (emptiest) to 3 (fullest), and 3 asks the MAC to
pause. The band is fixed in the design and has no register.

The cases below follow from the rule. FILL3 = 100 is used as an example.

============================ ====================================================
Case                         Behaviour
============================ ====================================================
Occupancy sweeps down from   The level leaves 3 when the occupancy reads 76
FILL3 = 100                  (100 - 24) and stays 3 at 77. It returns to 3 when
                             the occupancy reads 100 again.
Thresholds out of order      Each threshold keeps its own band. The counts do not
                             depend on which register holds which value.
Equal thresholds             Each counts once in reached and in held. With all
                             three equal, the level climbs from 0 to 3 in three
                             steps of at least three cycles each once the
                             occupancy reaches T, even if it reads T for one
                             cycle only, and falls from 3 to 0 the same way once
                             the occupancy is T - min(T, 24) or lower.
Threshold 0                  Always reached, so the level never falls below 1
                             while the threshold is 0.
Threshold 1 to 24            The band is T rows, so the threshold is held while
                             the region holds anything, and the level falls
                             below it only when the occupancy reads 0.
Threshold 25 to 256          Held down to an occupancy of T - 23. The level
                             falls below it at T - 24.
Threshold above 256          Never reached, so it never raises the level. A
                             threshold of 257 to 279 is held at occupancies
                             from T - 23 to 256. Every threshold of 256 or less
                             is held there too, so this matters only after a
                             threshold that raised the level is rewritten to
                             above 256. A threshold of 280 or more is never held.
Empty region                 held equals reached, so no level stays up with
                             nothing stored.
Port that only bypasses      The occupancy reads 1 while a beat is in the top's
                             beat register and 0 between beats. A threshold of 1
                             is reached at 1 and released at 0, so the level can
                             change at every third core cycle, as without the
                             band. Thresholds of 2 or more are never reached.
Threshold rewritten          The new value is used from the target loaded at
                             edge A + 2 of the transfer (section 9.4). A lower
                             threshold that the occupancy reaches raises the
                             target at once. A higher one lowers it only as far
                             as the new bands allow.
core_rst_n during a fall     The level and the target are lost. rx_fill
                             reads 3 while the core side is in reset (section
                             10.2). After the release the target and the level
                             start at 3, and they fall by the rule above once
                             the first transfer enables the port (section 7.4).
rx_rst_n during a fall       The fill level is kept in the core and the fall
                             goes on. rx_fill shows the level through the reset
                             and after the release (section 10.2).
============================ ====================================================

7.3 Rate of fill changes
------------------------

Every change of rx_fill to or from 3 makes the MAC send a pause or a resume
frame, so the band bounds the rate of those frames. The occupancy rises by
at most one row a core cycle, since only a new beat in the top's beat
register adds a row. It falls by at most two rows a core cycle, one row read
from the region and one row saved when a one-word beat completes the pending
word. A pair of level changes across one threshold needs a fall of
m = min(T, 24) rows and a rise of m rows, so it takes at least 1.5 m core
cycles, and each change is held for three. With TMIN the lowest threshold
above 0, the largest number of rx_fill changes in 1,000 core cycles is

   N(TMIN) = min(333, 1,333 / m) for the occupancy sweeping across one
   threshold, and min(333, 4,000 / m) with all three thresholds equal,

where m = min(TMIN, 24). At TMIN of 24 or more this is 55.6 changes for one
threshold and 166.7 with three equal ones. The three-cycle hold sets the
bound of 333 at TMIN of 4 or less for one threshold, and at 12 or less for
three equal ones. Without the band every one-row move across a threshold
could change the level, so only the hold bounded it.

The testbench measures the rate in a reference sweep. Port 0 has FILL1 = 40,
FILL2 = 80 and FILL3 = 160, and its MAC sends 256-byte frames at line rate,
each with 20 bytes of preamble and gap (11.04 ns a frame), but starts no
frame while rx_fill reads 3. Ports 1 to 3 send 1,518-byte frames at line rate
with thresholds above 256. All four ports stay stored, so each gets a
quarter of the output, 0.25 rows a core cycle. With a core period of T ns,
port 0's four rows a frame arrive at 4T / 11.04 rows a core cycle, so its
occupancy rises at

   r = 4T / 11.04 - 0.25

rows a cycle while it sends and falls at 0.25 rows a cycle while it pauses.

Between its turns the occupancy moves 24 + o rows, where o is the overshoot
at both turns. At the upper turn the level change comes up to four core
cycles after the occupancy reaches FILL3 (the top's region_free register,
the partition's input register, target and level), rx_fill follows within
four rx cycles, a frame of four rows may still be sent, and the words inside
the partition reach the occupancy up to 11 ns later. The lower turn has the
same delays without the frame. The delays last at most
D = 4 + (4 x 1.28 + 11) / T core cycles, in which the occupancy rises by
r D at the upper turn and falls by 0.25 D at the lower one, so

   o <= 4 + (r + 0.25) D = 9.84 + 1.45 T

which is 11.3 rows at T = 1.0 and less at shorter periods. The overshoot is
therefore taken as 0 to 12 rows. One sweep period is (24 + o) k core cycles,
where

   k = 1 / r + 1 / 0.25

and holds two changes of rx_fill, so the rate lies between

   2,000 / (36 k) and 2,000 / (24 k)

changes in 1,000 core cycles. The testbench rounds these limits outward to
one decimal, the precision of its figure. The windows at three core periods
are listed below. The window at 1.0 ns is the sign-off goal.

====== ====== ===== ===========
T (ns) r      k     Window
====== ====== ===== ===========
1.0    0.1123 12.90 4.3 to 6.5
0.9    0.0761 17.14 3.2 to 4.9
0.8    0.0399 29.09 1.9 to 2.9
====== ====== ===== ===========

A band of 2 rows gives at least 2,000 / (14 k), and a band of 48 rows at most
2,000 / (48 k), which are 11.1 and 3.2 at 1.0 ns, so both lie outside the
window at every period in the table. A band that is one row off can stay
inside these limits, so the switch point is checked as well: the level
leaves 3 at an occupancy of 136 (FILL3 - 24), never at 137. The sweep lasts
for the first climb to FILL3, FILL3 / r cycles, and about twelve of the
longest periods, which is 7 us at 1.0 ns.

7.4 Disabled ports
------------------

A disabled port asks its MAC to pause, so that the MAC holds its frames
instead of sending frames that the block drops. While PORT_ENABLE of a port
is 0, reached and held (section 7.2) are both taken as 3, so the target is 3,
and the level climbs to 3 in single steps of three core cycles and stays
there. The enable acts at the same cycle as the fill thresholds: the target
loaded at edge A + 2 of the transfer (section 9.4) is the first formed with
the new enable. A core reset starts the target, the level and level_code at
level 3 (Gray code 10, which rx_fill shows as binary 3), and the core's copy
of the configuration resets with every port disabled, so rx_fill reads 3
without a break from the core reset until the first transfer after the
release enables the port. It then falls by the rule of section 7.2. A
disabled port still drops and counts every frame that its MAC sends (section
7.1).

A transfer that changes PORT_ENABLE can add up to three changes of rx_fill
beyond the bound of section 7.3, and one pause or resume frame.

The cases below follow from the rule. FILL1 = 40, FILL2 = 80 and FILL3 = 100
are used as an example.

============================= =====================================================
Case                          Behaviour
============================= =====================================================
Disabled during a climb       The climb goes on to 3 without stopping at the old
                              target.
Disabled during a fall        The target becomes 3 at edge A + 2. A step down
                              that is due at edge A + 2 is still taken, since it
                              is formed from the old target, and the level then
                              climbs back to 3 from where it stands, each step
                              held three cycles.
Enabled with an empty region  held is the count of thresholds that the empty
                              region reaches (only thresholds of 0), so the level
                              falls to it one step at a time.
Enabled with a non-empty      The target falls only to held. With an occupancy of
region                        80, every threshold is held, so rx_fill stays 3
                              until the occupancy reads 76 or lower.
Enabled during a climb to 3,  These cannot occur. A disable's climb ends by edge
or during a fall              A + 9, a port falls only while enabled, and a
                              transfer is in flight for at least four pclk
                              cycles (50 core cycles, see CFG_BUSY in section
                              9.2), so the next transfer comes later. An enable
                              therefore always finds the level at 3.
core_rst_n while disabled     rx_fill reads 3 during the reset (section 10.2), and
                              the target and level start at 3 after the release,
                              so rx_fill reads 3 without a break.
core_rst_n while enabled      The same, since the core's copy of the configuration
                              resets with the port disabled. rx_fill reads 3
                              until the first transfer after the release
                              (section 10.3) enables the port, and then falls.
rx_rst_n alone                rx_rst_n does not reach the fill status or rx_fill,
                              which keep showing the level during the reset and
                              after it (section 10.2). A disabled port shows 3.
preset_n alone                The core keeps its copy until the defaults are
                              applied (section 10.3). They enable every port
                              with thresholds 64, 128 and 192, so a port that
                              was disabled resumes, its target formed from those
                              thresholds at that transfer's edge A + 2.
First cycle after core_rst_n  The target, the level and level_code read 3, 3 and
                              10, and rx_fill reads 3.
First cycle after rx_rst_n    rx_fill shows the level, as before the reset.
============================= =====================================================

8 Counters
==========

Each port has the counters below. They are 32 bits wide, wrap, and are
cleared only by core_rst_n. Every count is made by the core side.

============ ================================================================
Counter      Counts
============ ================================================================
RECEIVED     every start word read by the core side, runts included
ADMITTED     every admitted frame
DROPPED      every frame not admitted, and every run of words outside a frame
RUNT         every one-word frame
TRUNCATED    every admitted frame closed early (oversize, start while open,
             receive reset while open)
OVERFLOW     every row written into a full region (kept by the top)
============ ================================================================

Words discarded while the core flushes the FIFO after rx_rst_n are not
counted. For each port RECEIVED = ADMITTED + RUNT + the frames counted in
DROPPED.

9 APB registers
===============

9.1 Protocol
------------

The APB port follows APB3 with 32-bit words and no byte strobes. apb_paddr[1:0]
are ignored. apb_pready is low only during counter reads (section 9.3). Every
other access completes in its first access cycle. An access to an address not
in the map, or a write to a read-only register, completes with apb_pslverr
set and has no effect, and a read then returns 0. Unused bits read 0.

9.2 Register map
----------------

The registers are listed below. Addresses are byte addresses, and n is the
port from 0 to 3. Registers marked "core" are read through the counter read
of section 9.3.

================ =============== ======= ====== ========================= =====
Address          Name            Access  Bits   Field                     Reset
================ =============== ======= ====== ========================= =====
0x000            CTRL            RW      [3:0]  PORT_ENABLE, bit n for    0xF
                                                port n
0x004            STATUS          RO      [0]    CORE_READY                0
\                                        [1]    CFG_BUSY                  1
0x010 + 0x10 n   PORTn_ADMIT     RW      [8:0]  THRESHOLD, rows           24
0x014 + 0x10 n   PORTn_FILL1     RW      [8:0]  THRESHOLD, rows           64
0x018 + 0x10 n   PORTn_FILL2     RW      [8:0]  THRESHOLD, rows           128
0x01C + 0x10 n   PORTn_FILL3     RW      [8:0]  THRESHOLD, rows           192
0x100 + 0x20 n   PORTn_RECEIVED  RO core [31:0] COUNT                     0
0x104 + 0x20 n   PORTn_ADMITTED  RO core [31:0] COUNT                     0
0x108 + 0x20 n   PORTn_DROPPED   RO core [31:0] COUNT                     0
0x10C + 0x20 n   PORTn_RUNT      RO core [31:0] COUNT                     0
0x110 + 0x20 n   PORTn_TRUNCATED RO core [31:0] COUNT                     0
0x114 + 0x20 n   PORTn_OVERFLOW  RO core [31:0] COUNT                     0
0x118 + 0x20 n   PORTn_OCCUPANCY RO core [8:0]  ROWS in the region,       0
                                                without the write queue,
                                                pending word, hold and
                                                beat registers that
                                                region_free also counts
================ =============== ======= ====== ========================= =====

CORE_READY is 1 when the core is out of reset, as seen from pclk, and a
configuration transfer has completed since then. CFG_BUSY is 1 while a
transfer is pending or in flight. The STATUS reset values apply after
preset_n rises, until the defaults have been sent. The counter reset values
apply after core_rst_n. The effective admission threshold is the larger of
24 and THRESHOLD.

9.3 Counter reads
-----------------

A read of a core register raises a request to core_clk with the address held
stable. The core copies the addressed value into a snapshot register and
acknowledges, and the access then completes with the snapshot on
apb_prdata. apb_pready is low for at most three cycles of the access phase,
or four for a counter read whose access phase starts at pclk edge 2 (3)
after preset_n rises.
The value read is the value at some core cycle between the start and the end
of the access.

While the pclk side sees core_clk's domain in reset, a core register read
completes in its first access cycle, or ends its wait, with apb_pslverr set
and apb_prdata 0.

9.4 Configuration transfer
--------------------------

The configuration registers are pclk registers. Their reads return the
programmed value, and a core reset does not make them return apb_pslverr.
The whole configuration (4 enables, 4 admission thresholds, 12 fill
thresholds) is copied into core_clk by a four-phase request and acknowledge.
The vector is held stable while the request is high, and the core takes it
when it sees the request.

A transfer is made pending by a write to CTRL or to an ADMIT or FILL
register, by the release of preset_n, and when the pclk side sees core_clk's
domain leave reset. A transfer starts when one is pending and none is in
flight. Writes made during a transfer are carried by the next one, so the
last value written is always applied, and values overwritten in the meantime
may not be. CFG_BUSY returns to 0 at most 12 (16) pclk edges after the last
write completes, and the values written are then in effect in the core.

A transfer is applied at the core edge at which the core's copy takes the
vector, called edge A below. The request passes a two-flop synchronizer, so
edge A is the third core_clk edge after the request rises at the core's
first synchronizer stage, or the fourth when that stage resolves late. The
copy then passes one register stage beside each partition (edge A + 1),
and the settings of one transfer take effect together, at the cycles below.

============================ ===================================================
Setting                      Takes effect
============================ ===================================================
Enable and admission         Every admission decision taken in the cycle after
threshold, together          edge A + 3 or later uses both new values, and every
                             decision taken before it uses both old values. No
                             frame is judged by a new enable and an old
                             threshold or the reverse.
Fill thresholds              The fill target that is loaded at edge A + 2 is the
                             first formed from the new thresholds (section 7.2).
============================ ===================================================

An admission decision is taken at a frame's first word, so enables and
admission thresholds act from the next frame's first word. A frame that is
open when they change completes under the settings with which it was
admitted.

After core_rst_n the core's copy holds the reset values of the register map
with every port disabled. Every port therefore drops frames, counted in
DROPPED, until the first transfer after the release has been applied.

10 Resets
=========

10.1 Minimum widths
-------------------

The minimum low times of the resets are listed below.

============ ===============================================================
Reset        Minimum low time
============ ===============================================================
core_rst_n   16 core_clk cycles, and 4 cycles of every rx_clk and of pclk
rx_rst_n{n}  4 rx_clk{n} cycles and 4 core_clk cycles
preset_n     4 pclk cycles
============ ===============================================================

10.2 Assertion
--------------

Every reset asserts asynchronously. Its effects are listed below, counted
from the first edge of each clock after the fall. Edges are counted as the
domain's registers see them, from the time at which the fall reaches them
(section 10.3). The pclk side samples both core_rst_n and preset_n with a
two-flop synchronizer, so that apb_pready, apb_pslverr and apb_prdata change
only after pclk edges. It therefore sees each fall at pclk edge 3, or at
edge 4 when the first stage resolves to the old value (the figures in
parentheses).

============ ============================================================================
Reset        Effect
============ ============================================================================
core_rst_n   out_valid is 0 within two core cycles. A frame on the output is cut
             without an end beat, and the stored words (in the write queue, the pending
             word, half-filled rows, the region and the read buffer), sequence numbers,
             counters and the core copy of the configuration are lost. Every port ignores MAC words
             from rx edge 1 and drives rx_fill = 3 from rx edge 1. From pclk edge 3
             (4) CORE_READY reads 0 and core register reads complete at once with
             apb_pslverr set and apb_prdata 0. A counter read that is still waiting
             then ends the same way. Configuration writes are accepted and sent
             after the release.
rx_rst_n{n}  Port n ignores MAC words from rx edge 1, and rx{n}_fill keeps showing
             the fill level. The core side reads and discards every word in the FIFO
             without counting it. An admitted frame that is open is closed by one beat
             with end and error set and counted in TRUNCATED. The top's store path of
             the port is not reset: its pending word, rows and read buffer carry on,
             and the closing beat joins the stored stream like any other beat. Other
             ports run on. It ends a run of words outside a frame, so such words after
             the release are counted as a new run.
preset_n     From pclk edge 3 (4) every APB register returns to its reset value, and
             an access completes in its first access cycle with apb_pslverr set,
             apb_prdata 0 and no effect. A counter read that is still waiting then
             ends the same way. The core keeps its configuration.
============ ============================================================================

10.3 Release
------------

Each domain leaves reset through a two-flop synchronizer. The windows
after release are listed below in each domain's own cycles. Edge k is the
k-th edge of that clock at the domain's registers after the rise of the
reset input reaches them. A reset wire inside the block is bounded to
400 ps, and each clock reaches the registers up to 350 ps after its pin, so
counted at the block's pins each window can move by one edge either way
(the integration notes give the delays). When edge 1 falls so
close to the rise that the first stage resolves to the old value, each count
grows by one, and the figure in parentheses applies.

============ =========== =====================================================================
Reset        Domain      After release
============ =========== =====================================================================
core_rst_n   core_clk    Core logic runs from edge 3 (4).
core_rst_n   rx_clk{n}   A word is taken if it is sampled at edge 3 (4) or later. An earlier
                         word is ignored without a count, and a frame whose start was ignored
                         is counted once in DROPPED when its later words arrive.
core_rst_n   pclk        Core register reads whose access phase starts at edge 3 (4) or
                         later are served. Earlier ones complete with apb_pslverr. The
                         configuration is applied in the core before edge 6 (7), and
                         CORE_READY reads 1 from edge 8 (9) at the latest. A frame whose
                         admission is decided before the configuration takes effect
                         (section 9.4) is dropped and counted in DROPPED.
rx_rst_n{n}  rx_clk{n}   A word is taken if it is sampled at edge 3 (4) or later. Later words
                         of a frame whose start came earlier are counted once in DROPPED.
rx_rst_n{n}  core_clk    The flush acts up to edge 2 (3), and FIFO words are handled
                         normally from edge 3 (4). The first word taken after the release is
                         sampled at rx edge 3 and written at rx edge 4, at least 3.84 ns
                         after the rise, which is later than core edge 4 (at most 3.2 ns).
                         No new word is therefore flushed.
preset_n     pclk        Accesses that complete at edge 3 (4) or later are served. Earlier
                         ones complete with apb_pslverr, apb_prdata 0 and no effect. The
                         defaults are applied in the core before edge 6 (7), and CORE_READY
                         reads 1 from edge 8 (9) at the latest.
============ =========== =====================================================================

After core_rst_n rises, rx{n}_fill reads 3 through rx edge 2 (3), may read 3
or the fill level up to rx edge 4 (5), and reads the fill level from rx
edge 5 (6). A MAC word sampled in the first rx cycle after
either release is always ignored.

11 Contention
=============

Where two requests meet on one resource, the outcome is given below.

=================================== ========================================================
Requests                            Outcome
=================================== ========================================================
Bypass request of one port and      One grant per cycle, round-robin over all eight
stored request of another           requests, and the pointer moves past the granted port.
                                    The order between ports is free.
Bypass and stored request of one    Cannot occur. A port with stored data makes no bypass
port                                request, and its new beats are written to the region.
Read and write on one region        The read-ahead goes first and the row waits in the
                                    write queue. When the queue is full and another row is
                                    formed, the oldest row is written and the read-ahead
                                    waits for that cycle, while grants go on from the read
                                    buffer (Hippocampus-IBUF specification, section 2.2).
                                    No word is lost and the port's order holds.
Pending word and a pause in the     When nothing else of the port waits to be written and
stored stream                       the region holds no unread row, the pending word is
                                    written alone as a half row and read back. The beat it
                                    completes leaves without waiting for further traffic.
Last stored beat and a new beat of  The stored beat reaches the read register at least one
one port                            edge before the new beat can, so it leaves first.
Counter read while the counter      The value at some cycle between the start and the end of
counts                              the access. The order is free.
Configuration write while a frame   The frame completes under its admitted settings. The
is open                             next frame's first word uses the new ones.
Configuration write during a        The write is carried by the next transfer.
transfer
Admission at exactly the threshold  Admitted.
Region that fills exactly           The 256th row is stored and region_free reads 0. No
                                    overflow.
Start while a frame is open         Section 5.2.
Core reset during a counter read    The read ends with apb_pslverr and apb_prdata 0 if it
                                    is still waiting at pclk edge 3 (4) after the fall
                                    (section 10.2). A read that completes earlier returns
                                    a value from before the fall.
Core reset during a configuration   The transfer is abandoned. The programmed settings are
transfer                            sent again after the release.
preset_n during a configuration     The core keeps either the old or the new vector whole,
transfer                            because it takes the vector within four core cycles of
                                    the request, before the next pclk edge can change it.
                                    The defaults are sent after the release.
rx_rst_n{n} during a frame          Section 10.2. The frame ends with an error beat.
core_rst_n during a frame           The output stops without an end beat (section 10.2).
=================================== ========================================================
