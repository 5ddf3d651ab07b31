# Kaolinite-DXC

Kaolinite-DXC is an eight-port, strictly nonblocking SDH time-space-time cross-connect for VC-12 traffic, in IHP SG13G2. Each port carries one STM-1 on a 4-bit bus at 38.88 MHz. The core runs at 116.64 MHz and moves every byte through an ingress bank, a Cantor network of three 8x8 Benes planes and an egress bank, under a connection map that a route search sets up one request at a time over SPI. The chip (`kx_chip`) has 96 pads around one hardened partition (`kx_core`), which holds all logic and the 12 SRAMs.

<img src="runs/kx_chip_route.png" alt="Routed kx_chip" width="140">

The routed chip of the head (run `signoff-13`): pads and partition in grey, bond pads, the TopMetal2 core ring and straps in blue, the TopMetal1 crossings under the ring in red. runs/kx_core_route.png shows the routed partition of release 2.0 (`release-2.0`), and runs/kx_core_spares.png its floorplan with the spare groups and the revision pairs.

## Releases

| release | commit | change | build | status |
|---|---|---|---|---|
| 1.0 | 7a5537d | first release | `make signoff KX_RUN=name` | `kx_core` signed off; `kx_chip` open on its mutant draw |
| 1.1 | c86fc25 | `out_fp` held through both nibbles of column 0, ID revision 0x02, as an ECO on the routed 1.0 partition | `make release-1.1 KX_RUN=name` | `kx_core_eco` signed off; `kx_chip_eco` open on its mutant draw |
| 1.1.1 | aea0e6e | the design of 1.1, built from scripts that give the same database on every build; the ECO places antenna diodes on cleared sites; I/O supply current and `spi_miso` release times checked | `make release-1.1 KX_RUN=name` | `kx_core_eco` signed off; `kx_chip_eco` open on its mutant draw |
| 2.0 | 6bb2128 | the change of 1.1 in the RTL, ID revision 0x03 in tie cells that a metal fix can step, 143 spare cell groups, hold and setup margins in the base flow | `make signoff KX_RUN=name` | `kx_core` signed off; `kx_chip` open on its mutant draw |
| 3.0 | f44f03e | a frame flag in its place restarts the ingress column count, ID revision 0x04; SPI inputs timed from the falling edge; core ring on TopMetal2 on all four sides | `make signoff KX_RUN=name` | `kx_core` signed off; `kx_chip` open on its mutant draw |

The head holds release 3.0 with its core ring drawn again (The head after 3.0). `make signoff` builds and signs off the head. Releases 1.0, 1.1, 1.1.1 and 2.0 are built from their own commits with the commands in the table above: the 1.1 patch, its ECO edits and `make release-1.1` stand at c86fc25 and aea0e6e, and no longer at the head. No metal fix of 2.0 was made, so the head carries no metal-fix script.

The scripts of 1.0 and 1.1 built databases that differed from build to build, from the clock tree on (runs/repeat-1.rst), so their figures below hold for the builds that gave them. Release 1.1.1 fixed the scripts. Two clean builds of aea0e6e, side by side in separate checkouts, gave the same database at every stage, and so did two builds of 93c7cf8 before them (runs/repeat-2.rst). A build of the present scripts gives the 1.0 design another clock tree than the release run of 7a5537d did, and its figures are given beside those of 1.0.

## The head after 3.0

The head is release 3.0 with its core ring drawn again. The kit's recommended rule TM2.bR asks 5 um of space beside a TopMetal2 line wider than 5 um over a parallel run of more than 50 um, and the VDD and VSS sides of 3.0's ring are 8 um wide and 2 um apart (Known issues). Each side is now 6.5 um wide and the two 5 um apart, 6 um off the core area as before, so the ring's outer edge stays 2.22 um inside the pads' edge on the east and west (doc/floorplan.rst, Power). `make tm2-space` measures the rule on the chip's GDS, and `make signoff` runs it. Sign-off's DRC does not run the rule. The RTL, the partition's flow inputs, pins, pads, straps and crossings are those of 3.0.

`make signoff KX_RUN=signoff-13 SIGNOFF_ARGS=--record` on a clean checkout of 4b2b7cc, with an empty build folder, is the run of the head, and every figure below comes from it (runs/signoff-13.rst). `kx_core` gave SIGNOFF PASS with its goals. `kx_chip` gave SIGNOFF OPEN on its mutant draw alone, at 24 of 30, since the proof of mutant 32 stopped at its CPU limit on a loaded machine, and every other check passed. Every one of the project's own checks passed, `make tm2-space` with 0 markers. The rows of 3.0's table for the line inputs and outputs, SPI, throughput, chip latency, frame pulse, route search, fabric latency, spare cells, revision, metal fix margin, outline, pads and scan gave the same figures in this run, to the digits given there (`make check-floorplan` on the routed partition after the run); the seal ring and fill are drawn by the flow of 3.0 and were not counted again.

| target | requirement | measured | run |
|---|---|---|---|
| core clock, slow corner | 8.5734 ns, setup slack >= 0; the base keeps +0.10 ns | `kx_core` +0.520 ns func, +3.466 ns shift; flat over both levels +0.520 ns func, +3.546 ns shift | `signoff-13` |
| hold, every corner | slack >= 0; the base keeps +0.05 ns | `kx_core` +0.073 ns fast, +0.127 ns typical, +0.217 ns slow, the same in both modes; flat +0.073 ns in both modes | `signoff-13` |
| board timing | as 3.0 | every figure of doc/board_timing.rst as in `signoff-11`, 0 missed | `signoff-13` |
| static IR drop | 3% per rail: 2.0% `kx_core`, 1.0% `kx_chip` | `kx_core` 0.064% (0.763 mV), `kx_chip` 0.474% (5.7 mV) at 56.1 mW | `signoff-13` |
| DC electromigration | supply pads and ring within the technology's limits | ring sides at most 7.3% of their limit (VDD west); core grids: worst segment 65.5%, a TopVia2 cut at a strap's landing, judged as one cut where the solver lumps the cuts; supply pads up to 20.3 mA; I/O supply as 3.0, the whole current through one pad 24.6% | `signoff-13` (`make em-check`) |
| DRC, LVS, antennas | no marker, no waiver | pass at both levels; TM2.bR 0 markers (`make tm2-space`), and 0 in the kit's deck | `signoff-13` |
| layers | signals on Metal1 to Metal5; grid Metal5 and TopMetal1; TopMetal2 ring and straps | no signal wire above Metal5 at either level; the core ring on TopMetal2 alone, 8 shapes; 161 TopMetal2 strap and connection shapes and 99 TopMetal1 crossings (`make chip-layers`) | `signoff-13` |
| size | about 30,000 cells (estimate) | 18,433 synthesized cells; 27,439 placed, 49.7% | `signoff-13` |
| mutants | 85% of 30, 70% of 20 in control logic | partition 26 of 30 (87%), control 18 of 20; chip 24 of 30 (80%), control 20 of 20 | `signoff-13` |
| coverage | 90% of lines and branches | 99.76% of lines, 98.95% of branches | `signoff-13` |

