// Bad case for the clip form check: release 1.4's gate sketch, written for true inputs, wired to
// the half-word register's QN nets as they are (n = ~d), with its tie-high inputs doubled from
// signals, on a pin that reads the complement. It fires on n = 0x800, which is +2047, and turns
// it into +2046, while -2048 passes unchanged, so the check must fail on those two values.
module clip_complement_pin (
  input  wire [11:0] n,
  output wire        y
);
  wire any_0_3, any_4_7, none_8_10, none_0_7, minimum;

  OR4x1_ASAP7_75t_L  clip_or_0_3   (.A(n[0]), .B(n[1]), .C(n[2]), .D(n[3]), .Y(any_0_3));
  OR4x1_ASAP7_75t_L  clip_or_4_7   (.A(n[4]), .B(n[5]), .C(n[6]), .D(n[7]), .Y(any_4_7));
  NOR3x1_ASAP7_75t_L clip_nor_8_10 (.A(n[8]), .B(n[9]), .C(n[10]), .Y(none_8_10));
  NOR2x1_ASAP7_75t_L clip_nor_0_7  (.A(any_0_3), .B(any_4_7), .Y(none_0_7));
  AND4x1_ASAP7_75t_L clip_minimum  (.A(n[11]), .B(none_0_7), .C(none_8_10), .D(none_8_10), .Y(minimum));
  AO21x1_ASAP7_75t_L clip_bit_0    (.A1(minimum), .A2(minimum), .B(n[0]), .Y(y));
endmodule
