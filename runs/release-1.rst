release-1: the release 1.0 runs
===============================

Release run
-----------

``make signoff KX_RUN=release-1.0 SIGNOFF_ARGS=--record NUM_CORES=8`` ran once on a clean checkout of
7a5537d, the release commit, with an empty build folder, from 04:20 to 05:40 (79 minutes): the partition
flow from the RTL to GDS, its views, both sign-off runs, the top's layout, seal ring and fill, the project's
own checks, the hand-off views (build/views), the pad list and the board timing sheet. ``--record`` wrote
runs/signoff.csv from this run.

Verdicts
~~~~~~~~

::

  PASS  antenna      1 of 1 items passed, 40 s
  SIGNOFF PASS kx_core: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
  PASS  antenna      1 of 1 items passed, 17 s
  OPEN  mutants      1 of 2 items passed, 440 s
        fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent, 3 set aside)
  PASS  levels       1 of 1 items passed, 0 s
  SIGNOFF OPEN kx_chip (not signed off): 29 passed; open: mutants; not applicable: frozen, rebuilt, faults,
        record

``kx_core`` is signed off. ``kx_chip`` is open on its mutant draw alone, the one item in signoff/pending, so
the chip is not signed off and ``signoff run --release`` cannot pass at the top.
``signoff run signoff/kx_core.toml --release`` on this run's partition afterwards (6 threads, 13 minutes) gave
``SIGNOFF PASS kx_core: 30 passed``, its ``record`` check against the runs/signoff.csv of this run included.
Every own check passed: ``make scan-sim`` (31 chains, 2,890 flops, 270 bits each), ``make reset-sim``,
``make latency-note`` (7 cycles for every bank pair, worst hop +0.978 ns), ``make chip-layers`` (77 routed
signal nets, none above Metal5), ``make check-floorplan``, ``make flat-timing`` (both modes at every corner, no
failing path) and ``make em-check`` (worst supply segment 31.6% of its limit, largest supply pad
18.63 mA). ``make views`` wrote the hand-off views, ``make pad-list`` an unchanged doc/pad_list.rst,
and ``make board-timing`` the board timing sheet with no miss.

Figures
~~~~~~~

=====================================  ============================  ==========================
figure                                 ``kx_core``                   ``kx_chip``
=====================================  ============================  ==========================
setup, slow corner, func / shift (ns)  +0.262 / +3.319               flat +0.262 / +2.653
hold, fast corner, func / shift (ns)   +0.032 / +0.032               flat +0.032 / +0.032
static IR drop                         0.083% (0.99 mV)              0.393% (4.72 mV)
power, typical corner, workload        52.16 mW                      52.65 mW (0.50 mW in pads)
placed cells, utilization              24,633 and 84,778 decaps,     die 1,610 x 3,944 um
                                       48.4%
wire length                            2.144 m                       2,429 um
mutants, all / control                 26 of 30 / 18 of 20           25 of 30 / 20 of 20
coverage, lines / branches             99.76% / 98.95%               99.76% / 98.95%
=====================================  ============================  ==========================

Against the README
~~~~~~~~~~~~~~~~~~

The README of the release commit gives the figures of ``signoff-7`` (81e21b1), which ran the same design
and flow. Every verdict agrees: ``kx_core`` SIGNOFF PASS, ``kx_chip`` open on its mutant draw alone, every own
check passing, no board timing miss. The figures differ within the spread that a clean build shows from run
to run (the clock tree step gives different databases from the same placement):

==================================  ==========================  ==========================
figure                              README (signoff-7)          release run
==================================  ==========================  ==========================
kx_core setup, func / shift (ns)    +0.492 / +3.384             +0.262 / +3.319
kx_core hold, fast corner (ns)      +0.034                      +0.032
flat setup, shift (ns)              +2.772                      +2.653
placed cells / decaps               24,623 / 84,852             24,633 / 84,778
line outputs valid, slow (ns)       8.835                       8.607
worst hop slack (ns)                +0.988                      +0.978
IR drop, kx_core / kx_chip          0.081% / 0.393%             0.083% / 0.393%
power, kx_chip (mW)                 52.66                       52.65
Activ / GatPoly / Metal5 density    41.00% / 17.63% / 50.05%    41.00% / 17.62% / 50.11%
==================================  ==========================  ==========================

The README now gives this run's figures.

