.. ---------------------------------------------------------------------------
.. 014_signoff_new_floorplan.rst  Recorded sign-off of the new layout
.. ---------------------------------------------------------------------------

=================================================
Run 014: Recorded Sign-off of the New Layout
=================================================

1. Inputs
=========

Run 014 is the full sign-off (``signoff run signoff/brx.toml -j 8
--record``) of the layout built by ``make handoff pictures`` at commit
3973f80. Against the layout of runs 008 and 010 it brings together:

* the floorplan of run 011 (u_rng_ram in the south row, outer bands sized
  from their write faces), which ended global routing without overflow;
* the shift constraints of run 012, whose hold exceptions end only at the
  data inputs of crossings;
* the testbench of run 013;
* the one RTL change after the freeze, in the lane front end (Design Review,
  finding A1). The front end takes a word only once sd has been high for the
  two cycles before, so the words kept in its input registers while the lane
  clock was stopped are flushed after a wake-up. The reason was the failing
  run sd_low of run 013. It adds two flip-flops to each lane;
* the outline of the RTL freeze, which the flow now keeps. The netlist of
  this commit (59,966 cells, 576,938 um2) would size the core 0.07% smaller,
  within the 1% that the flow allows, and starts at a utilization of 0.4495.

2. Result
=========

The run took 39 min 22 s and wrote its figures to runs/signoff.csv. Every
layout, timing and function check passed but one::

    FAIL  design       13 of 14 items passed, 6 s
            fail bench/runs: 13 runs (at most 12)
    PASS  drc          3 of 3 items passed, 2351 s
    PASS  mutants      2 of 2 items passed, 670 s
    SIGNOFF FAIL brx (not signed off): 28 passed; failed: design; not
    applicable: frozen, rebuilt, levels, faults, record

sd_low had joined the sign-off list as a thirteenth run, and the bench may
hold twelve. The los run now sends the gaps of sd_low after its own bursts,
and sd_low stays a run of its own outside the list. The extended los run
fails on the front end of the freeze (six errors, frames of ports 1 and 3
taken 31 bytes long) and passes on the changed one. A run of ``--only
lock,design,bench`` then passed (14 of 14 design items, 20 of 20 bench
items), and the full sign-off is repeated by the release run.

3. Figures
==========

The figures of runs 010 and 014 are compared below.

======================================= ============== ==============
Figure                                  Run 010        Run 014
======================================= ============== ==============
Global-route overflow (tracks, edges)   30, 30         6, 6
Setup slack, func, ss_100C_1v60 (ns)    1.053          0.963
Hold slack, worst mode and corner (ns)  0.129          0.095
Hold slack, shift, ff_n40C_1v95 (ns)    0.129          0.095
Static drop, VDD / VSS                  0.56% / 0.54%  0.53% / 0.51%
Power of the workload (mW)              160.0          159.7
Mutants caught, all / control           90% / 85%      90% / 95%
Lines / branches covered                above 90%      98.7% / 99.1%
Die area (um2)                          7,100,153      7,100,153
Synthesized cells                       60,142         59,966
Standard cells at the end               75,997         76,271
Detailed-route wire length (m)          4.205          4.037
core_clk insertion, ss (ns)             3.249          3.402
core_clk skew, ss (ns)                  0.299          0.334
Pin to regional gates, ss (ns)          0.807          0.831
Idle against full load                  7.4%           8.1%
======================================= ============== ==============

Global routing ended 6 tracks over on 6 met2 edges, where run 011, without
the front-end change, had ended with none. The tightest area, (2898.0,
151.8) to (2925.6, 179.4) um at 115%, lies at the south end of the channel
between u_port3_ram_b and u_rng_ram, where the read address pins on the east
face of u_port3_ram_b (addr1[2:6]) and the write controls on the west face of
u_rng_ram meet. The change moved the placement of the lane logic, and the
channel's two faces are the busiest pair of the south row. Detailed routing
closed it with no violation.

4. Own checks
=============

``make final-checks`` and every bad input (``make checks-test`` with the
variables of final-checks) were run on this layout. All passed: equivalence
in 18 s, 16 chains of 747 or 748 flip-flops shifted, no control output
unknown after any reset, the enable structure, 17 clock targets at three
corners, idle power 8.1% of full load (7.484 against 92.860 mW), the
floorplan check, and 10 scan hops with their latches (worst hold +18.596 ns
at ss_100C_1v60). Each bad input failed its check. The bad inputs of the
equivalence, scan and enable checks first stopped with an import error,
because their scripts looked for the netlist reader two folders up instead
of three. That was fixed, and ``make final-checks-test`` now runs them from
``make signoff``.

5. Not checked
==============

Metal density and the inside of the SRAMs are not checked by the sign-off.
Every figure of a path through an SRAM pin, the SRAM power and the static
drop rest on the SRAMs' typical-only views and are estimates.
