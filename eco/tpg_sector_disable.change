# Channel disable of release 2.2: each lane's tag_valid register takes valid && !offset[offset_parity][15]. The four
# read data registers of offset bit 15 stand at the east end of the offset banks, 30 to 50 um from the cluster
# spare_0_2, which gives all six cells. Lane 0 reads port A of both banks and lane 1 port B; the lane's bank select
# is hit_offset_parity, at the same stage as the read data. A net written INSTANCE:PIN is the one on that pin
# in the start database.

# LANE 0
connect spare_0_2_mux2_2_0 A0 u_tables/g_bank[0].u_offset/a_dout_q[15]$_DFF_PN0_:Q
connect spare_0_2_mux2_2_0 A1 u_tables/g_bank[1].u_offset/a_dout_q[15]$_DFF_PN0_:Q
connect spare_0_2_mux2_2_0 S u_tables/hit_offset_parity[0]$_DFF_PN0_:Q
connect spare_0_2_mux2_2_0 X u_tagger0/disabled
connect spare_0_2_inv_2_0 A u_tables/hit_valid[0]$_DFF_PN0_:Q
connect spare_0_2_inv_2_0 Y u_tagger0/valid_n
connect spare_0_2_nor2_2_0 A u_tagger0/valid_n
connect spare_0_2_nor2_2_0 B u_tagger0/disabled
connect spare_0_2_nor2_2_0 Y u_tagger0/tag_valid_next
connect u_tagger0/tag_valid$_DFF_PN0_ D u_tagger0/tag_valid_next

# LANE 1
connect spare_0_2_mux2_2_1 A0 u_tables/g_bank[0].u_offset/b_dout_q[15]$_DFF_PN0_:Q
connect spare_0_2_mux2_2_1 A1 u_tables/g_bank[1].u_offset/b_dout_q[15]$_DFF_PN0_:Q
connect spare_0_2_mux2_2_1 S u_tables/hit_offset_parity[1]$_DFF_PN0_:Q
connect spare_0_2_mux2_2_1 X u_tagger1/disabled
connect spare_0_2_inv_2_1 A u_tables/hit_valid[1]$_DFF_PN0_:Q
connect spare_0_2_inv_2_1 Y u_tagger1/valid_n
connect spare_0_2_nor2_2_1 A u_tagger1/valid_n
connect spare_0_2_nor2_2_1 B u_tagger1/disabled
connect spare_0_2_nor2_2_1 Y u_tagger1/tag_valid_next
connect u_tagger1/tag_valid$_DFF_PN0_ D u_tagger1/tag_valid_next
