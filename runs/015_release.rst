.. ---------------------------------------------------------------------------
.. 015_release.rst  Release run of 1.0 from a fresh clone
.. ---------------------------------------------------------------------------

================================
Run 015: Release Run (1.0)
================================

1. Run
======

``make signoff`` was run once on a fresh clone of commit 99ae962, with
build/ linked to an empty folder outside the checkout. It rebuilt synthesis,
the layout to GDS, the hand-off views and the pictures from the committed
files, ran the full sign-off command (``signoff run signoff/brx.toml -j
8``), every own check on the final layout and every check's bad input. It
took 52 min 42 s and ended with exit 0::

    PASS  drc          3 of 3 items passed, 2393 s
    PASS  goals        2 of 2 items passed, 0 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS brx: 30 passed; not applicable: frozen, rebuilt, levels, faults

The final DEF (SHA-256 8de01886...) equals the one of run 014 byte for
byte, and the clock report and the power view equal those of run 014. The
record check found every figure of runs/signoff.csv, written by run 014, within
2%.

2. Own checks
=============

Every own check passed on the final layout, and every bad input failed its
check, as listed below.

=============== ======================================================= ===========================================
Check           Result                                                  Bad input
=============== ======================================================= ===========================================
equiv           equivalent                                              changed gate found (not equivalent)
scan-sim        16 chains of 747 or 748 shift 64 bits each              cut chain fails
reset-sim       no control output unknown after any reset, RTL and      dba_valid unknown without the queue's reset
                netlist
enable-check    6 regional and 4 lane gates, one flip-flop each         both bad cones fail
clock-report    17 targets at 3 corners                                 late region misses 2 targets
power-ratio     idle 7.484 mW, 8.1% of full load 92.860 mW              100% and 4,194 unannotated pins fail
outline-check   start utilization 0.4495, aspect 1.999, floorplan       flipped SRAM, u_rng_ram in the centre and
                check passed                                            a 20 um south band rejected
scan-hops       10 hops with their latches, worst hold +18.596 ns at    blanket exception and missing latch fail
                ss_100C_1v60
=============== ======================================================= ===========================================

3. Figures
==========

The figures against run 014 are listed below. Run 014 failed only the design
check, on thirteen bench runs. Its testbench was changed after it (los takes
the gaps of sd_low), which moves no layout figure.

======================================= ============== ==============
Figure                                  Run 014        Run 015
======================================= ============== ==============
Verdict                                 FAIL (design)  PASS
Setup slack, func, ss_100C_1v60 (ns)    0.963          0.963
Hold slack, worst (ns)                  0.095          0.095
Static drop, VDD / VSS                  0.53% / 0.51%  0.53% / 0.51%
Power of the workload (mW)              159.7          159.7
Mutants caught, all / control           90% / 95%      90% / 95%
Lines / branches covered                98.7% / 99.1%  98.7% / 99.1%
Die area (um2)                          7,100,153      7,100,153
Detailed-route wire length (m)          4.037          4.037
Global-route overflow (tracks, edges)   6, 6           6, 6
core_clk insertion, skew, ss (ns)       3.402, 0.334   3.402, 0.334
Idle against full load                  8.1%           8.1%
Wall time                               39 min 22 s    52 min 42 s
======================================= ============== ==============

The wall time of run 015 includes the build from synthesis (about 4 min),
the pictures, the own checks and the bad inputs.

4. Not checked
==============

The sign-off does not check metal density or the inside of the SRAMs. Paths
through SRAM pins, the SRAM power and the static drop rest on the SRAMs'
typical-only views and are estimates. Global routing ends 6 tracks over on 6
edges (run 014); detailed routing is clean.
