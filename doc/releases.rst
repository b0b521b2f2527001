.. ===========================================================================
.. releases.rst                   Datasheet of releases 1.0 to 2.3
.. ===========================================================================

==================================
Squaresail-TRF releases 1.0 to 2.3
==================================

1 Releases
==========

Releases 1.0 and 1.1 of Squaresail-TRF are built with one SATD lane, so a
refiner serves two services. The first synthesis gave 62,774 cells with two
lanes against the planned 48,000, and 48,968 with one, so one lane was used
(*Squaresail-TRF specification*, section 1.2). Release 2.0 has two lanes and
serves four services, in an outline and layout of its own (*Squaresail-TRF
specification*, section 14). The releases of this datasheet are given in the
following table, each by its commit. The repository carries no tags, so a
commit alone names a release. Releases 1.0, 1.1 and 2.0 are not signed
off, because sign-off's placement check stops on a fault of its own on the
channel without rows between the VDD strip and the fence (their ``tool:``
rows in ``signoff/pending``). Release 2.1, which gives the derivative's
channel rows, is described in section 6: its layout is commit ``46c1a57``
and its release run (run 16) is recorded at commit ``765421c``. Release
2.2, described in section 7, adds test patterns and power by mode on that
layout, and release 2.3, described in section 8, mends four faults on a new
layout. The faults that these releases carry are given in section 9.
Release 2.4's one-lane block supersedes releases 1.0 and 1.1, which keep
their faults (README).

=======  ====================================  =================================  ==============================
Release  Commit                                Change                             Sign-off
=======  ====================================  =================================  ==============================
1.0      ``a2cbb65``                           first release                      SIGNOFF OPEN, runs 7, 13, 14
1.1      ``fdff6ab``                           split rate per service, as an ECO  SIGNOFF OPEN, runs 8, 9, 13, 14
                                               on release 1.0's routed database
2.0      layout ``553cd8a``, record            two lanes, four services, with     SIGNOFF OPEN, release run 14
         ``6263fb2``                           its own outline and layout         (section 5)
2.1      layout ``46c1a57``, record            rows across the boundary           **SIGNOFF PASS**, release run
         ``765421c``                           channel, the derivative only       16 (section 6)
2.2      build ``794b398``, record             test patterns, power and IR drop   **SIGNOFF PASS**, release run
         ``4d3d2e6``                           in reuse and shift, on 2.1's       17 (section 7)
                                               layout
2.3      build ``1d11459``, record             slot decided once, register        **SIGNOFF PASS**, release run
         ``2e05d0e``                           access after ``rst_n``, UPF of     19 (section 8)
                                               the flat netlists, new layout
=======  ====================================  =================================  ==============================

.. image:: pictures/routed_1_1.png
   :width: 600

The picture shows the routed block of release 1.1 (``make split-final``,
``$(BUILD)/split_rate/final/trf.png``, reduced to 800 pixels). The VDD
strip runs along the south edge with the ports, and the VDD_CA fence lies
to the north with the window macro pairs in its corners and the source
macros in the middle. The signal wiring is on M2 to M7.
``pictures/routed.png`` is release 1.0's.

2 Release 1.1
=============

2.1 Change
----------

Release 1.1 adds ``split_bits`` to CONTEXT[s] (bits 9:8, reset 0). A slot
takes it with lambda, and an evaluated CTU splits a node larger than 8x8
when its children's final costs plus ``split_bits`` x lambda are below its
own best cost, so that services at a low rate keep larger coding units. With
``split_bits`` at 0 every record equals release 1.0's (*Squaresail-TRF
interface*, sections 4.3 and 6, and *Squaresail-TRF specification*, section
13). It moves no cell of release 1.0 and changes no port, pin or outline,
and it removes only the 269 cells whose logic the patch replaces. Release
1.0's RTL, bench, model and cases stay in ``rtl/``, ``tb/``, ``model/`` and
``tests/``, and ``make`` still builds release 1.0's database from them. The
change is the pair of patches in ``eco/split_rate/``, which ``make`` applies
to a copy in the build folder.

The counts of cells differ by what they include. ``trf.counts.txt`` of
synthesis counts every instance with the 14 memories: 48,395 for release 1.0
and 47,263 for the copy of release 1.1. Sign-off's ``synth_cells`` leaves
the memories out (48,381 and 47,249), and its ``logic_cells`` also leaves
out buffers and ties (48,359 and 47,221), which is the figure that its size
check holds to the planned cells. Release 1.1's own synthesis maps the
whole netlist anew and comes out smaller, but the ECO keeps release 1.0's
cells and adds 597 (run 8), so its layout holds more than release 1.0's.

2.2 Build and sign-off
----------------------

Release 1.1 is commit ``fdff6ab``. Its ECO is run 8, built at
commit ``bcf599a`` on the build folder of run 7 and signed off with
``signoff run signoff/trf_split.toml -j 6 --record`` (``signoff`` 1.6d). It
ended **SIGNOFF OPEN**, with 28 checks passing and only ``placement`` open.
Run 9 built the same commit from a clean checkout into an empty build
folder with ``make split-signoff`` and gave the same final DEF, byte for
byte. The later commits change the hand-off check's timing script, make
rules of the hand-off, documents and records, and no input of the layout.
Run 13 built it again within ``make signoff`` from a clean checkout of
``cb2bd44`` and gave the same final DEF and the same recorded figures.

2.3 Targets and results
-----------------------

The targets of release 1.1 and the figures of run 8 are given in the
following table.

==============================  ====================  ============================  ==============================  ========
Target                          Limit                 Measured                      Run                             Status
==============================  ====================  ============================  ==============================  ========
Bench runs of release 1.1       all pass              16 of 16 (12 runs)            sign-off ``bench``              met
Release 1.0's runs on the new   all pass              10 of 10 runs, records equal  ``make split-release-bench``    met
RTL (``split_bits`` at 0)                             to release 1.0's
Gate-level bench                all pass              24 of 24 (12 runs on the      sign-off ``gatesim``            met
                                                      synthesized and the final
                                                      netlist)
Coverage                        90%                   99.9% of lines, 99.8% of      sign-off ``coverage``           met
                                                      branches
Mutants caught                  85%, 70% (control)    28 of 30, 20 of 20            sign-off ``mutants``            met
Cycles per CTU                  29,400 (one lane)     26,641 (bench: 26,628)        sign-off ``goals``              met
ECO patch                       proved                release 1.0's synthesis with  ``make split-patch``            met
                                                      the patch equal to release
                                                      1.1's, register by register
