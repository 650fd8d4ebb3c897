# Hippocampus-IBUF

Hippocampus-IBUF is the ingress buffer of one ingress pipeline of a low-latency switch. It takes four 200GbE MAC receive streams, each 256 bits wide at 781.25 MHz, and gives the pipeline one 512-bit beat per 1.0 GHz core cycle. A beat goes straight to the pipeline when its port has nothing stored and wins arbitration. Otherwise it is written to its port's 16 KB region of SRAM, two 32-byte words to a row across frame ends, and later beats of that port follow it there until the region drains. Four hardened port partitions (`ibuf_port`) sit in a row along the south edge of the top (`ibuf`), which holds the store controllers with their read buffers, 12 SRAM macros, the arbiter, the output register and the APB registers. The design is built in ASAP7 and has 115,572 placed cells (four partitions of 9,418 and the top's own 77,900).

![Routed top level: four partitions along the south edge, SRAM columns with their store channels, output unit under the north pins](doc/images/ibuf_routed.png)

**Status: not signed off.** Release 1.0 is the release run, `make signoff` on a clean checkout at commit 974521c on 2026-12-21 (runs/runs.rst, record 2.14). It gave SIGNOFF PASS for both `ibuf_port` and `ibuf`, but two of the project's own measurements miss, and they stand in `signoff/pending`: flat timing on the 500 ps reset bound into the partitions (-41.9 ps at SS) and core_clk insertion at the top's flops behind root clock gates (357.6 ps at SS against 350 ps).

## Targets and results

The figures below come from the release run, `make signoff THREADS=8` on a clean checkout at commit 974521c on 2026-12-21 (runs/runs.rst, record 2.14, runs P10 and T12). The run ended with exit status 1, from the two own measurements that miss. The hand-off views were written afterwards from the same build by `make handoff` at commit 348282e, whose top timing views read the extracted wires back. Slack is at SS 0.63 V 100 C with 5% OCV and the setup uncertainty; hold is also timed at FF.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Output rate, four ports at line rate | 1000 beats per 1,000 cycles | 1000 | bench workload |
| Output rate while two or more ports hold stored data, every frame length | 1000 (locked goal) | 1000 in every case | bench two_stored, short_frames, admission, cases, workload |
| Bypass latency | 13,120 ps | 10,840 ps | bench latency, 25 rx phases |
| Setup slack, partition / top | 0 | +147.8 ps / +69.9 ps | sign-off, P10, T12 |
| Hold slack at FF, partition / top | 0 | +11.5 ps / +2.8 ps | sign-off, P10, T12 |
| Flat setup and hold, both modes, SS and FF | 0 | hold met (+2.8 ps at FF, core_clk); setup met on every clock; the 500 ps reset bound into the partitions misses by 41.9 ps at SS, open | `make flat-timing` |
| core_clk insertion, top flops / partition flops | 350 / 600 ps | 348.3 ps (ungated), 357.6 ps (gated), open / 344.1 ps at SS | `make clock-figures` |
| rx clock insertion | 350 ps | 187.8 ps at SS | `make clock-figures` |
| Skew, core_clk / rx clocks | 100 / 80 ps | 34.4 / 11.2 ps at SS | `make clock-figures` |
| Scheduled arrivals, every SRAM and partition clock pin | within 20 ps at SS and FF | every pin met: SRAM pins within 11.6 ps (SS) and 13.9 ps (FF), partition pins within 8.0 and 11.4 ps | `make clock-figures` |
| Hold buffers | under 10% of cell area | 3.54% partition, 5.14% top, 4.59% chip | `make shares` |
| SLVT | at most 32% of cells | 0.21% partition, 5.56% top, 3.81% chip | `make shares` |
| Idle standard-cell power | at most 15% of full load | 9.58% (3.81 of 39.83 mW, TT, bench idle 939 to 2,939 ns against workload 156 to 3,150 ns) | `make idle-power` |
| Static IR drop, partition / top | 0.3% / 1.7% | 0.080% / 1.40% | sign-off, P10, T12 |
| Outline, partition / top | 2,720 / 84,000 um2 | 2,672.2 / 79,515.8 um2 | sign-off goals |
| Cells, synthesized, partition / top | 21,300 / 84,000 (1.5 times the plan) | 7,096 / 54,982 | sign-off size |
| Placed cells, partition / top / whole | about 20,000 / 16,000 / 96,000 (estimates) | 9,418 / 77,900 / 115,572 | sign-off |
| Control outputs known after reset | no unknown value | none unknown, on the RTL, the synthesized and the routed netlists | `make xprop xprop-routed` |
| Scan chains shift end to end | every chain, at most 500 flops | 99 chains shift end to end on the routed netlists, longest 478 flops (39,166 scan flops in the whole block) | `make scan-sim-routed` |
| Mutants caught, partition / top | 85% (70% control) | 96.7% (95%) / 96.7% (90%) | sign-off |
| Coverage, lines and branches, partition / top | 90% | 100%, 100% / 99.1%, 98.6% | sign-off |

