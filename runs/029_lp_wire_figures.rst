.. ---------------------------------------------------------------------------
.. 029_lp_wire_figures.rst  Attempt one: 2.1's clock wire figures
.. ---------------------------------------------------------------------------

=====================================================
Run 029: Attempt One, 2.1's Clock Wire Figures
=====================================================

1. Run
======

Run 028 found that the tree step reads every core_clk register 0.131 ns
early on the mean against the routed tree extracted with the max rules, the
adder being capacitance spread over the root and upper levels. 2.1 now
estimates its clock wires on figures of its own (flow/lp/clock_rc.tcl): the
platform's met3 and met4 figures scaled by 1.11 in capacitance and 1.8 in
resistance, which brought the mean difference on the run 024 tree to
-0.003 ns (run 028, section 5). The tree step reads them before the tree is
built and sets the platform's back before timing repair; the tree-step
reading (flow/lp/clock_levels.tcl) and the placed case of the clock report
(scripts/clock_report.tcl, through CLOCK_WIRE_FIGURES) read them too. The
platform's setRC.tcl, which 1.0, 1.1 and 2.0 read, is unchanged. No layer
rule was added: run 028 found no net where the layer mattered.

The attempt was built from the placement of commit 5eec089 in a scratch
copy of the checkout (tree step to final, eight threads) with the release's
tree settings otherwise unchanged, and judged by the clock report at three
corners. It is set-up A1 below; the figures of the set-ups that combine it
with the other attempts are in runs 030 to 032.

2. Result
=========

===================================== =============== ===============
core_clk at ss_100C_1v60              Run 024 (P)     A1
===================================== =============== ===============
Tree step, platform figures           3.114-3.500     3.402-3.702
Tree step, 2.1 figures                n/a             3.525-3.825
Tree builder's own latency            3.232-3.575     3.647-3.898
Routed, clock report: insertion       3.812           4.027
Routed, clock report: skew            0.551           0.512
tt_025C_1v80 insertion / skew         2.044 / 0.273   2.142 / 0.244
ff_n40C_1v95 insertion / skew         1.352 / 0.175   1.427 / 0.180
Clock buffers of core_clk             1,842           1,804
===================================== =============== ===============

On A1's own tree the 2.1 figures read the registers 0.006 ns early on the
mean against the routed extraction (1st to 99th percentile -0.139 to +0.099
ns), where the platform's read P's 0.131 ns early. The mean is gone; the
spread of about 0.24 ns remains, and the routed latest (3.956 ns on the
reading without the port driver) stands 0.131 ns after the tree step's
(3.825 ns). Between the tree step and the final database no clock cell
changed (compared cell by cell at the tree step, after global routing and
at the end).

3. Reading
==========

Balanced on the heavier wire, the builder made a later tree: its latency
rose by 0.32 ns at the tree step where the figures alone account for 0.13
ns, so the insertion grew by 0.215 ns routed while the skew fell by 0.04 ns.
Attempt one alone does not help the insertion; it makes the tree step a
truthful reading (within about 0.05 ns of routing on the mean), which the
combination keeps: on the release layout (run 032) the tree step read on
these figures 2.871 to 3.367 ns and the routed tree 2.871 to 3.329 ns on the
same reading, and with the figures the builder's trees of the later
set-ups routed earlier than without them (run 031, R3 against R5).

4. DEF hashes
=============

A1 changed only 2.1's settings. The 1.0, 1.1 and 2.0 final DEFs were built
again once, on commit b7a5900, which holds these figures with the other
attempts, and compared in run 032 (equal to runs 015, 016 and 020); they
were not built on this attempt's own commit.

5. Not covered
==============

The figures are fitted at ss_100C_1v60 only; tt and ff are read with the
same scale. The spread per net is not removed.
