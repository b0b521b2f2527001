.. ===========================================================================
.. integration.rst                Integration datasheet of the trf block
.. ===========================================================================

=======================================
Squaresail-TRF integration datasheet
=======================================

1 Block
=======

Squaresail-TRF (``trf``) is the transcode refiner of an MPEG-2-to-HEVC
transcoder, delivered as one flat hard block in the ASAP7 kit. It takes a
256-bit fill stream of CTU records, searches 200 candidate vectors per 64x64
CTU with one SATD lane and sends one 128-bit decision record per coding unit
(*Squaresail-TRF specification*, section 1). The block is 297.97 x 200.07 um
and holds 48,395 cells at synthesis and 14 SRAM macros. It runs at 900 MHz
on ``clk`` (1.111 ns at SS, 0.63 V, 100 C) and has a register port on
``reg_clk`` (10 ns), which is asynchronous to ``clk``.

The block has three supplies. VDD feeds the always-on strip along the south
edge, VDD_CA feeds the SATD lane, the window aligner and the twelve window and
source memories in the fence to the north, and VSS is common. The board
switches VDD_CA off when every service runs reuse-only, and the block sets its
clamps through ``ca_clamp`` before that (section 7).

The block is **not signed off**. Its full sign-off (run 6) passes every
check but the placement check, which gives no verdict on this block because
of a fault of the check (section 12). The figures of this datasheet come
from run 6, the layout of commit ``7d1e5ef``, unless another run is named
beside them. Figures marked *estimate* rest on the typical-only memory views
or on the macro power estimates (section 12).

2 Modes and corners
===================

The block has three modes, which are fixed names in its constraints and
timing models (*Squaresail-TRF specification*, section 8). They are given in
the following table.

======  ===========  ===================================  =========================
Mode    Supplies on  Fixed inputs                         Clocks
======  ===========  ===================================  =========================
refine  VDD, VDD_CA  ``scan_en`` 0                        ``clk`` 1.111 ns,
                                                          ``reg_clk`` 10 ns
reuse   VDD          ``scan_en`` 0, clamp register at 1   as in refine
shift   VDD, VDD_CA  ``scan_en`` 1                        ``clk`` and ``reg_clk``
                                                          10 ns
======  ===========  ===================================  =========================

The corners of the kit are given in the following table. The layout is
repaired at SS and FF, sign-off times every mode at all three corners, and
power and IR drop are taken at TT.

======  =======  ===========
Corner  Supply   Temperature
======  =======  ===========
SS      0.63 V   100 C
TT      0.70 V   25 C
FF      0.77 V   0 C
======  =======  ===========

3 Pin plan
==========

All signal pins are on the south edge, on M5, with the fill stream at the
west end and the decision records at the east end. The supply pins are M9
straps over the whole of each rail's region, which the bumps of the package
feed (*Squaresail-TRF static IR drop*, section 1).

.. include:: tables/pins.rst

.. include:: tables/supply_pins.rst

The tables are written by ``scripts/datasheet_tables.py`` from the final DEF
(``make datasheet-tables``).

4 Clocks and port budgets
=========================

4.1 Clocks
----------

The clocks, their uncertainty and their derates are given in the following
table (``constraints/trf_clocks.tcl`` and the mode files). The memories have
only a typical timing view, so their delays take a wider derate and every
path through a macro is an *estimate*.

=======================  ============  ============  ============
Item                     refine        reuse         shift
=======================  ============  ============  ============
``clk`` period           1,111 ps      1,111 ps      10,000 ps
``reg_clk`` period       10,000 ps     10,000 ps     10,000 ps
Setup uncertainty        33.4 ps on    33.4 ps on    300 ps
                         ``clk``,      ``clk``,
                         300 ps on     300 ps on
                         ``reg_clk``   ``reg_clk``
Hold uncertainty         8 ps          8 ps          8 ps
Derate, cells and wires  0.95 / 1.05   0.95 / 1.05   0.95 / 1.05
Derate, memories         0.90 / 1.10   0.90 / 1.10   0.90 / 1.10
=======================  ============  ============  ============

``clk`` and ``reg_clk`` are asynchronous. Every path between them ends at a
two-flop synchronizer or at register port data that the synchronized
handshake qualifies, and it is bounded by one ``clk`` period with no hold
check.

4.2 Port budgets
----------------

The budgets are the time outside the block, counted from the mean arrival of
the clock at the block's registers. An integrator who balances the clock to
the block's registers (section 5) therefore has the full budget from the
balanced edge. Inputs are driven by ``BUFx2_ASAP7_75t_R`` and outputs carry
5 fF. The budgets are given in the following table
(``constraints/trf_ports.tcl``). They are the same in every mode except
for the scan ports.

.. list-table::
   :header-rows: 1
   :widths: 34 16 25 25

   * - Ports
     - Clock
     - Input (max / min)
     - Output (max / min)
   * - ``fill_valid``, ``fill_kind``, ``fill_last``, ``fill_data``
     - ``clk``
     - 555 / 0 ps
     - .
   * - ``fill_ready``
     - ``clk``
     - .
     - 555 / 0 ps
   * - ``dec_ready``
     - ``clk``
     - 420 / 0 ps
     - .
   * - ``dec_valid``, ``dec_data``
     - ``clk``
     - .
     - 420 / 0 ps
   * - ``ca_clamp``
     - ``clk``
     - 550 / 0 ps
     - .
   * - ``reg_req``, ``reg_write``, ``reg_addr``, ``reg_wdata``
     - ``reg_clk``
     - 5,000 / 0 ps
     - .
   * - ``reg_ack``, ``reg_rdata``
     - ``reg_clk``
     - .
     - 5,000 / 0 ps
   * - ``scan_in``, ``scan_out`` in shift
     - ``clk`` and ``reg_clk``
     - 3,000 / 0 ps on each clock
     - 3,000 / 0 ps on each clock
   * - ``scan_in``, ``scan_out`` in refine and reuse
     - none
     - bound of 3,000 ps to the chain heads, no hold check
     - bound of 3,000 ps from the chain tails, no hold check
   * - ``rst_n``
     - asynchronous
     - bound of one ``clk`` period to the synchronizer, no removal check
     - .
   * - ``reg_rst_n``
     - asynchronous
     - bound of 10,000 ps to the synchronizer, no removal check
     - .

