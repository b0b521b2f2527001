.. ===========================================================================
.. interface.rst                  Ports, records and registers of trf
.. ===========================================================================

==========================
Squaresail-TRF interface
==========================

This document specifies everything that is seen at the ports and registers of
the refiner ``trf``. A testbench written from it and from the reference model
must be able to predict every decision record and every register read.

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
stays high until the record is taken. ``fill_ready`` depends only on the
state of the block, and is computed for the kind that the record order
expects next. It does not depend on ``fill_valid`` or ``fill_kind``, because
the two port budgets leave no time for a path from the fill inputs to
``fill_ready`` within one cycle. A beat of another kind is accepted whenever
``fill_ready`` is 1.

2 Resets
========

Each reset pin is asserted asynchronously and released synchronously inside
its own clock domain through a two-stage synchronizer. The effect of each
reset alone is given below.

==========  ==================================================================
Reset       Effect
==========  ==================================================================
rst_n       Clears the core, the register file, the CTU slots, the counters and
            the VDD_CA domain. ``fill_ready`` and ``dec_valid`` are 0 from the
            cycle after ``rst_n`` falls until two ``clk`` cycles after it
            rises. ``reg_ack`` stays 0 while the core is in reset. A request
            that is pending on the register port when the core enters reset is
            held and completes after the core leaves reset, on the cleared
            register file. The VDD_CA domain then runs its restart sequence.
reg_rst_n   Clears only the register port handshake in the ``reg_clk`` domain.
            The register file keeps its contents. An access in progress is
            either performed once or not at all, and no acknowledge is given
            for it. The next request after the release is served normally.
==========  ==================================================================

Within two ``clk`` cycles after ``rst_n`` is released, ``fill_ready`` can be
1 again, so a fill beat may arrive in the first cycle after reset. Source and
reference beats wait until the VDD_CA domain is ready (section 7).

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

A CTU is closed when its last expected record ends (REF, or COEF for a
reuse-only CTU), or when the next HDR begins, whichever comes first. A record
that arrives when its kind is not the next expected one is malformed. It is
accepted and dropped as a whole, and counted in RECORDS_BAD.

A CTU that is closed by the next HDR before one of its expected records has
arrived is decided from the prediction with reason ``malformed``. A missing
COEF record leaves its energies at zero. The missing record itself is not
counted in RECORDS_BAD.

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
each seed beat is held for eight cycles (``fill_ready`` is 0 for seven of
them) and a header takes at least 65 cycles.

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

A malformed COEF record leaves every energy of its CTU at zero.

3.6 Source record
-----------------

Beat b carries samples 32(b mod 2) to 32(b mod 2)+31 of source row b/2.
Sample i of the beat is bits 8i+7 to 8i, unsigned.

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
where lambda is the CTU's (section 6). Sums saturate at 2^24 - 1. The best
cost of a node is the least cost over all candidates. On equal costs the lower
candidate index wins.

The decision is made from the bottom up. A block's final cost is its best
cost. A larger node is split when the sum of the final costs of its four
children is strictly less than its own best cost, and its final cost is then
that sum (saturated). Otherwise it is kept whole with its best cost and best
candidate.

4.4 Prediction
--------------

A CTU that cannot be evaluated is decided from its energies and seeds. From
the top down, a node larger than 8x8 is split when the sum of ``high`` over its
blocks exceeds the sum of ``low``, or when any of its blocks has class 3. The
vector of each coding unit is seed 0 of the macroblock that holds its top-left
sample, as received. Its cost is 0 and its candidate index is 255.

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
102        clamped       reason: the clamps were set while the CTU was due
                         for evaluation or in flight
103        no_source     reason: the source buffer was not valid
104        no_window     reason: the reference window was not valid
105        malformed     reason: one of the CTU's records was malformed
127:106    .             0
=========  ============  ====================================================

