.. ===========================================================================
.. clamp.rst                      Four-state clamp simulation of trf
.. ===========================================================================

=================================
Squaresail-TRF clamp simulation
=================================

1 Purpose
=========

Every net from the VDD_CA domain into VDD logic or a port passes one clamp
gate under the clamp enable (*Squaresail-TRF specification*, section 9.2).
While VDD_CA is off, its nets float, and a gate that is missing, bypassed or
enabled from the wrong source lets an unknown into the always-on logic. The
four-state clamp simulation shows on a netlist that no unknown from the domain
reaches a VDD flop, a memory or a port while the clamps are set, and that the
domain comes back clean from its restart. ``make xclamp-synth`` runs it on
the synthesized netlist and ``make xclamp-final`` on the final netlist of the
layout.

2 Netlist analysis
==================

Before the simulation, ``tests/xclamp_state.py`` reads the netlist under test
and the cell and memory models, and writes the package that the testbench
``tests/xclamp_tb.sv`` compiles with. It finds the items in the following
table.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - How it is found
   * - Domain cells
     - Every instance under ``u_ca.``, and on a layout's netlist every member
       of the VDD_CA fence group of its DEF. Without a DEF, every cell whose
       inputs all come from the domain, such as a repair buffer in the fence.
   * - Clamp gates
     - The instances of ``u_clamp_*`` outside the domain.
   * - Nets leaving the domain
     - Every net that a domain cell drives and a cell outside the domain or
       a port reads.
   * - Unclamped nets
     - A net leaving the domain that reaches anything but the data input of
       a clamp gate.
   * - Wrong enables
     - A clamp gate whose enable, traced back through buffers and
       inverters, does not come from the source that the other gates of its
       kind share, or comes from a tie cell.
   * - Flops behind the clamps
     - The VDD flops and memories that a clamp output reaches through logic
       alone, which are the first places where a leak would show.

The testbench fails at once when the count of unclamped nets and wrong
enables is not zero.

3 Sequence
==========

The simulation runs in four states from power-up with ``ca_clamp`` at 1, so
the domain clock never runs and every domain flop stays unknown, as after a
loss of VDD_CA. The memories start with random words, as an SRAM does. The
steps are given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Step
     - Action
   * - Domain off
     - Every net leaving the domain is forced unknown. ``rst_n`` and
       ``reg_rst_n`` are held low for 40 ``clk`` cycles with both clocks
       running and then released.
   * - Traffic with the domain off
     - A context and a lambda are written and read back. Three reuse-only
       CTUs and one CTU with its source and full reload are sent, while
       STATUS and BEATS_DROPPED are read alongside. STATUS must show the
       clamp register at 1 and ``ca_ready`` at 0, the full CTU must come out
       predicted with ``clamped``, and BEATS_DROPPED must count its 1,152
       beats.
   * - Restart
     - The forces are released, as the supply returns, and ``ca_clamp``
       falls 2 cycles later. STATUS is read until ``ca_ready`` is 1.
   * - Evaluated CTU
     - One CTU with its source and full reload is sent and must be decided
       by evaluation, with no reason set. 20 cycles later no domain flop may
       be unknown.
   * - Clamp in mid-evaluation
     - The next CTU is sent, and ``ca_clamp`` rises 600 cycles after its
       last beat, while it is evaluated. 2 cycles later the domain nets are
       forced unknown again.
       One reuse-only CTU and one full CTU follow, and the CTU caught in its
       evaluation must come out predicted with ``clamped``.
   * - Second restart
     - As the first.

4 Checks
========

The checks of the following table are made at every falling edge of ``clk``
after the reset. A bit is held from the first time it is seen known, because
a bit that is still unknown from power-up cannot show a leak. The run passes
when it prints ``XCLAMP PASS`` with no failure line.

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - Checked
     - Rule
   * - VDD flops behind the clamps
     - Never unknown again once known, from the reset on.
   * - ``fill_ready``, ``dec_valid``, ``reg_ack``
     - Never unknown.
   * - ``dec_data`` and ``reg_rdata``
     - Never unknown while ``dec_valid`` or ``reg_ack`` is 1, and a bit once
       known stays known.
   * - ``scan_out``
     - A bit once known stays known while the domain is off.
   * - Every VDD flop and memory output
     - Never unknown again once known, from the first evaluated CTU on.
   * - Domain flops
     - None unknown 20 cycles after the first evaluated CTU.
   * - Records and registers
     - The reasons, STATUS and BEATS_DROPPED of section 3.

