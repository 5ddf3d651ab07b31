Kaolinite-DXC floorplan, clocking and power
===========================================

The floorplan follows the datapath. Arriving rows enter on the west edge and are stored in the ingress banks beside their pads, bytes cross the fabric in the middle of the core, and the egress banks on the east edge hold them until they leave. The connection banks, which steer every slot, sit at both short ends, and their fields travel north and south through the middle column. The sizes below come from the flow run ``place-6`` (runs/place-2.rst) and the top floorplan ``chip-1`` (runs/chip-1.rst), with ``PATH_UNITS`` = 3, and the outline goal and latency from the two-unit build that is now the design.

Die and partition
-----------------

The package is a 100-lead quad flat pack and the die carries 96 pads. The east edge is the longest row: 41 pads of 80 um and 12 fillers of 2 um (one on each side of every I/O supply pad, whose metal must not abut a neighbour) make 3,304 um. Each end adds a ring section of 320 um (a 180 um corner pad, a 70 um bond pad and 70 um for the seal ring), so the die is 3,944 um from south to north. The partition fills the inside of the ring less a 30 um gap for the core ring, which gives 3,234 um.

The short edge is the smallest that holds the partition. At 52% utilization the cells (324,446 um2 after synthesis and scan replacement) and the SRAMs (962,884 um2) need a core 770 um wide. The connection banks need more: 784.48 um of macro, a 10 um halo and a 40 um side channel on each side make 884.5 um. The bank width therefore sets the core, and the partition outline is 910 x 3,234 um, at 45.5% utilization after placement. With the ring, the die is 1,610 x 3,944 um, an aspect ratio of 2.45:1.

The outline goal comes from the synthesized area (``make outline-goal``, scripts/outline_goal.py). With
``PATH_UNITS`` = 2 the cells take 327,217 um2 after scan replacement, so 52% of the rows needs 629,264 um2 of
rows. The SRAMs with their halos and channels take 1,390,244 um2: two connection stacks of 884.48 x 492.68
um and eight ingress and egress banks of 306.8 x 211.34 um with the 60 um edge column. Over the core height
of 3,213.84 um, area alone would give a core 628 um wide, a 650 x 3,234 um partition and a 1,350 x 3,944 um
die. A connection bank with its halos and side channels needs 884.48 um of core, so the goal outline is the
present one: a partition of 910 x 3,234 um and a die of 1,610 x 3,944 um. At that outline the rows are
22.3% used, and cells and macros fill 45.1% of the core.

The requirement asks for about 3:1. A die of 3,944 um at 3:1 is 1,315 um wide, which leaves a core of about 600 um inside the ring, narrower than one connection bank. The pad count fixes the long edge and the banks fix the short one, so the ratio stays at 2.45:1. The die area is fixed at RTL freeze from the synthesized area.

Macro placement
---------------

All SRAMs keep their Metal4 supply pins running north to south (orientation R0 or MX only), so the Metal5 straps of the grid cross them. Each bank's pin edge faces the logic it serves.

- Connection banks 0 and 1 are stacked at the south end, and 2 and 3 at the north end, centred across the core. The outer bank stands 50 um off the short edge, which leaves a channel for the short-edge pins, and the two banks of a stack are 50 um apart. Beside the banks, side channels of about 52 um carry the connection fields, the clock trunk and the short-edge signals past the inner bank. Banks 0 and 1 are mirrored (MX) so that their pins face north, towards the middle.
- Ingress banks 0 to 3 stand 60 um in from the west edge, and egress banks 0 to 3 60 um in from the east edge, each centred on the pads of its port pair where the stacks allow. The lower two face north and the upper two face south.
- The fabric, the route search, ``kx_timing`` and ``kx_regs`` are placed by the tool in the middle column, and ``kx_line_rx`` and ``kx_line_tx`` along the west and east edges between the SRAMs. The farthest bank pair is about 1.3 mm from the fabric.

No partition pin faces an SRAM edge, since the SRAMs block Metal1 to Metal4. Pins are placed from the pad table (flow/pads.tsv), opposite their pads and in the same order, so the two levels always agree. The west and east pins use Metal3 and the north and south pins Metal2. Signals are routed on Metal1 to Metal5, and a route over an SRAM uses Metal5 between the straps.

