.. ---------------------------------------------------------------------------
.. 004_route_layers.rst  Global-route layer settings on the run 003 tree
.. ---------------------------------------------------------------------------

===============================
Run 004: Global-Route Settings
===============================

1. Study
========

Global routing was run alone on the tree database of run 003 with five layer
settings, and once after a global placement with a partial blockage (20% most)
over the gap between u_port1_ram_b and u_rng_ram. The overflow of each is
listed below.

============================================= ================ ===============
Setting (met1, met2, met3, met4)              Overflow tracks  Gcell edges
============================================= ================ ===============
0.45, 0.35, 0.10, 0.10 (run 003)              1448             1042
0.20 on every layer (platform default)        387              340
0.30, 0.25, 0.10, 0.10                        304              243
0.30, 0.10, 0.10, 0.05                        99               87
0.20, 0, 0, 0                                 10               9
0.30, 0.25, 0.10, 0.10, blockage over the gap 1942             1186
============================================= ================ ===============

The blockage emptied the gap (cell density 0.13 against 0.49) but moved the
congestion to its mouths and cost 1 ns of setup slack at placement, so it
was dropped. Region adjustments over the channels raised the overflow, since
they cut capacity on top of the layer settings.

2. Decision
===========

Only met1 keeps a real margin (0.20, for pin access under the rails), and
met2 to met4 keep 0.05. The overflow that remains is in the gap next to
u_rng_ram, on edges that still have free tracks, and detailed routing closes
it without violations (runs 005 to 007). A wider gap needs a floorplan change:
u_rng_ram stands 46 um below the north row and 46 um above the south row.

3. Not checked
==============

Timing was not repaired in these global routes.
