signoff-12: make signoff without a run name
===========================================

What ran
--------

``make signoff``, with no ``KX_RUN`` and no other argument, ran on a clean checkout of 2949a23 with an empty
build folder, from 01:13 to 03:22 (129 minutes, 8 threads, nothing else running but one CI run of 4 minutes
at the start). The run took its name from the commit, ``2949a23``. The partition's flow inputs are those of
release 3.0.

At 2022e83 the same command built the partition and then stopped on ``test -n ""``, since ``KX_RUN`` was
empty, before either sign-off started. 2949a23 gives ``KX_RUN`` the commit as its default and checks the name
when make starts.

Verdicts
--------

::

  SIGNOFF PASS kx_core: 30 passed; not applicable: frozen, rebuilt, levels, faults
  OPEN  mutants      1 of 2 items passed, 596 s
        fail all: 80 % (at least 85), 24 of 30 caught (0 others proved equivalent, 3 set aside)
  SIGNOFF OPEN kx_chip (not signed off): 30 passed; open: mutants; not applicable: frozen, rebuilt, faults

``make`` ended with status 0. Every one of the project's own checks passed (``scan-sim``, ``reset-sim``,
``latency-note``, ``chip-layers``, ``check-floorplan``, ``flat-timing``, ``em-check`` and its I/O supply
check), and ``board-timing`` gave 0 missed.

The chip's draw caught one fewer than in ``signoff-11``. Its survivors are those of ``signoff-11`` (0, 5, 9,
26 and 28) and mutant 32, whose proof ran into its 20 s CPU limit::

  prlimit --cpu=20 --core=0 yosys-abc -c '... dprove -r -m -j -F 2 -V 0 -A 8 -E 500'
  235 : ... 1 3 5 5 6 6 3 3 11 14 9 6 8 6 2 1 3 3 4 4 7 7 8 9 8 5 9 51    189    78     13.29 sec

In ``signoff-11`` the command counted one mutant of the same draw as proved equivalent. The bench's verdicts
repeat from run to run, so that mutant can only be 32, the one mutant here that is neither caught nor a
survivor of ``signoff-11``. ``signoff run signoff/kx_chip.toml --only lock,design,bench,mutants``, run
alone afterwards, proved it so::

  Networks are equivalent.  Time =    18.64 sec
  fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent, 3 set aside)

The proof needs 18.6 s of its 20 s limit on a quiet machine, so the draw gives 24 or 25 with the machine's
load. The CI run at the start of this run gave 24 as well. signoff/pending now gives both figures and the
reason for 32.

Figures
-------

====================================  =============================  =============================
figure                                ``signoff-12``                 ``signoff-11``
====================================  =============================  =============================
``kx_core`` setup, func / shift (ns)  +0.520 / +3.466                +0.520 / +3.466
``kx_core`` hold, fast corner (ns)    +0.073                         +0.073
placed cells, utilization             27,439, 49.7%                  27,439, 49.7%
wire length (um)                      2,189,925                      2,189,960
power, kx_core / kx_chip (mW)         55.555 / 56.053                55.556 / 56.054
static IR drop, kx_core / kx_chip     0.064% / 0.443%                0.064% / 0.443%
worst hop slack (ns)                  +0.637                         +0.637
mutants, partition / chip             26 of 30 / 24 of 30            26 of 30 / 25 of 30
====================================  =============================  =============================

The partition is the same file as that of ``signoff-11`` at every stage up to ``5_1_grt.odb`` (md5
df789328), and a different one from ``5_2_route.odb`` on (cf3257ec, against 5fd33598 in ``signoff-11`` and
32c72738 in the second 3.0 build). The routed repair's incremental global route gave 227,936 guides, as in
``signoff-11``. The worst setup path is the same (``u_route_search/wb_out_port[2]`` to
``u_conn_ctrl_0/sram_din[63]``), +0.519877 ns against +0.519762 ns, and the board timing sheet differs from
that of ``signoff-11`` in one figure (``scan_en`` hold 0.779 ns against 0.780 ns).

Not checked
-----------

Why the routed partition differs from build to build while its figures agree to 1 ps was not analysed.
The committed board timing sheet stays that of ``signoff-11``, the release run.
