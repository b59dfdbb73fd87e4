module mud_stager (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              port_rst_n,

  input  logic              gram_tvalid,
  output logic              gram_tready,
  input  logic [127:0]      gram_tdata,
  input  logic [7:0]        gram_tuser,
  input  logic              gram_tlast,

  output logic [3:0]        gram_wen,
  output logic [3:0][6:0]   gram_waddr,
  output logic [3:0][47:0]  gram_wdata,
  output logic              mf_wen,
  output logic [6:0]        mf_waddr,
  output logic [48:0]       mf_wdata,

  output logic              gram_commit,
  output logic [7:0]        gram_commit_tag,
  output logic              gram_commit_error,
  output logic              gram_commit_nonpos,
  input  logic              gram_release
);

  localparam int STEPS = 8;

  // port registers
  logic         ready;
  logic         beat_valid;
  logic [127:0] beat_data;
  logic [7:0]   beat_user;
  logic         beat_last;
  logic         take;

  assign gram_tready = ready && port_rst_n;
  assign take = gram_tvalid && gram_tready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
    end else begin
      beat_valid <= take;
    end
  end

  // Data registers load in every cycle, so the pins see one flip-flop and no enable.
  always_ff @(posedge clk) begin
    beat_data <= gram_tdata;
    beat_user <= gram_tuser;
    beat_last <= gram_tlast;
  end

  // framing of the registered beat
  logic [3:0] beat_index;
  logic       discarding;
  logic [3:0] write_buffer;
  logic [7:0] packet_tag;
  logic       packet_nonpos;

  logic        keep;
  logic        first_beat;
  logic        final_beat;
  logic        packet_end;
  logic        framing_error;
  logic        diagonal_beat;
  logic [11:0] diagonal;
  logic        diagonal_nonpos;
  logic [7:0]  tag;
  logic        nonpos;

  assign keep = beat_valid && !discarding;
  assign first_beat = beat_index == 4'd0;
  assign final_beat = beat_index == 4'd15;
  assign packet_end = beat_last || final_beat;
  assign framing_error = beat_last != final_beat;

  // Diagonals stand in beats 0, 2, 4, 6, 9, 11, 13 and 15, always as entry k mod 4 of the beat.
  // The entry is chosen by its own one-hot copy of the beat index, which keeps the fanout of the
  // index out of the first reciprocal stage.
  logic [3:0] row_select;

  assign diagonal_beat = beat_index[0] == beat_index[3];

  always_comb begin
    diagonal = 12'd0;
    for (int row = 0; row < 4; row++) begin
      diagonal = diagonal | (beat_data[24 * row +: 12] & {12{row_select[row]}});
    end
  end
  assign diagonal_nonpos = diagonal[11] || diagonal == 12'd0;

  assign tag = first_beat ? beat_user : packet_tag;
  assign nonpos = (packet_nonpos && !first_beat) || (diagonal_beat && diagonal_nonpos);

  logic [3:0] index_next;

  assign index_next = packet_end ? 4'd0 : beat_index + 4'd1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_index <= 4'd0;
      row_select <= 4'b0001;
      discarding <= 1'b0;
      write_buffer <= 4'd0;
    end else if (beat_valid) begin
      if (discarding) begin
        discarding <= !beat_last;
      end else begin
        beat_index <= index_next;
        row_select <= 4'b0001 << index_next[2:1];
        discarding <= final_beat && !beat_last;
        write_buffer <= packet_end ? write_buffer + 4'd1 : write_buffer;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (keep) begin
      packet_tag <= tag;
      packet_nonpos <= nonpos;
    end
  end

  // buffer occupancy and ready
  // A buffer is held from the first beat of its packet until its release. Ready is low only while
  // all 16 buffers are held and the next beat would open a packet, so the rest of a packet that
  // holds its buffer is always taken. A beat taken with its last flag leaves the next one opening
  // a packet, after a whole, short or discarded packet alike, and one taken without it does not.
  logic [4:0] held;
  logic       next_index_zero;
  logic       next_discarding;
  logic       opens_packet;
  logic       allocate;
  logic [4:0] held_stay;
  logic [4:0] held_grow;
  logic [4:0] held_next;
  logic       full_stay;
  logic       full_grow;

  assign next_index_zero = beat_valid ? (discarding ? first_beat : packet_end) : first_beat;
  assign next_discarding = beat_valid ? (discarding ? !beat_last : final_beat && !beat_last) : discarding;
  assign opens_packet = next_index_zero && !next_discarding;
  assign allocate = take && opens_packet;
  assign held_stay = held - {4'd0, gram_release};
  assign held_grow = held_stay + 5'd1;
  assign held_next = allocate ? held_grow : held_stay;
  assign full_stay = held_stay == 5'd16;
  assign full_grow = held_grow == 5'd16;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held <= 5'd0;
      ready <= 1'b1;
    end else begin
      held <= held_next;
      ready <= take ? !((opens_packet ? full_grow : full_stay) && gram_tlast) : !(full_stay && opens_packet);
    end
  end

  // gram 0 and 1 written from the port register
  assign gram_wen[0] = keep && !beat_index[0];
  assign gram_wen[1] = keep && !beat_index[0];
  assign gram_waddr[0] = {write_buffer, beat_index[3:1]};
  assign gram_waddr[1] = {write_buffer, beat_index[3:1]};
  assign gram_wdata[0] = beat_data[47:0];
  assign gram_wdata[1] = beat_data[95:48];

  // gram 2 and 3 through the centre register
  logic        east_write;
  logic [6:0]  east_address;
  logic [95:0] east_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      east_write <= 1'b0;
    end else begin
      east_write <= keep && beat_index[0];
    end
  end

  always_ff @(posedge clk) begin
    if (keep && beat_index[0]) begin
      east_address <= {write_buffer, beat_index[3:1]};
      east_data <= beat_data[95:0];
    end
  end

  assign gram_wen[2] = east_write;
  assign gram_wen[3] = east_write;
  assign gram_waddr[2] = east_address;
  assign gram_waddr[3] = east_address;
  assign gram_wdata[2] = east_data[47:0];
  assign gram_wdata[3] = east_data[95:48];

  // matched filter held for the diagonal of layers 4 to 7
  logic [31:0] matched_held;
  logic [31:0] matched;

  always_ff @(posedge clk) begin
    if (keep && !beat_index[0]) begin
      matched_held <= beat_data[127:96];
    end
  end

  assign matched = beat_index[0] ? matched_held : beat_data[127:96];

  // reciprocal pipeline
  // Restoring division forms floor(2^26 / D) for 512 < D < 2048, whose quotient has seventeen
  // bits. Divisors of 512 and below saturate and skip the division, so the partial remainder
  // is 2^9 < D before the first bit. The first stage forms one bit against a constant, and
  // every later stage two bits, with the three trial differences of radix 4 taken side by side.
  function automatic logic [12:0] divide_step(input logic [10:0] remainder, input logic [10:0] divisor);
    logic [13:0] shifted;
    logic [13:0] less_one;
    logic [13:0] less_two;
    logic [13:0] less_three;
    shifted = {1'b0, remainder, 2'b00};
    less_one = shifted - {3'b000, divisor};
    less_two = shifted - {2'b00, divisor, 1'b0};
    less_three = shifted - {2'b00, divisor, 1'b0} - {3'b000, divisor};
    if (!less_three[13]) begin
      divide_step = {2'd3, less_three[10:0]};
    end else if (!less_two[13]) begin
      divide_step = {2'd2, less_two[10:0]};
    end else if (!less_one[13]) begin
      divide_step = {2'd1, less_one[10:0]};
    end else begin
      divide_step = {2'd0, shifted[10:0]};
    end
  endfunction

  logic              step_valid [0:STEPS];
  logic              step_end [0:STEPS];
  logic [6:0]        step_address [0:STEPS];
  logic [31:0]       step_matched [0:STEPS];
  logic              step_nonpos [0:STEPS];
  logic              step_saturate [0:STEPS];
  logic [10:0]       step_divisor [0:STEPS];
  logic [10:0]       step_remainder [0:STEPS];
  logic [7:0]        step_tag [0:STEPS];
  logic              step_error [0:STEPS];
  logic              step_packet_nonpos [0:STEPS];
  logic              first_bit;

  assign step_valid[0] = keep && diagonal_beat;
  assign step_end[0] = keep && packet_end;
  assign step_address[0] = {write_buffer, beat_index[3:1]};
  assign step_matched[0] = matched;
  assign step_nonpos[0] = diagonal_nonpos;
  assign step_saturate[0] = diagonal[11:9] == 3'b000 || diagonal == 12'd512;
  assign step_divisor[0] = diagonal[10:0];
  assign step_remainder[0] = 11'd512;
  assign step_tag[0] = tag;
  assign step_error[0] = framing_error;
  assign step_packet_nonpos[0] = nonpos;

  // first quotient bit from the remainder 2^9
  assign first_bit = !diagonal[10] || diagonal[9:0] == 10'd0;

  for (genvar stage = 0; stage < STEPS; stage++) begin : g_step
    logic [10:0]         next_remainder;
    logic [2 * stage:0]  quotient;

    if (stage == 0) begin : g_first
      assign next_remainder = first_bit ? 11'd1024 - step_divisor[0] : 11'd1024;

      always_ff @(posedge clk) begin
        if (step_valid[0]) begin
          quotient <= first_bit;
        end
      end
    end else begin : g_radix
      logic [12:0] digit_step;

      assign digit_step = divide_step(step_remainder[stage], step_divisor[stage]);
      assign next_remainder = digit_step[10:0];

      always_ff @(posedge clk) begin
        if (step_valid[stage]) begin
          quotient <= {g_step[stage - 1].quotient, digit_step[12:11]};
        end
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        step_valid[stage + 1] <= 1'b0;
        step_end[stage + 1] <= 1'b0;
      end else begin
        step_valid[stage + 1] <= step_valid[stage];
        step_end[stage + 1] <= step_end[stage];
      end
    end

    always_ff @(posedge clk) begin
      if (step_valid[stage]) begin
        step_address[stage + 1] <= step_address[stage];
        step_matched[stage + 1] <= step_matched[stage];
        step_nonpos[stage + 1] <= step_nonpos[stage];
        step_saturate[stage + 1] <= step_saturate[stage];
        step_divisor[stage + 1] <= step_divisor[stage];
        step_remainder[stage + 1] <= next_remainder;
      end
    end

    always_ff @(posedge clk) begin
      if (step_end[stage]) begin
        step_tag[stage + 1] <= step_tag[stage];
        step_error[stage + 1] <= step_error[stage];
        step_packet_nonpos[stage + 1] <= step_packet_nonpos[stage];
      end
    end
  end

  // last two quotient bits and the rounding
  // With the quotient 4U + d, Q = (4U + d + 1) >> 1 is 2U + 2 for d = 3 and 2U + (d != 0)
  // otherwise, so U + 1 is formed beside the last step.
  logic [14:0] upper;
  logic [14:0] upper_next;
  logic [12:0] last_step;
  logic [1:0]  last_digit;
  logic [15:0] reciprocal;

  assign upper = g_step[STEPS - 1].quotient;
  assign upper_next = upper + 15'd1;
  assign last_step = divide_step(step_remainder[STEPS], step_divisor[STEPS]);
  assign last_digit = last_step[12:11];

  always_comb begin
    if (step_nonpos[STEPS]) begin
      reciprocal = 16'd0;
    end else if (step_saturate[STEPS]) begin
      reciprocal = 16'hffff;
    end else if (last_digit == 2'd3) begin
      reciprocal = {upper_next, 1'b0};
    end else begin
      reciprocal = {upper, last_digit != 2'd0};
    end
  end

  logic       write_end;
  logic [7:0] write_tag;
  logic       write_error;
  logic       write_packet_nonpos;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mf_wen <= 1'b0;
      write_end <= 1'b0;
    end else begin
      mf_wen <= step_valid[STEPS];
      write_end <= step_end[STEPS];
    end
  end

  always_ff @(posedge clk) begin
    if (step_valid[STEPS]) begin
      mf_waddr <= step_address[STEPS];
      mf_wdata <= {step_nonpos[STEPS], reciprocal, step_matched[STEPS]};
    end
  end

  always_ff @(posedge clk) begin
    if (step_end[STEPS]) begin
      write_tag <= step_tag[STEPS];
      write_error <= step_error[STEPS];
      write_packet_nonpos <= step_packet_nonpos[STEPS];
    end
  end

  // commit after the last write of the packet
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      gram_commit <= 1'b0;
    end else begin
      gram_commit <= write_end;
    end
  end

  always_ff @(posedge clk) begin
    if (write_end) begin
      gram_commit_tag <= write_tag;
      gram_commit_error <= write_error;
      gram_commit_nonpos <= write_packet_nonpos;
    end
  end

  // buffer accounting
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(gram_release && held == 5'd0))
        else $error("gram buffer released while none is held");
      assert (!(allocate && held_stay == 5'd16))
        else $error("gram packet opened while all 16 buffers are held");
    end
  end

endmodule
