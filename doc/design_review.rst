Design review
=============

The architecture was reviewed before design work, from the requirements and the plan alone. Each finding below comes with the case that fails, and the plan was changed before the RTL was written. A second reading of the plan against the requirements added findings S1 to S4. The last column names the testbench run (``kx_chip_tb``, by its plusargs) or the script that covers each finding. A run is named where its checks compare exactly what the fix protects, so the run would fail without the fix. The runs were not repeated on RTL with each fix removed. Every bench run named below passes in the sign-off runs ``signoff-4`` (``kx_core``) and ``signoff-5`` (``kx_chip``), and the gate-level check of ``signoff-4`` repeats each of them on the synthesized and the routed netlist of ``route-8``.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 27 22

   * - #
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - R1
     - The bank half taken from row parity: a frame has 9 rows, so row 8 and the next row 0 are both even. Row 0's arrivals overwrite half 0 while the pass of row 8 still reads it (column 17 is overwritten near cycle 226, slot 300 reads it near cycle 903), so late slots of output row 8 are wrong in every frame.
     - high
     - The half bit toggles at every row boundary and is never set from the frame pulse.
     - ``test=workload``: one full frame and the row 8 to row 0 boundary, every byte compared.
   * - R2
     - A soft reset of one domain resets one side of a line FIFO. The write pointer returns to 0 while the read pointer stays at 1, seven stale entries are read from a 4-entry FIFO, and a stale frame flag moves the row timing. The transmitter restarts at a random distance.
     - high
     - Either soft reset resets both sides of both FIFOs, each through a synchronizer of its own domain. The core discards entries up to a frame flag, and the transmitter starts at a fill of two.
     - ``test=reset_line`` and ``test=reset_core``: each soft reset alone in mid-traffic, then traffic checked.
   * - R3
     - A reset synchronizer on ``spi_sclk``: the clock idles low in mode 0, so the first two edges of the first command after a reset only release the synchronizer, and the command is lost without any sign.
     - high
     - The SPI shifter is reset asynchronously while ``rst_n`` is low or ``spi_cs_n`` is high and leaves reset when ``spi_cs_n`` falls. There is no synchronizer in the SPI domain.
     - ``test=reset_chip`` (transfer started in the first SPI period after ``rst_n`` rises) and ``test=spi_abort``.
   * - R4
     - A closed clock gate on a disabled bank pair stops the 0xFF fill after reset and any disconnect fill. Unconnected columns send power-up bytes once the pair is enabled, or a disconnect never completes.
     - medium
     - The gate is open while the pair is enabled, while the core initializes or a fill is pending, and in test mode. Port enables take effect at a row boundary.
     - ``test=port_enable``: ports enabled after initialization with unconnected columns checked for 0xFF, and a disconnect on a disabled pair.
   * - R5
     - A disconnect fill overwritten by a write already in the pipeline: the fabric reads the old word at T, the clear lands at T+2, the fill at T+5, and the old byte is written at T+6, leaving a frozen byte on an unconnected column.
     - medium
     - The fill starts at least 8 cycles after the cleared word is written.
     - ``test=disconnect``: disconnects timed so that DONE lands 49 down to 1 cycles after the fabric read of the slot, in 3-cycle steps, each column checked for 0xFF afterwards.
   * - R6
     - Columns 252 to 255 accepted: a connection to output column 253 takes a slot that is never read out, so a later legal connect can return NO_PATH (504 - 252 - 252 = 0 free slots), and input column 253 reads words that are never written.
     - medium
     - A column above 251 on either side is refused with RANGE before any scan.
     - ``test=requests``: columns 252 and 255 on each side.
   * - R7
     - Reset flops inside scan chains: shifting a 1 into the soft-reset bit or a reset synchronizer clears the other chains during shift, so the scan output does not match.
     - medium
     - Under ``test_mode`` every asynchronous reset pin is driven from ``rst_n`` directly, and ``rst_n`` is held high in shift.
     - ``test=test_mode``: soft resets have no effect under ``test_mode``, and act once it falls. ``make scan-sim`` on the routed netlists of ``signoff-7`` (commit 81e21b1) and of the release run ``release-1.0`` (7a5537d) shifts 0011 and random patterns through all 31 chains (2,890 flops) with ``rst_n`` high and passes.
   * - R8
     - The output plane selects had no path to the fabric: only the 60 switch states were sent, but the select at T+5 needs the eight 2-bit selects of all four slices.
     - low
     - 76 bits travel to the fabric.
     - ``test=workload``. ``make latency-note`` on ``route-8`` times every hop from the connection read to the egress write at the slow corner with extracted parasitics, and the hops captured at T+2 to T+5, the plane bits' way into and through the fabric among them, keep at least +1.32 ns.
   * - R9
     - Partition pins facing an SRAM: the macros block Metal1 to Metal4, so pins in front of a bank at the west or east edge, and short-edge pins in front of a connection bank, cannot be reached.
     - low
     - No pin faces an SRAM edge. The outer connection banks stand off the short edges, and the pins and the clock trunk use the side channels.
     - ``make check-floorplan`` in CI (pin sides and keep-outs). ``route-8`` routed the partition with no router marker, and ``chip-2`` joined all 77 signal nets of the top to the partition's pins on Metal2 to Metal5 with no router marker.
   * - R10
     - The die cannot be about 3:1: 41 pads give a 3,920 um long edge, and 52% utilization gives a 918 um core and a 1,630 um die (2.40:1). A 3:1 die leaves a 597 um core, narrower than a 784.48 um connection bank.
     - medium
     - The pad count and the utilization rule decide. The ratio is listed against the requirement.
     - ``chip-2``: a die of 1,610 x 3,944 um (2.45:1), listed against the requirement in the README.
   * - R11
     - The size limit of 60,000 cells for ``kx_core`` is twice the 30,000 estimate and, with the 1.5 factor, would pass a netlist three times the estimate.
     - medium
     - None. The limit guards against runaway synthesis only. The size target is met by setting ``PATH_UNITS`` nearest 30,000 cells and by the die-area goal added at RTL freeze.
     - ``make cell-counts`` (``synth-1``): 17,382 to 18,277 cells for one to three units, and 18,277 with the two units chosen. The size check of ``signoff-4`` passes (17,144 cells as it counts them, against 60,000). The die-area goals added to the locked limits at RTL freeze equal the outlines of ``route-8`` (2,942,940 um2) and ``chip-2`` (6,349,840 um2), and no sign-off run has judged them yet.
   * - S1
     - A frame flag that reaches the receive FIFO during initialization waits at the head while later entries are lost. After initialization the core takes columns 0 to 3, then about column 152 as column 4, until the next flag. About one core reset in ten is hit.
     - high
     - Every FIFO entry, flags included, is read and discarded until initialization has ended, and only then does the core look for a frame flag.
     - ``test=reset_core``: the release is timed so that a frame pulse arrives during initialization.
   * - S2
     - Old connection words overwrite the egress fill: a pass reads a stale word just before initialization clears it and writes its byte into a column that the fill has already set to 0xFF. With random words at power-up the same happens after ``rst_n``.
     - high
     - Every egress write is blocked until the connection banks are clear and the pipeline is empty, and the egress fill runs after that.
     - ``test=reset_core`` with a connection made before the reset. The gate-level check of ``signoff-4`` runs every bench run on the synthesized and the routed netlist from three random starts and from all ones, with the memories filled as well, and passes 24 of 24 items.
   * - S3
     - Connections from a disabled port repeat old traffic, and what is sent depends on whether the neighbouring port of the pair keeps the controller's clock running. What a disabled egress port sends was not specified.
     - medium
     - A disabled port supplies 0xFF to the fabric and sends 0x00 and 0xFF on its own columns, forced in logic that is never gated, until complete rows have been written behind it after enabling.
     - ``test=port_enable``
   * - S4
     - A connection word with bad parity is still used, and a later write-back to the same slot recomputes parity over the corrupted fields, which hides the error while the misrouting continues.
     - medium
     - A parity failure blocks every egress write of that slot (a corrupted input column or switch state can misroute a byte to another slice's output), records the slot and raises the interrupt. A scan that reads such a word ends with PARITY and writes nothing.
     - ``test=parity``: parity injected through CTRL.PARITY_INJECT into an occupied slot, whose older connection must then stop, and into each slice alone, after which a scan must end with PARITY.

Revision 2.0
------------

The plan of revision 2.0 (the revision field in metal, the spare cells and the margins of the base) was reviewed from the requirements and the plan alone, before the RTL and the flow changed. The reviewer worked each case with the kit's Liberty and LEF and two small timing runs of kit cells, and did not place or time the design. The plan in the specification, the interface and the floorplan note is the one with the fixes below.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 27 22

   * - #
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - V1
     - The reach derivation counted only wire, at 6.8 ps/fF. Timed at the slow corner with the sign-off derates, an a21o or nor2b built from spares 150 um away costs 0.71 to 0.76 ns of setup slack (the spare gates alone 0.19 to 0.26 ns, and the spare nor2_1 and a21oi_1 rise at 9.1 ps/fF), so a path at +0.53 ns ends at -0.18 to -0.23 ns, against the claim that 0.42 ns at most is spent.
     - high
     - The derivation now counts the spare gates and the rising edge, about 0.8 ns at the edge of reach, and requires a path to keep 0.9 ns for a fix to close there. The reach stays 150 um, since the spare gates alone take a quarter of the cost.
     - ``make latency-note`` counts the ``clk`` endpoints below 0.9 ns: 1 of 7,851 on the release run's database (+0.877 ns, runs/release-2.0.rst).
   * - V2
     - The only setup margin that 2.0 guarantees is the +0.10 ns goal, and the share of paths above the fix cost came from ``signoff-9``. A 2.0 path at +0.30 ns meets the goal and fails a fix at the edge of reach.
     - high
     - None in the goal: the requirement sets +0.10 ns, and a path of the critical hops can't keep 0.9 ns. The floorplan note states that a fix closes only on paths that keep its cost, and the release record counts them for 2.0.
     - runs/release-2.0.rst, as for V1.
   * - V3
     - The spare flops are clocked by ``clk`` outside the pair gates, but the plan offered them to the domain a fix joins. A new state bit in ``kx_line_tx`` (``line_clk``), the SPI shifter or a pair-gated controller would be an unsynchronized crossing or an unbalanced leaf.
     - medium
     - The plan now limits the spare flops to ``clk`` outside the pair gates, and states that a new register in another domain needs base layers. A flop on each other clock in every group would add 143 sinks to each tree.
     - ``make check-floorplan``: every spare clock pin reaches ``clk``.
   * - V4
     - A used spare flop was to take its reset from the domain's ``kx_reset_sync``, which carries ``rst_n`` alone, so a new bit in the core datapath would survive CTRL.CORE_RESET.
     - medium
     - A fix joins the reset pin to the reset net of the registers beside it, which carries the soft resets and the test-mode bypass as theirs does.
     - The rule of the fix, in the floorplan note. A fix is checked by the bench's ``test=reset_core`` and ``test=reset_line`` runs on its netlist.
   * - V5
     - The 1.1 logic built as the plan describes needs one a21oi, two nor2 and three inverters, and a group held two inverters.
     - low
     - A group holds three inverters.
     - ``make check-floorplan``: the cells of every group.
   * - V6
     - A metal fix can't add an antenna diode, and a spare delay cell's input allows about 109 um of Metal2 before its driver joins. A 177 um leg routed on Metal2 breaks the rule.
     - low
     - A fix keeps the wire at a spare input short on Metal1 to Metal3 and carries longer runs on Metal4 or Metal5, and its route is checked by ``check_antennas``.
     - The rule of the fix, in the floorplan note. No fix has been made on 2.0.
   * - V7
     - The specification tied the spare flops' resets low in every mode, a fix rejoins them, and the interface's test mode took every asynchronous reset from ``rst_n`` with no exception.
     - low
     - Both documents now state the exception for unused spare flops and that a used one follows the registers beside it.
     - ``make scan-sim`` on the release netlist shifts every chain, which holds no spare flop.
   * - V8
     - The group was described as one row, as two halves, and as placed where a whole group fits, and the rows beside the connection banks (about 43 um) hold no whole group, so the reach bound of d + 27 um did not hold for split halves.
     - low
     - The floorplan note now describes the placement as the script does it, measures reach to a group's centre, and bounds the spread of a group's cells (43 um), which the check reports.
     - ``make check-floorplan``: sampled row sites against group centres, and the farthest cell from its centre.
   * - V9
     - The spare share was given on the geometric row area, and the outline section's 22.3% on another basis.
     - low
     - The share names its basis, the 1.718 mm2 of rows that the floorplan cuts.
     - The floorplan note.
   * - V10
     - The ID reset value 0x4B58_0r0n leaves one hex digit for the eight-bit revision.
     - low
     - The template is 0x4B58_rr0n.
     - The interface's register table.

The reviewer also found no fault in these cases: the group's widths, counts and tie fanout, the wire figures of the derivation, a tie-fed spare flop in timing (no unconstrained endpoint), the flip of a revision bit by a short Via1 and Metal2 jumper, routing around an SRAM within reach, and the hold of a 1.1-sized fix, which is buildable from delay cells up to about 420 um away, where a delay cell still meets the SRAM input's slew limit. Two questions needed the RTL and flow, which the review did not read: synthesis keeps the unloaded tie cell of each revision pair (the RTL marks both ``keep``), and no tie repair runs before the pairs are dont_touch (the floorplan's setup marks them before dead logic removal and tie repair, and ``make check-floorplan`` reads the value back).

Release 3.0
-----------

Release 3.0 restarts the ingress column count on a frame flag in its place, times the SPI inputs from the falling edge of ``spi_sclk``, and draws the core ring on TopMetal2. The changed rules and scripts were reviewed by a reviewer who had no part in them, with a model of the receiver and the row timing simulated in Verilator, the kit's DRC deck run on the ring of a floorplan database, and the constraints read by hand. No timing or layout run was part of the review. The documents and scripts are the ones with the fixes below.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 27 22

   * - #
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - W1
     - ``ring.tcl`` spaced the TopVia2 cuts of each landing by an even share of the span in database units, so 2,093 cuts stood off the 5 nm manufacturing grid, each a marker of the kit's deck.
     - high
     - Cut centres and steps are snapped to the grid.
     - The chip's DRC in its sign-off.
   * - W2
     - Entries are taken in phase 0, so the window of 3 cycles round the flag's place holds two entries 6 cycles apart. After a move of one line clock, a stray pulse on the high nibble of column 1 of row 0 reaches the core in the window and restarted the count one column late, with no ALIGN, for a frame.
     - medium
     - A flag in its place restarts the count only when the count expects column 0 or is one column short, and any other flag sets ALIGN.
     - Bench, ``test=align``: a stray pulse on column 1 of row 0 after the frame came one line clock early.
   * - W3
     - The window is fixed at alignment, so a second move in the same direction, or a flag that the receive FIFO's synchronizer hands over one cycle off its time at alignment, puts a move of one line clock outside it. The documents promised that a move is followed.
     - low
     - No change to the design. Such a flag sets ALIGN, so the slip is never silent, and the interface states when a move is followed and when ALIGN is set.
     - The interface, Line timing.
   * - W4
     - After an early move the restarting flag's entry, the next row's column 0, was written as TU-12 column 251 of the cut row.
     - low
     - The entry of a restarting flag is not written, and the interface says that the cut column may carry a wrong byte.
     - Bench, ``test=align``: the egress row of the cut row goes unjudged, every later row is checked.
   * - W5
     - A stray pulse on the low nibble one line clock after a regular pulse looks to the core like a move and back, so nine rows carry wrongly paired nibbles without ALIGN. Release 2.0 behaves the same.
     - low
     - No change. The core cannot tell it from a move, and the specification and the interface state it.
     - The specification, Line side.
   * - W6
     - The partition's SPI input budget took the clock pad's fall delay, though the inputs are captured on the rising edge and the partition's clock keeps its edges half a period apart, which made the budget 0.6 ns optimistic.
     - low
     - The budgets take the rising edge's pad delay, 80.7 and -2.6 ns from the falling edge.
     - ``make flat-timing``, which times both levels from the chip's pins.
   * - W7
     - An aborted write must clear the shifter's count before rising edge 40, and ``spi_cs_n`` may now rise 20 ns before it. The clear's assertion path is not timed.
     - low
     - No change to the design. The bench's ``test=spi_abort`` run aborts writes after 3, 20 and 39 rising edges, the last at the time that edge 40 would come, and requires that nothing is written. It raises ``spi_cs_n`` half a period after a falling edge, not 80 ns after it.
     - Bench, ``test=spi_abort``, without delays. The delay of the clear is not timed.
   * - W8
     - The removal exception assumes that ``spi_cs_n`` stays high for one period, while the Resets table let the next transfer start at once after an abort.
     - low
     - The interface states the host rules of the exception, and the Resets table and the first access after an abort follow them.
     - The bench's SPI master checks the rules on every fall of ``spi_cs_n``.

The reviewer also found these to close: a single move of one line clock either way and the ingress bank's half for columns 18 and 269, odd stray pulses near columns 17 and 18 and at the row boundary, the realignment by either soft reset, the arithmetic of the partition's SPI budgets, the 9 periods of the ``spi_miso`` enable path (the 9th rising edge carries the first turnaround bit), the ring's spacings, enclosures and landings, the partition's real TopMetal1 (28 um and 38 um inside its edge from the landings), and the current of the TopMetal1 crossings (each rated above 150 mA, against 46 mA for the whole core). Moves together with a soft reset were checked by reading only.

The ring's sides in 3.0 are 8 um wide and 2 um apart, where the kit's recommended rule TM2.bR asks 5 um beside a TopMetal2 line wider than 5 um over a run of more than 50 um. The kit's deck, as the review ran it, gives no marker where two wide lines face each other, and the review did not measure the rule otherwise. The head draws the sides 6.5 um wide and 5 um apart, and ``make tm2-space`` measures the rule on the chip's GDS (README, Known issues).
