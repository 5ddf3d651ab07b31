flat-1: flat timing of the chip over the partition
==================================================

``scripts/flat_timing.sh build/flat_timing_1 build/signoff_chip_t build/signoff_core_t`` linked the top's and
the partition's sign-off netlists (``chip-2`` and ``route-8``), read the top's SPEF and the partition's under
``u_core``, applied ``constraints/kx_chip_MODE.sdc`` and, inside ``u_core``, the partition's own exceptions,
and timed every mode at every corner, one session each (about 30 s in all, 3 jobs).

The first runs failed for three reasons::

  flat_timing: slow_1p08V_125C func FAIL error: link of kx_chip failed or warned (unresolved cell, module or pin)
  flat_timing: fast_1p32V_m40C func setup -13.4640 ns (27 failing)
  flat_timing: slow_1p08V_125C shift hold -0.0746 ns (3 failing)

The bond pads have no timing view, so the script now drops them from its copy of the top's netlist, and it
no longer counts the package pins' nets, which join each pad through its bond pad with no wire. The -13.5
ns path ran from ``in_data[13]`` into the scan data pin of an SPI chain head. The partition's constraints
found the head's delay cell but named its output by the full name, which under ``current_instance u_core``
matched nothing, so the head's scan data arcs stayed timed in func. ``constraints/kx_core.sdc`` now takes the
delay cell's output pin by direction. The hold miss was real at the top: ``in_data[0]`` reached a ``clk``
chain head 2.93 ns after the edge while the clock arrived there after 3.21 ns at the slow corner, so shift
inputs now change 4 ns after the edge at the earliest.

Results
-------

=====  ======  ================  ================  ================
mode   check   slow_1p08V_125C   typ_1p20V_25C     fast_1p32V_m40C
=====  ======  ================  ================  ================
func   setup   +0.373            +3.605            +5.370
func   hold    +0.069            +0.062            +0.042
shift  setup   +2.923            +5.190            +6.286
shift  hold    +0.069            +0.062            +0.041
=====  ======  ================  ================  ================

No endpoint is unconstrained, and no loaded net lacks parasitics. The one warning of each session is the
partition's ``spi_miso_en`` port, which is no chip port. The partition's parasitics are those of the
sign-off run with ``--only timing`` on ``route-8``, which uses the same database as ``signoff-2.rst``.
