signoff-13: the core ring 6.5 um wide and 5 um apart, for TM2.bR
==================================================================

What changed
------------

The kit's recommended rule TM2.bR asks 5.0 um of space beside a TopMetal2 line wider than 5.0 um, over a
parallel run of more than 50.0 um. The core ring of release 3.0 has VDD and VSS sides 8 um wide and 2 um
apart on TopMetal2, all four sides. At 54e2883 flow/kx_chip/pdn.tcl draws each side 6.5 um wide and the
two 5 um apart, 6 um off the core area as before, so that the ring's outer edge stays where it was (2.22 um
inside the pads' edge on the east and west). scripts/tm2_wide_space.py and ``make tm2-space`` measure the
rule on the chip's GDS, and ``make signoff`` runs it with the other layout checks.

The check on bad inputs
-----------------------

``make tm2-space``'s script on the GDS of the chip's floorplan database (``make chip-floorplan``, then the
flow's ``do-gds`` on a DEF of ``2_floorplan.odb``: ring, straps and pads, the partition's cell empty) at the
commits named::

  6301244 (ring of 3.0)
  tm2_wide_space: TM2.bR at (331.56, 1971.27), 2.000 um
  tm2_wide_space: TM2.bR at (804.96, 336.54), 2.000 um
  tm2_wide_space: TM2.bR at (804.96, 3606.00), 2.000 um
  tm2_wide_space: TM2.bR at (1278.36, 1971.27), 2.000 um
  tm2_wide_space: 4 markers
  tm2_wide_space: FAIL

  6bb2128 (release 2.0) and 7a5537d (release 1.0), each
  tm2_wide_space: TM2.bR at (804.96, 340.54), 2.000 um
  tm2_wide_space: TM2.bR at (804.96, 3602.00), 2.000 um
  tm2_wide_space: 2 markers
  tm2_wide_space: FAIL

The four markers of 6301244 are one on each ring side. In 2.0 and 1.0 the east and west sides are
TopMetal1, so only the north and south sides break the rule. On test layouts of two TopMetal2 lines 8 um
wide and 100 um long, the script gives 1 marker at a space of 2 um and of 4.99 um, and none at 5 um.

The kit's deck, ``run_drc.py --table=topmetal2``, gives no marker on the GDS of 6301244, in flat and in deep
mode. It measures ``topmetal2.sep(wide parts of topmetal2, 5 um, projection_limits(50 um, nil))``. On the
test layout with a space of 2 um the same expression in KLayout gives 0 edge pairs, and 2 with the option
``transparent``: each line's own edge shields the other line's wide part. The deck finds a wide line only
beside a narrow one. Its Metal1 and Metal2 to Metal5 wide-line rules (M1.e, M1.f, Mn.e, Mn.f) have the same
form, and were not measured otherwise.

What ran
--------

``make signoff KX_RUN=signoff-13 SIGNOFF_ARGS=--record`` ran on a clean checkout of 4b2b7cc with an empty
build folder, from 13:17 to 15:21 (124 minutes, 8 threads). 4b2b7cc adds documents to 54e2883, whose flow
inputs it builds. Beside it ran the three floorplan builds above (about 3 minutes each) and, after its
layout checks, the kit's deck on its GDS (below).

Verdicts::

  SIGNOFF PASS kx_core: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
  OPEN  mutants      1 of 2 items passed, 603 s
        fail all: 80 % (at least 85), 24 of 30 caught (0 others proved equivalent, 3 set aside)
  SIGNOFF OPEN kx_chip (not signed off): 29 passed; open: mutants; not applicable: frozen, rebuilt, faults, record

