eco-4: the functional ECO of release 1.1
=========================================

Release 1.1 holds ``out_fp`` high through both nibbles of column 0 and reads revision 0x02 from ID. The
change is made as an ECO on the routed 1.0 partition that make rebuilds. The RTL, bench and reset
simulation changes are eco/kx_1_1.patch, which ``make eco-source`` applies to a copy in build/eco/source.
The model needs no change, since it does not model ``out_fp``.

Netlist change
--------------

The 1.0 synthesis repeats exactly, so eco/kx_core_1_1.tcl names the gates of the 1.0 netlist and checks
each one's cell and inputs before it uses it. Four cells implement the patch:

===========================  ===============  ====================================================
cell                         type             function
===========================  ===============  ====================================================
``u_line_tx/eco_fp_hold``    sg13g2_a21o_1    ``out_fp`` register's next state: the 1.0 value, or
                                              take_low and the register's own output
``u_regs/eco_id_read``       sg13g2_nor2b_1   a read strobe of address 0x00 (ID)
``u_regs/eco_id_bit8``       sg13g2_nor2b_1   bit 8 of the read word forced to 0 on an ID read
``u_regs/eco_id_bit9``       sg13g2_or2_1     bit 9 of the read word forced to 1 on an ID read
===========================  ===============  ====================================================

take_low is the 1.0 gate ``u_line_tx/_1197_`` (and3 of a FIFO word available, started and low_next),
which is never high together with take_high. Sign-off's ``equiv`` compares the result with the patched
RTL synthesized as 1.0 was (``make eco-synth``).

Metal-only or base layers
-------------------------

The ECO changes the base layers. The 1.0 partition has no spare cells, and its rows hold no free site:
every site that the logic leaves is a decap or a filler cell. Each new cell therefore takes the place of
the spacer cells under it, and its diffusion, poly and contacts are new. Only a design with spare
cells wired in at the base could take this change in metal alone.

The stage
---------

``make eco-core`` runs flow/kx_core/eco_route.tcl to extract the routed 1.0 partition (one session, both
corners by capacitance scaling, as sign-off does), then flow/kx_core/eco_functional.tcl as the flow
variant ``eco_1_1``:

1. read the database and its parasitics, remove the metal fill, start incremental global routing;
2. make the four-cell edit, then repair hold to a margin of 0.07 ns (``ECO_HOLD_TARGET``);
3. place each new cell in the nearest row span that holds only decap and filler cells (within 30 um, then
   80 and 200 um), take out exactly those spacers, and leave every start cell where it was;
4. take the wires off each net whose pins changed, route them incrementally, repair antennas;
5. fill the sites left over with decap cells where they fit and filler cells elsewhere, draw the metal
   fill again, and list the start cells taken out (reports/.../eco_1_1/6_0_eco_removed.txt);
6. the flow's own report and GDS, and the partition's views, one corner a session.

A first version cleared every spacer within 3 um of the new cells, legalized them with the detailed
placer and put back the cleared decaps under their old names. In that session OpenDB's name lookup
returned no instance for some unrelated cells after the decaps were created again, and the detailed
router stopped (DRT-0106). Placing each cell into spacers by script takes out fewer start cells and
creates none again under an old name.

Hold margin
-----------

The hold repair runs to 0.07 ns on the ECO's own extraction. The goal at sign-off is 0.05 ns. The spread
of clean builds (runs/repeat-1.rst) is 19 ps of hold at the fast corner (+0.034 to +0.015 ns); a base
build can land anywhere in it, but the repair then works on that build's own database, so the ECO's
result depends on the repair, not on the base. The 20 ps between the repair's target and the goal cover
the difference between the ECO's parasitics (rerouted nets keep their old values during the repair) and
sign-off's extraction, and flat timing's few picoseconds against the partition alone. The goal itself
leaves 0.05 ns, more than twice the spread of item 1, above the limit.

Development run
---------------

The stage ran on a clean build of the 1.0 partition at 99e697e (6 threads). Four attempts stopped before
the result below: on a script error; on no span of spacers within 30 um of two hold buffers in
``u_egress_ctrl_0`` (the search now widens to 80 and 200 um); on a 4-site gap that the refill with decap
cells alone could not fill (DPL-0002; the refill now takes decap and filler cells in one call); and, after
a complete run, on the net naming described below. The last attempt ran to the end in 21 minutes::

  ECO before: setup WNS 0.1810 ns, TNS 0.0000 ns, 0 endpoints; hold WNS 0.0245 ns, TNS 0.0000 ns, 0 endpoints
  ECO after hold repair, new nets without parasitics: setup WNS 0.1810 ns, ... hold WNS 0.0723 ns, ...
  ECO: placed u_egress_ctrl_0/hold11036 at (588.48, 1069.74), 41.60 um from where it was made
  ECO: took out 41 decap and filler cells under the new cells
  ECO: 39 nets to route again
  ECO: 0 router violations after 1 antenna repair rounds
  ECO: antenna diode ANTENNA_401 at (587.04, 1096.2)

Hold repair added 14 delay cells (sg13g2_dlygate4sd3_1) at the inputs of egress and ingress banks and their
controllers. 12 new cells moved less than 4 um, and two hold buffers of ``u_egress_ctrl_0`` 36 and 42 um.
The remaining gaps took 41 new decap and filler cells (``ECO_FILLER_*``). Sign-off of that result
(``signoff run signoff/kx_core_eco.toml``) passed equiv, structure, placement, antenna, parasitics,
crossings, electrical, slack (36 of 36), clocks, sdc and the bench; its first run also failed
``parasitics`` and every netlist check on a net and a cell both named ``u_regs/eco_id_read``, which
eco/kx_core_1_1.tcl now names apart.

``[frozen]`` with ``placement`` kept reports no change for the 41 spacer cells taken out, and a run that
listed them under ``except`` failed, since each name matched no change: the check leaves decap and filler
cells out, as sign-off's placement figures do. The configuration therefore has no ``except`` list, and the
cells taken out stand in the ECO's report. Its figures on the trial: cells_added 18 (4 logic cells and 14
hold buffers), cells_removed 0, cells_moved 0, cells_resized 0, nets_rerouted 91 (the 39 nets whose pins
changed, the diode's net, and neighbours whose wires the detailed router redrew).

Goals
-----

The goals in signoff/kx_core_eco.toml and kx_chip_eco.toml were set from the figures above before the
release run:

==================  ===========  ========  =====================================================
figure              ``kx_core``  top       reason
==================  ===========  ========  =====================================================
cells_added         at most 40   0         4 logic cells and the hold buffers; the trial needed 14
                                           and a build with hold at +0.034 ns needed 10, so 36 leaves
                                           room for a base at the low end of the spread
cells_removed       0            0         the ECO removes no logic cell
nets_rerouted       at most 150  0         the trial redrew 91 of 24,420 nets; the top's own routing
                                           is the 1.0 database's
setup_slack_ns      at least     at least  the ECO adds no logic to the write-back path that sets
                    0.05         0.05      setup; the lowest clean build gave +0.136 ns
hold_slack_ns       at least     at least  the margin of the hold repair, less 20 ps for parasitics
                    0.05         0.05      and flat timing (Hold margin above)
==================  ===========  ========  =====================================================

At the top, ``[frozen]`` keeps the netlist, placement and base layers of the 1.0 top, since only the
partition inside it changes, and the GDS is merged again with the ECO's partition and filled.
