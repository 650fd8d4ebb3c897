========================================
Store and bypass ordering model checking
========================================

1. Model
========

The top's store and bypass path of two ports is modelled in Murphi
(``model/store.m``) and checked with rumur 2025.02.02, one core cycle per rule,
with the word-packed regions of the Hippocampus-IBUF specification, section
2.2. Each port has its beat and hold registers, the pending word P, the row
write queue with forcing, a region of rows with two halves and a sequence
number, the read in flight, the read buffer of row slots with its room rule,
the beat rebuild at the buffer head, the staging register, the read register
and the stored flag. The round-robin arbiter grants one bypass or stored
request per cycle, and the output register takes the one loaded read register.

Frames hold 2 to 4 words, so a port offers three kinds of frame: one beat of
two words with start and end, or a two-word beat with start followed by a
one-word or a two-word beat with end. One-word beats and 3-word frames move the
word alignment, so frame ends fall in both halves of a row. A frame is offered
at its first beat only while the region has room under the admission rule in
rows (section 2.2.5), with a threshold of 2 rows, the most beats of a frame,
which stands for the 24 beats of the design. Its second beat follows in any
later cycle. A two-word beat never enters the beat register in the cycle after
another beat, because the packer reads one word per cycle. No other limit is
put on the arrivals unless a run sets a word credit (section 3).

A word carries its place in its port's word order and its kind (first word with
or without start, second word with or without end, one-word beat). Beats and
rows carry their frame's place among the held frames. Both drop as beats of the
port leave the output, so a passing run explores exactly the reachable control
states. Idle fields are undefined.

The second port is either real or a rival that stands for any other port.
The rival has no state. It raises a request in any cycle it chooses (free
rival) or in every cycle (busy rival). A free rival covers every grant pattern
that a port can see, including grants in consecutive cycles. The exact two-port
model is explored up to regions of 3 rows, and the rival models up to 8.

The run settings are listed below. A setting changes one constant of the model.

==============  ==============================================================
Setting         Meaning
==============  ==============================================================
rival           0 for two real ports, 1 for a free rival, 2 for a busy rival
region          rows per region
queue           QUEUE_ENTRIES, rows in the write queue
slots           READ_SLOTS, row slots in the read buffer
keeps           1 when a beat that arrives at the edge at which the port's
                stored words run out keeps the port stored (section 7)
credit          word credit in fifths of a word, 0 for no limit
form            1 checks the output property
cover           1 requires a state with a forced write
==============  ==============================================================

2. Properties
=============

Each property below is checked in every reachable state or cycle.

==========================  ===================================================
Property                    Form checked
==========================  ===================================================
order, loss, repetition     The held words of a port, read register first and
                            beat register last, take consecutive places with
                            their frame count, and the beat that reaches the
                            output register is the oldest of its port.
beat rebuild                A rebuilt beat takes exactly the words of one
                            partition beat, with its start, end and sequence
                            number (row seq, plus 1 for a start in half 1).
write queue overrun         No formed row finds the queue full.
read buffer overrun         No read lands in a full buffer.
one macro operation         No cycle reads and writes one region.
full region                 No write finds its region full, and the claimed
                            rows that region_free counts never pass the region.
stored flag                 Set whenever a word of the port is in the stored
                            path, and only then or with a beat in the beat
                            register.
one request per port        No port raises a bypass and a stored request.
one-hot output              Staging and a bypass beat in hold never load one
                            read register at one edge, and no two read
                            registers are loaded at one edge.
draining                    From every state, with no further arrivals and a
                            busy rival, some word leaves within 12 cycles.
                            The quiet cycle is itself a rule, so P is always
                            flushed and every held word leaves.
output (form 1)             A port whose head beat lies in rows written to the
                            region two or more edges earlier (a ripe port)
                            raises its stored request. With two real ports the
                            arbiter also grants in every cycle in which both
                            are ripe.
==========================  ===================================================

The output property is the one the model can state for "the output is never
idle while two ports each have a beat that could be requested". Two edges is
the shortest time from a region write to a request (read, then capture). A
grant in every cycle with two ripe ports follows from the per-port form,
because the arbiter grants whenever a port requests.

3. Traffic
==========

Line-rate arrivals are modelled by a word credit of 17 fifths. Each cycle earns
four fifths of a word up to the credit, and each word offered spends five, so
the rate is 0.8 words per cycle against the MAC's 0.781. The credit was found by
``python3 model/credit.py``, which times back-to-back frames at line rate
through the packer at seven rx phases and five frame orders, with and without a
synchronizer that resolves one cycle late at random. Its output is shown below.

