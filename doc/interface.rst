.. ---------------------------------------------------------------------------
.. interface.rst  Ports, protocols and registers of brx
.. ---------------------------------------------------------------------------

=================================
parnaiba-brx: Interface Datasheet
=================================

parnaiba-brx (top module ``brx``) receives four 1G-EPON upstream lanes, finds
and decodes their bursts, corrects RS(255,239) codewords and delivers Ethernet
frames to the MAC bridge. MPCP REPORT frames also update a ranging table and
produce records for the DBA engine. This document states everything that is
visible at the ports and registers. It is the reference for the testbench.

1. Ports
========

The ports are listed below by interface. All inputs are sampled and all
outputs change on the rising edge of the clock named in the table.

============================= ===== ========= =============================================
Port                          Dir   Clock     Function
============================= ===== ========= =============================================
core_clk                      in    -         Core clock, 100.1 MHz (82.5 MHz in 1.x)
core_rst_n                    in    async     Core reset, active low
rx_clk0 .. rx_clk3            in    -         Lane clocks, 62.5 MHz, from the SerDes
rx0_rst_n .. rx3_rst_n        in    async     Lane resets, active low
rx0_data .. rx3_data [19:0]   in    rx_clk{p} Two 10-bit code groups per cycle
rx0_sd .. rx3_sd              in    rx_clk{p} Signal detect of the lane
mac_valid                     out   core_clk  MAC stream beat valid
mac_ready                     in    core_clk  MAC bridge accepts the beat
mac_data [63:0]               out   core_clk  Eight bytes, lane 0 first
mac_be [7:0]                  out   core_clk  Byte enables
mac_sof, mac_eof              out   core_clk  First and last beat of a frame
mac_port [1:0]                out   core_clk  Port that received the frame
mac_llid [15:0]               out   core_clk  LLID field of the frame's preamble
mac_err                       out   core_clk  Frame error, valid with mac_eof
dba_valid                     out   core_clk  REPORT record valid
dba_ready                     in    core_clk  DBA engine accepts the record
dba_data [47:0]               out   core_clk  REPORT record
mpcp_time [31:0]              in    core_clk  Local MPCP time in 16 ns time quanta
reg_clk                       in    -         Register port clock, 50 MHz
reg_rst_n                     in    async     Register port reset, active low
reg_req                       in    reg_clk   Request
reg_write                     in    reg_clk   1 for a write, 0 for a read
reg_addr [11:0]               in    reg_clk   Word address
reg_wdata [31:0]              in    reg_clk   Write data
reg_ack                       out   reg_clk   Acknowledge
reg_rdata [31:0]              out   reg_clk   Read data, valid with reg_ack
scan_en                       in    -         Scan shift enable, 0 in function mode
scan_mode                     in    -         Scan mode, 0 in function mode
scan_in [15:0]                in    -         Scan chain inputs
scan_out [15:0]               out   -         Scan chain outputs
============================= ===== ========= =============================================

In function mode scan_en and scan_mode must be held at 0. scan_out is then
not defined and must be ignored.

2. Lane input
=============

2.1 Code groups and alignment
-----------------------------

The lane carries an 8b/10b stream at 1.25 Gbaud as in IEEE 802.3 clause 36.
Each rx_clk{p} cycle delivers 20 consecutive bits, rx{p}_data[19] first. A
code group is written abcdeifghj, with bit a first on the line. Code groups
may straddle two words, since the lane is not word aligned.

The front end searches for the comma of K28.5 (0011111 or 1100000 in bits a
to g) at every bit offset. While no frame is open, each comma found sets the
alignment so that the K28.5 becomes the first code group of an aligned pair,
except that a comma in the same two words as a /S/ that is first in its pair
keeps the alignment.
Alignment and running disparity are lost when rx{p}_sd is low. A code group
is errored when it is not in the 8b/10b table for the current running
disparity, and the value of its byte is not defined. The running disparity
then follows the received code group. On alignment the running disparity is
taken from the polarity of the comma. A code group that is not complete when
rx{p}_sd falls is not received, and neither are the first two words
(four code groups) after rx{p}_sd rises. A complete code group is received
even where the second group of its pair is not, so a frame whose last parity
byte or /T/ is complete when rx{p}_sd falls is closed normally. A code group is received correctly when
it decodes without error, under the current running disparity, as the
expected code group.

