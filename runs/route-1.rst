route-1 to route-6: clock tree, routing and port budgets of kx_core
====================================================================

These runs took ``kx_core`` (PATH_UNITS 3, RTL of 10:25) from placement to a routed database. The
placement is that of ``make place`` at 10:26 (4 min 40 s, flow WNS +1.183 ns). ``route-1`` ran ``make grt``,
and the later runs started again at the clock tree or at global routing with ``make resume FROM=cts`` or
``FROM=grt``, since the flow's synthesis depends on the constraints file and an edit of the constraints
would otherwise start the partition again from the RTL. Figures are the flow's own, in its two corners
(slow_1p08V_125C and fast_1p32V_m40C), from its logs.

Clock tree
----------

``flow/kx_core/clock_pre.tcl`` takes the clock pins of the 12 SRAMs off their nets before the tree is built,
and ``flow/kx_core/clock.tcl`` hangs each back on a leaf net that clocks the registers taking its read data
straight from its pins. Every SRAM found a leaf with room below the fanout limit, so no buffer had to be
copied::

  SRAM clock: u_conn_bank_0/u_macro on leaf clknet_leaf_182_clk_regs with 64 capture registers
  SRAM clock: u_ingress_bank_1/u_macro on leaf clknet_5_10_0_pair_clk\[1\] with 16 capture registers

The four bank-pair gates (``u_pair_gate_k/u_cell``, sg13g2_slgcp_1) stay where placement put them; the tree
builder gives them a branch of their own from ``clk`` and builds a tree under each. Leaves have at most 8
sinks (``CTS_CLUSTER_SIZE = 8``, ``CTS_BUF_DISTANCE = 100``), except on ``spi_sclk``, whose 119 sinks are too few
for sink clustering: two of its leaves drove 16 flops each. ``clock.tcl`` splits such a net and gives each
further group of 8 a copy of the leaf's buffer on the same parent net.

Mean register latency from ``clock.tcl`` (placement parasitics), against the 0 to 2.5 ns that the port
budgets in ``constraints/kx_core.sdc`` assume:

==========  =========  ==========  =========
clock       registers  slow (ns)   fast (ns)
==========  =========  ==========  =========
clk         2,312      2.662       1.422
line_clk    403        1.518       0.787
spi_sclk    119        1.125       0.656
==========  =========  ==========  =========

Only ``line_clk`` and ``spi_sclk`` carry port budgets, and both lie inside the assumed range.

Unbuffered scan enable
----------------------

The first global route reported slews of 197 ns on every SCE pin. ``scan_en`` reached 2,834 scan flops and
``test_mode`` 51 reset bypasses without a buffer, since the case analysis of ``func`` holds both constant and
every repair skips them. ``clock.tcl`` now lifts that case analysis, runs ``repair_design`` with 30% slew and
20% load margin (the routed wires are longer, and no later repair sees these nets), and reads the
constraints again. The two nets took 517 buffers in ``route-2``.

Port budgets
------------

With the tree built, 10 line outputs still missed hold at the fast corner after repair::

  out_data[10] (output)                   2.339    2.218   -0.121 (VIOLATED)

behind four delay cells, while setup at the slow corner had only 0.665 ns left on the same path. The output
hold budget was derived with the wrong sign: the output pad delays the data on its way to the pin, so it
relaxes the hold at the partition's pin, and ``output min = chip min + d_clk + d_out + L(min)``, not minus.
With the chip's 0.0 ns that gives +1.4 ns for ``out_data`` and ``out_fp`` (was -1.5) and +0.8 ns for
``spi_miso`` and ``spi_miso_en`` (was -0.9). The input minimums were rounded inwards (-0.504 to -0.5) and are
now -0.6 and -2.6 ns. The derivation in the constraints carries the measured latencies.

``signoff/kx_core.toml`` still asks for output minimums of at most -1.5 and -0.9 ns under
``[[timing.port]]``, so its ``sdc`` check will fail on the corrected constraints until those two figures
follow (1.4 and 0.8).

Global route
------------