::

          bytes  credit  credit, late sync
             64      12                 12
             65      13                 17
             80      13                 17
             96      13                 14
             97      12                 16
            112      12                 16
            128      12                 16
           1518      12                 16
      64 to 128      13                 17

The runs without credit allow one word per cycle for as long as the region
admits frames, which is more than any line-rate stream.

4. Runs
=======

All figures come from ``make -C model model`` and ``make -C model extra``.
The seven runs of ``make model`` took 178 s on a loaded machine, 97 s of it in
the verifiers, and the Makefile stops any run at 300 s and fails it. A passing
run explores every reachable state on eight threads, so its state count repeats
exactly. A failing run takes one thread, so that its trace is the same shortest
one from run to run. The settings column gives rival, region, queue, slots,
keeps, credit, form and cover. The runs are listed below.

===================  ================  =========  =========  =======  ===============================
Run                  Settings             States      Rules  Time, s  Outcome
===================  ================  =========  =========  =======  ===============================
free                 1 4 2 4 1 0 1 0      54,518    225,828      2.8  pass, no forced write reachable
free_wide            1 6 2 4 1 0 1 1     240,927  1,012,176     13.9  pass, forced writes reached
free_one_entry       1 5 1 4 1 0 1 0      95,393    385,318     33.2  ripe port without a request
free_three_slots     1 4 2 3 1 0 1 0      11,740     41,026      4.7  ripe port without a request
shared               2 8 2 4 1 0 1 1     375,242    777,079     14.8  pass, no forced write reachable
shared_one_entry     2 8 1 4 1 0 1 1     375,043    776,653     14.2  pass, forced writes reached
pair                 0 3 2 4 1 0 1 0     270,636  1,118,766     13.4  pass
free_deep            1 7 2 4 1 0 1 0     392,775  1,607,364    182.4  ripe port without a request
free_deep_three      1 8 3 4 1 0 1 1   1,064,738  4,475,510     82.0  pass, forced writes reached
free_line_one_entry  1 5 1 4 1 17 1 0    287,018  1,110,254    116.0  ripe port without a request
free_unkept          1 4 2 4 0 0 1 0      54,504    225,770      3.3  pass
pair_unkept          0 3 2 4 0 0 1 0     265,062  1,097,226     15.8  pass
===================  ================  =========  =========  =======  ===============================

Order, loss, overrun, full regions, the stored flag, the one-hot output and
draining hold in every run. Only the output property fails, and only with a
free rival, that is, for a port that can be granted in consecutive cycles.

A port that shares the output with a port requesting in every cycle is granted
at most every other cycle. It then always raises its request when ripe, with
one queue entry as with two, for any arrivals and regions of 8 rows
(``shared``, ``shared_one_entry``). With two entries it never even forces a
write. This is the case of section 3 of the specification, two stored ports
each granted every other cycle, where a port needs at most 0.89 macro
operations per cycle at line rate.

A port granted in every cycle drains one beat per cycle and needs up to one
read and half a write per cycle, more than its macros give. Its read buffer
covers the difference for a while. With four slots and two queue entries it
keeps requesting for backlogs of up to 6 rows (``free_wide``). One entry loses
a request at 5 rows, also at line rate, and three slots lose one at 4 rows
through the room rule alone. From 7 rows two entries lose one too
(``free_deep``), and three entries hold at 8 (``free_deep_three``). The
specification requires no rate from a port drained alone, so these are margins,
not faults.

The exact two-port model at 3 rows (``pair``) checks the one-hot output and the
stored flags of two real ports, and the two-port form of the output property.
At that size no write is forced with either queue depth.

5. Counterexamples
==================

Each failed run is kept as a case in ``tests/cases/``, written from its trace by
``make -C model cases`` after ``make model`` and ``make extra``. The word-packed
case format lists, for each core cycle from reset, the beat that enters each
port's beat register at the edge that ends the cycle: 0 for none, or the beat's
words (1 or 2) followed by s when it holds the frame's start and e when it holds
its end. A frame is therefore 2se, 2s then 1e, or 2s then 2e (64 bytes, 65 to
96 bytes, 97 to 128 bytes). In a rival run, port 1 carries no beats and r marks
the cycles in which the rival requests. The failure falls in the last cycle.
The testbench's run cases replays all four cases (Hippocampus-IBUF
specification, section 9.2).

