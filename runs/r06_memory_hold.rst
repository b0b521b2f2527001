.. ===========================================================================
.. r06_memory_hold.rst            Memory hold margin and closing sign-off
.. ===========================================================================

===========================================
Run 6: memory hold margin, closing sign-off
===========================================

Run 5 read +6.1 ps of hold at FF on the window memories' bank registers,
where the flow's timer had read +10.0 ps (``runs/r05_scan_split.rst``).
Commit ``394ba18`` (with the fix of ``7d1e5ef``) keeps 20 ps of hold margin
at memory pins in the flow and 10 ps elsewhere. The layout of commit
``7d1e5ef`` was built at eight threads from a copy of run 5's build folder,
from the clock tree on, since no earlier stage's input changed. It was
signed off with ``signoff run signoff/trf.toml -j 6`` (``signoff`` 1.6d,
about 62 minutes) on the tree of commit ``631b45f``, which adds the bench's
check of the decision time and the hand-off scripts and changes no input of
the layout.

Hold
====

The clock tree stage put a buffer in front of 114 endpoints, then 8, and
the routing stage 35, then 1, most of them memory pins. The worst hold
paths of the run are given in the following table. They are the same in
refine, reuse and shift.

======  =======  =======================================================
Corner  Slack    Paths
======  =======  =======================================================
SS      +12.5    ``fill_data`` ports into ``u_fill_rx.beat_data``, port
                 inputs with a minimum delay of 0
TT      +13.6    the same ports
FF      +11.0    short register to register paths (``u_sched.slot_tag``,
                 ``u_ca`` lane terms, ``u_quadtree`` costs), held at the
                 flow's 10 ps margin
FF      >=14.6   every memory pin (none among the ten worst endpoints)
======  =======  =======================================================

The memory paths are no longer the thinnest, and the rest are held by hold
buffers at the flow's margin, not by a fixed cell or clock branch.

Sign-off
========

Every check passes but ``placement``, whose ``legal`` item gives no verdict
(its ``tool:`` row), and ``record``. The record check compared the figures
with ``runs/signoff.csv`` of run 4, which this run did not write again, and
four had moved with the scan split and the hold buffers::

   fail excepted_endpoints: 486, recorded as 484 (within 0.02)
   fail setup_slack_ns: 0.11527, recorded as 0.074733 (within 0.0222)
   fail synth_cells: 48381, recorded as 47200 (within 944)
   fail wire_length_um: 7.0955e+05, recorded as 6.8737e+05 (within 1.37e+04)

The verdict was therefore SIGNOFF FAIL. The release run records the figures
again. The main figures are given in the following table, with run 5.

==============================  ==================  ==================
Figure                          Run 5               Run 6
==============================  ==================  ==================
Setup, refine / reuse / shift   +111.6 / +120.9 /   +115.3 / +121.1 /
(SS, ps)                        +4,419.9            +4,420.3
Hold, SS / TT / FF (ps)         +11.6 / +12.8 /     +12.5 / +13.6 /
                                +6.1                +11.0
Cell area after layout (um2)    8,509.0             8,532.9
Wire length (um)                708,919             709,550
Power at TT (mW)                106.1               106.2
Worst IR drop                   1.55% (VSS)         1.56% (VSS)
DRC markers, judged rules       0                   0
Mutants caught                  28 of 30, 19 of 20  28 of 30, 20 of 20
Port register skew, worst (ps)  29.0                29.6
==============================  ==================  ==================

The bench of commit ``631b45f`` requires an evaluated CTU that finds no
earlier CTU in a slot to send its first record exactly 25,724 cycles after
its close, which catches mutant 103 (``accumulate_done`` held at 1, first
record at 25,716). Mutants 21 and 28 survive with the reasons that the
specification gives in section 11.

Own checks
==========

``make final-checks`` passed on the final netlist and database, and each
check failed on its faulty input: four-state reset, four-state clamp (21,165
domain cells from the fence group, 19 nets leaving the domain, none past
the clamps), scan shift (8 chains, 0 wrong or unknown bits), insertion delay
(``clk`` 320.8 ps at SS, limit 350), SLVT share (0%) and legal placement
(958,162 instances). ``make handoff handoff-check handoff-check-faults`` on a
copy of the build passed: the LEF, netlists, UPF and GDS read back, and the
nine timing models are within 0.6 ps of the block at 16 ports of every
interface (tolerance 5 ps).

Not checked in this run: ATPG coverage of the chains, and the DRC deck on
the windows outside its draw of 126 of 630.
