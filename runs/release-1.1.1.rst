release-1.1.1: the release 1.1.1 run
=====================================

Release run
-----------

``make release-1.1 KX_RUN=release-1.1.1 SIGNOFF_ARGS=--record`` ran on a clean checkout of aea0e6e, the
release commit, with an empty build folder, from 05:35 to 07:52 (137 minutes). Beside it, on a second
clean checkout of the same commit in another folder with its own empty build folder, ``make signoff
KX_RUN=signoff-9 SIGNOFF_ARGS=--record`` ran from 05:35 to 07:26 (112 minutes). Both used the fixed
thread count of the configurations (8) and shared the machine's 15 cores. The release run built the 1.0
partition and top, synthesized the patched RTL, ran the ECO, signed off the ECO at both levels, ran the
project's own checks on the ECO's layout and the patched RTL, and wrote the views of 1.1.1
(build/views_1_1), the pad list and the board timing sheet. ``signoff-9`` built and signed off the 1.0
design and ran the own checks on it.

A pair of the same two targets ran at 93c7cf8 before them (``release-1.1.1`` and ``signoff-8`` at that
commit). Their bases agreed at every stage, but the top's synthesized netlist named each checkout's path in
its source attributes. aea0e6e sets ``SYNTH_REPEATABLE_BUILD`` for the top, as for the partition, and the
pair was run again. Every database of the first pair equals that of the second (runs/repeat-2.rst), so the
first pair's figures are those below as well.

The base
~~~~~~~~

Both builds gave the same 1.0 base file by file (runs/repeat-2.rst). Its clock tree is the one that the
fixed ``clock.tcl`` builds (``4_1_cts`` 7353b21a, ``u_conn_bank_1`` on ``clknet_leaf_196_clk_regs``), so it is
not the tree of the 1.0 or 1.1 release runs. The ECO's extraction read setup +0.2713 ns and hold +0.0192 ns
before the change.

The ECO
~~~~~~~

::

  ECO before: setup WNS 0.2713 ns, TNS 0.0000 ns, 0 endpoints; hold WNS 0.0192 ns, TNS 0.0000 ns, 0 endpoints
  ECO after hold repair, new nets without parasitics: setup WNS 0.2713 ns, ... hold WNS 0.0728 ns, ...
  ECO: 15 cells added or resized
  ECO: took out 36 decap and filler cells under the new cells
  ECO: 33 nets to route again
  ECO: antenna round 1, cleared 46 spacers beside the gates of 1 nets
  ECO: antenna diode ANTENNA_342 at (588.48, 1092.42)
  ECO: 0 router violations after 1 antenna repair rounds
  ECO: 82 start cells taken out

The four cells of the change and 11 hold buffers were placed on cleared spacer sites. After the first route
one net, ``fabric_out[6]``, broke the antenna rule at the ECO's hold buffer ``u_egress_ctrl_0/hold11082``,
and the repair put its diode one row below that buffer, on sites that the stage had cleared
(runs/eco-5.rst). The 82 spacer cells taken out are listed in reports/.../eco_1_1/6_0_eco_removed.txt, and
72 new decap and filler cells fill the sites left over.

Verdicts
~~~~~~~~

::

  PASS  frozen       6 of 6 items passed
  PASS  goals        6 of 6 items passed
  SIGNOFF PASS kx_core_eco: 30 passed; not applicable: rebuilt, levels, faults, record
  OPEN  mutants      1 of 2 items passed
        fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent, 3 set aside)
  PASS  frozen       3 of 3 items passed
  SIGNOFF OPEN kx_chip_eco (not signed off): 30 passed; open: mutants; not applicable: rebuilt, faults, record

  SIGNOFF PASS kx_core: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
  SIGNOFF OPEN kx_chip (not signed off): 29 passed; open: mutants; not applicable: frozen, rebuilt, faults, record

The first four lines and the ``kx_chip_eco`` lines are the release run's, the last two ``signoff-9``'s.
``kx_core_eco`` is signed off. ``kx_chip_eco`` is open on its mutant draw alone, the item that signoff/pending
lists for it. ``signoff run signoff/kx_core_eco.toml --release`` on the release run's build afterwards gave
``SIGNOFF PASS kx_core_eco: 31 passed`` in 12 minutes, its ``record`` check against the runs/signoff.csv of this run included. ``--release`` cannot
pass at the top while its mutant draw is open.

Goals and frozen items
~~~~~~~~~~~~~~~~~~~~~~

=====================  ===============  ======================================================  ===============  ===============================
item                   ``kx_core_eco``  goal                                                    ``kx_chip_eco``  goal
=====================  ===============  ======================================================  ===============  ===============================
cells_added            15               at most 40                                              0                0
cells_removed          0                0                                                       0                0
nets_rerouted          84               at most 150                                             0                0
cells_moved, resized   0, 0             (frozen)                                                0, 0             (frozen)
setup_slack_ns         +0.271           at least 0.05                                           +0.238           at least 0.05
hold_slack_ns          +0.073           at least 0.05                                           +2.197           at least 0.05
frozen items, changes  0                ports, pins, pin_order, outline, clock_tree, placement  0                netlist, placement, base_layers
=====================  ===============  ======================================================  ===============  ===============================