5 Faulty input
==============

``make xclamp-final-faults`` runs the same simulation on a copy of the final
netlist in which ``tests/cases/xclamp_bypass.sh`` has taken the enable of the
clamp gate of bit 0 of the lane cost from ``scan_en``. ``scan_en`` is 0 in
functional mode, so that OR gate passes the domain's cost bit through. The
target passes only when the run fails and its failure lines name both the
clamp enable from another source and the unknown at the VDD flop behind that
gate, so the simulation shows the leak itself and not only the traced
enable.

6 Result on the final netlist
=============================

The simulation ran on the final netlist and DEF of the layout of commit
``b9bbcc5`` with ``make xclamp-final xclamp-final-faults`` (commit
``6ba6092``). The netlist analysis found 21,165 domain cells, 2,073 of them
without the prefix, 19 clamp gates and 19 nets that leave the domain, none of
them past the clamps. The run printed the
lines in the following table and ended with ``XCLAMP PASS``.

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - Step
     - Line printed
   * - Domain off
     - ``XCLAMP 4201 of 4201 domain flops unknown with the domain off from
       power-up``
   * - Traffic with the domain off
     - ``XCLAMP 2709 cycles with the domain off, 40 register reads, 1152
       beats dropped``

       ``XCLAMP 16 of 16 flop bits behind the clamps held, 0 of 7685 VDD
       state bits held``
   * - Restart
     - ``XCLAMP ca_ready read at 3384.106 ns, 3256 of 4201 domain flops
       unknown after the domain reset``
   * - Evaluated CTU
     - ``XCLAMP 0 domain flops unknown after the evaluated CTU``
   * - Clamp in mid-evaluation
     - ``XCLAMP 2066 cycles with the domain off, 30 register reads, 2304
       beats dropped``

       ``XCLAMP 16 of 16 flop bits behind the clamps held, 7685 of 7685 VDD
       state bits held``
   * - Second restart
     - ``XCLAMP ca_ready read at 38433.934 ns, 0 of 4201 domain flops
       unknown after the domain reset``
   * - End
     - ``XCLAMP 512 records, 8 CTUs``

       ``XCLAMP PASS``

The domain reset clears only the control and valid registers, so after the
first restart 3,256 domain flops of the data path are still unknown. The
clamps hold them from VDD until ``ca_ready``, the lane's cost register has a
reset and loads only valid results, and the first evaluated CTU leaves none
of them unknown. After the second restart none is unknown, because the
domain flops kept their known values while the supply was modelled off only
at the nets that leave the domain.

On the faulty netlist of section 5 the run failed with 20 errors, as it
must. The check of the traced enables failed at once, and the leak showed
at the flop behind the bypassed gate when the domain went off the second
time, as the first lines show.

.. code-block:: text

   XCLAMP FAIL at 102.212 ns: 1 domain nets pass the clamps or clamp enables come from another source
   XCLAMP FAIL at 36069.726 ns: VDD flop behind a clamp u_quadtree.cost_q[0]$_DFF_P_.QN is x with the domain off
   XCLAMP FAIL at 36069.726 ns: VDD state u_quadtree.cost_q[0]$_DFF_P_.QN is x with the domain off

In the first domain-off period that flop bit was unknown from power-up, so
the run counted 15 of 16 bits held and could not yet show the leak.

Before the analysis read the fence group, it took one cell that the timing
repair had added in the fence for a VDD cell. It is ``remap24168``, an OA211
on VDD_CA that drives only the domain flop ``u_ca.issue_count[0]`` and has
one input from VDD. Its three inputs from the domain were counted as nets
past the clamps, and ``make xclamp-final`` of the layout of ``b9bbcc5``
failed with ``XCLAMP FAIL at 102.212 ns: 3 domain nets pass the clamps or
clamp enables come from another source``, with no leak seen at any flop.
The layout's group is the supply that each cell has, so the final netlist is
now judged by it, and the results above are those of the changed analysis.

7 Result on the derivative's final netlist
==========================================

