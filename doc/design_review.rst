.. ---------------------------------------------------------------------------
.. design_review.rst  Review findings and their coverage
.. ---------------------------------------------------------------------------

=============================
parnaiba-brx: Design Review
=============================

1. Scope
========

The plan was reviewed against the requirements before design work began, by
working concrete cases through it. A second review of the plan followed
(section 3). Each finding below names its failing case, its severity, the fix
or the reason for none, and the testbench run or layout run that covers it.
Run names are those of the testbench (``+test=NAME``) and of the records in
runs/.

2. First review
===============

The findings of the first review are listed below.

==== =============================================== ======== ================================================ =============================================
No.  Failing case                                    Severity Fix                                              Covered by
==== =============================================== ======== ================================================ =============================================
R1   Syndrome and output reads of one frame collide  High     Syndrome read has priority on port 1; error      workload (decoder_mbps at least 500),
     on port 1; 340 to 400 MB/s under backlog                 queue holds one maximum frame plus the            lengths, single
                                                              codewords in flight
R2   Direct hand-over between syndrome, key          High     Two-entry buffers between the three stages        lengths (240-byte and mixed frames)
     equation and Chien stalls on mixed codeword
     lengths (240-byte frames)
R3   DEC and RPT stop in mid-burst and cut off the   High     DEC runs while any PORT runs or a stage is        Stop-rule assertions in brx_clock_control,
     parser's last REPORT                                     busy; RPT while DEC runs, the parser is busy,     report (burst ending with a REPORT)
                                                              a record waits or a table access is pending
R4   Ranging table read through dout0 without a      Medium   Reads on port 1, captured at dout1; writes on     report (two REPORTs of one LLID), sign-off
     capture flip-flop                                        port 0; a read never overlaps a pending write     timing of the capture paths
R5   A reset of one domain alone corrupts a          High     Both sides of a crossing are held by a            reset_core, reset_lane, reset_reg
     crossing (stale FIFO entries, pointer jump,              handshake; the register side ignores an
     stale acknowledge)                                       acknowledge it did not request
R6   A frame cut by loss of signal keeps its port    High     Abort on loss of signal, lane reset, new start    los (idle regions afterwards, next burst's
     region clocked and corrupts the next burst               or over-length; aborted frames free their space   first frame intact)
R7   Shift data resets flip-flops through the reset  Medium   scan_mode makes each synchronized reset follow    Scan shift simulation through every chain
     synchronizers                                            its pin; all clocks timed together in shift
R8   SRAM address and mask pins cannot meet their    Medium   Drivers within about 20 um of the pin groups,     Sign-off electrical and timing checks, CI
     0.04 ns transition limit                                 an achievable limit in the SDC, pins listed       floorplan check of the keep-outs
                                                              with the reason
R9   met4 straps land on the SRAMs' met4 signal      Medium   Straps stop 10 um short of the SRAM pin faces     CI floorplan check, router violations
     pins
R10  Setting P to reach 38,000 cells is logic added  Medium   None: P is the design's sizing parameter within   First synthesis record in runs/
     to reach a size                                          8 to 16, and a larger P shortens the Chien
                                                              stage
==== =============================================== ======== ================================================ =============================================

The lesser points were handled as follows. The wake path takes about six core
cycles, within the limit of seven, and an assertion counts it. The port buffer
no longer keeps descriptors in flip-flops, since each frame's header is stored
in its first beat. The throughput figure counts codeword bytes, data and
parity. The channel-facing SRAM pins (addr1[2:6], csb1, addr1[7:8]) are
reached through the channels. DBA backpressure across several REPORTs is
specified (8 records wait, later ones are dropped and counted) and exercised
by the backpressure run. The key equation stage runs 16 cycles back to back,
which leaves 11.8% margin at the minimum-frame interval of 18.15 cycles, so
no second copy is needed.

3. Second review
================

The cases of the second review are listed below. Each was checked against the
design as built.

==== =============================================== ======== ================================================ =============================================
No.  Failing case                                    Severity Fix                                              Covered by
==== =============================================== ======== ================================================ =============================================
1    Fixed 256-byte slots overflow when minimum      High     Beat allocation in a 512-beat ring; a minimum     lengths (a maximum frame followed by minimum
     frames follow a maximum frame and the port is            frame takes 12 beats, and a full buffer holds     frames on every port)
     served last                                              42 of them
