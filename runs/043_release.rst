.. ---------------------------------------------------------------------------
.. 043_release.rst  Release runs of 2.4
.. ---------------------------------------------------------------------------

=============================
Run 043: Release Runs of 2.4
=============================

1. Runs
=======

Two fresh clones of commit 2aa2e94 were made in /work, each with an empty
build folder, and run with an empty home and no environment but the tool
paths (``env -i``): ``make signoff`` in one and ``make release-defs`` in the
other, side by side. Both stopped when the disk ran full (822 s and 549 s
in, ``No space left on device`` from the sign-off command and from the
extraction of the 2.0 timing ECO), since build folders of earlier sessions
were still on the machine. Those were removed, and both were started again
in the same clones, going on from the stages that had completed: ``make
signoff`` took 47 min 28 s more and ``make release-defs`` 10 min 5 s, exit
0 both. The CI entry point (.ci/run) on a third fresh clone of 2aa2e94 gave
21 passed and 0 failed in 522 s.

2. Results
==========

``make signoff`` on release 2.4::

    PASS  frozen       5 of 5 items passed
    PASS  drc          3 of 3 items passed
    OPEN  goals        4 of 5 items passed
    PASS  record       21 of 21 items passed
    SIGNOFF OPEN brx_r24 (not signed off): 30 passed; open: goals; not applicable: rebuilt, levels, faults

The open item is the cell area (767,825 um2 against 767,253), which
signoff/pending lists. Every other check passed, bench (20 of 20), gatesim
(24 of 24), mutants (86.7% and 95%), coverage (99.3% of lines, 99.4% of
branches), equiv and rtl against the patched sources, crossings, frozen
(ports, pins, pin order, outline and clock tree of 2.3), drc and lvs among
them. The figures::

    bench_decoder_mbps=510 cell_area_um2=7.6783e+05 power_mw=151.17 period_ns=9.99
    setup_slack_ns=0.42873 hold_slack_ns=0.078503 synth_cells=52346

Every own check then passed and failed on its bad input: equivalence (the
changed gate in front of request_level), scan shift (the cut chain, the tied
leaf gate), reset, enables, the clock report (17 targets at three corners,
core_clk 3.478 ns insertion and 0.549 ns skew at ss), the power view (8.464
mW idle, 11.6% of 73.211 mW), the outline check on 2.3's placement with its
bad floorplans, the scan hops, the testbench runs with the RTL probes
(which fail on 2.2's RTL) and ``make eco3-bench-test`` (the 12 cuts after a
frame of 1673 bytes fail on 2.3's RTL). ``make release-defs``::

    1.0   build/brx/final.def      8de018860c1a5dbe  run 015 8de018860c1a5dbe  equal
    1.1   build/eco1/final.def     26df75406ea37237  run 016 26df75406ea37237  equal
    2.0   build/g100/final.def     8587b90033adb937  run 020 8587b90033adb937  equal
    2.1   build/lp/final.def       c41e70863cb2129a  run 032 c41e70863cb2129a  equal
    2.3   build/r23/final.def      c12f56065400108c  run 038 c12f56065400108c  equal
    2.4   build/r24/final.def      9635c3fd131f9c5f  run 042 9635c3fd131f9c5f  equal
    release_defs: PASS, 6 of 6 DEFs equal to their runs

The final DEFs of 2.3 and 2.4 in the sign-off clone are the same two.
