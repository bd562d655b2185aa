.. ---------------------------------------------------------------------------
.. specification.rst  Design specification of brx
.. ---------------------------------------------------------------------------

=====================================
parnaiba-brx: Design Specification
=====================================

1. Design
=========

parnaiba-brx is a four-port 1G-EPON upstream burst receiver with RS(255,239)
forward error correction. An OLT line card carries four instances, one for
each quad of PON ports. The block is one flat level, ``brx``, in sky130hd,
with nine sky130_sram_2kbyte_1rw1r_32x512_8 macros and about 60,000
standard cells. Releases 1.0 and 1.1 run core_clk at 82.5 MHz (12.121 ns).
Release 2.0 is a speed grade of the same block, pin for pin in the same
outline, timed at 9.99 ns (100.1 MHz), and section 13 states what it
changes. The Chien and Forney stage evaluates P = 8 positions a cycle,
the smallest value that the requirements accept. The first synthesis gave
60,142 cells at P = 8, so the planned size of 38,000 cells is corrected to
60,000 here, and nothing was cut or added to reach either figure.

Data flows from west to east. Four lane front ends on the west edge align and
decode the SerDes lanes and pass bytes through asynchronous FIFOs to four
port buffers, which store frames in their codeword buffers. A shared decoder
reads each codeword back, corrects it and streams the frame to the MAC bridge
on the east edge. A REPORT parser watches that stream, updates the ranging
table and sends records to the DBA engine. The Interface Datasheet states
what is seen at the ports and registers. This document states how the block
is built.

2. Units
========

The units are listed below with their clocks. The record of the first
synthesis in runs/ gives the cells of each.

==================== ====== ============================ =====================================================
Unit                 Copies Clock, region                Module
==================== ====== ============================ =====================================================
Lane front end       4      rx_clk{p}, gated             brx_lane_frontend
Lane FIFO            4      rx_clk{p} and PORT{p}        brx_async_fifo
Port buffer          4      PORT{p}                      brx_port_buffer
Decoder scheduler    1      DEC                          brx_scheduler
Syndrome stage       1      DEC                          brx_syndrome
Key equation stage   1      DEC                          brx_key_equation
Chien and Forney     1      DEC                          brx_chien_forney (P = 8)
Error queue          1      DEC                          brx_error_queue
Output stage         1      DEC                          brx_output_stage
REPORT parser        1      RPT                          brx_report_parser
Register bank        1      reg_clk and always-on core   brx_register_bank
Clock control        1      always-on core, rx_clk{p}    brx_clock_control
==================== ====== ============================ =====================================================

SRAMs, clock gates and synchronizers stand only behind the wrappers
brx_sram_2p, brx_clock_gate, brx_sync and brx_reset_sync.

3. Lane front end and FIFO
==========================

The front end takes the 20-bit word of each rx_clk{p} cycle once the
synchronized sd has been high for the two cycles before, finds the comma,
aligns the code groups in pairs and decodes both code groups of a pair in the
same cycle, the second with the running disparity left by the first. The
delimiter search of the Interface Datasheet, section 2.2, runs on a window of
the last eight decoded code groups, so that data reaches the FIFO three
cycles late and no byte of a delimiter is ever written as data. The lane
clock stops after sd falls, and the input registers keep the words of its
last cycles. The two cycles of sd flush them after the next wake-up, so that
nothing sent while rx{p}_sd was low is taken.

Each FIFO word carries up to two bytes. The word kinds
are listed below. A frame is always a START, its DATA and PARITY words, and
one END or ABORT, or else the next frame's START, which aborts it.

===== ========= ===============================================================
Code  Kind      Contents
===== ========= ===============================================================
1     START     Bit 0: 1 for an FEC frame
2     DATA      Bytes and their error flags
3     PARITY    Bytes and their error flags
4     END       Frame complete
5     ABORT     Frame aborted
===== ========= ===============================================================

The FIFO word is 22 bits wide, as listed below. A one-byte word (bit 16
clear) occurs only as the last DATA word of a frame with an odd data length.
Parity always comes in two-byte words.

======== =====================================================================
Bits     Field
======== =====================================================================
21       Error flag of the first byte (errored code group)
20       Error flag of the second byte
19:17    Kind
16       Second byte valid
15:8     First byte
7:0      Second byte (for START, bit 0 is the FEC flag)
======== =====================================================================

The FIFO holds 8 words. The front end writes at most one word a cycle (2
bytes in 16 ns) and the port buffer reads up to one a core cycle, so the FIFO
never fills while the core side runs. The framer passes its words to the FIFO
through a queue of four. It emits one word a cycle while a frame is open, and
two only in the cycle that ends a frame or holds a frame of no bytes, which
the inter-frame gap then drains. A start delimiter that aborts an open frame
is written as the new frame's START alone, and the port buffer aborts the
open frame when that START arrives. Beyond such a cycle, the queue holds
words only while the FIFO is full. When the queue overflows, the frame is
lost and its ABORT is written once there is room.

4. Port buffer
==============

4.1 Layout
----------

Each port buffer holds two SRAMs, u_port{p}_ram_a for the even words and
u_port{p}_ram_b for the odd words, so that one address holds an 8-byte beat.
Lane i of a beat is byte i in stream order; lanes 0 to 3 are in ram_a (lane 0
in bits 7:0) and lanes 4 to 7 in ram_b. The 512 beats form a ring. A frame
occupies consecutive beats from its start beat s, as listed below.

==================== =========================================================
Beat                 Contents
==================== =========================================================
s                    Header: ram_a holds the frame fields, ram_b the arrival time
s + 1 + 32k          Codeword k: ceil(m_k / 8) data beats, then 2 parity beats
s + 1 (non-FEC)      ceil(d / 8) data beats
==================== =========================================================

Codeword k of an FEC frame starts at beat s + 1 + 32k. A full codeword has 30
data beats, the last holding 7 bytes, and its 16 parity bytes follow in the
next 2 beats. The last codeword's parity follows its last data beat. A frame
of d data bytes in c codewords therefore takes 1 + 32 (c - 1) + ceil(m / 8) +
2 beats, and a non-FEC frame 1 + ceil(d / 8). The next frame starts directly
after. The FEC frame of a minimum Ethernet frame (d = 71) takes 12 beats, and the maximum
(d = 1673, seven codewords with m = 239) takes 1 + 32 x 6 + 30 + 2 = 225.