## Release 3.0

Release 3.0 is a new layout of both levels. Its RTL fixes the ingress column count: a frame pulse at a low-nibble time makes the receiver drop the column in progress, and 2.0 counted columns on from the flag that locked the stream, so a frame moved one line clock earlier, or a stray `in_fp` on a low nibble, switched every connection to its neighbouring input column for good, without ALIGN in the first case. A frame flag in its place now restarts the count when the count expects column 0 or is one column short, and any other flag sets ALIGN (doc/specification.rst, Row timing in the core). The ID register reads revision 0x04. `spi_mosi` and `spi_cs_n` are timed from the falling edge of `spi_sclk`, on which the host changes them in mode 0, and the core ring is TopMetal2 on all four sides. doc/design_review.rst (Release 3.0) gives the review of these changes. Pins, outline, pads, clocks, modes, spare groups and the locked limits are those of 2.0.

`make signoff KX_RUN=signoff-11 SIGNOFF_ARGS=--record` on a clean checkout, with an empty build folder, is the run of 3.0, and every figure in the table below comes from it. It built and signed off the partition at c5d3717, whose flow inputs are those of this release, and ran the top's layout, its sign-off and the checks after it again at 3f89ac4, after three faults that it found were fixed: the ring script as a flow hook, the reset simulation's expected revision, and the SPI inputs' minimum delay in shift at the chip (runs/signoff-11.rst lists each). The commits after 3f89ac4 change documents and run records only, and f44f03e, which adds the run's records, is the release commit. `kx_core` is signed off: it gave SIGNOFF PASS with its goals, and `signoff run --release` on the run's build passed as well (30 checks). `kx_chip` is not signed off. Its one open item is the mutant draw, 25 of 30 where the bar is 26 (see Open items), and every other check passed, the kit's DRC and LVS of the new ring included, as sign-off runs them. The ring breaks the kit's recommended rule TM2.bR, which sign-off does not run (Known issues); the head draws it again. Every one of the project's own checks passed. A second clean build of the release commit gave the same partition at every stage up to global routing and a different one from the routed repair's incremental global route on (runs/signoff-11.rst); its sign-off had not ended when these records were written, so 3.0's figures rest on one build. `make signoff` with no other argument, on a clean checkout of 2949a23, whose flow inputs are those of 3.0, gave a third routed partition with the same figures to 1 ps, SIGNOFF PASS for `kx_core`, and `kx_chip` open on its mutant draw at 24 of 30, since the proof that settled mutant 32 in `signoff-11` stopped at its CPU limit (runs/signoff-12.rst).

### Targets and measured results of release 3.0

| target | requirement | measured | run |
|---|---|---|---|
| core clock, slow corner (1.08 V, 125 C), 5% OCV, 0.26 ns setup uncertainty | 8.5734 ns, setup slack >= 0; the base keeps +0.10 ns | `kx_core` +0.520 ns func, +3.466 ns shift; flat over both levels +0.520 ns func, +3.546 ns shift | `signoff-11` |
| hold, every corner, 0.05 ns uncertainty | slack >= 0; the base keeps +0.05 ns in both modes at every corner | `kx_core` +0.073 ns fast, +0.127 ns typical, +0.217 ns slow, the same in both modes; flat +0.073 ns in both modes (fast corner) | `signoff-11` |
| line inputs | 2 to 13 ns after `line_clk` at the pad | setup margin +9.972 ns, hold margin +2.148 ns at the package pins (doc/board_timing.rst) | `signoff-11` |
| line outputs | valid within 12 ns into 10 pF | 8.207 ns at the slow corner, at least 2.399 ns at the fast corner | `signoff-11` |
| SPI | mode 0, 40% of the period in and out | inputs timed from the falling edge, on which the host changes them: a change up to 95.663 ns after it is taken (80 ns required, margin +15.663 ns), hold margin +99.921 ns; `spi_miso` valid margin +12.634 ns; `spi_miso` off 3.598 ns (slow) and 1.040 ns (fast) after `spi_cs_n` rises | `signoff-11` |
| throughput | one byte per port every 6 core cycles | 6.0 cycles per checked byte over one frame, all 270 columns of 8 ports, on the RTL and on both levels' netlists | `signoff-11` (bench, gatesim) |
| chip latency | two rows plus at most 24 line clocks | two rows plus 11 line clocks; `out_fp` high for both nibbles of column 0 | `signoff-11` |
| frame pulse | the columns of every connection as the frame pulse places them, or ALIGN | a frame one line clock early: every byte right from the row of the move, no ALIGN; a stray pulse on a low nibble, or next to a moved flag: ALIGN, every column in place (bench `test=align`, which fails on the 2.0 RTL) | `signoff-11` (bench, gatesim) |
| route search | a request within 3/n rows | 1.411 rows with n = 2 (limit 1.5) | `signoff-11` |
| fabric latency | at most 7 cycles, equal for every bank | 7 cycles for every bank pair, worst hop slack +0.637 ns at the slow corner | `signoff-11` |
| size | about 30,000 cells (estimate) | 18,433 synthesized cells, the 16 revision tie cells among them; 27,439 placed with tree, repair, scan and the 2,431 spare cells | `signoff-11` |
| spare cells | a group within reach of every standard-cell site | 143 groups; every row site sampled within 150 um of a group's centre, every cell within 42.5 um of its group's centre (`make check-floorplan` on the routed partition) | `signoff-11` |
| revision | changeable by metal and vias, the same in RTL, netlists and layout | 0x04 read by the bench on the RTL and on both netlists, by the reset simulation, and from the routed layout's tie pairs | `signoff-11` |
| metal fix margin | a fix at the spares' reach takes about 0.8 ns of setup | 16 of 7,851 `clk` endpoints keep less than 0.9 ns, the worst +0.520 ns (`u_conn_ctrl_0/sram_din[63]`) | `signoff-11` |
| outline, pads | as release 1.0 | 910 x 3,234 um and 1,610 x 3,944 um (2.45:1, not the 3:1 asked, since the pad count fixes the long edge and the connection banks the short one); pins, pads and package as 1.0 | `signoff-11` |
| layers | signals on Metal1 to Metal5; grid Metal5 and TopMetal1; TopMetal2 ring and straps | no signal wire above Metal5 at either level; the core ring on TopMetal2 on all four sides, its straps on TopMetal2, with 99 short TopMetal1 crossings where a connection passes under the other net's side (`make chip-layers`) | `signoff-11` |
| scan | chains on the port data pads, at most 32 | 31 chains, 2,890 scan flops, all flushed in shift on the routed netlist; the 143 spare flops in no chain | `signoff-11` |
| static IR drop | 3% per rail: 2.0% `kx_core`, 1.0% `kx_chip` | `kx_core` 0.064% (0.763 mV), `kx_chip` 0.443% (5.3 mV) at 56.1 mW | `signoff-11` |
| DC electromigration | supply pads and ring within the technology's limits | ring sides at most 5.6% of their limit; core grids: worst segment 60.2%, a TopVia2 cut at a strap's landing, judged as one cut where the solver lumps the cuts; supply pads up to 20.5 mA; I/O supply: 28.56 mA in all at the fast corner, the whole current through one pad 24.6% | `signoff-11` (`make em-check`) |
| DRC, LVS, antennas | no marker, no waiver | pass at both levels in sign-off; the chip breaks the kit's recommended rule TM2.bR, which sign-off does not run, with 4 markers, one on each core ring side, 2 um apart where 5 um is asked (Known issues) | `signoff-11`; TM2.bR by `make tm2-space` on the floorplan GDS of 6301244 |
| seal ring and fill | in the GDS | the kit's seal ring; decaps and Metal1 to Metal4 fill in the partition; the kit's fill in the top's free area | `signoff-11` |
| mutants | 85% of 30, 70% of 20 in control logic | partition 26 of 30 (87%), control 18 of 20; chip 25 of 30 (83%), control 20 of 20 | `signoff-11` |
| coverage | 90% of lines and branches | 99.76% of lines, 98.95% of branches | `signoff-11` |

