.. ===========================================================================
.. r11_dual_first_pass.rst        First full pass of the two-lane derivative
.. ===========================================================================

==============================================
Run 11: first full pass of the derivative
==============================================

The layout of the derivative was built with ``make dual-place dual-final``
at eight threads into ``build/dual``, from the netlist of run 10, in 17
minutes from synthesis to the GDS. Its inputs are those of commit
``d69662b``. The own checks ran with ``make dual-final-checks`` on the final
netlist and database. ``signoff run signoff/trf_dual.toml -j 6 --record``
(``signoff`` 1.6d) was run whole twice on the same layout: first on commit
``d69662b`` (70 minutes), then on commit ``f186407``, whose bench requires
the two-lane decision latency and takes the power window from CTU 3's first
coefficient beat (71 minutes). In both runs 27 checks pass and
``placement`` is the only one that does not: its ``legal`` item stops on the
fault of the check that release 1.0 met. The first run ended **SIGNOFF
FAIL**. The second had the row ``trf-dual:placement:legal`` in
``signoff/pending`` and ended **SIGNOFF OPEN**.

Layout
======

The flow's own timing at each stage is given in the following table (setup
at SS and hold at FF in refine, in ps, on the flow's estimate or
extraction).

============================  =========  ========  ==================================
Stage                         Setup SS   Hold FF   Note
============================  =========  ========  ==================================
Placement, before repair      -88.8      .         ideal clocks, 44 failing endpoints
Placement                     +82.6      .         ideal clocks
Clock tree, before repair     +58.1      -4.6      shift SS hold -34.9
Clock tree                    +80.9      +10.0     after repair
Global route                  +78.4      +11.5     no overflow left
Detailed route                +82.9      +2.7      0 router markers
ECO (final)                   +82.9      +10.1     hold repair on extracted wires
============================  =========  ========  ==================================

The tree has 311.0 ps of insertion at SS on placement wires. On the routed
database the own script reads 310.3 ps at SS and 195.3 ps at FF, against
350 ps (release 1.0: 320.8 ps). The larger die did not lengthen the tree,
and the cause of the 10 ps gain was not examined. Global routing left an overflow of 97 on one net
after repair, which the rerouting pass removed, and detailed routing ended
with no marker.

Sign-off
========

The figures of the second run are given in the following table, with the
first run's where they differ.

==============================  ====================  ==================================
Check                           Limit                 Measured
==============================  ====================  ==================================
Bench                           12 runs pass          16 of 16, ``ctu_cycles`` 13,828
Coverage                        90%                   100% of lines and branches (run 1: 99.9%, 99.8%)
Mutants                         85%, 70%              28 of 30, 20 of 20 (run 1: 27 of 30)
Gate-level bench                every run             24 of 24 from four starts each
Equivalence                     proved                ``equiv`` 6 of 6, ``rtl`` 6 of 6
Size                            at most 144,000       59,939 logic cells
Setup SS / TT / FF (refine)     0                     +91.5 / +218.3 / +288.3 ps
Setup SS (reuse, shift)         0                     +100.1, +4,457.0 ps
Hold SS / TT / FF               0                     +25.9 / +17.8 / +9.6 ps
Slew                            320 ps                290.4 ps
Clock slew                      60 ps                 41.2 ps
Power, TT                       .                     117.8 mW, 74.5 mW in macros (run 1: 116.5 mW)
IR drop VDD / VDD_CA / VSS      2.4%                  1.19 / 1.79 / 1.75% (run 1: 1.19 / 1.76 / 1.73%)
Routing, DRC, LVS               clean                 0 opens, 0 shorts, 0 markers
Placement legal                 no fault              check stops (tool row)
==============================  ====================  ==================================

The worst setup path in every mode runs from ``fill_kind[1]`` to
``u_fill_rx.source_valid[1]``, a port path. In release 1.1 the worst path
was the split-rate logic of the quadtree (+42.4 ps), placed among locked
release cells by the ECO. The derivative places the quadtree whole, and
sign-off's worst path lies elsewhere, so the quadtree has at least +91.5 ps
in refine at SS. Timed by the layout tool's timer on the flow's SS
parasitics, the worst register endpoint of the quadtree is +124.3 ps
(``sum32_low[11]``), against +27.2 ps for release 1.1's on the same
measure.

Own checks
==========

Each own check passed on the derivative's final netlist and database and
failed on its faulty input, as given in the following table.

==========================  ===============================================  ==============================
Check                       Result                                           Fault that fails it
==========================  ===============================================  ==============================
Scan shift                  8 chains, 4 x 1,917 (VDD) and 4 x 1,807          two flops' scan inputs
                            (VDD_CA), 0 wrong bits                           swapped, and a scan clamp held
Four-state reset            no unknown control output after reset            as for release 1.0
Four-state clamp            no unknown into VDD with the domain off, clean   clamp bypassed
                            restart
Insertion delay             310.3 ps at SS, 195.3 ps at FF                   a 250 ps limit
SLVT share                  0%                                               an all-SLVT netlist
Legal placement             no fault, 1,063,651 instances                    one scan flop moved onto
                                                                             another
Floorplan rules, final      26 rules pass, utilization 46.7%                 a macro turned, a pin moved,
                                                                             a chain joined
Cost latency                lane 0 13 cycles, lane 1 14, 51,200 costs each   lane 1 a cycle late, both
                                                                             lanes and tags a cycle late
Power window                382 cycles, both lanes busy and a fill beat in   window shifted into the load,
                            each                                             no window printed
Decision latency            12,925 cycles required                           a one-lane build
==========================  ===============================================  ==============================

The fault case of the scan clamp looked for a failure on ``scan_out[5]``,
release 1.0's first domain chain. With four domain chains the clamp of the
first one drives ``scan_out[4]``, and the fault failed there, so the check
now takes the chain from the stitch report.

Releases 1.0 and 1.1
====================

Commit ``d69662b`` was cloned into an empty checkout with an empty build
folder and built with ``make split-eco THREADS=8`` in 29 minutes. Release
1.0's final DEF and release 1.1's ECO DEF are equal, byte for byte, to
those of runs 7 and 8::

   6594da2c6ff099ae14840da58515003373656e57991855c99cfe00ad75f6b106  final/trf.def
   f5fadb279e5ab5d8408a6386a392c6f37a5a91e6e2290135e30a3955400b2115  split_rate/final/trf.def

The placement checks of ``signoff/trf.toml`` and ``signoff/trf_split.toml``
were run again on that build and stopped with the same fault, so both
``tool:`` rows stay.

Not run
=======

``make signoff`` over all three levels from one clean checkout was not run.
The derivative's hand-off views were not written. Power and IR in reuse and
shift, DRC outside the draw of 126 windows and ATPG were not checked.
