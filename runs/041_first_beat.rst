.. ---------------------------------------------------------------------------
.. 041_first_beat.rst  First-beat times with corrected bytes at every position
.. ---------------------------------------------------------------------------

====================================================
Run 041: First-Beat Times by Corrected Byte Position
====================================================

1. Cause
========

The Interface Datasheet, section 3, gave the first-beat time of a 71-byte
FEC frame with 8 corrected bytes as 1,035 to 1,080 ns at 9.99 ns, from run
037, whose bench put the byte errors at fixed random positions. The time
depends on where the corrected bytes lie. The Chien and Forney stage releases
the frame's beats as it reaches them, so a frame whose errors lie in its last
data bytes leaves later than one whose errors lie in its first bytes or in
its parity.

2. Method
=========

The latency bench (tests/latency) was copied with runs/041/latency_sweep.patch
applied, which makes the corrected byte positions, the lane, the bit offset
and the running disparity parameters. Each run sends 120 REPORT frames of 71
data bytes (FEC, FEC with 8 corrected bytes, non-FEC) at 40 lane clock
phases. The sweep ran every combination of four position sets, two core_clk
periods, four lanes, 20 bit offsets and both disparities (1,280 runs of
runs/041/run_one.sh, on the RTL of 8cc61c9 with eco/brx_eco3.patch applied)
and runs/041/summarize.py reduced the logs. The bench times the first beat
to the core_clk edge that launches it, and the Datasheet to the edge that
transfers it, one period later, so one period is added below.

3. Result
=========

First beat after the rx_clk edge that samples the word holding the last code
group, in ns (25,600 samples a row for FEC and non-FEC, 6,400 for each set of
corrected positions):

======================================= ==================== ====================
Frame of 71 data bytes                  core_clk 9.99 ns     core_clk 12.121 ns
======================================= ==================== ====================
FEC, no byte corrected                  705.55 - 731.29      818.60 - 846.42
FEC, 8 corrected at random positions    1,035.22 - 1,071.95  1,218.59 - 1,269.44
FEC, 8 corrected in the last data bytes 1,085.17 - 1,110.91  1,279.20 - 1,307.02
FEC, 8 corrected in the first bytes     1,035.22 - 1,060.96  1,218.59 - 1,246.41
FEC, 8 corrected in parity              1,035.22 - 1,060.96  1,218.59 - 1,246.41
Non-FEC                                 445.75 - 471.49      503.34 - 531.15
======================================= ==================== ====================

Every lane gave the same range. From this run the Datasheet stated, rounded
outward, 1,035 to 1,111 ns and 1,218 to 1,308 ns for corrected frames, and 445
to 472 ns for non-FEC frames at 9.99 ns (it stated 446). The other ranges were
unchanged.

4. Not covered
==============

Frames with fewer than 8 corrected bytes, and corrected bytes spread over
several codewords, were not run. The runs used the bench's stimulus for
REPORT frames only, one frame in flight at a time.

The 40 phases missed the top of the range for the last data bytes at 9.99 ns:
over 2,000 frames at random lane phases, found after this run and not repeated
here, gave up to 1,111.09 ns against 1,110.91 ns above. The Datasheet gives
1,035 to 1,112 ns for that row since; its other figures held over those
frames.
