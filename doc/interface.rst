.. ===========================================================================
.. interface.rst                  Ports, records and registers of trf
.. ===========================================================================

==========================
Squaresail-TRF interface
==========================

This document specifies everything that is seen at the ports and registers of
the refiner ``trf``. A testbench written from it and from the reference model
must be able to predict every decision record and every register read.

It describes the one-lane block of release 2.4, which has the function of
release 1.1. Release 1.1 adds a split rate per service, the field
``split_bits`` of CONTEXT (sections 4.3, 6.2 and 6.3). In release 1.0 those
bits read 0 and writes to them are ignored, and every decision is that of
release 1.1 with ``split_bits`` at 0. Releases 1.0 to 2.3 depart from
sections 2, 6.3 and 8 where a slot's last records wait and where ``rst_n``
catches a register access (*Squaresail-TRF releases 1.0 to 2.3*, section
9).

1 Ports
=======

All signals are active high unless the name ends in ``_n``. Every port except
the clocks, the resets and the register port is synchronous to ``clk``. The
ports are listed in the following table.

================  ====  =====  ========  ===============================================
Port              Dir   Width  Clock     Function
================  ====  =====  ========  ===============================================
clk               in    1      .         core clock, 1.111 ns
rst_n             in    1      async     core reset, asserted asynchronously
reg_clk           in    1      .         register port clock, 10 ns, asynchronous to clk
reg_rst_n         in    1      async     register port reset
fill_valid        in    1      clk       fill beat valid
fill_ready        out   1      clk       fill beat accepted when both are high
fill_kind         in    2      clk       record kind of the beat
fill_last         in    1      clk       last beat of a record
fill_data         in    256    clk       beat payload
dec_valid         out   1      clk       decision record valid
dec_ready         in    1      clk       decision record taken when both are high
dec_data          out   128    clk       decision record
reg_req           in    1      reg_clk   register request (four-phase)
reg_ack           out   1      reg_clk   register acknowledge
reg_write         in    1      reg_clk   1 for a write, held with reg_req
reg_addr          in    12     reg_clk   word address, held with reg_req
reg_wdata         in    32     reg_clk   write data, held with reg_req
reg_rdata         out   32     reg_clk   read data, valid while reg_ack is high
ca_clamp          in    1      clk       1: clamps set, VDD_CA may be switched off
scan_en           in    1      .         scan shift enable, 0 in functional modes
scan_in           in    8      .         scan chain inputs
scan_out          out   8      .         scan chain outputs
================  ====  =====  ========  ===============================================

Both valid/ready ports follow the usual rules. A beat or record is transferred
in a cycle in which valid and ready are both high at the rising edge of
``clk``. Once ``dec_valid`` is high, ``dec_data`` is held and ``dec_valid``
stays high until the record is taken.

The block offers the next decision record only while its output register is
empty. After each record taken ``dec_valid`` is 0 for at least one cycle, so
records leave at most one every second cycle, also with ``dec_ready`` held
high.

``fill_ready`` depends only on the state of the block and never on a fill
input, because the two port budgets leave no time for a path from the fill
inputs to ``fill_ready`` within one cycle. Between records ``fill_ready``
therefore cannot follow the kind of the next beat, and the block sets it for
the kind that the record order expects next (section 3.8). A beat of any kind
is accepted when ``fill_ready`` is 1.

2 Resets
========

