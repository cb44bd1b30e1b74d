# Outside control on the compact derivative's spare cells
#
# The synthesized change, mapped by hand onto the spare masters. Each signal of the routed
# block is found from a register or from a pin path through its logic, and the ECO may take
# a buffered copy of it that lies nearer the spare that reads it.

# Address register, inverted outputs
signal address_n0 qn u_ring_node.address[0]
signal address_n1 qn u_ring_node.address[1]
signal address_n2 qn u_ring_node.address[2]
signal address_n3 qn u_ring_node.address[3]
signal address_n4 qn u_ring_node.address[4]
signal address_n5 qn u_ring_node.address[5]
signal address_n6 qn u_ring_node.address[6]

# Commit decode inputs
signal data_write path u_ring_node.commit_request D {OA211x2 A1} {AND5x1 C}
signal address7 path u_ring_node.commit_request D {OA211x2 A1} {AND5x1 D}

# Ring data and reset
signal byte0_n qn u_ring_node.byte_data[0]
signal ring_reset path u_ring_node.staging_compare[0] D {AO21x1 A2} {AO21x1 B}

# Commit handshake and core reset
signal load path u_commit.pending_compare[0] D {OAI22x1 B1} {OR2x2 B}
signal load_n qn u_commit.load
signal apply_n qn u_commit.apply
signal core_reset path u_commit.pending_compare[0] D {OAI22x1 B1} {OR2x2 A}

# Contained bits of the CMP register, as the BLEND register takes them now
signal contained0 net u_back.g_lane[0].u_blend.in_cascade D
signal contained1 net u_back.g_lane[1].u_blend.in_cascade D

# Write to 0x81
gate spare_c13_nand0 address_6_or_5 {A address_n6 B address_n5}
gate spare_c13_nand1 address_4_or_3 {A address_n4 B address_n3}
gate spare_c13_aoi0 address_2_or_1 {A1 address_n2 A2 address_n1}
gate spare_c13_nor1 address_6_to_3_clear {A address_6_or_5 B address_4_or_3}
gate spare_c27_nor0 address_2_to_0_one {A address_2_or_1 B address_n0}
gate spare_c19_nand0 address_not_81 {A address_6_to_3_clear B address_2_to_0_one}
gate spare_c19_nand1 write_not_high {A data_write B address7}
gate spare_c19_aoi0 control_write {A1 address_not_81 A2 address_not_81 B1 write_not_high B2 write_not_high}
gate spare_c13_inv0 control_write_n {A control_write}

# Staging copy, cleared by the ring reset
gate spare_c13_mux0 staging_control_next_n {A1 control_write A2 byte0_n B1 control_write_n B2 staging_control_n}
gate spare_c13_nor0 staging_control_next {A staging_control_next_n B ring_reset}
flop spare_c13_flop0 staging_control ring_clk staging_control_next

# Pending copy, loaded at the copy and cleared by the core reset
gate spare_c19_mux0 pending_control_next_n {A1 load A2 staging_control_n B1 load_n B2 pending_control_n}
gate spare_c19_nor0 pending_control_next {A pending_control_next_n B core_reset}
flop spare_c19_flop0 pending_control clk pending_control_next

# Active copy, loaded at apply and cleared by the core reset
gate spare_c19_inv0 apply {A apply_n}
gate spare_c27_mux0 active_control_next_n {A1 apply A2 pending_control_n B1 apply_n B2 active_control_n}
gate spare_c19_nor1 active_control_next {A active_control_next_n B core_reset}
flop spare_c19_flop1 active_control clk active_control_next

# Active copy to the lanes
# The lanes' BLEND registers lie 60 and 170 um from the commit logic, further than the
# flop can drive within the slew limit, so spare buffers repeat the bit on the way.
gate spare_c19_buf0 active_control_n_lane1 {A active_control_n}
gate spare_c19_buf1 active_control_n_middle {A active_control_n}
gate spare_c20_buf0 active_control_n_lane0 {A active_control_n_middle}

# BLEND register of each lane: an outside fragment is taken as contained when outside is 1
gate spare_c30_inv0 contained0_n {A contained0}
gate spare_c30_nand0 blend_contained0 {A contained0_n B active_control_n_lane0}
rewire u_back.g_lane[0].u_blend.in_cascade D blend_contained0
gate spare_c08_inv0 contained1_n {A contained1}
gate spare_c08_nand0 blend_contained1 {A contained1_n B active_control_n_lane1}
rewire u_back.g_lane[1].u_blend.in_cascade D blend_contained1
