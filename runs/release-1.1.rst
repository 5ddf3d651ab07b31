release-1.1: the release 1.1 run
=================================

Release run
-----------

``make release-1.1 KX_RUN=release-1.1 SIGNOFF_ARGS=--record NUM_CORES=8`` ran once on a clean checkout of
c86fc25, the release commit, with an empty build folder, from 21:41 to 23:40 (119 minutes). It built the
1.0 partition from the RTL to GDS with its views and the 1.0 top, synthesized the patched RTL, ran the ECO
on the routed partition, signed off the ECO at both levels, ran the project's own checks on the ECO's
layout and the patched RTL, and wrote the views of 1.1 (build/views_1_1), the pad list and the board timing
sheet. ``--record`` wrote the rows of ``kx_core_eco`` and ``kx_chip_eco`` in runs/signoff.csv.

A first start of the same target at 051c28a was stopped during the partition's detailed routing: a trial
of its later steps on the development build had shown that the top's database, copied byte for byte, made
sign-off's ``frozen`` check stop with "frozen.start is the final layout itself", and that the floorplan rules
could not read a routed partition. Both were fixed (c86fc25, f86726b) before this run.

The base
~~~~~~~~

The partition built from the 1.0 scripts repeated the 1.0 release run's clock tree (runs/repeat-1.rst). The
ECO's extraction read setup +0.2616 ns and hold +0.0317 ns before the change, the figures of ``release-1.0``.

The ECO
~~~~~~~

::

  ECO before: setup WNS 0.2616 ns, TNS 0.0000 ns, 0 endpoints; hold WNS 0.0317 ns, TNS 0.0000 ns, 0 endpoints
  ECO after hold repair, new nets without parasitics: setup WNS 0.2616 ns, ... hold WNS 0.0724 ns, ...
  ECO: 14 cells added or resized
  ECO: took out 32 decap and filler cells under the new cells
  ECO: 31 nets to route again
  ECO: 0 router violations after 0 antenna repair rounds

The four cells of the change and 10 hold buffers (sg13g2_dlygate4sd3_1, at the data inputs of egress and
ingress banks and their controllers) were placed, 13 of them within 4 um of where they were made and one
hold buffer of ``u_egress_ctrl_0`` 35.7 um away. The 32 spacer cells taken out (20 sg13g2_decap_8 and 12
filler cells) are listed in reports/.../eco_1_1/6_0_eco_removed.txt, and 33 new ones (11 sg13g2_decap_4 and
22 filler cells) fill the gaps left over. The detailed router needed no antenna repair.

Verdicts
~~~~~~~~

::

  PASS  frozen       6 of 6 items passed, 107 s
  PASS  goals        6 of 6 items passed, 0 s
  PASS  drc          3 of 3 items passed, 1332 s
  SIGNOFF PASS kx_core_eco: 30 passed; not applicable: rebuilt, levels, faults, record
  OPEN  mutants      1 of 2 items passed, 532 s
        fail all: 80 % (at least 85), 24 of 30 caught (0 others proved equivalent, 3 set aside)
  PASS  frozen       3 of 3 items passed, 19 s
  PASS  levels       1 of 1 items passed, 0 s
  PASS  goals        10 of 10 items passed, 0 s
  SIGNOFF OPEN kx_chip_eco (not signed off): 30 passed; open: mutants; not applicable: rebuilt, faults, record

``kx_core_eco`` is signed off. ``kx_chip_eco`` is open on its mutant draw alone, the item that signoff/pending
lists for it: 24 of 30, since the proof of mutant 32 stopped undecided while the partition's sign-off and
the top's GDS shared the machine. ``signoff run signoff/kx_core_eco.toml --release -j 6`` on this run's build
afterwards (16 minutes) gave ``SIGNOFF PASS kx_core_eco: 31 passed``, its ``record`` check (19 of 19) against
the runs/signoff.csv of this run included. ``--release`` cannot pass at the top while its mutant draw is open.

Goals and frozen items
~~~~~~~~~~~~~~~~~~~~~~

The goals are those derived in runs/eco-4.rst before this run.

