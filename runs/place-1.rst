place-1: first placement of the full RTL
=========================================

``make place`` ran synthesis, scan replacement, floorplan, grid and placement of the real ``kx_core``
(PATH_UNITS 3) in 4 min 34 s. The core is sized by the connection banks, not by area: 884.5 um of core
width for a 784.48 um bank and two 50 um channels, against 774.8 um at 52% utilization. Placed
utilization is 45.8%. 2,830 flip-flops were replaced by sg13g2_sdfrbpq_1 and stitched into 32 chains
(25 on ``clk``, 6 on ``line_clk``, 1 on ``spi_sclk``).

Cause
-----

The first slow-corner report failed by 14.3 ns::

  u_spi/shift[28]$_DFFE_PN0P_/SCD (sg13g2_sdfrbpq_1) 11599.345 11613.636  -14.291 (VIOLATED)
  u_route_search/word[130]$_DFFE_PN0P_/SCD (sg13g2_sdfrbpq_1)    7.892   13.942   -6.051 (VIOLATED)

Every failing endpoint was a scan data pin fed from ``in_data`` (the chain heads). The Liberty setup
arcs of the scan flop's SCD pin do not depend on SCE, so ``set_case_analysis 0 scan_en`` leaves them
timed in the functional mode.

Fix
---

``constraints/kx_core.sdc`` drops the setup and hold checks to SCD pins in ``func`` only, with the reason
above it. The ``shift`` mode keeps them.

========  ========  ========
          WNS (ns)  TNS (ns)
========  ========  ========
before    -14.291   -168.1
after     +0.986    0.000
========  ========  ========

Worst path after the fix (slack +0.986 ns)::

  Startpoint: u_timing/phase[0]$_DFF_PN0_
  Endpoint: u_egress_ctrl_1/next_b[6]$_DFFE_PN0P_
     6    0.101    0.640    0.747    0.747 ^ u_timing/phase[0]$_DFF_PN0_/Q (sg13g2_sdfrbpq_1)
     8    0.081    0.520    0.649    1.396 ^ place7872/X (sg13g2_buf_1)
     8    0.129    0.820    1.013    4.282 ^ place7866/X (sg13g2_buf_1)
     7    0.047    0.302    0.403    6.288 ^ u_egress_ctrl_1/place7201/X (sg13g2_buf_1)
     1    0.004    0.087    0.326    6.955 v u_egress_ctrl_1/_274_/X (sg13g2_mux2_1)

The slot phase fans out to every bank controller, and the fanout limit of 8 turns it into a chain of
seven buffers. The path meets the target with 0.99 ns to spare.

Not run or not checked
----------------------

The timing-driven repair in the placement (``flow/kx_core/eco.tcl``) still worked on the false scan
paths, because the fix came after the run. Hold, the clock tree, routing and the ``shift`` mode were not
run. ``make early`` was not run, since ``signoff/kx_core.toml`` names other file paths.
