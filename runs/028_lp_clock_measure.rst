.. ---------------------------------------------------------------------------
.. 028_lp_clock_measure.rst  Where the core_clk insertion of 2.1 goes
.. ---------------------------------------------------------------------------

=====================================================
Run 028: Where the core_clk Insertion of 2.1 Goes
=====================================================

1. Run
======

The layout of run 024 was rebuilt from commit 5eec089 (``make lp-final``,
eight threads; final DEF SHA-256 3077c147..., equal to run 024) and read
three times with ``scripts/clock_pins.tcl`` at ss_100C_1v60, without
derates: the tree step's database (4_cts.odb) on the placement estimate
with the platform's wire figures, and the routed database after the ECO
stage (6_final.odb) extracted with the kit's max and nominal rules. The
tables list every pin of the core_clk network with its arrival and slew at
the edge that a rising clock at the port gives there. ``scripts/
clock_adder.py`` joined them with the SPEF files of each reading and the
final DEF. These readings take the constraints without the port's driving
cell, so their arrivals lie about 0.07 ns under the clock report's.

The calibration of section 5 was run on the same pair of readings with the
script that became ``scripts/clock_calibrate.tcl`` (commit 7a0094b); the
cell delays of section 4 are read from the kit's ss_100C_1v60 Liberty.

2. The routing adder
====================

