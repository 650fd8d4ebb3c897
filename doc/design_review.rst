===============================
Hippocampus-IBUF design review
===============================

1 Findings
==========

The design plan of Hippocampus-IBUF was reviewed before design work, once in
its first form (R1 to R9) and once more after its fixes (S1 to S4). Each finding
was shown with a case that fails. One further fault (M1) was found later by
the store-ordering model and the testbench. The revision of the store path to
word-packed regions (Hippocampus-IBUF specification, section 2.2) was reviewed
once more before its RTL was written (W1 to W4). The reset bound counted
from the pins and the top's new core_clk distribution (section 4.2 and the
skew schedule, section 3.2) were reviewed before the release that carries
them (V1 to V5). Release 1.2's pause hysteresis on rx_fill, made as an ECO
on the routed partition (interface specification, sections 7.2 and 7.3),
was reviewed before the ECO was built (E1 to E4), and its specification
text and RTL patch once more by a reviewer given only those and the
requirements (E5 onward). Release 2.0's configuration stage and spare
cells, with the plan of a first metal-only change on them, were reviewed
before their work began (F1 to F4), and release 2.1's change, a disabled port
that pauses its MAC, by a reviewer given only the requirements, its
specification text and its RTL patch, before the ECO was built (G1 to G7).
The 1.25 GHz grade, release 3.0, was reviewed on its baseline at placement
at 0.8 ns (runs P21 and T24) and on the RTL (H1 to H4). Release 3.1's
isolation of the MAC bus at the top (section 2.2) was reviewed on its RTL,
constraints and flow scripts and on its first layout by a reviewer who had
no part in it (I1 to I3).
The findings are listed below
with their severity, the fix or the reason why none was made, and the
testbench run, model run or script that covers them. Testbench runs are named
as in the Hippocampus-IBUF specification, section 9.2, and model runs as in
the run record "Store and bypass ordering model checking". Section numbers
refer to the Hippocampus-IBUF specification and, where marked, to the
Hippocampus-IBUF interface specification.

