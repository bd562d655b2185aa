.. ---------------------------------------------------------------------------
.. 019_g100_rtl.rst  RTL of the 100 MHz grade at placement
.. ---------------------------------------------------------------------------

=================================================
Run 019: RTL of the 100 MHz Grade at Placement
=================================================

1. Change
=========

The classes of run 018 were fixed in the RTL, in the order of their slack.
Each change keeps the Interface Datasheet's behaviour. The cycle counts at
the MAC and DBA streams change as stated in the Datasheet and the
integration notes, and the wake-up and the register access keep theirs.

1. MAC and DBA streams (Design Review, finding G1). Every mac_* and dba_*
   output leaves a flip-flop. mac_ready selects only what the head register,
   the spare register and mac_valid take next, and dba_ready only the load
   into the DBA output register. The parser takes a register of each
   transferred beat, one cycle behind the port (Specification, sections 5.1
   and 6).
2. mpcp_time is registered at its pins on the always-on branch (section
   4.2).
3. The parser adds the queue reports one sum a beat, and subtracts the two
   halves of the round-trip time in parallel.
4. The syndrome stage registers each aligned beat before its Horner step and
   hands over syndromes already in the key equation's basis.
5. The DBA queue keeps a record that meets eight waiting in the cycle in
   which one leaves, as release 1.1 does (the first form of change 1 had
   dropped it).

2. Placement
============

``make g100-classes`` at commit 8c3aa1f, with the flow of run 018, lists no
failing endpoint. The worst slack of each class of run 018 is given below.

=================================================== ============ ============
Class (launch to capture)                           Run 018 (ns) Run 019 (ns)
=================================================== ============ ============
mac_ready port to u_parser                          -1.547       no path
mac_ready port to u_decoder.u_output_stage          -0.710       +0.792
u_register_bank and u_parser to u_parser            -0.203       +0.948
u_decoder.u_output_stage to mac_* ports             +0.168       over 1.0
dba_ready port to u_parser.u_queue                  +0.248       +0.564
mpcp_time port to the port buffers                  +0.451       over 1.0
u_decoder.u_syndrome to itself                      +0.486       over 1.0
u_clock_control.u_core_reset_sync to the units      +0.512       +0.381
=================================================== ============ ============

The worst path of run 018 ran from mac_ready through 21 cells into the
parser's byte-pair register::

    Startpoint: mac_ready (input port clocked by core_clk)
    Endpoint: u_parser.pair_a[8]$_DFFE_PP_
          6.000    6.000 ^ input external delay
          0.515    7.342 ^ _093191_/X (sky130_fd_sc_hd__and4_4)
          0.560    7.991 v _095908_/X (sky130_fd_sc_hd__or2b_4)
          0.389   10.505 v _096000_/X (sky130_fd_sc_hd__a22o_1)
                  10.505   data arrival time
                  -1.344   slack (VIOLATED)

mac_ready now reaches only the output registers, the parser's transfer
register and the frame count, through at most 10 cells, and the parser's
paths start at that register. The worst class left is the synchronized core
reset into the units (+0.381 ns), which the clock tree's skew and the
reset tree's repair settle in run 020.

3. Function
===========

``signoff run signoff/brx_g100.toml --only lock,design,bench,mutants,coverage``
(out folder build/signoff/g100_function2, commit 8c3aa1f) passed: the
testbench at 9.99 ns 20 of 20 items, lines and branches covered 98.8% and
99.3%, mutants caught 86.7% of all and 95% of control (26 of 30 and 19 of
20). The survivors are 15, 24, 29 and 94, the four argued ones of 1.0 and
1.1 (Design Review, section 4), and 19, '~load' stuck at 1 in the DBA
queue's drop. The locked testbench never fills the queue while a record
leaves, so the case was added to the project's latency bench, which fails a
queue built with the older drop (``make stream-latency``,
latency-dba-test). The locked testbench cannot take it, so mutant 19 still
survives the sign-off's draw.

The latency bench measured the stream latencies of the grade against 1.1
(``make stream-latency``):

=========================================== ============ ============ ==========
Figure (core cycles)                        1.1          2.0          Change
=========================================== ============ ============ ==========
REPORT's last MAC beat to its DBA record    8            10           +2
FEC frame, last code group to first beat    66 to 67     72 to 73     +2
Plain frame, /T/ to first beat              41 to 42     46 to 47     +1
Arrival sample after the start delimiter    17 to 18     19 to 20     -1
=========================================== ============ ============ ==========

The 1.1 figures are at 12.121 ns and the 2.0 figures at 9.99 ns. At the same
period and lane phase the grade adds 2 cycles to FEC beats, 1 to plain beats
and 2 to the record, and samples the arrival time one cycle earlier. An FEC
frame's first beat still comes sooner in nanoseconds (712 to 721 ns against
798 to 810 ns).

4. Not checked here
===================

Synthesis grew from 60,465 to 60,713 standard cells and from 583,238 to
588,330 um2 of cell area (+0.9%, build/g100/synth/synth_area.rpt of run
020). The
layout, the netlist simulations and the crossings of the new registers are
run 020's.
