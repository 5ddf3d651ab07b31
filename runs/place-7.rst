place-7: placement with two path-test units
===========================================

``make place BUILD=/var/cache/kx-build/flow_n2 NUM_CORES=6`` placed the RTL of commit f94b220, in which
``PATH_UNITS`` is 2 (``synth-1``), with the flow and constraints of a76d127. Timing is ``make timing`` at
slow_1p08V_125C with placement parasitics and ideal clocks, 5% OCV and 0.26 ns setup uncertainty.

=======  ============  ==============  ==============  ======  ===================================
run      PATH_UNITS    func WNS (ns)   shift WNS (ns)  TNS     area
=======  ============  ==============  ==============  ======  ===================================
place-6  3             +0.707          +2.395          0       1,299,363 um2, 46%
place-7  2             +0.284          +2.554          0       1,303,253 um2, 46%
=======  ============  ==============  ==============  ======  ===================================

The worst func path is the write-back of a connection word, from the route search's held command to the
write data register at connection bank 3, about 1.3 mm away::

  0.611 v u_route_search/wb_op$_DFF_PN0_/Q (sg13g2_sdfrbpq_1)
  2.210 ^ u_route_search/_2661_/Y (sg13g2_o21ai_1)         fanout 2, 0.121 pF, 1.599 ns
  ...    u_conn_ctrl_3: field merge, then the parity of the slice (xnor2, nand2 stages)
  7.690 ^ u_conn_ctrl_3/sram_din[61]$_DFF_PN0_/D
  7.974   data required time
  0.284   slack (MET)

Parity bit 61 covers the 18 ingress bits, so the merge and an 18-input parity tree follow the long wire
in one cycle. The command is held for several cycles before the write, but the path is timed as a single
cycle, since no multicycle exception is proved for it. It is within the 5% target of this stage
(-0.43 ns), and the routed run of the same path with three units (``route-6``) held +0.221 ns, so no RTL
change was made. A register of the write-back fields in each connection controller would remove the
long wire from this path if the routed partition misses it.
