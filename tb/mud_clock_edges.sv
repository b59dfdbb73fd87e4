module mud_clock_edges #(
  parameter int SETTLE = 32,
  parameter int REPORTS = 4
) (
  input logic        clk,
  input logic        compute_rst_n,
  input logic        scan_en,
  input logic        gram_take,
  input logic        prior_take,
  input logic        res_tvalid,
  input logic [3:0]  stall,
  input logic        stall_main,
  input logic [3:0]  root_clocks,
  input logic [9:0]  port_clocks,
  input logic [9:0]  port_enables,
  input logic [13:0] pin_clocks
);

  localparam int ROOTS = 4;
  localparam int PORTS = 10;
  localparam int PINS = 14;
  localparam int READ_ROOT = 3;

  // windows
  localparam int RUNNING = 0;
  localparam int TRAFFIC = 1;
  localparam int QUIET = 2;

  localparam string ROOT_NAMES [ROOTS] = '{"u_gate_lanes", "u_gate_update", "u_gate_output", "u_gate_read"};
  localparam string STALL_NAMES [ROOTS] = '{"stall_lanes", "stall_update", "stall_output", "stall_read"};
  localparam string PORT_NAMES [PORTS] = '{
    "u_port_gate_gram0_write", "u_port_gate_gram1_write", "u_port_gate_gram2_write", "u_port_gate_gram3_write",
    "u_port_gate_mf_read", "u_port_gate_mf_write", "u_port_gate_prior_read", "u_port_gate_prior_write",
    "u_port_gate_res_read", "u_port_gate_res_write"};
  localparam string ENABLE_NAMES [PORTS] = '{
    "u_sram_gram0.u_macro.wen_in", "u_sram_gram1.u_macro.wen_in", "u_sram_gram2.u_macro.wen_in",
    "u_sram_gram3.u_macro.wen_in", "u_sram_mf.u_macro.ren_in", "u_sram_mf.u_macro.wen_in",
    "u_sram_prior.u_macro.ren_in", "u_sram_prior.u_macro.wen_in", "u_sram_res.u_macro.ren_in",
    "u_sram_res.u_macro.wen_in"};
  localparam string PIN_NAMES [PINS] = '{
    "u_sram_gram0.u_macro.rclk", "u_sram_gram0.u_macro.wclk", "u_sram_gram1.u_macro.rclk",
    "u_sram_gram1.u_macro.wclk", "u_sram_gram2.u_macro.rclk", "u_sram_gram2.u_macro.wclk",
    "u_sram_gram3.u_macro.rclk", "u_sram_gram3.u_macro.wclk", "u_sram_mf.u_macro.rclk",
    "u_sram_mf.u_macro.wclk", "u_sram_prior.u_macro.rclk", "u_sram_prior.u_macro.wclk",
    "u_sram_res.u_macro.rclk", "u_sram_res.u_macro.wclk"};

  // The Gram read pins run on the read root gate alone. Every other pin has a port gate, whose
  // port enable is the one at the same macro, and the matched-filter and priors reads also sit
  // behind the read root gate.
  localparam int PIN_PORT [PINS] = '{-1, 0, -1, 1, -1, 2, -1, 3, 4, 5, 6, 7, 8, 9};
  localparam bit PIN_READ_ROOT [PINS] = '{1, 0, 1, 0, 1, 0, 1, 0, 1, 0, 1, 0, 0, 0};

  // rises since the last falling edge of clk
  logic [ROOTS-1:0] root_rose = '0;
  logic [PORTS-1:0] port_rose = '0;
  logic [PINS-1:0]  pin_rose = '0;

  for (genvar i = 0; i < ROOTS; i++) begin : g_root
    always @(posedge root_clocks[i]) root_rose[i] = 1'b1;
  end

  for (genvar i = 0; i < PORTS; i++) begin : g_port
    always @(posedge port_clocks[i]) port_rose[i] = 1'b1;
  end

  for (genvar i = 0; i < PINS; i++) begin : g_pin
    always @(posedge pin_clocks[i]) pin_rose[i] = 1'b1;
  end

  // Each gate's latch closes at the rising edge of clk, so its stall and the port enables are
  // read there, before the registers that drive them take their next values.
  logic             judged = 1'b0;
  logic [3:0]       stall_taken;
  logic             stall_main_taken;
  logic [PORTS-1:0] enable_taken;
  logic             scan_taken;
  logic             traffic_taken;

  always @(posedge clk) begin
    judged = compute_rst_n === 1'b1;
    stall_taken = stall;
    stall_main_taken = stall_main;
    enable_taken = port_enables;
    scan_taken = scan_en;
    traffic_taken = gram_take !== 1'b0 || prior_take !== 1'b0 || res_tvalid !== 1'b0;
  end

  // window of each cycle
  int cycle = 0;
  int since_traffic = 0;
  int window;
  int cycles [3] = '{0, 0, 0};
  int root_edges [ROOTS][3];
  int port_edges [PORTS][3];
  int pin_edges [PINS][3];
  int root_faults [ROOTS];
  int port_faults [PORTS];
  int pin_faults [PINS];
  int quiet_faults [PINS];
  int scan_faults = 0;

  initial begin
    foreach (root_edges[i, w]) root_edges[i][w] = 0;
    foreach (port_edges[i, w]) port_edges[i][w] = 0;
    foreach (pin_edges[i, w]) pin_edges[i][w] = 0;
    foreach (root_faults[i]) root_faults[i] = 0;
    foreach (port_faults[i]) port_faults[i] = 0;
    foreach (pin_faults[i]) pin_faults[i] = 0;
    foreach (quiet_faults[i]) quiet_faults[i] = 0;
  end

  function automatic void fault(input string message);
    $display("EDGE FAULT cycle %0d at %.3f ns: %s", cycle, $realtime, message);
  endfunction

  // A stalled cycle counts as traffic until SETTLE cycles after an input beat is taken or a result
  // is offered. The stager's reciprocal pipeline writes the matched-filter file about ten cycles
  // after its beat.
  always @(negedge clk) begin
    if (judged) begin
      cycle++;
      if (traffic_taken)
        since_traffic = 0;
      else if (since_traffic < SETTLE)
        since_traffic++;
      if (stall_taken[READ_ROOT] !== 1'b1)
        window = RUNNING;
      else if (since_traffic < SETTLE)
        window = TRAFFIC;
      else
        window = QUIET;
      cycles[window]++;

      if (scan_taken !== 1'b0) begin
        if (scan_faults < REPORTS)
          fault($sformatf("scan_en is %b, so no gate can be judged", scan_taken));
        scan_faults++;
      end

      for (int i = 0; i < ROOTS; i++) begin
        if (root_rose[i]) begin
          root_edges[i][window]++;
          // A copy stuck low would also open its gate, so the sequencer's own stall judges too.
          if (stall_taken[i] !== 1'b0 || stall_main_taken !== 1'b0) begin
            if (root_faults[i] < REPORTS)
              fault($sformatf("%s rose with %s %b and the sequencer's stall %b", ROOT_NAMES[i], STALL_NAMES[i],
                              stall_taken[i], stall_main_taken));
            root_faults[i]++;
          end
        end
      end

      for (int i = 0; i < PORTS; i++) begin
        if (port_rose[i]) begin
          port_edges[i][window]++;
          if (enable_taken[i] !== 1'b1) begin
            if (port_faults[i] < REPORTS)
              fault($sformatf("%s rose with %s %b", PORT_NAMES[i], ENABLE_NAMES[i], enable_taken[i]));
            port_faults[i]++;
          end
        end
      end

      for (int i = 0; i < PINS; i++) begin
        if (pin_rose[i]) begin
          pin_edges[i][window]++;
          if ((PIN_PORT[i] >= 0 && enable_taken[PIN_PORT[i]] !== 1'b1)
              || (PIN_READ_ROOT[i] && stall_taken[READ_ROOT] !== 1'b0)) begin
            if (pin_faults[i] < REPORTS && PIN_PORT[i] < 0)
              fault($sformatf("%s rose with %s %b", PIN_NAMES[i], STALL_NAMES[READ_ROOT], stall_taken[READ_ROOT]));
            else if (pin_faults[i] < REPORTS)
              fault($sformatf("%s rose with %s %b and %s %b", PIN_NAMES[i], ENABLE_NAMES[PIN_PORT[i]],
                              enable_taken[PIN_PORT[i]], STALL_NAMES[READ_ROOT], stall_taken[READ_ROOT]));
            pin_faults[i]++;
          end
          if (window == QUIET) begin
            if (quiet_faults[i] < REPORTS)
              fault($sformatf("%s rose in a quiet cycle", PIN_NAMES[i]));
            quiet_faults[i]++;
          end
        end
      end
    end
    root_rose = '0;
    port_rose = '0;
    pin_rose = '0;
  end

  // one line per window, gate and pin: edges while running, stalled with traffic, stalled quiet,
  // then the faults found
  final begin
    $display("EDGE WINDOWS %0d %0d %0d settle %0d", cycles[RUNNING], cycles[TRAFFIC], cycles[QUIET], SETTLE);
    for (int i = 0; i < ROOTS; i++)
      $display("EDGE ROOT %s %0d %0d %0d faults %0d", ROOT_NAMES[i], root_edges[i][RUNNING], root_edges[i][TRAFFIC],
               root_edges[i][QUIET], root_faults[i]);
    for (int i = 0; i < PORTS; i++)
      $display("EDGE PORT %s %0d %0d %0d faults %0d", PORT_NAMES[i], port_edges[i][RUNNING], port_edges[i][TRAFFIC],
               port_edges[i][QUIET], port_faults[i]);
    for (int i = 0; i < PINS; i++)
      $display("EDGE PIN %s %0d %0d %0d faults %0d quiet %0d", PIN_NAMES[i], pin_edges[i][RUNNING], pin_edges[i][TRAFFIC],
               pin_edges[i][QUIET], pin_faults[i], quiet_faults[i]);
    $display("EDGE SCAN faults %0d", scan_faults);
    $display("EDGE END");
  end

endmodule

// The gate outputs are read at the instances, and the judging enables at the stall registers'
// outputs and the macro pins, so a gate whose own enable is wrong is still caught.
bind mud mud_clock_edges u_clock_edges (
  .clk(clk),
  .compute_rst_n(compute_rst_n),
  .scan_en(scan_en),
  .gram_take(gram_tvalid && gram_tready),
  .prior_take(prior_tvalid && prior_tready),
  .res_tvalid(res_tvalid),
  .stall({stall_read, stall_output, stall_update, stall_lanes}),
  .stall_main(u_sequencer.stall),
  .root_clocks({u_gate_read.gated_clk, u_gate_output.gated_clk, u_gate_update.gated_clk, u_gate_lanes.gated_clk}),
  .port_clocks({
    u_port_gate_res_write.gated_clk, u_port_gate_res_read.gated_clk,
    u_port_gate_prior_write.gated_clk, u_port_gate_prior_read.gated_clk,
    u_port_gate_mf_write.gated_clk, u_port_gate_mf_read.gated_clk,
    u_port_gate_gram3_write.gated_clk, u_port_gate_gram2_write.gated_clk,
    u_port_gate_gram1_write.gated_clk, u_port_gate_gram0_write.gated_clk}),
  .port_enables({
    u_sram_res.u_macro.wen_in, u_sram_res.u_macro.ren_in,
    u_sram_prior.u_macro.wen_in, u_sram_prior.u_macro.ren_in,
    u_sram_mf.u_macro.wen_in, u_sram_mf.u_macro.ren_in,
    u_sram_gram3.u_macro.wen_in, u_sram_gram2.u_macro.wen_in,
    u_sram_gram1.u_macro.wen_in, u_sram_gram0.u_macro.wen_in}),
  .pin_clocks({
    u_sram_res.u_macro.wclk, u_sram_res.u_macro.rclk,
    u_sram_prior.u_macro.wclk, u_sram_prior.u_macro.rclk,
    u_sram_mf.u_macro.wclk, u_sram_mf.u_macro.rclk,
    u_sram_gram3.u_macro.wclk, u_sram_gram3.u_macro.rclk,
    u_sram_gram2.u_macro.wclk, u_sram_gram2.u_macro.rclk,
    u_sram_gram1.u_macro.wclk, u_sram_gram1.u_macro.rclk,
    u_sram_gram0.u_macro.wclk, u_sram_gram0.u_macro.rclk})
);