## Release 2.0

Release 2.0 is commit 6bb2128. Its RTL holds the change of 1.1, so `out_fp` stays high through both nibbles of column 0, and the ID register reads revision 0x03 from a tiehi and tielo pair per bit, which a change of metal and vias alone can step (doc/specification.rst, Revisions and metal fixes). The partition carries 143 groups of spare cells for metal fixes, fixed in its rows before global placement, and its flow leaves at least +0.05 ns of hold and +0.10 ns of setup slack, both now goals of its sign-off (doc/floorplan.rst). Pins, outline, pads, clocks, modes and the locked limits are those of 1.0.

`make signoff KX_RUN=release-2.0 SIGNOFF_ARGS=--record` on a clean checkout of it, with an empty build folder, is its release run (runs/release-2.0.rst), and every figure in the table below comes from that run. Its top's fill step was stopped once by the machine's out-of-memory killer while two other builds ran, and the top's targets were run again in the same build folder, and gave the same files as the build beside it. `make signoff KX_RUN=signoff-10` ran on a second clean checkout of the same commit, and `make compare-builds` found every database of both levels the same file in the two builds. `kx_core` is signed off: it gave SIGNOFF PASS with its goals, and `signoff run --release` on the run's build passed as well (30 checks). `kx_chip` is not signed off. Its one open item is the mutant draw, 24 of 30 where the bar is 26 (see Open items), and every other check passed. Every one of the project's own checks passed, and `make check-floorplan` with its spare and revision rules passed on the routed partition as well.

### Targets and measured results of release 2.0

| target | requirement | measured | run |
|---|---|---|---|
| core clock, slow corner (1.08 V, 125 C), 5% OCV, 0.26 ns setup uncertainty | 8.5734 ns, setup slack >= 0; the base keeps +0.10 ns | `kx_core` +0.877 ns func, +3.211 ns shift; flat over both levels +0.877 ns func, +3.294 ns shift | `release-2.0` |
| hold, every corner, 0.05 ns uncertainty | slack >= 0; the base keeps +0.05 ns in both modes at every corner | `kx_core` +0.116 ns fast, +0.159 ns typical, +0.234 ns slow, the same in both modes; flat +0.116 ns in both modes (fast corner) | `release-2.0` |
| line inputs | 2 to 13 ns after `line_clk` at the pad | setup margin +10.057 ns, hold margin +2.102 ns at the package pins (doc/board_timing.rst) | `release-2.0` |
| line outputs | valid within 12 ns into 10 pF | 8.335 ns at the slow corner, at least 2.404 ns at the fast corner | `release-2.0` |
| SPI | mode 0, 40% of the period in and out | margins of at least +2.637 ns (input hold), +10.319 ns on input setup; `spi_miso` off 8.396 ns (slow) and 2.915 ns (fast) after `spi_cs_n` rises | `release-2.0` |
| throughput | one byte per port every 6 core cycles | 6.0 cycles per checked byte over one frame, all 270 columns of 8 ports, on the RTL and on both levels' netlists | `release-2.0` (bench, gatesim) |
| chip latency | two rows plus at most 24 line clocks | two rows plus 11 line clocks; `out_fp` high for both nibbles of column 0 | `release-2.0` |
| route search | a request within 3/n rows | 1.411 rows with n = 2 (limit 1.5) | `release-2.0` |
| fabric latency | at most 7 cycles, equal for every bank | 7 cycles for every bank pair, worst hop slack +0.972 ns at the slow corner | `release-2.0` |
| size | about 30,000 cells (estimate) | 18,317 synthesized cells, the 16 revision tie cells among them; 24,848 placed with tree, repair and scan; spare cells counted apart: 2,431 in 143 groups (1,859 logic cells, 572 ties, 29,578 um2) | `release-2.0` |
| spare cells | a group within reach of every standard-cell site | every row site sampled within 150 um of a group's centre, every spare fixed, tied and with its output open, every cell within 42.5 um of its group's centre (`make check-floorplan` on the routed partition) | `release-2.0` |
| revision | changeable by metal and vias, the same in RTL, netlists and layout | 0x03 read by the bench on the RTL and on both netlists (bench, gatesim), and from the routed layout's tie pairs | `release-2.0` |
| metal fix margin | a fix at the spares' reach takes about 0.8 ns of setup | 1 of 7,851 `clk` endpoints keeps less than 0.9 ns (`u_conn_ctrl_3/sram_din[63]`, +0.877 ns) | `release-2.0` (`make latency-note` at ac66e26) |
| outline, pads, layers | as release 1.0 | 910 x 3,234 um and 1,610 x 3,944 um; pins, pads and package as 1.0; no signal wire above Metal5 | `release-2.0` |
| scan | chains on the port data pads, at most 32 | 31 chains, 2,890 scan flops, all flushed in shift on the routed netlist; the 143 spare flops in no chain | `release-2.0` |
| static IR drop | 3% per rail: 2.0% `kx_core`, 1.0% `kx_chip` | `kx_core` 0.060% (0.715 mV), `kx_chip` 0.417% (5.0 mV) at 55.8 mW | `release-2.0` |
| DC electromigration | supply pads and ring within the technology's limits | core grids: worst segment 33.6% of its limit (a TopVia2 cut), supply pads up to 19.8 mA; I/O supply: 28.6 mA in all at the fast corner, a single IOVSS pad 12.5% of its metal's limit, the ring 0.9%, the whole current through one pad 24.6% | `release-2.0` (`make em-check`) |
| DRC, LVS, antennas | no marker, no waiver | pass at both levels in sign-off; the chip breaks the kit's recommended rule TM2.bR, which sign-off does not run, with 2 markers, on the north and south core ring sides (Known issues) | `release-2.0`; TM2.bR by `make tm2-space` on the floorplan GDS of 6bb2128 |
| seal ring and fill | in the GDS | the kit's seal ring; decaps and Metal1 to Metal4 fill in the partition; the kit's fill in the top's free area | `release-2.0` |
| mutants | 85% of 30, 70% of 20 in control logic | partition 26 of 30 (87%), control 18 of 20; chip 24 of 30 (80%), control 20 of 20 | `release-2.0` |
| coverage | 90% of lines and branches | 99.76% of lines, 98.95% of branches | `release-2.0` |
| repeatable build | | two clean builds side by side give the same database at every stage of both levels (md5 of each database; GDS and SPEF without their dates) | `release-2.0`, `signoff-10` |

