Kaolinite-DXC integration notes
===============================

The chip ``kx_chip`` is a ring of 96 pads around one instance (``u_core``) of the hardened partition ``kx_core``, which holds all logic and the 12 SRAMs. The top has no standard cells and no registers of its own. It joins the pads to the partition's pins on Metal2 to Metal5, feeds the partition's supply pins from a core ring and TopMetal2 straps, and adds the seal ring and fill. ``kx_core`` is signed off: the release run ``release-1.0`` gave SIGNOFF PASS at the partition, with 29 checks passed. ``kx_chip`` is not signed off, because its mutant draw stays open at 25 of 30 caught where the bar is 26, as the README lists.

``release-1.0`` is ``make signoff`` on a clean checkout of commit 7a5537d (runs/release-1.rst), and every figure below comes from that run.

Release 3.0 is a new layout of both levels. Its RTL restarts the ingress column count on a frame flag in its place, so that a frame moved by one line clock or a stray ``in_fp`` on a low nibble no longer moves every connection to its neighbouring column, and the ID register reads revision 0x04. Pins, pin shapes, supply pins, outline, pads, package leads and die are those of 2.0. What changes for you:

- The board drives ``spi_mosi`` and ``spi_cs_n`` from the falling edge of ``spi_sclk`` (mode 0), and the chip meets them up to 80 ns after it, that is 20 ns before the rising edge that captures them. The board timing sheet now gives these inputs as the latest and the earliest change after the falling edge. ``spi_cs_n`` must fall only while ``spi_sclk`` is low and one SPI period after its last falling edge, as the interface states.
- The partition's timing views count the SPI input budgets from the falling edge, and the path from ``spi_cs_n`` to ``spi_miso_en`` has 9 periods. A top that times the partition from its own SDC must carry the same two exceptions (constraints/kx_chip.sdc).
- The chip's core ring is TopMetal2 on all four sides, and its TopMetal1 appears only where a connection passes under the other net's side (doc/floorplan.rst, Power). The ring stands 4 um further from the partition than in 2.0.
- The figures of 3.0 are those of run ``signoff-11`` (runs/signoff-11.rst).

Release 2.0 is a new layout of the partition from RTL that holds the change of 1.1 (``out_fp`` high for both nibbles of column 0) and reads ID revision 0x03. Its pins, pin shapes, supply pins and outline are those of 1.0, and so are the chip's pads, package leads and die, so a top that integrated the 1.0 views needs only the new views and GDS, which ``make signoff`` writes to ``build/views`` as for 1.0. What changes for you:

- The partition's netlist holds 2,431 spare cells in 143 groups (names ``spare_G_KIND_K``) and 16 revision tie cells (``u_regs/u_revision``). Keep them in every netlist, LVS and equivalence run: their inputs are tied, their outputs are open, and the spare flip-flops are clocked by ``clk``, held in reset and in no scan chain. The scan chains are as in 1.0 (31 chains, 2,890 flops).
- The clock tree is new, with the spare flip-flops on ``clk``, so the clock arcs and the insertion delay of the timing views differ from those of 1.x. The base keeps at least +0.05 ns of hold slack and +0.10 ns of setup slack inside the partition (+0.116 ns and +0.877 ns in ``release-2.0``, runs/release-2.0.rst, where the other figures of 2.0 are given). The partition draws 55.3 mW on the workload, 3.2 mW more than 1.x, most of it in the clock.
- The revision field can be stepped by a metal fix, which changes only the partition's Metal1 to Metal5 and via masks and keeps every pin. No fix of 2.0 was made, and 3.0, a new layout, reads 0x04.

