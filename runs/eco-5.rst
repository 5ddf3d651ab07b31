eco-5: antenna diodes of the ECO on cleared sites
==================================================

A clean build of release 1.1 at e7fad7a stopped in the ECO stage. Its base had another clock tree than the
release run's (runs/repeat-1.rst), the first detailed route of the ECO ended clean, and ``check_antennas``
then found one net. The repair made a diode and legalized it in rows that the ECO leaves full of decap and
filler cells::

  [WARNING DPL-0037] Use remove_fillers before detailed placement.
  [ERROR DPL-0036] Detailed placement failed.
  Error: eco_functional.tcl, 268 DPL-0036

The stage took spacers out from under a diode only after the repair, so it never reached that step. The
release run passed because its base needed no diode.

Fix
---

``flow/kx_core/eco_functional.tcl`` now treats a diode as it treats the ECO's logic cells and hold buffers:
it goes on sites that the stage clears first. Before each repair round the stage reads the violating nets
from ``check_antennas -report_violating_nets`` and takes out every decap and filler cell within 3 um of
each gate of those nets, in the gate's row and the rows above and below. The repair's legalizer then finds
free sites beside the gate. After the repair the stage checks every new cell against the cells around it,
and stops with the cell's name and place if one overlaps another cell, if the legalizer moved a cell of
the base, or if the repair itself fails. Filler placement at the end fills the sites that no diode took.
The edits and repairs now run on one thread (runs/repeat-2.rst).

The runs
--------

The fixed base of release 1.1.1 needs a diode in its ECO. In the release run ``release-1.1.1`` (93c7cf8,
runs/release-1.1.1.rst) the ECO's hold buffer ``u_egress_ctrl_0/hold11082`` at (588.48, 1096.20) put
``fabric_out[6]`` over the rule after the first route::

  ECO: took out 36 decap and filler cells under the new cells
  ECO: antenna round 1, cleared 46 spacers beside the gates of 1 nets
  Total cells:                       0
  ECO: antenna diode ANTENNA_342 at (588.48, 1092.42)
  ECO: 0 router violations after 1 antenna repair rounds
  ECO: 82 start cells taken out

The diode stands one row below the buffer, the legalizer moved no cell, and sign-off of the ECO passed.

The case was also run on the base on the build machine whose ECO needed a diode with the old stage. That
base was built at 99e697e for the development of the 1.1 ECO (``4_1_cts`` 127b23c4, runs/eco-4.rst). It is
not one that the present scripts build, since its tree came from the old ``clock.tcl``. ``make eco-core``
ran at a1134e3 on a copy of its ``6_final.odb``, with the release's edits and hold target (0.07 ns):

::

  ECO: took out 41 decap and filler cells under the new cells
  [INFO ANT-0002] Found 1 net violations.
  ECO: antenna round 1, cleared 21 spacers beside the gates of 1 nets
  Total cells:                       0
  ECO: antenna diode ANTENNA_401 at (588.48, 1065.96)
  [INFO DRT-0199]   Number of violations = 0.
  [INFO ANT-0002] Found 0 net violations.
  ECO: 0 router violations after 1 antenna repair rounds
  [INFO DPL-0001] Placed 61 filler instances.
  ECO: 62 start cells taken out

There the violating net is ``fabric_out[7]``, whose new load is the ECO's hold buffer
``u_egress_ctrl_0/hold11036`` at (588.48, 1069.74). The diode stands in the row below it, at the same x, and
the legalizer moved no cell. ``make eco-core`` then wrote the GDS and the views, and ended without an error.

The table compares the old and the fixed stage on that base.

=====================  ==========================  ============================
item                   old stage                   fixed stage
=====================  ==========================  ============================
diode                  (587.04, 1096.20)           (588.48, 1065.96)
distance from gate     about 28 um                 one row (3.78 um)
spacers taken out      41                          62 (41 + 21 beside the gate)
router violations      0                           0
setup, hold (ECO own)  +0.181, +0.072 ns           +0.181, +0.072 ns
=====================  ==========================  ============================

On that base the old stage found a free site in the gap that an earlier placement of a hold buffer had
left, 28 um away, so it did not fail. On the base of the failed build no gap lay within the legalizer's
reach. The figures of the fixed stage's own extraction are estimates before sign-off, and this variant was
not signed off.