## Release 1.1.1

Release 1.1.1 is commit aea0e6e. It has the RTL, the ECO and the pins of 1.1, and ID revision 0x02. `make release-1.1 KX_RUN=release-1.1.1` on a clean checkout of it, with an empty build folder, is its release run (runs/release-1.1.1.rst, 137 minutes on 8 threads), and every figure in the table below comes from that run. `make signoff KX_RUN=signoff-9` ran beside it on a second clean checkout, and the 1.0 bases of the two builds are the same file at every stage. The ECO added 4 cells for the change, 11 hold buffers and one antenna diode, in the places of 82 decap and filler cells (runs/eco-5.rst). `kx_core_eco` is signed off: it gave SIGNOFF PASS with its frozen table and goals, and `signoff run --release` on the run's build passed as well (31 checks). `kx_chip_eco` is not signed off. Its one open item is the mutant draw, 25 of 30 in this run where the bar is 26 (see Open items), and every other check passed. Every one of the project's own checks passed, the new I/O supply check included.

### Targets and measured results of release 1.1.1

| target | requirement | measured | run |
|---|---|---|---|
| core clock, slow corner (1.08 V, 125 C), 5% OCV, 0.26 ns setup uncertainty | 8.5734 ns, setup slack >= 0 | `kx_core` +0.271 ns func, +3.274 ns shift; flat over both levels +0.271 ns func, +2.640 ns shift | `release-1.1.1` |
| hold, every corner, 0.05 ns uncertainty | slack >= 0 | `kx_core` +0.073 ns (fast corner); flat +0.073 ns in both modes; the ECO's goal is +0.05 ns | `release-1.1.1` |
| line inputs | 2 to 13 ns after `line_clk` at the pad | setup margin +10.065 ns, hold margin +2.124 ns at the package pins (doc/board_timing.rst) | `release-1.1.1` |
| line outputs | valid within 12 ns into 10 pF | 8.701 ns at the slow corner, at least 2.361 ns at the fast corner | `release-1.1.1` |
| SPI | mode 0, 40% of the period in and out | margins of at least +2.744 ns (input hold), +11.804 ns on input setup; `spi_miso` off 8.382 ns (slow) and 2.912 ns (fast) after `spi_cs_n` rises | `release-1.1.1` |
| throughput | one byte per port every 6 core cycles | 6.0 cycles per checked byte over one frame, all 270 columns of 8 ports, on the patched RTL and on both levels' netlists | `release-1.1.1` (bench, gatesim) |
| chip latency | two rows plus at most 24 line clocks | two rows plus 11 line clocks; `out_fp` high for both nibbles of column 0 | `release-1.1.1` |
| route search | a request within 3/n rows | 1.411 rows with n = 2 (limit 1.5) | `release-1.1.1` |
| fabric latency | at most 7 cycles, equal for every bank | 7 cycles for every bank pair, worst hop slack +0.971 ns at the slow corner | `release-1.1.1` |
| size | about 30,000 cells (estimate) | 18,242 synthesized cells (patched RTL); 24,635 placed with tree, repair, scan and the ECO | `release-1.1.1` |
| outline, pads, layers | as release 1.0 | unchanged: frozen ports, pins, pin order and outline of `kx_core`; the top's netlist, placement and base layers; no signal wire above Metal5 | `release-1.1.1` |
| scan | chains on the port data pads, at most 32 | 31 chains, 2,890 scan flops, all flushed in shift on the ECO's netlist | `release-1.1.1` |
| static IR drop | 3% per rail: 2.0% `kx_core`, 1.0% `kx_chip` | `kx_core` 0.080% (0.954 mV), `kx_chip` 0.393% (4.7 mV) at 52.7 mW | `release-1.1.1` |
| DC electromigration | supply pads and ring within the technology's limits | core grids: worst segment 31.6% of its limit (a TopVia2 cut), supply pads up to 18.6 mA; I/O supply: 28.6 mA in all at the fast corner, a single IOVSS pad 12.5% of its metal's limit, the ring 0.9%, the whole current through one pad 24.6% | `release-1.1.1` (`make em-check`) |
| DRC, LVS, antennas | no marker, no waiver | pass at both levels in sign-off; the kit's recommended rule TM2.bR, which sign-off does not run, was not measured on this chip, whose core ring is drawn by the script of 1.0 (Known issues) | `release-1.1.1` |
| seal ring and fill | in the GDS | as 1.0; the ECO's gaps refilled with 72 decap and filler cells and the partition's metal fill drawn again | `release-1.1.1` |
| mutants | 85% of 30, 70% of 20 in control logic | partition 26 of 30 (87%), control 18 of 20; chip 25 of 30 (83%), control 20 of 20 | `release-1.1.1` |
| coverage | 90% of lines and branches | 99.76% of lines, 98.95% of branches | `release-1.1.1` |
| ECO goals | cells added at most 40, removed 0, nets rerouted at most 150, setup and hold at least 0.05 ns | `kx_core` 15, 0, 84, +0.271 ns, +0.073 ns; `kx_chip` 0, 0, 0 | `release-1.1.1` |
| repeatable build | | two clean builds side by side give the same 1.0 base at every stage (md5 of each database; GDS and SPEF without their dates) | `release-1.1.1`, `signoff-9` |

## Release 1.1

