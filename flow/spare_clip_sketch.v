// Gate sketch of the spare cells' sizing case: the symmetric clip of one 12-bit two's-complement
// estimate field of the results port, which sends -2048 out as -2047 and every other value as it
// is. It uses only masters of the spare groups. The field's sign bit and an all-zero test of its
// eleven lower bits find -2048; the clipped field differs from it in bit 0 alone. A later change
// takes one copy for each of the four estimate fields of a beat. The second input of the AND-OR
// is held by the group's TIEHI. scripts/spare_sizing.py evaluates the sketch over all 4,096
// inputs and counts its gates against the groups.
module spare_clip_field (
  input  wire [11:0] d,
  input  wire        tie_hi,
  output wire [11:0] q
);
  wire any_0_3, any_4_7, none_8_10, none_0_7, minimum;

  OR4x1_ASAP7_75t_L  clip_or_0_3   (.A(d[0]), .B(d[1]), .C(d[2]), .D(d[3]), .Y(any_0_3));
  OR4x1_ASAP7_75t_L  clip_or_4_7   (.A(d[4]), .B(d[5]), .C(d[6]), .D(d[7]), .Y(any_4_7));
  NOR3x1_ASAP7_75t_L clip_nor_8_10 (.A(d[8]), .B(d[9]), .C(d[10]), .Y(none_8_10));
  NOR2x1_ASAP7_75t_L clip_nor_0_7  (.A(any_0_3), .B(any_4_7), .Y(none_0_7));
  AND4x1_ASAP7_75t_L clip_minimum  (.A(d[11]), .B(none_0_7), .C(none_8_10), .D(tie_hi), .Y(minimum));
  AO21x1_ASAP7_75t_L clip_bit_0    (.A1(minimum), .A2(tie_hi), .B(d[0]), .Y(q[0]));

  assign q[11:1] = d[11:1];
endmodule
