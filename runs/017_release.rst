.. ---------------------------------------------------------------------------
.. 017_release.rst  Release runs of 1.1 from fresh clones
.. ---------------------------------------------------------------------------

================================
Run 017: Release Runs (1.1)
================================

1. Runs
=======

``make signoff`` was run twice on fresh clones, each with build/ linked to
an empty folder outside the checkout. It rebuilt synthesis and the 1.0
layout, applied the patch of ECO 1 to a copy, synthesized it, ran the ECO
stage, wrote the hand-off views and the pictures of 1.1, ran the full
sign-off command on signoff/brx_eco1.toml (``-j 8``) and every own check with
its bad input on the ECO'd layout.

Run A, at commit 7a25846, ended the sign-off after 46 min with::

    PASS  drc          3 of 3 items passed, 2367 s
    PASS  goals        6 of 6 items passed, 0 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS brx_eco1: 31 passed; not applicable: rebuilt, levels, faults

The own checks that follow then stopped at their first step, because the
machine's disk had filled with the build folders of earlier sessions. The
synthesis of the equivalence reference could not write its list of findings
for lack of space (Run Log Excerpts, section 5), and the check failed::

    equiv: FAIL, the reference was not written (exit 3)

After the folders were removed, ``make eco1-final-checks-test`` on the same
build ran every own check and every bad input, and all passed (section 2).
Run A therefore gave SIGNOFF PASS and passing own checks, but not in one
make call, so run B repeated the whole of it.

Run B, at commit 5366ffa (the same design and scripts, with the patch
utility added to CI's packages), ran the whole target in one make call in
50 min 42 s and ended with exit 0::

    PASS  drc          3 of 3 items passed, 2135 s
    PASS  goals        6 of 6 items passed, 0 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS brx_eco1: 31 passed; not applicable: rebuilt, levels, faults
    scan-hops-test: PASS, both the blanket hold exception and the missing latch fail

Run B is the release run of 1.1.

Both runs rebuilt the 1.0 layout with a final DEF (SHA-256 8de01886...)
equal byte for byte to that of the release run 015 of 1.0, and the ECO'd
layout with a final DEF (SHA-256 26df7540...) equal to that of run 016. The
record check found every figure of runs/signoff.csv, written by run 016,
within 2%.

2. Own checks
=============

Every own check passed on the ECO'd layout and the patched RTL, and every
bad input failed its check, as listed below.

=============== ======================================================= ===========================================
Check           Result                                                  Bad input
=============== ======================================================= ===========================================
equiv           equivalent to the patched RTL                           changed gate found (not equivalent)
scan-sim        16 chains of 747 or 748 shift 64 bits each              cut chain fails
reset-sim       no control output unknown after any reset, patched      dba_valid unknown without the queue's reset
                RTL and netlist
enable-check    6 regional and 4 lane gates, one flip-flop each         both bad cones fail
clock-report    17 targets at 3 corners                                 late region misses 2 targets
power-ratio     idle 7.488 mW, 8.1% of full load 92.971 mW              100% and 4,194 unannotated pins fail
outline-check   floorplan check on the placed 1.0 database, which the   flipped SRAM, u_rng_ram in the centre and
                ECO keeps                                               a 20 um south band rejected
scan-hops       10 hops with their latches, worst hold +18.595 ns at    blanket exception and missing latch fail
                ss_100C_1v60
=============== ======================================================= ===========================================

3. Figures
==========

The figures of the release runs of 1.0 and 1.1 are listed below.

======================================= ============== ==============
Figure                                  Run 015 (1.0)  Run 017 (1.1)
======================================= ============== ==============
Verdict                                 PASS           PASS
Setup slack, func, ss_100C_1v60 (ns)    0.963          0.964
Hold slack, worst (ns)                  0.095          0.095
Static drop, VDD / VSS                  0.53% / 0.51%  0.53% / 0.51%
Power of the workload (mW)              159.7          159.8
Mutants caught, all / control           90% / 95%      90% / 95%
Lines / branches covered                98.7% / 99.1%  98.8% / 99.2%
Die area (um2)                          7,100,153      7,100,153
Detailed-route wire length (m)          4.037          4.077
core_clk insertion, skew, ss (ns)       3.402, 0.334   3.404, 0.333
Idle against full load                  8.1%           8.1%
Cells added / removed / moved by ECO    -              3,442 / 169 / 0
======================================= ============== ==============

4. Not checked
==============

The sign-off does not check metal density or the inside of the SRAMs. Paths
through SRAM pins, the SRAM power and the static drop rest on the SRAMs'
typical-only views and are estimates. The rtl check rests 56 of 36,587
points on random cycles. The floorplan check reads the placed 1.0 database,
not the ECO'd one.
