repeat-2: two clean builds of one commit give one database
==========================================================

runs/repeat-1.rst traced the spread between clean builds of the 1.0 scripts to the clock tree step, and left
open why the global route stage also differed where the routed databases agreed. A clean build of release
1.1 at e7fad7a then gave a fourth tree (``4_1_cts`` a3a202bc), and its ECO stopped on an antenna diode
(runs/eco-5.rst). This record gives the causes, the fixes and the comparison of two clean builds of the
fixed scripts.

Clock tree
----------

``flow/kx_core/clock.tcl`` now keys each SRAM's capture registers by instance name, and sorts the leaves by
name before the stable sort by count, so that a tie goes to the first leaf by name. Two clock tree stages
from the release run's placement (``3_place`` d7c3a73d), in two build folders at 8 threads, gave the same
``4_1_cts`` (7353b21a), with ``u_conn_bank_1`` on ``clknet_leaf_196_clk_regs``.

Global route
------------

From that one tree, two global route stages gave different databases (b41a8477 and 2e95e09b). Their logs
agreed line for line except for run times, and so did the DEF, the routing guides and every pin's preferred
access points written from them. The stage was cut into its steps in a script of the same commands, with
a database written after each, run twice side by side:

======================================  ===================  ===================
database after                          first run            second run
======================================  ===================  ===================
``route_pre.tcl`` (diodes, legalizing)  d33ec27a             d33ec27a
``pin_access``                          24690b54             24690b54
``global_route``                        8fd6ba0e             8fd6ba0e
``repair_design``, 8 threads            d2098b70             c1975a18
the same with ASLR off                  c1975a18             d2098b70
``repair_design``, 1 thread             4307f40d             4307f40d
``repair_design`` without pin access    e9f64325             e9f64325
======================================  ===================  ===================

The first step that differs is the first repair after ``pin_access``. With address randomization off the two
outcomes only trade places, with one thread they agree, and without the pin access data they agree at 8
threads. Once pin access has run, each cell that a repair adds or moves gets its access points on several
threads, and the order in which they are stored follows the threads. The wiring does not change, which
is why the DEF and the guides agree. Detailed routing computes pin access again, so the routed databases
of repeat-1 agreed.

``flow/kx_core/route_pre.tcl`` now sets one thread at its end, so the rest of the global route stage, its
repairs and ``route_post.tcl`` run on one thread (8.4 minutes, against 3 on 8 threads).
``flow/kx_core/route_eco.tcl`` repairs and legalizes on one thread and routes on the configured count, and
so does the ECO stage (``eco_functional.tcl``).

Thread count and the rest of the scripts
----------------------------------------

Both configurations now set ``override export NUM_CORES = 8``, and the Makefile sets its own count with
``override``, so a command line or a machine with another core count builds the same databases. Every
project script was read for the same kind of fault. No other list is sorted or made unique on object
handles, every dict and ``foreach`` follows the database's own order or names, and no script reads the
time, the load or the machine. ``SYNTH_REPEATABLE_BUILD`` was already set.

``flow/lib/scan.tcl`` walks from each flop's clock pin to a port through at most 16 cells. It runs after
global placement, before the tree, where the deepest clock pin of the design is one cell from its port
(468 flops behind a pair clock gate, one SPI flop behind an inverter, and 2,425 flops on their port's net,
counted on ``3_3_place_gp``). A deeper path stops the flow with FLW 911 instead of leaving a clock out, so
the limit cannot miss a clock on this design and was not changed.

The two builds
--------------

Two clean checkouts of aea0e6e, each with its own empty build folder (``/var/cache`` on the build
machine, linked as ``build``), were started side by side: ``make release-1.1 KX_RUN=release-1.1.1`` in one
and ``make signoff KX_RUN=signoff-9`` in the other (runs/release-1.1.1.rst). Once both had built the 1.0
partition, its views and the top, the databases were compared from the first checkout with::

  make compare-builds OTHER=<build folder of the second checkout>/flow

which runs ``scripts/compare_builds.py`` on the partition's and the top's results folders: the md5 of every
database, netlist, DEF and SDC, of every GDS with the dates of its library and structures set to zero, and of
every SPEF without its date, program and version lines, and the timing lines of the partition's final
report. Both ended in PASS (``43 files, 0 differ`` and ``35 files, 0 differ``). Run before on the partitions of
the release 1.1 build (c86fc25) and of the development base (99e697e), whose trees differ, the same script
found every file from ``4_1_cts`` on different, 21 of 43, and ended in FAIL.