.. list-table::
   :header-rows: 1
   :widths: 5 34 8 31 22

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R1
     - Frames of 65 to 79 bytes sent back to back bring three words every
       3.84 ns. With beats at least two core cycles apart, the packer needed
       4.0 ns per frame, so the FIFO gained one word every 32 ns and overran
       after about 160 ns at depth 8 (220 ns at depth 10). Frames were
       corrupted without notice, and latency passed 13.12 ns before that.
     - serious
     - The packer sends beats in consecutive cycles, and the top takes one
       beat per cycle through its beat and hold registers. A one-word frame
       is dropped as a runt. A word that finds the FIFO full ends its frame
       with an error beat.
     - short_frames, with 65, 72 and 79-byte frames back to back on one and
       on four ports at depth 10, and the RTL assertion that no unread FIFO
       entry is written. FIFO overflow cannot happen at line rate and is not
       exercised.
   * - R2
     - Two stored ports at line rate with 65-byte frames each need 0.52
       writes and 0.5 reads per core cycle when a region stores one beat per
       row, 1.02 operations on a single-port region, so the output cannot
       carry a beat in every cycle. A read can also delay a port's writes for
       two cycles, so both ports can need a forced write in one cycle.
     - serious
     - Regions store words two to a row across frame ends, so a frame of W
       words costs W / 2 row writes and W / 2 row reads, at most 0.89
       operations a cycle for two stored ports (section 3). A write queue of
       two rows with read priority forces its oldest row only when full, and
       the forced write holds back the read-ahead in its cycle (W3).
     - two_stored with two and three stored ports at 64, 65, 72, 79, 80, 96,
       97, 128, 129, 256 and 1,518 bytes and two mixes, each 1000;
       stored_rate_permille 1000 in every run that prints it. make model
       (runs/model.rst).
   * - R3
     - At depth 6 a plain 12-state reflected Gray pointer wraps from 1110 to
       0000, three bits at once. A synchronizer that samples during the
       change can see a pointer four words away, and stale entries are read.
       At depth 8 the read pointer steps every 1.0 ns but was bounded at
       1.28 ns, so two steps could be in flight.
     - serious
     - The pointers use a cyclic code of 2 x depth states cut from the middle
       of the reflected code. Each Gray bus is bounded under the shorter of
       its two clock periods.
     - RTL assertions that the code changes one bit on every step, the wrap
       included, that the synchronized write pointer changes at most one bit
       per core cycle and that the synchronized read pointer moves at most
       two steps per rx cycle. They hold in short_frames and every other
       run at depth 10. Depths 6 and 8 are not simulated. Sign-off
       clock-domain crossing check.
   * - R4
     - After power-up with core_rst_n low for 20 cycles and no traffic, the
       output register's clock gate never opens, so out_port, out_start,
       out_seq and the other outputs stay unknown after release. A gated
       out_valid would stay at 1 through a core reset in mid-traffic.
     - serious
     - Every root clock gate is open while its domain is in reset. Valid and
       state flops run on ungated clocks, and only words and their sideband
       sit behind gates.
     - make xprop (no control output unknown after reset, on the RTL and the
       synthesized netlists). resets_core, with out_valid at 0 within two
       core cycles of a core reset in mid-traffic.
   * - R5
     - With an admission threshold of 8 and port 0 holding 246 beats while
       four ports are stored, a 1,536-byte frame is admitted with 10 free
       entries. Its 24 beats outrun the reads and overwrite the two oldest
       unread beats, and a 9-bit free count wraps.
     - serious
     - A frame is admitted only when the room reaches the larger of 24 beats
       and the threshold. A write into a full region is flagged by an
       assertion and counted in OVERFLOW.
     - admission, with thresholds of 8, 24, 40 and 100 under overload and
       OVERFLOW read over APB and checked at 0. The admission boundary is
       checked only against the bounds seen from outside (interface
       specification, section 7.1). No region fills to 256 rows in the
       bench; port 0 is held at its admission limit, where OCCUPANCY peaks
       at 238 of 256 rows and the claimed rows never pass 256.
   * - R6
     - After core_rst_n rises, the pclk side sees the release 10 to 30 ns
       later, so an APB access in that time gets PSLVERR although the core
       runs. Each FIFO write side leaves reset 2 to 3 rx edges later, so a
       frame that starts in the first rx cycle is lost without a count.
     - minor
     - The windows after each release are stated in each domain's cycles
       (interface specification, section 10.3). A frame whose start falls in
       the window is counted in DROPPED when its later words arrive. A frame
       that lies wholly inside the window is not seen and not counted.
     - resets_core, resets_rx and resets_apb, with an access or a MAC word
       in the first cycle after each release.
   * - R7
     - With a first synchronizer stage that resolves a cycle late, the worst
       bypass latency is 11.84 ns rather than 10.84 ns. The earlier
       two-cycle beat spacing added more, and a pointer bound of one full
       period would let wire delay take most of the remaining margin.
     - minor
     - The latency is derived with the crossing delay and the late stage
       (section 2.4), and the pointer crossings are bounded well inside one
       core period.
     - latency, with the rx phase swept over 25 phases for short and long
       frames (bypass_latency_ps 10,840 against 13,120). The RTL simulation
       has no crossing delay and no late first stage, so the 11.84 ns bound
       rests on the derivation.
   * - R8
     - A macro column draws 27 mW over about 12,000 um2, 2.3 to 2.7 W/mm2.
       Scaled from an ASAP7 grid with bumps 50 um apart (1.3% at
       1.6 W/mm2), this gives 1.8 to 2.2%, above the top's earlier share of
       1.6%.
     - serious
     - The 2% limit is split as 1.7% for the top and 0.3% for a partition,
       and the M8 and M9 straps over the columns are sized for the density
       (section 7).
     - make drop-top, the drop estimate of the top's grid from the bump feed
       points. Sign-off IR analysis of the top, with sources at the bump feed
       points and 12 and 3 mW per macro, on VDD and VSS, and of the partition
       for its 0.3%.
   * - R9
     - Counting the units gives about 7,400 cells per partition at depth 8
       and 8,200 at depth 10, against an estimate of 20,000. The top's
       16,000 agrees with its count.
     - minor
     - The first synthesis counted 7,120 cells per partition at depth 10,
       6,266 at depth 8 and 5,361 at depth 6. The top has 28,343 cells of
       its own, well above both its count and its estimate. FIFO_DEPTH is set to 10, the allowed value nearest 20,000, and nothing
       is added to reach a size. The sizes are corrected to the synthesis
       (section 8).
     - make synth-port at depths 6, 8 and 10 and make synth-top, with the
       cell report by unit.
   * - S1
     - A reset of rx alone could deliver a stale FIFO word as a good frame
       end. When the write pointer reset from rx_rst_n, and its reset
       synchronizer released a cycle apart from the pointer synchronizer,
       the core side could see the pointer jump and read an old entry that
       held an end word.
     - serious
     - The write pointer and write token never reset from rx_rst_n, only
       from core_rst_n. rx_rst_n clears the capture valid and stops writes.
       While rx is down the core side flushes the FIFO and closes the open
       frame with one error beat.
     - resets_rx, with rx_rst_n asserted mid-frame on each port in turn,
       checking that the frame ends with one error beat and TRUNCATED steps
       by one. RTL assertion that no unread FIFO entry is written.
   * - S2
     - A reset of core_clk's domain alone returned the core's copy of the
       configuration to its reset values while the APB registers kept the
       programmed ones, so the ports ran with settings that software had not
       chosen.
     - serious
     - The pclk side sends the whole configuration again when it sees the
       core leave reset. The core's copy resets with every port disabled, so
       ports drop frames, counted in DROPPED, until it is applied, and
       CORE_READY shows when it has been.
     - resets_core, with non-default settings, a core reset in mid-traffic
       and a check of the settings in effect after CORE_READY (49 ns after
       release). resets_apb for the same check after preset_n.
   * - S3
     - Two stored ports with frames of 65 to 79 bytes cannot keep the output
       full, because single-port regions that store a beat per row give one
       macro operation per cycle and these ports need 1.02.
     - serious
     - Closed by the word-packed regions (R2, W1 to W4). two_stored read 977
       at 65 and 72 bytes and 994 at 79 bytes before the change, and 1000
       after it.
     - two_stored, short_frames (four stored ports at 65 to 79 bytes).
   * - S4
     - rx_fill was Gray-coded at the pin while its reset value was given in
       binary. A MAC decoding binary would read level 2 as 3 and 3 as 2, and
       so pause one level early and stop pausing at the fullest level.
     - serious
     - The level is converted back to binary before the rx_fill register.
     - admission and workload, with rx_fill checked against the fill
       thresholds as the occupancy rises and falls. resets_core, with
       rx_fill at 3 during a core reset.
   * - M1
     - With the plan's queue of beat register, hold register and one extra
       entry, two stored ports with 80-byte frames at line rate idle the
       output. A MAC that inserts whole idle rx cycles sends 24 words in 25
       rx cycles, so for that stretch a port brings 0.521 beats a cycle,
       more than the 0.5 write cycles left to it. The extra entries of both
       ports fill, both are forced in one cycle and neither is read.
       two_stored read 982 beats per 1,000 cycles, and the model's run
       line_one_extra fails the output check.
     - serious
     - The write queue has two extra entries (QUEUE_ENTRIES = 2), and a
       write is forced only when both are occupied and the hold register
       holds a beat to be stored (FORCE_LIMIT = 2). two_stored then reads
       1000 at 80 and 1,518 bytes and 977 at 65 bytes (section 3).
     - make model run line. two_stored. cases, with the model's
       counterexamples replayed.
   * - W1
     - Port 0 (stored) is granted in cycle 1 and, with an edge added to the
       stored path, reaches its read register at edge 4. Port 1 is granted a
       bypass in cycle 2 and also reaches its read register at edge 4. The
       AND-OR output mux has no arbitration of its own, so edge 5 takes the
       OR of two beats; in the reverse order an edge carries no beat.
     - serious
     - A granted stored beat moves from the buffer head into a staging
       register at the grant edge and into the read register at the next,
       the same two edges as a bypass beat (section 2.2.4). Bypass latency
       is unchanged.
     - short_frames, grants alternating between a stored and a bypassing
       port (60 alternations each way), with the output mux's one-hot
       assertion. latency (10,840 ps, every light-load beat at its bypass
       time).
   * - W2
     - Port 2 receives a 1,518-byte frame; beats 1 to 5 bypass and beat 6
       loses. Beats 6 to 24 fill rows without a start, so a sequence number
       loaded only from rows that hold a start gives 19 beats a stale
       out_seq, and a frame's odd last word read ahead can take the next
       frame's number.
     - serious
     - Every row carries the number of the frame in half 0, taken from the
       beat, and a start in half 1 takes that number plus one (section
       2.2.1).
     - two_stored, a port that becomes stored in the middle of a long frame
       (out_seq, start, end, bytes and error of every beat), and every run
       with odd-word frames, whose ends fall in both halves.
   * - W3
     - Port 1 drains alone while its MAC sends 1,518-byte frames at line
       rate. The read-ahead reads a row every cycle, the write queue fills
       and forces its oldest row, but nothing stops the read-ahead in that
       cycle, so the region is asked for a read and a write together.
     - serious
     - A forced write holds back the read-ahead in its cycle, and grants go
       on from the read buffer (section 2.2.2).
     - make model (runs/model.rst). two_stored, one port draining alone
       while its MAC goes on at line rate with 1,518 and 65-byte frames,
       which forces writes (388 and 391 on port 0, counted by a probe
       outside the repository) and checks that the region never takes a
       read and a write in one cycle. RTL assertions on queue and buffer
       overrun and on writes into a full region.
   * - W4
     - With a two-edge read latency and requests from registered state, a
       port granted every cycle needs the head row, the row in the macro and
       the row being issued, plus a word for beats that straddle rows; two
       slots work only if the read issue sees the same cycle's grant, which
       puts the buffer room and the macro enable into the arbitration loop.
       The cell cost was also understated.
     - moderate
     - Four row slots, read issue from registered state, and the cell
       figures corrected (section 8). Synthesis gives 12,635 cells a store
       unit and 54,970 for the top's own logic.
     - two_stored, one port draining alone at 1000 (drain_alone_long and
       drain_alone_short). Placed timing of the arbitration loop at SS
       (runs/runs.rst, record 2.12).
   * - V1
     - core_rst_n rises 50 ps after a core_clk edge at the pin. The release
       reaches u_port0's synchronizer 225 ps later, but that same edge
       reaches the synchronizer 260 to 289 ps after the pin, so the
       synchronizer takes the release on an edge that came before the rise
       at the pin, one edge earlier than the interface's count from the pin.
       rx_rst_n and preset_n behave alike.
     - moderate
     - The interface specification (section 10.3) counts the edges as the
       domain's registers see them, from the time the rise reaches them,
       and says that at the pins a window can move by one edge either way.
     - bench resets_core, resets_rx and resets_apb, which count from the
       reset at the registers.
   * - V2
     - core_rst_n falls just before an rx edge at the pins. It reaches the
       rx-side synchronizer about 200 ps later, while that edge reaches the
       rx_fill register 188 ps after the pin, so rx_fill reads 3 only from
       the next edge when counted at the pins.
     - minor
     - As V1, the assertion effects of the interface specification (section
       10.2) are counted at the registers too.
     - bench resets_core.
   * - V3
     - The partition's reset wire grows by 350 ps. The partition's own
       500 ps bound still passes, and so does the top's check through the
       partition's view, and only flat timing fails, after both levels are
       signed off.
     - minor
     - The top's wire up to the partition's reset pins has 300 ps of the
       bound, and the partition's constraints give that as the input delay
       of its reset pins, so its own check holds its wire to 200 ps.
     - sign-off of ibuf_port; make flat-timing (runs/runs.rst, record
       2.16).
   * - V4
     - The partitions' trunks start at the pin buffer, the earliest point of
       the tree, and reach the outer pins about 150 ps after the port.
       Trims can only add delay, so a partition whose own insertion grows
       past about 138 ps at SS can no longer be led by rebuilding the top's
       tree, which the integration notes implied.
     - minor
     - The limit is stated in the skew schedule (section 3.2) and the
       integration notes (section 3.2).
     - make clock-figures, partition pins within 20 ps.
   * - V5
     - The skew schedule's open item still pointed to the root delay that
       the new distribution removes, and the figures of the documents were
       those of the earlier tree.
     - minor
     - Documents follow the release run of the new tree.
     - runs/runs.rst, records 2.15, 2.20 and 2.21.
   * - V6
     - The routed ECO timed the rx inputs into the partitions on the
       budgets of the top's constraints, which count from the partitions'
       clock pins. Flat timing counts them from the partitions' flops,
       about 160 ps later, so a west-edge scan input into u_port3 met both
       levels' sign-off and missed flat setup by 2.8 ps.
     - minor
     - The routed ECO raises the late budget of every rx input into a
       partition by the partition's rx_clk insertion from its view and
       50 ps for the router's extraction, and repairs setup on it before
       hold. Sign-off's constraints are unchanged.
     - make flat-timing (runs/runs.rst, records 2.20 and 2.21).
   * - E1
     - FILL1 = FILL2 = FILL3 = 1. A plain 24-row band cannot apply below
       24 rows, and the empty-region rule drops the level at occupancy 0. A
       port that only bypasses reads occupancy 0 and 1 in turn, since
       region_free counts the beat in the top's beat register, so rx_fill
       changed as often as before, six changes in 18 core cycles.
     - moderate
     - The band is min(T, 24) rows, and the bound on rx_fill changes is a
       function of the lowest threshold (interface specification,
       section 7.3).
     - Bench cases at thresholds of 1 and 23 as well as above 24 (ECO
       bench, section 9.2).
   * - E2
     - A patch that registers the fall count adds two flops, which must
       hang on a core_clk leaf of the frozen tree, and breaks the frozen
       clock tree's sinks.
     - moderate
     - No flop is added. The fall rule folds into the 2-bit target
       register: the count reached if above the level, else the count held
       if below the level, else the level.
     - Sign-off of the ECO partition: frozen clock_tree and placement,
       equiv and rtl against the patched RTL.
   * - E3
     - Occupancy held at FILL3 +/- 1 row gives about no changes with a
       band of 24 rows and also with 2, so a goal with only a maximum
       passes a band of the wrong width.
     - moderate
     - The reference sweep moves the occupancy between FILL3 and
       FILL3 - 24 as fast as traffic allows, the switch point is checked,
       and the goal has a minimum and a maximum.
     - The sweep and its goal (4.3 to 6.5 changes in 1,000 core cycles,
       as E6 derived it), make band-fault, which runs it on a band of 2
       rows, and the fill status unit bench (make fill-status-bench and
       make fill-status-fault), which finds the switch point exactly and
       fails bands of 23 and 25 rows.
   * - E4
     - The ECO changes the partition's timing views (the new cone behind
       cfg_fill_threshold*), and the views of the same release are
       rewritten to be never optimistic. The top's FF hold of +5.5 ps was
       closed against the old arcs, so a wholly frozen top could not take a
       hold cell.
     - moderate
     - The top's sign-off is run on the patched partition's final views
       before its frozen table is settled, and the top may take a
       timing-only ECO step with its exceptions listed.
     - Sign-off of the ECO top with its frozen figures (runs/runs.rst).
   * - E5
     - The bench's fill check still required level 0 whenever the highest
       occupancy of the last 40 ns was below FILL1. In the admission run
       (FILL1 to FILL3 of 229, 233 and 256) the patched RTL correctly holds
       level 2 down to occupancy 210, and the run failed three checks.
     - moderate
     - The bench's fill checks follow the bands: the level lies between
       the count reached at the lowest occupancy and the count held at the
       highest, and each change of rx_fill is one allowed step.
     - admission and idle on the patched bench (make bench-eco).
   * - E6
     - The reference sweep took port 0's input at the bus rate, 0.3906 rows
       a cycle. With 20 bytes of preamble and gap a 256-byte frame takes
       11.04 ns, so the input is 0.3623 rows and the rise 0.1123 rows a
       cycle. A correct design with an overshoot of 8 to 12 rows then reads
       4.3 to 5.0 changes and failed the written minimum of 5.0.
     - moderate
     - The window is derived again: 4.3 to 6.5 changes in 1,000 core cycles
       (interface specification, section 7.3).
     - The sweep in admission and its goal.
   * - E7
     - FILL1 = FILL2 = FILL3 = 100, occupancy 99, then 100 for one to six
       cycles, then 99. A target that compares with the level stops the
       climb at level 1 or 2 and keeps it there inside the band, so the
       pause that the occupancy called for never comes.
     - moderate
     - The target compares with itself: it becomes the count reached when
       that is above it, the count held when that is below it, and keeps
       its value otherwise. The climb completes, still with no new flop.
     - idle on the patched bench, equal thresholds touched for one cycle.
   * - E8
     - Section 7.3 said that the three-cycle hold sets the bound at a
       lowest threshold of 12 or less, which holds only for three equal
       thresholds (one threshold of 12 allows 111 changes in 1,000 cycles),
       and put the three core cycles of the fill status after the level
       change instead of before it.
     - minor
     - Both sentences corrected.
     - Reading of section 7.3.
   * - E9
     - A rewritten threshold took effect "in the core cycle after" the
       transfer, where section 9.4 says in the cycle in which it is
       applied. A threshold of 257 is held at occupancies 234 to 256, not
       233 to 255. The RTL's test for an empty region never changed the
       count held.
     - minor
     - Wording aligned with section 9.4, the range corrected, and the
       redundant test left out of the RTL patch.
     - Equivalence of the patched partition with the patched RTL.
   * - F1
     - The configuration stage makes the cfg_* hop into the partition as
       short as the beat_data hop that sets the top's worst FF hold
       (+5.2 ps), and the partition's views read cfg_* hold up to 29.4 ps
       away from flat timing. A metal-only change adds spare-gate loads
       behind cfg_enable and rewrites the views, and a top held wholly
       unchanged fails if the cfg group moves by more than about 5 ps.
     - moderate
     - The top's hold repair keeps a reserve of 10 ps on every cfg_* pin at
       FF (section 2.2.6), which covers the views' largest margin. In
       release 2.1 the top is signed off on the patched partition's views
       before its state is settled, and may take a metal-only step from
       its own spares.
     - The top's hold stage (its log reports the worst cfg_* pin) and
       sign-off of the top on release 2.1's partition views.
   * - F2
     - A 2.1 top configuration whose frozen start is release 2.0's top
       database, which is also its final layout, compares the layout with
       itself, and the check cannot run, so it fails.
     - minor
     - An unchanged top's 2.1 configuration names release 2.0's top files
       and has no frozen table, with the reason written. A repaired top has
       a real one.
     - Sign-off of the 2.1 top configuration.
   * - F3
     - Port 1 disabled with ADMIT 24; one transfer sets PORT_ENABLE 1 and
       ADMIT 300. The enable reached the admission decision two edges before
       the threshold, so a first word decided in those two cycles saw the
       new enable and the old floor of 24 and was admitted and numbered.
     - minor
     - The enable is delayed by two registers in the admission unit to land
       with the threshold's floor and margin registers. The interface
       specification (section 9.4) states one cycle for admission and one
       for the fill thresholds.
     - Testbench run apb, its transfer case: enable and threshold in one
       transfer with first words in every cycle around it; no frame may be
       judged by a mixed pair, and the frames must make one cut.
   * - F4
     - The spare mix named a 2:1 mux, which the kit's 7.5-track libraries
       lack, and the kit's DFFHQNx1 has only an inverted output.
     - minor
     - AO22 or AOI22 in place of the mux, each item of the mix checked
       against the kit's cell list, the flop's inverted output noted
       (section 5.4).
     - The layout check's count of spares by master (make check-spares).
   * - G1
     - Release 2.1, interface specification section 7.4: the preset_n row
       said that the defaults disable every port. CTRL resets to 0xF, so the
       defaults enable every port, and a port that software had disabled
       (and so paused) is let go.
     - moderate
     - The row corrected: the defaults enable every port and a disabled
       port resumes. No design change, since a CTRL reset value of 0 is a
       pclk-side change that would alter release 2.0's power-up behaviour.
     - Release 2.1's bench, run resets_apb.
   * - G2
     - Release 2.1, section 7.4: the rows on rx_rst_n said that rx_fill
       reads 3 in the first cycle after an rx reset. rx_fill and its
       synchronizer are reset only from the core reset, so rx_fill shows the
       level through an rx reset, as section 10.2 says.
     - moderate
     - The rows rewritten to section 10.2's behaviour. The RTL is kept,
       since reading 3 would send a pause and resume pair on every rx reset.
     - Release 2.1's bench, run resets_rx.
   * - G3
     - The change carried no bench or model patch. The unit bench, with
       cfg_enable unconnected, failed all 59 tests, and the top bench failed
       resets_core and resets_apb on disabled ports that now read 3.
     - moderate
     - Bench, reference model and unit bench patches in eco/ with the
       cases of section 7.4, run on the patched RTL by the 2.1
       configuration.
     - Release 2.1's bench and unit bench (make bench-eco).
   * - G4
     - Section 7.2's row "core_rst_n during a fall" says that the level
       starts from 0 after the release. In release 2.1 it starts from 3.
     - minor
     - Section 7.4 states that it replaces that row in release 2.1.
     - Release 2.1's bench, run resets_core.
   * - G5
     - Section 7.4's example of an enable with a non-empty region (FILL3 =
       100, occupancy 80, rx_fill stays 3) fails with the default FILL1 and
       FILL2 of 64 and 128, since FILL2's band ends at 104.
     - minor
     - The example now sets FILL1 = 40 and FILL2 = 80.
     - Reading of section 7.4.
   * - G6
     - Section 7.4 called Gray code 10 the code that rx_fill shows during a
       reset. rx_fill is binary and reads 3.
     - minor
     - Wording corrected.
     - Reading of section 7.4.
   * - G7
     - Section 7.4 stood before section 7.3.
     - minor
     - Moved after it.
     - Reading of the document.
   * - H1
     - At 0.8 ns the partition's region_free input budget of 400 ps leaves
       the partition 800 - 24 - 400 = 376 ps. Its path from region_free into
       the admission margin took 1,000 - 30 - 400 - 161.2 = 408.8 ps at
       placement at 1.0 ns, so it would miss by 32.8 ps.
     - moderate
     - Every partition port budget is split again from the top's hop, so
       that both sides and the hop fit 776 ps: region_free 300 ps, beat_*
       and cnt_* 400 ps, cfg_* 150 ps (sections 2.2.6 and 2.2.7). At
       placement the partition reads +68.3 ps on region_free and the top's
       hop +270.9 ps.
     - The baseline's path-class table at placement (runs P21 and T24), the
       partition's sign-off on the new budgets (P22, +146.2 ps, region_free
       +149.5 ps routed) and flat timing across the boundary in the release
       run (T31, +21.4 ps core_clk at SS).
   * - H2
     - Port 1 is stored, and its pending word holds frame N-1's last word.
       Frame N is admitted at its first word W, and rx_rst_n1 falls before
       the second word. If the closing beat held W alone, W would be a
       stored single word with start and end, the empty-half code, and
       frame N would vanish. If the frame were dropped as a runt, frame N+1
       would take N's number.
     - minor, not a fault
     - None to the design. The RTL was read: the closing beat of a frame
       that has sent no beat carries two words with end and error, so W is
       stored with start and a second word with end and error. The
       specification states the rule (section 2.2.1).
     - make close-bench, a unit bench of its own that drives the case on a
       stored port with a full pending word. It fails on a planted closing
       beat of one word (make close-fault). The bench found that the beat's
       byte count is 0 or, where the FIFO shows the frame's last word in
       that cycle, that word's count, always two words.
   * - H3
     - The idle limit of 15% of full load admits more idle power at
       1.25 GHz than the package allows. Release 2.0 reads 4.615 of
       41.268 mW (11.2%), and the package's idle budget of 6.19 mW is 15% of
       that full load. At 1.25 GHz a ratio of 15% would accept up to about
       7.7 mW.
     - moderate
     - The grade is held to the ratio and to 6.19 mW (section 7).
     - make idle-power, which must miss the budget alone under make
       idle-power-budget-fault. With the MAC bus driven in idle cycles it
       read 6.949 mW on release 3.1's first layout (T32), over the budget,
       and 6.020 mW (12.24%) with the MAC bus isolation of section 2.2 in
       release 3.1's release run (T36), with the SLVT cells' 2.975 mW
       listed.
   * - H4
     - The top's limits gave a stale basis for their cell setting: cells =
       56000 was said to be twice 28,000 cells, while release 2.0
       synthesizes 55,302 cells of the top's own logic.
     - minor
     - The limits' comment gives both figures and the bar that sign-off
       applies, 1.5 times the setting, 84,000 synthesized cells (section 8).
     - Sign-off's size check on release 3.0: 54,322 cells counted against
       84,000 (T31).
   * - I1
     - The first layout of the isolation gates left every MAC pin with no
       port buffer, so that nothing before the gate would switch in idle.
       Sign-off's electrical check fails a switching port that meets logic
       with no buffer, and all 1,056 MAC pins drove an AND2 gate directly.
     - serious
     - Each MAC pin keeps its port buffer, and the nets on both sides of it
       are held, so the gate follows the buffer and hold delay follows the
       gate (section 2.2). The buffers add about 0.35 mW of idle power.
     - Sign-off's electrical check on the development build (T34) and in
       the release run, and make idle-power.
   * - I2
     - make shares counted as hold buffers only cells named hold followed by
       a number. The MAC inputs' hold delay, now added by the flow under
       other names, would have fallen out of the hold-cell share: about
       2.5% judged where about 4.4% was in place.
     - minor
     - The flow names these cells ``hold_mac_``, and make shares counts them.
     - make shares in the release run.
   * - I3
     - The specification said that the gate changes nothing that the
       partition captures, and the interface specification that the top
       drives every partition input from a register. During rx reset the
       capture register is clocked and now takes 0 where it took the bus,
       and the MAC pins of the partition are driven through the gates.
     - minor
     - The texts now say that no word that the partition takes changes,
       that the values loaded during rx reset are never read, and that the
       partition's MAC pins read 0 while rx_valid is 0 (interface
       specification, section 3). The south strip's content is corrected
       (section 5.2).
     - A one-off four-state run of the reset check's sequence with the bus
       at all ones, on the RTL before and after the change, which is not
       kept in the tree. Both passed, with capture_data reading 1111 and
       0000 at the end. make xprop checks the control outputs in the
       release run.
