.. ---------------------------------------------------------------------------
.. 000_first_synthesis.rst  Cell count by unit and the choice of P
.. ---------------------------------------------------------------------------

=================================
Run 000: First synthesis and size
=================================

The whole RTL was synthesized at full size with P = 8, the smallest value
that the requirements accept. The flat netlist of the flow (``make synth``,
slow corner, registers kept with their polarity) holds 60,142 cells and
579,147 um2 of standard cells, of which 11,946 are flip-flops and latches.
The nine SRAMs add 2,560,846 um2.

Each unit was also synthesized alone (``tools/unit_cells.sh``, slow corner,
no register keeping), which gives the split below. The sum of the units is
56,274 cells; the flat count is higher because every register is kept.

=================== ====== ========== ========== =================
Unit                Copies Cells each Cells      Plan estimate
=================== ====== ========== ========== =================
Lane front end      4      1,753      7,012      8,400
Lane FIFO           4      607        2,428      (in front end)
Port buffer         4      1,457      5,828      7,200
Read capture        9      36         324        (in port buffer)
Decoder scheduler   1      4,643      4,643      800
Syndrome stage      1      3,931      3,931      4,000
Key equation stage  1      10,107     10,107     7,500
Chien and Forney    1      6,858      6,858      6,500
Error queue         1      4,396      4,396      1,800
Output stage        1      3,381      3,381      2,000
REPORT parser       1      4,225      4,225      1,700
Register bank       1      3,332      3,332      2,000
Clock control       1      94         94         300
=================== ====== ========== ========== =================

The plan estimated 42,000 cells at P = 8 and planned the block at about
38,000. At P = 8 the block is already 58% above that, so P stays at 8 and the
planned size is corrected to about 60,000 cells in the documents. Nothing was
cut or added to move the count. The ceiling of 76,000 cells still holds.

The largest departures from the plan come from the completion-order queue of
the scheduler (168 entries, so that a port full of minimum frames never loses
its order), the error queue (ten codewords of eight corrections, held in
flip-flops), the key equation stage (the array works in the composite basis
and includes the scaling of the locator for the Chien start position) and
the REPORT parser's FCS logic, which the plan did not have.
