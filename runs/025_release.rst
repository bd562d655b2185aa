.. ---------------------------------------------------------------------------
.. 025_release.rst  Release runs of 2.1 and 2.0 in one clone
.. ---------------------------------------------------------------------------

======================================
Run 025: Release Runs of 2.1 and 2.0
======================================

1. Run
======

A fresh clone of commit 0316ea7 was made, with build/ linked to an empty
folder outside the checkout and an empty home folder. ``make signoff-2.0``
ran first in it: it rebuilt 1.0 and 1.1 (the frozen start of 2.0) and 2.0
from release/2.0 to GDS, ran the full sign-off command on
signoff/brx_g100.toml and every own check with its bad input on the 2.0
layout, and ended with exit 0 after 98 min 23 s (it shared the machine with
the run below for its last hour)::

    PASS  frozen       4 of 4 items passed
    PASS  rtl          7 of 7 items passed, 1978 s
    PASS  lvs          10 of 10 items passed, 2295 s
    PASS  drc          3 of 3 items passed, 3913 s
    SIGNOFF PASS brx_g100: 31 passed; not applicable: rebuilt, levels, faults

The clone was then brought forward to commit 8202572, which adds to 0316ea7
the full-load limit of 2.1's power view and its bad input, and documents;
no file that 2.0's build or checks read changed in effect (the power view's
verdict line of 2.0 is the same without a full-load limit). ``make signoff``
then rebuilt 2.1 from synthesis to GDS beside the 2.0 layout, its hand-off
views and pictures, and ran the full sign-off command on
signoff/brx_lp.toml (``-j 8``). It stopped after 69 min 53 s with exit 2::

    PASS  frozen       4 of 4 items passed
    PASS  slack        48 of 48 items passed
    PASS  power        8 of 8 items passed
    PASS  goals        5 of 5 items passed
    PASS  rtl          7 of 7 items passed, 1948 s
    PASS  lvs          10 of 10 items passed, 2118 s
    PASS  drc          3 of 3 items passed, 3791 s
    ERROR record       0 of 1 items passed, 0 s
    SIGNOFF FAIL brx_lp (not signed off): 30 passed; failed: record

Every check passed but record, which compares the run's figures with
runs/signoff.csv and found no rows of brx_lp, since 2.1 had never been
recorded. The make target stops at the sign-off's exit, so ``make
GRADE=lp final-checks-test`` was run next in the same clone for the own
checks. The figures of 2.1 were then recorded by a run of every check but
the decks on the same layout (``signoff run signoff/brx_lp.toml --record``
with every group but drc and lvs, out folder build/signoff/lp_record).

The final DEFs are equal byte for byte to those of earlier runs, as listed
below (SHA-256).

========= =================== =====================================
Release   DEF                 Equal to
========= =================== =====================================
1.0       8de018860c1a5dbe... run 015
1.1       26df75406ea37237... run 016
2.0       8587b90033adb937... run 020
2.1       3077c14718969b52... run 024
========= =================== =====================================

2. Sign-off figures
===================

The main figures of both layouts in the sign-off command are listed below.

=============================== ============= =============
Figure                          2.0           2.1
=============================== ============= =============
Setup, func, ss (ns)            +0.815        +0.307
Setup, shift, ss (ns)           +14.950       +13.676
Hold, worst (ns)                +0.083        +0.081
power_mw                        182.976       154.886
macro_power_mw                  95.560        95.560
Standard cells (mW)             87.416        59.326
sequential_power_mw             43.132        20.912
clock_power_mw                  27.644        23.347
combinational_power_mw          16.639        15.067
cell_area_um2                   807,635       756,938
Synthesized cells               60,722        52,419
Placed cells                    82,303        72,992
ir_drop_pct                     0.573         0.540
Mutants, all / control          86.7% / 95%   86.7% / 95%
Lines / branches covered        98.9% / 99.3% 98.9% / 99.3%
=============================== ============= =============

Standard-cell power at sign-off is 32% under 2.0's and the cell area 6.3%
under, against goals of 15% and 5%.

3. Own checks
=============

``make GRADE=lp final-checks-test`` ended with exit 0 after 17 min 20 s.
Every own check passed on the 2.1 layout but the clock report, which printed
its insertion miss as open under the row lp-clock-report, and every bad
input failed, with the figures of the Project Checks, section 11::

    equiv: PASS
    rtl_equiv: PASS
    scan_shift: PASS, 16 chains shift 64 bits each at their lengths
    check_enables: PASS, 10 regional and lane gates, ... and 848 leaf gates, every test enable from scan_en
    core_clk     9923    3.261 .. 3.812      3.812   3.50   0.551   0.60  FAIL insertion
    clock-report: OPEN, the miss above is listed in signoff/pending as lp-clock-report
    power_summary: idle 8.584 mW is 11.7% of full load 73.220 mW, at most 15% allowed, full load at most 84.22 mW: PASS
    check_floorplan: all checks passed on build/lp/placed.def
    scan-hops: PASS, every hop between clocks has its latch and meets hold at ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95
    power-ratio-test: PASS, ... and full load with every leaf gate held open

``make signoff-2.0`` ran every own check and bad input of 2.0 in the same
clone, and all passed (core_clk insertion 3.240 ns, idle 8.9% of full load).

4. Not covered
==============

The record check of 2.1 failed in this run, and no later full run has been
made with the recorded figures. The core_clk insertion of 2.1 misses its
limit (3.812 ns at ss), as listed in signoff/pending. The 2.0 run and the
2.1 run stood on two commits of one clone, as stated above.
