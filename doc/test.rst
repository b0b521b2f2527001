.. ===========================================================================
.. test.rst                       Stuck-at test patterns of release 2.4
.. ===========================================================================

==============================
Squaresail-TRF test report
==============================

1 Design under test
===================

The patterns test the two-lane block of release 2.4. They are made on the
final netlist of its release run (run 21). The block has 14,901 scan flops
in eight chains, VDD chains of 1,919 and three times 1,918 flops and four
of 1,807 VDD_CA flops, with ``clk`` and ``reg_clk`` flops joined in chain 1 by a
lockup latch. The six flops of the reset synchronizers are outside the
chains, and the 14 memories are black boxes. The protocol, the pins held in
shift and capture and the set-up sequence are given in *Squaresail-TRF
specification*, section 14.9.

2 Patterns
==========

The patterns are made by ``make dual-test`` with seed 1, four threads and a
budget of 10,000 conflicts for each SAT call. Random patterns come first,
then a SAT pattern for each fault left, each filled at random and fault
simulated, then four passes of compaction. A second run repeats the
patterns bit for bit. Each pattern captures on one clock, and the reset
patterns pull their reset low across the capture. The patterns of each kind
are counted in the following table.

.. include:: tables/dual/test_patterns.rst

Tester cycles count the loads and unloads, overlapped, as the number of
patterns plus one times the longest chain, one capture cycle for each
pattern and the 24 cycles of the set-up. The chain test, which shifts a
flush through every chain, comes on top. The STIL file has a few vectors
more, because its procedures give ``scan_en`` a vector of its own before
and after each capture.

3 Coverage
==========

Every pin of every standard cell but the tie cells carries a stuck-at 0 and
a stuck-at 1 fault, and faults that no test can tell apart are collapsed
into one. The pins of the memories count, their insides do not. The
classes are those of *Squaresail-TRF specification*, section 14.9, and test
coverage counts the detected and the chain faults over all faults but the
undetectable ones. The faults of each class are counted in the following
table.

.. include:: tables/dual/test_classes.rst

Nearly all redundant faults lie on AO and OA cells to which synthesis gave
two inputs on one net, so that one of those pins stuck at the gate's
non-controlling value changes nothing. The faults of each unit, by the
hierarchical name of the cell or of the first register that its output
reaches, are counted in the following table.

.. include:: tables/dual/test_units.rst

4 Shortfall
===========

Test coverage is short of the specification's 95%, and the memories make
the gap. The 14 memories are black boxes, so the logic that takes its data
only from a memory's outputs cannot be set, and the logic whose effect
reaches only a memory's inputs cannot be seen. In the domain this is most of
the lanes' datapath behind the window and source memories. The faults out
of reach are counted by cause, with the design change that would bring them
into reach and the test coverage it would give, in the following tables.

.. include:: tables/dual/test_gap.rst

A bypass of each memory in test, its inputs compacted onto its outputs
through a multiplexer under ``scan_en`` or a test mode pin, brings nearly
all of them into reach. Control of the memory outputs alone, from scan
flops in test, reaches most. Each figure is an upper bound, since it counts
every such fault as detected. Either change is RTL and layout work for a
later release, and release 2.4 changes neither. The patterns of releases
2.2 and 2.3 are described in *Squaresail-TRF releases 1.0 to 2.3*, sections
7 and 8.

5 Checks of the patterns
========================

Every pattern runs in gate simulation of the final netlist with the kit's
cell models, without timing, and its checks are given in the following
table. Each check is seen to fail on a bad input, in the same run.

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - Check
     - Result (run 21)
     - Fault case that must fail
   * - Cross-check of the responses from the cell models' primitives, in the
       generator's run
     - every 32nd pattern agrees, and 200 sampled detected faults each
       change a response of their first pattern
     - the known-answer cases with memory outputs read as 0
   * - Every pattern, chains loaded and unloaded in parallel, every strobed
       output and unloaded flop compared
     - all patterns pass, and the clock gate and clamp enables before each
       capture match the patterns' fields
     - one expected bit inverted in the last ``reg_clk`` pattern; one gate
       field inverted
   * - STIL read back, every load and unload bit
     - the STIL gives every pattern's bits
     - one ``scan_in`` bit inverted
   * - Serial sample through ``scan_in`` and ``scan_out``, with the lockup
       latch
     - passes, with a pattern of each capture clock, each reset kind and
       each state of the gate and clamp enables, and five seeded ones
     - one ``scan_out`` compare inverted; a pattern set without a
       ``reg_rst_n`` pattern
   * - Sampled detected faults injected one at a time, each with its first
       detecting pattern
     - 20 of 20 fail a pattern, and a stuck-inactive reset gate fails a
       reset pattern
     - a redundant fault claimed as detected
   * - Random loads, parallel against serial, without the generator
     - serial and parallel agree
     - a wrong inversion after the lockup latch

The generator and the fault simulator have small cases with known answers
(``make atpg-known``), among them a gate seen only at a memory input, which
must be classed untestable and never undetectable. They run in CI, as do
the hand case of the pattern checks (``make patterns-known``) and their
faults.

6 Not covered
=============

The patterns test stuck-at faults only. Transition faults at speed, memory
BIST and IDDQ are not designed in, and the peak current at the capture edge
is not computed. The simulations have no timing, so shift and capture
timing rest on sign-off's shift mode. The following weaknesses are known.

* The chain class comes from a model of the shift with random data, and
  the clock faults are classed by structure. No chain test pattern is
  written, and the flush is described only in the STIL's procedures.
* The lockup latch's clock stuck open is classed redundant, although it
  is a fault of timing only, and the scan enable of the two flops at the
  heads of chains stuck at 1 is untestable, because ``scan_in`` carries no
  value in capture.
* Undetectable is proved for one capture. A fault that only two captures
  could find would still be classed undetectable.
* The parallel bench forces an internal net of the kit's scan flop models,
  so it can't see a fault on a flop's SI pin, and a stuck QN shows only at
  the flops that it feeds.
* The fault injection samples 20 of the detected faults, and runs each only
  with its first detecting pattern.
* The engine takes memory outputs as unknown. Only the serial sample runs
  with memory contents as a tester would leave them.
