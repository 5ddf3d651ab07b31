Runs
====

Each row is one flow run of ``kx_core`` or ``kx_chip`` at full size, made with ``make`` and ``NUM_CORES=8``.
Up to ``place-6``, timing is the slow corner (slow_1p08V_125C) with placement parasitics, ideal clocks, 5%
OCV and 0.26 ns setup uncertainty, read by ``make timing`` from ``constraints/kx_core.sdc`` in the ``func``
mode and, where given, the ``shift`` mode (50 ns clocks). Hold is not repaired or judged before the clock
tree. The ``route`` runs give the flow's own figures at global route (both corners, global-route
parasitics, propagated clocks); for ``route-6`` they come from the routed database, extracted with the
kit's rules and the capacitance scaled by 1.12 at the slow and 0.88 at the fast corner, one corner per
session. Hold is the worst of both corners, and DRC the router's markers.

=============  ==================  ============  ===============  ========  ======  ========  ===  ===========================================
run            design              stage         WNS func/shift   TNS (ns)  hold    overflow  DRC  area
=============  ==================  ============  ===============  ========  ======  ========  ===  ===========================================
place-1        RTL, PATH_UNITS 3   3_place       -14.291 / n/a    -168.1    n/a     n/a       n/a  outline 910 x 3,210 um, 45.8%
place-1b       same database       3_place       +0.986 / n/a     0.000     n/a     n/a       n/a  same
place-2        RTL, Metal5 grid    3_place       +1.147 / +2.672  0.000     n/a     n/a       n/a  outline 910 x 3,210 um, 46%
place-3        same RTL            3_place       +1.147 / +2.672  0.000     n/a     n/a       n/a  same placement as place-2
ci-2           RTL of 09:48        3_3_place_gp  n/a              n/a       n/a     n/a       n/a  outline 910 x 3,234 um, 45.5%
place-4        ci-2 continued      3_place       +0.174 / +2.625  0.000     n/a     n/a       n/a  outline 910 x 3,234 um, 46%
place-5        RTL of 09:57        3_place       +1.208 / +2.733  0.000     n/a     n/a       n/a  outline 910 x 3,234 um, 45.5%
ci-3           RTL of 10:07        3_3_place_gp  n/a              n/a       n/a     n/a       n/a  outline 910 x 3,234 um, 45.5%
place-6        RTL of 10:16        3_place       +0.707 / +2.395  0.000     n/a     n/a       n/a  outline 910 x 3,234 um, 45.5%
chip-1         top, place-6 LEF    2_floorplan   n/a              n/a       n/a     n/a       n/a  die 1,610 x 3,944 um, 96 pads
route-1        RTL of 10:25        5_1_grt       -0.13 / n/a      n/a       -0.08   0         n/a  outline 910 x 3,234 um, 48%
route-2        same placement      5_1_grt       0.00 / n/a       0.000     n/a     0         n/a  same
route-3        same placement      5_1_grt       -0.18 / n/a      -0.61     n/a     0         n/a  same
route-4        same placement      6_1_fill      -1.986 / n/a     -9.1      -0.11   0         0    same, 25 antenna nets
route-6        same placement      6_final       +0.221 / +2.817  0.000     -0.12   0         0    48%, 24,270 cells, 0 antenna nets
place-7        f94b220, 2 units    3_place       +0.284 / +2.554  0.000     n/a     n/a       n/a  outline 910 x 3,234 um, 46%
route-7        place-7             6_final       +0.054 / +2.673  0.000     -0.005  0         0    48.2%, 24,474 cells, 0 antenna nets
eco-1          route-7, ECO        6_0_eco       n/a              n/a       n/a     n/a       n/a  6 cells changed, stopped in DRT
route-8        place-7             6_final       +0.373 / +3.404  0.000     +0.042  0         0    48.5%, 24,678 cells, 0 antenna nets
chip-2         top, route-8 views  6_final       flat +0.373      0.000     +0.041  0         0    die 1,610 x 3,944 um, 77 nets routed
eco-2          route-8, ECO        6_final       +0.541 flow      0.000     +0.086  0         0    38 cells added, 68 nets routed again
route-9        route-8 GRT         6_final       +0.81 flow       0.000     n/a     0         0    48.5%, 84,626 decaps, own metal fill
chip-3         top, route-9 views  kx_chip.gds   n/a              n/a       n/a     0         0    Activ 41.0%, GatPoly 17.6%
eco-3          route-9, ECO        6_final       +0.56 flow       0.000     n/a     0         0    21 cells added, 34 nets routed again
rel-1a         clean, 299e112      5_1_grt       n/a              n/a       n/a     635       n/a  stopped at global routing
signoff-6      clean, 18390c9      both levels   +0.262 / +3.319  0.000     +0.032  0         0    48.4%, chip DRC: M5.k (62.5%)
release-1      clean, 46e8270      both levels   +0.235 / +3.395  0.000     +0.031  0         0    48.4%, one antenna net; chip density passes
antenna-1      release-1 route     5_2_route     n/a              n/a       n/a     n/a       0    19 decaps cleared, 0 antenna nets
signoff-7      clean, 81e21b1      both levels   +0.492 / +3.384  0.000     +0.034  0         0    48.4%, core SIGNOFF PASS; chip open on mutants
release-1.0    clean, a1d5ed1      both levels   +0.262 / +3.319  0.000     +0.032  0         0    48.4%; chip power 58.05 mW (spi_miso probe)
release-1.0    clean, 7a5537d      both levels   +0.262 / +3.319  0.000     +0.032  0         0    48.4%, the release run; core PASS, chip open on mutants
eco-4          99e697e base, ECO   6_final       +0.181 / +3.262  0.000     +0.072  0         0    48.4%, 18 cells added, 41 spacers taken out, 91 nets rerouted
release-1.1    clean, c86fc25      both levels   +0.262 / +3.319  0.000     +0.072  0         0    48.4%, ECO 14 cells; core PASS, chip open on mutants
signoff-8      clean, 93c7cf8      both levels   +0.271 / +3.274  0.000     +0.019  0         0    48.4%, the 1.0 design beside release-1.1.1; core PASS, chip open on mutants
release-1.1.1  clean, 93c7cf8      both levels   +0.271 / +3.274  0.000     +0.073  0         0    48.4%, ECO 15 cells and one diode; top netlist named the checkout's path
eco-5          99e697e base, ECO   6_final       +0.181 / n/a     0.000     +0.072  0         0    48.4%, antenna diode on cleared sites, 62 spacers taken out
signoff-9      clean, aea0e6e      both levels   +0.271 / +3.274  0.000     +0.019  0         0    48.4%, the 1.0 design beside the release run; core PASS, chip open on mutants
release-1.1.1  clean, aea0e6e      both levels   +0.271 / +3.274  0.000     +0.073  0         0    48.4%, the release run; ECO core PASS, chip open on mutants
dev-1          tree of c49ae0b     both levels   +0.877 / +3.211  0.000     +0.116  0         0    49.6%, first 2.0 build, 143 spare groups; core open on record only
release-2.0    clean, 6bb2128      both levels   +0.877 / +3.211  0.000     +0.116  0         0    49.6%, the release run; core PASS, chip open on mutants
signoff-10     clean, 6bb2128      both levels   +0.877 / +3.211  0.000     +0.116  0         0    49.6%, beside the release run, same files at every stage
signoff-11     clean, c5d3717      both levels   +0.520 / +3.466  0.000     +0.073  0         0    49.7%, release 3.0, top and checks again at 3f89ac4; core PASS, chip open on mutants
signoff-12     clean, 2949a23      both levels   +0.520 / +3.466  0.000     +0.073  0         0    49.7%, make signoff with no run name; core PASS, chip open on mutants (24)
signoff-13     clean, 4b2b7cc      both levels   +0.520 / +3.466  0.000     +0.073  0         0    49.7%, core ring 6.5 um, 5 um apart (TM2.bR 0 markers); core PASS, chip open on mutants (24)
=============  ==================  ============  ===============  ========  ======  ========  ===  ===========================================