``record`` is not applicable where ``--record`` writes runs/signoff.csv, which this run renewed. The chip's
survivors are 0, 5, 9, 26, 28 and 32, as in ``signoff-12``: the proof of mutant 32 (15:02) stopped at its CPU
limit, its log ending at 13.87 s of the solver's own count with no verdict, while the chip's DRC ran
beside it. The chip's DRC (1,478 s) and LVS passed. Every one of
the project's own checks passed, and ``board-timing`` gave 0 missed::

  scan-sim: PASS: 31 chains, 2890 flops, 270 bits each (24 s)
  reset-sim: PASS: outputs and control state known from reset to 53731.3 ns
  latency_note: PASS: every bank pair writes 7 cycles after the read, worst slack 0.637 ns
  signal_layers: core ring shapes by layer: TopMetal2 8
  signal_layers: straps and pad connections by layer: TopMetal1 99 TopMetal2 161
  signal_layers: 77 routed signal nets, 0 with wiring above Metal5
  signal_layers: PASS
  tm2_wide_space: kx_chip from .../kx_chip/base/kx_chip.gds: 168 TopMetal2 shapes, 161 with parts wider
    than 5.0 um; space 5.0 um over a run of more than 50.0 um
  tm2_wide_space: 0 markers
  tm2_wide_space: PASS
  check_floorplan: PASS (on 3_place)
  flat_timing: PASS
  em_check: PASS (VDD and VSS), io_supply: PASS

``make check-floorplan STAGE=6_final`` on the routed partition after the run passed: 143 spare groups of
2,431 cells, every cell within 42.5 um of its group's centre, every sampled row site within 150 um of a
group, and revision 0x04 in the layout and the RTL.

Figures
-------

====================================  =============================  =============================
figure                                ``signoff-13``                 ``signoff-11``
====================================  =============================  =============================
``kx_core`` setup, func / shift (ns)  +0.520 / +3.466                +0.520 / +3.466
``kx_core`` hold, fast corner (ns)    +0.073                         +0.073
flat setup, func / shift (ns)         +0.520 / +3.546                +0.520 / +3.546
placed cells, utilization             27,439, 49.7%                  27,439, 49.7%
wire length (um)                      2,189,942                      2,189,960
power, kx_core / kx_chip (mW)         55.555 / 56.054                55.556 / 56.054
static IR drop, kx_core / kx_chip     0.064% / 0.474% (5.69 mV)      0.064% / 0.443% (5.3 mV)
ring sides, worst share of limit      7.3% (VDD west, 7.62 mA)       5.6%
core grids, worst segment             65.5% (TopVia2, 6.55 mA)       60.2% (TopVia2, 6.0 mA)
supply pads, most current             20.3 mA (``u_pad_vss_w1``)     20.5 mA (``u_pad_vss_w1``)
TopMetal2 strap and connection shapes 161                            160
worst hop slack (ns)                  +0.637                         +0.637
mutants, partition / chip             26 of 30 / 24 of 30            26 of 30 / 25 of 30
====================================  =============================  =============================

The narrower ring raises the chip's drop from 0.443% to 0.474% and its sides' worst share of their limit
from 5.6% to 7.3%; both stay far inside their limits. The worst core-grid segment is a TopVia2 cut of a VDD strap's landing at
(343.510, 396.540), judged as one cut where the solver lumps the landing's cuts, as in ``signoff-11``.

The partition is the same file as that of ``signoff-11`` at every stage up to ``5_1_grt.odb`` (md5
df789328) and a different one from ``5_2_route.odb`` on (3d978048), as in ``signoff-12``. The board timing
sheet that the run wrote differs from that of ``signoff-11`` only in the run and commit that it names; the
committed sheet stays that of ``signoff-11``, the run of release 3.0. ``make chip-image`` after the run drew
runs/kx_chip_route.png.

The kit's deck on the chip
--------------------------

``run_drc.py --table=topmetal2 --table=pad --run_mode=flat`` on the chip's GDS of this run (439 s) gives no
TM2.bR marker, and these of the recommended rule Pad.fR (7 um of metal exit length from a pad opening)::

  Pad.fR_M2 613, Pad.fR_M3 96, Pad.fR_M4 96, Pad.fR_M5 96, Pad.fR_TM1 96, Pad.fR_TM2 126

They lie where the I/O cells' pad pins join the bond pads. The README lists them as a known issue; they
were not analysed further.

Not checked
-----------

Why the ring's strap and connection shapes on TopMetal2 number 161 here and 160 in ``signoff-11`` was
not analysed; ``make chip-layers`` and the chip's DRC and LVS pass on both. The deck's Metal1 to Metal5
wide-line rules (M1.e, M1.f, Mn.e, Mn.f) were not measured with transparent edges at either level. The
Pad.fR markers were counted, not analysed. TM2.bR was not measured on releases 1.1 and 1.1.1.
