.. ===========================================================================
.. r20_layout_2_4.rst             Layout runs of release 2.4
.. ===========================================================================

======================================
Run 20: layout runs of release 2.4
======================================

The derivative's sources with the new register port mend and the one-lane
block's sources were laid out with ``make dual-final-checks`` and ``make
one-final-checks`` at ``THREADS=8`` on 24 December 2026, side by side. The
derivative was laid out three times: run 20a from synthesis into
``build/dual``, run 20b from the floorplan with a wider source channel (not
committed), and run 20c from synthesis into a build folder of its own with
the routing setting of commit ``106a05a``. Run 20d is the one-lane block's
first layout, into ``build/one``. The layouts that they led to were built in
the release run, run 21.

Layout
======

The flow's own timing after each stage is given in the following table
(refine, setup at SS and hold at FF, in ps, on the extraction from routing
on).

===  ======================================  ==============  ==============  =======  ===============================
Run  Flow                                    Route           ECO             Markers  Result
===  ======================================  ==============  ==============  =======  ===============================
20a  commit ``b6f8e5f``, derivative          +79.2 / +5.0    .               293 /    shorts on M6 along the source
                                                                             78       channel, stopped
20b  20a with ``channel_density`` 0.45       +70.9 / +6.1    .               0 / .    insertion delay 365.8 ps,
     (not committed)                                                                  stopped at the route
20c  commit ``106a05a``, derivative          +77.5 / +4.7    +83.2 / +12.8   0 / 0    own checks passed
20d  commit ``25c654c``, one-lane block      +71.9 / +1.2    +71.9 / +10.0   0 / 0    own checks passed
===  ======================================  ==============  ==============  =======  ===============================

In run 20a the detailed route of the derivative stopped after 8 rounds
with 293 markers, and the ECO's route left 78::

   Violations left: 159 Short on M6, 50 Lef58EolKeepOut on M6, 23 Cut Spacing on V5, ...
   [INFO DRT-9984] Why: the count no longer falls. Cure: fewer wires over blocks
   (most over u_ca.u_source.g_buffer\[1\].g_bank\[0\].u_bank.u_macro) ...

All of them lay within 3 um of the pin faces of the four source banks
(x = 145 to 150 um and 160 to 165 um), from y = 125 to 195 um. The global
route had ended with one gcell over capacity at the east face of bank 0::

   comment: capacity:9 usage:10 congestion:1
   bbox = (148.7700, 178.4100) - (149.3400, 178.9800) on Layer -

Release 2.3's layout (run 19) routed the same floorplan with no marker, so
the channel was at its limit there too. The faces carry every pin of the
banks on M4, and their escapes take more M5 and M6 tracks than the global
router counts.

Run 20b widened the channel from 10.9 to 13.2 um through its hold cell
density. It routed with no marker, but the tree's level-2 net of the domain
clock, driven from the channel at (150.7, 135.8) um, was routed 117 um
round the crowded channel to reach a buffer 40 um away, and the largest
insertion delay at SS rose to 365.8 ps (357.3 ps at a register), against
350 ps::

   6   67.8   83.6   39.7  139.7 ^ clkbuf_2_0_0__07744_/Y (BUFx12f_ASAP7_75t_L)
   1    4.6   20.7   94.5  234.3 ^ clkbuf_3_1_0__07744_/Y (BUFx6f_ASAP7_75t_L)

Commit ``106a05a`` keeps release 2.3's floorplan and gives the global
router 30% less capacity on M4 to M6 over the source banks and their
channel, so that it takes the excess round them before the detailed route
meets it. In run 20c the global route reported 1,214 gcells over the
reduced capacity, all of them inside the source block (capacity 6 where the
full capacity is 9, usage 7 to 9), the detailed route ended with no marker,
and the ECO resized both memory clock buffers of source buffer 0 to BUFx8::

   Source block 114.36 109.43 195.76 207.99: M4 to M6 capacity less 0.3
   Router markers: 0
   ECO: 967 cells new, moved or resized, 1845 nets to route again
   Router markers: 0
   Route round 1: setup 0.0 ps, 0 slew or load misses
   largest clk insertion delay        321.7 ps, limit 350 ps

Run 20d laid out the one-lane block in release 1.0's outline with rows
under the boundary channel. The floorplan held the outline and found the
channel's 15 rows, and the ECO left no marker::

   Core outline held at 725 rows of 5438 sites
   Boundary channel: 15 rows from 49.950 um, under a hard placement blockage
   ECO: 144 cells new, moved or resized, 241 nets to route again
   Router markers: 0
   largest clk insertion delay        281.9 ps, limit 350 ps

Sign-off's placement and routing items on run 20d's layout passed
(``PASS  placement    4 of 4 items passed``), where release 1.0's and 1.1's
layouts, without rows under the channel, stop the placement check with a
fault of its own. Its hand-off check wrote and passed the UPF from the
final database::

   pass UPF build/one/handoff/trf.upf on build/one/handoff/trf.v: PD_CA holds exactly
   the 21256 cells on VDD_CA less 607890 taps and fill, and 19 clamp pins isolate the
   19 nets that leave it

Bench
=====

``make dual-mend-checks one-mend-checks`` passed: each case failed with its
own line on the copy without its mend, for example::

   BENCH FAIL at 338.7 ns: register 00000060 reads 00000000, expected 000003e0
   BENCH FAIL at 248.7 ns: register access returned 00000000, expected 54524601
   BENCH FAIL at 218.7 ns: reg_ack rose while reg_req was 0

and passed on the mended copies of both blocks and on the derivative built
with one lane. Sign-off's function checks passed on both blocks, with lines
1,926 of 1,926 and the mutant survivors 21 and 27 (derivative) and 21 and
28 (one-lane block, the same two faults numbered differently). The
one-lane bench's workload figure, taken between the closes, is 26,641
cycles.

Weakness
========

The route stage's global route went on with gcells over capacity in runs
20a and 20c, although ``flow/route.tcl`` says that a route left with
overflow stops the stage. The router reports overflow in its congestion
report and does not stop, so the stage does not stop either. In run 20c the
overflow is the intended effect of the reduced capacity, and the detailed
route, which sees the full tracks, ended with no marker.

Not run
=======

The whole sign-off of runs 20a to 20d was not run. Runs 20a and 20b were
stopped after their route.