Inside the block this leaves 1,111 - 555 - 33.4 = 522.6 ps for the fill
stream and 657.6 ps for the decisions, and every such port meets a register
beside its pin (*Squaresail-TRF specification*, section 12). ``ca_clamp``
is synchronous to ``clk`` and enters the clamp register without a
synchronizer, so it must be driven from the ``clk`` domain within its
budget. ``fill_ready`` depends on no fill input (*Squaresail-TRF interface*,
section 1).

5 Clock insertion delay
=======================

``clk`` and ``reg_clk`` enter on the south edge (section 3). The limit is
350 ps to every register and macro clock pin at every corner
(*Squaresail-TRF specification*, section 10.5). The insertion delay is
measured on the extracted final database by ``scripts/insertion_delay.tcl``
(``make insertion-delay``), which gives the SS and FF corners. TT is not
measured by it.

.. include:: tables/insertion_delay.rst

The table is written by ``scripts/datasheet_tables.py`` from the output of
``make insertion-delay``. For balancing, the mean arrival of ``clk`` at the
port registers in run 6 (sign-off ``clocks``) was 247.2 ps at SS, 184.4 ps at
TT and 149.1 ps at FF, and that of ``reg_clk`` 65.7, 48.0 and 37.8 ps.

6 Resets
========

Each reset pin is asserted asynchronously and released through a two-stage
synchronizer in its own clock domain. Every other flop has a synchronous
reset, so both clocks must run while a reset is asserted. The reset domains
and the first access after each are given in the following table
(*Squaresail-TRF interface*, section 2, and *Squaresail-TRF specification*,
section 7).

.. list-table::
   :header-rows: 1
   :widths: 14 36 50

   * - Reset
     - Clears
     - First access after the release
   * - ``rst_n``
     - The core, the register file, the CTU slots, the counters and the
       VDD_CA domain. It sets the clamp register. ``fill_ready`` and
       ``reg_ack`` fall at once, and ``dec_valid`` at the first ``clk``
       edge with ``rst_n`` low.
     - The first fill beat at the third ``clk`` edge after ``rst_n`` rises.
       A register request in the first ``reg_clk`` cycle after the pin rises,
       with ``reg_ack`` at 0 up to the second ``reg_clk`` edge after
       ``rst_n`` rises. SRC and REF beats
       after the VDD_CA restart, whose ``ca_ready`` comes 11 ``clk`` edges
       after the clamp register clears (section 7).
   * - ``reg_rst_n``
     - The register port handshake in the ``reg_clk`` domain only. The
       register file keeps its contents, and an access in progress is
       performed once or not at all, without acknowledge.
     - A register request in the first ``reg_clk`` cycle after the pin rises.
       It is served once the core has dropped the acknowledge of the
       interrupted access.
   * - ``ca_rst`` (inside)
     - The control and valid registers of the VDD_CA domain, while the
       clamp register is 1 and for 8 cycles of the restart. The memory
       contents stay, and their valid bits on VDD are cleared.
     - Evaluation of the first CTU whose SRC record and full reload arrive
       complete after ``ca_ready``.

A register request that is pending when ``rst_n`` falls, or is raised during
the reset, is performed after the reset on the cleared register file and
then acknowledged. The four-state reset simulation of the final netlist of
run 6 (``make xreset-final``) passed, with no control output unknown
after the reset, and failed as it must with the core reset synchronizer cut
off.

7 VDD_CA switching
==================

7.1 Sequence
------------

The board and the block switch the domain in the steps of the following
table. Cycles are ``clk`` cycles (*Squaresail-TRF specification*, section
9.3).

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Step
     - Action
   * - Clamp
     - The board raises ``ca_clamp``. The clamp register sets at the next
       ``clk`` edge, which sets the clamps, stops the domain clock and puts
       the domain into reset.
   * - Power down
     - The board keeps VDD_CA up for at least 2 cycles after raising
       ``ca_clamp`` and may then switch it off.
   * - Power up
     - The board switches VDD_CA on at least 2 cycles before it lowers
       ``ca_clamp``.
   * - Restart
     - From the edge that clears the clamp register, the domain clock runs
       with the domain in reset for 8 cycles. The clamps stay set for 2 more
       cycles, and ``ca_ready`` is set at the 11th edge. The first SRC or
       REF beat can be accepted at the 12th edge.
   * - After ``rst_n``
     - The clamp register is 1 until the third ``clk`` edge after ``rst_n``
       rises, and the restart runs once ``ca_clamp`` is 0.

``ca_clamp`` is sampled at every ``clk`` edge within the input budget of
section 4.2. STATUS shows ``ca_ready`` in bit 0, ``ca_idle`` in bit 1 and the
clamp register in bit 2 (*Squaresail-TRF interface*, section 6.2).
``ca_idle`` is 0 from a CTU's first issue to the capture of its last block
cost. It does not cover a closed CTU that still waits for its evaluation,
which the clamps also send to the prediction (*Squaresail-TRF
specification*, section 9.3).

7.2 Traffic while clamped
-------------------------

