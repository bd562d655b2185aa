.. ---------------------------------------------------------------------------
.. 037_datasheet_figures.rst  Interface Datasheet figures of release 2.3
.. ---------------------------------------------------------------------------

=====================================================
Run 037: Interface Datasheet Figures of Release 2.3
=====================================================

1. Runs
=======

Ten figures of the Interface Datasheet were measured on the 2.3 RTL (commit
5e21257 onwards), at core_clk periods of 9.99 and 12.121 ns. The reset
windows come from the testbench's own run ``windows`` (seed 1), which the
sign-off's draw of twelve runs leaves out. The other figures come from
measurement runs added to a scratch copy of the testbench, built with the
sign-off's simulator command line: stoppable lane clocks, a core cycle count,
a hook on the MAC stream's first beats and eight sweep runs (rate, mixed
ports, lane reset release, ranging table access, core_clk stop, latency,
order with mac_ready low, STATUS). The copy was not kept in the project,
and the sweeps record outcomes without judging them. 41 runs took 66 s on
three threads after a 6 minute build.

2. Figures
==========

=============================================== ===================== =====================
Figure                                          core_clk 12.121 ns    core_clk 9.99 ns
=============================================== ===================== =====================
Mean spacing of first beats, 8-byte non-FEC     8.000 cycles          8.000 cycles
frames at line rate on 3 and 4 lanes
Least spacing, mixed lengths                    2 cycles              2 cycles
Lane reset release to a start delimiter:        178.0 / 147.0 ns      162.0 / 146.0 ns
latest lost / earliest accepted (3 seeds, 1 ns
steps, 4 lanes)
Ranging table access, request to acknowledge,   8 to 14 cycles        7 to 11 cycles
40,000 accesses, REPORTs at line rate
Windows run: lane reset after the last code     241.0 / 210.1 ns      232.0 / 202.1 ns
group, latest abort / earliest delivery
Lane reset after the start delimiter, latest    207.0 / 174.0 ns      202.0 / 171.0 ns
loss / earliest abort
Start delimiter after core_rst_n rises, latest  6,244.4 / 6,257.3 ns  5,146.9 / 5,163.2 ns
drop / earliest delivery
core_clk stop, /T/ lead: largest lost /         48.8 / 34.4 ns        35.5 / 28.0 ns
smallest delivered
core_clk stop, last parity byte lead            0.9 / -13.6 ns        -4.2 / -19.8 ns
First beat of 71-byte frames, 20 bit offsets,   818.5 to 846.3 ns     705.6 to 731.4 ns
both disparities, 4 lanes: FEC, clean
FEC, 8 corrected bytes                          1,218.7 to 1,266.1 ns 1,035.2 to 1,079.5 ns
Non-FEC                                         503.2 to 531.3 ns     446.0 to 471.7 ns
=============================================== ===================== =====================

The first-beat times run from the rx_clk edge that samples the word holding
the last code group to the core_clk edge that transfers the beat. Two
statements were checked as well. With mac_ready low, 200 non-FEC frames of
71 data bytes wait in the four buffers (51 fit in one), and after the
release 85 pairs of frames left against their completion order, each a
frame of a higher-numbered port behind a later one of a lower-numbered port.
With rx_clk3 stopped STATUS reads 0x700 at idle, and 0x780 with rx2_rst_n
held as well.

3. Notes
========

The frame rate is a mean: frames that wait behind a long frame leave as
close as 2 cycles apart (at most 36 first beats in any 256 cycles). The
access bound and the release time are the most seen, not proven worst
cases. Ports 0 to 2 sending 8-byte frames at line rate with port 3 sending
300-byte frames every 3.4 us left 27 of port 3's 59 frames at 9.99 ns and
22 at 12.121 ns; the rest were dropped for overflow.

The testbench's reset_lane run fails at 12.121 ns (BENCH FAIL with 34
errors, on the 2.3 RTL with the sign-off's build of the bench):
its core reset sweep is centred on the 5,157 ns window of 9.99 ns, so at
12.121 ns it sees only drops. The measurement copy centres it at 6,257 ns. The sign-off runs the bench at 9.99 ns,
so this stays a listed weakness of the bench.
