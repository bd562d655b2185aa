.. ---------------------------------------------------------------------------
.. 012_shift_hold.rst  Shift hold between clocks, on the scan hops
.. ---------------------------------------------------------------------------

==============================================
Run 012: Shift Hold Between Clocks, Scan Hops
==============================================

1. Cause
========

The shift constraints ended with a hold false path between core_clk and each
of the other five clocks, both ways. It was written for the functional
crossings, whose data inputs shift does not select. It also took the hold
check off the ten scan hops between clocks, which the lockup latches exist
for. A hop with a missing or misplaced latch would then have passed sign-off,
and the scan shift simulation, which runs without delays, would not have seen
it either.

With the two exceptions removed, the layout of run 008 was timed in shift
(``signoff run signoff/brx.toml --only slack -j 4 --out
build/signoff/shift_slack_open``). Shift hold failed at every corner, always
into core_clk::

    fail hold/shift/ss_100C_1v60: -1.3498 ns (at least 0), u_register_bank.u_port.request_level$_DFFE_PP0P_/Q to u_register_bank.u_request_sync.sync_stage1$_DFF_PP0_/D; 106 of 24373 endpoints miss, by 66.65 ns in all
    fail hold/shift/tt_025C_1v80: -0.8635 ns (at least 0), ... 141 of 24373 endpoints miss, by 52.19 ns in all
    fail hold/shift/ff_n40C_1v95: -0.63928 ns (at least 0), ... 147 of 24373 endpoints miss, by 43.78 ns in all

The hold paths between clocks were then listed endpoint by endpoint in the
layout tool, on the same database with the hand-off extraction of each
corner. They end on 239 pins, listed below. Every failing one is the data
input (D) of a scan flip-flop. No path between clocks ends on an SRAM pin, a
clock gate enable or a reset pin. The removal checks from the reset ports
stay within one clock, because each reset port is constrained on the clock
of the flip-flops that it resets.

=============================================== ======= ===================== ======= ======= =======
Endpoints between clocks in shift               Pins    Direction             Fail ff Fail tt Fail ss
=============================================== ======= ===================== ======= ======= =======
D of the request synchronizer and the request   46      reg_clk to core_clk   46      46      46
fields (access_addr, access_write,
access_wdata)
D of the lane FIFO pointer, cleared, flush,     124     rx_clk0-3 to core_clk 100     84      43
busy and signal detect synchronizers, and of
the port buffer words (u_buffer.word)
D of the read pointer, read held, port on,      59      core_clk to the       0       0       0
ready and answer synchronizers and reg_rdata            other five
SCD behind a lockup latch                       10      both                  0       0       0
=============================================== ======= ===================== ======= ======= =======

