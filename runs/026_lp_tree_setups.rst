.. ---------------------------------------------------------------------------
.. 026_lp_tree_setups.rst  Further clock tree set-ups of release 2.1
.. ---------------------------------------------------------------------------

=====================================================
Run 026: Further Clock Tree Set-ups of Release 2.1
=====================================================

1. Run
======

Release 2.1 misses the core_clk insertion limit of 3.5 ns at ss_100C_1v60
(3.812 ns on the layout of run 024). Run 024 lists nine set-ups of the tree.
Thirteen more were tried here, on commit 1d798c7, each in a scratch copy of
the checkout whose build started from the 2.1 placement of that commit
(``make GRADE=lp resize``), so that only the tree step ran again. The
changes were made in flow/lp/clock_trunk.tcl, flow/lp/post_cts.tcl and in
the tree builder's options (CTS_ARGS, given on make's command line), and
none was committed. Each tree was read with ``make GRADE=lp clock-levels``
(placement estimate, no derates) on four threads of the layout tool; the
release builds with eight. The best set-up was routed (``make GRADE=lp
final``) and judged by the clock report (``make GRADE=lp clock-report``).
For comparison, the 2.0 tree of the same commit (``make GRADE=g100 final``,
final DEF equal to run 020) was read at its tree step in the same way.

Leaf gates, banks and paths were read with scripts written for this run
and not kept, since their figures are listed here: each leaf gate's delay
into its bank, its distance from the centre of its registers, and the
latest register's clock path cell by cell.

2. Set-ups
==========

Arrivals at the core_clk registers at ss_100C_1v60 are listed below in ns,
at the tree step; routed figures come from the clock report.

==== =========================================================== ============= ======
Set  Change from the layout of run 024 (run P)                   Tree step     Skew
==== =========================================================== ============= ======
P    Release layout (run 024)                                    3.23-3.57     0.34
A    Leaf gates marked as leaves of the tree, size and place     3.228-3.508   0.280
     held
A2   A, skew limit 0.45 ns                                       same as A
B    Marked, free to move, copies of gates allowed, sdlclkp_1    3.495-3.806   0.312
     and sdlclkp_2 barred
C    Marked, moved to the centre of their registers, legalized   3.541-3.803   0.262
     and held
E    A, leaf clusters of at most 32 pins and 50 um               2.945-3.426   0.481
E2   E, no skew limit                                            same as E
E3   E, the tree evened out (four rounds, by skew) before        same as E
     timing repair
F    C, clusters as in E                                         3.332-3.677   0.345
G    C, clusters of at most 16 pins and 30 um                    2.880-3.606   0.726
H    C, clusters as in E, no skew limit                          3.346-3.729   0.383
J    E, a slew aim of about 108 ps at the registers              3.882-4.533   0.651
K    A, clusters of at most 48 pins and 80 um                    3.049-3.592   0.543
L    A, clusters of at most 24 pins and 40 um                    3.135-3.525   0.390
==== =========================================================== ============= ======

2.0's tree reached its registers at 2.765 to 3.118 ns at the same step
(routed: 2.828 to 3.240 ns).

Set-up E, the least insertion at the tree step, was routed from the tree of
E2, whose figures equal E's. At ss its registers arrive at 3.020 to 3.652
ns: insertion 3.652 ns and skew 0.632 ns, so it misses both targets, where
run P misses insertion alone (3.812 ns, skew 0.551 ns). At tt (1.962 ns,
0.326 ns) and ff (1.294 ns, 0.218 ns) every target is met, as are rx_clk and
reg_clk.

3. Reading
==========

Marked as leaves (set-up A and those after it), the leaf gates drive their
registers with no buffer between: none of the 7,609 gated registers has
one, where run 023 found one below 6,888 of 7,718. The gate is then the
last level of its branch, but a slower one: at the tree step of A a leaf
gate took 0.43 ns from its clock pin to its latest register at the median
(0.40 at the 10th and 0.50 at the 90th percentile), where the last buffer
of 2.0's tree took 0.29 ns (0.31 at the 90th percentile).

The tree builder balances every register to its slowest branch, and the
latest registers sit behind cells put in to delay them. In set-up E the
latest register (a read data register of u_port2_ram_b, 3.426 ns) stands
behind three buffers of fanout one at one spot; in set-up A the latest (a
port buffer register under u_gate_port1, 3.508 ns) lies 330 um from its
regional gate, and its path runs out 820 um to a branch point and back.

The regions are wide. All six regional gates stand beside the clock root
in the centre band (0.80 ns from the pin routed, against the 1.2 ns limit),
while their registers spread as listed below (placement of set-up A, um).

============= =========== ============ ==========
Regional gate Registers   x from-to    y from-to
============= =========== ============ ==========
u_gate_port0  430         41-963       1046-1827
u_gate_port1  431         1298-2387    1065-1827
u_gate_port2  430         41-957       130-907
u_gate_port3  431         1324-2380    64-763
u_gate_dec    6,447       180-3478     505-1386
u_gate_rpt    1,014       2824-3657    42-1155
============= =========== ============ ==========

The placer reads no clock net, so a leaf gate stands beside the logic of
its enable: 45 um from the centre of its registers at the median, 92 um at
the 90th percentile and 1,417 um at most, 68 gates over 100 um. The
farthest drove its ten registers of the decoder's output stage with a
1.26 ns slew and took 1.14 ns. Moving every gate to its registers (C, F, G,
H) took the largest register slew from 1.32 to 0.68 ns, yet each of these
trees came out later than the same set-up with the gates where the placer
put them. Copies of gates were allowed in set-up B, and the builder made
none.

No set-up met 3.5 ns with the skew target held, so the layout of run P
stays the layout of 2.1 and the miss stays listed in signoff/pending as
lp-clock-report. Left to try: regions whose registers lie closer together,
or a regional gate nearer its registers with the trunk buffered out to it
within the 1.2 ns pin-to-gate limit.

4. Not covered
==============

The set-ups were judged at the tree step alone, but for E; routing adds
0.1 to 0.25 ns in these trees (run 024: 3.57 to 3.812 ns). They ran on four
threads, so their figures need not repeat on eight. Timing, power and area
of the set-ups other than E were not read.