Equivalence                     proved                final netlist to synthesis    sign-off ``equiv``, ``rtl``,    met
                                                      6 of 6, to RTL 6 of 6         ``make split-equiv``
Frozen                          ports, pins, pin      all kept, 0 cells moved,      sign-off ``frozen``             met
                                order, outline,       269 removed, each listed
                                placement
Cells added                     at most 771           597                           sign-off ``goals``              met
Nets routed again               at most 2,056         1,727                         sign-off ``goals``              met
Setup, every mode and corner    0 ps                  +42.4 ps (refine, SS, on      sign-off ``slack``              met
                                                      ``u_quadtree.sum8_low[9]``)
Hold, every mode and corner     0 ps                  +11.0 ps (FF)                 sign-off ``slack``              met
Clock insertion delay           350 ps                320.8 ps (clk, SS)            ``make split-final-checks``     met
Slew, load and port buffers     Liberty and SDC       slew 270.4 of 320 ps, 0 pins  sign-off ``electrical``         met
                                                      over
Power, bench workload           .                     106.3 mW at TT, 74.5 mW of    sign-off ``power``              .
                                                      it in the macros (estimate)
Static IR drop per rail         2.4%                  VSS 1.56%, VDD_CA 1.30%,      sign-off ``ir``                 met
                                                      VDD 0.96% (estimate)
Routing and DRC                 clean                 0 opens, 0 shorts, 0          sign-off ``routing``, ``drc``   met
                                                      markers (DRC on 126 of 630
                                                      windows)
LVS                             clean                 0 opens, 0 shorts             sign-off ``lvs``                met
Placement legal                 no fault              no fault, 957,134 instances   ``make split-final-checks``     open
                                                      (sign-off's check stops)
Scan shift, every chain         no wrong bit          8 chains, VDD 1,533 and       ``make split-final-checks``     met
                                                      and 4 x 1,532, 0 wrong bits
Four-state reset and clamp      no unknown            pass on the final netlist     ``make split-final-checks``     met
SLVT share                      25%                   0%                            ``make split-final-checks``     met
Hand-off views                  read back             9 models within 0.6 ps of     ``make split-handoff-check``    met
                                                      the block (5 ps allowed)
==============================  ====================  ============================  ==============================  ========

2.4 Closed and open
-------------------

The following items are closed in release 1.1:

* Every sign-off check of ``signoff/trf_split.toml`` but ``placement``, in
  refine, reuse and shift at SS, TT and FF, with the frozen table of the
  ECO and its size goals.
* The own scripts on the ECO's final netlist and database (scan shift, the
  four-state reset and clamp simulations, insertion delay, SLVT share,
  legal placement), each seen to fail on its faulty input, and the proof of
  the patch, seen to fail on a patched netlist with one inverter made a
  buffer.
* Release 1.0's bench, unchanged, on the new RTL in all its runs but
  ``context`` and ``reuse``, which write ones into CONTEXT bits 9:8 and
  expect to read them back as 0. The check requires ``context`` to fail.
* The hand-off views of release 1.1, each read back (*Squaresail-TRF
  integration datasheet*, section 13). Their LEF abstract is the same file
  as release 1.0's.
* The 48 new registers are scan flops in the five VDD chains, which now hold
  1,533, 1,532, 1,532, 1,532 and 1,532 flops. No chain crosses the domain
  boundary.

The following items are open in release 1.1, each with its row in
``signoff/pending``:

* ``placement``: the same fault of the check as in release 1.0 stops it on
  the ECO's layout (row ``trf-split:placement:legal``). ``make
  split-final-checks`` runs the router's own ``check_placement`` on the
  ECO's final DEF in its stead and finds no fault.
* ``limit-cells``: as for release 1.0 (section 3.4).

3 Release 1.0
=============

3.1 Build and sign-off
----------------------

Release 1.0 is commit ``a2cbb65``. Its release run was built
from a clean checkout of ``a2cbb65`` into an empty build folder with ``make
signoff`` (run 7). Its sign-off ends **SIGNOFF OPEN** with 27 checks passing
and only ``placement`` open. ``signoff run signoff/trf.toml --release`` on
the same checkout ended **SIGNOFF FAIL** with ``placement`` its only failed
check, since the release bars take no pending row. The layout of release
1.0 is that of run 6, and the figures below come from run 6 and equal run
7's. The build of release 1.0 beneath run 8 is run 7's, and the clean
builds of runs 9 and 13 gave the same final DEF, byte for byte.

On commit ``3b88674``, ``signoff run signoff/trf.toml --only
lock,design,bench,size,structure,placement,goals`` passes every check that
it ran but ``placement``, which stays open with its row, so the files of
release 1.0 that the later commits touch leave its verdict as it was. Its
other checks were not run again on that commit.

The RTL was frozen at commit ``5cdf75d`` and changed once after the freeze,
at commit ``6d7f23c``, to split the scan ports five and three between the
domains. It lies in a core of 293.7 x 195.8 um and a die of 297.97 x 200.07
um, a 3:2 outline at 46% utilization (*Squaresail-TRF specification*,
section 1.3).

3.2 Targets and results
-----------------------

The targets of the specification and the figures of run 6 are given in the
following table.

==============================  ====================  ============================  ==============================  ========
Target                          Limit                 Measured                      Run                             Status
==============================  ====================  ============================  ==============================  ========
Cycles per CTU                  29,400 (one lane,     26,641 (bench: 26,628)        bench run ``workload``          met
                                two services)
Candidate-to-cost latency       15 cycles             13 cycles                     RTL assertion, all bench runs   met
Bench runs                      all pass              16 of 16                      sign-off ``bench``              met
Gate-level bench                all pass              24 of 24 (12 runs on the      sign-off ``gatesim``            met
                                                      synthesized and the final
                                                      netlist)
Coverage                        90%                   99.9% of lines, 99.8% of      sign-off ``coverage``           met
                                                      branches
Mutants caught                  85%, 70% (control)    28 of 30, 20 of 20            sign-off ``mutants``            met
Cells (planned 48,000)          about 48,000          48,395 at synthesis           synthesis, ``trf.counts.txt``   met
Die area (goal)                 59,000 to 60,200 um2  59,615.3 um2                  sign-off ``goals``              met
SLVT share                      25%                   0%                            ``make slvt-share``             met
Equivalence                     proved                final netlist to synthesis    sign-off ``equiv``, ``rtl``     met
                                                      6 of 6, synthesis to RTL
                                                      6 of 6
