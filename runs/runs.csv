run,date,commit,stage reached,WNS ns,TNS ns,worst hold ns,overflow,DRC count,core area um2,cells,note
000,2026-12-20,285d418,synth,,,,,,,60142,first synthesis at full size with P = 8 (579147 um2 of cells); split by unit in 000_first_synthesis.rst
001,2026-12-20,a7af818,cts,,,,,,6961860,,stock tree from the port; core_clk insertion 3.79 to 3.95 ns and pin to gate 1.21 to 2.53 ns (derated); scratch sessions
002,2026-12-20,a7af818,cts,,,,,,6961860,,gates fixed and root net kept; insertion 2.90 to 3.19 ns and pin to gate 0.79 ns (derated); scratch session
003,2026-12-20,a7af818,route,0.19,0.00,0.14,1448 tracks on 1042 edges,0,6961860,,first route; figures on the kit's extraction with scan_en held at 0 (-0.78 ns with scan_en free)
004,2026-12-20,a7af818,grt,,,,10 to 1942 tracks,,6961860,,global-route layer settings and a partial blockage studied on the run 003 tree
005,2026-12-20,a7af818,final,,,,36 tracks on 35 edges,0,6961860,,sign-off timing fails removal in shift (-0.249 ns) and slew on the scan_mode net (7 pins)
006,2026-12-20,a7af818,final,0.148,0.000,0.134,as run 005 (same route inputs),0,6961860,,two-mode ECO; sign-off slack and electrical pass; clocks fail port skew in shift (2.14 ns)
007,2026-12-20,a7af818,final,0.219,0.000,0.134,50 tracks on 45 edges,0,6961860,76599,enable flip-flops on the always-on branch; full sign-off: layout and timing pass and drc fails ct.1_b (6 markers)
008,2026-12-20,470f05c,final,1.053,0.000,0.129,30 tracks on 30 edges,0,6980600,75916,trunk rule on met3-met4 of the trunk net; scan_en out of the flow's setup repair; full sign-off fails only mutants and record
009,2026-12-20,470f05c,route,,,,160 tracks on 143 edges,0,6980600,,trial in a scratch copy: u_rng_ram 20.7 um lower; overflow stays in the pinch and grows; floorplan kept
010,2026-12-20,76db5f0,signoff,1.053,0.000,0.129,30 tracks on 30 edges,0,6980604,75997,recorded full sign-off of the run 008 layout: SIGNOFF PASS
011,2026-12-20,8bd1863,final,1.072,0.000,0.069,0 tracks on 0 edges,0,6980600,75640,u_rng_ram as a fifth column of the south row and outer bands of 84.7 and 84.0 um; sign-off slack and electrical pass (hold 0.069 ns from removal); DRC count from the router; full sign-off not run
012,2026-12-20,590bece,final,1.053,0.000,0.129,30 tracks on 30 edges,0,6980600,75916,shift hold exception narrowed to the 229 data inputs that end crossings; 10 scan hops timed (worst +19.014 ns at ss); final.def equal to run 008; new scan-hops check
013,2026-12-20,651de21,bench,,,,,,,,function checks only: mutants caught 27 of 30 before and after and 17 to 18 of 20 in control; stale lane words after a wake-up found (sd_low) and left open
014,2026-12-20,3973f80,signoff,0.963,0.000,0.095,6 tracks on 6 edges,0,6980604,76271,recorded full sign-off of the layout with the floorplan of run 011 and the shift constraints of run 012 and the front-end fix of finding A1: every layout and timing check passes; design fails on 13 bench runs (at most 12)
015,2026-12-20,99ae962,signoff,0.963,0.000,0.095,6 tracks on 6 edges,0,6980604,76271,release run: make signoff on a fresh clone rebuilt every result; SIGNOFF PASS (30 checks) and every own check and bad input passed; final DEF equal to run 014
016,2026-12-20,4c8bbe0,eco,0.964,0.000,0.095,none reported by the incremental route,0,6980604,79544,functional ECO 1 on the 1.0 database: 54 changed register inputs; 272 gates and 4 flip-flops copied; 169 gates swept; 61 repair buffers; 3105 spare cells; 1609 nets rerouted; no 1.0 cell moved; recorded sign-off without the decks (28 passed)
017,2026-12-20,5366ffa,signoff,0.964,0.000,0.095,none reported by the incremental route,0,6980604,79544,release runs of 1.1: make signoff on fresh clones of 7a25846 (SIGNOFF PASS; own checks stopped by a full disk and repeated) and 5366ffa (SIGNOFF PASS with every own check and bad input in one call; 50 min 42 s); both DEFs equal to runs 015 and 016
018,2026-12-21,4f6d822,final,0.028,0.000,0.096,1 track on 1 edge,,6980604,77454,release 1.1 RTL at 9.99 ns with the released floorplan: 66 placed endpoints fail (worst -1.547 ns; 63 behind mac_ready); routed sign-off timing +0.028 ns on mac_ready into u_parser.pair_a
019,2026-12-21,8c3aa1f,place,0.381,0.000,,,,6980604,,RTL of the grade: MAC and DBA outputs from registers with the parser one cycle behind the port, mpcp_time at the pins, syndrome step stage, split parser sums; every placed class of run 018 cleared (worst +0.381 ns); bench 20 of 20 at 9.99 ns, mutants 86.7% / 95%
020,2026-12-21,187dce2,final,0.815,0.000,0.083,none,,6980604,82236,layout of the grade: 1.1 pins copied, channel west of u_rng_ram 80 um, channel-mouth blockages, placement density 0.39 and routability-driven, spares by register density, hold margin 0.05 ns; global route ends with no overflow; sign-off of every check but the decks passes (setup +0.815 ns)
021,2026-12-21,3d82604,signoff,0.815,0.000,0.083,none,0,6980604,82236,release run of 2.0: make signoff on a fresh clone rebuilt 1.0 and 1.1 (DEFs equal to runs 015 and 016) and the grade (DEF equal to run 020); SIGNOFF PASS on brx_g100.toml (31 checks) and every own check and bad input passed; 58 min 26 s; make signoff-1.1 and signoff-1.0 in the same clone also gave SIGNOFF PASS with every own check
022,2026-12-21,3cb5e00,signoff,,,,,,6980604,82236,baseline of 2.1 on the 2.0 layout (DEF equal to run 020): sign-off power_mw 182.976 less macro_power_mw 95.560 gives 87.416 mW of standard cells; power view 99.078 mW at full load (sequential 45.895; 91.3% of clock edges hold the value); 24662 cells added after synthesis (18295 timing repair)
023,2026-12-21,312c902,cts,,,,,,6980604,,first 2.1 tree read at three corners before other work: 861 leaf gates (sdlclkp_4; 4 to 10 bits); core_clk 3.116 to 3.449 ns at ss on the placement estimate (routed 3.642 ns); 6888 of 7718 gated sinks have a buffer below their gate
024,2026-12-21,e7572ab,final,0.307,0.000,0.081,1 track on 1 edge,,6980604,72935,layout of 2.1: 848 leaf gates on 7606 bits with the register bank and clock control ungated; test enables on scan_en; gates held at sdlclkp_4; hold margin -0.001 ns (443 hold cells); gates sized down on paths with slack; cell area 756938 um2; power view 73.220 mW full load; core_clk insertion 3.812 ns at ss over the 3.5 ns limit (listed)
025,2026-12-21,8202572,signoff,0.307,0.000,0.081,1 track on 1 edge,0,6980604,72992,release runs of 2.1 and 2.0 in one clone: make signoff-2.0 (0316ea7) SIGNOFF PASS brx_g100 with every own check; make signoff (8202572) passed 30 checks of brx_lp.toml (goals: standard-cell power 59.326 mW of 74.30; cell area 756938 of 767253 um2) and failed record (no rows of brx_lp yet); own checks pass but the clock report (core_clk insertion 3.812 ns at ss; listed); DEFs equal to runs 015 016 020 and 024
026,2026-12-21,1d798c7,final,,,,,,6980604,,thirteen more 2.1 tree set-ups from its placement (leaf gates marked as tree leaves; moved to their registers; leaf cluster sizes; skew limits); least insertion with leaf clusters of 32 pins and 50 um: tree step 2.945 to 3.426 ns and routed 3.652 ns with 0.632 ns skew at ss (both targets missed); the layout of run 024 stays
027,2026-12-21,7f80423,signoff,0.307,0.000,0.081,1 track on 1 edge,0,6980604,72992,second release runs of 2.1 and 2.0 in one clone: make signoff-2.0 (3093986) SIGNOFF PASS brx_g100 with every own check; make signoff (7f80423) SIGNOFF PASS brx_lp (31 checks with frozen and goals: standard-cell power 59.326 mW of 74.30; cell area 756938 of 767253 um2; record passes) and every own check but the clock report (core_clk insertion 3.812 ns at ss; listed); DEFs equal to runs 015 016 020 and 024
028,2026-12-21,5eec089,final,0.307,0.000,0.081,1 track on 1 edge,,6980604,72935,2.1 layout of run 024 rebuilt equal (final DEF 3077c147) and its clock read cell by cell at ss: routed tree 0.131 ns after the tree step on the mean (capacitance over the root and upper levels); latest register 3.741 ns behind 7 levels and a 1185 um walk for 404 um straight; bufinv/bufbuf levels 0.38 to 0.50 ns; slowest banks 0.90 to 1.32 ns set the common latency; at most 7 clock nets per SRAM gap
029,2026-12-21,7a0094b,final,,,,,,6980604,,attempt one: 2.1 clock wire figures (met3 and met4 x1.11 capacitance and x1.8 resistance; mean register error -0.003 ns on the run 024 tree); routed core_clk 4.027 ns insertion and 0.512 ns skew at ss (tree built later on the heavier wire)
030,2026-12-21,88d983a,final,,,,,,6980604,,attempt two: 44 leaf gates moved to their banks and 51 wide banks split between copies (slowest bank 0.734 ns at the tree step); routed 3.640 to 3.843 ns insertion in four set-ups and 3.712 ns on the release set-up; left off
031,2026-12-21,b7a5900,final,,,,,,6980604,,attempt three: builder options that change nothing (sink clustering and net repair always on; max_skew 0.3 to 3); one-stage cells routed 3.541 ns with 0.670 ns skew; trunk buffers buf_16 routed 3.435 ns with 0.669 ns skew; scripted region tree 4.752 ns at the tree step (not routed)
032,2026-12-21,b7a5900,final,0.466,0.000,0.080,none,,6980604,72747,release layout of 2.1 (final DEF c41e7086): one-stage tree cells on the 2.1 wire figures with buf_16 trunk buffers and a cell at the PORT0 and PORT2 gates; core_clk 3.431 ns insertion and 0.458 ns skew at ss (1.864 and 1.231 ns at tt and ff); own checks pass with their bad inputs; power view 72.700 mW full load and 8.487 mW idle; 1.0 1.1 and 2.0 DEFs equal to runs 015 016 020
033,2026-12-21,0db8bc2,signoff,0.466,0.000,0.080,none,0,6980604,72747,release runs of 2.1 and 2.0 in one clone of 0db8bc2 (empty home; env -i): make signoff SIGNOFF PASS brx_lp (30 passed with frozen goals and record; lock passed on a second clone in /work) with every own check passing and failing on its bad input (core_clk 3.431 ns insertion and 0.458 ns skew at ss); make signoff-2.0 SIGNOFF PASS brx_g100 (first start beside 2.1 stopped for memory); DEFs equal to runs 015 016 020 and 032
034,2026-12-21,d785d25,eco2,0.196,0.000,0.083,,0,6980604,,metal-only ECO by special-net splice on a copy of the 2.1 DEF (c41e7086): synthetic edit of 10 spares in 3 clusters (21 nets changed: 7 new 9 branches 2 trimmed 3 tie nets rerouted); router 0 violations on changed nets in 20 s (scratch 19 s); wire met1 80 met2 144 met3 232 um; DEF compare and GDS layers pass (met4 via4 met5 and base layers equal); rule check 0 in 3 areas; worst antenna 0.19 of limit; timing unchanged; every check fails on its bad input
035,2026-12-22,045ddd3,eco2,0.196,0.000,0.083,none,0,6980604,,ECO 2 (release 2.2) on the 2.1 layout: 58 changed register inputs mapped onto 192 spare cells with 102 taps and proved against the patched synthesis before routing (29879 ends equal); 345 changed nets routed alone on met1 to met3 (242 in full and 94 branches; 0 router violations; 1682/10914/11919 um on met1/met2/met3); DEF compare and GDS layers pass (7 masks differ; via3 met4 via4 met5 and base layers equal); four spare choices left 29 10 18 and 9 pins over 0.75 ns (worst 1.20 1.02 0.81 0.95 ns); final DEF 991ffa3a
036,2026-12-22,045ddd3,signoff,0.466,0.000,0.079,none,0,6980604,72797,release runs of 2.2 and 2.1 in one fresh clone of 045ddd3 (empty home; env -i): make signoff SIGNOFF OPEN brx_eco2 (29 passed incl. frozen and goals; electrical open with 5 slew pins at 0.862 ns worst; record open) with every own check passing and failing on its bad input and the ECO report failing on the slew misses (exit 2 after 5709 s); make signoff-2.1 SIGNOFF PASS brx_lp (31 passed); make release-defs: 1.0 1.1 2.0 2.1 DEFs equal to runs 015 016 020 032; 2.2 DEF 991ffa3a equal to run 035
037,2026-12-22,5e21257,rtl,,,,,,,,Interface Datasheet figures on the 2.3 RTL at 9.99 and 12.121 ns: frame rate one in 8 core cycles on average; first-beat times of 71-byte frames over 20 bit offsets and 4 lanes; lane reset release 162/178 ns; ranging table access 11/14 reg_clk cycles; reset windows at 12.121 ns 226/191/6251 ns; core_clk stop leads; the bench's reset_lane fails at 12.121 ns
038,2026-12-22,8721197,signoff,0.429,0.000,0.078,2 tracks on 2 edges,0,6980604,74138,release 2.3 laid out on 2.1's settings with flip-flops and clock gates seeded from 2.1's placement (final DEF c12f5606): core_clk 3.478 ns insertion and 0.549 ns skew at ss (a fresh placement: 3.756 and 0.747 ns); full sign-off with --record: every check passed but the cell area goal (767660 against 767253 um2; listed); own checks pass with their bad inputs; seeds freed before the second placement gave setup -0.790 ns (dropped); area recovery at 0.8 ns left the DEF unchanged
039,2026-12-22,8721197,signoff,0.429,0.000,0.078,2 tracks on 2 edges,0,6980604,74138,release runs of 2.3 and 2.1 in two fresh clones of 8721197 (empty home; env -i): make signoff SIGNOFF OPEN brx_r23 (30 passed incl. drc lvs gatesim mutants coverage crossings frozen record; the cell area goal open and listed) with every own check passing and failing on its bad input (its first start was killed for memory beside the 2.1 run and started again); make signoff-2.1 SIGNOFF PASS brx_lp (31 passed); make release-defs: 1.0 1.1 2.0 2.1 DEFs equal to runs 015 016 020 032; 2.3 DEF c12f5606 equal to run 038
040,2026-12-22,34abe21,rtl,,,,,,,,decoder throughput of the workload run timed on a batch into an empty decoder: 510 MB/s at 82.5 MHz (a slowed Chien and Forney stage: 439 MB/s and fails; the old window on a held backlog gave 695 and 611 MB/s); probes inside the decoder read 657 MB/s but are barred from the bench
041,2026-12-23,8cc61c9,rtl,,,,,,,,first-beat times of 71-byte frames over 4 lanes 20 bit offsets both disparities and 40 phases with 8 corrected bytes at random positions and in the last data bytes the first bytes and parity (latency bench copy): corrected 1035.2-1110.9 ns at 9.99 ns and 1218.6-1307.0 ns at 12.121 ns (last data bytes slowest); non-FEC 445.75-471.49 ns
042,2026-12-23,f7ee94e,signoff,0.429,0.000,0.079,none,0,6980604,74173,release 2.4 as ECO 3 on the routed 2.3 database (final DEF 9635c3fd): 16 changed register inputs found and proved against 2.3's synthesis; 73 cells copied with 118 layout nets reused and 38 old cells removed; 229 nets touched and routed again with no DRC or antenna fault; timing ECO found nothing to repair; clock tree frozen against 2.3 (core_clk 3.478/0.549 ns); sign-off: every check passed but the cell area goal (767825 against 767253 um2; listed) and record (then written with --record); a fresh layout of the same RTL on 2.3's seeded settings missed core_clk insertion (3.589 ns) and was dropped
043,2026-12-23,2aa2e94,signoff,0.429,0.000,0.079,none,0,6980604,74173,release runs of 2.4 in fresh clones of 2aa2e94 (empty home; env -i): make signoff SIGNOFF OPEN brx_r24 (30 passed incl. drc lvs gatesim mutants coverage frozen record; the cell area goal open and listed) with every own check and eco3-bench-test passing and failing on their bad inputs; make release-defs: 1.0 1.1 2.0 2.1 2.3 2.4 DEFs equal to runs 015 016 020 032 038 042; both first stopped for a full disk and were started again in the same clones; .ci/run 21 passed in 522 s
