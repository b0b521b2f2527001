.. ===========================================================================
.. r19_release_2_3.rst            Release run of 2.3 over all three levels
.. ===========================================================================

==============================================
Run 19: release run of 2.3
==============================================

Commit ``1d11459`` was cloned into an empty checkout beside the lock, with
an empty build folder, and built with ``make -j4 -k signoff THREADS=8
SIGNOFF_FLAGS=--record`` (``signoff`` 1.6d), starting at 22:55:22 UTC on
23 December 2026. A clean ``.ci/run`` did not run beside it. The make was stopped at
02:44 UTC on 24 December, after the derivative's sign-off, test patterns and checks and
its reuse and shift power runs, because the session's time was running
out. Release 1.0's sign-off was not run.

Release 2.3 ended **SIGNOFF PASS** on its new layout. Release 1.1 ended
**SIGNOFF OPEN**, with only ``placement`` open on the fault that its
``tool:`` row names, which was tried again here and still stops the check.
Release 1.0's final DEF and hand-off are byte for byte those of runs 16
and 17, so its verdict of run 17 (**SIGNOFF OPEN**, only ``placement``
open) stands, but it was not taken again here.

Build
=====

The steps are given in the following table, with the time of day (UTC) at
which each file was written.

=========================================  =========  ==========================================
Step                                       Time       Build file
=========================================  =========  ==========================================
Start                                      22:55:22   .
Release 1.0, final DEF                     23:18      ``final/trf.def``
Release 1.1 ECO, final DEF                 23:31      ``split_rate/final/trf.def``
Release 2.3, final DEF                     23:33      ``dual/final/trf.def``
Hand-off views of 1.0, 2.3 and 1.1         23:34 to   ``handoff/``, ``dual/handoff/``,
                                           23:51      ``split_rate/handoff/``
Release 1.1 sign-off                       to 00:58   ``signoff-split/``
Release 2.3 sign-off                       01:00 to   ``signoff-dual/``
                                           02:06
Stuck-at patterns                          02:18      ``dual/atpg/``
Reuse and shift flush power and IR         02:21,     ``signoff-dual-reuse/``,
                                           02:35      ``signoff-dual-shift/``
=========================================  =========  ==========================================

The final DEFs of releases 1.0 and 1.1 are byte for byte those of runs 16
and 17::

   6594da2c6ff099ae14840da58515003373656e57991855c99cfe00ad75f6b106  final/trf.def
   f5fadb279e5ab5d8408a6386a392c6f37a5a91e6e2290135e30a3955400b2115  split_rate/final/trf.def
   9543927f3db51299265f448002dc7b0c44d3743b90ba8781417bfa13bec9ead4  dual/final/trf.def
   1d0b78d9b37aa36d22df7b5548319b6c57b07299972391fccc8352c14787023a  dual/final/trf.v

Layout of release 2.3
=====================

The route of the derivative equals run 18b's (setup +87.4 ps at SS, hold
+3.2 ps at FF on the flow's extraction, 0 markers). The ECO then resized
both memory clock buffers of source buffer 0::

   Memory clock buffer memory_clock_1 resized to BUFx8_ASAP7_75t_L
   Memory clock buffer memory_clock_2 resized to BUFx8_ASAP7_75t_L

With the two wider buffers the hold repair's own legalization found 59
sites short and left its cells to the ECO's legalization, which clears fill
around each new cell, so it placed 1,196 hold buffers and resized 248
cells, where run 18b's repair had found no room and placed none. The ECO's
own hold rounds then added 3, its detailed route ended with 0 markers, and
its first round on the extracted wires found nothing to repair::

   ECO: 1350 cells new, moved or resized, 2589 nets to route again
   Router markers: 0
   Route round 1: setup 0.0 ps, 0 slew or load misses

The flow's final figures were setup +87.3 ps at SS and hold +13.0 ps at FF
in refine, and the own check's insertion delay at SS 331.9 ps (rise) and
338.1 ps (fall), both to source memory ``g_buffer[0].g_bank[0]``, against
350 ps.

Sign-off
========