2.2 Bursts and framing
----------------------

A burst starts when rx{p}_sd rises. The lane then sends idle ordered sets
(/K28.5/D16.2/ or /K28.5/D5.6/) until the first frame. At least 16 idle
ordered sets (256 ns) must follow rx{p}_sd rising before the first start
delimiter, because the lane clock starts and the front end aligns in that
time. At least six idle ordered sets (12 code groups, the inter-frame gap)
must separate the last code group of a frame from the next start delimiter,
except a start delimiter that aborts an open frame.
A burst ends when rx{p}_sd falls.

The table below gives the code groups of the delimiters. Byte values follow
the usual naming (D16.2 is 0x50, K28.5 is 0xBC).

=============== ============================================= ==================
Delimiter       Code groups                                   Position
=============== ============================================= ==================
S_FEC           K28.5 D6.4 K28.5 K27.7                        First code group of an aligned pair
T_FEC           K29.7 K23.7 K28.5 D10.1 K29.7 K23.7           Directly after the last data byte
/S/             K27.7                                         First code group of an aligned pair
/T/ /R/         K29.7 K23.7                                   Directly after the last data byte
=============== ============================================= ==================

An FEC frame on the line is S_FEC, d data bytes, T_FEC, then the 16 parity
bytes of each codeword in codeword order, then one /R/ (K23.7) when d is odd,
then idle. A non-FEC frame is /S/, d data bytes, /T/, /R/, one more /R/ when d
is even, then idle. The data bytes are the seven bytes of the EPON preamble
that follow /S/, then the Ethernet frame from the destination address through
the FCS. Bytes 4 and 5 of the data carry the LLID, most significant byte
first. The block does not check the other preamble bytes or the preamble's
CRC-8.

S_FEC is recognised when at least 3 of its 4 code groups are received
correctly on an aligned pair boundary. T_FEC is recognised when at least 4 of
its 6 code groups are received correctly, at either position of a pair, while
an FEC frame collects data. The data of an FEC frame ends directly before the
recognised T_FEC. /S/ and /T/ are recognised only when received correctly.
Every control code group inside a frame that is not part of a recognised
delimiter is an errored data byte. A lone /T/ therefore does not end an FEC
frame, and a lone /S/ inside an FEC frame is an errored data byte. Such a
byte counts in CODE_ERRORS like any errored code group. In a non-FEC frame it
sets mac_err at the end of the frame. In an FEC frame it is one byte error of
its codeword, so mac_err is set only when that codeword is uncorrectable.

2.3 FEC encoding
----------------

The data of an FEC frame is split into c = ceil(d / 239) codewords. Codeword
k holds data bytes 239k to min(239k + 238, d - 1). Every codeword but the
last holds 239 data bytes, and the last holds m = d - 239 (c - 1) bytes and
is shortened. The code conventions are listed below.

======================= ====================================================
Item                    Convention
======================= ====================================================
Field                   GF(2^8), primitive polynomial x^8 + x^4 + x^3 + x^2 + 1
Primitive element       alpha = 0x02
Generator               g(x) = (x - alpha^0)(x - alpha^1) ... (x - alpha^15)
Codeword                c(x) = d(x) x^16 + (d(x) x^16 mod g(x))
Byte order              The first data byte is the coefficient of x^(n-1)
Parity order            Parity bytes follow as the coefficients of x^15 to x^0
Shortened codeword      n = m + 16, as if preceded by 239 - m zero bytes
Correction              Up to 8 byte errors in each codeword
======================= ====================================================

A codeword with more errors than can be corrected is uncorrectable. Its data
is delivered as received and the frame ends with mac_err set. As with any RS
decoder, a codeword with more than 8 errors can be miscorrected into another
valid codeword without notice.

2.4 Frame limits and aborts
---------------------------

The data of a frame may hold 8 to 1673 bytes (7 codewords of 239 bytes). A
frame is aborted, and never reaches the MAC stream, in the cases listed
below. Each abort counts in ABORTS of its port.

* rx{p}_sd falls while the frame is open (from its start delimiter to its
  last parity byte or /T/).
* rx{p}_rst_n is asserted, or the core holds the lane (section 7), while the
  frame is open.
* A new start delimiter is recognised while a frame is open. The new frame
  is then received normally. An S_FEC always counts, and a lone /S/ counts
  only inside a non-FEC frame.
