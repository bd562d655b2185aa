.. ---------------------------------------------------------------------------
.. 011_rng_south_row.rst  u_rng_ram in the south row, outer bands resized
.. ---------------------------------------------------------------------------

=============================================
Run 011: u_rng_ram in the South Row (Adopted)
=============================================

1. Cause
========

In the floorplan of run 008, u_rng_ram stood at the east end of the centre
band, between the decoder and the MAC pins on the east edge. Every wire from
the centre band to the north-east corner passed the 87 by 46 um pinch between
u_port1_ram_b and u_rng_ram, where the write face of u_rng_ram and the
east-face pins of u_port1_ram_b also end, and placement filled the pinch with
the error queue. Global routing ended 30 tracks over on 30 gcell edges, and its
tightest area (2967.0, 1173.0) to (2994.6, 1200.6) um lay in the pinch at
114% of what detailed routing can fill. The final congestion report lists 27
of the edges, 21 in the pinch and 6 at the south mouth of the channel between
u_port0_ram_a and u_port0_ram_b. The layout tool's own lines for this run
and for the attempts below are quoted in Run Log Excerpts, section 1.

The placed picture of run 008 also shows the outer bands nearly empty. Of
about 738,000 um2 of placed cells, 5,400 um2 stood in the north band and
73,500 um2 in the south band, among them the flip-flops of the port 3 front
end, FIFO and writer and part of the scheduler. The lane 0 front end and the writers of ports 0 and 1 stood in the
centre band, so their lane pins and write data reached the north band
through the west channel and the SRAM channels.

2. Changes
==========

Three floorplans were built from the floorplan stage on and judged at global
route against run 008. The adopted one (attempt C) differs from run 008 in
``flow/macro_place.tcl`` and ``flow/io_pins.tcl`` as follows.

* u_rng_ram is a fifth column of the south row, in R0 like the rest of the
  row, 50.14 um east of u_port3_ram_b. Its read edge faces the centre band
  and its write edge the register port. The centre band now reaches the east
  core edge. The 90.16 um between u_rng_ram and the core edge is a channel
  under soft blockages, with windows in front of the east-face pins.
* The MAC pins take the east edge above the middle of the centre band, and
  the DBA and local-time pins the edge below it, because the output stage and
  the REPORT parser both stand in the centre band.
* Each outer band holds the 12 um row cut, the 20 um driver windows and the
  plan's units of that band (the writers of its SRAMs, and the lane front
  end with its FIFO) at the placement density of 0.50 along the 2,912.4 um of
  the four port columns. Only flip-flops keep their unit's name in the flat
  netlist, so the units' area is their flip-flops' area times the netlist's
  ratio of cell area to flip-flop area (2.00), about 78,030 um2 for each
  band. This gives 85.6 um, and on the row grid the south and north bands
  are 84.68 and 84.02 um instead of 257.18 and 256.52 um. The centre band
  grows from 521.86 to 866.86 um.

3. Attempts
===========

Attempt A moved u_rng_ram and the east pins only. The pinch was gone, but
placement moved the port 3 chain out of the south band, so that lane 3 and
the write data of port 2 shared the channel between u_port2_ram_a and
u_port2_ram_b. The first global route was short of tracks on 981 edges and
was routed again with the upper layers off their tracks, and the pass after
the first repair overflowed that channel over its whole length, on 457
edges. Detailed routing closed it without violations, with 36.1% of the wire
off the tracks against 8.6% in run 008.

Attempt B added the band sizes and held the flip-flops of each band's units
(1,419 in each band) in their band with placement regions, so that the north
band would get its planned logic. The units went there, but their other nets
(FIFO to writer, release and frame-done to the scheduler, counters, the
port clocks) then crossed every channel. The placed wire length rose from
3.49 to 6.33 m, and global routing stopped with an error, with 35.8% of the
die above what detailed routing can fill and 2770% near the north end of the
channel between u_port0_ram_a and u_port0_ram_b.

The lane pins did not draw the lane 0 and lane 3 front ends into the outer
bands in any of the floorplans. Attempt C kept the band sizes of B without
the regions and was adopted.

The attempts are compared below at global route. Cell areas are by cell
origin in the placed design.

