module mud (clk, rst_n, ring_clk, ring_rst_n, data, result);
  input clk;
  input rst_n;
  input ring_clk;
  input ring_rst_n;
  input data;
  output result;

  wire high;
  wire first_n;
  wire first;
  wire second_n;
  wire synchronized;
  wire next;
  wire result_n;
  wire ring_first_n;
  wire ring_first;
  wire ring_second_n;

  TIEHIx1_ASAP7_75t_L tie (.H(high));

  DFFASRHQNx1_ASAP7_75t_L first_stage (.CLK(clk), .D(high), .QN(first_n), .RESETN(rst_n), .SETN(high));
  INVx1_ASAP7_75t_L first_inverter (.A(first_n), .Y(first));
  DFFASRHQNx1_ASAP7_75t_L second_stage (.CLK(clk), .D(first), .QN(second_n), .RESETN(rst_n), .SETN(high));
  INVx1_ASAP7_75t_L second_inverter (.A(second_n), .Y(synchronized));
  AND2x2_ASAP7_75t_L reset_gate (.A(synchronized), .B(data), .Y(next));
  DFFHQNx1_ASAP7_75t_L control (.CLK(clk), .D(next), .QN(result_n));
  INVx1_ASAP7_75t_L result_inverter (.A(result_n), .Y(result));

  DFFHQNx1_ASAP7_75t_L ring_first_stage (.CLK(ring_clk), .D(ring_rst_n), .QN(ring_first_n));
  INVx1_ASAP7_75t_L ring_inverter (.A(ring_first_n), .Y(ring_first));
  DFFHQNx1_ASAP7_75t_L ring_second_stage (.CLK(ring_clk), .D(ring_first), .QN(ring_second_n));
endmodule
