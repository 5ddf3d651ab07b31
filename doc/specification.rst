Kaolinite-DXC specification
===========================

Kaolinite-DXC is an eight-port, strictly nonblocking time-space-time cross-connect for VC-12 traffic in IHP SG13G2. Each port carries one STM-1 on a 4-bit bus. The chip stores each arriving row in the ingress banks (the first time stage), moves bytes through a Cantor network of three 8x8 Benes planes (the space stage), and writes them at their output columns in the egress banks (the second time stage). Connections are set up one at a time by the route search, which is driven from the host over SPI. The ports, registers and the outcome of every request are given in the interface description (doc/interface.rst). This document gives the timing, the memories, the datapath, the route search, the resets, the clocks and the floorplan.

The design has two levels. ``kx_chip`` holds the pad ring and one instance ``u_core`` of ``kx_core``, the hardened partition that contains all logic and all 12 SRAMs.

Clocks and frame structure
--------------------------

=============  ============  ==========  ===========================================
clock          frequency     period      use
=============  ============  ==========  ===========================================
``clk``        116.64 MHz    8.5734 ns   core datapath, route search, registers
``line_clk``   38.88 MHz     25.7202 ns  line receive and transmit
``spi_sclk``   5 MHz (max)   200 ns      host interface
=============  ============  ==========  ===========================================

``clk`` and ``line_clk`` come from one board reference, so ``clk`` is exactly three times ``line_clk`` with an unknown phase. ``spi_sclk`` is asynchronous to both. In the ``shift`` test mode all three clocks run at 20 MHz.

A port sends one byte every two line clocks, high nibble first, which is 6 core cycles. A row has 270 byte columns, so it lasts 540 line clocks or 1,620 core cycles, and a frame of 9 rows lasts 14,580 core cycles. Row columns 0 to 17 carry overhead and stuff. Columns 18 to 269 are the TU-12 columns 0 to 251, which the chip switches. A column number in a request or in a connection word is always a TU-12 column (0 to 251).

Row timing in the core
~~~~~~~~~~~~~~~~~~~~~~

``kx_timing`` keeps a row cycle counter (0 to 1,619), a row counter (0 to 8) and a half bit that toggles at every row boundary. The half bit is never set from the frame pulse, because a frame has an odd number of rows and a row-number parity would put row 8 and the next row 0 in the same half.

The counters run freely from reset. After initialization (see Resets) the core aligns them once to the ingress stream: the frame flag entry (column 0 of row 0) is taken from the receive FIFO in row cycle 1,617 of row 8, so that core row 0 starts 3 cycles later and ingress column ``c`` of every row is taken near row cycle ``6c - 3``. A later frame flag restarts the ingress column count, as the flag that locked the stream did, when it is taken within 3 cycles of that position (row cycles 1,614 to 1,619 of row 8 or 0 to 2 of row 0) and the count expects column 0 or is one column short. The flag's own entry is then not written. Any other flag sets the ALIGN status bit and leaves the count running. The count check is needed because entries are taken in phase 0, so two entries 6 cycles apart can both fall in the window. The row counters are never moved again, so a host that sees ALIGN must give a core soft reset to realign.

The fabric pass
~~~~~~~~~~~~~~~

The fabric makes one pass per row. A pass is 504 internal slots of 3 core cycles (row cycles 0 to 1,511), followed by a gap of 108 cycles. Slot ``s`` starts at row cycle ``3s``, and the cycle within a slot is its phase (0, 1 or 2). Because 1,620 is a multiple of 3, the phase runs on without a break across row boundaries, and the gap holds 36 further slot periods without a fabric read.

In core row ``q`` with half bit ``H``:

- the arriving row is written into half ``H`` of the ingress banks;
- the pass reads half ``not H`` of the ingress banks (the previous row) and writes half ``H`` of the egress banks;
- the egress banks are read out in order from half ``not H`` (written by the pass of the previous row).

A byte therefore leaves two rows after it arrived, plus the fixed delays of the line FIFOs.

Memories
--------