2    A lane reset alone clears the write pointer     High     Hold handshake: the core stops and aborts, the    reset_lane, reset_core
     before the core holds; stale words are popped            lane clears its pointer, then the core clears
     and a cut frame leaves as complete                       its own; pointers have no asynchronous reset
3    REPORTs update the table and the DBA engine     High     The parser checks the FCS and mac_err and         report, cases (reports)
     with no frame check                                      commits only at the last beat of a good frame
4    The ranging table is read and modified before   Medium   All 512 entries are cleared after every core      reset_core, registers
     anything initialises it                                  reset; lanes are held and table accesses wait
                                                              meanwhile
==== =============================================== ======== ================================================ =============================================

4. After the freeze
===================

The case below came from the mutant runs of the testbench after the RTL
freeze (run 013). It is a fault of the design, and the failing run is the
reason for the one RTL change after the freeze.

==== =============================================== ======== ================================================ =============================================
No.  Failing case                                    Severity Fix                                              Covered by
==== =============================================== ======== ================================================ =============================================
A1   Two words sent while rx_sd is low are taken     Medium   The front end takes a word only once sd has      los (its sd_low gaps), in the sign-off list,
     after the next wake-up, because the front                been high for the two cycles before, so the      and sd_low alone; both fail on the RTL of the
     end's input registers have no valid flag and             stale words are flushed first                    freeze
     keep their words while the lane clock is
     stopped. Where they form a start delimiter, a
     false frame counts an abort and code errors,
     and the burst's frames are lost
==== =============================================== ======== ================================================ =============================================

The mutants below survive every run of the sign-off list. Each row gives the
reason, and run 013 gives the full argument.

==== ============================================= ==========================================================================
No.  Mutant                                        Why no run of the list catches it
==== ============================================= ==========================================================================
15   Settle counter of lane 3's FIFO without       Every core reset holds the lanes for the 512-cycle table clearing, far
     reset                                         longer than the 15 cycles that the counter guards, and an early clear
                                                   only meets a held core side. reset_sweep passes on it
23   Clock enable of lane 2 stuck open             No port shows a gated clock, and the bench may not reach inside dut. The
                                                   words that the lane takes at a wake-up differ only where the design
                                                   fails (A1)
28   Reset of lane 3 released straight from its    The lane's hold ends 32 ns sooner, well within the 500 ns of the Interface
     pin                                           Datasheet, section 7. A release near a clock edge is not modelled in
                                                   simulation
94   FRAMES of port 1 wrong after saturation       65,536 frames take 12.6 ms at line rate. saturation, outside the list,
                                                   catches it
110  Comma search of lane 1 ignores held for one   Equivalent. A hold lasts three lane cycles or more, and in its first
     cycle                                         cycle held masks the word's users and the FIFO keeps the lane busy
==== ============================================= ==========================================================================

5. Review of release 1.0
========================

The released RTL was read against the Interface Datasheet by working cases
at limits, errors and mode changes. Both findings below are faults of
release 1.0 that no run of its testbench reached. They are fixed in release
1.1 by a functional ECO on the 1.0 layout (run 016), and each has a case
that fails on the 1.0 RTL and passes on 1.1.

==== =============================================== ======== ================================================ =============================================
No.  Failing case                                    Severity Fix                                              Covered by
==== =============================================== ======== ================================================ =============================================
E1   rx_sd falls right after the word that           High     The aligner passes a pair once its first code    los (160 bursts ending at the last code
     completes a frame's last code group. At                  group is whole, with a flag for the second       group, offsets 0 to 19, FEC and plain, odd
     offsets 1 to 10 the first group of the last              group; a cut-off second group carries no mark    and even length, all four lanes, and the
     pair lies wholly in the older word, but only a           or error, and an FEC frame whose last parity     same with rx_sd one word earlier); fails on
     pair at offset 0 was passed, so a frame whose            byte is cut off is still aborted                 the 1.0 RTL (60 of 80 complete frames
     /T/ or last parity byte is first in its pair                                                              delivered)
     was aborted and counted
E2   A RANGING read waits in the table clearing      Medium   A table request dropped by the register-side     reset_reg (dropped read in the clearing,
     after a core reset and reg_rst_n drops it; the           reset is withdrawn. A request the parser has     then a DRIFT_LIMIT write and ID and
     orphaned table request held every register               already taken is answered within three cycles,   DRIFT_LIMIT reads within 16 reg_clk cycles,
     access until the clearing ended (288 reg_clk             before any new access can send one, and the      the table read back unchanged); fails on the
     cycles for an ID read, against 16). Blocking             parser's clock stays on for it                   1.0 RTL (288 cycles)
     only table addresses is not safe, because the
     parser takes the table fields from the access
     registers
