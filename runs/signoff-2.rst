signoff-2: full sign-off of both levels
=======================================

``signoff run signoff/kx_core.toml -j 8 --record`` judged ``route-8`` from a clean worktree at 1124e1c (so
``lock`` had no shared copy to compare and printed N/A; it passes in the project's own runs and in CI).
Then ``signoff run signoff/kx_chip.toml -j 8 --record`` judged ``chip-2`` at the same commit, with the
partition's report beside it. The first partition run of the session, at 177d6eb, had the same verdict but
no ``runs/signoff.csv`` to compare, so its ``record`` check stopped with an error. The partition's run took
62 minutes, 50 of them in DRC, and the chip's 25, 21 of them in DRC.

Verdicts
--------

========  ==========  =========================================================================
level     verdict     what is not passed
========  ==========  =========================================================================
kx_core   OPEN        ``mutants`` (listed): 21 of 30 caught, control 16 of 20
kx_chip   FAIL        ``gatesim`` and ``drc`` fail; ``mutants``, ``routing`` and ``levels`` open
========  ==========  =========================================================================

In ``kx_core`` every other check passes: design, size, structure, equiv, rtl, crossings, bench (17 items),
gatesim, coverage, placement, macros, grid, routing, antenna, power, ir, drc, lvs, corners, parasitics,
slack, clocks, electrical, sdc, constrained and exceptions. In ``kx_chip`` lock, design, bench, coverage,
size, structure, equiv, rtl, crossings, placement, macros, grid, antenna, power, ir, lvs (25 items), corners,
parasitics, slack, clocks, electrical, sdc, constrained, exceptions and goals pass.

Chip gate-level simulation
--------------------------

At the top the partition is simulated as its RTL, and from all three random starts every run stopped at
the first clock edge::

  fail synth/test=workload,phase_ps=0: fails from seed1, seed2, seed3: %Error: kx_route_search.sv:591:
    Assertion failed in kx_chip_tb.dut.u_u_core.u_route_search.scan_slot_steady

The testbench held ``rst_n`` low from time zero. A simulator applies an asynchronous reset on its edge, so
the reset synchronizers kept their random state until the first clock edge, and the assertions sampled
it. With a falling edge on ``rst_n`` at 0.1 ns, two seeds then lost the first SPI write after every reset::

  ERROR 18451.4 ns: IRQ_EN after the first write after reset: register 04 reads 00000000, expected 00000004

The SPI shifter is reset by ``rst_n`` and ``spi_cs_n`` together, and ``spi_cs_n`` was high from time zero, so
the shifter kept a random bit count until its first transfer, which it then framed wrongly. In silicon the
reset is a level and holds the count at zero. The testbench now powers up with ``spi_cs_n`` low and drops
it with ``rst_n`` at 0.1 ns, and turns the design's assertions on after four clock edges, since resets that
soft reset bits gate reach their registers only then. ``signoff run --only lock,design,bench,gatesim``
then passed all 24 items (``build/signoff_gs``). The whole chip run has not been repeated with it.

Chip DRC
--------

Every rule of the kit's decks passes on the top except the density rules::

  fail rule/AFil.g: 1 of '5.6. AFil.g: Min. global Activ density [%]: 35.00.'
  fail rule/GFil.g: 1 of '5.9. GFil.g: Min. global GatPoly density [%]: 15.00.'
  fail rule/M1Fil.h: 3 of '... Metal1 and Metal1:filler coverage ratio for any 800.0 x 800.0 um2 chip area [%]: 25.00'
  fail rule/M2Fil.h: 5 of ..., M3Fil.h: 4 of ..., M4Fil.h: 3 of ...

The partition passed as a black box on its own run, and the 1,123 markers where a bond pad meets its I/O
cell are the kit's and not counted. A measurement of the filled GDS with KLayout gives the die 28.8%
Activ and about 9.4% GatPoly. The partition's rows are less than a quarter used, and its fill cells carry
little diffusion or poly. Activ and GatPoly fill can't go over the partition's or the pads' cells at the
top, and the metal windows that miss lie over the partition, whose own layout has no metal fill. A trial
that filled the partition's free row space with decap cells before detailed routing (101,622 cells, not
committed) stopped in the routed repair, which found no room for its buffers (``DPL-0036``). The items are
listed in signoff/pending.

Figures
-------

=========================================  =================  ==================
figure                                     kx_core            kx_chip
=========================================  =================  ==================
setup slack, worst (ns)                    +0.373             +0.491
hold slack, worst (ns)                     +0.042             +2.178
power, typical corner, workload (mW)       52.15              52.62
static IR drop                             0.068% (0.82 mV)   0.393% (4.72 mV)
DRC markers counted                        0                  17 (density)
cells                                      24,678 placed      76 synthesized
=========================================  =================  ==================

The chip's slack counts only its own paths, with the partition as its Liberty view; flat timing over both
levels is in ``flat-1.rst`` and gives the same worst setup and hold as the partition. On the outputs of
these runs ``make em-check`` passed at both levels: the worst segment of the partition uses 21.8% of its
limit (a Metal1 rail), of the chip 31.6% (a TopVia2 cut into a strap), and the ring sides at most 5.3%.
The six VDD pads carry 1.0 to 16.8 mA, 43.45 mA in all, and the six VSS pads 0.8 to 18.6 mA. The I/O
library states no DC limit for its supply pads, so only their metal is judged. ``make flat-timing`` on the
same outputs passed, with the figures of ``flat-1.rst``.

signoff-3: the chip again, with the mended power-up
---------------------------------------------------

``signoff run signoff/kx_chip.toml -j 8`` at 66bbffa, with the same layout and the partition's report of
``signoff-2``, gives **SIGNOFF OPEN**: 27 checks pass, gatesim among them (24 of 24 items), and record holds
the figures of ``runs/signoff.csv``. Open and listed: mutants (24 of 30), ``routing:top_layer``, the six
density rules of drc, and levels, since the partition's own verdict is OPEN. The partition's draw at the
same commit, ``signoff run signoff/kx_core.toml --only design,bench,coverage,gatesim,mutants``, caught 25 of
30 and 18 of 20 in control logic, with bench, coverage and gatesim passing. The partition's whole run was
not repeated after the testbench changes, which touch neither its RTL nor its layout.

signoff-4: the partition signed off
-----------------------------------

The interface now states when a register read is sampled (on the second to fourth ``clk`` edge after the
8th ``spi_sclk`` edge), and the ``requests`` run times a STATUS read so that DONE sets after that point and
before the shifter's load. That catches the partition's mutant 25. ``signoff run signoff/kx_core.toml -j 8``
at 8d51e10, in the project's own checkout, on the layout of ``route-8``, gives **SIGNOFF PASS kx_core**: 29
checks pass (lock, mutants 26 of 30 and 18 of 20 among them), and frozen, rebuilt, levels, goals and faults
have nothing to judge. It took 49 minutes, 48 of them in DRC. Its figures equal those of ``signoff-2``:
setup +0.373 ns, hold +0.042 ns, IR drop 0.068%, 52.15 mW, no DRC marker.

signoff-5: the chip with the signed-off partition
-------------------------------------------------

``signoff run signoff/kx_chip.toml -j 8`` at 8d51e10, after ``signoff-4``, gives **SIGNOFF OPEN**: 28 checks
pass, levels now among them, and record holds the recorded figures. Open and listed: mutants (24 of 30),
``routing:top_layer`` and the six density rules of drc. The chip's DRC took 21 minutes.
