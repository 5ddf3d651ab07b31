checks-3: connection-to-write latency
=====================================

``make latency-note`` (``scripts/latency_note.tcl``) measures, on a routed ``kx_core``, the latency from
the fabric read of connection bank k to the writes of egress bank k and the setup slack of every hop on
the way. It reads the slow-corner Liberty, the database (``LATENCY_ODB``, default ``6_final.odb`` of
``build/flow``), the run's SPEF beside it with the capacitance scaled by 1.12 (or an extraction with the
kit's rules when there is no SPEF) and ``constraints/kx_core_func.sdc``, with propagated clocks. It prints
one row per bank pair and ends with PASS or FAIL, with a non-zero exit on failure. A missing database or
constraints file, or a session that ends without the PASS line, fails.

The stages are found from the macro pins. The script follows the fanout of ``u_conn_bank_k/u_macro``
stage by stage and the fanin of ``u_egress_bank_k/u_macro`` back, keeps the cells found both ways inside
the pair's pipeline modules (``u_conn_ctrl_k``, ``u_ingress_ctrl_k``, ``u_fabric``, ``u_egress_ctrl_k`` and
the three macros), and groups each register bus into one stage. The route search is left out this way,
although its disconnect fill also reaches the egress bank. Several stages load only in one phase of the
slot, so the stage count alone does not give the cycles. For each stage and each phase the script sets
``u_timing/phase`` by case analysis and finds which sources still reach the stage over enabled arcs. It
then walks every stage path from the read (edge T, at the end of a phase 0 cycle) and takes the next edge
in a load phase at each hop. The write edges are those at which a path reaches the bank's address or enable
pins, and the latency is the last of them. The data must reach ``A_DIN`` by the first write and stay until
its register reloads. The slack of a hop is the worst setup slack from the source stage to the data pins
of the next stage, taken without the case analysis, and the hops are grouped by the edge that captures
them.

Routed run
----------

``make latency-note BUILD=/var/cache/kx-build/flow_n2`` on the database of ``route-7`` (``PATH_UNITS`` 2),
49 s on 2 threads. Slack in ns, at the slow corner.

====  =======  ========  ====  ====  =====  =====  =====  =====  =====  =====  =====  =====
pair  latency  writes    data  held  T+1    T+2    T+3    T+4    T+5    T+6    T+7    worst
====  =======  ========  ====  ====  =====  =====  =====  =====  =====  =====  =====  =====
0     7        T+6, T+7  T+6   T+8   0.991  2.282  1.347  1.347  2.023  6.480  6.480  0.991
1     7        T+6, T+7  T+6   T+8   0.965  2.134  1.356  1.356  2.838  6.136  6.136  0.965
2     7        T+6, T+7  T+6   T+8   0.960  1.970  1.341  1.341  3.066  5.803  6.797  0.960
3     7        T+6, T+7  T+6   T+8   1.121  1.224  1.332  1.332  2.570  6.559  6.559  1.121
====  =======  ========  ====  ====  =====  =====  =====  =====  =====  =====  =====  =====

::

  latency_note: pair 3  T+2  u_conn_ctrl_3/word                     -> u_fabric/slot_valid                      1.224
  latency_note: pair 3  T+2  u_conn_ctrl_3/word                     -> u_ingress_bank_3/u_macro                 5.060
  latency_note: PASS: every bank pair writes 7 cycles after the read, worst slack 0.960 ns

Every pair writes port 2k at T+6 and port 2k+1 at T+7, with the fabric's bytes at the bank from T+6 to the
reload at T+8, as in the datapath pipeline of the specification. The worst hop of every pair is the read of
the connection bank into its pin register (about 1 ns). Of the hops that cross the core, the tightest is
the parity check of the word into ``u_fabric/slot_valid`` (T+2), not the ingress address (4.6 to 5.5 ns).
The ingress read into its pin register (T+3 and T+4) is the same set of paths at both edges, so it has
the same slack.

Bad inputs
----------

===============================================  ===================================================
input                                            result
===============================================  ===================================================
func constraints with ``clk`` at 7.0 ns          FAIL, negative slack on every pair, worst -0.613 ns
``LATENCY_ODB=/nonexistent/6_final.odb``         FAIL, no database
===============================================  ===================================================

The 7.0 ns clock was set by a copy of ``kx_core_func.sdc`` with one more ``create_clock`` line, given as
``LATENCY_SDC``, on the same database.

::

  latency_note: 2     7        T+6,T+7  T+6    T+8       -0.613   0.397  -0.233  -0.233   1.492   4.229   5.223  -0.613
  latency_note: FAIL: pair 0 has negative slack (-0.582 ns); pair 1 has negative slack (-0.608 ns); pair 2 has negative slack (-0.613 ns); pair 3 has negative slack (-0.453 ns)
  latency_note: FAIL: no database /nonexistent/6_final.odb

What is not checked
-------------------

Only setup at the slow corner is reported, with no hold and no other corner. The trace sees stages and load
phases, not which bits of a read carry which port, so a path whose bytes come from the other read of the
ingress bank (it reaches the egress bank at T+9) is dropped as outside the data window rather than shown
to be dead. A database with a pipeline register removed was not tried, so the latency check itself has
been seen to fail only through its inputs. The default ``build/flow`` database is the older three-unit run
and was not measured.
