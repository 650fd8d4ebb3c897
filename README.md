# Hippocampus-IBUF

Hippocampus-IBUF is the ingress buffer of one ingress pipeline of a low-latency switch. It takes four 200GbE MAC receive streams, each 256 bits wide at 781.25 MHz, and gives the pipeline one 512-bit beat per 1.0 GHz core cycle. A beat goes straight to the pipeline when its port has nothing stored and wins arbitration. Otherwise it is written to its port's 16 KB region of SRAM, two 32-byte words to a row across frame ends, and later beats of that port follow it there until the region drains. Four hardened port partitions (`ibuf_port`) sit in a row along the south edge of the top (`ibuf`), which holds the store controllers with their read buffers, 12 SRAM macros, the arbiter, the output register and the APB registers. The design is built in ASAP7 and has 118,581 placed cells in release 2.0 (four partitions of 9,834 and the top's own 79,245), 2,175 of them spare cells for metal-only changes.

![Routed top level: four partitions along the south edge, SRAM columns with their store channels, output unit under the north pins](doc/images/ibuf_routed.png)

**Status: releases 2.0 and 2.1 are signed off.** Release 2.0 takes release 1.2's pause hysteresis into the RTL and bench, gives each port's configuration a register stage beside its partition, and carries clusters of spare cells at both levels. Release 2.1 makes a disabled port pause its MAC (interface specification, section 7.4) by a change made from the partition's spare cells alone, so that only the metal masks M2, M3, V1 and V2 of the partition change. The latest release run, `make signoff THREADS=8` on a clean checkout at commit 418636a on 2026-12-22 (runs/runs.rst, record 2.31), ended with status 0 in 101 minutes. It built release 2.0 from the sources to GDS and gave SIGNOFF PASS for `ibuf_port` (27 passed, run P19) and `ibuf` (29 passed, run T22), then applied release 2.1's change and gave SIGNOFF PASS for the patched `ibuf_port_eco` (28 passed, run P20) and for `ibuf_eco`, release 2.0's top around it (29 passed, `levels` on the patched partition included, run T23), with every measurement of both releases passing. It repeated the first release run at 0d4cc23 (record 2.30) figure for figure and left runs/signoff.csv unchanged. `signoff/pending` is empty. Release 1.2 is built by `make signoff` at its own commit, 04de6fb.

## Targets and results

The figures below come from the release run at commit 418636a (runs P19 and T22 for release 2.0, P20 and T23 for release 2.1), which equal those of the run at 0d4cc23. Slack is at SS 0.63 V 100 C with 5% OCV and the setup uncertainty; hold is also timed at FF.

| Target | Limit | Release 2.0 | Release 2.1 | Source |
|---|---|---|---|---|
| Output rate, four ports at line rate | 1000 beats per 1,000 cycles | 1000 | 1000 | bench workload |
| Output rate while two or more ports hold stored data, every frame length | 1000 (locked goal) | 1000 in every case | 1000 in every case | bench two_stored, short_frames, admission, cases |
| Bypass latency | 13,120 ps | 10,840 ps | 10,840 ps | bench latency, 25 rx phases |
| rx_fill changes per 1,000 core cycles, reference sweep | 4.3 to 6.5 (interface specification, section 7.3) | 5.7 | 5.7 | bench admission; unit bench exact on the band |
| Setup slack, partition / top | 0 | +189.3 / +101.4 ps | +174.8 / +90.4 ps | sign-off |
| Hold slack at FF, partition / top | 0 | +11.9 / +5.0 ps | +7.0 / +5.0 ps | sign-off |
| Static IR drop, partition / top | 0.3% / 1.7% | 0.087% / 1.39% | 0.087% / 1.39% | sign-off |
| Outline, partition / top | 2,720 / 84,000 um2 | 2,718.3 / 79,730.4 um2 | unchanged | sign-off goals |
| Cells, synthesized, partition / top | 21,300 / 84,000 | 7,185 / 55,302 | 7,189 / unchanged | sign-off size |
| Mutants caught, partition / top | 85% (70% control) | 96.7% (95%) / 93.3% (95%) | 96.7% (95%) / 93.3% (95%) | sign-off |
| Flat timing, core-clock insertion and skew, scheduled arrivals, hold-buffer and SLVT shares, idle power, four-state and scan shift simulations | see record 2.31 | all pass: flat setup +93.0 ps core_clk, +16.7 ps rx_clk3, flat hold +5.0 ps FF; insertion 310.5 / 318.4 (gated) / 298.2 ps partition, skew 39.3 / 12.4 ps; scheduled pins within 12.5 ps; hold buffers 3.71 / 4.26 / 4.07%, SLVT 0.34 / 5.58 / 3.84%; idle 11.2% (10.82% for the function cells); xprop and scan shift pass | all pass: flat setup +93.3 ps core_clk, +16.7 ps rx_clk3, flat hold +5.0 ps FF; clock figures and shares as release 2.0; idle 11.18% (10.82% for the function cells); xprop and scan shift pass | `make measure`, `make measure-eco` |
| Spare cells, partition / top | about 1% of cell area, every cell within the bound | 13 clusters, 1.09%, within 17.89 of 20 um / 93 clusters, 1.05%, within 34.03 of 36 um | 9 spare gates used | `make check-spares` |

