.. ===========================================================================
.. ir.rst                         Static IR drop of the trf supplies
.. ===========================================================================

=================================
Squaresail-TRF static IR drop
=================================

1 Supplies and bumps
====================

The block has two supply rails, VDD and VDD_CA, and a common ground VSS, so
the drop is taken on three nets. Each rail has its own M8 and M9 mesh over
its region, and the VSS mesh covers both regions (*Squaresail-TRF
specification*, section 10.6). The package feeds the meshes through bumps on
a 50 um grid with 16 um pads. VDD and VSS alternate over the strip, and
VDD_CA and VSS over the fence. The sources of the IR check are four points on
each M9 strap of the bump's net under its pad. ``scripts/bump_map.py`` places
the bumps on the routed DEF, and ``make power-sources`` writes the sources
into ``signoff/trf.power.toml``.

.. figure:: pictures/bumps.png

   Bumps and feed points over the routed block of run 6. The
   dashed boxes are the VDD strip (south) and the VDD_CA fence (north), the
   grey boxes the macros. Drawn by ``scripts/ir_pictures.py``
   (``make ir-pictures``).

2 Results
=========

The drop is the static drop that the sign-off ``ir`` check computes for
each net at the power of the sign-off ``power`` check, which runs the
final netlist with its parasitics on the full-refine window of the bench run
``workload`` at TT. The supply is 0.70 V. The limit is 3% at 1.25 times that
power, which is 2.4% at the power itself (16.8 mV). The power of the
memories in the rail power is an *estimate*, since the memories have only
typical views and the check adds 3 mW for each window and source macro and
1 mW for the energy and seed macros, so every drop below is an *estimate*.

.. include:: tables/ir.rst

The run was the full sign-off of run 6 (``signoff run signoff/trf.toml -j
6``, ``signoff`` 1.6d) on the layout of commit ``7d1e5ef``. The table is
written by ``scripts/ir_pictures.py`` from the run's output folder (``make
ir-pictures IR_RUN=FOLDER RUN_LABEL=NAME``).

The pictures show the largest drop within each 2 um square, in mV, with the
sources as white dots and the worst place as a red cross. They are drawn by
``scripts/ir_pictures.py`` from the voltages that the same run wrote
(``ir/NET.voltage.csv``).

.. figure:: pictures/ir_vdd.png

   VDD, run 6.

.. figure:: pictures/ir_vdd_ca.png

   VDD_CA, run 6.

.. figure:: pictures/ir_vss.png

   VSS, run 6.

3 Release 2.0
=============

Release 2.0, the two-lane derivative, keeps the grid of section 1 with the
same widths and pitches over its larger regions. The bumps on the 50 um grid
over its outline are 3 on VDD, 9 on VDD_CA and 12 on VSS, each fed at
points on the M9 straps under its pad, as drawn below. ``make dual-power-sources``
writes them into ``signoff/trf_dual.power.toml``.

.. figure:: pictures/dual_2_0/bumps.png

   Bumps and feed points over the routed block of release 2.0, run 14.
   Drawn by ``scripts/ir_pictures.py`` (``make dual-ir-pictures``).

The drop is taken as in section 2, in the derivative's own full-refine
window, in which both lanes evaluate and a fill beat is taken in every cycle
(*Squaresail-TRF specification*, section 14.7). The power of the rails and
every drop are *estimates*, as in section 2.

.. include:: tables/dual_2_0/ir.rst

The run was the derivative's sign-off in the release run, run 14
(``signoff run signoff/trf_dual.toml``, ``signoff`` 1.6d), and the table and
pictures were written from its output folder by ``make dual-ir-pictures``;
``tables/dual_2_0`` and ``pictures/dual_2_0`` keep release 2.0's copies. VDD_CA carries
97 mW, against release 1.0's 85.8 mW with one lane, and its worst drop is
in the north-west corner of the fence, above the window macros and far from
the feed points of its bumps.
The pictures show the largest drop within each 2 um square, in mV, as in
section 2.

.. figure:: pictures/dual_2_0/ir_vdd.png

   VDD, release 2.0, run 14.

.. figure:: pictures/dual_2_0/ir_vdd_ca.png

   VDD_CA, release 2.0, run 14.

.. figure:: pictures/dual_2_0/ir_vss.png

   VSS, release 2.0, run 14.

4 Release 2.1
=============

Release 2.1 keeps release 2.0's grid, bumps, cells and places, and adds
only the boundary channel's rows, which hold no cell and no rail
(*Squaresail-TRF specification*, section 14.8). The drop was taken again in
the derivative's sign-off of its release run (run 16), in the same window,
and is given in the following table, written from that run's output folder
by ``make dual-ir-pictures`` and kept in ``tables/dual_2_1``. The maps that
the same command drew into ``pictures/dual_2_1`` show the drops of section 3
again.

.. include:: tables/dual_2_1/ir.rst

5 Release 2.2: reuse and shift
==============================

Release 2.2 keeps release 2.1's layout, and its release run (run 17) takes
the drop of every mode with the sign-off ``ir`` check, at the power that
its ``power`` check gives over each mode's window, with the feed points of
section 3. Reuse and shift run on configurations of their own of the same
layout (``signoff/trf_dual_reuse.toml``, ``signoff/trf_dual_shift.toml``
and ``signoff/trf_dual_shift_random.toml``), each with only the power and
ir checks. The windows are given in *Squaresail-TRF integration
datasheet*, section 16.3. The results are given in the following table.

