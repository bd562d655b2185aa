.. ---------------------------------------------------------------------------
.. 009_rng_lower.rst  Trial: u_rng_ram lowered to widen the pinch
.. ---------------------------------------------------------------------------

==========================================
Run 009: u_rng_ram Lowered (Trial, Failed)
==========================================

1. Trial
========

The global-route overflow of run 008 lies where the south-east corner of
u_port1_ram_b meets the north-west corner of u_rng_ram, a pinch of 87 by
46 um through which every wire between the centre band and the north-east
corner passes. In a scratch copy of the project, u_rng_ram was moved down by
three steps of the 6.9 um row grid (20.7 um), which leaves 25 um below it
and widens the pinch to 67 um. The flow ran to detailed routing. The
floorplan script was changed only in that copy.

2. Result
=========

The overflow stayed in the pinch and grew, as global placement filled the
wider pinch with the error queue again. The router reported 160 tracks over
the adjusted capacity on 143 gcell edges, each with free tracks left, and its
most congested area, from (2980.8, 1145.4) to (3008.4, 1173.0) um, at 122% of
the capacity that detailed routing can use (Run Log Excerpts, section 4).

=============================== ================= =================
Figure                          Run 008           Run 009
=============================== ================= =================
Gap above u_rng_ram (um)        46                67
Overflow (tracks, gcell edges)  30, 30            160, 143
Router violations               0                 0
=============================== ================= =================

The floorplan was left as it is. The clean build of this copy also showed
that the tree and final stages wrote their clock reports into a folder that
only an earlier build had made. Both rules now make it first.
