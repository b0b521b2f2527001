.. ===========================================================================
.. specification.rst              Design specification of the trf refiner
.. ===========================================================================

==============================
Squaresail-TRF specification
==============================

1 Design
========

1.1 Function
------------

Squaresail-TRF (module ``trf``) is one refiner of an MPEG-2-to-HEVC broadcast
transcoder. For each 64x64 CTU it takes decoded coefficient blocks, the source
CTU and the forward and backward reference windows from a 256-bit fill stream,
evaluates 200 integer-pel candidate vectors with an 8x8 SATD cost, and sends
one 128-bit decision record per coding unit to the encoder back end. The
coefficient ingest reduces each 8x8 luma block to a low-band and a high-band
energy, which with the block's field DCT flag give a field-residual class.
These predict the CU splits of a CTU that cannot be evaluated.

The block is one flat ASAP7 layout of about 48,000 placed cells and 14 SRAM
macros. It is clocked at 900 MHz (``clk``, 1.111 ns) at SS, 0.63 V, 100 C. The
window and source memories, the window aligner and the SATD lane sit on their
own supply VDD_CA, which the board switches off when every service runs
reuse-only. Everything else is on VDD. The block is built with one SATD lane,
which serves two 1080-line MPEG-2 services at 30 frames per second. The plan
had two lanes for four services (section 1.2).

The ports, records, registers and their outcomes are specified in
*Squaresail-TRF interface*. That document is binding for what is seen at the
block's boundary, and this specification refers to it by section rather than
repeating its layouts.

1.2 Lane count and throughput
-----------------------------

The requirements plan two SATD lanes and accept one if trial synthesis
overruns the cell count, at half the throughput, which is two services per
refiner instead of four. With two lanes the first trial synthesis gave 62,774
cells, which overran the planned 48,000 by 31%, and one lane came nearest. The
block is therefore built with one lane. ``LANES`` is 1 by default in
``trf_pkg``, and defining ``TRF_LANES`` as 2 builds two lanes for comparison.

After the first trial the RTL was retimed for the 1.111 ns cycle, which also
changed the lane (section 3.2). The trial syntheses are given in the following
table. All of them kept the registers by name and used LVT and RVT cells at
SS. Their slack is taken with ideal clocks and with wire loads estimated from
fan-out, before any repair.

===========  =====  ======  ===============  ========
RTL          LANES  Cells   Cell area (um2)  WNS (ps)
===========  =====  ======  ===============  ========
First trial  2      62,774  9,469            -118
First trial  1      48,968  7,358            -96
Retimed      2      59,658  9,062            +5
Retimed      1      47,496  7,110            +31
Frozen       1      47,214  7,108            .
Scan split   1      48,395  7,160            .
===========  =====  ======  ===============  ========

With the 14 macros at the areas of their timing views (17,765 um2), the block
as built synthesizes to 24,875 um2. The cell area excludes the growth of scan
insertion and the cells added by placement and repair.

A 1088-line picture holds 30 x 17 = 510 CTUs, so a service at 30 frames per
second needs 15,300 CTUs per second. Two services need 30,600 CTUs per second,
which is 29,412 cycles per CTU at 900 MHz, and the budget for one lane is set
at 29,400 cycles. Four services need 61,200 CTUs per second, which is 14,706
cycles, and the budget for two lanes is set at 14,700.

A lane produces one 8x8 candidate cost every second cycle, so two lanes give
one cost per cycle and one lane gives half of that. A CTU has 64 blocks and
each block is searched with 200 candidates, which is 12,800 costs. The window
memories are read in every evaluation cycle, so the next CTU's reference rows
are written in a load phase between evaluations. Header, coefficient and
source records of the next CTU arrive during evaluation and cost no cycles of
the budget. The phases of one CTU are given in the following table.

==========================  ============  ============  =========================================
Phase                       One lane      Two lanes     Note
==========================  ============  ============  =========================================
Evaluation                  25,600        12,800        200 candidates x 64 blocks
Reference load              512 to 1,024  512 to 1,024  slide or full reload, one beat per cycle
Drain and decisions         about 60      about 60      counted, although it overlaps the next load
Total                       <= 26,684     <= 13,884     with a full reload
Budget                      29,400        14,700        two or four services
Margin                      9.2%          5.5%          with a full reload
==========================  ============  ============  =========================================

With full reloads sent back to back, the fill stream always valid and
``dec_ready`` held at 1, CTUs close 26,641 cycles apart with one lane (run
18). That is 17 cycles above evaluation and load, because the base seeds of
a CTU are read after its close, so that its first issue comes 16 cycles
after the close, and the next REF beat is taken 3 cycles after the last
issue. The drain and the decision walk overlap the next reference load. The
sign-off limits hold the one-lane budget of 29,400 cycles as the goal for
this figure, and the block meets it with 2,759 cycles (9.4%) to spare.

The header, coefficient and source records of a CTU take at least 65 + 256 +
128 = 449 cycles of the fill stream, well inside one evaluation.

A slide keeps 64 columns of the window in memory, so it is valid only when the
CTU before it in the stream is the west neighbour of the same service (same
``service`` and ``ctu_y``, ``ctu_x`` one less). With the services in CTU round
robin, every CTU therefore carries a full reload, and the budgets above are
met with the full reload. The sender is responsible for this rule, and the
block does not check it.

1.3 RTL freeze
--------------

The RTL is frozen at commit ``5cdf75d``. After the freeze an RTL change
needs a reason from a report, a review finding or a failing test, and its
commit names that reason. The frozen RTL, synthesized with one lane, gives
the figures in the following table (build of the README's status, synthesis
reports ``trf.counts.txt`` and floorplan report ``floorplan.txt``).

==============================  ==========================================
Figure                          Value
==============================  ==========================================
Cells at synthesis              47,214, of which 11,820 registers
Standard-cell area              7,107.8 um2 (timing views)
Macro area                      17,765.1 um2 (timing views), 18,162.5 um2
                                (LEF outlines, used for the floorplan)
Core                            293.7 x 195.8 um (57,506 um2), 3:2
Die                             297.97 x 200.07 um (59,615 um2)
Utilization at the floorplan    46% with scan flops and estimated taps
==============================  ==========================================

The outline is derived in section 10.1. The core is the 46% outline of the
retimed RTL, whose cell area (7,110 um2) the frozen RTL matches to within
0.1%, so the outline was kept. The sign-off limits hold the die area as a
goal between 59,000 and 60,200 um2.

One RTL change followed the freeze, at commit ``6d7f23c``. The scan ports
are split five and three between VDD and VDD_CA (section 8), so the
domain's scan ports narrow from 4 to 3 bits. The stitching report of the
first full sign-off showed four VDD chains of 1,904 flops against four VDD_CA
chains of 1,051, and the split brings the longest chain to 1,523 flops. The
synthesis of the changed RTL gives 48,395 cells (11,820 registers) and
7,160.1 um2, 2.5% more cells and 0.7% more area for the same logic, because
the mapping of the whole netlist moves with any change of its input. The
outline is unchanged.

1.4 CTU flow
------------

Each header opens one of four CTU slots. The slot holds the header fields, a
copy of lambda for the service's qp, the service's split rate (release 1.1,
section 13), the energy records and the seeds (*Squaresail-TRF interface*,
section 6.3). The slot index travels with the
candidate tags and the decision walk, so a register write or the next header
never changes a CTU that is already in a slot.

The register file keeps the lambda of each service in a register, which
follows the LAMBDA and CONTEXT registers one cycle late. The scheduler
therefore takes the slot's lambda two cycles after the field beat is accepted,
and it is the value of the registers in the cycle after that beat, as the
interface requires. The split rate is read from the context register itself,
so it is taken one cycle earlier, with the field beat, and shows the same
cycle of the registers.

The records of a CTU arrive in a fixed order, and the fill receiver checks
each record against the kind that it expects next (*Squaresail-TRF interface*,
section 3.2). A CTU that the next HDR closes before all its expected records
have arrived is decided from the prediction with reason ``malformed``.
Otherwise a CTU that lacks its SRC or REF record would be evaluated against
the source buffer or window left by an earlier CTU, with no reason set.

The source buffers alternate with each in-order SRC record, and the window
memory holds one forward and one backward window. The fill stream is held
(*Squaresail-TRF interface*, section 3.8) to keep a CTU's data in place until
it is used. A REF beat waits for every earlier CTU that is to be evaluated,
and an SRC beat for the one that reads its buffer. Both include a CTU that is
closed and still waits for its first issue, because a long ``dec_ready`` stall
holds such a CTU behind the previous walk while the next CTU's records arrive.
A CTU that is to be predicted reads neither memory and holds nothing.

The first candidate of a CTU is not issued until the decision walk of the
previous CTU has read its last node result, because both CTUs use the same
node tables in the quadtree accumulator. With ``dec_ready`` held high the walk
ends inside the next CTU's reference load and costs no cycles. The complete
list of cases where requests meet is in *Squaresail-TRF interface*, section 8.

``fill_ready`` comes from registers of the block only. The fill inputs have
555 ps of the cycle outside the block and ``fill_ready`` has another 555 ps,
so a combinational path from ``fill_kind`` or ``fill_valid`` to
``fill_ready`` would have -32 ps before its first gate. The fill receiver
therefore loads two ready registers with the ready of the next cycle, formed
from the next state of the port, one as if the clamp register were 0 and one
as if it were 1. The clamp register picks between them, so the clamp acts on
``fill_ready`` in the cycle in which the register is set, as the drop of SRC
and REF beats does. The next state is formed once for each value that the
fill inputs can take, and the inputs only select among the results. The slot,
seed port and domain state come as next values from their units. The room in
the coefficient ingest and the busy source and window buffers are taken one
cycle late. The ingest keeps room for the beats that this lets through, and a
buffer never turns busy while a beat for it can arrive, so the lag only delays
some beats by one cycle.

Between records the receiver prepares ``fill_ready`` for the kind that the
record order expects next, and a well-formed stream sees the waits of its own
kinds. A HDR that closes an open CTU early arrives while another kind is
expected, so its field beat is taken without a check for a free slot. The
early close needs no slot, and the new CTU's seed beats wait for one instead.

2 Units
=======

Every unit is one module in its own file. The units inside instance ``u_ca``
(module ``trf_ca``) form the VDD_CA power domain. The units are listed in the
following table.

