.. ---------------------------------------------------------------------------
.. 006_eco_modes.rst  Sign-off timing after the two-mode ECO
.. ---------------------------------------------------------------------------

=================================================
Run 006: Enable Flip-Flops Against the Port Skew
=================================================

1. Cause
========

With the two-mode ECO of run 005, slack and electrical passed (setup
0.148 ns, hold 0.134 ns) and the clocks check failed on one item::

    fail port_skew/shift/ss_100C_1v60/core_clk: 2.14 ns (at most 1.2), u_clock_control.port_enable_q[0]$_DFF_PP1_/CLK at 0.8021, mean 2.942; 6 of 3019 port registers over

In shift, scan_mode makes each synchronized reset follow its pin, so every
flip-flop with an asynchronous reset or set lies on a path from core_rst_n.
The six regional enable flip-flops were clocked from the root net at 0.80 ns,
2.14 ns ahead of the mean, against the 1.2 ns that sign-off allows port
registers in a design with macros.

2. Fix
======

The enable flip-flops stay beside their gates but hang on the always-on
branch with the other core_clk registers (``flow/clock_trunk.tcl``). Each
enable still reaches its gate with at most one cell between, and is timed
in one cycle against the gate's clock at the root, 2.2 ns earlier, which the
12.121 ns period absorbs. The root net now carries the six gates and the
always-on buffer only.

================================== =========== ===========
Sign-off figure                    Run 006     Run 007
================================== =========== ===========
Enable flip-flop clock (ns)        0.80        3.0
port_skew/shift/ss_100C_1v60       2.14 fail   pass
Setup slack (ns)                   0.148       0.219
Hold slack (ns)                    0.134       0.134
================================== =========== ===========
