===================================================
Run 12: the port-delay unsets of the layout stages
===================================================

The layout stages read each mode's constraints through
``read_mode_constraints`` in ``flow/corners.tcl``. Before every reading it
unsets the input and output delays of every clock on every port, with
``unset_input_delay -clock`` and ``unset_output_delay -clock`` and without
``-reference_pin``, and then reads the mode's SDC again. The stages do this
when they open a database, after the clock tree and after each repair. In
the model comparison of release 1.0, OpenSTA stopped or crashed in 42 of
107 sessions on a script that unset port delays, because it reads a port
delay after the unset has freed it, and whether that memory has been taken
again depends on the process environment (*Squaresail-TRF releases 1.0
and 1.1*, section 4.2). This run
looks for the same fault in the layout tool's timer, which runs
``flow/corners.tcl``.

Method
======

``make unset-sessions`` (``flow/unset_sessions.mk``, commit ``66a8a6d``,
merged as ``4acf3fd``) runs ``scripts/unset_session.tcl`` in many sessions
of the layout tool. Each session opens a stage's database as the stages do
(``open_corners``), times every scene of the three modes at SS and FF, then
twice more unsets and reads the port delays as the stages do (first with
``load_tree_constraints``, then with ``read_mode_constraints``) and times
every scene after each reading. After each reading it records, for each of
the six scenes and for setup and hold, the worst and total negative slack
and the count, worst and sum of the slacks of every path end from an input
port and to an output port, and the count of port delays with
``-reference_pin`` in each mode: 297 figures a session.
``scripts/unset_sessions.sh`` gives session *i* an environment variable of
41 x *i* characters, so that the process memory is laid out differently in
each session, and ``scripts/compare_sessions.py`` fails on any exit status
but 0, any crash text in the log, any missing or unparsed figure, and any
figure that differs from the first session's.

``make unset-sessions-faults`` shows the comparison failing: a faulty copy
of the session script (``tests/cases/unset_session_fault.py``) unsets one
input delay after its last reading in the second session and aborts in the
third, and the comparison must name both.

Result
======

Run on release 1.0's clock-tree database ``cts.odb`` of run 13's build
(commit ``cb2bd44``, a clean checkout on a new machine), with 100 sessions
at two threads, two at a time, and environment pads of 0 to 4,059
characters (this run's summary, ``build/unset-sessions/cts/summary.txt``)::

   sessions 100, exit 0 in 100, crashed or aborted 0, figures differing 0, figures per session 297
   seconds per session: least 105.7, mean 138.0, most 169.8
   PASS 100 sessions, figures equal

Every session timed the same figures after each of its three readings. The
counts of port delays with ``-reference_pin`` were 950 in refine, 950 in
reuse and 1,006 in shift after every reading, so the readings neither lose
nor double them. Worst setup at SS in refine was +30.1 ps and worst hold
+9.2 ps at SS and +10.0 ps at FF, on the flow's placement estimate of the
tree, as the stage itself reads them.

Conclusion
==========

The fault was not seen in the layout tool's timer in 100 sessions. That
does not prove that it cannot occur, since a read of freed memory shows
only when the memory has been taken again. The release's stages are left as
they are, so release 1.0's DEF stays byte for byte (run 13), and the
derivative runs the same stages. The unsets stay listed as a weakness in
*Squaresail-TRF releases 1.0 to 2.2*, section 4.2, and in the README.

Not run: sessions on the routed and ECO databases in this build, and
sessions of the derivative's databases.