==== =============================================== ======== ================================================ =============================================

The lesser points of that review are settled as listed below.

================================================= ================================================================================
Point                                             Outcome
================================================= ================================================================================
A START that finds the lane queue full (core_clk  Stated in the Interface Datasheet, section 2.4, as the design's behaviour: no
stopped) loses its frame with no count            word of the frame reaches the core, whose counters run on core_clk. A frame cut
                                                  off later by the full queue is aborted and counted. backpressure asserts both
CODE_ERRORS of an over-length frame against the   The design counts the errored code groups of the first 1672 data bytes. The
model                                             Datasheet (section 5.1) states it, the reference model follows, and errors
                                                  checks it on FEC and plain frames
225 or 226 beats for a 1,673-byte frame           225, as the writer and the scheduler use; the Specification, section 4.1, is
                                                  corrected
================================================= ================================================================================

6. Review of the 100 MHz grade plan
===================================

The plan for release 2.0 (core_clk at 100 MHz, pin for pin in the outline of
1.1, testbench unchanged) was reviewed against the requirements, the 1.1 RTL,
constraints, sign-off settings and testbench, by working cases against the
budgets and at mode changes. The regional enable path, the wake-up, the SRAM
half-cycle captures and scan shift were worked through and hold at 100 MHz.
The four findings and the fix of each are listed below.

==== =============================================== ======== ================================================ =============================================
No.  Failing case                                    Severity Fix                                              Covered by
==== =============================================== ======== ================================================ =============================================
G1   The worst path of 1.1, mac_valid & mac_ready    High     mac_ready and dba_ready drive only the pop of    Run 018 (the class before), run 019 (after);
     into the parser's stream_valid, fails at 10 ns.          registered output stages; every mac_* and dba_*  the testbench's stream and DBA-order checks
     A register or skid buffer on ready breaks the            output leaves a flip-flop; the parser takes a    on the 2.0 RTL and netlists (sign-off bench
     stream, whose beat moves in the cycle in which           register of each transferred beat, one cycle     and gatesim checks, run 021)
     valid and ready are high, and moving the                 behind the port, so a REPORT's record still
     parser's tap ahead of the port lets a DBA                follows its last MAC beat
     record leave before its REPORT's last beat
G2   One design file, constraint set and shared      High     1.0 and 1.1 keep their design file, constraints  make signoff-1.0 and make signoff-1.1
     settings cannot serve 2.0 and rebuild 1.0 and            and modes; 2.0 has its own design file,          rebuild both layouts with DEFs equal to
     1.1: the sign-off passes the first clock's               functional and shift constraints and sign-off    runs 015 and 016 (run 021)
     period to every bench run, and the flow and the          settings, and the settings all three share
     func mode read the period from the released SDC          (supplies, SRAM, scan, crossings) stand apart
G3   A new grid moves the chip's supply entry        High     The strap ends on the west and east core edges   The floorplan check holds every supply source
     points: the chip's grid meets the block at both          stay as in 1.1, and the grid changes only        of the sign-off settings to a met5 strap end
     ends of every met5 strap on the west and east            inside the core                                  on the core edge, and fails on a copy of the
     core edges                                                                                                placed layout with one strap moved (runs 020,
                                                                                                               021)
G4   At exactly 10.000 ns the bench's core reset     Medium   The grade is timed at 9.99 ns, so the reset      The testbench at 9.99 ns on the 2.0 RTL,
     changes in the same time step as its monitor's           follows the monitor's edge by 5 ps               netlists and mutants (run 021)
     sampling edge, so a mid-traffic reset case
     depends on event order
==== =============================================== ======== ================================================ =============================================

The lesser points of that review are settled as listed below.

================================================= ================================================================================
Point                                             Outcome
================================================= ================================================================================
A 150 um bound from every register to a spare     The grade places clusters by register density, none within 60 um of an SRAM,
cluster cannot be met while no cluster stands     and the Specification, section 13, lists each unit's farthest register from its
within 60 um of an SRAM                           nearest cluster (run 020)
The crossing bound of 10.0 ns is a whole core_clk Derived again in the Specification, section 13: crossings launched on core_clk
period at 100 MHz                                 are bounded at 80% of its period, 7.992 ns
================================================= ================================================================================