The header's ram_a word holds the data length d in bits 10:0, the FEC flag in
bit 11, the codeword count in bits 14:12 (0 for a non-FEC frame) and the code error flag (any errored
code group in the frame's data or parity) in bit 15. Bits 31:16 are 0. The
decoder does not read the codeword count of a non-FEC frame. The writer writes the
header last, when the frame is complete, and writes only whole beats to both
SRAMs at one address.

Allocating by beats rather than by fixed codeword slots matters when short
frames follow long ones. A port that holds a maximum frame (225 beats) still
has room for 23 minimum frames, where 256-byte slots would leave room for
nine.

4.2 Writer
----------

The writer reads the FIFO, assembles beats and writes them through SRAM port
0, which it alone uses. It samples mpcp_time_q, the copy of mpcp_time that a
register at the pins takes on the always-on branch, when it takes up a START
word, one core cycle after reading it from the FIFO. This is the arrival
time. The register at the pins belongs to release 2.0 and keeps the pins'
input budget off the four port buffers; the always-on branch clocks it
because a gated port region cannot promise an edge in the cycle before a
START word. A frame
dropped for overflow is not counted again when its ABORT arrives. Its write pointer, high-water mark and the release
pointer are 10 bits wide (one wrap bit over 512 beats). Before each write it
checks that the beat lies less than 512 beats ahead of the release pointer;
otherwise the frame is dropped and counted in OVERFLOWS. An ABORT word, an
overflow and a lane hold all rewind the write pointer to the frame's start,
so an aborted frame leaves no trace.

On END the writer writes the header and pulses frame_done. The port buffer
counts complete frames not yet issued to the decoder, and the decoder reads
each header itself.

4.3 Read side
-------------

SRAM port 1 of both SRAMs is driven by the decoder. Read data leaves the SRAM
after the falling edge of its clock and is captured at the dout1 pins by the
wrapper's own flip-flops on the next rising edge, on the clock branch of that
port. A read therefore returns its beat two cycles after the address is
given. The release pointer moves to the end of a frame when the output stage
releases it, one cycle after the frame's last beat has left the MAC queue for
the output registers (section 5.1), which is up to two beats before it is
transferred on the MAC stream.

5. Decoder
==========

The decoder takes complete frames in the order in which they completed. For
each FEC frame the scheduler reads every codeword through port 1 for the
syndrome stage, and the output stage later reads it again for correction.
Codewords pass the stages listed below, with two-entry buffers between the
syndrome and key equation stages and between the key equation and Chien
stages.

=================== ============================== ==============================
Stage               Work for a codeword            Cycles (n = m + 16 bytes)
=================== ============================== ==============================
Syndrome            16 syndromes, 8 bytes a cycle  ceil(m / 8) + 3 + 1
Key equation        Inversionless Berlekamp-Massey 16, back to back
Chien and Forney    8 positions a cycle            ceil(n / 8) + 2
Output              Second read, correction        ceil(m / 8), 1 more a frame
=================== ============================== ==============================

The scheduler keeps the completion order in a queue of 168 port numbers,
enough for 42 minimum FEC frames in each buffer, and fills it from one count of
completed frames for each port. It reads each frame's header beat at the
port's next-frame pointer, which is beat 0 after reset and moves on by the
frame's size, and passes the frame's description to the output stage through
a queue of six frames. The scheduler's reads, header or syndrome, have
priority on port 1, and the output stage reads in any other cycle.

A codeword whose syndromes are all zero passes the key equation and Chien
stages in one cycle each. Non-FEC frames are not read for syndromes at all,
and the output stage passes them straight through. The syndrome read has
priority on port 1. The error queue holds the correction of each codeword
(up to 8 byte positions and values) until the output stage reads that
codeword again, and holds ten codewords, which is one maximum frame
plus the codewords in flight.

The Chien and Forney stage evaluates the error locator and evaluator at 8
positions a cycle. The error values need 8 field inversions a cycle, done by
composite-field GF((2^4)^2) inverters over two pipeline stages.

The syndrome stage registers each aligned beat (step stage) before the
Horner step, so that the lane rotation and the eight multiply-accumulates
fall in different cycles, and converts its syndromes into the composite
basis before it hands them over, so that the key equation's load cycle has
no basis change. Both belong to release 2.0 and add one cycle a codeword to
the syndrome stage, which the margins of section 8.2 absorb.

5.1 MAC stream output
---------------------

The output stage pushes corrected beats into a five-beat MAC queue. Two
registers stand behind it: the head register (out_beat), which drives every
mac_* output, and a spare register (spare_beat). A beat leaves the queue
whenever the spare register is empty, which is decided from registers alone,
so the queue pointers, the credits, the frame records and the release
pointers do not depend on mac_ready. mac_ready selects only what the head
register, mac_valid and the spare register take next and when a frame is
counted, so every output holds while mac_ready is low. The frame's arrival
time is not carried in these registers. The parser reads it from the frame
records through record_sent, an index that moves at each frame's last
transfer. A record is rewritten only after its frame's last beat has left
the queue, by when every beat but the last two has been transferred, and a
REPORT's arrival time is read at its beat 3, which every REPORT of at least 8
beats passes earlier. These registers belong to release 2.0 (Design Review,
finding G1). They add one core cycle to every beat on the MAC stream.

6. REPORT parser and ranging table
==================================

The parser works on a register of each transferred beat (transfer_valid,
transfer_data and the frame fields), one core cycle behind the MAC port,
together with each frame's port and arrival time from the output stage. Only
that register sees mac_ready. The queue reports are added two at a time, one
sum a beat, and the two halves of the round-trip subtraction are taken in
parallel at beat 3 and joined at beat 4. The DBA queue holds seven records
behind a registered output (dba_valid and dba_data), which dba_ready pops;
with the output register it holds the eight records of the Interface
Datasheet, section 4.2. A REPORT's record is therefore presented 10 core
cycles after its last MAC transfer when none wait, 2 more than in release
1.1 (one for the transfer register, one for the output register). It decodes the fields of
the Interface Datasheet, section 4, computes the FCS, and at the last beat of
an accepted REPORT performs the read-modify-write of its ranging entry in
u_rng_ram. Writes use SRAM port 0 and reads port 1, whose data is captured at
the dout1 pins. An update holds the table from its read to its write, and a
register access takes one table cycle outside that time, so a read never
meets a pending write and no forwarding is needed. Two REPORTs of one LLID
back to back therefore both count. Register accesses to the table queue behind an
update in progress. After every core reset the parser writes zero to all 512
entries before anything else.

7. Clocks and resets
====================

7.1 Clocks
----------

The clocks are listed below.

============== ================ ============= ========================= ==============
Clock          Function mode    Shift mode    Uncertainty (hold, setup) Reset
============== ================ ============= ========================= ==============
core_clk       9.99 ns (2.0),   40 ns         0.05, 0.36 ns             core_rst_n
               12.121 ns (1.x)
rx_clk0 .. 3   16 ns            40 ns         0.05, 0.5 ns              rx{p}_rst_n
reg_clk        20 ns            40 ns         0.05, 0.5 ns              reg_rst_n
============== ================ ============= ========================= ==============

7.2 Regional clock gates
------------------------

Six regional gates (sky130_fd_sc_hd__sdlclkp, test enable from scan_en) stand
at the core_clk root: u_gate_port0 to u_gate_port3, u_gate_dec and
u_gate_rpt. Each is driven by one enable flip-flop on the ungated clock,
placed beside it, through at most three gates. The register bank,
synchronizers, clock control and the enable flip-flops form the always-on
branch (section 11.2). The wake path of
port p is rx{p}_sd, a two-stage synchronizer on the ungated core clock, the
PORT{p} enable flip-flop and the gate. Each rx_clk{p} has its own gate
u_gate_rx{p} and enable flip-flop on the ungated lane clock, which follows the
synchronized rx{p}_sd, the lane's busy state and the PORT{p} enable
synchronized to the lane clock, so that a hold started by the core can finish
while the lane is idle. The PORT{p} enable also follows the lane's busy
state, synchronized to core_clk, because the write pointer reaches the core
side only on the gated port clock. The run conditions are those
of the Interface Datasheet, section 6.

7.3 Lane hold handshake
-----------------------

A lane is held while its lane reset or the core reset is asserted, and while
the ranging table is cleared. The handshake runs through synchronizers in both
directions:

1. The core side sees the hold request, stops reading the FIFO, makes the
   writer abort its open frame and raises read_held.
2. The lane side sees read_held, stops writing, clears its write pointer and
   raises write_cleared.
3. The core side sees write_cleared and clears its read pointer and its copy
   of the write pointer.
4. When the request ends, the core side lowers read_held, the lane side sees
   it and lowers write_cleared, and the lane resumes at the next start
   delimiter. The core side raises read_held again only after it has seen
   write_cleared fall, and after a core reset it trusts write_cleared only
   after 15 core cycles.

Neither pointer changes while the other side may still use it, so no
synchronizer ever sees a pointer jump, and a lane reset alone cannot make the
core read stale words. Both clock gates stay open until the handshake ends.
The register port uses the same rule: the core side of its handshake holds
while reg_rst_n is seen, and the register side ignores an acknowledge that
does not answer its own outstanding request.

7.4 Scan
--------

scan_mode makes each synchronized reset follow its reset pin, so that shift
data never resets a flip-flop. All clock gates are open while scan_en is high.
Sixteen chains are stitched by location after the first global placement.

8. Throughput
=============

8.1 Line rate
-------------

Each lane carries two code groups (2 bytes) in 16 ns, 125 MB/s. A frame of d
data bytes in c codewords takes 4 + d + 6 + 16c code groups for S_FEC, data,
T_FEC and parity, one /R/ when d is odd, and at least 12 code groups of
inter-frame gap. The table below gives the interval between frames of one
port and between frames of the four ports together, in core cycles of
9.99 ns (release 2.0). At the 12.121 ns of releases 1.0 and 1.1 each
interval is 0.824 times as many cycles.

============ ===== ================ ============= =============== ====================
Frame        c     Code groups      One port      Four ports      Per codeword
============ ===== ================ ============= =============== ====================
d = 71       1     110              88.1          22.0            22.0
d = 239      1     278              222.6         55.7            55.7
d = 240      2     294              235.4         58.9            29.4
d = 1525     7     1660             1329.3        332.3           47.5
d = 1673     7     1808             1447.8        362.0           51.7
============ ===== ================ ============= =============== ====================

The minimum frame (a 64-byte Ethernet frame, d = 71) sets the interval that
each stage must meet for every frame, 22.0 cycles. The maximum frame sets the
codeword interval, 47.5 cycles.

8.2 Stage margins
-----------------

The stage times of section 5 give the margins below against those intervals
(minimum frames: one codeword of n = 87 bytes in 22.0 cycles; maximum
frames: six full codewords and one of m = 91 in 332.3 cycles). Every stage
keeps at least 10%, as it did at 82.5 MHz with one cycle less in the
syndrome stage (the key equation then had 11.8% on minimum frames).

================== =================== ============ =================== ============
Stage              Minimum frame       Margin       Maximum frame       Margin
================== =================== ============ =================== ============
Syndrome           13 + 1 header read  36%          6 x 34 + 16 + 1     33%
Key equation       16                  27%          7 x 16              66%
Chien and Forney   13                  41%          6 x 34 + 16         34%
Output             10                  55%          6 x 31 + 13         40%
================== =================== ============ =================== ============

At 100.1 MHz the Chien and Forney stage limits a backlog of full codewords to
255 bytes in 34 cycles, 751 MB/s (619 MB/s at 82.5 MHz), against the 500 MB/s
that four ports deliver with every codeword corrected.

9. Floorplan
============

9.1 Outline
-----------

The core is sized for a starting utilization of 45% at an aspect ratio of
2:1, from the first synthesis at full size. The derivation is listed below.

=================================== =========================================
Item                                Value
=================================== =========================================
Standard cells after synthesis      579,147 um2 (60,142 cells)
SRAMs                               9 x 683.10 x 416.54 um = 2,560,846 um2
Core area at 45%                    3,139,993 / 0.45 = 6,977,762 um2
Core at 2:1                         3735.66 x 1868.64 um (687 rows of 2.72 um)
Starting utilization                0.4498, aspect ratio 1.999
Margins                             22 sites (10.12 um) east and west, 4 rows
                                    (10.88 um) north and south
Die                                 3755.90 x 1890.40 um (7.100 mm2)
=================================== =========================================

The outline is frozen with the RTL (section 12), and the flow stops a netlist
that would size the core more than 1% away from it.

9.2 Macros
----------

The SRAMs stand in two rows of columns 733.24 um apart, 50.14 um of channel
between neighbours, from 40.02 um (a 29.90 um channel inside the west core
edge). Their positions are listed below (lower-left corner).

=============== ======= ============= =============== ===========================
SRAM            Row     x, um         y, um           Orientation
=============== ======= ============= =============== ===========================
u_port2_ram_a   South   40.02         95.56           R0
u_port2_ram_b   South   773.26        95.56           R0
u_port3_ram_a   South   1506.50       95.56           R0
u_port3_ram_b   South   2239.28       95.56           R0
u_rng_ram       South   2972.52       95.56           R0
u_port0_ram_a   North   40.02         1378.96         MX
u_port0_ram_b   North   773.26        1378.96         MX
u_port1_ram_a   North   1506.50       1378.96         MX
u_port1_ram_b   North   2239.28       1378.96         MX
=============== ======= ============= =============== ===========================

In R0 the pins of SRAM port 0 (write) lie on the south face and those of
port 1 (read) on the north face, and MX mirrors them. Every read face
therefore faces the centre band, where the decoder reads all eight buffer
SRAMs and the REPORT parser reads u_rng_ram, and every write face of a port
buffer faces its outer band. Not every pin lies on those faces. clk0, csb0, web0
and part of addr0 lie on the west face, and part of addr1 with csb1 on the
east face, so those reach the SRAM through the channels. Only R0 and MX are used, so the met4 bars of each SRAM's supply
ring run north-south under the met5 straps. Each row's top edge lies 1.5 um
above a multiple of 6.9 um, where the rows routed cleanly.

u_rng_ram is the fifth column of the south row rather than the east end of
the centre band. Standing there it divided the decoder from the MAC pins, and
the output traffic and the side-face pins of two SRAMs met in an 87 x 46 um
pinch that global routing overflowed (30 tracks on 30 edges). In the south
row the centre band opens onto the east edge, and global routing ends
without overflow (run 011).

9.3 Bands and channels
----------------------

The bands are listed below from south to north.

=============== ========== ===================================================
Band            Height     Contents
=============== ========== ===================================================
South           84.68 um   Drivers of the south row's write faces, the register
                           port below u_rng_ram, the core_clk entry
South row       416.54 um  Five SRAMs
Centre          866.86 um  Lane front ends and FIFOs, writers, read capture,
                           decoder, clock root, REPORT parser, output stage
North row       416.54 um  Four SRAMs, then 823.40 um open to the east edge
North           84.02 um   Drivers of the north row's write faces, scan pins
=============== ========== ===================================================

Each outer band holds the 12 um cut of the rows in front of the write faces,
the 20 um driver windows and the area of the units that the plan puts there
(the writers of its four SRAMs and one lane front end with its FIFO), about
78,030 um2 at the placement density of 0.50 along the 2,912.4 um of the four
port columns, which gives 85.6 um before the row grid. Placement does not
put those units there. Held there by placement regions, their other nets
crossed every channel and global routing failed (run 011, attempt B), so the
front ends and the writers stand in the centre band and the outer bands hold
mainly the drivers of the write faces.

The channels are listed below. Every channel is kept for routing by soft
placement blockages, except windows 20 um deep in front of each group of
side-face pins and reaching 20 um beyond it, where the drivers of the SRAMs'
address and mask pins stand within about 20 um of their pins. Rows stop
12 um short of the SRAMs' north and south faces.

============================== ========== ===================================
Channel                        Width      Carries
============================== ========== ===================================
West core edge to the rows     29.90 um   Lane 0 and lane 3 pins to the centre
Between SRAMs                  50.14 um   Write data, side-face pins, the
                                          core_clk trunk (u_port2_ram_b to
                                          u_port3_ram_a)
East of u_rng_ram              90.16 um   u_rng_ram east-face pins, the DBA
                                          and register pins
============================== ========== ===================================

9.4 Pins
--------

Pins are on met3 on the east and west edges and on met2 on the north and
south edges, by interface as listed below.

=========================== ======== ========================================
Interface                   Edge     Span
=========================== ======== ========================================
Lane 0                      West     Beside the north band
Lane 1                      West     Centre band, north half
Lane 2                      West     Centre band, south half
Lane 3                      West     Beside the south band
MAC stream                  East     Centre band, north half, and above
DBA stream, mpcp_time       East     Centre band, south half, and below
Register port               South    East of 2922.38 um, below u_rng_ram
core_clk, core_rst_n        South    1481.4 um, below the channel between
                                     u_port2_ram_b and u_port3_ram_a
Scan                        North    Whole edge
=========================== ======== ========================================

9.5 Pictures
------------

The placed layout of the release is shown below, SRAMs in red.

.. image:: figures/brx_placed.png
   :width: 700

The routed layout is shown below.

.. image:: figures/brx_routed.png
   :width: 700

9.6 Spare cells
---------------

Release 1.1 adds spare cells, so that a later fix can be made in metal
alone. Their mix follows the change that ECO 1 made (run 016). The patch
copied 272 gates and 4 flip-flops into the layout for 54 changed register
inputs, about 5 gates for each input and 68 gates with one flip-flop for
each lane. The gates were mostly NAND, NOR, AND-OR-invert and OR-AND-invert
cells of two or three inputs and inverters. A cluster therefore holds the
cells listed below, 6 gates for each flip-flop, so that one cluster covers
two changed inputs of that size.

=========================== ===== =================================================
Cell                        Count Use
=========================== ===== =================================================
sky130_fd_sc_hd__dfrtp_1    1     Flip-flop with reset
sky130_fd_sc_hd__dfxtp_1    1     Flip-flop
sky130_fd_sc_hd__nand2_1    2     Gates of two inputs
sky130_fd_sc_hd__nor2_1     2
sky130_fd_sc_hd__inv_1      2     Inversions
sky130_fd_sc_hd__a21oi_1    1     AND-OR-invert and OR-AND-invert
sky130_fd_sc_hd__o21ai_1    1
sky130_fd_sc_hd__a22oi_1    1
sky130_fd_sc_hd__mux2_1     1     Selects and enables
sky130_fd_sc_hd__xor2_1     1     Compares and parity
sky130_fd_sc_hd__buf_2      1     A drive for a longer wire
sky130_fd_sc_hd__conb_1     1     Tie of the cluster's inputs
=========================== ===== =================================================

The clusters stand on a square grid of 150 um over the core, with one more
row along the middle of the north and south bands. None stands on an SRAM
or within 60 um of its sides, so the channels stay free for routing. On the
grid any point of the open rows lies within 150 x sqrt(2) / 2 = 106 um of a
cluster. A unit's registers span about 270 x 220 um, so a change of ECO 1's
size in one lane (68 gates) finds the gates of about six clusters within
200 um. There are 207 clusters of 15 cells, 3,105 cells and about
23,350 um2 in all, 0.33% of the core. Each cluster ties every input to its
own conb_1, leaves its outputs open and is held from timing repair. The
farthest register of each unit from its nearest cluster is listed below
(run 016).

=================================== =========== =================
Unit                                Registers   Farthest, um
=================================== =========== =================
Lane front ends                     399 each    93 to 106
Port buffer 0                       397         103
Port buffers 1 to 3                 397 each    133 to 254
Decoder                             5,914       105
REPORT parser                       829         210
Register bank                       761         129
=================================== =========== =================

The port buffers' far registers stand in the channels between the SRAMs,
which hold no clusters, and the parser's beside u_rng_ram. Release 2.0 keeps
the mix but places the clusters by register density (section 13.4).

The routed layout of release 1.1 is shown below, with the spare clusters
circled in blue and the cells that ECO 1 added in magenta.

.. image:: figures/brx_eco1_routed.png
   :width: 700

10. Power grid
==============

10.1 Rails and straps
---------------------

The grid is listed below by layer. VDD and VSS straps alternate at the
pitch given, so each rail has one strap of each layer in every pitch.

========== =========================== ========== ========= ==========================
Layer      Direction, extent           Width      Pitch     Joined to
========== =========================== ========== ========= ==========================
met1       East-west rails on each row 0.48 um    2.72 um   met4 straps
met4       North-south straps          1.60 um    27.14 um  met1 rails, met5 straps
met5       East-west straps, full core 1.60 um    27.20 um  met4 straps, SRAM rings
========== =========================== ========== ========= ==========================

The SRAMs have met4 signal pins on their north and south faces, so the met4
straps stop 12 um short of each SRAM on those faces and 2 um on the others.
The met4 bars of each SRAM's supply ring run north-south, since every SRAM is
in R0 or MX, and every met5 strap that crosses an SRAM is joined to them.
vccd1 and vssd1 are VDD and VSS. The supplies enter at both ends of every
met5 strap, on the west and east core edges, where the chip's grid meets the
block. The sign-off configuration takes those 136 strap ends of each rail as
its sources; flow/power_sources.tcl writes them from the final database.

10.2 Static drop
----------------

The estimate takes the standard-cell power of the workload's full-load
window (92.9 mW, Integration Notes, section 8) and 6 mW for each SRAM,
146.9 mW in all, or 81.6 mA on each rail at 1.80 V, spread evenly over the
core. Each of the 68 met5 straps of a rail then carries 1.20 mA over
3735.66 um, fed at both ends. A strap has 0.0285 x 3735.66 / 1.60 = 66.5 ohm,
so its middle falls by I R / 8 = 10.0 mV. The met4 straps between two met5
straps carry under 9 uA over 27.2 um, and the met1 rails between two met4
straps under 1 uA over 27.14 um, which adds under 0.01 mV. The budget and
the figures are listed below.

==================== ================ ================ ================================
Rail                 Limit            Estimate         Measured (run 014)
==================== ================ ================ ================================
VDD                  54 mV (3%)       10.0 mV (0.55%)  9.5 mV (0.53%)
VSS                  54 mV (3%)       10.0 mV (0.55%)  9.2 mV (0.51%)
==================== ================ ================ ================================

The measured drop lies within 8% of the estimate. The block uses under a
fifth of its limit, which leaves the rest of a 3% share to the chip's grid
where the two drops add.

11. Clock tree
==============

11.1 core_clk
-------------

The core_clk pin is on the south edge below the channel between u_port2_ram_b
and u_port3_ram_a. A sky130_fd_sc_hd__clkbuf_16 at the pin drives the trunk
up that channel to a second clkbuf_16, the clock root, in the centre band.
The root net carries only the six regional gates (sky130_fd_sc_hd__sdlclkp_4,
u_gate_port0 to u_gate_port3, u_gate_dec and u_gate_rpt) and one more
clkbuf_16 for the always-on branch, which clocks the register bank's core
side, the synchronizers, the clock control and the six enable flip-flops.
These cells and the gates are placed by script and stay fixed. The trunk net
is routed on met3 and met4 at twice the width and spacing (the rule
clock_trunk_rule), and the tree builder gives the nets it builds below the
gates its own root rule. Below each gate, the tree builder builds and
balances the region's tree with a skew bound of 0.3 ns.

The budgets at ss_100C_1v60 are derived below. The trunk is two clkbuf_16
stages and about 900 um of wide wire, whose RC is under 10 ps, so its delay
is two buffer delays and the input slew, about 0.8 ns of the 1.2 ns limit.
The insertion delay of 3.5 ns then leaves 2.7 ns for the gate and the regional
tree, which reaches 6,181 sinks in DEC and 430 to 863 in the others. The
skew limit of 0.6 ns is split into the tree builder's 0.3 ns bound within a
region and 0.3 ns between regions, which the common trunk keeps small, since
every region starts at the same root net.

============================= ========== ========== ======================================
Figure at ss_100C_1v60        Limit      Budget     Measured (run 014)
============================= ========== ========== ======================================
Pin to each regional gate     1.2 ns     0.8 ns     0.829 to 0.831 ns
Gate and regional tree        none       2.7 ns     2.24 to 2.57 ns
Insertion delay, all regions  3.5 ns     3.5 ns     3.068 to 3.402 ns
Skew over all regions         0.6 ns     0.6 ns     0.334 ns
============================= ========== ========== ======================================

11.2 Regional enables
---------------------

Each enable flip-flop stands beside its gate at the root and is clocked from
the always-on branch, whose arrival is that of the region's registers (3.16
to 3.24 ns at ss in run 014) rather than the root's 0.83 ns. The enable then
reaches the gate through at most three cells, and the gate takes it at the
next rising edge at the root, 12.121 ns after the root edge of the launch
cycle. The path has 12.121 - (3.24 - 0.83) = 9.7 ns for the flip-flop's
clock-to-output, at most three cells and the gate's setup, so each enable is
taken within one cycle of the early clock at the root. A flip-flop on the
root net itself would start 2.4 ns earlier, but in scan shift the reset
bypass puts the enable flip-flops on the core_rst_n port paths, whose
registers must lie within 1.2 ns of the mean clock arrival, and that port
skew limit would fail. These figures are those of releases 1.0 and 1.1, and
section 13.1 gives the grade's.