The block keeps taking the fill stream while the clamps are set, as given in
the following table (*Squaresail-TRF interface*, sections 7 and 8).

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Traffic
     - Outcome
   * - HDR and COEF records
     - Taken as usual. Reuse-only CTUs are decided as usual and never carry
       ``clamped``.
   * - SRC and REF beats with the clamp register at 1
     - Accepted without waiting, dropped and counted in BEATS_DROPPED. Both
       source buffers and the windows become not valid.
   * - SRC and REF beats during the restart
     - Wait until ``ca_ready`` when they are kept. Beats that are dropped
       (those of an out-of-order record and those after the expected last
       beat) are taken at once.
   * - CTU in flight, or closed and waiting for its evaluation
     - Decided from the prediction with reason ``clamped``.
   * - First CTU after the restart
     - Evaluated only when its SRC record and a full reload arrive complete
       after ``ca_ready``. A slide after the restart leaves the windows not
       valid.
   * - Register accesses and decision records
     - Served as usual.

The four-state simulation of the clamps on the final netlist is described,
with its result, in *Squaresail-TRF clamp simulation*.

8 Register port
===============

The register port is a four-phase handshake on ``reg_clk``, whose steps are
given in the following table (*Squaresail-TRF interface*, section 6.1). The
register map is in section 6.2 of that document.

====  =====================================================================
Step  Action
====  =====================================================================
1     The requester sets ``reg_write``, ``reg_addr`` and ``reg_wdata``.
2     The requester raises ``reg_req`` and holds all four until ``reg_ack``
      is 1.
3     The block performs the access in the ``clk`` domain and raises
      ``reg_ack``. For a read, ``reg_rdata`` is valid while ``reg_ack`` is 1.
4     The requester lowers ``reg_req``, and the block lowers ``reg_ack``.
5     A new request may start once ``reg_ack`` is 0.
====  =====================================================================

The request and the acknowledge cross between ``reg_clk`` and ``clk`` through
two-flop synchronizers, so an access takes a few cycles of both clocks. The
data fields are qualified by the handshake and need no synchronizer.

9 Scan
======

The block has 8 scan chains, 5 of flops on VDD and 3 of flops on VDD_CA, and
no chain crosses the domain boundary (*Squaresail-TRF specification*, section
8). The VDD_CA chains leave through the scan clamp, which ``scan_en`` opens.
The 63 flops on ``reg_clk`` form the tail of one VDD chain behind a lockup
latch, and the reset synchronizers are in no chain. Each flop takes the
inverted output of the one before it, so a chain of odd length shows each
bit inverted at its output.

.. include:: tables/chains.rst

The table is written by ``scripts/datasheet_tables.py`` from the stitching
report of the layout. The shift simulation of the final netlist of run 6
(``make scan-shift-final``) shifted patterns
through every chain in two passes of 1,779 cycles, the first with
``ca_clamp`` at 0 and the second at 1. It checked 2,036 to 2,159 bits a
chain and found none wrong or unknown. Its fault with the scan clamp of
chain 5 held failed on ``scan_out[5]`` as it must.
Shift is set up as follows, which is how that simulation drives the block:

* VDD and VDD_CA are on.
* ``rst_n`` and ``reg_rst_n`` are released.
* ``scan_en`` is 1, which opens the clamps and the domain clock gate whatever
  ``ca_clamp`` is.
* ``clk`` and ``reg_clk`` run at 10 ns or slower with their edges together,
  so that the lockup latch adds no cycle.

The shift mode's constraints time the scan ports with 3 ns outside the block
on each clock. The capture cycle and test patterns are not part of the
delivery, because the flow has no pattern generator (section 12).

10 Power, IR drop and throughput
================================

10.1 Power by mode
------------------

Power is taken by the sign-off ``power`` check on the final netlist with its
parasitics, in refine at TT, over the full-refine window of the bench run
``workload``. In that window the lane evaluates while the next CTU's header,
coefficient and source records arrive as fast as the fill port takes them
(*Squaresail-TRF specification*, section 10.6). The power of the memories
is an *estimate*, because their Liberty views are typical only and the
sign-off adds 3 mW for each window and source macro and 1 mW for the energy
and seed macros. The results are given in the following table.

======  ===========================  ==================  =========================
Mode    Power                        Of it in macros     Run
======  ===========================  ==================  =========================
refine  106.2 mW at TT (*estimate*)  74.5 mW             run 6, sign-off ``power``
                                     (*estimate*)
reuse   not measured                 .                   .
shift   not measured                 .                   .
======  ===========================  ==================  =========================

Of the 106.2 mW of run 6, 68.2 mW are the power that the Liberty views give
(52.2 mW internal, 14.2 mW switching and 1.8 mW leakage), and 38.0 mW are
the added macro estimate. No run has measured the block in reuse, where
VDD_CA is off, or in shift.

10.2 IR drop
------------

The static drop of each rail is taken by the sign-off ``ir`` check at the
power of section 10.1, with the rails fed at the M9 straps under the bumps.
The limit, the worst drop of each rail, its place, the rail power and the
number of sources are in *Squaresail-TRF static IR drop*, section 2, with a
picture of each rail. In run 6 every rail was within the limit (VSS 1.56%,
VDD_CA 1.29%, VDD 0.96%, against 2.4%), and these figures rest on the macro
power *estimate*.

10.3 Throughput
---------------

With full reloads sent back to back, CTUs close 26,641 cycles apart with
one lane (run 18). That is 17 cycles above evaluation and load, because the
base seeds of a CTU are read after its close and the next REF beat is taken
3 cycles after the last issue. The budget of one lane is 29,400 cycles,
which serves two 1080-line services at 30 frames per second, so the margin
is 2,759 cycles (9.4%). The plan of two lanes for four services
(14,700 cycles) is not built (*Squaresail-TRF specification*, section 1.2).

11 Hand-off views
=================