===================  ================================  =======================================================
instance             macro                             content
===================  ================================  =======================================================
ingress bank k (4)   RM_IHPSG13_1P_512x16_c2_bm_bist   ports 2k (bits 7:0) and 2k+1 (bits 15:8), one row per half
egress bank k (4)    RM_IHPSG13_1P_512x16_c2_bm_bist   same layout, byte-masked writes at output columns
connection bank k    RM_IHPSG13_1P_512x64_c2_bm_bist   slice k of the connection word of slots 0 to 503
===================  ================================  =======================================================

The ingress and egress address is the half bit (address bit 8) and the TU-12 column (bits 7:0). Addresses 252 to 255 of each half are never used. The connection bank address is the slot number.

Every SRAM sits behind a wrapper (``kx_sram_512x16``, ``kx_sram_512x64``) that ties A_DLY to 1 and the BIST inputs off. The read data of every SRAM is registered at its pins before anything else uses it, because the 6.48 ns access at the slow corner leaves about 1 ns of the cycle. The connection banks are clocked by ``clk``. Ingress and egress bank k are clocked by the gated clock of bank pair k, which also clocks their controllers, so that each SRAM sits on the same clock branch as its capture registers.

Access schedule
~~~~~~~~~~~~~~~

Each bank has one access per cycle. Phases count from the slot of the connection read.

=================  =====================  ========================  ===============================
bank               phase 0                phase 1                   phase 2
=================  =====================  ========================  ===============================
connection         fabric read (slot s)   route search scan read    read-modify-write, diagnostic
                                                                    read, initialization clear
ingress            read of port 2k+1      arrival write             read of port 2k
egress             write of port 2k       write of port 2k+1        read-out (row cycle 6c+2) or
                                                                    fill (row cycle 6c+5)
=================  =====================  ========================  ===============================

A connection-bank phase 2 cycle is given to initialization first, then to the route search's read-modify-write, then to a diagnostic read.

Connection word
~~~~~~~~~~~~~~~

The 256-bit connection word of a slot is cut into four 64-bit slices. Slice k, in connection bank k, holds the fields of ports a = 2k and b = 2k+1 and a quarter of the plane switch states.

=====  =====================  ======================================================
bits   field                  meaning
=====  =====================  ======================================================
7:0    ``in_col[a]``          ingress column that port a reads in this slot
8      ``in_valid[a]``        port a is the source of a connection in this slot
16:9   ``in_col[b]``
17     ``in_valid[b]``
25:18  ``out_col[a]``         egress column that port a writes in this slot
26     ``out_valid[a]``       port a is the destination of a connection in this slot
28:27  ``out_plane[a]``       plane that output a takes (0 to 2; 3 gives 0xFF)
31:29  ``out_src[a]``         input port of the connection to output a
39:32  ``out_col[b]``
40     ``out_valid[b]``
42:41  ``out_plane[b]``
45:43  ``out_src[b]``
60:46  ``state[15k+14:15k]``  plane switch states (see Space stage)
61     parity 0               even parity of bits 17:0
62     parity 1               even parity of bits 45:18
63     parity 2               even parity of bits 60:46
=====  =====================  ======================================================

An all-zero word is the idle word, with good parity. The contents are random at power-up, so after every reset the connection banks are cleared to idle words before any request or traffic is accepted.

Of each word only the 60 switch states and the eight plane selects (76 bits) travel to the fabric. The ingress fields stay with the ingress controllers and the egress fields with the egress controllers.

Datapath pipeline
-----------------

Every slot follows the same schedule, so the latency is the same for every bank pair. Cycle numbers count from the edge on which the connection banks latch the slot address (T = row cycle 3s).

======  ==================================================================================
edge    action
======  ==================================================================================
T       connection banks read slot s
T+1     word captured in the register at each bank's pins; parity checked
T+2     ingress bank latches the read address of port 2k
T+3     port 2k byte captured at the bank; read address of port 2k+1 latched
T+4     port 2k+1 byte captured; all eight bytes and the 76 plane bits enter the fabric
T+5     fabric output register (5 Benes stages and the output plane select)
T+6     egress bank byte-masked write of port 2k
T+7     egress bank byte-masked write of port 2k+1
======  ==================================================================================

The last write is 7 cycles after the read, which is the limit. There is no spare stage, so the three one-cycle hops (T+1 to T+2 from the connection banks to the ingress banks, T+4 to T+5 through the fabric, T+5 to T+6 to the egress banks) set the floorplan.