11.3 rx_clk and reg_clk
-----------------------

Each rx_clk{p} gate (u_gate_rx0 to u_gate_rx3) stands 2 um inside the west
core edge at its clock pin, with its enable flip-flop on the ungated lane
clock beside it. The tree below the gate reaches the lane's 597 gated sinks
in its front end and FIFO, and seven sinks stay ungated. Lanes 0 and 3 enter
beside the outer bands, so their trees first run along the west channel to
the centre band. The reg_clk tree reaches the 88 sinks of the register port
in the south band below u_rng_ram, beside its pins. The figures are listed
below.

============================= ========== ======================================
Figure at ss_100C_1v60        Limit      Measured (run 014)
============================= ========== ======================================
rx_clk insertion delay        3.0 ns     1.733 to 2.425 ns
rx_clk skew                   0.5 ns     0.027 to 0.121 ns
reg_clk skew                  0.6 ns     0.033 ns
============================= ========== ======================================

12. RTL freeze
==============

The RTL is frozen at the tag rtl-freeze (commit 743c888). The die outline at the freeze is
3755.90 x 1890.40 um (7.100 mm2), with a core of 3735.66 x 1868.64 um at a
starting utilization of 45% and an aspect ratio of 2.00. After the freeze, an
RTL change needs a reason from a report, a review finding or a failing test,
and the same review as the plan. One change followed, in the lane front end
(section 3): the testbench run sd_low failed, because words sent while
rx{p}_sd was low were taken after a wake-up (Design Review, finding A1). It
adds two flip-flops to each lane and leaves the outline as it is.

