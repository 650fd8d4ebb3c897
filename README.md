# Hippocampus-IBUF

Hippocampus-IBUF is the ingress buffer of one ingress pipeline of a low-latency switch. It takes four 200GbE MAC receive streams, each 256 bits wide at 781.25 MHz, and gives the pipeline one 512-bit beat per 1.0 GHz core cycle. A beat goes straight to the pipeline when its port has nothing stored and wins arbitration. Otherwise it is written to its port's 16 KB region of SRAM, two 32-byte words to a row across frame ends, and later beats of that port follow it there until the region drains. Four hardened port partitions (`ibuf_port`) sit in a row along the south edge of the top (`ibuf`), which holds the store controllers with their read buffers, 12 SRAM macros, the arbiter, the output register and the APB registers. The design is built in ASAP7 and has 116,338 placed cells (four partitions of 9,417 and the top's own 78,670).

![Routed top level: four partitions along the south edge, SRAM columns with their store channels, output unit under the north pins](doc/images/ibuf_routed.png)

**Status: signed off.** Release 1.1 is the release run, `make signoff THREADS=8` on a clean checkout at commit daa5ef8 on 2026-12-21 (runs/runs.rst, record 2.21, runs P13 and T16). It gave SIGNOFF PASS for both `ibuf_port` and `ibuf`, every project measurement passed, make ended with status 0, and `signoff/pending` is empty.

## Targets and results

The figures below come from the release run of release 1.1, `make signoff THREADS=8` on a clean checkout at commit daa5ef8 on 2026-12-21 (runs/runs.rst, record 2.21, runs P13 and T16). The hand-off views were written from the same build by `make handoff`, and `make check-views` loaded all 22 cleanly. Slack is at SS 0.63 V 100 C with 5% OCV and the setup uncertainty; hold is also timed at FF.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Output rate, four ports at line rate | 1000 beats per 1,000 cycles | 1000 | bench workload |
| Output rate while two or more ports hold stored data, every frame length | 1000 (locked goal) | 1000 in every case | bench two_stored, short_frames, admission, cases, workload |
| Bypass latency | 13,120 ps | 10,840 ps | bench latency, 25 rx phases |
| Setup slack, partition / top | 0 | +108.9 ps / +99.5 ps | sign-off, P13, T16 |
| Hold slack at FF, partition / top | 0 | +11.9 ps / +5.5 ps | sign-off, P13, T16 |
| Flat setup and hold, both modes, SS and FF | 0 | setup met on every clock (+22.9 ps on rx_clk3, +92.2 ps on core_clk at SS); hold +5.5 ps at FF; the 500 ps reset bound met by 83.3 ps at SS | `make flat-timing` |
| core_clk insertion, top flops / partition flops | 350 / 600 ps | 331.2 ps (ungated), 327.5 ps (gated) / 313.1 ps at SS | `make clock-figures` |
| rx clock insertion | 350 ps | 189.5 ps at SS | `make clock-figures` |
| Skew, core_clk / rx clocks | 100 / 80 ps | 39.1 / 11.7 ps at SS | `make clock-figures` |
| Scheduled arrivals, every SRAM and partition clock pin | within 20 ps at SS and FF | every pin met: SRAM pins within 10.2 ps (SS) and 13.9 ps (FF), partition pins within 3.6 and 4.6 ps | `make clock-figures` |
| Hold buffers | under 10% of cell area | 3.60% partition, 5.22% top, 4.66% chip | `make shares` |
| SLVT | at most 32% of cells | 0.24% partition, 4.91% top, 3.40% chip | `make shares` |
| Idle standard-cell power | at most 15% of full load | 9.66% (3.84 of 39.82 mW, TT, bench idle 939 to 2,939 ns against workload 156 to 3,150 ns; 8,648 unmatched activity names, none of them a net of the block) | `make idle-power` |
| Static IR drop, partition / top | 0.3% / 1.7% | 0.074% / 1.41% | sign-off, P13, T16 |
| Outline, partition / top | 2,720 / 84,000 um2 | 2,672.2 / 79,515.8 um2 | sign-off goals |
| Cells, synthesized, partition / top | 21,300 / 84,000 (1.5 times the plan) | 7,096 / 54,981 | sign-off size |
| Placed cells, partition / top / whole | about 20,000 / 16,000 / 96,000 (estimates) | 9,417 / 78,670 / 116,338 | sign-off |
| Control outputs known after reset | no unknown value | none unknown, on the RTL, the synthesized and the routed netlists | `make xprop xprop-routed` |
| Scan chains shift end to end | every chain, at most 500 flops | 99 chains shift end to end on the routed netlists, longest 478 flops | `make scan-sim-routed` |
| Mutants caught, partition / top | 85% (70% control) | 96.7% (95%) / 96.7% (95%) | sign-off |
| Coverage, lines and branches, partition / top | 90% | 100%, 100% / 99.1%, 98.6% | sign-off |

Figures of paths through the SRAMs are estimates, since the SRAMs have one typical timing view.

## Building and testing

The test command, which CI runs on every landing:

    scripts/check.sh

It runs sign-off's lock, design, bench, mutants and coverage checks on both levels, the partition's flow through placement with its constraint, placement and supply gates, the layout check against the floorplan and scan targets, equivalence of the placed partition netlist with its RTL, early sign-off of both levels, and the planted faults that each of the project's own checks must catch. It ends with a count of passed and failed checks (about 15 minutes on this machine).