7. Review of the power and area recovery plan
=============================================

The plan for release 2.1 (register-level clock gating and recovery of
repair cells on the 100 MHz grade, cycle for cycle and pin for pin as 2.0)
was reviewed against the requirements, the 2.0 RTL, clock scripts, power
records and the kit's Liberty, by working cases against the budgets, at mode
changes and in ordinary operation. Gating setup on the worst enable, hold on
gate enables, the idle ratio, IR drop, the frozen pins and strap ends, and
wake and stop through nested gates were worked through and hold. The five
findings and the fix of each are listed below.

==== =============================================== ======== ================================================ =============================================
No.  Failing case                                    Severity Fix                                              Covered by
==== =============================================== ======== ================================================ =============================================
P1   A leaf gate does not fit the core_clk           High     The Specification, section 14.2, budgets each    Run 023 (the first 2.1 tree, read at three
     insertion budget: sdlclkp_4 takes about                  level of the tree; leaf gates of 4 to 10 bits    corners before any other work) and runs 024
     0.34 ns into one buffer at ss_100C_1v60, so a            are held at sdlclkp_4 through the tree step,     to 026, which missed (3.81 ns at ss); met
     gate above a wide bank's last buffer takes               and the register bank's counters stay ungated.   on the release layout, 3.431 ns (runs 032
     the DBA queue's 48-bit record to about                   The slew figure of this fix (150 ps near 45 fF)  and 033, clock report at three corners).
     3.58 ns, over the 3.5 ns limit                           was wrong; see L3                                The figure is corrected in section 14.1
P2   The clock scripts take every leaf gate for a    High     The clock report and the enable check know the   Project Checks, section 10: the report and
     regional gate: sinks are filed under the last            six regional and four lane gates by instance,    check on the 2.1 layout, and the bad inputs
     gate passed, every gate is held to the 1.2 ns            file sinks under them, leave only their enable   with one late leaf bank and with a leaf
     pin-to-gate limit, leaf gates merge into one             flip-flops out of the skew, list leaf gates      gate's test enable tied off (run 025)
     row, and the skew leaves out flip-flops near             apart with bank size and latency, and trace
     any gate's enable                                        every test enable to scan_en
P3   A cap of 16,000 cells added after synthesis     Medium   No fixed cap: cells added after synthesis are    Cells by cause of 2.0 (run 022) and of the
     rests on no measured cut                                 reported by cause for 2.0 and 2.1, every         2.1 trial and final layouts (runs 024 and
                                                              timing-repair cell left on a path with more      025); the area goal in the sign-off
                                                              than 1.0 ns of slack is removed or listed with   settings
                                                              its reason, and the cell area goal (5% under
                                                              2.0) stands
P4   The register bank's 3.422 mW is mostly on       Medium   The baseline is corrected, and the event         Power view by unit before and after (runs
     core_clk, in counters with no enable, so                 counters load only on a step or a clear, with    022 and 025); make rtl-equiv (Project Checks,
     gating reg_clk saves about 0.2 mW at most                the same cycle behaviour                         section 9). Their gates stay out, see P1
P5   Equivalence of the 2.1 netlist with its own     Medium   The 2.1 RTL is proven equal to 2.0's at every    make rtl-equiv, and its bad input with the
     RTL does not show that an RTL change kept 2.0's          port with scan held at 0, in a job of its own    counters saturating at 16'hfffe, which fails
     behaviour: a counter that saturates one event                                                             (Project Checks, section 9; in CI)
     early passes every bench
==== =============================================== ======== ================================================ =============================================

The lesser points of that review are settled as listed below.

