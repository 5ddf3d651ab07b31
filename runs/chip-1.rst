chip-1: first top floorplan and grid
====================================

``make chip-floorplan`` wrote the abstract of ``kx_core`` from its floorplan database, synthesized
``kx_chip`` with the partition as a black box, and built the pad ring, the partition's placement and the top
grid. A run took 74 s when the partition's synthesis and floorplan had to be repeated for new RTL, and 17 s
on the floorplan of ``place-6``, which the figures below come from. Nothing was placed or routed at the top.

Result
------

=========================  ===================================================================
item                       value
=========================  ===================================================================
die                        1,610 x 3,944 um (2.45 : 1)
partition                  ``u_core`` at (350, 355) um, R0, FIRM, 910 x 3,234 um
pads                       96 (76 signal, 12 core supply, 8 I/O supply), 96 bond pads, 4 corners
I/O fillers                110 (70 of 2 um, the rest between the spread north, south and west pads)
supply pads against a pad  none
core ring                  8 um, 2 um apart, 2 um off the core area
straps                     TopMetal2, 10 um at 100 um, over the partition from ring to ring
grid                       ``All shapes on net VDD are connected``, the same on VSS
=========================  ===================================================================

The die height follows from the east edge: 41 pads of 80 um and 12 fillers of 2 um, one on each side of
every I/O supply pad, between two 320 um ring sections (70 um seal ring, 70 um bond pad, 180 um pad). The
fillers add 24 um to the planned 3,920 um, and the partition grows by the same amount (3,210 to 3,234 um).
The width is the 910 um partition, a 30 um ring gap and a ring section on each side.

Faults on the way
-----------------

Synthesis kept the partition's parameter on its black-box instance, and the timer's Verilog reader could
not parse it::

  [ERROR STA-0171] .../kx_chip/base/1_2_yosys.v line 397, syntax error

``flow/kx_chip/synth.tcl`` runs the stock script and writes the netlist again after
``setparam -unset PATH_UNITS``. The same netlist had a buffer between every output pad's ``pad`` pin and its
package port (``insbuf``), so ``SYNTH_INSBUF = 0`` for the top.

The pad wrappers no longer connect the pads' supply ports, so the top reads the RTL alone. The kit's pad
Verilog, which an earlier version of the configuration read to give the pads those ports, is no longer
needed.

The pad cells were not found (``FLW-0922``), since synthesis flattens the wrappers with a dot
(``u_pad_vss_w0.u_cell``). ``place_bondpad`` took one name pattern only (``STA-0566``), so it is called once
for each pad.

The rows snap the core area inwards by a fraction of a site, so the partition no longer fitted in it
(``MPL-0034``), and the macro placer's 40 um halo did not fit either (``MPL-0006``). The core area is now the
partition plus one row height on each side, and the top's ``MACRO_PLACE_HALO`` is 0.

The first grid had a TopMetal1 and TopMetal2 ring of 10 um, 3 um apart and 4 um off the core area. Its
outer ring overlapped the pads by 0.44 um and was dropped::

  [WARNING PDN-0232] The grid "core" (Core) does not contain any shapes or vias.
  [ERROR PDN-0233] Failed to generate full power grid.

With a narrower ring, straps placed in the partition's macro grid did not reach the ring and nothing
reached the pads. The grid that passes keeps the straps in the core grid, connects TopMetal1 to TopMetal2
in it, so that the pad connections and the ring's corners join, and leaves the partition's macro grid with
``add_pdn_connect`` only.

Not run or not checked
----------------------

The ring's north and south sides are TopMetal2, and its east and west sides TopMetal1, since pdngen draws
each side in its layer's direction. A ring on TopMetal2 alone was tried once and left the partition's
grid empty. Current density in the ring and pads, IR drop, the seal ring and fill were not run. The
abstract is taken from the partition's floorplan, before placement. The top has no timing view of the
partition yet, so its timing covers the pads only.
