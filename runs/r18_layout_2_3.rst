.. ===========================================================================
.. r18_layout_2_3.rst             Layout runs of release 2.3
.. ===========================================================================

======================================
Run 18: layout runs of release 2.3
======================================

The derivative's mended sources were laid out with ``make dual-final
dual-final-checks THREADS=8`` into ``build/dual`` on 23 December 2026, three
times: run 18a from synthesis, runs 18b and 18c from the floorplan, since
the layout settings are an input of every stage. The layout that they led
to was built in the release run, run 19. Beside them ran sign-off's function
checks of the derivative, the one-lane workload and a clean ``.ci/run``.

Layout
======

The flow's own timing after each stage is given in the following table
(refine, setup at SS and hold at FF, in ps, on the extraction from routing
on).

===  =======================================  ==============  ==============  =======  =============================
Run  Flow                                     Route           ECO             Markers  Result
===  =======================================  ==============  ==============  =======  =============================
18a  commit ``9472c1d``, the mends            +87.4 / +3.2    -22.4 / +10.0   0 / 0    setup missed after the ECO
18b  commit ``c98d8f5``, two rounds after     +87.4 / +3.2    +87.5 / +10.0   0 / 0    insertion delay 351.4 ps
     the ECO's route
18c  18b with BUFx8 memory buffers in the     +89.3 / +6.8    .               78 /     stopped
     tree (not committed)                                                     110
===  =======================================  ==============  ==============  =======  =============================

In run 18a the ECO added 75 hold cells in two rounds, and its detailed
route took net ``u_ca._11813_``, which the ECO had not touched, from 44 to
138 um while it cleared M6 spacing markers. The net's driver, an AO32x1,
then gave 611 ps of slew at ``u_ca._55292_/A1`` and the path from
``u_ca.u_source.read_buffer[1]`` to ``u_ca.u_aligner.source[61]`` missed
setup by 22.4 ps::

   2  35.3  570.4  262.8 1017.8 ^ u_ca._40044_/Y (AO32x1_ASAP7_75t_R)
   4   3.3   65.5  226.5 1244.4 ^ u_ca._55292_/Y (AO32x1_ASAP7_75t_R)
                         -22.4   slack (VIOLATED)

Commit ``c98d8f5`` gives the ECO rounds of repair on the extracted wires
after its route. In run 18b the first round found the miss::

   Route round 1: setup -22.4 ps, 3 slew or load misses
   ECO: 2 cells new, moved or resized, 6 nets to route again
   Router markers: 0
   Route round 2: setup 0.0 ps, 0 slew or load misses

The own checks then stopped on the insertion delay, on the fall edge of a
source memory's clock pin::

   ss       clk      rise       243.7     348.3  u_ca.u_source.g_buffer[0].g_bank[1].u_bank.u_macro/clk
   ss       clk      fall       253.7     351.4  u_ca.u_source.g_buffer[0].g_bank[1].u_bank.u_macro/clk
   FAIL insertion delay above 350.0 ps in 1 of 8 rows

The tree had left BUFx4 leaves beside both memories of source buffer 0,
and their clock buffers, copies of those leaves, were BUFx4 (release 2.1's
were BUFx8 and larger). Run 18c built the tree with BUFx8 memory buffers.
Its largest insertion delay at the tree step fell from 336.5 to 323.5 ps,
but the placement after the tree changed, the detailed route left 78
markers (58 shorts on M6, where more nets than tracks crossed the channel
beside source memory 1) and the ECO changed 1,233 cells and left 110. It
was stopped. Commit ``c6d5074`` resizes such a buffer in the ECO instead,
on the routed database of run 18b, whose route the release run repeats.

Sign-off's function checks
==========================

``make dual-function DUAL_FUNCTION_JOBS=6`` on the mended sources before
the new bench cases (commit ``9472c1d``) gave::

   PASS  lock         3 of 3 items passed, 4 s
   PASS  design       14 of 14 items passed, 11 s
   PASS  bench        16 of 16 items passed, 69 s
   PASS  coverage     3 of 3 items passed, 127 s
   PASS  mutants      2 of 2 items passed, 357 s

with the survivors 21 and 27 of release 2.2. With the new cases and
workload figure (commit ``cc950d4``) the checks passed again, with the
same survivors, lines 1,918 of 1,918 and branches 656 of 656, and
``FIGURE ctu_cycles 13841``. ``make dual-mend-checks`` passed 12 of 12:
each of the five cases and both host runs failed with its own line on the
copy without the mends, for example::

   BENCH FAIL at 11832.7 ns: record taken with no closed CTU due (CTU 4): svc 2 ... size 0 ... last 0
   BENCH FAIL at 278.7 ns: register 00000048 reads 00000000, expected 000002a0

and each case passed on the mended copy built with one lane.

The derivative's bench run ``workload`` on the mended copy built with one
lane (``TRF_LANES=1``, ``+errors=100000``) printed ``FIGURE ctu_cycles
26641``. It fails, as it must, on the two-lane decision latency (25,724
cycles against 12,925).

CI
==

A clean ``.ci/run`` with an empty HOME on commit ``ab3f433`` passed in 20
minutes 17 seconds (21:08:59 to 21:29:16), beside the layout and sign-off of
run 18b.

Not run
=======

The whole sign-off of runs 18a to 18c was not run. Run 18b's ``make
dual-signoff`` stopped at the own insertion delay check, before sign-off.
