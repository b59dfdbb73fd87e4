module mud_output (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        control_valid,
  input  logic [2:0]  control_layer,
  input  logic [3:0]  control_entry,
  input  logic [15:0] recip,
  input  logic        flag,
  input  logic [11:0] estimate_i,
  input  logic [11:0] estimate_q,

  input  logic [15:0] noise_var,
  input  logic [7:0]  gain,

  output logic        res_wen,
  output logic [5:0]  res_waddr,
  output logic [63:0] res_wdata,
  output logic [63:0] res_wmask,
  output logic        res_commit
);

  // local configuration
  // The applied configuration changes only while no subcarrier is in flight, so a copy one cycle
  // late is always equal to it when a result passes.
  logic [15:0] applied_noise_var;
  logic [7:0]  applied_gain;

  always_ff @(posedge clk) begin
    applied_noise_var <= noise_var;
    applied_gain <= gain;
  end

  // input registers
  // The estimate is written a cycle after the control, so it joins the product stage directly.
  logic        take_valid;
  logic [2:0]  take_layer;
  logic [3:0]  take_entry;
  logic        take_flag;
  logic [15:0] take_recip;

  // reciprocal, aligned with the estimate product
  logic        first_valid;
  logic [2:0]  first_layer;
  logic [3:0]  first_entry;
  logic        first_flag;
  logic [15:0] first_recip;
  logic signed [20:0] first_i;
  logic signed [20:0] first_q;

  // noise variance in four digits, estimate rounding
  logic        digit_valid;
  logic [2:0]  digit_layer;
  logic [3:0]  digit_entry;
  logic        digit_flag;
  logic [19:0] digit_product [4];
  logic [11:0] digit_i;
  logic [11:0] digit_q;

  // halves of the variance product
  logic        half_valid;
  logic [2:0]  half_layer;
  logic [3:0]  half_entry;
  logic        half_flag;
  logic [24:0] half_low;
  logic [24:0] half_high;
  logic [11:0] half_i;
  logic [11:0] half_q;

  logic signed [20:0] rounded_i;
  logic signed [20:0] rounded_q;
  logic signed [14:0] scaled_i;
  logic signed [14:0] scaled_q;
  logic [11:0] result_i;
  logic [11:0] result_q;
  logic [33:0] variance_total;
  logic [7:0]  variance;
  logic [31:0] write_word;
  logic        write_odd;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      take_valid <= 1'b0;
      first_valid <= 1'b0;
      digit_valid <= 1'b0;
      half_valid <= 1'b0;
    end else begin
      take_valid <= control_valid;
      first_valid <= take_valid;
      digit_valid <= first_valid;
      half_valid <= digit_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (control_valid) begin
      take_layer <= control_layer;
      take_entry <= control_entry;
      take_flag <= flag;
      take_recip <= recip;
    end
  end

  always_ff @(posedge clk) begin
    if (take_valid) begin
      first_layer <= take_layer;
      first_entry <= take_entry;
      first_flag <= take_flag;
      first_recip <= take_recip;
      first_i <= $signed(estimate_i) * $signed({1'b0, applied_gain});
      first_q <= $signed(estimate_q) * $signed({1'b0, applied_gain});
    end
  end

  // estimate rounding and saturation
  assign rounded_i = first_i + (first_i[20] ? 21'sd31 : 21'sd32);
  assign rounded_q = first_q + (first_q[20] ? 21'sd31 : 21'sd32);
  assign scaled_i = rounded_i[20:6];
  assign scaled_q = rounded_q[20:6];
  assign result_i = (scaled_i > 15'sd2047) ? 12'h7FF : (scaled_i < -15'sd2048) ? 12'h800 : scaled_i[11:0];
  assign result_q = (scaled_q > 15'sd2047) ? 12'h7FF : (scaled_q < -15'sd2048) ? 12'h800 : scaled_q[11:0];

  always_ff @(posedge clk) begin
    if (first_valid) begin
      digit_layer <= first_layer;
      digit_entry <= first_entry;
      digit_flag <= first_flag;
      for (int digit = 0; digit < 4; digit++) begin
        digit_product[digit] <= first_recip * applied_noise_var[4 * digit +: 4];
      end
      digit_i <= result_i;
      digit_q <= result_q;
    end
  end

  // The rounding constant 2^17 joins the low half.
  always_ff @(posedge clk) begin
    if (digit_valid) begin
      half_layer <= digit_layer;
      half_entry <= digit_entry;
      half_flag <= digit_flag;
      half_low <= 25'(digit_product[0]) + {1'b0, digit_product[1], 4'h0} + 25'h0020000;
      half_high <= 25'(digit_product[2]) + {1'b0, digit_product[3], 4'h0};
      half_i <= digit_i;
      half_q <= digit_q;
    end
  end

  // variance limit and floor: VO = max(1, usat_8((NV x Q + 2^17) >> 18)), or 255 for a flagged diagonal
  assign variance_total = {1'b0, half_high, 8'h00} + 34'(half_low);
  assign variance = half_flag ? 8'hFF : (|variance_total[33:26]) ? 8'hFF : (|variance_total[25:19]) ? variance_total[25:18] : 8'h01;

  // symmetric estimate range: -2048 leaves as -2047
  function automatic logic [11:0] clip(input logic [11:0] estimate);
    return (estimate == 12'h800) ? 12'h801 : estimate;
  endfunction

  // half-word results write
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      res_wen <= 1'b0;
      res_commit <= 1'b0;
    end else begin
      res_wen <= half_valid;
      res_commit <= res_wen && res_waddr[1:0] == 2'd3 && write_odd;
    end
  end

  always_ff @(posedge clk) begin
    if (half_valid) begin
      res_waddr <= {half_entry, half_layer[2:1]};
      write_word <= {variance, clip(half_q), clip(half_i)};
      write_odd <= half_layer[0];
    end
  end

  assign res_wdata = {write_word, write_word};
  assign res_wmask = {{32{write_odd}}, {32{!write_odd}}};

endmodule
