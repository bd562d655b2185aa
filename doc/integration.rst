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
the layout of release 2.1, the power and area recovery of the 100 MHz grade
(runs 024 and 025), unless a section names release 2.4 (run 042), release
2.3 (runs 038 and 039),
release 2.0 (runs 020 and 021) or release 1.1 (run 016), a functional ECO on
the layout of release 1.0 (runs 014 and 015); the README names the runs and
commits.

1.1 Changes in release 2.4
--------------------------

Release 2.4 is release 2.3 with one more fault of the lane framer mended by
an ECO on 2.3's routed database, so it replaces 2.3 in a chip without a
change to its floorplan, grid or clock tree. A non-FEC frame of 1673 data
bytes cut by a start delimiter or by rx{p}_sd right after its errored last
byte now counts that byte in CODE_ERRORS (Interface Datasheet, section 2.4).
What it changes for the chip is listed below.

======================= ================================================================
Item                    Release 2.4 against 2.3
======================= ================================================================
Pins, outline, grid     Unchanged (the sign-off's frozen check against the 2.3 layout)
Cells and masks         73 cells added beside the lane framers and queues and 38
                        removed, 360 nets routed again; every other cell, the clock
                        tree and the other wires are those of 2.3 (run 042)
Ports and registers     CODE_ERRORS as above; every other port and register behaves as
                        in 2.3
Clock latency           Unchanged: core_clk sinks 2.929 to 3.478 ns at ss
Timing views            New Liberty views and SPEF from the ECO's layout; the worst
                        slacks equal 2.3's within 1 ps
Power                   Standard cells 73.2 mW at full load and 8.5 mW idle (11.6%),
                        SRAM power unchanged
Listed misses           Cell area 767,825 um2, over 2.1's goal of 767,253 um2
                        (signoff/pending); no effect at the chip
======================= ================================================================

1.2 Changes in release 2.3
--------------------------

Release 2.3 mends two faults of 2.2 and is laid out afresh on the settings
of 2.1, so it replaces 2.2 and 2.1 in a chip without a change to its
floorplan or grid. Three frames cut by /S/ in a row lost the next frame and
miscounted ABORTS, and the core reset's assertion reached the register
port's acknowledge, request and read data registers between reg_clk edges
(Interface Datasheet, sections 2.4 and 7). 2.3 keeps 2.2's count of the
bytes that an abort discards. What it changes for the chip is listed below.

======================= ================================================================
Item                    Release 2.3 against 2.2 and 2.1
======================= ================================================================
Pins, outline, grid     Unchanged: the same ports, pin shapes and order, die and core
                        (the sign-off's frozen check against the placement of 1.0,
                        whose pins every release keeps), and the same met5 strap ends
Cells and masks         New placement, clock trees and routing; flip-flops and clock
                        gates start where 2.1 placed them (run 038)
Ports and registers     reg_ack falls as soon as core_rst_n falls, and a request whose
                        acknowledge the reset cuts short is carried out again after it;
                        chains of /S/ aborts are received as the datasheet states.
                        Every other port and register behaves as in 2.2
Clock latency           core_clk sinks 2.929 to 3.478 ns at ss (2.973 to 3.431 ns in
                        2.1), pin to the regional gates 0.725 ns
Timing views            New Liberty views and SPEF from the new layout, with the same
                        constraints and port budgets; the chip must time the block with
                        them
Power                   Standard cells 73.2 mW at full load and 8.5 mW idle (11.6%),
                        SRAM power unchanged
Listed misses           Cell area 767,660 um2, over 2.1's goal of 767,253 um2
                        (signoff/pending); no effect at the chip
======================= ================================================================

1.3 Changes in release 2.1
--------------------------

Release 2.1 takes less power and area than 2.0 and behaves cycle for cycle
as 2.0 at every port, so a chip can take it in place of 2.0 without a
change to its floorplan, grid, port timing or software. What it changes
for the chip is listed below.

======================= ================================================================
Item                    Release 2.1 against 2.0
======================= ================================================================
Pins, outline, grid     Unchanged: the same ports, pin shapes and order, die and core
                        (the sign-off's frozen check against the 2.0 layout), and the
                        same met5 strap ends (the floorplan check)
Ports and registers     Unchanged, cycle for cycle: the RTL is proven equal to 2.0's at
                        every port with scan held at 0, and the stream latencies equal
                        2.0's
Timing views            New Liberty views and SPEF from the new layout, with the same
                        constraints and port budgets; the chip must time the block with
                        them
Clock latency           core_clk sinks 2.973 to 3.431 ns at ss (2.828 to 3.240 ns in
                        2.0), within the specification's 3.5 ns (section 3); pin to
                        the regional gates 0.729 ns. The chip's tree must start the
                        core_clk branch to each copy earlier by the difference
Clock gates             848 leaf gates below the regional gates, each with its test
                        enable on scan_en, so every gate is open in scan shift
Scan                    16 chains of 775 or 776 flip-flops, ten lockup latches, as before
Power                   Standard cells 72.7 mW at full load (99.1 mW in 2.0) and 8.5 mW
                        idle (11.7%); SRAM power unchanged
======================= ================================================================

1.4 Changes in release 2.0
--------------------------

Release 2.0 is a speed grade of the block: core_clk runs at up to 100.1 MHz
(timed at 9.99 ns), and a chip can take it in place of 1.1 without a change
to its floorplan or grid. What it changes for the chip is listed below.

======================= ================================================================
Item                    Release 2.0 against 1.1
======================= ================================================================
core_clk                Timed at 9.99 ns (12.121 ns in 1.1). The other clocks, the
                        uncertainties and every port budget in ns are unchanged
Pins, outline, grid     Unchanged: the same ports, pin shapes and order, die and core
                        (the sign-off's frozen check against the 1.1 layout), and the
                        same met5 strap ends on the west and east core edges (the
                        floorplan check). Placement, clock trees and cells inside the
                        core are new
MAC stream              Every mac_* output leaves a register. At the same period and
                        lane phase a beat of an FEC frame leaves 2 core cycles later
                        and a beat of a plain frame 1 later (Interface Datasheet,
                        section 3, gives the times from a frame's last code group)
DBA stream              Every dba_* output leaves a register. A REPORT's record comes
                        10 core cycles after the REPORT's last MAC beat (8 in 1.1),
                        and still after it
mpcp_time               Registered at the pins, so a frame's arrival time is the
                        value one core cycle earlier than in 1.1, still 150 to 400 ns
                        after its start delimiter
Timing views            New Liberty views and constraints at 9.99 ns; the chip must
                        time the block with them. Crossings launched on core_clk are
                        bounded at 7.992 ns (10 ns in 1.1)
Clock latency           core_clk sinks 2.828 to 3.240 ns at ss (3.071 to 3.404 ns in
                        1.1), pin to the regional gates 0.786 ns (0.830 ns)
Scan                    16 chains of 775 or 776 flip-flops (12,407 in all), ten
                        lockup latches as before
Spare cells             222 clusters of the 1.1 mix, placed by register density
                        (Specification, section 13.4), none on the 1.1 grid
Power                   Standard cells 99.1 mW at full load and 8.8 mW idle (8.9%),
                        at the higher clock rate; static drop 0.57% (VDD) and 0.56%
                        (VSS)
======================= ================================================================

1.5 Changes in release 1.1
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

``make lp-handoff`` writes the views of release 2.1 listed below into
build/lp/handoff/, and ``make lp-final-checks`` adds the power view. Every
view comes from the database of the routed-layout ECO stage, after metal
fill. ``make g100-handoff`` still writes the views of release 2.0 into
build/g100/handoff/, ``make eco1-handoff`` those of release 1.1 into
build/eco1/handoff/, and ``make handoff`` those of release 1.0 into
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
brx_clock_report.txt, .tsv      Clock latency and skew by region, by leaf gate and by
                                domain (section 7)
brx_power.txt, .tsv             Idle and full-load power of the workload (section 8)
=============================== ==============================================================

3. Clocks
=========

The budgets of the core_clk and reg_clk interfaces count from the mean
clock arrival at the block's registers, so the chip's core_clk tree must
deliver the clock to the pin early by the block's insertion delay. The
latency at the pin that the chip's tree balances against is listed below for
each corner (release 2.1, run 032, extracted, no derates). The Liberty views
include it in every arc. At ss the core_clk sinks of 2.1 reach 3.431 ns,
within the specification's insertion limit of 3.5 ns (Specification, section
14.2), and 0.191 ns later than those of 2.0 (2.828 to 3.240 ns), so a chip
that takes 2.1 in place of 2.0 must start each copy's core_clk earlier by
that much.

============== ======================= ======================= =================
Corner         core_clk sinks, ns      reg_clk sinks, ns       Pin to gates
============== ======================= ======================= =================
ss_100C_1v60   2.973 to 3.431          0.670 to 0.675          0.729 ns
tt_025C_1v80   1.600 to 1.864          0.387 to 0.392          0.407 ns
ff_n40C_1v95   1.058 to 1.231          0.268 to 0.274          0.274 ns
============== ======================= ======================= =================

The lane budgets count from rx_clk{p} at the block's pin, since the SerDes
forwards its clock with the data, so the chip must route each lane's clock
and data with matched delays and needs no balancing. The block's own
crossings and asynchronous inputs (resets and rx{p}_sd into the core) are
bounded at 10 ns, and those launched on core_clk at 7.992 ns, and need
nothing from the chip. All inputs are timed with a
sky130_fd_sc_hd__buf_4 driver and all outputs with a 30 fF load.

4. Supplies
===========

VDD and VSS enter at both ends of every met5 strap, on the west and east
core edges, which the chip's grid must reach. The SRAMs' vccd1 and vssd1 are
joined to VDD and VSS inside the block. The static drop inside the block is
limited to 3% of each rail, at the workload's power with 6 mW for each SRAM,
and measured 0.57% on VDD and 0.56% on VSS in run 020 (0.53% and 0.51% in
release 1.1). The drop of the
chip's grid up to the strap ends adds to it, so the chip's IR budget must
hold its own drop to its limit less the block's share.

5. Test
=======

Sixteen scan chains run from scan_in[i] to scan_out[i], 775 or 776
flip-flops each (12,407 in all), with ten sky130_fd_sc_hd__dlxtn lockup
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

``make lp-handoff`` writes the clock report of the 2.1 layout into
build/lp/handoff/, as brx_clock_report.txt with a tab-separated copy in
brx_clock_report.tsv. The clocks are timed at ss_100C_1v60, tt_025C_1v80 and
ff_n40C_1v95 (ss, tt and ff below) on the hand-off SPEF of each corner, with
propagated clocks and without derates. The report comes from the same scripts
as the project's clock-report check, which reads the final DEF and gives the
same figures.

A sink is the clock pin of a register, latch or SRAM. The sinks of a region
are those behind its regional or lane gate, found by following the clock from
its pin through buffers, inverters and gates, and those that pass no regional
or lane gate form the always-on branch. The flip-flop that drives each
regional or lane gate's enable stands at the root by design, so it is left
out of the arrival ranges and skews but counts in the insertion delay.

Clock gates that synthesis infers from register enables (leaf gates) do not
form regions. Their sinks count in the region above them and in the domain's
skew, and the report lists each leaf gate apart with its region, its sinks,
its pin arrival and the arrivals of its bank, which the tab-separated copy
gives as rows of kind leaf. The pin to gate limit applies to the six regional
gates only, because a leaf gate sits deep in its region's tree. The 2.1
layout has 848 leaf gates (Specification, section 14.1), and the 2.0 layout
none.

The regional gates of core_clk on the 2.1 layout (run 032) are listed
below. The regions have no skew limit of their own, because the core_clk
skew limit of the next table spans all of them.

========== ===== ===== ===== ===== ===== ============== ============== ============== ===== ===== =====
\                Pin to gate, ns         Sink arrivals, ns                            Skew, ns
---------- ----- ----------------- ----- -------------------------------------------- -----------------
Region     Sinks ss    tt    ff    Limit ss             tt             ff             ss    tt    ff
========== ===== ===== ===== ===== ===== ============== ============== ============== ===== ===== =====
PORT0      430   0.728 0.407 0.273 1.20  2.987 to 3.417 1.600 to 1.821 1.058 to 1.197 0.429 0.221 0.140
PORT1      431   0.728 0.406 0.273 1.20  3.154 to 3.431 1.681 to 1.825 1.099 to 1.183 0.278 0.144 0.085
PORT2      430   0.728 0.407 0.273 1.20  2.973 to 3.402 1.621 to 1.842 1.075 to 1.222 0.429 0.221 0.148
PORT3      431   0.728 0.407 0.273 1.20  3.166 to 3.330 1.681 to 1.766 1.091 to 1.164 0.165 0.085 0.073
DEC        6447  0.729 0.407 0.274 1.20  3.145 to 3.430 1.705 to 1.864 1.127 to 1.231 0.285 0.159 0.104
RPT        1014  0.729 0.407 0.274 1.20  3.119 to 3.393 1.684 to 1.839 1.121 to 1.221 0.274 0.155 0.100
Always-on  734   -     -     -     -     3.003 to 3.244 1.662 to 1.792 1.117 to 1.204 0.241 0.130 0.086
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
core_clk   9923  3.431 1.864 1.231 3.50  0.458 0.264 0.174 0.60
rx_clk0    606   1.600 0.855 0.576 3.00  0.113 0.056 0.037 0.50
rx_clk1    606   1.655 0.909 0.618 3.00  0.069 0.051 0.053 0.50
rx_clk2    606   1.668 0.929 0.635 3.00  0.062 0.051 0.059 0.50
rx_clk3    606   2.566 1.420 0.950 3.00  0.076 0.074 0.082 0.50
reg_clk    88    0.675 0.392 0.274 -     0.006 0.005 0.006 0.60
========== ===== ===== ===== ===== ===== ===== ===== ===== =====

Every limit is met at all three corners. In release 2.0 core_clk reached
3.240 ns at ss with 0.412 ns of skew; the first 2.1 layout (run 024)
reached 3.812 ns with 0.551 ns. The report also lists each lane's gate and
its ungated sinks, and marks a missed limit with FAIL.

8. Power
========

The block's power is given for two windows of the testbench's workload run,
listed below with their times in that run. All clocks run at their rates in
both windows.

========== ========= ========= ===================================================
Window     Start, ns End, ns   Traffic
========== ========= ========= ===================================================
Idle       7,883     12,883    No burst on any lane (rx{p}_sd low) and no register
                               access, with every lane out of reset and its
                               clock running, from 1 us after the ranging table
                               is initialised
Full load  15,043    45,835    All four lanes burst FEC frames at line rate, with
                               8 byte errors in every codeword and a REPORT in
                               every sixth frame
========== ========= ========= ===================================================

The workload run is simulated on the final netlist with the kit's cell models,
without timing, and the SRAM's behavioural model. Each window is dumped as
SAIF by a run of its own that stops at the window's end. The activity is read
at tt_025C_1v80 with the typical extraction of the hand-off views, and all
254,125 pins of the 2.1 block are annotated in both windows. The simulation has
no cell delays, so glitches are missing and the combinational switching power
is a lower bound.

The figures below come from the layout of release 2.1 (run 032), with
core_clk at 100.1 MHz, beside those of release 2.0 (run 022) at full load.
``make lp-final-checks`` writes them into build/lp/handoff/ as brx_power.txt
and brx_power.tsv, from the same run that checks the idle ratio. The power
of each cell group is listed below in mW. A flip-flop's clock pin counts in
the sequential group, and the clock tree group holds the buffers and
inverters of every clock net.

================================ ========= =========== ===========
Group                            2.1 idle  2.1 full    2.0 full
================================ ========= =========== ===========
Sequential                       3.844     25.472      45.895
Combinational                    0.876     21.849      24.020
Clock gates                      0.024     3.612       0.110
Clock tree                       3.742     21.767      29.053
Standard cells                   8.487     72.700      99.078
SRAMs (estimate)                 0.160     41.222      41.221
Block (estimate)                 8.647     113.921     140.299
================================ ========= =========== ===========

The standard-cell and SRAM power of 2.1 is split into its components as
follows, in mW.

========== ========= =========== ========= ===========
Component  Cells,    Cells,      SRAMs,    SRAMs,
           idle      full load   idle      full load
========== ========= =========== ========= ===========
Internal   5.427     39.423      0.000     41.014
Switching  3.060     33.277      0.0002    0.049
Leakage    0.0003    0.0003      0.160     0.160
Total      8.487     72.700      0.160     41.222
========== ========= =========== ========= ===========

The flat netlist keeps the instance path of each unit in the names of its
registers and latches, so their power is given by unit below, in mW. The
leaf gates (named clockgate by synthesis), the clock tree and the logic
carry no unit in their names and are listed apart.

======================== ======================= ======= ======== =========== ===========
Unit                     Instance path           Cells   2.1 idle 2.1 full    2.0 full
======================== ======================= ======= ======== =========== ===========
Lane front end (4)       g_port[p].u_frontend    1,600   0.015    5.550       5.567
Lane FIFO (4)            g_port[p].u_fifo        912     0.002    2.660       2.697
Port buffer (4)          g_port[p].u_buffer      1,588   0.005    3.718       6.311
SRAM read capture (9)    u_port{p}_ram_{a,b},    333     0.001    1.110       1.107
                         u_rng_ram
Decoder read ports (4)   u_decoder.g_read_port   40      0.000    0.065       0.168
Decoder scheduler        u_decoder.u_scheduler   1,394   0.002    1.930       4.948
Syndrome stage           u_decoder.u_syndrome    641     0.002    1.195       2.561
Key equation stage       u_decoder               920     0.003    0.829       3.367
                         .u_key_equation
Chien and Forney         u_decoder               600     0.002    2.328       2.709
                         .u_chien_forney
Error queue              u_decoder               1,552   0.003    0.204       5.245
                         .u_error_queue
Output stage             u_decoder               1,034   0.002    1.210       3.931
                         .u_output_stage
REPORT parser            u_parser                980     0.002    0.846       3.456
Register bank            u_register_bank         762     3.422    3.422       3.422
Clock control            u_clock_control         82      0.272    0.375       0.358
Scan lockup latches      scan_lockup_*           10      0.001    0.021       0.024
Clock tree               none                    2,130   3.742    21.767      29.053
Logic and leaf gates     none                    58,169  1.014    25.472      24.155
Standard cells                                   72,747  8.487    72.700      99.078
======================== ======================= ======= ======== =========== ===========

Idle standard-cell power is 11.7% of full load, against a limit of 15% (8.9%
in release 2.0). The SRAMs are left out of this ratio. Idle power hardly
changes, while full load falls by a quarter, so the ratio rises. Most of
the idle power is drawn on the ungated clocks, by the register bank's
flip-flops (3.422 mW), which stay ungated in 2.1 (Specification, section
14.1), and by the clock tree (3.742 mW), whose gated branches stand still.
mpcp_time's register at the pins runs on the ungated clock too. The spare
cells are counted in the logic group; their inputs are tied, so they draw
leakage alone. The SRAM figures rest on the typical-only view of section 6
and are estimates. In the idle window they are almost all leakage.
