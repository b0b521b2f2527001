.. ===========================================================================
.. r17_release_2_2.rst            Release run of 2.2 over all three levels
.. ===========================================================================

==============================================
Run 17: release run of 2.2
==============================================

Commit ``794b398`` was cloned into an empty checkout beside the lock, with
an empty build folder, and built with ``make -j4 -k signoff THREADS=8
SIGNOFF_FLAGS=--record`` (``signoff`` 1.6d). Beside what run 16 did, the
make now makes the derivative's stuck-at patterns after its sign-off, runs
every check of them and adds them to the hand-off (``make dual-test``), and
takes the derivative's power and IR drop in reuse and shift on three more
configurations of its layout (``make dual-power-modes``). A clean
``.ci/run`` of the same commit ran beside it for its first 8 minutes. The
make ran 1 hour 49 minutes and ended with exit status 0. Its largest
process held 15.5 GB.

Release 2.2 ended **SIGNOFF PASS** on release 2.1's layout, whose final
DEF is run 16's byte for byte. Releases 1.0 and 1.1 ended **SIGNOFF OPEN**,
with only ``placement`` open on the fault that their ``tool:`` rows name,
which was tried again here and still stops the check. The patterns reach
84.63% test coverage against the specification's 95%.

Build
=====

The steps are given in the following table, with the time of day (UTC, 23
December 2026) at which each file was written.

=======================================  =========  ==========================================
Step                                     Time       Build file
=======================================  =========  ==========================================
Start                                    09:51:44   .
Release 1.0 and 2.2, final DEF           10:01      ``final/trf.def``, ``dual/final/trf.def``
Hand-off views of 2.2                    10:02      ``dual/handoff/``
Release 2.2 sign-off                     to 10:46   ``signoff-dual/``
Stuck-at patterns                        10:52      ``dual/atpg/``
Pattern checks                           10:56 to   ``dual/patterns/``
                                         11:03
Test views in the hand-off               11:03      ``dual/handoff/test/``
Reuse, shift flush and shift random      10:58,     ``signoff-dual-reuse/``,
power and IR                             11:04,     ``signoff-dual-shift/``,
                                         11:14      ``signoff-dual-shift-random/``
Release 1.1 sign-off                     10:46 to   ``signoff-split/``
                                         11:15
Release 1.0 sign-off                     11:15 to   ``signoff/``
                                         11:41
End of make, exit status 0               11:41:09   .
=======================================  =========  ==========================================

The final DEFs of the three levels are byte for byte those of run 16, and
so is the derivative's final netlist::

   6594da2c6ff099ae14840da58515003373656e57991855c99cfe00ad75f6b106  final/trf.def
   f5fadb279e5ab5d8408a6386a392c6f37a5a91e6e2290135e30a3955400b2115  split_rate/final/trf.def
   6fcaa270b075effefc3d...                                            dual/final/trf.def
   f73b742388c0cf0affed...                                            dual/final/trf.v

Sign-off
==========

Release 2.2 (``signoff/trf_dual.toml``)::

   figures: bench_ctu_cycles=13828 bench_power_from_ns=33363
            bench_power_to_ns=33788 synth_cells=59968 die_area_um2=64558
            core_area_um2=62338 cell_area_um2=10694 wire_length_um=8.1193e+05
            power_mw=117.76 ...
   SIGNOFF PASS trf-dual: 28 passed; not applicable: frozen, antenna,
   rebuilt, levels, faults, record

Release 1.1 (``signoff/trf_split.toml``) ended ``SIGNOFF OPEN trf-split
(not signed off): 28 passed; open: placement``, and release 1.0
(``signoff/trf.toml``) ``SIGNOFF OPEN trf (not signed off): 27 passed;
open: placement``. In both the ``legal`` item stopped again with no
verdict, on ``__n (which is 713) >= this->size() (which is 712)``, so their
``tool:`` rows stay.

The ``record`` check wrote the figures of all three levels into
``runs/signoff.csv``, and the file it wrote equals the one committed before
the run: every figure is run 16's. Among them are setup +91.5 ps and hold
+9.6 ps for the derivative, 117.76 mW and its drops of 1.79, 1.75 and 1.19%
(VDD_CA, VSS, VDD).

