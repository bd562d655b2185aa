.. ---------------------------------------------------------------------------
.. 034_eco2_splice.rst  Metal-only ECO by special-net splice, test edit
.. ---------------------------------------------------------------------------

=====================================================
Run 034: Metal-Only ECO by Special-Net Splice
=====================================================

1. Method
=========

Release 2.2 will be a metal-only ECO on the routed 2.1 layout: the cells
stay where they are, the 238 spare clusters (spare_*) supply the new
gates, and only the wiring of the changed nets may differ. met4, via4 and
met5 must stay exactly as they are. The router moves neighbours and clock
trunks in any incremental route, so the changed nets are routed in a
scratch design in which every other net is special wiring, and their new
wiring is spliced into a patched copy of the 2.1 DEF. ``make eco2`` runs
the steps below, on four threads.

1. ``eco/eco2_edit.py`` applies an edit list to the NETS section of the
   start DEF, as text, so that the rest of the file stays byte for byte.
   It refuses an edit that leaves a touched input unconnected, gives a net
   two drivers or leaves loads without a driver, and classes each changed
   net: new (routed in full), gained pins (a branch from each new pin),
   trimmed (the wiring that touched a lost pin is taken out, with the
   stub that then serves no pin) or rerouted (routed in full). A net whose
   trim would part its pins, or that still runs met1 over a pin that a
   changed net gains, is rerouted where it has no wiring on met4 or met5,
   and otherwise the edit stops with the reason. The trim never takes out
   wiring on met4 to met5.
2. ``eco/eco2_route.py`` writes the scratch DEF: every held net as special
   rectangles and vias by name, metal fill on met1 to met3 as one more
   special net, and the nets to route as the only regular nets. Wires of a
   non-default rule grow by the rule's extra spacing (clock_trunk_rule
   0.30 um on met3 and met4, CTS_NDR_0 0.26 to 0.94 um on met1 to met4), so that new wires
   keep the rule's distance. A branch ends on a tap pin cut out of the
   net's own straight wire on met1 to met3 nearest the new pin (three
   pitches long, with a gap of spacing and half a width on each side), so
   that the branch lands on metal that the net keeps. The router session
   (``eco/eco2_route.tcl``) reads the scratch design, takes the released
   route's layer margins, routes globally and in detail on met1 to met3
   with antenna cures by metal alone, and stops if a cell was added. New
   and rerouted nets take their routed wiring whole, and each branch is
   appended to its net (with TAPER where the net has a non-default rule).
3. ``eco/eco2_compare.py`` checks the result against the start DEF (see
   section 4) and writes the areas around the change.
4. ``eco/eco2_check.tcl`` runs the rule check in those areas and the
   antenna check of each changed net on both DEFs, and
   ``eco/eco2_timing.tcl`` times both DEFs in each mode on the kit's
   extraction (maximum rules for ss_100C_1v60, minimum for ff_n40C_1v95),
   as the 1.1 ECO did, with the worst setup and hold through each changed
   net. ``eco/eco2_report.py`` collects the figures.
5. ``make eco2-gds`` streams the result through the flow's own GDS step
   (FLOW_VARIANT eco2, the run-time stream technology) and
   ``eco/eco2_gds_compare.py`` compares it with the start GDS layer by
   layer.

The edit list is plain text, one edit a line, or a JSON list of objects
with the keys op, instance, pin and net:

::

    create NET
    connect INSTANCE PIN NET
    disconnect INSTANCE PIN

A connect moves the pin off its present net, such as a spare input off
its tie net. Names are written as the DEF writes them.

2. Test Edit
============

The test edit (eco/eco2_test.edits) uses ten spare gates in clusters 100,
60 and 170: three nand2_1, three inv_1 and three buf_2, and a fourth
nand2_1 in cluster 100. Nine inputs go to nearby signal nets (two of
them with wiring on met4), spare outputs feed the next spare in five
places, and two loads each of _032449_ and _032212_ move to a spare's
output. The start is a copy of the 2.1 release DEF (SHA-256
c41e70863cb2129a...) and GDS (18af6d95244e1ab9...) in build/eco2_start.
Run 034 is ``make eco2-test ECO2_START=build/eco2_start/final.def
ECO2_START_GDS=build/eco2_start/final.gds`` on commit d785d25, which took
6 min 3 s in all. The 32 edits changed 21 nets, as listed below.