.. list-table::
   :header-rows: 1
   :widths: 18 18 18 7 39

   * - Unit
     - Instance
     - Module
     - Rail
     - Function
   * - Fill receiver
     - ``u_fill_rx``
     - ``trf_fill_rx``
     - VDD
     - Record kinds, beat counts, record order and malformed records, seed
       writes, source row pairing into 16x2 tiles, window and source writes,
       valid bits, ``fill_ready``
   * - Coefficient ingest
     - ``u_coef``
     - ``trf_coef_ingest``
     - VDD
     - Low-band and high-band energy of each block, stored with the field DCT
       flag of its macroblock
   * - CTU scheduler
     - ``u_sched``
     - ``trf_sched``
     - VDD
     - CTU slots, load and evaluation phases, source buffer assignment,
       evaluate or predict, in-flight tracking, clamp abort
   * - Candidate sequencer
     - ``u_cand``
     - ``trf_cand_seq``
     - VDD
     - Base seeds, candidate vectors and rates, one strip half per cycle, tag
       delay line
   * - Quadtree accumulator
     - ``u_quadtree``
     - ``trf_quadtree``
     - VDD
     - Node costs at 8, 16, 32 and 64, split decision, node results
   * - Decision walk
     - ``u_walk``
     - ``trf_dec_walk``
     - VDD
     - Class of each block, prediction splits from the energies and classes,
       predicted vectors from the seeds, walk of the coding units in z-order
   * - Decision output
     - ``u_dec_tx``
     - ``trf_dec_tx``
     - VDD
     - Record formatting and the valid/ready output register
   * - Register port
     - ``u_reg_port``
     - ``trf_reg_port``
     - VDD
     - Four-phase handshake in the ``reg_clk`` domain
   * - Register file
     - ``u_regs``
     - ``trf_regs``
     - VDD
     - Lambda table, service contexts, status and counters
   * - Reset synchronizers
     - ``u_rst_sync``, ``u_reg_rst_sync``, ``u_core_rst_reg_sync``
     - ``trf_rst_sync``
     - VDD
     - ``rst_n`` into ``clk``, ``reg_rst_n`` into ``reg_clk``, ``rst_n`` into
       ``reg_clk``
   * - Domain control
     - ``u_ca_ctrl``
     - ``trf_ca_ctrl``
     - VDD
     - Clamp register, clamp enable, domain clock gate ``u_icg``, domain
       reset, restart sequence
   * - Clamps
     - ``u_clamp_cost0``, ``g_lane1.u_clamp_cost1``, ``u_clamp_scan``
     - ``trf_clamp``
     - VDD
     - One gate per bit on every net that leaves VDD_CA
   * - Energy and seed memories
     - ``u_energy_mem``, ``u_seed_mem``
     - ``trf_sram_256x32``
     - VDD
     - Energy records and seeds of four CTUs
   * - VDD_CA domain
     - ``u_ca``
     - ``trf_ca``
     - CA
     - Top of the switched domain
   * - Window memory
     - ``u_ca.u_window``
     - ``trf_window``
     - CA
     - Eight window macros, bank addressing, write and read ports
   * - Source memory
     - ``u_ca.u_source``
     - ``trf_source``
     - CA
     - Four source macros as two CTU buffers
   * - Window aligner
     - ``u_ca.u_aligner``
     - ``trf_aligner``
     - CA
     - Rotates 4 rows of 32 samples to the 8 samples of each lane and
       subtracts them from the source rows
   * - SATD lane
     - ``u_ca.g_lane[i].u_lane``
     - ``trf_satd_lane``
     - CA
     - Row transform and the column stages inside each row half, half-block
       register, larger magnitude of each row pair, compressor rows, cost
       register
   * - Hadamard stage
     - ``g_row_first[r].u_stage``, ``g_row_last[r].u_stage3`` in each lane
     - ``trf_hadamard8``
     - CA
     - One stage of the 8-point row butterfly, distance 4 or 1

SRAMs, clock gates, synchronizers and clamps sit behind wrappers
(``trf_sram_256x128``, ``trf_sram_64x256``, ``trf_sram_256x32``, ``trf_icg``,
``trf_sync``, ``trf_rst_sync``, ``trf_clamp``), which are the only modules that
name kit cells or macros. Shared constants are in the package ``trf_pkg``. The
sizing parameter is ``LANES``, which is 1 in the block as built and 2 in the
comparison build (section 1.2). The lanes are built by the generate loop
``g_lane`` in ``trf_ca``, and lane 1's cost clamp by the generate block
``g_lane1`` in ``trf``, which is empty with one lane.

3 Pipeline
==========

3.1 Candidates and issue
------------------------

Candidates are CTU-wide. Candidate c (0 to 199) takes base seed c / 25 and an
offset of -2 to +2 in each component (*Squaresail-TRF interface*, section
4.1). The candidate sequencer reads the eight base seeds of the CTU from the
seed memory before the first issue. It clips each component of base plus
offset to -32 to +31, and computes the rate ``|ox| + |oy| + 1``. Seeds are
stored as received. The clip applies only to the vectors that the sequencer
issues, because the prediction uses the seeds unclipped.

For each candidate the sequencer walks the 32 strips of 16x8 samples in
z-order. Strip s covers blocks 2s and 2s+1, a horizontal pair. While a CTU is
evaluated one row half of a strip is issued in every cycle, rows 0 to 3 and
then rows 4 to 7.

With one lane, as built, the lane takes the left block and then the right
block of each strip. Each strip is therefore issued twice with the same
fields and takes four cycles, and a block cost reaches the accumulator every
second cycle in z-order. With two lanes each strip is issued once. Lane 0
takes the left block and lane 1 the right block one cycle later, so the costs
reach the accumulator one per cycle in z-order and each 16x16 quad completes
in four consecutive cycles.

3.2 Stages
----------

Cycle t is the cycle in which the second row half (rows 4 to 7) of a block is
issued, and the stage plan in the following table follows that half. Rows 0 to
3 are issued in cycle t-1 and pass the same stages one cycle ahead, through the
column stages. With two lanes, lane 1's cost and every stage after it in VDD
come one cycle later than the table shows.

============  =================================================================  ====
Cycle         Stage                                                              Rail
============  =================================================================  ====
t             issue of rows 4 to 7, tag into the delay line                      VDD
t+1           bank addresses and read selects registered beside the macros       CA
t+2           macro read of 1,024 window bits and 512 source bits, rotation of   CA
              each row to the strip's samples, both registered at the aligner
t+3           subtraction from the source, row stage of distance 4               CA
t+4           row stages of distances 2 and 1                                    CA
t+5           column stage of distance 2 inside the half                         CA
t+6           column stage of distance 1 inside the half                         CA
t+7           larger magnitude of each row pair, two compressor levels           CA
t+8           six compressor levels to two rows, low bits of the sum             CA
t+9           high bits of the sum, cost into the lane's cost register           CA
t+10, t+11    lane 0 cost on the domain output                                   CA
t+10          tag leaves the delay line, rate term and table address registered  VDD
t+11          clamp, cost register of the accumulator, best costs read           VDD
t+12          limits of levels 8 and 16, the best cost less the rate term        VDD
t+13          level 8 sum, level 16 child added to the running sum and limit     VDD
t+14          level 8 and level 16 results written to the best tables            VDD
============  =================================================================  ====

A lane takes four rows per cycle and has no transpose buffer. The three
butterfly stages of the column transform commute, so the row transform and
the two column stages that pair rows inside a half (distances 2 and 1) run on
each half of four rows as it passes. The first half then waits one cycle as
terms in the half-block register, which holds half a block (32 values) in the
place of the transpose buffer. The last column stage would pair row r with
row r+4, and it is not built, because for its outputs u+v and u-v
``|u+v| + |u-v| = 2 max(|u|, |v|)``. The block sum is therefore twice the
sum M of the larger magnitudes of the 32 pairs, which rows of carry-save
compressors reduce, and the cost (2M + 2) >> 2 is (M + 1) >> 1. The result is
the exact SATD of *Squaresail-TRF interface*, section 4.2. A magnitude is
taken as the term (x xor sign) plus its sign, and the sign bits join the
compressors as correction bits of weight 1.

The window rows stay in bank order, so row phase p holds strip row (p - first
row) mod 4 in both halves, and the aligner puts the source rows into the same
order. The SATD does not depend on this order, because a rotation of the row
index modulo 4 only permutes and negates the Hadamard coefficients, and row r
of the first half still meets row r+4 of the second.

The lane planned first had a pair of transpose buffers. In the first trial
synthesis the read select of the buffer (fan-out 43) followed by the column
butterfly missed the 1.111 ns cycle by 118 ps, which led to this structure
(*Squaresail-TRF design review*, row AC-1). The split of the stages inside the
domain may change as long as the output cycles of section 5.2 hold.

The latency from the issue of a block's second row half to the add of its
cost at level 16 is 13 cycles with one lane. With two lanes it is 13 for lane
0 and 14 for lane 1. The limit is 15, because the candidate and block tags
ride a delay line of fixed length. The spare cycles, two with one lane and
one with two, are kept for wire stages found at placement.

3.3 Level accumulator
---------------------

Each node of 8, 16, 32 and 64 samples keeps its best cost and candidate for
the CTU. A node's cost for a candidate is the sum of the SATD of its blocks
plus lambda x rate, and the rate term is added once per node, so a 64x64 CU
pays its rate once. On equal costs the lower candidate index is kept.

The levels use exact widths and no saturation logic, because no sum can
reach 2^24 - 1. The largest is 64 costs of 65,535 from a clamped lane plus
4,095 x 5, which is 4,214,715, and such a CTU is never evaluated.

The compare with the best cost is folded into the sum. Before a node's first
child arrives, its limit is formed as its best cost less the rate term. Each
child is then added into the node's running sum and subtracted from its
remaining limit in the cycle in which it arrives. In the next cycle the sign of
the remaining limit after the last child decides whether the node's cost and
candidate are written. A remaining limit of exactly zero loses, so ties keep
the earlier candidate, which has the lower index. The first candidate of a CTU
always writes.

Level 16 receives a child every second cycle with one lane, and every cycle
with two. This is the step that must complete in one cycle, because the next
child can arrive in the following one. Its running sum, node cost and
remaining limit are each updated from registers by two half adds with a carry
between them, and the first child of a node starts them from zero, the rate
term and the limit. The decision on the fourth child is made in the cycle
after, while the next node's first child is already added. Levels 32 and 64
take a child every 4 and every 16 block costs, so they are pipelined behind
level 16 in the same way.

3.4 Decisions
-------------

After the last cost of the last candidate, the accumulator decides the splits
from the bottom up, and the decision walk (``u_walk``) emits one record per
coding unit in z-order (*Squaresail-TRF interface*, sections 4.3 and 5). A CTU
that is not evaluated is walked from the top down from its energies and seeds
(section 4.4 of that document). The walk starts a coding unit only when the
four-entry record queue of the decision output has room for it and for every
unit already in the walk's pipeline.

A record moves from the queue to the output register only while that register
is empty, so that ``dec_ready`` drives no more than the valid flag and the
slot release. Records therefore leave at most one every second cycle, also
with ``dec_ready`` held high. A CTU of 64 units of 8x8 takes at least 128
cycles to leave, which the next CTU's reference load covers.

In release 1.1 a node is split when the sum of its children's final costs
plus the split rate, ``split_bits`` x lambda of the slot, is below its best
cost, and the sum then includes the split rate (section 13). The first child
of each node starts the sum from the split rate instead of zero, so the
compare and the select are those of release 1.0.

