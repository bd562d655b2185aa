.. ---------------------------------------------------------------------------
.. 022_lp_baseline.rst  Power, cells and clock levels of release 2.0
.. ---------------------------------------------------------------------------

==========================================================
Run 022: Release 2.0 as the Baseline of 2.1 (Measurement)
==========================================================

1. Run
======

Release 2.1 must take less power and area than 2.0 without a change at the
pins, so 2.0 was measured first on its own layout. ``make g100-handoff`` on
commit 3cb5e00 rebuilt 2.0 from release/2.0 with a final DEF equal to that
of run 020 (SHA-256 8587b900...). On that layout the following were run:

- the sign-off's power check alone (``signoff run signoff/brx_g100.toml
  --only power``, out folder build/signoff/g100_power), which simulates the
  testbench's workload on the final netlist with its parasitics;
- the project's power view (``make g100-power-ratio`` with the final netlist
  and the typical extraction of the hand-off views);
- the registers' held clock edges (``make g100-register-activity``);
- cells added after synthesis by cause (``make g100-cell-causes``);
- core_clk latency by level of the tree (``make g100-routed-clock-levels``).

2. Power at sign-off
====================

The runs table keeps only power_mw. The power check's figures are listed
below, in mW. The SRAMs are taken at their Liberty view and the limits' 6 mW
each, so their figure is an estimate. Standard-cell power is power_mw less
macro_power_mw, 87.416 mW, and the goal of 2.1 is 85% of it, 74.30 mW.

====================== =========
Figure                 mW
====================== =========
power_mw               182.976
macro_power_mw         95.560
Standard cells         87.416
sequential_power_mw    43.132
clock_power_mw         27.644
combinational_power_mw 16.639
====================== =========

3. Power view
=============

The power view's groups at full load and idle are listed below, in mW. The
sequential group counts each flip-flop's clock pin, and the clock tree group
the buffers and inverters of every clock net.

================================ ======== ===========
Group                            Idle     Full load
================================ ======== ===========
Sequential                       3.845    45.895
Combinational                    1.048    24.020
Clock gates                      0.024    0.110
Clock tree                       3.856    29.053
Standard cells                   8.773    99.078
================================ ======== ===========

At full load 91.3% of the clock edges of the 12,407 flip-flops leave the
register's value unchanged, which accounts for about 41 mW of the 45.9 mW of
the sequential group. The units whose flip-flops hold longest are listed
below, with the share of held edges and the flip-flops' power that those
edges carry, in mW.

=================== ========= ============ ========== =========
Unit                Registers Held edges   Power      Held
=================== ========= ============ ========== =========
Port buffer         1,588     89.5%        6.311      5.562
Error queue         1,552     99.7%        5.245      5.228
Decoder scheduler   1,394     98.2%        4.948      4.833
Lane front end      1,600     72.0%        5.567      3.759
Output stage        1,033     93.1%        3.931      3.628
Register bank       761       100.0%       3.421      3.421
REPORT parser       980       96.7%        3.456      3.317
Key equation stage  920       93.6%        3.367      3.134
=================== ========= ============ ========== =========

In the idle window only the register bank, clock control and a few
unnamed flip-flops are clocked, and the register bank's 3.421 mW is 89% of
the idle sequential power. Only 85 of its 762 cells run on reg_clk. Its 35
sixteen-bit event counters, rtt_max and drift_limit run on the ungated
core_clk, and each counter loaded value plus step in every cycle, so
synthesis could not gate it. The counters now load only on a step or a
clear (proved equal to 2.0 by ``make rtl-equiv``, Project Checks, section 9).

4. Cells and clock levels
=========================

Of 82,236 placed cells, 24,662 were added after synthesis, as listed below.

=============== ====== ==========
Cause           Cells  Area, um2
=============== ====== ==========
Timing repair   18,295 104,828
Spare           3,330  25,277
Clock tree      1,437  19,756
Design repair   1,198  8,596
Hold            207    1,400
Antenna         133    851
Tie             52     195
Scan            10     153
=============== ====== ==========

core_clk arrives at the regional gates, the last stage of the tree and the
flip-flops as listed below, in ns. A leaf gate in place of the last stage
must fit between the last stage's input and the 3.5 ns insertion limit.

============ ============= ============== =============
Corner       Regional gate Last stage     Flip-flop
============ ============= ============== =============
ss_100C_1v60 0.784-0.786   2.636-3.041    2.828-3.240
tt_025C_1v80 0.434-0.435   1.459-1.635    1.562-1.753
ff_n40C_1v95 0.294-0.295   0.981-1.101    1.047-1.191
============ ============= ============== =============

5. Not covered
==============

The power figures rest on a simulation without cell delays, so glitches are
missing, and on the SRAMs' typical-only view.
