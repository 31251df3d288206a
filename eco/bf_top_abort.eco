# Abort framing fix of release 1.2.1, on the spares of release 1.2's routed top
#
# Stage-one samples are held out of the output FIFO while stage two owes it beats (interface, Overrun and
# aborts). The sequencer owes beats while its state is RUN or CLOSE, which is state[1] of its two-bit
# state, and while a point or a closing beat is in flight, which is in_flight not zero. A held sample counts as dropped: it sets the overflow status, and it
# starts dropping the rest of its line unless it is the line's last sample.
#
# gate NAME KIND SPARE PIN=REFERENCE ...  a free spare of KIND becomes gate NAME, with output net eco_NAME
# rewire PIN REFERENCE                    moves a pin of the start layout onto another net
# expect PIN REFERENCE                    stops the stage unless both are on one net in the start layout
# A reference INST/PIN means the net on that pin in the start layout, eco_NAME the output of gate NAME.
# The spares were chosen by the spare listing, nearest first, within the reach below (make eco-choose).
# the routed top of release 1.2, by the SHA-256 of its final.def
start a9c6aca6e8811ea8a9db0e6b87b930986f11ce4d2d43ac666fa19f44d9935eaf
reach 150
# lay no new wire on the top two metals, so that their masks and the vias to them stay as they are
keep_layers TopMetal1 TopMetal2

# the gate that forms the FIFO's stage-one sample valid from line_valid and not line_s2
expect _17822_/A u_s1_sum.line_s2$_DFFE_PP0P_/Q
expect _17822_/B_N u_s1_sum.line_valid$_DFF_PP0_/Q

# no beat in flight: in_flight[5:0] is zero, formed beside the in_flight registers
gate flight01     nor2_1  spare_g16_nor2_1_3 A=u_s2_seq.in_flight\[0\]$_DFF_PP0_/Q B=u_s2_seq.in_flight\[1\]$_DFF_PP0_/Q
gate flight23     nor2_1  spare_g16_nor2_1_2 A=u_s2_seq.in_flight\[2\]$_DFF_PP0_/Q B=u_s2_seq.in_flight\[3\]$_DFF_PP0_/Q
gate flight45     nor2_1  spare_g16_nor2_1_1 A=u_s2_seq.in_flight\[4\]$_DFF_PP0_/Q B=u_s2_seq.in_flight\[5\]$_DFF_PP0_/Q
gate flight0123   nand2_1 spare_g16_nand2_1_3 A=eco_flight01 B=eco_flight23
gate flight45_n   inv_1   spare_g16_inv_1_0 A=eco_flight45
gate none_flying  nor2_1  spare_g16_nor2_1_0 A=eco_flight0123 B=eco_flight45_n
# drive the 250 um towards the stage-one sum from a buffer beside the in_flight registers
gate none_flying_far buf_8 spare_g16_buf_8_0 A=eco_none_flying

# a stage-one sample is blocked while it goes to a slot, while the state is RUN or CLOSE, or while a beat
# is in flight: line_s2 | state[1] | !none_flying
gate direct_idle  nor2_1  spare_g07_nor2_1_0 A=u_s1_sum.line_s2$_DFFE_PP0P_/Q B=u_s2_seq.state\[1\]$_DFFE_PP0P_/Q
gate blocked      nand2_1 spare_g17_nand2_1_2 A=eco_none_flying_far B=eco_direct_idle
rewire _17822_/A eco_blocked

# a held sample: line_valid and blocked, but not for a slot
gate held_n       nand2_1 spare_g17_nand2_1_0 A=u_s1_sum.line_valid$_DFF_PP0_/Q B=eco_blocked
gate held         nor2_1  spare_g17_nor2_1_0 A=eco_held_n B=u_s1_sum.line_s2$_DFFE_PP0P_/Q

# the overflow status is also set by a held sample
gate overflow_n   nor2_1  spare_g17_nor2_1_3 A=u_out.fifo_ovf_set$_DFF_PP0_/D B=eco_held
gate overflow     inv_1   spare_g07_inv_1_3 A=eco_overflow_n
rewire u_out.fifo_ovf_set$_DFF_PP0_/D eco_overflow

# a held sample starts dropping its line, or ends the dropping if it is the line's last
gate last_n       inv_1   spare_g06_inv_1_3 A=u_s1_sum.line_last$_DFFE_PP0P_/Q
gate dropping     mux2_1  spare_g16_mux2_1_0 A0=u_out.dropping$_DFFE_PP0P_/D A1=eco_last_n S=eco_held
rewire u_out.dropping$_DFFE_PP0P_/D eco_dropping