An egress write of output j takes place only if ``out_valid[j]`` is set, no slice of the word failed its parity check, and initialization has finished clearing the connection banks (see Resets).

Live data and port enables
~~~~~~~~~~~~~~~~~~~~~~~~~~

The port enables (register PORT_EN) are sampled at each row boundary. Let E(q) be the enables in force during core row q.

- The byte of input port i enters the fabric in the pass of row q only if E(q-1)[i] and E(q)[i] are set and the ingress stream was locked through the whole of row q-1. Otherwise the fabric receives 0xFF for that input.
- Output port j sends the bytes read out in row q only if E(q-1)[j] and E(q)[j] are set. Otherwise it sends 0x00 on columns 0 to 17 and 0xFF on every TU-12 column.

Both rules are applied in logic that is never clock gated. A disabled port therefore sends and supplies 0xFF, and an enabled port starts to carry traffic only once a complete row has been written behind it.

Bank pair clock gates
~~~~~~~~~~~~~~~~~~~~~

Ingress controller k, egress controller k and their two SRAMs sit behind the clock gate of bank pair k (``kx_clock_gate`` on sg13g2_slgcp_1). The gate is open while port 2k or port 2k+1 is enabled in the current row, while the core initializes, while a disconnect fill is pending on egress bank k, and in test mode (through the gate's scan enable). After a fill the gate stays open until the next row boundary, so that it closes only in the gap, when no access of the pair is under way.

Space stage
-----------

The space stage is a Cantor network. Every input byte goes to all three Benes planes, and each output takes the plane named by its ``out_plane`` field. Each plane is an 8x8 Benes network of 5 stages (t = 0 to 4) of four 2x2 switches (m = 0 to 3). Switch m of a stage takes lines 2m and 2m+1. Its state is 0 for straight (line 2m to 2m, 2m+1 to 2m+1) and 1 for crossed. The lines between stages are rewired as follows, and the output line of stage 4 is the output port.

==============  ======================================
after stage     line x moves to line
==============  ======================================
0               ``4*(x & 1) + (x >> 1)``
1 and 2         ``(x & 4) + 2*(x & 1) + ((x >> 1) & 1)``
3               ``2*(x & 3) + (x >> 2)``
==============  ======================================

The switch state of plane p, stage t, switch m is state bit ``g = 20p + 4t + m`` of the word, held in slice ``g / 15`` at bit ``46 + g mod 15``.

A path from input i to output j in one plane is fixed by two choices, c0 (the output of the stage 0 switch) and c1 (the output of the stage 1 switch), so each plane offers four paths. The path uses these switches and sets them to these states:

=====  ==================  =======================
stage  switch              state
=====  ==================  =======================
0      ``i >> 1``          ``(i & 1) ^ c0``
1      ``2c0 + (i >> 2)``  ``((i >> 1) & 1) ^ c1``
2      ``2c0 + c1``        ``(i >> 2) ^ (j >> 2)``
3      ``2c0 + (j >> 2)``  ``c1 ^ ((j >> 1) & 1)``
4      ``j >> 1``          ``c0 ^ (j & 1)``
=====  ==================  =======================

It occupies one switch output line after each of stages 0 to 3:

=======  ==================================
stage    occupied line (2 x switch + output)
=======  ==================================
0        ``2*(i >> 1) + c0``
1        ``4c0 + 2*(i >> 2) + c1``
2        ``4c0 + 2c1 + (j >> 2)``
3        ``4c0 + (j >> 1)``
=======  ==================================

Two paths in the same plane and slot can coexist exactly when they occupy no common line. A switch that two paths pass then has the same state for both.

Route search
------------

A request names an operation (connect or disconnect), an input port and column, and an output port and column. The host writes it to the REQUEST register. How requests are accepted or refused, and the result codes, are given in the interface description.

Scan
~~~~

An accepted request scans every slot exactly once, starting at the slot ``s0`` that the RESULT register reports and wrapping after 503. The scan reads one word per slot period in phase 1, including the slot periods of the gap.

For a connect from input i column ci to output j column cj, the search tests (slot, plane) pairs in the order (s0, 0), (s0, 1), (s0, 2), (s0+1, 0) and so on, 1,512 tests in all. The test of (s, p) passes when ``in_valid[i]`` and ``out_valid[j]`` of slot s are clear, and plane p has a free path from i to j. The busy lines of plane p are those occupied by every connection to an output o of slot s with ``out_valid[o]`` set and ``out_plane[o] = p``. For such a connection from input i' = ``out_src[o]``, the choices are c0' = ``state(p, 0, i' >> 1) ^ (i' & 1)`` and c1' = ``state(p, 1, 2c0' + (i' >> 2)) ^ ((i' >> 1) & 1)``, and the occupied lines follow from the table above. The four paths of plane p are tried in the order (c0, c1) = (0, 0), (0, 1), (1, 0), (1, 1), and the first with no busy line is the plane's path. The first test in scan order that passes wins.

