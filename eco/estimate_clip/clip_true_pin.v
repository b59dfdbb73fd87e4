// Symmetric clip of one 12-bit estimate field, as wired to the layout of release 1.4: the inputs
// are the half-word register's QN nets (n = ~d), and the output drives write-register
// multiplexer pins that read the true bit 0. Bit 0 goes high when bit 11 is set and bits 10 to 1
// are clear, so 0x800 leaves as 0x801; bits 11 to 1 keep their own paths. Every input of every
// gate takes a signal, doubled where the function needs fewer, so no input stays on a tie net.
module clip_true_pin (
  input  wire [11:0] n,
  output wire        y
);
  wire ones_1_4, some_5_7, some_8_9, some_10_1, zeros_10_1, not_zeros, minimum, d0;

  AND4x1_ASAP7_75t_L  clip_and_1_4   (.A(n[1]), .B(n[2]), .C(n[3]), .D(n[4]), .Y(ones_1_4));
  NAND3x1_ASAP7_75t_L clip_nand_5_7  (.A(n[5]), .B(n[6]), .C(n[7]), .Y(some_5_7));
  NAND2x1_ASAP7_75t_L clip_nand_8_9  (.A(n[8]), .B(n[9]), .Y(some_8_9));
  NAND2x1_ASAP7_75t_L clip_nand_10_1 (.A(n[10]), .B(ones_1_4), .Y(some_10_1));
  NOR3x1_ASAP7_75t_L  clip_zeros     (.A(some_5_7), .B(some_8_9), .C(some_10_1), .Y(zeros_10_1));
  INVx1_ASAP7_75t_L   clip_not_zeros (.A(zeros_10_1), .Y(not_zeros));
  NOR2x1_ASAP7_75t_L  clip_minimum   (.A(n[11]), .B(not_zeros), .Y(minimum));
  INVx1_ASAP7_75t_L   clip_d0        (.A(n[0]), .Y(d0));
  OR4x1_ASAP7_75t_L   clip_bit_0     (.A(d0), .B(minimum), .C(minimum), .D(minimum), .Y(y));
endmodule
