checks-2: scan shift and reset simulations
==========================================

Two simulations of the project's own were added. ``make scan-sim`` (``scripts/scan_sim.py``) flushes every
scan chain of the partition netlist in shift mode, and ``make reset-sim`` (``scripts/reset_sim.sh`` with
``scripts/reset_sim_tb.sv``) resets the chip's RTL from an all-X start in Icarus Verilog and checks that the
outputs and the main control state are known. Both write only into ``build/own_checks`` and print one PASS
or FAIL line, with a non-zero exit on failure. A missing netlist, model or tool, a tool error and a time-out
all fail.

Scan shift
----------

The script reads the netlist and traces each chain backwards from ``out_data[k]``: through buffers and
delay cells to the ``sg13g2_mux2_2`` of ``kx_scan_out``, whose select must come from ``test_mode``, then
from each ``sg13g2_sdfrbpq`` flop's ``SCD`` to the previous flop's ``Q``, until it reaches ``in_data[k]``.
Every chain flop's ``SCE`` must come from ``scan_en`` and its clock from a single clock port (through
buffers, inverters and open clock gates). A flop in two chains, a scan flop in no chain, a broken or
inverting path, or a chain on two clocks fails the check. An ``out_data`` bit whose mux input is still
tied low counts as an unused output and must stay at 0.

It then writes Verilog models of the cells in use from the typical Liberty file (combinational functions,
flops with asynchronous clear, a hand-written latch for ``sg13g2_slgcp_1``, whose Liberty has only a
statetable) and SRAM stubs with the ports of the kit's models and outputs at 0. Verilator 5.046 builds the
netlist with a testbench that runs ``clk``, ``line_clk`` and ``spi_sclk`` together at 20 MHz, holds
``test_mode``, ``scan_en`` and ``rst_n`` at 1 and starts every flop at a random value. In each cycle the
testbench applies ``in_data`` 5 ns after the rising edge and strobes ``out_data`` 5 ns before the next. The
patterns are 0011 repeated (shifted by one bit on each chain, so that neighbouring chains differ) and then
random bits, each the longest chain plus 16 cycles long. Every bit must come out after exactly the chain's
latency, which is its flop count, less one for a falling-edge flop at the end of a chain.

=================================================  ======  ===========  ===========  =========  ======
netlist                                            chains  scan flops   lengths      result     time
=================================================  ======  ===========  ===========  =========  ======
``6_final.v``, routed, ``PATH_UNITS`` = 3          32      2,834        79 to 119    PASS       19 s
``3_place.odb`` of the two-unit run, written out   31      2,890        68 to 119    PASS       20 s
=================================================  ======  ===========  ===========  =========  ======

The routed ``6_final.v`` in ``build/flow`` was written before ``PATH_UNITS`` changed to 2, so it is stale
against the current RTL, and the ``3_place.odb`` beside it comes from the same run. The placed database of
the two-unit run was therefore written out as well (OpenROAD, ``read_db`` then ``write_verilog``) and run
with ``make scan-sim SCAN_NETLIST=...``. Its routing had not finished. In both netlists the SPI chain holds
119 flops and shifts in 118 cycles, because it ends on ``u_spi/spi_miso``, which is clocked on the falling
edge. In the two-unit netlist ``out_data[31]`` carries no chain and stayed at 0.

Bad inputs, each a copy of ``6_final.v`` with one edit, given as ``SCAN_NETLIST``:

=====================================================================  =====================================
edit                                                                   result
=====================================================================  =====================================
``SCD`` of chain 7's middle flop (``u_route_search/word[96]``) on a    trace fails, 44 flops in no chain
tie-low net
``RESET_B`` of the same flop on the tie-low net                        trace passes, simulation fails
``SCD`` nets of flop 40 of chains 3 and 4 swapped                      trace fails on both chains
=====================================================================  =====================================

::

  scan-sim: chain 7: broken at net net (driver ('\\u_conn_bank_0/u_macro_1', 'L_LO')) after 45 flops from the tail
  scan-sim: FAIL: 1 chains do not trace, 44 scan flops in no chain

  scan-sim: chain 7: 149 of 270 bits wrong, first in cycle 0; latency seen none, expected 89
  scan-sim: FAIL: 1 of 32 outputs do not shift (20 s)

  scan-sim: chain 3: head reaches port in_data[4], not in_data[3]
  scan-sim: chain 4: head reaches port in_data[3], not in_data[4]
  scan-sim: FAIL: 2 chains do not trace, 0 scan flops in no chain

A missing netlist gives ``scan-sim: FAIL: missing /nonexistent/6_final.v``.

Reset
-----