============  ===============  =======================  ========================  ======================
Mode          VDD              VDD_CA                   VSS                       Configuration
============  ===============  =======================  ========================  ======================
refine        8.31 mV, 1.19%   12.52 mV, 1.79%          12.25 mV, 1.75%           ``trf_dual.toml``
reuse         8.29 mV, 1.18%   off (4.21 mV, 0.60% if   11.10 mV, 1.59%, an       ``trf_dual_reuse.toml``
                               it were on)              upper bound
shift flush   3.24 mV, 0.46%   4.66 mV, 0.67%           4.43 mV, 0.63%            ``trf_dual_shift.toml``
shift random  3.19 mV, 0.46%   4.65 mV, 0.66%           4.33 mV, 0.62%            ``trf_dual_shift_``
                                                                                  ``random.toml``
============  ===============  =======================  ========================  ======================

The limit is the specification's 2.4% (16.8 mV), and every rail meets it
in every mode. VDD_CA is switched off in reuse, but the check takes every
supply as on and counts 37.8 mW on it: the locked 36 mW of the twelve domain
memories and their leakage. So the VDD_CA figure of reuse describes no real
state, and the VSS drop, which carries that current, is an upper bound. Its
worst point is the energy memory in the VDD strip at (6.3, 22.9) um, as is
VDD's. In shift every worst point lies at a memory pin. The shift drops are
little more than a third of refine's, because both clocks run at 10 ns.

The block's own power and grid scripts (``make dual-power-shift-own``) take
the same shift runs again as a cross-check, from a gate simulation of the
flush and of random fill read into the router's power and grid analysis.
Their rail powers agree with sign-off's within 2%, and their VDD drop
(0.48%) with sign-off's, but their VDD_CA and VSS drops are 1.09% and
0.96%, against 0.67% and 0.63%, with the difference at the memory pins.
The cross-check's layer resistances are the kit's, which need not be
sign-off's, so its drops are a pessimistic check and not a figure.

6 Release 2.3
=============

Release 2.3 is laid out again on release 2.1's grid, bumps and floorplan
(*Squaresail-TRF specification*, section 14.10). The drop of refine was
taken in the derivative's sign-off of its release run (run 19), in the
workload's full-refine window, and is given in the following table,
written from that run's output folder by ``make dual-ir-pictures``.

.. include:: tables/dual_2_3/ir.rst

The drops of reuse and shift, from the configurations of section 5 on
release 2.3's layout, are given in the following table.

============  ===============  =======================  ========================  ======================
Mode          VDD              VDD_CA                   VSS                       Configuration
============  ===============  =======================  ========================  ======================
refine        1.19%            1.82%                    1.75%                     ``trf_dual.toml``
reuse         1.19%            off (0.60% if it were    1.62%, an upper bound     ``trf_dual_reuse.toml``
                               on)
shift flush   0.46%            0.67%                    0.63%                     ``trf_dual_shift.toml``
============  ===============  =======================  ========================  ======================

Every rail meets the 2.4% limit in every mode taken. The shift run with
random fill and the own cross-check of shift were not finished in run 19.

.. figure:: pictures/dual_2_3/ir_vdd.png

   VDD, release 2.3, run 19.

.. figure:: pictures/dual_2_3/ir_vdd_ca.png

   VDD_CA, release 2.3, run 19.

.. figure:: pictures/dual_2_3/ir_vss.png

   VSS, release 2.3, run 19.

7 Release 2.4
=============

Both blocks of release 2.4 are laid out again, the derivative on release
2.1's grid, bumps and floorplan and the one-lane block on release 1.0's
(*Squaresail-TRF specification*, sections 14.10 and 15). The drops of
refine were taken in each block's sign-off of its release run (run 21), in
the workload's full-refine window. The derivative's are given in the
following table, written from that run's output folder by ``make
dual-ir-pictures``.

.. include:: tables/dual/ir.rst

The one-lane block's, written by ``make one-ir-pictures``, are given in the
following table.

.. include:: tables/one/ir.rst

The derivative's drops of reuse and shift, from the configurations of
section 5 on release 2.4's layout, are given in the following table.

============  ===============  =======================  ========================  ==============================
Mode          VDD              VDD_CA                   VSS                       Configuration
============  ===============  =======================  ========================  ==============================
refine        1.19%            1.71%                    1.65%                     ``trf_dual.toml``
reuse         1.18%            off (0.60% if it were    1.61%, an upper bound     ``trf_dual_reuse.toml``
                               on)
shift flush   0.46%            0.67%                    0.63%                     ``trf_dual_shift.toml``
shift random  0.46%            0.66%                    0.62%                     ``trf_dual_shift_random.toml``
============  ===============  =======================  ========================  ==============================

Every rail meets the 2.4% limit in every mode taken. The own cross-check
of shift read 0.48% on VDD, 1.09% on VDD_CA and 0.96% on VSS, higher than
sign-off as in section 5. The one-lane block's
drops in reuse and shift were not taken, as for releases 1.0 and 1.1.

.. figure:: pictures/dual/ir_vdd.png

   VDD, derivative of release 2.4, run 21.

.. figure:: pictures/dual/ir_vdd_ca.png

   VDD_CA, derivative of release 2.4, run 21.

.. figure:: pictures/dual/ir_vss.png

   VSS, derivative of release 2.4, run 21.

.. figure:: pictures/one/ir_vss.png

   VSS, one-lane block of release 2.4, run 21.

8 Not covered
=============

The check is static. Dynamic drop, the peak current at the capture edge in
shift, current density on the straps and the drop in the package are not
computed, and neither is the drop with VDD_CA really off in reuse.