Clock nets by class, summed (lengths in um, capacitance in fF, resistance
in ohm as the sum of a net's resistors):

=========== ===== ======= ======= ====== ====== ====== ====== ====== ====== ======= =======
Class       Nets  HPWL    Routed  met1   met2   met3   met4   C est  C nom  C max   R max
=========== ===== ======= ======= ====== ====== ====== ====== ====== ====== ======= =======
Root          49   11,978  12,335     61    133  7,015  5,126  2,062  1,929   2,192   5,969
Upper        496   70,463  77,993 12,865 16,011 29,350 19,768 12,717 11,883  13,477  84,683
Leaf buffer  835   48,284  47,547  2,486  2,675 23,289 19,097  8,013  7,675   8,723  45,739
Bank         896   85,228 107,073 40,189 54,505 10,965  1,414 17,970 16,987  19,322 283,797
Free bank    423   28,868  33,886 15,585 14,470  3,132    700  5,693  5,407   6,095  89,702
=========== ===== ======= ======= ====== ====== ====== ====== ====== ====== ======= =======

Root: from the pin to the regional gates; upper: from a regional gate to the
leaf gates; leaf buffer: below a leaf gate, driving buffers; bank: nets with
register clock pins below a leaf gate; free bank: nets with register clock
pins and no leaf gate above.

* Upper nets route 37% of their length on met1 and met2, but most of that
  lies on short nets (619 nets with over 40% on met1 and met2, median 22
  um, routing added 0.004 ns to each at the median). The 749 nets with less
  than 10% on met1 and met2 (median 57 um) took 0.006 ns each, the 12 long
  nets in between 0.011 ns. No layer change was justified.
* Fitted per layer over the root, upper and leaf-buffer nets, the max rules
  give 0.181 fF/um on met3, 0.160 on met4 and 0.44 fF for each load's vias
  and access, the estimate 0.192, 0.128 and 0.13. Per net, the max rules
  read 11 to 13% more capacitance than the estimate at the median, and up to
  48% more on long met4 nets (a buf_12 net of 597 um: 77 fF estimated, 115
  fF extracted). Resistance per um read about 1.8 times the estimate on met3
  and met4 (0.28 to 0.31 against 0.16 to 0.18 ohm/um, vias spread in).
* On the latest 1% of registers (99), the stages of each class took, per
  path, routed against tree step: root 0.718 against 0.650 ns, upper 2.384
  against 2.264, leaf buffer 0.290 against 0.281, bank 0.227 against 0.220.
  The adder lies in the root and upper levels, as capacitance spread over
  every stage; the bank nets add 0.007 ns.
* Over all registers the routed arrival came 0.131 ns after the tree step's
  on the mean (1st to 99th percentile 0.050 to 0.209 ns), so the routed
  latest (3.741 ns) stood 0.241 ns after the tree step's (3.500 ns).

3. The latest registers and the slowest branches
================================================

By region (routed against tree step, ns):

============= ======= ============= ============= ====== =========================
Region        Sinks   Earliest      Latest        Levels Latest: walked / straight
============= ======= ============= ============= ====== =========================
u_gate_dec      6,447 3.272 / 3.168 3.687 / 3.500 9-11   2,547 / 694 um
u_gate_port0      430 3.386 / 3.265 3.624 / 3.485 7      1,665 / 1,048 um
u_gate_port1      431 3.402 / 3.314 3.741 / 3.466 6-8    1,185 / 404 um
u_gate_port2      430 3.190 / 3.114 3.599 / 3.499 5-7    1,391 / 914 um
u_gate_port3      431 3.454 / 3.298 3.639 / 3.476 7-8    1,411 / 590 um
u_gate_rpt      1,014 3.412 / 3.266 3.661 / 3.491 9-10   3,153 / 2,634 um
ungated           740 3.320 / 3.323 3.534 / 3.406 11     3,339 um walked
============= ======= ============= ============= ====== =========================

Levels count the cells below the regional gate. Every region's latest
register sits at the same 3.47 to 3.50 ns at the tree step: the builder
balances all of core_clk to one latency. The latest register of all
(g_port[1].u_buffer.ram_write_addr[3], 3.741 ns routed) lies 404 um from its
gate and is reached over 1,185 um: its regional gate drives one bufinv_16
535 um away at the region's centre, and the path climbs to y = 1,633 um and
returns to y = 1,329 um through bufinv_16, bufinv_16, bufinv_8, clkinv_8,
buf_6, buf_1 and clkbuf_4 (0.43 and 0.40 ns for the last two). Of the 99
latest registers, 18 stand behind a cell of drive 1 or 2; 3,151 of the
9,923 registers do. The slowest register without one (a port 1 buffer
register, 3.711 ns) walks 1,579 um for 479 um straight.

The levels' cells: bufinv_16, bufinv_8 and bufbuf_8 (two and three stages)
took 0.38 to 0.50 ns a level on the long upper branches, where inv_16 and
clkinv_16 on other branches took 0.17 to 0.26 ns over as much or more wire
(604 to 768 um). The tree holds 10 bufinv_16, 7 bufinv_8, 32 bufbuf_8 and 3
bufbuf_16.

What sets the common latency: at the tree step of a tree with the leaf
gates as its leaves, on the 2.1 wire figures and cells of one stage (run
031, set-up E12), the 21 leaf gates that take over 0.6 ns into their banks (up to 1.318 ns) get
their clock earliest (2.04 to 2.60 ns) and their registers arrive at the
latest (3.13 to 3.37 ns): six are gates that the placer left far from a
compact bank (span 50 to 68 um, 0.90 to 1.32 ns), the others banks spread
over 600 to 745 um.

4. The leaf gates
=================

848 leaf gates; 10th percentile / median / 90th percentile / worst:

================================================ ============================
Figure                                           Value
================================================ ============================
Bits                                             8 / 9 / 10 / 11
Buffers below the gate                           1 / 1 / 1 / 7
Bank span, um (half perimeter of its clock pins) 52 / 87 / 150 / 745
Gate to the centre of its bank, um               19 / 42 / 90 / 1,419
Bank load routed (max rules), fF                 16.0 / 28.1 / 47.4 / 270.8
Gate clock pin to latest register, tree step, ns 0.552 / 0.611 / 0.673 / 1.089
Gate clock pin to latest register, routed, ns    0.558 / 0.622 / 0.687 / 1.092
================================================ ============================

766 banks take over 0.45 ns routed; 63 gates stand over 100 um from their
bank's centre, 62 of them with 8 bits or more. In this tree the builder puts
one buffer below almost every gate, so a gate and its buffer take 0.62 ns at
the median.

The kit's ss_100C_1v60 Liberty gives sdlclkp_4 (clock pin 4.0 fF), with a
0.22 ns edge at its clock pin, 0.365, 0.407 and 0.476 ns into 10, 20 and
40 fF; its GCLK edge reaches 150 ps at 23.5 fF (0.152 ns at 23.9 fF) and its
delay 0.45 ns at 32 fF. The Specification (section 14.1), the 2.1 flow
settings and the review table's finding P1 said 150 ps near 45 fF; at 45 fF
the edge is 0.240 ns. Ten clock pins of 1.7 to 2.3 fF (16.6 fF with the
gate's own wire) leave about 87 um of wire under 32 fF.

5. Wire figures
===============

The estimate prices the clock nets above the registers by the layers that
they route on (met3 and met4, through set_layer_rc); set_wire_rc -clock did
not change a single arrival, and the bank nets are priced as signal nets
(set_wire_rc -signal). Scaling the platform's met3 and met4 figures, the
tree step of run 024 read every register's arrival against the routed one
as below (estimate less routed, ns).

============ ============ ======== ======== ======== ==============
Capacitance  Resistance   Mean     1st pct  99th pct Latest, est.
============ ============ ======== ======== ======== ==============
1.0          1.0          -0.131   -0.209   -0.050   3.500
1.0          2.0          -0.111   -0.197   -0.030   3.532
1.1          1.0          -0.029   -0.127   +0.059   3.622
1.11         1.8          -0.003   -0.108   +0.085   3.662
1.12         1.8          +0.005   -0.100   +0.095   3.672
1.2          1.0          +0.068   -0.045   +0.173   3.739
============ ============ ======== ======== ======== ==============

The routed latest is 3.741 ns. 1.11 and 1.8 bring the mean to zero; a spread
of about 0.19 ns between the 1st and 99th percentile remains, which no
single factor removes (routes and estimates differ net by net). Scaling the
signal figures as well moved the bank nets by under 0.005 ns.

6. SRAM channels
================

Clock wires that cross an SRAM row on met4 inside the 50 um gaps between
SRAMs (the gap east of u_port3_ram_b is 80 um):

================================= ===== ===========
Gap                               Nets  Wire, um
================================= ===== ===========
port2_ram_a / port2_ram_b (south) 3     424
port2_ram_b / port3_ram_a (south) 3     801
port3_ram_a / port3_ram_b (south) 5     698
port3_ram_b / rng_ram (south)     5     1,250
port0_ram_a / port0_ram_b (north) 3     489
port0_ram_b / port1_ram_a (north) 7     1,455
port1_ram_a / port1_ram_b (north) 3     498
================================= ===== ===========

At most seven clock nets cross a gap, against about 54 met4 tracks of which
the straps take 8 to 11, so no wider clock rule was asked for.

7. What the attempts take from this
===================================

* The wire figures (attempt one, run 029): the routing adder is capacitance
  spread over the root and upper levels, and the estimate reads 0.131 ns
  early on the mean; scaled figures remove the mean, not the spread.
* The banks (attempt two, run 030): the common latency follows the slowest
  banks, which are gates far from their banks and banks spread over 600 um
  and more; a buffer below almost every gate costs 0.62 ns a bank.
* The upper levels (attempt three, run 031): two- and three-stage cells on
  the long branches, out-and-back paths from each region's centre and 8 to
  11 levels in the decoder's region; everything below the trunk waits for
  the slowest branch.

8. Not covered
==============

The readings are of one tree; the tree step's own reading in the flow
(with the sign-off aim of the flow's settings) lies 0.07 to 0.12 ns above
these. Only ss_100C_1v60 was split this way.