Release 1.1 is commit c86fc25, and its figures below stay as they were measured. Its base came from the 1.0 scripts, which built another database on each clean build, and a second clean build of it stopped in the ECO on an antenna diode (runs/eco-5.rst). `make release-1.1 KX_RUN=release-1.1` on a clean checkout of it, with an empty build folder, is its release run (runs/release-1.1.rst, 119 minutes on 8 threads), and every figure in the table below comes from that run. The ECO added 4 cells for the change and 10 hold buffers to the routed 1.0 partition, in the places of 32 decap and filler cells; it touches the base layers, since the partition has no spare cells (runs/eco-4.rst). `kx_core_eco` is signed off: it gave SIGNOFF PASS with its frozen table and goals, and `signoff run --release` on the run's build passed as well (31 checks). `kx_chip_eco` is not signed off. Its one open item is the mutant draw, 24 of 30 in this run where the bar is 26 (see Open items), and every other check passed, the frozen top, the kit's DRC and LVS and the levels check included. Every one of the project's own checks passed on the ECO's layout and the patched RTL.

### Targets and measured results of release 1.1

| target | requirement | measured | run |
|---|---|---|---|
| core clock, slow corner (1.08 V, 125 C), 5% OCV, 0.26 ns setup uncertainty | 8.5734 ns, setup slack >= 0 | `kx_core` +0.262 ns func, +3.319 ns shift; flat over both levels +0.262 ns func, +2.654 ns shift | `release-1.1` |
| hold, every corner, 0.05 ns uncertainty | slack >= 0 | `kx_core` +0.072 ns (fast corner); flat +0.072 ns func, +0.073 ns shift; the ECO's goal is +0.05 ns | `release-1.1` |
| line inputs | 2 to 13 ns after `line_clk` at the pad | setup margin +10.093 ns, hold margin +2.129 ns at the package pins (doc/board_timing.rst) | `release-1.1` |
| line outputs | valid within 12 ns into 10 pF | 8.607 ns at the slow corner, at least 2.369 ns at the fast corner | `release-1.1` |
| SPI | mode 0, 40% of the period in and out | margins of at least +2.695 ns (input hold), +11.886 ns on input setup | `release-1.1` |
| throughput | one byte per port every 6 core cycles | 6.0 cycles per checked byte over one frame, all 270 columns of 8 ports, on the patched RTL and on both levels' netlists | `release-1.1` (bench, gatesim) |
| chip latency | two rows plus at most 24 line clocks | two rows plus 11 line clocks; `out_fp` high for both nibbles of column 0 | `release-1.1` |
| route search | a request within 3/n rows | 1.411 rows with n = 2 (limit 1.5) | `release-1.1` |
| fabric latency | at most 7 cycles, equal for every bank | 7 cycles for every bank pair, worst hop slack +0.978 ns at the slow corner | `release-1.1` |
| size | about 30,000 cells (estimate) | 18,242 synthesized cells (patched RTL); 24,647 placed with tree, repair, scan and the ECO | `release-1.1` |
| outline, pads, layers | as release 1.0 | unchanged: frozen ports, pins, pin order and outline of `kx_core`; the top's netlist, placement and base layers; no signal wire above Metal5 | `release-1.1` |
| scan | chains on the port data pads, at most 32 | 31 chains, 2,890 scan flops, all flushed in shift on the ECO's netlist | `release-1.1` |
| static IR drop | 3% per rail: 2.0% `kx_core`, 1.0% `kx_chip` | `kx_core` 0.083% (0.995 mV), `kx_chip` 0.393% (4.7 mV) at 52.7 mW | `release-1.1` |
| DC electromigration | supply pads and ring within the technology's limits | worst segment 31.6% of its limit (a TopVia2 cut); supply pads up to 18.6 mA | `release-1.1` (`make em-check`) |
| DRC, LVS, antennas | no marker, no waiver | pass at both levels in sign-off; the kit's recommended rule TM2.bR, which sign-off does not run, was not measured on this chip, whose core ring is drawn by the script of 1.0 (Known issues) | `release-1.1` |
| seal ring and fill | in the GDS | as 1.0; the ECO's gaps refilled with 33 decap and filler cells and the partition's metal fill drawn again | `release-1.1` |
| mutants | 85% of 30, 70% of 20 in control logic | partition 26 of 30 (87%), control 18 of 20; chip 24 of 30 (80%), control 20 of 20 | `release-1.1` |
| coverage | 90% of lines and branches | 99.76% of lines, 98.95% of branches | `release-1.1` |
| ECO goals | cells added at most 40, removed 0, nets rerouted at most 150, setup and hold at least 0.05 ns | `kx_core` 14, 0, 76, +0.262 ns, +0.072 ns; `kx_chip` 0, 0, 0 | `release-1.1` |

## Release 1.0

Release 1.0 is commit 7a5537d, and its figures below stay as they were measured. Its scripts built another database on each clean build (runs/repeat-1.rst), so a build of 7a5537d may not repeat them. `make signoff KX_RUN=release-1.0` on a clean checkout of it, with an empty build folder, is the release run (runs/release-1.rst), and every figure below comes from that run. `kx_core` is signed off: it gave SIGNOFF PASS, and `signoff run --release` on the release run's partition passed as well (30 checks). `kx_chip` is not signed off. Its one open item is the mutant draw, which catches 25 of 30 where the bar is 26 (see Open items), so `signoff run --release` cannot pass at the top. Every other check of both levels passed, the kit's DRC, density and antenna rules and LVS included, and so did every one of the project's own checks.

The README of the release commit gave the figures of `signoff-7` (81e21b1, runs/signoff-7.rst), the same design and flow. The release run agrees with it in every verdict, and its figures differ within the spread that a clean build shows from run to run (runs/release-1.rst compares them). The 1.0 board timing sheet is doc/board_timing.rst as of 7a5537d, and that of 1.1 as of e7fad7a; the file now holds that of release 1.1.1.

### Targets and measured results of release 1.0