Release 1.1 changes only the function of ``out_fp`` (high for both nibbles of column 0) and the ID register's revision field (0x02), by an ECO on the routed 1.0 partition (runs/eco-4.rst). Its partition keeps every pin, pin shape, supply strap and the outline of 1.0, and its views stand in the same places under the flow variant ``eco_1_1`` (``build/flow/results/ihp-sg13g2/kx_core/eco_1_1/views/``), collected with the chip's in ``build/views_1_1`` by ``make release-1.1`` at its commit (c86fc25; the target and the ECO's files left the head with 2.0). The figures below are those of ``release-1.0``; runs/release-1.1.rst gives those of 1.1. A top that integrated the 1.0 views needs only the new views and GDS.

Release 1.1.1 is the design of 1.1, built by scripts that give the same database on every build. Its partition has another clock tree than that of ``release-1.0``, so its clock arcs, hold margins and the figures below that come from the tree differ slightly (runs/release-1.1.1.rst gives them). The pins, pin shapes, supply straps and outline are those of 1.0. Take the views and GDS of 1.1.1 from ``build/views_1_1`` of its release run.

Integrating the partition
-------------------------

Views
~~~~~

``make core-views`` writes the views of the routed partition from its database (``6_final.odb``) into ``build/flow/results/ihp-sg13g2/kx_core/base/views/``, and ``make chip`` reads them from there together with the partition's GDS beside the database. In ``release-1.0`` the top and both sign-off runs used the views that the same run wrote.

``make views`` collects the hand-off views of both levels in ``build/views``. It copies the partition's views, the partition's GDS and the chip's GDS as they were written, adds the chip's netlist, SPEF and die abstract from ``make chip-views``, and writes the constraints of each mode of both levels as plain SDC, with the reference register of every port budget resolved at the slow corner. It rebuilds no layout, and it fails if any file is missing. The README lists every file in its section Hand-off. The partition's views are these:

=============  ===============================  =========================  ====================================================================
view           file in the flow's results       file in ``build/views``    content
=============  ===============================  =========================  ====================================================================
layout         ``6_final.gds``                  ``kx_core.gds``            the routed partition with the SRAMs' layout merged, decap cells in
                                                                           its free rows (84,778 in ``release-1.0``, placed before detailed
                                                                           routing) and its own metal fill on Metal1 to Metal4, but no Activ
                                                                           or GatPoly fill, which the chip's GDS adds only in the top's free
                                                                           area
abstract       ``views/kx_core.lef``            ``kx_core.lef``            outline of 910 x 3,234 um, pins, obstructions and antenna areas
netlist        ``views/kx_core.v``              ``kx_core.v``              the routed netlist without the decap and fill cells, which have no
                                                                           signal pin
timing         ``views/kx_core_CORNER.lib``     ``kx_core_CORNER.lib``     the func mode at one corner, with the clock tree's insertion delay
parasitics     ``views/kx_core_CORNER.spef``    ``kx_core_CORNER.spef``    extracted with the kit's rules, capacitance scaled for the corner
constraints    ``constraints/kx_core_*.sdc``    ``kx_core_MODE.sdc``       ``kx_core_func.sdc`` and ``kx_core_shift.sdc``, one per mode
=============  ===============================  =========================  ====================================================================

The chip's GDS (``kx_chip.gds``) adds the seal ring, the kit's metal fill on Metal1 to TopMetal2, and the kit's Activ and GatPoly fill, which stays clear of the partition and every pad cell (47,338 shapes of each in ``release-1.0``).

The corners are slow_1p08V_125C, typ_1p20V_25C and fast_1p32V_m40C. Both mode files set the mode and read ``constraints/kx_core.sdc``, which holds the clocks, the port budgets and every timing exception with its reason.

Note the following when you use or rebuild the views:

- Each Liberty view is written in its own OpenROAD session (scripts/core_views.tcl). With several corners loaded, ``write_timing_model`` gives every view the slow corner's clock-to-output, so keep to one corner a session.
- The Liberty views model the func mode only. The top times the shift mode through the same views. ``make flat-timing`` times both modes flat over both levels' netlists and SPEF instead. In ``release-1.0`` it gives setup slack of +0.262 ns in func and +2.653 ns in shift at the slow corner, and hold slack of at least +0.032 ns (fast corner).
- The views are written without the driving cell that the partition's constraints put on every input, because the model would count it into every arc. The top times its pads itself.
- The kit's extraction rules are nominal only, so the SPEF capacitance is scaled by 1.12 at the slow corner and by 0.88 at the fast corner.
- The SRAMs have no -40 C timing view. Their -55 C view stands in at the fast corner.
- ``write_abstract_lef`` leaves antenna areas out. scripts/core_abstract.tcl adds the gate area behind every input pin (ANTENNAGATEAREA, OXIDE1) and the diffusion area behind every output pin (ANTENNADIFFAREA) from the cells' LEF, since the top's antenna check has nothing to check without them. In the abstract of ``release-1.0`` the largest are 1.4508 um2 of gate on each clock pin and 2.8272 um2 of diffusion on ``spi_miso``.
- The abstract obstructs the whole outline on Metal1 to TopMetal1. Signals therefore reach the pins at the partition's edges and never cross it, and TopMetal2 over the partition carries the top's supply straps.

Pins
~~~~

The pins are placed from the pad table (flow/pads.tsv), opposite their pads and in the same order, so the partition and the pad ring always agree. No pin faces an SRAM edge.

=================  ========================================  ==============  ==========  ==================================
interface          pins                                      edge, layer     clock       func budget, min and max (ns)
=================  ========================================  ==============  ==========  ==================================
line receive       ``in_data[31:0]``, ``in_fp``              west, Metal3    line_clk    input -0.6 and 13.7
line clock         ``line_clk``                              west, Metal3
line transmit      ``out_data[31:0]``, ``out_fp``            east, Metal3    line_clk    output 1.4 and 20.9
core clock         ``clk``                                   north, Metal2
reset              ``rst_n``                                 north, Metal2   none        max delay 8.5 from the pin, no hold check
test               ``test_mode``, ``scan_en``                north, Metal2   none        constant in each mode
host clock         ``spi_sclk``                              south, Metal2
host inputs        ``spi_cs_n``, ``spi_mosi``                south, Metal2   spi_sclk    input -2.6 and 80.7
host outputs       ``spi_miso``, ``spi_miso_en``             south, Metal2   spi_sclk    output 0.8 and 87.3
interrupt          ``irq_n``                                 south, Metal2   clk         max delay 8.5 to the pin, no hold check
=================  ========================================  ==============  ==========  ==================================

``spi_miso_en`` is no chip pin. It is the inverse of ``spi_cs_n`` and drives the enable of the ``spi_miso`` tri-state pad.

Each budget counts from the port's clock at the register nearest the mean clock arrival of the port registers, so it excludes the partition's own insertion delay. The budgets are the chip's pin budgets moved across the pads with the pad delays of the I/O Liberty, with the partition's insertion delay taken anywhere from 0 to 2.5 ns, and the derivation stands at the head of ``constraints/kx_core.sdc``. They assume a sg13g2_buf_4 driving every input and 20 fF on every output. In the shift mode every line and host data pin has 0 to 20 ns of the 50 ns period, and ``in_data[k]`` counts from the clock of the first flop of chain k. signoff/kx_core.toml gives the same budgets to the sign-off's port check.

Supplies and power grid
~~~~~~~~~~~~~~~~~~~~~~~

The partition has one supply pair, VDD and VSS. Its supply pins are 15 TopMetal1 straps of each net, 4 um wide, which run the full height of the partition at a 60 um pitch. In the abstract of ``release-1.0`` the VSS straps start at x = 28.08 um and the VDD straps at x = 36.08 um from the west edge. Inside the partition they join Metal5 straps and the Metal1 rails of every row, and Metal5 stripes over each SRAM join its Metal4 supply pins (VDD!, VDDARRAY! and VSS!). Nothing else of the partition needs a supply connection.

At the top a core ring on TopMetal2 stands in the 30 um gap between the pads and the partition: VDD outside and VSS inside, each side 6.5 um wide, 5 um apart, and fed by the 12 core supply pads. A VSS pad connection or a VDD strap that crosses the other net's side passes under it on TopMetal1 (doc/floorplan.rst, Power). TopMetal2 straps 10 um wide, VDD and VSS 5 um apart with one pair every 100 um, run east to west across the partition from ring side to ring side. A TopVia2 joins each strap to every TopMetal1 pin of its net that it crosses (flow/kx_chip/pdn.tcl). The I/O supply (IOVDD and IOVSS) stays in the pad ring.

The specification allows a static IR drop of 3% per rail. Since the drops of the two levels add, the limit is shared as 2.0% for ``kx_core`` and 1.0% for ``kx_chip``. The partition's run assumes ideal supplies at its TopMetal1 pins. The chip's run assumes them at the pads and takes the partition's current from the partition's own run.

=========  =======  ===================  ===================  ================================
level      limit    VDD                  VSS                  run, power
=========  =======  ===================  ===================  ================================
kx_core    2.0%     0.0829% (0.995 mV)   0.0415% (0.498 mV)   ``release-1.0``, 52.16 mW
kx_chip    1.0%     0.393% (4.72 mV)     0.281% (3.37 mV)     ``release-1.0``, 52.65 mW
=========  =======  ===================  ===================  ================================

The power is that of the workload bench run at the typical corner, so the drops rest on typical-corner current. Added up, VDD drops 0.476% and VSS 0.322%. ``make em-check`` on the sign-off outputs of ``release-1.0`` found the worst segment of the partition at 23.5% of its DC limit (a Metal1 rail) and that of the chip at 31.6% (a TopVia2 cut into a strap).

Clocks
~~~~~~

Each clock has its own tree inside the partition. The only clock gates are the four bank-pair gates (``u_pair_gate_k``), which are open in test mode. The three clocks are unrelated, and every crossing between them lies inside the partition, so the top has no crossing of its own except the reset's entry.

The Liberty views carry the insertion delay from each clock pin to its registers as ``min_clock_tree_path`` and ``max_clock_tree_path`` arcs. The top's timing already includes it, so add no latency for the partition. The figures below are those arcs for the rising edge, from the views that ``make core-views`` wrote in ``release-1.0``. They were taken for an ideal edge at the pin.

============  ======================  ================  ================  ================
clock         pin (partition edge)    slow (ns)         typical (ns)      fast (ns)
============  ======================  ================  ================  ================
``clk``       north, x = 396.96 um    2.106 to 2.508    1.374 to 1.699    0.966 to 1.241
``line_clk``  west, y = 1,491.0 um    1.021 to 1.284    0.663 to 0.844    0.471 to 0.604
``spi_sclk``  south, x = 61.92 um     0.597 to 0.686    0.396 to 0.471    0.281 to 0.341
============  ======================  ================  ================  ================

The pin positions are those of the abstract of ``release-1.0``. The ``spi_sclk`` range includes the registers on its falling edge. The spread of ``clk`` at the slow corner (0.40 ns) matches the clock skew of 0.40 ns that the partition's clock check reports in ``release-1.0``. The port budgets assume a mean arrival at the port registers between 0 and 2.5 ns, and the sign-off's clock check in ``release-1.0`` measured 0.60 to 1.36 ns for ``line_clk`` and 0.35 to 0.82 ns for ``spi_sclk`` over the three corners, with a sg13g2_buf_4 driving the pin.

Scan chains
~~~~~~~~~~~

The partition has 31 scan chains. Chain k shifts in on ``in_data[k]`` and out on ``out_data[k]`` (k = 0 to 30) while ``test_mode`` is 1, and ``scan_en`` at 1 selects the shift path of every scan flop. ``in_data[31]`` feeds no chain, and ``out_data[31]`` drives 0 in test mode. Each chain stays in one clock domain. ``make scan-sim`` traced the chains of the routed netlist of ``release-1.0`` and flushed 0011 and random patterns through all of them. The lengths and shift cycles below are those it found. A chain's shift cycles count from applying a bit at ``in_data[k]`` to strobing it at ``out_data[k]``.

=========================================================  ============  ==========  ============
chains                                                     clock         flops each  shift cycles
=========================================================  ============  ==========  ============
0 to 3, 5 to 10, 12, 14 to 18, 20 to 25, 27 to 29          ``clk``       92          92
30                                                         ``clk``       68          68
4, 11, 19                                                  ``line_clk``  101         101
26                                                         ``line_clk``  100         100
13                                                         ``spi_sclk``  119         118
=========================================================  ============  ==========  ============

The 2,890 scan flops are stitched after global placement (flow/lib/scan.tcl). The chains are shared among the clock domains by flop count, cut into bands from south to north and ordered west to east, with the falling-edge flops last. Chain 13 therefore ends on the falling-edge register of ``spi_miso`` and launches its last bit in the middle of the cycle. That register takes its bit half a cycle after the flop before it, in the same shift cycle, so chain 13 shifts in one cycle fewer than it has flops, and after a load its last two flops hold the same bit. A delay cell (sg13g2_dlygate4sd3_1) sits in front of the scan input of every chain's first flop, and the last flop of each chain drives the test-mode input of the ``out_data`` multiplexer in ``kx_scan_out``. Under ``test_mode`` every asynchronous reset pin is driven straight from ``rst_n``, which must be held high while shifting.

SRAMs
~~~~~

The 12 SRAMs are the kit's RM_IHPSG13_1P_512x16_c2_bm_bist (ingress and egress banks) and RM_IHPSG13_1P_512x64_c2_bm_bist (connection banks), each inside a wrapper (``kx_sram_512x16``, ``kx_sram_512x64``). The wrappers tie the pins below.

=================================================================  =======
macro pins                                                         tied to
=================================================================  =======
``A_DLY``                                                          1
``A_BIST_EN``                                                      0
``A_BIST_CLK``, ``A_BIST_MEN``, ``A_BIST_WEN``, ``A_BIST_REN``     0
``A_BIST_ADDR``, ``A_BIST_DIN``, ``A_BIST_BM``                     all 0
=================================================================  =======

The BIST port is not brought out, so the arrays have no test access of their own, and the scan chains hold only the registers around them. The partition's DRC and LVS take the SRAMs as the kit's black boxes.

Using the chip on a board
-------------------------

The pads are listed in the pad list, and the timing at every pin is given in the board timing sheet. The registers and the SPI protocol are in the interface description.

Supplies and power-up
~~~~~~~~~~~~~~~~~~~~~

The chip has two supplies. The core supply (VDD and VSS) enters through 12 pads on the west, north and south edges, and the I/O supply (IOVDD and IOVSS) through 8 pads on the east edge, one pair after each group of eight line outputs. Sign-off covers the core at 1.08 to 1.32 V and the I/O cells at 3.0 to 3.6 V. The chip draws 52.65 mW from the core supply in the workload bench run at the typical corner (``release-1.0``). The I/O supply carries at most 28.6 mA at the fast corner, set by the 32 line outputs and ``out_fp`` into 10 pF, and ``make em-check`` holds each I/O supply pad and the pad ring to the technology's current limits (see the floorplan note).

The design states no order for bringing up the two supplies, and none was analysed. Hold ``rst_n`` low until both supplies are within range and ``clk`` and ``line_clk`` are running.

Reset and initialization
~~~~~~~~~~~~~~~~~~~~~~~~

``rst_n`` is asserted asynchronously and resets the whole chip, the SPI shifter included. No minimum low time is specified, and the testbench holds it low for 12 ``clk`` periods with both clocks running. Keep ``spi_cs_n`` high and ``spi_sclk`` low while ``rst_n`` is low. During reset ``out_data`` is all ones, ``out_fp`` is 0, ``irq_n`` is high, and ``spi_miso`` is not driven while ``spi_cs_n`` is high.

After ``rst_n`` rises, each clock domain leaves reset on the second rising edge of its own clock. Bring the chip up as follows:

1. Start SPI transfers at once if you like. A transfer whose ``spi_cs_n`` falls in the first SPI period after ``rst_n`` rises is taken, so you can set IRQ_EN while the core initializes.
2. Read STATUS until INIT is 0. The core first clears the connection banks (1,512 cycles), waits 8 cycles and fills the egress banks (1,512 cycles), then takes the next frame flag from the ingress stream and aligns its row timing to it. INIT therefore falls within 3,032 cycles (26.0 us) plus one frame (125.0 us), about 151 us after ``rst_n`` rises. This bound is derived from the specification and was not measured. ``in_fp`` must be present, or INIT stays 1 and every request is refused.
3. Write the connections one request at a time, and wait for DONE before the next, since a request written while another runs is refused. With two path-test units a connect takes 1.411 rows (19.6 us) in the workload bench run (``release-1.0``).
4. Enable the ports in PORT_EN. A connection carries real bytes from the third egress row that starts after both of its ports are enabled, and 0xFF before.

The transmitter drives all ones until the core has aligned and handed it two entries. From then on ``out_fp`` trails ``in_fp`` by two rows plus 11 line clocks in the workload bench run (``release-1.0``), against a limit of 24. The soft resets (CTRL.LINE_RESET and CTRL.CORE_RESET) and what each leaves behind are described in the interface description, section Resets.

Clocks
~~~~~~

==============  ============  ==================  ======================================================
clock           frequency     period              source
==============  ============  ==================  ======================================================
``clk``         116.64 MHz    8.5734 ns           board reference, exactly three times ``line_clk``
``line_clk``    38.88 MHz     25.7202 ns          the same reference as ``clk``, at any fixed phase
``spi_sclk``    up to 5 MHz   200 ns or longer    the host, asynchronous to both, low while idle
==============  ============  ==================  ======================================================

Derive ``clk`` and ``line_clk`` from one reference. Their phase is free, because every crossing between them passes a FIFO or a synchronizer. The 12 bench runs each use a line clock phase of their own, from 0 to 25.0 ns against ``clk``, and all pass in both sign-off runs of ``release-1.0``. The line FIFOs take up a short slip in which ``clk`` stops first. The clock_stop bench run stops ``clk`` for 6 periods and later ``line_clk`` for 2 periods in the same row and loses no byte. With ``line_clk`` stopped for 2 periods first and ``clk`` for 6 after it in one row, either no byte is lost, or one column of every output is lost and ``out_data`` and ``out_fp`` run 2 line clocks earlier, with the bytes right at their new place, until a line soft reset. Which of the two happens depends on the phase of the clocks and is not under your control. A longer slip overflows one FIFO and drains the other, after which a line soft reset relocks the stream.

Host interface and interrupt
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The host interface is an SPI slave in mode 0 at up to 5 MHz. A write takes 40 SPI clocks and a read 48 (command byte, 8 turnaround bits, 32 data bits). ``spi_miso`` is a tri-state pad driven only while ``spi_cs_n`` is low, so it can share the host's data line with other devices.

``irq_n`` is low while any of STATUS bits 2 to 6 is set together with the same bit of IRQ_EN. IRQ_EN is 0 after reset, so ``irq_n`` stays high until you enable a bit, and you clear a bit by writing 1 to it in STATUS. The pad is a 16 mA push-pull output, not an open drain, so do not wire it together with other interrupt sources. It settles within 8.5 ns of the ``clk`` edge into 5 pF, which is met in the chip's sign-off timing and in the flat timing of ``release-1.0``. Sample it as a level.

Scan test
~~~~~~~~~

In operation, hold ``test_mode`` and ``scan_en`` low, since the functional mode is timed with both at 0. To shift, drive ``test_mode`` and ``scan_en`` to 1 and hold ``rst_n`` high, and drive ``clk``, ``line_clk`` and ``spi_sclk`` from the same tester edge at up to 20 MHz. Chain k shifts in on ``in_data[k]`` and out on ``out_data[k]`` for k = 0 to 30, and the lengths are given in the table of scan chains above. The longest load is that of chain 13, 118 shift cycles (5.90 us at 20 MHz), and the table of scan chains gives the others. Change every input 4 to 10 ns after the shift edge and strobe every output 10 ns before the next one. ``out_data[13]`` changes in the middle of the cycle, since chain 13 ends on a falling-edge register.

The sign-off times the shift mode only. The capture cycle (``scan_en`` at 0 under ``test_mode``) has no mode of its own, and the project has no ATPG patterns. Shifting leaves every register with the pattern's contents, so take ``test_mode`` low and give ``rst_n`` a low pulse before normal operation.
