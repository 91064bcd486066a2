# Revision 2, 1 GHz top
#
# Each line moves one pin: connect INSTANCE PIN FROM_NET TO_NET. The stage
# checks that the pin is on FROM_NET before it moves it ("-" for a pin on
# no net). A line "net NAME" makes a new net.

# Power-good count's new lowest bit, on the south0 band's spare flop
# The flop keeps its clock, scan enable and chain links. Its next state is
# NOT(NOT power_good_ok OR phase), made as NAND2 then INV, and the five
# existing bits step on NOR(count[4], NOT phase).
net eco1_power_good_phase_n
net eco1_power_good_phase_next
net eco1_power_good_step
connect spare_south0_nand2_0 A spare_south0_low net2525
connect spare_south0_nand2_0 B spare_south0_low spare_south0_flop_scan_q
connect spare_south0_nand2_0 Y - eco1_power_good_phase_n
connect spare_south0_inv_0 A spare_south0_low eco1_power_good_phase_n
connect spare_south0_inv_0 Y - eco1_power_good_phase_next
connect spare_south0_flop D spare_south0_low eco1_power_good_phase_next
connect spare_south0_nor2_0 A spare_south0_low _2954_
connect spare_south0_nor2_0 B spare_south0_low spare_south0_flop_scan_q
connect spare_south0_nor2_0 Y - eco1_power_good_step

# Gate the count's carry into bit 0 and bit 1 with the step
connect u_power_ctrl._039_ A _0917_ eco1_power_good_step
connect u_power_ctrl._041_ A2 _0917_ eco1_power_good_step

# Take bit 4's carry from the gated carry out of bit 0
connect u_power_ctrl._052_ C u_power_ctrl._009_ u_power_ctrl._010_

# ID revision 2, on the spares nearest each bit
# Bit 0 now loads only when the ID is not read: load AND NOT read_id, made
# as NAND2 (an inverter of the load) then AOI21 (south0 band). Bit 1's load
# path has no slack for a spare on it at this grade, so the ID's one enters
# by its hold term instead, which arrives early: the term becomes reset_n
# AND (go ? read_id : bit 1), made by NAND2, INV and OAI21 (west column).
# With read_id the access is never refused, so go AND read_id is the load.
net eco1_rdata0_load_n
net eco1_rdata0_load
net eco1_rdata1_keep_n
net eco1_read_id_n
net eco1_rdata1_hold
connect spare_south0_nand2_1 A spare_south0_low u_regs._0115_
connect spare_south0_nand2_1 B spare_south0_low u_regs._0115_
connect spare_south0_nand2_1 Y - eco1_rdata0_load_n
connect spare_south0_aoi21_0 A1 spare_south0_low eco1_rdata0_load_n
connect spare_south0_aoi21_0 A2 spare_south0_low eco1_rdata0_load_n
connect spare_south0_aoi21_0 B spare_south0_low u_regs._0111_
connect spare_south0_aoi21_0 Y - eco1_rdata0_load
connect u_regs._0458_ B2 u_regs._0115_ eco1_rdata0_load
connect spare_west_nand2_0 A spare_west_low net3141
connect spare_west_nand2_0 B spare_west_low net826
connect spare_west_nand2_0 Y - eco1_rdata1_keep_n
connect spare_west_inv_0 A spare_west_low net3085
connect spare_west_inv_0 Y - eco1_read_id_n
connect spare_west_oai21_0 A1 spare_west_low net3141
connect spare_west_oai21_0 A2 spare_west_low eco1_read_id_n
connect spare_west_oai21_0 B spare_west_low eco1_rdata1_keep_n
connect spare_west_oai21_0 Y - eco1_rdata1_hold
connect u_regs._0474_ C1 net2685 net3314
connect u_regs._0474_ C2 net826 eco1_rdata1_hold

# Fourth beat of each partition's quad from the pixel in row bits 7:6
# Each gate reads the raw row bit 0 and the clamped row bit 1; they move to
# raw bit 6 and clamped bit 7.
connect u_tile_tracker._299_ B _1216_ _1222_
connect u_tile_tracker._299_ C net997 net1003
connect u_tile_tracker._301_ B _1710_ _1716_
connect u_tile_tracker._301_ C net1151 net1157
connect u_tile_tracker._303_ B _1467_ _1473_
connect u_tile_tracker._303_ C net1305 net1311
connect u_tile_tracker._305_ B _1953_ _1959_
connect u_tile_tracker._305_ C net1459 net1465
