.. ---------------------------------------------------------------------------
.. 033_release.rst  Release runs of 2.1 and 2.0 on the closed clock tree
.. ---------------------------------------------------------------------------

=====================================================
Run 033: Release Runs of 2.1 and 2.0
=====================================================

1. Run
======

A fresh clone of commit 0db8bc2 (the layout of run 032 with its recorded
sign-off figures) was made outside /work, with build/ linked to an empty
folder, and run with ``env -i``, the installed tools on the path and an
empty home folder:

1. ``make place g100-final``: the 1.0 placement and the 2.0 layout that
   both sign-offs start from, built once (5 min 4 s).
2. ``make signoff THREADS=6`` (2.1), with ``make signoff-2.0 THREADS=6``
   beside it. The machine ran short of memory 30 minutes in (4 GB free, the
   two sign-off processes holding 14.5 and 11.6 GB), and a watchdog stopped
   the 2.0 sign-off before it reached its decks; ``make signoff`` went on
   alone: exit 0 after 83 min 11 s.
3. ``make signoff-2.0 THREADS=8`` in the same clone, started when the 2.1
   sign-off process had ended: exit 0 after 85 min 51 s.

The layout flow runs on eight threads in every case; THREADS sets only the
sign-off command's cores. Since the clone lay outside /work, the sign-off
command found no locked copy beside it and gave its lock check as not
applicable; the lock check was run on a second clone of 0db8bc2 in /work
(``signoff run ... --only lock`` for brx_lp and brx_g100, and ``signoff
lock``): PASS, 0 of 5 locked files missing or changed.

2. Release 2.1
==============

::

    SIGNOFF PASS brx_lp: 30 passed; not applicable: lock, rebuilt, levels, faults
    figures: ... cell_area_um2=7.5555e+05 ... power_mw=154.5 period_ns=9.99
             setup_slack_ns=0.46644 hold_slack_ns=0.079534 ... cell_power_mw=58.942
    PASS  frozen       4 of 4 items passed
    PASS  drc          3 of 3 items passed
    PASS  lvs          10 of 10 items passed
    PASS  goals        5 of 5 items passed
    PASS  record       21 of 21 items passed

Every own check of the 2.1 layout passed and failed on its bad input
(``make GRADE=lp final-checks-test`` within ``make signoff``): equivalence
of the final netlist, the RTL proof against 2.0, the scan shift of 16
chains, the control outputs after reset, the enable check, the clock report
(clock_summary: PASS, 17 targets met at 3 corners, 848 leaf gates listed),
the power view (idle 8.487 mW is 11.7% of full load 72.700 mW), the
floorplan check and the scan hops.

3. DEFs
=======

========== ================== =========================
Release    Final DEF SHA-256  Equal to
========== ================== =========================
1.0        8de018860c1a5dbe   run 015
1.1        26df75406ea37237   run 016
2.0        8587b90033adb937   run 020
2.1        c41e70863cb2129a   run 032
========== ================== =========================

4. Release 2.0
==============

::

    SIGNOFF PASS brx_g100: 30 passed; not applicable: lock, rebuilt, levels, faults
    figures: ... cell_area_um2=8.0763e+05 ... power_mw=182.98 period_ns=9.99
             setup_slack_ns=0.81511 hold_slack_ns=0.082566 ...
    PASS  frozen       4 of 4 items passed
    PASS  drc          3 of 3 items passed
    PASS  lvs          10 of 10 items passed
    PASS  record       20 of 20 items passed

Every own check of the 2.0 layout passed and failed on its bad input
(``make GRADE=g100 final-checks-test``): clock_summary PASS, 17 targets met
at 3 corners; idle 8.773 mW is 8.9% of full load 99.078 mW.

5. Reading
==========

Release 2.1 is signed off: SIGNOFF PASS on signoff/brx_lp.toml with its
frozen check against 2.0, its goals and its record, every own check of its
layout passing with its bad input, the clock report included (core_clk
3.431 ns insertion and 0.458 ns skew at ss), and the lock check passing on
the same commit. Release 2.0 rebuilds equal and passes again. The 2.1 final
DEF equals run 032's, so the figures of runs 032 and 033 are one layout's.
