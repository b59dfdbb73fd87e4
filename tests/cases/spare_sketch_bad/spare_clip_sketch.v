// Bad case of the sizing sketch's evaluation: the sketch of flow/spare_clip_sketch.v with the
// AND4 reading d[10] in place of the sign bit, so that -2048 goes out unchanged. The evaluation
// must fail on input 0x800.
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
  AND4x1_ASAP7_75t_L clip_minimum  (.A(d[10]), .B(none_0_7), .C(none_8_10), .D(tie_hi), .Y(minimum));
  AO21x1_ASAP7_75t_L clip_bit_0    (.A1(minimum), .A2(tie_hi), .B(d[0]), .Y(q[0]));

  assign q[11:1] = d[11:1];
endmodule
