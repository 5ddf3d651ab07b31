Kaolinite-DXC interface
=======================

This is what you see at the pins and registers of Kaolinite-DXC. The timing inside the chip is in the specification (doc/specification.rst), which this description relies on for the row and slot structure.

Pins
----

Port k (0 to 7) uses bits 4k+3 to 4k of ``in_data`` and ``out_data``. The pad order is in flow/pads.tsv.

===============  =====  =====  ======  ===================================================================
pin              dir    width  edge    function
===============  =====  =====  ======  ===================================================================
``in_data``      in     32     west    ingress nibbles, sampled on the rising edge of ``line_clk``;
                                       scan input k on bit k in test mode
``line_clk``     in     1      west    line clock, 38.88 MHz
``in_fp``        in     1      west    ingress frame pulse, common to all ports
``out_data``     out    32     east    egress nibbles, launched on the rising edge of ``line_clk``;
                                       scan output k on bit k in test mode
``out_fp``       out    1      east    egress frame pulse
``clk``          in     1      north   core clock, 116.64 MHz, from the same reference as ``line_clk``
``rst_n``        in     1      north   chip reset, active low, asserted asynchronously
``test_mode``    in     1      north   1 in test, 0 in operation
``scan_en``      in     1      north   scan shift enable
``spi_sclk``     in     1      south   SPI clock, at most 5 MHz, idles low
``spi_cs_n``     in     1      south   SPI chip select, active low
``spi_mosi``     in     1      south   SPI data in
``spi_miso``     out    1      south   SPI data out, driven only while ``spi_cs_n`` is low
``irq_n``        out    1      south   interrupt, active low
===============  =====  =====  ======  ===================================================================

Line timing
~~~~~~~~~~~

Each port carries one STM-1 at 4 bits per line clock: one byte every two line clocks, high nibble first, 270 columns a row, 9 rows a frame. ``in_fp`` is high for one line clock, together with the high nibble of column 0 of row 0. Inputs are valid from 2 ns to 13 ns after the rising edge of ``line_clk`` at the pin, and the chip samples them on the next rising edge. Outputs are valid within 12 ns of the rising edge of ``line_clk`` at the pin, into 10 pF.

``out_fp`` marks column 0 of output row 0, which carries the bytes of the ingress row marked by ``in_fp``. How long it stays high depends on the revision that the ID register reports:

========  =======  ===================================================================
revision  release  ``out_fp``
========  =======  ===================================================================
0x01      1.0      high for one line clock, together with the high nibble of column 0
0x02      1.1      high for two line clocks, together with both nibbles of column 0
0x03      2.0      high for two line clocks, together with both nibbles of column 0
0x04      3.0      high for two line clocks, together with both nibbles of column 0
========  =======  ===================================================================

In every revision the pulse rises with the high nibble and trails ``in_fp`` by two rows (1,080 line clocks) plus a delay of at most 24 line clocks, set at each alignment and fixed until the next, whatever the connection map. ``out_fp`` is low in every other line clock. Revisions 0x02 and later hold the pulse through the whole byte because a downstream framer may sample it once per byte, on the edge of either nibble. A core soft reset that takes effect between the two nibbles ends the pulse after one line clock, and a line soft reset or ``rst_n`` ends it at once.

On every enabled port, columns 0 to 17 of every egress row are 0x00. A TU-12 column with a connection carries the byte that its input column carried two rows earlier. A TU-12 column without a connection carries 0xFF. While the transmitter has not started (after a reset, see Resets), ``out_data`` is all ones and ``out_fp`` is 0.

An ``in_fp`` one line clock away from the place that the last alignment set moves the frame, and the columns follow it, while ``out_fp`` keeps its time, so its delay after ``in_fp`` changes by one line clock. When the frame moves one line clock earlier, the last column of the row that the move cuts short is not received, and its connections may carry a wrong byte for that row. Every other ``in_fp`` away from its place sets ALIGN and leaves the columns where they are: a second move in the same direction, a move of a column or more, and a stray pulse. Depending on the phase of ``line_clk`` against ``clk``, the receive FIFO may also hand a flag to the core one cycle later or earlier than it did at alignment, and a move of one line clock then sets ALIGN too. After a stray pulse the columns are in place again once the regular pulses return, and the rows between the stray pulse and the next regular pulse may carry wrongly paired nibbles. A stray pulse one line clock after a regular one looks like a move and back, so it sets no ALIGN, and the frame up to the next regular pulse carries wrongly paired nibbles. After ALIGN, realign with CTRL.CORE_RESET.