Figures of paths through the SRAMs are estimates, since the SRAMs have one typical timing view.

### Release 2.1, the metal-only change

The change takes nine spare gates of clusters 05 and 09 beside the fill status and routes 17 nets on M1 to M3 (Hippocampus-IBUF specification, section 10; runs/runs.rst, records 2.29 to 2.31). Sign-off compares the patched partition with release 2.0's routed partition in a frozen table.

| Figure | Goal | P18, P20 |
|---|---|---|
| Pins, pin order, outline, clock tree, base layers (every cell with its master and place, fill included) | unchanged | unchanged |
| Held layers V0, V3 to V9, M4 to M9 | unchanged | unchanged |
| Cells added, removed, moved, resized | 0 | 0, 0, 0, 0 |
| Nets rerouted | at most 17 | 17 (9 new, 8 with pins cut or a new branch) |
| Masks that change | metal only | M2, M3, V1 and V2 (0.62, 0.46, 0.011 and 0.029 um2 differ); every other layer, M1 and M4 to M6 included, is identical |
| Setup at SS, release 2.0 to 2.1 | 0 | +189.3 to +174.8 ps (cfg_fill_threshold2 into target[1]) |
| Hold at FF, release 2.0 to 2.1 | 0 | +11.9 to +7.0 ps (cfg_enable into target[1]) |

Equivalence proves the patched partition's routed netlist equal to the patched RTL's synthesized netlist, and rtl to the patched RTL. The top of release 2.1 is release 2.0's routed top, unchanged, with its GDS merged again with the patched partition; its configuration has no frozen table, since such a table would compare the layout with itself.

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

Closed in releases 2.0 and 2.1: release 1.2's fill rule in the RTL and bench; a configuration stage beside each partition, so that the configuration no longer sets the worst path at either level (record 2.27); spare cells at both levels with their check (record 2.28); the bench at core periods of 0.8 to 1.0 ns (`make bench-periods`); the fill status unit bench, exact on the band and failing bands of 23 and 25 rows; the views compared with flat timing at SS, TT and FF, setup and hold, in both modes, with the cause of each margin (integration notes, section 9); release 2.1's change from spare cells alone, reviewed before it was built (design review, G1 to G7); the hand-off views of both releases, which load cleanly and read at most 3.2 ps optimistic against flat timing (record 2.31).

Open:

- The layout pictures of the documents show the levels of release 2.0 but do not mark the spare clusters; their places are given as coordinates by `make check-spares` and in the specification's spare tables.
- The bench does not see edge A, which lies inside the block, so the transfer case checks one cut and no mixed pair, and the cut's latency from the last write, not the cycle number of edge A + 3. The fill thresholds' edge A + 2 is checked only at the unit, as the first edge that sees its input.
- Release 2.1's bench patch skips exact fill checks for 200 ns after an enable change, the APB defaults or a core reset release.
- Two mutants survive at the partition on the FIFO's full-close logic, which the specification makes unreachable; no region fills to 256 rows in the bench.
- The partition is 7,185 synthesized cells at FIFO_DEPTH 10, the largest allowed depth, against the requirement's estimate of 20,000. Nothing was added to reach a size.