| Command | What it does |
|---|---|
| `make signoff` | both levels from the sources to GDS, sign-off of the partition and then the top with their figures written to `runs/signoff.csv`, and the measurements below |
| `make handoff`, `make check-views` | the hand-off views under `build/handoff` (listed below), and a check that loads each of them once |
| `make flat-timing`, `make clock-figures` | flat timing across the hierarchy at SS and FF in both modes; insertion delay, skew and the arrival of every scheduled clock pin |
| `make view-agreement` | the top's timing models against flat timing of the same layout, port by port, after `make handoff` |
| `make shares`, `make idle-power` | hold-buffer and SLVT shares; the idle-power ratio from the bench's idle and workload runs on the routed netlists |
| `make xprop`, `make scan-sim` | the four-state reset simulation and the scan shift simulation of every chain |
| `make bench` | the testbench's runs in Verilator, outside sign-off |
| `make model` | the Murphi models of the store path (needs the Debian package rumur; not in CI) |
| `make doc-images` | the layout pictures of the documents, from a routed build (needs ImageMagick) |

`make signoff` ends with status 0 only when both levels pass sign-off and every measurement passes; otherwise make reports the failed recipe and ends with status 2. Results go to `build/`, which is never committed. Sign-off is the machine's `signoff` command, which the project needs and does not contain; its configurations are `signoff/ibuf.toml` and `signoff/ibuf_port.toml`, which include the locked limits, and its open items stand in `signoff/pending`. The tools of each step and their versions are listed in [tools/README.rst](tools/README.rst). The release run used `make signoff THREADS=8`; on this machine it takes 90 to 120 minutes.

The RTL is frozen at commit 435a6fb, after the revision to word-packed regions (runs/runs.rst, record 2.12).

## Hand-off views

`make handoff` writes the views below to `build/handoff`; `make check-views` loads each once (22 views, every one clean on the release build). The corners are SS 0.63 V 100 C, TT 0.70 V 25 C and FF 0.77 V 0 C.

| File | Level | Corner | Use |
|---|---|---|---|
| `ibuf.gds` | ibuf | all | layout, partitions and kit cells merged (the SRAM cells are empty, the kit has no layout for them) |
| `ibuf.lef` | ibuf | all | abstract for placing the block |
| `ibuf_SS.lib`, `ibuf_TT.lib`, `ibuf_FF.lib` | ibuf | each | timing model of the block |
| `ibuf.v` | ibuf | all | routed netlist with fill, decap and tap cells |
| `ibuf_SS.spef`, `ibuf_TT.spef`, `ibuf_FF.spef` | ibuf | each | parasitics of the top's own nets |
| `ibuf.func.sdc`, `ibuf.shift.sdc` | ibuf | all | constraints of each mode |
| `ibuf_port.gds` | ibuf_port | all | layout of the partition |
| `ibuf_port.lef` | ibuf_port | all | abstract of the partition in the top |
| `ibuf_port_SS.lib`, `ibuf_port_TT.lib`, `ibuf_port_FF.lib` | ibuf_port | each | timing model of the partition |
| `ibuf_port.v` | ibuf_port | all | routed netlist of the partition |
| `ibuf_port_SS.spef`, `ibuf_port_TT.spef`, `ibuf_port_FF.spef` | ibuf_port | each | parasitics of the partition |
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

Closed in release 1.1:

- core_clk insertion at the top, by a distribution built from the data flow: a buffer beside the pin, trunks on M6 and M7, a trunk of its own to each partition pin and no root delay (runs/runs.rst, record 2.15). The top's flops are reached at 331.2 ps at SS, against 357.6 ps in release 1.0.
- The reset bound, now counted from the pin at both levels and in flat timing and derived in the specification (section 4.2); the partition's reset pins carry the top's 300 ps share (record 2.16).
- The four counterexamples of the word-packed store model, replayed by the testbench in run cases; `make bench` passes. A test for the shortened configuration request, and a region held at its admission limit (record 2.17).
- The activity names that the idle-power run could not match, resolved into partition-pin aliases and SRAM model ports, with none lost (record 2.18).
- The router's extraction fitted per layer to sign-off's, in the routed ECO, the final reports and the top's hand-off views; sign-off's hold at FF at the top is now +5.5 ps against the ECO's 5 ps (record 2.19).
- Flat setup on the rx inputs into the partitions: the routed ECO times them at the budget they have in flat timing, where it counts from the partitions' flops rather than from their clock pins, and the worst rx path, a scan input into u_port3, went from -2.8 to +22.9 ps at SS (records 2.20 and 2.21).

Open:

- Two mutants survive sign-off's draw at the top, and neither can change an output or register: a lost reset on one rx reset synchronizer stage, whose extra word is always flushed within the minimum rx reset width, and region_full stuck at 0, which the admission rule makes unreachable. The bench checks the condition that each rests on (record 2.17).
- No region fills to 256 rows in the bench. Port 0 is held at its admission limit of 232 claimed rows, where OCCUPANCY peaks at 238.
- The router's extraction lumps wire capacitance differently from sign-off's, so the top's timing models read the west-edge scan and APB ports up to 39 ps optimistic for setup and 12 ps for hold against flat timing (`make view-agreement`, integration notes, section 9). The models carry the block's derates in their arcs and must not be derated again.
- The partition is 7,096 synthesized cells at FIFO_DEPTH 10, the largest allowed depth, against the requirement's estimate of 20,000; the top's own logic is 54,981 against the plan's 41,900 to 46,100. Nothing was added to reach a size.
- The FIFO's full-close rule cannot be reached within the specification, so it is not exercised by the bench.
