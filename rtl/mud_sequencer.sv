module mud_sequencer #(
  parameter int LANES = 8,
  parameter int OUTPUT_LATENCY = 6
) (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        gram_commit,
  input  logic [7:0]  gram_commit_tag,
  input  logic        gram_commit_error,
  input  logic        gram_commit_nonpos,
  output logic        gram_release,

  input  logic        prior_commit,
  input  logic [7:0]  prior_commit_tag,
  input  logic        prior_commit_error,
  output logic        prior_release,

  output logic        res_alloc,
  output logic [11:0] res_alloc_user,
  input  logic        res_release,

  input  logic        cfg_ready,
  input  logic        cfg_pending,
  output logic        cfg_apply,

  output logic        stall_lanes,
  output logic        stall_update,
  output logic        stall_output,
  output logic        stall_read,

  output logic [3:0]  gram_ren,
  output logic [6:0]  gram_raddr,
  output logic        mf_ren,
  output logic [6:0]  mf_raddr,
  output logic        prior_ren,
  output logic [5:0]  prior_raddr,

  output logic        lane_valid,
  output logic [$clog2(72 / LANES)-1:0] lane_index,
  output logic        lane_first,
  output logic        lane_update,
  output logic [2:0]  lane_layer,
  output logic        lane_add,
  output logic [2:0]  lane_add_layer,

  output logic        mf_load,

  output logic        update_update,
  output logic        update_mean,
  output logic        update_output,
  output logic [2:0]  update_layer,
  output logic [$clog2(72 / LANES)-1:0] update_index,

  output logic        prior_load,

  output logic        output_valid,
  output logic [2:0]  output_layer,
  output logic [3:0]  output_entry
);

  localparam int HALVES = 8 / LANES;
  localparam int INDEX_BITS = $clog2(72 / LANES);
  localparam int PASSES = 24 * HALVES;
  localparam int LAST_PASS = PASSES - 1;
  localparam int DECIDE_PASS = PASSES - 2;
  localparam int PASS_BITS = $clog2(PASSES);

  // drain count
  // A slot's last result turn comes nine cycles before its last turn (eighteen with four lanes), so
  // the output line holds that result for one cycle after the last turn. The spare keeps the count
  // of release 1.2.
  localparam int OUTPUT_LINE = 10;
  localparam int LINE_AFTER_LAST = OUTPUT_LINE - 9;
  localparam int DRAIN_SPARE = 8;
  localparam int DRAIN = LINE_AFTER_LAST + OUTPUT_LATENCY + DRAIN_SPARE;
  localparam int DRAIN_BITS = $clog2(DRAIN + 1);

  // buffer queues
  logic [9:0]  gram_queue [16];
  logic [8:0]  prior_queue [16];
  logic [3:0]  gram_commit_pointer;
  logic [3:0]  prior_commit_pointer;
  logic [3:0]  gram_start_pointer;
  logic [3:0]  prior_start_pointer;
  logic [4:0]  gram_waiting;
  logic [4:0]  prior_waiting;
  logic [3:0]  entry_pointer;
  logic [4:0]  entries_used;

  // slots
  logic [3:0]  slot;
  logic [3:0]  upcoming;
  logic [8:0]  busy;
  logic [8:0]  taken;
  logic [PASS_BITS-1:0] pass [9];
  logic [3:0]  current_gram [9];
  logic [3:0]  current_prior [9];
  logic [3:0]  current_entry [9];
  logic [3:0]  next_gram [9];
  logic [3:0]  next_prior [9];
  logic [3:0]  next_entry [9];

  logic        turn_busy;
  logic        turn_taken;
  logic [PASS_BITS-1:0] turn_pass;
  logic [4:0]  turn_step;
  logic        turn_half;
  logic [2:0]  turn_layer;
  logic        turn_idle;
  logic        turn_decide;
  logic        turn_last;
  logic        turn_update;
  logic        turn_mean;
  logic        turn_output;
  logic        turn_add;
  logic [2:0]  turn_add_layer;
  logic [INDEX_BITS-1:0] turn_index;
  logic        start_ready;
  logic        start;
  logic        active;
  logic [DRAIN_BITS-1:0] drain;
  logic        stall;
  logic        stall_next;
  logic [9:0]  gram_head;
  logic [8:0]  prior_head;

  // turn register and delay line
  logic        line_pass [1:2];
  logic        line_release [1:2];
  logic        line_first [1:2];
  logic        line_add [1:3];
  logic [2:0]  line_add_layer [1:2];
  logic [6:0]  line_add_address [1:2];
  logic [6:0]  line_mf_address [1:2];
  logic        line_update [1:6];
  logic [INDEX_BITS-1:0] line_index [1:6];
  logic        line_mean [1:9];
  logic [5:0]  line_prior_address [1:8];
  logic        line_output [1:OUTPUT_LINE];
  logic [2:0]  line_layer [1:OUTPUT_LINE];
  logic [3:0]  line_entry [1:OUTPUT_LINE];
  logic [6:0]  gram_address;

  // turn of the current slot
  assign turn_step = 5'(turn_pass >> (HALVES - 1));
  assign turn_half = (HALVES == 2) && turn_pass[0];
  assign turn_layer = turn_step[2:0] + 3'd1;
  assign turn_idle = !turn_busy && !turn_taken;
  assign turn_decide = turn_busy && turn_pass == PASS_BITS'(DECIDE_PASS);
  assign turn_last = turn_busy && turn_pass == PASS_BITS'(LAST_PASS);
  assign turn_update = turn_busy && turn_step >= 5'd7 && turn_step <= 5'd22 && (HALVES == 1 || turn_half == turn_layer[2]);
  assign turn_add_layer = turn_step[2:0] - 3'd7;
  assign turn_add = turn_busy && turn_step >= 5'd7 && turn_step <= 5'd14 && (HALVES == 1 || turn_half == turn_add_layer[2]);
  assign turn_output = turn_update && turn_step >= 5'd15;

  // An idle slot keeps its pass at the last one, so its first turn after a start reads as turn -1.
  assign turn_mean = turn_taken || (turn_busy && turn_step <= 5'd6 && turn_half == 1'(HALVES - 1));

  // With four lanes the second pass of a step has its own residual entries, 9 above the slot's.
  assign turn_index = INDEX_BITS'(slot) + (turn_half ? INDEX_BITS'(9) : '0);

  // start decision
  assign start_ready = gram_waiting != 5'd0 && prior_waiting != 5'd0 && entries_used != 5'd16 && cfg_ready && !cfg_pending;
  assign start = (turn_idle || turn_decide) && start_ready;
  assign gram_head = gram_queue[gram_start_pointer];
  assign prior_head = prior_queue[prior_start_pointer];
  assign active = |busy || |taken;

  // slot counter
  assign upcoming = (slot == 4'd8) ? 4'd0 : slot + 4'd1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot <= 4'd0;
    end else begin
      slot <= upcoming;
    end
  end

  // turn registers
  // Slot state is written only at the current slot, so the state of the next slot is read a cycle
  // ahead, which keeps the nine-way choice out of the start decision. Every read by a slot number
  // is guarded against the unused numbers 9 to 15.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      turn_busy <= 1'b0;
      turn_taken <= 1'b0;
      turn_pass <= PASS_BITS'(LAST_PASS);
    end else begin
      turn_busy <= busy[upcoming < 4'd9 ? upcoming : 4'd0];
      turn_taken <= taken[upcoming < 4'd9 ? upcoming : 4'd0];
      turn_pass <= pass[upcoming < 4'd9 ? upcoming : 4'd0];
    end
  end

  // slot state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= '0;
      taken <= '0;
      for (int index = 0; index < 9; index++) begin
        pass[index] <= PASS_BITS'(LAST_PASS);
      end
    end else begin
      if (start) begin
        taken[slot] <= 1'b1;
      end
      if (turn_taken) begin
        busy[slot] <= 1'b1;
        taken[slot] <= 1'b0;
        pass[slot] <= '0;
      end else if (turn_last) begin
        busy[slot] <= 1'b0;
      end else if (turn_busy) begin
        pass[slot] <= turn_pass + PASS_BITS'(1);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      next_gram[slot] <= gram_start_pointer;
      next_prior[slot] <= prior_start_pointer;
      next_entry[slot] <= entry_pointer;
    end
    if (turn_taken) begin
      current_gram[slot] <= next_gram[slot < 4'd9 ? slot : 4'd0];
      current_prior[slot] <= next_prior[slot < 4'd9 ? slot : 4'd0];
      current_entry[slot] <= next_entry[slot < 4'd9 ? slot : 4'd0];
    end
  end

  // buffer queues and result entries
  always_ff @(posedge clk) begin
    if (gram_commit) begin
      gram_queue[gram_commit_pointer] <= {gram_commit_nonpos, gram_commit_error, gram_commit_tag};
    end
    if (prior_commit) begin
      prior_queue[prior_commit_pointer] <= {prior_commit_error, prior_commit_tag};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      gram_commit_pointer <= 4'd0;
      prior_commit_pointer <= 4'd0;
      gram_start_pointer <= 4'd0;
      prior_start_pointer <= 4'd0;
      gram_waiting <= 5'd0;
      prior_waiting <= 5'd0;
      entry_pointer <= 4'd0;
      entries_used <= 5'd0;
    end else begin
      gram_commit_pointer <= gram_commit_pointer + 4'(gram_commit);
      prior_commit_pointer <= prior_commit_pointer + 4'(prior_commit);
      gram_start_pointer <= gram_start_pointer + 4'(start);
      prior_start_pointer <= prior_start_pointer + 4'(start);
      gram_waiting <= gram_waiting + 5'(gram_commit) - 5'(start);
      prior_waiting <= prior_waiting + 5'(prior_commit) - 5'(start);
      entry_pointer <= entry_pointer + 4'(start);
      entries_used <= entries_used + 5'(start) - 5'(res_release);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      res_alloc <= 1'b0;
    end else begin
      res_alloc <= start;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      res_alloc_user <= {gram_head[7:0] != prior_head[7:0], gram_head[9], prior_head[8], gram_head[8], gram_head[7:0]};
    end
  end

  // drain, stall and configuration
  // The stall resets low so that the gated units see clock edges, and with them their synchronous
  // resets, while the reset is held. Each root clock gate has its own copy of the stall, and the
  // sequencer's enables another, so that no one register drives them all.
  assign stall_next = !start && !active && drain == '0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drain <= DRAIN_BITS'(DRAIN);
      stall <= 1'b0;
      stall_lanes <= 1'b0;
      stall_update <= 1'b0;
      stall_output <= 1'b0;
      stall_read <= 1'b0;
      cfg_apply <= 1'b0;
    end else begin
      if (active || start) begin
        drain <= DRAIN_BITS'(DRAIN);
      end else if (drain != '0) begin
        drain <= drain - DRAIN_BITS'(1);
      end
      stall <= stall_next;
      stall_lanes <= stall_next;
      stall_update <= stall_next;
      stall_output <= stall_next;
      stall_read <= stall_next;
      cfg_apply <= !cfg_apply && cfg_pending && !active && drain == '0;
    end
  end

  // The copies must never differ, since a gate left open or shut alone shows at no port.
  stall_copies : assert property (@(posedge clk) disable iff (rst_n !== 1'b1) {stall_lanes, stall_update, stall_output, stall_read} == {4{stall}});

  // Gram address
  assign gram_address = {current_gram[slot < 4'd9 ? slot : 4'd0], turn_step[2:0]};

  always_ff @(posedge clk) begin
    if (!stall && turn_busy) begin
      gram_raddr <= gram_address;
    end
  end

  // turn register and delay line, valid bits
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      line_pass <= '{default: 1'b0};
      line_release <= '{default: 1'b0};
      line_add <= '{default: 1'b0};
      line_update <= '{default: 1'b0};
      line_mean <= '{default: 1'b0};
      line_output <= '{default: 1'b0};
    end else if (!stall) begin
      line_pass[1] <= turn_busy;
      line_release[1] <= turn_last;
      line_add[1] <= turn_add;
      line_update[1] <= turn_update;
      line_mean[1] <= turn_mean;
      line_output[1] <= turn_output;
      line_pass[2] <= line_pass[1];
      line_release[2] <= line_release[1];
      line_add[2] <= line_add[1];
      line_add[3] <= line_add[2];
      for (int stage = 2; stage <= 6; stage++) begin
        line_update[stage] <= line_update[stage - 1];
      end
      for (int stage = 2; stage <= 9; stage++) begin
        line_mean[stage] <= line_mean[stage - 1];
      end
      for (int stage = 2; stage <= OUTPUT_LINE; stage++) begin
        line_output[stage] <= line_output[stage - 1];
      end
    end
  end

  // turn register and delay line, fields
  always_ff @(posedge clk) begin
    if (!stall) begin
      line_first[1] <= turn_step == 5'd0;
      line_add_layer[1] <= turn_add_layer;
      line_add_address[1] <= {current_gram[slot < 4'd9 ? slot : 4'd0], turn_add_layer};
      line_mf_address[1] <= {current_gram[slot < 4'd9 ? slot : 4'd0], turn_layer};
      line_index[1] <= turn_index;
      line_prior_address[1] <= {turn_taken ? next_prior[slot < 4'd9 ? slot : 4'd0] : current_prior[slot < 4'd9 ? slot : 4'd0], turn_layer[2:1]};
      line_layer[1] <= turn_layer;
      line_entry[1] <= current_entry[slot < 4'd9 ? slot : 4'd0];
      line_first[2] <= line_first[1];
      line_add_layer[2] <= line_add_layer[1];
      line_add_address[2] <= line_add_address[1];
      line_mf_address[2] <= line_mf_address[1];
      for (int stage = 2; stage <= 6; stage++) begin
        line_index[stage] <= line_index[stage - 1];
      end
      for (int stage = 2; stage <= 8; stage++) begin
        line_prior_address[stage] <= line_prior_address[stage - 1];
      end
      for (int stage = 2; stage <= OUTPUT_LINE; stage++) begin
        line_layer[stage] <= line_layer[stage - 1];
        line_entry[stage] <= line_entry[stage - 1];
      end
    end
  end

  // Every read of one SRAM leaves the same number of cycles after its turn, so the schedule's single
  // read per SRAM and cycle holds at the SRAM pins. The Gram read of step t leaves in the cycle after
  // turn t, which is nine cycles after the turn t - 1 of the schedule's table.

  // Gram reads
  for (genvar sram = 0; sram < 4; sram++) begin : g_gram_read
    if (HALVES == 2) begin : g_half
      assign gram_ren[sram] = line_pass[1] && (line_index[1] >= INDEX_BITS'(9)) == (sram >= 2);
    end else begin : g_full
      assign gram_ren[sram] = line_pass[1];
    end
  end

  // matched-filter reads
  assign mf_ren = line_add[2] || line_update[2];
  assign mf_raddr = line_add[2] ? line_add_address[2] : line_mf_address[2];
  assign mf_load = line_add[3] || line_update[3];

  // lane control, with the broadcast word
  assign lane_valid = line_pass[2];
  assign lane_index = line_index[2];
  assign lane_first = line_first[2];
  assign lane_update = line_update[2];
  assign lane_layer = line_layer[2];
  assign lane_add = line_add[2];
  assign lane_add_layer = line_add_layer[2];
  assign gram_release = line_release[2];
  assign prior_release = line_release[2];

  // update control, with the lane outputs
  assign update_update = line_update[6];
  assign update_mean = line_mean[6];
  assign update_output = line_output[6];
  assign update_layer = line_layer[6];
  assign update_index = line_index[6];

  // priors reads
  assign prior_ren = line_mean[8];
  assign prior_raddr = line_prior_address[8];
  assign prior_load = line_mean[9];

  // output control
  assign output_valid = line_output[OUTPUT_LINE];
  assign output_layer = line_layer[OUTPUT_LINE];
  assign output_entry = line_entry[OUTPUT_LINE];

  // one read a cycle on the matched-filter SRAM
  // The lane's b and the update's reciprocal are wanted independently of each other, and one read
  // serves both only when they name the same word.
  mf_one_read : assert property (@(posedge clk) disable iff (rst_n !== 1'b1) !(line_add[2] && line_update[2] && line_add_address[2] != line_mf_address[2]));

endmodule