Plane 2 is needed only after disconnects. ``make plane-search`` (scripts/plane_search.cpp) visits every state that one slot can reach from its idle word by connects and disconnects with this search order, 4,769,106 classes of states under port relabelling in about 5 minutes. Built up by connects alone, a slot never uses plane 2. After disconnects, whose switch states stay behind, 2,150 classes have a connect that goes to plane 2, and no connect with both ends free ever fails. The shortest such sequence has 16 requests, and the bench's requests run plays it in one slot and checks the traffic that plane 2 then carries.

The search also notes any slot where ``out_valid[j]`` is set and ``out_col[j] = cj``, which means the output column is already in use.

Each of the ``PATH_UNITS`` path-test units (``kx_path_test``, 1 to 3) takes one test per slot period, so a connect scan lasts 1512/n slot periods. A disconnect takes no plane tests and reads one slot every slot period.

The scan pointer names the slot that the next phase 1 read fetches. It advances by one slot in every slot period, except during a connect scan with fewer than three path-test units, when it advances only in the periods that fetch a new word (two in every three with two units, one in every three with one unit). A request starts at the slot that the pointer holds when the request is accepted, and a scan therefore ends with the pointer back at its start slot.

Write-back
~~~~~~~~~~

When the scan of a connect ends, the result is OUTPUT_BUSY if the output column was found in use, else OK if a test passed, else NO_PATH. For OK the winning slot is changed by read-modify-write in phase 2 cycles. The new word has ``in_col[i] = ci``, ``in_valid[i] = 1``, ``out_col[j] = cj``, ``out_valid[j] = 1``, ``out_plane[j] = p``, ``out_src[j] = i``, the five switch states of the path, and fresh parity. A slice is written only if its stored bits change, so a path whose switch states already hold the needed values leaves that slice untouched. No other field changes, so a new connection never moves an existing one.

A disconnect looks for the slot where ``out_valid[j]`` is set and ``out_col[j] = cj``. If there is none, the result is NOT_CONNECTED. Otherwise it clears the output fields of j (bits of ``out_col``, ``out_valid``, ``out_plane`` and ``out_src``) and the input fields of ``out_src[j]`` in that slot, leaves the switch states, and then has egress bank ``j >> 1`` write 0xFF into column cj of output j in both halves. The fill starts at least 8 cycles after the cleared word is written, so that no write already in the pipeline lands on top of it. The input column named in a disconnect request is not used.

If any word read by the scan fails its parity check, the result is PARITY and nothing is written.

Timing of a request
~~~~~~~~~~~~~~~~~~~

Every request scans a full pass, so its time is fixed: 1512/n slot periods plus at most 30 cycles of hand-off and write-back for a connect. A disconnect reads 504 words whatever n is, and adds the 8-cycle wait and the two fill writes, so it ends within 1,512 cycles plus 40. That is 0.95 rows for n = 3, 1.42 rows for n = 2 and 2.82 rows for n = 1, each within the requirement of 3/n rows. A connect succeeds whenever the output column is free and the input port already sources at most 252 connections. With at most 251 other columns of output j in use, and at most 252 slots taken by input i, a slot free at both ends exists among the 504, and a Cantor network of three planes always has a free path in it.

``PATH_UNITS`` is a parameter of ``kx_core`` (default set in its RTL, never overridden by the level above). The ID register reports it.