* The data exceeds 1673 bytes.
* The frame ends with fewer than 8 data bytes.

A frame that loses words because the lane's queue to the core is full (while
core_clk is stopped, say) is aborted and counted once a word can pass again.
A frame whose start delimiter arrives while that queue is full is lost whole
and counted nowhere, because the counters run on core_clk and no word of the
frame reaches the core.

When core_clk stops, the front end still holds the last code groups received,
so a frame whose last code group arrived shortly before the stop is delivered
once core_clk runs again. The leads below are measured from the rx_clk{p}
edge that samples the word holding the frame's last code group to the last
core_clk edge before the stop, at 1 ns steps on every lane (run 037). A frame
whose last code group leads by more than the figure below is delivered. With
a smaller lead it may lose words, and is then aborted (see above). A negative
lead means that the last code group arrives after the last core_clk edge.

================================ ====================== ======================
Last code group                  core_clk 12.121 ns     core_clk 9.99 ns
================================ ====================== ======================
/T/ of a non-FEC frame           49 ns                  36 ns
Last parity byte of an FEC frame 1 ns                   -4 ns
================================ ====================== ======================

A frame for which the port's codeword buffer has no room is dropped whole and
counts in OVERFLOWS. The buffer holds 4 KB for each port (section 4.1 of the
Specification derives the space that each frame takes). A frame that is
dropped for want of buffer space and later aborted counts in OVERFLOWS only.

An aborted frame counts its errored code groups in CODE_ERRORS as a delivered
frame does, up to its abort. This includes the bytes that the abort
discards: the byte that the front end still holds when the abort comes (the
last data byte of a non-FEC frame, or the last parity byte of an FEC frame
of odd length), and for a frame that ends with fewer than 8 data bytes the
data bytes in the same code group pair as its end delimiter. Of a frame
aborted for its length, only the first 1672 data bytes count. Releases 2.0
and 2.1 leave the discarded bytes out.

3. MAC stream
=============

Frames leave on the MAC stream as beats of 8 bytes. A beat is transferred in
a core_clk cycle in which mac_valid and mac_ready are both high. While
mac_valid is high and mac_ready low, every output of the stream holds its
value. mac_valid may fall between the beats of a frame.

The frame delivered is the Ethernet frame, from the destination address
through the FCS, that is the data without its seven preamble bytes, with
every correctable codeword corrected and the parity removed. The FCS is
passed on and not checked. Byte j of the frame is in lane j mod 8 of beat
floor(j / 8), at mac_data[8i+7:8i] for lane i. mac_be has all bits set
except on the last beat, where bits 0 to (L-1) mod 8 are set for a frame of
L bytes. mac_sof marks the first beat and mac_eof the last, and a one-beat
frame has both. mac_port and mac_llid hold for the whole frame. mac_err is 0
except on the last beat, where it is 1 when an FEC frame held an
uncorrectable codeword or a non-FEC frame held an errored code group
(preamble bytes included). mac_llid is taken from data bytes 4 and 5 after
correction.

The frames of one port leave in the order in which they arrived. Frames of
different ports leave in the order in which their last code group reached the
core, and frames of several ports completed in the same core cycle leave in
ascending port order. Since the lanes are asynchronous to the core, the order
of two frames of different ports that end within 200 ns of each other is
free. When more than 168 complete frames wait in the four buffers, which FEC
frames of up to 64 data bytes and non-FEC frames of up to 80 allow, a frame that completes meanwhile
keeps its place within its port but may leave after later frames of
lower-numbered ports. The block passes at most one frame in 8 core cycles on
average, and frames that waited behind a long frame can leave 2 cycles apart.
While more frames complete than that, a port's frames can wait for as long as
lower-numbered ports keep completing frames, and those that find its buffer
full are dropped (section 2.4).

The first beat of a frame leaves within the times below, counted from the
rx_clk{p} edge that samples the word holding the frame's last code group (its
/T/ or last parity byte) to the core_clk edge that transfers the beat, with
mac_ready high and no other frame waiting. They hold over every bit offset,
lane phase and lane (all 20 offsets, both running disparities, 40 phases and
all four lanes, run 041), and for corrected bytes at any position. Corrected
bytes at the end of the data take longest.