11.1 Views
----------

``make handoff`` writes the views of release 1.0's final database into
``build/handoff`` and those of release 1.1 into
``build/split_rate/handoff`` (section 13), and ``make handoff-check`` reads
both back. ``make signoff`` builds both before its sign-off runs. Each folder has the same files, and its manifest
names the release. They are given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - View
     - Content
   * - ``trf.gds``
     - The merged layout of the block with the kit's cells. The memories
       stay empty cells, because the kit ships them without a layout.
   * - ``trf.lef``
     - The outline (297.972 x 200.070 um), the 492 signal pins on the south
       edge on M5, and VDD, VDD_CA and VSS as power pins on the M9 straps.
       M1 to M7 are obstructed over the whole outline, M8 and M9 only where
       the block has straps.
   * - ``trf.v``, ``trf_physical.v``
     - The netlist without supplies and physical cells, and the netlist
       with the supply pins and every fill and tap cell.
   * - ``trf_ss.spef``, ``trf_tt.spef``, ``trf_ff.spef``
     - The extracted parasitics. The kit has one set of extraction rules, so
       the three files are equal.
   * - ``trf_refine.sdc``, ``trf_reuse.sdc``, ``trf_shift.sdc``
     - The constraints of each mode, without ``set_driving_cell``.
   * - ``trf_MODE_CORNER.lib``
     - A timing model of each mode at SS, TT and FF, each written in a
       session of its own with one corner loaded.
   * - ``trf.upf``
     - The supplies, domains, clamps and power states of the block. It
       names the instance ``u_ca`` and its ports, which the flat netlists do
       not hold, so it binds to no cell of them (*Squaresail-TRF releases
       1.0 to 2.2*, section 8). Release 2.3's UPF is given in section 17.
   * - ``manifest.txt``
     - Every view with its mode, corner, size, checksum and the commit it
       came from.

``make handoff-check`` reads each view back in a fresh session. The LEF is
read into an empty database and checked for the outline, the pin edge and
layers, the power pins and the obstructions. The netlist with physical cells
must hold every component of the DEF, the UPF must give both domains, and
the GDS must hold one top cell within the outline with the 14 memories.
``make handoff-check-faults`` shows that the LEF check fails on four faulty
abstracts (a supply pin removed, M4 open, a pin on the north edge, M9 closed
over the supply pins) and that the model comparison fails on a model with
one arc shifted by 20 ps.

11.2 Timing model accuracy
--------------------------

Each model is compared with the block in the same mode and corner, both
timed in the router's timer: the model in a wrapper of one ``trf`` instance,
the block from its netlist, SPEF and SDC. Sixteen ports of the four
interfaces (``fill_*``, ``dec_*``, ``reg_*`` and ``ca_clamp``) are timed with
zero port delay, for setup and hold at inputs and the latest and earliest
clock-to-output at outputs. The tolerance is 5 ps. The results on the layout
of run 6 (``make handoff-check``, commit ``4209ddf`` with the flow of commit
``4f94fcc``) are given in the following table.

======  ======  ====  =======================  ===================================
Mode    Corner  Arcs  Largest difference (ps)  Where
======  ======  ====  =======================  ===================================
refine  SS      30    +0.5                     ``fill_ready`` latest clock-to-output
refine  TT      30    +0.6                     ``fill_ready`` latest clock-to-output
refine  FF      30    +0.5                     ``fill_ready`` latest clock-to-output
reuse   SS      30    +0.6                     ``fill_ready`` latest clock-to-output
reuse   TT      30    +0.5                     ``fill_ready`` latest clock-to-output
reuse   FF      30    +0.3                     ``fill_ready`` latest clock-to-output
shift   SS      30    +0.5                     ``fill_ready`` latest clock-to-output
shift   TT      30    +0.6                     ``fill_ready`` latest clock-to-output
shift   FF      30    +0.5                     ``fill_ready`` latest clock-to-output
======  ======  ====  =======================  ===================================

A positive difference means that the model is the more pessimistic. The
``reg_wdata[31]`` port has no arc on either side in every mode and corner,
because write data bits 31 to 12 are not stored, so a top gets no
constraint on those 20 bits. No compared path passes a memory, so none of
these figures rests on the memories' typical view.

The same comparison made in OpenSTA, which a top may use, is reported and
not judged. There the model is up to 7.2 ps more pessimistic than the block
(``fill_kind[1]`` setup in reuse at SS), and 8 of the 270 arcs differ by
more than 5 ps, all at SS and all on the pessimistic side. The two timers
give one cell of that path (an AO332, A1 to Y falling) 56.1 and 49.5 ps at
the same slew and load, so the difference lies between the timers and not
in the model.

12 Known weaknesses and estimates
=================================

The weaknesses and estimates of the block as delivered are as follows:

* Hold at FF has 11.0 ps of slack (run 6), on short paths between
  registers. An integrator who times the block flat with its neighbours
  has that margin. The memory pins keep at least 14.6 ps.
* The memories have one typical timing view, which serves every corner with
  a derate of 10%, so timing through the macros is an *estimate*.
* The macro power is the sign-off's estimate of 3 mW for each window and
  source macro and 1 mW for each energy and seed macro, so the power and
  the IR drop are *estimates*.
* Power and IR drop were taken in refine only. Reuse and shift were not
  measured for release 1.0. Release 2.2 gives them for the derivative
  (section 16.3).
* The insertion delay is measured at SS and FF. TT is given only as the
  mean arrival at the port registers of run 6.
* No ATPG was run for release 1.0. The chains are shown to shift by the
  simulation only, and capture is not checked. Release 2.2 gives the
  derivative stuck-at patterns (section 16.2).