The split decision starts only once the last candidate's node costs have been
written at every level, level 64 last, and the walk of an evaluated CTU starts
when the decision ends. The first record of an evaluated CTU therefore leaves
at a fixed time after its close when no earlier CTU holds a slot at the close
and the clamp register stays 0 from the first beat of its REF record to that
record. ``dec_valid`` is then 1 for the first time at the 25,724th ``clk`` edge
after the edge that accepts the last beat of the REF record with one lane,
and at the 12,925th with two lanes. These are the 25,600 and 12,800 cycles of
the issue of 200 candidates, and 124 cycles (125 with two lanes, for the
stagger of lane 1) to load the base seeds, drain the lanes, accumulate,
decide and start the walk. Both figures were measured with the bench's
workload and range runs on the RTL of commit 6d7f23c, built with one and with
two lanes. A CTU that finds an earlier CTU in a slot at its close waits for
that CTU and leaves later.

The slot keeps a flag for a COEF record that arrived in order and complete,
which a later out-of-order COEF record clears, and a count of the seed beats
received. Without the flag the walk skips the energy reads and treats every
energy as zero, which gives one 64x64 unit. A seed whose beat is not counted
is read as vector 0 and direction 0, so a short header never exposes the
seeds of an earlier CTU in the same slot.

4 Memories
==========

4.1 Macro groups
----------------

All memories are single-port macros of the kit. The groups are given in the
following table.

.. list-table::
   :header-rows: 1
   :widths: 9 17 6 13 45 10

   * - Group
     - Macro
     - Count
     - Size (um)
     - Organization
     - Rail
   * - Window
     - ``fakeram_256x128``
     - 8
     - 16.72 x 84.0
     - Word of 16 samples. Bank (row mod 4, word parity), address {direction,
       row / 4, word / 2}. Forward window at 0 to 127, backward at 128 to 255.
     - VDD_CA
   * - Source
     - ``fakeram7_64x256``
     - 4
     - 33.25 x 46.8
     - Two macros per CTU buffer. Word is a 16x2 tile. Bank (row / 2 +
       column / 16) mod 2, address {row / 2, column / 32}.
     - VDD_CA
   * - Energy
     - ``fakeram7_256x32``
     - 1
     - 8.36 x 42.0
     - One record per block, address {slot, block}.
     - VDD
   * - Seed
     - ``fakeram7_256x32``
     - 1
     - 8.36 x 42.0
     - One seed word per seed, address {slot, seed number}.
     - VDD

The macros have all pins on the left edge in M4 and block M1 to M4 over their
area. Their views have one timing arc for all corners (218 ps read access),
so timing through the macros is an estimate. The kit's simulation models are
not used, because one is an empty stub and the others OR new data into old.
The project keeps its own models with the macros' names and pins. In these a
read returns the word as it stood before the cycle, also when the same cycle
writes that address.

4.2 Window
----------

Each direction holds a window of 128 x 128 samples, 8 words of 16 samples in
each row. A read covers 4 consecutive rows of a 16-sample strip at any column
offset. Its 4 rows have 4 different values of row mod 4, and its 16 samples
lie in two consecutive words, one even and one odd. Each of the 8 banks
therefore supplies one word, and one cycle reads 8 words, or 1,024
bits. The two words of a row may have different addresses, and so may the 4
rows when they cross a multiple of 4, but each bank has its own address.

A reference beat carries 32 samples of one row, which are one even and one
odd word of the same row phase. It writes two banks in one cycle. A full
reload writes 2 x 128 x 4 = 1,024 beats, and a slide writes the 64 new columns
of each row in 512 beats. The columns are stored at a physical column equal
to the window column plus a base of 0 or 64, modulo 128. A slide toggles the
base and a full reload sets it to 0, so a slide rewrites only the 64 oldest
columns.

Candidate vectors lie in -32 to +31 in both components. The window is the CTU
plus 32 samples on each side, so no read leaves it.

4.3 Source
----------

The source CTU is stored as 128 tiles of 16 x 2 samples, 64 in each macro of
its buffer. A source beat carries 32 samples of one row. The fill receiver
holds the even row (two beats) and, when the matching beat of the odd row
lands, writes the two tiles of those 32 columns. The tiles have column / 16 of
different parity, so they go to different banks in the same cycle. The even
row is held because the macros have no write mask and a tile is written
whole.

A read takes the 4 rows of a strip half at one tile column. Those rows form
two row pairs with row / 2 of different parity, so they too come from
different banks, giving 512 bits in one cycle. The two buffers are separate
macros, so the fill of one buffer never meets the reads of the other. The
source memory wrapper holds an assertion against two accesses to one macro in
a cycle.

4.4 Energy and seeds
--------------------

Each memory holds 64 words for each of the four slots. An energy record holds
``low`` in bits 13 to 0, ``high`` in bits 27 to 14 and the ``dct_field`` bit
of the block's macroblock in bit 28. Bits 31 to 29 are 0. The record keeps the
field bit rather than the class, and the decision walk forms the class from it
and the two energies as it reads the record (*Squaresail-TRF interface*,
section 3.5). A seed word is stored as the header carries it, and the seed
beats are held so that one word is written per cycle (*Squaresail-TRF
interface*, section 3.3). The sequencer's base seed reads, the prediction
walk's reads and the fill writes share each single port, and a read goes
first.

The prediction walk reads the 64 energy words of its slot once each, in block
order. It starts the reads only when the coefficient ingest holds no beat or
energy record, so every word that it reads was written by the CTU's own COEF
record (section 3.4). A word that a walk has read is not read again until the
next complete COEF record of the slot has written it.

5 VDD_CA boundary
=================

5.1 Boundary ports
------------------

The domain ``u_ca`` has only the ports in the following table. The costs and
the scan outputs are its only outputs. Cost valid and tags come from the delay
line in VDD, so no control signal leaves the domain.

.. list-table::
   :header-rows: 1
   :widths: 20 6 12 62

   * - Port
     - Dir
     - Width
     - Function
   * - ``ca_clk``
     - in
     - 1
     - Domain clock from the domain clock gate
   * - ``ca_rst``
     - in
     - 1
     - Synchronous reset of the domain, active high
   * - ``win_wr_en``
     - in
     - 1
     - Window write
   * - ``win_wr_dir``
     - in
     - 1
     - Direction, 0 forward and 1 backward
   * - ``win_wr_row``
     - in
     - 7
     - Window row 0 to 127
   * - ``win_wr_pair``
     - in
     - 2
     - Physical column pair p, words 2p and 2p+1
   * - ``win_wr_data``
     - in
     - 256
     - Sample i at bits 8i+7 to 8i, physical column 32p+i
   * - ``src_wr_en``
     - in
     - 1
     - Source write
   * - ``src_wr_buf``
     - in
     - 1
     - Source buffer 0 or 1
   * - ``src_wr_rowpair``
     - in
     - 5
     - Row pair a, rows 2a and 2a+1
   * - ``src_wr_half``
     - in
     - 1
     - Columns 32h to 32h+31
   * - ``src_wr_data``
     - in
     - 512
     - Tile of columns 32h to 32h+15 in bits 255 to 0, the next tile in bits
       511 to 256. In a tile, sample i of row 2a is at bits 8i+7 to 8i and of
       row 2a+1 at bits 128+8i+7 to 128+8i.
   * - ``rd_en``
     - in
     - 1
     - Strip half read
   * - ``rd_dir``
     - in
     - 1
     - Direction of the candidate
   * - ``rd_row``
     - in
     - 7
     - Window row of the first of 4 rows, 0 to 124
   * - ``rd_col``
     - in
     - 7
     - Physical window column of the strip's first sample, modulo 128
   * - ``rd_src_buf``
     - in
     - 1
     - Source buffer of the CTU
   * - ``rd_src_group``
     - in
     - 4
     - Source row of the first of 4 rows, divided by 4
   * - ``rd_src_tile``
     - in
     - 2
     - Source column / 16 of the strip
   * - ``cost``
     - out
     - LANES x 16
     - Cost of each lane. With one lane, the left and then the right block of
       each strip. With two lanes, lane 0 the left and lane 1 the right block.
   * - ``scan_in``
     - in
     - 3
     - Scan chain inputs of the domain
   * - ``scan_out``
     - out
     - 3
     - Scan chain outputs of the domain, 0 in the RTL until the chains are
       stitched

5.2 Latency contract
--------------------

The latency across the boundary is fixed, because the tags that say which
candidate and block a cost belongs to stay in VDD. The registered issue
outputs of the sequencer are valid during the cycle of the issue. For the
second row half of a block issued in cycle t:

* Lane 0's cost is on ``cost[0]`` in cycles t+10 and t+11.
* With two lanes, lane 1's cost of the right block is on ``cost[1]`` in
  cycles t+11 and t+12.
* The accumulator takes the clamped cost into its cost register at t+11 for
  lane 0 and t+12 for lane 1, and adds it at level 16 two cycles later, at
  t+13 and t+14.

Each cost is held for two cycles, because a lane finishes one block every two
cycles. The constant ``LANE_COST_LATENCY`` = 10 in ``trf_pkg`` holds the first
of these numbers, and a change to it is made on both sides of the boundary
together. ``LANE_STAGGER`` = 1 is the delay of lane 1, and
``COST_LATENCY_LIMIT`` = 15 is the limit of section 3.2. The sequencer checks
at the start of simulation that the latency to the add stays within the
limit, and asserts in every run that each tag leaves the delay line exactly
``LANE_COST_LATENCY`` cycles after its issue.

5.3 Read coordinates
--------------------

For candidate vector (vx, vy), a strip at CTU column ``strip_x`` and row
``strip_y`` and row half h (0 or 1), the window row of the first read row is
``strip_y`` + 4h + 32 + vy and the window column of the first sample is
``strip_x`` + 32 + vx. The physical column sent on ``rd_col`` is that column
plus the window base, modulo 128. With vectors in -32 to +31 the row lies in 0
to 123 and the last sample's column in 0 to 126.

6 Ports and budgets
===================

The ports are specified in *Squaresail-TRF interface*, section 1. Their
budgets count from the mean clock arrival at the registers, and their pins are
on the south edge. The interfaces are listed in the following table.

===============  ===========  =========================  =====================
Interface        Clock        Budget outside (in / out)  Place on south edge
===============  ===========  =========================  =====================
Fill stream      ``clk``      555 ps / 555 ps            west end
Decisions        ``clk``      420 ps / 420 ps            east end
Register port    ``reg_clk``  5 ns / 5 ns                east of the centre
Clamp enable     ``clk``      550 ps                     centre
Clocks, resets   .            asynchronous resets        centre
Scan             shift        3 ns / 3 ns                west of the centre
===============  ===========  =========================  =====================

7 Clocks and resets
===================

``clk`` (1.111 ns) clocks everything except the handshake of the register port,
which runs on ``reg_clk`` (10 ns, asynchronous to ``clk``). The request and the
acknowledge cross between the domains through two-flop synchronizers. The
address, write data and read data are qualified by them, and read data is
captured in the ``reg_clk`` domain. The crossing paths are bounded by a maximum
delay in the constraints instead of being cut.

Each reset pin is asserted asynchronously and released synchronously through a
two-stage reset synchronizer (``trf_rst_sync``). ``u_rst_sync`` brings
``rst_n`` into ``clk`` and ``u_reg_rst_sync`` brings ``reg_rst_n`` into
``reg_clk``. A third, ``u_core_rst_reg_sync``, brings ``rst_n`` into
``reg_clk``. The register port uses it to drop ``reg_ack`` at once and to hold
a caught request until the core has left reset, which is why ``reg_ack`` is
released two ``reg_clk`` edges after ``rst_n`` rises. ``fill_ready`` is gated
by the synchronized core reset, which asserts with the pin, so it also falls
at once.