=========================================== =================== ===================
Frame of 71 data bytes                      core_clk 12.121 ns  core_clk 9.99 ns
=========================================== =================== ===================
FEC, no byte corrected                      818 to 847 ns       705 to 732 ns
FEC, 8 bytes corrected in its codeword      1,218 to 1,308 ns   1,035 to 1,112 ns
Non-FEC                                     503 to 532 ns       445 to 472 ns
=========================================== =================== ===================

mac_ready may stay low for any time. Frames then wait in the codeword buffers,
and a frame that finds its buffer full is dropped (section 2.4). No frame is
ever cut short on the MAC stream, except by core_rst_n, which ends a frame in
progress without mac_eof.

4. REPORT processing
====================

Every frame delivered on the MAC stream is also parsed. A frame of at least
64 bytes whose bytes 12 and 13 are 0x88 0x08 and whose bytes 14 and 15 are
0x00 0x03 is an MPCP REPORT. Its fields are listed below (byte numbers count
from the destination address, multi-byte fields are most significant byte
first).

============ ============ ====================================================
Bytes        Field        Use
============ ============ ====================================================
16 to 19     Timestamp    Send time at the ONU, in time quanta
20           Queue sets   Not used (the first queue set is read)
21           Bitmap       Bit q set means that a report for queue q follows
22 onwards   Reports      One 16-bit report for each bit set, in queue order
============ ============ ====================================================

A REPORT is accepted when its frame ends with mac_err at 0 and its FCS is
correct (CRC-32 of IEEE 802.3 over bytes 0 to L-5, sent least significant
byte first in bytes L-4 to L-1). A rejected REPORT counts in REPORTS_BAD of
its port and changes nothing else. An accepted REPORT counts in REPORTS,
updates the ranging table and sends a DBA record, as follows.

4.1 Timestamp check and ranging table
-------------------------------------

mpcp_time is registered at the pins on core_clk. The arrival time of a frame
is that registered value in the core cycle in which the frame's start reaches
its port buffer, so it is the value that mpcp_time had one core cycle
earlier (in releases 1.0 and 1.1, the value of the same cycle). It lies
between 150 and 400 ns after the last code group of the frame's start
delimiter is at the pins. The round-trip
time is RTT = arrival time - timestamp, modulo 2^32. The REPORT has a
timestamp error when RTT is above RTT_MAX.

The ranging table has 512 entries, and entry port x 128 + LLID[6:0] belongs to
the REPORT. The upper LLID bits do not select the entry. Each entry has the
fields below.

====== ========= ============================================================
Bits   Field     Meaning
====== ========= ============================================================
31     VALID     An RTT has been stored
30:24  -         Stored as written by the register port, 0 otherwise
23:16  COUNT     Accepted REPORTs, modulo 256
15:0   RTT       Last round-trip time without a timestamp error
====== ========= ============================================================

An accepted REPORT reads its entry and writes it back with COUNT increased
by one. Without a timestamp error it also stores RTT[15:0] and sets VALID.
The REPORT has drift when VALID was set and RTT[15:0] and the stored RTT,
taken as unsigned numbers, differ by more than DRIFT_LIMIT. Drift is judged
for every accepted REPORT, with or without a timestamp error. Timestamp errors and drift
count in TS_ERRORS and DRIFT_EVENTS.

4.2 DBA records
---------------

Each accepted REPORT gives one record on the DBA stream, in the order of the
MAC stream. A record is transferred in a cycle with dba_valid and dba_ready
both high, and holds while dba_valid is high and dba_ready low. Its fields are
listed below.

====== ============ =========================================================
Bits   Field        Meaning
====== ============ =========================================================
47:46  PORT         Port of the frame
45:39  INDEX        LLID[6:0]
38     TS_ERROR     RTT above RTT_MAX
37     DRIFT        Drift against the stored RTT
36     FIRST        VALID was clear before this REPORT
35:32  QUEUES       Number of bits set in the bitmap
31:16  RTT          RTT[15:0]
15:0   REQUEST      Sum of the reports of the first queue set, 0xFFFF at most
====== ============ =========================================================

A REPORT's record is presented no earlier than 10 core cycles after the
cycle in which the REPORT's last beat is transferred on the MAC stream, and
exactly then when no records wait (8 cycles in releases 1.0 and 1.1).

