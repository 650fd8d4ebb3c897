# Hippocampus-IBUF

Hippocampus-IBUF is the ingress buffer of one ingress pipeline of a low-latency switch. It takes four 200GbE MAC receive streams, each 256 bits wide at 781.25 MHz, and gives the pipeline one 512-bit beat per core cycle at 1.25 GHz (core_clk 0.8 ns, the 1.25 GHz grade). A beat goes straight to the pipeline when its port has nothing stored and wins arbitration. Otherwise it is written to its port's 16 KB region of SRAM, two 32-byte words to a row across frame ends, and later beats of that port follow it there until the region drains. A port whose enable is cleared asks its MAC to pause. Four hardened port partitions (`ibuf_port`) sit in a row along the south edge of the top (`ibuf`), which holds the store controllers with their read buffers, 12 SRAM macros, the arbiter, the output register and the APB registers. The design is built in ASAP7 and has 119,846 placed cells in release 3.1, 2,385 of them spare cells for metal-only changes.

![Routed top level: four partitions along the south edge, SRAM columns with their store channels, output unit under the north pins, spare clusters ringed](doc/images/ibuf_routed.png)

**Status: release 3.1 is signed off.** `make signoff THREADS=8` on a clean checkout at commit 00874f7 gave SIGNOFF PASS at both levels (runs P25 and T36, record 2.38 of [runs/runs.rst](runs/runs.rst)), every project measurement passed and `signoff/pending` is empty. The same command at 71d6fd9, whose layout scripts are unchanged, repeated it in 57 minutes with the same figures (runs P26 and T37, record 2.39). Release 3.1 repairs three faults of release 3.0. A frame that found region_free less the beats in flight exactly at the admission threshold could be dropped, and the APB outputs changed between pclk edges when preset_n or core_rst_n fell. Both are mended in the RTL and covered by unit benches in CI (`make admission-bench`, `make apb-reset-bench`) that fail on release 3.0's logic. Idle power is now measured with the MAC bus driven in idle cycles, as in every other run, and the top holds each port's MAC data and sideband at zero while rx_valid is 0, so that the hold delay behind them stays still. Idle power is then 6.020 mW against the 6.19 mW budget. The hand-off views of release 3.1 were written at commit 192085b, which adds a hold margin on the partition's cnt_* outputs and leaves both layouts unchanged. Release 3.0 is built by `make signoff` at commit 0c3b528 (record 2.36), release 2.1, the 1.0 GHz grade, at 8565e87 (records 2.30 and 2.31), and release 1.2 at 04de6fb. The scripts of release 2.1's metal-only change stay in `flow/eco` and run at 8565e87.

## Targets and results

The figures below come from release 3.1's release run at commit 00874f7 (runs P25 and T36) and, for release 2.1, from its release run at commit 418636a (runs P20 and T23, with release 2.0's P19 and T22 where release 2.1 reused them). Slack is at SS 0.63 V 100 C with 5% OCV and the setup uncertainty; hold is also timed at FF.