SPI
---

The host interface is an SPI slave in mode 0: ``spi_sclk`` idles low, both sides sample on the rising edge and change data on the falling edge, most significant bit first. Each transfer is framed by ``spi_cs_n`` low. ``spi_cs_n`` must fall only while ``spi_sclk`` is low, at least one SPI period after the last falling edge of ``spi_sclk``, and the first rising edge must follow it by at least half an SPI period. ``spi_cs_n`` must stay high for at least one SPI period between transfers. ``spi_mosi`` and ``spi_cs_n`` may change from the falling edge of ``spi_sclk`` until 40% of the SPI period after it (80 ns at 5 MHz, which leaves 20 ns before the rising edge), and ``spi_miso`` is valid 40% of the period before the next rising edge, into 5 pF.

A transfer starts with a command byte: bit 7 is 1 for a write and 0 for a read, and bits 6 to 0 are the register address.

=========  ============================================================================================
transfer   bits after the command byte
=========  ============================================================================================
write      32 data bits on ``spi_mosi``. The write takes effect after the 40th rising edge, on the ``clk``
           edges that Write timing gives. A transfer that ends earlier writes nothing, and bits after the
           40th are ignored.
read       8 turnaround bits (``spi_miso`` is 0), then the 32 register bits on ``spi_miso``. The register
           is sampled once, on the second to fourth rising edge of ``clk`` after the 8th rising edge of
           ``spi_sclk``. A change after that is seen only by the next read.
=========  ============================================================================================

Raising ``spi_cs_n`` at any point aborts the transfer, and the next transfer starts with a new command byte.

``spi_miso`` is driven only while ``spi_cs_n`` is low. The output enable of its tri-state pad is ``spi_cs_n`` inverted, through logic without a register, so the pad turns off as soon as ``spi_cs_n`` rises, with no ``spi_sclk`` or ``clk`` edge, and turns on again as soon as it falls. The disable and enable times at the pins are therefore the delay of that path alone. It runs through the ``spi_cs_n`` input pad, an inverter and two buffers in the partition, and the three-state arcs of the ``spi_miso`` pad.

The table gives these times for run ``signoff-11`` (release 3.0), from the flat timing of both levels' routed views into 5 pF, with the sign-off derates. Each is counted from ``spi_cs_n`` at its pin to ``spi_miso`` at its pin. The slow column is the longest path at the slow corner (1.08 V, 125 C), and the fast column the shortest at the fast corner (1.32 V, -40 C). The Host interface section of the board timing sheet gives the same rows for the latest run. No requirement applies, but before another device drives the shared data line after ``spi_cs_n`` rises, you must allow for the slow disable time.

==========  =======================  =========  =========
time        from                     slow (ns)  fast (ns)
==========  =======================  =========  =========
disable     ``spi_cs_n`` rising      3.598      1.040
enable      ``spi_cs_n`` falling     5.360      1.632
==========  =======================  =========  =========

Write timing
~~~~~~~~~~~~

The 40th rising edge of ``spi_sclk`` hands a write to the ``clk`` domain through a toggle and a two-flop synchronizer, and the register is written on the ``clk`` edge after the synchronizer's output changes. The table counts the rising edges of ``clk`` after that ``spi_sclk`` edge, starting at 1. A ``clk`` edge at the same instant as the ``spi_sclk`` edge is not counted.

===============================  ====  ===================================================================
write                            edge  what changes on that edge
===============================  ====  ===================================================================
any register                     3     the register takes the new value, both as read back and in its
                                       effect on the chip
STATUS, IRQ_EN                   4     ``irq_n`` follows the cleared bits or the new enables
CTRL.LINE_RESET to 1             3     ``out_data`` goes to all ones and ``out_fp`` to 0 just after the
                                       edge, without waiting for ``line_clk``
CTRL.CORE_RESET to 1             3     INIT reads 1, BUSY reads 0 and RESULT reads NONE. ``out_data`` goes to all ones
                                       and ``out_fp`` to 0 on the first rising edge of ``line_clk`` after
                                       this edge
PORT_EN                          3     the ports follow at the first row boundary of the core after this
                                       edge
