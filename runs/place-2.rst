place-2 to place-6: scan constraints in the flow and in shift
=============================================================

These runs placed ``kx_core`` (PATH_UNITS 3) with the Metal5 grid of ``pdn-1``. ``place-2`` and ``place-3``
used the 910 x 3,210 um outline. ``place-4`` continued the global placement of ``ci-2`` on the 910 x 3,234 um
outline that the pad ring's supply fillers give (see ``chip-1``). ``place-5`` and ``place-6`` repeated the
whole ``make place`` on the RTL as it stood at 09:57 and at 10:16. Timing is ``make timing`` at slow_1p08V_125C with placement
parasitics and ideal clocks, from ``constraints/kx_core.sdc`` as it now stands, in both modes.

The flow repaired false paths
-----------------------------

The repair at the end of placement (``flow/kx_core/eco.tcl``) still reported in ``place-2`` and ``place-3``::

  worst slack max -14.251
  tns max -167.965

while ``make timing`` read +1.147 ns on the same database. The flow carries a copy of the constraints that
synthesis writes (``1_synth.sdc``), resolved on the netlist before scan replacement. No scan flop exists
then, so the copy lacks every scan exception, and repair spent its passes on the paths from ``in_data``
into the chain heads. Reading the constraints again at the floorplan (``flow/kx_core/setup.tcl``) was not
enough, since the heads sit on ``in_data`` only after stitching, so ``eco.tcl`` now reads them again before
it repairs. In ``place-4`` repair found 2 real endpoints and ended at +0.174 ns.

Scan data pins in func
----------------------

The functional mode had a false path to every SCD pin, which is a blanket exception. The SCD setup and hold
arcs of sg13g2_sdfrbpq_1 have no SCE condition, so ``set_case_analysis 0 scan_en`` leaves them timed, and
case analysis cannot replace the exception. Between flops of one chain the checks do no harm and now stay
(setup passes by far, and hold repair will be needed for shift anyway). Only the 32 chain heads are a
problem: ``in_data[k]`` is a line_clk input with 13.7 ns of input delay, and most heads are clocked by clk
or spi_sclk.

A setup-only false path from ``in_data`` to the heads left those crossings without a bound, which the
sign-off early run rejects::

  fail crossings/func: line_clk to clk: no bound on the paths to u_conn_ctrl_0/sram_din[2]$_DFF_PN0_/SCD,
    u_conn_ctrl_0/word[0]$_DFF_PN0_/SCD and 24 more; line_clk to spi_sclk: no bound on the paths to
    u_spi/shift[26]$_DFFE_PN0P_/SCD

The crossing bound cannot hold either, since it counts the input delay::

  13.700   13.700 ^ input external delay
           13.931   data arrival time
            8.500   max_delay
           -5.842   slack (VIOLATED)

The constraints now disable the SCD check arcs (``set_disable_timing -from CLK -to SCD``) on the 32 head
flops alone, found as the SCD pins on the ``in_data`` nets, in func only. The early run accepts it
(``exceptions`` and ``constrained`` pass) and notes that those arcs are not timed.

Shift mode
----------

The first shift report failed by 12.8 ns::

  out_data[6] (output)                  -11.500    1.271  -12.771 (VIOLATED)

The bound on the transmit FIFO words ended on the clock ``line_clk``, which includes the ``out_data`` ports.
A store flop that ends a chain then drives ``out_data`` under an 8.5 ns bound against a 20 ns output delay.
The bound now ends on the line_clk registers' data pins, which is the same set of paths in func.

Results
-------

=======  ===============  ==========  =============  =============  ======  ===========
run      outline (um)     time        func WNS (ns)  shift WNS      TNS     flow repair
=======  ===============  ==========  =============  =============  ======  ===========
place-2  910 x 3,210      267 s       +1.147         +2.672         0       -14.251
place-3  910 x 3,210      318 s       +1.147         +2.672         0       -14.251
place-4  910 x 3,234      88 s        +0.174         +2.625         0       +0.174
place-5  910 x 3,234      252 s       +1.208         +2.733         0       +1.208
place-6  910 x 3,234      286 s       +0.707         +2.395         0       +0.707
=======  ===============  ==========  =============  =============  ======  ===========

``place-4`` ran only the steps after global placement. ``place-3`` differs from ``place-2`` only in the
constraints read at the floorplan, which match nothing new there, so its placement is the same.

The worst func path of ``place-4`` ran from ``u_route_search/in_port[2]`` through a fanout tree into
``u_conn_ctrl_3/sram_men`` (7.768 ns, a nand4_1 driving 96 fF took 1.47 ns). The route search changed
before ``place-5``, whose worst path was the connection bank read (``u_conn_bank_2/u_macro`` A_DOUT[23] at
6.769 ns into ``u_conn_ctrl_2/word[23]``, +1.208 ns). In ``place-6`` the route search's write-back leads
again, into the parity bit of connection bank 0's write word. Three small gates drive long wires there::

  0.463 v u_route_search/wb_out_port[2]$_DFFE_PN0P_/Q (sg13g2_sdfrbpq_1)
  2.795 v u_conn_ctrl_0/_0983_/Y (sg13g2_nand2_1)          119 fF, 1.309 ns
  4.932 ^ u_conn_ctrl_0/_1157_/Y (sg13g2_o21ai_1)           78 fF, 1.013 ns
  6.981 ^ u_conn_ctrl_0/_1168_/Y (sg13g2_nor2_1)            83 fF, 0.879 ns
  7.024 ^ u_conn_ctrl_0/sram_din[62]$_DFF_PN0_/D (sg13g2_sdfrbpq_1)
  0.707   slack (MET)

The worst shift path ends the chain on spi_sclk. Its tail ``u_spi/spi_miso`` is a falling-edge flop, so it
launches at 25 ns into the 20 ns output delay of ``spi_miso`` (+2.395 ns in ``place-6``). In ``place-5`` the
same flop ended chain 13 on ``out_data[13]``::

  25.000 ^ u_spi/spi_miso$_DFF_NN0_/CLK (sg13g2_sdfrbpq_1)
  26.732 ^ u_line_tx/u_scan_out_13/u_mux/X (sg13g2_mux2_2)
  27.005 ^ output1372/X (sg13g2_buf_1)
   2.733   slack (MET)

``place-6`` has 2,834 scan flops in 32 chains, and ``check_flow`` and ``check_floorplan`` pass on it
(utilization 45.5%).

Not run or not checked
----------------------

Hold, the clock tree and routing were not run. The SRAM read above rests on ideal clocks, and its
6.48 ns access leaves about 1 ns, so the SRAMs must be clocked from the same branch as their capture
registers. Shift hold will need buffers between chain neighbours, which the flow does not repair yet.