Figures of paths through the SRAMs are estimates, since the SRAMs have one typical timing view.

## Building and testing

The test command, which CI runs on every landing:

    scripts/check.sh

It runs sign-off's lock, design, bench, mutants and coverage checks on both levels, the partition's flow through placement with its constraint, placement and supply gates, the layout check against the floorplan and scan targets, equivalence of the placed partition netlist with its RTL, early sign-off of both levels, and the planted faults that each of the project's own checks must catch. It ends with a count of passed and failed checks (20 minutes on this machine).

| Command | What it does |
|---|---|
| `make signoff` | both levels from the sources to GDS, sign-off of the partition and then the top with their figures written to `runs/signoff.csv`, and the measurements below |
| `make handoff`, `make check-views` | the hand-off views under `build/handoff` (listed below), and a check that loads each of them once |
| `make flat-timing`, `make clock-figures` | flat timing across the hierarchy at SS and FF in both modes; insertion delay, skew and the arrival of every scheduled clock pin |
| `make shares`, `make idle-power` | hold-buffer and SLVT shares; the idle-power ratio from the bench's idle and workload runs on the routed netlists |
| `make xprop`, `make scan-sim` | the four-state reset simulation and the scan shift simulation of every chain |
| `make bench` | the testbench's runs in Verilator, outside sign-off |
| `make model` | the Murphi models of the store path (needs the Debian package rumur; not in CI) |
| `make doc-images` | the layout pictures of the documents, from a routed build (needs ImageMagick) |

Results go to `build/`, which is never committed. Sign-off is the machine's `signoff` command, which the project needs and does not contain; its configurations are `signoff/ibuf.toml` and `signoff/ibuf_port.toml`, which include the locked limits, and its open items stand in `signoff/pending`. The tools of each step and their versions are listed in [tools/README.rst](tools/README.rst). The release run used `make signoff THREADS=8`.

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

Closed in this release:

- Requirement 1's output rate at every frame length, by word-packed regions (two 32-byte words per row across frame ends, a read-ahead buffer and equal grant-to-read-register edges). Two and three stored ports read 1000 beats per 1,000 cycles at 64 to 1,518 bytes and mixed lengths (bench two_stored); the earlier store path read 977 at 65 bytes.
- Hold at FF at the top, by layer values fitted to sign-off's extraction in the hold stage and a routed ECO on extracted wires (runs/runs.rst, record 2.13), and at the partition with 11.5 ps in hand, by reordering scan chains by clock leaf (record 2.11).
- Every scheduled clock pin within 20 ps, trimmed on extracted wires in the routed ECO.

Open:

- Two mutants survive sign-off's draw at the top, and neither can change an output or register: a lost reset on one rx reset synchronizer stage, whose extra word is always flushed within the minimum rx reset width, and region_full stuck at 0, which the admission rule makes unreachable. The bench checks the condition that each rests on (run records, record 2.17).
- No region fills to 256 rows in the bench. Port 0 is held at its admission limit of 232 claimed rows, where OCCUPANCY peaks at 238.
- The top's SPEF and timing views of the hand-off come from the router's extraction, which reads about 6.9% more capacitance than sign-off's.
- The partition is 7,096 synthesized cells at FIFO_DEPTH 10, the largest allowed depth, against the requirement's estimate of 20,000; the top's own logic is 54,982 against the plan's 41,900 to 46,100. Nothing was added to reach a size.
- The FIFO's full-close rule cannot be reached within the specification, so it is not exercised by the bench.
- Flat timing misses the 500 ps bound from core_rst_n to the partitions' reset synchronizers by 41.9 ps at SS (12 endpoints). The top's own sign-off times these paths through the partition's timing view and meets them.
- core_clk reaches the top's flops behind root clock gates 357.6 ps after the pin at SS, against 350 ps; the ungated flops are at 348.3 ps. The word-packed store units deepened the tree.
