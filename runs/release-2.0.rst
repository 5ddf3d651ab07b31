release-2.0: the release 2.0 run
================================

Release run
-----------

``make signoff KX_RUN=release-2.0 SIGNOFF_ARGS=--record`` ran on a clean checkout of 6bb2128, the release
commit, with an empty build folder, from 13:48. Beside it, on a second clean checkout of the same commit in
another folder with its own empty build folder, ``make signoff KX_RUN=signoff-10`` ran from 13:48 to 15:52
(124 minutes). A third build, ``dev-1`` (the flow of c49ae0b, before the global route fix), was signing off
on the same machine until 14:50. Every stage used the configurations' fixed 8 threads.

The release run built and signed off the partition (SIGNOFF PASS at 15:33, 105 minutes in). Its top's
``make chip`` had stopped at 15:10 in the Activ and GatPoly fill, whose KLayout process the kernel's
out-of-memory killer ended (10.4 GB resident) while the three builds shared the 48 GB, so its chip sign-off
found no ``kx_chip.gds``. The targets that follow the partition in ``make signoff`` were then run again in
the same checkout and build folder, from 15:40 to 16:14 (``make chip``, ``chip-signoff`` with ``--record``,
``signoff-checks``, ``views``, ``pad-list`` and ``board-timing KX_RUN=release-2.0``). The top rebuilt there is
the same file at every stage as the top of ``signoff-10`` (below), so the release figures are those that one
uninterrupted run gives. The partition's own checks (scan shift, reset simulation, latency note, chip layers
and floorplan rules) had passed in the first pass.

Both builds, stage by stage
~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make compare-builds OTHER=/var/cache/kx-rel_f/flow``, from the release checkout::

  compare_builds: 43 files, 0 differ
  compare_builds: PASS
  compare_builds: 39 files, 0 differ
  compare_builds: PASS