Each reset pin is asserted asynchronously and released synchronously inside
its own clock domain through a two-stage synchronizer. The effect of each
reset alone is given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - Reset
     - Effect
   * - ``rst_n``
     - Clears the core, the register file, the CTU slots, the counters and the
       VDD_CA domain, and sets the clamp register (section 7). ``fill_ready``
       falls as soon as ``rst_n`` falls. ``dec_valid`` falls at the first
       ``clk`` edge at which ``rst_n`` is low, and a record taken at that edge
       is void, as are all CTUs that the reset clears. Both stay 0 up to and
       including the second ``clk`` edge after ``rst_n`` rises.

       ``reg_ack`` falls as soon as ``rst_n`` falls and stays 0 up to the
       second ``reg_clk`` edge after ``rst_n`` rises. A register request that
       is pending when the reset starts, or is raised during it, is performed
       after the reset on the cleared register file and then acknowledged. A
       request that the core had already performed is performed again. The
       handshake in the ``reg_clk`` domain is not reset, so an access whose
       ``reg_req`` is still high when the reset starts is performed again
       after it and then shows ``reg_ack`` at 1 again, until ``reg_req``
       falls. If ``reg_req`` falls first, it is performed again without
       acknowledge, and the next request is served after it.
   * - ``reg_rst_n``
     - Clears only the register port handshake in the ``reg_clk`` domain. The
       register file keeps its contents. ``reg_ack`` falls as soon as
       ``reg_rst_n`` falls. An access in progress is performed once or not at
       all, and it is not acknowledged. A request raised after the release
       waits until the core has dropped the acknowledge of the interrupted
       access, and is then served normally.

The first fill beat can be accepted at the third ``clk`` edge after ``rst_n``
rises, and a register request can be raised in the first ``reg_clk`` cycle
after either reset pin rises. Source and reference beats also wait for the restart
of the VDD_CA domain (section 7).

3 Fill stream
=============

3.1 Records
-----------

A record is a sequence of beats of one kind, closed by a beat with
``fill_last`` set. The kind is taken from the first beat of the record. The
record kinds are listed in the following table.

==========  ====  =================  ==========================================
fill_kind   Name  Beats              Content
==========  ====  =================  ==========================================
0           HDR   9                  CTU header: one field beat, eight seed beats
1           COEF  256                64 coefficient blocks of 8x8, four beats each
2           SRC   128                source CTU, 64 rows of 64 samples
3           REF   1,024 or 512       reference windows: full reload or a slide
==========  ====  =================  ==========================================

3.2 Order of records
--------------------

The records of one CTU arrive in the order HDR, COEF, SRC, REF, and all of
them arrive before the next HDR. A CTU whose header has ``reuse_only`` set
carries HDR and COEF only. A REF record is a full reload (1,024 beats) when the
header has ``reload`` set, and a slide (512 beats) otherwise.

The block keeps the kind of record that it expects next. A HDR opens a CTU,
which then expects COEF, SRC and REF in turn, or nothing more after the COEF
of a reuse-only CTU. The CTU is closed when its last expected record ends, and
no CTU is then open until the next HDR. A HDR is always in order. A HDR that
arrives while a CTU is still open closes that CTU early, and the CTU is
decided from the prediction with reason ``malformed``. Its missing records
are not counted in RECORDS_BAD, and a missing COEF record leaves its energies
at zero.

A record is malformed in the cases given in the following table. Each
malformed record is counted once in RECORDS_BAD.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Case
     - Handling
   * - Out of order: a COEF, SRC or REF record of another kind than the
       expected one, or with no CTU open
     - Accepted and dropped as a whole. The expected kind does not change.
   * - Short: ``fill_last`` before the expected last beat
     - The beats up to ``fill_last`` are taken, and the expected kind moves on
       as for a complete record.
   * - Long: no ``fill_last`` on the expected last beat
     - The expected beats are taken and the further beats up to ``fill_last``
       are dropped. The expected kind moves on as for a complete record.

A malformed record sets reason ``malformed`` on the CTU that is open when it
arrives, or on the new CTU for a HDR, and has the effects given in the
following table.

====  ========================================================================
Kind  Effect
====  ========================================================================
HDR   The seeds of beats that were not received read as vector 0, direction 0.
COEF  All energies of the open CTU are zero.
SRC   The open CTU loses the source that it has received. Its own SRC record
      can still follow when the malformed record came before it.
