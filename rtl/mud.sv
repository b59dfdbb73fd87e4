module mud #(
  parameter int LANES = 8
) (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         gram_tvalid,
  output logic         gram_tready,
  input  logic [127:0] gram_tdata,
  input  logic [7:0]   gram_tuser,
  input  logic         gram_tlast,

  input  logic         prior_tvalid,
  output logic         prior_tready,
  input  logic [63:0]  prior_tdata,
  input  logic [7:0]   prior_tuser,
  input  logic         prior_tlast,

  output logic         res_tvalid,
  input  logic         res_tready,
  output logic [63:0]  res_tdata,
  output logic [11:0]  res_tuser,
  output logic         res_tlast,

  input  logic         ring_clk,
  input  logic         ring_rst_n,
  input  logic         ring_sdi,
  output logic         ring_sdo,
  input  logic         ring_shift,
  input  logic         ring_update,

  input  logic         scan_en,
  input  logic [8:0]   scan_in,
  output logic [8:0]   scan_out
);

  // resets
  // Each pin is sampled by a two-stage synchronizer on its own clock, for assertion and release
  // alike, so every synchronous reset changes only at a clock edge and no register can take a
  // mixture of reset and running values.
  logic compute_rst_n;
  logic ring_domain_rst_n;

  mud_sync u_reset_compute (
    .clk(clk),
    .rst_n(1'b1),
    .d(rst_n),
    .q(compute_rst_n)
  );

  mud_sync u_reset_ring (
    .clk(ring_clk),
    .rst_n(1'b1),
    .d(ring_rst_n),
    .q(ring_domain_rst_n)
  );

  // The port logic gets its own copy of the reset, released two cycles after the other logic,
  // so that the large fanout of the compute reset stays off the port paths.
  logic port_rst_delay_n;
  logic port_rst_n;

  always_ff @(posedge clk) begin
    port_rst_delay_n <= compute_rst_n;
    port_rst_n <= port_rst_delay_n;
  end

  // The stream handshake outputs are also forced low as soon as rst_n falls, without a clock, so
  // no port takes a transfer while the logic behind it is in reset or about to enter it. This
  // synchronizer reaches nothing but the three outputs, and is the only asynchronous use of a
  // reset.
  logic port_live;

  mud_reset_sync u_reset_ports (
    .clk(clk),
    .rst_n_in(rst_n),
    .rst_n_out(port_live)
  );

  logic stager_tready;
  logic prior_in_tready;
  logic res_out_tvalid;

  assign gram_tready = stager_tready && port_live;
  assign prior_tready = prior_in_tready && port_live;
  assign res_tvalid = res_out_tvalid && port_live;

  // root clock gates
  logic stall_lanes;
  logic stall_update;
  logic stall_output;
  logic stall_read;
  logic clk_lanes;
  logic clk_update;
  logic clk_output;
  logic clk_read;

  mud_clock_gate u_gate_lanes (
    .clk(clk),
    .enable(!stall_lanes),
    .test_enable(scan_en),
    .gated_clk(clk_lanes)
  );

  mud_clock_gate u_gate_update (
    .clk(clk),
    .enable(!stall_update),
    .test_enable(scan_en),
    .gated_clk(clk_update)
  );

  mud_clock_gate u_gate_output (
    .clk(clk),
    .enable(!stall_output),
    .test_enable(scan_en),
    .gated_clk(clk_output)
  );

  mud_clock_gate u_gate_read (
    .clk(clk),
    .enable(!stall_read),
    .test_enable(scan_en),
    .gated_clk(clk_read)
  );

  // stager and Gram SRAMs
  logic [3:0]        gram_wen;
  logic [3:0][6:0]   gram_waddr;
  logic [3:0][47:0]  gram_wdata;
  logic              mf_wen;
  logic [6:0]        mf_waddr;
  logic [48:0]       mf_wdata;
  logic              gram_commit;
  logic [7:0]        gram_commit_tag;
  logic              gram_commit_error;
  logic              gram_commit_nonpos;
  logic              gram_release;

  mud_stager u_stager (
    .clk(clk),
    .rst_n(compute_rst_n),
    .port_rst_n(port_rst_n),
    .gram_tvalid(gram_tvalid),
    .gram_tready(stager_tready),
    .gram_tdata(gram_tdata),
    .gram_tuser(gram_tuser),
    .gram_tlast(gram_tlast),
    .gram_wen(gram_wen),
    .gram_waddr(gram_waddr),
    .gram_wdata(gram_wdata),
    .mf_wen(mf_wen),
    .mf_waddr(mf_waddr),
    .mf_wdata(mf_wdata),
    .gram_commit(gram_commit),
    .gram_commit_tag(gram_commit_tag),
    .gram_commit_error(gram_commit_error),
    .gram_commit_nonpos(gram_commit_nonpos),
    .gram_release(gram_release)
  );

  logic [3:0]        gram_ren;
  logic [6:0]        gram_raddr;
  logic [3:0][63:0]  gram_rdata;

  // register file port clock gates
  // A port's clock pin sees an edge only in a cycle in which the port reads or writes. Each
  // enable is the port's own, which stays on the macro pin too. The Gram read ports are read on
  // every cycle of full load, so they keep the read root gate's clock.
  logic [3:0] clk_gram_write;

  mud_clock_gate u_port_gate_gram0_write (
    .clk(clk),
    .enable(gram_wen[0]),
    .test_enable(scan_en),
    .gated_clk(clk_gram_write[0])
  );

  mud_clock_gate u_port_gate_gram1_write (
    .clk(clk),
    .enable(gram_wen[1]),
    .test_enable(scan_en),
    .gated_clk(clk_gram_write[1])
  );

  mud_clock_gate u_port_gate_gram2_write (
    .clk(clk),
    .enable(gram_wen[2]),
    .test_enable(scan_en),
    .gated_clk(clk_gram_write[2])
  );

  mud_clock_gate u_port_gate_gram3_write (
    .clk(clk),
    .enable(gram_wen[3]),
    .test_enable(scan_en),
    .gated_clk(clk_gram_write[3])
  );

  mud_sram_128x64 u_sram_gram0 (
    .rclk(clk_read),
    .ren(gram_ren[0]),
    .raddr(gram_raddr),
    .rdata(gram_rdata[0]),
    .wclk(clk_gram_write[0]),
    .wen(gram_wen[0]),
    .waddr(gram_waddr[0]),
    .wdata({16'h0000, gram_wdata[0]}),
    .wmask({16'h0000, {48{1'b1}}})
  );

  mud_sram_128x64 u_sram_gram1 (
    .rclk(clk_read),
    .ren(gram_ren[1]),
    .raddr(gram_raddr),
    .rdata(gram_rdata[1]),
    .wclk(clk_gram_write[1]),
    .wen(gram_wen[1]),
    .waddr(gram_waddr[1]),
    .wdata({16'h0000, gram_wdata[1]}),
    .wmask({16'h0000, {48{1'b1}}})
  );

  mud_sram_128x64 u_sram_gram2 (
    .rclk(clk_read),
    .ren(gram_ren[2]),
    .raddr(gram_raddr),
    .rdata(gram_rdata[2]),
    .wclk(clk_gram_write[2]),
    .wen(gram_wen[2]),
    .waddr(gram_waddr[2]),
    .wdata({16'h0000, gram_wdata[2]}),
    .wmask({16'h0000, {48{1'b1}}})
  );

  mud_sram_128x64 u_sram_gram3 (
    .rclk(clk_read),
    .ren(gram_ren[3]),
    .raddr(gram_raddr),
    .rdata(gram_rdata[3]),
    .wclk(clk_gram_write[3]),
    .wen(gram_wen[3]),
    .waddr(gram_waddr[3]),
    .wdata({16'h0000, gram_wdata[3]}),
    .wmask({16'h0000, {48{1'b1}}})
  );

  logic        mf_ren;
  logic [6:0]  mf_raddr;
  logic [63:0] mf_rdata;
  logic        clk_mf_read;
  logic        clk_mf_write;

  // The matched-filter and priors reads are gated behind the read root gate, so the stall still
  // closes them in one cycle.
  mud_clock_gate u_port_gate_mf_read (
    .clk(clk_read),
    .enable(mf_ren),
    .test_enable(scan_en),
    .gated_clk(clk_mf_read)
  );

  mud_clock_gate u_port_gate_mf_write (
    .clk(clk),
    .enable(mf_wen),
    .test_enable(scan_en),
    .gated_clk(clk_mf_write)
  );

  mud_sram_128x64 u_sram_mf (
    .rclk(clk_mf_read),
    .ren(mf_ren),
    .raddr(mf_raddr),
    .rdata(mf_rdata),
    .wclk(clk_mf_write),
    .wen(mf_wen),
    .waddr(mf_waddr),
    .wdata({15'h0000, mf_wdata}),
    .wmask({15'h0000, {49{1'b1}}})
  );

  // priors port and SRAM
  logic        prior_wen;
  logic [5:0]  prior_waddr;
  logic [63:0] prior_wdata;
  logic        prior_commit;
  logic [7:0]  prior_commit_tag;
  logic        prior_commit_error;
  logic        prior_release;

  mud_prior_in u_prior_in (
    .clk(clk),
    .rst_n(compute_rst_n),
    .port_rst_n(port_rst_n),
    .prior_tvalid(prior_tvalid),
    .prior_tready(prior_in_tready),
    .prior_tdata(prior_tdata),
    .prior_tuser(prior_tuser),
    .prior_tlast(prior_tlast),
    .prior_wen(prior_wen),
    .prior_waddr(prior_waddr),
    .prior_wdata(prior_wdata),
    .prior_commit(prior_commit),
    .prior_commit_tag(prior_commit_tag),
    .prior_commit_error(prior_commit_error),
    .prior_release(prior_release)
  );

  logic        prior_ren;
  logic [5:0]  prior_raddr;
  logic [63:0] prior_rdata;
  logic        clk_prior_read;
  logic        clk_prior_write;

  mud_clock_gate u_port_gate_prior_read (
    .clk(clk_read),
    .enable(prior_ren),
    .test_enable(scan_en),
    .gated_clk(clk_prior_read)
  );

  mud_clock_gate u_port_gate_prior_write (
    .clk(clk),
    .enable(prior_wen),
    .test_enable(scan_en),
    .gated_clk(clk_prior_write)
  );

  mud_sram_64x64 u_sram_prior (
    .rclk(clk_prior_read),
    .ren(prior_ren),
    .raddr(prior_raddr),
    .rdata(prior_rdata),
    .wclk(clk_prior_write),
    .wen(prior_wen),
    .waddr(prior_waddr),
    .wdata(prior_wdata),
    .wmask({64{1'b1}})
  );

  // results port and SRAM
  logic        res_ren;
  logic [5:0]  res_raddr;
  logic [63:0] res_rdata;
  logic        res_wen;
  logic [5:0]  res_waddr;
  logic [63:0] res_wdata;
  logic [63:0] res_wmask;
  logic        res_alloc;
  logic [11:0] res_alloc_user;
  logic        res_commit;
  logic        res_release;

  mud_res_out u_res_out (
    .clk(clk),
    .rst_n(compute_rst_n),
    .port_rst_n(port_rst_n),
    .res_tvalid(res_out_tvalid),
    .res_tready(res_tready),
    .res_tdata(res_tdata),
    .res_tuser(res_tuser),
    .res_tlast(res_tlast),
    .res_ren(res_ren),
    .res_raddr(res_raddr),
    .res_rdata(res_rdata),
    .res_alloc(res_alloc),
    .res_alloc_user(res_alloc_user),
    .res_commit(res_commit),
    .res_release(res_release)
  );

  // The results file's write enable comes only with the output gate open, so its gate works
  // from clk like the read's.
  logic clk_res_read;
  logic clk_res_write;

  mud_clock_gate u_port_gate_res_read (
    .clk(clk),
    .enable(res_ren),
    .test_enable(scan_en),
    .gated_clk(clk_res_read)
  );

  mud_clock_gate u_port_gate_res_write (
    .clk(clk),
    .enable(res_wen),
    .test_enable(scan_en),
    .gated_clk(clk_res_write)
  );

  mud_sram_64x64 u_sram_res (
    .rclk(clk_res_read),
    .ren(res_ren),
    .raddr(res_raddr),
    .rdata(res_rdata),
    .wclk(clk_res_write),
    .wen(res_wen),
    .waddr(res_waddr),
    .wdata(res_wdata),
    .wmask(res_wmask)
  );

  // register ring
  logic        cfg_ready;
  logic        cfg_pending;
  logic        cfg_apply;
  logic [15:0] cfg_noise_var;
  logic [7:0]  cfg_gain;

  mud_ring u_ring (
    .clk(clk),
    .rst_n(compute_rst_n),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_domain_rst_n),
    .ring_sdi(ring_sdi),
    .ring_sdo(ring_sdo),
    .ring_shift(ring_shift),
    .ring_update(ring_update),
    .cfg_ready(cfg_ready),
    .cfg_pending(cfg_pending),
    .cfg_apply(cfg_apply),
    .cfg_noise_var(cfg_noise_var),
    .cfg_gain(cfg_gain)
  );

  // sequencer
  // The output unit writes a result six cycles after its control, and the sequencer's drain count
  // before the stall follows that latency.
  localparam int OUTPUT_LATENCY = 6;

  logic        lane_valid;
  logic [$clog2(72 / LANES)-1:0] lane_index;
  logic        lane_first;
  logic        lane_update;
  logic [2:0]  lane_layer;
  logic        lane_add;
  logic [2:0]  lane_add_layer;
  logic        mf_load;
  logic        update_update;
  logic        update_mean;
  logic        update_output;
  logic [2:0]  update_layer;
  logic [$clog2(72 / LANES)-1:0] update_index;
  logic        prior_load;
  logic        output_valid;
  logic [2:0]  output_layer;
  logic [3:0]  output_entry;

  mud_sequencer #(
    .LANES(LANES),
    .OUTPUT_LATENCY(OUTPUT_LATENCY)
  ) u_sequencer (
    .clk(clk),
    .rst_n(compute_rst_n),
    .gram_commit(gram_commit),
    .gram_commit_tag(gram_commit_tag),
    .gram_commit_error(gram_commit_error),
    .gram_commit_nonpos(gram_commit_nonpos),
    .gram_release(gram_release),
    .prior_commit(prior_commit),
    .prior_commit_tag(prior_commit_tag),
    .prior_commit_error(prior_commit_error),
    .prior_release(prior_release),
    .res_alloc(res_alloc),
    .res_alloc_user(res_alloc_user),
    .res_release(res_release),
    .cfg_ready(cfg_ready),
    .cfg_pending(cfg_pending),
    .cfg_apply(cfg_apply),
    .stall_lanes(stall_lanes),
    .stall_update(stall_update),
    .stall_output(stall_output),
    .stall_read(stall_read),
    .gram_ren(gram_ren),
    .gram_raddr(gram_raddr),
    .mf_ren(mf_ren),
    .mf_raddr(mf_raddr),
    .prior_ren(prior_ren),
    .prior_raddr(prior_raddr),
    .lane_valid(lane_valid),
    .lane_index(lane_index),
    .lane_first(lane_first),
    .lane_update(lane_update),
    .lane_layer(lane_layer),
    .lane_add(lane_add),
    .lane_add_layer(lane_add_layer),
    .mf_load(mf_load),
    .update_update(update_update),
    .update_mean(update_mean),
    .update_output(update_output),
    .update_layer(update_layer),
    .update_index(update_index),
    .prior_load(prior_load),
    .output_valid(output_valid),
    .output_layer(output_layer),
    .output_entry(output_entry)
  );

  // lanes
  logic [12:0]             broadcast_i;
  logic [12:0]             broadcast_q;
  logic [31:0]             matched_filter;
  logic [LANES-1:0][17:0]  lane_residual_i;
  logic [LANES-1:0][17:0]  lane_residual_q;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    logic [47:0] gram_entries;

    // With four lanes, lane j takes row j from Gram j / 2 in the first pass of a step and row j + 4
    // from Gram j / 2 + 2 in the second.
    if (LANES == 8) begin : g_eight
      assign gram_entries = {24'h000000, gram_rdata[lane / 2][24 * (lane % 2) +: 24]};
    end else begin : g_four
      assign gram_entries = {gram_rdata[lane / 2 + 2][24 * (lane % 2) +: 24], gram_rdata[lane / 2][24 * (lane % 2) +: 24]};
    end

    mud_lane #(
      .LANES(LANES),
      .LANE(lane)
    ) u_lane (
      .clk(clk_lanes),
      .rst_n(compute_rst_n),
      .broadcast_i(broadcast_i),
      .broadcast_q(broadcast_q),
      .control_valid(lane_valid),
      .control_index(lane_index),
      .control_first(lane_first),
      .control_update(lane_update),
      .control_layer(lane_layer),
      .control_add(lane_add),
      .control_add_layer(lane_add_layer),
      .gram_entries(gram_entries),
      .matched_filter(matched_filter),
      .residual_i(lane_residual_i[lane]),
      .residual_q(lane_residual_q[lane])
    );
  end

  // update unit
  logic [11:0] estimate_i;
  logic [11:0] estimate_q;
  logic [15:0] output_recip;
  logic        output_flag;

  mud_update #(
    .LANES(LANES)
  ) u_update (
    .clk(clk_update),
    .rst_n(compute_rst_n),
    .lane_residual_i(lane_residual_i),
    .lane_residual_q(lane_residual_q),
    .control_update(update_update),
    .control_mean(update_mean),
    .control_output(update_output),
    .control_layer(update_layer),
    .control_index(update_index),
    .matched_filter_load(mf_load),
    .matched_filter_data(mf_rdata),
    .prior_load(prior_load),
    .prior_data(prior_rdata),
    .matched_filter(matched_filter),
    .broadcast_i(broadcast_i),
    .broadcast_q(broadcast_q),
    .estimate_i(estimate_i),
    .estimate_q(estimate_q),
    .output_recip(output_recip),
    .output_flag(output_flag)
  );

  // output unit
  mud_output u_output (
    .clk(clk_output),
    .rst_n(compute_rst_n),
    .control_valid(output_valid),
    .control_layer(output_layer),
    .control_entry(output_entry),
    .recip(output_recip),
    .flag(output_flag),
    .estimate_i(estimate_i),
    .estimate_q(estimate_q),
    .noise_var(cfg_noise_var),
    .gain(cfg_gain),
    .res_wen(res_wen),
    .res_waddr(res_waddr),
    .res_wdata(res_wdata),
    .res_wmask(res_wmask),
    .res_commit(res_commit)
  );

  // output latency
  // The drain count rests on OUTPUT_LATENCY, so every write of the output unit must come exactly that
  // many cycles after its control, and the write and the commit must each find the output gate open.
  output_write : assert property (@(posedge clk) disable iff (compute_rst_n !== 1'b1) res_wen |-> $past(output_valid, OUTPUT_LATENCY - 1) && !stall_output);
  output_commit : assert property (@(posedge clk) disable iff (compute_rst_n !== 1'b1) res_commit |-> !stall_output);

  // scan chains are stitched in the layout
  assign scan_out = 9'h000;

endmodule
