# Hippocampus-IBUF

Hippocampus-IBUF is the ingress buffer of one ingress pipeline of a low-latency switch. It takes four 200GbE MAC receive streams, each 256 bits wide at 781.25 MHz, and gives the pipeline one 512-bit beat per 1.0 GHz core cycle. A beat goes straight to the pipeline when its port has nothing stored and wins arbitration. Otherwise it is written to its port's 16 KB region of SRAM, two 32-byte words to a row across frame ends, and later beats of that port follow it there until the region drains. Four hardened port partitions (`ibuf_port`) sit in a row along the south edge of the top (`ibuf`), which holds the store controllers with their read buffers, 12 SRAM macros, the arbiter, the output register and the APB registers. The design is built in ASAP7 and has 116,966 placed cells in release 1.2 (four partitions of 9,572 and the top's own 78,678).

![Routed top level: four partitions along the south edge, SRAM columns with their store channels, output unit under the north pins](doc/images/ibuf_routed.png)

**Status: release 1.2 is the signed-off release; release 2.0 is in progress on main.** Release 1.2 is built by `make signoff` at its own commit, 04de6fb, where its ECO stages, patches and configurations still stand (release run at facc0ff on 2026-12-21, runs/runs.rst record 2.26, runs P15 and T18: SIGNOFF PASS for the patched `ibuf_port` and `ibuf`, every project measurement passed; a clean-checkout `make signoff THREADS=8` at 04de6fb reproduced it). Release 2.0 on main takes release 1.2's fill rule into the RTL and bench, adds a configuration register stage beside each partition and carries spare cells at both levels, so that a later logic fix can change metal masks only. Until its release run passes, the figures below are release 1.2's.

![Patched area of the partition: the new cells of the fill status highlighted](doc/images/ibuf_port_patch.png)

## Targets and results

The figures below come from the release run of release 1.2, `make signoff THREADS=8` on a clean checkout at commit facc0ff on 2026-12-21 (runs/runs.rst, record 2.26, runs P15 and T18). The hand-off views were written from the same build by `make handoff`; `make check-views` loaded all 22 cleanly, and `make view-agreement` found no view of either level more than 2.9 ps optimistic. Slack is at SS 0.63 V 100 C with 5% OCV and the setup uncertainty; hold is also timed at FF.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Output rate, four ports at line rate | 1000 beats per 1,000 cycles | 1000 | bench workload |
| Output rate while two or more ports hold stored data, every frame length | 1000 (locked goal) | 1000 in every case | bench two_stored, short_frames, admission, cases, workload |
| Bypass latency | 13,120 ps | 10,840 ps | bench latency, 25 rx phases |
| rx_fill changes per 1,000 core cycles in the reference sweep across FILL3 (release 1.2) | 4.3 to 6.5 (interface specification, section 7.3) | 5.7; a band of 2 rows reads 25.0 and fails | bench admission, sign-off goals; `make eco-band-fault` |
| Setup slack, partition / top | 0 | +42.0 ps / +16.0 ps | sign-off, P15, T18 |
| Hold slack at FF, partition / top | 0 | +11.9 ps / +5.2 ps | sign-off, P15, T18 |
| Flat setup and hold, both modes, SS and FF | 0 | setup met on every clock (+16.5 ps on rx_clk3, +25.8 ps on core_clk at SS); hold +5.5 ps at FF; the 500 ps reset bound met by 83.7 ps at SS | `make flat-timing` |
| core_clk insertion, top flops / partition flops | 350 / 600 ps | 331.2 ps (ungated), 327.5 ps (gated) / 313.3 ps at SS | `make clock-figures` |
| rx clock insertion | 350 ps | 189.5 ps at SS | `make clock-figures` |
| Skew, core_clk / rx clocks | 100 / 80 ps | 39.1 / 11.7 ps at SS | `make clock-figures` |
| Scheduled arrivals, every SRAM and partition clock pin | within 20 ps at SS and FF | every pin met: SRAM pins within 10.2 ps (SS) and 13.9 ps (FF), partition pins within 3.9 and 4.5 ps | `make clock-figures` |
| Hand-off timing views, optimism against flat timing, both levels | at most 5 ps | top at most +0.9 ps (scan_in setup, scan_out hold), partition at most +2.9 ps (scan_in hold) | `make view-agreement` |
| Hold buffers | under 10% of cell area | 3.57% partition, 5.22% top, 4.64% chip | `make shares` |
| SLVT | at most 32% of cells | 1.93% partition, 4.91% top, 3.93% chip | `make shares` |
| Idle standard-cell power | at most 15% of full load | 9.68% (3.86 of 39.86 mW, TT, bench idle 939 to 2,939 ns against workload 156 to 3,150 ns; 8,652 unmatched activity names, none of them a net of the block) | `make idle-power` |
| Static IR drop, partition / top | 0.3% / 1.7% | 0.075% / 1.41% | sign-off, P15, T18 |
| Outline, partition / top | 2,720 / 84,000 um2 | 2,672.2 / 79,515.8 um2 | sign-off goals |
| Cells, synthesized, partition / top | 21,300 / 84,000 (1.5 times the plan) | 7,181 / 54,981 | sign-off size |
| Placed cells, partition / top / whole | about 20,000 / 16,000 / 96,000 (estimates) | 9,572 / 78,678 / 116,966 | `make shares` |
| Control outputs known after reset | no unknown value | none unknown, on the patched RTL, the synthesized and the routed netlists | `make xprop xprop-routed` |
| Scan chains shift end to end | every chain, at most 500 flops | 99 chains shift end to end on the routed netlists, longest 478 flops | `make scan-sim-routed` |
| Mutants caught, partition / top | 85% (70% control) | 96.7% (95%) / 96.7% (95%) | sign-off |
| Coverage, lines and branches, partition / top | 90% | 100%, 100% / 99.1%, 98.6% | sign-off |