============================== ===== =================================================
Class                          Nets  Nets
============================== ===== =================================================
New, routed in full            7     eco2_a_nand_y, eco2_a_inv_y, eco2_a_buf_x,
                                     eco2_b_inv_y, eco2_b_buf_x, eco2_c_nand_y,
                                     eco2_c_inv_y
Gained a pin, branch           9     _032477_, net13221, _032445_, _039367_,
                                     parity_address[0] of port 3, net5681,
                                     issue_last_bytes[1], net10944, _032243_
Lost pins, trimmed             2     _032449_ (7 statements out), _032212_ (10)
Lost pins, rerouted            3     spare_100_low, spare_60_low, spare_170_low
============================== ===== =================================================

The three tie nets are rerouted because their met1 runs over the spare
inputs that they lose. With them trimmed and held, the router found no way
into eight spare inputs and stopped (Run Log Excerpts, section 8).

3. Route
========

The figures of the route are listed below.

======================================== ================================
Figure                                   Run 034
======================================== ================================
Held nets as special wiring              70,473 and the metal fill
Nets routed in full / branches           10 / 9
Router violations on changed nets        0
Router violations among held shapes      12,326 (not counted, see below)
Rule check around the change, 2.1 / 2.2  0 / 0 in 3 areas
Wire of the new wiring, met1 / 2 / 3     80.3 / 143.6 / 231.8 um
New wiring on met4 to met5               none
Edit                                     5.1 s
Scratch design                           18.7 s (scratch DEF 178 MB)
Router session                           20.2 s (global 0.9 s, detailed
                                         15.2 s)
Splice                                   1.8 s
Result DEF                               SHA-256 119a2be23b7f9a20...
======================================== ================================

The router's count at the end takes in the held wiring, which the scratch
design splits into one rectangle a segment: 12,312 min-area faults on met3
fill squares and 14 met1 spacings between pieces of one held net. None
involves a changed net, and the 2.1 DEF shows none of the 14 (rule check
on two of their places). An earlier try, which grew odd rectangles by one
unit rather than by the 5 nm grid, added 8,460 off-grid faults of the
same kind. The rule check of the areas around the change runs on the
result itself, where every net is regular again.

Branches are 1.2 to 29.4 um long: a tap needs a straight piece of the net
clear of its vias, and where the nearest pieces are short it lands
further off (issue_last_bytes[1], _032477_ and _032445_).

4. Checks
=========

The comparison of the result with the start DEF passed: every section
outside NETS (VIAS, NONDEFAULTRULES, COMPONENTS, PINS, BLOCKAGES, FILLS,
SPECIALNETS) equal, the 70,462 held nets equal line for line, no changed
net with a statement on met4, via4 or met5 added or taken out, no open
among the changed nets, no new wiring on another net's pin and none
within spacing of metal fill.

The result streamed in 23 s, and its layers were compared with the 2.1
GDS in 68 s, as listed below. The 48 other layers in the files, met4 (71/20), via3 (70/44), via4 (71/44), met5 (72/20), every base
layer and every pin and label layer among them, are equal, as are all 392
child cells. The 2.1 DEF streamed the same way gave a GDS equal to the
released one on every layer (a check made once, not part of ``make
eco2``).

=============== ====== ================
Layer           GDS    XOR area, um2
=============== ====== ================
li1             67/20  1.142
mcon            67/44  1.142
met1            68/20  21.444
via             68/44  1.508
met2            69/20  31.748
via2            69/44  2.120
met3            70/20  72.249
=============== ====== ================

Each check failed on its bad input in the same run, as listed below.