Global routing uses Metal2 to Metal5 with adjustments of 0.65 on Metal2, 0.5 on Metal3 and 0.15 above, set
in ``flow/kx_core/route_pre.tcl`` so that the placer keeps its own. Signal pins and wires start on Metal2;
Metal1 carries the cell pins and the rails. The same script puts an sg13g2_antennanp beside each of the 41
input pins, since the top's wires end there and its abstract of the partition has no antenna figures.

The router cleared its overflow in 12 extra iterations in every run (usage 23.6%, Metal2 46%)::

  Total          1334774        314416           23.56%             0 /  0 /  0

``repair_antennas -ratio_margin 30`` in ``route_post.tcl`` found 230 violations and cleared them with 113
jumpers and 324 diodes in ``route-3``. The diodes load long nets at the end of fanout trees, and setup fell
from met to -0.18 ns at global route, on the slot state of ``u_timing`` into a connection controller::

  3.59 ^ u_timing/state[0]$_DFF_PN1_/CLK (sg13g2_sdfrbpq_1)
  9.60 v u_conn_ctrl_0/place7456/X (sg13g2_buf_1)        (nine buffers from u_timing)
 11.17 ^ u_conn_ctrl_0/_1391_/Y (sg13g2_nor2_1)          1.56 ns
 -0.18   slack (VIOLATED)

``route-4`` repairs slew and timing again after the diodes. The repair's first form stopped on
``EST-0104`` (inconsistent parasitics state) until a placement estimate was made before the global-route
one. It took the endpoint from -0.818 to -0.179 ns and could go no further.

Detailed route and extraction
-----------------------------

``route-4`` routed clean in 6 min 51 s (8,467 markers after the first pass, none after the fifth), with fill
placed before detailed routing. Two things failed on the routed database:

* ``check_antennas`` found 25 nets (28 pins) over the limit, which the repair at global route with 30%
  margin had not foreseen. The repair after detailed routing needs free sites for its diodes, so fill now
  comes after it (the flow's own order), with ``MAX_REPAIR_ANTENNAS_ITER_DRT = 3``.
* Extracted at the slow corner (capacitance scaled by 1.12, as sign-off does), setup failed by 1.986 ns,
  TNS -9.1 ns, with slews up to 4.3 ns, all in ``u_conn_ctrl_0`` and ``u_conn_ctrl_3``::

    3.466 v u_route_search/wb_out_port[1]$_DFFE_PN0P_/Q (sg13g2_sdfrbpq_1)
    5.895 v u_conn_ctrl_0/place7435/X (sg13g2_buf_1)
    9.212 ^ u_conn_ctrl_0/_0993_/Y (sg13g2_o21ai_1)        291 fF, slew 4.281 ns
   12.526 ^ u_conn_ctrl_0/sram_din[62]$_DFF_PN0_/D (sg13g2_sdfrbpq_1)
   -1.986   slack (VIOLATED)

The driver sits north of ``u_conn_bank_1`` and its loads in the channel between connection banks 0 and
1, where bank 0's pins face. The global route takes the net round the east end of bank 1 (about 1.2 mm,
two thirds on Metal5), and the extracted capacitance of such a net is about twice what the platform's
per-layer figures give. Repair at global route therefore left it on an o21ai_1.

