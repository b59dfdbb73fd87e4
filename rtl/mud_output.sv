module mud_output (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        control_valid,
  input  logic [2:0]  control_layer,
  input  logic [3:0]  control_entry,
  input  logic [15:0] recip,
  input  logic        flag,
  input  logic [7:0]  prior_var,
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

  // variance product, first factor
  logic        first_valid;
  logic [2:0]  first_layer;
  logic [3:0]  first_entry;
  logic        first_flag;
  logic [23:0] first_product;

  // second factor, estimate product
  logic        second_valid;
  logic [2:0]  second_layer;
  logic [3:0]  second_entry;
  logic        second_flag;
  logic [31:0] second_low;
  logic [31:0] second_high;
  logic signed [20:0] second_i;
  logic signed [20:0] second_q;

  logic [39:0] variance_total;
  logic [7:0]  variance;
  logic signed [20:0] rounded_i;
  logic signed [20:0] rounded_q;
  logic signed [14:0] scaled_i;
  logic signed [14:0] scaled_q;
  logic [11:0] result_i;
  logic [11:0] result_q;
  logic [31:0] half_word;
  logic [31:0] write_word;
  logic        write_odd;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      first_valid <= 1'b0;
      second_valid <= 1'b0;
    end else begin
      first_valid <= control_valid;
      second_valid <= first_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (control_valid) begin
      first_layer <= control_layer;
      first_entry <= control_entry;
      first_flag <= flag;
      first_product <= prior_var * recip;
    end
  end

  always_ff @(posedge clk) begin
    if (first_valid) begin
      second_layer <= first_layer;
      second_entry <= first_entry;
      second_flag <= first_flag;
      second_low <= first_product * noise_var[7:0];
      second_high <= first_product * noise_var[15:8];
      second_i <= $signed(estimate_i) * $signed({1'b0, gain});
      second_q <= $signed(estimate_q) * $signed({1'b0, gain});
    end
  end

  // variance rounding and limit
  assign variance_total = {second_high, 8'h00} + 40'(second_low) + 40'h0002000000;
  assign variance = second_flag ? 8'hFF : (|variance_total[39:34]) ? 8'hFF : variance_total[33:26];

  // estimate rounding and saturation
  assign rounded_i = second_i + (second_i[20] ? 21'sd31 : 21'sd32);
  assign rounded_q = second_q + (second_q[20] ? 21'sd31 : 21'sd32);
  assign scaled_i = rounded_i[20:6];
  assign scaled_q = rounded_q[20:6];
  assign result_i = (scaled_i > 15'sd2047) ? 12'h7FF : (scaled_i < -15'sd2048) ? 12'h800 : scaled_i[11:0];
  assign result_q = (scaled_q > 15'sd2047) ? 12'h7FF : (scaled_q < -15'sd2048) ? 12'h800 : scaled_q[11:0];
  assign half_word = {variance, result_q, result_i};

  // half-word results write
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      res_wen <= 1'b0;
      res_commit <= 1'b0;
    end else begin
      res_wen <= second_valid;
      res_commit <= res_wen && res_waddr[1:0] == 2'd3 && write_odd;
    end
  end

  always_ff @(posedge clk) begin
    if (second_valid) begin
      res_waddr <= {second_entry, second_layer[2:1]};
      write_word <= half_word;
      write_odd <= second_layer[0];
    end
  end

  assign res_wdata = {write_word, write_word};
  assign res_wmask = {{32{write_odd}}, {32{!write_odd}}};

endmodule