REQUEST while INIT is 1          4     REFUSED_INIT is set, and ``irq_n`` follows on edge 5
REQUEST while BUSY is 1          5     REFUSED_BUSY is set, and ``irq_n`` follows on edge 6
REQUEST with a column above 251  4     RESULT reads RANGE. DONE is set on edge 5 and ``irq_n`` follows on
                                       edge 6. BUSY stays 0
other REQUEST                    4     the request starts: BUSY is set and RESULT reads PENDING with its
                                       start slot
===============================  ====  ===================================================================

INIT and BUSY choose the REQUEST row as they stand between edges 3 and 4. In a simulation without delays the figures are exact, and edge n comes n-1 to n ``clk`` periods after the ``spi_sclk`` edge. On the chip, ``spi_sclk`` is asynchronous to ``clk``, and the synchronizer may take or miss a ``clk`` edge that comes within a few nanoseconds of the ``spi_sclk`` edge at the pins (the window of the synchronizer's first flop, moved by the difference between the two clocks' insertion delays). Every figure in the table is therefore uncertain by one ``clk`` cycle, and a write has taken effect within four ``clk`` periods (34.3 ns) of its 40th ``spi_sclk`` edge.

Registers
---------

All registers are 32 bits. Unused bits read 0, and addresses that are not listed read 0 and ignore writes. The registers are reset by ``rst_n`` only, except where a field is held by the core datapath, which a core soft reset also clears.

=======  ============  ======  ===========  =====================================================
addr     name          access  reset        content
=======  ============  ======  ===========  =====================================================
0x00     ID            R       0x4B58_rr0n  bits 31:16 0x4B58, bits 15:8 revision (rr),
                                            0x01 in release 1.0, 0x02 in releases 1.1 and
                                            1.1.1, 0x03 in release 2.0, 0x04 in release
                                            3.0, one more for each metal fix of 3.0; bits
                                            3:0 PATH_UNITS (n)
0x01     CTRL          RW      0            control
0x02     PORT_EN       RW      0            bit k enables port k (ingress and egress)
0x03     STATUS        R/W1C   see below    status; writing 1 clears a sticky bit
0x04     IRQ_EN        RW      0            interrupt enables for STATUS bits 2 to 6
0x05     REQUEST       RW      0            route request; a write starts it
0x06     RESULT        R       0            outcome of the last request that started
0x07     PARITY_SLOT   R       0            where the first parity error was found
0x08     DIAG_SEL      RW      0            connection word to read; a write starts the read
0x09     DIAG_LO       R       0            bits 31:0 of the word read
0x0A     DIAG_HI       R       0            bits 63:32 of the word read
=======  ============  ======  ===========  =====================================================

CTRL
~~~~

=====  ===============  ==================================================================
bit    name             function
=====  ===============  ==================================================================
0      LINE_RESET       holds the line domain and both line FIFOs in reset while 1
1      CORE_RESET       holds the core datapath and both line FIFOs in reset while 1;
                        initialization runs when it returns to 0
4      PARITY_INJECT    while 1, every write-back of the route search stores inverted
                        parity bits in the slices whose contents it changes (for
                        testing the parity check)
=====  ===============  ==================================================================

PORT_EN
~~~~~~~

A change of PORT_EN takes effect at the next row boundary of the core. A disabled ingress port supplies 0xFF to every connection that it sources. A disabled egress port sends 0x00 on columns 0 to 17 and 0xFF on every TU-12 column. After a port is enabled, it carries traffic from the first row that was written completely behind it: a connection from input i to output j carries the real bytes from the third egress row that starts after both ports are enabled, and 0xFF before. Connections can be made and removed on disabled ports.

STATUS
~~~~~~

=====  ===============  ======  ===================================================================
bit    name             access  set when
=====  ===============  ======  ===================================================================
0      INIT             R       the core is in reset, initializing, or not yet aligned to the
                                ingress frame (requests are refused while it is 1)
1      BUSY             R       a request is running
2      DONE             W1C     a request has ended and RESULT holds its outcome
3      REFUSED_BUSY     W1C     a request was written while another was running
4      REFUSED_INIT     W1C     a request was written while INIT was 1
5      PARITY           W1C     a connection word failed its parity check
6      ALIGN            W1C     an ingress frame flag arrived away from its expected place
=====  ===============  ======  ===================================================================

