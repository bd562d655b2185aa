.. ---------------------------------------------------------------------------
.. integration.rst  Notes for chip integration of brx
.. ---------------------------------------------------------------------------

==================================
parnaiba-brx: Integration Notes
==================================

1. Block
========

brx is hardened as one flat block in sky130hd and is placed four times on
the OLT chip, once for each quad of PON ports. Each copy is independent: it
has its own lanes, MAC and DBA streams, local time input and register port.
The die is 3755.90 x 1890.40 um, signals use met1 to met4 and the block's
grid uses met4 and met5, so the chip may route over it only on layers above
met5. The lanes enter on the west edge with lane 0 northmost, the MAC stream
on the north half of the east edge and the DBA stream with mpcp_time on the
south half, the register port at the east end of the south edge, core_clk
and core_rst_n in the middle of the south edge and the scan pins on the
north edge. The LEF view gives every pin's position. Figures below come from
the layout of release 1.1 (run 016), a functional ECO on the layout of
release 1.0 (runs 014 and 015); the README names the runs and commits.

1.1 Changes in release 1.1
--------------------------

Release 1.1 fixes two faults of release 1.0 (Design Review, section 5) by a
functional ECO on the routed 1.0 layout, and adds spare cells. What it
changes for the chip is listed below.

======================= ================================================================
Item                    Release 1.1 against 1.0
======================= ================================================================
Function                A frame whose last code group is complete when rx{p}_sd falls
                        is delivered, not aborted. Register accesses after reg_rst_n
                        no longer wait for a dropped ranging table access
