.. ---------------------------------------------------------------------------
.. 016_eco1.rst  Functional ECO 1 on the 1.0 layout
.. ---------------------------------------------------------------------------

=========================================
Run 016: Functional ECO 1 (Release 1.1)
=========================================

1. Change
=========

Two faults of release 1.0 (Design Review, findings E1 and E2) are fixed as a
functional ECO on the routed 1.0 database. The released RTL, testbench and
scripts stay as they are. ``make`` rebuilds the 1.0 layout, whose final DEF
(SHA-256 8de01886...) equals that of the release run 015 byte for byte.
eco/brx_eco1.patch holds the RTL and testbench changes, and ``make eco1``
applies it to a copy in build/eco1/src/, synthesizes the copy with the
released script and runs one scripted stage on the 1.0 database:

1. The cone ends (register inputs, clock gate and macro inputs, outputs) of
   the 1.0 and patched netlists are paired by name. Each pair is simulated
   on 8,192 random words and, where alike, proved equal by a miter. Flat
   synthesis reshapes the whole netlist, so a comparison of gate structure
   would have flagged 10,166 ends.
2. The fan-in cones of the changed ends are copied into the database, with
   every 1.0 net that they reuse proved against the 1.0 layout netlist.
3. The gates left driving nothing are swept.
4. The new cells are placed in free row space near their pins with every
   1.0 cell locked, the spare clusters are placed, and the new flip-flops
   are stitched into a chain of their own clock.
5. Slew, load, setup and hold are repaired on new and changed nets only, the
   nets whose pins changed are routed again, antennas are repaired, and the
   released finishing steps add metal fill and stream the GDS.

The stage took 4 min 13 s at 8 threads (cone comparison 151 s).

2. Tests on 1.0 and 1.1
=======================

The patch's testbench adds the cases of E1 to the los run and those of E2 to
the reset_reg run. Run on the 1.0 RTL (sign-off bench check, patched
testbench, released RTL), both fail and the other ten runs pass::

    fail run/test=los: BENCH FAIL, after: ERROR 76591.8 ns: port 3: frame 46
         (d = 101) lost, frame 52 arrived instead
      complete frames lost when rx_sd fell, FEC odd d, at offsets 1 2 3 4 5 6 7 8 9 10
      complete frames lost when rx_sd fell, non-FEC odd d, at offsets 1 2 3 4 5 6 7 8 9 10
      signal lost at the end of a frame: 60 of 80 complete frames delivered
    fail run/test=reset_reg: BENCH FAIL, after: ERROR 47703.3 ns: register
         write of 003 after a register reset that dropped a table read took
         288 reg_clk cycles, at most 16

On the patched RTL all twelve runs pass (20 of 20 bench items), in two
states and in four. The function checks of the patched design (``make
function-eco1``) give mutants 90% of all and 95% of control (27 of 30 and 19
of 20; the survivors 15, 23, 28 and 94 of release 1.0, argued in the Design
Review, section 4) and lines and branches covered 98.8% and 99.2%. None of
the drawn mutants falls in the changed code. Eleven hand-made mutants of the
fix were caught. Two survived the first cases (the parser's clock held for a
withdrawn read, and the cut flag cleared by a hold), and the testbench got a
case for each: a register reset swept across a table read in steps of
2.5 ns, and a core or lane reset after a cut pair. Both mutants then fail.

3. Layout change
================