``place-1b`` is the database of ``place-1`` read again after the first scan-data exception was added to the
constraints (``place-1.rst``). The WNS figures of ``place-2`` and ``place-3`` were read with the constraints
as they stand after ``place-2.rst``. Utilization is cells and macros over the core, from
``check_floorplan`` (45.5%) or the flow's report (46%), whose core area differs slightly.

The ``route`` runs are recorded in ``route-1.rst``. They share the placement of 10:26 (RTL of 10:25) and
start again at the clock tree or at global routing. ``route-5`` was stopped in detailed routing once the
extracted timing of ``route-4`` was known. In ``route-6`` func hold is met at both corners (+0.000 ns at the
fast corner, on ``spi_miso_en``), and shift hold misses by up to 0.116 ns at the fast corner on the
scan data pins of chain heads, which nothing repairs in that run (see ``signoff-1.rst``). Its cell count
leaves out 364,774 fill cells and counts 12 SRAMs, 432 antenna diodes, 994 clock buffers and inverters and
4,580 repair buffers. ``runs/kx_core_route.png`` now shows ``route-8`` (``route-8.rst``), and ``runs/kx_chip_route.png`` the top of
``chip-2``. For ``route-8`` and ``chip-2`` the figures are sign-off's, and chip-2's are flat (``flat-1.rst``).