REF   The windows become not valid, also when no CTU is open.
====  ========================================================================

With no CTU open, an out-of-order COEF or SRC record is only counted.

3.3 Header record
-----------------

The field beat (beat 0) carries the fields in the following table. Bits not
listed are ignored.

=========  ===========  =====================================================
Bits       Field        Meaning
=========  ===========  =====================================================
1:0        service      service index 0 to 3, selects the service context
9:2        ctu_x        CTU column in the picture
17:10      ctu_y        CTU row in the picture
18         reload       1: the REF record is a full reload; 0: a slide
19         reuse_only   1: no SRC or REF follows, the CTU is decided from the
                        prediction
35:20      dct_field    field DCT flag of each macroblock, bit m for
                        macroblock m
51:36      ctu_tag      copied into every decision record of the CTU
=========  ===========  =====================================================

Beats 1 to 8 carry 64 seed words. Word i (0 to 7) of beat j (1 to 8) is bits
32i+31 to 32i and is seed number 8(j-1)+i. Seed number 4m+n is seed n (0 to 3)
of macroblock m. The seed word is laid out as follows.

=========  ===========  =====================================================
Bits       Field        Meaning
=========  ===========  =====================================================
11:0       vx           horizontal vector, two's complement, whole samples
23:12      vy           vertical vector, two's complement, whole samples
24         dir          0: forward window, 1: backward window
31:25      .            ignored
=========  ===========  =====================================================

Seeds are stored as received. The seed memory takes one word per cycle, so
each seed beat is held for at least eight cycles (``fill_ready`` is 0 for at
least seven of them) and a header takes at least 65 cycles.

3.4 Block and macroblock numbering
----------------------------------

The 64 blocks of 8x8 samples in a CTU are numbered k = 0 to 63 in z-order.
With the block's column ``bx`` and row ``by`` (0 to 7, in units of 8
samples), k interleaves their bits as (by2 bx2 by1 bx1 by0 bx0). Macroblock m
(0 to 15) holds blocks 4m to 4m+3, so macroblocks are also in z-order.

3.5 Coefficient record
----------------------

Beat b carries rows 2(b mod 4) and 2(b mod 4)+1 of the dequantized DCT
coefficients of block k = b/4. Coefficient (row v, column u) of the beat's
first row is bits 16u+15 to 16u, and of its second row bits 16(8+u)+15 to
16(8+u), as 16-bit two's complement numbers.

For each block the coefficient ingest computes

* the low-band energy ``low``, the sum of the absolute values of the
  coefficients with v < 4 and u < 4, except (0, 0), saturated at 16,383;
* the high-band energy ``high``, the sum of the absolute values of all other
  coefficients, except (0, 0), saturated at 16,383;
* the field-residual class ``class`` = 2 x ``dct_field[m]`` + (``high`` >
  ``low``), where m = k/4.

3.6 Source record
-----------------

Beat b carries samples 32(b mod 2) to 32(b mod 2)+31 of source row b/2.
Sample i of the beat is bits 8i+7 to 8i, unsigned.

The block holds two source buffers, and consecutive in-order SRC records go to
alternate buffers, also when a record's beats are dropped or it is malformed.

3.7 Reference record
--------------------

Each direction (forward, backward) has a window of 128 x 128 samples. Window
column 0 is picture column 64 ``ctu_x`` - 32 and window row 0 is picture row
64 ``ctu_y`` - 32. The sender pads samples beyond the picture edge.

In a full reload, beat b carries direction b/512, window row (b/4) mod 128
and window columns 32(b mod 4) to 32(b mod 4)+31. In a slide, the window moves
64 samples to the east. Beat b carries direction b/256, window row (b/2) mod
128 and the new window columns 64+32(b mod 2) to 64+32(b mod 2)+31. Sample i
of a beat is bits 8i+7 to 8i.

