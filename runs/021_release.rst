.. ---------------------------------------------------------------------------
.. 021_release.rst  Release run of 2.0 from a fresh clone
.. ---------------------------------------------------------------------------

================================
Run 021: Release Run (2.0)
================================

1. Run
======

``make signoff`` was run once on a fresh clone of commit 3d82604, with
build/ linked to an empty folder outside the checkout and an empty home
folder. It rebuilt synthesis and the layouts of 1.0 and 1.1 (the grade's
[frozen] start), the grade from synthesis to GDS, its hand-off views and
pictures, ran the full sign-off command on signoff/brx_g100.toml (``-j 8``)
and every own check with its bad input on the grade's layout. It ended with
exit 0 after 58 min 26 s::

    PASS  frozen       4 of 4 items passed, 497 s
    PASS  slack        48 of 48 items passed, 456 s
    PASS  clocks       40 of 40 items passed, 657 s
    PASS  rtl          7 of 7 items passed, 1259 s
    PASS  lvs          10 of 10 items passed, 1394 s
    PASS  drc          3 of 3 items passed, 2306 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS brx_g100: 31 passed; not applicable: rebuilt, levels, faults

The final DEFs are equal byte for byte to those of earlier runs, as listed
below (SHA-256).

========= =================== =====================================
Release   DEF                 Equal to
========= =================== =====================================
1.0       8de018860c1a5dbe... run 015
1.1       26df75406ea37237... run 016
2.0       8587b90033adb937... run 020 (build of commit 3d82604)
========= =================== =====================================

2. Own checks
=============

Every own check passed on the grade's layout, and every bad input failed
its check.

=============== ======================================================== ======
Check           Result on the layout of run 021                          Status
=============== ======================================================== ======
equiv           equivalent, proof in 17 s                                pass
scan-sim        16 chains of 775 or 776 shift 64 bits each               pass
reset-sim       control outputs known within 200 ns of each release      pass
enable-check    6 regional and 4 lane gates, one flip-flop each          pass
clock-report    17 targets met at 3 corners (core_clk insertion          pass
                3.240 ns, skew 0.412 ns at ss_100C_1v60)
power-ratio     idle 8.773 mW, 8.9% of full load 99.078 mW               pass
outline-check   start utilization 0.4511, aspect 1.999, 274 supply       pass
                sources on met5 strap ends
scan-hops       10 hops, each with its latch, worst hold +18.668 ns at   pass
                ss_100C_1v60
=============== ======================================================== ======

The bad inputs gave::

    equiv-test: PASS, the changed gate is found
    scan-sim-test: PASS, the cut chain fails the shift simulation
    reset-sim-test: PASS, dba_valid stays unknown without the reset of the queue count
    enable-check-test: PASS, both bad enable cones fail
    clock-report-test: PASS, the late region fails the core_clk skew target
    power-ratio-test: PASS, idle equal to full load fails, and so does idle activity without the REPORT parser
    PASS  the floorplan check rejects a VDD strap moved from y 1860.48 to 1863.20 um
    scan-hops-test: PASS, both the blanket hold exception and the missing latch fail

3. Releases 1.0 and 1.1 from the same clone
===========================================

``make signoff-1.1`` then ran in the same clone on the rebuilt 1.1 layout
and ended with exit 0 after 49 min 42 s (SIGNOFF PASS brx_eco1, 31 checks,
frozen and goals included; every own check and bad input passed), so the
1.1 configuration still signs off with its modes in brx_common.toml and its
supplies, SRAM, scan and crossings in brx_shared.toml. ``make signoff-1.0``
ran in the same clone beside the last part of it and ended with exit 0
after 44 min 49 s (SIGNOFF PASS brx, 30 checks; every own check and bad
input passed on the 1.0 layout), with the 1.0 design file under
release/1.0. Both layouts were those of runs 015 and 016, byte for byte
(Design Review, finding G2).

4. Figures
==========

Slack by mode and corner, in ns, is listed below. TNS is zero in every mode
and corner of both releases.

================ ============ ============ ============ ============
Mode, corner     1.1 setup    2.0 setup    1.1 hold     2.0 hold
================ ============ ============ ============ ============
func, ss         +0.964       +0.815       +0.362       +0.405
func, tt         +2.279       +2.134       +0.172       +0.177
func, ff         +2.752       +2.687       +0.095       +0.083
shift, ss        +12.557      +14.950      +0.381       +0.238
shift, tt        +16.957      +17.081      +0.199       +0.176
shift, ff        +17.848      +17.932      +0.095       +0.083
================ ============ ============ ============ ============

The other figures of both releases are listed below.

=============================================== ============== ==============
Figure                                          1.1 (run 017)  2.0 (run 021)
=============================================== ============== ==============
core_clk period                                 12.121 ns      9.99 ns
Synthesized cells (files.synth)                 60,075         60,722
Standard cells in the layout                    79,544         82,236
Cell area (um2)                                 781,640        807,635
Wire length (m)                                 4.077          4.394
core_clk insertion / skew, ss (ns)              3.404 / 0.333  3.240 / 0.412
Pin to each regional gate, ss (ns)              0.830          0.786
rx_clk insertion / skew, ss, worst (ns)         2.429 / 0.121  2.208 / 0.090
reg_clk skew, ss (ns)                           0.033          0.054
Standard cells, full load / idle (mW)           93.0 / 7.5     99.1 / 8.8
Idle against full load                          8.1%           8.9%
Block power at sign-off (mW)                    159.8          183.0
Static IR drop, VDD / VSS                       0.53% / 0.51%  0.57% / 0.56%
Global-route overflow                           6 tracks (1.0) none
DRC, LVS, antennas, routing                     clean          clean
Mutants caught, all / control                   90% / 95%      86.7% / 95%
Lines / branches covered                        98.8% / 99.2%  98.8% / 99.3%
=============================================== ============== ==============

The cells added after synthesis are given by cause in the Specification,
section 13.5. The decoder's rate from the testbench, 695 MB/s as the
testbench counts it at 82.5 MHz, is 843 MB/s at 100.1 MHz.

5. Not checked
==============

The sign-off does not check metal density or the inside of the SRAMs. Paths
through SRAM pins, the SRAM power and the static drop rest on the SRAMs'
typical-only views and are estimates. Mutant 19 survives the sign-off's
draw; the latency bench kills it (run 019).
