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
The figures below are those of the committed flow; the README names the run
that measured each.

The block's outline is listed below.

================== ===============================================
Item               Value
================== ===============================================
Die                3755.90 x 1890.40 um (7.100 mm2)
Core               3735.66 x 1868.64 um, 10.12 um and 10.88 um margins
Macros             Nine sky130_sram_2kbyte_1rw1r_32x512_8, R0 and MX
Signal layers      met1 to met4, pins on met2 (east, west) and met3
Supply layers      met1 rails, met4 and met5 straps
================== ===============================================

2. Pins
=======

The pins are grouped by interface on the sides listed below, so that the
block's data flow runs from west to east. Lane 0 is northmost.

=========================== ============== ==========================================
Interface                   Side           Notes
=========================== ============== ==========================================
Lanes 0 to 3                West           rx_clk{p} beside its own data and rx{p}_sd
MAC stream                  East, north    mac_ready with the stream
DBA stream, mpcp_time       East, south    dba_ready with the stream
Register port               South, east    reg_clk with its port
core_clk, core_rst_n        South, centre  Below the channel between u_port2_ram_b and u_port3_ram_a
Scan                        North          scan_in[i] and scan_out[i] for chain i
=========================== ============== ==========================================

3. Clocks and timing budgets
============================

The block expects the clocks and budgets of the Interface Datasheet. The lane
budgets count from rx_clk{p} at the block's pin, since the SerDes forwards
its clock with the data, so the chip must route each lane's clock and data
with matched delays. The budgets of the core_clk and reg_clk interfaces count
from the mean clock arrival at the block's registers, which the hand-off
Liberty views include. The chip's core_clk tree must therefore balance against
the block's insertion delay, which the Liberty views state for each corner.

All inputs are timed with a sky130_fd_sc_hd__buf_4 driver and all outputs with
a 30 fF load. The block's own crossings and asynchronous inputs (resets and
rx{p}_sd into the core) are bounded at 10 ns and need nothing from the chip.

4. Supplies
===========

VDD and VSS enter on the met5 straps at the west and east core edges. The
static drop inside the block, at 6 mW for each SRAM and the workload's power,
is held to 3% of each rail. The drop of the chip's own grid up to those strap
ends adds to it, so the chip's budget must leave room for the block's share.
The SRAMs' vccd1 and vssd1 are joined to VDD and VSS inside the block.

5. Test
=======

Sixteen scan chains run from scan_in[i] to scan_out[i], 736 or 737 flip-flops
each, with sky130_fd_sc_hd__dlxtn lockup latches where a chain changes clock.
In shift every clock runs at 25 MHz from the tester, scan_en and scan_mode
are 1, all clock gates are open and every synchronized reset follows its
pin. In function mode scan_en and scan_mode must be tied to 0.

6. Views
========

``make handoff`` writes the views listed below into build/brx/handoff/. Each
Liberty view was written in a session with only its own corner loaded.

=============================== ==============================================
File                            Contents
=============================== ==============================================
brx.gds                         Layout, SRAMs merged
brx.lef                         Abstract with pins and obstructions
brx.v                           Final netlist with scan
brx_CORNER.lib                  Timing view for ss_100C_1v60, tt_025C_1v80
                                and ff_n40C_1v95
brx_CORNER.spef                 Parasitics for each corner
brx_func.sdc, brx_shift.sdc     Constraints of each mode
=============================== ==============================================

7. Estimates
============

The SRAMs have a typical Liberty view only, and their read data leaves after
the falling edge of the clock. Every timing figure of a path that starts or
ends at an SRAM pin, and every power figure that includes the SRAMs, rests on
that view with a 10% derate and is an estimate.

8. Clock report
===============

``make handoff`` writes the clock report of the final layout into
build/brx/handoff/, as brx_clock_report.txt with a tab-separated copy in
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

The regional gates of core_clk on the run 008 layout are listed below. The
regions have no skew limit of their own, because the core_clk skew limit of
the next table spans all of them.