A bit that is set on the edge of its clear stays set.

``irq_n`` is low while any of STATUS bits 2 to 6 is set together with the same bit of IRQ_EN. It comes from a register, so it changes on the ``clk`` edge after the STATUS or IRQ_EN bit that sets or clears it, and ``rst_n`` low sets it high at once. It is driven by a 16 mA pad and settles within 8.5 ns of the ``clk`` edge at the register that changes it, into 5 pF. The host samples it at its own time. The board timing sheet also gives its delay from the edge at the ``clk`` pin.

REQUEST
~~~~~~~

=======  ============  ===============================================
bits     field         meaning
=======  ============  ===============================================
31       OP            0 connect, 1 disconnect
26:24    IN_PORT       input port
23:16    IN_COL        input TU-12 column (0 to 251)
10:8     OUT_PORT      output port
7:0      OUT_COL       output TU-12 column (0 to 251)
=======  ============  ===============================================

A read returns all 32 bits last written, the unused ones included. A write is taken as follows, in this order:

1. While INIT is 1, the request is refused: REFUSED_INIT is set, and RESULT and BUSY do not change.
2. While BUSY is 1, the request is refused: REFUSED_BUSY is set, and the running request and RESULT do not change.
3. If IN_COL or OUT_COL is above 251, the request ends with RANGE without a scan, on the edges that Write timing gives.
4. Otherwise the request starts: BUSY is set, RESULT shows PENDING with its start slot, and the scan runs as the specification describes.

When a request ends, BUSY clears and RESULT takes the outcome on one ``clk`` edge, and DONE is set on the next. A request whose edge 3 is the edge on which BUSY clears therefore starts, and one whose edge 3 comes one edge earlier is refused. A request that was started is never refused later. Counted from the 40th rising edge of ``spi_sclk`` of its write to the ``clk`` edge on which ``irq_n`` shows DONE, a connect ends within 1512/n slot periods plus 30 cycles, and a disconnect within 1,552 cycles (0.95 and 0.96 rows with three path-test units).

RESULT
~~~~~~

=======  ======  ======================================================
bits     field   meaning
=======  ======  ======================================================
3:0      CODE    result code
12:4     SLOT    slot written (OK), or slot cleared (disconnect OK)
14:13    PLANE   plane of the connection made or removed (OK)
17:16    PATH    path choices c0 (bit 17) and c1 (bit 16) (connect OK)
26:18    START   first slot of the scan
=======  ======  ======================================================

SLOT, PLANE and PATH are 0 unless CODE is OK, and START is 0 for RANGE. PATH is 0 for a disconnect. When a scan finds both a word with bad parity and the output column in use, the result is PARITY.

=====  ==============  ============================================================================
code   name            meaning
=====  ==============  ============================================================================
0      NONE            no request has started since the last reset of the core
1      PENDING         the request is running
2      OK              connect: the connection was written; disconnect: it was removed
3      RANGE           a column field was above 251; nothing was scanned or written
4      OUTPUT_BUSY     connect: the output column already has a connection; nothing was written
5      NOT_CONNECTED   disconnect: the output column has no connection; nothing was written
6      NO_PATH         connect: no slot was free at both ends with a free plane path
7      PARITY          a word read by the scan failed its parity check; nothing was written
=====  ==============  ============================================================================

The core soft reset sets RESULT to NONE.

PARITY_SLOT
~~~~~~~~~~~

Bits 8:0 hold the slot and bits 11:10 the slice (the lowest, if several slices fail in one read) of the first parity error found while STATUS.PARITY was clear. Bit 12 is 0 if the fabric read found it and 1 if the route search did.

DIAG_SEL, DIAG_LO and DIAG_HI
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

DIAG_SEL bits 8:0 name a slot (0 to 503) and bits 11:10 a slice. A write starts a read of that slice in a phase 2 cycle, and the 64 bits of the word, parity included, appear in DIAG_LO and DIAG_HI within 20 cycles while INIT is 0, well before any SPI read can follow. During the clear of initialization the read waits until the clear has ended.

Where requests meet
-------------------