================================================= ================================================================================
Point                                             Outcome
================================================= ================================================================================
With inferred gates the equivalence job needs     The netlist job reads the hints folder of synthesis when it exists (Project
synthesis's hints as well as its stages           Checks, section 9); an undecided proof fails
A reg_clk left with ten registers or fewer on its The tree step gives reg_clk and each lane's ungated net a buffer where the
ungated net may get no tree                       tree builder leaves none (Specification, section 14.2)
2.0's standard-cell power at sign-off was not     Measured on the 2.0 layout: 87.416 mW (run 022), the base of the 85% goal
recorded
The shift simulation has no delays, so shift at   Sign-off's shift mode times shift at 25 MHz with scan_en held high, which opens
25 MHz through the gates rests on sign-off        every gate (run 025)
The hold margin trial is repeated on the 2.1      A margin of -0.001 ns left the flow's hold within 4 ps of sign-off's on the 2.1
tree                                              tree (run 024)
================================================= ================================================================================


8. Review of the clock insertion closure plan of release 2.1
============================================================

The plan to bring release 2.1's core_clk insertion (3.812 ns at
ss_100C_1v60 against 3.5 ns) within the limit was reviewed against the
requirements, the clock, routing and grid scripts, earlier runs and the
kit's slow-corner Liberty. The eight findings, the fix of each and what
covers it are listed below.

==== =============================================== ======== ================================================ =============================================
No.  Failing case                                    Severity Fix                                              Covered by
==== =============================================== ======== ================================================ =============================================
L1   The routing attempt works on wires that         High     The measurement splits the routing adder by net  Run 028, section 2: upper nets route 37% on
     already route on met3 and met4                           class and layer before any rule; long bank nets  met1 and met2, mostly short nets, and no
                                                              are lifted or shortened only where it pays       class gains from a layer change; no rule was
                                                                                                               added (run 029)
L2   Moving regional gates towards their registers   High     The regional gates stay at the root; banks are   The release layout keeps the gates at the
     has almost no room and breaks the root                   drawn to their gates instead, judged on span,    root (pin to gate 0.728 ns, run 032); the
     requirement                                              slack and overflow                               banks attempt, routed (run 030)
L3   The 0.45 ns bank budget is missed by compact    Medium   The Liberty figure is corrected; only banks of   Run 028, section 4 (150 ps at 23.5 fF, 0.45
     banks too, and the slew figure behind it is              8 bits or more are split, into parts of 4 bits   ns at 32 fF); Specification, section 14.1
     wrong                                                    or more, compared routed with and without        and the 2.1 settings corrected; split banks
                                                              copies                                           routed with and without (run 030, R9)
L4   An ungated fall-back made from a placement      Medium   A committed list with reasons and a check that   Not needed: no register was left ungated
     cannot be rebuilt from a clean checkout                  fails on a missing register                      (run 030); the check was not written
L5   The settings that the attempts would change     Medium   Every change stands in 2.1's settings and        The 1.0, 1.1 and 2.0 final DEFs built again
     are shared with 1.0 and 2.0                              scripts; the 1.0, 1.1 and 2.0 DEF hashes are     on commit b7a5900, which holds the scripts
                                                              compared                                         of all three attempts, and in the release
                                                                                                               run, equal to runs 015, 016 and 020 (runs
                                                                                                               032 and 033); not after each attempt apart
L6   The routing adder is capacitance and            High     2.1's clock wire figures are calibrated to the   Run 028, sections 2 and 5; run 029; the
     extraction corner, not wire resistance                   max-rule extraction                              release layout reads 3.367 ns at the tree
                                                                                                               step and 3.329 ns routed on the same
                                                                                                               reading (run 032)
L7   No bank budget closes the miss alone, and the   High     The upper levels are worked on: padding,         Run 031 (one-stage cells, trunk buffers,
     bank remedies are bounded by the goals                   out-and-back paths, depth, cells, the builder's  the builder's options, a scripted tree);
                                                              options                                          release layout, run 032
L8   The acceptance reading would use other wire     Medium   2.1's figures stand in one file, read by the     flow/lp/clock_rc.tcl, read by the tree
     figures than the tree step                               tree step and by both readers                    step, flow/lp/clock_levels.tcl and the
                                                                                                               clock report's placed case; each record
                                                                                                               names the figures of its readings
==== =============================================== ======== ================================================ =============================================

The lesser points of that review are settled as listed below.

================================================= ================================================================================
Point                                             Outcome
================================================= ================================================================================
Clock crossings of the SRAM channels are counted  At most seven clock nets cross a 50 um gap on met4 (run 028, section 6); no
before a wider rule                               wider rule was asked for
The hold margin rests on a 4 ps match on one tree Set again on the release tree from the flow's and sign-off's hold (run 032)
Routing raised set-up E's skew from 0.481 to      The release layout's skew is 0.496 ns at the tree step and 0.458 ns routed on
0.632 ns                                          the 2.1 figures (run 032)
The trunk already carries a rule of its own       The trunk keeps its rule and its route; only its three buffers change cell
                                                  (Specification, section 14.2)