* The DRC deck runs on a draw of 126 of the die's 630 windows in each
  sign-off run, so one run leaves most of the die unchecked. The run
  records in ``runs/`` name the draws that were run.
* Sign-off's placement check gives no verdict on this block. The
  ``check_placement`` run of ``make placement-legal`` stands in for it.
* Two mutants of the RTL survive every bench run, and the specification
  gives the behaviour that makes each invisible at the ports
  (*Squaresail-TRF specification*, section 11).
* The block has one lane, so a refiner serves two services, not the four
  of the two-lane plan (section 10.3).

13 Release 1.1
==============

Release 1.1 adds a split rate per service to the quadtree decision, built as
an ECO on the routed database of release 1.0 (*Squaresail-TRF
specification*, section 13). For integration it differs from release 1.0 in
the following points alone:

* CONTEXT[s] holds ``split_bits`` in bits 9:8, reset 0 (*Squaresail-TRF
  interface*, section 6.2). Software written for release 1.0 that writes
  ones into those bits sets a split rate on release 1.1, so it must write 0
  there to keep release 1.0's decisions.
* The ports, pins, outline, supplies, fence, power grid and macro places
  are those of release 1.0. The LEF abstract of release 1.1 is the same
  file as release 1.0's, so a top that was built around release 1.0 takes
  release 1.1 in place.
* The five VDD scan chains hold 1,533, 1,532, 1,532, 1,532 and 1,532 flops,
  seven or eight more each. The domain's chains are unchanged.
* The timing models and the parasitics are those of the ECO's layout,
  given with their figures in *Squaresail-TRF releases 1.0 to 2.3*,
  section 2.3, and in run 8.

The clamp, reset, scan, insertion delay, SLVT and placement checks of
sections 7 to 9 were run again on the ECO's final netlist and database
(``make split-final-checks``) and pass, each failing on its faulty input.

14 Release 2.0
==============

14.1 Block
----------

Release 2.0 is the two-lane derivative of release 1.1. It gives one 8x8
cost per cycle, so one refiner serves four services (*Squaresail-TRF
specification*, section 14). Its ports, modes, corners, resets, register
port and clamp sequence are those of sections 2, 4, 6, 7 and 8, and
CONTEXT[s] holds ``split_bits`` as in release 1.1 (section 13). It has a
larger outline, a layout of its own and new views. The figures of this
section come from the release run, run 14, on the layout of its commit,
unless another run is named beside them. Like the releases before it, the
block is **not signed off**, because sign-off's placement check gives no
verdict on it (section 12).

The outline and regions of release 2.0 are given in the following table, in
die coordinates.

=================  ====================================================
Item               Value
=================  ====================================================
Die                310.122 x 208.170 um, 64,558.1 um2
Core               305.802 x 203.850 um, 2.16 um inside the die
VDD strip          y 2.16 to 52.11 um, full core width
Boundary channel   y 52.11 to 56.16 um, no rows
VDD_CA fence       y 56.16 to 206.01 um, full core width
Cells, memories    59,968 cells at synthesis (sign-off ``synth_cells``),
                   14 SRAM macros
=================  ====================================================

14.2 Pin plan and bumps
-----------------------

All 492 signal pins stay on the south edge on M5, in the order of section 3,
spread over the wider edge. The supply pins are M9 straps over each rail's
region.

.. include:: tables/dual_2_0/pins.rst

.. include:: tables/dual_2_0/supply_pins.rst

The tables were written by ``scripts/datasheet_tables.py`` from the final
DEF of run 14 (``make dual-datasheet-tables``), and ``doc/tables/dual_2_0``
keeps release 2.0's copy. The bumps on the 50 um grid over the
derivative's outline, with their feed points, are drawn in *Squaresail-TRF
static IR drop*, section 3.

14.3 Clocks and scan
--------------------

The insertion delay is measured as in section 5.

.. include:: tables/dual_2_0/insertion_delay.rst

The greatest delay at SS is to a register of the VDD strip, and no longer to
a source macro as in release 1.0. The macro clock pins hang on buffers that
copy the cell of the nearest leaf of the tree, and the leaves of the fence
are BUFx8 here where most were BUFx6f in release 1.0. The record of run 14
gives the comparison.

The block has eight scan chains, four of VDD flops (ports 0 to 3) and four
of VDD_CA flops (ports 4 to 7), and no chain crosses the domain boundary
(*Squaresail-TRF specification*, section 14.5). Shift is set up as in
section 9.

.. include:: tables/dual_2_0/chains.rst

14.4 Power and IR drop
----------------------

Power is taken by the sign-off ``power`` check in refine at TT, over the
derivative's full-refine window, in which both lanes evaluate and a fill
beat is taken in every cycle (*Squaresail-TRF specification*, section
14.7). The macro power is the sign-off's *estimate*, as in section 10.
The power of each rail and mode is given in the following table.

======  ===========================  ==============  ==============  =========================
Mode    Block                        VDD             VDD_CA          Run
======  ===========================  ==============  ==============  =========================
refine  117.8 mW at TT (*estimate*)  20.7 mW         97 mW           run 14, sign-off ``power``
                                                                     and ``ir``
reuse   not measured                 .               .               .
shift   not measured                 .               .               .
======  ===========================  ==============  ==============  =========================

The static drop in refine was 1.19% on VDD, 1.79% on VDD_CA and 1.75% on
VSS, against 2.4% (*estimates*), with the maps and places in
*Squaresail-TRF static IR drop*, section 3.

14.5 Hand-off views
-------------------

``make dual-handoff`` writes the views of section 11.1 for release 2.0 into
``build/dual/handoff``, with the manifest naming release 2.0, and ``make
dual-handoff-check`` reads them back with the checks and faults of section
11.1. The LEF gives the outline of section 14.1 and the 492 pins on the
south edge. The timing models against the block, in the router's timer,
are given in the following table.

