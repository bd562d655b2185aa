.. ---------------------------------------------------------------------------
.. integration.rst  Notes for chip integration of brx
.. ---------------------------------------------------------------------------

==================================
parnaiba-brx: Integration Notes
==================================

1. Block
========

brx is hardened as one flat block in sky130hd and is placed four times on
the OLT chip, once for each quad of PON ports. Each copy is independent: it
has its own lanes, MAC and DBA streams, local time input and register port.
The figures below are those of the committed flow; the README names the run
that measured each.

The block's outline is listed below.

================== ===============================================
Item               Value
================== ===============================================
Die                3755.90 x 1890.40 um (7.100 mm2)
Core               3735.66 x 1868.64 um, 10.12 um and 10.88 um margins
Macros             Nine sky130_sram_2kbyte_1rw1r_32x512_8, R0 and MX
Signal layers      met1 to met4, pins on met2 (east, west) and met3
Supply layers      met1 rails, met4 and met5 straps
================== ===============================================

2. Pins
=======

The pins are grouped by interface on the sides listed below, so that the
block's data flow runs from west to east. Lane 0 is northmost.

=========================== ============== ==========================================
Interface                   Side           Notes
=========================== ============== ==========================================
Lanes 0 to 3                West           rx_clk{p} beside its own data and rx{p}_sd
MAC stream                  East, north    mac_ready with the stream
DBA stream, mpcp_time       East, south    dba_ready with the stream
Register port               South, east    reg_clk with its port
core_clk, core_rst_n        South, centre  Below the channel between u_port2_ram_b and u_port3_ram_a
Scan                        North          scan_in[i] and scan_out[i] for chain i
=========================== ============== ==========================================

3. Clocks and timing budgets
============================

The block expects the clocks and budgets of the Interface Datasheet. The lane
budgets count from rx_clk{p} at the block's pin, since the SerDes forwards
its clock with the data, so the chip must route each lane's clock and data
with matched delays. The budgets of the core_clk and reg_clk interfaces count
from the mean clock arrival at the block's registers, which the hand-off
Liberty views include. The chip's core_clk tree must therefore balance against
the block's insertion delay, which the Liberty views state for each corner.

All inputs are timed with a sky130_fd_sc_hd__buf_4 driver and all outputs with
a 30 fF load. The block's own crossings and asynchronous inputs (resets and
rx{p}_sd into the core) are bounded at 10 ns and need nothing from the chip.

4. Supplies
===========

VDD and VSS enter on the met5 straps at the west and east core edges. The
static drop inside the block, at 6 mW for each SRAM and the workload's power,
is held to 3% of each rail. The drop of the chip's own grid up to those strap
ends adds to it, so the chip's budget must leave room for the block's share.
The SRAMs' vccd1 and vssd1 are joined to VDD and VSS inside the block.

5. Test
=======

Sixteen scan chains run from scan_in[i] to scan_out[i], 736 or 737 flip-flops
each, with sky130_fd_sc_hd__dlxtn lockup latches where a chain changes clock.
In shift every clock runs at 25 MHz from the tester, scan_en and scan_mode
are 1, all clock gates are open and every synchronized reset follows its
pin. In function mode scan_en and scan_mode must be tied to 0.

6. Views
========

``make handoff`` writes the views listed below into build/brx/handoff/. Each
Liberty view was written in a session with only its own corner loaded.

=============================== ==============================================
File                            Contents
=============================== ==============================================
brx.gds                         Layout, SRAMs merged
brx.lef                         Abstract with pins and obstructions
brx.v                           Final netlist with scan
brx_CORNER.lib                  Timing view for ss_100C_1v60, tt_025C_1v80
                                and ff_n40C_1v95
brx_CORNER.spef                 Parasitics for each corner
brx_func.sdc, brx_shift.sdc     Constraints of each mode
=============================== ==============================================

7. Estimates
============

The SRAMs have a typical Liberty view only, and their read data leaves after
the falling edge of the clock. Every timing figure of a path that starts or
ends at an SRAM pin, and every power figure that includes the SRAMs, rests on
that view with a 10% derate and is an estimate.