Release 2.3 (``signoff/trf_dual.toml``)::

   PASS  bench        16 of 16 items passed, 153 s
   PASS  gatesim      24 of 24 items passed, 2257 s
   PASS  slack        63 of 63 items passed, 2334 s
   PASS  ir           3 of 3 items passed, 2794 s
   PASS  mutants      2 of 2 items passed, 3658 s
   PASS  routing      5 of 5 items passed, 3801 s
   figures: bench_ctu_cycles=13841 bench_power_from_ns=33363
            bench_power_to_ns=33788 synth_cells=59761 die_area_um2=64558
            core_area_um2=62338 cell_area_um2=10789 wire_length_um=8.1808e+05
            power_mw=118.13 period_ns=1.111 setup_slack_ns=0.093055
            hold_slack_ns=0.012869 timed_endpoints=96565 ...
   SIGNOFF PASS trf-dual: 28 passed; not applicable: frozen, antenna,
   rebuilt, levels, faults, record

The mutant survivors are 21 and 27, as in release 2.2. The drops of refine
were 1.19% on VDD, 1.82% on VDD_CA and 1.75% on VSS, against 2.4%.

Release 1.1 (``signoff/trf_split.toml``) ended ``SIGNOFF OPEN trf-split
(not signed off): 28 passed; open: placement``, with the same figures as in
run 17. Its ``legal`` item stopped again with no verdict, so its ``tool:``
row stays.

The ``record`` check wrote the figures into ``runs/signoff.csv``. The
``trf-split`` rows are unchanged, and the ``trf-dual`` rows are release
2.3's. The derivative's figures against run 17 are given in the following
table.

==============================  ==============  ==============
Figure                          Run 17          Run 19
==============================  ==============  ==============
Sign-off                        PASS            PASS
Cycles per CTU (bench)          13,828          13,841
Cells at synthesis              59,968          59,761
Cell area (um2)                 10,694          10,789
Wire length (um)                811,934         818,077
Setup at SS (ps)                +91.5           +93.1
Hold at FF (ps)                 +9.6            +12.9
Power at TT (mW)                117.76          118.13
Drop VDD / VDD_CA / VSS         1.19 / 1.79 /   1.19 / 1.82 /
                                1.75%           1.75%
==============================  ==============  ==============

Synthesis gives 207 cells fewer, although the RTL adds four flops and their
logic. The cause was not looked into.

Test patterns
=============

The test generator ran on the final netlist in 621 s at four threads, seed
1. The report gives 451,909 collapsed faults (582,068 uncollapsed), 1,526
patterns (1,095 ``clk``, 408 ``clk`` with ``rst_n``, 13 ``reg_clk``, 5 with
``rst_n`` and 5 with ``reg_rst_n``), test coverage 84.63% and fault
coverage 78.67%. The classes are 249,593 detected, 105,912 chain, 31,823
undetectable, 64,581 untestable and 0 aborted. The longest chain is 1,918
flops, and the tester takes 2,930,336 cycles. The checks of the patterns
ended::

   STIL PASS 1526 patterns, 22737400 load bits, 21715340 unload bits derived and compared
   PATTERNS PASS 1526 patterns, 21964078 bits compared
   SERIAL PASS 17316 vectors, 115145 compares
   INJECT PASS 21 faults detected, fault-free run clean, 31 patterns run

and the flipped expected bit of the fault case failed as it must::

   PATTERNS FAIL pattern 272 flop u_walk.energy_record[4]$_DFF_P_ expected 1 got 0

Power and IR drop by mode
=========================

=========================  ==========  =====  ===========  ============
Configuration              Block (mW)  VDD    VDD_CA       VSS
=========================  ==========  =====  ===========  ============
``trf_dual.toml``          118.13      1.19%  1.82%        1.75%
``trf_dual_reuse.toml``    57.15       1.19%  0.60%, off   1.62%, bound
``trf_dual_shift.toml``    53.35       0.46%  0.67%        0.63%
=========================  ==========  =====  ===========  ============

The reuse monitor passed inside sign-off's netlist run::

   REUSE WINDOW from 127057.849 to 169852.458 ns: 38520 cycles, 120 CTUs,
   31800 beats taken, 6720 header beats held, 0 other beats held, 0 offered
   none, 0 unclamped

The shift run with random fill (``signoff/trf_dual_shift_random.toml``)
was still running when the make was stopped, and gave no figure. The test
views' manifest names commit ``1d11459`` as modified, because sign-off's
``record`` check had written ``runs/signoff.csv`` in the checkout before
they were written.

Not run
=======

Release 1.0's sign-off, the shift run with random fill, the own shift cross-check of
``make dual-power-shift-own``, transition faults, memory BIST, IDDQ, the
peak current at the capture edge, DRC outside the windows drawn and the
block in a top's flat timing were not run or not checked.

