.. ---------------------------------------------------------------------------
.. 020_g100_layout.rst  Layout of the 100 MHz grade
.. ---------------------------------------------------------------------------

=========================================
Run 020: Layout of the 100 MHz Grade
=========================================

1. Runs
=======

The grade's layout was built from the flow of 1.1 in steps, each judged at
placement and global route before detailed routing, and each change made for
a cause read in the reports, the congestion map or the layout picture. The
runs are listed below. "1.1" is the released RTL at 9.99 ns, "R1" the RTL
with the MAC and DBA output registers and mpcp_time at the pins, "R2" the
RTL of run 019 without the DBA queue's last change, "R3" the RTL of run 019.
Placement figures are those of the flow's detailed placement (its own
constraints). Overflow is the first global route's final count, then the
edges still over capacity after the incremental repairs. Routed figures are
the routed-layout ECO stage's extraction with the grade's mode constraints
(setup at ss_100C_1v60, hold the worse corner), after that stage. Cells are
those added after synthesis (hold buffers in parentheses).

===== ==== ================================== =============== ======= ============ ================ ===============
Run   RTL  Flow                               Placed WNS/TNS  GR WNS  Overflow     Routed setup,    Added cells
                                              ns              ns      GR, repaired hold ns          (hold)
===== ==== ================================== =============== ======= ============ ================ ===============
B     1.1  as run 018, pins by the pin placer -1.55 / -36.1   0.00    0, 25        as run 018       19,529 (337)
E1    1.1  B, placement repair kept virtual   -1.62 / -232.7  0.00    0, 18                         16,171
E2    1.1  E1, spares, RNG channel 80 um      -1.81 / -402.7  -0.22   5, 5
E5    1.1  1.1 pins, channel 80 um, spares    -1.49 / -27.6   0.00    1, 1
E6    R1   E5                                 -0.32 / -0.47   0.00    0, 0         +0.840, +0.076   22,370 (321)
E7    R1   spares before repair, hold 0.05 ns -0.31 / -0.46   0.00    1, 1         +0.815, +0.081   22,493 (232)
E8    R1   E7, placement repair kept virtual  -1.83 / -75.1   0.00    4, 4         +0.710, +0.082   19,244 (308)
F1    R2   E7                                 -0.72 / -7.64   0.00    2, 1         +0.920, +0.083   22,226 (331)
E10   R2   F1, placement density 0.39         -0.73 / -0.83   0.00    2, 1         +0.900, +0.083
E11   R2   E10, channel-mouth blockages       -0.75 / -47.6   0.00    0, 0         +0.947, +0.094   24,028 (313)
E14   R2   E11, routability-driven placement  0.00 / 0.00     0.00    0, 0         +1.111, +0.088   24,063 (341)
020   R3   E14 (commit 187dce2)               0.00 / 0.00     0.00    0, 0         +0.774, +0.085   24,662 (207)
===== ==== ================================== =============== ======= ============ ================ ===============

2. Causes and fixes
===================

Pins. The flow's pin placer moved 352 of the 386 signal pins of 1.1. A flow
step now copies every signal pin shape from the 1.1 layout at the floorplan
and again before global placement, and the [frozen] check of the grade
(ports, pins, pin order, outline against the 1.1 DEF) passes.

Overflow. On the 1.1 netlist the incremental repairs of global routing left
25 edges over capacity, 24 of them vertical edges of the channel between
u_port3_ram_b and u_rng_ram (y 352 to 504 um). That 50 um channel carries the
register port's crossing nets from the reg_* pins below it, the ranging
table's write port on u_rng_ram's west face and u_port3_ram_b's read
address. It is now 80 um wide, taken from u_rng_ram's east channel (90 to
60 um), which carries the table's read address alone. With the new RTL a
hot spot of the decoder's field arithmetic in the centre band and then the
mouths of the SRAM channels carried the last one or two edges. Global
placement now packs to 0.39 instead of 0.50, looks at routes, and keeps
15 um beyond both ends of every SRAM channel free under soft blockages, where
wires along a row edge meet those that enter the channel. Global routing
ends with no overflow, before and after its repairs (1.0: 6 tracks on 6
edges). The router reported 16,976 tracks of overflow on 6,152 gcell edges
after its first routes, then 1 track on 1 edge with no edge short of tracks.
Its final congestion report shows 18.44% of the resources in use and no
overflow. The router's lines are quoted in Run Log Excerpts, section 6.