======  ======  ====  =======================  ===================================
Mode    Corner  Arcs  Largest difference (ps)  Where
======  ======  ====  =======================  ===================================
refine  SS      30    +0.5                     ``fill_ready`` latest clock-to-output
refine  TT      30    +0.6                     ``fill_ready`` latest clock-to-output
refine  FF      30    +0.5                     ``fill_ready`` latest clock-to-output
reuse   SS      30    +0.5                     ``fill_ready`` latest clock-to-output
reuse   TT      30    +0.5                     ``fill_ready`` latest clock-to-output
reuse   FF      30    +0.5                     ``fill_ready`` latest clock-to-output
shift   SS      30    +0.5                     ``fill_ready`` latest clock-to-output
shift   TT      30    +0.6                     ``fill_ready`` latest clock-to-output
shift   FF      30    +0.5                     ``fill_ready`` latest clock-to-output
======  ======  ====  =======================  ===================================

A positive difference means that the model is the more pessimistic, and
the tolerance is 5 ps. Read in OpenSTA, which is reported and not judged,
10 of the 270 arcs differ from the block by more than 5 ps, up to 13.1 ps
(``fill_ready`` earliest clock-to-output in shift at SS, where the model is
the earlier), each on the side that is pessimistic for a top.

15 Release 2.1
==============

15.1 What changed
-----------------

Release 2.1 is release 2.0 with core rows across the boundary channel, so
that sign-off's placement check gives its verdict, and it is the first
release that sign-off passes. The channel's 15 rows stand under a hard
placement blockage and hold no cell and no rail (*Squaresail-TRF
specification*, section 14.8). Every cell, wire, pin and strap of the
block stands where release 2.0 has it: the final DEF of the release run
(run 16) equals run 14's but for the rows, the blockage and the names of the
fillers, which stand at the same places. The netlist, the LEF and the
parasitics are therefore those of release 2.0, and section 14 holds for
release 2.1 with the following changes.

=================  ====================================================
Item               Release 2.1
=================  ====================================================
Boundary channel   y 52.11 to 56.16 um, 15 core rows under a hard
                   placement blockage, no cell and no rail
Sign-off           **SIGNOFF PASS** (run 16), where release 2.0 was OPEN
                   on the placement check
Hand-off views     written in run 16 with the manifest naming release
                   2.1
=================  ====================================================

A top that places the block needs nothing new: the rows are inside the
block's outline, which the LEF closes on M1 to M7 as in section 11.1.

15.2 Figures of the release run
-------------------------------

The figures of run 16 equal those of release 2.0 in section 14. The tables
below are written from run 16 (``make dual-datasheet-tables``).

.. include:: tables/dual_2_1/insertion_delay.rst

.. include:: tables/dual_2_1/chains.rst

Power is 117.8 mW in refine at TT (*estimate*), 20.7 mW on VDD and 97 mW on
VDD_CA, and the drops are given in *Squaresail-TRF static IR drop*, section
4. The hand-off views read back with the 270 arcs within 0.6 ps of the
block in the router's timer; in OpenSTA, which is reported and not judged,
10 arcs differ by more than 5 ps, up to 13.1 ps, each on the side that is
pessimistic for a top.


16 Release 2.2
==============

16.1 What changed
-----------------

Release 2.2 is release 2.1 with its manufacturing test patterns and with
its power and IR drop in every mode. The RTL, the netlist, the layout and
the limits are release 2.1's, and the final DEF of the release run (run 17)
is run 16's byte for byte, so sections 14 and 15 hold for it. The hand-off
adds the test views of section 16.2, and its manifest names release 2.2 on
release 2.1's layout.

16.2 Test
---------

The block is tested by full scan over its eight chains, with the protocol
and pins of *Squaresail-TRF specification*, section 14.9. The test views
are given in the following table.

=================================  ===================================================================
View                               Content
=================================  ===================================================================
``test/trf.stil``                  the patterns in STIL (IEEE 1450): signals, timing, the chains with
                                   their cells in order, the set-up, load and unload and capture
                                   procedures, the held pins, and every pattern's scan data, inputs
                                   and expected outputs
``test/test_report.txt``           the test generator's report: coverage by class and unit, patterns
                                   by kind, the longest chain, the tester time and the gap to 95%
``test/bench/pattern_tb.sv``       a testbench that runs every pattern on the netlist, the chains
                                   loaded and unloaded in parallel, with its data files
                                   (``patterns.dat``, ``flops.txt``, ``outputs.txt``); ``+data=`` and
                                   ``+names=`` give their folders
=================================  ===================================================================

The figures of run 17 are given in the following table, and *Squaresail-TRF
test report* gives them by class and unit.

==========================  ===============================  ========================================
Item                        Run 17                           Note
==========================  ===============================  ========================================
Patterns                    1,563                            1,539 ``clk`` and 24 ``reg_clk``, 435 of
                                                             them reset patterns
Test coverage               84.63%                           specification's target 95%, *not met*
Fault coverage              78.71%                           of 451,548 collapsed faults
Longest chain               1,917 flops                      chains 0 to 3
Tester time                 30.0 ms at 10 ns shift           2,999,775 cycles, chain test not counted
Gate simulation             every pattern passes             parallel load and unload
==========================  ===============================  ========================================

The gap to 95% is the memories: they are black boxes, so the logic behind
their outputs cannot be set and the logic before their inputs cannot be
seen. A bypass of each memory in test would bring test coverage to 99.99%,
and control of their outputs from scan flops to 98.34%, both upper bounds
(*Squaresail-TRF test report*, section 4). Either is a change of RTL and
layout for a later release.

