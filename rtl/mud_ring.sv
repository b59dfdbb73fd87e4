module mud_ring (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        ring_clk,
  input  logic        ring_rst_n,

  input  logic        ring_sdi,
  output logic        ring_sdo,
  input  logic        ring_shift,
  input  logic        ring_update,

  output logic        cfg_ready,
  output logic        cfg_pending,
  input  logic        cfg_apply,
  output logic [15:0] cfg_noise_var,
  output logic [7:0]  cfg_gain
);

  localparam logic [23:0] DEFAULT = 24'h401000;

  // ring register and configuration
  logic [23:0] ring;
  logic [23:0] configuration;

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      ring <= DEFAULT;
    end else if (ring_shift) begin
      ring <= {ring_sdi, ring[23:1]};
    end
  end

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      configuration <= DEFAULT;
    end else if (ring_update) begin
      configuration <= ring;
    end
  end

  assign ring_sdo = ring[0];

  // offer to the compute domain
  // The acknowledge follows the request through synchronizers that no reset touches, so neither
  // reset alone can leave the two ends waiting for each other, and a compute reset never makes
  // the ring see a stale acknowledge and move the offer while it is being sampled.
  logic        request;
  logic        acknowledge;
  logic        request_sync;
  logic        acknowledge_sync;
  logic [23:0] offer;

  mud_sync u_acknowledge_sync (
    .clk(ring_clk),
    .rst_n(1'b1),
    .d(acknowledge),
    .q(acknowledge_sync)
  );

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      request <= 1'b0;
    end else if (acknowledge_sync == request) begin
      request <= !request;
    end
  end

  // The offer keeps its value through a ring reset, because a request may be in flight then.
  always_ff @(posedge ring_clk) begin
    if (ring_rst_n && acknowledge_sync == request) begin
      offer <= configuration;
    end
  end

  // staged and applied copies
  mud_sync u_request_sync (
    .clk(clk),
    .rst_n(1'b1),
    .d(request),
    .q(request_sync)
  );

  logic        sample;
  logic        staged_valid;
  logic [23:0] staged;
  logic        applied_valid;
  logic [23:0] applied;
  logic        staged_valid_next;
  logic [23:0] staged_next;
  logic        applied_valid_next;
  logic [23:0] applied_next;

  always_ff @(posedge clk) begin
    acknowledge <= request_sync;
  end

  assign sample = request_sync != acknowledge;
  assign staged_valid_next = staged_valid || sample;
  assign staged_next = sample ? offer : staged;
  assign applied_valid_next = applied_valid || cfg_apply;
  assign applied_next = cfg_apply ? staged : applied;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      staged_valid <= 1'b0;
      applied_valid <= 1'b0;
      cfg_pending <= 1'b0;
    end else begin
      staged_valid <= staged_valid_next;
      applied_valid <= applied_valid_next;
      cfg_pending <= staged_valid_next && (!applied_valid_next || staged_next != applied_next);
    end
  end

  always_ff @(posedge clk) begin
    if (sample) begin
      staged <= offer;
    end
  end

  always_ff @(posedge clk) begin
    if (cfg_apply) begin
      applied <= staged;
    end
  end

  assign cfg_ready = applied_valid;
  assign cfg_noise_var = applied[15:0];
  assign cfg_gain = applied[23:16];

  // handshake checks
  // The sequencer decides an apply from the pending flag of the cycle before, and a sample in that
  // cycle can clear the flag at the same edge, when the ring has come back to the applied value.
  // Such an apply copies the applied value onto itself, so no apply may change the applied value
  // without a pending change.
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(cfg_apply && !cfg_pending && (!applied_valid || staged != applied)))
        else $error("configuration changed by an apply while nothing is pending");
    end
  end

  // The offer is held from the request until the acknowledge, so it never moves while it is sampled.
  offer_stable: assert property (@(posedge clk) disable iff (rst_n !== 1'b1) sample |-> $stable(offer));

  // Out of ring reset the request changes within eight ring clock cycles, whatever the compute reset does.
  let request_quiet(cycles) = $past(ring_rst_n, cycles) && $past(request, cycles) == request;
  request_toggles: assert property (@(posedge ring_clk) disable iff (ring_rst_n !== 1'b1)
    !(request_quiet(1) && request_quiet(2) && request_quiet(3) && request_quiet(4)
      && request_quiet(5) && request_quiet(6) && request_quiet(7) && request_quiet(8)));

endmodule