An in-order slide moves the window also when its beats are dropped or it is
malformed. The windows then stay not valid until the next complete full
reload (section 7).

3.8 Flow control
----------------

Between records, the first beat of the next record waits as a beat of the
expected kind would, whatever its own kind. With no CTU open the expected kind
is HDR. ``fill_ready`` is 0 in the cases given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Beat
     - ``fill_ready`` is 0
   * - Any first beat
     - while a HDR that closed an open CTU early waits for a free slot, and in
       the cycle after a HDR field beat is accepted
   * - First beat with no CTU open
     - while all four CTU slots are occupied
   * - HDR seed beat
     - for the 8 cycles in which its words are written, and longer while the
       seed memory is read or while its HDR waits for a free slot
   * - COEF beat
     - while energy records wait for the energy memory, which the decision
       walk reads first
   * - SRC beat
     - during the restart of the VDD_CA domain (section 7), and while a CTU
       that is closed, will be evaluated and reads the buffer that the record
       fills (section 3.6) has not yet issued its last candidate
   * - REF beat
     - during the restart of the VDD_CA domain, and while an earlier CTU that
       is closed and will be evaluated has not yet issued its last candidate

A HDR that finds a CTU open is therefore accepted without a free slot. It
closes that CTU, and its seed beats wait until a slot is freed. While the
clamp register is 1, SRC and REF beats never wait. Dropped beats, those of an
out-of-order record and those after the expected last beat, never wait, also
during the restart.

4 Candidates and costs
======================

4.1 Candidate list
------------------

Every evaluated CTU is searched with exactly 200 candidates, c = 0 to 199.
Candidate c has base b = c / 25 and offset (ox, oy) with ox = (c mod 5) - 2
and oy = ((c / 5) mod 5) - 2. Base b is seed number 16(b/2) + (b mod 2), which
is seed 0 or 1 of the first macroblock of quadrant b/2. The candidate's vector
is the base vector plus the offset, each component clipped to -32 to +31, and
its direction is the base's. The rate of candidate c is ``|ox| + |oy| + 1``.

4.2 Block cost
--------------

For candidate c and block k, the residual is the source block minus the
reference block of the candidate's direction, displaced by the candidate's
vector. The SATD is the sum of the absolute values of the 8x8 Hadamard
transform of the residual (unnormalized, any row order), then (sum + 2) >> 2.
It is at most 32,640.

4.3 Node costs and decisions
----------------------------

A node is a square of 8, 16, 32 or 64 samples in the quadtree of the CTU. Its
cost for candidate c is the sum of the SATD of its blocks plus lambda x rate(c),
where lambda is the CTU's (section 6). The best cost of a node is the least
cost over all candidates. On equal costs the lower candidate index wins. No
sum can reach 2^24, so none is limited, and a final cost is at most 64 x
32,640 + 4,095 x 5 = 2,109,435.

The decision is made from the bottom up. A block's final cost is its best
cost. A larger node is split when the sum of the final costs of its four
children plus ``split_bits`` x lambda is strictly less than its own best cost,
and its final cost is then that sum plus ``split_bits`` x lambda. Otherwise it
is kept whole with its best cost and best candidate. ``split_bits`` and lambda
are those of the CTU's slot (section 6.3). In release 1.0 the split rate is 0:
a node is split when the sum of its children's final costs alone is below its
best cost, and its final cost is that sum.

A final cost is never larger than the node's own best cost, so the bound
above also holds for final costs. The largest sum that a decision compares is
that of four children at their largest plus 3 x 4,095 = 12,285.

4.4 Prediction
--------------

A CTU that cannot be evaluated is decided from its energies and seeds. From
the top down, a node larger than 8x8 is split when the sum of ``high`` over its
blocks exceeds the sum of ``low``, or when any of its blocks has class 3. The
vector of each coding unit is seed 0 of the macroblock that holds its top-left
sample, as received. Its cost is 0 and its candidate index is 255. With all
energies at zero, as after a missing or malformed COEF record, no node is
split and the CTU gives one 64x64 unit.

