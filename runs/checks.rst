.. ---------------------------------------------------------------------------
.. checks.rst  Project checks beside sign-off, first runs
.. ---------------------------------------------------------------------------

==================================
parnaiba-brx: Project Checks Run
==================================

1. Design and checks
====================

The project's own checks cover what the sign-off command does not measure:
equivalence of the placed netlist in CI, the scan shift, the control outputs
after reset, the clock tree figures, the regional enables, the idle power,
the outline and the scan hops between clocks. Each check is a make target in ``scripts/checks.mk`` and fails
when it cannot run. Each has a second target that builds a bad input from
``tests/cases/checks/`` and passes only if the check fails on it. The command lines
of the team tools behind them stand in ``tools/checks.mk`` and
``tools/equiv.sh``.

The targets and what each reads are listed below. ``CHECK_NETLIST`` is
``build/brx/placed.v`` unless given, so the final netlist can be checked with
the same targets later. ``CHECK_DESIGN`` names the design.json whose RTL and
bench the checks read (design.json unless given), and ``CHECKS_DIR`` their
output folder, so that ``make eco1-final-checks`` judges the layout of
release 1.1 and its patched RTL in build/eco1/checks/. The floorplan check
then still reads the placed 1.0 database, whose outline, macros, pins and
placement the ECO keeps (the sign-off's frozen check); on the routed DEF it
cannot trace the scan inputs through the hold buffers that repair added.

=================== ========================================================= ======================================
Target              Reads                                                     Passes when
=================== ========================================================= ======================================
``equiv``           ``EQUIV_NETLIST``, the synthesis stage folder, the RTL    the equivalence checker proves the
                    of design.json, and the synthesis hints folder            netlist equal (exit 0)
                    (``EQUIV_HINTS``) where synthesis infers clock gates
``rtl-equiv``       the RTL of design.json (2.1) and of                       the equivalence checker proves every
                    release/2.0/design.json, always in build/lp/checks/       register and port of 2.1 equal to 2.0
                                                                              with scan_en and scan_mode at 0 (exit 0)
``scan-sim``        ``SCAN_NETLIST``, the stitch report                       each chain is traced in the netlist at
                                                                              the reported length, and 64 bits shift
                                                                              through it at exactly that length
``reset-sim``       the RTL of design.json, and ``RESET_NETLIST`` if given    no control output is unknown later
                                                                              than 200 ns after any reset is released
``enable-check``    ``ENABLE_NETLIST``                                        each regional and lane gate's enable
                                                                              has one flip-flop on its ungated clock
                                                                              and at most three gates, and every
                                                                              gate's test enable comes from scan_en
``clock-report``    ``CLOCK_DB`` (DEF or database with a clock tree),         every latency and skew target is met at
                    ``CLOCK_SPEF`` if given, with % for the corner            ss_100C_1v60, tt_025C_1v80 and
                                                                              ff_n40C_1v95, with leaf gates' sinks
                                                                              in the region above them
``power-ratio``     ``POWER_NETLIST``, the bench files of design.json         idle standard-cell power is at most 15%
                    (``BENCH_FILES``), ``POWER_SPEF`` if given, and writes    of full load at tt_025C_1v80, every pin
                    the power view to ``POWER_VIEW`` if given                 is annotated in both windows and the
                                                                              cells add up to the group totals
``outline-check``   the floorplan check on the placed DEF                     starting utilization 0.45 and aspect
                                                                              ratio 1.9 to 2.1
``scan-hops``       ``HOP_DB`` (the ECO stage's final database), the stitch   each change of clock on a chain has
                    report, a fresh extraction at each corner                 one lockup latch on the launching
                                                                              clock, and hold at the latch and the
                                                                              capturing scan input is timed and met
                                                                              at ss_100C_1v60, tt_025C_1v80 and
                                                                              ff_n40C_1v95
``bench-probes``    design.json's RTL and bench, built with the register      reset_core and abort_chain end in
                    port's RTL probes (BRX_TB_RTL_PROBES)                     BENCH PASS, and reset_core judged the
                                                                              handshake registers at its core reset
                                                                              falls
=================== ========================================================= ======================================

2. Results
==========

The results on the current design are listed below. The placed runs used
the placement rebuilt from the current RTL (``build/brx/placed.v``, 16 chains
of 736 or 737 flip-flops, 11,786 scan flip-flops). The routed runs used a
copy of the flow's tree and routed databases in ``build/checks/flow_tree/``,
with a netlist and a typical extraction written from the routed one, and
passed them in ``CLOCK_DB``, ``*_NETLIST`` and ``POWER_SPEF``. The power runs
named the bench files in ``BENCH_FILES``, and the outline figures come from
the floorplan check on ``build/brx/placed.def``.

================= ======== ======== ============================================================ =========
Target            Layout   Result   Figures                                                      Time
================= ======== ======== ============================================================ =========
equiv             placed   pass     proved in 14 s; 9 SRAMs compared at their pins, scan_en      17 s
                                    and scan_mode held at 0, scan outputs removed from both
scan-sim          placed   pass     16 chains traced and shifted, 64 of 64 bits equal on each,   4 s
                                    none unknown; 10 lockup latches on chains 2, 3, 6, 7, 13
scan-sim          routed   pass     as placed                                                    5 s
reset-sim         placed   pass     RTL and netlist: no control sample unknown after the first   1 s
                                    release, through each of the six resets alone
reset-sim         routed   pass     as placed                                                    1 s
enable-check      placed   pass     regional cones of 1 or 2 buffers or inverters, lane cones    2 s
                                    of none
enable-check      routed   pass     one buffer on DEC and PORT0, none on the others              4 s
clock-report      tree     pass     17 of 17 targets, parasitics estimated from placement        2 s
clock-report      routed   pass     17 of 17 targets, extracted with the kit's rules by corner   14 s
power-ratio       placed   pass     idle 3.333 mW, full load 60.250 mW, 5.5%, no parasitics      131 s
power-ratio       routed   pass     idle 6.982 mW, full load 91.000 mW, 7.7%, typical            9 min
                                    extraction
outline-check     placed   pass     start utilization 0.4499, aspect ratio 2.000, every other    2 s
                                    floorplan item passed
================= ======== ======== ============================================================ =========

The clock figures of the routed database are listed below in ns, with the
extraction rules max, nom and min at ss_100C_1v60, tt_025C_1v80 and
ff_n40C_1v95. Every regional gate stands at the same arrival, so the six gates
share one row.

================================ ====== ============ ============ ============
Target                           Limit  ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95
================================ ====== ============ ============ ============
core_clk insertion               3.50   3.110        1.696        1.126
core_clk skew                    0.60   0.333        0.168        0.129
core_clk pin to each gate        1.20   0.767        0.430        0.293
rx_clk0 insertion, skew          3.00,  2.086, 0.046 1.172, 0.061 0.793, 0.063
                                 0.50
rx_clk1 insertion, skew          3.00,  2.348, 0.036 1.318, 0.045 0.889, 0.056
                                 0.50
rx_clk2 insertion, skew          3.00,  1.645, 0.112 0.906, 0.074 0.615, 0.066
                                 0.50
rx_clk3 insertion, skew          3.00,  2.444, 0.136 1.335, 0.072 0.885, 0.053
                                 0.50
reg_clk skew                     0.60   0.015        0.020        0.019
================================ ====== ============ ============ ============

The power figures of both layouts are split as follows. The SRAMs are left
out of the ratio. All figures are at the typical corner, and the SRAM figures
rest on its typical-only view, so all are estimates. The placed netlist has
no clock tree and no wires, which is why its figures are lower.

========================== ======== ========== ======== ==========
Power, mW, tt_025C_1v80    Placed   Placed     Routed   Routed
                           idle     full load  idle     full load
========================== ======== ========== ======== ==========
Sequential                 3.100    41.600     3.110    42.700
Combinational              0.212    13.200     0.972    23.700
Clock network              0.021    5.450      2.900    24.600
Standard cells             3.333    60.250     6.982    91.000
SRAMs (not counted)        0.160    41.200     0.160    41.200
========================== ======== ========== ======== ==========

The windows came from the workload run of the bench on each netlist, which
passed there (``BENCH PASS``): idle from 7,703 to 12,703 ns and full load from
14,843 to 45,635 ns. Each window's activity was dumped by a run of its own
that stops at the window's end, and every pin was annotated (275,657 placed,
278,502 routed).

3. Bad inputs
=============

Each check was seen to fail on its bad input, as listed below. The files
named stand in ``tests/cases/checks/``.

==================== ===================================================== ==================================================== ======
Target               Bad input                                             Failure seen                                         Time
==================== ===================================================== ==================================================== ======
equiv-test           one NAND2 feeding a flip-flop made a NOR2             not equivalent after 95 s, the changed gate named    2 min
                     (``changed_gate.py``)                                 as the suspect
scan-sim-test        one scan input looped to its own flip-flop's output   chain 12 traced to 48 of 736 flip-flops, 64 of 64    5 s
                     (``cut_chain.py``)                                    shifted bits unknown
reset-sim-test       reset of the DBA queue's count removed                dba_valid unknown in 202 samples after the settle    1 s
                     (``unreset_register.py``)                             time
enable-check-test    four buffers before the RPT gate's enable, and a      5 gates, at most 3; 2 flip-flops in the enable       8 s
                     second flip-flop ANDed into it (``enable_cone.py``)   cone
clock-report-test    eight buffers after the RPT gate in the tree          core_clk skew 1.883, 1.011 and 0.678 ns              3 s
                     database (``late_branch.tcl``)
power-ratio-test     full-load activity taken for the idle window, and     idle 100.0% of full load, and 4,194 pins             23 s
                     idle activity without the REPORT parser's 829 cells   unannotated in the idle window
                     (``drop_activity.py``)
outline-check-test   flipped SRAM (the floorplan check's own bad input)    not run here, since it rebuilds the placement        -
scan-hops-test       hold taken off between whole clocks                   none of the 10 hops timed under the first, and the   9 s
                     (``blanket_hold.sh``), and scan_lockup_13_1 left out  hop without its latch found and missing hold by
                     (``bypass_lockup.tcl``)                               0.483 ns at ff_n40C_1v95
==================== ===================================================== ==================================================== ======

4. Findings
===========

The first equivalence run gave no answer. It compared a placement of the
earlier decoder RTL with the RTL that had changed since, and the checker
used up its 540 s budget (exit 2, 473 s), so the target failed as it must.
The placement rebuilt from the current RTL was proved in 14 s.

The enable cones are formed by the placement's repair buffers, since each
enable flip-flop also drives the register bank and the lane synchronizers.
The first placement left three on PORT3's enable, at the limit. The rebuilt
placement and the routed database have fewer, as shown below.

=========== ============================== ============================== ==========
Gate        First placement                Rebuilt placement              Routed
=========== ============================== ============================== ==========
PORT0       buf_2                          inv_2, inv_4                   bufbuf_16
PORT1       none                           inv_2, inv_2                   none
PORT2       inv_2, inv_4                   clkbuf_4                       none
PORT3       clkbuf_4, inv_6, inv_8         inv_12, inv_4                  none
DEC         inv_2, inv_2                   inv_6, inv_6                   buf_6
RPT         none                           buf_2                          none
=========== ============================== ============================== ==========

Before the flow's tree existed, the clock report was first run on a scratch
tree built in ``build/checks/`` with the tree builder's stock settings. That
tree buffered the trunk ahead of the gates and missed 9 of 17 targets (core_clk
insertion 7.059 ns and the PORT3 gate at 5.300 ns at the slow corner), which
showed that the report catches a tree of the wrong shape. The flow's tree
meets all targets. Its sink arrivals at the slow corner with estimated
parasitics (2.609 to 2.881 ns, gates at 0.748 ns) equal those of the flow's
own clock report.

Idle power rose from 5.5% to 7.7% of full load between the placed and the
routed netlist. The ungated trunk and the always-on branch now toggle at
82.5 MHz in the idle window, and their clock buffers add 2.9 mW there.

5. Final layout
===============

Every check was run again on the final layout of run 010 (``make
final-checks``, netlist build/brx/final.v, database build/brx/final.def, SPEF
of the typical corner from the hand-off views). The results are listed below.

=============== ======================================================== ======
Check           Result on the final layout                               Status
=============== ======================================================== ======
equiv           equivalent, proof in 17 s                                pass
scan-sim        16 chains shift 64 bits each at their lengths            pass
reset-sim       control outputs known within 200 ns of each release      pass
enable-check    6 regional and 4 lane gates, one flip-flop each          pass
clock-report    17 targets met at 3 corners (reg_clk skew 0.024 ns)      pass
power-ratio     idle 6.923 mW, 7.4% of full load 93.627 mW               pass
outline-check   start utilization 0.4498, aspect 1.999                   pass
scan-hops       10 hops, each with its latch, worst hold +19.014 ns at   pass
                ss_100C_1v60 (run 012)
=============== ======================================================== ======

The power row was taken again after the power view was added, with ``make
power-ratio`` and the variables of ``make final-checks`` (146 s). The windows
ran from 7,883 to 12,883 ns (idle) and from 15,043 to 45,835 ns (full load),
and the view was written to build/brx/handoff/brx_power.txt. The first run
read the group totals to three significant digits (6.916 and 93.700 mW),
while the view reads them to seven. The bad-input test on this layout, listed
in section 3, took 23 s.

The bad-input test of the clock report was also run on the final DEF, with
the result below (``make clock-report-test CHECK_THREADS=2``, 50 s).

================== ===================================================== ======
Test               Result on the final layout                            Status
================== ===================================================== ======
clock-report-test  core_clk skew 2.264, 1.151 and 0.742 ns, insertion    pass
                   5.214 ns at ss_100C_1v60, summary exit 1
================== ===================================================== ======

The first run of the clock report on the final layout read 0.705 ns of
reg_clk skew, against 0.6 ns. Its 89th sink, at 0.22 ns, was an antenna diode
on the reg_clk port net, which the report had counted as a clock pin. The
report now counts only the clock pins of registers, latches and SRAMs, and
reads 0.024 ns over the 88 real sinks.

The bad-input test first stopped in the extraction on the final DEF, so it
ended in a crash rather than in a verdict. The eight buffers had been stacked
on the RPT gate with no wires, and the moved load still touched the old wire
of the gate's output. The extraction counted eight open and nine shorted nets
and kept no parasitics. The test input now takes the fillers out, legalizes
only the new buffers, removes the old wire and routes the changed nets again,
as the ECO does (no routing violations). The RPT sinks then arrive at 5.016
to 5.214 ns at ss_100C_1v60, about 2 ns after the other regions.

The clock report also sets the platform's via resistances before it extracts.
A DEF carries none, and the extraction had guessed them from the via sizes,
so the final DEF read a few ps earlier than the flow's database and its
hand-off SPEFs. The check now gives the hand-off's figures exactly at all
three corners, and the hand-off report lists them for each gate and domain
(Integration Notes, section 7). The figures at ss_100C_1v60 changed as
follows (``make clock-report CHECK_THREADS=2`` on build/brx/final.def).

======================== ====== ============= ============
Target, ss_100C_1v60     Limit  Guessed vias  Platform
                                              vias
======================== ====== ============= ============
core_clk insertion       3.50   3.246         3.249
core_clk skew            0.60   0.299         0.299
core_clk pin to gate     1.20   0.806         0.807
rx_clk0 skew             0.50   0.098         0.101
rx_clk3 insertion        3.00   2.289         2.290
rx_clk3 skew             0.50   0.119         0.118
reg_clk skew             0.60   0.024         0.024
======================== ====== ============= ============

6. Layout of run 014
====================

The checks and their bad inputs were run on the layout of run 014 (``make
final-checks``, 5 min 25 s, and ``make checks-test`` with the same
variables, 4 min 7 s, both at CHECK_THREADS=2 beside the sign-off run). The
results are listed below.

=============== ======================================================== ======
Check           Result on the layout of run 014                          Status
=============== ======================================================== ======
equiv           equivalent, proof in 18 s                                pass
scan-sim        16 chains of 747 or 748 shift 64 bits each               pass
reset-sim       control outputs known within 200 ns of each release      pass
enable-check    6 regional and 4 lane gates, one flip-flop each          pass
clock-report    17 targets met at 3 corners (core_clk insertion          pass
                3.402 ns, skew 0.334 ns at ss_100C_1v60)
power-ratio     idle 7.484 mW, 8.1% of full load 92.860 mW               pass
outline-check   start utilization 0.4495, aspect 1.999                   pass
scan-hops       10 hops, each with its latch, worst hold +18.596 ns at   pass
                ss_100C_1v60
=============== ======================================================== ======

Every bad input failed its check. The bad inputs of equiv-test, scan-sim-test
and enable-check-test first stopped with an import error, since their
scripts looked for the netlist reader two folders up instead of three, so
they had not run since the bad inputs moved under tests/cases/checks. With
the path corrected they failed as intended, and ``make signoff`` now runs
every bad input on the final layout (``make final-checks-test``).

7. Open items
=============

The routed power run takes two to three minutes, most of it in dumping the
activity of a netlist that holds the filler cells.

8. Release 2.0
==============

``make signoff`` runs every own check and its bad input on the grade's layout
(``make g100-final-checks-test``), in build/g100/checks/. Two checks changed
for the grade. The floorplan check also holds every supply source of the
sign-off settings to a met5 strap end on the west or east core edge, and a
copy of the placed layout with one VDD strap moved 2.72 um fails it. The
equivalence check's bad input changes a gate in front of a read data
register of the register bank: with the first candidate of the netlist, in
front of a MAC output register, and with gates in front of a lane and a port
buffer register, the proof found the changed gate but no run that shows the
difference at a port, and answered undecided, which the check fails but its
test does not take as a catch. The results of run 021 are listed in
runs/021_release.rst, where every check passed and every bad input failed.


9. Equivalence and shift of release 2.1
=======================================

Release 2.1 must behave cycle for cycle as 2.0, so ``make rtl-equiv`` proves
its RTL against the RTL of release/2.0. Both are read into generic gates by
the synthesis tool, stopped before any gate optimization, and the
equivalence checker pairs their registers one to one with scan_en and
scan_mode at 0 and scan_out left out. Pairing is needed because the bad
input, counters that load 16'hfffe where they would pass 16'hffff, differs
only after 65,536 events. With free registers the checker found no run that
long and answered undecided. With a word-level golden of 2.0, even the
unchanged RTL stayed undecided after 636 s. Registers paired one to one also
mean that a 2.1 change which merges or re-encodes registers fails this
check, and must then be proved by other means.

Synthesis of 2.1 infers clock gates, and each inferred gate's test enable
is tied low until the layout connects it to scan_en. The netlist
equivalence check then also reads the synthesis hints, and a new bad input
ties one inferred gate's test enable low again. The results below come
from the counters that load only on a step or a clear, a trial synthesis
with 582 inferred gates, and an early placed netlist of 2.1 with 861
inferred gates and 16 chains of 775 or 776 flip-flops.

====================== ===================== ======== ================================================ ======
Target                 Input                 Result   Figures                                          Time
====================== ===================== ======== ================================================ ======
rtl-equiv              2.1 RTL               pass     every register and port equal, proof 1 s         24 s
rtl-equiv-test         counter at 16'hfffe   fails    not equivalent at the counters' value[0] pins    23 s
equiv                  trial synthesis       pass     proved with and without hints (34 s, 36 s)       38 s
equiv                  placed                pass     proved with hints in 29 s, without in 28 s       34 s
equiv-test             placed, with hints    fails    not equivalent at reg_rdata[20]                  101 s
scan-sim               placed                pass     16 chains, 64 of 64 bits equal on each           5 s
scan-sim-test          placed, cut chain     fails    one chain fails                                  7 s
scan-sim-gate-test     placed, tied gate     fails    chain 13 shifts 64 unknown bits                  8 s
====================== ===================== ======== ================================================ ======

The tied gate fails because its enable is unknown in shift, where the
registers behind that enable start unknown. A gate whose enable were high
throughout the shift would still pass the check.

10. Leaf gates of release 2.1
=============================

Synthesis of 2.1 infers clock gates from register enables (leaf gates,
sdlclkp_4 cells named ``clockgate$_N`` at the top of the flat netlist) below
the six regional gates and on the ungated core_clk. The clock report filed
each sink under the last gate it passed and named a region by the instance's
parent module, so all 861 leaf gates of the 2.1 clock tree fell into one
nameless row, which kept only the last gate's 8 sinks and failed the 1.2 ns
pin to gate limit at 2.534 ns (ss_100C_1v60). The other 7,710 sinks behind
leaf gates dropped out of every region row. The enable check took all 19
gates on core_clk for regional ones and failed 848 leaf gates as clocked
behind another gate.

Both checks now know the six regional and four lane gates by instance. A
sink counts in the region of the regional or lane gate above it, through any
leaf gate, and only those ten gates' enable flip-flops leave the skew. Leaf
gates are listed apart with their region, sinks, pin arrival and bank
arrivals, without a limit. The enable check keeps its cone rules for the ten
gates and traces the test enable of every gate, leaf gates included, to
scan_en through buffers and inverter pairs.

The figures of the 2.0 layout (build/g100/final.def and final.v, extracted
with the kit's rules) are equal before and after, line for line in every
corner's figures, and so are those of 1.0 and 1.1. The 2.1 clock tree was
read from its database after clock tree synthesis, with parasitics estimated
from placement. The results are listed below.

============= ================================= =================================
Layout        Before                            After
============= ================================= =================================
2.0 routed    17 targets met, core_clk          the same figures, no leaf gates;
              insertion 3.240, 1.754, 1.191 ns, enable check passes with the same
              skew 0.412, 0.192, 0.144 ns;      cones, every test enable on
              enable check passes               scan_en
2.1 tree      fails the pin to gate limit of    17 targets met, 861 leaf gates
              the nameless row at ss and tt;    listed (pin arrival 2.467 to
              DEC 774, PORT0 109, RPT 172       3.050 ns at ss); DEC 6,446, PORT0
              sinks                             430, RPT 1,014 sinks; core_clk
                                                insertion 3.449 ns, skew 0.333 ns
2.1 netlist   enable check fails 862 problems   passes, 10 gates and 861 leaf
              (19 gates on core_clk)            gates on scan_en
============= ================================= =================================

Each check was seen to fail on its new bad input, on 1.0, 2.0 and the 2.1
tree. ``late_leaf.tcl`` puts eight buffers after the first leaf gate of the
PORT0 tree, or first adds a leaf gate on a PORT0 clock net of a layout that
has none. On 2.0 the core_clk skew then reads 2.208, 1.117 and 0.712 ns, on
the 2.1 tree it misses at ss and tt. ``leaf_gate.py`` ties a leaf gate's
test enable low through a tie cell, after adding two leaf gates to a netlist
without them, and the enable check names it (``test enable tied off``). The
same copy with its test enables on scan_en passes. The late region and both
enable cone bad inputs still fail.

A routed 2.1 layout of the layout flow (final DEF and netlist, extracted
with the kit's rules) was judged too. The enable check passes it with the
same 861 leaf gates (618 in DEC, 35 in each port region, 90 in RPT and 13 on
the ungated core_clk). The clock report misses the core_clk insertion at ss,
as shown below, where the earlier report also failed the nameless row's pin
to gate limit at ss and tt. Both new bad inputs fail on this layout as well.

============ ===== ============== ========= ===== ==============================
Corner       Sinks Arrivals, ns   Insertion Skew  Result
============ ===== ============== ========= ===== ==============================
ss_100C_1v60 9,923 3.198 to 3.642 3.642     0.444 insertion over its 3.5 ns limit
tt_025C_1v80 9,923 1.723 to 1.976 1.976     0.253 met
ff_n40C_1v95 9,923 1.136 to 1.306 1.306     0.171 met
============ ===== ============== ========= ===== ==============================

Not yet run on 2.1: the hand-off report of its layout. The flow's own clock
figures of the tree stage (``flow/clock_report.tcl``, which the 2.0 tree
stage also reads) still file leaf sinks under a nameless group, and were
left unchanged.

11. Final layout of release 2.1
===============================

``make signoff`` runs every own check and its bad input on the 2.1 layout
(``make lp-final-checks-test``), in build/lp/checks/. Four things are new
for 2.1. The power view also holds full load to at most 84.22 mW, and its
third bad input holds every leaf gate open in the full-load activity. The
floorplan check lets the netlist, which shrank inside the frozen outline,
start at down to 42.25% utilization. ``rtl-equiv`` and the tied leaf gate of
the shift simulation join the checks of 2.1. A miss listed in
signoff/pending under the release's target name (lp-clock-report) prints as
open and lets the other checks run; a row under which every target is met
fails, which a trial row g100-clock-report on the 2.0 layout showed. The
results on the layout of run 024 (final DEF 3077c147...) are listed below.

=============== ======================================================== ======
Check           Result                                                   Status
=============== ======================================================== ======
equiv           final netlist equal to the RTL, with synthesis's hints   pass
rtl-equiv       2.1 RTL equal to 2.0's at every port, scan held at 0     pass
scan-sim        16 chains of 775 or 776 shift through the gated          pass
                flip-flops
reset-sim       every control output known after each reset              pass
enable-check    10 regional and lane gates, 848 leaf gates, every test   pass
                enable from scan_en
clock-report    core_clk insertion 3.812 ns at ss, over 3.5 ns; every    open
                other target met (skew 0.551 ns)
power-ratio     idle 8.584 mW, 11.7% of full load 73.220 mW, under       pass
                84.22 mW
outline-check   start utilization 0.4441, 2:1, strap ends and scan       pass
scan-hops       10 hops between clocks with their latches, hold met at   pass
                three corners
=============== ======================================================== ======

Each bad input failed as required: the changed gate (equiv), the counters
saturating at 16'hfffe (rtl-equiv), the cut chain and the tied leaf gate
(scan-sim), the queue count without reset, both enable cones and the tied
leaf test enable, the late region and the late leaf bank (clock-report),
idle equal to full load, idle without the REPORT parser and every leaf gate
held open (109.843 mW at full load), the flipped and moved macros, the thin
band and the moved strap, and the blanket hold exception and the missing
lockup latch (scan-hops).

Release 2.3
===========

``make r23-final-checks-test`` ran on the 2.3 layout of run 038 (final DEF
c12f56065400108c), and ``make bench-probes bench-probes-test`` on its RTL.
The results are listed below.

=============== ======================================================== ======
Check           Result                                                   Status
=============== ======================================================== ======
equiv           final netlist equal to the RTL, with synthesis's hints   pass
scan-sim        16 chains shift through the gated flip-flops             pass
reset-sim       every control output known within 200 ns of each release pass
enable-check    10 regional and lane gates, 848 leaf gates, every test   pass
                enable from scan_en
clock-report    17 targets met at three corners, core_clk 3.478 ns and   pass
                0.549 ns skew at ss
power-ratio     idle 8.463 mW, 11.6% of full load 73.201 mW, under       pass
                84.22 mW
outline-check   start utilization 0.4443, aspect ratio 1.999             pass
scan-hops       10 hops between clocks with their latches, hold met at   pass
                three corners
bench-probes    reset_core (322 falls judged, 160 with request_level or  pass
                complete high) and abort_chain pass on the 2.3 RTL
=============== ======================================================== ======

Each bad input failed as required: the NAND2 in front of request_level
turned into a NOR2 (equiv, NOT-EQUIVALENT at reg_ack), the cut chain and the
tied leaf gate (scan-sim), the queue count without reset, both enable cones
and the tied leaf test enable, the late region and the late leaf bank,
idle equal to full load, idle without the REPORT parser and every leaf gate
held open (109.680 mW at full load), the flipped and moved macros, the thin
band and the moved strap, the blanket hold exception and the missing lockup
latch, and release 2.2's RTL under the probes (reset_core's handshake check
and the start delimiter chains both fail).

Release 2.4
===========

``make r24-final-checks-test`` ran on the 2.4 layout of run 042 (ECO 3 on
the 2.3 layout, final DEF 9635c3fd131f9c5f), ``make bench-probes`` on 2.4's
sources and ``make eco3-bench-test`` on 2.4's sources and 2.3's RTL. The
results are listed below.

=============== ======================================================== ======
Check           Result                                                   Status
=============== ======================================================== ======
equiv           final netlist equal to the patched RTL, with synthesis's pass
                hints
scan-sim        16 chains (lengths from 2.3's stitch report) shift       pass
                through the gated flip-flops
reset-sim       every control output known within 200 ns of each release pass
enable-check    10 regional and lane gates, 848 leaf gates, every test   pass
                enable from scan_en
clock-report    17 targets met at three corners, core_clk 3.478 ns and   pass
                0.549 ns skew at ss
power-ratio     idle 8.464 mW, 11.6% of full load 73.211 mW, under       pass
                84.22 mW
outline-check   on 2.3's placed layout, which the ECO keeps: start        pass
                utilization 0.4443, aspect ratio 1.999
scan-hops       10 hops between clocks with their latches, hold met at   pass
                three corners
bench-probes    reset_core (322 falls judged, 160 with request_level or  pass
                complete high) and abort_chain pass on 2.4's sources
eco3-bench      the aborts run passes on 2.4's sources                   pass
=============== ======================================================== ======

Each bad input failed as required: the NAND2 in front of request_level
turned into a NOR2 (equiv, NOT-EQUIVALENT at reg_ack), the cut chain and the
tied leaf gate (scan-sim), the queue count without reset, both enable cones
and the tied leaf test enable, the late region and the late leaf bank,
idle equal to full load, idle without the REPORT parser and every leaf gate
held open (109.691 mW at full load), the flipped and moved macros, the thin
band and the moved strap on 2.3's placement, the blanket hold exception and
the missing lockup latch, and 2.3's RTL under 2.4's bench, on which the aborts
run fails at exactly the 12 cuts after a frame of 1673 data bytes (CODE_ERRORS
one short each) and at none after 1671 bytes.
