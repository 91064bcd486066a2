# Revision 2, 800 MHz top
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
connect spare_south0_nand2_0 A spare_south0_low _2958_
connect spare_south0_nand2_0 B spare_south0_low spare_south0_flop_scan_q
connect spare_south0_nand2_0 Y - eco1_power_good_phase_n
connect spare_south0_inv_0 A spare_south0_low eco1_power_good_phase_n
connect spare_south0_inv_0 Y - eco1_power_good_phase_next
connect spare_south0_flop D spare_south0_low eco1_power_good_phase_next
connect spare_south0_nor2_0 A spare_south0_low _2959_
connect spare_south0_nor2_0 B spare_south0_low spare_south0_flop_scan_q
connect spare_south0_nor2_0 Y - eco1_power_good_step

# Gate the count's carry into bit 0 and bit 1 with the step
connect u_power_ctrl._043_ A _0917_ eco1_power_good_step
connect u_power_ctrl._045_ A2 _0917_ eco1_power_good_step

# Take bit 4's carry from the gated carry out of bit 0
connect remap3207 C u_power_ctrl._010_ u_power_ctrl._011_

# ID revision 2, on the west column's spares
# The ID's ones already come from t = load AND read_id. Bit 0 now loads with
# load XOR t, which is load AND NOT read_id, and bit 1 takes its old next
# value OR t, made as NOR2 then INV.
net eco1_rdata0_load
net eco1_rdata1_next_n
net eco1_rdata1_next
connect spare_west_xor2_0 A spare_west_low u_regs._0118_
connect spare_west_xor2_0 B spare_west_low u_regs._0229_
connect spare_west_xor2_0 Y - eco1_rdata0_load
connect u_regs._0462_ B2 u_regs._0118_ eco1_rdata0_load
connect spare_west_nor2_0 A spare_west_low u_regs._0141_
connect spare_west_nor2_0 B spare_west_low u_regs._0229_
connect spare_west_nor2_0 Y - eco1_rdata1_next_n
connect spare_west_inv_0 A spare_west_low eco1_rdata1_next_n
connect spare_west_inv_0 Y - eco1_rdata1_next
connect u_regs.axi_rdata[1]$_SDFFE_PP0P_ D u_regs._0141_ eco1_rdata1_next

# Fourth beat of each partition's quad from the pixel in row bits 7:6
# Each gate reads the raw row bit 0 and the clamped row bit 1; they move to
# raw bit 6 and clamped bit 7.
connect u_tile_tracker._304_ B _1216_ _1222_
connect u_tile_tracker._304_ C net997 net1003
connect remap3211 E _1710_ _1716_
connect remap3211 D net1151 net1157
connect u_tile_tracker._308_ B _1467_ _1473_
connect u_tile_tracker._308_ C net1305 net1311
connect u_tile_tracker._310_ B _1953_ _1959_
connect u_tile_tracker._310_ C net1459 net1465