Two changes followed. ``route_post.tcl`` repairs after the antenna diodes against raised wire
capacitance (Metal2 and Metal3 by 1.3, Metal4 by 1.5, Metal5 by 2, from that net), and restores the
platform's figures for its report. ``flow/kx_core/route_eco.tcl`` (``POST_DETAIL_ROUTE_TCL``) extracts the
routed design, repairs slew, setup and hold on the extracted parasitics, takes the wires off every net of
a new, moved or resized cell, and routes them again. On the ``route-4`` database alone that repair took the
slack from -1.986 to -0.506 ns (it can't rebuffer a net that carries extracted parasitics: RSZ-0075).
With the raised capacitance, ``route-6`` ended global routing at +0.700 ns (platform figures), after
174 more buffers on 154 nets.

Results
-------

=======  ========================================  ========  ============  =======  =======  ====================================
run      change                                    CTS hold  hold buffers  GRT WNS  GRT TNS  stopped at
=======  ========================================  ========  ============  =======  =======  ====================================
route-1  tree, SRAMs on their leaves               -0.083    1,379         -0.13    n/a      antenna repair over 3 min on scan_en
route-2  scan_en and test_mode buffered            -0.084    1,390         0.00     0.00     output hold, at detailed route
route-3  output hold budget corrected              +0.100    1,244         -0.18    -0.61    diodes' load, at detailed route
route-4  repair after the diodes                   +0.100    1,323         -0.179   -0.449   extracted -1.986 ns, 25 antenna nets
route-5  fill after routing, antenna repair        +0.100    1,323         -0.179   -0.449   detailed routing, by hand
route-6  raised capacitance, routed repair         +0.100    1,358         +0.700   0.000    finished (GDS)
=======  ========================================  ========  ============  =======  =======  ====================================

The CTS figures are after repair with placement parasitics and a hold margin of 0.1 ns (worst hold slack,
in ns). Hold buffers count the tree step and the global route step together; ``route-6`` added 6 more in
its routed repair.

In ``route-6`` detailed routing, two rounds of antenna repair (26 and then 1 violating nets) and the routed
repair took 21 min 7 s, and the run from global routing to the GDS 30 min 26 s. Extracted before the
routed repair, setup was already met (+0.377 ns) and hold missed by 0.098 ns. The repair resized 12
cells, added 8 buffers for slew and 6 for hold, and rerouted 31 changed cells. The router ended with no
marker and ``check_antennas`` with no violation.

Final figures of ``route-6``, extracted, one corner per session (``func`` and ``shift``):

=====================  ================  ================
figure                 slow_1p08V_125C   fast_1p32V_m40C
=====================  ================  ================
setup WNS func         +0.221 ns         +3.970 ns
hold WNS func          +0.004 ns         +0.000 ns
setup WNS shift        +2.817 ns         +4.027 ns
hold WNS shift         -0.090 ns         -0.116 ns
TNS (setup)            0                 0
clk latency (mean)     2.524 ns          1.133 ns
line_clk latency       1.358 ns          0.601 ns
spi_sclk latency       0.854 ns          0.372 ns
=====================  ================  ================

The worst func setup path is the write word of ``u_conn_ctrl_3`` (``sram_din[62]``). The flow's own
final report (unscaled extraction, both corners in one session) reads +0.74 ns setup, no slew,
capacitance or fanout violation, and ``report_clock_skew`` 2.59 ns latency on ``clk``.

Shift timing was read with the constraints as they now stand. Before, every in_data pin was timed against
``line_clk`` in shift, and the 26 chains on ``clk`` failed hold by up to 1.197 ns, since their heads are
clocked about 1.2 ns later than ``line_clk`` registers. In shift each in_data pin now counts from the clock
of the chain it feeds. The remaining misses are on the chain heads' scan data pins, which the flow never
repairs (func disables their checks). ``clock.tcl`` now puts an sg13g2_dlygate4sd3_1 in front of each of
the 32 heads; on the ``route-6`` tree database that inserted 32 cells, and shift hold with placement
parasitics read +0.102 ns at the slow corner. It has not yet gone through routing.

Views for the top
-----------------

``make core-views`` writes, from ``6_final.odb``, into ``build/flow/results/ihp-sg13g2/kx_core/base/views/``:
the abstract ``kx_core.lef``, the netlist ``kx_core.v`` (without fill), and for each of slow_1p08V_125C,
typ_1p20V_25C and fast_1p32V_m40C a Liberty model ``kx_core_CORNER.lib`` and the parasitics
``kx_core_CORNER.spef``. Each corner runs in an OpenROAD session of its own with only that corner's
libraries (the SRAMs' -55 C view stands in at the fast corner), and the model is written from the func
constraints without the driving cell of the inputs. The three models differ as they should, for
example 2.03 ns and 0.91 ns from ``line_clk`` to ``out_data[0]`` at the slow and the fast corner. The run
took 2 min 12 s.

Not run or not checked
----------------------

The flow times ``func`` only; shift is read afterwards. The raised capacitance for the post-antenna repair
rests on one net, not a correlation over the design. The views were written from the ``route-6``
database; nothing at the top has read them yet.