These synchronizers are the only flops with an asynchronous input. All other
flops have a synchronous reset, because no ASAP7 scan flop has an asynchronous
one, and the clocks must therefore run while a reset is asserted. A
synchronizer releases its reset at the second clock edge after the pin rises,
so a reset pin that is low for any length of time holds the other flops of
its domain in reset at two clock edges at least. What each reset pin does at
the ports is given in *Squaresail-TRF interface*, sections 2 and 8.

The domain reset ``ca_rst`` is driven by the domain control, not by a pin. It
is asserted while the clamp register is 1 and for the first 8 cycles of the
restart, and it clears the control and valid registers inside ``u_ca``. The
window and source contents are not cleared, and their valid bits in VDD are.
The clamp register resets to 1, so the restart also runs after ``rst_n``.

8 Modes
=======

The three modes are fixed names in the constraints and the limits. They are
given in the following table.

======  ===========  =========================================  =======================
Mode    Rails        Case analysis                              Clocks
======  ===========  =========================================  =======================
refine  VDD, VDD_CA  ``scan_en`` 0, ``ca_clamp`` free so that   ``clk`` 1.111 ns,
                     its 550 ps budget is timed                 ``reg_clk`` 10 ns
reuse   VDD          ``scan_en`` 0, clamp register output 1     as in refine
shift   VDD, VDD_CA  ``scan_en`` 1, which turns the clamps off  ``clk`` and ``reg_clk``
                     and the domain clock gate on               at 10 ns
======  ===========  =========================================  =======================

Setup uncertainty is 3% of each period, 33.4 ps on ``clk`` (rounded up) and
300 ps on ``reg_clk`` and in shift. Hold uncertainty is 8 ps. Setup and hold
close in every mode at SS and FF with 5% OCV. In reuse the constant clamp
register output blocks all paths from the domain through the clamps.

There are 8 scan chains, 5 in VDD and 3 in VDD_CA, balanced within each
domain. The ports are split in proportion to each domain's flops (about 7,600
and 4,200), so that no other split gives a shorter longest chain. No chain
crosses the domain boundary. The VDD_CA chains enter through ``u_ca`` on
``scan_in[7:5]`` and leave through the scan clamp to ``scan_out[7:5]``. Flops on
``reg_clk`` are kept in separate chains from flops on ``clk`` or joined to them
by a lockup latch, and the reset synchronizers are left out of the chains.

9 Power domain
==============

9.1 Supplies
------------

The power intent is written in IEEE 1801 and summarized in the following
table. There is no switch cell, because the board switches VDD_CA.

==============  ===================================================================
Item            Content
==============  ===================================================================
Supplies        VDD, VDD_CA and VSS, each a supply port and net of ``trf``
PD_TOP          top scope on VDD and VSS
PD_CA           instance ``u_ca`` on VDD_CA and VSS
Clamps          isolation on the outputs of PD_CA, in PD_TOP, under the clamp enable
Power states    refine with both supplies on, reuse with VDD_CA off
==============  ===================================================================

9.2 Clamps
----------

Every net from ``u_ca`` into VDD logic or a port passes ``trf_clamp``, one
ordinary kit gate per bit under the always-on clamp enable. The lane costs are
clamped to all ones by an OR gate, so that a cost that leaks while the domain
is going down is larger than any real cost (at most 32,640). The VDD_CA scan
outputs are clamped to 0 by an AND gate with the enable inverted. With one
lane this makes 19 clamp gates (16 cost and 3 scan clamps), and 36 with two
(32 cost and 4 scan clamps). The costs run east inside the
fence, so the cost clamps sit beside the accumulator.

``ca_clamp`` is registered once beside its pin, and the clamps and all domain
control follow that register. The clamp enable is the clamp register or the
restart hold while ``scan_en`` is 0. ``scan_en`` at 1 opens every clamp, so
shift needs both rails up. The test enable of the domain clock gate is
``scan_en``. The domain's outputs are known after a restart, because the lane
cost register has a reset and loads only a valid result.

9.3 Switching sequence
----------------------

The board and the domain control switch the domain as given in the following
table. Cycles are ``clk`` cycles.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Step
     - Action
   * - Power down
     - The board raises ``ca_clamp``. The clamp register sets at the next
       edge, which sets the clamps, stops the domain clock and puts the domain
       into reset. The board keeps VDD_CA up for at least 2 cycles after
       raising ``ca_clamp`` and may then switch it off.
   * - Power up
     - The board switches VDD_CA on and keeps it up from at least 2 cycles
       before it lowers ``ca_clamp``.
   * - Restart
     - With the clamp register at 0, the domain control enables the domain
       clock and holds ``ca_rst`` for 8 cycles. It then releases ``ca_rst``,
       keeps the clamps set for 2 more cycles as the restart hold, and sets
       ``ca_ready``.
   * - After ``rst_n``
     - The domain control starts in the hold state with the clamp register at
       1, and the same sequence runs once ``ca_clamp`` is 0.

The waits that this sequence causes at the fill port are given in
*Squaresail-TRF interface*, section 7. The STATUS register shows
``ca_ready``, ``ca_idle`` and the clamp register (section 6.2 of that
document). ``ca_idle`` is 0 while the head CTU is in its issue or drain phase,
from its first issue to the capture of its last block cost. It does not
cover a closed CTU that waits for its evaluation, which the clamps still send
to the prediction.

9.4 CTUs and records across a clamp
-----------------------------------

The rules at the ports are in *Squaresail-TRF interface*, sections 5 and 7.
Inside, the scheduler counts the head CTU as in flight in its load, issue and
drain phases, from its base seed reads until the cycle in which the
accumulator captures its last block cost. With t the cycle of a block's
second-half issue, that capture is in cycle t+11 for a lane 0 block and t+12
for a lane 1 block (section 5.2). With one lane the last block, 63, comes from
the last issue, so a CTU is in flight until 11 cycles after it. With two lanes
block 63 is lane 1's, and the CTU is in flight until 12 cycles after its last
issue. If the clamps
are set in any of these cycles, the scheduler flushes the sequencer and the
accumulator and starts the prediction walk of that CTU.

The clamps here are the clamp register or the restart hold. In every cycle in
which they are set, the scheduler sets the ``clamped`` flag of each closed CTU
without ``reuse_only`` whose costs are not complete and whose walk has not
started. A CTU that closes during the restart is therefore predicted too, and
no evaluation starts until ``ca_ready``.

The valid bits of the source buffers and the windows sit in the fill receiver
on VDD. The clamp register clears them, and a record that lost any beat never
sets its valid bit. The first CTU after a restart is therefore evaluated only
when its SRC and a full reload arrived complete after ``ca_ready``.

A slide toggles the window base at its first beat when it is in order, also
when its beats are dropped or it turns out malformed, and a full reload sets
the base to 0. The source buffer toggles at the first beat of each in-order
SRC record in the same way. A lost slide leaves the windows not valid until a
full reload resets the base, so the toggle never reaches a decision.

10 Floorplan and clocking
=========================

10.1 Outline
------------

The outline is a 3:2 rectangle with its long side east-west, at 46%
utilization. Utilization counts standard cells, taps and macros over the core
area. The macro area is given in the following table.

=========  =====  =============  ===========
Group      Count  Size (um)      Area (um2)
=========  =====  =============  ===========
Window     8      16.72 x 84.0   11,235.8
Source     4      33.25 x 46.8   6,224.4
Energy     1      8.36 x 42.0    351.1
Seed       1      8.36 x 42.0    351.1
Total      14                    18,162.4
=========  =====  =============  ===========

The block as built synthesizes to 7,110 um2 of cells (section 1.2). The
floorplan counts each flop at the size of the scan flop that replaces it,
which adds 861 um2, and estimates 288 um2 of taps. With the macros, 46% then
gives a core of (7,110 + 861 + 288 + 18,162) / 0.46 = 57,437 um2, which in a
3:2 rectangle on the row and site grid is 293.7 um by 195.8 um. The outline
is frozen with the RTL.

10.2 Regions
------------

The data enters and leaves on the south edge, and the switched domain lies to
the north. Coordinates are relative to the core of the block as built. The
regions are given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 18 18 64

   * - Region
     - Place
     - Contents
   * - VDD strip
     - y 0 to 50, full width
     - Fill receiver at the west end, ingest, energy and seed macros flush
       south, sequencer and scheduler in the middle, register port and domain
       control beside their pins at the centre, accumulator, clamps and
       decision output at the east end. The domain clock gate stands in the
       top row, straight north of the ``clk`` pin.
   * - Boundary channel
     - y 50 to 54, full width
     - Always-on routing only, and no cell. In releases 1.0, 1.1 and 2.0 the
       channel has no rows. In release 2.1 it has core rows under a hard
       placement blockage (section 14.8).
   * - VDD_CA fence
     - y 54 to 195.8, full width
     - Exclusive region for every cell of ``u_ca``, its clock and repair
       buffers included
   * - Window groups
     - north-west and north-east corners, flush north
     - Four macros each, as two pairs
   * - Source macros
     - north centre
     - 2 x 2, one buffer in each pair
   * - Aligner
     - centre, below the source macros
     - Meets the 1,024-bit read from both window groups
   * - Lane
     - centre, below the aligner
     - The one lane of the block as built. With two lanes, lane 0 lies below
       the west window group and lane 1 below the east one.

The floorplan places cells by region only. The fence holds every cell of
``u_ca``, and the places of the aligner and the lane in the table follow from
their connections. No VDD cell is placed inside the fence. The fence spans the
full width, so no always-on net has to cross it. A net from VDD into the
domain ends in the fence, and a net that feeds cells on both rails is buffered
separately on each side of the boundary.

10.3 Macro groups and channels
------------------------------

The macros have their pins on the left edge with the clock, control and
address pins at the north end. Each window and source macro is flipped so
that these pins are at the south end, toward the logic. In each window pair
the west macro is R180 (pins east) and the east macro MX (pins west), so both
pin edges face one shared channel. The source block has one such pair for each
buffer, stacked, with both pairs facing one central channel and flipped the
same way. The energy and seed macros stand flush south at the west end of the
strip, with their pin edges facing one channel. All halos are set explicitly.

The north row holds 8 x 16.72 = 133.8 um of window macros and 2 x 33.25 = 66.5
um of source macros, 200.3 um of the 293.7 um core. The floorplan sizes each
channel from the pins that face it. Where a group of pins is denser than the
M6 tracks over it, the excess runs along the channel on M5 and M7, and the
channel also holds the hold buffers of the macro inputs and the registers
beside the macros. A window macro has 267 signal pins over 84 um of edge and a
source macro 521 over 46.8 um, 3.5 times as dense, so only the source channel
has an excess, 128 connections that run along it. The window channels come out
at 10.0 um and the source channel at 10.9 um. With the gaps between the pairs
the north row takes 253.3 um, which leaves 20.2 um on each side of the source
block. Below the window groups 57.7 um of fence depth remain, and below the
source block 47.2 um for the aligner and the lane.

