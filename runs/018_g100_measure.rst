.. ---------------------------------------------------------------------------
.. 018_g100_measure.rst  Release 1.1 RTL timed at the 100 MHz grade
.. ---------------------------------------------------------------------------

==================================================
Run 018: Release 1.1 RTL at 9.99 ns (Measurement)
==================================================

1. Run
======

The RTL of release 1.1 was built with the grade's settings before any RTL
change, to find which paths fail at 9.99 ns and in which order to fix them.
The grade uses the released floorplan, scan, clock gates, OCV derates and
clock uncertainty. Only its functional constraints differ from those of
1.1: core_clk at 9.99 ns, and the bound on crossings launched on core_clk
at 80% of that period.

``make g100-classes`` (commit ff040fb) synthesized the RTL, placed it,
repaired slew and load, and listed every setup path with less than 1.0 ns
of slack at ss_100C_1v60 on the placement estimate, with ideal clocks.
``make g100-final`` (commit 4f6d822) then took the same netlist through
the clock trees, timing and hold repair, routing and the routed-layout ECO
stage, and the sign-off command timed the result (``signoff run
signoff/brx_g100.toml --only slack,clocks,electrical,sdc,constrained,exceptions``,
out folder build/signoff/g100_t2).

2. Failing paths at placement
=============================

The placed classes are listed below, by launching and capturing unit, with
the worst slack, the failing and the listed endpoints and the deepest path
in cells. 66 endpoints fail, all of them behind mac_ready except six.

======== ======= ====== ====== ====================================================
Worst ns Failing Listed Levels Launch and capture
======== ======= ====== ====== ====================================================
-1.547   19      156    21     mac_ready port to u_parser
-0.710   44      59     17     mac_ready port to u_decoder.u_output_stage
-0.203   2       3      22     u_register_bank to u_parser
-0.091   1       4      23     u_parser to u_parser
0.154    0       3      30     u_decoder.u_output_stage to u_parser
0.168    0       7      17     u_decoder.u_output_stage to mac_be ports
0.248    0       389    14     dba_ready port to u_parser.u_queue
0.330    0       64     16     u_decoder.u_output_stage to mac_data ports
0.357    0       93     13     mac_ready port to u_parser.u_fcs
0.451    0       32     10     mpcp_time port to g_port[0].u_buffer
0.486    0       95     31     u_decoder.u_syndrome to itself
0.512    0       14     27     u_clock_control.u_core_reset_sync to g_port[2].u_buffer
0.684    0       3      27     u_decoder.u_syndrome to u_decoder.u_key_equation
0.807    0       5      18     u_decoder.u_scheduler to itself
0.956    0       3      28     u_decoder.u_key_equation to itself
======== ======= ====== ====== ====================================================

The worst class is the parser's stream_valid, ``mac_valid & mac_ready``
(rtl/brx.v): the 6.0 ns input budget of mac_ready leaves 3.6 ns for 21
cells of the parser's byte-pair capture. The second is the output stage,
whose release pointers and reservation counters follow mac_ready through
the pop of the MAC stream. Both end at the port, so they are fixed in the
RTL (Design Review, finding G1). The outputs of the MAC and DBA streams
pass 13 to 17 cells after their last register, and mpcp_time 9 to 11 cells
before the port buffers' first, with 0.17 to 0.54 ns to spare. The
decoder's own stages (syndromes, key equation, scheduler) have 0.5 to
1.0 ns.

3. Routed
=========

Timing and hold repair after the clock trees closed most of it. The
sign-off command read on the routed layout::

    PASS  slack        48 of 48 items passed, 266 s
    PASS  clocks       40 of 40 items passed, 391 s
    figures: period_ns=9.99 setup_slack_ns=0.028026 hold_slack_ns=0.095949

The worst five setup paths all start at mac_ready and end in u_parser.pair_a
(+0.028 to +0.064 ns). Global routing ended 1 track over on 1 edge, and the
standard cells grew from 60,465 after synthesis to 77,454 (1.0: 76,271).

4. Result
=========

The released design meets 9.99 ns only by 28 ps, on the path that the
review found broken by the obvious fix, and with nothing left for the
spare cells, the new grid or a different placement. The RTL is therefore
changed first, in the order of the table: the MAC and DBA streams from a
registered output stage with the parser one cycle behind the port, then
mpcp_time registered at the port, then the parser's own paths. Global
routing overflow is not yet zero.

Not run: the bench, equivalence, crossings and the layout checks; this
run decided the order of the RTL work only.
