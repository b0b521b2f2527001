.. ===========================================================================
.. r03_retimed_placement.rst      Placement of the retimed one-lane RTL
.. ===========================================================================

===============================
Run 3: placement of the RTL
===============================

Commit d5b4ad8 (RTL of f895d7a, one lane) was built from a clean build
folder with ``make synth place check-floorplan check-floorplan-faults
equiv-place early`` at six threads, in 2 minutes to placement.

The results are given in the following table.

=======================================  ==============================
Figure                                   Value
=======================================  ==============================
Cells at synthesis                       47,496 (11,819 registers)
Cell and macro area (um2)                7,110 and 17,765
Core                                     293.7 x 195.8 um
Utilization, placed                      46.4%
Scan flops, chains                       11,813 in 8 chains
WNS / TNS before repair_timing           -139.8 ps / -0.72 ns
WNS / TNS after repair_timing            +102.3 ps / 0
SLVT cells                               0
Floorplan check                          27 rules pass
Equivalence, placed netlist              EQUIVALENT
Early sign-off                           sdc, constrained, exceptions,
                                         taps pass
=======================================  ==============================

The worst path after repair runs in the quadtree, from a level-64 child
register to ``node64_low`` (930.9 ps arrival against 1,033.3 ps required).
Before repair the lane's ``sum_low`` compressor rows missed by 139.8 ps on 17
endpoints, and the aligner by 26.8 ps. Clocks were ideal, so the clock tree's
skew and the hold repair are still to come.

Not checked in this run: the clock tree, routing, hold, IR drop, DRC and LVS.
