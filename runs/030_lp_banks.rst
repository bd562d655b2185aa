.. ---------------------------------------------------------------------------
.. 030_lp_banks.rst  Attempt two: the leaf gates' banks
.. ---------------------------------------------------------------------------

=====================================================
Run 030: Attempt Two, the Leaf Gates' Banks
=====================================================

1. Run
======

Run 028 found that the common latency of the tree follows its slowest
banks: six gates left far from compact banks (0.90 to 1.32 ns into them)
and banks spread over 600 to 745 um, while the median gate with the buffer
that the builder puts below it takes 0.62 ns. flow/lp/leaf_banks.tcl
(commit 88d983a, on when LEAF_BANKS is 1) acts on these before the tree is
built:

* a gate more than 100 um from the centre of its bank's clock pins moves
  there (44 gates);
* a bank of 8 bits or more that spans more than 200 um (half perimeter) is
  cut across its longer side at the median, again while a part still spans
  too much and keeps 4 bits a side; each part gets its own copy of the gate
  (same master, clock, enable and test enable nets) at its centre (51 banks,
  51 copies of 22.5 um2, 1,149 um2 in all of the 10,315 um2 that the area
  goal leaves).

No register was left ungated, so no list of ungated registers was needed.
Placement was not changed: the layout tool's global placement takes no net
weights, and placement regions stopped global routing before (run 011).

Each set-up was built from the placement of commit 5eec089 in a scratch copy
of the checkout, eight threads. Where a set-up marks the leaf gates as the
tree's leaves (as run 026 set-up A did), the scratch copy called the layout
tool's own command for it (named in tools/runs_log.rst, section 7), which is
not part of the project. Arrivals of core_clk at ss_100C_1v60 in ns: tree step on the
2.1 wire figures without derates and port driver, routed from the clock
report.

2. Set-ups
==========

===== =================================================== ============= ============= =======
Set   Change                                              Tree step     Routed        Skew
===== =================================================== ============= ============= =======
A1    2.1 wire figures (run 029)                          3.525-3.825   3.516-4.027   0.512
R2    A1, banks, gates marked as leaves                   3.385-3.723   3.428-3.843   0.415
E13   R2 with the one-stage cells of run 031              2.567-3.546   not routed
R4    E13 routed                                          2.567-3.546   2.599-3.640   1.041
R23   A1, banks, gates not marked, one-stage cells        2.780-3.697   2.839-3.720   0.882
R6    R4 on the platform's figures                        2.718-3.628   2.712-3.672   0.960
R9    Release set-up of run 032 with the banks            n/a           3.010-3.712   0.703
===== =================================================== ============= ============= =======

tt_025C_1v80 and ff_n40C_1v95 met every target in each routed set-up (R2:
2.083 and 1.392 ns; R4: 1.970 and 1.302 ns; R9: 1.994 and 1.328 ns).

3. Reading
==========

The banks did what was asked of them: at the tree step of E13 the slowest
bank took 0.734 ns (a 5-bit part of a split bank still spanning 695 um,
which the 4-bit floor lets be split no further), against 1.318 ns in the
same set-up without the banks (run 031, E12), and no gate stands more than
100 um from its bank.

The trees around them did not follow. With the gates marked as leaves the
builder balanced everything later (R2: earliest register 3.428 ns); with
the one-stage cells the decoder's region became the latest (R4: 3.640 ns,
its registers spread over 0.55 ns); with the gates not marked the builder
put chains of up to five buffers below the split banks' gates (R23), and an
SRAM clock pin padded behind clkbuf_1 and clkbuf_2 became the latest
(3.697 ns at the tree step). On the release set-up the banks took the
insertion from 3.431 to 3.712 ns and the skew from 0.458 to 0.703 ns (R9).
Attempt two is therefore left out of the release; the script stays, off.

4. Not covered
==============

Timing, power and area of these set-ups were not read beyond the flow's
own reports, and bank budgets below the gate were not enforced net by net.
The enable check, the netlist equivalence and the shift simulation were not
run with copies of gates, since no layout with them was kept.