================================ ====================================== =========================================
Check                            Bad input                              Verdict
================================ ====================================== =========================================
Edit                             disconnect spare_100_7_nand2_1 A       refused, input left unconnected
Edit                             two spare outputs on one net           refused, two drivers
DEF comparison                   met1 wire of held net _001266_ moved   FAIL, held net differs
                                 up by 0.34 um
DEF comparison                   via to met4 and 2 um of met4 added     FAIL, 2 statements on met4 to met5
                                 to eco2_a_nand_y
DEF comparison                   longest wire of eco2_a_nand_y taken    FAIL, open (2 groups)
                                 out
Rule check around the change     the moved wire of _001266_             1 violation (min area on met1)
GDS comparison                   a met4 shape moved by 0.46 um          FAIL, met4 differs by 1,717 um2
================================ ====================================== =========================================

An edit that moves an SRAM input (net3056's din0[0] on met4) stops with
the reason that its wiring on met4 lands on the lost pin.

5. Antennas
===========

No changed net breaks the antenna rule. The worst of each net, as a
share of its rule's limit, is listed below for the nets with the highest
shares. The other sixteen are at most 0.077.

====================== ======== ======== ==========================================
Net                    2.1      Run 034  Worst entry
====================== ======== ======== ==========================================
net10944               0.188    0.190    met1 side area, 75.92 of 400
net5681                0.176    0.176    met1 side area, 70.31 of 400
_032477_               0.164    0.166    met1 side area, 66.31 of 400
_032212_               0.202    0.077    trimmed, mcon gate area 0.23 of 3
eco2_a_inv_y           new      0.090    met2 side area, 36.12 of 400
====================== ======== ======== ==========================================

No spare diode exists, and the router cures antennas with metal alone on
met1 to met3.

6. Timing
=========

Timing of the 2.1 DEF and of the result, on the kit's extraction, is
listed below (ns). The whole design is unchanged.

=========================== ========= =========
Figure                      2.1       Run 034
=========================== ========= =========
Setup, func, ss_100C_1v60   +0.196    +0.196
Hold, func, ff_n40C_1v95    +0.083    +0.083
Setup, shift, ss_100C_1v60  +12.986   +12.986
Hold, shift, ff_n40C_1v95   +0.083    +0.083
Slew and load misses        0         0
=========================== ========= =========

Through the changed nets the worst setup is +1.575 ns (net13221,
_032445_ and the new eco2_a nets, func) and the worst hold +0.280 ns
(net5681). Six nets carry no timed path: the three tie nets and three
chains of spares that end in an open output. These figures are those of the flow's own
reading, as in the 2.1 ECO stage; the sign-off command was not run.

7. Limits
=========

The method does not cover the cases below.

* A new pin that a held, unchanged net shuts in cannot be reached. The
  router stops with no access point, and the remedy is to add that net to
  the edit as rerouted, which changes its wiring.
* A net that gains a pin needs a straight piece of its own wire on met1 to
  met3 of at least three pitches plus the gaps; a net with none stops the
  route. Branches end on that piece, not on the nearest pin.
* A lost pin reached from met4 cannot be trimmed (the edit stops). The
  trim keeps wiring on met4 to met5 where it serves only the lost pin, so
  such a stub stays as dangling metal of the net.
* New nets and branches take the default rule, and the router is not
  timing-driven in the scratch design. There is no timing repair.
* Metal fill stays as it is: new wires keep clear of it, and none is added
  or taken out, so a channel full of fill has little room.
* Rule faults among held shapes are counted only in the areas around the
  change, on the result. The router's own count cannot tell them apart
  from real faults of held wiring.
* Only the placements N, S, FN and FS and the DEF writer's layout of one
  routing statement a line were tried; a branch on a net with a
  non-default rule (TAPER) was not exercised.

8. Not Covered
==============

The sign-off command, its decks (DRC, LVS) and the metal density check
were not run on the result. The edit is synthetic, so no function was
checked. The rule check covers the areas around the change only.
