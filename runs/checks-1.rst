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

Channels, utilization and the remaining scan rules
--------------------------------------------------

Twelve copies of the ``place-7`` database (``3_place.odb``, ``PATH_UNITS`` = 2) were edited with odb in
``openroad`` and kept under the same file name, so that the script judges them as legalized placements.
Each was checked against the flow's own settings::

  KX_ROOT=$PWD KX_ODB=COPY/3_place.odb KX_CONFIG=$PWD/flow/kx_core/config.mk \
    scripts/check_floorplan.sh COPY/check_floorplan.log

Two rules passed a bank that breaks the floorplan. The sizing of the core and ``flow/kx_core/floorplan.tcl``
both measure the 40 um channel outside the bank's 10 um halo, so a connection bank must stand 50 um from
the core edge, but the rule held the bank edge to 40 um. A bank with 45 um beside it, or 45 um below it at
the short edge, passed. Both rules now compare with the channel plus the halo. The outer banks of the
unedited database stand exactly 50.0 um off the short edges, so that rule has no margin.

The chain walk followed only the first scan input that a flop's output reached. When a ``clk`` flop of
chain 0 also fed a ``line_clk`` flop of chain 4, the walk stayed in chain 0 and the check reported only
that chain 4 was cut, without naming the crossing. Every fork now fails. A chain that runs into another
domain is reported once, with the number of flops outside its own domain, in place of one line per flop,
and a flop whose clock reaches no port is named as such. The old rule printed ``chain 13 mixes  and
spi_sclk`` for 118 flops when the head's clock pin was cut.

=====================================================  ======  =====
bad input                                              before  after
=====================================================  ======  =====
12,802 unplaced ``sg13g2_buf_16`` added, 66.0%         FAIL    FAIL
outline 77 um wider on both long edges, 38.9%          FAIL    FAIL
``u_conn_bank_1`` with 45.0 um east of it              PASS    FAIL
``u_conn_bank_1`` with 30.0 um east of it              FAIL    FAIL
``u_conn_bank_0`` 45.0 um off the south edge           PASS    FAIL
a ``line_clk`` flop of chain 4 moved into chain 0      FAIL    FAIL
a chain 0 flop fed from a ``line_clk`` flop            FAIL    FAIL
a ``line_clk`` flop fed from a chain 0 flop            FAIL    FAIL
first synchronizer stage moved to the end of chain 15  FAIL    FAIL
every chain head cut from its ``in_data`` port         FAIL    FAIL
chains 29 and 30 split onto ``in_data[32]`` and [33]   FAIL    FAIL
clock pins of two chain flops cut                      FAIL    FAIL
=====================================================  ======  =====

The lines of each rule after the change, in the order of the table::

  RULE FAIL: utilization 66.0% outside 40% to 65%
  RULE FAIL: utilization 38.9% outside 40% to 65%
  RULE FAIL: u_conn_bank_1/u_macro leaves side channels of 60.0 and 45.0 um, less than 50.0 um
  RULE FAIL: u_conn_bank_1/u_macro leaves side channels of 75.0 and 30.0 um, less than 50.0 um
  RULE FAIL: u_conn_bank_0/u_macro stands 45.0 um off the short edge, less than 50.0 um
  RULE FAIL: chain 0 mixes clk and line_clk at u_line_rx/store\[140\]$_DFFE_PN0P_, 1 flop outside clk
  RULE FAIL: chain 4 forks at u_line_rx/store\[140\]$_DFFE_PN0P_ into u_conn_ctrl_0/word\[31\]$_DFF_PN0_ and u_line_rx/store\[134\]$_DFFE_PN0P_
  RULE FAIL: chain 4 mixes line_clk and clk at u_conn_ctrl_0/word\[31\]$_DFF_PN0_, 51 flops outside line_clk
  RULE FAIL: chain 0 forks at u_conn_ctrl_0/word\[30\]$_DFF_PN0_ into u_conn_ctrl_0/word\[31\]$_DFF_PN0_ and u_line_rx/store\[134\]$_DFFE_PN0P_
  RULE FAIL: chain 15 ends on the first synchronizer stage u_line_rx/u_sync_write_gray/stage\[0\]$_DFF_PN0_
  RULE FAIL: 0 scan chains, allowed 1 to 32
  RULE FAIL: 33 scan chains, allowed 1 to 32
  RULE FAIL: chain 13 starts on u_spi/count\[2\]$_DFFE_PN0P_, whose clock reaches no port
  RULE FAIL: chain 4 mixes line_clk and a clock that reaches no port at u_line_rx/store\[140\]$_DFFE_PN0P_, 1 flop outside line_clk

Other rules failed as well where an edit broke them. The 30 um channel put two output buffers inside the
bank's halo, each fork also leaves a chain that ends away from its scan output and 50 flops on no chain, the
two new port pairs have no pins and so fail the pin order, and the copy without chain heads has all 2,890
flops on no chain. The database from before stitching (``3_2_place_iop.odb``) does not make a zero-chain
input. Scan replacement feeds each flop's scan input from its own D, so the 32 flops behind ``in_data`` form
one-flop chains, and the check fails on their ends and on 2,858 flops on no chain.

With both changes the unedited ``place-7`` database still passes at ``3_place`` (45.7%) and at
``3_3_place_gp`` (45.6%), with side channels of 52.7 and 52.2 um and 31 chains that hold all 2,890 scan
flops. No rule covers the 50 um gap between the two banks of a stack or the 60 um column of the ingress and
egress banks. The upper chain bound can only be reached with ports that the pad table does not have, and
the row form of the halo rule was not run again.

Outline goal
------------

``scripts/outline_goal.py`` sizes the outline from the synthesis report of ``kx_core``, the SRAM and cell
LEFs of the PDK, the floorplan targets in ``flow/kx_core/setup.tcl`` and the pad ring. On the synthesis
of ``place-7`` it gives::

  outline_goal: standard cells after scan replacement 327217.2 um2
  outline_goal: core at 52% of the rows 628.38 x 3213.84 um (rows 629263.9 um2, keep-outs 1390244.1 um2)
  outline_goal: core width floor of the connection stacks 884.48 um
  outline_goal: goal partition 910.00 x 3234.00 um (904.64 um before rounding), rows 22.3% used, cells and macros 45.1% of the core
  outline_goal: goal die 1610.00 x 3944.00 um, aspect ratio 2.45:1

The estimate of scan replacement (2,896 flops at 14.5152 um2 each) is 6 um2 below the flow's own sizing
at floorplan (327,223 um2). The script exits with status 1 on a missing report, on a copy of the report
without the top module's chip area and on a copy that lists three 512x64 banks::

  outline_goal: FAIL: cannot read .../missing.txt: No such file or directory
  outline_goal: FAIL: .../synth_stat_no_total.txt has no chip area for the top module kx_core
  outline_goal: FAIL: .../synth_stat_three_banks.txt lists 3 of RM_IHPSG13_1P_512x64_c2_bm_bist, expected 4
