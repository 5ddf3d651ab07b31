early-1: sign-off early runs of both levels
===========================================

``make early`` runs ``signoff run --early`` on the placed partition (``3_place.odb`` of ``place-5`` and
``place-6``, or the global placement that CI leaves with ``STAGE=3_3_place_gp``) and on the synthesized top
netlist. Each run takes about 20 s for the partition and 3 s for the top.

Verdicts
--------

With the configurations as they stand, both levels fail the ``sdc`` group, and only there::

  FAIL  sdc          16 of 24 items passed, 21 s
    fail input_delay/func: in_data[0], in_data[10], in_data[11] and 30 more: no [[timing.port]] gives
      input_ns (the SDC has [-0.5, 13.7] ns as written at slow_1p08V_125C)
    fail driver/func: clk, in_data[0], in_data[10] and 36 more: driven by sg13g2_buf_4, and no
      [[timing.port]] gives its driver
  SIGNOFF FAIL kx_core (not signed off): 3 passed; failed: sdc

  FAIL  sdc          18 of 24 items passed, 2 s
    fail input_delay/shift: in_data[0], in_data[10], in_data[11] and 30 more: no [[timing.port]] gives
      input_ns (the SDC has [2, 20] ns as written at slow_1p08V_125C)
    fail load/func: irq_n: no [[timing.port]] gives load_ff (the SDC has 5000); spi_miso: no
      [[timing.port]] gives load_ff (the SDC has 10000)
  SIGNOFF FAIL kx_chip (not signed off): 3 passed; failed: sdc

The constraints are not at fault here. The partition's port budgets, the shift mode's port delays and the
drivers and loads of ports outside the locked entries have no ``[[timing.port]]`` in the configurations.
With the entries below added to scratch copies of the two configurations, both runs give
``SIGNOFF PARTIAL`` (``lock``, ``constrained``, ``exceptions`` and ``sdc`` pass), on ``3_place.odb`` and on
``3_3_place_gp.odb`` alike.

For ``signoff/kx_core.toml``, from the budgets derived in ``constraints/kx_core.sdc``:

.. code-block:: toml

   [[timing.port]]
   name = ["in_data*", "in_fp"]
   modes = ["func"]
   input_ns = [-0.5, 13.7]

   [[timing.port]]
   name = ["out_data*", "out_fp"]
   modes = ["func"]
   output_ns = [-1.5, 20.9]

   [[timing.port]]
   name = ["spi_mosi", "spi_cs_n"]
   modes = ["func"]
   input_ns = [-2.5, 80.7]

   [[timing.port]]
   name = ["spi_miso", "spi_miso_en"]
   modes = ["func"]
   output_ns = [-0.9, 87.3]

   [[timing.port]]
   name = ["in_data*", "in_fp", "spi_mosi", "spi_cs_n"]
   modes = ["shift"]
   input_ns = [0.0, 20.0]

   [[timing.port]]
   name = ["out_data*", "out_fp", "spi_miso", "spi_miso_en"]
   modes = ["shift"]
   output_ns = [0.0, 20.0]

   [[timing.port]]
   name = "*"
   driver = "sg13g2_buf_4"
   load_ff = 20

For ``signoff/kx_chip.toml``, beside the locked func entries:

.. code-block:: toml

   [[timing.port]]
   name = ["in_data*", "in_fp", "spi_mosi", "spi_cs_n"]
   modes = ["shift"]
   input_ns = [2.0, 20.0]

   [[timing.port]]
   name = ["out_data*", "out_fp", "spi_miso"]
   modes = ["shift"]
   output_ns = [0.0, 20.0]

   [[timing.port]]
   name = ["spi_miso", "out_data*", "out_fp"]
   load_ff = 10000

   [[timing.port]]
   name = "irq_n"
   load_ff = 5000

   [[timing.port]]
   name = "*"
   driver = "sg13g2_buf_4"

Notes from the runs
-------------------

The partition's run notes that the SCD arcs disabled on the chain heads are not timed, and that ``irq_n``
and ``rst_n`` are timed by their crossing bounds alone. The top's run has no Liberty of the partition yet,
so paths into and out of ``u_core`` were not judged there. Taps are not judged on this kit.
