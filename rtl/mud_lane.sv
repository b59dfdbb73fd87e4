module mud_lane #(
  parameter int LANES = 8,
  parameter int LANE = 0
) (
  input  logic        clk,
  input  logic        rst_n,

  input  logic [12:0] broadcast_i,
  input  logic [12:0] broadcast_q,
  input  logic        control_valid,
  input  logic [$clog2(72 / LANES)-1:0] control_index,
  input  logic        control_first,
  input  logic        control_update,
  input  logic [2:0]  control_layer,
  input  logic        control_add,
  input  logic [2:0]  control_add_layer,

  input  logic [47:0] gram_entries,
  input  logic [31:0] matched_filter,

  output logic [17:0] residual_i,
  output logic [17:0] residual_q
);

  localparam int HALVES = 8 / LANES;
  localparam int INDEX_BITS = $clog2(72 / LANES);
  localparam int ENTRIES = 9 * HALVES;
  localparam int LANE_BITS = $clog2(LANES);

  logic owner;
  logic adder;

  // lane copy
  logic        copy_valid;
  logic [INDEX_BITS-1:0] copy_index;
  logic        copy_first;
  logic        copy_owner;
  logic        copy_adder;
  logic signed [12:0] copy_i;
  logic signed [12:0] copy_q;
  logic signed [11:0] gram_i;
  logic signed [11:0] gram_q;

  // product stage 1
  logic        product_valid;
  logic [INDEX_BITS-1:0] product_index;
  logic        product_first;
  logic        product_owner;
  logic        product_adder;
  logic signed [24:0] product_ii;
  logic signed [24:0] product_qq;
  logic signed [24:0] product_iq;
  logic signed [24:0] product_qi;

  // product stage 2
  logic        final_valid;
  logic [INDEX_BITS-1:0] final_index;
  logic        final_first;
  logic        final_owner;
  logic        final_add;
  logic signed [17:0] final_i;
  logic signed [17:0] final_q;
  logic signed [17:0] old_i;
  logic signed [17:0] old_q;
  logic signed [15:0] b_i;
  logic signed [15:0] b_q;

  logic [35:0] residual_file [ENTRIES];
  logic signed [24:0] difference_i;
  logic signed [24:0] difference_q;
  logic signed [19:0] sum_i;
  logic signed [19:0] sum_q;
  logic signed [17:0] next_i;
  logic signed [17:0] next_q;

  assign owner = control_update && (control_layer[LANE_BITS-1:0] == LANE_BITS'(LANE));
  assign adder = control_add && (control_add_layer[LANE_BITS-1:0] == LANE_BITS'(LANE));

  // distribution
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      copy_valid <= 1'b0;
      copy_owner <= 1'b0;
      copy_adder <= 1'b0;
    end else begin
      copy_valid <= control_valid;
      copy_owner <= owner;
      copy_adder <= adder;
    end
  end

  always_ff @(posedge clk) begin
    if (control_valid) begin
      copy_index <= control_index;
      copy_first <= control_first;
      copy_i <= broadcast_i;
      copy_q <= broadcast_q;
      if (HALVES == 2 && control_index >= INDEX_BITS'(9)) begin
        gram_i <= gram_entries[35:24];
        gram_q <= gram_entries[47:36];
      end else begin
        gram_i <= gram_entries[11:0];
        gram_q <= gram_entries[23:12];
      end
    end
  end

  // complex multiply
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      product_valid <= 1'b0;
      product_owner <= 1'b0;
      product_adder <= 1'b0;
    end else begin
      product_valid <= copy_valid;
      product_owner <= copy_owner;
      product_adder <= copy_adder;
    end
  end

  always_ff @(posedge clk) begin
    if (copy_valid) begin
      product_index <= copy_index;
      product_first <= copy_first;
      product_ii <= gram_i * copy_i;
      product_qq <= gram_q * copy_q;
      product_iq <= gram_i * copy_q;
      product_qi <= gram_q * copy_i;
    end
  end

  // final add and residual read
  assign difference_i = product_ii - product_qq;
  assign difference_q = product_iq + product_qi;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      final_valid <= 1'b0;
      final_owner <= 1'b0;
      final_add <= 1'b0;
    end else begin
      final_valid <= product_valid;
      final_owner <= product_owner;
      final_add <= product_adder;
    end
  end

  always_ff @(posedge clk) begin
    if (product_valid) begin
      final_index <= product_index;
      final_first <= product_first;
      final_i <= difference_i[24:7];
      final_q <= difference_q[24:7];
      old_i <= residual_file[product_index < INDEX_BITS'(ENTRIES) ? product_index : '0][17:0];
      old_q <= residual_file[product_index < INDEX_BITS'(ENTRIES) ? product_index : '0][35:18];
    end
  end

  // b of the lane's own layer
  always_ff @(posedge clk) begin
    if (product_adder) begin
      b_i <= matched_filter[15:0];
      b_q <= matched_filter[31:16];
    end
  end

  // subtract, add b, saturate
  assign sum_i = (final_first ? 20'sd0 : 20'(old_i)) - 20'(final_i) + (final_add ? 20'(b_i) : 20'sd0);
  assign sum_q = (final_first ? 20'sd0 : 20'(old_q)) - 20'(final_q) + (final_add ? 20'(b_q) : 20'sd0);
  assign next_i = (sum_i > 20'sd131071) ? 18'sd131071 : (sum_i < -20'sd131072) ? -18'sd131072 : sum_i[17:0];
  assign next_q = (sum_q > 20'sd131071) ? 18'sd131071 : (sum_q < -20'sd131072) ? -18'sd131072 : sum_q[17:0];

  always_ff @(posedge clk) begin
    if (final_valid) begin
      residual_file[final_index] <= {next_q, next_i};
    end
  end

  // lane output
  always_ff @(posedge clk) begin
    if (final_owner) begin
      residual_i <= next_i;
      residual_q <= next_q;
    end
  end

endmodule
