.. ---------------------------------------------------------------------------
.. 036_release.rst  Release runs of 2.2 and 2.1
.. ---------------------------------------------------------------------------

=====================================
Run 036: Release Runs of 2.2 and 2.1
=====================================

1. Runs
=======

Both runs were made in one fresh clone of 045ddd3 in the work area, with
build/ linked to an empty folder and an empty home, in a clean environment:
``make signoff`` (release 2.2), then ``make signoff-2.1``, started before the
first had finished its own checks. A first start of ``make signoff`` on
366ce1f stopped after 11 minutes at the GDS comparison of the ECO, whose
Python was unset in the clean environment; 045ddd3 mends that, and the run
below started again from an empty folder.

2. Release 2.2
==============

The 2.1 layout was rebuilt equal to run 032 (final DEF c41e70863cb2129a),
and the ECO stage gave the layout of run 035 (final DEF 991ffa3a57480275).
The sign-off command's verdict on signoff/brx_eco2.toml reads::

    OPEN  electrical   17 of 19 items passed, 738 s
            fail slew/func/ss_100C_1v60: 5 pins over; worst spare_46_12_inv_1/A 0.8616 ns (at most 0.75), remap23614/B1 0.8616 ns (at most 0.75)
    PASS  frozen       10 of 10 items passed, 772 s
    PASS  drc          3 of 3 items passed, 3727 s
    PASS  goals        10 of 10 items passed, 0 s
    OPEN  record       0 of 1 items passed, 0 s
    SIGNOFF OPEN brx_eco2 (not signed off): 29 passed; open: electrical, record; not applicable: rebuilt, levels, faults

Every other check passed: lock, design, size, structure, bench (20 of 20),
equiv, rtl, gatesim (24 of 24), crossings, antenna, placement, grid, power,
ir, parasitics, slack, corners, macros, coverage, mutants, exceptions,
constrained, clocks, sdc, routing and lvs. The sign-off's own extraction
reads the slew misses of run 035 lower (5 pins, worst 0.862 ns on the lane 1
over_one tap). The figures are listed below.

==================================== ================= =================
Figure                               2.2               2.1 (run 033)
==================================== ================= =================
Setup slack, ss, func                +0.466 ns         +0.466 ns
Setup slack, ss, shift               +12.444 ns        +13.239 ns
Hold slack, ff                       +0.079 ns         +0.080 ns
Standard-cell power                  58.979 mW         58.942 mW
Cell area                            755,548 um2       755,550 um2
Static IR drop, worst rail           0.54%             0.54%
Cells added, removed, moved, resized 0                 -
Nets rerouted (goal 345)             345               -
core_clk insertion, ss               3.451 ns          3.431 ns
core_clk skew, ss                    0.479 ns          0.458 ns
Power view, full load / idle         72.744 / 8.490 mW 72.700 / 8.487 mW
==================================== ================= =================

The clock tree's cells and wires are those of 2.1 (the frozen check), so the
0.020 ns of extra insertion at PORT0 comes from the new wires beside the
clock nets in the extraction. The margin to the 3.5 ns limit is 0.049 ns.

Every own check passed on the 2.2 layout and failed on its bad input:
equivalence, scan shift of 16 chains, reset simulation, enable check, clock
report (17 targets at three corners), power view (72.744 mW at full load,
8.490 mW idle, 11.7%), floorplan check and scan hops. The bad input of the
leaf gates' test enables in shift was left out by the release run's settings
and was run by hand on the same netlist afterwards (PASS). The ECO's own
report fails on the edge misses, so ``make signoff`` exits 2, after 5,709 s::

    eco2_report: func: the ECO adds 9 slew or load misses
    eco2_report: FAIL

3. Release 2.1
==============

``make signoff-2.1`` in the same clone rebuilt the 2.0 layout (final DEF
8587b90033adb937, equal to run 020) and gave::

    PASS  drc          3 of 3 items passed, 3617 s
    PASS  goals        5 of 5 items passed, 0 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS brx_lp: 31 passed; not applicable: rebuilt, levels, faults

Every own check of 2.1 passed and failed on its bad input, and the run
ended with exit 0 after 4,801 s.

4. Final DEFs
=============

``make release-defs`` in the same clone, beside the 2.1 sign-off, rebuilt
1.0 and ECO 1 and compared every final DEF with its run::

    1.0   build/brx/final.def      8de018860c1a5dbe  run 015 8de018860c1a5dbe  equal
    1.1   build/eco1/final.def     26df75406ea37237  run 016 26df75406ea37237  equal
    2.0   build/g100/final.def     8587b90033adb937  run 020 8587b90033adb937  equal
    2.1   build/lp/final.def       c41e70863cb2129a  run 032 c41e70863cb2129a  equal
    release_defs: PASS, 4 of 4 DEFs equal to their runs

The 2.2 final DEF of the same clone, 991ffa3a57480275, equals run 035's
(read by hand; the table of release-defs gained its row after this commit).
