.. ---------------------------------------------------------------------------
.. 035_eco2.rst  ECO 2, the metal-only change of release 2.2
.. ---------------------------------------------------------------------------

=====================================================
Run 035: ECO 2, Metal-Only Change of Release 2.2
=====================================================

1. Change and proof
===================

The patch eco/brx_eco2.patch mends findings M1 and M2 of the Design Review
(section 9) on a copy of the 2.1 sources. Its synthesis with 2.1's script
and settings differs from 2.1's in 58 register inputs: bits 21, 20 and 16
of the four lane-queue entries in each lane (48), the two code-error count
bits of each port buffer (8), and the reset pins of the register port's two
core-ready stages (2). No register is added or removed.

``make lp-eco2-map`` (eco/eco2_map.py) builds the new logic in nine pieces.
Every term that a lane piece takes (the framer's phase decodes, sfec_found,
tfec_odd, over_one, over_two, the window's marks and flags, carry, carry_valid,
abort_owed) was found as a net of the 2.1 layout by value, 20 taps a lane.
The port buffer and register port pieces copy the patched synthesis's cones
down to nets that the layout carries. The proof before routing, on the
mapped, unrouted netlist against the patched synthesis, reads::

    eco2_map: released layout against its synthesis: 0 ends differ (scan added by the layout)
    eco2_map: patched layout against the new synthesis: 29879 ends proved equal, 0 differ, 0 only in the synthesis, 26004 only in the layout
    eco2_map: PASS, every changed end mended and no other end moved

The 26,004 ends only in the layout are the scan inputs of the layout's
flip-flops and the inputs of the spare flip-flops. Scan enable is held at 0
on both sides, as the sign-off's [[inserted]] entry does.

2. Spare choice, four attempts
==============================

Each piece is mapped onto the spare types (nand2_1, nor2_1, inv_1, a21oi_1,
o21ai_1, a22oi_1, mux2_1, xor2_1, buf_2) by synthesis, then each cell gets a
spare for the least new wire. The leg budget rates every new connection
against what its driver carries within an edge limit, from the Liberty's
transition tables at ss for a 0.22 ns input edge. A net over its budget costs
far more than its length, and gets a repeater behind its driver (a buf_2, or
a mux2_1 with its select left tied low). The layouts were routed by the
special-net splice of run 034 and timed on extracted wires at ss and ff.
The attempts are listed below.

======= ================================================ ======= ======== ============ =========
Attempt Budget                                           Cells   Changed  Pins over    Worst
                                                                 nets     0.75 ns      edge, ns
======= ================================================ ======= ======== ============ =========
A       Reach at 0.72 ns, 0.2 fF/um, repeaters buf_2     152     297      29 (10 nets) 1.20
        or mux2_1 rated as buf_2
B       Reach at 0.65 ns, as A                           166     314      10 (5 nets)  1.02
C       As B, a repeater rated as the spare it lands on, 170     317      18 (7 nets)  0.81
        tapped nets' present wire 1.5 times their span
D       As C, and an inverter pair where a repeater's    192     345      9 (3 nets)   0.95
        stub still overloads its driver
======= ================================================ ======= ======== ============ =========

Attempt A was routed in the splice's own development clone, B and C in a
scratch clone, and D is the layout that make builds. A reach at 0.60 ns was
also tried on the mapping alone: it asked for 75 repeaters, more than the
clusters near lane 1 hold, and left 28 nets over budget in the estimate,
so it was not routed. The three nets that stay over the limit in D are listed
below, each a weak gate driving a leg that no nearer spare could shorten.

===================================== =========== ========= ======== ====== ========
Net                                   Driver      Length um Load fF  Loads  Edge ns
===================================== =========== ========= ======== ====== ========
_034896_ (lane 1 over_one, tapped)    a21oi_1     122       28.0     2      0.949
eco2_eco2_lane2_17                    nor2_1      134       27.6     1      0.818
_029851_ (port buffer 3, tapped)      a21oi_1     75        21.8     3      0.755
===================================== =========== ========= ======== ====== ========

They stand in signoff/pending. The remedy that the plan names for such a
site, new cells in the base layers, was not carried out in this run. A fifth
spare choice (reach at 0.72 ns with the wire capacitance that 90% of D's
extracted nets stay under, 0.26 fF for each micron of span) asked for 81
repeaters, still left 10 nets over budget in the estimate, and left one
router violation on a branch, so it was dropped.

The leg budget of every connection of D (driver, reach, estimated load and
length, the spares it reaches and the smallest receiving gate area) stands in
runs/035_legs.tsv, and the spares in use, by name, with the nets that each
piece taps, in runs/035_spares.tsv. Both are written by eco/eco2_map.py.

3. Routing and masks
====================

Attempt D changes 345 nets: 192 new, 86 that gain a spare input, 50 routed
again in full (nets that lose all their loads, nets with no straight piece
of their own wire for a branch, and the tie nets of the spares in use), 15
trimmed and 2 trimmed that also gain a pin. The router routed 242 nets in
full and 94 branches with 0 violations on the changed nets, in 40 s (87.7 s
for the whole step at 8 threads). The new wire is 1,682 um on met1, 10,914 um
on met2 and 11,919 um on met3, and none on met4 or met5. The rule check
around the change finds no violation, and the worst antenna of a changed net
is 0.83 of the limit (_024160_, side area on met2).

The DEF comparison with the 2.1 final DEF passes: every section outside
NETS and every held net is equal, and no changed net has wiring on met4 to
met5. The layer comparison of the two GDS files finds li1, mcon, met1, via,
met2, via2 and met3 changed and the other 48 layers equal, via3, met4, via4,
met5 and every base layer among them.

4. Timing
=========

The flow's extraction reads the figures below before and after the change.

====== ============ ======== ========
Mode   Figure       Before   After
====== ============ ======== ========
func   setup, ss    +0.196   +0.196
func   hold, ff     +0.083   +0.083
shift  setup, ss    +12.986  +12.322
shift  hold, ff     +0.083   +0.083
func   edge misses  0        9 pins
====== ============ ======== ========

The worst paths through the changed nets are +0.631 ns of setup in func and
+0.088 ns of hold (through _026550_). The sign-off figures of the layout stand
in run 036.
