.. ---------------------------------------------------------------------------
.. 010_signoff_pass.rst  Recorded sign-off of the run 008 layout
.. ---------------------------------------------------------------------------

=====================================
Run 010: Recorded Sign-Off (Passed)
=====================================

1. Result
=========

The layout of run 008 was signed off again in full, with ``--record``, after
the testbench of 76db5f0 raised the caught mutants from 23 to 27 of 30. The
run read the same ``final.def`` and ``final.gds`` as run 008 (equal SHA-256
sums), and every check passed::

    SIGNOFF PASS

The flow is repeatable: three later rebuilds from the floorplan on gave a
``final.def`` equal to the signed-off one byte for byte, and a GDS that
differs from it only in the date records of the stream.

The main figures of the run are listed below.

======================================= ==================
Figure                                  Run 010
======================================= ==================
Setup slack, worst mode and corner (ns) 1.053
Hold slack, worst mode and corner (ns)  0.129
Decoder throughput (MB/s)               695
Power of the workload run (mW)          160.0
Static IR drop (%)                      0.56
Clock latency, sign-off figure (ns)     3.109
Clock skew, sign-off figure (ns)        0.268
Router violations                       0
Core area (um2)                         6,980,604
Utilization (%)                         48.5
Placed cells                            75,997
======================================= ==================

2. Not checked
==============

The sign-off leaves metal density, the inside of the SRAMs, and timing that
rests on their typical-only views (estimates) unchecked. The global route
still ends with the overflow of run 008.

3. After the run
================

The supply feed points in the sign-off configuration had been written from
the layout of run 007, whose core ended 3.2 um further west, so the east
points stood on the straps short of their ends. They were written again from
this layout with ``flow/power_sources.tcl``. Power, ir and record passed
again with them (``--only power,ir,record``), at a static drop of 0.56%.