5 Decision records
==================

Each coding unit of a CTU gives one record. The records of a CTU leave in
z-order of their top-left block, and CTUs leave in the order of their headers.
The record is laid out as follows.

=========  ============  ====================================================
Bits       Field         Meaning
=========  ============  ====================================================
1:0        service       from the header
9:2        ctu_x         from the header
17:10      ctu_y         from the header
33:18      ctu_tag       from the header
36:34      cu_x          column of the unit's top-left block, 0 to 7
39:37      cu_y          row of the unit's top-left block, 0 to 7
41:40      cu_size       0: 8x8, 1: 16x16, 2: 32x32, 3: 64x64
42         dir           direction of the vector
54:43      vx            horizontal vector, two's complement
66:55      vy            vertical vector, two's complement
90:67      cost          final cost, 0 for a predicted unit
98:91      candidate     best candidate, 255 for a predicted unit
99         last          1 on the last record of the CTU
100        predicted     1 when the CTU was decided from the prediction
101        reuse         reason: the header had ``reuse_only`` set
102        clamped       reason: the clamps were set before the CTU's costs
                         were complete
103        no_source     reason: the CTU's source was not valid
104        no_window     reason: the reference windows were not valid
105        malformed     reason: a record was malformed or missing
127:106    .             0
=========  ============  ====================================================

A CTU is evaluated when none of the reasons applies, and decided from the
prediction otherwise. Each reason that applies is set, as follows.

* ``reuse`` is set when the header has ``reuse_only`` set. A reuse-only CTU
  carries no other reason except ``malformed``.
* ``clamped`` is set for a CTU without ``reuse_only`` when the clamps are set
  (section 7) in any cycle from its close until the capture of its last block
  cost. For a CTU that is decided from the prediction for another reason, the
  period ends when its decision walk starts, before its first record is
  offered. A CTU that the clamps catch in flight carries ``clamped`` alone.
* ``no_source`` is set for a CTU without ``reuse_only`` when its own SRC
  record did not arrive in order and complete, or when its source was lost
  before the close, to the clamp register or to an out-of-order SRC record.
* ``no_window`` is set for a CTU without ``reuse_only`` when the windows are
  not valid at its close (section 7).
* ``malformed`` is set when a malformed record arrives while the CTU is open,
  when its HDR is malformed, or when the next HDR closes it early (section
  3.2).

6 Register port
===============

6.1 Handshake
-------------

The register port is four-phase. The requester sets ``reg_write``,
``reg_addr`` and ``reg_wdata``, then raises ``reg_req`` and holds all of them
until ``reg_ack`` is 1. The block performs the access in the ``clk`` domain
and raises ``reg_ack``. For a read, ``reg_rdata`` is valid while ``reg_ack``
is 1. The requester then lowers ``reg_req``, and the block lowers ``reg_ack``.
A new request may start once ``reg_ack`` is 0.

6.2 Register map
----------------

Addresses are word addresses. Reads of an address not listed return 0 and
writes to it are ignored. Unused bits read as 0. The registers are listed in
the following table.

=============  ==============  ====  ===========  ====================================
Address        Name            Type  Reset        Content
=============  ==============  ====  ===========  ====================================
0x000          ID              RO    0x54524601   block identifier
0x001          STATUS          RO    0x00000006   domain and slot state
0x002          CTUS_DONE       RC    0            CTUs decided, 16 bits, wraps
0x003          CTUS_PREDICTED  RC    0            CTUs decided from the prediction, 16 bits, wraps
0x004          BEATS_DROPPED   RC    0            SRC and REF beats dropped while clamped, saturates at 0xFFFF
0x005          RECORDS_BAD     RC    0            malformed records, saturates at 0xFFFF
0x010-0x013    CONTEXT[s]      RW    0            service s: [5:0] qp, [9:8] split_bits
0x040-0x07F    LAMBDA[q]       RW    0            lambda for qp q: [11:0]
=============  ==============  ====  ===========  ====================================