========== ===== ===== ===== ===== ===== ============== ============== ============== ===== ===== =====
\                Pin to gate, ns         Sink arrivals, ns                            Skew, ns
---------- ----- ----------------- ----- -------------------------------------------- -----------------
Region     Sinks ss    tt    ff    Limit ss             tt             ff             ss    tt    ff
========== ===== ===== ===== ===== ===== ============== ============== ============== ===== ===== =====
PORT0      430   0.806 0.446 0.300 1.20  3.041 to 3.154 1.662 to 1.724 1.104 to 1.149 0.113 0.062 0.045
PORT1      430   0.806 0.446 0.300 1.20  3.046 to 3.242 1.645 to 1.769 1.085 to 1.171 0.196 0.123 0.086
PORT2      430   0.807 0.446 0.300 1.20  2.994 to 3.131 1.631 to 1.726 1.079 to 1.152 0.137 0.095 0.073
PORT3      431   0.807 0.446 0.300 1.20  3.041 to 3.211 1.646 to 1.730 1.081 to 1.137 0.170 0.084 0.056
DEC        6181  0.807 0.446 0.300 1.20  3.014 to 3.249 1.635 to 1.754 1.082 to 1.157 0.235 0.119 0.075
RPT        863   0.807 0.446 0.300 1.20  3.019 to 3.217 1.651 to 1.756 1.099 to 1.164 0.198 0.104 0.065
Always-on  703   -     -     -     -     2.950 to 3.124 1.641 to 1.735 1.104 to 1.174 0.175 0.095 0.070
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
core_clk   9474  3.249 1.769 1.174 3.50  0.299 0.138 0.095 0.60
rx_clk0    603   1.741 0.964 0.651 3.00  0.101 0.077 0.063 0.50
rx_clk1    603   1.868 1.016 0.685 3.00  0.068 0.044 0.034 0.50
rx_clk2    603   1.695 0.943 0.645 3.00  0.049 0.054 0.052 0.50
rx_clk3    603   2.290 1.235 0.818 3.00  0.118 0.056 0.048 0.50
reg_clk    88    0.928 0.504 0.338 -     0.024 0.020 0.017 0.60
========== ===== ===== ===== ===== ===== ===== ===== ===== =====

Every limit is met at all three corners. The report also lists each lane's
gate and its ungated sinks, and marks a missed limit with FAIL.

9. Power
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
276,340 pins of the block are annotated in both windows. The simulation has
no cell delays, so glitches are missing and the combinational switching power
is a lower bound.

The figures below come from the run 008 layout and will be refreshed on the
release layout. ``make final-checks`` writes them into build/brx/handoff/ as
brx_power.txt and brx_power.tsv, from the same run that checks the idle ratio.
The power of each cell group is listed below in mW. A flip-flop's clock pin
counts in the sequential group, and the clock tree group holds the buffers and
inverters of every clock net.

================================ ========= ===========
Group                            Idle      Full load
================================ ========= ===========
Sequential                       3.114     43.457
Combinational                    0.816     24.062
Clock gates                      0.021     0.104
Clock tree                       2.972     26.004
Standard cells                   6.923     93.627
SRAMs (estimate)                 0.160     41.225
Block (estimate)                 7.083     134.851
================================ ========= ===========

The standard-cell and SRAM power is split into its components as follows, in
mW.

========== ========= =========== ========= ===========
Component  Cells,    Cells,      SRAMs,    SRAMs,
           idle      full load   idle      full load
========== ========= =========== ========= ===========
Internal   4.459     53.777      0.000     41.014
Switching  2.464     39.849      0.0003    0.051
Leakage    0.0003    0.0003      0.160     0.160
Total      6.923     93.627      0.160     41.225
========== ========= =========== ========= ===========

The flat netlist keeps the instance path of each unit in the names of its
registers, latches and clock gates, so their power is given by unit below, in
mW. The clock tree and the logic carry no unit in their names and are listed
apart.

======================== ======================= ======= ======== ===========
Unit                     Instance path           Cells   Idle     Full load
======================== ======================= ======= ======== ===========
Lane front end (4)       g_port[p].u_frontend    1,588   0.015    5.509
Lane FIFO (4)            g_port[p].u_fifo        912     0.002    2.696
Port buffer (4)          g_port[p].u_buffer      1,588   0.003    6.327
SRAM read capture (9)    u_port{p}_ram_{a,b},    333     0.001    1.119
                         u_rng_ram
Decoder read ports (4)   u_decoder.g_read_port   40      0.000    0.169
Decoder scheduler        u_decoder.u_scheduler   1,394   0.003    4.953
Syndrome stage           u_decoder.u_syndrome    564     0.002    2.261
Key equation stage       u_decoder               920     0.003    3.362
                         .u_key_equation
Chien and Forney         u_decoder               600     0.002    2.677
                         .u_chien_forney
Error queue              u_decoder               1,552   0.004    5.246
                         .u_error_queue
Output stage             u_decoder               844     0.001    3.153
                         .u_output_stage
REPORT parser            u_parser                829     0.002    2.885
Register bank            u_register_bank         762     2.853    2.853
Clock control            u_clock_control         82      0.242    0.325
Scan lockup latches      scan_lockup_*           10      0.004    0.024
Clock tree               none                    1,260   2.972    26.004
Logic                    none                    62,638  0.816    24.062
Standard cells                                   75,916  6.923    93.627
======================== ======================= ======= ======== ===========

Idle standard-cell power is 7.4% of full load, against a limit of 15%. The
SRAMs are left out of this ratio. Most of the idle power is drawn on the
ungated clocks, by the register bank's flip-flops (2.853 mW) and by the clock
tree (2.972 mW), whose gated branches stand still. The SRAM figures rest on
the typical-only view of section 7 and are estimates. In the idle window they
are almost all leakage.