Release 1.1 changes the RTL once more, for the two faults of the review of
release 1.0 (Design Review, section 5). The lane front end passes a pair of
code groups once its first group is whole, with a flag for the second
group, and a table request dropped by a register-side reset is withdrawn.
The released RTL stays as it is. The change is a patch that make applies to
a copy, and its layout is a functional ECO on the routed 1.0 database (run
016), which adds four flip-flops (one cut flag in each lane) and the spare
cells of section 9.6 and keeps the outline, the pins and every 1.0 cell in
place.

Release 2.0 keeps the released RTL of 1.0 under release/1.0, from which make
still builds 1.0 and, with the patch of ECO 1, release 1.1. Its own RTL is
that of 1.1 with the pipeline changes of section 13, which passed the review
of the 100 MHz grade plan (Design Review, section 6).

13. The 100 MHz grade (release 2.0)
===================================

Release 2.0 times core_clk at 9.99 ns and keeps every other target, the
outline, the pins and their order, and the supply entry points of release
1.1, so that a chip can take it in place of 1.1. Its design file, functional
and shift constraints, flow settings (flow/config_g100.mk and flow/g100/) and
sign-off settings (signoff/brx_g100.toml) are its own. Releases 1.0 and 1.1
keep theirs exactly, and the three share only supplies, SRAM, scan and
crossing settings (signoff/brx_shared.toml).