Figures of paths through the SRAMs are estimates, since the SRAMs have one typical timing view.

### Release 1.2's ECO

Release 1.2's patch was built at commit 04de6fb by `make eco-port eco-top` on release 1.1's databases (runs/runs.rst, records 2.24 and 2.25). Sign-off compares each patched level with its release 1.1 layout in a frozen table that keeps the pins, their order, the outline, the clock tree and every start cell's place.

| Figure | `ibuf_port`, goal | `ibuf_port`, P15 | `ibuf`, goal | `ibuf`, T18 |
|---|---|---|---|---|
| Pins, pin order, outline, clock tree, start cells' places | unchanged | unchanged | unchanged | unchanged |
| Cells added | at most 208 | 208 (96 of the 138 cells of the new cones, which the repair rebuilt in part, and 112 added by the repair, 89 of them buffers) | at most 8 | 8 (repair buffers) |
| Cells removed | at most 53 | 53 (51 gates of the old cones, 2 hold buffers; listed under the frozen table's exceptions) | 0 | 0 |
| Cells moved | 0 | 0 | 0 | 0 |
| Nets rerouted | at most 304 | 304 | at most 15 | 15 |
| Setup at SS, release 1.1 to 1.2 | 0 | +108.9 to +42.0 ps | 0 | +99.5 to +16.0 ps |
| Hold at FF, release 1.1 to 1.2 | 0 | +11.9 to +11.9 ps | 0 | +5.5 to +5.2 ps |

The goals are the figures of the ECO's first full build (runs P14 and T17), which the release run met exactly. Equivalence proves the patched partition's routed netlist equal to the patched RTL, and the top's sign-off passes `levels` on the patched partition's report.

## Building and testing

The test command, which CI runs on every landing:

    scripts/check.sh

It runs sign-off's lock, design, bench, mutants and coverage checks on release 2.0's configurations of both levels, and lock, design and bench on release 2.1's patched partition (whose bench is the whole design's) in the background; the fill status unit bench with the bands of 23 and 25 rows that it must fail, on release 2.0's and on release 2.1's patched sources; the band of the fill rule narrowed to 2 rows, which the top bench must fail (`make band-fault`, in the background); the partition's flow through placement with its constraint, placement and supply gates; the layout check against the floorplan and scan targets and the spare check of the placed partition; equivalence of the placed partition netlist with its RTL; early sign-off of both levels; and the planted faults that each of the project's own checks must catch. It ends with a count of passed and failed checks (28 minutes for 21 checks on a clean clone at 249a7e9 with an empty HOME, with the release run beside it).

