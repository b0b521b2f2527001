.. ===========================================================================
.. r09_release_1_1.rst            Release 1.1 from a clean checkout
.. ===========================================================================

==========================================
Run 9: release 1.1 from a clean checkout
==========================================

Commit ``bcf599a`` was cloned into an empty checkout beside the project,
with an empty build folder and an environment of only the tool paths, and
built with ``make split-signoff THREADS=8 SIGNOFF_FLAGS=--record``. That
target builds release 1.0 from synthesis to its final database, then the
patched copy, its synthesis and the proved patch, the ECO, the ECO's views,
own checks and hand-off views with their read-back, and runs the ECO's
sign-off. It ran beside run 8's sign-off and the checks of other builds, so
its times are longer than a run alone.

Release 1.0's final DEF from this build is the same file, byte for byte, as
that of runs 6 and 7, and the ECO's final DEF is the same file as run 8's.
The own checks and the hand-off check of the ECO passed as in run 8, each
failing on its faulty input.

The sign-off ends **SIGNOFF OPEN**: 27 checks pass and ``placement`` is
open with its ``tool:`` row. ``lock`` had no lock folder beside the clean
checkout and did not apply, and ``antenna``, ``rebuilt``, ``levels``,
``faults`` and ``record`` did not apply either, as in run 8. All 114
figures of its report equal run 8's but the bench's simulation time (31.7 s
against 32.0 s), and the 16 figures that ``--record`` wrote are run 8's::

   PASS  mutants      2 of 2 items passed, 3688 s
   PASS  goals        6 of 6 items passed, 0 s
   SIGNOFF OPEN trf-split (not signed off): 27 passed; open: placement

The release's own sign-off (``signoff/trf.toml``), its final checks and its
hand-off views were not run in this build, since ``make split-signoff``
builds only what release 1.1 needs. Release 1.0's layout in it is run 7's,
so run 7 stands for them.