Parity
~~~~~~

Each connection controller checks the parity of every word it reads. A failure in the fabric read of slot s blocks every egress write of slot s in that pass, so no output column is written from a word that may be corrupted. A failure in a scan read makes the request end with PARITY. Either sets the PARITY status bit and, if the bit was clear, records the slot and slice in PARITY_SLOT. Fabric reads are not checked until initialization has cleared the banks, since the power-up contents are random. Corrupted words stay in place until the next core soft reset clears the banks.

For testing, the PARITY_INJECT control bit makes every write-back store inverted parity bits in the slices it writes.

Line side
---------

``kx_line_rx`` samples ``in_data`` and ``in_fp`` on the rising edge of ``line_clk``. The frame pulse is high in the line clock that carries the high nibble of column 0 of row 0. The receiver counts nibbles, columns and rows from each frame pulse, and after the low nibble of every column it writes one entry into the receive FIFO: the eight bytes of the column (port k in bits 8k+7 to 8k) and a frame flag, which is set for column 0 of row 0. Until it has seen its first frame pulse after a reset it writes nothing. A frame pulse in an unexpected place restarts the counts from it. A pulse in the line clock of a low nibble ends the column in progress without an entry, so the receiver then writes one entry fewer than the row has columns.

The receive FIFO has 4 entries of 65 bits and Gray-coded pointers. The core takes entries as they arrive. After a reset of either side it discards every entry until its own initialization has ended, and then every entry up to the first frame flag (the ingress stream is then locked). It counts columns from the frame flag that locked the stream, writes TU-12 columns 18 to 269 into the ingress banks and discards columns 0 to 17. A later frame flag in its place restarts the count (see Row timing in the core), so the columns follow the frame pulse after a move of one line clock, or after a stray pulse once the regular pulses return. Any other flag sets ALIGN and does not restart the count, so a stray frame pulse at a high-nibble time does not move the columns, and the rows between a stray pulse and the next regular pulse may carry wrongly paired nibbles. A second move in the same direction, or a move of a whole column, sets ALIGN, and the host realigns with a core soft reset. A stray pulse one line clock after a regular one cannot be told from a move and back, so it sets no ALIGN, and the frame up to the next regular pulse carries wrongly paired nibbles. A frame whose pulse is missing is counted on from row 8 to row 0 by the receiver's own count, which also sets the frame flag of its column 0.

In every core row after alignment, ``kx_timing`` reads out column c of the egress banks at row cycle 6c+2 and sends one entry per column to ``kx_line_tx`` through the transmit FIFO (4 entries of 65 bits, Gray pointers). Columns 0 to 17 carry 0x00. The frame flag is set on column 0 of core row 2, which carries ingress row 0. ``kx_line_tx`` starts reading once the FIFO holds two entries, then takes one entry every two line clocks and launches the high nibble and then the low nibble on ``out_data``. For a flagged entry ``out_fp`` is high with both nibbles. Revision 0x01 (release 1.0) raised it with the high nibble alone, and the revision field of the ID register tells the two behaviours apart. Before it starts, it drives all ones on ``out_data`` and 0 on ``out_fp``. A transmitter that finds the FIFO empty stops in the same way and starts again once the FIFO holds two entries. A write into either FIFO while it holds 4 entries is dropped, and the four oldest entries are kept.

The egress frame pulse therefore trails the ingress pulse by two rows plus a delay of at most 24 line clocks, set at each alignment and fixed until the next, whatever the connection map. A frame that moves by one line clock without a realignment changes that delay by one line clock.

Resets
------

=======================  ===========================================  ============================================
reset                    resets                                       afterwards
=======================  ===========================================  ============================================
``rst_n`` low            everything                                   core initializes; line side waits for in_fp
CTRL.LINE_RESET          line domain, both sides of both line FIFOs   receiver waits for in_fp, transmitter for
                                                                      two entries; the core relocks on the next
                                                                      frame flag
CTRL.CORE_RESET          core datapath (timing, controllers, route    core initializes and realigns; registers keep
                         search, fabric), both sides of both FIFOs    their values
``spi_cs_n`` high        SPI shifter                                  the next transfer starts when spi_cs_n falls
=======================  ===========================================  ============================================