=================================  ===============================================
Case                               Cause
=================================  ===============================================
store_free_one_entry.txt           2-word and 3-word frames on port 0, with the
                                   rival silent at the end. A row waits in the one queue entry
                                   behind a read, the next row forces it out and
                                   masks the read of a ripe row, and the buffer
                                   runs dry for one cycle (42 cycles).
store_free_three_slots.txt         3-word frames misalign the rows, so each
                                   two-word beat spans two slots. Three slots
                                   hold the reads back while the port is granted
                                   in every cycle, and the buffer empties while
                                   the next row is in flight (28 cycles).
store_free_deep.txt                A backlog of 7 rows drained at one beat per
                                   cycle while rows keep forming. Both queue
                                   entries fill and a forced write masks a read.
store_free_line_one_entry.txt      The one-entry failure with line-rate arrivals
                                   (credit 17), 116 cycles.
=================================  ===============================================

The cases of the earlier model, which stored one beat per region entry
(store_plan_stored.txt to store_burst_three.txt), stay in ``tests/cases/`` as
beat arrival patterns. That model was replaced by the word-packed one, so they
are no longer regenerated.

6. Checks against faults
========================

``make -C model faults`` puts one fault at a time into a copy of the model and
requires the named check to fail. Each check failed as listed below.

=====================  ===========================================  ==========================================
Fault                  Change                                       Failure
=====================  ===========================================  ==========================================
no_flush               P is never written alone                     draining
room_without_flight    the room rule ignores the read in flight     read buffer overrun
no_force               a full queue is never forced (1 entry)       write queue overrun
read_during_force      a forced write does not mask the read        one macro operation per cycle
write_past_queue       a formed row is written past queued rows     order
bypass_while_stored    the bypass request ignores the stored flag   order
rebuild_two_words      every rebuilt beat takes two words           rebuild reads a missing word
seq_without_start      a start in half 1 keeps the row's seq        sequence number out of range
flag_without_pending   the stored flag ignores P alone              stored flag
admission_off          frames are admitted without room             claimed rows pass the region
no_staging             a stored beat skips the staging register     two read registers at one edge
arbiter_skips_two      no grant when both ports request             output idle with two ripe ports
=====================  ===========================================  ==========================================

The fault script was itself seen to report a fault as missed, and to fail, when
forcing was removed at 4 rows with two entries, where no write is forced.

7. Decisions
============

The specification leaves the following open, and the model fixes them as
stated.

* The stored flag is a register. After each edge it is set when a word of the
  port is in hold as a stored beat, in P, the queue, the region, a read in
  flight or the read buffer, or when a beat entered the beat register at that
  edge while the flag was set. Order holds without the last term too
  (``free_unkept``, ``pair_unkept``), so it costs only latency.
* A read is issued in cycle t, the macros read at the edge that ends it, and
  the slot captures the data at the next edge. The room rule counts the slots
  held at the start of the cycle and the read in flight, not a slot that a
  grant frees in the same cycle.
* A formed row goes to the queue whenever a read takes the macros, even with
  the queue empty. A forced write is decided from the row formed in the same
  cycle and masks that cycle's read.
* The flush looks at the hold register, not the beat register, so a stored
  beat in the beat register does not delay it.
* A slot is freed when its last word is taken, so one grant can free two slots
  (a beat from half 1 into a flushed row). A flushed word is always the last
  word of its beat, so a beat never starts in front of an empty half.
* A word in half 1 without start belongs to the frame of half 0, which holds
  because a port's stored words are contiguous.
* Admission uses the claimed rows of the same cycle. The partition sees
  region_free later, but no move inside the top increases the claim, so a later
  figure only admits less. With the threshold at the most beats of a frame, the
  claim never passes the region, and the clamp of region_free at 0 is never
  reached.
* The arbiter pointer resets to port 0.

8. Left out
===========

The model leaves out the following.

* Ports 2 and 3. A free rival stands for any other port, but three or four
  stored ports sharing the output are not checked.
* Regions of more than 8 rows, region addresses and their wrap. A region is an
  ordered list of rows.
* Frames of more than 4 words, whose middle beats carry neither start nor end.
* The data, bytes and error fields. The rebuilt bytes are not checked.
* The 16-bit sequence numbers and their wrap. Frames are counted relative to the
  oldest held frame.
* Resets after start.
* The exact two-port model beyond regions of 3 rows. Larger regions are checked
  with a rival, which covers every grant pattern but not two ports that are
  both stored at the same time.
* The word timing of real frames. Credit 17 rests on the timing calculation of
  section 3, not on a proof.
