# CTRL[1], hold on write error, loaded like CTRL[0]
# The select is the write enable's complement, whose inverter can drive the branch to the
# cluster; the nor3 that makes the enable itself can't.
spare load mux2
join load/S u_ring_node._2817_/Y
join load/A0 u_ring_node.payload_low[1]$_DFFE_PP_/Q
join load/A1 @u_ring_node.hold_on_error
join load/X @u_ring_node.hold_next

spare hold dff
join hold/D @u_ring_node.hold_next
join hold/Q @u_ring_node.hold_on_error
join hold/RESET_B u_ring_node.frame_enable$_DFFE_PN0P_/RESET_B
clock hold/CLK ring_clk
chain hold ring_clk

# effective enable on frame_enable's load in the snapshot answer
spare flag nand3
join flag/A @u_ring_node.hold_on_error
join flag/B u_ring_node.write_error_copy$_DFFE_PN0P_/Q
join flag/C u_ring_node.status_fresh$_DFFE_PN0P_/Q
join flag/Y @u_ring_node.hold_clear

spare gate nand2
join gate/A u_ring_node.frame_enable$_DFFE_PN0P_/Q
join gate/B @u_ring_node.hold_clear
join gate/Y @u_ring_node.start_enable_n

spare enable inv
join enable/A @u_ring_node.start_enable_n
join enable/Y @u_ring_node.start_enable
move u_ring_node._1442_/B @u_ring_node.start_enable

# read-back of CTRL[1] into ring_out_data[1] for a read of address 0x00
spare select nor2
join select/A u_ring_node._2468_/Y
join select/B u_ring_node._2472_/Y
join select/Y @u_ring_node.control_read

spare merge aoi21
join merge/A1 @u_ring_node.hold_on_error
join merge/A2 @u_ring_node.control_read
join merge/Y @u_ring_node.read_bit1_n

spare read inv
join read/A @u_ring_node.read_bit1_n
split u_ring_node._2495_/X @u_ring_node.read_bit1 read/Y merge/B1 u_ring_node.ring_out_data[1]$_DFF_PN0_/D

# f1's loads on ring_in_valid's port buffer go behind a buffer
spare valid buf4
split input5071/X @ring_in_valid_late valid/X valid/A f1_u_ring_node__1476_/A f1_u_ring_node__2501_/A
