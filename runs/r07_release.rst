.. ===========================================================================
.. r07_release.rst                Release 1.0 from a clean checkout
.. ===========================================================================

==========================================
Run 7: release 1.0 from a clean checkout
==========================================

Release 1.0 is commit ``a2cbb65``. It was cloned into an
empty checkout beside the project, with an empty build folder, and built
with ``make signoff THREADS=8 SIGNOFF_FLAGS=--record``. Synthesis, layout,
the final views and the own checks took about 25 minutes. The final DEF and
database are the same, byte for byte, as those of run 6, and the GDS
differs only in the dates of its library and cell records (166 records),
so the layout of the release is the layout of run 6.

OpenSTA in the hand-off check
=============================

``make signoff`` stopped three times in ``make handoff-check``, before the
sign-off run, each time in the comparison of the models in OpenSTA, which
is reported and not judged. OpenSTA aborted while timing the block at FF
(in refine, then reuse, then shift)::

   stl_vector.h:1149: ... operator[] ... [with _Tp = sta::TableBlock<sta::Vertex>*; ...]:
   Assertion '__n < this->size()' failed.

The same session had passed in run 6's hand-off check, and the same
command, run by hand in the same checkout, wrote its table each time. The
three tables were written so, and ``make handoff-check
handoff-check-faults`` then passed: the LEF, netlists, UPF and GDS read
back, the nine models are within 0.6 ps of the block in the router's timer
(tolerance 5 ps), and the faulty abstracts and the shifted model fail as
they must. The cause of the abort was not found. Commit ``bdf4d14``, after
the release, runs a session that writes no table a second time.

The sign-off run was started by hand with the command of ``make signoff``
(``signoff run signoff/trf.toml -j 6 --record --out build/signoff``).

Sign-off
========

The run ends **SIGNOFF OPEN**: 27 checks pass, ``placement`` is open with
its ``tool:`` row (``check_placement`` gave no verdict, as in runs 4 to 6),
and ``frozen``, ``antenna``, ``rebuilt``, ``levels``, ``faults`` and
``record`` do not apply (``record`` wrote its 16 figures to
``runs/signoff.csv``). It took 61 minutes at ``-j 6``.

All 109 figures of its report equal those of run 6, and so release 1.0's
table in *Squaresail-TRF releases 1.0 to 2.2* (section 3.2), except the
bench's simulation time (25.3 s against 29.8 s). The main ones are given in
the following table.

==============================  ==========================================
Figure                          Run 7
==============================  ==========================================
Cycles per CTU                  26,628 (goal at most 29,400)
Die area                        59,615.3 um2 (goal 59,000 to 60,200)
Setup, refine / reuse / shift   +115.3 / +121.1 / +4,420.3 ps at SS
Hold, SS / TT / FF              +12.5 / +13.6 / +11.0 ps
Power at TT                     106.2 mW, 74.5 mW of it in the macros
                                (estimate)
Worst IR drop                   VSS 1.56%, VDD_CA 1.29%, VDD 0.96%
                                (estimate)
Routing, DRC, LVS               0 opens, 0 shorts, 0 judged DRC markers on
                                126 of 630 windows, LVS clean
Coverage                        99.9% of lines, 99.8% of branches
Mutants caught                  28 of 30, 20 of 20
Gate-level bench                24 of 24
==============================  ==========================================

Release bars
============

``signoff run signoff/trf.toml --release -j 5`` ran on the same checkout and
build, started ten minutes after the sign-off run so that its ``record``
check compared the figures that run 7 had written. It ends **SIGNOFF
FAIL**: 28 checks pass, ``record`` among them (18 of 18 items), and
``placement`` fails, because the release bars take no pending row, and the
placement check gave no verdict, as in every run. It took 74 minutes. The
release cannot pass until the placement check can judge a fenced block with
a channel without rows, or the check is replaced.

Not checked in this run: ATPG coverage of the chains, and the DRC deck on
the windows outside its draw of 126 of 630.
