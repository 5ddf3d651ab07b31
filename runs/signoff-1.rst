signoff-1: full sign-off of the routed kx_core
==============================================

``signoff run signoff/kx_core.toml --out build/signoff_core_full -j 8`` judged the ``route-6`` partition:
``1_2_yosys.v`` from synthesis, ``6_final.odb`` and ``6_final.gds``, all from the RTL of 10:25, with
``constraints/kx_core.sdc`` as it now stands (it started at 12:03).

Verdict
-------

The run fails: ``slack``, ``electrical``, ``sdc`` and ``mutants`` fail, and every other check that
finished passes. The ``drc`` check did not finish. The front-end, back-end and well decks and six of the
seven tiles of the extra rules ended with no marker, and the process ended while the last tile of the
extra rules was still running, after 34 minutes, so the run wrote no ``report.json`` and no verdict line.
``goals``, ``levels``, ``record`` and ``faults`` come after ``drc`` and were not reached.

Failing checks
--------------

=============  ====================================================  ================================
check          figure                                                cause
=============  ====================================================  ================================
slack          shift hold -0.116 ns (fast), -0.102 (typical),        chain heads' scan data pins
               -0.090 (slow); 25, 15 and 8 endpoints
electrical     32 in_data pins meet logic with no buffer             chain heads' scan data pins
sdc            output minimums 1.4 and 0.8 ns, limits -1.5 and -0.9  partition limits in the toml
mutants        21 of 30 caught (70%, at least 85%)                   the bench, not the layout
=============  ====================================================  ================================

The two first rows share one cause. Stitching hangs the scan data pin (SCD) of the first flop of chain k
straight on the in_data[k] net, beside the input buffer of the functional path. Func disables the checks
of those 32 pins, since a line_clk input can't meet a crossing bound into a clk register, so no repair
ever saw them. In shift they miss hold by up to 0.116 ns::

  fail hold/shift/fast_1p32V_m40C: -0.11576 ns (at least 0), in_data[31] to u_conn_ctrl_3/word[0]$_DFF_PN0_/SCD;
    25 of 6244 endpoints miss, by 1.068 ns in all
  fail port_buffers: 32 ports meet logic with no buffer or pad between: in_data[0], in_data[10], ...

``flow/kx_core/clock.tcl`` now puts an sg13g2_dlygate4sd3_1 between each in_data pin and its chain head,
ahead of the hold repair, and ``constraints/kx_core.sdc`` finds the heads behind that cell in both modes.
On the ``route-6`` tree database the step inserted 32 cells, the constraints found all 32 heads in func
and referenced 26 in_data pins to ``clk``, 5 to ``line_clk`` (with ``in_fp``) and 1 to ``spi_sclk`` in shift,
and shift hold read +0.102 ns at the slow corner with placement parasitics. The partition has not been
routed again with it, so both failures stand for this run.

The ``sdc`` failure follows from the output hold budgets of ``route-1.rst``: the constraints now give the
derived +1.4 ns (line outputs) and +0.8 ns (SPI outputs), and the ``[[timing.port]]`` entries of
``signoff/kx_core.toml`` still ask for at most -1.5 and -0.9 ns. Those entries are not changed here.

Passing checks
--------------

lock, design, size, structure, equiv (compared with ``scan_en`` and ``test_mode`` at 0), rtl, crossings,
placement, grid, macros, routing, antenna, parasitics, corners, clocks, constrained, exceptions, power,
ir, lvs, bench (16 runs), gatesim (22 items) and coverage pass. ``frozen`` and ``rebuilt`` have nothing to
judge. The crossings check lists ``u_regs.rd_data``, ``rst_n`` and ``spi_cs_n`` as taken on their written
reasons and not verified.

Figures
-------

Worst slack from the sign-off reports (ns):

=====  =================  ================  ================  ================
mode   check              slow_1p08V_125C   typ_1p20V_25C     fast_1p32V_m40C
=====  =================  ================  ================  ================
func   setup              +0.221            +3.594            +3.970
func   hold               +0.004            +0.033            +0.001
shift  setup              +2.817            +3.593            +4.027
shift  hold               -0.090            -0.102            -0.116
=====  =================  ================  ================  ================

Func hold holds by a few picoseconds only (``spi_miso_en`` and ``u_egress_bank_3`` data inputs at the fast
corner), although the flow repaired it with a 0.1 ns margin: the routed repair works on one extraction,
and the margin was spent in the rerouting after it. The static drop on VDD is 0.05% (0.58 mV), fed from
the TopMetal1 pins. The design has 16,964 logic cells against the 60,000 planned.

Not run or not checked
----------------------

``drc`` had not finished (see above). ``goals``, ``levels``, ``record`` and ``faults`` come after it in the
same run. The mutants that survived are listed in ``build/signoff_core_full/mutants/mutants.csv``; one of
them (a scan output mux input stuck at 0) shows that no run of the bench shifts a scan chain. The top
has not yet been timed with the views of this partition.