| Target | Limit (3.x) | Release 3.1, 1.25 GHz | Release 2.1, 1.0 GHz | Source |
|---|---|---|---|---|
| Core period, setup uncertainty | 0.8 ns, 24 ps | 0.8 ns, 24 ps | 1.0 ns, 30 ps | constraints |
| Output rate, four ports at line rate | 1000 beats per 1,000 cycles | 1000 | 1000 | bench workload |
| Output rate while two or more ports hold stored data, every frame length | 1000 (locked goal) | 1000 in every case | 1000 in every case | bench two_stored, short_frames, admission, cases |
| Bypass latency | 11,520 ps (13,120 at 1.0 GHz) | 9,372 ps | 10,840 ps | bench latency |
| rx_fill changes per 1,000 core cycles, reference sweep | 1.9 to 2.9 (4.3 to 6.5 at 1.0 GHz) | 2.5 | 5.7 | bench admission |
| Setup slack, partition / top | 0 | +38.5 / +8.8 ps | +174.8 / +90.4 ps | sign-off |
| Hold slack at FF, partition / top | 0 | +11.4 / +4.9 ps | +7.0 / +5.0 ps | sign-off |
| Static IR drop, partition / top | 0.3% / 1.7% | 0.102% / 1.22% | 0.087% / 1.39% | sign-off (SRAMs at 15 and 3.75 mW in 3.x, 12 and 3 mW in 2.1) |
| Outline, partition / top | 2,720 / 84,000 um2 | 2,718.3 / 79,730.4 um2 | 2,718.3 / 79,730.4 um2 | sign-off goals |
| Cells, synthesized, partition / top | 21,300 / 84,000 | 7,184 / 55,609 | 7,189 / 55,302 | sign-off size |
| Mutants caught, partition / top | 85% (70% control) | 96.7% (95%) / 90.0% (85.0%) | 96.7% (95%) / 93.3% (95%) | sign-off |
| Flat timing, both modes, SS and FF | met | +13.6 ps core_clk, +116.7 ps rx_clk3 at SS, hold +5.4 ps at FF (shift +9.4 ps), reset bound +76.3 ps (400 ps) | +93.3 ps core_clk, +16.7 ps rx_clk3, hold +5.0 ps, reset bound +203.1 ps (500 ps) | `make flat-timing` |
| core_clk insertion top / gated / partition, rx, skew core / rx | 350 / 350 / 600, 350, 100 / 80 ps | 318.5 / 329.9 / 310.7, 183.5, 45.2 / 10.4 ps | 310.5 / 318.4 / 298.2, 180.3, 39.3 / 12.4 ps | `make clock-figures` |
| Scheduled arrivals, SS and FF | 20 ps | within 17.7 ps | within 12.5 ps | `make clock-figures` |
| Hold cells partition / top / chip, SLVT | < 10%, <= 32% | 3.61 / 4.92 / 4.47%, SLVT 0.69 / 10.66 / 7.40% | 3.71 / 4.26 / 4.07%, SLVT 0.34 / 5.58 / 3.84% | `make shares` |
| Idle power | <= 15% of full load and <= 6.19 mW | 12.24% (6.020 mW of 6.19 mW, with the MAC bus driven in idle cycles; SLVT cells 2.975 mW of it) | 11.18% (4.615 mW) | `make idle-power` |
| Four-state and scan shift simulations | pass | pass (RTL, synthesized and routed netlists; 99 chains) | pass | `make xprop`, `make scan-sim` |
| Hand-off views, agreement with flat timing | 22 views load, at most 5 ps optimistic | 22 load, at most +2.7 ps (views at 192085b) | 22 load, at most +3.2 ps | `make check-views`, `make view-agreement` |
| Spare cells, partition / top | about 1% of cell area, every cell within 20 / 36 um | 13 clusters, 1.09%, within 17.99 of 20 um / 107 clusters, 1.19%, within 29.98 of 36 um | 13 clusters, 1.09% / 93 clusters, 1.05% | `make check-spares` |

Figures of paths through the SRAMs are estimates, since the SRAMs have one typical timing view.

### Path classes at 0.8 ns

