.. ===========================================================================
.. r21_release_2_4.rst            Release run of 2.4, both blocks
.. ===========================================================================

==============================================
Run 21: release run of 2.4
==============================================

Commit ``ef825af`` was cloned into an empty checkout beside the lock, with
an empty build folder, and built with ``make -j4 -k one-signoff dual-test
dual-power-modes THREADS=8 SIGNOFF_FLAGS=--record SIGNOFF_WHOLE=``
(``signoff`` 1.6d), from 04:57:37 to 08:13:22 UTC on 24 December 2026. The
make ended with exit status 0. ``SIGNOFF_WHOLE`` empty let the two whole
sign-off runs go side by side. Releases 1.0 and 1.1 do not change and were
not built. A clean ``.ci/run`` ran beside it at low priority.

Both blocks of release 2.4 ended **SIGNOFF PASS**.

Build
=====

The steps are given in the following table, with the time of day (UTC) at
which each file was written.

=========================================  =========  ==========================================
Step                                       Time       Build file
=========================================  =========  ==========================================
Start                                      04:57:37   .
One-lane block, final DEF                  05:21      ``one/final/trf.def``
Derivative, final DEF                      05:21      ``dual/final/trf.def``
Hand-off views of both                     05:36,     ``one/handoff/``, ``dual/handoff/``
                                           05:38
One-lane block sign-off                    05:46 to   ``signoff-one/``
                                           06:58
Derivative sign-off                        05:50 to   ``signoff-dual/``
                                           07:10
Stuck-at patterns                          07:24      ``dual/atpg/``
Reuse, shift flush and shift random        07:41,     ``signoff-dual-reuse/``,
power and IR                               07:48,     ``signoff-dual-shift/``,
                                           08:13      ``signoff-dual-shift-random/``
=========================================  =========  ==========================================

The routed and final DEFs are byte for byte those of runs 20c and 20d::

   dec61b9f0e4500c0f9867f3e5a32906f1188dfb53b0ebdb6cd0a53f1f39eafbd  one/final/trf.def
   74ea21dd41059a1ee9b80f9c686a1814c99217c3ce3767b6037cba1611cd7b0d  dual/final/trf.def
   8ac02b44463dfa8dc3eef87533124c026928dd885ad880639638038ab6f00f7c  one/final/trf.v
   2f89968370f484287666452f27d17934e9b601666b6ed05cf722c92951aa1fd9  dual/final/trf.v

The derivative's make in commit ``ef825af`` still gave its hand-off the
label of release 2.3, so its manifest read ``Release 2.3``. After the run
the checkout was moved to commit ``e39fa49``, which changes that label, and
``make dual-handoff-check`` and ``make dual-test-handoff`` wrote the
manifest again, with no view made again, and passed::

   Release      2.4
   Layout       release 2.4
   Checkout     e39fa49db8a6 modified

The checkout reads as modified because sign-off's ``record`` check had
written ``runs/signoff.csv`` in it.

Sign-off
========

One-lane block (``signoff/trf_one.toml``)::

   PASS  placement    4 of 4 items passed, 376 s
   PASS  slack        63 of 63 items passed, 1918 s
   PASS  ir           3 of 3 items passed, 3716 s
   PASS  mutants      2 of 2 items passed, 4338 s
   figures: bench_ctu_cycles=26641 synth_cells=47276 die_area_um2=59615
            cell_area_um2=8456.2 wire_length_um=6.9264e+05 power_mw=105.91
            setup_slack_ns=0.075157 hold_slack_ns=0.009256 ...
   SIGNOFF PASS trf-one: 28 passed; not applicable: frozen, antenna, rebuilt,
   levels, faults, record

Derivative (``signoff/trf_dual.toml``)::

   PASS  slack        63 of 63 items passed, 2344 s
   PASS  ir           3 of 3 items passed, 3806 s
   PASS  routing      5 of 5 items passed, 4798 s
   figures: bench_ctu_cycles=13841 synth_cells=59907 die_area_um2=64558
            cell_area_um2=10794 wire_length_um=8.1849e+05 power_mw=117.89
            setup_slack_ns=0.09297 hold_slack_ns=0.012656 ...
   SIGNOFF PASS trf-dual: 28 passed; not applicable: frozen, antenna, rebuilt,
   levels, faults, record

The drops of refine were 0.96% on VDD, 1.11% on VDD_CA and 1.55% on VSS
for the one-lane block, and 1.19%, 1.71% and 1.65% for the derivative,
against 2.4%. The mutant survivors are 21 and 28 (one-lane block) and 21
and 27 (derivative), the same two faults. The ``record`` check wrote the
``trf-one`` rows of ``runs/signoff.csv`` and release 2.4's ``trf-dual``
rows. The figures against release 2.3 and release 1.0 are given in the
following table.