================================================= ================================================================================

9. Review of release 2.1 against the Interface Datasheet
========================================================

The released 2.1 RTL was read against the Interface Datasheet, one pass on
the path from the lane inputs to the MAC stream and one on the REPORT
parser, ranging table, DBA stream and register side, ordinary operation
first, then limits, resets and clock regions, with short simulations of the
framer, parser and register port. Two faults of the RTL and five of the
datasheet were found. Release 2.2 mends the RTL faults as a metal-only ECO
on the 2.1 layout and corrects the datasheet. The findings are listed
below.

==== =============================================== ======== ================================================ =============================================
No.  Failing case                                    Severity Fix                                              Covered by
==== =============================================== ======== ================================================ =============================================
M1   A plain runt of 7 data bytes whose last is an   Medium   The ABORT word carries the flags of the held     Testbench run errors, M1 section (runts of 1
     errored code group gives ABORTS +1 and                   byte and of the discarded data bytes ahead of    to 7 bytes, lone /S/, S_FEC, rx_sd, parity
     CODE_ERRORS +0: every abort drops the error              the delimiter (none past byte 1672) and the port held in carry, bytes 1672 to 1674, all
     flags of the byte held in carry and of the pair          buffer counts them; release 2.2, metal-only      lanes): fails on 2.1 (100 cases), passes on
     it discards                                                                                               2.2; run 035
M2   reg_ack rises up to two reg_clk cycles into a   Medium   The synchronizer also resets with the            Testbench run reset_core, M2 section
     core reset, because the core-ready synchronizer          synchronized core reset (one AND on spares);     (core_rst_n at 1 ns steps over a read and a
     resets on reg_rst_n only                                 released while core_running is low               write): fails on 2.1, passes on 2.2;
                                                                                                               assertion core_ready_release; run 035
D1   Counters named RC (read-clear) are cleared by a Low      Datasheet: type WC, a read never clears a        Testbench run registers (each counter read
     write                                                    counter                                          after each write), unchanged
D2   Gated clocks said to stop with no burst and no  Low      Datasheet, section 6: no DBA record waiting as   Testbench run backpressure, D2 section
     register access, though a waiting DBA record             well                                             (STATUS bit 10 with a record waiting)
     keeps RPT running
D3   The windows in which a lane reset or core hold  Low      Datasheet, section 7: the measured windows (218, Testbench run reset_lane, D3 section (1 ns
     aborts, loses or drops a frame are not stated            190 and 5,157 ns, within 28 ns)                  sweeps); the core hold's abort is not
                                                                                                               measurable, since the core reset clears the
                                                                                                               counters
D4   A valid control code group inside the data is   Low      Datasheet, section 2.2: it counts in CODE_ERRORS Testbench run errors, D4 section (K27.7 and
     an errored data byte, but its effect on                  and sets mac_err in a non-FEC frame only (N5)    K28.5 in FEC and plain data)
     CODE_ERRORS and mac_err is not stated
D5   A frame dropped for overflow and then aborted:  Low      Datasheet, section 2.4: OVERFLOWS only           Testbench run backpressure, D5 section
     its count is not stated                                                                                   (rx_sd, /S/, S_FEC and length after an
                                                                                                               overflow)
==== =============================================== ======== ================================================ =============================================

10. Review of the metal-only ECO plan of release 2.2
====================================================

The plan to mend M1 and M2 in metal on the 2.1 layout (spare clusters only,
base layers unchanged, met4 and met5 held) was read against the
requirements, the RTL, the constraints, the 1.1 ECO and its records, and the
sign-off command's notes, hunting faults in ordinary operation, at limits
and mode changes, and against the budgets. Five faults were found and the
plan was changed for each, as listed below. Two lesser points were also
settled: the 2.2 sign-off settings carry a crossing entry for the core
reset reaching the register port's synchronizer, with its reason, and CI
keeps within its time by running the function checks of 2.0, 1.1 and 1.0
with their sign-off targets only.

==== =============================================== ======== ================================================ =============================================
No.  Failing case                                    Severity Fix                                              Covered by
==== =============================================== ======== ================================================ =============================================
N1   Legs of 235 to 256 um at the port buffers and   High     A leg budget from the 2.1 netlist before mapping The leg budget table and the estimates before
     the register bank can break the 0.75 ns edge             (driver reach from the Liberty at 0.72 ns, load, routing in run 035; sign-off electrical and
     limit and the antenna rule, with no repair left          length, receiving gate area); spares chosen for  antenna checks on 2.2 (run 036)
                                                              least wire with a penalty on overload; buf_2 or
                                                              mux2_1 repeaters where a driver can't carry its
                                                              leg
