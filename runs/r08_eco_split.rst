.. ===========================================================================
.. r08_eco_split.rst              Split-rate ECO of release 1.1
.. ===========================================================================

=====================================
Run 8: split-rate ECO of release 1.1
=====================================

Release 1.1 adds the split rate per service to the quadtree decision
(*Squaresail-TRF specification*, section 13). It is built as an ECO on the
routed database of release 1.0. The patches of ``eco/split_rate/`` are
applied to a copy of the release's RTL, bench, model and cases, the copy is
synthesized, and ``tools/eco_proof.sh`` finds the registers whose next state
differs between the two synthesized netlists (by simulation of both on the
same random register values) and writes the patch: the new registers, the
fan-in cones of the changed and new registers copied from the new netlist,
and the data pins that move to them. The release's netlist with the patch
applied is proved equal to the new netlist, register by register, before
the layout is touched. ``flow/eco_split.tcl`` then applies the same patch to
the release's final database (``make split-eco``).

The figures below come from the build of commit ``bcf599a`` at eight threads,
made from the build folder of run 7 (the release run of 1.0), whose stages
are unchanged, and its sign-off with ``signoff run signoff/trf_split.toml -j
6 --record``.

Patch
=====

The difference of the two syntheses is given in the following table
(``build/split_rate/patch/patch_report.txt``). Every other register of the
new netlist has the next state of the release's, so its logic in the
routed database stays.

==========================  ======  ===============================================
Item                        Count   Where
==========================  ======  ===============================================
Registers added             48      ``u_regs`` 10, ``u_sched`` 12, ``u_quadtree`` 26
Data pins moved             68      ``u_quadtree`` decision sums 66,
                                    ``u_regs.access_read_data`` bits 8 and 9
Logic cells copied          466     fan-in cones of the 116 pins above
Cells removed               269     the logic that drove only the moved pins
==========================  ======  ===============================================

The proof of the patched release netlist against the new one passed in the
first round (eqcheck, strict mode). A copy with one patched inverter made a
buffer fails it (``make split-patch-faults``).

Cause and fix
=============

Decision sums. The first RTL patch selected the split rate or the running
sum ahead of each decision add by a compare of the node index. Its synthesis
missed the clock by 39.9 ps, and the first ECO placement read -648 ps at SS
before repair on ``u_quadtree.sum8_low[9]``: the index compare drove 19 and
then 17 loads, ahead of an AND-OR, a NAND and a 10-bit ripple add. Repair
without cell moves reached +1.2 ps on estimated wires. The RTL patch now
registers the first-child flag of each level a cycle ahead in both
polarities, one copy per half add, as the level accumulator does. Synthesis
then reads +23.6 ps worst slack (release 1.0: +25.9 ps), and 12 of the 48
new registers are these flags.

Slew on routed wires. The second layout met setup by +38.2 ps on the
extracted wires but left one new cell's input at 387 ps of slew against
320 ps, on a net of the release that repair could not touch at that point.
The stage now repairs once more on the extracted wires after the first
detailed route, with a tenth of each slew limit kept in hand, and routes
the few nets that this changes again.

Scan stitching. The third layout inserted each new flop ahead of the scan
input of the next flop of its chain, but took the first pin on the way,
which was the input of a buffer that also drove functional logic
(``load_slew21195`` behind ``u_fill_rx.header_open``). Its functional loads
then took a new register's output. The four-state clamp simulation of
the final netlist failed (a CTU predicted where it must be evaluated), and
the proof of the final netlist against the patched RTL found 221 points
that differ, among them the address of the seed memory. The new flop now
takes over the scan input pin alone, and ``make split-equiv`` proves the
ECO's final netlist against the patched RTL ahead of the sign-off.

Views of the ECO. ``make split-final`` first made the release's stage
rules again in the ECO's folder, because a nested make does not inherit
``-o``, and rebuilt the release's layout there from a new synthesis. It was
stopped before it reached the ECO's database, and the ECO's folder was
built again. Makes of the ECO's views now set ``LAYOUT_FROZEN``, under
which ``flow/flow.mk`` has no stage rules.

Layout
======

The stage removes release 1.0's fill only where new cells land, places
each new cell at the centre of its placed neighbours, and legalizes with
every cell of the release locked. The new registers take the clock leaf and
scan enable net of the nearest release flop on the same clock, and join the
VDD chains after the nearest flop of the chain that has room, so that the
chains end at 1,533 and 4 x 1,532 flops. Repair then sizes and buffers the
new cells with every release cell marked dont_touch, and once more with the
release cells allowed to change threshold or shrink but never grow, so none
of them moves. After the first detailed route of the touched nets, the
stage repairs again on the extracted wires and routes the nets that this
changes. The stage's own log gives the following figures (laypnr's timer,
its extraction, refine and reuse alike).

