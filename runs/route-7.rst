route-7: routed partition with two path-test units
==================================================

``make resume FROM=cts BUILD=/var/cache/kx-build/flow_n2`` took the ``place-7`` database (RTL of f94b220,
``PATH_UNITS`` 2) through the clock tree with the chain-head delay cells of ``route-1.rst``, routing,
antenna repair, the repair on extracted parasitics, fill and GDS, with the flow of a76d127 and
``NUM_CORES=8``. ``signoff run --only timing,routing,antenna,placement`` judged it, with a copy of
``signoff/kx_core.toml`` whose files point at this build.

Results
-------

=====  ======  ================  ================  ================
mode   check   slow_1p08V_125C   typ_1p20V_25C     fast_1p32V_m40C
=====  ======  ================  ================  ================
func   setup   +0.054            +3.402            +3.978
func   hold    +0.005            +0.011            -0.005
shift  setup   +2.673            +3.506            +3.978
shift  hold    +0.005            +0.011            -0.005
=====  ======  ================  ================  ================

The delay cells in front of the 32 chain heads cleared the shift hold misses of ``route-6`` (-0.116 ns).
``routing``, ``antenna``, ``placement``, ``parasitics``, ``corners``, ``constrained``, ``sdc`` and
``exceptions`` pass. 24,474 placed cells, 48.2% utilization, 2.21 m of signal wire, clock latency 2.55 ns
and skew 0.44 ns on ``clk``.

What fails
----------

::

  fail hold/func/fast_1p32V_m40C: -0.004813 ns (at least 0), u_fabric/out_bytes[2]$_DFFE_PN0P_/Q to
    u_egress_bank_0/u_macro/A_DIN[2]; 1 of 6325 endpoints miss
  fail capacitance/func/slow_1p08V_125C: 2 pins over; worst u_conn_bank_0/hold9906/X 304.6 fF (at most 300)
  fail slew/func/typ_1p20V_25C: 214.73 ps (at most 150), u_conn_ctrl_0/sram_din[38]$_DFF_PN0_/CLK;
    3 of 2890 pins over

One hold endpoint at an egress bank's data input misses by 5 ps at the fast corner, two hold buffers in
front of connection bank 0 drive 1% over their capacitance limit, and three clock pins of connection
controller 0's write-data register see a slow edge at the typical corner. All three are local and suit an
ECO on the routed database. The worst setup paths are the connection-bank address from ``u_timing``'s
state (+0.054 ns) and the write-back command into ``u_conn_ctrl_3``'s parity tree (+0.057 ns), both long
wires from the middle column to a bank at the north end. DRC, LVS and the rest of the sign-off were not
run on this database.

``runs/kx_core_route.png`` shows this database (``make route-image``): SRAMs and cells in grey, Metal2 blue,
Metal3 green, Metal4 violet and Metal5 yellow.