``rst_n`` is asserted asynchronously. The ``clk`` and ``line_clk`` domains each release it through their own ``kx_reset_sync``. A soft reset lasts while its CTRL bit is 1. Each side of each line FIFO is reset through a synchronizer of its own domain by either soft reset, so the two pointers always restart together. The registers (``kx_regs``) are reset by ``rst_n`` alone.

The SPI domain has no free-running clock, so its shifter is reset asynchronously while ``rst_n`` is low or ``spi_cs_n`` is high, and leaves reset when ``spi_cs_n`` falls. The held command word and its hand-off toggle are reset by ``rst_n`` alone, so a chip-select abort never produces a command.

Initialization
~~~~~~~~~~~~~~

After ``rst_n`` or a core soft reset the core:

1. clears all 504 words of every connection bank to the idle word, one slot per phase 2 cycle (1,512 cycles), while every egress write is blocked;
2. waits 8 cycles for the pipeline to empty, then enables egress writes;
3. fills every word of every egress bank with 0xFFFF, one word per phase 2 cycle (another 1,512 cycles);
4. then discards receive FIFO entries up to the next frame flag, aligns its row timing to it, and starts the read-out.

The STATUS bit INIT is 1 from the reset until step 4 has aligned the timing. While INIT is 1, requests are refused, the ingress banks are not written and the transmitter receives no entries.

Test
----

Scan chains stay within one clock domain. Chain k shifts in on ``in_data[k]`` and out on ``out_data[k]`` under ``test_mode``, so there are at most 32 chains. The chains use the partition's ``in_data`` and ``out_data`` ports, so that no port is added at stitching. In ``shift`` every clock runs at 20 MHz, ``scan_en`` is 1 and ``rst_n`` is held high. Under ``test_mode`` every asynchronous reset pin is driven straight from ``rst_n``, bypassing the synchronizers, the soft resets and the chip-select term, so that shifting a 1 into a reset flop never clears a chain. Every clock gate is open under ``test_mode``.

Spare flip-flops (see Revisions and metal fixes) are the exception to the reset rule above. They are in no chain, and while unused their reset pins are tied low in every mode. A fix that uses one joins its reset pin to the reset net of the registers beside it, so that it then follows the rule as they do.

Revisions and metal fixes
-------------------------

The revision field of the ID register (bits 15:8) counts the changes of the partition.

========  =========  ==================================================================
revision  release    change
========  =========  ==================================================================
0x01      1.0        first release
0x02      1.1, 1.1.1 ``out_fp`` held through both nibbles of column 0, an ECO on the routed 1.0 partition
0x03      2.0        the change of 1.1 in the RTL, spare cells, revision field in metal
0x04      3.0        a frame flag in its place restarts the ingress column count; new layout
========  =========  ==================================================================

A later change of 3.0 that is made in metal and vias alone adds one to the field, so the first metal fix reads 0x05. A change that needs new base layers is a new major release.

Each bit of the field is driven by a pair of tie cells in ``kx_revision``, one sg13g2_tiehi and one sg13g2_tielo, and the bit's net is joined to one of the two. The parameter ``VALUE`` of ``kx_revision`` (in ``kx_regs``) selects the cell of each bit. The pair of a bit stands side by side in one row, so a metal fix flips the bit by moving its net from one cell's output to the other's, which changes only Metal1, Metal2 and Via1 within a few micrometres. Every netlist and the routed layout keep both cells of every pair, including the one whose output is open, and the flow never merges, resizes, moves or removes them.

The partition also holds groups of spare cells for metal fixes (logic gates, a buffer, delay cells and a flip-flop), spread over its standard-cell rows. Each spare input is tied low through a tie cell, and each spare output is open. A fix joins a spare's pins to the logic it repairs, using the spares nearest to the gates it changes. The spare flip-flops are clocked by ``clk`` from the clock tree, outside the pair clock gates, so a fix that needs a register in that domain finds it clocked. Their reset pins are tied low, which holds them at 0, and a fix joins the reset pin to the reset net of the registers beside it, which carries the soft resets as theirs does. A fix that needs a register in another clock domain needs base layers. The kinds, the number and the placement of the groups are given in the floorplan note (doc/floorplan.rst).
