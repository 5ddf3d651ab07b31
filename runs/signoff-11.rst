signoff-11: the release 3.0 build
=================================

What ran
--------

``make signoff KX_RUN=signoff-11 SIGNOFF_ARGS=--record`` ran on a clean checkout of c5d3717 with an empty
build folder, from 02:09, on 8 threads. The partition's flow inputs (RTL, ``kx_core`` constraints and flow
scripts) are the same at c5d3717 and at 3f89ac4; the commits between them changed the bench, the reset
simulation, the chip's constraints, ``flow/kx_chip/ring.tcl`` and documents. The checkout was brought to each
of them by a fast-forward before the step that reads them, so:

- the partition was built at c5d3717 and signed off (02:09 to 03:40) with the bench of c2c85b0, which is the
  bench of 3f89ac4;
- the chip's floorplan stopped in the first pass (``Error: pdn.tcl, 9 can't read "dbu"``): the flow sources
  ``POST_PDN_TCL`` inside a procedure, and ``add_cuts`` in ``ring.tcl`` read the script's variables as
  globals. bf2e112 fixed it, and ``make chip`` ran again in the same build folder;
- ``make reset-sim`` failed in the first pass (``ID reads 4b580402, expected 4b580302``): the reset
  simulation still expected revision 0x03. It passed after bf2e112;
- the chip's first sign-off missed hold in the ``shift`` mode from ``spi_mosi`` into the partition
  (-0.006 ns slow, -0.030 ns typical, -0.043 ns fast). The chip's shift constraints let the SPI inputs change
  at the shift edge, where the tester changes every input 4 to 10 ns after it. In 2.0 the partition's hold
  repair had padded that input for the func budget from the rising edge; from the falling edge func hold has
  100 ns there, and nothing was padded. 3f89ac4 gives the SPI inputs the tester's 4 ns minimum in shift.
  ``make chip``, ``make chip-layers``, the chip's sign-off with ``--record``, ``make signoff-checks``,
  ``make views pad-list`` and ``make board-timing KX_RUN=signoff-11`` then ran in the same build folder at
  3f89ac4 (03:48 to 04:33).

Two earlier starts were stopped before any sign-off: one at 6f439be two minutes in, when revision 0x04 was
decided, and one at e055afe (brought to 331658d) in detailed routing, when the review of 3.0
(doc/design_review.rst, Release 3.0) showed that the column restart needed the count check of W2 and that
the ring's cuts were off the grid (W1).

Verdicts
--------

::

  SIGNOFF PASS kx_core: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
  OPEN  mutants      1 of 2 items passed
        fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent, 3 set aside)
  SIGNOFF OPEN kx_chip (not signed off): 29 passed; open: mutants; not applicable: frozen, rebuilt, faults, record

``signoff run signoff/kx_core.toml --release`` on the run's build gave ``SIGNOFF PASS kx_core: 30 passed``.
The chip's draw caught one more than in 2.0: survivor 29 of the 2.0 draw was set aside by rule this time.
Its survivors are 0, 5, 9, 26 and 28, each with its reason in signoff/pending. The partition's draw is 26 of
30 with the survivors of 2.0 (13, 18, 22, 23), and 18 of 20 in control logic.

Timing
------

=====================  ==========  ==========  ==========  ======================
mode                   hold fast   typical     slow        setup, slow
=====================  ==========  ==========  ==========  ======================
func                   +0.073      +0.127      +0.217      +0.520
shift                  +0.073      +0.127      +0.217      +3.466
=====================  ==========  ==========  ==========  ======================

The goals of the partition hold: +0.073 ns of hold against at least 0.05, +0.520 ns of setup against at least
0.10. The worst setup path runs from the route search's write-back port register to
``u_conn_ctrl_0/sram_din[63]``, the same kind of path as in 2.0, where it had +0.877 ns. The routed repair
changed 426 cells and left the antennas clean after one round. Flat timing over both levels gives the same
figures (setup +0.520 ns func and +3.546 ns shift at the slow corner, hold +0.073 ns at the fast corner in
both modes). ``make latency-note`` counts 16 of 7,851 ``clk`` endpoints under the 0.9 ns that a metal fix at
the spares' reach needs (1 in 2.0), the worst at +0.520 ns, and the worst hop slack +0.637 ns
(``u_conn_ctrl_0/word`` to ``u_fabric/slot_valid``, +0.972 ns in 2.0).

SPI
---

The board timing sheet, from the flat timing of this run::

  spi_in latest change after the falling edge: slow 95.663 fast 98.238 (>= 80.000), margin +15.663 ns
  spi_in earliest change after the falling edge: slow -99.931 fast -99.921 (<= 0.000), margin +99.921 ns
  spi_release disable time from spi_cs_n rise: slow 3.598 fast 1.040, no requirement
  spi_release enable time from spi_cs_n fall: slow 5.360 fast 1.632, no requirement

