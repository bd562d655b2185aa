.. ---------------------------------------------------------------------------
.. 002_fixed_root.rst  Fixed gates and a kept root net
.. ---------------------------------------------------------------------------

==================================
Run 002: Fixed Gates at the Root
==================================

1. Change
=========

``flow/clock_trunk.tcl`` fixes the ten clock gates and their enable flip-flops
in place and keeps the tree builder from sizing the gates. The trunk is a
clkbuf_16 at the core_clk pin driving a clkbuf_16 at the root, with a
non-default rule of double width and spacing on the trunk net. The root net
carries the six regional gates, their enable flip-flops and one always-on
buffer, and is kept as it is, so the builder can no longer delay a gate and
balances the regions below the gates instead.

2. Result
=========

Both targets that run 001 missed are met. Arrivals are at ss_100C_1v60 with
the 5% late derate, on the placed database.

=============================== ============= ================ =========
Tree                            core_clk (ns) Pin to gate (ns) Skew (ns)
=============================== ============= ================ =========
Run 001, own trunk, gates free  3.61 to 3.81  1.32 to 2.52     0.20
Run 002, gates fixed, root kept 2.90 to 3.19  0.79             0.29
=============================== ============= ================ =========

The enable flip-flops on the root net were clocked at 0.75 ns and are left
out of the skew above. Run 006 moved them to the always-on branch.

3. Not checked
==============

The SRAM read capture flip-flops were checked by hand only. Each SRAM's clk1
pin and its 32 capture flip-flops are on clk_dec (clk_rpt for u_rng_ram), on
neighbouring leaves, within 0.1 ns of each other.