The project's floorplan check (scripts/check_floorplan.tcl, run in CI) holds the placed partition to these rules: utilization, halos and channel widths, macro orientation, pin edges and order against the pad table, no pin in front of an SRAM, scan chains and routing layers.

Spare cells
-----------

A metal fix can use only cells that are already in the rows, so the partition carries groups of spare cells over all its standard-cell rows. Every group holds the same cells:

========================  =====  ============================================================
cell                      count  use in a fix
========================  =====  ============================================================
sg13g2_nand2_1            2      AND and OR terms, with an inverter where needed
sg13g2_nor2_1             2      AND and OR terms
sg13g2_a21oi_1            1      a next-state term with an enable (1.1 used an a21o)
sg13g2_inv_1              3      polarity, and with a21oi or nor2 the non-inverting forms
sg13g2_mux2_1             1      a select
sg13g2_buf_2              1      drives the longer leg of a fix
sg13g2_dlygate4sd3_1      2      hold delay, the cell of the flow's hold repair
sg13g2_sdfrbpq_1          1      a missing state bit, the design's own flip-flop
sg13g2_tielo              4      ties the 24 inputs, at most 8 each (the library's fanout limit)
========================  =====  ============================================================

A group is placed as two halves of 27.36 um each, the flip-flop and delay cells with one tie and the logic gates with three ties, so that it also fits the rows of about 43 um beside the connection banks. Where the row allows, the halves stand side by side, 54.72 um of one row (207 um2), and otherwise the second half takes the free span nearest the end of the first. The kinds follow the logic that a fix of this design is likely to touch: the 1.1 change was a register's next-state term in ``kx_line_tx`` (an a21o, built here from a21oi and an inverter) and a term of the register read mux in ``kx_regs`` (a nor2b and an or2, each a nor2 with an inverter), and its base needed hold delay cells at the bank inputs. The logic of a fix of that size (one a21oi, two nor2 and three inverters) fits one group, and a fix that needs more takes cells from the next groups.

The spacing comes from the setup slack that a fix takes at the core clock. A fix runs a wire from the gate that it changes to a spare and back, and adds the spare gates themselves. Reach is measured from a site to the centre of a group (the mean of its two halves' centres), and no spare cell lies more than 43 um from its group's centre (``make check-floorplan`` reports the figure). For a group at a Manhattan distance d, the fix therefore adds at most 2(d + 43 um) of wire. At the slow corner a wire costs 0.173 fF/um (the platform's signal estimate), which the spare nor2_1 and a21oi_1 drive at up to 9.1 ps/fF on a rising edge, the spare buf_2 at 2.2 ps/fF. Timed with the sign-off derates and uncertainty, a term built from a spare a21oi and inverter, or from a nor2 and inverter, with legs of 177 um costs 0.71 to 0.76 ns of setup slack, of which 0.19 to 0.26 ns is the spare gates alone. With d = 150 um a fix thus costs up to about 0.8 ns, and it closes on a path that keeps more than 0.9 ns with the base's margin of 0.10 ns. All but 3 of the 7,851 ``clk`` endpoints of ``signoff-9`` keep more than 0.9 ns (``make latency-note`` counts them on a routed database), and the 3 are write-data registers of connection controllers 0 and 3, next to the SRAM read hop that leaves about 1 ns, where no metal fix can add a gate at any distance. The release record gives the same count for the 2.0 base. A shorter reach buys little: the spare gates alone take a quarter of the cost, and halving d doubles the number of groups. Every standard-cell site of the partition must therefore have the centre of a spare group within 150 um.

The groups stand on a checkerboard: rows of groups 150 um apart, with groups 300 um apart in each row and every second row shifted by 150 um, which puts every point of the plane within 150 um of a lattice point. The lattice runs one step past the core on every side, and its points are clipped to the core. ``flow/kx_core/spares.tcl`` places the groups at the end of the floorplan stage, after the power grid and before global placement. It reads the rows (cut under each SRAM and its halo) and the placed instances. For each lattice point it finds the nearest free span of a row that holds a whole group, and drops the point if a group's centre already lies within 75 um of that place. Otherwise the first half is placed at the nearest free span to the point and the second half beside it. Last, the script samples every row every 10 um, in order of height and then of x, and for the first site that is farther than 150 um from every group's centre it adds a group half a reach above and to the right of it (or at the site, where that would not serve it). The order is that of the lattice and the rows, so every build places the same groups. On the floorplan of 2.0 this gives 143 groups, 94 from the lattice and 49 added for reach: 2,431 cells (1,859 logic cells and 572 ties) of 29,578 um2, 1.7% of the 1.718 mm2 of rows that the floorplan cuts.

The spare cells are named ``spare_G_KIND_K`` (group G), their tie nets ``spare_G_low_K``. Each input is tied to one of the group's sg13g2_tielo cells, and each output is left open. Every spare is placed FIXED, and every spare other than the flip-flop and every tie net is set dont_touch, so that no repair resizes, buffers, moves or removes them and no legalization moves them. The flip-flop is clocked by ``clk`` and the tree builder gives it a leaf like any register, so that a fix that needs a register finds it clocked on a balanced leaf, which no metal change could give. The tree builder must edit the clock net of every sink, so the flip-flop is not dont_touch, and it is kept by its fixed place and because no timing path passes it (its D is tied and its Q is open). Its reset pin is tied low, which holds it at 0, and its scan pins are tied low. Scan stitching leaves the spares out (``flow/lib/scan.tcl``), because a chain through a cell that a fix may take would break when the fix is made. Decap and fill cells go in the gaps around the groups and never replace them.

A metal fix takes the spares nearest the gates that it changes. It cuts a spare input from its tie in Metal1 or Metal2, joins the inputs and the output to the logic with new wires and vias, and leaves the base layers, and with them every cell, as they are. A fix cannot add an antenna diode, so it keeps the wire that reaches a spare input on Metal1 to Metal3 short (a delay cell's input allows about 100 um of Metal2 before its driver joins) and carries a longer run on Metal4 or Metal5, dropping to the input at its end. The fix's route is checked by ``check_antennas`` as the base is. A fix that uses the flip-flop joins D and Q, and moves its reset pin from the tie to the reset net of the registers beside it, so that the new bit follows the same soft resets and, under ``test_mode``, the same bypass to ``rst_n``.

The spare flip-flops are clocked by ``clk`` outside the pair clock gates, which serves the registers, the timing, the route search, the connection controllers and the fabric. A fix that needs a new register in the ``line_clk`` or ``spi_sclk`` domain, or behind a pair clock gate, cannot be made in metal: a spare flop on each of those clocks in every group would add 143 sinks to each tree for a few hundred registers, and a flop taken from ``clk`` would make an unsynchronized crossing. Such a fix needs base layers. A fix without a new register (as 1.1's was, in ``kx_line_tx``) can use the spare gates in any domain. The spares count in neither the size target nor the synthesized cell figure: the README gives them separately.

The eight tie pairs of the revision field (``u_regs/u_revision``) are placed by the same script, side by side in one row at the free span nearest the centre of the core, fixed and dont_touch. The flow marks them dont_touch before the floorplan's dead logic removal and tie repair, which would remove the unloaded cell of each pair and replace the loaded one by a tie beside its load. Their outputs join the register read mux of ``kx_regs`` through ordinary signal wires, which stay constant.

``make check-floorplan`` checks the spares on every database from the floorplan on: the cells of every group, that every cell is fixed, supplied, and (but for the flip-flop) dont_touch, that every tie net is dont_touch and ties at most 8 inputs, that every spare input but the clock is on a tie net of its own group and every output open, that every spare clock reaches ``clk``, that every sampled row site is within 150 um of a group's centre, and that the revision pairs are whole, side by side, fixed and read the value that ``kx_revision`` has in the RTL. Scan stitching and the floorplan's scan rules leave the spare flops out by name.

Timing margins of the base
--------------------------

Sign-off asks for setup and hold slack of at least zero, with the 0.26 ns and 0.05 ns clock uncertainties. A metal fix can add hold delay only where a spare delay cell lies, and its wires take some setup, so the base flow leaves margins of its own on the routed, extracted partition: at least +0.05 ns of hold slack in both modes at every corner, and at least +0.10 ns of setup slack at the slow corner in ``func``. Both are goals of the partition's sign-off (``hold_slack_ns``, ``setup_slack_ns``).

The flow repairs hold three times: after the clock tree and after global routing, on estimated wires with HOLD_SLACK_MARGIN, and last on the extracted routed partition (``flow/kx_core/route_eco.tcl``), after which only the repaired nets and antenna diodes are routed again. In ``signoff-9`` the last repair ended at +0.054 ns in its own view, while sign-off read +0.019 ns (``u_egress_bank_0/u_macro/A_DIN[6]`` at the fast corner). The flow's extraction of that final database gives the same +0.02 ns, so the loss comes from the routing after the repair and not from the extraction model: the repaired nets are estimated, not extracted, when the repair judges them. The last repair therefore uses a hold margin of 0.12 ns, which leaves about 0.085 ns after the same loss, and a setup margin of 0.15 ns. The binding hold paths are the write data and controls of the egress banks, whose 0.275 ns hold time at the fast corner is the largest of the design and whose setup slack is several nanoseconds, so hold delay there costs no setup. The typical corner is not repaired by the flow. Its hold slack follows the fast corner's (+0.056 ns against +0.019 ns in ``signoff-9``), and the sign-off goal checks it.

Timing budget of the hops
-------------------------

The pipeline of the specification has no spare stage, so three one-cycle hops cross the core: from the connection banks' pin registers to the ingress bank addresses (T+1 to T+2), through the fabric (T+4 to T+5) and from the fabric's output register to the egress banks (T+5 to T+6). Each has one 8.5734 ns cycle less 0.26 ns of uncertainty and the 5% derates, for about 1.3 mm of wire and a few gates. An SRAM's read path leaves about 1 ns at the slow corner (6.48 ns access), so every read data bus is registered at the macro's pins. The floorplan note of the measured connection-to-write latency and its slack for each bank pair is made from the routed database.

Clocks
------

``clk`` enters at the middle of the north edge, ``line_clk`` at the middle of the west edge and ``spi_sclk`` on the south edge. Each has its own tree. Every SRAM is clocked from the same branch as its capture registers, since the read path leaves little margin for skew. The ingress and egress controllers of bank pair k and their two SRAMs hang below the pair's clock gate (``u_pair_gate_k``), which is the only clock gating in the design. The fanout limit of 8 in the cell library binds the tree as well as the logic.

``clk`` and ``line_clk`` share a board reference but have an unknown phase, so they are timed as unrelated, and every crossing between them, or from ``spi_sclk``, is an asynchronous FIFO, a held word with a synchronized toggle, or a two-flop synchronizer. Each crossing is bounded with a maximum delay of at most 8.5 ns in the constraints.

Power
-----

In ``kx_core`` the grid has Metal1 rails on every row, Metal5 straps (2.2 um, centred between rails, at a 75.6 um pitch) and TopMetal1 straps, with the supply pins on TopMetal1. Metal5 stripes cross the Metal4 supply pins (VDD!, VDDARRAY! and VSS!) of every SRAM. In ``kx_chip`` a TopMetal2 core ring, each side 6.5 um wide, and 10 um TopMetal2 straps at 100 um join the partition's TopMetal1 pins, and the ring is fed from the core rails of the pad ring, which the 12 core supply pads supply. VDD is the outer ring and VSS the inner one, 5 um apart and 6 um off the core area, since the kit's rule TM2.bR asks 5 um beside a TopMetal2 line wider than 5 um over a run of more than 50 um (``make tm2-space`` measures it on the chip's GDS). The ring's outer edge stands 2.22 um inside the pads' edge on the east and west. Where a connection crosses the other net's side, it passes under it on TopMetal1: each VSS pad connection of the east and west edges runs on TopMetal1 from the pad's rail to the inner side (80 connections), and each VDD strap that reaches the outer side drops to TopMetal1 under the inner side and lands again before the partition's edge (19 straps). The flow's ring generator draws the east and west sides on TopMetal1, and ``flow/kx_chip/ring.tcl`` moves them to TopMetal2 and builds these crossings. The 8 I/O supply pads stand beside the egress outputs, one pair after each group of eight, where all 32 outputs switch together.

The static IR-drop budget of 3% is shared between the levels, since their drops add: 2.0% for ``kx_core`` and 1.0% for ``kx_chip``.

The I/O cells take their supply from a ring that the pad cells form by abutment. Every pad, corner and filler carries IOVDD and IOVSS rails on Metal3 to TopMetal2, and the ring is closed all the way round the die. The four IOVDD and four IOVSS pads on the east edge feed it. The core supply pads cut the ring's TopMetal2 rails, and the IOVdd pads cut the wide TopMetal2 rails of IOVSS, so the ring is narrowest at those pads.

The line outputs and ``out_fp`` drive 10 pF and change at most once per line clock, which gives 0.85 mA each at the fast corner (3.6 V), the pad's own energy from the I/O Liberty included. ``spi_miso`` and ``irq_n`` drive 5 pF and are taken at one change per 20 MHz shift clock, because both come from scan flops. In all, the chip draws at most 28.6 mA from IOVDD and returns the same current through IOVSS. ``make em-check`` judges every supply pad on the current of all pads up to the next pad of its net on either side, and the ring at every cell on the current of all the pads on one side of it. The I/O library states no current limit for its supply pads, so a pad is judged by its narrowest metal from the bond pad to the ring (55 um of TopMetal2 in the IOVdd pad and 58 um of Metal2 in the IOVss pad, measured in the kit's layout of the cells). A single IOVSS pad reaches 12.5% of its limit and the ring 0.9%, and the whole IOVSS current through one pad would use 24.6%. If you add an output pad, you must give its board load and rate in ``scripts/io_supply.py``, or the check fails.

Density budget
--------------

The kit's density rules apply to the whole die: Activ must cover 35% to 55% of it and 25% to 65% of every
800 um window, GatPoly at least 15% of it, and Metal1 to Metal5 25% to 75% of every 800 um window. Device
layers may not stand over a cell at the top, so the partition must bring most of the Activ and GatPoly
itself. The table gives what each part of ``chip-2`` on ``route-8`` contributed, in mm2 of the die's
6.350 mm2, from ``scripts/density_budget.py`` (areas merged within each part).

=================================  =====  =======  ======  ======  ======  ======
part                               Activ  GatPoly  Metal1  Metal2  Metal3  Metal4
=================================  =====  =======  ======  ======  ======  ======
SRAMs                              0.342  0.193    0.372   0.361   0.394   0.457
placed cells                       0.198  0.070    0.194   0       0       0
fill cells (1.298 mm2 of rows)     0.293  0.303    0.172   0       0       0
partition wiring and vias          0      0        0.221   0.132   0.131   0.216
pad cells                          0.977  0.030    0.951   0.233   1.363   1.358
bond pads and seal ring            0.046  0        0.046   0.516   0.516   0.516
metal fill of the kit, at the top  0      0        0.899   1.184   0.588   0.570
die, chip-2                        1.828  0.595    2.798   2.427   2.992   3.079
die, chip-2 (%)                    28.8   9.4      44.1    38.2    47.1    48.5
=================================  =====  =======  ======  ======  ======  ======

Activ and GatPoly fall short by 0.394 and 0.357 mm2. The sources that can add them are:

- Decap cells in the partition's free rows. In abutted rows decap_4 and decap_8 cover 40.8% and 36.9% of
  their area with Activ and about 35% with GatPoly, against 21.5% and 23.5% for fill_2. Placed before
  detailed routing in every gap, six sites clear of the cells on both sides, they take 1.060 mm2 of the
  1.298 mm2 that fill cells held, and add about 0.17 mm2 of Activ and 0.12 mm2 of GatPoly. The six sites
  leave room for the repair on extracted parasitics and for antenna diodes.
- Larger fill cells in the rest of the free rows: fill_8 carries 28.8% Activ and 36.0% GatPoly.
- The kit's Activ and GatPoly fill (3.4 um Activ squares at a 5 um pitch, 46%, and 5 x 1.4 um GatPoly bars,
  28%) in the free area of the top between the pad cells, the bond pads and the seal ring. On ``chip-2``
  it adds 0.547 mm2 of Activ and 0.331 mm2 of GatPoly, with the partition and every pad cell kept out.
- The row-free area of the partition (halos and core margins, 0.262 mm2) is not needed and stays empty.

Together these give about 2.55 mm2 of Activ (40%) and 1.05 mm2 of GatPoly (16.5%), within both global
limits. The Activ windows stay between 25% and 65%, since the densest parts, the pad cells with their fill
around them, hold about 52% of their own area.

The metal windows over the partition missed on Metal1 to Metal4 in ``chip-2`` (down to 16.4% Metal2),
because the kit's metal fill, whose squares stand on a fixed 5 um raster, fits few shapes between the
partition's wires. The partition therefore gets its own metal fill on Metal1 to Metal4 at the end of its
flow (``USE_FILL``, flow/kx_core/fill.json), with bars of 5 x 2 um down to 1 x 1 um, 0.6 um apart and
0.5 um from other metal, within the kit's rules (0.42 um to metal, at most 5 um wide). The decaps' Metal1
(about 40% of their area) raises Metal1 as well. Metal5 is left to the top's fill: with the partition's
own Metal5 fill under it, the die held 62.5% Metal5, over the global maximum of 60%
(runs/signoff-6.rst).

The measured densities of the die, from the kit's density rules in sign-off. In the release run every
800 um window passes on every layer as well.

=========  =============  =============  ===============  ==============
layer      ``signoff-5``  ``signoff-6``  ``release-1.0``  rule
=========  =============  =============  ===============  ==============
Activ      28.79%         41.00%         41.00%           35% to 55%
GatPoly    9.38%          17.63%         17.62%           at least 15%
Metal1     40.87%         48.12%         48.12%           35% to 60%
Metal2     38.12%         45.09%         45.09%           35% to 60%
Metal3     47.05%         54.89%         54.89%           35% to 60%
Metal4     48.47%         56.44%         56.44%           35% to 60%
Metal5     49.79%         62.54%         50.11%           35% to 60%
=========  =============  =============  ===============  ==============

Connection-to-write latency
---------------------------

The latency and the hop slack below were measured on the routed partition of release 3.0, run ``signoff-11``
(runs/signoff-11.rst, ``PATH_UNITS`` = 2), with ``make latency-note`` at the slow corner (slow_1p08V_125C),
with extracted parasitics and propagated clocks. The method and the failing inputs are in runs/checks-3.rst.
Every bank pair writes port 2k at T+6 and port 2k+1 at T+7, which is 7 cycles after the connection read and
the same for all four pairs. Each column gives the worst setup slack in ns of the hops captured at that edge.

====  =======  =====  =====  =====  =====  =====  =====  =====  =====
pair  latency  T+1    T+2    T+3    T+4    T+5    T+6    T+7    worst
====  =======  =====  =====  =====  =====  =====  =====  =====  =====
0     7        0.977  0.637  1.343  1.343  3.051  6.396  6.751  0.637
1     7        1.032  2.788  1.352  1.352  3.218  5.805  5.805  1.032
2     7        0.912  2.782  1.333  1.333  3.313  6.214  6.771  0.912
3     7        0.871  2.197  1.342  1.342  2.807  5.667  6.788  0.871
====  =======  =====  =====  =====  =====  =====  =====  =====  =====

The read of a connection bank into its pin register takes about 1 ns of slack in every pair, as the SRAM
access leaves. The ingress bank reads (T+3 and T+4) keep 1.3 ns. Of the three hops that cross the core, the
word's parity check into the fabric's slot-valid register is the tightest (T+2, 0.637 ns for pair 0), and the
fabric-to-egress hop (T+6) keeps more than 5.6 ns.