13.1 Clock and budgets
----------------------

The grade is timed at 9.99 ns rather than 10.000 ns. The testbench changes
core_rst_n 5.0 ns after a rising edge and its monitor samples on the falling
edge, which at exactly 10 ns fall in one time step, so a mid-traffic reset
would depend on event order (Design Review, finding G4). At 9.99 ns the reset
follows that edge by 5 ps.

The port budgets of the Interface Datasheet stay in nanoseconds: 6.0 ns on
mac_ready, dba_ready and mpcp_time, 5.5 ns on the MAC and DBA outputs, 6.4 ns
on the lanes and 10 ns on the register port. The inputs on core_clk now leave
9.99 - 6.0 - 0.36 = 3.63 ns for the path to the first register, which is why
mac_ready, dba_ready and mpcp_time reach registers only (section 5.1, 6 and
4.2).

The crossing bounds are derived again. A Gray-coded pointer must reach its
synchronizer with its bits less than one period of its launching clock apart,
so that at most one step is in flight. Crossings launched on core_clk are
bounded at 80% of its period, 7.992 ns, the share that release 1.0 used
(10.0 ns of 12.121 ns). Crossings launched on rx_clk (16 ns) and reg_clk
(20 ns) keep 10.0 ns, the limit of the specification, which is below 80% of
either period. The bounds on the resets and on rx{p}_sd stay at 10.0 ns. A
reset is asserted asynchronously and released through synchronizers, so its
bound only limits the assertion delay. The bound on rx{p}_sd counts the
lane's 6.4 ns input budget, so the pin-to-synchronizer path has at most
3.6 ns, less than one core cycle, and the wake-up still takes at most one
cycle for it (Interface Datasheet, section 6: 7 core cycles).

