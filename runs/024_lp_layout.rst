.. ---------------------------------------------------------------------------
.. 024_lp_layout.rst  Clock gating, tree and area recovery of release 2.1
.. ---------------------------------------------------------------------------

======================================================
Run 024: Layout of Release 2.1 (Gating and Recovery)
======================================================

1. Run
======

The layout flow of release 2.1 was built in steps on commits 312c902,
ec9ffe3 and e7572ab, each set-up taken through ``make lp-final`` and judged
at the tree step (``make lp-clock-levels``) and on the routed layout (the
clock report, and ``signoff run signoff/brx_lp.toml --only
slack,electrical``). The last set-up, run P, is the layout of the release
(final DEF SHA-256 3077c147..., rebuilt equal on commit 980f94d).

2. Synthesis and scan
=====================

With the functional constraints synthesis inferred no clock gate: the reset
ports carry a crossing bound, under which every register that a reset
clears counts as untimed (1,316 bits named late or untimed, and none behind
the DBA queue). The decoder alone gave 394 gates with a plain synchronizer,
none with the reset synchronizer, and 394 again once the reset port was
timed. Synthesis of 2.1 therefore reads constraints that time each reset
port to its clock. With banks of 4 to 10 bits it inferred 848 sdlclkp_4
gates on 7,606 bits, with the register bank and the clock control left out
(section 4), and the synthesized cell area fell from 588,331 to 536,553 um2,
since every gated register loses its enable multiplexer.

All 848 gates had their test enable tied low by synthesis. The floorplan
step joins them to scan_en and removes the tie cells left without loads.

3. Clock tree
=============

The tree step was read with the placement estimate, and the routed layout
with the kit's extraction, at ss_100C_1v60. Insertion and skew are listed
below in ns.

================================================== ============ ============
Set-up                                             Tree step    Routed
================================================== ============ ============
First (861 gates, counters of 2.0, run 023)        3.116-3.449  3.642, 0.444
Counters changed and gated                         3.78-4.01    not routed
Register bank and clock control ungated (M)        3.34-3.63    3.891, 0.614
Leaf gates held at sdlclkp_4 and in place (N)      3.23-3.57    3.785, 0.517
N with hold margin -0.001 and recovery (P)         3.23-3.57    3.812, 0.551
Leaf nets of 36 fF or less held from the builder   3.47-3.79    not routed
Tree of clock cells only                           2.90-3.55    not routed
No tree below the leaf gates                       2.57-4.02    not routed
Root buffer removed                                3.40-3.69    not routed
================================================== ============ ============

Gating the changed counters on the ungated branch took the tree step up by
0.3 to 0.5 ns, so the register bank and the clock control stay ungated. The
builder had sized about 700 leaf gates down to sdlclkp_1 and sdlclkp_2, so
they are held at sdlclkp_4. With no tree below the gates, register slew
reached 1.37 ns where a bank's registers stand apart. In run P the path to
the latest register runs through seven cells from the regional gate to the
leaf gate, the gate, and a buffer below it. A leaf gate thus adds a level
and the builder balances the ungated sinks to it, so no set-up met 3.5 ns.
The miss is listed in signoff/pending as lp-clock-report.

A gate can only stand in for the last buffer where its bank is compact. In
the placement of run P the net from a leaf gate to its registers spans 98 um
(half-perimeter) at the median, 181 um at the 90th percentile and up to
1,461 um, since the bits of one enable stand beside the logic that they
feed. Ten clock pins on 100 um of wire come to about 40 fF, at sdlclkp_4's
slew point, so the builder buffers most banks. Banks kept together in
placement, or gates that take the place of a higher buffer of the tree,
are the ways left open.

4. Area recovery and hold
=========================

After timing repair on the built tree, a first stage took out every
repeater on a path with more than 1.0 ns of setup slack: 12,813 went,
design repair put back all but 3,570 for slew and load, and the cell area
rose by 8,791 um2. The stage now only sizes gates down on paths with slack,
with the clock gates and tree cells held, for 3,959 um2 less. It lists each
repair cell left over 1.0 ns of slack with its reason: 12,153 for the slew
and load of their nets after placement repair (a reason drawn from the trial
above, not checked cell by cell), 2,429 in logic that timing repair rebuilt,
1,524 on no timed path, 449 for the slew and load of their nets, 77 hold
buffers and 18 port drivers.

With a hold margin of -0.001 ns the flow's hold after the routed ECO stage
came within 4 ps of sign-off's (+0.086 against +0.083 ns), and the hold
cells fell from 841 to 443.

5. Results
==========

The routed set-ups are listed below. Sign-off's figures come from its slack
and electrical groups.

===== ============== ============== ============ ========
Run   Flow setup,    Sign-off       Cell area    Overflow
      hold (ns)      setup, hold    um2
===== ============== ============== ============ ========
M     +0.117, +0.086 +0.367, +0.083 756,835      none
N     +0.412, +0.084 not run        763,407      none
P     +0.179, +0.084 +0.307, +0.081 756,938      1 edge
===== ============== ============== ============ ========

A sign-off run of every group but the bench, mutants and decks on run M
(out folder build/signoff/lp_trial) passed all 22 groups, with 58.692 mW of
standard-cell power (power_mw 154.25 less the SRAMs), against the goal of
74.30 mW. The power view of run P gives 73.220 mW at full load (2.0:
99.078) and 8.584 mW idle, 11.7% of full load.

6. Not covered
==============

Run P ends global routing with one edge over capacity; detailed routing is
clean. The counters' gates are not in 2.1.