Sustained workload
~~~~~~~~~~~~~~~~~~

The bench's workload run makes one connection request per port (eight connects, all scanned from one slot,
two of them through plane 1), then checks every byte of all 270 columns of all eight ports through the first
full frame after them and the next row 0, against the reference model. It passed on the RTL in both levels'
``bench`` checks and on the synthesized and final netlists in both levels' ``gatesim`` checks, from three
random starts and from all ones. It measures 6.0 core cycles per checked byte per port, the egress frame
pulse two rows plus 11 line clocks after the ingress pulse, and 1.411 rows for the longest request. The
bench now also checks ``irq_n`` in every ``clk`` cycle and ``spi_miso`` whenever ``spi_cs_n`` is high.

Density
~~~~~~~

The die's density from the kit's rules, before the density work (``signoff-5``), at ``signoff-6`` and in this run.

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

Every 800 um window passes on every layer. runs/kx_core_route.png and runs/kx_chip_route.png show this run's
partition and chip.

Not checked
~~~~~~~~~~~

The ``eco`` variant of the partition (runs/eco-3.rst) is not part of this run. The I/O supply current was not
analysed.

Run at a1d5ed1
--------------

The same command on a clean checkout of a1d5ed1, from 02:54 to 04:15 (81 minutes), gave the same verdicts:
``kx_core`` SIGNOFF PASS, ``kx_chip`` open on its mutant draw alone, every own check passing. Its chip power,
however, read 58.05 mW, of which 5.89 mW was pad power, against 0.47 mW in ``signoff-7``. The bench of that
commit probed the undriven ``spi_miso`` with a weak 1 and a weak 0 in every ``clk`` cycle while ``spi_cs_n``
was high, and the workload run's activity, from which sign-off takes the power, carried those toggles into
the pad's 5 pF load. The bench now probes the pin in the first four cycles after ``spi_cs_n`` rises and every
512 cycles after that (7a5537d). The power check on that run's layout with the new bench read 52.65 mW at the
chip (0.50 mW in pads). Its partition gave the same figures as the release run: setup +0.262 ns,
hold +0.032 ns, 24,633 placed cells and 84,778 decaps.

First attempt
-------------

``make signoff KX_RUN=release-1 SIGNOFF_ARGS=--record`` ran once on a clean checkout of 46e8270 with an empty
build folder, from 22:59 to 00:24 (85 minutes, 8 threads): the partition flow from the RTL to GDS, its
views, both sign-off runs, the top's layout, seal ring and fill, the project's own checks, the hand-off
views (build/views), the pad list and the board timing sheet. ``--record`` wrote runs/signoff.csv from this
run, and later runs have renewed it. Two earlier clean runs led to it: the first stopped at global routing (``rel-1a``, runs/route-9.rst),
and ``signoff-6`` failed on the die's Metal5 density (runs/signoff-6.rst).

Verdicts
~~~~~~~~

::

  FAIL  antenna      0 of 1 items passed, 43 s
        fail nets: 1 nets break an antenna rule: conn_addr[27] on Metal2 at u_conn_bank_3/hold11057/A (ratio
        252.89, at most 200.00)
  SIGNOFF FAIL kx_core (not signed off): 28 passed; failed: antenna; not applicable: frozen, rebuilt, levels,
        faults, record
  FAIL  levels       0 of 1 items passed, 0 s
  SIGNOFF FAIL kx_chip (not signed off): 28 passed; failed: levels; open: mutants; not applicable: frozen,
        rebuilt, faults, record

The partition's fault is one net. ``hold11057`` is a hold buffer that the routed repair (route_eco.tcl)
added in front of connection bank 3's address. The repair routed the changed nets, repaired antennas once
and routed again, and the second route left ``conn_addr[27]`` over the ratio. The flow's own check found it
(``ANT-0002 Found 1 net violations``) and went on. The chip's ``levels`` check fails because it reads the
partition's FAIL, and the chip's mutant draw (25 of 30, bar 26) stands open as listed. Every other check
passed at both levels, DRC and LVS included (partition DRC 1,070 s, chip DRC 1,116 s).