The regional enables keep their one-cycle check against the early clock at
the root. Each enable flip-flop is clocked from the always-on branch, which
reaches its sinks at 3.054 to 3.136 ns at ss_100C_1v60 (run 020), while the
gates see the root at 0.786 ns. The path then has 9.99 - (3.136 - 0.786) =
7.64 ns for the flip-flop's clock-to-output, at most three cells and the
gate's setup, which sign-off times as a clock-gating check on the routed
layout (run 020).

No path within one clock carries a multicycle or false-path exception in
either mode. The exceptions are the crossing bounds above, their hold
false paths between asynchronous clocks, and the shift mode's hold false
paths into the data inputs of crossing ends, which shift never selects.

13.2 Pipeline and latency
-------------------------

The RTL changes of the grade are stated in sections 4.2 (mpcp_time register
at the pins), 4.3 (buffer release), 5 (syndrome step stage and basis), 5.1
(MAC output registers) and 6 (the parser's transfer register, its split
sums and the DBA output register). The changes at the ports, measured by
the project's latency bench (tests/latency/, run 019) at one bit offset of
lane 0, are listed below. The Interface Datasheet, section 3, gives the times
over every bit offset and lane.

=========================================== ============ ============
Figure, core cycles                         Release 1.1  Release 2.0
=========================================== ============ ============
REPORT's last MAC beat to its DBA record    8            10
FEC frame, last code group to first beat    66 to 67     72 to 73
Plain frame, /T/ to first beat              41 to 42     46 to 47
Arrival sample after the start delimiter    17 to 18     19 to 20
=========================================== ============ ============

At one period and lane phase the grade adds 2 cycles to a beat of an FEC
frame (MAC output register and syndrome step stage), 1 to a beat of a plain
frame and 2 to the DBA record, and samples the arrival time one cycle
earlier. The decoder's rate stays at 8 bytes a cycle, and the wake-up and
the register access keep their cycle counts.

13.3 Floorplan and placement
----------------------------

The outline, both SRAM rows, the bands, the pins and their order, the grid
and the met5 strap ends on the west and east core edges are those of 1.1. A
flow step (flow/g100/release_pins.tcl) copies every signal pin shape from
the 1.1 layout, and the floorplan check holds each supply source of the
sign-off settings to a met5 strap end on the core edge. Inside the core the
grade changes the following, each for a reason found in its runs (run 020).

* u_rng_ram stands 29.90 um further east, so the channel west of it is
  80 um wide (50 um in 1.x). It carries the register port's crossing nets,
  the ranging table's write port and u_port3_ram_b's read address, and held
  24 of the 25 edges over capacity after global routing on the 1.1 netlist.
  The channel east of it keeps 60 um for the table's read address alone.
* Soft blockages keep 15 um beyond both ends of every SRAM channel free of
  cells. The SRAMs close met1 to met3, so wires along a row edge and wires
  entering a channel meet there.
* Global placement packs to 0.39 instead of 0.50 and looks at routes, so
  that the syndrome stage's wiring in the centre band spreads.
* Hold is repaired with a margin of 0.05 ns. With 0.10 ns, 173 of 245
  buffered endpoints met hold at every mode and corner without their
  buffers.

Global routing then ends with no overflow (1.0 ended 6 tracks over).

13.4 Spare cells
----------------

The spare clusters keep the mix of section 9.6 but stand where the registers
are. After global placement the registers are cut into parts of about 60, a
cluster is put at the allowed place nearest each part's centre, none within
60 um of an SRAM, and clusters are added until every register lies within
150 um of one, or within 50 um more than its own distance to an allowed
place. 222 clusters (3,330 cells) stand in the layout of run 020. The
farthest register of each unit from the centre of its nearest cluster is
listed below, with that register's own distance to an allowed place.

=================================== =========== ============ ============
Unit                                Registers   Farthest, um Floor, um
=================================== =========== ============ ============
Lane front ends                     400 each    79 to 105    0
Lane FIFOs                          228 each    65 to 112    0 to 66
Port buffers 0 to 3                 397 each    260 to 271   242 to 258
Decoder                             6,180       148          40
REPORT parser                       980         190          182
Register bank                       761         261          256
Clock control                       66          111          22
Read capture at the SRAMs           288         140          44
=================================== =========== ============ ============

The port buffers' far registers are their SRAM write registers, which
placement puts in the channels between the SRAMs, and the parser's and the
register bank's stand beside u_rng_ram. No allowed place lies within 150 um
of them.

The routed layout of release 2.0 is shown below, as ``make g100-pictures``
draws it from the final DEF (run 020).

.. image:: figures/brx_g100_routed.png
   :width: 700

13.5 Cells added after synthesis
--------------------------------

The cells that the layout adds to the synthesized netlist are counted by
cause in the final layout (make cell-causes, scripts/cell_causes.py) and
listed below for 1.0, 1.1 and 2.0 (runs 015, 016 and 020).

=============================================== ========= ========= =========
Cause                                           1.0       1.1       2.0
=============================================== ========= ========= =========
Spare cells                                     0         3,105     3,330
Scan (lockup latches)                           10        10        10
Clock tree                                      1,502     1,502     1,437
Design repair (slew, load, fanout, ports)       948       1,008     1,198
Timing repair (buffers, remapped gates)         15,313    15,259    18,295
Hold                                            221       221       207
Ties and antenna repair                         187       187       185
Functional ECO                                  0         276       0
Added in all                                    18,181    21,568    24,662
=============================================== ========= ========= =========

