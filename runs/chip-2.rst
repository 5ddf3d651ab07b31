chip-2: routed top with the partition's views
=============================================

``make chip`` (flow of f041477, ``NUM_CORES=4``) built ``kx_chip`` on the views of ``route-8``: the abstract
with the antenna areas behind its pins, a Liberty view per corner written one corner a session from
``constraints/kx_core.sdc`` without the pads' driving cells, and its GDS. The top has no standard cells of
its own and no register, so its floorplan (pads, partition, ring and straps) stands in for the placed and
clocked database, and its rows are removed. Global and detailed routing joined the 77 signal nets on
Metal2 to Metal5 with no router marker and no antenna violation. The GDS merge adds the kit's seal ring for
the 1,610 x 3,944 um die, and the kit's filler then fills Metal1 to TopMetal2 (about 4 minutes). The
whole target takes about 10 minutes.

``runs/kx_chip_route.png`` shows the result (``make chip-image``): pads and partition in grey, bond pads and
the TopMetal2 ring sides and straps in blue, the TopMetal1 ring sides in red.

Sign-off without drc, lvs and levels
------------------------------------

A run of every other layout and timing check (``build/signoff_chip_t``, before the partition's own run
existed, so that power and ir had no partition current) first failed on these items::

  fail unlisted/func: 1 crossings with no [[crossing]] entry: rst_n (asynchronous) to u_core.rst_n
  fail top_layer: 76 nets above Metal5: clk on TopMetal2 at 747.000 3839.000 um, ...
  error run: no cell's LEF has an ANTENNAGATEAREA, so there is nothing to check against
  fail output_setup/func/slow_1p08V_125C: -1.5113 ns (at least 0), u_core/irq_n to irq_n
  fail output_setup/shift/slow_1p08V_125C: -3.211 ns (at least 0), u_core/spi_miso to spi_miso
  fail setup/shift/slow_1p08V_125C: -2.5999 ns (at least 0), spi_cs_n to u_core/spi_cs_n
  fail slew/func/slow_1p08V_125C: 35 pins over; worst u_pad_irq_n.u_cell/pad 7.224 ns (at most 1.2)

The fixes, one for each line:

* The reset's entry into the partition is listed as a crossing. The partition's own run checks its
  synchronizers.
* The package ports stand on the bond pads' TopMetal2, which the check counts as signal nets. No signal wire
  runs above Metal5 (``make chip-layers``), so the item is listed in signoff/pending.
* ``scripts/core_abstract.tcl`` adds the gate area behind each input pin and the diffusion area behind each
  output pin to the abstract, from the cells' LEF.
* ``irq_n`` moved from the 4 mA to a 16 mA pad. The 4 mA pad took 7.2 ns into the 5 pF load, beyond the
  8.5 ns bound from the clock edge.
* The tester changes shift inputs 4 to 10 ns after the edge and strobes outputs 10 ns before the next. A
  chain that ends on a falling-edge register launches its last bit mid-cycle, and the SPI pins are timed by
  the partition's func view in shift too. The 4 ns minimum comes from ``flat-1.rst``.
* The output pads drive the board's 10 pF (5 pF on ``spi_miso`` and ``irq_n``) beyond their Liberty limits
  but within their tables, as ``[[timing.macro_pin]]`` states.

After the fixes every check of the run passes except ``routing:top_layer``. drc, lvs, levels and the
partition's current in power and ir come in ``signoff-2.rst``.