The testbench instantiates ``kx_chip`` with the kit's pad models, the SRAM models compiled with
``FUNCTIONAL`` and behavioural models of ``sg13g2_slgcp_1``, ``sg13g2_mux2_2`` and ``sg13g2_tielo``, which
the script writes into the build folder. Every input and all state start at X. At 1 ns ``rst_n`` falls with
``test_mode`` and ``scan_en`` at 0 and ``spi_cs_n`` at 1, so that every asynchronous clear sees an edge
before the first clock. Reset is held for 800 ns (93 ``clk`` cycles, 31 ``line_clk`` cycles and four
``spi_sclk`` pulses) and released between clock edges. After 400 ``clk`` cycles ID, CTRL, PORT_EN, STATUS
and IRQ_EN are read over SPI at 5 MHz.

From the end of reset to the end of the run, on every ``line_clk`` edge, ``out_data`` must be all ones,
``out_fp`` 0, ``irq_n`` 1, the core's ``spi_miso_en`` known and, while ``spi_cs_n`` is high, 0 with the
``spi_miso`` pin at Z. On every ``spi_sclk`` rising edge of a read, ``spi_miso`` must be 0 or 1. At the end
of reset, after the 400 cycles and after the reads, ``init`` must be 1, and the seven synchronized resets,
CTRL's soft resets, PORT_EN, the SPI command toggle, the initialization state and the transmitter's
``started`` must be known. The reads must return 0x4B58_0102, 0, 0, 0x0000_0001 (INIT alone) and 0.

On the RTL of the current tree (``PATH_UNITS`` = 2) the check passes in about 1 s::

  reset-sim: after the reads: init 1, timing state 3, resets core 1 regs 1 line 1 fifo 1111, tx started 0
  reset-sim: PASS: outputs and control state known from reset to 53731.3 ns

Icarus Verilog 13.0 does not take three constructs of the RTL, so the script compiles copies of
``rtl/*.sv`` in its build folder with the smallest changes it can make, and fails if a change no longer
applies.

=================================================  ===========================================================
construct                                          change in the copy
=================================================  ===========================================================
``assert property`` with ``|->`` (15 of them)      left out, since ``-gno-assertions`` still stops on ``|->``
``conflict_q <= conflict;`` (unpacked array,       written as a loop over the eight elements
``kx_path_test.sv``)
``state <= op_disconnect ? SETTLE : IDLE;``        cast with ``state_t'(...)``
(``kx_route_search.sv``)
=================================================  ===========================================================

Icarus 13 also returns 1 from ``$isunknown({a, b})`` for two known 1-bit signals, so the testbench tests
the XOR reduction for X instead.

The first version of the testbench started ``rst_n`` at 0 by declaration. That gives the asynchronous
clears no edge, so the synchronizers stayed X until the first ``line_clk`` edge, and a flop without its
reset was set to 0 by the else branch of its own block in that edge. The copy of ``kx_line_tx.sv`` below
passed that version. Starting the inputs at X and lowering ``rst_n`` at 1 ns fixed it.

Bad inputs, each a copy of one RTL file given as ``RESET_SWAP``:

==================================================  =================================================
edit                                                result
==================================================  =================================================
``kx_line_tx.sv`` without ``started <= 1'b0`` in    FAIL, ``started`` X at the end of reset (it is
its reset branch                                    set to 0 one ``line_clk`` after the release)
``kx_regs.sv`` without ``ctrl_core_reset <= 1'b0``  FAIL, CTRL X for the whole run
==================================================  =================================================

::

  reset-sim: at 801.0 ns: in reset: CTRL, PORT_EN, the command toggle or the transmitter start is unknown
  reset-sim: FAIL: 1 faults

  reset-sim: at 4231.3 ns: 400 cycles after reset: CTRL, PORT_EN, the command toggle or the transmitter start is unknown
  reset-sim: at 23431.3 ns: spi_miso is x on edge 47 of a read of 0x01
  reset-sim: at 24031.3 ns: CTRL reads 0000000X, expected 00000000
  reset-sim: FAIL: 5 faults

What is not checked
-------------------

The scan simulation has zero delay and two-state values, so it says nothing about shift timing, hold or
clock skew (those belong to sign-off's shift mode), and it never sees an X. It covers shift only, with no
capture cycle, and does not test the reset bypass with ``rst_n`` low. The SRAM outputs are stubbed. The
routed netlist it passed on is the three-unit one. The two-unit design has so far been checked only as
placed.

The reset simulation runs the RTL, not a netlist, without the 15 concurrent assertions. It checks only the
signals named above, not every flop. A reset condition that is X is taken as not asserted by an ``if``
statement, so an X soft reset lets the synchronizers and ``init`` look known. In the CTRL case above the
X showed only in CTRL itself (its state, its read-back and the ``spi_miso`` bit that carried it). The run stops long before initialization ends, so the transmitter's
start, ``out_fp`` pulses and the clearing of INIT are not reached. No ``in_fp`` is applied, and
``test_mode`` = 1 is not simulated.
