.. ---------------------------------------------------------------------------
.. 003_first_route.rst  First routed layout and its global route
.. ---------------------------------------------------------------------------

======================================
Run 003: First Route (Global Overflow)
======================================

1. Result
=========

The first pass of the full flow reached detailed routing with the tree of run
002 and global-route adjustments of 0.45, 0.35, 0.10 and 0.10 on met1 to met4.
Detailed routing converged to no violations and no antenna faults in under a
minute, but the global route ended with overflow, so the layer settings were
studied before any later run (run 004). The router reported 1448 tracks over
the adjusted capacity on 1042 gcell edges, each with free tracks left. Its
most congested area, from (2939.4, 1173.0) to (2967.0, 1200.6) um, was at
116% of the capacity that detailed routing can use. The router's lines are
quoted in Run Log Excerpts, section 3.

Most of the overflow lies in the 87 um gap between the east end of the north
SRAM row (u_port1_ram_b) and u_rng_ram, through which every wire between the
north-east corner and the centre band passes. Global placement fills that gap
with the error queue at the target density of 0.5. The rest lies in the SRAM
channels of the north row, mostly on met2.

2. Timing
=========

The flow times the scan_en port against the functional clocks, since the
flow's constraints leave it free. Every failing endpoint of this run was a
scan_en path into a scan enable pin, mostly through the 10 ns bound on the
crossings into the lane clocks. With scan_en held at 0, as in the sign-off's
functional mode, the routed database met setup and hold on the kit's
extraction rules.

============================================ ============ ============
Routed database, kit extraction (max, min)   Setup (ns)   Hold (ns)
============================================ ============ ============
Flow constraints, scan_en free               -0.78        0.14
scan_en held at 0                            0.19         0.14
============================================ ============ ============