N2   An incremental route moves neighbours and the   Medium   Special-net splice only: every held net as       Run 034 (method), run 035 (DEF compare, GDS
     clock trunks and fails the held met4                     special wiring in a scratch design, the changed  layers, frozen figures, clock report at three
                                                              nets routed on met1 to met3 and spliced back;    corners)
                                                              nets_rerouted bounded by the changed nets
N3   A list of abort branches misses reachable       Medium   The fix is stated as a rule and the tests are    Testbench run errors, M1 section: FEC runts
     aborts (FEC runts of any length, S_FEC inside            built from it                                    of 1 to 7 bytes, S_FEC and rx_sd in odd-
     odd-length parity)                                                                                        length parity
N4   A mapping that agrees with the patched RTL only Medium   The spare logic is built from the patched        eco/eco2_map.py: 29,879 ends proved equal,
     in reachable states fails the equivalence check          synthesis itself, its taps proved equal to       none differ (run 035); sign-off equiv and rtl
                                                              layout nets, and the mapped, unrouted netlist is on 2.2 (run 036)
                                                              proved against the patched synthesis before
                                                              routing
N5   Correction D4 is wrong for FEC frames, whose    Medium   D4's mac_err clause is limited to non-FEC frames Testbench run errors, D4 section (FEC
     mac_err comes only from an uncorrectable                                                                  correctable and uncorrectable, plain)
     codeword
==== =============================================== ======== ================================================ =============================================


11. Faults of release 2.2
=========================

Two faults of the 2.2 RTL were found after its release. Release 2.3 mends
them in the RTL and is laid out afresh (Specification, section 15). A review
of that change, with directed runs of every branch that it touches, found no
fault in it and a third, older one, which release 2.4 mends by ECO 3 on the
2.3 layout (Specification, section 15.5). The findings are listed below.

==== =============================================== ======== ================================================ =============================================
No.  Failing case                                    Severity Fix                                              Covered by
==== =============================================== ======== ================================================ =============================================
F1   Three non-FEC frames cut by /S/ with no gap,    High     A start delimiter that aborts an open frame is   Testbench run errors, chain section (1 to 8
     then a good frame: ABORTS +4, FRAMES +0; an              written as the new frame's START alone; the port cuts of 1 to 301 bytes, S_FEC after three,
     endless chain of /S/ and one data byte counts            buffer aborts the open frame on it and counts    spoiled /T/, 65,600 one-pair aborts with
     half its aborts. Each abort left one word more           its flags                                        ABORTS stopping at 0xFFFF, all lanes); fails
     in the four-word lane queue                                                                               on 2.2; make bench-probes and its bad input
F2   The core reset's assertion changes complete     Medium   The handshake registers are reset through a      Testbench run reset_core, core reset sweep
     between reg_clk edges while reg_ack,                     reg_clk reset synchronizer fed by both resets,   (reg_ack low at every edge of the reset, each
     request_level and reg_rdata, reset by reg_rst_n          so the assertion clears them at once and the     request acknowledged once); the handshake
     alone, sample it: an acknowledge with the                release comes on a reg_clk edge                  check at each core reset fall with the RTL
     request still set, or half-loaded read data                                                               probes (make bench-probes), which fails on
                                                                                                               2.2; crossing entry; sign-off crossings
F3   A non-FEC frame of exactly 1673 data bytes      Low      Release 2.4 (ECO 3): the held byte's flag is     Testbench runs errors and aborts: d = 1673 and
     whose errored last byte is held when a /S/, an           dropped only by the abort for length. The terms  1671 with an errored last byte cut by /S/,
     S_FEC or rx_sd falling aborts it: CODE_ERRORS            that carry the flags of a cut pair's data bytes  S_FEC and the fall of rx_sd, and over-length
     +0, since the held byte's flag is dropped for            already drop them only at length aborts          frames of d = 1674 to 1701, on all lanes;
     every frame at that count                                                                                 fails on 2.3, passes on 2.4's RTL and routed
                                                                                                               netlist (run 042)
==== =============================================== ======== ================================================ =============================================