The worst setup slack of each class of core_clk paths at SS (`make path-classes`), from the baseline (release 2.1's RTL at 0.8 ns, run T24, placed) to release 3.1's release run (T36, placed, and routed on sign-off's parasitics), with the number of failing endpoints where there are any. Release 3.0's figures (T31) are in record 2.36. The placed top of T24 was estimated with the partition's layer settings, which read the top's long wires slower than its own placement does, and T36's with the top's own settings.

| Class | T24, placed (baseline) | T36, placed | T36, routed |
|---|---|---|---|
| arbitration loop | -0.4 ps (1 failing) | +111.0 ps | +107.3 ps |
| macro read to read register | +428.8 ps | +406.2 ps | +453.4 ps |
| read register to output register | +153.4 ps | +150.6 ps | +130.1 ps |
| output register to north pins | +62.2 ps | +60.2 ps | +28.2 ps |
| store column into region_free | -5.3 ps (6 failing) | +148.0 ps | +163.4 ps |
| region_free hop into partitions | +270.9 ps | +148.1 ps | +77.9 ps |
| store column write side | +78.5 ps | +117.6 ps | +86.3 ps |
| partition outputs into the top | +101.4 ps | +91.1 ps | +96.4 ps |
| cfg hop | +128.3 ps | +72.0 ps | +33.3 ps |
| scan inputs | +34.4 ps | +37.0 ps | +9.6 ps |
| every core_clk path, top | -5.3 ps (7 failing) | +17.8 ps | +9.6 ps |
| partition: region_free into admission | +68.3 ps | +89.9 ps | +38.4 ps |
| partition: every core_clk path | +68.3 ps | +72.9 ps | +38.4 ps |

## Building and testing

The test command, which CI runs on every landing:

    scripts/check.sh

It runs sign-off's lock, design, bench, mutants and coverage checks on both levels; the fill status unit bench at the design's core period and at 1.0 ns with the planted faults that it must fail at both; the closing beat bench of an rx reset on a stored port (design review, H2) and its planted one-word beat; the read buffer's unit bench in lockstep with release 2.1's read buffer and its planted fault; the admission bench and the APB reset bench, each with release 3.0's logic as the planted fault; the MAC bus isolation bench and a gate left open on one port; the reset, store grant and store fill benches, which test the rules behind the top's surviving mutants, with those mutants planted; the band of the fill rule narrowed to 2 rows, which the top bench must fail (`make band-fault`, in the background); the partition's flow through placement with its constraint, placement and supply gates; the layout check against the floorplan and scan targets and the spare check of the placed partition; equivalence of the placed partition netlist and of the synthesized top with their RTL; early sign-off of both levels; and the planted faults that each of the project's own checks must catch. It ends with a count of passed and failed checks (35 checks in 16 minutes on a clean clone at e8c9529 with an empty HOME).

| Command | What it does |
|---|---|
| `make signoff` | both levels from the sources to GDS and their sign-off, with each sign-off's figures written to `runs/signoff.csv`, the measurements below and the spare check of both routed levels |
| `make bench` | the testbench in Verilator at the design's core period (design.json) |
| `make bench-periods` | the whole testbench at core periods of 0.8, 0.9 and 1.0 ns |
| `make fill-status-bench`, `make fill-status-fault` | the fill status unit bench at the design's core period and at 1.0 ns, and the planted faults that it must fail at both |
| `make close-bench`, `make close-fault` | the closing beat of a frame cut by an rx reset on a stored port with a word pending, and a planted closing beat of one word |
| `make read-buffer-bench`, `make read-buffer-fault` | the read buffer in lockstep with release 2.1's on store-legal traffic, and a planted fault of its ready after a pop |
| `make admission-bench`, `make admission-fault` | admission at exactly the threshold behind a frame, on the partition with region_free driven with the top's timing, at both FIFO depths and core periods of 0.8 and 1.0 ns; release 3.0's count of beats in flight must fail it |
| `make apb-reset-bench`, `make apb-reset-fault` | core_rst_n or preset_n falling between pclk edges during APB reads, failing on any change of apb_pready, apb_pslverr or apb_prdata away from a pclk edge; release 3.0's pclk reset synchronizers must fail it |
| `make isolation-bench`, `make isolation-fault` | the MAC data and sideband at the pins of every partition, with each MAC driving random values in words and idle cycles: 0 while rx_valid is 0, the MAC's values while it is 1; port 3's bytes wired past their gate must fail it |
| `make resets-bench`, `make resets-fault` | every reset synchronizer cleared at its reset's fall before a clock edge and released at edge 2, the configuration path at its reset values through a core reset with a transfer in flight, and rx_fill through a core reset and under every single-bit fill threshold; four planted faults must fail it |
| `make store-grant-bench`, `make store-grant-fault` | one store controller with the arbiter's request register: each granted beat in the read register two edges after its grant and in order, a request for a beat that reaches an empty port, nothing held after a core reset; two planted faults must fail it |
| `make store-fill-bench`, `make store-fill-fault` | one store controller filled to exactly 256 rows in 18 rounds and read back in order, and rows offered to the full region dropped and counted in OVERFLOW; the write enable ignoring region_full must fail it |
| `make equiv-synth-top`, `make equiv-synth-top-fault` | equivalence of the synthesized top with its RTL, and one of its gates changed, which must fail |
| `make band-fault` | the top bench on a band of 2 rows, which must fail |
| `make path-classes` | the worst setup slack of each core_clk path class at SS, on the placed levels or any database and parasitics given |
| `make check-spares`, `make check-spares-fault` | the spare clusters of both levels against their mix, ties, clocks and distance bound; the twin deletes a cluster and must fail |
| `make handoff`, `make check-views` | the hand-off views under `build/handoff` (listed below), and a check that loads each of them once |
| `make view-agreement` | both levels' timing views against flat timing of the same layout at SS, TT and FF, for setup and hold, in both modes; fails when a view is more than 5 ps optimistic |
| `make flat-timing`, `make clock-figures` | flat timing across the hierarchy at SS and FF in both modes; insertion delay, skew and the arrival of every scheduled clock pin |
| `make shares`, `make idle-power`, `make idle-power-budget-fault` | hold-buffer, SLVT and spare shares; idle power against 15% of full load and the 6.19 mW idle budget, with the SLVT cells' part, from the bench's idle and workload runs on the routed netlists; a twin that must miss the budget alone |
| `make xprop`, `make scan-sim` | the four-state reset simulation and the scan shift simulation of every chain |
| `make model` | the Murphi models of the store path (needs the Debian package rumur; not in CI) |
| `make doc-images` | the layout pictures of the documents, from a routed build, with the spare clusters ringed (needs ImageMagick) |

`make signoff` ends with status 0 only when both sign-off runs pass and every measurement passes; otherwise make reports the failed recipe and ends with status 2. Results go to `build/`, which is never committed. Sign-off is the machine's `signoff` command, which the project needs and does not contain. Its configurations are `signoff/ibuf_port.toml` and `signoff/ibuf.toml`, which include the locked limits, and its open items stand in `signoff/pending`. The tools of each step and their versions are listed in [tools/README.rst](tools/README.rst). The scripts of the metal-only change of release 2.1 stay in `flow/eco` for the next such change; its make targets and configurations are in the history at 8565e87.

## Hand-off views

`make handoff` writes the views of both levels below to `build/handoff`; `make check-views` loads each once. The corners are SS 0.63 V 100 C, TT 0.70 V 25 C and FF 0.77 V 0 C. The timing views are written from each level's sign-off parasitics, which are handed off as its SPEF, with the measured margins of the integration notes, section 9.2.

| File | Level | Corner | Use |
|---|---|---|---|
| `ibuf.gds` | ibuf | all | layout, partitions and kit cells merged (the SRAM cells are empty, the kit has no layout for them) |
| `ibuf.lef` | ibuf | all | abstract for placing the block |
| `ibuf_SS.lib`, `ibuf_TT.lib`, `ibuf_FF.lib` | ibuf | each | timing model of the block |
| `ibuf.v` | ibuf | all | routed netlist with fill, decap and tap cells |
| `ibuf_SS.spef`, `ibuf_TT.spef`, `ibuf_FF.spef` | ibuf | each | parasitics of the top's own nets, from sign-off |
| `ibuf.func.sdc`, `ibuf.shift.sdc` | ibuf | all | constraints of each mode |
| `ibuf_port.gds` | ibuf_port | all | layout of the partition |
| `ibuf_port.lef` | ibuf_port | all | abstract of the partition in the top |
| `ibuf_port_SS.lib`, `ibuf_port_TT.lib`, `ibuf_port_FF.lib` | ibuf_port | each | timing model of the partition |
| `ibuf_port.v` | ibuf_port | all | routed netlist of the partition |
| `ibuf_port_SS.spef`, `ibuf_port_TT.spef`, `ibuf_port_FF.spef` | ibuf_port | each | parasitics of the partition, from sign-off |
| `ibuf_port.func.sdc`, `ibuf_port.shift.sdc` | ibuf_port | all | constraints of each mode |

## Documents

| Document | Contents |
|---|---|
| [doc/specification.rst](doc/specification.rst) | the design, pipeline, latency, throughput, clocks, resets, floorplan, power and sizes |
| [doc/interface.rst](doc/interface.rst) | ports, registers and every rule needed to verify the block from outside |
| [doc/integration.rst](doc/integration.rst) | what chip integration needs to place and connect the block |
| [doc/skew_schedule.rst](doc/skew_schedule.rst) | each scheduled clock offset, its reason and the routed arrival of every scheduled pin |
| [doc/design_review.rst](doc/design_review.rst) | review findings, their fixes and the runs that cover them |
| [runs/runs.rst](runs/runs.rst) | the table of runs and the records of runs that decided something |
| [runs/model.rst](runs/model.rst) | the store path models' runs |

## Closed and open

Closed in release 3.0: release 2.1's change folded into the RTL and bench, with the locked bench of release 2.1 judging the grade; every figure that follows from the core period derived in the specification (section 4.1), with the partition's port budgets split from the top's hop (section 2.2.7, design review H1); the arbitration loop and region_free closed by structure and shown cycle-equal by the locked bench, the RTL's assertions and the read buffer's lockstep bench (record 2.34); the top's slews repaired with a margin, its grid resized for the SRAM power of the grade, and its spare reach kept after repair (records 2.33 and 2.35); the SLVT rule with its shares and idle power per level, and the idle power judged against the 6.19 mW budget as well as the ratio (design review H3); the closing-beat rule of an rx reset stated and tested (design review H2); the fill status unit bench at the design's period and at 1.0 ns; the layout pictures mark the spare clusters; the skew schedule's per-pin table and the integration notes' clock, IR and partition insertion figures from release 3.0's release run.

Closed in release 3.1: admission counts a beat in flight at two margin edges, as the top's region_free timing gives, and the interface specification states the band (section 7.1); the pclk side samples preset_n and core_rst_n through plain synchronizers, so the APB outputs change only after pclk edges; idle power is measured with the MAC bus driven in idle cycles and meets the 6.19 mW budget through the isolation of the MAC bus at the top (specification, sections 2.2 and 7; design review I1 to I3); the top's grid keeps cells off row ends far from their M5 strap (IR 1.22%), and its final fill reaches those ends (record 2.38).

Open:

- The admission bench checks the threshold exactly behind one frame, with nothing draining, on the partition alone; under load the sign-off bench still judges admission only against the band seen from outside.
- Equivalence of the restructured RTL with release 2.1's ended twice with no answer (record 2.34). The change stands on the locked bench, the RTL's assertions and the read buffer's lockstep bench; the store has no lockstep bench.
- Six mutants survive sign-off's mutant run at the top (90.0% against 85%), which runs the locked bench alone. All six are killed by the project's unit benches in CI: next_high_end in the read buffer by the read buffer's lockstep bench; `last_beat & stored_request` stuck at 0 in the store by the store grant bench; port 3's FILL1 bit 7 taken as 0 by its configuration stage by the reset bench, at rx3_fill; u_port1's rx reset stage left without reset by the reset bench, by hierarchical name, since no port shows it; the write queue pointers' reset held off in u_store0 by the store grant bench, from random power-up state only, since any legal reset drains the queue; and `region_full` stuck at 0 in the store's write, which admission makes unreachable in the design, by the store fill bench on one store controller. Two mutants survive at the partition on the FIFO's full-close logic, which the specification makes unreachable.
- The idle power is 6.020 mW against the 6.19 mW budget, 0.17 mW of margin, and half of it is the switching of the top's SLVT clock buffers.
- The MAC bus isolation bench runs the RTL only. CI proves the synthesized top equal to its RTL, gates included. The placed top's equivalence (`make equiv-top`, 22 s) needs the partition's whole flow, so CI does not run it; it passed on release 3.1's release build (T36) at 00874f7.
- The closing beat of an rx reset carries bytes 0 or, where the FIFO shows the frame's last word in that cycle, that word's count of 33 to 63; it is always two words, which is what the store relies on.
- The bench does not see edge A, which lies inside the block, so the transfer case checks one cut and no mixed pair. The fill thresholds' edge A + 2 is checked only at the unit.
- The bench skips exact fill checks for 200 ns after an enable change, the APB defaults or a core reset release. No region fills to 256 rows in the system bench; the store fill bench fills one store controller's region exactly.
- The partition is 7,184 synthesized cells at FIFO_DEPTH 10, the largest allowed depth, against the requirement's estimate of 20,000. Nothing was added to reach a size.
