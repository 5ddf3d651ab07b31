repeat-1: where two builds of one commit part
==============================================

Three clean builds of the same flow files gave ``kx_core`` setup slack of +0.492, +0.262 and +0.136 ns on
the same write-back path, and fast-corner hold of +0.034 to +0.015 ns. The ECO of release 1.1 starts from
the database that make rebuilds, so this spread is a defect of the 1.0 flow scripts.

Stage by stage
--------------

The md5 sums of every stage's database were compared across three clean builds: ``signoff-7`` (81e21b1),
``release-1.0`` (a1d5ed1) and the release run (7a5537d). Between those commits only the testbench and the
documents changed, so every stage has the same inputs.

==========================  =========================================================
stage                       result
==========================  =========================================================
1_synth to 3_place          identical in all three builds
4_1_cts                     differs (``signoff-7`` e12bbb84, release run a74c2c8a)
5_1_grt                     differs between ``release-1.0`` and the release run
5_2_route, 6_final          identical between ``release-1.0`` and the release run
6_final.gds, SPEF           differ in their headers only, where the trees agree
==========================  =========================================================

The clock tree step is the first that differs. The two CTS logs agree line for line up to the project's own
``flow/kx_core/clock.tcl``, which hangs each SRAM's clock pin on the leaf that drives most of its capture
registers. From there they part::

  SRAM clock: u_conn_bank_1 on leaf clknet_leaf_270 (64 capture registers)     signoff-7
  SRAM clock: u_conn_bank_1 on leaf clknet_leaf_261 (64 capture registers)     release run

``u_egress_bank_2`` (leaf 5_21 or 5_20) and ``u_egress_bank_3`` (5_30_0 or 5_28_0) differ the same way,
and hold repair then works on a different tree (809 or 810 endpoints).

Cause
-----

``clock.tcl`` gathers an SRAM's capture registers with ``lsort -unique`` on the instances' SWIG handles
(for example ``_0065389d02560000_p_odb__dbInst``). A handle holds the object's heap address, so the order
of the list follows the memory layout of the session. The leaves are then ranked by their count of capture
registers with a stable sort, and where two leaves have the same count the first one met wins. Each of the
three SRAMs above has such a tie (two leaves with 4, 3 and 4 registers), so the choice of leaf, and with it
the SRAM's clock arrival and the whole repair after it, depends on heap addresses.

Two fresh CTS runs of the release run's placement (4 threads, 48 s each), with the list dumped inside
``clock.tcl``, confirmed it: the trees before ``clock.tcl`` were identical (same md5) and the register lists
came in different orders. That pair happened to pick the same leaves and gave identical ``4_1_cts``
databases, which is why the spread shows only between some builds.

A fourth clean build, at 99e697e for the development of the 1.1 ECO (runs/eco-4.rst), gave another tree
(``4_1_cts`` 127b23c4) with ``u_conn_bank_1`` on ``clknet_leaf_266``, and setup +0.181 ns and hold
+0.0245 ns on the ECO's own extraction. Whether leaf 266 ties with the other two on that build was not
checked. The base of the release run ``release-1.1`` (c86fc25) repeated the 1.0 release run's tree
(``4_1_cts`` a74c2c8a, ``u_conn_bank_1`` on ``clknet_leaf_261``) from the same placement (``3_place``
d7c3a73d, the same as the development base above).

Fix
---

``clock.tcl`` must sort the capture registers by instance name, and break a tie in the leaf ranking by leaf
name (``lsort -dictionary`` on the names before the stable sort by count). Release 1.1 keeps the 1.0 scripts
frozen, so the fix goes into the next base revision. Until then the spread stands: a clean build can land
anywhere in the range above, and the 1.1 ECO repairs hold to its own margin on whatever base it is given.

Not checked: whether the global routes of ``release-1.0`` and the release run differ for another reason as
well. Their routed and final databases are identical, so the difference in ``5_1_grt`` did not reach the
layout.