RC registers are read-only and cleared by a write of any value. CTUS_DONE
counts a CTU when its last decision record is taken, and CTUS_PREDICTED does
the same for a CTU decided from the prediction. BEATS_DROPPED counts every SRC
and REF beat accepted while the clamp register is 1, in order or not.
RECORDS_BAD counts each malformed record once (section 3.2).

``split_bits`` of CONTEXT is the split rate of the service in units of
lambda, 0 to 3 (section 4.3). It was added in release 1.1. In release 1.0
bits 9:8 of CONTEXT read 0 and writes to them are ignored.

STATUS holds ``ca_ready`` in bit 0, ``ca_idle`` in bit 1, the clamp register
in bit 2 and the occupancy of CTU slots 0 to 3 in bits 7 to 4. ``ca_idle`` is
1 when no CTU is in flight (section 7). A closed CTU that waits for its
evaluation is not in flight and leaves ``ca_idle`` at 1.

6.3 Contexts and CTU slots
--------------------------

Each HDR takes the next of four CTU slots in turn, starting with slot 0 after
``rst_n``. The slot keeps the header
fields, the energies, the seeds, lambda = LAMBDA[CONTEXT[service].qp] and
CONTEXT[service].split_bits. Both are read from the registers as they stand in
the cycle after the one in which the header's field beat is accepted. A write
to CONTEXT or LAMBDA never changes a CTU already in a slot. A slot is freed when the last record of its
CTU has been taken, and the waits for a free slot are given in section 3.8.

7 Clamp and the VDD_CA domain
=============================

The clamp register samples ``ca_clamp`` at every ``clk`` edge, so it follows
the pin one edge later. Setting it sets the clamps and takes the VDD_CA domain
into reset with its clock stopped. The clamps stay set while the clamp
register is 1 and during the restart that follows, until ``ca_ready`` is 1.
While the clamp register is 1:

* SRC and REF beats are accepted without waiting, dropped and counted in
  BEATS_DROPPED. A beat is dropped when the clamp register is 1 in the cycle
  in which it is accepted, that is when ``ca_clamp`` was 1 at the edge before.
* Both source buffers and the windows become not valid.
* HDR and COEF records are taken as usual.

While the clamps are set no evaluation starts. A CTU is in flight from its
first candidate issue until its last block cost has been captured by the
quadtree accumulator. A CTU that is in flight, or closed and waiting for its
evaluation, when the clamps are set is decided from the prediction with
reason ``clamped`` (section 5).

When the clamp register returns to 0, the domain clock runs for 8 cycles with
the domain in reset. The reset is then released, and 2 cycles later the clamps
are released and ``ca_ready`` is set. ``ca_ready`` is thus set at the 11th
``clk`` edge after the edge that clears the clamp register, and the first SRC
or REF beat can be accepted at the 12th. Until then SRC and REF beats that are
kept wait,
and so does the first beat of any record while SRC or REF is the expected kind
(section 3.8). After ``rst_n`` the clamp register is 1 until the third ``clk``
edge after ``rst_n`` rises, and the same sequence runs once it is 0.

The board keeps VDD_CA up for at least 2 cycles after it raises ``ca_clamp``,
and brings VDD_CA up at least 2 cycles before it lowers ``ca_clamp``.

A source buffer is valid after an in-order SRC record that arrived complete
with no beat dropped, until the clamp register clears it. The windows are
valid after a complete full reload, and a complete slide keeps them valid only
when they were valid before it. A REF record that lost any beat, to the clamps
or by being malformed, an out-of-order REF record and the clamp register leave
them not valid.

8 Where requests meet
=====================