A top that tests the block must drive the set-up sequence first, then hold
``scan_en``, ``rst_n`` and ``reg_rst_n`` as the STIL gives them, pulse one
clock in each capture, and give ``scan_in`` and ``scan_out`` the shift
budgets of the shift mode (section 4.2).

16.3 Power and IR drop by mode
------------------------------

Power is taken by the sign-off ``power`` check at TT in each mode, over a
window of a bench run on the final netlist, and the drop by its ``ir``
check at that power. Refine is the derivative's own configuration, and
reuse and shift are configurations of their own of the same layout, each
run with only those two checks. The windows are these:

* refine: the full-refine window of the workload, both lanes evaluating and
  a fill beat taken in each cycle (33,363 to 33,788 ns);
* reuse: the 120 back-to-back reuse-only CTUs of the reuse run, offered a
  fill beat in every cycle with ``ca_clamp`` high (127,057 to 169,853 ns).
  They take a beat in 31,800 of the 38,520 cycles, because the design
  spaces the seed beats of each header;
* shift: 400 shift cycles at 10 ns on both clocks with ``scan_en`` at 1,
  once every chain is full, with the chain test's flush (0101... on every
  ``scan_in``, so every flop toggles at every edge) or with random data.

The memory power is the sign-off's *estimate* (section 10.1). The power of
each rail and mode is given in the following table, and the drops in
*Squaresail-TRF static IR drop*, section 5.

============  =============  =========  =======================  ==============================
Mode          Block (mW)     VDD (mW)   VDD_CA (mW)              Run
============  =============  =========  =======================  ==============================
refine        117.8          20.7       97                       runs 16, 17, ``trf_dual.toml``
reuse         57.1, upper    19.4       off (37.8 counted as     run 17,
              bound                     on)                      ``trf_dual_reuse.toml``
shift flush   53.2           6.94       46.3                     run 17,
                                                                 ``trf_dual_shift.toml``
shift random  50.4           5.59       44.8                     run 17,
                                                                 ``trf_dual_shift_random.toml``
============  =============  =========  =======================  ==============================

VDD_CA is switched off in reuse, but the sign-off takes every supply as on
and counts on it the locked 36 mW of the twelve domain memories and their
leakage. The VDD figure is reuse's, and the block figure and the VSS drop
are upper bounds. The sign-off's simulation of the shift runs drives
``scan_en`` from the bench, and every scan output toggles at every sample
of the flush, so the command judges shift itself. The peak current at the
capture edge is not a static figure and is not checked.

17 Release 2.3
==============

17.1 What changed
-----------------

Release 2.3 is the derivative with two faults of the design mended and a
hand-off UPF that binds to its netlists (*Squaresail-TRF specification*,
section 14.10). A slot is decided once, so a CTU leaves with its own
records however slowly ``dec_ready`` takes them, and a register access
caught by ``rst_n`` is performed again after the reset on the cleared
registers, whether or not its acknowledge was given. The block's ports,
pins, outline, bumps, modes and constraints are release 2.1's (sections 14
and 15), and it is laid out and signed off again (run 19). The hand-off
manifest names release 2.3 on its own layout.

17.2 Power intent
-----------------

The hand-off ``trf.upf`` is written from the final database. Its domains
and strategies are given in the following table.

=================  =======================================================================
Item               Content
=================  =======================================================================
PD_TOP             ``-include_scope``, supply set SS_TOP (VDD, VSS)
PD_CA              supply set SS_CA (VDD_CA, VSS), with every cell of the VDD_CA fence by
                   its flat name, taps and fill left out: 34,646 cells, the 12 memories
                   among them, 3,603 of them without the ``u_ca.`` prefix
``iso_cost``       the data pins (``A``) of the 32 OR clamps of the lane costs, enable
                   net ``net24542`` of the netlists, high, clamp value 1
``iso_scan``       the data pins (``A``) of the 4 AND clamps of the VDD_CA scan outputs,
                   enable net ``_26362_``, low, clamp value 0
Power states       refine (both on) and reuse (VDD_CA off), as in release 1.0
=================  =======================================================================

The UPF lists no cell to be inserted, since the clamps are gates of the
netlist. The names of the enable nets are those of this layout and change
with any other layout. The taps and fill of the fence take VDD_CA from
their connections in ``trf_physical.v``. ``make dual-handoff-check`` looks
up every name of the UPF in ``trf.v`` and ``trf_physical.v``, requires PD_CA
to equal the cells that the final DEF connects to VDD_CA, and every net
that leaves the domain to end at a clamp of the matching strategy. It fails
on release 1.0's UPF, on a UPF with one fence cell left out or one VDD cell
put in, and on the cost clamps given the scan clamps' enable. Note that the
open tool's own UPF reader stops at ``upf_version``, and only the router
reads this file.

17.3 Figures of the release run
-------------------------------

The figures of run 19 are given in the following table. Test, power and IR
drop by mode follow the methods of section 16, on release 2.3's layout,
and *Squaresail-TRF test report* gives the patterns by class and unit.

==========================  ===============================  ========================================
Item                        Run 19                           Note
==========================  ===============================  ========================================
Sign-off                    SIGNOFF PASS                     28 passed, ``trf_dual.toml``
Setup at SS, hold at FF     +93.1 ps, +12.9 ps               every mode and corner
Clock insertion delay       338.1 ps at SS                   limit 350 ps
Cycles per CTU              13,841                           between closes, full reloads
Power, refine               118.1 mW at TT                   *estimate*, window 33,363 to 33,788 ns
IR drop, refine             VDD 1.19%, VDD_CA 1.82%,         limit 2.4%
                            VSS 1.75%
Power and drop, reuse       57.2 mW, VSS 1.62%, VDD 1.19%    VDD_CA off but counted as on, so the
                                                             block and VSS figures are upper bounds