Setup, every mode and corner    0 ps                  +115.3 ps (refine, SS)        sign-off ``slack``              met
Hold, every mode and corner     0 ps                  +11.0 ps (FF)                 sign-off ``slack``              met
Clock insertion delay           350 ps                320.8 ps (clk, SS)            ``make insertion-delay``        met
Slew, load and port buffers     Liberty and SDC       slew 270.4 of 320 ps, 0 pins  sign-off ``electrical``         met
                                                      over
Power, bench workload           .                     106.2 mW at TT, 74.5 mW of    sign-off ``power``              .
                                                      it in the macros (estimate)
Static IR drop per rail         2.4%                  VSS 1.56%, VDD_CA 1.29%,      sign-off ``ir``                 met
                                                      VDD 0.96% (estimate)
Routing and DRC                 clean                 0 opens, 0 shorts, 0          sign-off ``routing``, ``drc``   met
                                                      markers (DRC on 126 of 630
                                                      windows)
LVS                             clean                 0 opens, 0 shorts             sign-off ``lvs``                met
Placement legal                 no fault              no fault, 958,162 instances   ``make placement-legal``        open
                                                      (sign-off's check stops)
Utilization, 3:2 outline        46%                   46.7% after placement         ``make check-floorplan``        met
Floorplan and scan rules        all                   26 rules pass                 ``make check-floorplan``        met
Scan shift, every chain         no wrong bit          8 chains of at most 1,523     ``make scan-shift-final``       met
                                                      flops, 0 wrong bits
Four-state reset and clamp      no unknown            pass on the final netlist     ``make xreset-final``,          met
                                                                                    ``xclamp-final``
Hand-off views                  read back             9 models within 0.6 ps of     ``make handoff-check``          met
                                                      the block (5 ps allowed)
==============================  ====================  ============================  ==============================  ========

3.3 Closed
----------

The following items are closed in release 1.0:

* Every sign-off check but ``placement``, in refine, reuse and shift at SS,
  TT and FF, and every own script on the final netlist and database, each
  seen to fail on its faulty input.
* The cycle goal of one lane and the outline goal.
* The hand-off views of ``make handoff``, each read back by ``make
  handoff-check`` (*Squaresail-TRF integration datasheet*, section 11).

3.4 Open
--------

The following items are open in release 1.0, each with its row in
``signoff/pending``:

* ``placement``: the sign-off's ``check_placement`` stops with a range
  error on a fenced block whose rows leave a gap of three row heights or
  more below the fence. The block has such a gap, the 4.05 um channel
  between the VDD strip and the VDD_CA fence, and
  ``tests/cases/placement_gap.def`` is the smallest case found that stops
  it. ``make placement-legal`` runs the router's own ``check_placement`` on
  the final DEF in its stead and finds no fault.
* ``limit-cells``: the locked planned size of 96,000 cells is twice the
  requirements' estimate of about 48,000. The block is held to the estimate
  by its lane count.

4 Estimates, weaknesses and what was not checked
================================================

4.1 Estimates
-------------

The following figures are estimates in both releases:

* Power and IR drop, because the memories' power is the sign-off's estimate
  of 3 mW for each window and source macro and 1 mW for the others.
* Timing through the memories, which have one typical timing view, used at
  every corner with a derate.

4.2 Weaknesses
--------------

The following weaknesses are known:

* Two mutants survive the bench in both releases: 21 holds the energy
  memory's write enable at 1, and 28 removes the core reset of one quadtree
  valid register. The specification gives the behaviour that makes each
  invisible at the ports (*Squaresail-TRF specification*, section 11).
* The sign-off's draw of mutants put none in the logic that release 1.1
  changes. ``make split-mutants`` runs twenty mutants of that logic, written
  by hand in ``tests/cases/split_mutants.py``, through the 22 runs of
  release 1.1's bench item (the patched bench's 12 and release 1.0's 10),
  and fails when fewer than the recorded 19 are caught. It caught 19 at
  commit ``4624583`` from an empty ``split_rate`` folder, 17 of them in the
  ``split`` run alone, and ``make split-mutants-faults`` failed on each of
  its six faulty inputs. The twenty are a new list, because the hand-written
  mutants of the earlier claim were run in a scratch copy that was not kept.
  The survivor ``pending_late`` takes ``split_bits`` a cycle after lambda's
  registers. It differs only for a CONTEXT write performed in the cycle after
  a header's field beat, whose order the interface leaves free. A write
  there that also changes qp would give the CTU the old lambda with the new
  ``split_bits``, which the interface rules out (*Squaresail-TRF
  interface*, sections 6.3 and 8). No run of the bench places a write in
  that cycle, and the bench holds each CTU to one set of records, so that
  rule is not tested. The mutants run on RTL only.
* Release 1.1 keeps 42.4 ps of setup slack at SS, on the decision sums that
  the ECO added beside cells that it may not move. Release 1.0 kept
  115.3 ps.
* In OpenSTA, which is reported and not judged, release 1.1's timing models
  differ from the block by up to 7.2 ps at 11 of the 270 arcs (release 1.0:
  8), each time on the side that is pessimistic for a top. The router's
  timer, which wrote them, judges them within 0.6 ps.
* Hold at FF has 11.0 ps of slack in both releases, on short paths between
  registers. The memory pins keep at least 14.6 ps in release 1.0.
* Software written for release 1.0 that writes ones into CONTEXT bits 9:8
  sets a split rate on release 1.1.
* The decision latency that the bench requires (25,724 cycles) must change
  with the specification whenever the decision timing changes. Release 1.1
  keeps it.
* OpenSTA aborted three times in release 1.0's run while it timed the block
  for the model comparison. The cause is a read of freed memory in OpenSTA.
  It keeps a pointer to a port delay that ``unset_input_delay`` deletes and
  reads it in the next full search, so the session stops or crashes when
  that memory has been taken again, which the process environment decides.
  In 107 sessions at FF with the length of the environment varied, the
  released script stopped or crashed in 42. Since commit ``6dd816b`` the
  script reads a copy of the SDC without the sample ports' delays and
  unsets none, and 90 such sessions all wrote their tables, equal to the
  release's. Each session now runs once, because a second run in the same
  environment repeated the fault. The fault stays in OpenSTA for any other
  script that unsets a port delay. ``flow/corners.tcl`` also unsets port
  delays, in the layout tool's timer, each time the stages read the modes'
  constraints. ``make unset-sessions`` ran it in 100 sessions on release
  1.0's clock-tree database with the environment varied, and every session
  ended normally with the same 297 figures (run 12). The fault was not seen
  there, which does not prove that it cannot occur, so the release's stages
  and the derivative's keep the unsets and they stay listed here.

4.3 Not checked
---------------

ATPG was not run, because no pattern generator is part of the flow. The
DRC deck was not run on the windows outside each run's draw of 126 of 630.
Power and IR drop were not taken in reuse and shift, and the block was not
timed in a top's flat timing. The power window of releases 1.0 and 1.1
starts at CTU 3's header, in which the seed beats come one in eight cycles,
and was not checked for the full-refine condition that the derivative's
window is held to (*Squaresail-TRF design review*, row DV-9).

5 Release 2.0
=============

5.1 Build and sign-off
----------------------

Release 2.0 is the two-lane derivative with the channel between the VDD
strip and the VDD_CA fence left without rows. Its layout is that of commit
``553cd8a``, and commit ``6263fb2`` records its release run (run 14,
``runs/r14_release_2_0.rst``). The commits between
them change only records, documents and a report script. Run 14 was ``make
-j4 -k signoff THREADS=8 SIGNOFF_FLAGS=--record`` from a clean checkout of
``553cd8a`` into an empty build folder. Release 2.0 is built again by
``make dual-signoff`` in a checkout of either commit. From release 2.1 on,
the derivative's targets build release 2.1, which changes only the channel
(*Squaresail-TRF specification*, section 14.8).

This section was the README's while release 2.0 led it, and is kept here
with nothing dropped.

5.2 Targets and results
-----------------------

The figures of release 2.0 are those of run 14, on the layout of commit
``553cd8a``, and equal those of runs 11 and 13 on the same layout. The
sign-off figures are the ``trf-dual`` rows of ``runs/signoff.csv``. The
targets of the locked limits (``signoff/trf_dual.limits.toml``) and of the
specification are given against them in the following table.

==========================  ====================  ============================  =============================  ========
Target                      Limit                 Measured (run 14)             Check                          Status
==========================  ====================  ============================  =============================  ========
Cycles per CTU              14,700 (two lanes)    13,841 (bench: 13,828)        sign-off ``goals``             met
Die area (goal)             63,900 to 65,200 um2  64,558 um2 (310.122 x         sign-off ``goals``             met
                                                  208.170 um)
Bench, RTL and gates        all pass              16 of 16 RTL, 24 of 24 gates  sign-off ``bench``,            met
                                                                                ``gatesim``
Candidate-to-cost latency   15 cycles             13 (lane 0), 14 (lane 1)      bench (lane 1, RTL and both    met
                                                                                netlists), ``make
                                                                                dual-cost-latency``
Coverage, mutants           90%; 85%, 70%         100%, 100%; 28/30, 20/20      sign-off ``coverage``,         met
                                                                                ``mutants``
Equivalence                 proved                6 of 6 to synthesis and RTL   sign-off ``equiv``, ``rtl``    met
Cells at synthesis          about 48,000          59,968 (+25%)                 sign-off ``synth_cells``       listed
Setup, every mode, corner   0 ps                  +91.5 ps (refine, SS)         sign-off ``slack``             met
Hold, every mode, corner    0 ps                  +9.6 ps (FF)                  sign-off ``slack``             met
Clock insertion delay       350 ps                310.3 ps at SS, 195.3 at FF   ``make dual-final-checks``     met
Slew                        320 ps                290.4 ps                      sign-off ``electrical``        met
Power, full-refine window   .                     117.8 mW at TT (estimate)     sign-off ``power``             .
Static IR drop per rail     2.4%                  VDD_CA 1.79%, VSS 1.75%,      sign-off ``ir``                met
                                                  VDD 1.19% (estimate)
Routing, DRC, LVS           clean                 0 opens, 0 shorts, 0 markers  sign-off ``routing``,          met
                                                                                ``drc``, ``lvs``
Utilization, 3:2 outline    46%                   46.7% final                   ``make dual-final-checks``     met
Scan shift, every chain     no wrong bit          4 x 1,917 and 4 x 1,807       ``make dual-final-checks``     met
Four-state reset and clamp  no unknown            pass on the final netlist     ``make dual-final-checks``     met
SLVT share                  25%                   0%                            ``make dual-final-checks``     met
Hand-off views              read back             270 arcs within 0.6 ps        ``make dual-handoff-check``    met
                                                  of the block (5 ps allowed)
Placement legal             no fault              no fault (sign-off's check    ``make dual-final-checks``     open
                                                  stops)
==========================  ====================  ============================  =============================  ========

The datasheet of release 2.0 is *Squaresail-TRF integration datasheet*,
section 14, with its drop maps in *Squaresail-TRF static IR drop*, section
3, and its clamp simulation in *Squaresail-TRF clamp simulation*, section 7.

5.3 Closed and open
-------------------

Closed in run 14 are every sign-off check but ``placement``, in refine,
reuse and shift at SS, TT and FF, the die area goal, and the own scripts on
the final netlist and database, each seen to fail on its faulty input. Run
14 wrote the hand-off views with a manifest naming release 2.0 and read them
back.

Open, with rows in ``signoff/pending`` where one applies:

* ``placement``: the fault of the check that stops it in both releases stops
  it here too, in run 14 as before (row ``trf-dual:placement:legal``).
  ``make dual-final-checks`` runs the router's own ``check_placement`` in
  its stead and finds no fault.
* ``limit-cells``: 59,968 cells at synthesis, 25% above the requirements'
  estimate of about 48,000. The growth is traced unit by unit in
  *Squaresail-TRF specification*, section 12.

Known weaknesses and estimates:

* Hold at FF keeps 9.6 ps of slack (run 14), the least of the levels.
* Lane 1 meets the 15-cycle latency limit with no cycle to spare, counted
  from the strip's first row half (*Squaresail-TRF specification*, section
  14.1).