The final layout holds 16 new cells besides decap and filler cells (the four of the change, 11 hold buffers
and the diode), and sign-off's ``cells_added`` counts 15 of them.

Figures
~~~~~~~

====================================  =============================  =============================
figure                                ``release-1.1.1``              ``signoff-9`` (1.0 design)
====================================  =============================  =============================
``kx_core`` setup, func / shift (ns)  +0.271 / +3.274                +0.271 / +3.274
``kx_core`` hold, fast corner (ns)    +0.073                         +0.019
flat setup, func / shift (ns)         +0.271 / +2.640                +0.271 / +2.640
flat hold, func / shift (ns)          +0.073 / +0.073                +0.019 / +0.019
placed cells                          24,635                         24,619
static IR drop, kx_core / kx_chip     0.080% (0.954 mV) / 0.393%     0.080% (0.954 mV) / 0.393%
power, kx_core / kx_chip (mW)         52.16 / 52.65 (0.50 in pads)   52.16 / 52.65 (0.49 in pads)
line outputs valid, slow (ns)         8.701                          8.701
``spi_miso`` off after ``spi_cs_n``   8.382 ns slow, 2.912 ns fast   8.382 ns slow, 2.912 ns fast
``spi_miso`` on after ``spi_cs_n``    10.341 ns slow, 3.528 ns fast  10.341 ns slow, 3.528 ns fast
worst hop slack (ns)                  +0.971                         +0.971
mutants, partition / chip             26 of 30 / 25 of 30            26 of 30 / 24 of 30
coverage, lines / branches            99.76% / 98.95%                99.76% / 98.95%
====================================  =============================  =============================

The 1.0 design built by these scripts holds +0.019 ns at the fast corner, where the 1.0 release run held
+0.032 ns. The ECO repairs hold to 0.07 ns on its own extraction, which gives the release its +0.073 ns.

Sustained workload
~~~~~~~~~~~~~~~~~~

The workload run of the 1.1 bench (one connection request per port, then every byte of all 270 columns of
all eight ports through a full frame and the next row 0, against the reference model, with ``out_fp``
checked for its two line clocks in every cycle) passed on the patched RTL in both levels' ``bench`` checks
and on the patched RTL's synthesized netlist and the ECO's final netlist in both levels' ``gatesim``
checks. It measures 6.0 core cycles per checked byte per port, the egress frame pulse two rows plus 11
line clocks after the ingress pulse, and 1.411 rows for the longest request.

I/O supply and ``spi_miso`` release
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make em-check`` now runs ``scripts/io_supply.py`` on the top's sign-off run. The line outputs and
``out_fp`` into 10 pF, at one change per line clock, and ``spi_miso`` and ``irq_n`` into 5 pF, at one change
per 20 MHz shift clock, draw 28.56 mA in all from IOVDD at the fast corner (3.6 V), the pads' own energy
from the I/O Liberty included::

  io_supply: worst: 24.6% of the limit (IOVSS on one pad)
  io_supply: PASS

Each IOVDD and IOVSS pad carries 14.1 to 14.5 mA when it takes the current of every pad up to the next
pad of its net on both sides, 1.6% of the limit of its narrowest metal for IOVDD and 12.5% for IOVSS. The
ring reaches 0.9% at its narrowest cell. The I/O library states no current limit for its supply pads,
so the check judges the pads' metal, whose widths were measured once in the kit's layout and are typed
into the script. Run on a copy of the I/O LEF with the ring rails cut to 0.1 um, the check failed
(``FAIL IOVDD ring south at 117.6% of its limit``, exit 1), and a pad table that leaves out a supply pair
failed on the pad that the layout holds and the table does not.

The board timing sheet gives the ``spi_miso`` disable and enable times from ``spi_cs_n`` at its pin, pin to
pin through the pad's three-state arcs. The path runs through the ``spi_cs_n`` pad, eight hold delay
cells, two buffers and the inverter of the partition, and the pad's enable. A netlist whose ``spi_miso`` pad
has no three-state arc and a constraint that disables the arc each stop the sheet with an error.

Own checks
~~~~~~~~~~

Every own check passed in both runs: ``make scan-sim`` (31 chains, 2,890 flops, 270 bits each), the
four-state reset simulation, ``make latency-note`` (7 cycles for every bank pair, worst hop +0.971 ns),
``make chip-layers`` (77 routed signal nets, none above Metal5), ``make check-floorplan`` on the routed
partition, ``make flat-timing`` (both modes at every corner, no failing path) and ``make em-check``
(worst core supply segment 31.6% of its limit, a TopVia2 cut; largest core supply pad 18.63 mA; I/O
supply as above). The release run wrote build/views_1_1, an unchanged doc/pad_list.rst and
doc/board_timing.rst with no miss.

Not checked
~~~~~~~~~~~

The ECO was built once in each pair. The release builds of the two pairs (93c7cf8 and aea0e6e, whose flow
differs only in the top's synthesis attributes) gave the same ECO databases, GDS and SPEF at both levels
(15 files each), but two builds of one commit were not compared there. Peak I/O currents, simultaneous switching of the 32 outputs, the bond wires and the
package were not analysed.
