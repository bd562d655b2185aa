.. ---------------------------------------------------------------------------
.. 013_mutants.rst  Mutant survivors of runs 008 and 010 answered
.. ---------------------------------------------------------------------------

===============================
Run 013: Mutant Survivors
===============================

1. Result
=========

The testbench of run 010 leaves six mutants alive in the sign-off's draw,
after the 23 of 30 of run 008 had been raised to 27. The function
checks (``--only lock,design,bench,mutants,coverage -j 3``) were run on the
testbench of 3aee65a, in ``build/signoff/mut_before``, and again after the
testbench changes of 651de21, in ``build/signoff/mut_after``. The input sums
of the two reports differ only in tb/brx_tb.sv and tb/brx_tb_frames.sv, so
the RTL is the frozen one in both. All five checks passed both times::

    PASS  mutants      2 of 2 items passed, 485 s
    all:     90 % (at least 85), 27 of 30 caught (2 others proved equivalent)
    control: 90 % (at least 70), 18 of 20 caught (1 others proved equivalent)

The figures of the two runs are compared below. Simulated time is the sum of
the twelve runs' end times.

==================================== ================= =================
Figure                               Before (3aee65a)  After (651de21)
==================================== ================= =================
Mutants caught, all                  27 of 30 (90%)    27 of 30 (90%)
Mutants caught, control              17 of 20 (85%)    18 of 20 (90%)
Survivors                            15, 23, 28,       15, 23, 28,
                                     94, 99, 110       94, 110
Simulated time of the twelve runs    2,282 us          2,316 us
Simulated time of backpressure       147 us            181 us
Time of the mutants check            517 s             485 s
Time of the five checks              8 min 38 s        8 min 6 s
==================================== ================= =================

Mutant 99 is now caught. Mutant 94 is caught by a run outside the sign-off
list, and no run can reach the other four (section 4). One of them led to a
fault of the design, which a new run shows and which stays open (section 5).

2. Survivors
============

Each survivor and its answer are listed below. The places are those of the
mutants report. The report names the instance of mutant 28 as
``g_lane[0].u_reset_sync``, while the net it drives is lane 3's reset, and
the mutated netlist selects ``rx3_rst_n``, so it is lane 3's synchronizer.

==== ===================================== ========================================= =====================================
No.  Place                                 Change                                    Answer
==== ===================================== ========================================= =====================================
15   rtl/brx_async_fifo.v:188              Lane 3 FIFO's settle counter has no       No run can see it (4.1), and
                                           reset                                     reset_sweep passes on it
23   rtl/brx_clock_control.v:207           Lane 2 clock enable stuck open            No run can see it at a port (4.2)
28   rtl/brx_reset_sync.v:27               Lane 3 reset follows the pin, without     No run can see it (4.3)
                                           its synchronizer
94   rtl/brx_counter.v:22                  Port 1 FRAMES wrong after saturation      Caught by saturation, outside the
                                                                                     sign-off list (3)
99   rtl/brx_async_fifo.v:114              Lane 3 FIFO writes while full             Caught by backpressure (3)
110  rtl/brx_comma_align.v:66              Lane 1 comma search keeps a word valid    Equivalent on every reachable state
                                           one cycle into a hold                     (4.4)
==== ===================================== ========================================= =====================================

3. Testbench changes
====================

The testbench gained one check in a listed run and three runs outside the
list, in four commits:

* b56d07e: backpressure stops core_clk for 2 us, 130 ns after the last code
  group of a 200-byte frame on every lane. That frame must arrive whole, the
  next one (1673 bytes) is lost with at most one abort, and the two after it
  arrive. With mutant 99 the FIFO of lane 3 overwrites the waiting words, and
  the frame is late or lost::

      ERROR 170032.6 ns: port 3 frame 78 ended at 148459.5 ns and left after port 0 frame 68 ...

* 146ceb9: saturation sends 65,540 minimum frames on port 1 and reads
  FRAMES. With mutant 94 it reads 4 instead of 65,535.
* 2511ade: sd_low sends start delimiters while rx_sd is low (section 5).
* 651de21: reset_sweep lands a 3 ns core reset 0 to 299 ns after the
  release of a lane reset, in 1 ns steps.

The stop time of backpressure was tried from 10 to 250 ns after the frame's
end, on the RTL and on mutant 99. The RTL passes from 50 to 250 ns and fails
at 40 ns or less, where the kept frame's last words meet the full FIFO too.
Mutant 99 fails from 50 to 220 ns and passes at 250 ns, where the core has
read the words before the stop. The chosen 130 ns lies 80 ns above the lower
end and 90 ns below the upper end of the range in which the RTL passes and the
mutant fails, and seeds 2 to 4 gave the same verdicts at 130 ns.

The runs outside the list were repeated by hand, on the RTL and on the
mutated netlist of ``build/signoff/mut_before/mutants`` built with the
testbench of 651de21 (``+signoff_mutant=N``), in Verilator with the sign-off's
build options. The RTL runs were repeated in the simulator. The logs are in
``build/offlist`` and ``build/offlist/simulator``, and the results are listed
below.

============ ========== ============= ============= ==========================================
Run          Simulated  Verilator     Simulator     Mutants
============ ========== ============= ============= ==========================================
saturation   12.6 ms    22.9 s, pass  7.2 s, pass   94 fails (FRAMES reads 4)
reset_sweep  3.0 ms     6.5 s, pass   2.8 s, pass   15 and 28 pass
sd_low       79 us      0.2 s, fails  0.1 s, fails  23 passes on port 2, fails on ports 0 and 1
============ ========== ============= ============= ==========================================

