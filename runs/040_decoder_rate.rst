.. ---------------------------------------------------------------------------
.. 040_decoder_rate.rst  Decoder throughput timed with nothing corrected ahead
.. ---------------------------------------------------------------------------

=====================================================
Run 040: Decoder Throughput of the Workload Run
=====================================================

1. The old figure
=================

The workload run held mac_ready low while two maximum FEC frames a port
queued up, then timed the first seven frames from the rise of mac_ready.
The decoder went on correcting codewords into its queues while the MAC
stream was held, so the window counted codewords corrected before it: 695
MB/s at 82.5 MHz, 8.42 codeword bytes a cycle, more than the 8 bytes a cycle
that the decoder reads. That is the output stage's rate (a maximum frame
every 212 core cycles), and a decoder slowed below 500 MB/s still passed.

2. Methods tried
================

All runs at 9.99 ns, scaled to 82.5 MHz as the bench does, on the 2.3 RTL
and on a scratch copy whose Chien and Forney stage idles 11 cycles after
each codeword (the bad input, not kept).

=========================================== ============ ============ =========================
Method                                      RTL          Slowed copy  Outcome
=========================================== ============ ============ =========================
Old window on the held backlog              695 MB/s     611 MB/s     Passes the slowed copy
Probes bound into the syndrome and Chien    657 MB/s     489 MB/s     The bench may not reach
and Forney stages, corrections after the                               inside the design
release only                                                           (sign-off design check)
Held backlog, lanes refilled at line rate,  338 MB/s     not run      The output stage drains
the 19 codewords that the decoder's stages                            the 19 at its own pace
and queues hold left out                                              inside the window
Batch into an empty decoder: four maximum   510 MB/s     439 MB/s     Kept
frames ending together, from the first
one's last code group to the last beat of
the 28th codeword
=========================================== ============ ============ =========================

The probes read one codeword corrected every 32 cycles. The kept method
checks first that every earlier frame has left, so nothing is held between
the port buffers and the MAC stream when the window opens, and fails the run
if the four frames end too far apart for the decoder to stay busy. Its
figure includes the lanes' latency and the last frame's output, so it lies
below the sustained rate. The workload run now takes 0.20 s of wall time
(0.26 s before), and all bench runs 8.5 s of simulation.

3. Not done
===========

The figure was taken at seed 1 only, 2% above the goal. A longer window
with lanes timed to keep the decoder busy was not tried.
