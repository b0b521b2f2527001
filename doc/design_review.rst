.. ===========================================================================
.. design_review.rst              Faults found in the plan and their fixes
.. ===========================================================================

==============================
Squaresail-TRF design review
==============================

Each row is a fault in the plan, shown by a failing case, with the fix taken
into *Squaresail-TRF specification* and *Squaresail-TRF interface*. Rows DR
come from the first review of the plan, rows SR from the second, and rows SP
were found while the specification was written. Rows AC are changes of the
architecture made after the RTL was written, each with the case that forced
it. Rows DV-1 to DV-8 come from the review of the two-lane derivative's plan
(*Squaresail-TRF specification*, section 14), made with only the
requirements and that section, and row DV-9 from the first run of the
derivative's power-window check. Rows DR-16 to DR-19 come from the review
of release 2.1's plan, rows across the boundary channel (*Squaresail-TRF
specification*, section 14.8), made with the requirements and that plan,
and row DR-20 from the first build of release 2.1. Rows DR-21 to DR-25
come from the review of release 2.2's plan, its test patterns and its power
and IR drop in every mode (*Squaresail-TRF specification*, section 14.9).
Rows DR-26 to DR-29 are faults of the released design found at its ports
and in its hand-off views after release 2.2, mended in release 2.3 (section
14.10 of that document). Rows DR-30 and DR-31 are faults found after
release 2.3, mended in release 2.4 (sections 14.10 and 15).
Runs are named by their ``+test`` names. The faults are listed in the
following table.

