.. ---------------------------------------------------------------------------
.. 038_r23_layout.rst  Release 2.3 laid out on 2.1's settings and sinks
.. ---------------------------------------------------------------------------

=====================================================
Run 038: Release 2.3 Laid Out on 2.1's Settings
=====================================================

1. Runs
=======

Release 2.3 mends two RTL faults of 2.2 (Design Review, section 11), so its
layout is built afresh from synthesis with 2.1's scripts and settings
(``make r23-final``, eight threads, about 10 minutes from synthesis to the
final database). Five layouts were built, the first two on 2.2's RTL while
the mends were written.

=== ================================= ============ ========== ============= =====================
No. Set-up                            RTL          core_clk   core_clk skew Result
                                                   insertion  at ss
                                                   at ss
=== ================================= ============ ========== ============= =====================
A   2.1's settings, fresh placement   2.2          3.756 ns   0.747 ns      Both clock targets
                                                                            missed
B   Flip-flops and clock gates        2.2          3.624 ns   0.546 ns      Insertion missed
    seeded from 2.1's placement
C   As B                              2.3          3.478 ns   0.549 ns      Release layout
                                                                            (final DEF
                                                                            c12f56065400108c)
D   As C, seeds freed before the      2.3          3.587 ns   0.700 ns      Setup -0.790 ns after
    second global placement                                                 the ECO stage; dropped
E   As C, area recovery above 0.8 ns  2.3          3.478 ns   0.549 ns      Final DEF equal to C
    of slack (1.0 ns in 2.1)
=== ================================= ============ ========== ============= =====================

Insertion and skew are the clock report's, routed and extracted at
ss_100C_1v60 without derates (limits 3.5 and 0.6 ns). Set-up A had the tree
builder's latency at 2.90 to 3.78 ns, against 2.83 to 3.47 ns for C: the
tree that 2.1's settings build depends on where the registers and leaf gates
stand, and 2.1's own tree meets its limit by 0.069 ns.

2. Seeded sinks
===============

flow/r23/seed_sinks.tcl reads 2.1's global placement (build/lp/placed.def)
and places every flip-flop of the same name, and every clock gate that
clocks the same registers, where 2.1 had it, as FIRM, before the first
global placement. 12,407 flip-flops and 858 clock gates were placed so, and
two flip-flops are new (the register port's reset synchronizer). The seeds
stay through both global placements, so that the scan chains are stitched
along 2.1's order, and are freed before placement repair, which moves the
enable flip-flops to the clock root as in 2.1. The first build of C also
freed the SRAMs, which the floorplan holds, and so left them placed rather
than fixed at the same places; the release layout keeps them fixed.

3. Area
=======

Cells added after synthesis, by cause (scripts/cell_causes.py), in um2:

================ ============= =============
Cause            2.1 (run 032) 2.3 (C)
================ ============= =============
Spare            27,098        27,212
Clock tree       23,133        22,502
Hold             1,813         1,038
Timing repair    92,447        111,559
Design repair    6,789         10,501
================ ============= =============

The cell area at sign-off is 767,660 um2, over the goal of 767,253 that 2.3
keeps from 2.1 (listed in signoff/pending). Timing on the placed estimate
explains it. The core reset's buffer chain from u_core_reset_sync to the
enable flip-flops at the clock root, which are clocked about 2.6 ns ahead of
the synchronizer, takes 10.58 ns in C against 8.49 ns in 2.1::

    2.1  u_clock_control.rpt_enable_q/SET_B  recovery  slack +1.413 (21 cells)
    2.3  u_clock_control.rpt_enable_q/SET_B  recovery  slack -0.672 (28 cells)

So the first timing repair after the tree starts at -0.708 ns on 42 reset
pins and sizes 9,912 gates up, where 2.1's starts at +0.262 ns and takes out
3,641 buffers. Area recovery then finds 19,053 repair cells against 2.1's
16,403, and a lower slack bound (set-up E) recovers nothing more. The
routed recovery slack of those pins is +1.29 ns.

4. Checks
=========

Clock report at three corners (17 targets met):

========== ============= ============= ============= =====================
Domain     ss insertion  tt insertion  ff insertion  Skew ss / tt / ff
========== ============= ============= ============= =====================
core_clk   3.478 (3.50)  1.882         1.248         0.549 / 0.313 / 0.214
rx_clk0-3  2.156 at most                             0.143 at most (0.50)
reg_clk    0.626                                     0.043 (0.60)
========== ============= ============= ============= =====================

Pin to each regional gate 0.724 to 0.726 ns at ss (limit 1.2 ns). The power
view gives 73.201 mW at full load and 8.463 mW idle (11.6%, limit 15%).

5. Faults and their tests
=========================

The RTL mends and the new tests were run on the 2.2 RTL (the mainline at
commit 0b9b457) and on the 2.3 RTL before the layout. A directed run on lane
0 (not kept) gave:

=============================================== ====================== ======================
Input                                           2.2                    2.3
=============================================== ====================== ======================
Three /S/ + 21 bytes, then an 80-byte frame     FRAMES +0, ABORTS +4   FRAMES +1, ABORTS +3
300 x (/S/ + 1 byte), then a good frame         FRAMES +0, ABORTS +152 FRAMES +1, ABORTS +300
=============================================== ====================== ======================

The testbench's errors run (chains on all four lanes) fails on 2.2 with
lost frames and wrong counts, for instance::

    port 0, 3 plain frames of k = 22, 301, 1 cut by /S/, then a plain frame of d = 80: the frame after the chain never arrived
    port 0, chain of 65534 /S/ with one data byte each after ABORTS was cleared, then a plain frame of d = 80: FRAMES 186, ABORTS 32768 and CODE_ERRORS 444

and reset_core's sweep fails there at the port (reg_ack high at an edge
inside the reset, 20 times) and, with the RTL probes, at the handshake
registers (40 falls at which complete changed while request_level, reg_ack
and reg_rdata were out of reset)::

    core_rst_n fell at 149341.8 ns, 80.5 ns after the edge before a register read of DRIFT_LIMIT, acknowledged 100 ns after that edge when undisturbed: u_register_bank.u_port.complete went from 1 to 0 between reg_clk edges while request_level 1, reg_ack 0 and reg_rdata 00000000 were kept

On the 2.3 RTL every run passes (sign-off bench 20 of 20, the probe runs
with 322 falls judged), and so does the bench on 2.3's synthesized and
routed netlists (gatesim 24 of 24, run 039). The assertion
handshake_release was seen to fail on a copy whose handshake reset skipped
the synchronizer.
