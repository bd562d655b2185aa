# ---------------------------------------------------------------------------
# eco2_test.edits  Synthetic edit list for the splice on the 2.1 layout
# ---------------------------------------------------------------------------
# Ten spare gates in clusters 100, 60 and 170. Inputs go to nearby signal
# nets, outputs feed the next spare, and two loads each of _032449_ and
# _032212_ move to a spare's output, so that those nets lose pins.

# Cluster 100
create eco2_a_nand_y
create eco2_a_inv_y
create eco2_a_buf_x
connect spare_100_7_nand2_1 A _032477_
connect spare_100_7_nand2_1 B net13221
connect spare_100_7_nand2_1 Y eco2_a_nand_y
connect spare_100_11_inv_1 A eco2_a_nand_y
connect spare_100_11_inv_1 Y eco2_a_inv_y
connect _072837_ A eco2_a_inv_y
connect _071665_ A2 eco2_a_inv_y
connect spare_100_14_buf_2 A _032445_
connect spare_100_14_buf_2 X eco2_a_buf_x
connect spare_100_8_nand2_1 A eco2_a_buf_x
connect spare_100_8_nand2_1 B _039367_

# Cluster 60
create eco2_b_inv_y
create eco2_b_buf_x
connect spare_60_11_inv_1 A g_port\[3\].u_buffer.parity_address\[0\]
connect spare_60_11_inv_1 Y eco2_b_inv_y
connect spare_60_14_buf_2 A eco2_b_inv_y
connect spare_60_14_buf_2 X eco2_b_buf_x
connect spare_60_7_nand2_1 A eco2_b_buf_x
connect spare_60_7_nand2_1 B net5681

# Cluster 170
create eco2_c_nand_y
create eco2_c_inv_y
connect spare_170_7_nand2_1 A u_decoder.u_scheduler.issue_last_bytes\[1\]
connect spare_170_7_nand2_1 B net10944
connect spare_170_7_nand2_1 Y eco2_c_nand_y
connect spare_170_11_inv_1 A eco2_c_nand_y
connect spare_170_11_inv_1 Y eco2_c_inv_y
connect _071442_ B eco2_c_inv_y
connect rebuffer6703 A eco2_c_inv_y
connect spare_170_14_buf_2 A _032243_