* Two of the 30 mutants drawn survive the bench (run 14).
* The bench checks lane 1's candidate-to-cost latency at the ports, through
  the first record's latency, in the 10 of its 12 runs that evaluate a CTU
  alone, on RTL and on both netlists. A lane 1 cost held a cycle later on
  the domain boundary changes no port, because the accumulator reads the
  second cycle of the lane's two-cycle hold, so only the monitor of ``make
  dual-cost-latency`` sees it, on RTL. Lane 0's latency is checked as a
  latency only by that monitor.
* Read in OpenSTA, which gives no verdict, 10 of the 270 timing model arcs
  differ from the block by more than 5 ps, up to 13.1 ps (``fill_ready``
  earliest clock-to-output in shift at SS), each pessimistic for a top (run
  14).
* The stages keep their port-delay unsets, whose fault in OpenSTA is
  described in section 4.2.
* The clamp runs hold a CTU to be in flight for at most 8 + 12,800 + 12
  cycles after its close (``IN_FLIGHT_CYCLES`` of the derivative's bench),
  which leaves 7 cycles of slack against the design, so a drain up to 7
  cycles longer would pass them (first full pass, run 11).
* Power, IR drop and timing through the memories are estimates, as in the
  releases 1.0 and 1.1 (section 4.1).

Not checked: ATPG, the DRC deck outside each run's draw of 126 of 630
windows, power and IR drop in reuse and shift, and the block in a top's
flat timing.

6 Release 2.1
=============

Release 2.1 is the two-lane block of release 2.0 with core rows across the
boundary channel, under a hard placement blockage, so that sign-off's
placement check gives its verdict (*Squaresail-TRF specification*, section
14.8). Its layout is commit ``46c1a57``, and its release run (run 16,
``runs/r16_release_2_1.rst``) is recorded at commit ``765421c``. Run 16
was ``make -j4 -k signoff THREADS=8 SIGNOFF_FLAGS=--record`` from a clean
checkout of ``46c1a57`` into an empty build folder. It built release 1.0,
release 1.1's ECO and release 2.1 to GDS, ran their own checks, wrote and
read back their hand-off views, and signed off each level. Releases 1.0 and
1.1 came out byte for byte as in run 14. Release 2.2 keeps this layout
(README). This section was the README's while release 2.1 led it, and is
kept here with nothing dropped.

6.1 Targets and results
-----------------------

The figures are those of run 16, on the layout of commit ``46c1a57``. The
sign-off figures are the ``trf-dual`` rows of ``runs/signoff.csv``. The
targets of the locked limits (``signoff/trf_dual.limits.toml``) and of the
specification are given against them in the following table.

==========================  ====================  ============================  =============================  ========
Target                      Limit                 Measured (run 16)             Check                          Status
==========================  ====================  ============================  =============================  ========
Cycles per CTU              14,700 (two lanes)    13,841 (bench: 13,828)        sign-off ``goals``             met
Die area (goal)             63,900 to 65,200 um2  64,558 um2 (310.122 x         sign-off ``goals``             met
                                                  208.170 um)
Bench, RTL and gates        all pass              16 of 16 RTL, 24 of 24 gates  sign-off ``bench``,            met
                                                                                ``gatesim``
Candidate-to-cost latency   15 cycles             13 (lane 0), 14 (lane 1)      bench (lane 1, RTL and both    met
                                                                                netlists), ``make
                                                                                dual-cost-latency``
Coverage, mutants           90%; 85%, 70%         100%, 100%; 28/30, 20/20      sign-off ``coverage``,         met
                                                                                ``mutants``
Equivalence                 proved                6 of 6 to synthesis and RTL   sign-off ``equiv``, ``rtl``    met
Cells at synthesis          about 48,000          59,968 (+25%)                 sign-off ``synth_cells``       listed
Placement legal             no fault              clean, taps within 12.4 um    sign-off ``placement``         met
Setup, every mode, corner   0 ps                  +91.5 ps (refine, SS)         sign-off ``slack``             met
Hold, every mode, corner    0 ps                  +9.6 ps (FF)                  sign-off ``slack``             met
Clock insertion delay       350 ps                310.3 ps at SS, 195.3 at FF   ``make dual-final-checks``     met
Slew                        320 ps                290.4 ps                      sign-off ``electrical``        met
Power, full-refine window   .                     117.8 mW at TT (estimate)     sign-off ``power``             .
Static IR drop per rail     2.4%                  VDD_CA 1.79%, VSS 1.75%,      sign-off ``ir``                met
                                                  VDD 1.19% (estimate)
Routing, DRC, LVS           clean                 0 opens, 0 shorts, 0 markers  sign-off ``routing``,          met
                                                                                ``drc``, ``lvs``
Utilization, 3:2 outline    46%                   46.7% final                   ``make dual-final-checks``     met
Boundary channel            no cell               15 rows under a hard          ``make dual-final-checks``     met
                                                  blockage, no instance
Scan shift, every chain     no wrong bit          4 x 1,917 and 4 x 1,807       ``make dual-final-checks``     met
Four-state reset and clamp  no unknown            pass on the final netlist     ``make dual-final-checks``     met
SLVT share                  25%                   0%                            ``make dual-final-checks``     met
Hand-off views              read back             270 arcs within 0.6 ps        ``make dual-handoff-check``    met
                                                  of the block (5 ps allowed)
==========================  ====================  ============================  =============================  ========

The datasheet of release 2.1 is *Squaresail-TRF integration datasheet*,
section 15, with its drop maps in *Squaresail-TRF static IR drop*, section
4, and its clamp simulation in *Squaresail-TRF clamp simulation*, section 8.

6.2 Closed and open
-------------------

Closed in run 16: release 2.1 ends **SIGNOFF PASS**, with 28 checks passed
in refine, reuse and shift at SS, TT and FF and six that have nothing to
judge (``record`` among them, which wrote the figures), the die area goal
held, and the own scripts on the final netlist and
database, each seen to fail on its faulty input. Sign-off's own placement
check now judges the derivative, so its ``tool:`` row and the router's
check that stood in for it are gone. Run 16 wrote the hand-off views with a
manifest naming release 2.1 and read them back.

Release 2.1 keeps every margin of release 2.0: its final DEF is run 14's
but for the channel's 15 rows, the blockage and the fillers' names, and its
figures are run 14's. A first build that gave the channel's rows rails of
their own (commit ``30ea6a2``, run 15) changed the grid above M2 and the placement,
and lost 14.5 ps of setup and 32.8 ps of insertion delay, so the rows get
no rails (*Squaresail-TRF specification*, section 14.8, and
*Squaresail-TRF design review*, row DR-20).

Open, with rows in ``signoff/pending``:

* ``trf:placement:legal`` and ``trf-split:placement:legal``: releases 1.0
  and 1.1 keep the channel without rows, and the check stops on it in run 16
  as before. They are frozen, released layouts, and 1.1 is an ECO on 1.0's
  routed database. ``make final-checks`` and ``make split-final-checks`` run
  the router's own ``check_placement`` in its stead.
* ``early/trf-dual:placement:tapped_rows``: the early run's tap rule, in
  CI, counts the channel's 15 blocked rows as rows beyond the tap distance
  (3.03% of the row length against 2%), because it reads no placement
  blockage. The whole run's tap item, which judges cells, passes.
* ``limit-cells``: 59,968 cells at synthesis, 25% above the requirements'
  estimate of about 48,000. The growth is traced unit by unit in
  *Squaresail-TRF specification*, section 12.

Known weaknesses and estimates:

* Hold at FF keeps 9.6 ps of slack (run 16), the least of the levels.
* Lane 1 meets the 15-cycle latency limit with no cycle to spare, counted
  from the strip's first row half (*Squaresail-TRF specification*, section
  14.1).