The fail counts are the layout tool's reading, and differ slightly from
sign-off's own extraction. The worst failing endpoint is a register handshake
level, request_level on reg_clk, which reaches the first stage of its
core_clk synchronizer through no cell. In shift every clock runs from the
tester at 25 MHz on one edge, so a path into core_clk from a clock with a
shorter tree must outlast the difference of the two clock arrivals. On this
path reg_clk arrives at 0.348 ns and core_clk at 1.240 ns at ff_n40C_1v95,
and at 0.944 and 3.222 ns at ss_100C_1v60 (sign-off's reports). The paths
out of core_clk gain that difference instead, so none of them fails. The ten
scan hops launch on the falling edge through their latches and meet hold by
more than 19 ns.

2. Fix
======

``constraints/brx_shift.sdc`` now takes hold off only at the data inputs
that end crossings, and only on scan flip-flops that the mode's constants
hold on their scan input. The pins are found by query when the constraints
are read. A library cell counts as a scan cell where its Liberty types a pin
as scan input and another as scan enable. Its data inputs are its other pins
with a hold check. A data input is taken where a register or an input port of
one clock group reaches it on the other and its flip-flop's scan enable
simulates to the selecting value under the case analysis. The constraints stop
with an error if no pin qualifies, so that a library or mode that hides the
scan types cannot leave every crossing timed by accident.

The query finds 170 pins into core_clk and 59 out of it, which are exactly the
229 data inputs of the table above. Scan inputs, the lockup latches' inputs,
reset pins and SRAM pins keep their hold checks, so every hop between clocks
is timed at every corner. No scan hop misses hold, so the stitch and the ECO
stage were left as they were.

The new check ``make scan-hops`` (``scripts/scan_hops.tcl``) walks each chain
from scan_in to scan_out through buffers and inverters. At each change of
clock it requires exactly one lockup latch, clocked by the launching
flip-flop's clock. It reads hold at the latch input and at the capturing scan
input in shift, at ss_100C_1v60, tt_025C_1v80 and ff_n40C_1v95 on a fresh
extraction, and fails on a hop that is not timed. It also compares the latch
count with the stitch report. ``make scan-hops-test`` runs it on two bad inputs
at the fast corner, and the check failed on both::

    scan_hops: ff_n40C_1v95, 16 chains, 10 hops between clocks, 10 lockup latches, worst hop hold none timed
    scan_hops: u_register_bank.u_port.request_wdata[23]$_DFFE_PP_ (reg_clk) to u_register_bank.u_counters.g_port[3].u_frames.value[8]$_DFF_PP0_ (core_clk): 0 lockup latches, hold missed

The first bad input is the shift constraints with the old exceptions appended,
under which no hop is timed. The second is the final database with the
latch scan_lockup_13_1 left out. That hop then misses hold by 0.483 ns at
ff_n40C_1v95, 0.627 ns at tt_025C_1v80 and 0.907 ns at ss_100C_1v60, the
failure that the old exceptions hid. With the old exceptions read on that
database too, the hop is reported as not timed.

3. Result
=========

The layout was rebuilt from the changed files (``make final handoff
NUM_CORES=4``, 5 minutes). Synthesis reads only the functional constraints,
and the ECO stage's shift pass found the same hold misses as in run 008
(-0.243 ns before, 0.132 ns after), so ``final.def``, ``final.v`` and the
final database came out equal to those of run 008 byte for byte (equal
SHA-256 sums). The hand-off SDC of the shift mode now lists the excepted
pins. Sign-off timing on the rebuilt layout passed
(``signoff run signoff/brx.toml --only slack -j 4 --out
build/signoff/shift_slack``, 232 s, 48 of 48 items)::

    figures: period_ns=12.121 setup_slack_ns=1.053 hold_slack_ns=0.12871

The worst hold slack of the hops between clocks is compared below, before
(old layout, exceptions removed) and after (rebuilt layout, narrowed
exceptions). Sign-off figures are its worst shift hold over all endpoints.
The hop figures are from ``make scan-hops``, and its table of each corner is
in ``build/checks/hops/``.

=========================================== ==================== ==================== ====================
Figure                                      ff_n40C_1v95         tt_025C_1v80         ss_100C_1v60
=========================================== ==================== ==================== ====================
Sign-off shift hold, exceptions removed     -0.639 (147 fail)    -0.864 (141 fail)    -1.350 (106 fail)
Sign-off shift hold, narrowed exceptions    +0.129               +0.185 (removal)     +0.313 (removal)
Worst hop into core_clk (reg_clk, chain 13) +19.508              +19.319              +19.014
Worst hop out of core_clk (rx_clk3,         +20.466              +20.713              +21.373
chain 6)
Worst latch input, same clock (chain 13)    +0.227               +0.381               +0.791
Hop with scan_lockup_13_1 left out          -0.483               -0.627               -0.907
=========================================== ==================== ==================== ====================

The hop figures are the same before and after, since the layout is the same.
Before, sign-off did not time them at all. In both layouts the worst shift
hold of sign-off stays within one clock, at a lane reset synchronizer's scan
input at the fast corner and at reset removal at the other two.

4. Not checked
==============

The early sign-off on the placed design (``make early``) and the exceptions
and record checks of sign-off were not run. The exceptions now cover 229
pins where they covered whole clock pairs, so the excepted endpoint count in
``runs/signoff.csv`` (763) is expected to move and must be recorded again
with the next full run. The query relies on the timer's scan types and on
``sta::pin_sim_logic_value``, which both the layout tool and OpenSTA were
seen to provide. Reading the shift constraints now takes about 25 s in
OpenSTA on this design, most of it in the clock arrival helper and the
fanout walk. There are no capture-mode constraints, so hold between clocks
with scan_en low and the scan clocks pulsed is unchecked, as before.
