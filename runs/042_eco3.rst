.. ---------------------------------------------------------------------------
.. 042_eco3.rst  Release 2.4: ECO 3 on the 2.3 layout
.. ---------------------------------------------------------------------------

===========================================
Run 042: Release 2.4, ECO 3 on 2.3's Layout
===========================================

1. Fault
========

A non-FEC frame of exactly 1673 data bytes whose errored last byte is still
held by the lane framer when a /S/, an S_FEC or the fall of rx{p}_sd aborts
it left that byte out of CODE_ERRORS (Design Review, F3). The framer carried
the held byte's flag on the abort only while the frame held fewer than 1673
bytes, a term meant for the abort for length, which counts the first 1672
bytes alone. The mend ties the exclusion to that abort: the held byte is
left out only when the pair after it has neither a start delimiter nor an
S_FEC nor a /T/ in its first code group and the lane is still valid. The
terms that carry the flags of a cut pair's data bytes (a non-FEC frame's
byte ahead of a late /T/, an FEC frame's last pair) were read for the same
mistake: they exclude bytes only where the abort is for length.

2. Test
=======

The errors and aborts runs of the testbench gained, on every lane, plain
frames of d = 1673 and 1671 whose last data byte is an invalid code group,
cut in the next pair by a /S/ and a plain frame, an S_FEC and an FEC frame,
or the fall of rx{p}_sd, each in a burst of its own, with exact ABORTS,
CODE_ERRORS and FRAMES; and over-length frames of d = 1674, 1675, 1680 and
1701 with errored bytes before, at and past byte 1672. On 2.3's RTL the 12
cuts after d = 1673 fail, each one code error short, and nothing else of the
new cases fails:

.. code-block:: text

   ERROR 199603.3 ns: port 0, plain frame of d = 1673 with data bytes 1673
   errored, then /S/ and a plain frame of d = 80: FRAMES 8, ABORTS 36 and
   CODE_ERRORS 43, expected 8, 36 and 44

``make eco3-bench-test`` keeps that comparison (the aborts run on 2.4's
sources and on 2.3's RTL with 2.4's bench). The errors run grows from 1,584.5
to 1,731.2 us of simulated time at seed 1. At seed 2 the errors run fails on
2.3 and on 2.4 alike, before the new cases, on an FEC frame of the control
code cases whose codeword holds nine errors and is miscorrected. The
sign-off's bench and gatesim runs pass.

3. Layout
=========

A first attempt laid 2.4 out afresh on 2.3's settings, with the sinks seeded
as in 2.3. Its tree came out later: 3.488 ns at the tree step against 3.351
ns in 2.3, and 3.589 ns of core_clk insertion at ss_100C_1v60 on the routed
layout, against the limit of 3.5 ns. It was dropped, and the mend was laid
out as an ECO on 2.3's routed database instead (Specification, section
15.5), which leaves the tree as it is.

A first version of the ECO copied the whole cones of the 16 changed
register inputs (728 cells) and ran antenna repair on the global routes. The
repair found 609 violations and put in 587 jumpers and 93 diodes, the same
counts with 728 or 73 copied cells, so on nets that the ECO had not touched.
The version kept reuses every net of the layout that is proved equal to a
net of the new cones and leaves antennas to the routed check:

.. code-block:: text

   registers in 2.3 and 2.4            12409
   ends proved alike                   29869
   register inputs changed                16
   cells to copy                          73
   layout nets reused                    118
   eco3_layout: 73 cells added, 38 cells of the old cones removed
   eco3_layout: largest move in legalization 7.7 um
   eco3_layout: 229 nets touched, 156 of them lost their wires for rerouting
   eco3_layout: 0 nets break the antenna rule after routing
   func   before  setup    0.303 ns  tns     0.000 ns  hold    0.086 ns  slew 0  cap 0
   func: nothing to repair, the routed database is kept as it is
   shift  before  setup   12.088 ns  tns     0.000 ns  hold    0.086 ns  slew 0  cap 0

Detailed routing of the touched nets ended with no violation after four
passes (71, 20, 14, 0). The final DEF is 9635c3fd131f9c5f.

4. Sign-off
===========

The first sign-off run on this layout (build/signoff/r24_dev) passed 29
checks, among them frozen (ports, pins, pin order, outline and clock tree
unchanged from 2.3; 73 cells added, 38 removed, none resized or moved, 360
nets rerouted), bench 20 of 20 and gatesim 24 of 24 with the new cases on
the routed netlist, equiv and rtl against the patched sources, drc and lvs.
The cell area goal failed, and record had no row for the configuration,
which a run with ``--record`` then wrote. Worst paths:

.. code-block:: text

   setup/func/ss_100C_1v60   0.42873 ns, u_parser.record_rtt[0]/Q to u_parser.record_high[16]/D
   hold/func/ff_n40C_1v95    0.082887 ns, reg_addr[5] to u_register_bank.u_port.request_addr[5]/D
   removal/func/ff_n40C_1v95 0.078503 ns, u_clock_control.g_lane[2].u_reset_sync.sync_stage2/Q
                             to g_port[2].u_frontend.u_framer.data_count[4]/RESET_B
   recovery/func/ss_100C_1v60 1.2956 ns, u_clock_control.u_core_reset_sync.sync_stage2/Q
                             to g_port[1].u_fifo.u_sync_flush.sync_stage2/SET_B

====================================== ============ ============
Figure                                 2.3 (039)    2.4 (042)
====================================== ============ ============
Setup slack, ns                        +0.429       +0.429
Hold slack, ns                         +0.078       +0.079
Cell area, um2 (goal 767,253)          767,660      767,825
Standard-cell power at sign-off, mW    57.660       57.667
Power view, full load / idle, mW       73.201 / 8.5 73.211 / 8.5
core_clk insertion / skew, ns          3.478/0.549  3.478/0.549
Static IR drop, worst rail             0.53%        0.53%
====================================== ============ ============

The area goal stays missed, by 572 um2 now (signoff/pending). The own
checks of 2.4 are listed in runs/checks.rst.