* Two of the 30 mutants drawn survive the bench, 21 and 27 (run 16).
* The bench checks lane 1's candidate-to-cost latency at the ports, through
  the first record's latency, in the 10 of its 12 runs that evaluate a CTU
  alone, on RTL and on both netlists. A lane 1 cost held a cycle later on
  the domain boundary changes no port, so only the monitor of ``make
  dual-cost-latency`` sees it, on RTL. Lane 0's latency is checked as a
  latency only by that monitor.
* Read in OpenSTA, which gives no verdict, 10 of the 270 timing model arcs
  differ from the block by more than 5 ps, up to 13.1 ps, each pessimistic
  for a top (run 16).
* The stages keep their port-delay unsets, whose fault in OpenSTA is
  described in section 4.2.
* The clamp runs hold a CTU to be in flight for at most 8 + 12,800 + 12
  cycles after its close, which leaves 7 cycles of slack against the design.
* The weaknesses of releases 1.0 and 1.1, among them their power window
  (row DV-9 of *Squaresail-TRF design review*), mutant survivors 21 and 28,
  and the survivor of ``make split-mutants``, stand as listed in
  section 4.2.
* Power, IR drop and timing through the memories are estimates.

Not checked: ATPG, the DRC deck outside each run's draw of windows, power
and IR drop in reuse and shift, and the block in a top's flat timing.

