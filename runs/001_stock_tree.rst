.. ---------------------------------------------------------------------------
.. 001_stock_tree.rst  Stock clock tree against the clock targets
.. ---------------------------------------------------------------------------

=====================================
Run 001: Stock Clock Tree (Failed)
=====================================

1. Cause
========

The first trees were built on the placed database with the tree builder's own
choices, from the core_clk port, with ``-max_skew 0.3``. The regional gates had
been placed together at the clock root by the placement repair stage. The
builder moved each gate towards its registers and sized it down, then delayed
the gates of the smaller regions to balance them against the decoder region.
Insertion delay and the pin-to-gate delay both missed their targets. A trunk
of two clkbuf_16 cells from the pin to the root, left as it was by the
builder, gained only 0.2 ns.

The arrivals below are at ss_100C_1v60 with the 5% late derate, from
``flow/clock_report.tcl`` on each scratch database.

========================== ============= ================ =========
Tree                       core_clk (ns) Pin to gate (ns) Skew (ns)
========================== ============= ================ =========
Stock, from the port       3.79 to 3.95  1.21 to 2.53     0.16
Own trunk, gates free      3.61 to 3.81  1.32 to 2.52     0.20
Own trunk, larger clusters 3.79 to 4.03  1.50 to 2.60     0.24
Target (specification)     at most 3.5   at most 1.2      at most 0.6
========================== ============= ================ =========

For the stock tree, the builder warned that core_clk arrives at a clock gate
2578.2 ps ahead of its last register. It gave a latency of 3663.3 to
3731.3 ps, a skew of 68.0 ps and a worst register slew of 164.7 ps. Its
lines are quoted in Run Log Excerpts, section 2.

2. Fix
======

The gates and their enable flip-flops are fixed in place before the tree is
built, and the root net that joins the six gates is kept as it is (run 002).

3. Not checked
==============

These trees were not routed, and timing was not repaired on them.