10.4 Pin plan
-------------

All pins are on the south edge. The groups are given in the following table,
from west to east.

================================================  ====  =========================================
Group                                             Pins  Place
================================================  ====  =========================================
``fill_*``                                        261   west end, at the receiver
``reg_clk``, ``reg_rst_n``, ``reg_*``, ``rst_n``  82    west of the centre
``clk``                                           1     centre
``ca_clamp``                                      1     east of the centre, at the clamp register
``scan_*``                                        17    east of the centre
``dec_*``                                         130   east end, at the output stage
Total                                             492
================================================  ====  =========================================

10.5 Clock tree
---------------

``clk`` enters at the centre of the south edge. The VDD_CA branch starts at the
domain clock gate, which the tree step places in the top row of the VDD strip
straight north of the ``clk`` pin, on VDD. Its output crosses the boundary
channel to the branch's first buffer in the bottom row of the fence, and the
branch uses VDD_CA buffers only. In release 1.0's final layout (run 7) the
gate ``u_ca_ctrl.u_icg.u_cell`` (ICGx3) is placed at x 148.446, y 51.840 um
of the die, in region VDD_STRIP, and the first buffer ``clkbuf_0__07684_``
(BUFx12f) at x 149.256, y 56.160 um, in region VDD_CA. The macro clock pins
join the register tree after it is built. Insertion delay is
at most 350 ps to every register and macro clock pin at every corner, so that
the DMA and the back end can balance against the block.

With the macro clock pins facing south, the farthest sinks are about 260 um
from the clock pin, against 324 um with the pins at the north end, which was
estimated at about 365 ps with the trunk on M5. The trunk runs on M6 and M7,
and the plan is 330 ps at SS, 20 ps under the limit. A script of the project
measures it on the routed database.

10.6 Power grid and IR drop
---------------------------

Signals route on M1 to M7, and M8 and M9 carry power only. Each rail has M1
and M2 followpins, M5 and M6 straps and M7 straps in its own region, and its
own M8 and M9 mesh over its region. VSS covers both regions and is joined in
metal. The window and source macros connect to VDD_CA and the energy and seed
macros to VDD.

Bumps stand on a 50 um grid. VDD and VSS alternate over the strip, and VDD_CA
and VSS over the fence. On the estimated outline that is one row of six sites
over the strip and three rows of six over the fence, which gives 3 VDD, 9
VDD_CA and 12 VSS bumps. The IR sources are the M9 straps under each bump's
pad.

The static drop limit is 3% per rail at 1.25 times full-refine power. Static
drop scales with current, so the limit is 2.4% (16.8 mV at 0.70 V) at the
measured full-refine power. Full-refine power is taken over a window of the
workload run in which the lane evaluates (both lanes with two) while the next
CTU's header, coefficient and source records arrive as fast as the fill port
accepts them.
The macros count 3 mW for each window and source macro and 1 mW for the
energy and seed macros, which is 36 mW on VDD_CA and 2 mW on VDD.

11 Verification
===============

The reference model and this specification come before the RTL. The
self-checking top-level testbench (``trf_tb``) is written from this document
and *Squaresail-TRF interface* by an engineer other than the RTL's author. It
drives the fill stream, ``dec_ready``, the register port, ``ca_clamp`` and both
resets, and compares every decision record and register read with the model.
It runs in Verilator and in the simulator, selects a run with
``+test=NAME`` and ends with ``BENCH PASS`` on success.

Where the outcome depends on the cycle of a clamp or a reset, the model gives
both the evaluated and the predicted records of a CTU. The bench requires the
one that the rules of section 9.4 determine, and otherwise accepts either with
reasons that agree with what it observed. The runs are listed in the
following table.

=================  ===================================================================
Run                Purpose
=================  ===================================================================
workload           four services in round robin with full reloads, full rate,
                   ``FIGURE ctu_cycles N`` and the activity for power
backpressure       random stalls on ``fill_valid`` and ``dec_ready``, long ``dec_ready``
                   stalls
reuse              clamps set, reuse-only CTUs, seeds beyond the range unclipped
clamp_eval         clamp set during evaluation, restart, first CTU after it
clamp_record       clamp set and released in the middle of SRC and REF records
clamp_drain        clamp set in each cycle of the drain after the last issue
reset              ``rst_n`` in mid-traffic, during an access, with ``ca_clamp`` low
reg_reset          ``reg_rst_n`` in mid-traffic, access in the first cycle after it, a
                   COEF record against the energy reads of a decision walk
range              seeds and candidates at the range limits, window wrap
malformed          short, long and out-of-order records, missing records
context            context and lambda writes during a CTU, the rate counted once
split              release 1.1: ``split_bits`` of 0 to 3 on the four services, with
                   lambda up to 4,095, decisions that the split rate changes at levels
                   16, 32 and 64 and a tie, CONTEXT writes while a CTU of the service
                   holds a slot or waits for one, read-back of bits 9:8 and their
                   reset value
=================  ===================================================================

Release 1.0's bench has a second ``backpressure`` run with ``+seed=2`` in
place of ``split``. Release 1.1's bench is release 1.0's with the case folder
passed as the define ``TRF_CASES``, and its ``context`` and ``reuse`` runs
write 0 into CONTEXT bits 9:8, which release 1.0's runs fill with noise. Its
records are those of release 1.0 in every run but ``split``. Release 1.0's
bench also runs unchanged on the RTL of release 1.1, as a second bench of the
ECO's sign-off and as an own check, except its ``context`` and ``reuse`` runs,
which read back bits 9:8 as release 1.0 specifies. The own check requires the
``context`` run to fail there.

The RTL holds the latency assertion of section 5.2 and the bank assertion of
section 4.3, and both are active in all runs. The workload run prints the
mean cycles per CTU over its steady state. The budget is 29,400 cycles with
one lane and 14,700 with two (section 1.2).

The project's own scripts cover what the sign-off command does not measure:

* A scan shift simulation passes a pattern through every chain.
* A four-state simulation checks that no control output is unknown after
  reset.
* A four-state simulation of the final netlist forces the VDD_CA outputs
  unknown with the clamps set and checks that no unknown reaches a VDD flop or
  a port, then restarts the domain from reset and checks that it comes back
  clean.
* A script measures insertion delay on the routed database.
* A script counts the SLVT share.
* A floorplan check holds the placed design to utilization, outline, fence,
  keep-outs, pin sides, macro orientations, chains and routing layers.

Everything else, including timing in every mode, IR drop and the port budgets,
is checked by the sign-off command.

The sign-off command's mutants are run against the bench. With signoff 1.6d
(``signoff run signoff/trf.toml --only mutants`` at commit 4eeeb05) the bench
catches 28 of the 30 mutants drawn over all modules and all 20 drawn in
control logic. Mutant 103, ``accumulate_done`` held at 1, starts the split
decision before the last level 32 and 64 costs are written, so the first
record of an evaluated CTU leaves 25,716 cycles after its close. The bench
requires the time of section 3.4, and the mutant fails every run that has a
CTU evaluated alone. Two mutants survive, because no port can show them:

* Mutant 21 holds the energy memory's write enable at 1 at the macro. In a
  cycle in which the walk reads a word, the macro then also writes the
  coefficient ingest's waiting record, or an old one, into that word. The read
  returns the old word (section 4.1), the ingest still holds its record and
  writes it to its own address after the reads, and the word so overwritten
  has already been read and is not read again before the next complete COEF
  record of its slot writes it (section 4.4). The reg_reset run sends a COEF
  record against the reads of a walk, so that a lost energy write would
  change a prediction.
* Mutant 28 removes the core reset from ``compare32_valid`` in the quadtree,
  which then takes the old ``total32_valid`` at the first edge of a reset.
  ``total32_valid`` is reset, and so is ``order32_valid``, the only reader of
  ``compare32_valid``. Every core reset holds at two ``clk`` edges at least
  (section 7), so ``compare32_valid`` is 0 after the second edge, while
  ``order32_valid`` is still held in reset.

Release 1.1's bench, with ``signoff`` 1.6d on the ECO's configuration
(run 8), catches 28 of the 30 mutants drawn over all modules and all 20
drawn in control logic. The survivors are mutants 21 and 28 above. The draw
put no mutant into the logic that release 1.1 changes.

12 Main sizes and margins
=========================

The main sizes and their margins are derived in the sections above and
collected in the following table.

.. list-table::
   :header-rows: 1
   :widths: 28 36 18 18

   * - Item
     - Design value
     - Limit
     - Margin
   * - Cycles per CTU, one lane
     - 25,600 + 1,024 + 60 = 26,684 with a full reload, 26,641 measured
       (run 18)
     - 29,400 at two services
     - 2,716 cycles (9.2%), 2,759 measured
   * - Cycles per CTU, two lanes
     - 12,800 + 1,024 + 60 = 13,884 with a full reload, 13,841 measured
       (run 18)
     - 14,700 at four services
     - 816 cycles (5.5%), 859 measured
   * - Fill records during evaluation
     - at least 449 cycles
     - 25,600 cycles with one lane, 12,800 with two
     - 25,151 and 12,351 cycles
   * - Decision records of a CTU
     - at most 64, one every second cycle, 128 cycles
     - reference load, at least 512 cycles
     - 384 cycles
   * - Candidate-to-cost latency
     - 13 with one lane, 13 (lane 0) and 14 (lane 1) with two
     - 15 cycles
     - 2 cycles with one lane, 1 with two
   * - Block SATD
     - at most 32,640
     - 16-bit cost
     - clamp value 65,535 above any real cost
   * - Node cost
     - at most 64 x 32,640 + 4,095 x 5 = 2,109,435, and 4,214,715 with
       clamped costs
     - 24-bit sum
     - no saturation logic needed
   * - Window read
     - 8 words, 1,024 bits per cycle
     - one access per bank
     - all banks used
   * - Source read
     - 2 tiles, 512 bits per cycle
     - one access per bank
     - both banks used
   * - Fill stream inside the block
     - 1,111 - 555 - 33.4 = 522.6 ps each way
     - register beside the pins
     - .
   * - Decisions inside the block
     - 1,111 - 420 - 33.4 = 657.6 ps each way
     - register beside the pins
     - .
   * - Clamp enable inside the block
     - 1,111 - 550 - 33.4 = 527.6 ps
     - register beside the pin
     - .
   * - Insertion delay
     - 330 ps at SS
     - 350 ps
     - 20 ps
   * - Static IR per rail
     - measured at full-refine power
     - 2.4% at 1x, 3% at 1.25x
     - .
   * - Utilization
     - 46% in a 3:2 outline, 293.7 x 195.8 um
     - 46%
     - .
   * - SLVT share
     - RVT and LVT cells first
     - 25% of cells
     - .
   * - Cells, ``LANES`` = 1
     - 48,381 in release 1.0 (run 7), 47,249 in release 1.1's copy (run 8)
     - about 48,000 planned, 96,000 locked
     - 0.8% over the plan in release 1.0, 1.6% under in release 1.1
   * - Cells, ``LANES`` = 2
     - 59,968 (run 11), which is release 1.1's 47,249 with a second lane
       of 11,011, 1,086 more in the aligner and 622 elsewhere
     - about 48,000 planned, 96,000 locked
     - 25% over the plan, listed