7 Release 2.2
=============

Release 2.2 is the two-lane block of release 2.1 with its stuck-at test
patterns, with their STIL, bench and report, and its power and IR drop in
reuse and shift, on release 2.1's netlist and layout, which it keeps byte
for byte (*Squaresail-TRF specification*, section 14.9). It is build commit
``794b398``, and its release run (run 17, ``runs/r17_release_2_2.rst``) is
recorded at commit ``4d3d2e6``. Run 17 was ``make -j4 -k signoff THREADS=8
SIGNOFF_FLAGS=--record`` from a clean checkout of ``794b398`` into an empty
build folder, which ran 1 hour 49 minutes and ended with exit status 0.
Release 2.2 is built again by ``make signoff`` in a checkout of
``794b398``. This section was the README's while release 2.2 led it, and is
kept here with nothing dropped. Its known faults are given in section 8.

7.1 Targets and results
-----------------------

The figures are those of run 17, built from commit ``794b398``. Every figure
of release 2.1 stands, since the layout and its sign-off figures are run
16's (section 6.1). The targets of the
specification and of the locked limits (``signoff/trf_dual.limits.toml``)
are given against the new figures in the following table.

==========================  ====================  ============================  =============================  ========
Target                      Limit                 Measured (run 17)             Check                          Status
==========================  ====================  ============================  =============================  ========
Sign-off of the block       SIGNOFF PASS          SIGNOFF PASS, 28 passed,      sign-off, ``trf_dual.toml``    met
                                                  6 N/A
Final DEF                   release 2.1's         byte for byte run 16's        ``sha256sum``                  met
Stuck-at test coverage      95%                   84.63% (fault coverage        ``make dual-test``             *not met*
                                                  78.71%)
Patterns in gate            every bit matches     1,563 patterns, every         ``make dual-test``             met
simulation                                        strobed bit matches
Serial sample               every kind            8 patterns, each capture      ``make dual-test``             met
                                                  clock, reset, gate and
                                                  clamp state
Fault injection sample      each fails            20 of 20, and a reset gate    ``make dual-test``             met
Tester time at 10 ns        .                     30.0 ms (2,999,775 cycles)    test report                    .
Static IR drop, reuse       2.4%                  VSS 1.59% (upper bound),      sign-off ``ir``,               met
                                                  VDD 1.18%, VDD_CA off         ``trf_dual_reuse.toml``
Static IR drop, shift       2.4%                  VDD_CA 0.67%, VSS 0.63%,      sign-off ``ir``,               met
(flush)                                           VDD 0.46%                     ``trf_dual_shift.toml``
Power, reuse and shift      .                     57.1 mW (upper bound) and     sign-off ``power``             .
                                                  53.2 mW at TT (estimate)
==========================  ====================  ============================  =============================  ========

The datasheet of release 2.2 is *Squaresail-TRF integration datasheet*,
section 16, with its patterns in *Squaresail-TRF test report* and its drops
in *Squaresail-TRF static IR drop*, section 5.

7.2 Closed and open
-------------------

Closed in run 17: release 2.2's sign-off ends **SIGNOFF PASS** on release
2.1's layout, whose final DEF is run 16's byte for byte. The block has
stuck-at patterns, as STIL with a bench and a report, made by the project's
own test generator (``dft/``), and every pattern passes in gate simulation
of the final netlist with the chains loaded and unloaded in parallel. Its
power and IR drop in reuse and shift are sign-off's own, on configurations
of their own of the same layout, and every rail meets the 2.4% limit in
every mode. Each own check is seen to fail on its faulty input.

Not met: test coverage is 84.63% against the specification's 95%. The gap
is the 14 memories, which are black boxes to the patterns: 57,575 faults
can be set or seen only through their outputs and 6,947 only at their
inputs. A bypass of each memory in test would bring test coverage to
99.99% and control of their outputs to 98.34%, both upper bounds
(*Squaresail-TRF test report*, section 4). That change of RTL and layout is
for a later release.

Open, with rows in ``signoff/pending``:

* ``trf:placement:legal`` and ``trf-split:placement:legal``: releases 1.0
  and 1.1 keep the channel without rows, and the check stops on it in run 17
  as before. ``make final-checks`` and ``make split-final-checks`` run the
  router's own ``check_placement`` in its stead.
* ``early/trf-dual:placement:tapped_rows``: the early run's tap rule counts
  the channel's 15 blocked rows as rows beyond the tap distance (3.03% of
  the row length against 2%), because it reads no placement blockage. The
  whole run's tap item, which judges cells, passes.