| target | requirement | measured | run |
|---|---|---|---|
| core clock, slow corner (1.08 V, 125 C), 5% OCV, 0.26 ns setup uncertainty | 8.5734 ns, setup slack >= 0 | `kx_core` +0.262 ns func, +3.319 ns shift; flat over both levels +0.262 ns func, +2.653 ns shift | `release-1.0` |
| hold, every corner, 0.05 ns uncertainty | slack >= 0 | `kx_core` +0.032 ns (fast corner); flat +0.032 ns in both modes | `release-1.0` |
| line inputs | 2 to 13 ns after `line_clk` at the pad | setup margin +10.093 ns, hold margin +2.129 ns at the package pins (doc/board_timing.rst) | `release-1.0` |
| line outputs | valid within 12 ns into 10 pF | 8.607 ns at the slow corner, at least 2.360 ns at the fast corner | `release-1.0` |
| SPI | mode 0, 40% of the period in and out | margins of at least +2.695 ns (input hold), +11.887 ns on input setup | `release-1.0` |
| throughput | one byte per port every 6 core cycles | 6.0 cycles per checked byte over one frame, all 270 columns of 8 ports, on RTL and on both levels' netlists | `release-1.0` (bench, gatesim) |
| chip latency | two rows plus at most 24 line clocks | two rows plus 11 line clocks | `release-1.0` |
| route search | a request within 3/n rows | 1.411 rows with n = 2 (limit 1.5) | `release-1.0` |
| fabric latency | at most 7 cycles, equal for every bank | 7 cycles for every bank pair, worst hop slack +0.978 ns at the slow corner (doc/floorplan.rst) | `release-1.0` |
| size | about 30,000 cells (estimate) | 18,277 synthesized cells; 24,633 placed with tree, repair and scan, and 84,778 decaps | `release-1.0` |
| starting utilization | 52% | 48.4% routed; the connection banks set the core width (doc/floorplan.rst, outline goal) | `release-1.0` |
| outline | `kx_core` at most 2,942,940 um2, `kx_chip` at most 6,349,840 um2 | 910 x 3,234 um and 1,610 x 3,944 um, both at the goal | `release-1.0` |
| die aspect ratio | about 3:1 | 2.45:1; 41 pads fix the long edge and the connection banks the short one | `release-1.0` |
| pads | 96, I/O supply pairs beside the egress outputs | 96 (76 signal, 20 supply) on 100 leads (doc/pad_list.rst), 8 I/O supply pads on the east edge | `release-1.0` |
| layers | signals on Metal1 to Metal5; grid Metal5 and TopMetal1; TopMetal2 ring and straps | no signal wire above Metal5 at either level (`kx_core` limit, `make chip-layers`) | `release-1.0` |
| scan | chains on the port data pads, at most 32, each in one clock domain; shift at 20 MHz | 31 chains, 2,890 scan flops, all flushed in shift on the routed netlist by `make scan-sim` | `release-1.0` |
| static IR drop | 3% per rail: 2.0% `kx_core`, 1.0% `kx_chip` | `kx_core` 0.083% (0.99 mV), `kx_chip` 0.393% (4.7 mV) at 52.7 mW | `release-1.0` |
| DC electromigration | supply pads and ring within the technology's limits | worst segment 31.6% of its limit (a TopVia2 cut); supply pads up to 18.6 mA, for which the I/O library states no limit | `release-1.0` (`make em-check`) |
| DRC and LVS | no marker, no waiver | pass at both levels in sign-off, the kit's density rules included at the top (Activ 41.0%, GatPoly 17.6%, every 800 um window); the chip breaks the kit's recommended rule TM2.bR, which sign-off does not run, with 2 markers, on the north and south core ring sides (Known issues) | `release-1.0`; TM2.bR by `make tm2-space` on the floorplan GDS of 7a5537d |
| antennas | the kit's rules | pass at both levels | `release-1.0` |
| seal ring and fill | in the GDS | the kit's seal ring; decaps and Metal1 to Metal4 fill in the partition; the kit's Activ, GatPoly and metal fill in the top's free area (density in doc/floorplan.rst) | `release-1.0` |
| mutants | 85% of 30, 70% of 20 in control logic | partition 26 of 30 (87%), control 18 of 20; chip 25 of 30 (83%), control 20 of 20 | `release-1.0` |
| coverage | 90% of lines and branches | 99.76% of lines, 98.95% of branches | `release-1.0` |

### The 1.0 design built by the present scripts

`make signoff` at aea0e6e builds the 1.0 design with the fixed scripts. Its clock tree differs from that of the 1.0 release run, so its figures differ from those above. The run `signoff-9` (runs/release-1.1.1.rst) gave these, where they differ from 1.0's. Every other target of the table above was met as in 1.0.

| target | measured in `signoff-9` | measured in `release-1.0` |
|---|---|---|
| verdicts | `kx_core` SIGNOFF PASS; `kx_chip` SIGNOFF OPEN on its mutant draw (24 of 30) | the same (25 of 30) |
| setup, slow corner | `kx_core` +0.271 ns func, +3.274 ns shift; flat +0.271 ns func, +2.640 ns shift | +0.262, +3.319; flat +0.262, +2.653 |
| hold, fast corner | `kx_core` +0.019 ns; flat +0.019 ns in both modes | +0.032; flat +0.032 |
| line inputs, outputs | setup margin +10.064 ns, hold margin +2.124 ns; outputs valid in 8.701 ns, at least 2.352 ns | +10.093, +2.129; 8.607, 2.360 |
| fabric latency | 7 cycles for every bank pair, worst hop slack +0.971 ns | +0.978 |
| size | 24,619 placed cells | 24,633 |
| static IR drop | `kx_core` 0.080% (0.954 mV), `kx_chip` 0.393% | 0.083%, 0.393% |
| I/O supply current | 28.6 mA in all at the fast corner, the whole current through one IOVSS pad 24.6% of its metal's limit | not analysed |

## RTL freeze

RTL freeze is declared at the commit that adds this section. From here on, an RTL change needs a reason from a report, a review or a failing test, stated in its commit message. The last change before the freeze moved `irq_n` to a 16 mA pad, since the 4 mA pad missed the interrupt's 8.5 ns bound into 5 pF by 1.5 ns (runs/chip-2.rst).

## Documents

- doc/specification.rst: frame and slot timing, memories, pipeline, connection word, space stage, route search, resets.
- doc/interface.rst: pins, SPI, registers, result codes, the outcome wherever requests meet, and the test mode's timing.
- doc/floorplan.rst: die and partition sizes and the outline goal, macro placement, clocks, power grid and the measured connection-to-write latency.
- doc/design_review.rst: the review findings, their fixes and the runs that cover them.
- doc/integration.rst: integrating the partition (views, pins, supplies, clocks, scan chains, SRAM ties) and using the chip on a board.
- flow/pads.tsv: the pad table, which places both the pads and the partition's pins.
- doc/pad_list.rst: the package leads and their pads, generated by `make pad-list`.
- doc/board_timing.rst: the timing at the package pins for the board and the tester, generated by `make board-timing`.

## Building and testing