Hold. With a repair margin of 0.10 ns, 173 of the 245 endpoints behind hold
buffers met hold at every mode and corner once their buffers were removed
(one corner loaded at a time, as sign-off times it). The margin is 0.05 ns
now, and the hold buffers fell to 207. A later trial with the margin just
under zero (-0.001 ns) took a layout of the same flow from 341 hold buffers
to 116 with sign-off hold at +0.084 ns, since even 0.05 ns pads endpoints
that meet hold narrowly. It came after the release run and is not in 2.0.

Cells. Placement's timing repair keeps about 15,000 buffers from its passes
at 30% and 18% overflow. Keeping them virtual (E1, E8) saved about 3,250
cells but cost 0.1 ns of setup slack and left 4 edges of overflow, so they
stay. Chains of three or more single-load repair buffers are 1,759 cells,
all but 9 with hops over 30 um, which are repeaters on long wires. A
trial with scan_en's setup paths cut from synthesis on showed that its 1,287
buffers serve slew at 12,417 sinks, and was not kept. The cells by cause are listed in the Specification, section
13.5.

Spare cells. The clusters are placed by register density once the clock
control's enable flip-flops and the read capture have been moved to their
places, since clusters placed before that left the clock control's farthest
register 643 um from one (Specification, section 13.4).

3. Sign-off
===========

``signoff run signoff/brx_g100.toml -j 8 --record`` on the layout of commit
187dce2, every check but the decks, passed all 28 (out folder
build/signoff/g100_rec1)::

    PASS  frozen       4 of 4 items passed, 299 s
    PASS  slack        48 of 48 items passed, 470 s
    PASS  clocks       40 of 40 items passed, 642 s
    PASS  ir           2 of 2 items passed, 732 s
    PASS  routing      6 of 6 items passed, 745 s
    PASS  rtl          7 of 7 items passed, 860 s
    PASS  goals        3 of 3 items passed, 0 s
    figures: ... power_mw=182.98 period_ns=9.99 setup_slack_ns=0.81511 hold_slack_ns=0.082566
    SIGNOFF PARTIAL brx_g100 (not signed off): 28 passed; not applicable: rebuilt, levels, faults, record; not run: drc, lvs

The worst setup paths at ss_100C_1v60 run from dba_ready into the DBA
queue's store (+0.815 to +0.838 ns), the load that keeps a record meeting a
transfer (run 019), where the worst five of run 018 ran from mac_ready into
the parser (+0.028 ns)::

    0.8151 Path Group: core_clk | Startpoint: dba_ready (input port clocked by core_clk)
           | Endpoint: u_parser.u_queue.records[6][41]$_DFFE_PP_
    0.9353 Path Group: path delay | Startpoint: rx3_sd (input port clocked by rx_clk3)
           | Endpoint: u_clock_control.u_sd_core_sync.sync_stage1[3]$_DFF_PP0_

The clock report of the hand-off views gives core_clk insertion 3.240 ns, skew 0.412 ns and pin to each
regional gate 0.786 ns at ss_100C_1v60, rx_clk insertion at most 2.208 ns and
skew at most 0.090 ns, reg_clk skew 0.054 ns (clock_summary: PASS, 17 targets
at 3 corners). The floorplan check holds the 274 supply sources of the
sign-off settings to met5 strap ends on the core edges, and fails on a copy
of the placed layout with one VDD strap moved 2.72 um::

    FAIL  strap_ends/sources     2 off their straps, such as VDD met5 10.62 1860.48
    FAIL  strap_ends/others      2 strap ends not among the sources, such as VDD west 1863.20

4. Not checked here
===================

DRC and LVS ran in the release run (run 021). Figures that rest on the SRAMs'
typical-only views are estimates.
