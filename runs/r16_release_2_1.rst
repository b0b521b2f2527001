.. ===========================================================================
.. r16_release_2_1.rst            Release run of 2.1 over all three levels
.. ===========================================================================

==============================================
Run 16: release run of 2.1
==============================================

Commit ``46c1a57`` was cloned into an empty checkout beside the lock, with
an empty build folder, and built with ``make -j4 -k signoff THREADS=8
SIGNOFF_FLAGS=--record`` (``signoff`` 1.6d). The make builds release 1.0,
release 1.1's ECO and release 2.1, the two-lane derivative with rows across
the boundary channel, to GDS side by side, runs their own checks, writes and
reads back their hand-off views, and signs off each level, one whole
sign-off at a time. A clean ``.ci/run`` of the same commit ran beside it for
its first 9 minutes. The make ran 1 hour 59 minutes and ended with exit status
0. Its largest process held 15.7 GB.

Release 2.1 ended **SIGNOFF PASS**, the first level of the project to do
so. Releases 1.0 and 1.1 ended **SIGNOFF OPEN**, with only ``placement``
open on the fault that their ``tool:`` rows name, which was tried again
here and still stops the check.

Build
=====

The steps are given in the following table, with the time of day (UTC, 23
December 2026) at which each file was written.

=======================================  =========  ==========================================
Step                                     Time       Build file
=======================================  =========  ==========================================
Start                                    00:11:39   .
Release 1.0 and 2.1, final DEF           00:22      ``final/trf.def``, ``dual/final/trf.def``
Release 1.1 ECO, final DEF               00:28      ``split_rate/final/trf.def``
Hand-off views of 1.0, 2.1 and 1.1       00:30 to   ``handoff/``, ``dual/handoff/``,
                                         00:39      ``split_rate/handoff/``
Release 2.1 sign-off                     00:38 to   ``signoff-dual/``
                                         01:12
Release 1.1 sign-off                     01:12 to   ``signoff-split/``
                                         01:41
Release 1.0 sign-off                     01:42 to   ``signoff/``
                                         02:11
End of make, exit status 0               02:10:58   .
=======================================  =========  ==========================================

The final DEFs of releases 1.0 and 1.1 are equal, byte for byte, to those
of run 14::

   6594da2c6ff099ae14840da58515003373656e57991855c99cfe00ad75f6b106  final/trf.def
   f5fadb279e5ab5d8408a6386a392c6f37a5a91e6e2290135e30a3955400b2115  split_rate/final/trf.def

Release 2.1's final DEF (``6fcaa270b075effe...``) differs from run 14's
(``bb201cbc...``) in three things only:

* 15 rows ``ROW_CHANNEL_0`` to ``ROW_CHANNEL_14`` (2,910 rows against
  2,895), from y 52.11 to 56.16 um of the die, alternating with rows 184
  and 200;
* the ``BLOCKAGES`` section, one hard placement blockage over the channel,
  ``( 2160 52110 ) ( 307962 56160 )``;
* the names of 265,501 fillers in the fence, whose row numbers in
  ``FILLER_row_n`` count the new rows. The same masters stand at the same
  places and orientations: the sorted lists of every component's master,
  place and orientation, names left out, hash alike
  (``f1b9f937bcc908df...``).

Every other line is equal: the 1,063,651 components, the 72,395 nets and
their wires, the pins and the special nets. The channel's rows have no
rails. The final netlist, the LEF, the parasitics and the nine timing
models of the hand-off are byte for byte those of run 14; the GDS and the
netlist with physical cells differ by the fillers' names.

Sign-off
========

Release 2.1 (``signoff/trf_dual.toml``)::

   PASS  placement    4 of 4 items passed, 885 s
   PASS  ir           3 of 3 items passed, 1520 s
   PASS  goals        3 of 3 items passed, 0 s
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   figures: bench_ctu_cycles=13828 ... synth_cells=59968 die_area_um2=64558
            core_area_um2=62338 cell_area_um2=10694 wire_length_um=8.1193e+05
            power_mw=117.76 setup_slack_ns=0.091545 hold_slack_ns=0.009625
   SIGNOFF PASS trf-dual: 28 passed; not applicable: frozen, antenna,
   rebuilt, levels, faults, record

