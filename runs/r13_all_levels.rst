=================================================================
Run 13: make signoff over all three levels from a clean checkout
=================================================================

Commit ``cb2bd44`` was cloned into an empty checkout with an empty build
folder, on a machine that held no earlier build, and built with ``make -k
signoff THREADS=8 SIGNOFF_FLAGS=--record``. The run was stopped once, after
the hand-off views of all three levels, and started again with the same
command; the second start found every stage up to date by its hashes and
rebuilt none. A start with ``make -j2`` in between ran two makes of the
derivative's folder side by side, which collided on a stage's hash file and
stopped both; it rebuilt nothing, and ``make signoff`` is run without
``-j``.

Build
=====

=================================  ======================================
Step                               Time of day (UTC), build file
=================================  ======================================
Start                              09:38
Release 1.0 final DEF              09:54 (``final/trf.def``)
Release 1.1 ECO DEF                10:25 (``split_rate/final/trf.def``)
Derivative, synthesis to GDS       10:31 to 10:51
Hand-off views, all three levels   11:53, 11:54, 13:38 (manifests)
Release 1.1 sign-off               12:05 to 13:18
Derivative sign-off                about 13:38 to 14:45
Release 1.0 sign-off               14:45 to 15:39
End of make, exit status 0         15:39
=================================  ======================================

Release 1.0's final DEF and release 1.1's ECO DEF are equal, byte for byte,
to those of runs 7 and 8 (and of run 11)::

   6594da2c6ff099ae14840da58515003373656e57991855c99cfe00ad75f6b106  final/trf.def
   f5fadb279e5ab5d8408a6386a392c6f37a5a91e6e2290135e30a3955400b2115  split_rate/final/trf.def
   bb201cbc1c1bc051cee837a6ace7ee472275b06891dbef2f61bb2e78efdb6eef  dual/final/trf.def

Sign-off
========

Release 1.1 (``signoff/trf_split.toml``, 73 minutes)::

   OPEN  placement    3 of 4 items passed, 1130 s
   PASS  slack        63 of 63 items passed, 1732 s
   figures: bench_ctu_cycles=26628 ... synth_cells=47249 die_area_um2=59615
   SIGNOFF OPEN trf-split (not signed off): 28 passed; open: placement

The derivative (``signoff/trf_dual.toml``, 67 minutes)::

   OPEN  placement    3 of 4 items passed, 521 s
   PASS  slack        63 of 63 items passed, 2029 s
   PASS  ir           3 of 3 items passed, 2841 s
   figures: bench_ctu_cycles=13828 ... synth_cells=59968 die_area_um2=64558
            core_area_um2=62338 cell_area_um2=10694 power_mw=117.76
   SIGNOFF OPEN trf-dual (not signed off): 27 passed; open: placement

Release 1.0 (``signoff/trf.toml``, 54 minutes)::

   OPEN  placement    3 of 4 items passed, 424 s
   PASS  slack        63 of 63 items passed, 1344 s
   figures: bench_ctu_cycles=26628 ... synth_cells=48381 die_area_um2=59615
            cell_area_um2=8532.9 power_mw=106.21
   SIGNOFF OPEN trf (not signed off): 27 passed; open: placement

In all three, the placement check's ``legal`` item stopped with no verdict, on
the fault of the check that its ``tool:`` row names, so the rows stay. The
figures that ``--record`` wrote for ``trf``, ``trf-split`` and
``trf-dual`` equal those already in ``runs/signoff.csv`` (runs 7, 8 and
11), so the tables of the README and of *Squaresail-TRF releases 1.0 and
1.1* stand for this run too. ``make`` ended
with exit status 0; its largest process held 15.1 GB.

Hand-off views
==============

The derivative's hand-off views were written for the first time, with a
manifest naming release ``2.0-pre`` and checkout ``cb2bd44a46c0``, and read
back:

* LEF: 492 pins on the south edge, three supply pins on M9, M1 to M7
  closed; the four faulty abstracts each failed.
* Physical netlist: 1,063,651 instances as in the DEF, supplies VDD, VDD_CA
  and VSS, domains PD_TOP and PD_CA. GDS: top cell within the outline, 14
  memories.
* Timing models: 270 arcs within 0.6 ps of the block in the layout tool's
  timer (limit 5 ps); the model with a shifted arc failed. Read in
  OpenSTA, 10 of the 270 arcs differ from the block by more than 5 ps, up
  to 13.1 ps (``fill_ready`` minimum clock-to-output at SS), each on the
  side that is pessimistic for a top (release 1.0: 11 arcs, up to 7.2 ps).
  That comparison gives no verdict.

Not run
=======

The power and IR of reuse and
shift, DRC outside the windows drawn, and ATPG were not checked.