Power and drop, shift       53.3 mW, VDD_CA 0.67%, VSS       chain test's flush at 10 ns
flush                       0.63%, VDD 0.46%
Patterns                    1,526                            1,503 ``clk`` and 23 ``reg_clk``, 418 of
                                                             them reset patterns
Test coverage               84.63%                           specification's target 95%, *not met*
Fault coverage              78.67%                           of 451,909 collapsed faults
Longest chain               1,918 flops                      chains 0 to 3
Tester time                 29.3 ms at 10 ns shift           2,930,336 cycles, chain test not counted
==========================  ===============================  ========================================


The pins, chains and insertion delay of release 2.3 are given in the
following tables, written by ``make dual-datasheet-tables`` from the final
DEF and reports of run 19.

.. include:: tables/dual_2_3/pins.rst

.. include:: tables/dual_2_3/supply_pins.rst

.. include:: tables/dual_2_3/chains.rst

.. include:: tables/dual_2_3/insertion_delay.rst

18 Release 2.4
==============

18.1 What changed
-----------------

Release 2.4 delivers two blocks, the two-lane derivative and a one-lane
block, both with the faults of slot decision and register port mended
(*Squaresail-TRF specification*, sections 14.10 and 15). A register access
that ``rst_n`` catches after its acknowledge is performed again, and it is
acknowledged only while the request whose fields it took is still raised.
A requester that lowers ``reg_req`` during the reset can raise its next
request in the first ``reg_clk`` cycle after ``rst_n`` rises, and that
request is performed with its own fields (*Squaresail-TRF interface*,
section 2). Both blocks are laid out and signed off again (run 21), and
their hand-off manifests name release 2.4.

The one-lane block of release 2.4 supersedes releases 1.0 and 1.1. Its
function is release 1.1's, and its ports, pins, outline, supplies, bumps,
modes and constraints are release 1.0's, so a top that was built around
release 1.0 or 1.1 takes it in place. The pins and supply pins of its final
DEF, written by ``make one-datasheet-tables``, equal release 1.0's tables
(sections 3 and 11) row for row. Its netlist, chains, timing models and
parasitics are new, and its UPF binds to its netlists. The derivative keeps
release 2.3's ports, pins, outline, bumps, modes and constraints.

18.2 Power intent
-----------------

Both blocks deliver a ``trf.upf`` written from the final database, as in
section 17.2. Its members and clamps are given in the following table.

==============================  ============================  ============================
Item                            One-lane block                Derivative
==============================  ============================  ============================
PD_CA members                   21,256 cells, 12 memories,    34,636 cells, 12 memories,
                                2,368 without ``u_ca.``       3,596 without ``u_ca.``
``iso_cost``                    16 OR clamps, enable          32 OR clamps, enable
                                ``net22077``, high            ``net25195``, high
``iso_scan``                    3 AND clamps, enable          4 AND clamps, enable
                                ``_07742_``, low              ``_08874_``, low
==============================  ============================  ============================

The enable nets are named as the layout of run 21 named them. ``make
one-handoff-check`` and ``make dual-handoff-check`` run the UPF check of
section 17.2 on each block, with its four faults.

18.3 Figures of the release run
-------------------------------

The figures of run 21 are given in the following table. Test, power and IR
drop by mode follow the methods of section 16, on the derivative's layout
of release 2.4, and *Squaresail-TRF test report* gives its patterns by class
and unit.

==========================  ===========================  ===============================  ==============================
Item                        One-lane block               Derivative                       Note
==========================  ===========================  ===============================  ==============================
Sign-off                    SIGNOFF PASS, 28 passed      SIGNOFF PASS, 28 passed          ``trf_one.toml``,
                                                                                          ``trf_dual.toml``
Setup at SS, hold at FF     +75.2 ps, +9.3 ps            +93.0 ps, +12.7 ps               every mode and corner
Clock insertion delay       282.8 ps at SS               321.7 ps at SS                   limit 350 ps
Cycles per CTU              26,641                       13,841                           between closes, full reloads
Power, refine               105.9 mW at TT               117.9 mW at TT                   *estimate*, full-refine window
IR drop, refine             VSS 1.55%, VDD_CA 1.11%,     VDD_CA 1.71%, VSS 1.65%,         limit 2.4%
                            VDD 0.96%                    VDD 1.19%
Power and drop, reuse       not taken                    57.1 mW, VSS 1.61%, VDD 1.18%    VDD_CA off but counted as on
Power and drop, shift       not taken                    53.3 mW, VDD_CA 0.67%, VSS       chain test's flush at 10 ns
flush                                                    0.63%, VDD 0.46%
Patterns                    none                         1,496                            1,468 ``clk`` and 28
                                                                                          ``reg_clk``, 423 of them reset
                                                                                          patterns
Test coverage               .                            84.67%                           specification's target 95%,
                                                                                          *not met*
Fault coverage              .                            78.68%                           of 452,464 collapsed faults
Longest chain               1,534 flops                  1,919 flops                      .
Tester time                 .                            28.7 ms at 10 ns shift           2,874,263 cycles, chain test
                                                                                          not counted
==========================  ===========================  ===============================  ==============================

The one-lane block's pins, supply pins, chains and insertion delay are
given in the following tables, written by ``make one-datasheet-tables``
from the final DEF and reports of run 21.

.. include:: tables/one/pins.rst

.. include:: tables/one/supply_pins.rst

.. include:: tables/one/chains.rst

.. include:: tables/one/insertion_delay.rst

The derivative's, written by ``make dual-datasheet-tables``, are given in
the following tables.

.. include:: tables/dual/pins.rst

.. include:: tables/dual/supply_pins.rst

.. include:: tables/dual/chains.rst

.. include:: tables/dual/insertion_delay.rst
