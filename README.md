# Kaolinite-DXC

Kaolinite-DXC is an eight-port, strictly nonblocking SDH time-space-time cross-connect for VC-12 traffic, in IHP SG13G2. Each port carries one STM-1 on a 4-bit bus at 38.88 MHz. The core runs at 116.64 MHz and moves every byte through an ingress bank, a Cantor network of three 8x8 Benes planes and an egress bank, under a connection map that a route search sets up one request at a time over SPI. The chip (`kx_chip`) has 96 pads around one hardened partition (`kx_core`), which holds all logic and the 12 SRAMs.

<img src="runs/kx_core_route.png" alt="Routed kx_core" width="140">

The routed partition (run `route-7`): connection banks at both short ends, ingress banks on the west edge and egress banks on the east edge, logic in the middle column, Metal4 violet and Metal5 yellow.

## Targets and measured results

The design is **not signed off**. Figures come from the runs named, at the commit given; see runs/README.rst for every run.

| target | requirement | measured | run, commit |
|---|---|---|---|
| core clock, slow corner (1.08 V, 125 C), 5% OCV, 0.26 ns setup uncertainty | 8.5734 ns, setup slack >= 0 | routed `kx_core`: +0.054 ns func, +2.673 ns shift; placed: +0.284 ns func | `route-7` and `place-7` (RTL of f94b220, `PATH_UNITS` 2, flow of a76d127) |
| hold, fast corner, 0.05 ns uncertainty | slack >= 0 | -0.005 ns on one egress bank data input, func and shift | `route-7` |
| line inputs | 2 to 13 ns after `line_clk` at the pad | budgets in the constraints, held by sign-off's sdc check; the top is not timed yet | `make early`, a76d127 |
| line outputs | valid within 12 ns into 10 pF | budgets in the constraints; the top is not timed yet | `make early`, a76d127 |
| SPI | 40% of the period in and out | budgets in the constraints; the top is not timed yet | `make early`, a76d127 |
| throughput | one byte per port every 6 core cycles | 6.0 cycles per checked byte over one frame, all 270 columns of 8 ports | bench `workload`, f94b220 |
| chip latency | two rows plus at most 24 line clocks | two rows plus 11 line clocks | bench `workload`, f94b220 |
| route search | a request within 3/n rows | 1.411 rows with n = 2 (limit 1.5); 0.944 rows with n = 3 | bench `workload`, f94b220 and a6df070 |
| fabric latency | at most 7 cycles, equal for every bank | 7 cycles for every bank pair, worst hop slack +0.960 ns at the slow corner (doc/floorplan.rst, Connection-to-write latency) | `make latency-note` on `route-7`, `checks-3` |
| size | about 30,000 cells (estimate) | 18,277 synthesized cells with `PATH_UNITS` 2, the value nearest 30,000 | `synth-1`, f94b220 |
| starting utilization | 52% | 45.5% placed, since the connection banks set the core width | `place-6`, d86c49a |
| die aspect ratio | about 3:1 | 2.45:1 (1,610 x 3,944 um); 41 pads fix the long edge and the 784.48 um banks the short one | `chip-1`, d86c49a |
| pads | 96, I/O supply pairs beside the egress outputs | 96 (76 signal, 20 supply), 8 I/O supply pads on the east edge | `chip-1`, d86c49a |
| layers | signals on Metal1 to Metal5; grid Metal5 and TopMetal1; TopMetal2 ring and straps | routed on Metal1 to Metal5 (2.21 m of wire, none above Metal5); partition grid as planned; top ring TopMetal2 north and south, TopMetal1 east and west | `route-7`, `chip-1` |
| scan | chains on the port data pads, at most 32, each in one clock domain | three units: 32 chains (26 `clk`, 5 `line_clk`, 1 `spi_sclk`), all 2,834 scan flops flushed in shift by `make scan-sim` on the routed netlist; two units: 31 chains, 2,890 flops flushed on the placed netlist | `route-6`, `place-7`, `checks-2` |
| static IR drop | 3% per rail: 2.0% `kx_core`, 1.0% `kx_chip` | `kx_core` 0.05%, fed from its TopMetal1 pins; `kx_chip` not run | `signoff-1`, a76d127 |
| DC electromigration | supply pads and ring within the technology's limits | not run | |
| DRC and LVS | no marker, no waiver | `kx_core` LVS passes; DRC: no marker in seven of eight decks, the last did not finish; `kx_chip` not run | `signoff-1`, a76d127 |
| seal ring and fill | in the GDS | not yet | |
| mutants | 85% of 30, 70% of 20 in control logic | 70% (21 of 30), control 95% (19 of 20) | `signoff --only mutants`, f94b220 |
| coverage | 90% of lines and branches | 99.4% of lines, 98.4% of branches | `signoff --only coverage`, f94b220 |


