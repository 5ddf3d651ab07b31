antenna-1: the antenna net of release-1
=======================================

The partition of ``release-1`` (runs/release-1.rst) failed sign-off on one antenna net, and the routed
repair's loop of antenna repair and routing (a998438) did not clear it in a resumed route. These trials ran
standalone OpenROAD sessions on the routed database of ``release-1`` (5_2_route.odb, after the routed
repair), 7 or 8 threads each, to find why.

The net ``conn_addr[27]`` runs from ``u_conn_ctrl_3/sram_addr[0]`` to a scan input beside it and, 150 um
further up, to the hold buffer ``u_conn_bank_3/hold11057`` in front of connection bank 3's address. The
check reads a Metal2 island at the buffer's input::

  Pin:   u_conn_bank_3/hold11057/A (sg13g2_dlygate4sd3_1)
    Layer: Metal2
      Partial area ratio:  252.89
      Required ratio:  200.00 (Cumulative area) (VIOLATED)

The net already carried the diode ``ANTENNA_359``, but at (377.28, 2298.24), 60 um above the buffer, joined
to the net through Metal3, so it protects the Metal3 wire and not the Metal2 island. Antenna repair puts
the diode of a violation on a vertical layer (Metal2 here) in the rows above and below the gate, and only
on sites that no fixed cell takes. The buffer stands in a field of FIRM decaps, so no such site was found
within 25 rows and the legalizer moved the diode to the nearest free site.

===================================================  =========================  ===========================
trial                                                diode placed at (um)       Metal2 ratio at hold11057/A
===================================================  =========================  ===========================
release-1 as routed                                  377.28, 2298.24            252.89
one more repair round and route                      378.72, 2298.24            358.28
the same, with the net's wire removed before routing 378.72, 2298.24            358.28
19 decaps cleared beside the gates first             375.36, 2233.98            no violation
===================================================  =========================  ===========================

With the decaps cleared within 3 um of each gate of the net and one row above and below it, the diode was
placed directly below the buffer without a legalizer move, and one route ended with 0 router violations
and 0 antenna nets (6 minutes). The routed repair now clears those decaps before each round of antenna
repair (route_eco.tcl, ``clear_decaps_near_antennas``), and stops the flow with FLW-902 if it cannot read
a violating net from the check's report; that error was seen once on a database without violations.

The loss of decaps is small: 19 cells of about 85,000. Not tried here: the flow's own antenna rounds after
its first detailed route, ahead of the routed repair, place their diodes the same way, and they too can
meet a field of decaps. The routed repair's check after them catches what they leave.