The three-unit partition of ``place-6`` has 20,604 placed cells (2,373 of them buffers) and 12 SRAMs, and
2,834 scan flops in 32 chains. ``make ci-flow`` passed from an empty build folder in 146 s (``ci-2``) and
205 s (``ci-3``). ``runs/kx_core_place.png`` shows the placement of ``place-6`` (``make image``): cells in
grey, the SRAMs with their Metal5 stripes, the Metal5 core straps in yellow and the TopMetal1 straps in red.

Records
-------

==============  ===============================================================================
record          subject
==============  ===============================================================================
place-1         first placement of the full RTL, scan data paths in func
pdn-1           Metal5 straps in the partition grid, macro supply pin check
place-2         scan constraints in the flow and in shift (place-2 to place-6)
route-1         clock tree, routing, antenna repair, port budgets and the routed repair (route-1 to route-6)
signoff-1       full sign-off of the routed partition
checks-1        the flow checks on bad inputs, ``make ci-flow`` at global placement and its time
chip-1          first top floorplan: pad ring, partition placement and top grid
early-1         sign-off early runs of both levels
synth-1         cell counts for each number of path-test units, and the choice of two
place-7         placement with two path-test units
route-7         the routed partition with two path-test units and the chain-head delay cells
eco-1           routed ECO of route-7 for one hold pin, two loads and three clock pins
route-8         the routed partition with margins at every repair, which replaced the ECO
chip-2          the routed top on the partition's views, seal ring and metal fill
flat-1          flat timing of the chip over the partition, both modes, every corner
signoff-2       full sign-off of both levels on route-8 and chip-2, the chip again (signoff-3), the partition signed off (signoff-4) and the chip after it (signoff-5)
eco-2           the routed ECO stage made general, and why eco-1 stopped (DRT-1010)
route-9         decaps and metal fill in the partition, the top's Activ and GatPoly fill, and a clean build that overflowed (rel-1a)
eco-3           the routed ECO stage on the filled partition
signoff-6       clean sign-off run at 18390c9, failed on the die's Metal5 density
release-1       release 1.0: the release run at 7a5537d, the run at a1d5ed1 and the first attempt (one antenna net)
antenna-1       the antenna net of release-1 and the decaps that kept its diode away
signoff-7       clean sign-off run at 81e21b1, the partition signed off
checks-2        the scan shift and four-state reset simulations
checks-3        the connection-to-write latency note
mutants-1       the partition's mutant draw and its proof bounds
repeat-1        where two builds of one commit part, the 1.0 scripts
eco-4           the functional ECO of release 1.1 on the routed 1.0 partition
release-1.1     release 1.1: the release run at c86fc25
eco-5           antenna diodes of the ECO on cleared sites
repeat-2        two clean builds of one commit give one database
release-1.1.1   release 1.1.1: the release run at aea0e6e and the build beside it
spares-1        spare groups and revision pairs, and the floorplan rules failing on a bad database
release-2.0     release 2.0: the release run at 6bb2128 and the build beside it
signoff-11      release 3.0: the build of c5d3717 and the top's steps again at 3f89ac4
signoff-12      make signoff without a run name
signoff-13      the core ring for TM2.bR, the check on bad inputs, and the kit's deck on the chip
==============  ===============================================================================

Each record names the files, targets and configurations of its own commit. The overlay of release 1.1
(eco/kx_1_1.patch, eco/kx_core_1_1.tcl, the ``eco_1_1`` variant, ``make release-1.1``, ``make ci-eco`` and
signoff/kx_core_eco.toml and kx_chip_eco.toml) stands at c86fc25 and aea0e6e and left the head with 2.0,
so the records up to ``release-1.1.1`` name files that only those commits hold.

``runs/signoff.csv`` holds the main figures of the last full sign-off of each level. ``signoff run --record``
writes it (``signoff-2``, ``release-1``, ``signoff-7``, then the release run ``release-1.0`` at 7a5537d). The rows of
``kx_core`` and ``kx_chip`` now come from ``signoff-13``, the run of the head after 3.0. The ``record`` check of each later run compares its
figures with it. For the ``eco`` and ``route-9`` rows the slack is the flow's own report; ``chip-3`` was
judged by sign-off's DRC alone, and ``signoff-6``, ``release-1`` and ``signoff-7`` give sign-off's figures of the partition
(setup func/shift, hold at the fast corner).
