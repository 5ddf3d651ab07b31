mutants-1: the partition's draw and its proof bounds
=====================================================

The partition's mutant draw caught 26 of 30 in the 1.0 release run, exactly its bar. sign-off proves some
mutants equivalent within a CPU bound, so a verdict that rests on a proof near that bound could change
with the machine. This record reads the draw of the 1.1 RTL to see whether the 26 rests on such a proof.

``signoff run signoff/kx_core.toml --only lock,design,bench,mutants -j 4`` ran twice on the 1.1 RTL and
bench (``build/eco/source``), in 242 s and 226 s. Both runs gave the same verdict for every mutant, and the
numbering is that of 1.0.

=======================  =========================================  ===================  ==============
draw                     caught                                     proved equivalent    survived
=======================  =========================================  ===================  ==============
all, 0 to 30             26: 0 to 12, 14 to 17, 19 to 21, 25 to 30  24 (drawn again)     13, 18, 22, 23
control, 90 to 111       18 (95 set aside by rule)                  97 (drawn again)     90, 103
=======================  =========================================  ===================  ==============

The two proofs of equivalence took 0.02 s (24) and 0.01 s (97) against a bound of 20 s of CPU time, and
the bound is CPU time, not wall time. The 26 therefore rests on simulation kills and on proofs far inside
their bound, and does not change with the machine's load. Mutant 32 of the chip, whose proof took about
14 s, is a different case (see the README's open items).

The survivors
-------------

Each survivor was read against every pin and register that doc/interface.rst defines. None changes one,
so no test at the pins can catch it:

====  ==============================================  ==========================================================
#     mutation                                        why no pin changes
====  ==============================================  ==========================================================
13    ``kx_scan_out``: mux input A1 of                the input is already driven by a tie-low cell, so the
      ``u_line_tx.u_scan_out_1`` stuck at 0           mutant is the same logic; the proof sees the tie cell's
                                                      output as a free input and calls it unequal in frame 0
18    ``kx_sync``: ``u_regs.u_sync_toggle.q``         the flop copies a stage that the same reset holds at 0,
      without reset                                   and the reset synchronizer releases two ``clk`` edges
                                                      later, so ``q`` is 0 at release in both designs
22    ``kx_route_search``: ``out_col`` without reset  every accepted request loads it before its first use;
                                                      its other readers reach only SRAM pins that are idle
                                                      until a request runs
23    ``kx_path_test``: unit 1 takes plane 0's        an exhaustive search of one slot (4,769,106 reachable
      stage-1 states for plane 2                      slot states, every request, every value of the states)
                                                      changed no outcome; the same search finds a change within
                                                      6 requests when the fault is put on plane 0 or 1
90    ``kx_route_search``: ``held_state`` loads on    the newer word reaches only the phase-2 conflicts, which
      every clock                                     are overwritten before the route search samples them
103   ``kx_timing``: ``slot_next`` without reset      alignment sets the slot and row counters; before it the
                                                      transmitter is idle and requests are refused
====  ==============================================  ==========================================================

The search for mutant 23 used a scratch copy of ``scripts/plane_search.cpp`` with plane 2's stage-1 states
replaced. It is not part of the project. The proofs of the other survivors stop undecided: ``pdr`` ran into
its 13 s bound, and ``dprove`` found no difference within its 8 time frames. The arguments above are
readings of the RTL and were not tested in simulation.

No bench check was added, since none would fail on these mutants. The partition's draw stays at 26 of 30,
its bar.