The cell counts are taken at synthesis, before scan insertion and repair,
without the 14 memories and with buffers and ties (sign-off's
``synth_cells``). The requirements plan about 48,000 cells for two lanes,
about what the one-lane releases need. The locked limit of 96,000 is
twice that.

The cells of each unit are given in the following table for release 1.1's
copy and for the derivative. Both were synthesized again from the inputs
of runs 8 and 11, which no later commit changes, with ``make unit-cells
THREADS=2`` at commit ``f687f59``, and gave the same totals as those runs.
A synthesized netlist is flat, and only registers, memories and kit cells
keep the name of their unit. Every other cell is counted with the unit
that most of its loads belong to, or where no load is named, most of its
drivers. Logic that feeds a unit's registers from a neighbour's outputs is
therefore counted with the unit that registers it, and the address and
data logic of the energy and seed memories with their wrappers. The
memories themselves are left out and the buffers and ties are counted, so
the columns add up to ``synth_cells``.

==============================  ================================  ===========  ==========  =======
Unit                            Instance                          Release 1.1  Derivative  Growth
==============================  ================================  ===========  ==========  =======
SATD lane 1                     ``u_ca.g_lane[1].u_lane``         .            11,011      +11,011
Window aligner                  ``u_ca.u_aligner``                5,264        6,350       +1,086
Register file                   ``u_regs``                        5,170        5,496       +326
Quadtree accumulator            ``u_quadtree``                    12,402       12,518      +116
Block top, own logic            ``trf``                           111          209         +98
SATD lane 0                     ``u_ca.g_lane[0].u_lane``         11,001       11,062      +61
CTU scheduler                   ``u_sched``                       1,147        1,184       +37
Fill receiver                   ``u_fill_rx``                     2,994        3,018       +24
Clamps                          ``u_clamp_cost0``,                23           40          +17
                                ``g_lane1.u_clamp_cost1``,
                                ``u_clamp_scan``
Coefficient ingest              ``u_coef``                        2,067        2,079       +12
Decision output                 ``u_dec_tx``                      1,341        1,352       +11
Register port                   ``u_reg_port``                    307          317         +10
Candidate sequencer             ``u_cand``                        448          455         +7
Window memory                   ``u_ca.u_window``                 767          770         +3
Domain control, synchronizers   ``u_ca_ctrl``, ``u_rst_sync``,    22           22          0
                                ``u_reg_rst_sync``,
                                ``u_core_rst_reg_sync``
Source memory                   ``u_ca.u_source``                 1,636        1,635       -1
Decision walk                   ``u_walk``                        1,751        1,723       -28
Energy and seed memories        ``u_energy_mem``, ``u_seed_mem``  507          478         -29
VDD_CA domain, own logic        ``u_ca``                          291          249         -42
Total                                                             47,249       59,968      +12,719
==============================  ================================  ===========  ==========  =======

The second lane and the wider aligner, which forms 16 residuals a row for
two lanes instead of 8 (section 14.2), account for 12,097 cells, 95% of
the growth. Lane 1 is the size of lane 0 (11,011 against 11,001 cells,
2,549 against 2,533 registers, the 16 more being its stagger register).
The aligner gains 512 registers. The quadtree, the candidate sequencer,
the clamps and the two tops change with ``LANES`` in the RTL. The register
file, fill receiver, scheduler and the other units have the same RTL and
the same registers in both builds. Their differences, up to 326 cells,
come from mapping and from the counting by loads, and show how closely a
unit's figure can be read.

13 Release 1.1
==============

13.1 Split rate
---------------

Release 1.1 lets the encoder back end charge the rate of signalling a split,
set per service, so that services at a low rate keep larger coding units.
CONTEXT[s] gains ``split_bits`` in bits 9:8 (*Squaresail-TRF interface*,
section 6.2). A slot takes ``split_bits`` with lambda, and the decision of an
evaluated CTU splits a node larger than 8x8 when the sum of its children's
final costs plus ``split_bits`` x lambda is below its best cost (section 4.3
of that document). With ``split_bits`` at 0 every decision and record is
that of release 1.0. Prediction, the records and every other register are
unchanged.

The change is made in three units, as given in the following table.

==============  ===============================================================
Unit            Change
==============  ===============================================================
``u_regs``      ``context_split_bits``, four fields of 2 bits written with
                CONTEXT, reset 0, read back in bits 9:8 through
                ``split_bits_read``
``u_sched``     ``pending_split_bits`` taken with the field beat,
                ``slot_split_bits`` written with the slot's lambda, and
                ``evaluation_split_bits`` of the head slot beside
                ``evaluation_lambda``
``u_quadtree``  ``split_rate``, the product ``split_bits`` x lambda, formed
                from the lambda registers, and the first child of each node
                in the decision starting its sum from it
==============  ===============================================================

The product is 0, lambda, 2 x lambda or the registered 3 x lambda of the rate
term, selected into a register of 14 bits. It holds for the whole evaluation
and decision of the head slot, so it adds no logic to the decision's paths.
The first synthesis of the change muxed the running sum and the split rate
ahead of the adder by a compare of the node index, and the sums of levels 16
and 32 missed the clock by 56 ps at synthesis (ideal clocks). The first-child
flag of each level is therefore registered a cycle ahead in both polarities,
one copy per half add, as the level accumulator does, and the worst path at
synthesis is then +23.6 ps, against +25.9 ps in release 1.0.

13.2 Widths
-----------

No width changes. A split node's final cost is below its own best cost, so
the largest final cost of each level is that of release 1.0. Only the sum
that a decision compares grows, by at most 3 x 4,095 = 12,285, as given in
the following table (clamped lane costs of 65,535, the worst case).

=======  =========================================  ============  ==========
Level    Largest compared sum                       Value         Width
=======  =========================================  ============  ==========
16       4 x (65,535 + 5 x 4,095) + 12,285          356,325       19 bits
32       4 x (4 x 65,535 + 5 x 4,095) + 12,285      1,142,745     21 bits
64       4 x (16 x 65,535 + 5 x 4,095) + 12,285     4,288,425     23 bits
=======  =========================================  ============  ==========

13.3 Registers and scan
-----------------------

The change adds 48 registers, all in the VDD domain and on ``clk``: 8 of
``context_split_bits``, 2 of ``split_bits_read``, 12 in the scheduler, 14 of
``split_rate`` and 12 first-child flags. Each is a scan flop of its own
domain. They join the five VDD chains, each after the nearest flop of its
chain, so that the chains stay within one flop of each other. No chain
crosses the domain boundary.

13.4 Build as an ECO
--------------------

Release 1.1 is built on release 1.0's final routed database and keeps its
cells in place. The copy of the RTL with the patch is synthesized by the
release's script. The registers whose next state differs from release
1.0's synthesis are found by simulating both netlists on the same random
register values, and the patch holds the new registers, the fan-in cones of
the changed and new registers from the new netlist, and the data pins that
move to them: 48 registers, 466 logic cells and 68 pins. Release 1.0's
synthesis with the patch applied is proved equal to the new synthesis,
register by register, before the layout is touched.

The layout stage applies the same patch to the routed database. It removes
the 269 cells that drove only the moved pins, places the new cells in free
sites beside their connections with every release cell locked, stitches the
new registers into the VDD chains, repairs the new logic, routes the
touched nets again, repairs once more on the extracted wires and fills the
rows. No cell of release 1.0 moves, and the ports, pins and outline stay as
they are. The ECO's sign-off configuration holds these with a frozen table
that lists the removed cells as its only exceptions, and bounds the cells
added and the nets routed again by the size of the patch (run 8).

14 Two-lane derivative
======================

The derivative is release 1.1 with the two lanes that the requirements
plan: one 8x8 candidate cost per cycle, so that a refiner serves four
services. Its function is that of release 1.1, split rate included, and with
the same inputs its decision records equal those of the one-lane block. It
has its own outline and layout. It is release 2.0, and, with rows across
the boundary channel, release 2.1 (section 14.8).

14.1 Lanes and throughput
-------------------------

Each strip of 16 x 8 samples is issued once, in two cycles of four rows.
Lane 0 takes the left 8x8 block and lane 1 the right block. Both compute in
the same cycles, and lane 1 holds its cost in one more register at its
output (``LANE_STAGGER`` = 1), so a cost reaches the accumulator in every
cycle in z-order and each 16x16 quad is complete in four consecutive cycles.
The budget of a CTU is given in the following table.

==========================  ============  ===========================================
Phase                       Cycles        Note
==========================  ============  ===========================================
Evaluation                  12,800        200 candidates x 64 blocks, one cost a cycle
Reference load              512 to 1,024  slide or full reload, one beat per cycle
Drain and decisions         about 60      counted, although it overlaps the next load
Total                       <= 13,884     with a full reload
Budget                      14,700        four services at 30 frames per second
Margin                      816 (5.5%)    with a full reload
==========================  ============  ===========================================

In the workload run of the testbench, with a full reload for every CTU,
CTUs close 13,841 cycles apart (run 18), 859 cycles (5.8%) under the
budget. That is 17 cycles above evaluation and load, because the base seeds
of a CTU are read after its close, so that its first issue comes 16 cycles
after the close, and the next REF beat is taken 3 cycles after the last
issue. The drain and the decision walk (section 3.4) overlap the next
reference load of at least 512 cycles. The at most 64 decision records of a CTU leave at one every
second cycle, 128 cycles at most, within that load. A back end
that holds ``dec_ready`` low for longer than the load stalls the next
evaluation, as in release 1.0. The header, coefficient and source records of the next CTU take at
least 449 cycles of the fill stream, within the 12,800 cycles of an
evaluation.

The tag of a strip enters the delay line with the issue of its second row
half in cycle t. Lane 0's cost is on ``cost[0]`` in cycles t+10 and t+11 and
lane 1's on ``cost[1]`` in t+11 and t+12, and the accumulator adds them at
t+13 and t+14. Each lane reads its tag from its own tap of the line, at
depths 10 and 11. The latency to the add is therefore 13 cycles for lane 0
and 14 for lane 1 from the tag's entry, and 14 and 15 from the issue of the
strip's first row half, against the limit of 15 cycles. Lane 1 meets the
limit with no cycle to spare in the second count, so a stage added to either
lane must be taken out elsewhere in the same path. The decision latency, from the last fill beat
of a CTU to its first decision record, is 12,925 cycles with two lanes,
against 25,724 with one.

The level 16 accumulator now takes a child in every cycle, so its add,
compare and select close in one cycle. Release 1.0 was designed for this
rate (section 3.3), and the derivative's sign-off times the loop at SS.

With the same fill stream, and the same register writes made before each
CTU's header, the decision records equal those of the one-lane block. A
slot takes its service's lambda and context with the header (section 1.4),
so a write after a header acts from the next CTU of that service in both
blocks. A write between two headers can act on an earlier CTU of the
one-lane block, whose evaluation takes longer, and the records then differ
by design.

