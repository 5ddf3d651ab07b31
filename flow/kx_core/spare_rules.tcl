# Spare cell rules
# Every standard-cell site must have both halves of a group within reach (Manhattan, to each half's
# centre). Lattice points that land within the merge distance of a group already placed are served by it.
set ::spare(reach) 150.0
set ::spare(merge) 75.0
set ::spare(sample) 10.0
set ::spare(clock) clk
set ::spare(tie_master) sg13g2_tielo
set ::spare(tie_pin) L_LO
set ::spare(tie_fanout) 8
# A group is placed as two halves, so that it fits the narrow channels beside the SRAMs. Each half has
# its own ties.
set ::spare(halves) {
  {flop sg13g2_sdfrbpq_1 1 delay sg13g2_dlygate4sd3_1 2}
  {nand2 sg13g2_nand2_1 2 nor2 sg13g2_nor2_1 2 a21oi sg13g2_a21oi_1 1 inv sg13g2_inv_1 3 mux2 sg13g2_mux2_1 1
   buf sg13g2_buf_2 1}
}

# Revision field: one sg13g2_tiehi and one sg13g2_tielo for each bit
set ::spare(revision_pattern) {^u_regs/u_revision\S*g_bit\\?\[(\d+)\\?\]}
set ::spare(revision_bits) 8
