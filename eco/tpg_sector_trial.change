# Trial of the metal-only change, which keeps the function: the spare buffer spare_0_2_buf_4_0 goes between
# u_tables/_0172_ (the inv_1 u_tables/_0619_) and its one load, the D pin of hit_bin_distance[35]. Both pins stand
# about 285 um west of the buffer, in the channel between the two offset SRAMs. The nearer spare_0_1_buf_4_0 lies
# below g_bank[1].u_offset, and the router took each of its wires round the macro's east end (about 670 um).
connect spare_0_2_buf_4_0 A u_tables/_0172_
connect spare_0_2_buf_4_0 X u_tables/_0172__buffered
connect u_tables/hit_bin_distance[35]$_DFF_PN0_ D u_tables/_0172__buffered