* ``limit-cells``: 59,968 cells at synthesis, 25% above the requirements'
  estimate of about 48,000 (*Squaresail-TRF specification*, section 12).

Known weaknesses and estimates:

* The test patterns: the chain class comes from a model of the shift and
  the clock faults are classed by structure, no chain test pattern is
  written, undetectable is proved for one capture, the parallel bench
  can't see a fault on a flop's SI pin, and the fault injection samples 20
  detected faults (*Squaresail-TRF test report*, section 6).
* The reuse window offers a fill beat in every cycle, but the design takes
  one in 31,800 of its 38,520 cycles, because it spaces the seed beats of
  each header.
* In reuse, VDD_CA is off but counted as on (37.8 mW), so the block's power
  and the VSS drop are upper bounds.
* The own power and grid scripts, a cross-check of shift, read VDD_CA and
  VSS drops of 1.09% and 0.96% against sign-off's 0.67% and 0.63%, with the
  difference at the memory pins (*Squaresail-TRF static IR drop*, section 5).
* Hold at FF keeps 9.6 ps of slack, the least of the levels.
* Lane 1 meets the 15-cycle latency limit with no cycle to spare.
* Two of the 30 mutants drawn survive the bench, 21 and 27.
* Lane 1's boundary hold and lane 0's latency are checked only by the RTL
  monitor of ``make dual-cost-latency``.
* Read in OpenSTA, 10 of the 270 timing model arcs differ from the block by
  more than 5 ps, up to 13.1 ps, each pessimistic for a top.
* The stages keep their port-delay unsets, and the clamp runs leave 7
  cycles of slack on a CTU's time in flight.
* The weaknesses of releases 1.0 and 1.1, among them their power window
  (row DV-9 of *Squaresail-TRF design review*), mutant survivors 21 and 28,
  and the survivor of ``make split-mutants`` (section 4.2).
* Power, IR drop and timing through the memories are estimates.

Not checked: transition (at-speed) faults, memory BIST, IDDQ, the peak
current at the capture edge, the DRC deck outside each run's draw of
windows, and the block in a top's flat timing.

8 Release 2.3
=============

Release 2.3 is the two-lane block with a slot decided once, a register
access caught by ``rst_n`` performed again after the reset, a UPF of the
flat netlists and the period as workload figure, on a new layout
(*Squaresail-TRF specification*, section 14.10). It is build commit
``1d11459``, and its release run (run 19, ``runs/r19_release_2_3.rst``) is
recorded at commit ``2e05d0e``. Run 19 was ``make -j4 -k signoff THREADS=8
SIGNOFF_FLAGS=--record`` from a clean checkout of commit ``1d11459`` into an
empty build folder. It built release 1.0,
release 1.1's ECO and the derivative to GDS, ran their own checks, wrote and
read back their hand-off views, signed off releases 1.1 and 2.3, made the
derivative's test patterns and ran every check of them, and took its power
and IR drop in reuse and shift flush. It was stopped after 3 hours 49
minutes, before release 1.0's sign-off and the shift run with random fill
had ended, because the session's time was running out. Releases 1.0 and
1.1 came out byte for byte as in runs 16 and 17. The commits after
``1d11459`` change only records and documents. Release 2.3 is built again
by ``make signoff`` in a checkout of ``1d11459``. This section was the
README's while release 2.3 led it, and is kept here with nothing dropped.
Its known fault is given in section 9.

8.1 Targets and results
-----------------------

The figures are those of run 19, built from commit ``1d11459``. The targets
of the specification and of the locked limits
(``signoff/trf_dual.limits.toml``) are given against them in the following
table.

==========================  ====================  ============================  =============================  ========
Target                      Limit                 Measured (run 19)             Check                          Status
==========================  ====================  ============================  =============================  ========
Sign-off of the block       SIGNOFF PASS          SIGNOFF PASS, 28 passed,      sign-off, ``trf_dual.toml``    met
                                                  6 N/A
Slot decided once, access   expected records      5 cases pass, and fail        ``make dual-mend-checks``,     met
after ``rst_n``             and reads             without the mends             sign-off ``bench``
Hand-off UPF                binds to the          34,646 cells, all on VDD_CA,  ``make dual-handoff-check``    met
                            netlists              36 clamp pins
Cycles per CTU              14,700                13,841 between closes         sign-off ``goals``             met
Setup at SS, refine         0                     +93.1 ps                      sign-off ``slack``             met
Hold at FF                  0                     +12.9 ps                      sign-off ``slack``             met
Clock insertion delay       350 ps                338.1 ps at SS (fall)         ``make dual-final-checks``     met
Power, refine               .                     118.1 mW at TT (estimate)     sign-off ``power``             .
Static IR drop, refine      2.4%                  VDD_CA 1.82%, VSS 1.75%,      sign-off ``ir``                met
                                                  VDD 1.19%
Static IR drop, reuse       2.4%                  VSS 1.62% (upper bound),      sign-off ``ir``,               met
                                                  VDD 1.19%, VDD_CA off         ``trf_dual_reuse.toml``
Static IR drop, shift       2.4%                  VDD_CA 0.67%, VSS 0.63%,      sign-off ``ir``,               met
(flush)                                           VDD 0.46%                     ``trf_dual_shift.toml``
Stuck-at test coverage      95%                   84.63% (fault coverage        ``make dual-test``             *not met*
                                                  78.67%)
Patterns in gate            every bit matches     1,526 patterns, every         ``make dual-test``             met
simulation                                        strobed bit matches
==========================  ====================  ============================  =============================  ========

The datasheet of release 2.3 is *Squaresail-TRF integration datasheet*,
section 17, with its patterns in *Squaresail-TRF test report* and its drops
in *Squaresail-TRF static IR drop*, section 6.

8.2 Closed and open
-------------------

Closed in run 19: release 2.3's sign-off ends **SIGNOFF PASS** on its new
layout. A slot is decided once and a register access caught by ``rst_n``
is performed again after the reset, and the bench cases of both fail
without the mends and pass with them, with two lanes and with one. The
hand-off UPF names the 34,646 cells that the layout powers from VDD_CA and
the 36 clamp pins, all found in the delivered netlists, and its check fails
on each of its four faults. The workload figure is the period, 13,841
cycles. The 1,526 stuck-at patterns of the new netlist pass in gate
simulation, and power and IR drop meet the limits in refine, reuse and
shift flush.

Not met: test coverage is 84.63% against the specification's 95%. The gap
is the 14 memories, which are black boxes to the patterns
(*Squaresail-TRF test report*, section 4). A bypass of each memory in test,
a change of RTL and layout, is for a later release.

