.. ---------------------------------------------------------------------------
.. 039_release.rst  Release runs of 2.3 and 2.1
.. ---------------------------------------------------------------------------

=====================================================
Run 039: Release Runs of 2.3 and 2.1
=====================================================

1. Runs
=======

Two fresh clones of commit 8721197 were made in /work, each with an empty
build folder, and run with an empty home and no environment but the tool
paths (``env -i``): ``make signoff`` in one and ``make signoff-2.1`` in the
other, side by side, then ``make release-defs`` in the second.

The first ``make signoff`` was killed after 19 minutes, inside the sign-off
command, when the two sign-off runs together ran the machine out of memory
(the kernel stopped one of its processes). It was started again in the same
clone once ``make signoff-2.1`` had passed its sign-off command, and ran
from the sign-off command on, since every stage before it was up to date:
40 min 34 s, exit 0. ``make signoff-2.1`` took 48 min 45 s, exit 0, and
``make release-defs`` 7 min 22 s.

2. Results
==========

``make signoff`` on release 2.3::

    OPEN  goals        4 of 5 items passed
    PASS  record       21 of 21 items passed
    SIGNOFF OPEN brx_r23 (not signed off): 30 passed; open: goals; not applicable: rebuilt, levels, faults

The open item is the cell area (767,660 um2 against 767,253), which
signoff/pending lists. Every other check passed, drc, lvs, gatesim (24 of
24), mutants (86.7% and 95%), coverage (99.3% of lines, 99.4% of branches),
crossings, frozen and record among them. The figures::

    bench_decoder_mbps=510 cell_area_um2=7.6766e+05 power_mw=151.16 cell_power_mw=57.66
    setup_slack_ns=0.42873 hold_slack_ns=0.078097 period_ns=9.99 synth_cells=52647

Every own check then passed and failed on its bad input: equivalence
(the changed gate in front of request_level), scan shift (the cut chain, the
tied leaf gate), reset, enables, the clock report (17 targets at three
corners, core_clk 3.478 ns insertion and 0.549 ns skew at ss), the power
view (8.463 mW idle, 11.6% of 73.201 mW), the outline and the scan hops,
and the testbench runs with the RTL probes, which fail on 2.2's RTL.

``make signoff-2.1`` rebuilt the 2.0 and 2.1 layouts from release/2.0 and
release/2.1 and gave SIGNOFF PASS brx_lp (31 passed), with every own check
passing and failing on its bad input. ``make release-defs``::

    1.0   build/brx/final.def      8de018860c1a5dbe  run 015 8de018860c1a5dbe  equal
    1.1   build/eco1/final.def     26df75406ea37237  run 016 26df75406ea37237  equal
    2.0   build/g100/final.def     8587b90033adb937  run 020 8587b90033adb937  equal
    2.1   build/lp/final.def       c41e70863cb2129a  run 032 c41e70863cb2129a  equal
    release_defs: PASS, 4 of 4 DEFs equal to their runs

The 2.3 final DEF of both clones is c12f56065400108c, equal to run 038's,
and is now a row of the table that make release-defs reads.

3. Not run
==========

The runs do not build release 2.2, whose ECO stage runs at commit b8306e6,
nor releases 2.0, 1.1 and 1.0 through their sign-off targets (their final
DEFs were rebuilt equal above).