Up to 8 records wait for the DBA engine. When dba_ready stays low and an
accepted REPORT finds 8 records waiting, its record is dropped and counts in
DBA_DROPS. A record that finds 8 waiting in a cycle in which one of them is
transferred is kept. The ranging table is updated all the same. The MAC stream is never
held for the DBA stream.

5. Register port
================

The register port works on reg_clk. The host raises reg_req with reg_write,
reg_addr and reg_wdata, and holds all four until the cycle in which reg_ack is
high. That cycle completes the access, and for a read reg_rdata holds the
data (it is 0 for a write). reg_ack is high for one cycle for each request,
unless a core reset cuts it short (section 7).
A new request may start in the next cycle. Outside the ranging table, every
request completes within 16 reg_clk cycles. An access to the ranging table can take longer: it
waits for the table's initialisation (section 7) and for a REPORT update in
progress. Outside the clearing, an access to the ranging table completes
within 14 reg_clk cycles (11 at a core_clk period of 9.99 ns), the most seen
in 40,000 accesses with REPORTs at line rate on every port (run 037).

Accesses and REPORT updates of the ranging table are carried out one at a
time, each read and write of an update together. A register access and a
REPORT update that are ready in the same core cycle are carried out update
first. So a REPORT update always starts from the value of the last completed
register write, and a register write made after an update replaces that
update's result.

5.1 Register map
----------------

The registers are listed below. Addresses are word addresses. Unlisted
addresses read 0 and ignore writes. Writes to read-only registers are
ignored. Every access is acknowledged.

=============== ============= ==== ========== ======================================
Address         Name          Type Reset      Function
=============== ============= ==== ========== ======================================
0x000           ID            RO   0x42525801 Block identifier
0x001           STATUS        RO   -          Initialisation, signal detect, regions
0x002           RTT_MAX       RW   0x0000FFFF Largest RTT without a timestamp error, bits 15:0
0x003           DRIFT_LIMIT   RW   0x00000008 Largest RTT change without drift, bits 15:0
0x010 + 8p + k  Port counters WC   0          Counter k of port p (table below)
0x030           DBA_DROPS     WC   0          DBA records dropped
0x031           TS_ERRORS     WC   0          Accepted REPORTs with a timestamp error
0x032           DRIFT_EVENTS  WC   0          Accepted REPORTs with drift
0x200 to 0x3FF  RANGING       RW   0          Ranging table entry (address - 0x200)
=============== ============= ==== ========== ======================================

STATUS holds the initialisation flag in bit 0 (1 while the ranging table is
being cleared), rx0_sd to rx3_sd as seen by the core in bits 4:1, and the
clock enables of regions PORT0 to PORT3, DEC and RPT in bits 10:5.

Bits 31:16 of RTT_MAX and DRIFT_LIMIT read 0 and ignore writes. Every counter
is 16 bits wide, reads 0 in bits 31:16, stops at 0xFFFF and is
cleared by any write (type WC). A read never clears a counter. When a write
clears a counter in the same cycle as an event, the event is lost. The port counters are listed below.

==== ================ =========================================================
k    Name             Counts
==== ================ =========================================================
0    FRAMES           Frames delivered on the MAC stream, with errors or not
1    CW_CORRECTED     Codewords with at least one corrected byte
2    CW_UNCORRECTABLE Uncorrectable codewords
3    ABORTS           Aborted frames (section 2.4)
4    OVERFLOWS        Frames dropped for want of buffer space
5    CODE_ERRORS      Errored code groups in the data and parity of open frames
6    REPORTS          Accepted REPORTs
7    REPORTS_BAD      REPORTs rejected for mac_err or a wrong FCS
==== ================ =========================================================

CODE_ERRORS counts the errored code groups of a frame whether or not the
frame is later aborted. Of a frame aborted for its length, the errored code
groups of its first 1672 data bytes are counted, and none after them.

6. Clock regions
================

The core clock reaches six regions through clock gates: the four port buffers
(PORT0 to PORT3), the decoder (DEC) and the REPORT parser with the ranging
table (RPT). The register bank and clock control run on the ungated core
clock. Each lane's logic runs on its own gated rx_clk{p}. A region's clock
runs while the condition in the table below holds, and may stop otherwise.

