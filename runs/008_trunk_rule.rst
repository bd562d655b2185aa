.. ---------------------------------------------------------------------------
.. 008_trunk_rule.rst  Trunk rule on its net, scan_en out of setup repair
.. ---------------------------------------------------------------------------

=========================================
Run 008: Trunk Rule and Full Sign-Off
=========================================

1. Changes
==========

Run 008 follows run 007 with two changes, on the RTL of 470f05c (60,142
cells after synthesis, against 59,786 before):

* The trunk rule doubles width and spacing on met3 and met4 only, and is
  given to the trunk net in ``flow/post_cts.tcl`` (run 007).
* ``flow/post_cts.tcl`` takes the setup check off the paths from scan_en in
  the flow's own constraints. In run 007 every endpoint that the tree-stage
  repair worked on was a scan_en path, which no sign-off mode times at the
  functional clock rate, and the repair resized 10,500 cells for them.

Two builds between runs 007 and 008, one with the builder's own root rule
turned off (``-apply_ndr none``) and one with it, gave the same core_clk
insertion delay (3.06 to 3.38 ns), so the builder keeps its rule on the
roots of the other trees. That rule widens spacing only, and none of the ct.1_b markers lay on
it.

2. Result
=========

The full sign-off run took 49 minutes and passed 28 checks, drc among them.
It failed only on mutants, whose survivors lay in the testbench's reach, and
on record, which is written at the integrator's request::

    fail all: 76.667 % (at least 85), 23 of 30 caught (2 others proved equivalent)
    figures: bench_decoder_mbps=695 core_area_um2=6.9806e+06 power_mw=159.99 setup_slack_ns=1.053 hold_slack_ns=0.12871

The same layout passed sign-off in run 010, once the testbench caught more
mutants.

The figures of runs 007 and 008 are compared below. Clock figures are from
``flow/clock_report.tcl`` on the extracted final database, at ss_100C_1v60
without derates.

======================================= ============== ==============
Figure                                  Run 007        Run 008
======================================= ============== ==============
Sign-off setup slack (ns)               0.219          1.053
Sign-off hold slack (ns)                0.134          0.129
Sign-off drc markers (ct.1_b)           6              0
ECO functional setup before ECO (ns)    0.014          0.912
ECO shift hold before ECO (ns)          -0.218         -0.243
core_clk insertion delay (ns)           2.85 to 3.21   2.95 to 3.25
core_clk skew (ns)                      0.356          0.299
Pin to regional gate (ns)               0.75           0.81
Global-route overflow (tracks, edges)   50, 45         30, 30
Logic cells in the final layout         76,599         75,916
======================================= ============== ==============

3. Open
=======

The global route still ends 30 tracks over the adjusted capacity on 30 gcell
edges, all in the gap between u_port1_ram_b and u_rng_ram and all with free
tracks. Detailed routing closes it with no violations (run 004).
