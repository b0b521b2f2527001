.. ===========================================================================
.. r14_release_2_0.rst            Release run of 2.0 over all three levels
.. ===========================================================================

==============================================
Run 14: release run of 2.0
==============================================

Commit ``553cd8a`` was cloned into an empty checkout beside the lock, with
an empty build folder, and built with ``make -j4 -k signoff THREADS=8
SIGNOFF_FLAGS=--record`` (``signoff`` 1.6d). The make builds release 1.0,
release 1.1's ECO and release 2.0, the two-lane derivative, to GDS side by
side, runs their own checks, writes and reads back their hand-off views,
and signs off each level. The whole sign-off runs take a lock, so they ran
one at a time, in the order in which their levels were ready.
The make ran 1 hour 56 minutes and ended with exit status 0, against about
6 hours for the same work run one level after another in run 13. Its
largest process held 15.7 GB. All three levels ended **SIGNOFF OPEN** with
only ``placement`` open, on the fault of the check that its ``tool:`` rows
name. Release 1.0 passed 27 checks, release 1.1 28 and release 2.0 27, and
release 2.0 held its new die area goal.

Build
=====

The steps are given in the following table, with the time of day (UTC) at
which each file was written.

=======================================  =========  ==========================================
Step                                     Time       Build file
=======================================  =========  ==========================================
Start                                    17:38:45   .
Release 1.0 and 2.0, final DEF           17:47      ``final/trf.def``, ``dual/final/trf.def``
Release 1.1 ECO, final DEF               17:52      ``split_rate/final/trf.def``
Hand-off views of 1.0, 2.0 and 1.1       17:53 to   ``handoff/``, ``dual/handoff/``,
                                         17:59      ``split_rate/handoff/``
Release 2.0 sign-off                     17:59 to   ``signoff-dual/``
                                         18:32
Release 1.1 sign-off                     18:32 to   ``signoff-split/``
                                         19:03
Release 1.0 sign-off                     19:03 to   ``signoff/``
                                         19:34
End of make, exit status 0               19:34:37   .
=======================================  =========  ==========================================

The three final DEFs are equal, byte for byte, to those of runs 7, 8 and 11
(and of run 13)::

   6594da2c6ff099ae14840da58515003373656e57991855c99cfe00ad75f6b106  final/trf.def
   f5fadb279e5ab5d8408a6386a392c6f37a5a91e6e2290135e30a3955400b2115  split_rate/final/trf.def
   bb201cbc1c1bc051cee837a6ace7ee472275b06891dbef2f61bb2e78efdb6eef  dual/final/trf.def

Sign-off
========

Release 2.0 (``signoff/trf_dual.toml``, 33 minutes) held the die area goal
that the lock added after run 13, and every figure of run 11::

   OPEN  placement    3 of 4 items passed, 336 s
   PASS  ir           3 of 3 items passed, 1257 s
   PASS  goals        3 of 3 items passed, 0 s
   figures: bench_ctu_cycles=13828 ... synth_cells=59968 die_area_um2=64558
            core_area_um2=62338 cell_area_um2=10694 power_mw=117.76
            setup_slack_ns=0.091545 hold_slack_ns=0.009625
   SIGNOFF OPEN trf-dual (not signed off): 27 passed; open: placement; not
   applicable: frozen, antenna, rebuilt, levels, faults, record

Release 1.1 (``signoff/trf_split.toml``, 31 minutes)::

   OPEN  placement    3 of 4 items passed, 261 s
   PASS  mutants      2 of 2 items passed, 1849 s
   figures: bench_ctu_cycles=26628 ... synth_cells=47249 die_area_um2=59615
            cell_area_um2=8573.5 power_mw=106.29 setup_slack_ns=0.042444
            hold_slack_ns=0.011039
   SIGNOFF OPEN trf-split (not signed off): 28 passed; open: placement; not
   applicable: antenna, rebuilt, levels, faults, record

Release 1.0 (``signoff/trf.toml``, 31 minutes)::

   OPEN  placement    3 of 4 items passed, 205 s
   PASS  mutants      2 of 2 items passed, 1864 s
   figures: bench_ctu_cycles=26628 ... synth_cells=48381 die_area_um2=59615
            cell_area_um2=8532.9 power_mw=106.21 setup_slack_ns=0.11527
            hold_slack_ns=0.011021
   SIGNOFF OPEN trf (not signed off): 27 passed; open: placement; not
   applicable: frozen, antenna, rebuilt, levels, faults, record

In all three the placement check's ``legal`` item stopped with no verdict,
on the fault that its ``tool:`` row names (for release 2.0 ``__n (which is
743) >= this->size() (which is 742)``), so the rows stay. The ``record``
check wrote the figures into ``runs/signoff.csv`` and did not compare them.
The rows it wrote leave ``runs/signoff.csv`` unchanged, so they equal those
of runs 7, 8 and 11.

The derivative's figures against run 11 are given in the following table.