======== ======================================================================
Region   Clock runs while
======== ======================================================================
rx{p}    rx{p}_sd is high, a frame or abort marker is still being written, or
         the lane is held
PORT{p}  rx{p}_sd is high, its lane is busy or its lane FIFO is not empty, any of its frames is
         neither released nor aborted, or its lane is held
DEC      Any PORT region runs, a complete frame waits, or a stage or the MAC
         stream is busy
RPT      DEC runs, the parser holds a frame or an update, a DBA record waits,
         a register access to the ranging table is pending, or the table is
         being initialised
======== ======================================================================

The first clock edge of PORT{p} comes at most 7 core cycles after rx{p}_sd
rises at the pin. STATUS shows the enables. With no burst, no register
access and no DBA record waiting, every gated clock stops once every lane is
out of reset with its clock running. A held lane keeps PORT{p}, DEC and RPT
running.

7. Resets
=========

Each reset is asserted asynchronously and released through a synchronizer of
its own clock. What each reset does alone is stated below. No port accepts a
transfer while the logic behind it is in reset: reg_ack, mac_valid and
dba_valid stay low, and lane data is discarded.

core_rst_n
  Clears all core state, the counters and registers, and every frame in the
  buffers, which is lost without being counted. All four lanes are held
  (below) from the start of the reset until the ranging table has been
  cleared. After the reset ends, all 512 table entries are written to 0,
  which takes 512 core cycles, and STATUS bit 0 is 1 meanwhile. A register
  request made during the reset is completed after it (a ranging table
  access after the clearing). The register port's handshake is cleared with
  the reset: reg_ack falls as soon as core_rst_n falls, asynchronously to
  reg_clk, and is low at every reg_clk edge until the reset ends, so an
  acknowledge that is high when the reset starts is cut short. A request in
  progress when the reset starts, or whose acknowledge the reset cuts short,
  is carried out again after the reset, so a write can take effect twice.
  Releases 2.0 and 2.1 can still acknowledge an answer up to two reg_clk
  cycles into the reset, and release 2.2 at the first edge inside it.

rx{p}_rst_n
  Clears lane p's front end, so its alignment is lost, and holds the lane.
  The port aborts its open frame and counts it. Frames of the port that were
  complete before the reset are still delivered, and other ports are not
  disturbed.

reg_rst_n
  Clears the register port. reg_ack stays low. A request pending when the
  reset starts is dropped with no acknowledge, and if it is a write it may or
  may not take effect. A dropped access to the ranging table that is still
  waiting (for the clearing, say) is withdrawn, so the requests after the
  reset complete within the times of section 5. Core functions are not
  disturbed.

While a lane is held, its front end discards lane data and writes nothing,
and the core side of its FIFO takes nothing. Both sides of the lane FIFO are
cleared by a handshake: the core side first stops and aborts the open frame,
then the lane side clears its pointer, then the core side clears its own.
Both resets must therefore be released for the hold to end, and the lane
clock must run. After rx{p}_rst_n rises, the lane accepts every frame whose
start delimiter arrives more than 178 ns later (162 ns at a core_clk period
of 9.99 ns, run 037). A frame that arrives earlier may be lost, and is then
counted nowhere.

A hold reaches a frame some time after its code groups arrive, because they
pass the front end, the lane queue and the FIFO first. The windows below were
measured at 1 ns steps (testbench run windows, seed 1, run 037) and hold
within 28 ns either way, by the phases of the clocks. The last one scales with
the core_clk period, since the table's clearing takes 512 core cycles.

==================================================== ========= ========= ==============================
Event                                                12.121 ns 9.99 ns   Outcome inside the window
==================================================== ========= ========= ==============================
rx{p}_rst_n falls after a frame's last code group    226 ns    217 ns    Frame aborted and counted
rx{p}_rst_n falls after a frame's start delimiter    191 ns    187 ns    Frame lost, counted nowhere
Start delimiter after core_rst_n rises               6,251 ns  5,155 ns  Frame dropped, counted nowhere
==================================================== ========= ========= ==============================

Outside the first window the frame is delivered, and outside the second it is
aborted and counted. A core reset clears the counters, so a frame that it
aborts is lost without a count.

A request that the host holds while reg_rst_n or core_rst_n is low, or that
starts in the first cycle after either reset ends, is completed once both
sides are out of reset. No acknowledge is ever given for a request that the
host did not make.
