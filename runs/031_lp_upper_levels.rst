.. ---------------------------------------------------------------------------
.. 031_lp_upper_levels.rst  Attempt three: the tree above the leaf gates
.. ---------------------------------------------------------------------------

=====================================================
Run 031: Attempt Three, the Tree above the Leaf Gates
=====================================================

1. Run
======

Run 028 found, above the leaf gates: two- and three-stage cells (bufinv_8,
bufinv_16, bufbuf_8, bufbuf_16) taking 0.38 to 0.50 ns a level on the long
branches, where one-stage inverters took 0.17 to 0.26 ns over as much wire;
paths that run out to a region's centre and back; 8 to 11 levels in the
decoder's region; and every register waiting for the slowest branch. The
set-ups below each act on one of these. All were built from the placement
of commit 5eec089 in scratch copies of the checkout on eight threads and
judged at the tree step (the flow's tree step, read without derates and
port driver on the platform's and on 2.1's wire figures); those that left
room were routed to the final database and read by the clock report at
three corners. Options were given to the tree builder through CTS_ARGS on
make's command line; those that belong to the layout tool alone are named in
tools/runs_log.rst, section 7. Where a set-up marks the leaf gates as
leaves (E1 to E12), the scratch copy called the layout tool's own command
for it, which is not part of the project.

2. Set-ups
==========

core_clk at ss_100C_1v60, ns. "Cells" is the builder's cell list: all its
own (default), or only buffers and inverters of one stage (buf, clkbuf,
inv and clkinv of every size: "one-stage").

===== ============================================================ ============= ============= ============= =====
Set   Change                                                       Tree step,    Tree step,    Routed        Skew
                                                                   platform      2.1 figures
===== ============================================================ ============= ============= ============= =====
T0    release options with sink clustering and clock net repair    = run 024     = run 024
      asked for (the tree-step database is equal byte for byte)
S5    R3 with a skew limit of 0.5 ns (S6: 0.6 ns)                  = R3          = R3
E1    platform figures, gates marked as leaves                     3.155-3.435   3.291-3.582
E2    E1, a skew limit of 3 ns                                     = E1          = E1
E5    E1, one-stage cells                                          2.662-3.378   2.782-3.515
E6    platform figures, one-stage cells                            2.518-3.436   2.643-3.569
E7    E5 and the clock delay cells clkdlybuf4s15 to 50             2.595-3.558   2.745-3.717
E8    E7 on 2.1 figures                                            2.751-3.665   2.862-3.800
E9    E5, built without regard to the data paths                   2.896-3.477   3.023-3.618
E10   E5, no skew to spend on data paths                           = E5          = E5
E11   E5, leaf clusters of 32 pins and 50 um                       2.746-3.375   2.879-3.537
E12   E5 on 2.1 figures                                            2.630-3.410   2.749-3.537
T2    E13 of run 030, the decoder's net split by x between two     2.832-3.760   2.973-3.905
      clkbuf_16 at their halves' centres
T4    T2 with four                                                 2.809-3.505   2.952-3.619
E14   scripted region tree (flow/lp/clock_regions.tcl), read on    4.752
      the flow's own estimate; not routed
R5    platform figures, one-stage cells                            2.518-3.436   2.643-3.569   2.653-3.617   0.964
R3    2.1 figures, one-stage cells                                 2.682-3.319   2.803-3.459   2.872-3.541   0.670
R7    R3 with the trunk's buffers as buf_16                        n/a           2.685-3.367   2.766-3.435   0.669
===== ============================================================ ============= ============= ============= =====

Routed at tt_025C_1v80 and ff_n40C_1v95 (insertion / skew): R5 1.931 / 0.506
and 1.276 / 0.331; R3 1.912 / 0.358 and 1.272 / 0.240; R7 1.853 / 0.348 and
1.225 / 0.226.

3. Reading
==========

* Sink clustering and clock net repair: the layout tool's builder always
  clusters the sinks and buffers long clock nets, whatever CTS_ARGS says; T0
  wrote a tree-step database equal byte for byte to that of run 024. The
  release tree lacked neither.
* The skew limit: limits of 0.3, 0.5, 0.6 and 3 ns gave the same trees (E2,
  S5, S6); the builder balances every register to the latest in any case.
  No skew to spend on data paths changed nothing (E10); a tree built
  without regard to the data paths had its latest register later (E9).
* The cells: without the two- and three-stage cells the latest register
  came 0.12 to 0.18 ns earlier at the tree step (E5 against E1, R3 against
  A1 of run 029), and the routed insertion fell from 4.027 to 3.541 ns on
  2.1's figures (R3) and to 3.617 ns on the platform's (R5). The builder
  then no longer balanced the ports with the rest: port0 and port2 came
  0.3 to 0.4 ns earlier, and the skew rose to 0.670 ns (R3). Adding the
  clock delay cells back (E7, E8) made the trees later, not better
  balanced.
* Splitting the decoder's net (T2, T4) or building every region's tree by
  script (E14) made the trees later: in E14 the regional gate drove two
  clkinv_16 of 38 fF each at a 0.96 ns edge, and its halving feed went nine
  inverters deep, so that the taps' latest registers arrived at 2.671 to
  4.752 ns before any delay was added. Neither was routed.
* The trunk above the regional gates: the three buffers that the 2.0 script
  puts on the trunk, clkbuf_16, take 0.345 and 0.336 ns to the regional
  gates' clock pins; as buf_16 they take about 0.05 ns less each (0.299
  against 0.353 ns into 100 fF in the kit's Liberty). Every register lies
  behind two of them, and R7 routed 0.106 ns earlier than R3 throughout,
  with the same tree below (the pin-to-gate delay fell from 0.793 to 0.723
  ns). The regional gates and the root net stay as they are.

R7 meets the insertion limit (3.435 ns) and misses the skew limit (0.669
ns), with port2 (2.766 ns) and port0 (2.866 ns) the early regions; run 032
combines it with a delay at those regions' gates.

4. Not covered
==============

The set-ups other than R3, R5 and R7 were judged at the tree step alone.
The scripted region tree was tried once and not tuned.
