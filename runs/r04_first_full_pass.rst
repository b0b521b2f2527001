.. ===========================================================================
.. r04_first_full_pass.rst        Routed layout and the first full sign-off
.. ===========================================================================

=======================================
Run 4: routed layout and full sign-off
=======================================

Commit 2889796 (RTL frozen at 5cdf75d, one lane) was built with ``make final
final-checks`` at eight threads from an empty build folder, in about 17
minutes from the RTL to the GDS and the own checks, and then signed off with
``signoff run signoff/trf.toml -j 6 --record`` (``signoff`` 1.6d), which took
61 minutes. The layout is the same as that of commit f531af8: the stages
repeat exactly at eight threads, and no input of the layout changed.

Layout
======

The layout figures are given in the following table. Timing is the flow's
own, on its extraction of the final database, in every mode and corner
(``eco_timing.txt``).

=======================================  ==================================
Figure                                   Value
=======================================  ==================================
Cells at synthesis                       47,214 (11,820 registers)
Scan chains                              8: 4 of 1,903 or 1,904 flops in
                                         VDD, 4 of 1,050 or 1,051 in VDD_CA,
                                         63 reg_clk flops behind one lockup
                                         latch in chain 1
Port buffers                             299 inputs, 171 outputs
Clock tree, clk                          283.2 to 291.8 ps at the registers
                                         after CTS, 8.6 ps skew
Largest insertion delay (SS)             315.3 ps after the ECO, limit 350
Router markers                           0 after routing, 0 after the ECO
ECO on the routed database               60 cells new, moved or resized,
                                         98 nets routed again
Setup WNS, SS (refine, reuse, shift)     +70.5, +98.0, +4,388.2 ps
Hold WNS, SS                             +24.2 ps in every mode
Setup WNS, FF (refine, reuse, shift)     +279.8, +298.7, +4,551.5 ps
Hold WNS, FF                             +9.5 ps in every mode
Worst slew, scan enable's tree included  283 ps against 320
=======================================  ==================================

Own checks
==========

``make final-checks`` ran on the final netlist and database. Each check
also ran on its faulty input and failed there as it must.

=======================================  ==================================
Check                                    Result
=======================================  ==================================
Four-state reset, final netlist          pass (fails with the core reset
                                         synchronizer cut off)
Four-state clamp, final netlist          pass: 16 of 16 flop bits behind
                                         the clamps held with the domain
                                         unknown, restart from reset clean
                                         (fails with a clamp bypassed)
Scan shift, every chain                  pass: 8 chains, 0 wrong or unknown
                                         bits (fails with two scan inputs
                                         exchanged, and with a scan clamp
                                         held)
Insertion delay, SS and FF               pass: clk 315.3 ps (rising) and
                                         320.9 ps (falling) at SS, 213.4 ps
                                         at FF, reg_clk 77.5 ps (fails
                                         against a 250 ps limit)
SLVT share                               0% against 25% (fails with every
                                         cell swapped to SLVT)
Legal placement, final DEF               960,185 instances, no fault
                                         (fails with one flop moved onto
                                         another)
=======================================  ==================================

Sign-off
========

The run ends **SIGNOFF OPEN**: 26 checks pass, two are open with their rows
in ``signoff/pending``, and six do not apply. Its figures are in
``runs/signoff.csv``. The checks and their results are given in the
following table.

===========  ======  =========================================================
Check        Result  Figures
===========  ======  =========================================================
lock         pass    the limits equal the locked copy
size         pass    47,171 cells of the 96,000 planned
structure    pass    one listed latch (scan lockup), 20 listed unread inputs
design       pass    14 of 14
crossings    pass    9 of 9
coverage     pass    lines 99.9% (1,889 of 1,891), branches 99.8% (653 of 654);
                     not covered: ``trf_fill_rx.sv`` lines 475 and 476
rtl          pass    synthesized netlist equal to the RTL, 6 of 6
equiv        pass    final netlist equal to the synthesized one: 11,821
                     registers, 163 outputs, 2,258 macro inputs