saturation alone simulates about five times as long as the whole list,
which the sign-off repeats for every mutant and on two netlists from four
starts each. It therefore stays out of the list, and mutant 94 stays a
survivor there.

4. Mutants that no run can reach
================================

4.1 Settle counter of lane 3 (15)
---------------------------------

Without a reset the counter stays at 15 once it has got there, so after a
later core reset the core side may clear its pointers as soon as it sees
write_cleared, without the 15-cycle wait. Every core reset also starts the
clearing of the ranging table, and the core side holds the lane until that
ends, 512 core cycles later. An early clear on a write_cleared left from an
earlier hold only zeroes the read pointer and the copy of the write pointer
while the core side reads nothing, and the lane side does not use the read
pointer while it is held. The lane answers the reset's own hold within a few
lane cycles, and each rise of write_cleared is followed by a clear in the
design and the mutant alike. When the table clearing ends, both hold the same
state (held, cleared, pointers zero), so no port can differ. The counter only
guards a case that the table clearing already covers. reset_sweep puts a core
reset at every phase of the end of a lane hold, including the cycles in which
the core has released the lane and write_cleared is still high, and passes
on the mutant.

4.2 Clock enable of lane 2 (23)
-------------------------------

The enable is held high, so lane 2's gated clock never stops. The Interface
Datasheet, section 6, lets a region's clock run and asks only that every gated
clock stops with no burst and no access, which no port shows. The testbench
cannot look at the gate either, because the design check fails a bench that
reaches inside dut (bench/inside). The idle window of the workload run
therefore checks the six regions through STATUS, and cannot check the four
lane gates.

Inside the lane the running clock changes only what the front end takes at the
next wake-up. With rx2_sd low every valid flag, the framer and the lane side
of the FIFO stay idle whether clocked or not, and only the registers without a
valid flag (the input words and the comma search window) keep loading line
data. After a wake-up the design takes two stale words from before its clock
stopped, and the mutant the first words of the burst. The datasheet asks for
at least 16 idle sets before the first start delimiter, so the mutant's words
are idle sets, and alignment and disparity are taken again at the commas that
follow. Outputs differ only where the stale words form a start delimiter, and
there the design fails and the mutant passes (section 5).

4.3 Reset synchronizer of lane 3 (28)
-------------------------------------

With its select stuck the lane reset follows rx3_rst_n, as in scan mode. The
lane side leaves reset at the pin's release instead of two rx_clk3 edges
later, and then runs the same flush request and hold handshake 32 ns sooner.
The datasheet promises acceptance only to a frame whose start delimiter
arrives more than 500 ns after the hold ends, so a hold that ends 32 ns sooner
cannot be told apart. The synchronizer that the Interface Datasheet, section
7, asks for guards against a release close to a clock edge (recovery and
removal). Zero-delay simulation does not model that, and the sign-off judges
it on the netlist, in its crossings check with the reset scheme.

4.4 Comma search of lane 1 (110)
--------------------------------

previous_valid takes word_valid without the term ~held. Since word_valid is
itself registered with ~held, the two differ only in the first cycle of a
hold, where the mutant keeps previous_valid high one cycle longer. A hold
lasts at least three lane cycles (held is set by the lane reset, or by
read_held, which the core drops only after write_cleared has answered, and
write_cleared stays one cycle after it). In that cycle held still forces
search_valid and search_older_valid low, and the busy flag is already high,
since the FIFO's lane side reports busy through the same three terms as
held. From the next cycle previous_valid is equal again, so the mutant is
equivalent. The sign-off's proof needs the length of the hold and gave up
after its minute.

5. Fault found: stale words after a wake-up
===========================================

sd_low sends K28.5 K27.7 words with rx_sd low in a 16 us gap between two
bursts on every lane, long enough for each lane clock to stop. The front
end's input registers run on the gated lane clock without a valid flag, and
after the next wake-up the first two words taken with rx_sd high are the
words of the last cycles before the clock stopped. On ports 0 to 2 these form
an S_FEC::

    ERROR 70883.3 ns: port 0 ABORTS reads 1, expected 0
    ERROR 71243.3 ns: port 0 CODE_ERRORS reads 248, expected 0
    ERROR 78763.3 ns: port 0: frame 7 (d = 300, sent 25396.3 to 28100.5 ns) never arrived

The false frame takes the idle sets as data and is aborted later, and both
frames of the burst are lost. On port 3 the two words were taken in the other
order, and no frame was opened. Random line noise
forms a start delimiter in two stale words only rarely, but the datasheet
receives nothing sent while rx_sd is low. The RTL is frozen, so the fault
stays open: sd_low is a listed miss in ``tb/README.rst``, and the Design
Review, section 4, holds the finding. Clearing the three registers, or their
valid, while rx_sd is low would remove it.

The failing run was taken as the reason for one RTL change after the
freeze, made and signed off in run 014: the front end takes a word only once
sd has been high for the two cycles before. sd_low then passed, and the los
run of the sign-off list now sends its gaps too.

6. Not checked
==============

gatesim was not run, since the netlists were not built here. The stop of
core_clk in backpressure runs there too, on the synthesized and the final
netlist. In the simulator, with four states, each of the five runs tried (los
on the testbench of 3aee65a, and backpressure and the three runs outside the
list on 651de21) fails the port_stop assertion at 5.3 ns. That is the first
core_clk edge, where the state is still unknown and no reset has yet been
asserted. Otherwise they gave the verdicts of Verilator.
