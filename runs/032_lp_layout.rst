.. ---------------------------------------------------------------------------
.. 032_lp_layout.rst  The release layout of 2.1: the attempts combined
.. ---------------------------------------------------------------------------

=====================================================
Run 032: The Release Layout of 2.1
=====================================================

1. Run
======

The attempts that helped were combined: 2.1's clock wire figures (run
029), the builder's cells of one stage and the trunk's buffers as buf_16
(run 031), and one cell at the gate of each region that the tree leaves far
ahead of the latest register (flow/lp/clock_balance.tcl, a region whose
earliest register lies more than 0.45 ns before the latest of core_clk on
the estimate). The banks of run 030 and the scripted region tree of run 031
stay off. The set-up (R8) was built first in a scratch copy from the
placement of commit 5eec089 and then in the checkout from synthesis on the
settings of commit b7a5900 (``make lp-final``, eight threads, 3 min 41 s
from floorplan to the final database): the two final DEFs are equal (SHA-256
c41e70863cb2129a...). The own checks with their bad inputs ran on it with
``make GRADE=lp final-checks-test`` (16 min), the sign-off command's slack,
electrical and clocks checks with ``signoff run signoff/brx_lp.toml --only
slack,electrical,clocks`` (out folder build/signoff/lp_slack, 11 min), and
the figures were recorded with ``--record`` over every group but the decks
(out folder build/signoff/lp_record). The 1.0, 1.1 and 2.0 final DEFs were
built again from synthesis in a scratch copy of commit b7a5900 (``make final
eco1 g100-final``): 8de018860c1a5dbe, 26df75406ea37237 and
8587b90033adb937, equal to runs 015, 016 and 020.

In the tree step the balance gave PORT0 a clkbuf_8 (its registers from
3.050 to 3.180 ns at the earliest on the flow's estimate) and PORT2 a
clkbuf_4 (2.931 to 3.134 ns), under the latest register at 3.647 ns on that
estimate (with the sign-off aim and derates of the flow's session).

2. Clock
========

Clock report at three corners (routed, extracted by corner, no derates):

========== ============= ============= ============= =================
Domain     ss insertion  tt insertion  ff insertion  Skew ss / tt / ff
========== ============= ============= ============= =================
core_clk   3.431 (3.50)  1.864         1.231         0.458 / 0.264 / 0.174 (0.60)
rx_clk0-3  2.566 at most 1.420 at most 0.950 at most 0.113 at most (0.50)
reg_clk    0.675         0.392         0.274         0.006 / 0.005 / 0.006 (0.60)
========== ============= ============= ============= =================

Pin to each regional gate: 0.728 to 0.729 ns at ss (limit 1.2 ns). The
report's clock summary: 17 targets met at 3 corners.

Before and after, ss_100C_1v60, ns:

========================================= ================ ================
Figure                                    Run 024 (P)      Run 032
========================================= ================ ================
core_clk insertion / skew                 3.812 / 0.551    3.431 / 0.458
Earliest / latest register by region:
  DEC                                     3.343-3.758      3.145-3.430
  PORT0                                   3.457-3.695      2.987-3.417
  PORT1                                   3.473-3.812      3.154-3.431
  PORT2                                   3.261-3.670      2.973-3.402
  PORT3                                   3.525-3.710      3.166-3.330
  RPT                                     3.483-3.732      3.119-3.393
  Always-on                               3.391-3.605      3.003-3.244
Pin to regional gate                      0.789            0.728-0.729
Regional gate to leaf gate clock pin      1.737-2.565      1.406-2.282
Leaf gate to its bank (min-max)           0.352-1.092      0.357-1.097
Leaf gate to its bank (p10 / median /     0.558 / 0.622 /  0.540 / 0.605 /
p90), scripts/clock_adder.py reading      0.687            0.674
Leaf gates / copies                       848 / 0          848 / 0
Bank span, um (median / p90 / worst)      87 / 150 / 745   87 / 149 / 745
Tree step on 2.1 figures / routed, same   3.500* / 3.741   3.367 / 3.329
reading (latest)
Clock tree cells (cells by cause)         2,090            2,130
========================================= ================ ================

\* run 024's tree step was read on the platform's figures (the 2.1 figures
did not exist); run 028's calibration reads it at 3.662 ns on them.

On the release tree, the estimate on 2.1's figures reads every register
0.028 ns late on the mean against the routed extraction (1st to 99th
percentile -0.040 to +0.099 ns; scripts/clock_calibrate.tcl), and its
latest register 0.038 ns late: the tree step foretells the routed tree
within about 0.05 ns, as attempt one aimed.

3. Timing, power, area, routing
===============================

========================================= ================ ================
Figure                                    Run 024 (P)      Run 032
========================================= ================ ================
Setup slack, flow after the ECO stage     not read         +0.197
Setup slack, sign-off (worst mode)        +0.307           +0.466
Hold slack, flow after the ECO stage      +0.086           +0.083
Hold slack, sign-off (worst corner)       +0.081           +0.080
Hold cells                                443              371
Power view, full load / idle, mW          73.220 / 8.584   72.700 / 8.487
Idle against full load                    11.7%            11.7%
Global route overflow at the end          1 track, 1 edge  none
========================================= ================ ================

The worst paths of the sign-off command's slack check (out folder
build/signoff/lp_slack)::

    +0.4664 setup, func, ss_100C_1v60, core_clk
            | Startpoint: u_decoder.u_key_equation.engine_last$_DFFE_PP_
            | Endpoint: u_decoder.u_key_equation.delta[29]$_DFFE_PP_
    +0.0795 hold, func and shift, ff_n40C_1v95, reg_clk
            | Startpoint: reg_addr[8] (input port clocked by reg_clk)
            | Endpoint: u_register_bank.u_port.request_addr[8]$_DFFE_PP_

The hold repair margin (-0.001 ns) stays: the flow's hold after the ECO
stage came within 4 ps of sign-off's on the new tree, as on the old.
Global routing ends with no edge over capacity (final congestion report,
every layer 0; the tightest area at (1780, 1380) um is at 108% of what
detailed routing can fill, 0.1% of the die above 100%).

4. Reading
==========

The release tree reaches its registers 0.381 ns earlier than run 024's at
the latest and 0.288 ns earlier at the earliest. The trunk's buffers take
0.061 ns off the way to the regional gates' clock pins (0.106 ns at the
registers in run 031, R7 against R3); the one-stage cells take the rest. Its regions lie within 0.46 ns
of one another, since PORT0 and PORT2 now wait 0.13 and 0.20 ns at their
gates. The leaf level is as it was (0.605 ns at the median, the gate and a
buffer below it): the attempt on the banks (run 030) did not bring it down
without making the trees around it later. Slow banks no longer decide the
latency: the gates with the slowest banks (1.03 to 1.10 ns) get their clock
at 2.03 to 2.26 ns and their registers arrive at 3.13 to 3.30 ns, under the
latest.

5. Not covered
==============

The figures of the sign-off command other than slack, electrical and clocks
are those of the record run and the release run (run 033). The insertion
margin at ss is 0.069 ns.
