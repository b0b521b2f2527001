.. ===========================================================================
.. r05_scan_split.rst             Scan ports split five and three
.. ===========================================================================

===================================
Run 5: scan ports split 5 and 3
===================================

Run 4's stitching report gave four VDD chains of 1,904 flops and four VDD_CA
chains of 1,051, so the VDD chains alone set the shift length. Commit
``6d7f23c`` split the ports five and three, in proportion to each domain's
flops, with no chain across the domain boundary and the lockup latch kept.
Commit ``b9bbcc5`` was built from an empty build folder with ``make final
final-checks`` at eight threads (about 17 minutes) and signed off with
``make signoff SIGNOFF_FLAGS=--record`` on the same folder (``signoff``
1.6d, ``-j 6``, about 60 minutes).

Chains
======

The stitching report and the scan shift simulation of the final netlist give
the chains in the following table.

=======  ======  ===========================  ==============================
Chains   Domain  Flops                        Shift simulation
=======  ======  ===========================  ==============================
0 to 4   VDD     1,522 or 1,523 (chain 1:     2,036 or 2,037 bits a chain,
                 1,460 on ``clk`` and 63 on   0 wrong, 0 unknown
                 ``reg_clk`` behind the
                 lockup latch)
5 to 7   VDD_CA  1,400 or 1,401               2,158 or 2,159 bits a chain,
                                              0 wrong, 0 unknown
=======  ======  ===========================  ==============================

The longest chain fell from 1,904 to 1,523 flops, 20% fewer shift cycles.
The floorplan check now also fails a split that another split of the eight
ports would shift in fewer cycles. It was seen to fail on the four-and-four
split of run 4, for which five and three would shift 1,523 flops and not
1,904.

The narrower VDD_CA scan ports changed the synthesized netlist more than the
three gates of the change: 48,395 cells and 7,160.1 um2, against 47,214 and
7,107.8 um2 for the frozen RTL (a rerun of the frozen RTL gave 47,214
again). The outline did not change.

Clamp simulation
================

``make final-checks`` first failed in the four-state clamp simulation of
the final netlist::

   XCLAMP FAIL at 102.212 ns: 3 domain nets pass the clamps or clamp enables come from another source

No flop leaked. The netlist analysis had counted ``remap24168``, an OA211
that the timing repair built inside the fence with one input from VDD, as a
VDD cell, so its three inputs from the domain looked like nets past the
clamps. The analysis now takes the domain from the fence group of the final
DEF (commit ``6ba6092``), and the run passed with 21,165 domain cells and 19
nets leaving the domain, none past the clamps. It fails when pointed at the
VDD strip's group instead. The scan clamp fault now holds the clamp of chain
5, which is bit 0 of the narrower clamp.

Sign-off
========

The run ends **SIGNOFF OPEN**: 27 checks pass, ``placement`` is open with
its ``tool:`` row, and six checks do not apply. ``goals`` now passes against
the one-lane budget (26,628 of 29,400 cycles) and the die area (59,615.3
um2, goal 59,000 to 60,200). The main figures are given in the following
table, with run 4 for comparison.

==============================  ==================  ==================
Figure                          Run 4               Run 5
==============================  ==================  ==================
Setup, refine / reuse / shift   +74.7 / +113.7 /    +111.6 / +120.9 /
(SS, ps)                        +4,452.6            +4,419.9
Hold, SS / TT / FF (ps)         +23.6 / +16.0 /     +11.6 / +12.8 /
                                +7.7                +6.1
Cell area after layout (um2)    8,436.2             8,509.0
Wire length (um)                687,367             708,919
Power at TT (mW)                105.9               106.1
Worst IR drop                   1.49% (VSS)         1.55% (VSS)
DRC markers, judged rules       0                   0
Mutants caught                  28 of 30, 19 of 20  28 of 30, 19 of 20
==============================  ==================  ==================

Hold
====

The worst hold paths are the same in every mode, since the modes differ
only in case values that these paths do not cross. They are given in the
following table.

======  =======  ======================================================
Corner  Slack    Paths
======  =======  ======================================================
SS      +11.6    ``fill_data`` ports into ``u_fill_rx.beat_data``: port
                 inputs with a minimum delay of 0, held by hold buffers
TT      +12.8    the same ports
FF      +6.1     ``u_ca.u_window`` bank enable, address and write enable
                 into their window memory, and one source memory data
                 bit (+6.1 to +8.2)
FF      +13.6    next after the memories: ``reg_addr`` and ``reg_wdata``
                 ports into the register port's request registers
======  =======  ======================================================

The memory paths are thin for a reason. The memories have one typical
timing view, which gives a hold time of 50 ps at every corner, and their
clock pins hang on a buffer of their own (``memory_clock_8``), which the
clock reaches at 185.9 ps against 154.7 ps at the bank registers that feed
them. A register to memory path of 75 ps therefore clears the memory's hold
by 6 ps at FF, where the flow's timer had read 10 ps. Commit ``394ba18``
keeps a hold margin of 20 ps at memory pins in the flow, and 10 ps
elsewhere. Run 6 shows the result.

Not checked in this run: ATPG coverage of the chains, and the DRC deck on
the windows outside its draw of 126 of 630.
