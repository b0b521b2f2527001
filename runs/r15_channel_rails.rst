.. ===========================================================================
.. r15_channel_rails.rst          First build of release 2.1, with channel rails
.. ===========================================================================

================================================
Run 15: channel rows with rails of their own
================================================

The first build of release 2.1 gave the boundary channel 15 core rows under
a hard placement blockage, as the plan asks, and drew M1 and M2 rails of
VDD and VSS in them. Its layout inputs are those of commit ``30ea6a2`` (the
flow of ``e935b80``, with the checks of ``8e703af`` and the early pending
row of ``30ea6a2``). The derivative was built with ``make dual-final
dual-final-checks dual-handoff-check THREADS=8`` in the working build folder
and signed off with ``make dual-signoff THREADS=8 SIGNOFF_JOBS=6``
(``signoff`` 1.6d, without ``--record``). Release 1.0's final DEF and release
1.1's came out byte for byte as in run 14 (``6594da2c`` and ``f5fadb27``)
from the same flow.

Result
======

Sign-off's placement check, which stops on the row gap of every earlier
layout, passed with all four items, and the whole sign-off ended::

   PASS  placement    4 of 4 items passed, 463 s
   figures: ... die_area_um2=64558 core_area_um2=62338 cell_area_um2=10724
            power_mw=117.87 setup_slack_ns=0.077046 hold_slack_ns=0.009533
   SIGNOFF PASS trf-dual: 29 passed; not applicable: frozen, antenna,
   rebuilt, levels, faults

The grid
========

The rails need the strip's straps to reach them. With the fence's grid
region starting a row pair below the fence, as in release 2.0, the grid tool
stopped with ``PDN-0179`` (a VSS rail at the region's edge left without a
via, ``Remaining channel ... on M2 for nets: VSS``), and so it did with the
region starting at the fence. It ran with the region starting half a row
inside the fence, and the fence's horizontal M6 and M8 straps, which count
their offsets from that edge, were moved back by 0.675 um by hand, so that
every VDD_CA shape stayed where release 2.0 has it. The strip's grid then
drew the channel's rails and carried its M5 VDD straps from 52.133 to
55.913 um across the channel, and the ends of the VSS straps of both grids
and of the VDD M9 straps moved near the channel. The grid above M2 was no
longer release 2.0's.

The margins
===========

The derivative's figures against run 14 are given in the following table.

==============================  ==============  ==============
Figure                          Run 14          Run 15
==============================  ==============  ==============
Setup, refine SS                +91.5 ps        +77.0 ps
Hold, FF                        +9.6 ps         +9.5 ps
Insertion delay, SS and FF      310.3, 195.3    343.1, 222.7
Slew                            290.4 ps        259.2 ps
Power, refine TT                117.76 mW       117.87 mW
IR drop VDD_CA, VSS, VDD        1.79, 1.75,     1.73, 1.71,
                                1.19%           1.19%
Cell area                       10,694 um2      10,724 um2
==============================  ==============  ==============

The worst setup path is the same in both, from ``fill_kind[1]`` to
``u_fill_rx.source_valid``, with 35 ps more logic delay in run 15. Every
macro's clock arrives 20 to 40 ps later, and the tree step already gave
333.1 ps on placement estimates against 311.0 ps in run 14.

The cause was found with scratch scripts run by hand, which were not kept,
on this run's databases and run 14's, at 8 threads:

* The floorplan and scan stages put all 68,172 instances where run 14 has
  them, but global placement moved all 59,968 placeable cells.
* Run 14's grid database with the channel's rows and hard blockage added
  gave a global placement equal to run 14's for every instance. With the
  rows added and no blockage, every cell moved.
* This run's grid database with its rows and blockage taken out again still
  moved every cell. So the grid, not the rows, moved the placement.
* The tree step on run 14's placed database gave 311.0 ps both as it is and
  with the rows and blockage added, and on this run's placed database with
  them taken out 333.1 ps. So the tree follows the placement.

Decision
========

Rails in rows that hold no cell feed nothing, and drawing them changed the
grid above M2, which release 2.1 keeps, and gave away 14.5 ps of setup and
32.8 ps of insertion delay, leaving 6.9 ps below the limit. Commit
``46c1a57`` makes the channel's rows after the grid, without rails, which
leaves the floorplan, taps, grid and placement as release 2.0's
(*Squaresail-TRF design review*, row DR-20). Run 16 is the release run of
that commit.

Also seen
=========

In CI the derivative's early run failed its tap rule on this layout: 3.03%
of the row length beyond the tap distance, against 2%, on the channel's
rows, which hold no cell and stand under the blockage that the rule does
not read. It is the ``tool:`` row ``early/trf-dual:placement:tapped_rows``
of ``signoff/pending``, under which the early run is PARTIAL. A clean
``.ci/run`` with an empty HOME on ``30ea6a2`` then passed in 6 minutes 47
seconds.

Not run
=======

The hand-off views of this build were written and read back, but its
generated datasheet tables and pictures were not. Nothing of this build is
released.
