.. ---------------------------------------------------------------------------
.. 007_first_signoff.rst  First full sign-off run
.. ---------------------------------------------------------------------------

======================================
Run 007: First Full Sign-Off (Failed)
======================================

1. Result
=========

The layout of run 006 with the enable flip-flops on the always-on branch
passed every layout and timing check of a full sign-off run (both modes,
three corners, 48 minutes): structure, equiv, rtl, crossings, placement,
grid, antenna, routing, lvs, parasitics, slack, clocks, electrical and the
constraint checks. Setup slack was 0.219 ns and hold slack 0.134 ns. The
testbench items (bench, coverage, mutants, gatesim, power, ir and the
throughput goal) could not run, since design.json names no testbench yet.
drc failed on one rule::

    fail rule/ct.1_b: 6 of 'ct.1_b : maximum length of mcon : 0.17um' at (3207.93, 564.32) in brx, (3207.93, 564.14) in brx, (3207.47, 572.64) in brx and 3 more

2. Cause
========

Each marker is a router contact that overlaps a standard cell's own mcon on
its li1 pin, 0.125 um off, so that the two merge into a 0.295 um bar. All
three lie on clock nets that carried the trunk's non-default rule, which had
doubled the width on li1 to met2 as well. The rule had landed on the root
net and the always-on net instead of the trunk, because each buffer
insertion leaves the loads on the old net. The tree builder's own rule
(``-apply_ndr root_only``) then took the real trunk.

3. Fix
======

The trunk rule doubles width and spacing on met3 and met4 only, and
``flow/post_cts.tcl`` gives it to the net between the pin buffer and the root
buffer, found from the core_clk port, after the tree is built (run 008). A
KLayout count of merged mcon shapes longer than 0.17 um found three on this
run's GDS and none on run 008's.
