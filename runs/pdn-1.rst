pdn-1: Metal5 straps in the partition grid
==========================================

The partition grid is planned as Metal1 rails, Metal5 straps and TopMetal1 straps, with Metal5 stripes
over every SRAM. The first grid of ``kx_core`` left the Metal5 core straps out, because ``pdngen`` stopped
on them. Each trial below ran ``pdngen`` on the tapcell database of ``place-1``
(``2_3_floorplan_tapcell.odb``), with the SRAM macro grid unchanged.

Cause
-----

Metal5 runs east to west in SG13G2, parallel to the Metal1 rails, so no rail ever crosses a Metal5 strap.
With the Metal5 straps connected down to Metal1 (``{Metal1 Metal5}``, then ``{Metal5 TopMetal1}``), the
rails between the straps had no via at all::

  [WARNING PDN-0178] Remaining channel (10.0800, 740.6600) - (899.5200, 986.8000) on Metal1 for nets: VSS, VDD
  [ERROR PDN-0179] Unable to repair all channels.

Connecting the rails straight to TopMetal1 (``{Metal1 TopMetal1}``) still failed, with 150 channels of about
20 um, one around each Metal5 strap pair (30 um pitch, 2 um straps)::

  [WARNING PDN-0178] Remaining channel (10.0800, 14.9000) - (899.5200, 34.2400) on Metal1 for nets: VSS, VDD
  [ERROR PDN-0179] Unable to repair all channels.

Each rail reaches TopMetal1 through a via stack that lands a 0.62 um pad on Metal5 (TopVia1's enclosure).
A Metal5 strap over or beside a rail of the other net collides with those pads, ``pdngen`` drops the
stacks of that rail, and the rail is left unconnected. The strap offset counts from the first rail to the
strap's centre line, and the rails lie every 3.78 um (one row), so a strap at an arbitrary offset and pitch
lands on some rails.

Fix
---

``flow/kx_core/pdn.tcl`` centres every Metal5 strap between two rails, VDD and VSS one row apart, at a
pitch of 20 rows (75.6 um) and an offset of 10.5 rows, all taken from the row height of the database.
A strap is 2.2 um wide, which leaves 0.48 um to the via pads on each side (the Metal5 rule is 0.24 um).
No Metal1 to Metal5 via is needed. Connecting them was tried too (straps centred on the rails); it
passed, but ``pdngen`` then drew a via array along the whole rail under each strap, a bar on Metal2 to
Metal4 across the core that no vertical signal could cross.

============================================  ===========  ================================
grid                                          pdngen       rails without a via
============================================  ===========  ================================
Metal5 2 um, pitch 30 um, {Metal1 Metal5}      PDN-0179     all but those under a strap
Metal5 2 um, pitch 30 um, {Metal1 TopMetal1}   PDN-0179     150 channels
Metal5 1.6 um at a rail, pitch 75.6 um         PDN-0179     75 channels
Metal5 2.2 um between rails, pitch 75.6 um     passes       none
============================================  ===========  ================================

The last grid gives 67 Metal5 core straps and, over the SRAMs, Metal5 stripes of 2 um at 24 um. In
``place-2`` both nets pass ``check_power_grid`` (``All shapes on net VDD are connected``).

Macro supply pins
-----------------

``check_power_grid`` counts an SRAM as connected when any shape of a supply pin is reached. The short
``VDD!`` pins (38.8 um at the pin edge of each SRAM) can be missed by the stripes while the long ones are
reached. ``scripts/check_flow.tcl`` therefore also looks for a grid via of the pin's own net on every
macro supply pin shape. On the grid above it finds all 1,248 shapes reached. On a copy whose SRAM stripes
were 96 um apart, so that none crosses the short pins of a mirrored bank, it fails::

  CHECK FAIL: supply pin u_conn_bank_0/u_macro/VDD! at (840.23, 213.85) has no grid via
  CHECK FAIL: 192 macro supply pin shapes without a grid via in all
  check: 1248 macro supply pin shapes, 192 without a grid via

while ``check_power_grid`` reported both nets connected on that copy.

Not checked
-----------

Static IR drop of the partition grid was not computed. The Metal5 straps take 5.8% of the Metal5 tracks
in the core, and the SRAM stripes a third of them over the SRAMs. Routing has not been run, so their cost
to signal routing is not measured.