A CTU is evaluated when none of the reasons applies, and decided from the
prediction otherwise. Each reason that applies is set.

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
0x001          STATUS          RO    see below    domain and slot state
0x002          CTUS_DONE       RC    0            CTUs decided, 16 bits, wraps
0x003          CTUS_PREDICTED  RC    0            CTUs decided from the prediction, 16 bits, wraps
0x004          BEATS_DROPPED   RC    0            SRC and REF beats dropped while clamped, saturates at 0xFFFF
0x005          RECORDS_BAD     RC    0            malformed records, saturates at 0xFFFF
0x010-0x013    CONTEXT[s]      RW    0            service s: [5:0] qp
0x040-0x07F    LAMBDA[q]       RW    0            lambda for qp q: [11:0]
=============  ==============  ====  ===========  ====================================

RC registers are read-only and cleared by a write of any value. STATUS holds
``ca_ready`` in bit 0, ``ca_idle`` in bit 1, the clamp register in bit 2 and
the occupancy of CTU slots 0 to 3 in bits 7 to 4. ``ca_idle`` is 1 when no
CTU is in flight and no closed CTU is waiting for evaluation.

6.3 Contexts and CTU slots
--------------------------

Each HDR opens one of four CTU slots, which keeps the header fields, the
energies, the seeds and lambda = LAMBDA[CONTEXT[service].qp] as read in the
cycle the header's field beat is accepted. A write to CONTEXT or LAMBDA
therefore changes only CTUs whose header arrives after the write has been
acknowledged, and never a CTU already in a slot. A header waits (``fill_ready``
is 0) while all four slots are occupied. A slot is freed when the last record
of its CTU has been taken.

7 Clamp and the VDD_CA domain
=============================

``ca_clamp`` is registered once. Its register sets the clamps and takes the
VDD_CA domain into reset with its clock stopped. While it is 1:

* every fill beat is accepted; SRC and REF beats are dropped and counted in
  BEATS_DROPPED;
* both source buffers and the reference windows become not valid;
* a CTU that is in flight, or closed but not yet evaluated, is decided from the
  prediction with reason ``clamped``.

A CTU is in flight from its first candidate issue until its last block cost
has reached the quadtree accumulator.

When the clamp register returns to 0, the domain runs its clock for 8 cycles
in reset, leaves reset, releases the clamps 2 cycles later and is then ready
(``ca_ready``). The board keeps VDD_CA up for at least 2 cycles after it
raises ``ca_clamp``, and brings VDD_CA up at least 2 cycles before it lowers
``ca_clamp``. From the release of the clamp register until ``ca_ready``,
``fill_ready`` is 0 whenever the next expected record is SRC or REF, and
other beats are accepted. The same sequence runs after ``rst_n``.

An SRC or REF record that lost any beat, to the clamps or by being malformed,
leaves its buffer or window not valid. A slide revalidates nothing: only a
complete full reload makes the windows valid, and a slide keeps them valid
only when they were valid before it.

8 Where requests meet
=====================

The following table gives the outcome wherever two requests can meet on one
resource.

======================================  ====================================================
Case                                    Outcome
======================================  ====================================================
CONTEXT or LAMBDA write against a HDR   The slot takes the value in force in the cycle its
                                        field beat is accepted. The order between a write
                                        that is not yet acknowledged and a header is free.
Register access against ``rst_n``       No acknowledge in reset; a pending access completes
                                        after reset on the cleared registers.
Register access against ``reg_rst_n``   Performed once or not at all, without acknowledge.
Clamp against a CTU in flight           CTU decided from the prediction, flagged ``clamped``.
Record arriving while clamped           HDR and COEF processed; SRC and REF beats accepted,
                                        dropped and counted; the buffers become not valid.
SRC or REF beat during the restart      Waits until ``ca_ready``.
REF beat against earlier CTUs           Waits until the last window read of every earlier
                                        CTU that will be evaluated, including a CTU that
                                        is closed but not yet started.
SRC beat into a buffer being read       Waits until the CTU that reads it has issued its last
                                        candidate.
HDR with all slots occupied             Waits until a slot is freed.
Next evaluation against the decision    The first candidate of a CTU is not issued until the
walk of the previous CTU                previous CTU's walk has read its last node result.
Seed or energy write against a read     The read goes first; the fill beat waits.
======================================  ====================================================