==============================  ==============  ==============  ==============  ==============
Figure                          1.0 (run 17)    One-lane 2.4    2.3 (run 19)    Derivative 2.4
==============================  ==============  ==============  ==============  ==============
Sign-off                        OPEN            PASS            PASS            PASS
Cells at synthesis              48,381          47,276          59,761          59,907
Cell area (um2)                 8,533           8,456           10,789          10,794
Setup at SS (ps)                +115.3          +75.2           +93.1           +93.0
Hold at FF (ps)                 +11.0           +9.3            +12.9           +12.7
Power at TT (mW)                106.2           105.9           118.1           117.9
Clock insertion at SS (ps)      320.8           282.8           338.1           321.7
==============================  ==============  ==============  ==============  ==============

Test patterns
=============

The test generator ran on the derivative's final netlist in 832 s at four
threads, seed 1, beside the power runs. The report gives 452,464 collapsed
faults, 1,496 patterns (1,053 ``clk``, 415 ``clk`` with ``rst_n``, 20
``reg_clk``, 2 with ``rst_n`` and 6 with ``reg_rst_n``), test coverage
84.67% and fault coverage 78.68%, with 249,866 detected, 106,148 chain,
31,968 undetectable, 64,482 untestable and 0 aborted. The longest chain is
1,919 flops, and the tester takes 2,874,263 cycles. The checks ended::

   CROSSCHECK PASS: 47 patterns agree with the cell models, 200 detected faults are seen in them
   STIL PASS 1496 patterns, 22291896 load bits, 21259297 unload bits derived and compared
   PATTERNS PASS 1496 patterns, 21503145 bits compared
   SERIAL PASS 17325 vectors, 115068 compares
   INJECT PASS 21 faults detected, fault-free run clean, 30 patterns run

and the flipped expected bit of the fault case failed as it must::

   PATTERNS FAIL pattern 220 flop u_walk.energy_record[0]$_DFF_P_ expected 0 got 1

Power and IR drop by mode
=========================

==============================  ==========  =====  ===========  ============
Configuration                   Block (mW)  VDD    VDD_CA       VSS
==============================  ==========  =====  ===========  ============
``trf_dual.toml``               117.89      1.19%  1.71%        1.65%
``trf_dual_reuse.toml``         57.14       1.18%  0.60%, off   1.61%, bound
``trf_dual_shift.toml``         53.26       0.46%  0.67%        0.63%
``trf_dual_shift_random.toml``  50.42       0.46%  0.66%        0.62%
==============================  ==========  =====  ===========  ============

The reuse monitor passed inside sign-off's netlist run::

   REUSE WINDOW from 127057.849 to 169852.458 ns: 38520 cycles, 120 CTUs,
   31800 beats taken, 6720 header beats held, 0 other beats held, 0 offered
   none, 0 unclamped

The scan outputs toggled at 100% of the samples of the flush and at 43% with
random fill. The own power and grid scripts of ``make dual-power-shift-own``
passed both shift runs (``MODE POWER PASS``), reading 0.47% to 0.48% on
VDD, 1.09% on VDD_CA and 0.96% on VSS, higher than sign-off as on release
2.2's layout, and failed the low limit and the missing activity as they
must.

CI
==

A clean ``.ci/run`` with an empty HOME on commit ``e39fa49`` passed in 29
minutes 46 seconds (05:29:12 to 05:58:58), at low priority beside this run.
Its runs on commits ``6ce9a83`` and ``4904213`` had failed, the first on
the mend checks' run macro, which had replaced the clamp, reset, scan and
pattern checks' macro of the same name in the top make, the second on the
early sign-off's tap rule on the one-lane block's channel rows, which is
now a ``tool:`` row.

Release 1.0
===========

Release 1.0 was built again to its final DEF at commit ``e39fa49`` in the
working build folder (``make final THREADS=8``), to show that the flow's
changes of release 2.4 leave it as it is. Its final DEF is byte for byte
that of runs 16, 17 and 19 (``6594da2c…``). Sign-off's placement check was
tried again on it and stopped with the fault of its ``tool:`` row::

   RESULT 1 vector::_M_range_check: __n (which is 713) >= this->size() (which is 712)

Not run
=======

The whole sign-off of releases 1.0 and 1.1, release 1.1's ECO, power and IR
drop of the one-lane block in reuse and shift, transition faults, memory
BIST, IDDQ, the peak current at the capture edge, DRC outside the windows
drawn and the blocks in a top's flat timing were not run or not checked.