The following table gives the outcome wherever two requests can meet on one
resource. Where the outcome depends on a cycle that is not visible at the
ports, either outcome may be seen, and the order is free.

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - Case
     - Outcome
   * - CONTEXT or LAMBDA write against a HDR
     - A write acknowledged before the field beat is accepted applies to the
       CTU, lambda and ``split_bits`` alike, and a write requested after it
       does not. Between the two the
       order is free (section 6.3).
   * - RC clearing write against a counted event
     - An event in the cycle of the write is counted after the clear, so the
       register holds 1. Against the handshake the order is free.
   * - Register read against a changing STATUS or counter
     - The value in the cycle in which the core performs the read. Against the
       handshake the order is free.
   * - Register access against ``rst_n``
     - No acknowledge during the reset. The access is performed, or performed
       again, after the reset on the cleared registers (section 2).
   * - Register access against ``reg_rst_n``
     - Performed once or not at all, without acknowledge. The next request
       waits for the core to drop its old acknowledge (section 2).
   * - ``rst_n`` together with ``reg_rst_n``
     - The interrupted access is lost, and the next request is performed after
       both resets have ended.
   * - Fill beat or decision record against ``rst_n``
     - Not transferred. A record taken at the first edge of the reset is void
       (section 2).
   * - SRC or REF beat against a change of ``ca_clamp``
     - Dropped and counted when ``ca_clamp`` was 1 at the edge before the one
       that accepts it, and kept otherwise.
   * - Clamps against a CTU in flight
     - Decided from the prediction with reason ``clamped`` alone.
   * - Clamps against the end of a CTU's evaluation
     - ``clamped`` when the clamps are set no later than the cycle in which
       the last block cost is captured, evaluated otherwise. That cycle is not
       visible at the ports, so the order is free.
   * - Clamps against a closed CTU that waits for its evaluation, or a CTU
       closing while the clamps are set
     - Decided from the prediction with reason ``clamped``.
   * - Clamps against a CTU that is to be predicted for another reason
     - ``clamped`` is added when the clamps are set before its decision walk
       starts. The order is free.
   * - Clamps against a reuse-only CTU
     - No effect. The CTU carries ``reuse`` and never ``clamped``.
   * - Close of a CTU against a change of the clamp register
     - A CTU that closes in a cycle with the clamp register at 1 may carry
       ``no_source`` and ``no_window`` or not, and a CTU that closes at the
       edge that sets ``ca_ready`` may carry ``clamped`` or not. Either way
       the CTU is predicted, and the order is free.
   * - Record arriving while the clamp register is 1
     - HDR and COEF taken as usual. SRC and REF beats accepted without
       waiting, dropped and counted, and the buffers become not valid.
   * - SRC or REF beat during the restart
     - Waits until ``ca_ready`` when it is kept. A beat that is dropped
       (section 3.8) is taken at once.
   * - REF beat against earlier CTUs
     - Waits until every earlier CTU that is closed and will be evaluated has
       issued its last candidate, including a CTU not yet started.
   * - SRC beat against a CTU that reads its buffer
     - Waits until that CTU has issued its last candidate, including a CTU
       that is closed and not yet started.
   * - HDR against four occupied slots
     - With no CTU open the HDR waits until a slot is freed. With a CTU open
       it is accepted, closes that CTU, and its seed beats wait for the slot.
   * - HDR against an open CTU
     - The CTU is closed early and decided with reason ``malformed``, which is
       not counted in RECORDS_BAD.
   * - Out-of-order record against the open CTU
     - Dropped and counted once. The CTU is marked ``malformed`` and loses its
       energies, source or windows according to the record's kind (section
       3.2).
   * - First beat of a record against the expected kind
     - Waits as a beat of the expected kind would (section 3.8).
   * - Next evaluation against the decision walk of the previous CTU
     - The first candidate of a CTU is not issued until the previous CTU's
       walk has read its last node result.
   * - Seed or energy write against a read
     - The read goes first, and the fill beat waits.