Pins, outline, grid     Unchanged: the same ports, pin shapes and order, die and core,
                        and supply straps (the sign-off's frozen check)
Cells                   Every 1.0 cell stays in place at its size. 3,442 cells are
                        added (276 of the fix, 61 repair and antenna cells, 3,105
                        spare cells) and 169 gates of the replaced logic removed
Clocks                  core_clk latency within 0.003 ns of 1.0 at every corner. The
                        four new flip-flops on the lane clocks raise the lane skew at
                        ss to at most 0.121 ns (limit 0.5 ns)
Timing views            Arcs at the ports within 0.15 ns of 1.0 (the largest, a lane 3
                        input constraint at ss). The lanes' internal minimum period at
                        ss rises to 10.20 ns, within the 16 ns of rx_clk. The mode
                        constraints time the port budgets against another register
                        near the mean core_clk arrival
Scan                    The four new flip-flops join chains of their own lane clock;
                        chains hold 747 or 748 flip-flops (11,958 in all)
Spare cells             207 clusters of 14 cells and a tie cell on a 150 um grid
                        (Specification, section 9.6), usable by a change in metal
Power                   Idle 7.488 mW, full load 92.971 mW (standard cells), within
                        0.2% of 1.0
======================= ================================================================

2. Views
========

``make eco1-handoff`` writes the views of release 1.1 listed below into
build/eco1/handoff/, and ``make eco1-final-checks`` adds the power view.
Every view comes from the database of the ECO stage, after metal fill.
``make handoff`` still writes the views of release 1.0 into
build/brx/handoff/.

=============================== ==============================================================
File                            Contents and how it is made
=============================== ==============================================================
brx.gds                         Layout streamed from the final database with the kit's layer
                                map, the SRAM layouts merged in
brx.lef                         Abstract of the final database: pins, and obstructions on
                                met1 to met5
brx.v                           Final netlist, with scan, fill and tap cells
brx_CORNER.lib                  Timing model for ss_100C_1v60, tt_025C_1v80 and
                                ff_n40C_1v95, each written in a session with only its own
                                corner's libraries and extraction loaded, from the function
                                constraints without their driving cells, so that the chip's
                                own drivers are not counted twice
brx_CORNER.spef                 Parasitics extracted for each corner with the kit's maximum,
                                nominal and minimum rules
brx_func.sdc, brx_shift.sdc     Constraints of each mode as timed, with propagated clocks
brx_clock_report.txt, .tsv      Clock latency and skew by regional gate and by domain
                                (section 7)
brx_power.txt, .tsv             Idle and full-load power of the workload (section 8)
=============================== ==============================================================

3. Clocks
=========

The budgets of the core_clk and reg_clk interfaces count from the mean
clock arrival at the block's registers, so the chip's core_clk tree must
deliver the clock to the pin early by the block's insertion delay. The
latency at the pin that the chip's tree balances against is listed below for
each corner (run 016, extracted, no derates). The Liberty views include it in
every arc.

============== ======================= ======================= =================
Corner         core_clk sinks, ns      reg_clk sinks, ns       Pin to gates
============== ======================= ======================= =================
ss_100C_1v60   3.071 to 3.404          0.636 to 0.669          0.829 to 0.830 ns
tt_025C_1v80   1.664 to 1.808          0.356 to 0.384          0.452 to 0.453 ns
ff_n40C_1v95   1.100 to 1.222          0.243 to 0.271          0.303 to 0.304 ns
============== ======================= ======================= =================

The lane budgets count from rx_clk{p} at the block's pin, since the SerDes
forwards its clock with the data, so the chip must route each lane's clock
and data with matched delays and needs no balancing. The block's own
crossings and asynchronous inputs (resets and rx{p}_sd into the core) are
bounded at 10 ns and need nothing from the chip. All inputs are timed with a
sky130_fd_sc_hd__buf_4 driver and all outputs with a 30 fF load.

4. Supplies
===========

VDD and VSS enter at both ends of every met5 strap, on the west and east
core edges, which the chip's grid must reach. The SRAMs' vccd1 and vssd1 are
joined to VDD and VSS inside the block. The static drop inside the block is
limited to 3% of each rail, at the workload's power with 6 mW for each SRAM,
and measured 0.53% on VDD and 0.51% on VSS in run 016. The drop of the
chip's grid up to the strap ends adds to it, so the chip's IR budget must
hold its own drop to its limit less the block's share.

5. Test
=======

Sixteen scan chains run from scan_in[i] to scan_out[i], 747 or 748
flip-flops each (11,958 in all), with ten sky130_fd_sc_hd__dlxtn lockup
latches where a chain changes clock. In shift, every clock runs at 25 MHz
from the tester, scan_en and scan_mode are 1, all clock gates are open and
every synchronized reset follows its pin. scan_en fans out through the
block's own buffer tree. In function mode scan_en and scan_mode must be
tied to 0 outside the block, and the block's function constraints assume
both at 0.

6. Estimates
============

The SRAMs have a typical Liberty view only, and their read data leaves after
the falling edge of the clock. Every timing figure of a path that starts or
ends at an SRAM pin rests on that view with a 10% derate, and every power
figure that includes the SRAMs on its typical power, so both are estimates.
The static drop takes 6 mW for each SRAM, as the specification asks, rather
than a figure of the SRAM itself. The power of section 8 is simulated
without cell delays, so its combinational switching power is a lower bound.
The clock figures are timed without derates.

7. Clock report
===============

``make eco1-handoff`` writes the clock report of the 1.1 layout into
build/eco1/handoff/, as brx_clock_report.txt with a tab-separated copy in
brx_clock_report.tsv. The clocks are timed at ss_100C_1v60, tt_025C_1v80 and
ff_n40C_1v95 (ss, tt and ff below) on the hand-off SPEF of each corner, with
propagated clocks and without derates. The report comes from the same scripts
as the project's clock-report check, which reads the final DEF and gives the
same figures.

A sink is the clock pin of a register, latch or SRAM. The sinks of a region
are those behind its clock gate, found by following the clock from its pin
through buffers, inverters and gates, and those that pass no gate form the
always-on branch. The flip-flop that drives each gate's enable stands at the
root by design, so it is left out of the arrival ranges and skews but counts
in the insertion delay.

The regional gates of core_clk on the 1.1 layout (run 016) are listed
below. The
regions have no skew limit of their own, because the core_clk skew limit of
the next table spans all of them.

========== ===== ===== ===== ===== ===== ============== ============== ============== ===== ===== =====
\                Pin to gate, ns         Sink arrivals, ns                            Skew, ns
---------- ----- ----------------- ----- -------------------------------------------- -----------------
Region     Sinks ss    tt    ff    Limit ss             tt             ff             ss    tt    ff
========== ===== ===== ===== ===== ===== ============== ============== ============== ===== ===== =====
PORT0      430   0.829 0.452 0.303 1.20  3.150 to 3.299 1.717 to 1.788 1.138 to 1.182 0.149 0.071 0.043
PORT1      431   0.829 0.452 0.303 1.20  3.175 to 3.337 1.712 to 1.808 1.126 to 1.197 0.162 0.096 0.070
PORT2      430   0.829 0.453 0.303 1.20  3.100 to 3.170 1.675 to 1.721 1.100 to 1.146 0.069 0.046 0.046
PORT3      432   0.830 0.453 0.304 1.20  3.161 to 3.404 1.732 to 1.808 1.149 to 1.192 0.242 0.076 0.043
DEC        6180  0.830 0.453 0.304 1.20  3.071 to 3.270 1.664 to 1.774 1.113 to 1.187 0.199 0.111 0.075
RPT        863   0.830 0.453 0.304 1.20  3.109 to 3.299 1.693 to 1.796 1.132 to 1.189 0.190 0.103 0.057
Always-on  702   -     -     -     -     3.157 to 3.237 1.724 to 1.806 1.155 to 1.222 0.080 0.082 0.066
========== ===== ===== ===== ===== ===== ============== ============== ============== ===== ===== =====

The clock domains on the same layout are listed below with the
specification's limits. Insertion is the latest sink arrival of the domain,
and skew the spread of its sinks over all its regions. The sink counts
include the enable flip-flops.

========== ===== ===== ===== ===== ===== ===== ===== ===== =====
\                Insertion, ns           Skew, ns
---------- ----- ----------------- ----- ----------------- -----
Domain     Sinks ss    tt    ff    Limit ss    tt    ff    Limit
========== ===== ===== ===== ===== ===== ===== ===== ===== =====
core_clk   9474  3.404 1.808 1.222 3.50  0.333 0.144 0.121 0.60
rx_clk0    606   2.154 1.185 0.797 3.00  0.092 0.062 0.052 0.50
rx_clk1    606   2.429 1.341 0.911 3.00  0.121 0.050 0.038 0.50
rx_clk2    606   1.783 0.983 0.660 3.00  0.075 0.054 0.044 0.50
rx_clk3    606   2.415 1.338 0.901 3.00  0.089 0.063 0.057 0.50
reg_clk    88    0.669 0.384 0.271 -     0.033 0.028 0.028 0.60
========== ===== ===== ===== ===== ===== ===== ===== ===== =====

Every limit is met at all three corners. The report also lists each lane's
gate and its ungated sinks, and marks a missed limit with FAIL.

8. Power
========

The block's power is given for two windows of the testbench's workload run,
listed below with their times in that run. All clocks run at their rates in
both windows.

========== ========= ========= ===================================================
Window     Start, ns End, ns   Traffic
========== ========= ========= ===================================================
Idle       7,883     12,883    No burst on any lane (rx{p}_sd low) and no register
                               access, from 1 us after the ranging table is
                               initialised
Full load  15,043    45,835    All four lanes burst FEC frames at line rate, with
                               8 byte errors in every codeword and a REPORT in
                               every sixth frame
========== ========= ========= ===================================================

The workload run is simulated on the final netlist with the kit's cell models,
without timing, and the SRAM's behavioural model. Each window is dumped as
SAIF by a run of its own that stops at the window's end. The activity is read
at tt_025C_1v80 with the typical extraction of the hand-off views, and all
284,512 pins of the block are annotated in both windows. The simulation has
no cell delays, so glitches are missing and the combinational switching power
is a lower bound.

The figures below come from the layout of release 1.1 (run 016).
``make eco1-final-checks`` writes them into build/eco1/handoff/ as
brx_power.txt and brx_power.tsv, from the same run that checks the idle ratio.
The power of each cell group is listed below in mW. A flip-flop's clock pin
counts in the sequential group, and the clock tree group holds the buffers and
inverters of every clock net.

================================ ========= ===========
Group                            Idle      Full load
================================ ========= ===========
Sequential                       3.112     43.491
Combinational                    1.227     23.095
Clock gates                      0.021     0.107
Clock tree                       3.127     26.278
Standard cells                   7.488     92.971
SRAMs (estimate)                 0.160     41.221
Block (estimate)                 7.648     134.192
================================ ========= ===========

The standard-cell and SRAM power is split into its components as follows, in
mW.

========== ========= =========== ========= ===========
Component  Cells,    Cells,      SRAMs,    SRAMs,
           idle      full load   idle      full load
========== ========= =========== ========= ===========
Internal   4.463     53.336      0.000     41.014
Switching  3.024     39.634      0.0002    0.048
Leakage    0.0003    0.0003      0.160     0.160
Total      7.488     92.971      0.160     41.221
========== ========= =========== ========= ===========

The flat netlist keeps the instance path of each unit in the names of its
registers, latches and clock gates, so their power is given by unit below, in
mW. The clock tree and the logic carry no unit in their names and are listed
apart.

======================== ======================= ======= ======== ===========
Unit                     Instance path           Cells   Idle     Full load
======================== ======================= ======= ======== ===========
Lane front end (4)       g_port[p].u_frontend    1,600   0.015    5.547
Lane FIFO (4)            g_port[p].u_fifo        912     0.002    2.695
Port buffer (4)          g_port[p].u_buffer      1,588   0.003    6.342
SRAM read capture (9)    u_port{p}_ram_{a,b},    333     0.001    1.122
                         u_rng_ram
Decoder read ports (4)   u_decoder.g_read_port   40      0.000    0.169
Decoder scheduler        u_decoder.u_scheduler   1,394   0.003    4.937
Syndrome stage           u_decoder.u_syndrome    564     0.002    2.267
Key equation stage       u_decoder               920     0.003    3.368
                         .u_key_equation
Chien and Forney         u_decoder               600     0.002    2.662
                         .u_chien_forney
Error queue              u_decoder               1,552   0.004    5.244
                         .u_error_queue
Output stage             u_decoder               844     0.001    3.155
                         .u_output_stage
REPORT parser            u_parser                829     0.002    2.883
Register bank            u_register_bank         762     2.853    2.853
Clock control            u_clock_control         82      0.242    0.328
Scan lockup latches      scan_lockup_*           10      0.002    0.026
Clock tree               none                    1,503   3.127    26.278
Logic                    none                    66,011  1.227    23.095
Standard cells                                   79,544  7.488    92.971
======================== ======================= ======= ======== ===========

Idle standard-cell power is 8.1% of full load, against a limit of 15%. The
SRAMs are left out of this ratio. Most of the idle power is drawn on the
ungated clocks, by the register bank's flip-flops (2.853 mW) and by the clock
tree (3.127 mW), whose gated branches stand still. The spare cells of
release 1.1 are counted in the logic group; their inputs are tied, so they
draw leakage alone. The SRAM figures rest on
the typical-only view of section 6 and are estimates. In the idle window they
are almost all leakage.
