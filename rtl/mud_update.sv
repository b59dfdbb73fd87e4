module mud_update #(
  parameter int LANES = 8
) (
  input  logic              clk,
  input  logic              rst_n,

  input  logic [LANES-1:0][17:0] lane_residual_i,
  input  logic [LANES-1:0][17:0] lane_residual_q,

  input  logic              control_update,
  input  logic              control_mean,
  input  logic              control_output,
  input  logic [2:0]        control_layer,
  input  logic [$clog2(72 / LANES)-1:0] control_index,

  input  logic              matched_filter_load,
  input  logic [63:0]       matched_filter_data,
  input  logic              prior_load,
  input  logic [63:0]       prior_data,

  output logic [31:0]       matched_filter,
  output logic [12:0]       broadcast_i,
  output logic [12:0]       broadcast_q,
  output logic [11:0]       estimate_i,
  output logic [11:0]       estimate_q,
  output logic [15:0]       output_recip,
  output logic              output_flag
);

  localparam int HALVES = 8 / LANES;
  localparam int LANE_BITS = $clog2(LANES);
  localparam int INDEX_BITS = $clog2(72 / LANES);

  // read data registers
  logic [48:0] mf_word;
  logic [16:0] recip_delay_1;
  logic [16:0] recip_delay_2;
  logic [39:0] prior_word;

  // update input
  logic              input_update;
  logic              input_mean;
  logic              input_output;
  logic [2:0]        input_layer;
  logic [INDEX_BITS-1:0] input_index;
  logic signed [17:0] input_i;
  logic signed [17:0] input_q;
  logic [16:0]       input_recip;

  // scale stage 1
  logic              scale_update;
  logic              scale_mean;
  logic              scale_output;
  logic [2:0]        scale_layer;
  logic [INDEX_BITS-1:0] scale_index;
  logic signed [25:0] scale_low_i;
  logic signed [25:0] scale_high_i;
  logic signed [25:0] scale_low_q;
  logic signed [25:0] scale_high_q;
  logic              scale_negative_i;
  logic              scale_negative_q;
  logic [16:0]       scale_recip;

  // scale stage 2
  logic              round_update;
  logic              round_mean;
  logic              round_output;
  logic [2:0]        round_layer;
  logic [INDEX_BITS-1:0] round_index;
  logic signed [15:0] round_change_i;
  logic signed [15:0] round_change_q;
  logic signed [11:0] round_old_i;
  logic signed [11:0] round_old_q;
  logic [16:0]       round_recip;

  // update result
  logic              result_update;
  logic              result_mean;
  logic              result_output;
  logic [2:0]        result_layer;
  logic [INDEX_BITS-1:0] result_index;
  logic signed [12:0] result_change_i;
  logic signed [12:0] result_change_q;
  logic [11:0]       result_sum_i;
  logic [11:0]       result_sum_q;
  logic              result_over_i;
  logic              result_over_q;
  logic              result_under_i;
  logic              result_under_q;
  logic [11:0]       result_high_i;
  logic [11:0]       result_high_q;
  logic signed [12:0] result_low_i;
  logic signed [12:0] result_low_q;
  logic [16:0]       result_recip;

  logic [23:0] estimate_file [72];
  logic [3:0]  scale_slot;
  logic [3:0]  result_slot;
  logic        result_second;
  logic [6:0]  estimate_read_index;
  logic [6:0]  estimate_write_index;

  logic signed [17:0] selected_i;
  logic signed [17:0] selected_q;
  logic signed [33:0] total_i;
  logic signed [33:0] total_q;
  logic signed [33:0] rounding_i;
  logic signed [33:0] rounding_q;
  logic signed [12:0] clipped_i;
  logic signed [12:0] clipped_q;
  logic signed [13:0] sum_i;
  logic signed [13:0] sum_q;
  logic signed [12:0] change_i;
  logic signed [12:0] change_q;
  logic [11:0] new_i;
  logic [11:0] new_q;
  logic [19:0] prior_entry;
  logic [11:0] mean_i;
  logic [11:0] mean_q;
  logic        fresh;
  logic [12:0] fresh_i;
  logic [12:0] fresh_q;
  logic [11:0] fresh_estimate_i;
  logic [11:0] fresh_estimate_q;

  // matched-filter word
  always_ff @(posedge clk) begin
    if (matched_filter_load) begin
      mf_word <= matched_filter_data[48:0];
    end
  end

  assign matched_filter = mf_word[31:0];

  always_ff @(posedge clk) begin
    recip_delay_1 <= mf_word[48:32];
    recip_delay_2 <= recip_delay_1;
  end

  // priors word: the means of two layers
  always_ff @(posedge clk) begin
    if (prior_load) begin
      prior_word <= {prior_data[51:32], prior_data[19:0]};
    end
  end

  // lane select
  assign selected_i = lane_residual_i[control_layer[LANE_BITS-1:0]];
  assign selected_q = lane_residual_q[control_layer[LANE_BITS-1:0]];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      input_update <= 1'b0;
      input_mean <= 1'b0;
      input_output <= 1'b0;
    end else begin
      input_update <= control_update;
      input_mean <= control_mean;
      input_output <= control_output;
    end
  end

  always_ff @(posedge clk) begin
    input_layer <= control_layer;
    input_index <= control_index;
    input_recip <= recip_delay_2;
    if (control_update) begin
      input_i <= selected_i;
      input_q <= selected_q;
    end
  end

  // scale multiply in halves
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      scale_update <= 1'b0;
      scale_mean <= 1'b0;
      scale_output <= 1'b0;
    end else begin
      scale_update <= input_update;
      scale_mean <= input_mean;
      scale_output <= input_output;
    end
  end

  always_ff @(posedge clk) begin
    scale_layer <= input_layer;
    scale_index <= input_index;
    scale_recip <= input_recip;
    if (input_update) begin
      scale_low_i <= input_i * $signed({1'b0, input_recip[7:0]});
      scale_high_i <= input_i * $signed({1'b0, input_recip[15:8]});
      scale_low_q <= input_q * $signed({1'b0, input_recip[7:0]});
      scale_high_q <= input_q * $signed({1'b0, input_recip[15:8]});
      scale_negative_i <= input_i[17];
      scale_negative_q <= input_q[17];
    end
  end

  // rounding add, old estimate
  assign rounding_i = scale_negative_i ? 34'sh1FFFF : 34'sh20000;
  assign rounding_q = scale_negative_q ? 34'sh1FFFF : 34'sh20000;
  assign total_i = (34'(scale_high_i) <<< 8) + 34'(scale_low_i) + rounding_i;
  assign total_q = (34'(scale_high_q) <<< 8) + 34'(scale_low_q) + rounding_q;
  assign scale_slot = 4'((HALVES == 2 && scale_index >= INDEX_BITS'(9)) ? scale_index - INDEX_BITS'(9) : scale_index);
  assign estimate_read_index = {scale_slot, scale_layer};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      round_update <= 1'b0;
      round_mean <= 1'b0;
      round_output <= 1'b0;
    end else begin
      round_update <= scale_update;
      round_mean <= scale_mean;
      round_output <= scale_output;
    end
  end

  always_ff @(posedge clk) begin
    round_layer <= scale_layer;
    round_index <= scale_index;
    round_recip <= scale_recip;
    if (scale_update) begin
      round_change_i <= total_i[33:18];
      round_change_q <= total_q[33:18];
      round_old_i <= estimate_file[estimate_read_index < 7'd72 ? estimate_read_index : 7'd0][11:0];
      round_old_q <= estimate_file[estimate_read_index < 7'd72 ? estimate_read_index : 7'd0][23:12];
    end
  end

  // saturate, add, change limits
  assign clipped_i = (round_change_i > 16'sd4095) ? 13'sd4095 : (round_change_i < -16'sd4096) ? -13'sd4096 : round_change_i[12:0];
  assign clipped_q = (round_change_q > 16'sd4095) ? 13'sd4095 : (round_change_q < -16'sd4096) ? -13'sd4096 : round_change_q[12:0];
  assign sum_i = 14'(round_old_i) + 14'(clipped_i);
  assign sum_q = 14'(round_old_q) + 14'(clipped_q);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      result_update <= 1'b0;
      result_mean <= 1'b0;
      result_output <= 1'b0;
    end else begin
      result_update <= round_update;
      result_mean <= round_mean;
      result_output <= round_output;
    end
  end

  always_ff @(posedge clk) begin
    result_layer <= round_layer;
    result_index <= round_index;
    result_recip <= round_recip;
    if (round_update) begin
      result_change_i <= clipped_i;
      result_change_q <= clipped_q;
      result_sum_i <= sum_i[11:0];
      result_sum_q <= sum_q[11:0];
      result_over_i <= sum_i > 14'sd2047;
      result_over_q <= sum_q > 14'sd2047;
      result_under_i <= sum_i < -14'sd2048;
      result_under_q <= sum_q < -14'sd2048;
      result_high_i <= {round_old_i[11], ~round_old_i[10:0]};
      result_high_q <= {round_old_q[11], ~round_old_q[10:0]};
      result_low_i <= -13'sd2048 - 13'(round_old_i);
      result_low_q <= -13'sd2048 - 13'(round_old_q);
    end
  end

  // applied change or prior mean
  assign change_i = result_over_i ? {1'b0, result_high_i} : result_under_i ? result_low_i : result_change_i;
  assign change_q = result_over_q ? {1'b0, result_high_q} : result_under_q ? result_low_q : result_change_q;
  assign new_i = result_over_i ? 12'h7FF : result_under_i ? 12'h800 : result_sum_i;
  assign new_q = result_over_q ? 12'h7FF : result_under_q ? 12'h800 : result_sum_q;
  assign prior_entry = result_layer[0] ? prior_word[39:20] : prior_word[19:0];
  assign mean_i = {prior_entry[9:0], 2'b00};
  assign mean_q = {prior_entry[19:10], 2'b00};
  assign fresh = result_update || result_mean;
  assign fresh_i = result_mean ? {mean_i[11], mean_i} : change_i;
  assign fresh_q = result_mean ? {mean_q[11], mean_q} : change_q;
  assign fresh_estimate_i = result_mean ? mean_i : new_i;
  assign fresh_estimate_q = result_mean ? mean_q : new_q;
  assign result_second = HALVES == 2 && result_index >= INDEX_BITS'(9);
  assign result_slot = 4'(result_second ? result_index - INDEX_BITS'(9) : result_index);
  assign estimate_write_index = {result_slot, result_layer};

  always_ff @(posedge clk) begin
    if (fresh) begin
      estimate_file[estimate_write_index] <= {fresh_estimate_q, fresh_estimate_i};
    end
  end

  always_ff @(posedge clk) begin
    if (result_output) begin
      estimate_i <= new_i;
      estimate_q <= new_q;
    end
  end

  assign output_recip = result_recip[15:0];
  assign output_flag = result_recip[16];

  // broadcast register
  if (HALVES == 1) begin : g_direct
    always_ff @(posedge clk) begin
      if (fresh) begin
        broadcast_i <= fresh_i;
        broadcast_q <= fresh_q;
      end
    end
  end else begin : g_held
    // Both passes of a step broadcast the same word, and an update of layers 0 to 3 finishes one pass
    // early, so every fresh word is kept per slot and sent from there. It goes out directly only when
    // the next pass is the first of its step.
    logic [25:0] held [9];

    always_ff @(posedge clk) begin
      if (fresh) begin
        held[result_slot] <= {fresh_q, fresh_i};
      end
    end

    always_ff @(posedge clk) begin
      if (fresh && result_second) begin
        broadcast_i <= fresh_i;
        broadcast_q <= fresh_q;
      end else begin
        broadcast_i <= held[result_slot < 4'd9 ? result_slot : 4'd0][12:0];
        broadcast_q <= held[result_slot < 4'd9 ? result_slot : 4'd0][25:13];
      end
    end
  end

endmodule