Test patterns
===============

The test generator ran on the final netlist in 372 s at four threads, seed
1, with a budget of 10,000 conflicts a proof. Its patterns, fault list and
chains equal byte for byte those of the runs made while the generator was
written, on run 16's netlist. Its cross-check from the cell models ended::

   CROSSCHECK PASS: 49 patterns agree with the cell models, 200 detected
   faults are seen in them

The report gives 451,548 collapsed faults (577,046 uncollapsed), 1,563
patterns, test coverage 84.63% and fault coverage 78.71%. The classes are
249,447 detected, 105,983 chain, 31,555 undetectable (31,463 redundant, 42
tied, 50 unused), 64,563 untestable (64,550 memory, 12 hold, 1 other) and 0
aborted. The checks of the patterns ended::

   STIL PASS 1563 patterns, 23282448 load bits, 22232964 unload bits derived and compared
   PATTERNS PASS 1563 patterns, 22487733 bits compared
   SERIAL PASS 17308 vectors, 115123 compares
   INJECT PASS 21 faults detected, fault-free run clean, 33 patterns run
   INJECT fault 21 reset_gate:_47901_/B1/sa1:clk/rst_n detected by pattern 52, 1 bits differ

The serial sample took patterns 3 (``clk``, ``rst_n``, gate 1, clamp 0),
185 (``reg_clk``, ``rst_n``), 194 (``reg_clk``, ``reg_rst_n``, gate 0,
clamp 1) and five seeded ones. Every fault case failed as it must, among
them the flipped expected bit of the last ``reg_clk`` pattern::

   PATTERNS FAIL pattern 229 flop u_walk.energy_record[0]$_DFF_P_ expected 1 got 0

and the STIL with one ``scan_in`` bit inverted, the serial compare
inverted, the gate field inverted, a sample without a ``reg_rst_n``
pattern, a redundant fault claimed as detected, a wrong inversion after
the lockup latch, and a test report without its summary. The hand-off
manifest names release 2.2 on release 2.1's layout and lists the STIL, the
report and the pattern bench with its data.

Power and IR drop by mode
===========================

The three mode configurations each ran ``--only power,ir``. The figures are
given in the following table, with rail power as each rail's ``ir`` log
gives it.

===============================  =========  ========  ==========  ========  ======  ======  ======
Configuration                    Window     Block     VDD         VDD_CA    VDD     VDD_CA  VSS
                                 (ns)       (mW)      (mW)        (mW)      drop    drop    drop
===============================  =========  ========  ==========  ========  ======  ======  ======
``trf_dual.toml``, refine        33,363 to  117.76    20.7        97        1.19%   1.79%   1.75%
                                 33,788
``trf_dual_reuse.toml``          127,057    57.15     19.4        37.8 (as  1.18%   0.60%   1.59%
                                 to                               on)                       (bound)
                                 169,853
``trf_dual_shift.toml``          20,100 to  53.22     6.94        46.3      0.46%   0.67%   0.63%
                                 24,100
``trf_dual_shift_random.toml``   20,100 to  50.40     5.59        44.8      0.46%   0.66%   0.62%
                                 24,100
===============================  =========  ========  ==========  ========  ======  ======  ======

The reuse monitor passed inside sign-off's own netlist run::

   REUSE WINDOW from 127057.849 to 169852.458 ns: 38520 cycles, 120 CTUs,
   31800 beats taken, 6720 header beats held, 0 other beats held, 0 offered
   none, 0 unclamped

Every scan output toggled at every sample of the flush
(``shift_toggle_pct 100``) and at 43% with random fill. The own power and
grid scripts gave 53.50 mW and drops of 0.48, 1.09 and 0.96% (VDD, VDD_CA,
VSS) for the flush, and 50.60 mW with 0.47, 1.09 and 0.96% for random fill.

Not run
=======

Transition faults, memory BIST, IDDQ, the peak current at the capture edge,
DRC outside the windows drawn and the block in a top's flat timing were not
checked.