.. list-table::
   :header-rows: 1
   :widths: 6 38 8 32 16

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - A header of 3 beats (768 bits) cannot carry 64 seeds of 32 bits, the
       seed macro takes one word per cycle, and a seed beyond the window range
       wrapped the window address.
     - serious
     - One field beat and 8 seed beats, written one word per cycle. Issued
       vectors are clipped to -32 to +31 (see SR-1).
     - range, reuse
   * - DR-2
     - With services in CTU round robin, the next CTU's header replaced the
       only context while the previous CTU was evaluated, which then used
       another service's lambda, service and position.
     - serious
     - Four CTU slots hold the header fields, a lambda copy, energies and
       seeds. The slot index travels with the tags and the decision walk.
     - workload, context
   * - DR-3
     - ``ca_clamp`` was held by case analysis in every mode, so its 550 ps
       budget and the path through the clamps were never timed.
     - serious
     - ``ca_clamp`` is registered beside its pin and left free in refine.
       Reuse holds the register output at 1.
     - sign-off timing in refine
   * - DR-4
     - Clamped costs were 0, the best cost. A clamp set in the drain after
       the last issue gave up to four blocks a zero cost with no flag.
     - serious
     - Costs clamp to all ones. A CTU whose clamps set no later than the
       cycle in which its last block cost is captured is predicted and flagged
       ``clamped``.
     - clamp_drain, four-state clamp simulation
   * - DR-5
     - In shift the clamp register and the domain clock gate took pattern
       bits, which forced the VDD_CA scan outputs to 0 and dropped shift
       pulses in the domain.
     - serious
     - The clamp enable is gated by not ``scan_en``, and the test enable of
       the domain clock gate is ``scan_en``.
     - scan shift simulation
   * - DR-6
     - A clamp set in the middle of an SRC record stopped the in-order stream
       at the next SRC beat. With every service reuse-only VDD_CA never came
       back, so the stream deadlocked, and after a restart half-written
       buffers were evaluated with no flag.
     - serious
     - While the clamp register is 1, SRC and REF beats are accepted without
       waiting, dropped and counted, the valid bits are cleared, and the CTUs
       concerned are predicted with a reason.
     - clamp_record, reuse
   * - DR-7
     - With the window clock pins at the north end, the farthest sink was
       324 um from the clock pin, about 365 ps on M5 against 350 ps.
     - serious
     - Window and source macros are flipped so that clock, control and address
       pins face south. The trunk is on M6 and M7, planned at 330 ps at SS.
     - insertion-delay script
   * - DR-8
     - Four window macros in a row facing the centre put each outer macro's
       pins against its neighbour's M1 to M4 blockage, so half of the eight
       had no pin access. The source pins could not face south.
     - serious
     - Macros stand in pairs (R180 beside MX) facing one shared channel sized
       to their pins, with halos set explicitly.
     - floorplan check
   * - DR-9
     - Both source tiles of one beat went to the same single-port macro in one
       cycle.
     - minor
     - Bank (row / 2 + column / 16) mod 2, address {row / 2, column / 32}.
     - workload, with the bank assertion of the source memory
   * - DR-10
     - Full-refine power was undefined, because reference rows never arrive
       while the lanes evaluate.
     - minor
     - The power window is both lanes evaluating while the next CTU's header,
       coefficient and source records arrive.
     - workload
   * - DR-11
     - Lane 1 runs one cycle behind lane 0, so its latency is 12 cycles with 3
       spare, not 11 with 4.
     - minor
     - 12 cycles stated and held by the latency assertion. The retimed
       pipeline makes it 13 with one lane and 14 with two (AC-1).
     - workload, with the latency assertion in every run
   * - DR-12
     - One setup uncertainty of 33.3 ps was given for every clock.
     - minor
     - 3% of each period, 33.4 ps on ``clk``, 300 ps on ``reg_clk`` and in
       shift.
     - sign-off timing in refine
   * - DR-13
     - After a reset with ``ca_clamp`` already low the restart never ran, so
       ``ca_ready`` stayed 0 and the first source beat waited forever.
     - minor
     - Reset puts the domain control in the restart state, and the restart
       runs whenever the clamp register is 0 and the domain is not ready.
     - reset, four-state clamp simulation
   * - DR-14
     - A core reset during a register read let a late acknowledge through with
       cleared data, and the access then repeated after the reset.
     - minor
     - Read data is captured in the ``reg_clk`` domain, there is no
       acknowledge while the core is in reset, and a caught request is
       performed again after it on the cleared registers.
     - reset, reg_reset
   * - DR-15
     - Every 8x8 cost carried lambda x rate, so a 64x64 CU paid its rate 64
       times and lost to worse vectors.
     - minor
     - The levels sum SATD, and each node adds its rate once before its
       compare.
     - context
   * - SR-1
     - Seeds clipped when written gave predicted CTUs, reuse-only ones
       included, vectors cut to -32 to +31 instead of the vectors received.
     - serious
     - Seeds are stored as received. The clip applies only to the vectors that
       the sequencer issues.
     - reuse, range
   * - SR-2
     - A long ``dec_ready`` stall held the decision walk, and the next CTU's
       first costs overwrote node results that the walk had not yet read.
     - serious
     - The next CTU's first issue waits until the previous walk has read its
       last node.
     - backpressure
   * - SR-3
     - A record that lost beats to the clamps and ended after the restart was
       marked valid, so its CTU was evaluated on partly stale data.
     - serious
     - SRC and REF beats wait from the clamp release until ``ca_ready``. A
       record that lost any beat never sets its valid bit, and only a complete
       full reload makes the window valid.
     - clamp_record
   * - SR-4
     - With no fixed record order, the SRC of CTU n+2 could come before the
       REF of CTU n. It waits for the buffer that CTU n will read, CTU n
       waits for its REF behind it, and the stream deadlocks. Headers sent
       ahead fill the four slots in the same way.
     - serious
     - A CTU's records arrive as HDR, COEF, SRC, REF before the next HDR, a
       reuse-only CTU carries HDR and COEF, and a record out of order is
       malformed and dropped.
     - malformed, backpressure
   * - SP-1
     - With the previous walk held by ``dec_ready``, CTU n is closed and not
       yet started when the REF of CTU n+1 arrives. A REF waited only for a
       CTU being evaluated, so it overwrote CTU n's window before CTU n read
       it.
     - serious
     - A REF beat waits until every earlier CTU that is to be evaluated has
       made its last window read.
     - backpressure
   * - SP-2
     - The sender leaves out the REF of CTU n and the next HDR closes it.
       With the window still valid from CTU n-1, CTU n is evaluated against
       that window with no reason set. A missing SRC or COEF leaves stale
       source data or energies in the same way.
     - serious
     - A CTU closed before all its expected records have arrived is predicted
       with reason ``malformed``, and a missing COEF gives zero energies.
     - malformed
   * - SP-3
     - The fill inputs and ``fill_ready`` each have 555 ps outside the block,
       so a path from ``fill_kind`` or ``fill_valid`` to ``fill_ready`` misses
       the 1,111 ps cycle by 32 ps before its first gate. The port rules
       allowed that dependence.
     - serious
     - ``fill_ready`` is a register output of the block's state. Waits that
       depend on a record's kind use the kind that the record order makes
       next.
     - sign-off timing in refine
   * - SP-4
     - In CTU round robin a slide keeps 64 columns of another service's
       window, and a workload with slides counts 512 cycles per CTU fewer than
       the traffic needs.
     - minor
     - A slide is valid only after the same service's west neighbour. Round
       robin uses full reloads, and the budget is met with them.
     - workload
   * - SP-5
     - The port rules gave only the lead time before the clamp release. A
       board that drops VDD_CA in the cycle it raises ``ca_clamp`` passes
       unknown costs through the still open clamps for one cycle.
     - minor
     - The board keeps VDD_CA up for at least 2 cycles after raising
       ``ca_clamp``.
     - four-state clamp simulation, clamp_eval
   * - SP-6
     - Without a reset on the lane cost register, the clamps released after a
       restart pass an unknown cost into the accumulator's cost register, which
       the restart check of the four-state simulation does not allow.
     - minor
     - The lane cost register is reset and loads only a valid result.
     - four-state clamp simulation
   * - SP-7
     - STATUS bit ``ca_idle`` had no definition, so a register read could not
       be predicted.
     - minor
     - ``ca_idle`` is 1 while no CTU is in flight.
     - clamp_eval
   * - AC-1
     - The lane had a pair of transpose buffers. In the first trial synthesis
       the read select of the buffer, with a fan-out of 43, followed by the
       column butterfly missed the 1.111 ns cycle by 118 ps.
     - serious
     - No transpose buffer. The row transform and the two column stages that
       pair rows inside a half run on each half of four rows as it passes, and
       the first half waits one cycle in a register of half a block (32
       values), which takes the buffer's place. The last column stage, which
       pairs row r with row r+4, is not built, because
       ``|u+v| + |u-v| = 2 max(|u|, |v|)``. The block sum is twice the sum of
       the larger magnitudes of the 32 pairs, reduced by rows of carry-save
       compressors, and the SATD stays exact. With the retimed accumulator,
       issue to the level 16 add is 13 cycles with one lane and 14 with two.
     - every bench run, whose model checks each record that depends on a
       cost, with the latency assertion. The unit checks of the lane's SATD
       made during the change were not kept.
   * - AC-2
     - Release 1.1 adds the split rate to the decision. With the split rate
       muxed ahead of each decision sum by a compare of the node index, the
       level 16 and 32 sums missed the 1.111 ns cycle by 56 ps at synthesis,
       and the first ECO layout read -648 ps before repair on
       ``sum8_low[9]``, with the compare driving 19 and 17 loads ahead of a
       10-bit ripple add.
     - serious
     - The first-child flag of each decision level is registered a cycle
       ahead in both polarities, one copy per half add, so the base of each
       sum is one AND-OR of registers. Synthesis then reads +23.6 ps worst
       slack, against +25.9 ps in release 1.0 (*Squaresail-TRF
       specification*, section 13.1).
     - split, and the ECO's sign-off (run 8)
   * - AC-3
     - Release 1.0's context and reuse runs write ones into CONTEXT bits 9:8
       and expect them to read back 0. On release 1.1 the bits are
       ``split_bits``, so these runs fail on the read-back, and any software
       that writes ones there would set a split rate.
     - minor
     - The interface gives bits 9:8 as release 1.1's field and release 1.0's
       behaviour beside it. Release 1.1's runs of context and reuse write 0
       there and keep release 1.0's records. Release 1.0's other ten runs
       run unchanged on the new RTL.
     - context, reuse, and the own check ``make split-release-bench``, whose
       fault case is release 1.0's context run
   * - DV-1
     - The plan counted the latency from the issue of a strip's second row
       half. Counted from its first row half, lane 0 takes 14 cycles and lane
       1 takes 15, which is the limit with no cycle to spare, and the plan did
       not say how one tag serves two costs that arrive in different cycles.
     - serious
     - Both counts are stated, with lane 1 at the limit in the second. Each
       lane reads its tag from its own tap of the delay line, at depths 10
       and 11. A stage added to a lane must be taken out elsewhere in the
       same path.
     - the bench's exact decision latency, which holds lane 1's cost to its
       add at 14 cycles in 10 of the 12 runs (``reuse`` and ``clamp_drain``
       evaluate no CTU alone, and the workload must check it),
       on the RTL in sign-off's ``bench`` and on the synthesized and final
       netlists in its ``gatesim``, and every run's decision records, which
       a cost matched to a wrong tag changes. Each lane's two-cycle hold on
       the domain boundary changes no port and is checked only by ``make
       dual-cost-latency``, on the RTL.
   * - DV-2
     - The plan kept the grid and bumps on a larger die with a second lane on
       VDD_CA, and gave no power or drop, so the IR limit could not be judged
       from it.
     - serious
     - Release 1.0's power (106.2 mW, 38.0 mW of it the macro estimate) and
       drops are stated. The grid holds while the power stays below 1.54
       times release 1.0's, with VSS first at the limit.
     - sign-off ``power`` and ``ir`` of the derivative (run 11), over the
       workload window that the own power-window check holds to both lanes
       busy and the fill stream running
   * - DV-3
     - The clock estimate took the farthest sinks 12 um farther away, and
       the die is 12.1 um wider and 8.1 um taller, which puts them about 14
       um farther away. The plan did not say whether the figure counts the
       macro clock pins or a derate.
     - minor
     - The distance and what the figure counts are stated, and the routed
       figure is taken by the own script.
     - ``make dual-final-checks`` (insertion delay on the routed database,
       run 11) and sign-off ``clocks``
   * - DV-4
     - A lambda or context write made between two headers reaches a
       different CTU in the one-lane block, whose evaluation takes twice as
       long, so "the same inputs give the same records" did not hold as
       written.
     - minor
     - The plan states the rule with the writes ordered by CTU header. A
       slot takes lambda and context with its header, so a write after a
       header acts from the next CTU of that service in both blocks.
     - context and split, which write CONTEXT while a CTU holds a slot and
       while a header waits, against the model's records
   * - DV-5
     - The drain of about 60 cycles was added to the total although it
       overlaps the next load, and 64 decision records take up to 128
       cycles.
     - minor
     - The plan states that the drain and the decision walk overlap a load
       of at least 512 cycles, and that a longer stall of ``dec_ready``
       stalls the next evaluation.
     - workload (13,841 cycles per CTU), backpressure
   * - DV-6
     - One paragraph had lane 1 take its block a cycle later and another had
       both lanes compute in the same cycles. These are different circuits.
     - minor
     - The stagger is one register at lane 1's output, and both lanes
       compute in the same cycles.
     - the latency assertion in every bench run
   * - DV-7
     - With two lanes the level 16 accumulator takes a child in every cycle,
       so its add, compare and select must close in one cycle, and the plan
       gave no timing for that loop.
     - minor
     - The plan states the one-cycle loop, which release 1.0 was designed
       for, and the derivative's sign-off times it.
     - sign-off ``slack`` of the derivative in every mode at SS (run 11)
   * - DV-8
     - The strip's north edge at y = 50 um is off the row grid of 0.27 um.
     - minor
     - The strip is 185 rows, 49.95 um, and the boundary channel 4.05 um.
     - ``make dual-place`` with ``check-floorplan``
   * - DV-9
     - The full-refine window ran from CTU 3's header to its source record.
       In the derivative's workload 65 of its 455 cycles failed the
       full-refine condition: the lanes were idle in its first 18 cycles,
       and the header's seed beats are taken one in eight cycles, so 64
       cycles had no fill beat.
     - minor
     - The derivative's window runs from CTU 3's first coefficient beat to
       the last beat of its source record. The one-lane releases keep their
       window, which has the same header cycles, and this is listed as not
       checked for them.
     - ``make dual-power-window`` (382 cycles, both lanes busy and a fill
       beat in each) and its two faults
   * - DR-16
     - The plan still put the domain clock gate in the boundary channel. With
       rows there, a script could place the gate in the channel, where the
       empty-channel rule fails, or the removal step deletes the gate and
       the VDD_CA registers are never clocked while the clamps release.
     - serious
     - The gate stands in the strip's top row (row 184), inside the strip's
       exclusive region. The clock stage takes the highest row below the
       strip region's top edge, never a channel row.
     - the floorplan rule ``no instance in the channel`` on the placed and
       final databases (``make dual-check-floorplan``, ``make
       dual-floorplan-final``) with its fault ``channel``; the clamp and
       restart simulation on the final netlist (``make dual-xclamp-final``)
   * - DR-17
     - Removal by query could delete a logic cell left in the channel; the
       netlist written from the same database would still pass LVS, and
       only equivalence and the clamp simulation would show it.
     - serious
     - Only taps and fillers are removed from the channel, with their counts
       in the log; any other cell there stops the step with its name, before
       anything is removed.
     - ``make dual-check-channel-clear`` (a tap and a filler removed and
       counted, a logic cell moved into the channel stops the step with its
       name); sign-off ``equiv``
   * - DR-18
     - With rows 185 to 199 present, the tap step treats rows 184 and 200 as
       inner rows and taps them at twice the pitch, relying on taps in the
       channel; removing those leaves cells beside the channel farther from
       a tap along the shared well.
     - minor
     - The channel's rows are made after the taps and the grid, so rows 184
       and 200 keep an edge row's tap pattern, as in release 2.0, and the
       channel gets no tap.
     - sign-off ``placement`` of the derivative (tap distance along both
       wells)
   * - DR-19
     - Releases 1.0 and 1.1 keep the row gap, so a rebuild of every level
       still has two levels whose placement check stops.
     - serious
     - None in this release. Releases 1.0 and 1.1 are frozen, released
       layouts, and 1.1 is an ECO on 1.0's routed database. Their ``tool:``
       rows stay and are listed, and the two-lane block is the one taken to
       sign-off.
     - the ``tool:`` rows of ``trf`` and ``trf-split`` in
       ``signoff/pending``; the README's release table
   * - DR-20
     - The plan gave the channel's rows M1 and M2 rails of VDD and VSS. To
       feed them the grid tool carried the strip's M5 VDD straps across the
       channel and moved other straps' ends near it, which changed the grid
       above M2. The global placer then placed every cell anew, and the
       first build (commit ``30ea6a2``, run 15) lost 14.5 ps of setup at SS and
       reached 343.1 ps of insertion delay against 350 ps.
     - serious
     - The channel's rows are made after the grid and get no rails, since no
       cell stands in them. The grid, the taps and the placement stay those
       of release 2.0.
     - the release run's final DEF against release 2.0's (run 16); sign-off
       ``slack`` and ``make dual-final-checks`` (insertion delay)
   * - DR-21
     - With ``ca_clamp`` held at 0 and ``rst_n`` and ``reg_rst_n`` held at
       1, a stuck-at fault on the clamp register's input or on a synchronous
       reset gate was classed undetectable, blocked by a held input, and left
       out of the denominator. Test coverage was inflated, and a clamp that
       never sets passed the test.
     - serious
     - ``ca_clamp`` is free in capture. Reset patterns pull each reset low
       across a capture of its own clock. A fault that only the protocol's
       holds hide is classed untestable (hold) and stays in the
       denominator, and undetectable needs a proof with every held pin free.
     - the test report, whose undetectable faults are unused, tied or
       redundant only; the known-answer case of ``make atpg-known`` (a reset
       gate found only by a reset pattern, an output seen only with
       ``scan_en`` at 1 classed untestable, hold); the reset gate case of
       ``make dual-test`` (a stuck-inactive reset gate fails a reset
       pattern in gate simulation)
   * - DR-22
     - The memories are black boxes, so SAT proved every fault on their
       inputs (about 2,258 pins) and on logic seen only through them
       undetectable, and some 4,500 faults left the denominator. The check
       that proven faults fail no pattern could not fail.
     - serious
     - A fault is undetectable only if it is untestable with the held pins
       free, the memory outputs free and the memory inputs observed.
       Otherwise it is untestable (memory) and stays in the denominator.
     - the known-answer case of ``make atpg-known`` (a gate seen only at a
       memory input, classed untestable, memory) and its fault case with
       memory outputs read as 0; the memory faults counted in the test
       report's denominator
   * - DR-23
     - A reuse configuration of sign-off treats every supply as on and adds
       the locked 3 mW of each of the twelve VDD_CA memories (36 mW), and an
       unwindowed reuse run averages idle waits and register accesses. The
       VSS figure was overstated and the VDD figure understated.
     - serious
     - A window over back-to-back reuse-only CTUs that are offered a fill
       beat in every cycle. The VDD figures are reuse's, VDD_CA is stated as
       off, and the VSS drop is labelled an upper bound.
     - ``make dual-reuse-window`` with its faults (a window started early, a
       run without reuse CTUs); the power and ir report of
       ``signoff/trf_dual_reuse.toml``; the per-mode tables of
       *Squaresail-TRF integration datasheet*, section 16
   * - DR-24
     - Only a sample of patterns (the first ones and a random draw) was
       simulated, so rare kinds (``reg_clk`` captures, the domain gate's
       enable at 0, clamps set) were missed most of the time, and a
       modelling error in one kind would reach the tester.
     - serious
     - Every pattern runs in gate simulation with the chains loaded and
       unloaded in parallel. A serial sample holds at least one pattern of
       each capture clock, reset kind and state of the gate and clamp
       enables.
     - ``make dual-test``: the full pattern bench passes, and its fault case
       with one expected bit inverted in the last ``reg_clk`` pattern fails
   * - DR-25
     - Random fill is not the worst case of shift power: the chain test's
       alternating flush toggles every flop at every shift edge, twice
       random fill's rate. An own shift IR check was planned before trying
       whether sign-off can measure shift.
     - minor
     - The shift activity is the flush. Sign-off's power and ir run on a
       shift configuration first, and the own scripts stand in only if the
       command cannot judge that run. Peak capture current is listed as not
       checked.
     - the power and ir report of ``signoff/trf_dual_shift.toml``, whose run
       toggles every scan output at every sample (``make
       dual-power-shift``, with its fault of ``scan_en`` held at 0)
   * - DR-26
     - The head of the slot ring started any slot that was occupied and
       closed. A slot whose CTU had been walked, but whose last records
       still waited in the record queue and the output register, was
       decided a second time, and a reuse-only CTU that took the freed slot
       left before its close with the earlier quadtree, or was evaluated.
     - serious
     - Each slot has a decided flag, set when its walk ends and cleared when
       it opens, and the head starts a slot only while the flag is clear.
     - slot_free and slot_free_eval, also at the end of the backpressure
       run; ``make dual-mend-faults`` requires them to fail without the mend
   * - DR-27
     - A register access acknowledged with ``reg_req`` still high when
       ``rst_n`` fell showed its old acknowledge after the reset, without
       being performed on the cleared registers, and a done from before a
       short reset could stay in the done synchronizer.
     - serious
     - Under the core reset an acknowledged request that is still raised
       returns to wait with its request raised, and the core reset clears
       the done synchronizer.
     - reset_ack_unseen, reset_ack_held and reset_ack_held_read, also at the
       end of the reset run; ``make dual-mend-faults``
   * - DR-28
     - The hand-off UPF named the instance ``u_ca`` and its ports, which the
       flat hand-off netlists lack, and its domain left out the cells that
       the layout powers from VDD_CA outside ``u_ca``. The hand-off check
       asked only for the domains' names.
     - serious
     - The derivative's UPF is written from the fence group at hand-off, and
       its check compares the domain with the cells on VDD_CA both ways and
       looks up every name in the delivered netlists.
     - ``make dual-handoff-check`` with its four UPF faults, and ``make
       handoff-upf-case``
   * - DR-29
     - The workload figure was taken between the last records of two CTUs,
       which leave at one every second cycle, so it read 13 cycles under the
       period.
     - minor
     - The figure is taken between the closes of CTUs 1 and 7.
     - workload (``FIGURE ctu_cycles``)
   * - DR-30
     - An access performed again after ``rst_n`` took the acknowledge of
       whatever request was raised when it ended. A requester that had let
       go during the reset and raised its next request got that
       acknowledge, and the next access was never performed, or its read
       returned the old access's data. With no next request ``reg_ack``
       rose while ``reg_req`` was 0.
     - serious
     - The port marks an access whose ``reg_req`` it saw at 0 while it
       waited. Such an access ends without acknowledge, and the port
       returns to idle and takes the next request with its own fields.
     - reset_next_write, reset_next_short, reset_next_read and
       reset_let_go, also at the end of the reset run, and the bench's
       check of ``reg_ack`` against ``reg_req`` in every run; ``make
       dual-mend-checks`` and ``make one-mend-checks`` require them to fail
       without the mend
   * - DR-31
     - The one-lane block that sign-off builds and hands off (releases 1.0
       and 1.1) kept the faults of rows DR-26 to DR-30 and the copied UPF.
     - serious
     - The one-lane block of release 2.4 is release 1.1's copy with the
       mends, laid out anew in release 1.0's outline, and its UPF is written
       from its final database.
     - the cases of DR-26, DR-27 and DR-30 on the one-lane bench, ``make
       one-mend-checks``, ``make one-handoff-check`` with its UPF faults