## Documents

- doc/specification.rst: frame and slot timing, memories, pipeline, connection word, space stage, route search, resets.
- doc/interface.rst: pins, SPI, registers, result codes, and the outcome wherever requests meet.
- doc/floorplan.rst: die and partition sizes, macro placement, clocks and power grid.
- doc/design_review.rst: the review findings, their fixes and the runs that cover them.
- flow/pads.tsv: the pad table, which places both the pads and the partition's pins.

## Building and testing

The tools are those installed on the build machine: the `signoff` command (the project's sign-off), Yosys with `read_slang`, OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`), OpenSTA, Verilator, Icarus Verilog, KLayout, and the IHP SG13G2 kit in `$PDK_ROOT`.

The test command is

    make ci

which `.ci/run` calls on a clean checkout. It runs `signoff run --only lock,design,bench,mutants` on `kx_chip` and, beside it, `signoff run --only lock,design,bench` on `kx_core`, the `kx_core` flow through global placement with the flow's own checks (unconstrained endpoints, unmatched constraints, illegal macros, unconnected supplies) and the floorplan rules, and `signoff run --early` on both levels. It takes about 9 minutes. Other targets:

| target | what it does |
|---|---|
| `make synth`, `floorplan`, `place` | `kx_core` stages, each restarting from the one before |
| `make chip-floorplan` | partition abstract, `kx_chip` synthesis, pad ring and grid |
| `make timing MODE=func` or `shift` | slow-corner timing of the placed partition |
| `make early` | sign-off's constraint checks on both levels |
| `make cell-counts` | `kx_core` cells for `PATH_UNITS` = 1, 2 and 3 |
| `make cts`, `grt`, `route`, `finish`, `resume FROM=stage` | `kx_core` from the clock tree to the GDS |
| `make core-views` | LEF, netlist, Liberty and SPEF of the routed partition, one corner a session |
| `make image`, `route-image` | the layout pictures under runs/ |

`build/` holds every generated file and can be a link to a scratch disk.

## Open items

The design is not signed off. The items below stand in signoff/pending, or are not yet run:

- Mutants: 21 of 30 caught. The nine survivors act only on FIFO-full logic (the clocks are locked, so neither line FIFO can fill), on registers reloaded before use, on clock-gate enables (power only) or on reads overwritten before capture.
- The routed partition with two path-test units (`route-7`) misses hold by 5 ps on one egress bank input at the fast corner, has two hold buffers 1% over their capacitance limit and three clock pins with a 215 ps edge at the typical corner; DRC, LVS and the rest of its sign-off have not been run. The ECO stage for these items (`make eco`, runs/eco-1.rst) stops in detailed routing and has not yet given a database. The full sign-off so far (`signoff-1`) is of the three-unit partition.
- The top level has a floorplan and grid only: no placement, routing, seal ring, fill, timing with the partition's views, IR drop or current check yet.
- The project's own scan shift simulation (`make scan-sim`) and four-state reset simulation (`make reset-sim`) pass (runs/checks-2.rst); the routed pass of the scan simulation is on the three-unit netlist. The floorplan note of connection-to-write latency (`make latency-note`) passes on `route-7`. Flat timing and the pad and ring current check are not written yet.
- Plane 2 of the space stage is never chosen with the specification's first-fit order: every single-slot permutation fits in planes 0 and 1, so no bench run reaches it.

RTL freeze has not been declared.