==============================  ==============  ==============
Figure                          Run 11          Run 14
==============================  ==============  ==============
Cycles per CTU                  13,828          13,828
Die area                        64,558 um2      64,558 um2
Setup, refine SS                +91.5 ps        +91.5 ps
Hold, FF                        +9.6 ps         +9.6 ps
Slew                            290.4 ps        290.4 ps
Insertion delay, SS and FF      310.3, 195.3    310.3, 195.3
Power, refine TT                117.76 mW       117.76 mW
IR drop VDD_CA, VSS, VDD        1.79, 1.75,     1.79, 1.75,
                                1.19%           1.19%
Mutants                         28/30, 20/20    28/30, 20/20
Coverage, lines and branches    100%, 100%      100%, 100%
==============================  ==============  ==============

Own checks and hand-off
=======================

Every own check of the three levels passed on the final databases and each
failed on its faulty input. For release 2.0 the scan shift checked 2,540
bits on each of the eight chains with none wrong or unknown, the four-state
reset and clamp simulations ended ``XRESET PASS`` and ``XCLAMP PASS``
(33,936 domain cells, 36 clamp gates, none passed), utilization is 46.7%,
the SLVT share 0%, and the router's ``check_placement`` found no fault in
1,063,651 instances. The derivative's bench now checks lane 1's latency:
every gate-level run that evaluates a CTU alone printed ``LATENCY ... held
to its first record 12925 cycles after its close``. ``make split-mutants``
caught 19 of the 20 hand-written mutants of release 1.1, as recorded, and
its six faults failed.

The hand-off views of release 2.0 were written with a manifest naming
release 2.0 and checkout ``553cd8a27f94``, and read back: 270 model arcs
within 0.6 ps of the block in the router's timer, 10 arcs more than 5 ps
apart in OpenSTA (up to 13.1 ps, ``fill_ready`` earliest clock-to-output in
shift at SS, pessimistic for a top), and every fault of the LEF and model
checks failed. The generated tables and pictures of release 2.0 in
``doc/tables/dual`` and ``doc/pictures/dual`` were written from this build
and this sign-off (``make dual-datasheet-tables dual-ir-pictures``).

Insertion delay of the derivative
=================================

The derivative's largest insertion delay at SS is 310.3 ps, 10.5 ps below
release 1.0's 320.8 ps, on a die 12.2 um wider and 8.1 um taller. The scripts of
``make clock-tree``, ``scripts/clock_tree.py`` and ``scripts/clock_path.tcl``
(whose farthest-sink report was added at commit ``d347dbc``, after this
run), were run by hand on this run's final DEFs and SPEF files, and give
the cause. The farthest sinks do not set the
delay in either layout, and the latest pin is a different kind of sink.

===========================  =============================  ==============================
Figure                       Release 1.0                    Release 2.0
===========================  =============================  ==============================
Latest pin at SS             source macro                   strip register
                             ``u_ca.u_source...bank[1]``    ``u_coef.queue[109]``
Its latency, SS rise         320.8 ps                       298.7 ps (304.1 at another
                                                            register, 310.3 falling)
Its levels                   root, gate, 4 buffers and the  8 buffers
                             macro's BUFx4
Farthest sink, distance      323.0 um, aligner register     339.1 um, domain register
Its latency at SS and FF     290.0, 178.3 ps                284.0, 170.4 ps
Latest pin at FF, latency    window macro, 190.8 ps         aligner register, 195.3 ps
Tree buffers                 356                            387
Tree buffers in the fence    128 BUFx6f, 24 BUFx12f and     145 BUFx8, 27 BUFx12f and
                             BUFx16f, 3 BUFx8, 1 BUFx4      BUFx16f, 5 BUFx6f, 5 BUFx4
Macro clock buffers          2 BUFx4, 8 BUFx6f, 2 BUFx8,    12 BUFx8, 2 BUFx12f
                             2 BUFx12f
Clock wire                   18,210 um                      22,226 um
Of it on M6 and M7           25.4%                          23.2%
===========================  =============================  ==============================

The tree step takes each macro's clock pin off the tree and hangs it on a
new buffer that copies the cell of the nearest leaf. In release 1.0 most
leaves of the fence are BUFx6f, and the source macro
``u_ca.u_source.g_buffer[0].g_bank[1]`` got a BUFx4, which takes 87.0 ps to
drive the macro's clock pin (85.5 ps of slew at the pin). That stage sets
the block's largest delay. The tree builder gave the derivative's fence,
which holds two lanes' registers, BUFx8 leaves, so every macro buffer is a BUFx8 or
BUFx12f and its stage takes 30 to 40 ps. The largest delay then falls on
the strip's registers behind eight levels, whose second level is a BUFx4
(35.1 ps). The extra 16 um to the farthest sink cost nothing, because the
derivative's path to it is 6 ps faster than release 1.0's. At FF the
derivative is 4.5 ps later than release 1.0 (195.3 against 190.8 ps), on an
aligner register of the fence. The trunk layers took no larger share of the
clock wire, since the wire estimate of the tree step prices M6 and M7 and the
router still runs most of the clock wire on M2 to M4.

Not run
=======

The power and IR of reuse and shift, DRC outside the windows drawn, ATPG and
the block in a top's flat timing were not checked. The clock tree figures
above come from a report script added after this run, on this run's files.
