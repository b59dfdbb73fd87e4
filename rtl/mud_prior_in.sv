module mud_prior_in (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        port_rst_n,

  input  logic        prior_tvalid,
  output logic        prior_tready,
  input  logic [63:0] prior_tdata,
  input  logic [7:0]  prior_tuser,
  input  logic        prior_tlast,

  output logic        prior_wen,
  output logic [5:0]  prior_waddr,
  output logic [63:0] prior_wdata,

  output logic        prior_commit,
  output logic [7:0]  prior_commit_tag,
  output logic        prior_commit_error,
  input  logic        prior_release
);

  // port registers
  logic        ready;
  logic        beat_valid;
  logic [19:0] beat_mean_low;
  logic [19:0] beat_mean_high;
  logic [7:0]  beat_user;
  logic        beat_last;
  logic        take;

  assign prior_tready = ready && port_rst_n;
  assign take = prior_tvalid && prior_tready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
    end else begin
      beat_valid <= take;
    end
  end

  // Data registers load in every cycle, so the pins see one flip-flop and no enable. Only the
  // means are taken: the block does not use the prior variances or the spare bits.
  always_ff @(posedge clk) begin
    beat_mean_low <= prior_tdata[19:0];
    beat_mean_high <= prior_tdata[51:32];
    beat_user <= prior_tuser;
    beat_last <= prior_tlast;
  end

  // framing of the registered beat
  logic [1:0] beat_index;
  logic       discarding;
  logic [3:0] write_buffer;
  logic [7:0] packet_tag;

  logic       keep;
  logic       first_beat;
  logic       final_beat;
  logic       packet_end;
  logic [7:0] tag;

  assign keep = beat_valid && !discarding;
  assign first_beat = beat_index == 2'd0;
  assign final_beat = beat_index == 2'd3;
  assign packet_end = beat_last || final_beat;
  assign tag = first_beat ? beat_user : packet_tag;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_index <= 2'd0;
      discarding <= 1'b0;
      write_buffer <= 4'd0;
    end else if (beat_valid) begin
      if (discarding) begin
        discarding <= !beat_last;
      end else begin
        beat_index <= packet_end ? 2'd0 : beat_index + 2'd1;
        discarding <= final_beat && !beat_last;
        write_buffer <= packet_end ? write_buffer + 4'd1 : write_buffer;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (keep && first_beat) begin
      packet_tag <= beat_user;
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
  assign held_stay = held - {4'd0, prior_release};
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
      ready <= take ? !((opens_packet ? full_grow : full_stay) && prior_tlast) : !(full_stay && opens_packet);
    end
  end

  // write of the priors word from the port register
  assign prior_wen = keep;
  assign prior_waddr = {write_buffer, beat_index};
  assign prior_wdata = {12'h000, beat_mean_high, 12'h000, beat_mean_low};

  // commit after the last write of the packet
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      prior_commit <= 1'b0;
    end else begin
      prior_commit <= keep && packet_end;
    end
  end

  always_ff @(posedge clk) begin
    if (keep && packet_end) begin
      prior_commit_tag <= tag;
      prior_commit_error <= beat_last != final_beat;
    end
  end

  // buffer accounting
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(prior_release && held == 5'd0))
        else $error("priors buffer released while none is held");
      assert (!(allocate && held_stay == 5'd16))
        else $error("priors packet opened while all 16 buffers are held");
    end
  end

endmodule
