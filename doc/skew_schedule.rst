..
   ----------------------------------------------------------------------------
   skew_schedule.rst
   Skew schedule of the top's core clock
   ----------------------------------------------------------------------------

=================================
Hippocampus-IBUF skew schedule
=================================

1 Design
========

core_clk enters the top at the centre of the north edge. Its register tree
drives the top's flops, directly or behind the 21 root clock gates of the
store and output units, and is built by the clock tree builder. Two further
groups of sinks are taken off that tree before it is built and hung on it
afterwards, each at its own time: the clock pins of the 12 SRAMs and the
core_clk pins of the four port partitions. The builder would otherwise put
both groups on one macro tree, clock the SRAMs far ahead of the flops and
delay the whole register tree to lead the partitions.

The rx clocks and pclk have no schedule. Each rx clock drives only its
partition's rx_clk pin through one buffer, and pclk drives the APB
registers through its own balanced tree.

The offsets of section 2 stand in ``doc/skew_schedule.tsv``, which the
clock tree stage and the clock figures both read.

2 Scheduled offsets
===================

An offset is how much earlier than the mean of the top's ungated core_clk
flops a group's edge arrives. The table below lists every group of core_clk
sinks.

.. list-table::
   :header-rows: 1
   :widths: 22 12 12 54

   * - Group
     - Offset at SS (ps)
     - Offset at FF (ps)
     - Reason
   * - Top flops, ungated
     - 0
     - 0
     - Reference of the schedule.
   * - Top flops behind root clock gates
     - 0
     - 0
     - The builder balances each gated branch against the ungated sinks,
       so the gate's own delay is taken from the tree above it.
   * - Root clock gates (clock pins)
     - not scheduled
     - not scheduled
     - A gate leads its flops by its own delay and its branch. It is no
       sink of the schedule and is left out of skew.
   * - SRAM clock pins
     - 80
     - 50
     - Hold on the write buses into the SRAMs against setup on the grant to
       address and enable (section 3.1).
   * - Partition core_clk pins
     - 120
     - 72
     - The partition's own insertion delay, read from its timing view, so
       that its flops land with the top's flops (section 3.2).
   * - Partition flops
     - 0
     - 0
     - Land with the top's flops through the pin offset above.

3 Reasons
=========

3.1 SRAM clock pins
-------------------

The SRAMs (fakeram7_256x256 and fakeram7_256x32) need 50 ps of hold on
every input at every corner, and the write data, address and enables come
straight from the store unit's flops in the channel beside them. With the
SRAM clocked together with those flops, each of about 2,200 inputs would
need 30 to 40 ps of hold delay at FF. Clocking the SRAMs earlier gives that
margin to every input at once. The price is paid on the grant-to-address
and grant-to-enable paths, which lose the offset in setup, and the read
data gains it. The placed top had more than 300 ps of setup slack on
those paths at SS, so 80 ps at SS was chosen, which leaves the macro pins
near their taps in the register tree. The first sign-off run met setup on
them at every corner. The offset is built from tree levels, not from delay
cells, so it scales with the tree's own delay and is 50 ps at FF.

3.2 Partition core_clk pins
---------------------------

Each partition clocks its flops behind its own tree. The routed partition's
timing view gives that insertion as its clock tree path, 120 ps at SS and
72 ps at FF in run P10 (mean of early and late at a 20 ps input slew). The
top drives each partition's core_clk pin earlier than its own flops by that
much, so the partition's flops land with the top's flops and every beat,
request and status path across the boundary sees no skew by design. The pins of
the two outer partitions lie about 310 um from the north pin, so the
register tree waits behind two buffers at its root for their wires to
arrive in time.

3.3 Root clock gates
--------------------

Every root clock gate (beat, hold, queue entry and read registers of each
store unit, and the output data register) is enabled while its domain is
in reset and adds about 20 ps at SS. The builder places each gate high
enough in the tree that its branch ends with the ungated flops. The gates
take no offset of their own.

4 Target arrivals
=================

Each group's target is the mean arrival of the ungated top flops less the
group's offset of section 2. The tolerance of every scheduled arrival is
20 ps at both corners. The measured figures below come from flat timing of
the routed top with the partitions' own netlists and the parasitics that
sign-off extracts (``make clock-figures``), on the layout of run T8 in the
Hippocampus-IBUF run records, built from a clean checkout at the frozen RTL.
A figure is the arrival less the target, the mean of early and late arrival,
in ps.

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Group
     - Mean at SS
     - Mean at FF
     - Worst at SS
     - Worst at FF
   * - Top flops behind root clock gates
     - -5.1
     - -4.2
     - within skew
     - within skew
   * - SRAM clock pins
     - 6.9
     - -8.1
     - 23.7
     - -26.9
   * - Partition flops
     - -11.3
     - -14.5
     - within skew
     - within skew

The insertion delay at the top's latest flop is 324 ps at SS and 213 ps at
FF, and at the partitions' latest flop 313 ps and 196 ps, under the
specification's 350 ps and 600 ps. The rx clocks reach the partitions' flops
187 ps after their pins at SS. The core_clk skew over the top's and the
partitions' flops, with the SRAMs moved by their offset, is 51 ps at SS and
34 ps at FF against 100 ps, and the rx clocks' skew is 11 ps against 80 ps.
Every group's mean is within 15 ps of its target at both corners. One SRAM
clock pin lands 23.7 ps from its target at SS and 26.9 ps at FF, and misses
the 20 ps tolerance.

Earlier layouts gave the same picture: on the first routed top the SRAMs'
mean was 17 ps late at SS and one SRAM pin 31 ps late.

5 Open items
============

The routed ECO stage on extracted wires is part of the signed flow
(Hippocampus-IBUF run records, section 2.13). In rounds of up to four it
trims every scheduled pin that lands more than 8 ps off its target at
either corner, by a buffer in front of the pin's own driver or a larger
driver, and stops with an error on a pin more than 20 ps off. In run T12 it
trimmed seven pins in the first round (u_port0 and six SRAM clock pins) and
one more in the second. On the router's extraction every scheduled pin then
landed within 11.7 ps of its target at SS and 14.8 ps at FF. Eight pins
stay between 8 and 15 ps off because no trim brought them closer, and the
SRAM pins as a group land a few ps late at SS and 4 to 15 ps early at FF.

The flat figures of run T12 on sign-off's parasitics were not yet available
for section 4, which still gives those of run T8.
