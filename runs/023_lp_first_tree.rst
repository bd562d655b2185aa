.. ---------------------------------------------------------------------------
.. 023_lp_first_tree.rst  First clock tree of release 2.1
.. ---------------------------------------------------------------------------

====================================================
Run 023: First Clock Tree of Release 2.1 (Clock Only)
====================================================

1. Run
======

The first layout of release 2.1 was taken to the clock tree only, and the
tree was read at all three corners before any other work, as the
Design Review, finding P1, asks. Synthesis inferred 861 leaf gates
(sdlclkp_4, banks of 4 to 10 bits) on 7,715 register bits, with the RTL of
2.0, before the counter change. ``make lp-clock-levels`` (commit 312c902)
read the tree step's database with the placement estimate of the wires and
without derates. Arrivals are listed below in ns.

============ ============= ============= ============== ==============
Corner       Regional gate Leaf gate CLK Sinks          Skew
============ ============= ============= ============== ==============
ss_100C_1v60 0.726         2.467-3.050   3.116-3.449    0.333
tt_025C_1v80 0.423         1.398-1.750   1.761-1.954    0.193
ff_n40C_1v95 0.297         0.968-1.228   1.197-1.371    0.174
============ ============= ============= ============== ==============

rx_clk reached its sinks by 2.642 ns at ss with at most 0.053 ns of skew in
a lane, and reg_clk by 0.750 ns with 0.004 ns.

2. Reading
==========

The estimate met 3.5 ns at ss, with 0.05 ns to spare. Of the 7,718 sinks
behind leaf gates, 6,888 had a buffer or inverter between the gate and the
flip-flop, and gated and other sinks were equally deep (9 to 13 cells). The
tree builder had sized about 700 of the leaf gates down to sdlclkp_1 and
sdlclkp_2. So the leaf gate was an added level, not one in place of the
last buffer, and routing added the usual 0.2 to 0.4 ns: the routed layout of
the same set-up reached 3.642 ns at ss (Project Checks, section 10).

3. Not covered
==============

The routed reading came later, on the same settings. The tree was read
before the counters changed and before the register bank and clock control
were left ungated (run 024).
