checks-1: the flow checks on bad inputs
=======================================

``make ci-flow`` builds ``kx_core`` from the RTL through global placement (``3_3_place_gp``) and then runs
two checks of the project's own. ``scripts/check_flow.sh`` fails on a constraint that names nothing, an
unconstrained endpoint, an illegal macro and an unconnected supply. ``scripts/check_floorplan.sh`` holds the
placed design to the floorplan and scan rules. Each check was run once on an input made to fail. On the
databases of ``place-1``, ``place-5`` and ``place-6`` both pass.

Unconstrained endpoint
----------------------

The ``irq_n`` bound removed from a copy of the constraints::

  Warning: There is 1 unconstrained endpoint.
  CHECK FAIL: unconstrained endpoints
  check_flow: FAIL

Constraint that names nothing, and unconnected supplies
-------------------------------------------------------

The first placement of a throw-away stand-in netlist, before ``global_connect`` was added after stitching
and repair::

  [WARNING STA-0122] cell 'sg13g2_IOPad*' not found.
  CHECK FAIL: a constraint names an object that the flow's netlist does not have
  CHECK FAIL: supply pin u_line_rx/place4965/VDD is unconnected
  CHECK FAIL: 2848 supply pins unconnected in all

Both faults were real and were fixed: the pad cells left the partition's don't-use list, and
``flow/kx_core/scan.tcl`` and ``eco.tcl`` end with ``global_connect``.

Macro supply pins
-----------------

A copy of the grid with the SRAM stripes 96 um apart, so that no stripe crosses the short ``VDD!`` pins of
a mirrored bank. ``check_power_grid`` still reported both nets connected, since it counts a pin as reached
when any of its shapes is. The new per-shape check fails it::

  CHECK FAIL: supply pin u_conn_bank_0/u_macro/VDD! at (840.23, 213.85) has no grid via
  CHECK FAIL: 192 macro supply pin shapes without a grid via in all
  check: 1248 macro supply pin shapes, 192 without a grid via

Illegal macro
-------------

Three copies of the ``place-4`` database, each with ``u_egress_bank_1/u_macro`` moved and left FIRM: onto
``u_egress_bank_0`` (50 um up from its corner), 3 nm to the east, and 100 um west of the die's east edge.
Each fails::

  CHECK FAIL: macros u_egress_bank_0/u_macro and u_egress_bank_1/u_macro overlap
  CHECK FAIL: macro u_egress_bank_1/u_macro is off the manufacturing grid
  CHECK FAIL: macro u_egress_bank_1/u_macro lies outside the core

The overlap and the move outside the core also leave the bank's pins without grid vias, which the supply
check reports as well.

Rotated macro
-------------

``u_ingress_bank_1/u_macro`` turned to R180 in a copy of the placed database::

  RULE FAIL: u_ingress_bank_1/u_macro is R180, not unrotated
  RULE FAIL: u_line_rx/place7119 lies inside the halo of u_ingress_bank_1/u_macro
  check_floorplan: FAIL

Checks at global placement
--------------------------

The first full ``make ci-flow`` (from an empty build folder) failed on a good design, because both checks
had only been run on detailed placements::

  CHECK FAIL: check_placement: DPL-0033
  CHECK FAIL: check_power_grid VDD: PSM-0069
  RULE FAIL: 1533 cells inside macro halos

The legality check matched ``3_3_place_gp.odb`` through the substring ``3_place``, and at global placement
the cells still sit off the rows and over the halos. Both scripts now tell a legalized database by its
stage prefix. Before legalization ``check_power_grid`` runs with ``-floorplanning`` (the grid and the fixed
macros), and the halo rule checks the placement rows, which the legalizer will use, in place of the cells.
The per-shape macro supply check runs at every stage.

The row form of the halo rule was shown to fail on a copy of the ``place-5`` global placement with one
extra row of 20 sites 5 um west of ``u_egress_bank_1/u_macro``::

  RULE FAIL: ROW_IN_HALO lies inside the halo of u_egress_bank_1/u_macro
  RULE FAIL: 1 rows inside macro halos
  check_floorplan: FAIL

Pin order and scan chains
-------------------------

Two copies of the ``place-5`` database. In the first, ``in_data[0]`` was moved 10 um above ``in_data[5]`` on
the west edge. In the second, the scan input of ``u_conn_ctrl_2/word[40]`` was taken from its own D net,
which cuts chain 30::

  RULE FAIL: pins on the west edge are not in pad order: {in_data[1]} {in_data[2]} ... {in_data[5]} {in_data[0]} ...
  RULE FAIL: chain 30 does not end on the scan output of out_data[30]
  RULE FAIL: 37 scan flops are on no chain

Run time
--------

``make ci-flow`` from an empty build folder, ``NUM_CORES=8``, took 146 s (run ``ci-2``): synthesis 22 s,
scan replacement, floorplan and grid 16 s, global placement with stitching 87 s, and the two checks 10 s.
``ci-3``, with global placement taking 146 s, took 205 s. The placement's own 3_4 to 3_6 steps, the
clock tree and routing are not part of it.

Routing layers and a pin in front of an SRAM
--------------------------------------------

Two more bad inputs on the ``place-7`` database. A copy of ``flow/kx_core/config.mk`` with
``MAX_ROUTING_LAYER = TopMetal1``, and a copy of the database in which ``u_ingress_bank_0`` was moved to
20 um from the west edge and ``in_data[0]`` placed in front of it::

  RULE FAIL: MAX_ROUTING_LAYER must be Metal5 in .../config_tm1.mk
  RULE FAIL: pin in_data[0] faces u_ingress_bank_0/u_macro within 40.0 um
  RULE FAIL: pin in_data[5] faces u_ingress_bank_0/u_macro within 40.0 um

The second copy also fails the halo rule (57 rows inside the bank's halo) and the pin order rule. Rules of
the script not yet given a bad input: utilization, side-channel width and short-edge stand-off, a chain
that mixes clock domains or ends on a synchronizer's first stage, and the chain count.