| Command | What it does |
|---|---|
| `make signoff` | release 2.0's levels from the sources to GDS and their sign-off, then release 2.1's metal-only change on the routed partition and the sign-off of the patched partition and the top around it, with each sign-off's figures written to `runs/signoff.csv`, the measurements below on both releases and the spare check of both routed levels |
| `make eco-port`, `make eco-top` | release 2.1's patched partition from release 2.0's routed partition, with its mask report, and the top's GDS merged again with it |
| `make bench`, `make bench-eco` | the testbench in Verilator on release 2.0's RTL, and the patched bench on release 2.1's patched RTL |
| `make bench-periods` | the whole testbench at core periods of 0.8, 0.9 and 1.0 ns (sign-off runs it at 1.0 ns) |
| `make fill-status-bench`, `make fill-status-fault` | the fill status unit bench, and the bands of 23 and 25 rows that it must fail; `-eco` twins run them on release 2.1's sources |
| `make band-fault` | the top bench on a band of 2 rows, which must fail |
| `make check-spares`, `make check-spares-fault` | the spare clusters of both levels against their mix, ties, clocks and distance bound; the twin deletes a cluster and must fail |
| `make handoff`, `make check-views` | the hand-off views of release 2.1 under `build/handoff` (listed below), and a check that loads each of them once |
| `make view-agreement` | both levels' timing views against flat timing of the same layout at SS, TT and FF, for setup and hold, in both modes; fails when a view is more than 5 ps optimistic |
| `make flat-timing`, `make clock-figures` | flat timing across the hierarchy at SS and FF in both modes; insertion delay, skew and the arrival of every scheduled clock pin |
| `make shares`, `make idle-power` | hold-buffer, SLVT and spare shares; the idle-power ratio from the bench's idle and workload runs on the routed netlists |
| `make xprop`, `make scan-sim` | the four-state reset simulation and the scan shift simulation of every chain |
| `make model` | the Murphi models of the store path (needs the Debian package rumur; not in CI) |
| `make doc-images` | the layout pictures of the documents, from a routed build (needs ImageMagick) |

The measurement targets take release 2.0's levels; `make measure-eco`, which `make signoff` runs, takes release 2.1's. `make signoff` ends with status 0 only when all four sign-off runs pass and every measurement passes; otherwise make reports the failed recipe and ends with status 2. Results go to `build/`, which is never committed. Sign-off is the machine's `signoff` command, which the project needs and does not contain. Its configurations are `signoff/ibuf_port.toml` and `signoff/ibuf.toml` for release 2.0 and `signoff/ibuf_port_eco.toml` and `signoff/ibuf_eco.toml` for release 2.1, which all include the locked limits, and its open items stand in `signoff/pending`. The tools of each step and their versions are listed in [tools/README.rst](tools/README.rst).

Release 2.1's RTL, bench and unit bench changes stand as patches in `eco/`, which make applies to a copy in `build/eco/src`. Release 1.2, the last release built as an all-layer ECO on release 1.1, is built by `make signoff` at its own commit, 04de6fb.

## Hand-off views

`make handoff` writes the views of release 2.1's levels below to `build/handoff` (release 2.0's with the overrides that the Makefile names); `make check-views` loads each once. The corners are SS 0.63 V 100 C, TT 0.70 V 25 C and FF 0.77 V 0 C. The timing views are written from each level's sign-off parasitics, which are handed off as its SPEF, with the measured margins of the integration notes, section 9.2.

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

Closed in release 1.2:

- Pause hysteresis on rx_fill, specified with its cases and the bound on rx_fill changes, reviewed twice (design review, E1 to E9), and built as an ECO on the routed partition with no flop added (records 2.24 and 2.25). The reference sweep reads 5.7 rx_fill changes in 1,000 core cycles against the derived 4.3 to 6.5, and a band of 2 rows reads 25.0 and fails.
- Hand-off timing views that are never more than 5 ps optimistic at either level: written from each level's sign-off parasitics, the top's delay arcs carrying the derates, and measured margins on five pin groups (record 2.23, integration notes, section 9). The partition's views are compared with flat timing inside the top as well.

Open:

- Two mutants survive sign-off's draw at the top, and neither can change an output or register: a lost reset on one rx reset synchronizer stage, whose extra word is always flushed within the minimum rx reset width, and region_full stuck at 0, which the admission rule makes unreachable. The bench checks the condition that each rests on (record 2.17).
- No region fills to 256 rows in the bench. Port 0 is held at its admission limit of 232 claimed rows, where OCCUPANCY peaks at 238.
- The patched bench checks where rx_fill leaves 3 only to the width of its occupancy bounds, about 7 rows, so a band one row off passes it, and a threshold rewritten during a fall is not exercised. The bands of 24 and 25 rows differ only at an occupancy of 1, which the bench's bounds cannot resolve.
- The views' margins cover hold residues of up to 9 ps whose cause in the model writer was not isolated; the TT corner, setup at FF, hold at SS and the shift mode were not compared with flat timing.
- The partition is 7,181 synthesized cells at FIFO_DEPTH 10, the largest allowed depth, against the requirement's estimate of 20,000; the top's own logic is 54,981 against the plan's 41,900 to 46,100. Nothing was added to reach a size.
- The FIFO's full-close rule cannot be reached within the specification, so it is not exercised by the bench.