==============================================  ========================  ==================
stage                                           files                     result (md5)
==============================================  ========================  ==================
``kx_core`` synthesis                           1_2_yosys.v, 1_synth.odb  identical a9862341, eebfb43b
``kx_core`` floorplan, macros, taps, grid       2_1 to 2_4, 2_floorplan   identical 8b94330a to 4626d56d
``kx_core`` global placement                    3_3_place_gp.odb          identical 4e8b6b9a
``kx_core`` resizing, detailed placement        3_4, 3_5, 3_place         identical 23df59cb, d7c3a73d
``kx_core`` clock tree                          4_1_cts.odb               identical 7353b21a
``kx_core`` global route                        5_1_grt.odb               identical b3d8b804
``kx_core`` detailed route and routed repair    5_2_route.odb, SPEF       identical c020f2cf
``kx_core`` fill cells, metal fill              5_3_fillcell, 6_1_fill    identical 9e9d5a63, 9fd4f18c
``kx_core`` final                               6_final.odb, .def, .v     identical bc5613aa, 1d6826e7, 4499e66d
``kx_core`` GDS, dates set aside                6_final.gds               identical 8399c50c
``kx_core`` SPEF, header set aside              6_final.spef, 3 views     identical e3aca436
``kx_core`` final report                        26 timing lines           identical (setup +0.26, hold +0.03)
``kx_chip`` synthesis                           1_2_yosys.v, 1_synth.odb  identical f10ef17c, 33064db5
``kx_chip`` floorplan, pads, grid               2_1 to 2_4, 2_floorplan   identical f83abc92 to 79384d01
``kx_chip`` global and detailed route           5_1_grt, 5_2_route        identical 6ec8b120, ae6f0cd4
``kx_chip`` final                               6_final.odb, .def, .spef  identical ae6f0cd4, 97464b9d, c9475852
``kx_chip`` GDS with seal ring and fill         kx_chip.gds, fill parts   identical a7ef8638
==============================================  ========================  ==================

The figures of both builds' sign-off of the 1.0 partition agree as well (setup +0.271 ns func, +3.274 ns
shift, hold +0.019 ns at the fast corner in ``signoff-9``, the same base in the release run).

The same pair had run before at 93c7cf8 (``release-1.1.1`` and ``signoff-8`` at that commit). Its bases
agreed at every stage, and every database equals that of the aea0e6e pair, but the top's synthesized
netlist differed between the two checkouts::

  compare_builds: 1_2_yosys.v: DIFFERS (whole file, 071796fa 128e8f27)
  < (* src = "../../../work/rel_a/rtl/kx_chip.sv:3.8" *)
  > (* src = "../../../work/rel_b/rtl/kx_chip.sv:3.8" *)

The top's synthesis kept Yosys's source attributes, which name the checkout's path. aea0e6e sets
``SYNTH_REPEATABLE_BUILD`` for the top, as the partition had it, and two syntheses of it in different
folders then gave the same netlist (f10ef17c) and the same database as before (``1_synth.odb``
33064db5). The views of the top (``make chip-views``) were not compared, since the release run writes
those of the ECO's variant only.

A build on another machine
--------------------------

A clean checkout of 739afda, built with ``make release-1.1`` on another machine with an empty build
folder, gave the file of the table above at every stage of both levels except one: ``5_1_grt.odb`` was
9246e7cd where this record has b3d8b804. ``5_2_route.odb`` (c020f2cf), ``6_final.odb`` (bc5613aa), every
database of the top, the ECO's sign-off figures and verdicts (``kx_core_eco`` SIGNOFF PASS, setup +0.271
ns, hold +0.073 ns, 15 cells added, 84 nets rerouted; ``kx_chip_eco`` OPEN on 25 of 30 mutants) and the
board timing sheet agreed with the release run.

The global route stage was run again on this machine from the release run's ``4_1_cts`` (7353b21a), alone,
in copies of its build folder, each run held to some of the CPUs or given another environment:

=========================================================  ==================
run                                                        ``5_1_grt`` (md5)
=========================================================  ==================
the four builds of 93c7cf8 and aea0e6e, all 15 CPUs        b3d8b804
CPUs 0 to 3, twice                                         59e4dc3b, 3f3940e8
CPU 0, twice                                               6437a293, aa3759b0
OMP_NUM_THREADS 2, and 15                                  279d0a9a, 279d0a9a
four CPUs shown to the process                             8706a7dc
AVX, AVX2 and FMA off in the C library                     d16eb561
address randomization off, CPUs 0 to 3, twice              59e4dc3b, 59e4dc3b
address randomization off, with CPU 0, 15 OpenMP threads,  b8524397, 531dff56,
four CPUs shown, or one more environment variable          8706a7dc, 53278875
=========================================================  ==================

Every change, even a repeat of the same run under a CPU limit, gives another database, and with address
randomization off two like runs agree while a longer environment alone changes the file. The stage's
result follows the process's memory layout, which differs on another machine. The logs of all runs agree
line for line apart from times. The DEF, the routing guides, every net's guides, every pin's preferred
access points, the block's properties and the order of instances, nets and modules are the same in all of
them. The bytes that differ lie in the pin access data of the cells: each access point keeps a list of the
instance pins that use it, and in about a dozen access points that list holds one entry more or less,
repeated pins of antenna diodes. The list is written by the pin access of detailed routing, which the
stage runs once and then again for the changed cells at each ``global_route -end_incremental`` of the
repairs and the diode insertion, and an update appends to the list without taking out the old entry.
Clearing the pin access of every master in any of the databases above gives one file (0b365603).

Detailed routing computes pin access again for every cell (DRT-0165 in the route log), which is why the
routed databases of the two machines agree. ``flow/kx_core/route_post.tcl`` now clears the cells' pin
access at the end of the stage, before the database is written, so that nothing that depends on the
memory layout is kept. Two runs of the stage with it, on four CPUs and on one, gave the same database
(0b365603), and detailed routing of a cleared database computes its pin access and routes as before. The
release run of 2.0 and the build beside it compare every stage with the fix (runs/release-2.0.rst).