14.2 Window read and lane placement
-----------------------------------

One read of the eight window macros gives 1,024 bits, four rows of a
16-sample strip, and the source macros give 512 bits of the same rows. The
aligner rotates each row to the strip's samples, registers it and forms 16
residuals for each row against the source. Lane i takes residual columns 8i
to 8i+7, so the read is fanned out once, at the aligner, and each lane loads
half of its outputs. Both lanes compute in the same cycles, and lane 1
holds its cost in one more register, so that the costs reach the
accumulator one per cycle.

The aligner lies in the middle of the fence, between the two window groups
and below the source macros. Lane 0 is placed between the west window group
and the aligner, and lane 1 between the aligner and the east window group,
each at the mouth of its window group's pin channel. The floorplan places
cells by region only, and the lanes find these places by their connections.
At the first placement of the derivative (run 10) the registers of lane 0
have their centre at x = 94 um and those of lane 1 at x = 208 um, on a core
305.8 um wide, with the window groups at x = 0 to 88 um and 218 to 306 um.

14.3 Outline
------------

The outline is derived as in section 10.1, from the derivative's synthesis.
The areas are given in the following table (run 10).

==================================  ===========
Item                                Area (um2)
==================================  ===========
Cells from synthesis                9,099.9
Growth of flops into scan flops     1,085.9
Taps, estimated                     310.0
Macros, as placed                   18,162.5
Total                               28,658.3
==================================  ===========

At 46% utilization the core needs 28,658.3 / 0.46 = 62,300 um2, which in a
3:2 rectangle on the row and site grid is 305.8 um by 203.85 um (62,337
um2). With the margin of 2.16 um on each side the die is 310.122 um by
208.170 um, which is 64,558 um2. This die area is the derivative's outline
goal. Release 1.0's die is 297.972 um by 200.070 um (59,615 um2).

14.4 Regions and pins
---------------------

The regions are those of section 10.2 on the larger core, as given in the
following table.

================  ===================  ==========================================================
Region            Place                Contents
================  ===================  ==========================================================
VDD strip         y 0 to 49.95         fill receiver at the west end, energy and seed macros
                                       flush south, accumulator and decision output at the east
                                       end, register port and ``ca_clamp`` at the centre pins,
                                       the domain clock gate in the top row
Boundary channel  y 49.95 to 54        always-on routing only and no cell; no rows in release 2.0,
                                       15 core rows under a hard placement blockage in release
                                       2.1 (section 14.8)
VDD_CA fence      y 54 to 203.85       both lanes, the aligner, the twelve window and source
                                       macros and every other cell of ``u_ca``
================  ===================  ==========================================================

The window groups stand in the north-west and north-east corners and the
source block at the north centre, as in section 10.3. The channels are sized
by the same rule and come out at 10.0 um (window), 10.9 um (source) and 10.0
um (energy and seed). The north row of macros takes 253.3 um, which leaves
26.2 um on each side of the source block. All 492 pins stay on the south
edge in the order of section 10.4, placed again on the wider edge. No VDD
cell, buffer included, is placed in the fence.

14.5 Scan
---------

Two lanes bring the flops of the domain (7,228) close to those of the VDD
strip (7,668), so the eight scan ports split four and four. Ports 0 to 3
serve VDD and ports 4 to 7 VDD_CA, and ``scan_out[7:4]`` leave the domain
through the clamps. The chains hold 1,917 flops each in VDD and 1,807 in
VDD_CA (run 10). With the three domain chains of release 1.0 the domain
chains would be 2,410 flops long, 26% longer than the VDD chains, and the
shift would take that much longer. The port count of VDD_CA is the constant
``CA_SCAN_CHAINS`` of ``trf_pkg``. No chain crosses the domain boundary.

14.6 Clock tree
---------------

The tree is built as in section 10.5. The core is 12.1 um wider and 8.1 um
taller than release 1.0's, so with the clock pin at the centre of the south
edge the farthest sinks in the north corners are about 14 um farther away.
That is estimated at about 12 ps at SS on the M6 and M7 trunk. Release 1.0
reached 320.8 ps at SS on the routed database, with the macro clock pins
and both branches counted and no derate, and 350 ps is the limit. The VDD_CA
branch still starts at the domain clock gate in the top row of the VDD strip
and uses VDD_CA buffers only. In the derivative's final layout (run 11) the
gate ``u_ca_ctrl.u_icg.u_cell`` (ICGx3) is placed at x 154.494, y 51.840 um
of the die, in region VDD_STRIP, and the branch's first buffer
``clkbuf_0__07739_`` (BUFx12f) at x 160.110, y 56.430 um, in region
VDD_CA. After the tree of the first pass (run 11), on wires estimated from
placement, the largest insertion delay at SS is 311.0 ps to a register of
lane 0 and 310.0 ps to a window macro. The own script measures it again on
the routed database.

On the routed database the largest delay at SS is 310.3 ps, 10.5 ps below
release 1.0's, although the sinks are farther away. The farthest sinks do
not set it in either layout. In release 1.0 the latest pin is a source
macro, whose clock buffer copies the cell of its nearest leaf, a BUFx4, and
takes 87 ps to drive the macro pin. The tree builder gives the larger
fence of the derivative BUFx8 leaves, so every macro buffer is a BUFx8 or
BUFx12f, and the latest pin is a register of the strip behind eight
buffers. At FF the derivative is 4.5 ps later than release 1.0 (195.3
against 190.8 ps). The record of the release run gives the comparison.

14.7 Power grid and IR drop
---------------------------

The grid of section 10.6 is kept, with the same widths and pitches, over the
larger regions. The bumps on the 50 um grid give 3 VDD, 9 VDD_CA and 12 VSS
bumps over the derivative's outline, as in release 1.0.

Release 1.0 took 106.2 mW at TT in the full-refine window (run 6), of which
38.0 mW is the macro estimate (36 mW on VDD_CA, 2 mW on VDD) and 68.2 mW is
logic. Its drops were 1.56% on VSS, 1.29% on VDD_CA and 0.96% on VDD at 0.70
V, against 2.4%. Static drop scales with current on an unchanged grid, so
the grid holds while the derivative's power stays below 2.4 / 1.56 = 1.54
times release 1.0's, about 163 mW, with VSS the first rail to reach the
limit. The second lane adds a lane's logic on VDD_CA, and the macro
estimate does not change.

The first full pass (run 11) measures 117.8 mW at TT over the full-refine
window below, 1.11 times release 1.0's, of which 74.5 mW is in the
macros (*estimate*). The drops are 1.79% on VDD_CA, 1.75% on VSS and 1.19%
on VDD, against 2.4%.

Full-refine power is taken over the window of the workload run in which both
lanes evaluate a CTU while the next CTU's coefficient and source records
arrive at one beat per cycle, from the first coefficient beat of CTU 3 to
the last beat of its source record. The header is left out, because its
seed beats are taken one in eight cycles and the lanes are still idle in
its first cycles. An own check of the project (``make dual-power-window``)
shows that in every cycle of that window both lanes are busy and a fill
beat is accepted.
The drop must hold 2.4% at 1x on VDD, VDD_CA and VSS, which is 3% at 1.25
times full-refine power.

14.8 Release 2.1: rows across the boundary channel
--------------------------------------------------

Release 2.0 is not signed off only because sign-off's placement check stops
with a range error on a core whose rows leave a gap below a fence, and the
boundary channel made by the floorplan's gap is such a gap. Release 2.1 is
the derivative with rows across the channel. Its RTL, bench, netlist,
outline, regions, macro places, pins, scan chains, taps, power grid and
every limit are those of release 2.0. Only the channel changes, and only for
the derivative (``channel_has_rows`` in ``flow/settings_dual.tcl``).
Releases 1.0 and 1.1 keep their layouts byte for byte.

The changes are given in the following table.

=====================  ===============================  =================================================
Item                   Release 2.0                      Release 2.1
=====================  ===============================  =================================================
Strip rows             rows 0 to 184, VDD               unchanged
Channel                no rows                          rows 185 to 199, core rows, under a hard placement
                                                        blockage over the whole channel
Fence rows             from row 200, VDD_CA             unchanged
Row boundary at y 54   the fence's VSS rail             the same VSS rail, shared by rows 199 and 200
Cells in the channel   none (no rows)                   none: no tap, filler, clock or repair buffer
Rails in the channel   none                             none
Grid above M1          release 2.0's                    unchanged
=====================  ===============================  =================================================

Rows alternate in orientation, so VSS lies on even row boundaries and VDD on
odd ones. The fence starts at row 200, an even boundary, so the rail at the
fence's bottom edge is VSS, and any rail of row 199 there would be VSS too.
With no cell in the channel, the wells of VDD and VDD_CA cells stay 4.05 um
apart.

The channel's rows are made once the grid is drawn (``add_channel_rows`` in
``flow/common.tcl``, called by the grid stage). The floorplan, its taps and
the grid are therefore those of release 2.0: rows 184 and 200 keep an edge
row's tap pattern, so every cell beside the channel has a tap within the
kit's distance along both of its wells, and the channel gets no tap. The
step checks that the channel's top row and the fence's bottom row
alternate, and that the blockage is hard. The domain clock gate stands in
row 184, the highest row below the strip region's top edge, and never in a
channel row. The filler step places no filler in the channel, because of
the blockage. Taps and fillers alone may be removed from the channel, with
their counts in the log; any other cell there stops the step with its name.

The plan gave the channel's rows M1 and M2 rails of VDD and VSS. A first
build of release 2.1 drew them (commit ``30ea6a2``, run 15). The rails need the
strip's straps to reach them, so the grid tool carried the strip's M5 VDD
straps 3.8 um across the channel and moved the ends of other straps near
it, and it stops on a rail left without a via (PDN-0179) unless the fence's
grid starts half a row inside the fence, whose horizontal straps must then
be moved back by hand. With that grid the global placer placed every cell
anew, and the clock tree followed. That build signed off, but with setup at
SS down from +91.5 to +77.0 ps and the insertion delay at SS up from 310.3
to 343.1 ps, 6.9 ps below the limit. A probe on release 2.0's databases
showed that the rows and the blockage alone move no cell in global
placement and leave the tree as it is (311.0 ps at the tree step), so the
rails and the straps that reach them moved the layout. Rails in rows that
hold no cell feed nothing, so release 2.1 makes the rows after the grid and
leaves them without rails, which keeps release 2.0's grid above M2 and its
margins (*Squaresail-TRF design review*, row DR-20).

The project's floorplan rules check, on the placed and the final layout,
that the channel's 15 rows lie under a hard blockage and that no instance
stands in the channel. The clearing step's own case (``make
check-channel-clear``) removes a tap and a filler put into the channel and
stops on a logic cell moved there.

14.9 Release 2.2: manufacturing test
------------------------------------

Release 2.2 adds stuck-at test patterns for the derivative, made on release
2.1's final netlist, and its power and IR drop in reuse and shift. Its RTL,
netlist, layout and limits are release 2.1's, and the final DEF is run 16's
byte for byte.