The first pair of lines is the partition (every database from ``1_synth`` to ``6_final``, the DEF,
netlist, SDC, the GDS with its dates set aside, the SPEF and views without their headers, and the final
report's timing lines), the second the top, its views and its filled GDS included. ``5_1_grt.odb`` is
16414254 in both, with the cells' pin access cleared (runs/repeat-2.rst), and ``6_final.odb`` c2823061.

A build on another machine
~~~~~~~~~~~~~~~~~~~~~~~~~~

Before 2.0, a clean checkout of 739afda (the scripts of release 1.1.1) was built with ``make release-1.1`` on
another machine with an empty build folder. It gave the file of runs/repeat-2.rst at every stage of both
levels except one: ``5_1_grt.odb`` was 9246e7cd where the builds here had b3d8b804. ``5_2_route.odb``
(c020f2cf), ``6_final.odb`` (bc5613aa), every database of the top, the ECO's sign-off figures and verdicts
(``kx_core_eco`` SIGNOFF PASS, setup +0.271 ns, hold +0.073 ns, 15 cells added, 84 nets rerouted;
``kx_chip_eco`` OPEN on 25 of 30 mutants) and the board timing sheet agreed with ``release-1.1.1``. The
difference is the cells' pin access lists, which follow the process's memory layout; 6bb2128 clears them at
the end of the global route stage, and detailed routing computes them again (runs/repeat-2.rst). 2.0 was
not built on another machine.

Verdicts
~~~~~~~~

::

  SIGNOFF PASS kx_core: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
  OPEN  mutants      1 of 2 items passed
        fail all: 80 % (at least 85), 24 of 30 caught (0 others proved equivalent, 2 set aside)
  SIGNOFF OPEN kx_chip (not signed off): 29 passed; open: mutants; not applicable: frozen, rebuilt, faults, record

``kx_core`` is signed off, its two new goals included. ``signoff run signoff/kx_core.toml --release`` on the
release run's build afterwards gave ``SIGNOFF PASS kx_core: 30 passed`` in 14 minutes, its ``record`` check against the runs/signoff.csv that this
run wrote included. ``kx_chip`` is open on its mutant draw alone, the item that signoff/pending lists for
it, and ``--release`` cannot pass at the top while it is open.

``signoff-10`` ran without ``--record``, so its ``record`` check compared the 2.0 figures with the rows of
``signoff-9`` (the 1.0 design) and failed on cell area, power, setup slack and wire length, and its top's
``levels`` check failed since the partition's run had not passed. Every other check of both levels passed
or was open on the chip's mutants, as in the release run.

Goals
~~~~~

=========================  ============  ===========
goal                       ``kx_core``   bound
=========================  ============  ===========
hold_slack_ns              +0.116        at least 0.05
setup_slack_ns             +0.877        at least 0.10
die_area_um2               2,942,940     at most 2,942,940
=========================  ============  ===========

Hold slack by mode and corner, and setup at the slow corner (ns):

=====================  ==========  ==========  ==========  ======================
mode                   fast        typical     slow        setup, slow
=====================  ==========  ==========  ==========  ======================
func                   +0.116      +0.159      +0.234      +0.877
shift                  +0.116      +0.159      +0.234      +3.211
=====================  ==========  ==========  ==========  ======================

The routed repair of the flow now works to 0.12 ns of hold and 0.15 ns of setup on its own extraction.
Before it the routed partition read -0.175 ns of hold at ``u_egress_bank_3/u_macro/A_DIN[15]`` (fast
corner), and it found no setup path under its margin. It added, moved or resized 313 cells, mostly delay
cells at the SRAM inputs, and ended at +0.120 ns of hold in its own view. Sign-off reads +0.116 ns after the
changed nets were routed again. Setup is +0.877 ns, where ``signoff-9`` had +0.271 ns on the same kind of
path (the write data of connection controller 3). The placement around the spare groups and the clock tree
differ from those of ``signoff-9``, and the cause of the gain was not analysed. Flat timing over both levels (``make flat-timing``) gives the same partition paths: setup +0.877 ns func and +3.294 ns shift at the slow corner, hold +0.116 ns fast, +0.159 ns typical and +0.234 ns slow in both modes.

Spare cells and revision
~~~~~~~~~~~~~~~~~~~~~~~~

::

  kx_core setup: 16 revision tie cells kept
  Spares: 143 groups, 94 from the checkerboard, 49 added for reach
  Spares: revision pairs at (439.68, 1614.06)
  Spares: 2304 dont_touch cells joined to the supplies

``make check-floorplan`` on the routed partition (``STAGE=6_final``, run after the release run from the
release checkout's database)::

  rule: 31 chains hold 2890 of 2890 scan flops
  rule: 143 spare groups, 2431 cells, every cell within 42.5 um of its group's centre
  rule: 46218 row sites sampled, farthest 150.0 um from a group centre, reach 150 um
  rule: revision 0x03 in the layout, 0x03 in the RTL
  rule: 0 failures

The 2,431 spare cells are 1,859 logic cells (143 each of two nand2, two nor2, a21oi, three inverters, mux2,
buf_2, two dlygate4sd3 and sdfrbpq) and 572 tielo cells, 29,578 um2, placed on the floorplan of the partition
(runs/kx_core_spares.png). The routed partition holds 27,279 placed cells in all: 24,848 of the design,
with its tree, repair, scan and the 16 revision tie cells, and the spares. ``scan-sim`` reports the 143 spare
flops left out of the chains. The revision reads 0x03 in the bench on the RTL, in ``gatesim`` on the
synthesized and the routed netlist, and from the tie pairs of the routed layout, whose loaded cells are the
tiehi of bits 0 and 1 and the tielo of bits 2 to 7.

``make latency-note`` at ac66e26 on the release database counts the ``clk`` endpoints that keep less than
the 0.9 ns that a metal fix at the spares' reach needs::

  latency_note: 7851 clk endpoints, 1 with less than 0.9 ns of setup slack
  latency_note:   u_conn_ctrl_3/sram_din[63]$_DFF_PN0_/D 0.877
  latency_note: PASS: every bank pair writes 7 cycles after the read, worst slack 0.972 ns

Figures
~~~~~~~

====================================  =============================  =============================
figure                                ``release-2.0``                ``signoff-9`` (1.0 design)
====================================  =============================  =============================
``kx_core`` setup, func / shift (ns)  +0.877 / +3.211                +0.271 / +3.274
``kx_core`` hold, fast corner (ns)    +0.116                         +0.019
synthesized cells                     18,317                         18,277
placed cells, spares apart            24,848 and 2,431 spares        24,619
utilization (cells and macros)        49.6%                          48.4%
static IR drop, kx_core / kx_chip     0.060% (0.715 mV) / 0.417%     0.080% (0.954 mV) / 0.393%
power, kx_core / kx_chip (mW)         55.33 / 55.82                  52.16 / 52.65
line outputs valid, slow (ns)         8.335                          8.701
``spi_miso`` off after ``spi_cs_n``   8.396 ns slow, 2.915 ns fast   8.382 ns slow, 2.912 ns fast
worst hop slack (ns)                  +0.972                         +0.971
mutants, partition / chip             26 of 30 / 24 of 30            26 of 30 / 24 of 30
coverage, lines / branches            99.76% / 98.95%                99.76% / 98.95%
====================================  =============================  =============================

The power rose by 3.2 mW, most of it in the clock: the 143 spare flops are sinks of the ``clk`` tree.

Sustained workload
~~~~~~~~~~~~~~~~~~

The workload run of the bench (one connection request per port, then every byte of all 270 columns of all
eight ports through a full frame and the next row 0, against the reference model, with ``out_fp`` checked
for its two line clocks in every cycle) passed on the RTL in both levels' ``bench`` checks, and on each
level's synthesized and final netlist in its ``gatesim`` check. It measures 6.0 core cycles per checked
byte per port, the egress frame pulse two rows plus 11 line clocks after the ingress pulse, and 1.411 rows
for the longest request.

Own checks
~~~~~~~~~~

=========================  ==========================================================================
check                      result
=========================  ==========================================================================
``make scan-sim``          PASS: 31 chains, 2,890 flops, 270 bits each; 143 spare flops in no chain
``make reset-sim``         PASS: outputs and control state known from reset to 53,731 ns, ID 0x03
``make latency-note``      PASS: 7 cycles for every bank pair, worst hop +0.972 ns
``make chip-layers``       PASS: 77 routed signal nets, none above Metal5
``make check-floorplan``   PASS on ``3_place`` in the run, and on ``6_final`` afterwards (above)
``make flat-timing``       PASS: every mode at every corner, slack as above
``make em-check``          PASS: worst grid segment 33.6% of its limit (a TopVia2 cut), supply pads up
                           to 19.8 mA; I/O supply 28.56 mA at the fast corner, worst 24.6% (the
                           whole IOVSS current through one pad), ring 0.9%
``make board-timing``      0 missed (doc/board_timing.rst): line outputs valid in 8.335 ns, input
                           setup margin +10.057 ns, hold +2.102 ns
=========================  ==========================================================================

``make views`` wrote the hand-off views of both levels to build/views, and ``make pad-list`` the pad list,
which is unchanged.

Not checked
~~~~~~~~~~~

No metal fix has been made on 2.0, so the reach, the fix's setup cost and the antenna rule for a fix rest
on the floorplan note's derivation and the reviewer's timing of single cells, not on a routed fix.
The two 2.0 builds ran on one machine.