==========================================================  =====================================================================
case                                                        outcome
==========================================================  =====================================================================
request while another runs                                  refused, REFUSED_BUSY set; the running request is not disturbed
request while the core initializes or is in reset           refused, REFUSED_INIT set
connect to an output column that has a connection           OUTPUT_BUSY after the full scan; nothing written
disconnect of an output column without a connection         NOT_CONNECTED after the full scan; nothing written
column 252 to 255 on either side                            RANGE without a scan, for connect and disconnect
no slot free at both ends with a free path                  NO_PATH (only when the input already sources more than 252
                                                            connections)
connect to the same input column as another connection      allowed (a broadcast); each output column is a connection of its own
write-back of slot s while the fabric reads slot s          the connection bank serves one access a cycle, so the fabric reads
                                                            either the old or the new word. The connection carries traffic
                                                            from the first pass that reads the new word, and the output column
                                                            sends 0xFF until then
disconnect fill against writes already in the pipeline      the fill starts at least 8 cycles after the cleared word is written,
                                                            after the last pipeline write from the old word; from the second
                                                            row after DONE the column sends 0xFF
request or disconnect on a disabled port                    carried out as on an enabled port; the fill of a disabled pair runs
                                                            because its clock gate stays open while the fill is pending
CTRL.CORE_RESET during a request                            the request is abandoned without DONE, RESULT returns to NONE. A
                                                            request whose BUSY cleared before edge 3 of the CTRL write sets DONE
                                                            on the next edge, on edge 3 at the latest. One that would end on
                                                            edge 3 or later is abandoned
diagnostic read during a write-back                         the write-back goes first; DIAG_LO and DIAG_HI show the word after it
write to PORT_EN                                            takes effect at the next row boundary
a word with bad parity                                      its egress writes are blocked in every pass, PARITY is set, and a scan
                                                            that reads it ends with PARITY; only a core soft reset clears it
==========================================================  =====================================================================

Resets
------

==================  ====================================================================================================
reset               what you see
==================  ====================================================================================================
``rst_n``           everything restarts. Registers return to their reset values. The transmitter drives all ones until the
                    core has initialized, aligned and sent two entries. SPI transfers can start as soon as ``rst_n`` is high.
CTRL.LINE_RESET     while it is 1, ``out_data`` is all ones, ``out_fp`` is 0 and ingress data are ignored. After it returns
                    to 0, the receiver waits for the next ``in_fp`` sampled on the third or a later rising edge of
                    ``line_clk`` after edge 3 of the write, the transmitter restarts at the next entry from the
                    core, and the core relocks on the next frame flag. Rows that were not received completely are sent as
                    0xFF on every TU-12 column. Connections and registers are kept.
CTRL.CORE_RESET     while it is 1, and during the initialization that follows, INIT is 1, requests are refused and the
                    transmitter drives all ones. All connections are removed, RESULT returns to NONE, and the other
                    registers are kept. Ports carry traffic again once the core has aligned to the next frame flag.
``spi_cs_n`` high   aborts the SPI transfer in progress; nothing is written. The next transfer can start once ``spi_cs_n`` has been high for one SPI period.
==================  ====================================================================================================

No port accepts a transfer while the logic behind it is in reset or initializing. The first access allowed after each reset is: an SPI transfer whose ``spi_cs_n`` falls in the first SPI period after ``rst_n`` rises, or one SPI period after a transfer was aborted; a request once INIT reads 0; line data from the first ``in_fp`` sampled on the third or a later rising edge of ``line_clk`` after edge 3 of the write that clears LINE_RESET. An ``in_fp`` sampled on either of the first two edges is ignored, because the line domain is still leaving reset through its synchronizer, and the stream then relocks a frame later.

Test mode
---------

With ``test_mode`` at 1, every asynchronous reset is taken straight from ``rst_n`` (the unused spare flip-flops, which are in no chain, stay in reset), every clock gate is open, and ``out_data[k]`` shows the end of scan chain k, whose input is ``in_data[k]``. ``out_data[31]`` drives 0. With ``scan_en`` at 1 the chains shift on every rising clock edge. Hold ``rst_n`` high while shifting.

The chip has 31 chains, on ``in_data[0]`` to ``in_data[30]`` and ``out_data[0]`` to ``out_data[30]``, each in one clock domain, and shifts at up to 20 MHz with ``clk``, ``line_clk`` and ``spi_sclk`` driven from the same tester edge. Change every input 4 to 10 ns after the shift edge and strobe every output 10 ns before the next one. The inputs must hold past the clock's insertion delay, and a chain that ends on a falling-edge register launches its last bit in the middle of the cycle.