The same simulation ran on the final netlist and DEF of release 2.0, the
two-lane derivative, in the release run (run 14, ``make dual-final-checks``
inside ``make signoff``). The netlist analysis found 33,936 domain cells,
2,884 of them without the prefix, 36 clamp gates and 36 nets that leave the
domain, none of them past the clamps. The second lane brings its own cost
clamp (``g_lane1.u_clamp_cost1``), and the domain has four scan chains and
their clamps. The run printed the lines in the following table and ended
with ``XCLAMP PASS``.

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - Step
     - Line printed
   * - Domain off
     - ``XCLAMP 7228 of 7228 domain flops unknown with the domain off from
       power-up``
   * - Traffic with the domain off
     - ``XCLAMP 2709 cycles with the domain off, 40 register reads, 1152
       beats dropped``

       ``XCLAMP 16 of 16 flop bits behind the clamps held, 0 of 7740 VDD
       state bits held``
   * - Restart
     - ``XCLAMP ca_ready read at 3384.106 ns, 6223 of 7228 domain flops
       unknown after the domain reset``
   * - Evaluated CTU
     - ``XCLAMP 0 domain flops unknown after the evaluated CTU``
   * - Clamp in mid-evaluation
     - ``XCLAMP 2066 cycles with the domain off, 30 register reads, 2304
       beats dropped``

       ``XCLAMP 16 of 16 flop bits behind the clamps held, 7740 of 7740 VDD
       state bits held``
   * - Second restart
     - ``XCLAMP ca_ready read at 24214.245 ns, 0 of 7228 domain flops
       unknown after the domain reset``
   * - End
     - ``XCLAMP 512 records, 8 CTUs``

       ``XCLAMP PASS``

The steps after the first evaluated CTU come earlier than in release 1.0
(the second restart at 24,214 ns against 38,434 ns), because the derivative
evaluates that CTU in about half the cycles. On the faulty netlist of section 5, made from
the derivative's final netlist, the run failed with 20 errors, as it must,
first on the traced enable and then on the leak at the same VDD flop:

.. code-block:: text

   XCLAMP FAIL at 102.212 ns: 1 domain nets pass the clamps or clamp enables come from another source
   XCLAMP FAIL at 21851.148 ns: VDD flop behind a clamp u_quadtree.cost_q[0]$_DFF_P_.QN is x with the domain off
   XCLAMP FAIL at 21851.148 ns: VDD state u_quadtree.cost_q[0]$_DFF_P_.QN is x with the domain off

8 Result on release 2.1's final netlist
=======================================

Release 2.1 changes only the rows of the boundary channel, which hold no
cell, so its final netlist is release 2.0's. The simulation ran again on
it in the release run of 2.1 (run 16, ``make dual-final-checks`` inside
``make signoff``), printed the lines of section 7 and ended with ``XCLAMP
PASS``, and the faulty netlist failed it again.

9 Result on release 2.4's final netlists
========================================

The simulation ran on the final netlists of both blocks of release 2.4 in
their release run (run 21, ``make one-final-checks`` and ``make
dual-final-checks`` inside ``make one-signoff`` and ``make dual-signoff``)
and ended with ``XCLAMP PASS`` on each. The lines of the one-lane block are
release 1.0's of section 6 but for the VDD state, which counts 7,738 bits
against 7,685, with release 1.1's split rate registers and the mends'
flags:

.. code-block:: text

   XCLAMP 4201 of 4201 domain flops unknown with the domain off from power-up
   XCLAMP 16 of 16 flop bits behind the clamps held, 7738 of 7738 VDD state bits held
   XCLAMP ca_ready read at 38433.934 ns, 0 of 4201 domain flops unknown after the domain reset
   XCLAMP PASS

The derivative's are those of section 7, with 7,745 VDD state bits
against 7,740, since releases 2.3 and 2.4 add the decided flags and the
port's flag. The faulty
netlist made from each block's final netlist failed the run as it must,
first on the traced enable and then on the leak at the same VDD flop.

10 Not covered
==============

The simulation has no delays (``-nospecify``), so it shows the logic of the
clamps and not their timing, which the sign-off timing of the reuse mode
covers. The loss of VDD_CA is modelled by unknowns on the nets that leave
the domain and on its flops from power-up, not by the supply itself.