The tools are those installed on the build machine: the `signoff` command (the project's sign-off), Yosys with `read_slang`, OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`), OpenSTA, Verilator, Icarus Verilog, KLayout, and the IHP SG13G2 kit in `$PDK_ROOT`.

The test command is

    make ci

which `.ci/run` calls on a clean checkout. It runs `signoff run --only lock,design,bench,mutants,coverage` on `kx_chip` and, beside it, `signoff run --only lock,design,bench,coverage` on `kx_core`, the `kx_core` flow through global placement with the flow's own checks (unconstrained endpoints, unmatched constraints, illegal macros, unconnected supplies) and the floorplan rules (the spare groups and the revision pairs among them), and `signoff run --early` on both levels. It takes about 3 minutes.

    make signoff

rebuilds both levels of the design from the RTL to GDS, runs the full sign-off of `kx_core` and, once the top is built beside it, of `kx_chip`, runs the project's own checks, and writes the hand-off views, the pad list and the board timing sheet, which names the run. `KX_RUN=name` names the run; without it the name is the commit that is built (`git describe --always --dirty`), and without a commit to read the command stops before it builds anything. `SIGNOFF_ARGS=--record` renews runs/signoff.csv. It takes about 130 minutes, most of it in detailed routing and the two DRC runs. Every stage of the flow runs on 8 threads, fixed in flow/kx_core/config.mk and flow/kx_chip/config.mk so that a build does not depend on the command line or the machine, and the repairs after pin access run on one thread (runs/repeat-2.rst). A `NUM_CORES` on the command line is overridden.

Other targets:

| target | what it does |
|---|---|
| `make synth`, `floorplan`, `place` | `kx_core` stages, each restarting from the one before |
| `make cts`, `grt`, `route`, `finish`, `resume FROM=stage` | `kx_core` from the clock tree to the GDS |
| `make core-views` | abstract, netlist, Liberty and SPEF of the routed partition, one corner a session |
| `make chip` | `kx_chip` on the partition's views: pads, grid, routing, seal ring and metal fill |
| `make core-signoff`, `chip-signoff` | the full sign-off of one level |
| `make timing MODE=func` or `shift` | slow-corner timing of the placed partition |
| `make early`, `chip-floorplan` | sign-off's constraint checks on both levels; the top on the partition's floorplan abstract |
| `make cell-counts`, `outline-goal` | `kx_core` cells for `PATH_UNITS` = 1, 2 and 3; the outline that 52% utilization gives |
| `make image`, `route-image`, `chip-image` | the layout pictures under runs/ |
| `make eco` | the routed ECO of the partition, as the flow variant `eco` (runs/eco-2.rst, eco-3.rst) |
| `make functional-eco ECO_EDITS=file`, `functional-eco-chip` | a functional ECO of the routed partition from a Tcl file of edits, with hold repair, antenna diodes on cleared sites and refill (flow variant `fix`, runs/eco-4.rst and eco-5.rst); the top's GDS merged again with it |
| `make compare-builds OTHER=folder` | every stage's database of this build's partition and top against another build folder, with GDS and SPEF compared without their dates (runs/repeat-2.rst) |
| `make plane-search` | every state of one slot under connects and disconnects, and the planes the route search picks (about 5 minutes) |

The project's own checks, each shown failing on bad inputs in runs/checks-1.rst to checks-3.rst and the records named:

| target | what it checks |
|---|---|
| `make scan-sim` | flushes patterns through every chain of the routed partition in shift (Verilator) |
| `make reset-sim` | four-state simulation of the chip's RTL in Icarus: no control output unknown after reset |
| `make latency-note` | connection-to-write latency and hop slack of every bank pair on the routed partition |
| `make flat-timing` | both levels' sign-off netlists and SPEF, every mode at every corner, in OpenSTA (runs/flat-1.rst) |
| `make em-check` | DC current of every supply segment, pad and ring side against the technology LEF's limits, and of each I/O supply pad and the pad ring from the outputs' loads and rates (scripts/io_supply.py) |
| `make chip-layers` | no signal wire of the top above Metal5, and the core ring on TopMetal2 alone |
| `make tm2-space` | the kit's recommended rule TM2.bR on the chip's GDS: 5 um of space beside every part of a TopMetal2 shape wider than 5 um over a run of more than 50 um, to every other shape and to the shape's own narrow parts (scripts/tm2_wide_space.py; failing on the ring of 3.0 in runs/signoff-13.rst) |
| `make check-floorplan` | the placed partition against the floorplan, scan and spare cell rules and the revision value of the RTL (in CI) |

`build/` holds every generated file and can be a link to a scratch disk.

## Hand-off

`make chip` writes the chip's GDS with the seal ring and fill to
build/flow/results/ihp-sg13g2/kx_chip/base/kx_chip.gds. The 6_final.gds beside it has the seal ring but not the top's fill. The partition's GDS carries its own decaps and metal fill.

| target | what it writes |
|---|---|
| `make pad-list` | doc/pad_list.rst from the pad table and the routed chip's DEF |
| `make board-timing KX_RUN=run` | doc/board_timing.rst: flat timing of both levels at the package pins, slow and fast corners, naming the run |
| `make chip-views` | netlist, SPEF for each corner and die abstract of the routed chip, in kx_chip/base/views of the flow results |
| `make views` | the views below, copied into build/views |

The views of 1.1 and 1.1.1 are written by `make release-1.1` at their commits, into build/views_1_1, and the chip's GDS of 1.1 is build/flow/results/ihp-sg13g2/kx_chip/eco_1_1/kx_chip.gds there.

`make views` copies the partition's views from `make core-views` and both GDS as the flow wrote them, and rebuilds no layout. It fails if any of them is missing. Corners are slow_1p08V_125C, typ_1p20V_25C and fast_1p32V_m40C, and modes func and shift.

| file | content |
|---|---|
| kx_core.gds | routed partition (6_final.gds of the flow) |
| kx_core.lef | abstract with the antenna areas behind its pins |
| kx_core_CORNER.lib | timing model of each corner |
| kx_core.v | netlist without fill and decap cells |
| kx_core_CORNER.spef | parasitics of each corner, extracted with the kit's rules |
| kx_core_MODE.sdc | constraints of each mode as plain SDC, reference registers taken at the slow corner |
| kx_chip.gds | the chip with seal ring and fill, as `make chip` writes it |
| kx_chip.lef | the die (1,610 x 3,944 um) with a pin for every package port, one TopMetal2 port on each of its bond pads (80 pins on 96 bond pads, the supply pins on several) |
| kx_chip.v | netlist without the pad ring's fillers, corners and supply pads |
| kx_chip_CORNER.spef | parasitics of each corner, extracted with the kit's rules |
| kx_chip_MODE.sdc | constraints of each mode as plain SDC |

## Open items

`kx_core` is signed off in every release. One item stands in signoff/pending, and it keeps the chip from sign-off in every release:

- The chip's mutant draw catches fewer than the bar of 85% of 30, that is 26. On the 3.0 RTL it catches 25, with survivors 0, 5, 9, 26 and 28; mutant 29 of the 2.0 draw was set aside by rule in this run. It catches 24 where the command's proof of mutant 32, which needs 18.6 s of its 20 s CPU limit on a quiet machine, stops at the limit, as in `signoff-12` and in CI beside it, and 32 then survives: it sends connection bank 3's write-back from READ back to IDLE, but the write is issued from READ as before and nothing reads that bank's done flag. On the 2.0 RTL it caught 24: the change of 1.1 in the RTL moved the draw, which now holds mutant 28 in place of 32. Mutant 32 of the earlier draw was proved equivalent only on a quiet machine, so the 1.x draws gave 24 or 25 (25 in `release-1.0`, 24 in `release-1.1`, 25 in `release-1.1.1` and 24 in `signoff-9` beside it). Three rounds of bench work each followed the survivors: tests from the first draw's survivors, tests for the partition's survivors and a power-up that gives every reset an edge, and, for each of the six survivors of `signoff-5`, a reading of its mutated line against every pin that the interface defines, in every cycle, power-up and the first cycle after each reset included, which caught one more (21, a clock gate held open on a disabled pair). That reading rests on the RTL and the SRAM model; the pin traces of design and mutant were not compared in simulation. The six that survive on 2.0 change no pin that the interface defines: three registers without a reset that every reader reloads before use (0, 9, 29), a reload of the receive FIFO head from an entry that can't change before it is popped (5), an extra read in an ingress bank's write cycle whose data the fabric never samples (26), and a swap of the read-out and the late write within a slot of egress bank 3, which touch different halves or columns (28; the bench with that change made in the RTL passes every run). The command's own proofs settle none of them. signoff/pending gives the reason for each.

The partition's draw passed at 26 of 30, exactly its bar, in every 1.x release. It does not rest on a proof near the command's bound: the two mutants proved equivalent took 0.02 s and 0.01 s, and two runs on the 1.1 RTL gave the same verdict for every mutant. Its survivors (13, 18, 22, 23) change nothing that the interface defines, so no bench check was added for them (runs/mutants-1.rst).

Clean builds of 1.0 and 1.1 did not repeat, from the clock tree on (runs/repeat-1.rst). The scripts of 1.1.1 fix that: `clock.tcl` orders an SRAM's capture registers and tied leaves by name, the repairs that follow pin access run on one thread, and the thread count is fixed (runs/repeat-2.rst). The figures of 1.0 and 1.1 above stay as their release runs measured them. A build on another machine then showed that the global route database also kept pin access lists whose length follows the process's memory layout; 2.0 clears them at the end of that stage, and its two builds gave the same file at every stage (runs/repeat-2.rst).

The bench of release 1.1, now the bench of the head, compares `irq_n` in every `clk` cycle against its own record of the status bits and their enables, except in windows where the interface leaves a delay free (the end of a request, the return of PARITY), which cover 0.1% to 0.6% of a run's cycles. A register write, a refused request and a RANGE result are timed to the exact `clk` edge that the interface gives. It checks that `spi_miso` is undriven whenever `spi_cs_n` is high: the pin must read z 1 ps after every rising edge of `spi_cs_n` and in every cycle after it, and, since a two-state simulator reads an undriven net as 0, it must also follow a weak 1 and a weak 0 at that first probe, in the first four cycles and every 512 cycles after that. In test mode it judges only `out_data[31]`, which drives 0: the test mode run holds `scan_en` at 0, where the chain ends show no defined value, and shifting is checked by `make scan-sim` on the routed partition. The 1.0 bench allowed a window of 1 to 16 `clk` edges for a write to take effect.

Noticed and not changed in 3.0: a flag that the receive FIFO hands to the core one cycle off its time at alignment, or a second move of the frame in the same direction, sets ALIGN instead of being followed, and a stray pulse one line clock after a regular one looks like a move and back, so its frame carries wrongly paired nibbles without ALIGN (doc/design_review.rst, W3 and W5; the interface states both). The clear of the SPI shifter when `spi_cs_n` rises shortly before rising edge 40 is not timed, since sign-off does not time asynchronous assertion (W7). The partition's setup slack fell from +0.877 ns to +0.520 ns on the same kind of path without an analysis of the cause, and 16 `clk` endpoints now keep less than the 0.9 ns that a metal fix at the spares' reach needs. `make em-check` judges the crossings' landing vias as one cut where the solver lumps their cuts (60.2%). The `spi_miso` disable and enable times have no requirement. The I/O supply check takes the pads' metal widths as measured once in the kit's layout, and leaves peak currents, simultaneous switching, bond wires and the package out. The `eco` variant of the partition (runs/eco-3.rst) is not signed off and is not part of either release.

### Known issues

These break the kit's recommended rules, which sign-off does not run.

- `kx_chip:drc:rule/TM2.bR`, the kit's recommended rule of 5 um of space beside a TopMetal2 line wider than 5 um over a run of more than 50 um. Every released chip breaks it at its core ring, whose VDD and VSS sides are 8 um wide and 2 um apart. Release 3.0 gives 4 markers, one on each side, at (804.96, 336.54), (804.96, 3606.00), (331.56, 1971.27) and (1278.36, 1971.27), each a space of 2.000 um. Releases 2.0 and 1.0, whose east and west sides are TopMetal1, give 2, at (804.96, 340.54) and (804.96, 3602.00). Each figure is `make tm2-space` on the GDS of the chip's floorplan database (ring and pads, partition empty) built at 6301244, 6bb2128 and 7a5537d, whose ring scripts are those of 3.0, 2.0 and 1.0 (runs/signoff-13.rst). Releases 1.1 and 1.1.1 keep the ring of 1.0 and were not measured. The head draws the sides 6.5 um wide and 5 um apart, and gives no marker (The head after 3.0). The kit's deck finds none of these markers: it measures the rule from all TopMetal2 to the wide parts of TopMetal2, and where two wide lines face each other each line's own edge shields the other's wide part, so it gives markers only where a wide line faces a narrow one. The same two-layer form stands in the deck's Metal1 and Metal2 to Metal5 wide-line rules (M1.e, M1.f, Mn.e, Mn.f), and no check here measures those in the way that `make tm2-space` measures TM2.bR.
- `kx_chip:drc:rule/Pad.fR`, the kit's recommended rule of 7 um of metal exit length from a pad opening. The kit's deck, run for its TopMetal2 and pad tables on the chip's GDS of `signoff-13` (flat mode, 439 s), gives 613 markers on Metal2, 96 on each of Metal3, Metal4, Metal5 and TopMetal1, and 126 on TopMetal2, where the I/O cells' pad pins join the bond pads (runs/signoff-13.rst). Sign-off's DRC does not run the rule. The released chips have the same pads and bond pads and were not measured. The markers were not analysed further, and the pad ring is not changed for them.