======================================  ==========  ==========  ==========
Step                                    Setup SS    Hold SS     Hold FF
======================================  ==========  ==========  ==========
Release 1.0                             +112.1      +10.9       +10.3
Patch placed, estimated wires           -493.7      +10.9       +9.2
Repaired, estimated wires               -119.5      +10.9       +10.3
First route, extracted                  -10.6       +11.0       +10.4
Second repair and route, extracted      +27.1       +11.0       +10.4
======================================  ==========  ==========  ==========

The first round moved or added 593 cells and routed 1,042 nets again, the
second 6 cells and 15 nets, with no router marker left in either. The
worst setup paths end on the decision sums of the patch
(``u_quadtree.sum8_low[9]``, ``sum32_low[11]``, ``sum16_low[10]``). The
largest slew is 281.5 ps of the 320 ps limit, and the clock insertion delay
is 320.8 ps at SS, as in release 1.0. The whole stage takes about ten
minutes at eight threads.

Sign-off
========

The sign-off of ``signoff/trf_split.toml`` (``-j 6``, 74 minutes) ends
**SIGNOFF OPEN**: 28 checks pass, and ``placement`` is open with its
``tool:`` row, since ``check_placement`` stops on the ECO's layout as on
release 1.0's. ``antenna``, ``rebuilt``, ``levels`` and ``faults`` do not
apply, and ``record`` wrote its 16 figures to ``runs/signoff.csv`` under
``trf-split``. The frozen table passed with every removed cell listed::

   PASS  frozen       6 of 6 items passed, 680 s
           note: placement: frozen.except allows 269 changes
   PASS  goals        6 of 6 items passed, 0 s
   SIGNOFF OPEN trf-split (not signed off): 28 passed; open: placement

The ECO's figures are given in the following table beside release 1.0's
(run 7), both from sign-off.

==============================  ==================  ==================
Figure                          Release 1.0         Release 1.1
==============================  ==================  ==================
Setup, refine SS / TT / FF      +115.3 / +233.5 /   +42.4 / +234.6 /
(ps)                            +300.2              +301.1
Setup, reuse SS / TT / FF (ps)  +121.1 / +238.5 /   +42.4 / +238.5 /
                                +303.5              +303.4
Setup, shift SS / TT / FF (ps)  +4,420.3 /          +4,420.3 /
                                +4,515.7 /          +4,515.7 /
                                +4,569.1            +4,569.1
Hold, SS / TT / FF, every mode  +12.5 / +13.6 /     +13.0 / +13.7 /
(ps)                            +11.0               +11.0
Cells added / removed /         .                   597 / 269 / 1 / 0
resized / moved
Nets routed again               .                   1,727 (goal at most
                                                    2,056)
Cells at synthesis              48,381              47,249
(``synth_cells``)
Registers                       11,820              11,868
Cell area after layout (um2)    8,532.9             8,573.5
Wire length (um)                709,550             715,600
Power at TT (mW)                106.2               106.3
Worst IR drop                   1.56% (VSS)         1.56% (VSS)
Largest slew (ps, limit 320)    270.4               270.4
Mutants caught                  28 of 30, 20 of 20  28 of 30, 20 of 20
Coverage, lines / branches      99.9% / 99.8%       99.9% / 99.8%
DRC markers, judged rules       0                   0
==============================  ==================  ==================

The worst setup paths of release 1.1 at SS end on the decision sums of
the patch (``u_quadtree.sum8_low[9]`` at +42.4 ps, ``sum32_low[11]`` at
+69.0 ps, ``sum16_low[10]`` at +79.1 ps). The worst hold paths are release
1.0's. The two surviving mutants are the specification's 21 and 28. The
sign-off's draw put no mutant into the changed logic.

The own checks of the ECO's final netlist and database passed, each failing
on its faulty input (``make split-final-checks``): scan shift through the
eight chains with no wrong bit, the four-state reset and clamp simulations,
insertion delay (320.8 ps at SS), SLVT share (0%) and legal placement
(957,134 instances). ``make split-equiv`` proved the final netlist equal to
the patched RTL. The hand-off views of release 1.1 read back, and the nine
models lie within 0.6 ps of the block in the router's timer.

Not checked: the DRC deck outside the run's draw of 126 of 630 windows,
power and IR drop in reuse and shift, and ATPG.