placement    open    3 of 4; ``legal`` gives no verdict (pending row)
lvs          pass    0 opens of 56,605 nets, 0 shorts, 495 port labels
bench        pass    16 of 16
gatesim      pass    24 of 24: 12 runs on each of the two netlists
grid         pass    9 of 9: every rail fed, 0 pins cut off
power        pass    105.9 mW at TT on the workload (internal 52.2,
                     switching 13.9, leakage 1.8; macros 74.5)
ir           pass    VDD 0.96%, VDD_CA 1.29%, VSS 1.49% (limit 2.4%)
macros       pass    15 of 15
routing      pass    0 opens, 0 shorts, 0 rule violations, no net above M7;
                     687,367 um of wire, 609,168 vias
corners      pass    14 of 14; one set of RC rules serves both corners
parasitics   pass    3 of 3
slack        pass    63 of 63; setup +74.7 ps (refine, SS, ``fill_kind[1]``
                     to ``u_fill_rx.source_valid[1]``), reuse +113.7 ps,
                     shift +4,452.6 ps; hold +23.6 ps at SS, +16.0 ps at
                     TT, +7.7 ps at FF (``u_ca.u_window`` bank enable)
electrical   pass    19 of 19; worst slew 270.8 ps (320), worst load 7.0 fF
                     (23.04), no port without a buffer
clocks       pass    24 of 24; port register skew 12.8 ps at SS (55.6), clock
                     slew 39.4 ps at TT (60)
sdc          pass    30 of 30
constrained  pass    26 of 26
exceptions   pass    16 exceptions over 484 endpoints of 78,067
drc          pass    0 markers in the judged rules, 258 rules on 126 of the
                     630 windows; 106,699 markers in 14 rules that stock
                     blocks break too, which the check does not judge
mutants      pass    28 of 30 (93.3%, at least 85%), control 19 of 20 (95%,
                     at least 70%); survivors 21, 28 and 103
goals        open    ``bench_ctu_cycles`` 26,628 against 14,700 (pending row)
===========  ======  =========================================================

Not applicable: ``frozen`` (nothing is frozen), ``antenna`` (the kit has no
antenna rules), ``rebuilt`` and ``levels`` (no hardened block), ``faults``
(no fault is listed) and ``record`` (16 figures written, none compared).

The three surviving mutants are, by reasoning and not by a proof, invisible
at the ports (*Squaresail-TRF specification*, section 11): mutant 21 holds
the energy memory's write enable at 1, which writes only entries that the
walk has just read and that the next COEF record of the slot writes again;
mutant 28 removes the core reset from ``compare32_valid``, which its own
input, held in reset, clears one cycle later within the same reset; and
mutant 103 holds ``accumulate_done`` at 1, which starts the decision eight
cycles early, while the decision reads each table entry at least 65 cycles
after the last candidate wrote it, as a simulation of the mutant with a
monitor on the tables showed in the eight bench tests that decide a CTU by
evaluation. A like simulation of mutant 21 saw 20,608 spurious writes in the
eleven bench tests and no read of an entry so written before its next
write.

What the run changed
====================

An earlier full run of the same flow, without the two mends below, failed
electrical on 27 pins of one net of the scan enable's tree (386 ps against
320) and gatesim on the three clamp runs of the final netlist. The first
came from the case value of ``scan_en``, which left the tree without slews
in the flow's timer; the route and ECO stages now lift it for
``repair_design``. The second came from the bench, whose clamp stimulus and
monitor met at one clock edge; the stimulus now changes inside the high
phase. The same run showed that the flow's extraction gave the vias no
resistance, which now have the platform's values.

Three more draws of DRC windows were run on the same GDS with ``signoff run
signoff/trf.toml --only drc --seed N -j 4`` for N = 2, 3 and 4, about 37
minutes each. Each passed: 126 windows, no marker in a judged rule (105,423
to 106,630 markers in the rules that stock blocks break too). The draws'
windows overlap, so the deck has not seen the whole die.

Not checked in this run: ATPG coverage of the scan chains (no ATPG tool is
used), and the DRC deck on the windows that none of the four draws held.
