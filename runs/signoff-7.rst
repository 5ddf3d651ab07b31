signoff-7: clean sign-off run at 81e21b1, partition signed off
=============================================================

``make signoff KX_RUN=signoff-7 SIGNOFF_ARGS=--record NUM_CORES=8`` ran on a clean checkout of 81e21b1 with
an empty build folder, from 01:32 to 02:51 (79 minutes): the partition flow to GDS in 40 minutes (detailed
routing and the routed repair 31.5 of them), its views, both sign-off runs, the top's layout and fill, the
project's own checks, the hand-off views, the pad list and the board timing sheet. It is the first clean run
with the antenna fix of runs/antenna-1.rst.

Verdicts
--------

::

  PASS  antenna      1 of 1 items passed, 46 s
  PASS  drc          3 of 3 items passed, 1058 s
  SIGNOFF PASS kx_core: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
  OPEN  mutants      1 of 2 items passed, 450 s
        fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent, 3 set aside)
  PASS  levels       1 of 1 items passed, 0 s
  SIGNOFF OPEN kx_chip (not signed off): 29 passed; open: mutants; not applicable: frozen, rebuilt, faults, record

The chip is open on its mutant draw alone, the item listed in signoff/pending. ``signoff run signoff/kx_core.toml --release`` on this run's partition afterwards (4 threads, 19 minutes) gave ``SIGNOFF PASS kx_core: 30 passed``, its ``record`` check against the runs/signoff.csv that this run wrote included. Every one of the project's
own checks passed: ``make scan-sim`` (31 chains, 2,890 flops, 270 bits each), ``make reset-sim``,
``make latency-note`` (7 cycles for every bank pair, worst hop +0.988 ns), ``make chip-layers`` (77 routed
signal nets, none above Metal5), ``make check-floorplan``, ``make flat-timing`` (both modes at every corner,
no failing path) and ``make em-check`` (worst supply segment 31.6% of its limit, largest supply pad
18.64 mA). The board timing sheet has no miss.

Antennas
--------

The flow's own antenna rounds after the first detailed route inserted 63 and then 3 diodes and ended clean.
The routed repair then added or moved 43 cells, and the route after it left one antenna net::

  [INFO ANT-0002] Found 1 net violations.
  Route ECO: cleared 15 decaps beside 1 violating nets
  [INFO GRT-0015] Inserted 1 diodes.
  [INFO ANT-0002] Found 0 net violations.
  Route ECO: antennas clean after 1 repair rounds

Figures
-------

=====================================  ============================  ==========================
figure                                 ``kx_core``                   ``kx_chip``
=====================================  ============================  ==========================
setup, slow corner, func / shift (ns)  +0.492 / +3.384               flat +0.492 / +2.772
hold, fast corner, func / shift (ns)   +0.034 / +0.034               flat +0.034 / +0.034
static IR drop                         0.081% (0.97 mV)              0.393% (4.72 mV)
power, typical corner, workload        52.19 mW                      52.66 mW
placed cells, utilization              24,623 and 84,852 decaps,     die 1,610 x 3,944 um
                                       48.4%
wire length                            2.143 m                       2,429 um
mutants, all / control                 26 of 30 / 18 of 20           25 of 30 / 20 of 20
coverage, lines / branches             99.76% / 98.95%               99.76% / 98.95%
=====================================  ============================  ==========================

Board timing (doc/board_timing.rst of this run): line outputs valid 8.835 ns after ``line_clk`` into
10 pF at the slow corner (12 ns allowed), line inputs with +10.087 ns of setup and +2.127 ns of hold
margin, SPI margins of at least +2.665 ns. The die's density is that of ``release-1`` within 0.1 point on
every layer (Activ 41.00%, GatPoly 17.63%, Metal5 50.05%), and every 800 um window passes.

The setup slack differs from ``release-1`` (+0.235 ns) by more than the antenna fix explains. The worst
path is the same write-back into ``u_conn_ctrl_3``, and a clean build does not repeat exactly (the clock
tree step differs between runs from the same placement), so the difference is the spread of the flow,
not an effect of the fix.

Not checked
-----------

The chip bench of this run is the one before 81532a8, which added the every-cycle checks of ``irq_n`` and
``spi_miso``. That bench was run on its own at 81532a8 (``lock``, ``design``, ``bench`` and ``mutants``
on the chip: bench PASS, mutants 25 of 30 with the same five survivors) and on the netlists of an earlier
build of the same RTL (``gatesim`` PASS), and the release run runs it in full.