Timing repair is the largest share. Most of it comes from the repair passes
of timing-driven global placement, which the placer keeps as buffers on long
and heavily loaded nets (the smallest buffers and inverters, 10,088 of the
18,295). Keeping none of them gave 3,249 fewer cells on the grade but 0.1 ns
less setup slack and 4 edges of global-route overflow, so they stay. The
hold buffers fell from 321 to 207 with the smaller hold margin.

14. Power and area recovery (release 2.1)
=========================================

Release 2.1 is the 100 MHz grade with register-level clock gating and fewer
repair cells. At its ports it behaves cycle for cycle as release 2.0, and it
keeps 2.0's outline, pins, pin order, strap ends and port budgets, so that a
chip can take it in place of 2.0. Its RTL is the mainline; 2.0's RTL and
bench stand under release/2.0, from which make rebuilds 2.0. The settings of
2.1 are its own (flow/config_lp.mk, flow/lp/, signoff/brx_lp.toml, build
folder build/lp), and 2.0 reads none of them. Functional and shift
constraints are those of 2.0.

14.1 Clock gating
-----------------

Synthesis turns register enables into leaf clock gates below the six
regional and four lane gates. Each leaf gate is an sdlclkp_4 with 4 to 10
register bits behind it. Below 4 bits the gate's own clock pin (4.0 fF)
costs more than it saves. With a 0.22 ns edge at its clock pin, sdlclkp_4
drives its bank at ss_100C_1v60 in 0.365, 0.407 and 0.476 ns into 10, 20
and 40 fF; its output edge reaches 150 ps at 23.5 fF, and its delay 0.45 ns
at 32 fF (the kit's Liberty), so ten clock pins of 1.7 to 2.3 fF leave
about 87 um of wire within 0.45 ns. The tree builder puts one buffer below
most leaf gates, so a gate and that buffer take 0.605 ns at the median into
the bank (run 032). The regional enables keep their one flip-flop and at
most three gates.

Synthesis reads constraints of its own (constraints/brx_lp_synth.sdc), which
time each reset port to the clock of its domain instead of bounding it as a
crossing. Under the crossing bound every register that a reset clears counts
as untimed, and synthesis then infers no gate behind it. Layout and sign-off
keep the functional constraints.

The register bank and the clock control stay ungated. They run on the
ungated core_clk, and gating the event counters there took the tree's
insertion delay up by 0.3 to 0.5 ns at ss (run 024). Each event counter now
loads only on a step or a clear, with the same cycle behaviour, so that a
later release can gate it.

Synthesis ties each inferred gate's test enable low. After the scan swap the
layout joins every leaf gate's test enable to scan_en and removes the tie
cells left without loads, so that every gate is open in scan shift. The
enable check traces each test enable to scan_en, and the shift simulation
clocks all 16 chains through the gated flip-flops.

The leaf gates of the final layout are counted below by region, with the
registers behind them, as the clock report lists them (run 032). The lanes
and reg_clk have none.

==================== ========== =========
Region               Leaf gates Registers
==================== ========== =========
DEC                  618        5,582
PORT0 to PORT3       35 each    302 or 303
RPT                  90         817
All                  848        7,609
==================== ========== =========

14.2 Clock tree levels
----------------------

The core_clk insertion limit of 3.5 ns at ss is shared by the levels of the
tree as listed below, with the arrivals of release 2.0 (run 022), of the
first 2.1 layout (run 024) and of the 2.1 release layout (run 032) on their
routed layouts at ss_100C_1v60, extracted, without derates, in ns. A leaf
gate's row gives the time from its clock pin to the latest register of its
bank; a regional gate's rows count from its clock pin. The budgets of the
two lower levels describe the median path; the binding limit is the last
row, and the other levels have none of their own but the pin to gate.

==================================== ======== ============ ============ ============
Level, ss_100C_1v60                  Budget   2.0          2.1, run 024 2.1, run 032
==================================== ======== ============ ============ ============
Pin to regional gate (limit 1.2)     0.80     0.784-0.786  0.789        0.728-0.729
Regional gate to leaf gate clock pin 2.10     none         1.737-2.565  1.406-2.282
Leaf gate to its bank                0.60     none         0.352-1.092  0.357-1.097
Pin to flip-flop (limit 3.5)         3.50     2.828-3.240  3.261-3.812  2.973-3.431
==================================== ======== ============ ============ ============

The leaf level takes 0.535, 0.605 and 0.674 ns at the 10th percentile, the
median and the 90th percentile of the 848 gates (run 032): the gate and
the buffer that the builder puts below it. Its worst, 1.097 ns, belongs to
gates that the placer left far from compact banks; the builder gives those
gates their clock earliest, so that they are no latest registers.

The tree of release 2.1 is built as follows (runs 028 to 032):

* The trunk's three buffers from the core_clk pin to the root and the
  always-on branch are buf_16, where 2.0 has clkbuf_16 (0.05 ns less each at
  ss). The regional gates stand at the root as in 2.0.
* The tree builder takes buffers and inverters of one stage only. Its own
  choice took in bufinv and bufbuf cells of two and three stages, which
  took 0.38 to 0.50 ns a level on the long branches of run 024.
* The tree is built and read on 2.1's own clock wire figures
  (flow/lp/clock_rc.tcl): the platform's met3 and met4 figures scaled by
  1.11 in capacitance and 1.8 in resistance, calibrated to the max-rule
  extraction at ss. On them the tree step foretells the routed tree: the
  release layout read 2.871 to 3.367 ns at the tree step and 2.871 to 3.329
  ns routed, on the same reading without the port driver.
* A region whose earliest register lies more than 0.45 ns before the latest
  of core_clk on the estimate gets one cell between its regional gate and
  its tree (flow/lp/clock_balance.tcl): a clkbuf_8 for PORT0 and a clkbuf_4
  for PORT2 in the release layout.

Release 2.1 meets every clock target at all three corners: core_clk
insertion 3.431 ns at ss (1.864 ns at tt, 1.231 ns at ff) and skew 0.458 ns
(0.264, 0.174 ns), rx_clk insertion 2.566 ns at most with 0.113 ns of skew,
reg_clk skew 0.006 ns. Drawing leaf gates to their banks and splitting wide
banks (flow/lp/leaf_banks.tcl) was tried and made the trees later (run
030); so did a tree built by script below the regional gates
(flow/lp/clock_regions.tcl, run 031). Both stay off.

reg_clk and each lane's ungated net keep a tree. Where the tree builder
leaves such a net of ten registers or fewer without one, the tree step puts
a clock buffer at the centre of its registers.

14.3 Area recovery and hold
---------------------------

After timing repair on the built tree, a stage of the layout flow
(flow/lp/area_recovery.tcl) sizes gates down on paths with slack and lists
every repair cell left on a path with more than 1.0 ns of setup slack, a
tenth of the period, with its reason (build/lp/reports/area_recovery.rpt).
Taking those repeaters out was tried and did not pay: 12,813 went, design
repair put back all but 3,570 for slew and load, and the cell area rose by
8,791 um2. The hold repair margin is -0.001 ns. On the first 2.1 tree the
flow's hold after the routed ECO stage came within 4 ps of sign-off's
(+0.086 against +0.083 ns); on the release tree it came within 4 ps again
(+0.083 against +0.080 ns, run 032), so the margin stays. The hold cells
fell from 841 in the first trial to 371.

The cells added after synthesis are listed below by cause for 2.0 (run 022),
the first 2.1 layout (run 025) and the 2.1 release layout (run 032).

=============================================== ========= ========= =========
Cause                                           2.0       2.1, 025  2.1, 032
=============================================== ========= ========= =========
Spare cells                                     3,330     3,570     3,570
Scan (lockup latches)                           10        10        10
Clock tree                                      1,437     2,090     2,130
Design repair (slew, load, fanout, ports)       1,198     898       885
Timing repair (buffers, remapped gates)         18,295    16,322    15,848
Hold                                            207       443       371
Ties and antenna repair                         185       182       165
Added in all                                    24,662    23,515    22,979
=============================================== ========= ========= =========

14.4 Spare cells
----------------

The spare clusters keep the mix of section 9.6 and are placed by register
density as in section 13.4. 238 clusters (3,570 cells) stand in the 2.1
layout, the same in runs 025 and 032. The farthest register of each unit
from its nearest cluster is listed below, with that register's own
distance to an allowed place.

=================================== =========== ============ ============
Unit                                Registers   Farthest, um Floor, um
=================================== =========== ============ ============
Lane front ends                     400 each    80 to 129    0 to 132
Lane FIFOs                          228 each    63 to 87     0 to 40
Port buffers 0 to 3                 397 each    235 to 254   238 to 254
Decoder                             6,180       126          0
REPORT parser                       980         109          38
Register bank                       761         256          254
Clock control                       66          113          6
Read capture at the SRAMs           288         148          46
=================================== =========== ============ ============

The routed layout of release 2.1 is shown below, as ``make lp-pictures``
draws it from the final DEF (run 032).

.. image:: figures/brx_lp_routed.png
   :width: 700

15. Release 2.4
===============

Release 2.4 is release 2.3 with one more fault of the lane framer mended by
ECO 3 on the routed database of 2.3 (section 15.5). Release 2.3 mends three
faults of the 2.1 RTL, two of which release 2.2 carried, and is laid out
afresh on the settings of 2.1 with 2.1's outline, pins and pin order.
Release 2.2 mended the first two in metal alone on the 2.1 layout and was
not signed off (three nets of that change broke the edge limit). Its ECO
scripts stay in eco/ and run at commit b8306e6.

15.1 Discarded bytes of an aborted frame
----------------------------------------

The lane framer holds the second byte of each pair in carry, so an abort
can discard a held byte, and an FEC runt's last pair is never written. The
word that ends such a frame carries error flags as a data word does: bit 21
for the held byte (carry) or, in an FEC runt, the first byte of the last
pair, and bits 20 and 16 for the second byte of the pair ahead of the
delimiter. Only the abort for length (a /T/ or no delimiter after data byte
1673) leaves out bytes, those past data byte 1672. Every other abort counts
the held byte, data byte 1673 of a frame of the largest length included,
which 2.3 left out when a start delimiter or the fall of rx{p}_sd aborted
such a frame. The port buffer counts the flags of ABORT words, and of a
START that aborts an open frame, as of data and parity words.

15.2 Start delimiter chains
---------------------------

Inside a non-FEC frame the framer used to write two words in the lane cycle
of a /S/ abort (ABORT, then the new frame's START), while the lane queue
passes one word a cycle into the FIFO. Each abort left a word more in the
queue, which drained only in cycles in which the framer wrote nothing, so
after three aborts in a row the two words of the next frame's end found one
free slot, and the frame was dropped as if the FIFO were full. A start
delimiter that aborts an open frame, /S/ or S_FEC in any phase, is now
written as the new frame's START alone. The port buffer, which already
aborted an open frame on a START, counts the abort and the START's flags
(section 3).

15.3 Core reset at the register port
------------------------------------

The register port's handshake registers (the core-ready synchronizer,
request_level, reg_ack and reg_rdata) are reset by u_handshake_reset_sync, a
reset synchronizer on reg_clk whose input is the AND of the synchronized
register and core resets. The core reset's assertion therefore clears them
at once and reaches no input of a register that it does not hold in reset,
and the release comes two reg_clk edges after both resets have ended
(assertion handshake_release, and a crossing entry of its own). The launch
fields (request_write, request_addr and request_wdata) have no reset. A load
that a reset cuts short leaves request_level low, and the launch that sets
it loads them again in the same edge. In 2.2 the synchronized core reset
cleared the core-ready synchronizer directly, so its assertion changed
complete between reg_clk edges while the 34 registers that sample it were
out of reset.

15.4 Layout
-----------

The RTL of 2.3 is synthesized and laid out with 2.1's scripts and settings
in a build folder of its own (flow/config_r23.mk, GRADE r23). A first run of
those settings on nearly the same netlist built a core_clk tree whose latest
register arrived at 3.756 ns at ss_100C_1v60 with 0.747 ns of skew, against
the 3.431 ns and 0.458 ns of 2.1, because the tree builder's result depends
on where the registers and leaf gates stand. Every flip-flop and clock gate
that 2.1 also has therefore starts where 2.1's global placement put it, held
through both global placements and freed before placement repair
(flow/r23/seed_sinks.tcl). Leaf gates are matched by the registers they
clock, since synthesis numbers them. The logic and the new cells are placed
around them. The tree is then built on 2.1's sinks (run 038).

15.5 ECO 3
----------

The mend of release 2.4 is eco/brx_eco3.patch, a change of the framer's
held-byte term and the testbench cases that check it. The RTL, scripts and
layout of 2.3 stay as they are, and make applies the patch to a copy and
lays the change out as a stage on the routed database of 2.3
(eco/eco3.mk, GRADE r24). The patched RTL is synthesized with 2.3's script
and settings. Every register, clock gate and macro input cone of that
netlist is compared with 2.3's synthesis by simulation on random words, and
each pair found alike is proved equal by ABC, which leaves the 16 register
inputs that the patch changes: bit 21 of the four lane queue entries of each
lane, which holds the flag of the held byte. Their new cones are copied into
the routed database, and wherever a net of the routed design carries a
value of a new cone, proved equal, that net is used instead of a copy. The
new cells are placed next to the cells they connect to and legalized with
every other cell held in place, the cells of the old cones that nothing
else loads are removed, and only the touched nets are routed again. The
timing ECO of each mode follows, and the finishing steps of 2.3 write the
final database, the GDS and the views. The clock tree, outline and pins
stay those of 2.3, which the sign-off's frozen check holds (run 042).
