.. ===========================================================================
.. r02_first_placement.rst        First placement on the designed floorplan
.. ===========================================================================

=========================
Run 2: first placement
=========================

The first placement ran on a two-lane netlist of 58,203 cells (a working
copy of the RTL before the retiming) with the floorplan, power grid and scan
stages as committed in 2fa3a21. The core came out at 304.2 x 202.8 um at
46.6% utilization.

Setup at SS in refine was as follows.

====================================  ==========  ==========  =========
Step                                  WNS (ps)    TNS (ns)    Failing
====================================  ==========  ==========  =========
After repair_design                   -289.6      -89.2       1,578
After repair_timing -setup            +26.5       0           0
====================================  ==========  ==========  =========

Before repair the worst units were the aligner (-290 ps), the lanes (-278
and -202 ps), the ``fill_ready`` port (-278 ps) and the fill receiver (-216
ps), which the retiming of run 1 then addressed at the RTL.

Two flow faults were found and fixed. The placer put 226 VDD cells inside
the exclusive VDD_CA fence, so the VDD cells got an exclusive region of their
own in the strip. After stitching, the eight chain heads had no input delay
in refine, so they were unconstrained. They now get a zero delay on ``clk``
with the shift budget as a bound.