=================================== ============ ============ ============== ============
Figure                              Run 008      A            B              C
=================================== ============ ============ ============== ============
Overflow (tracks, gcell edges)      30, 30       17, 17       stopped        0, 0
Overflow after the repair passes    36 and 34    457 and 287  stopped        0 and 0
Setup slack (ns)                    0.905        1.231        not timed      0.970
Hold slack (ns)                     0.109        0.116        not timed      0.100
Wire length (m)                     5.668        5.524        10.456         5.441
Placed wire length (m)              3.486        3.398        6.327          3.345
Cells in the south band (um2)       73,538       26,039       64,190         9,321
Cells in the north band (um2)       5,390        2,904        57,674         1,587
=================================== ============ ============ ============== ============

4. Result
=========

Attempt C was run through detailed routing, the ECO and the final stage.
Global routing and its repair passes end with no edge over the adjusted
capacity. The tightest area, (1683.6, 759.0) to (1711.2, 786.6) um at 114%,
lies in the centre band, and 0.5% of the die is above 100%.

The sign-off run on the final layout (``--only slack,electrical``) passed::

    PASS  electrical   19 of 19 items passed, 211 s
    PASS  slack        48 of 48 items passed, 212 s
    figures: period_ns=12.121 setup_slack_ns=1.0715 hold_slack_ns=0.069332

The figures of runs 008 and 011 are compared below. Clock figures are from
``flow/clock_figures.tcl`` on the extracted final database, at ss_100C_1v60
without derates.

======================================= ============== ==============
Figure                                  Run 008        Run 011
======================================= ============== ==============
Global-route overflow (tracks, edges)   30, 30         0, 0
Share of the die above 100%             0.9%           0.5%
Setup slack at global route (ns)        0.905          0.970
Hold slack at global route (ns)         0.109          0.100
Hold buffers at global route            96             106
Global-route wire length (um)           5,667,670      5,440,517
Detailed-route wire length (um)         4,205,220      4,039,767
Wire off the tracks                     8.6%           9.2%
Router violations                       0              0
ECO functional setup before ECO (ns)    0.912          1.091
ECO functional hold before ECO (ns)     0.136          0.072
ECO shift hold before ECO (ns)          -0.243         -0.495
ECO shift hold after ECO (ns)           0.132          0.097
Sign-off setup slack (ns)               1.053          1.072
Sign-off hold slack (ns)                0.129          0.069
core_clk insertion delay (ns)           2.95 to 3.25   3.01 to 3.33
core_clk skew (ns)                      0.299          0.320
Pin to regional gate (ns)               0.81           0.79
Logic cells in the final layout         75,916         75,640
======================================= ============== ==============

The floorplan check passes on the placed design (70 items), and its test
fails it on three bad copies: u_port0_ram_a in R0, u_rng_ram back at the
east end of the centre band, and a south band of 20 um. It also fails the
placement of run 008, on the orientation and position of u_rng_ram, the
centre band, and the missing keep-out west of u_rng_ram, which the check
takes for a row of its own. The early
sign-off run passed its five checks, the clock report met its 17 targets at
all three corners, and the supply feed points written from the final
database equal the 274 points of the sign-off configuration.

5. Open
=======

* Only the slack and electrical checks of the sign-off were run on this
  layout. The sign-off of run 010 does not cover it, and the full run, with
  drc, lvs, antenna, ir, power and record, is still to be made.
* The sign-off hold slack falls from 0.129 to 0.069 ns. The worst check is
  removal at ff_n40C_1v95 in the functional mode, from the lane 2 reset
  synchronizer to the lane 2 framer's counter. The functional ECO found
  nothing to repair, since every slack was positive.
* The outer bands still hold little logic. Placement keeps the lane 0 and
  lane 3 front ends and every writer in the centre band, so the write data
  still climb the SRAM channels, and the plan's contents of the outer bands
  are not met.
* The equivalence, scan, reset, enable and power checks were not run on the
  new final layout.
* The congestion maps that were read are placement estimates (RUDY) drawn
  by OpenROAD's viewer from the placed DEF, with the overflow edges of the
  congestion reports marked on them. They are not a figure of the router.