The placement check's items were ``placed`` (0 instances not placed),
``inside`` (0 cells outside the die), ``legal`` (``check_placement:
clean``) and ``taps`` (12.42 um at most, against 30, and 0 cells too far).

Release 1.1 (``signoff/trf_split.toml``)::

   OPEN  placement    3 of 4 items passed, 368 s
   PASS  mutants      2 of 2 items passed, 1788 s
   figures: bench_ctu_cycles=26628 ... synth_cells=47249 die_area_um2=59615
            cell_area_um2=8573.5 power_mw=106.29 setup_slack_ns=0.042444
            hold_slack_ns=0.011039
   SIGNOFF OPEN trf-split (not signed off): 28 passed; open: placement; not
   applicable: antenna, rebuilt, levels, faults, record

Its ``legal`` item stopped again with no verdict, on ``__n (which is 713)
>= this->size() (which is 712)``, so its ``tool:`` row stays.

Release 1.0 (``signoff/trf.toml``)::

   OPEN  placement    3 of 4 items passed, 882 s
   PASS  mutants      2 of 2 items passed, 1753 s
   figures: bench_ctu_cycles=26628 ... synth_cells=48381 die_area_um2=59615
            cell_area_um2=8532.9 power_mw=106.21 setup_slack_ns=0.11527
            hold_slack_ns=0.011021
   SIGNOFF OPEN trf (not signed off): 27 passed; open: placement; not
   applicable: frozen, antenna, rebuilt, levels, faults, record

Its ``legal`` item stopped again on ``__n (which is 713) >= this->size()
(which is 712)``, so its ``tool:`` row stays too.

The ``record`` check wrote the figures of all three levels into
``runs/signoff.csv``. The file it wrote equals the one committed before the
run: the rows of ``trf`` and ``trf-split`` are unchanged, and so are the
``trf-dual`` rows, since release 2.1's figures are release 2.0's.

The derivative's figures against run 14 are given in the following table.

==============================  ==============  ==============
Figure                          Run 14          Run 16
==============================  ==============  ==============
Sign-off                        OPEN            PASS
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
Cell area                       10,694 um2      10,694 um2
==============================  ==============  ==============

Own checks and hand-off
=======================

Every own check of the three levels passed on the final databases, and
each failed on its faulty input. For release 2.1 the floorplan rules passed
on the final layout, among them ``boundary channel rows`` (15 rows, 15
expected, under a hard blockage) and ``no instance in the channel`` (0
instances), and the new ``channel`` fault, a strip cell moved into the
channel, failed the rule. The grid stage logged ``Boundary channel: 15 rows
from 49.950 um, under a hard placement blockage`` and ``0 taps and 0
fillers removed``, and both fill steps removed none either. The rules on
the placed layout and ``make check-channel-clear`` are part of ``make
check``, not of ``make signoff``: in the clean ``.ci/run`` of the same
commit the rules passed on the placed layouts of both levels, the
``channel`` fault failed them, and the clearing step removed and counted a
tap and a filler put into the channel and stopped on ``_29516_
(INVx1_ASAP7_75t_R)`` moved there (``_29875_`` on release 1.0's layout). The scan shift checked 2,540 bits on each of the eight chains with
none wrong or unknown, the four-state reset and clamp simulations ended
``XRESET PASS`` and ``XCLAMP PASS`` with the lines of run 14, utilization is
46.7% and the SLVT share 0%. The router's ``check_placement`` no longer
stands in for the derivative.

The hand-off views of release 2.1 were written with a manifest naming
release 2.1 and checkout ``46c1a57e6d4e``, and read back: 270 model arcs
within 0.6 ps of the block in the router's timer, 10 arcs more than 5 ps
apart in OpenSTA (up to 13.1 ps, ``fill_ready`` earliest clock-to-output in
shift at SS, pessimistic for a top), and every fault of the LEF and model
checks failed. The generated tables and pictures of release 2.1 in
``doc/tables/dual`` and ``doc/pictures/dual`` were written from this build
and this sign-off by the scripts of ``make dual-datasheet-tables
dual-ir-pictures``, run by hand on the finished build; they equal run 14's
but for the run's name. ``doc/pictures/routed_2_1.png`` is this build's
``dual/final/trf.png`` reduced to 800 pixels.

Not run
=======

The power and IR of reuse and shift, DRC outside the windows drawn, ATPG and
the block in a top's flat timing were not checked.
