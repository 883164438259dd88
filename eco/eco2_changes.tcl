# ============================================================================
# eco2_changes.tcl   Change list of ECO 2 in spare cells
# ============================================================================

# eco_net NAME                 a new net
# eco_move INSTANCE PIN NET    the pin leaves its net (a tie net or a 2.0 net) for NET
# eco_drive INSTANCE PIN NET   a spare output, open in 2.0, drives NET
# Every other pin of the spare cells stays on its tie net.

# ----------------------------------------------------------------------------
# End of accumulation towards the fold
# ----------------------------------------------------------------------------

# accum_ended lies 500 um north of the fold's decode, so a spare buffer
# beside its flop takes the long wire off the control's paths
eco_net   eco2_accum_ended
eco_move  spare_12_buf_2_0   A   u_code_nco.accum_ended
eco_drive spare_12_buf_2_0   X   eco2_accum_ended

# ----------------------------------------------------------------------------
# Open visit closed by the end of accumulation
# ----------------------------------------------------------------------------

# track_open D = D(2.0) & ~accum_ended
eco_net   eco2_track_next_n
eco_net   eco2_track_next
eco_move  spare_7_inv_1_0    A   _23030_
eco_drive spare_7_inv_1_0    Y   eco2_track_next_n
eco_move  spare_7_nor2_1_0   A   eco2_track_next_n
eco_move  spare_7_nor2_1_0   B   eco2_accum_ended
eco_drive spare_7_nor2_1_0   Y   eco2_track_next
eco_move  u_fold.track_open\$_DFFE_PP0P_ D eco2_track_next

# decode_valid D = D(2.0) | (accum_ended & track_open)
eco_net   eco2_decode_next_n
eco_net   eco2_decode_next
eco_move  spare_7_a21oi_1_0  A1  eco2_accum_ended
eco_move  spare_7_a21oi_1_0  A2  u_fold.track_open
eco_move  spare_7_a21oi_1_0  B1  _02804_
eco_drive spare_7_a21oi_1_0  Y   eco2_decode_next_n
eco_move  spare_7_inv_1_1    A   eco2_decode_next_n
eco_drive spare_7_inv_1_1    Y   eco2_decode_next
eco_move  u_fold.decode_valid\$_DFF_PP0_ D eco2_decode_next

# ----------------------------------------------------------------------------
# ID bit 0 on a read of address 0
# ----------------------------------------------------------------------------

# _02405_ is the inverted bit 0 of the read multiplexer ahead of read_value[0]'s
# enable. Address 0 forces it low: ~field[1] & ~field[0] from their
# inverters, since field[1] already drives eight loads, and field[3:2] == 0
# from _00724_.
eco_net   eco2_low_bits_n
eco_net   eco2_high_bits_n
eco_net   eco2_address_zero
eco_net   eco2_read_bit0_n
eco_move  spare_13_nand2_1_0 A   _00711_
eco_move  spare_13_nand2_1_0 B   _00710_
eco_drive spare_13_nand2_1_0 Y   eco2_low_bits_n
eco_move  spare_13_inv_1_0   A   _00724_
eco_drive spare_13_inv_1_0   Y   eco2_high_bits_n
eco_move  spare_13_nor2_1_0  A   eco2_low_bits_n
eco_move  spare_13_nor2_1_0  B   eco2_high_bits_n
eco_drive spare_13_nor2_1_0  Y   eco2_address_zero
eco_move  spare_13_mux2_1_0  A0  _02405_
eco_move  spare_13_mux2_1_0  S   eco2_address_zero
eco_drive spare_13_mux2_1_0  X   eco2_read_bit0_n
eco_move  _25054_            A1  eco2_read_bit0_n