Open, with rows in ``signoff/pending``:

* ``trf:placement:legal`` and ``trf-split:placement:legal``: releases 1.0
  and 1.1 keep the channel without rows, and the check stops on it in run 19
  as before. ``make final-checks`` and ``make split-final-checks`` run the
  router's own ``check_placement`` in its stead.
* ``early/trf-dual:placement:tapped_rows``: the early run's tap rule counts
  the channel's 15 blocked rows as rows beyond the tap distance, because it
  reads no placement blockage. The whole run's tap item, which judges
  cells, passes.
* ``limit-cells``: 59,761 cells at synthesis, above the requirements'
  estimate of about 48,000 (*Squaresail-TRF specification*, section 12).

Known faults of earlier releases, open there: releases 1.0 to 2.2 decide a
slot twice when its last records wait, lose a register access caught by
``rst_n`` after its acknowledge, deliver a UPF that binds to no cell of
their netlists and record a workload figure 13 cycles under the period
(section 9). The one-lane releases 1.0 and 1.1 were not mended then. The
mends are in the derivative's patches, and their cases pass on its sources
built with one lane.

Known weaknesses and estimates:

* The UPF's enable nets are named as the layout named them, and change
  with any new layout. The UPF check judges a clamp's polarity by its
  cell's name and takes its data on pin ``A``.
* The ECO's hold repair placed 1,196 hold buffers, against 75 in run
  18, because the two resized memory clock buffers left its legalization
  to the detailed placement, which made room among the fill.
* The mend cases of the bench run at the end of ``backpressure`` and
  ``reset``, since sign-off takes twelve runs. Without the mends
  ``backpressure`` stops in its predicted case, before its evaluated case,
  which ``make dual-mend-checks`` runs alone. The window assertion of the
  evaluated case is seen only through the bench's failure and exit status.
* The test patterns: the chain class comes from a model of the shift and
  the clock faults are classed by structure, no chain test pattern is
  written, undetectable is proved for one capture, the parallel bench
  can't see a fault on a flop's SI pin, and the fault injection samples 20
  detected faults (*Squaresail-TRF test report*, section 6).
* In reuse, VDD_CA is off but counted as on, so the block's power and the
  VSS drop are upper bounds, and the design takes a fill beat in fewer
  cycles than the reuse window offers one.
* The own power and grid scripts, a cross-check of shift, read higher
  VDD_CA and VSS drops than sign-off on release 2.2's layout, with the
  difference at the memory pins (*Squaresail-TRF static IR drop*, section
  5). They and the shift run with random fill were not run on release
  2.3's layout.
* Hold at FF keeps 12.9 ps of slack, and setup at SS 93.1 ps.
* Lane 1's boundary hold and lane 0's latency are checked only by the RTL
  monitor of ``make dual-cost-latency``, and lane 1 meets the 15-cycle
  latency limit with no cycle to spare.
* Two of the 30 mutants drawn survive the bench, 21 and 27.
* The stages keep their port-delay unsets, and the clamp runs leave 7
  cycles of slack on a CTU's time in flight.
* The weaknesses of releases 1.0 and 1.1, among them their power window
  (row DV-9 of *Squaresail-TRF design review*), mutant survivors 21 and 28,
  and the survivor of ``make split-mutants`` (section 4.2).
* Power, IR drop and timing through the memories are estimates.

Not checked: transition (at-speed) faults, memory BIST, IDDQ, the peak
current at the capture edge, the DRC deck outside each run's draw of
windows, and the block in a top's flat timing.

9 Known faults
==============

The faults in the following table were found at the ports and in the
hand-off views after releases 2.2 and 2.3. The releases named in the table
carry them, and they stay open there, because those releases keep their
RTL, layout and sign-off. Release 2.3 mends the first four in the
derivative, and release 2.4 mends the fifth in the derivative and all five
in its one-lane block (*Squaresail-TRF specification*, sections 14.10 and
15). The one-lane releases 1.0 and 1.1 are superseded and not mended.

.. list-table::
   :header-rows: 1
   :widths: 22 48 30

   * - Fault
     - Effect
     - Releases
   * - A slot whose last records still wait is decided again
     - The head of the slot ring starts a slot that is occupied and closed,
       and nothing marks a slot as decided. When the head comes round to a
       slot whose CTU has been walked but whose last records still wait in
       the record queue or the output register, the CTU is walked or
       evaluated a second time. With ``dec_ready`` slow enough for four
       CTUs to wait, a reuse-only CTU that takes the freed slot leaves
       before its close with the earlier CTU's quadtree, or is evaluated,
       and the reference load of the next evaluated CTU meets a read of the
       windows.
     - 1.0, 1.1, 2.0, 2.1, 2.2
   * - A register access caught by ``rst_n`` is acknowledged but not
       performed again
     - An access that the core has acknowledged, while ``reg_req`` is still
       high when ``rst_n`` falls, shows its old acknowledge after the reset
       without being performed on the cleared registers. A write is lost,
       and a read returns the value from before the reset. A done from
       before a short reset can also stay in the done synchronizer.
     - 1.0, 1.1, 2.0, 2.1, 2.2
   * - The hand-off UPF binds to nothing
     - ``trf.upf`` puts PD_CA on the instance ``u_ca`` and the isolation on
       its ports, while the hand-off netlists are flat, so no domain member
       or isolation pin exists in them, and the domain leaves out the clock,
       memory clock, repair and hold cells that the layout powers from
       VDD_CA. The hand-off check asked only for the domains' names.
     - 1.0, 1.1, 2.0, 2.1, 2.2
   * - The workload figure is 13 cycles under the period
     - The bench took ``ctu_cycles`` between the last records of CTUs 1 and
       7, which leave at one every second cycle, so sign-off recorded
       26,628 and 13,828 cycles where CTUs close 26,641 and 13,841 cycles
       apart. The tables of this datasheet give the period, with the
       bench's figure in parentheses.
     - 1.0, 1.1, 2.0, 2.1, 2.2
   * - The acknowledge of an access performed again after ``rst_n`` goes to
       the next request
     - An access performed again after the reset takes the acknowledge of
       whatever request is raised when it ends, because the port does not
       look at ``reg_req`` while it waits. A requester that let go during
       the reset and raised its next request gets that acknowledge, and its
       access is never performed, or its read returns 0. With no next
       request ``reg_ack`` rises while ``reg_req`` is 0.
     - 2.3