======================  ==================  ===============  ==================  ===============
item                    ``kx_core_eco``     goal             ``kx_chip_eco``     goal
======================  ==================  ===============  ==================  ===============
cells_added             14                  at most 40       0                      0
cells_removed           0                   0                0                      0
nets_rerouted           76                  at most 150      0                      0
cells_moved, resized    0, 0                (frozen)         0, 0                  (frozen)
setup_slack_ns          +0.262              at least 0.05    +0.234              at least 0.05
hold_slack_ns           +0.072              at least 0.05    +2.201              at least 0.05
frozen items            ports, pins,                         netlist, placement,
                        pin_order, outline,                  base_layers: 0
                        clock_tree,                          changes
                        placement: 0
                        changes
======================  ==================  ===============  ==================  ===============

The top's figures are its own paths, with the partition timed through its Liberty views. The hold margin
of the partition is +0.072 ns, where the ECO's repair targeted 0.07 ns on its own extraction: the two agree
within 1 ps, and the margin is more than three times the 19 ps spread of clean 1.0 builds.

Figures
~~~~~~~

=====================================  ============================  ==============================
figure                                 ``release-1.1``               ``release-1.0``
=====================================  ============================  ==============================
``kx_core`` setup, func / shift (ns)   +0.262 / +3.319               +0.262 / +3.319
``kx_core`` hold, fast corner (ns)     +0.072                        +0.032
flat setup, func / shift (ns)          +0.262 / +2.654               +0.262 / +2.653
flat hold, func / shift (ns)           +0.072 / +0.073               +0.032 / +0.032
placed cells                           24,647                        24,633
static IR drop, kx_core / kx_chip      0.083% (0.995 mV) / 0.393%    0.083% / 0.393%
power, kx_core / kx_chip (mW)          52.16 / 52.66 (0.50 in pads)  52.16 / 52.65 (0.50 in pads)
line outputs valid, slow (ns)          8.607                         8.607
worst hop slack (ns)                   +0.978                        +0.978
mutants, partition / chip              26 of 30 / 24 of 30           26 of 30 / 25 of 30
coverage, lines / branches             99.76% / 98.95%               99.76% / 98.95%
=====================================  ============================  ==============================

Flat timing's worst hold path at the fast corner ends at ``u_core/u_egress_bank_3/u_macro`` (from
``u_egress_ctrl_3/sram_addr[1]``) in the shift mode. The chip's setup and hold in the table above are its own
paths with the partition as a Liberty view; flat timing gives the paths through both levels.

Sustained workload
~~~~~~~~~~~~~~~~~~

The workload run of the 1.1 bench (one connection request per port, then every byte of all 270 columns of
all eight ports through a full frame and the next row 0, against the reference model, with ``out_fp`` checked
for its two line clocks in every cycle) passed on the patched RTL in both levels' ``bench`` checks and on
the patched RTL's synthesized netlist and the ECO's final netlist in both levels' ``gatesim`` checks, from
three random starts and from all ones. It measures 6.0 core cycles per checked byte per port, the egress
frame pulse two rows plus 11 line clocks after the ingress pulse, and 1.411 rows for the longest request.

Own checks
~~~~~~~~~~

Every own check passed: ``make scan-sim`` on the ECO's netlist (31 chains, 2,890 flops, 270 bits each),
the four-state reset simulation of the patched RTL (ID reads 4b580202), ``make latency-note`` on the ECO's
database (7 cycles for every bank pair, worst hop +0.978 ns), ``make chip-layers`` (77 routed signal nets,
none above Metal5), ``make check-floorplan`` on the ECO's routed partition, ``make flat-timing`` over the
ECO's sign-off runs (both modes at every corner, no failing path) and ``make em-check`` (worst supply
segment 31.6% of its limit, a TopVia2 cut; largest supply pad 18.63 mA). ``make eco-views`` wrote
build/views_1_1, an unchanged doc/pad_list.rst and doc/board_timing.rst for this run, with no miss.

Not checked
~~~~~~~~~~~

The I/O supply current was not analysed. The ``spi_miso`` disable time at the pins has no figure in the
board timing sheet. The partition of this run was not compared with the 1.0 release run's database file by
file; the same clock tree and the same slack figures suggest it is the same.