The block is tested by full scan over its eight chains (section 14.5). Each
pattern loads the chains with ``scan_en`` at 1 and both clocks at 10 ns on
shared edges, applies one capture pulse of one clock with ``scan_en`` at 0,
and unloads the chains while the next pattern is loaded. The pins are set
as given in the following table.

=================================  ================  ==============================  ==========================================
Pin                                Shift             Capture                         Reason
=================================  ================  ==============================  ==========================================
``clk``, ``reg_clk``               10 ns, shared     one pulse of one clock, the     paths between the two clocks are not
                                   edges             other held at 0                 timed for one edge
``scan_en``                        1                 0                               selects the scan path, opens the scan
                                                                                     clamp and the domain clock gate
``rst_n``                          1                 1, or 0 across the pulse in a   the synchronizers are outside the chains
                                                     reset pattern of ``clk`` or     and must be released at each capture
                                                     ``reg_clk``
``reg_rst_n``                      1                 1, or 0 across the pulse in a   as ``rst_n``
                                                     reset pattern of ``reg_clk``
``scan_in[7:0]``                   chain data        not used                        .
``ca_clamp``                       free              free                            feeds only the clamp register, a scan
                                                                                     flop
Other inputs                       free              free                            .
=================================  ================  ==============================  ==========================================

A reset pattern pulls its reset low after the load and releases it after
the capture pulse has fallen, so the synchronous reset gates of the
registers are tested. The outputs are strobed before the capture pulse, and
the inputs change only outside it. The domain clock gate passes the clock
in shift through its test enable, which is ``scan_en``, and follows its
functional enable in capture.

A set-up sequence comes before the first pattern: ``rst_n`` and
``reg_rst_n`` low with ``scan_en`` and ``ca_clamp`` at 0 for 8 cycles of
both clocks at 10 ns, then 16 cycles with both released. The six flops of
the three reset synchronizers are the only flops outside the chains,
because no scan flop of the kit has an asynchronous clear. After the
set-up they hold 1, and the shift of every pattern keeps them there. The
restart of the domain to ``ca_ready`` takes 9 cycles and is over within the
set-up, although every register it uses is loaded by each pattern anyway.
The memories are black boxes to the patterns. Their contents are not
tested, their outputs are unknown, and their inputs are not observed.

The patterns are made by the project's own test generator (``dft/``). It
reads each cell's function from the kit's Liberty, places a stuck-at 0 and
a stuck-at 1 on every pin of every standard cell but the tie cells, and
collapses equal faults. A parallel-pattern fault simulator in C++ takes 64
patterns a word, first on random patterns and then on the patterns that a
SAT solver (python-sat) finds for each remaining fault in its cone. The
seeds are fixed, so a run repeats exactly. Each fault ends in one class.

==============  ======================================================================
Class           Meaning
==============  ======================================================================
detected        a capture pattern shows it at a strobed output or an unloaded flop
chain           the chain test shows it, because it breaks the shift path or a clock
undetectable    a SAT proof shows it untestable even with every held pin, the capture
                clock and every memory output free and every memory input observed
                (unused, tied or redundant)
untestable      testable only with a held pin free (hold) or through a memory
                (memory), or for another cause of the protocol (other)
aborted         the solver reached its conflict budget
==============  ======================================================================

Test coverage is the detected and chain faults over all faults but the
undetectable ones, and fault coverage is the same over all faults. The
specification's target is 95% test coverage at stuck-at.

Release 2.2's 1,563 patterns reach 84.63% test coverage and 78.71% fault
coverage (run 17), short of the target. The gap is the memories, which
hide 64,550 faults from the patterns, and *Squaresail-TRF test report*,
section 4, names the change that would recover them. That change of RTL
and layout is left to a later release.

14.10 Slot decision, register port after rst_n, hand-off UPF
------------------------------------------------------------

A slot is decided once, a register access caught by ``rst_n`` is performed
again after the reset, and the hand-off UPF binds to the flat netlists.
Releases 2.3 and 2.4 bring these to the derivative, and release 2.4 brings
them to the one-lane block (section 15). Outline, regions, macro places,
pins, chains, grid and limits are release 2.1's. The settings are given in
the following table.

========================  ==========================================================
Item                      Setting
========================  ==========================================================
Slot decision             Each slot has a decided flag, set when its walk ends and
                          cleared when the slot opens. The head starts a slot only
                          when it is occupied, closed and not decided
                          (``dual/slot_decided.patch``).
Register port after       While the core reset is seen in ``reg_clk``, no
``rst_n``                 acknowledge is taken, an acknowledged request that is
                          still raised returns to wait with its request raised, and
                          the reset clears the done synchronizer
                          (``dual/reg_reset.patch``).
Acknowledge               An access whose ``reg_req`` was seen at 0 while it waited
                          ends without acknowledge, and the port returns to idle
                          (``dual/reg_reset_next.patch``).
Hand-off UPF              Written from the final database: PD_CA lists every cell
                          of the fence group by its flat name, taps and fill left
                          out, and each clamp strategy names the clamp gates' data
                          pins and the net at their enable pins.
Scan chains               four VDD chains with the four decided flags and the port
                          flag, and four VDD_CA chains
Workload figure           ``ctu_cycles`` is taken between the closes of CTUs 1
                          and 7, so it is the period of section 14.1.
Source block routing      30% less global route capacity on M4 to M6 over the
                          source banks and their channel
                          (``source_route_adjustment``)
Memory clock buffers      resized to BUFx8 at least by the ECO
                          (``memory_clock_least``)
ECO                       two rounds of slew and setup repair on the extracted
                          wires after the detailed route (``eco_route_rounds``)
========================  ==========================================================

A slot must be decided once because its CTU's last records can still wait
in the four-entry record queue and the output register after its walk has
ended. The head then moves on, and with ``dec_ready`` slow it comes round
to the same slot before the slot is released. A CTU that is evaluated
still holds its slot while it waits, so the REF beats of a later CTU wait
only for slots that will be evaluated and are not yet issued.

A register access is performed after the reset on the cleared registers
whether or not its acknowledge was already given, as *Squaresail-TRF
interface*, sections 2 and 8, require. The request and the address and
data fields stay in the ``reg_clk`` registers, which the core reset does
not clear, so the access after the reset is the same access. It is
acknowledged only while the request whose fields it took is still raised.
A requester that sees ``reg_ack`` at 0 during the reset may lower
``reg_req`` and raise its next request at once, so the port marks an
access whose ``reg_req`` it has seen at 0. That access ends without
acknowledge, and the port returns to idle, where it takes the next request
with its own fields once the core has dropped its acknowledge.

The hand-off netlists are flat, so a domain given as the instance ``u_ca``
binds to no cell of them, and the layout also powers from VDD_CA clock
repeaters below the domain clock gate, the memories' clock buffers and
repair and hold cells driven from the domain, which hold no ``u_ca.``
prefix. The UPF is therefore written from the fence, which is exactly the
set of cells powered from VDD_CA. Its check looks up every domain member
and isolation name in both netlists, compares PD_CA with the cells that the
final DEF connects to VDD_CA in both directions, and requires every net
that leaves the domain to end at a clamp pin whose gate takes the
strategy's enable with the stated sense.

The channel between the source banks carries the pins of all four banks,
both lanes' read buses and the hold buffers of the banks' inputs, and the
pin faces take more M5 and M6 tracks than the global router counts. The
global router therefore gives the banks and their channel 30% less capacity
on M4 to M6, and routes the excess round them. A memory's clock buffer is a copy of its nearest leaf, and
a BUFx4 copy beside a source memory can drive the macro pin later than the
350 ps limit of section 10.5 at SS, so the ECO resizes it on the routed
database, where it moves no cell. The ECO's detailed route can detour a net
that the ECO did not touch, so slew and setup are repaired again on the
extracted wires after it.

The bench runs ``backpressure`` and ``reset`` of the derivative end with
the cases of the three mends, because sign-off takes twelve runs at most.
``make dual-mend-checks`` runs the same cases alone. Each must fail with
its own line on the derivative's copy without its mend, and pass on the
mended copy, with two lanes and built with one. The bench also requires in
every run that ``reg_ack`` rises only for a request that is raised.

15 One-lane block of release 2.4
================================

15.1 Sources
------------

The one-lane block of release 2.4 has release 1.1's function and mends the
faults of slot decision and register port that release 2.3 and 2.4 mend in
the derivative (section 14.10). Its sources are release 1.1's patched copy
(section 13) with the derivative's three mend patches
(``dual/reg_reset.patch``, ``dual/reg_reset_next.patch`` and
``dual/slot_decided.patch``) and its own bench patch (``one/test.patch``)
on top, built in ``build/one`` by ``flow/one.mk``. It is signed off as level
``trf-one`` (``signoff/trf_one.toml``) against the locked limits of the
one-lane block, in the modes ``refine``, ``reuse`` and ``shift``, and it
supersedes releases 1.0 and 1.1 as the one-lane block.

The bench is release 1.1's, with the cases of the three mends and the
workload figure taken between the closes of CTUs 1 and 7. Sign-off takes
twelve runs at most, so the cases run at the end of ``backpressure`` and
``reset``, and ``make one-mend-checks`` runs each alone. Each must fail with
its own line on the copy without its mend and pass on the mended copy.

15.2 Layout
-----------

The block is laid out anew from its own synthesis, with release 1.0's
stages and settings and the changes given in the following table
(``flow/settings_one.tcl``).

========================  ==========================================================
Item                      Setting
========================  ==========================================================
Outline                   release 1.0's core of 725 rows of 5,438 sites
                          (``core_outline``), 293.652 x 195.750 um, and its die of
                          59,615 um2
Boundary channel          15 core rows under a hard placement blockage, as in the
                          derivative (section 14.8)
ECO                       two rounds of slew and setup repair on the extracted
                          wires after the detailed route (``eco_route_rounds``)
Hand-off UPF              written from the final database, as in section 14.10
========================  ==========================================================

The outline is held, rather than derived from the cell area at 46%
utilization, so that the footprint, the pin places and the bumps of the
one-lane block stay those that integration has, and the die stays within
the locked limits. Pins, macro places, regions, grid, chains and the clock
tree settings follow from the outline as in release 1.0, and the memory
clock buffers keep the copy of their nearest leaf (``memory_clock_least``
BUFx4).

15.3 Figures
------------

The figures of the one-lane block in its release run (run 21) are given
against release 1.0's (runs 6 and 7, recorded again in run 17) in the
following table.

==========================  ==============  ==============
Figure                      Release 1.0     Release 2.4
==========================  ==============  ==============
Cells at synthesis          48,381          47,276
Cell area (um2)             8,533           8,456
Setup at SS (ps)            +115.3          +75.2
Hold at FF (ps)             +11.0           +9.3
Clock insertion delay (ps)  320.8 at SS     282.8 at SS
Power at TT (mW)            106.2           105.9
Cycles per CTU (bench)      26,628          26,641
==========================  ==============  ==============

Synthesis gives 1,105 cells fewer than release 1.0, as release 1.1's copy
did (47,249). The setup slack is taken on release 1.1's decision sums
(section 13.1), which release 1.0 lacks.