With the inputs timed from the rising edge, 2.0 gave them 120 ns of setup and needed hold delay cells on the
path from ``spi_cs_n``. That path now has an inverter and two buffers, so the disable time fell from
8.396 ns to 3.598 ns at the slow corner.

Ring
----

``make chip-layers``::

  signal_layers: core ring shapes by layer: TopMetal2 8
  signal_layers: straps and pad connections by layer: TopMetal1 99 TopMetal2 160
  signal_layers: 77 routed signal nets, 0 with wiring above Metal5
  signal_layers: PASS

The 99 TopMetal1 shapes are the 80 VSS pad connections under the outer side and the 19 VDD straps under the
inner side. The chip's DRC and LVS passed. ``make em-check`` gives each ring side at most 5.6% of its limit.
Its worst core-grid segment is a TopVia2 cut at a strap's landing beside the partition's west edge, 6.0 mA
or 60.2% of the cut's limit (33.6% in 2.0). The check judges each via segment as one cut where the solver
splits a via into fewer segments than cuts, so the figure is an upper bound for the cuts of that landing.
Supply pads carry up to 20.5 mA (``u_pad_vss_w1``).

Figures
-------

====================================  =============================  =============================
figure                                ``signoff-11``                 ``release-2.0``
====================================  =============================  =============================
``kx_core`` setup, func / shift (ns)  +0.520 / +3.466                +0.877 / +3.211
``kx_core`` hold, fast corner (ns)    +0.073                         +0.116
synthesized cells                     18,433                         18,317
placed cells, spares included         27,439                         27,279
utilization (cells and macros)        49.7%                          49.6%
static IR drop, kx_core / kx_chip     0.064% (0.763 mV) / 0.443%     0.060% (0.715 mV) / 0.417%
power, kx_core / kx_chip (mW)         55.56 / 56.05                  55.33 / 55.82
line outputs valid, slow (ns)         8.207                          8.335
worst hop slack (ns)                  +0.637                         +0.972
mutants, partition / chip             26 of 30 / 25 of 30            26 of 30 / 24 of 30
coverage, lines / branches            99.76% / 98.95%                99.76% / 98.95%
====================================  =============================  =============================

The partition kept 143 spare groups of 2,431 cells, every cell within 42.5 um of its group's centre and
every sampled row site within 150 um of a group (``make check-floorplan`` on ``6_final``), and the revision
pairs read 0x04 in the layout and in the RTL.

Own checks
----------

=========================  ==========================================================================
check                      result
=========================  ==========================================================================
``make scan-sim``          PASS: 31 chains, 2,890 flops, 270 bits each
``make reset-sim``         PASS after bf2e112 (above): outputs and control state known from reset
``make latency-note``      PASS: 7 cycles for every bank pair, worst hop +0.637 ns
``make chip-layers``       PASS: 77 signal nets, none above Metal5; the core ring on TopMetal2 alone
``make check-floorplan``   PASS on ``3_place`` in the run and on ``6_final`` afterwards
``make flat-timing``       PASS: every mode at every corner
``make em-check``          PASS: as above; I/O supply 28.56 mA at the fast corner, worst 24.6% (the
                           whole IOVSS current through one pad)
``make board-timing``      0 missed (doc/board_timing.rst at 3f89ac4)
=========================  ==========================================================================

A second build
--------------

``make signoff KX_RUN=release-3.0`` started at 04:33 on a clean checkout of 5811cf0 (the release commit with
the README row that names it), on an empty build folder, with nothing else running. Its partition is the
same file as that of ``signoff-11`` at every stage up to ``5_1_grt.odb`` (md5 df789328), and the two part in
``5_2_route.odb`` (32c72738 against 5fd33598) and so in ``6_final.odb`` (5bec94e1 against e071f371). The route
logs agree up to the routed repair: the same 16 hold buffers and 426 cells changed. The incremental global
route after that repair gave 227,940 guides in the second build and 227,936 in ``signoff-11``, and detailed
routing went on from there with different markers on the way (395 against 371 at 30%). The flow's own final
report reads +0.89 ns of setup and 0 ns TNS in both. The cause was not analysed; runs/repeat-2.rst found pin
access lists that follow the process's memory layout in the global route, and the routed repair's
incremental global route may meet the same. The second build's sign-off had not ended when these records
were written, so none of its figures is used.

Not checked
-----------

The release figures come from one build, and the second build above parts from it in detailed routing.
The partition and the chip of ``signoff-11`` were built from commits whose flow inputs are the same but
whose checkouts differed in the bench and the chip's scripts, as listed above. The setup loss from +0.877 ns
to +0.520 ns was not analysed beyond the path's name. No metal
fix has been made on 3.0.
