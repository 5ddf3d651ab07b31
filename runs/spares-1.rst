spares-1: spare groups and revision pairs in the partition
=========================================================

``flow/kx_core/spares.tcl`` runs at the end of the floorplan stage (``POST_PDN_TCL``). On the 2.0
floorplan it placed 143 groups, 94 from the checkerboard and 49 added for reach, and the eight revision
pairs at (439.68, 1614.06) um. The setup script of the floorplan marks the 16 revision tie cells dont_touch
before the stage's dead logic removal and tie repair, which otherwise remove the unloaded cell of each pair
and replace the loaded one by a tie beside its load (shown on a small netlist, below).

Three faults were found and fixed while the script was written, each on the floorplan of ``signoff-9`` or
the first 2.0 build:

- Global connection skips dont_touch cells (ODB-0383), so the revision pairs and the spares had no supply
  connection in the first 2.0 build. The script now lifts the flag around ``global_connect``, sets it
  again, and stops (FLW 925) on any supply pin still open. ``make check-floorplan`` also fails on one.
- The checkerboard started half a reach inside the core, which left the core's edges up to 1.5 reaches
  from a lattice point, and 186 groups were added for reach (324 in all at a 100 um reach). The lattice
  now runs one step past the core and is clipped to it.
- The two halves of a group were each placed at the free span nearest the lattice point, and six groups
  ended with halves 80 to 204 um apart. The second half now aims at the end of the first, and no spare lies
  more than 42.5 um from its group's centre.

At a reach of 100 um the same floorplan needed 258 groups, and at 150 um 143, which is the reach that
doc/floorplan.rst derives.

Tie cells through the floorplan stage
-------------------------------------

A netlist with two tiehi and two tielo cells, one of them unloaded, run through the floorplan stage's
``eliminate_dead_logic``, ``repair_tie_fanout`` and ``remove_buffers``:

=======================  ==================================  ==============================
step                     without dont_touch                  with dont_touch
=======================  ==================================  ==============================
dead logic               the unloaded tielo removed          nothing removed
tie repair               each loaded tie replaced by one     the four cells unchanged
                         beside each load
=======================  ==================================  ==============================

Check on a bad input
--------------------

``make check-floorplan`` on ``3_3_place_gp`` of the first 2.0 build passed::

  rule: 143 spare groups, 2431 cells, every cell within 42.5 um of its group's centre
  rule: 46218 row sites sampled, farthest 150.0 um from a group centre, reach 150 um
  rule: revision 0x03 in the layout, 0x03 in the RTL
  rule: 0 failures

A copy of that database was changed in these ways: groups 0 to 9 removed, input A of ``spare_13_nand2_0``
moved from its tie to a net of its own, ``spare_17_mux2_0`` made PLACED, the output of ``spare_20_buf_0``
joined to an input of group 21, two inputs of group 23 moved onto a tie of group 22, the clock of
``spare_24_flop_0`` moved to a net of its own, the VDD pin of ``spare_25_inv_0`` opened, and the load of
revision bit 0 moved from its tiehi to its tielo. The check failed on each::

  RULE FAIL: spare_13_nand2_0/A is not on a tie net of group 13
  RULE FAIL: spare_17_mux2_0 is PLACED, not fixed
  RULE FAIL: spare_20_buf_0/X drives out_stray, but spare outputs stay open
  RULE FAIL: the tie net of spare_21_tie_1 is missing or not dont_touch
  RULE FAIL: spare_21_nand2_0 is not dont_touch
  RULE FAIL: spare_21_nand2_0/A is not on a tie net of group 21
  RULE FAIL: spare_22_tie_1 ties 10 inputs, allowed 1 to 8
  RULE FAIL: the tie net of spare_23_tie_1 is missing or not dont_touch
  RULE FAIL: spare_23_nand2_1/B is not on a tie net of group 23
  RULE FAIL: spare_23_nand2_0/B is not on a tie net of group 23
  RULE FAIL: spare_24_flop_0/CLK does not reach clk
  RULE FAIL: spare_25_inv_0/VDD has no supply
  rule: 133 spare groups, 2261 cells, every cell within 42.5 um of its group's centre
  RULE FAIL: spare groups are numbered 0 to 142, but 133 are present
  RULE FAIL: row site (10.1, 13.2) has no spare group within 150 um
  RULE FAIL: 1195 more row sites have no spare group within reach
  rule: 46218 row sites sampled, farthest 963.9 um from a group centre, reach 150 um
  rule: revision 0x02 in the layout, 0x03 in the RTL
  RULE FAIL: the layout reads revision 0x02, the RTL 0x03
  rule: 18 failures

Every rule of the spare groups and the revision pairs failed at least once. The changes were made by a
scratch script on a copy of the database, which is not kept.
