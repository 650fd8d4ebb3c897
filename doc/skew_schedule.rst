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

core_clk enters the top at the centre of the north edge. A strong buffer
beside the pin drives the rest, because the port is assumed to have only a
BUFx4 behind it. Its register tree drives the top's flops, directly or
behind the root clock gates of the store and output units, and is built by
the clock tree builder with its trunks on M6 and M7. Two further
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
     - 124
     - 73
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
timing view gives that insertion as its clock tree path, 124 ps at SS and
73 ps at FF in run P25 (mean of early and late at a 20 ps input slew). The
top drives each partition's core_clk pin earlier than its own flops by that
much, so the partition's flops land with the top's flops and every beat,
request and status path across the boundary sees no skew by design.

The pins of the two outer partitions lie about 310 um from the north pin.
Each partition pin has a trunk of its own from the pin buffer, four
BUFx16f spread along the way on M6 and M7, so the outer pins are reached
about 150 ps after the port at SS, in time to lead their flops. The
register tree needs no delay at its root for them. These trunks start at
the earliest point of the tree and can only be slowed by trims, so the top
can lead a partition by at most about 138 ps at SS. A partition whose own
insertion grows beyond that needs a later top tree or a new offset.

3.3 Root clock gates
--------------------

Every root clock gate (beat, hold, queue entry and read registers of each
store unit, and the output data register) is enabled while its domain is
in reset and adds about 20 ps at SS. The builder places each gate high
enough in the tree that its branch ends with the ungated flops. The gates
take no offset of their own.

4 Target arrivals
=================

Each target is the mean arrival of the ungated top flops less the group's
offset of section 2. The tolerance of every scheduled arrival is 20 ps at
both corners. The measured figures below come from flat timing of the routed
top with the partitions' own netlists and the parasitics that sign-off
extracts (``make clock-figures``), in release 3.1's release run T36 of the
Hippocampus-IBUF run records, at a core period of 0.8 ns. A figure is the
arrival less the target, the mean of early and late arrival, in ps. A
partition's core_clk pin is given by the mean arrival at its flops, which is
what its offset schedules. Every scheduled pin is listed below, and every one
is within 17.7 ps of its target at SS and FF.

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - Scheduled pin or group
     - Arrival less target, SS (ps)
     - Arrival less target, FF (ps)
   * - Top flops behind root clock gates, mean
     - 1.0
     - 0.8
   * - SRAM clock pins, mean
     - 9.0
     - -1.7
   * - Partition flops, mean
     - 5.5
     - 1.3
   * - u_port0 core_clk pin (mean of its flops)
     - 6.9
     - 4.0
   * - u_port1 core_clk pin (mean of its flops)
     - 7.4
     - 1.3
   * - u_port2 core_clk pin (mean of its flops)
     - 5.2
     - -0.4
   * - u_port3 core_clk pin (mean of its flops)
     - 2.3
     - 0.3
   * - u_store0.u_sram_ctrl.u_macro clock pin
     - 16.5
     - -1.2
   * - u_store0.u_sram_high.u_macro clock pin
     - 17.7
     - -1.3
   * - u_store0.u_sram_low.u_macro clock pin
     - 4.9
     - -5.7
   * - u_store1.u_sram_ctrl.u_macro clock pin
     - 5.1
     - -2.1
   * - u_store1.u_sram_high.u_macro clock pin
     - 5.5
     - -0.9
   * - u_store1.u_sram_low.u_macro clock pin
     - 1.5
     - -4.5
   * - u_store2.u_sram_ctrl.u_macro clock pin
     - 7.7
     - -0.6
   * - u_store2.u_sram_high.u_macro clock pin
     - 4.9
     - -2.4
   * - u_store2.u_sram_low.u_macro clock pin
     - 8.6
     - 0.3
   * - u_store3.u_sram_ctrl.u_macro clock pin
     - 14.5
     - -1.7
   * - u_store3.u_sram_high.u_macro clock pin
     - 12.2
     - 2.6
   * - u_store3.u_sram_low.u_macro clock pin
     - 9.5
     - -3.6

The insertion delay at the top's ungated flops is 318.5 ps at SS and 209.6 ps
at FF, and at the flops behind root clock gates 329.9 ps and 212.6 ps,
against the specification's 350 ps. The partitions' flops are reached at
310.7 ps (limit 600 ps) and the SRAM pins at 229.2 ps. The rx clocks reach
the partitions' flops 183.5 ps after their pins at SS. The core_clk skew
over the top's and the partitions' flops, with the SRAMs moved by their
offset, is 45.2 ps at SS and 29.6 ps at FF against 100 ps, and the rx
clocks' skew is 10.4 ps at SS and 8.5 ps at FF against 80 ps.

5 Open items
============

The routed ECO stage on extracted wires is part of the signed flow
(Hippocampus-IBUF run records, section 2.13). In rounds of up to four it
trims each scheduled pin that lands more than 8 ps off its target at either
corner, by a buffer in front of the pin's own driver or a larger driver,
where one brings the pin at least 2 ps closer. It stops with an error on a
pin more than 20 ps off. In run T36 it trimmed 9 of the 12 pins that were
off in its first round. No trim brought the other 3, or the 4 still off in
the second round, closer, so they were left. On its own extraction the
worst pin then read 11.3 ps off, and on sign-off's the flat figures above
meet the tolerance on every pin, the worst at 17.7 ps.

Release 1.0 reached the flops behind root clock gates 7.6 ps later than
the specification allows at SS. The distribution of section 3.2 replaced
its root delay (Hippocampus-IBUF run records, section 2.15), and the top's
flops are now reached at least 18.8 ps inside the limit.