The routed repair now repeats antenna repair and routing until the check is clean, and stops the flow with
an error if four rounds don't make it so (a998438). A run of the partition's detailed routing with the fix, from this run's global route (``make resume FROM=route`` on a copy of its build), found 3 antenna nets after the routed repair, then 1 after the first repair round and 1 again after the second, and had not ended its third round when the session ended. The fix was therefore not yet shown to converge. The cause was found on this run's routed partition (runs/antenna-1.rst): the diode could not stand beside the gate, since decaps filled the rows around it. The routed repair now clears those decaps first, and ``signoff-7`` (runs/signoff-7.rst) repaired its one antenna net in one round.

Figures
~~~~~~~

=====================================  ==========================  ==========================
figure                                 ``kx_core``                 ``kx_chip``
=====================================  ==========================  ==========================
setup, slow corner, func / shift (ns)  +0.235 / +3.395             flat +0.235 / +2.747
hold, fast corner, func / shift (ns)   +0.031 / +0.031             flat +0.031 / +0.031
static IR drop                         0.080% (0.96 mV)            0.393% (4.72 mV)
power, typical corner, workload        52.15 mW                    52.62 mW
placed cells, utilization              24,633 and 84,857 decaps,   die 1,610 x 3,944 um
                                       48.4%
wire length                            2.151 m                     2,429 um
mutants, all / control                 26 of 30 / 18 of 20         25 of 30 / 20 of 20
coverage, lines / branches             99.76% / 98.95%             99.76% / 98.95%
=====================================  ==========================  ==========================


Own checks
~~~~~~~~~~

Every one of the project's own checks passed on this run: ``make scan-sim`` (31 chains, 2,890 flops, 270
bits each), ``make reset-sim``, ``make latency-note`` (7 cycles for every bank pair, worst hop +0.964 ns),
``make chip-layers`` (77 routed signal nets, none above Metal5), ``make check-floorplan`` on the placed
partition, ``make flat-timing`` (both modes at every corner, no failing path) and ``make em-check`` (worst
supply segment 31.6% of its limit, largest pad current 18.62 mA). ``make views`` wrote the hand-off views,
``make pad-list`` the unchanged doc/pad_list.rst (96 pads on 100 leads), and ``make board-timing`` the
board timing sheet with no miss (line outputs valid 8.524 ns after ``line_clk`` into 10 pF, at most 12 ns
allowed). The sheet names the commit as 46e8270 "with uncommitted changes", since the run's ``--record``
had rewritten runs/signoff.csv by then.

Sustained workload
~~~~~~~~~~~~~~~~~~

The bench's workload run makes one connection request per port (eight connects, all scanned from one slot,
two of them through plane 1), then checks every byte of all 270 columns of all eight ports through the first
full frame after them and the next row 0, against the reference model. It passes on the RTL in both
levels' ``bench`` checks and on the synthesized and final netlists in both levels' ``gatesim`` checks, from
three random starts and from all ones. It measures 6.0 core cycles per checked byte per port, the
egress frame pulse two rows plus 11 line clocks after the ingress pulse, and 1.411 rows for the longest
request.

Density
~~~~~~~

The die's density from the kit's rules, before the density work (``signoff-5``), at ``signoff-6`` and here.
Every 800 um window passes on every layer in this run.

=========  =============  =============  =============  ==============
layer      ``signoff-5``  ``signoff-6``  ``release-1``  rule
=========  =============  =============  =============  ==============
Activ      28.79%         41.00%         41.00%         35% to 55%
GatPoly    9.38%          17.63%         17.63%         at least 15%
Metal1     40.87%         48.12%         48.14%         35% to 60%
Metal2     38.12%         45.09%         45.07%         35% to 60%
Metal3     47.05%         54.89%         54.91%         35% to 60%
Metal4     48.47%         56.44%         56.47%         35% to 60%
Metal5     49.79%         62.54%         50.04%         35% to 60%
=========  =============  =============  =============  ==============

runs/kx_core_route.png and runs/kx_chip_route.png show this run's partition and chip.

Not checked
~~~~~~~~~~~

The ``eco`` variant of the partition (runs/eco-3.rst) is not part of this run. The layout is not the one
of ``signoff-6``: with the same RTL and flow up to the fill, its tree and routing came out differently
(84,857 decaps against 84,815, setup +0.235 ns against +0.262 ns), so a clean build does not repeat exactly. The I/O supply current was
not analysed. The partition's netlist view kept its fill_4 and fill_8 cells beside the decaps (since 81e21b1 it leaves out every cell without a signal pin).
