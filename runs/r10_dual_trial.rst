.. ===========================================================================
.. r10_dual_trial.rst             Trial netlist of the two-lane derivative
.. ===========================================================================

==================================================
Run 10: trial netlist and placement, two lanes
==================================================

The derivative is release 1.1's patched copy with ``TRF_LANES`` = 2 (commit
``76c8cf9``). It was built with ``make dual-synth dual-place`` at eight
threads into ``build/dual``, in about 2 minutes from the copy to the placed
DEF, and its lock, design and bench were run with ``signoff run
signoff/trf_dual.toml --only lock,design,bench``.

Bench
=====

Release 1.1's bench passes all 12 runs on the two-lane RTL, with no change
to the bench, the model or the cases. The workload prints ``FIGURE
ctu_cycles 13828``, against the goal of 14,700 cycles. The latency
assertion of the candidate sequencer ran in every run and did not fire.

Synthesis
=========

The synthesis is compared with release 1.1's copy and with the plan in the
following table (``trf.counts.txt``, every instance with the 14 memories).

================================  ===========  ===========  ============
Figure                            Release 1.1  Two lanes    Change
================================  ===========  ===========  ============
Cells                             47,263       59,982       +12,719
Registers                         11,868       14,902       +3,034
Cell area (um2)                   7,125.0      9,099.9      +1,974.9
Against the planned 48,000        -1.5%        +25.0%
================================  ===========  ===========  ============

Scan chains
===========

The first placement stopped in the floorplan check::

   FAIL   scan chains    lengths 1534 1534 1534 1533 1533 2410 2409 2409, 14896 scan
                         flops; 1 faults {4 and 4 chains would shift 1917 flops, not 2410}

With two lanes the domain holds 7,228 scan flops and the strip 7,668, so
the three domain chains of release 1.0 were 26% longer than the VDD
chains. The settings of the derivative were set to four and four, and the
stitch then stopped, because the RTL clamps three domain scan outputs.
``dual/rtl.patch`` makes that count the constant ``CA_SCAN_CHAINS`` of
``trf_pkg``, 4 with two lanes and 3 with one, so the chains come out at
1,917 flops in VDD and 1,807 in VDD_CA.

Placement
=========

The placement results with the patch are given in the following table.
Timing is at SS in refine, with OCV, uncertainty and ideal clocks.

=======================================  ==============================
Figure                                   Value
=======================================  ==============================
Core                                     305.8 x 203.85 um
Die                                      310.122 x 208.170 um (64,558 um2)
Utilization, placed                      46.5% (floorplan check)
WNS / TNS before repair_timing           -88.8 ps / -1.27 ns, 44 endpoints
WNS / TNS after repair_timing            +82.6 ps / 0
Floorplan check                          26 rules pass
=======================================  ==============================

Before repair the worst paths ran into the lanes' ``row_first_high``
registers, behind the aligner. After repair the worst endpoint is lane 1's
``half_value`` (+82.6 ps), then the fill receiver (+85.5 ps) and lane 0
(+95.6 ps). The quadtree, which takes a child in every cycle with two
lanes, has +126.8 ps. Placed timing is thus well inside the 5% of the
period (-55 ps) that the trial allows, and no long path needed an RTL
change.

The registers of lane 0 have their centre at x = 94 um and those of lane 1
at x = 208 um, each between its window group and the aligner.

Not checked in this run: the clock tree, routing, hold, IR drop, DRC and
LVS, which run 11 covers.