The stage found 54 changed register inputs among 26,411: in each lane
decoded_groups[6:0] (the second group's flag and marks), pair_valid, bit 17
of the four queue entries (END or ABORT) and the new cut_ahead, and in the
core u_register_bank.table_req and u_clock_control.rpt_enable_q. No output,
macro input or clock gate input changed, no register was removed and none
changed its cell. The changes to the layout are listed below.

======================================= =========
Item                                    Count
======================================= =========
Gates and flip-flops of the patch       272 + 4
Repair buffers                          61
Spare cells (207 clusters of 15)        3,105
Cells added                             3,442
1.0 gates swept                         169
1.0 cells moved or resized              0
Nets routed again by the stage          996
Nets rerouted, as sign-off counts them  1,609
======================================= =========

The counts are those of the final DEF against the 1.0 one, which the
sign-off's frozen check also gives. The stage's own report counts 65 repair
and antenna cells, four more than the final layout holds.

The bounds of the configuration's goals follow from these counts. Cells
added are at most the patch's cells, which the synthesized cones fix (276),
plus one repair cell for every four of them (69), plus the spare clusters
(3,105), 3,450 in all. Nets rerouted are at most twice the nets whose pins
changed (2 x 996 = 1,992), since the router also moves a neighbour's wire
where a changed net needs its track. No 1.0 cell may move or change size.
The [frozen] table lists the 169 swept gates by name, the four new
flip-flops and the spare clusters (spare_*), and keeps ports, pins, pin
order, outline, placement and the clock tree.

The four new flip-flops each follow a flip-flop of their own lane clock in
its chain (chains 2, 3, 5 and 6 now hold 748), so no lockup latch was added.
Each takes the clock leaf of the nearest register of its clock, which raises
the lane skew at ss_100C_1v60 from 0.027 to 0.121 ns at most (limit 0.5).

4. Timing
=========

Timing of the 1.0 database and of the ECO'd one, each extracted by the
stage's timing script, is listed below.

============================== ============== ==============
Figure                         1.0            1.1
============================== ============== ==============
Setup, func, ss_100C_1v60      0.870 ns       0.870 ns
Hold, func, ff_n40C_1v95       0.098 ns       0.098 ns
Setup, shift, ss_100C_1v60     12.543 ns      12.543 ns
Hold, shift, ff_n40C_1v95      0.098 ns       0.098 ns
Slew and load misses           0              0
============================== ============== ==============

The sign-off's worst setup path in function mode at ss_100C_1v60 is the
one of release 1.0, from mac_ready through 24 gates into the REPORT parser's
pair register. The patch touches none of its cells: the 37 cells of the
path, clock tree included, are all 1.0 cells, and its data cells are the
same as in the release run 015 (slack 0.9628 ns there). Only the register
that the port budget is counted from changed, because the new flip-flops
moved the mean core_clk arrival. Its first and last lines are::

    Startpoint: mac_ready (input port clocked by core_clk)
    Endpoint: u_parser.pair_a[14]$_DFFE_PP_
                                  6.0000    9.3371 v input external delay
         1   18.2391    0.0729    0.0607    9.3978 v mac_ready (in)
         1   35.1424    0.0940    0.1236    9.5214 ^ rebuffer1154/Y (sky130_fd_sc_hd__inv_8)
         1    2.7828    0.0685    0.1144   13.2398 ^ remap23309/Y (sky130_fd_sc_hd__nand2_1)
         1    3.0386    0.0717    0.1025   13.3423 v remap23310/Y (sky130_fd_sc_hd__nand2_1)
                                 -0.4343   14.3061   library setup time
                                            0.9636   slack (MET)

The worst hold path is at ff_n40C_1v95, the same in function and shift
mode, and also that of release 1.0 (0.095 ns), from the register port into
its request register::

    Startpoint: reg_wdata[20] (input port clocked by reg_clk)
    Endpoint: u_register_bank.u_port.request_wdata[20]$_DFFE_PP_
         1    3.4082    0.0180    0.0068    0.2644 ^ reg_wdata[20] (in)
         1    5.1632    0.0517    0.0596    0.3240 ^ input836/X (sky130_fd_sc_hd__buf_1)
         1    2.7599    0.0291    0.0674    0.3913 ^ _054376_/X (sky130_fd_sc_hd__a22o_1)
                                 -0.0387    0.2966   library hold time
                                            0.0948   slack (MET)

5. Sign-off
===========

The ECO'd layout was signed off on signoff/brx_eco1.toml in two runs at
the ECO's commit: every check but the decks with ``--record`` (28 passed,
18 figures written to runs/signoff.csv), and the decks alone (``--only
drc,lvs``). Every check passed, as listed below in part::

    PASS  frozen       7 of 7 items passed, 264 s
            note: placement: frozen.except allows 169 changes
            note: clock_tree: frozen.except allows 418 changes
    PASS  goals        6 of 6 items passed, 0 s
    PASS  equiv        6 of 6 items passed, 88 s
    PASS  rtl          7 of 7 items passed, 702 s
    PASS  parasitics   3 of 3 items passed, 342 s
    PASS  slack        48 of 48 items passed, 343 s
    PASS  ir           2 of 2 items passed, 581 s
    PASS  lvs          10 of 10 items passed, 1029 s
    PASS  drc          3 of 3 items passed, 1945 s

The clock tree changes that the frozen check allows are the clock pins of
the 414 spare flip-flops (tied low) and of the four new flip-flops. The rtl
check rests 56 of 36,587 points (the REPORT parser's FCS terms) on random
cycles, as in release 1.0. The release run 017 repeats the whole sign-off
from a fresh clone. The figures against the release run of 1.0 are listed
below.

======================================= ============== ==============
Figure                                  Run 015 (1.0)  Run 016 (1.1)
======================================= ============== ==============
Setup slack, func, ss_100C_1v60 (ns)    0.963          0.964
Hold slack, worst mode and corner (ns)  0.095          0.095
Static drop, VDD / VSS                  0.53% / 0.51%  0.53% / 0.51%
Power of the workload (mW)              159.7          159.8
Mutants caught, all / control           90% / 95%      90% / 95%
Lines / branches covered                98.7% / 99.1%  98.8% / 99.2%
Synthesized cells                       59,966         60,075
Standard cells at the end               76,271         79,544
Cell area (um2)                         756,984        781,640
Detailed-route wire length (m)          4.037          4.077
core_clk insertion / skew, ss (ns)      3.402 / 0.334  3.404 / 0.333
Lane clock skew, ss (ns)                0.121          0.121
Idle against full load                  8.1%           8.1%
======================================= ============== ==============

6. Own checks
=============

``make eco1-final-checks-test`` ran every own check on the ECO'd layout and
the patched RTL, then each check's bad input. All passed: equivalence of
the final netlist with the patched RTL, 16 chains shifted at their lengths
(747 or 748), no control output unknown after any reset (RTL and netlist),
six regional and four lane gates each enabled by one flip-flop through at
most three gates, 17 clock targets at three corners (core_clk insertion
3.404 ns, skew 0.333 ns, pin to gate 0.830 ns at ss), idle power 8.1% of
full load (7.488 against 92.971 mW), the floorplan check on the placed 1.0
database, and 10 scan hops with their latches at three corners. Every bad
input failed its check.

7. Not done or open
===================

* On a larger trial change of its own (42 new flip-flops in the register
  bank, whose cone crossed the south SRAM row) the stage ran through but did
  not close timing (setup -1.507 ns, 178 slew misses): the channels there
  are full and the repair buffers landed far from their nets. Only the
  patch of this release is signed off.
* The stage stops with an error if the patch changes a clock gate or a
  macro; new flip-flops all join the nearest chain, which a larger change
  would unbalance; a new synchronizer's first stage is stitched ahead of
  its second, a path that this patch did not take.
* The first build of the stage named its new instances with plain brackets,
  unlike the 1.0 database, and the sign-off's extraction left 22 nets of the
  new flip-flops partly unnamed (parasitics failed, power could not run).
  The stage now escapes the names as the database does.
