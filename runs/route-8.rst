route-8: routed partition with margins at every repair
======================================================

``make resume FROM=cts`` took the ``place-7`` database (RTL of f94b220, ``PATH_UNITS`` 2) through the clock
tree again, and ``make resume FROM=grt`` through global and detailed routing, with the flow of 4211ad2 and
``NUM_CORES=8``. ``signoff run --only timing,routing,antenna,placement`` judged it (``build/signoff_core_t``),
then the whole sign-off run of ``signoff-2.rst``.

Cause
-----

``route-7`` failed three items (``route-7.rst``). The flow passes ``HOLD_SLACK_MARGIN`` only to the stages up
to global routing, so the repair on the extracted routed design ran with no margin and left one egress bank
input 5 ps short at the fast corner. Two hold buffers, which the last repair at global routing added after
its load repair, drove a 400 um wire 1% over their 300 fF limit at the slow corner. Three registers that the
tree builder had left on inner tree nets saw a 215 ps clock edge at the end of 600 um wires.

A first attempt gave the routed repair explicit margins and a second ``repair_design``. Sign-off then found
setup at -1.048 ns and a buffer driving 404 fF::

  fail setup/func/slow_1p08V_125C: -1.0475 ns (at least 0), u_route_search/wb_out_port[2]$_DFFE_PN0P_/Q to
    u_conn_ctrl_3/sram_din[62]$_DFF_PN0_/D; 10 of 6346 endpoints miss, by 3.059 ns in all
  fail capacitance/func/slow_1p08V_125C: 2 pins over; worst fanout10934/X 403.7 fF (at most 300)

On the extracted design the resizer has no wire estimate for a net that it creates (``EST-0027``), so the
fanout buffer ``fanout10934`` (sg13g2_buf_1) was sized for no wire and then routed over a long one.

Fix
---

* The tree step gives each register more than 200 um from the driver of an inner tree net a copy of that
  net's leaf buffer (14 registers on this build).
* Global routing repairs slew and load with 30% and 25% margins, also after its last hold repair, and
  repairs hold again on what that changed.
* The routed repair no longer runs ``repair_design``, repairs setup by sizing and pin swaps alone, with a
  0.05 ns margin, and hold with a 0.05 ns margin.

Results
-------

=====  ======  ================  ================  ================
mode   check   slow_1p08V_125C   typ_1p20V_25C     fast_1p32V_m40C
=====  ======  ================  ================  ================
func   setup   +0.373            +3.605            +3.994
func   hold    +0.070            +0.063            +0.042
shift  setup   +3.404            +3.923            +4.208
shift  hold    +0.070            +0.063            +0.042
=====  ======  ================  ================  ================

``slack``, ``electrical``, ``routing``, ``antenna``, ``placement``, ``parasitics``, ``corners``,
``clocks``, ``constrained``, ``sdc`` and ``exceptions`` pass. The worst clock pin edge is 87.8 ps at the
typical corner (limit 150), the worst load 282.2 fF (limit 300). 24,678 placed cells, 48.5% utilization,
2.21 m of signal wire, clock latency 2.55 ns and skew 0.37 ns on ``clk`` at the slow corner. The worst setup
path is still the write-back command into ``u_conn_ctrl_3``'s write data (+0.373 ns).

On this database ``make scan-sim`` flushed 31 chains and 2,890 flops (270 bits each), ``make reset-sim``
passed, and ``make latency-note`` gave 7 cycles for every bank pair with a worst hop slack of +0.967 ns
(pair 2). The ECO of ``eco-1.rst`` is no longer needed and was not run again.
