module mud_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int GRAM_DEPTH = 16384;
  localparam int PRIOR_DEPTH = 4096;
  localparam int RESULT_DEPTH = 1024;
  localparam int PACKET_DEPTH = 1024;
  localparam int GRAM_BEATS = 16;
  localparam int PRIOR_BEATS = 4;
  localparam int BUFFERS = 16;
  localparam int RESULT_ENTRIES = 16;
  localparam logic [23:0] RING_DEFAULT = 24'h401000;
  localparam real RING_HALF_NS = 5.0;
  localparam int EXPECTED_SET = 0;
  localparam int ALTERNATE_SET = 1;
  localparam int LATER_SET = 2;
  localparam int VARIANCE_FLAGGED = 0;
  localparam int VARIANCE_SATURATED = 1;
  localparam int VARIANCE_FLOORED = 2;
  localparam int VARIANCE_ORDINARY = 3;

  typedef struct {
    string name;
    int gram_base;
    int gram_count;
    int prior_base;
    int prior_count;
    int result_base;
    int result_count;
    logic [23:0] config_word;
  } case_t;

  typedef enum int {
    READY_HIGH,
    READY_LOW,
    READY_RANDOM
  } ready_mode_t;

  // ports
  logic clk = 1'b0;
  logic rst_n = 1'b1;
  logic gram_tvalid = 1'b0;
  logic gram_tready;
  logic [127:0] gram_tdata = '0;
  logic [7:0] gram_tuser = '0;
  logic gram_tlast = 1'b0;
  logic prior_tvalid = 1'b0;
  logic prior_tready;
  logic [63:0] prior_tdata = '0;
  logic [7:0] prior_tuser = '0;
  logic prior_tlast = 1'b0;
  logic res_tvalid;
  logic res_tready = 1'b1;
  logic [63:0] res_tdata;
  logic [11:0] res_tuser;
  logic res_tlast;
  logic ring_clk = 1'b0;
  logic ring_rst_n = 1'b1;
  logic ring_sdi = 1'b0;
  logic ring_sdo;
  logic ring_shift = 1'b0;
  logic ring_update = 1'b0;
  logic scan_en = 1'b0;
  logic [8:0] scan_in = '0;
  logic [8:0] scan_out;

  mud dut (
    .clk(clk),
    .rst_n(rst_n),
    .gram_tvalid(gram_tvalid),
    .gram_tready(gram_tready),
    .gram_tdata(gram_tdata),
    .gram_tuser(gram_tuser),
    .gram_tlast(gram_tlast),
    .prior_tvalid(prior_tvalid),
    .prior_tready(prior_tready),
    .prior_tdata(prior_tdata),
    .prior_tuser(prior_tuser),
    .prior_tlast(prior_tlast),
    .res_tvalid(res_tvalid),
    .res_tready(res_tready),
    .res_tdata(res_tdata),
    .res_tuser(res_tuser),
    .res_tlast(res_tlast),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .ring_sdi(ring_sdi),
    .ring_sdo(ring_sdo),
    .ring_shift(ring_shift),
    .ring_update(ring_update),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // run settings
  string test_name = "workload";
  string case_override = "";
  int seed = 1;
  int max_errors = 3;
  bit verbose = 1'b0;
  int error_count = 0;
  int watchdog_cycles = 60000;
  int lanes = 8;
  int step_turns = 1;
  bit checks_armed = 1'b0;
  int cycle = 0;
  bit finishing = 1'b0;

  // stored cases
  logic [139:0] gram_beats [GRAM_DEPTH];
  logic [75:0] prior_beats [PRIOR_DEPTH];
  logic [271:0] expected [RESULT_DEPTH];
  logic [271:0] alternate [RESULT_DEPTH];
  logic [271:0] later [RESULT_DEPTH];
  int gram_total = 0;
  int prior_total = 0;
  int result_total = 0;

  // clocks
  int period_ps = 889;
  real clk_high_ns = 0.444;
  real clk_low_ns = 0.445;

  initial begin
    real period_ns;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.889;
    period_ps = $rtoi(period_ns * 1000.0 + 0.5);
    clk_high_ns = (period_ps / 2) / 1000.0;
    clk_low_ns = (period_ps - period_ps / 2) / 1000.0;
    forever begin
      #(clk_low_ns);
      clk = 1'b1;
      #(clk_high_ns);
      clk = 1'b0;
    end
  end

  // The ring clock starts off the compute clock's grid and drifts against it.
  initial begin
    #2.7;
    forever begin
      ring_clk = 1'b1;
      #(RING_HALF_NS);
      ring_clk = 1'b0;
      #(RING_HALF_NS);
    end
  end

  // failure reporting
  function automatic void finish_run();
    if (finishing)
      return;
    finishing = 1'b1;
    $display("FIGURE cycles %0d", cycle);
    if (error_count == 0) begin
      $display("BENCH PASS");
      $finish;
    end
    else begin
      $display("BENCH FAIL: %0d errors in test %s", error_count, test_name);
      $fatal(1, "bench failed");
    end
  endfunction

  function automatic void fail(input string message);
    error_count++;
    $display("BENCH FAIL at %.3f ns (cycle %0d): %s", $realtime, cycle, message);
    if (error_count >= max_errors)
      finish_run();
  endfunction

  function automatic void abort(input string message);
    error_count = error_count + 1 > max_errors ? error_count + 1 : max_errors;
    $display("BENCH FAIL at %.3f ns (cycle %0d): %s", $realtime, cycle, message);
    finish_run();
  endfunction

  initial begin
    #500000.0;
    abort("watchdog: simulated time limit reached");
  end

  // case loading
  function automatic logic [271:0] set_result(input int result_set, input int index);
    if (result_set == LATER_SET)
      return later[index];
    if (result_set == ALTERNATE_SET)
      return alternate[index];
    return expected[index];
  endfunction

  function automatic case_t load_case(input string name, input int result_set, input int shared_base);
    case_t loaded;
    string path;
    logic [31:0] meta [5];
    path = {"tests/cases/", name};
    loaded.name = name;
    foreach (meta[i])
      meta[i] = '1;
    $readmemh({path, "_meta.hex"}, meta);
    if (meta[3] === '1 || meta[4] !== '1 || meta[0] == 0 || meta[2] == 0) begin
      abort({"case file ", path, "_meta.hex is missing or malformed"});
      return loaded;
    end
    loaded.gram_count = meta[0];
    loaded.prior_count = meta[1];
    loaded.result_count = meta[2];
    loaded.config_word = meta[3][23:0];
    loaded.gram_base = gram_total;
    loaded.prior_base = prior_total;
    loaded.result_base = result_set != EXPECTED_SET ? shared_base : result_total;
    if (loaded.gram_base + loaded.gram_count >= GRAM_DEPTH
        || loaded.prior_base + loaded.prior_count >= PRIOR_DEPTH
        || loaded.result_base + loaded.result_count >= RESULT_DEPTH) begin
      abort({"case ", name, " does not fit the bench's arrays"});
      return loaded;
    end

    $readmemh({path, "_gram.hex"}, gram_beats, loaded.gram_base);
    $readmemh({path, "_prior.hex"}, prior_beats, loaded.prior_base);
    if (result_set == LATER_SET)
      $readmemh({path, "_result.hex"}, later, loaded.result_base);
    else if (result_set == ALTERNATE_SET)
      $readmemh({path, "_result.hex"}, alternate, loaded.result_base);
    else
      $readmemh({path, "_result.hex"}, expected, loaded.result_base);

    // every stored item has zero top bits, so an entry left at all ones was not in the file
    for (int i = 0; i < loaded.gram_count; i++)
      if (gram_beats[loaded.gram_base + i] === '1)
        abort($sformatf("%s_gram.hex ends before its %0d beats", path, loaded.gram_count));
    if (gram_beats[loaded.gram_base + loaded.gram_count] !== '1)
      abort($sformatf("%s_gram.hex holds more than %0d beats", path, loaded.gram_count));
    for (int i = 0; i < loaded.prior_count; i++)
      if (prior_beats[loaded.prior_base + i] === '1)
        abort($sformatf("%s_prior.hex ends before its %0d beats", path, loaded.prior_count));
    if (prior_beats[loaded.prior_base + loaded.prior_count] !== '1)
      abort($sformatf("%s_prior.hex holds more than %0d beats", path, loaded.prior_count));
    for (int i = 0; i < loaded.result_count; i++) begin
      logic [271:0] entry;
      entry = set_result(result_set, loaded.result_base + i);
      if (entry === '1)
        abort($sformatf("%s_result.hex ends before its %0d results", path, loaded.result_count));
    end

    // an alternate or later case shares the streams loaded at its base, so its copy is dropped again
    if (result_set != EXPECTED_SET) begin
      for (int i = 0; i < loaded.gram_count; i++) begin
        if (gram_beats[loaded.gram_base + i] !== gram_beats[i + loaded.gram_base - loaded.gram_count])
          abort({"the streams of case ", name, " differ from those it replaces"});
        gram_beats[loaded.gram_base + i] = '1;
      end
      for (int i = 0; i < loaded.prior_count; i++) begin
        if (prior_beats[loaded.prior_base + i] !== prior_beats[i + loaded.prior_base - loaded.prior_count])
          abort({"the streams of case ", name, " differ from those it replaces"});
        prior_beats[loaded.prior_base + i] = '1;
      end
      loaded.gram_base = loaded.gram_base - loaded.gram_count;
      loaded.prior_base = loaded.prior_base - loaded.prior_count;
    end
    else begin
      gram_total = gram_total + loaded.gram_count;
      prior_total = prior_total + loaded.prior_count;
      result_total = result_total + loaded.result_count;
    end
    $display("case %s: %0d Gram beats, %0d priors beats, %0d results, configuration %06h",
             name, loaded.gram_count, loaded.prior_count, loaded.result_count, loaded.config_word);
    return loaded;
  endfunction

  // random gaps
  function automatic int draw_bubbles(input int short_pct, input int short_max, input int long_permille);
    int unsigned pick;
    pick = $urandom_range(999);
    if (pick < long_permille)
      return $urandom_range(400, 60);
    if (pick < long_permille + 10 * short_pct)
      return $urandom_range(short_max, 1);
    return 0;
  endfunction

  // Gram source
  int gram_next = 0;
  int gram_stop = 0;
  int gram_restart_at = 0;
  bit gram_restart = 1'b0;
  int gram_wait = 0;
  int gram_short_pct = 0;
  int gram_short_max = 1;
  int gram_long_permille = 0;
  bit gram_seeded = 1'b0;

  always @(posedge clk) begin
    bit hold;
    if (!gram_seeded) begin
      void'($urandom(seed * 3 + 1));
      gram_seeded = 1'b1;
    end
    hold = gram_tvalid && !gram_tready && !gram_restart;
    if (gram_tvalid && gram_tready)
      gram_next = gram_next + 1;
    if (gram_restart) begin
      gram_next = gram_restart_at;
      gram_restart = 1'b0;
      gram_wait = 0;
    end
    if (!hold) begin
      if (gram_wait == 0)
        gram_wait = draw_bubbles(gram_short_pct, gram_short_max, gram_long_permille);
      if (gram_wait == 0 && gram_next < gram_stop) begin
        gram_tvalid <= 1'b1;
        gram_tdata <= gram_beats[gram_next][127:0];
        gram_tuser <= gram_beats[gram_next][135:128];
        gram_tlast <= gram_beats[gram_next][136];
      end
      else begin
        if (gram_wait > 0)
          gram_wait--;
        gram_tvalid <= 1'b0;
        gram_tdata <= {$urandom, $urandom, $urandom, $urandom};
        gram_tuser <= 8'($urandom);
        gram_tlast <= 1'($urandom);
      end
    end
  end

  // priors source
  int prior_next = 0;
  int prior_stop = 0;
  int prior_restart_at = 0;
  bit prior_restart = 1'b0;
  int prior_wait = 0;
  int prior_short_pct = 0;
  int prior_short_max = 1;
  int prior_long_permille = 0;
  bit prior_seeded = 1'b0;

  always @(posedge clk) begin
    bit hold;
    if (!prior_seeded) begin
      void'($urandom(seed * 5 + 2));
      prior_seeded = 1'b1;
    end
    hold = prior_tvalid && !prior_tready && !prior_restart;
    if (prior_tvalid && prior_tready)
      prior_next = prior_next + 1;
    if (prior_restart) begin
      prior_next = prior_restart_at;
      prior_restart = 1'b0;
      prior_wait = 0;
    end
    if (!hold) begin
      if (prior_wait == 0)
        prior_wait = draw_bubbles(prior_short_pct, prior_short_max, prior_long_permille);
      if (prior_wait == 0 && prior_next < prior_stop) begin
        prior_tvalid <= 1'b1;
        prior_tdata <= prior_beats[prior_next][63:0];
        prior_tuser <= prior_beats[prior_next][71:64];
        prior_tlast <= prior_beats[prior_next][72];
      end
      else begin
        if (prior_wait > 0)
          prior_wait--;
        prior_tvalid <= 1'b0;
        prior_tdata <= {$urandom, $urandom};
        prior_tuser <= 8'($urandom);
        prior_tlast <= 1'($urandom);
      end
    end
  end

  // results sink
  ready_mode_t ready_mode = READY_HIGH;
  int ready_high_pct = 100;
  int ready_run_max = 1;
  int ready_run = 0;
  bit ready_seeded = 1'b0;

  always @(posedge clk) begin
    if (!ready_seeded) begin
      void'($urandom(seed * 7 + 3));
      ready_seeded = 1'b1;
    end
    if (ready_mode == READY_HIGH)
      res_tready <= 1'b1;
    else if (ready_mode == READY_LOW)
      res_tready <= 1'b0;
    else if (ready_run > 0)
      ready_run--;
    else begin
      res_tready <= $urandom_range(99) < ready_high_pct;
      ready_run = $urandom_range(ready_run_max - 1);
    end
  end

  // stream state since the last compute reset
  int gram_packets = 0;
  int prior_packets = 0;
  int results_done = 0;
  int gram_packet_beat = 0;
  int prior_packet_beat = 0;
  bit gram_discarding = 1'b0;
  bit prior_discarding = 1'b0;
  int gram_last_take = 0;
  int prior_last_take = 0;
  int gram_first_take = -1;
  int prior_first_take = -1;
  real gram_first_ns [PACKET_DEPTH];
  int gram_done_cycle [PACKET_DEPTH];
  int prior_done_cycle [PACKET_DEPTH];
  int result_first_cycle [PACKET_DEPTH];
  real result_first_ns [PACKET_DEPTH];
  bit gram_ready_fell = 1'b0;

  // scoreboard
  int result_next = 0;
  int result_end = 0;
  bit switch_mode = 1'b0;
  bit switched = 1'b0;
  int switch_index = -1;
  real switch_before_ns = 0.0;
  real switch_deadline_ns = 1.0e9;
  int switch_last = 1;
  int switch_set = 0;
  int later_index = -1;
  real later_before_ns = 1.0e9;
  real later_deadline_ns = 1.0e9;

  // While either_mode is set, a result may follow the expected set or the alternate one.
  bit either_mode = 1'b0;
  int either_alternates = 0;

  // results port state
  int res_beat = 0;
  bit res_presented = 1'b0;
  bit res_held = 1'b0;
  logic [63:0] held_data;
  logic [11:0] held_user;
  logic held_last;
  logic [255:0] res_data;
  logic [11:0] res_user;

  function automatic void clear_streams();
    gram_packets = 0;
    prior_packets = 0;
    results_done = 0;
    gram_packet_beat = 0;
    prior_packet_beat = 0;
    gram_discarding = 1'b0;
    prior_discarding = 1'b0;
    gram_first_take = -1;
    prior_first_take = -1;
    res_beat = 0;
    res_presented = 1'b0;
    res_held = 1'b0;
  endfunction

  function automatic void take_gram_beat();
    gram_last_take = cycle;
    if (gram_first_take < 0)
      gram_first_take = cycle;
    if (gram_discarding) begin
      if (gram_tlast)
        gram_discarding = 1'b0;
      return;
    end
    if (gram_packets >= PACKET_DEPTH) begin
      abort("more Gram packets than the bench records");
      return;
    end
    if (gram_packet_beat == 0)
      gram_first_ns[gram_packets] = $realtime;
    if (gram_tlast || gram_packet_beat == GRAM_BEATS - 1) begin
      gram_discarding = !gram_tlast;
      gram_done_cycle[gram_packets] = cycle;
      gram_packets++;
      gram_packet_beat = 0;
    end
    else
      gram_packet_beat++;
  endfunction

  function automatic void take_prior_beat();
    prior_last_take = cycle;
    if (prior_first_take < 0)
      prior_first_take = cycle;
    if (prior_discarding) begin
      if (prior_tlast)
        prior_discarding = 1'b0;
      return;
    end
    if (prior_packets >= PACKET_DEPTH) begin
      abort("more priors packets than the bench records");
      return;
    end
    if (prior_tlast || prior_packet_beat == PRIOR_BEATS - 1) begin
      prior_discarding = !prior_tlast;
      prior_done_cycle[prior_packets] = cycle;
      prior_packets++;
      prior_packet_beat = 0;
    end
    else
      prior_packet_beat++;
  endfunction

  function automatic bit result_matches(input logic [271:0] want);
    if (want[268])
      return res_data === want[255:0] && res_user === want[267:256];
    return res_user[7:0] === want[263:256]
        && res_user[8] === want[264]
        && res_user[9] === want[265]
        && res_user[11] === want[267];
  endfunction

  function automatic void report_mismatch(input int index, input logic [271:0] want, input string what);
    string text;
    text = $sformatf("result %0d (case item %0d) differs from %s: res_tuser %03h, expected %03h%s",
                     results_done, index, what, res_user, want[267:256],
                     want[268] ? "" : " (tag and flags 8, 9, 11 only)");
    for (int w = 0; w < 4; w++)
      text = {text, $sformatf("\n    beat %0d got %016h expected %016h", w, res_data[64 * w +: 64], want[64 * w +: 64])};
    fail(text);
  endfunction

  function automatic string set_name(input int result_set);
    if (result_set == EXPECTED_SET)
      return "the old configuration";
    if (result_set == switch_last)
      return "the new configuration";
    return "the intermediate configuration";
  endfunction

  // The diagonal's real part of a layer, from its Gram packet: A[k][k] is in beat 2k, or 2k + 1 for
  // layers 4 to 7.
  function automatic longint packet_diagonal(input int gram_base, input int layer);
    logic [127:0] column;
    column = gram_beats[gram_base + 2 * layer + (layer >= 4 ? 1 : 0)][127:0];
    return longint'($signed(column[24 * (layer % 4) +: 12]));
  endfunction

  // result variance of one layer, and which rule gave it
  function automatic logic [7:0] layer_variance(input longint diagonal, input longint noise, output int kind);
    longint reciprocal;
    longint variance;
    if (diagonal <= 0) begin
      kind = VARIANCE_FLAGGED;
      return 8'hFF;
    end
    reciprocal = ((longint'(1) <<< 26) / diagonal + 1) >>> 1;
    if (reciprocal > 65535)
      reciprocal = 65535;
    variance = (noise * reciprocal + (longint'(1) <<< 17)) >>> 18;
    if (variance > 255) begin
      kind = VARIANCE_SATURATED;
      return 8'hFF;
    end
    if (variance == 0) begin
      kind = VARIANCE_FLOORED;
      return 8'h01;
    end
    kind = VARIANCE_ORDINARY;
    return variance[7:0];
  endfunction

  function automatic string kind_name(input int kind);
    case (kind)
      VARIANCE_FLAGGED: return "flagged";
      VARIANCE_SATURATED: return "saturated";
      VARIANCE_FLOORED: return "floored";
      default: return "ordinary";
    endcase
  endfunction

  // layer variances checked one by one
  bit variance_watch = 1'b0;
  bit variance_mixed = 1'b0;
  case_t variance_case;
  logic [23:0] variance_words [2];
  int variance_kinds [4];
  int variance_results = 0;

  // The first word applies to the expected set and the second to the alternate one. A mixed case
  // must show three kinds of variance in every result.
  function automatic void watch_variances(input case_t item, input logic [23:0] word, input logic [23:0] new_word,
                                          input bit mixed);
    variance_watch = 1'b1;
    variance_mixed = mixed;
    variance_case = item;
    variance_words[0] = word;
    variance_words[1] = new_word;
    variance_results = 0;
    foreach (variance_kinds[i])
      variance_kinds[i] = 0;
  endfunction

  function automatic void check_variances(input int index, input int result_set);
    int gram_base;
    int kinds_seen;
    logic [23:0] word;
    if (!variance_watch || !expected[index][268])
      return;
    word = variance_words[result_set == EXPECTED_SET ? 0 : 1];
    gram_base = variance_case.gram_base + GRAM_BEATS * (index - variance_case.result_base);
    kinds_seen = 0;
    for (int layer = 0; layer < 8; layer++) begin
      int kind;
      logic [7:0] want;
      logic [7:0] got;
      want = layer_variance(packet_diagonal(gram_base, layer), longint'(word[15:0]), kind);
      got = res_data[32 * layer + 24 +: 8];
      if (got !== want)
        fail($sformatf("result %0d (case item %0d), layer %0d: variance %0d under noise variance %04h, expected %0d (%s)",
                       results_done, index, layer, got, word[15:0], want, kind_name(kind)));
      variance_kinds[kind]++;
      kinds_seen |= 1 << kind;
    end
    variance_results++;
    if (variance_mixed && $countones(kinds_seen) < 3)
      fail($sformatf("bench stimulus: result %0d (case item %0d) mixes only %0d kinds of variance under %06h",
                     results_done, index, $countones(kinds_seen), word));
  endfunction

  function automatic void report_variances(input string where);
    $display("%s: %0d results, layers %0d flagged, %0d saturated, %0d floored, %0d ordinary", where, variance_results,
             variance_kinds[VARIANCE_FLAGGED], variance_kinds[VARIANCE_SATURATED], variance_kinds[VARIANCE_FLOORED],
             variance_kinds[VARIANCE_ORDINARY]);
  endfunction

  // Every estimate field of a specified result lies in -2047 to 2047, so 0x800 never appears.
  int clipped_fields = 0;

  function automatic void check_estimate_range(input int index);
    if (!expected[index][268])
      return;
    for (int layer = 0; layer < 8; layer++)
      for (int part = 0; part < 2; part++) begin
        logic [11:0] estimate;
        estimate = res_data[32 * layer + 12 * part +: 12];
        if (estimate === 12'h800)
          fail($sformatf("result %0d (case item %0d), layer %0d: estimate %s is 0x800 (-2048), outside -2047 to 2047",
                         results_done, index, layer, part == 0 ? "I" : "Q"));
        if (estimate === 12'h801)
          clipped_fields++;
      end
  endfunction

  // Results move from the old configuration through each later one in order, at most once each.
  // A result that left before a change keeps the sets before it, and one whose Gram packet
  // started after a change has reached the compute domain takes that change or a later one.
  function automatic void watch_switch(input int last_set, input real before_ns, input real deadline_ns);
    switch_mode = 1'b1;
    switch_last = last_set;
    switch_set = EXPECTED_SET;
    switched = 1'b0;
    switch_index = -1;
    later_index = -1;
    switch_before_ns = before_ns;
    switch_deadline_ns = deadline_ns;
    later_before_ns = 1.0e9;
    later_deadline_ns = 1.0e9;
  endfunction

  function automatic void check_result();
    int index;
    int lowest;
    int highest;
    int found;
    index = result_next;
    check_estimate_range(index);
    if (either_mode) begin
      if (result_matches(expected[index]))
        return;
      if (result_matches(alternate[index])) begin
        either_alternates++;
        return;
      end
      report_mismatch(index, expected[index], "the applied configuration");
      report_mismatch(index, alternate[index], "the pending configuration");
      return;
    end
    if (!switch_mode) begin
      if (!result_matches(expected[index]))
        report_mismatch(index, expected[index], "the stored case");
      check_variances(index, EXPECTED_SET);
      return;
    end

    lowest = switch_set;
    if (gram_first_ns[results_done] > switch_deadline_ns && lowest < ALTERNATE_SET)
      lowest = ALTERNATE_SET;
    if (gram_first_ns[results_done] > later_deadline_ns)
      lowest = switch_last;
    highest = switch_last;
    if (result_first_ns[results_done] < later_before_ns && highest > ALTERNATE_SET)
      highest = ALTERNATE_SET;
    if (result_first_ns[results_done] < switch_before_ns)
      highest = EXPECTED_SET;
    if (lowest > highest) begin
      report_mismatch(index, set_result(lowest, index),
                      {set_name(lowest), ", which it must follow although it left before that change"});
      return;
    end

    found = -1;
    for (int result_set = lowest; result_set <= highest && found < 0; result_set++)
      if (result_matches(set_result(result_set, index)))
        found = result_set;
    if (found < 0) begin
      for (int result_set = lowest; result_set <= highest; result_set++)
        report_mismatch(index, set_result(result_set, index), set_name(result_set));
      return;
    end
    check_variances(index, found);
    if (found > switch_set) begin
      if (switch_set == EXPECTED_SET)
        switch_index = index;
      if (found == LATER_SET)
        later_index = index;
      switch_set = found;
      switched = 1'b1;
    end
  endfunction

  function automatic void watch_results();
    if (res_held) begin
      if (res_tvalid !== 1'b1 || res_tdata !== held_data || res_tuser !== held_user || res_tlast !== held_last)
        fail($sformatf("results port changed while res_tready was low: res_tvalid %b, res_tuser %03h -> %03h",
                       res_tvalid, held_user, res_tuser));
    end
    res_held = res_tvalid === 1'b1 && res_tready === 1'b0;
    held_data = res_tdata;
    held_user = res_tuser;
    held_last = res_tlast;

    if (res_tvalid === 1'b1 && res_beat == 0 && !res_presented) begin
      res_presented = 1'b1;
      if (result_next >= result_end)
        fail($sformatf("extra result with res_tuser %03h after the %0d expected", res_tuser, results_done));
      else if (gram_packets <= results_done || prior_packets <= results_done)
        fail($sformatf("result %0d offered before its input packets were complete (%0d Gram, %0d priors)",
                       results_done, gram_packets, prior_packets));
    end

    if (res_tvalid === 1'b1 && res_tready === 1'b1) begin
      if (res_tlast !== (res_beat == 3))
        fail($sformatf("res_tlast is %b on beat %0d of result %0d", res_tlast, res_beat, results_done));
      if (res_beat == 0) begin
        res_user = res_tuser;
        if (results_done < PACKET_DEPTH) begin
          result_first_cycle[results_done] = cycle;
          result_first_ns[results_done] = $realtime;
        end
      end
      else if (res_tuser !== res_user)
        fail($sformatf("res_tuser changed within result %0d: %03h then %03h on beat %0d",
                       results_done, res_user, res_tuser, res_beat));
      res_data[64 * res_beat +: 64] = res_tdata;
      if (res_beat == 3) begin
        if (verbose)
          $display("result %0d: res_tuser %03h, first beat in cycle %0d", results_done, res_user, result_first_cycle[results_done]);
        if (result_next < result_end) begin
          check_result();
          result_next++;
        end
        results_done++;
        res_beat = 0;
        res_presented = 1'b0;
      end
      else
        res_beat++;
    end
  endfunction

  // monitor
  always @(posedge clk) begin
    cycle++;
    if (cycle > watchdog_cycles)
      abort($sformatf("watchdog: test %s ran past %0d cycles", test_name, watchdog_cycles));
    if (!rst_n) begin
      if (checks_armed && (gram_tready !== 1'b0 || prior_tready !== 1'b0 || res_tvalid !== 1'b0))
        fail($sformatf("handshake high in compute reset: gram_tready %b prior_tready %b res_tvalid %b",
                       gram_tready, prior_tready, res_tvalid));
      clear_streams();
    end
    else if (checks_armed) begin
      if ($isunknown({gram_tready, prior_tready, res_tvalid}))
        fail($sformatf("unknown handshake: gram_tready %b prior_tready %b res_tvalid %b",
                       gram_tready, prior_tready, res_tvalid));
      // data and flag 10 of a result with a framing error are unspecified, so unknown there is legal
      if (res_tvalid === 1'b1 && $isunknown({res_tuser[11], res_tuser[9:0], res_tlast}))
        fail($sformatf("unknown tag, flags or res_tlast while res_tvalid is high: res_tuser %03h", res_tuser));
      if (gram_tready === 1'b0 && gram_tvalid)
        gram_ready_fell = 1'b1;
      if (gram_tvalid && gram_tready === 1'b1)
        take_gram_beat();
      if (prior_tvalid && prior_tready === 1'b1)
        take_prior_beat();
      watch_results();
    end
  end

  // compute reset at the ports
  int compute_reset_edges = 0;
  int compute_release_edges = -1;
  int compute_release_cycle = 0;

  always @(negedge rst_n) begin
    int edge_count;
    compute_reset_edges = 0;
    compute_release_edges = -1;
    edge_count = cycle;
    #0.001;
    if (cycle != edge_count)
      fail("bench stimulus: rst_n fell within 1 ps of a rising clk edge");
    if (gram_tready !== 1'b0 || prior_tready !== 1'b0 || res_tvalid !== 1'b0)
      fail($sformatf("1 ps after rst_n fell: gram_tready %b prior_tready %b res_tvalid %b, all low expected",
                     gram_tready, prior_tready, res_tvalid));
  end

  always @(posedge rst_n) begin
    if (compute_reset_edges < 3)
      fail($sformatf("bench stimulus: rst_n held low for %0d rising clk edges, three at least", compute_reset_edges));
    compute_release_edges = 0;
    compute_release_cycle = cycle;
  end

  // Ready is first high at the fifth rising edge after rst_n rises, so it may change after the fourth.
  always @(posedge clk) begin
    if (rst_n === 1'b0)
      compute_reset_edges++;
    else if (compute_release_edges >= 0) begin
      compute_release_edges++;
      if (compute_release_edges < 5) begin
        if (gram_tready !== 1'b0 || prior_tready !== 1'b0 || res_tvalid !== 1'b0)
          fail($sformatf("rising edge %0d after rst_n rose: gram_tready %b prior_tready %b res_tvalid %b, all low expected",
                         compute_release_edges, gram_tready, prior_tready, res_tvalid));
      end
      else begin
        if (gram_tready !== 1'b1 || prior_tready !== 1'b1 || res_tvalid !== 1'b0)
          fail($sformatf("rising edge 5 after rst_n rose: gram_tready %b prior_tready %b res_tvalid %b, expected 1 1 0",
                         gram_tready, prior_tready, res_tvalid));
        compute_release_edges = -1;
      end
    end
  end

  always @(negedge clk) begin
    if ((rst_n === 1'b0 || (compute_release_edges >= 0 && compute_release_edges < 4))
        && (gram_tready !== 1'b0 || prior_tready !== 1'b0 || res_tvalid !== 1'b0))
      fail($sformatf("between clk edges in compute reset: gram_tready %b prior_tready %b res_tvalid %b, all low expected",
                     gram_tready, prior_tready, res_tvalid));
  end

  always @(gram_tready, prior_tready, res_tvalid) begin
    if (rst_n === 1'b0 && (gram_tready !== 1'b0 || prior_tready !== 1'b0 || res_tvalid !== 1'b0))
      fail($sformatf("handshake changed while rst_n is low: gram_tready %b prior_tready %b res_tvalid %b",
                     gram_tready, prior_tready, res_tvalid));
  end

  // ring reset and the ring master's own rule
  int ring_reset_edges = 0;
  int ring_release_edges = -1;
  int ring_first_control_edge = 0;
  bit ring_early_controls = 1'b0;

  always @(negedge ring_rst_n) begin
    ring_reset_edges = 0;
    ring_release_edges = -1;
  end

  always @(posedge ring_rst_n) begin
    if (ring_reset_edges < 3)
      fail($sformatf("bench stimulus: ring_rst_n held low for %0d rising ring_clk edges, three at least", ring_reset_edges));
    ring_release_edges = 0;
    ring_first_control_edge = 0;
  end

  always @(posedge ring_clk) begin
    if (ring_rst_n === 1'b0) begin
      ring_reset_edges++;
      if (ring_shift || ring_update)
        fail("bench stimulus: ring_shift or ring_update high while ring_rst_n is low");
    end
    else if (ring_release_edges >= 0) begin
      ring_release_edges++;
      if ((ring_shift || ring_update) && ring_first_control_edge == 0)
        ring_first_control_edge = ring_release_edges;
      if ((ring_shift || ring_update) && ring_release_edges <= 3 && !ring_early_controls)
        fail($sformatf("bench stimulus: ring_shift or ring_update high at edge %0d after ring_rst_n rose", ring_release_edges));
      if (ring_release_edges > 3 && ring_first_control_edge != 0)
        ring_release_edges = -1;
    end
  end

  // sequencing helpers, run on the falling edges
  task automatic cycles(input int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic wait_results(input int target, input int limit);
    int waited;
    waited = 0;
    while (result_next < target) begin
      @(negedge clk);
      waited++;
      if (waited > limit) begin
        abort($sformatf("timeout: %0d of the expected results after %0d cycles (%0d Gram and %0d priors packets taken since reset)",
                        result_next, limit, gram_packets, prior_packets));
        return;
      end
    end
  endtask

  task automatic wait_inputs_sent(input int limit);
    int waited;
    waited = 0;
    while (gram_next < gram_stop || prior_next < prior_stop) begin
      @(negedge clk);
      waited++;
      if (waited > limit) begin
        abort($sformatf("timeout: inputs not taken (Gram %0d of %0d, priors %0d of %0d)",
                        gram_next, gram_stop, prior_next, prior_stop));
        return;
      end
    end
  endtask

  function automatic void set_gaps(input int gram_pct, input int prior_pct, input int short_max, input int long_permille);
    gram_short_pct = gram_pct;
    gram_short_max = short_max;
    gram_long_permille = long_permille;
    prior_short_pct = prior_pct;
    prior_short_max = short_max;
    prior_long_permille = long_permille;
  endfunction

  function automatic void set_ready(input ready_mode_t mode, input int high_pct, input int run_max);
    ready_mode = mode;
    ready_high_pct = high_pct;
    ready_run_max = run_max;
    ready_run = 0;
  endfunction

  // Streams restart at the given packet counts, which only makes sense with the block idle or in reset.
  function automatic void start_streams(input case_t item, input int gram_packet_count, input int prior_packet_count);
    gram_restart_at = item.gram_base;
    gram_stop = item.gram_base + gram_packet_count * GRAM_BEATS;
    gram_restart = 1'b1;
    prior_restart_at = item.prior_base;
    prior_stop = item.prior_base + prior_packet_count * PRIOR_BEATS;
    prior_restart = 1'b1;
    result_next = item.result_base;
    result_end = item.result_base + item.result_count;
    switch_mode = 1'b0;
  endfunction

  function automatic void start_whole_case(input case_t item);
    start_streams(item, 0, 0);
    gram_stop = item.gram_base + item.gram_count;
    prior_stop = item.prior_base + item.prior_count;
  endfunction

  function automatic void release_packets(input case_t item, input int gram_packet_count, input int prior_packet_count);
    gram_stop = item.gram_base + gram_packet_count * GRAM_BEATS;
    prior_stop = item.prior_base + prior_packet_count * PRIOR_BEATS;
  endfunction

  // register ring
  logic [23:0] ring_register = RING_DEFAULT;
  real ring_update_ns = 0.0;

  task automatic ring_load(input logic [23:0] word, input bit update, input bit update_on_shift);
    for (int i = 0; i < 24; i++) begin
      @(negedge ring_clk);
      if (ring_sdo !== ring_register[i])
        fail($sformatf("ring_sdo is %b before shift %0d, expected bit %0d of %06h", ring_sdo, i, i, ring_register));
      ring_sdi = word[i];
      ring_shift = 1'b1;
    end
    @(negedge ring_clk);
    ring_register = word;
    if (ring_sdo !== ring_register[0])
      fail($sformatf("ring_sdo is %b after loading %06h", ring_sdo, word));
    ring_shift = 1'b0;
    if (update) begin
      ring_update = 1'b1;

      // the update takes the register as it stood before an edge that also shifts
      if (update_on_shift) begin
        ring_shift = 1'b1;
        ring_sdi = ~word[0];
        ring_register = {~word[0], word[23:1]};
      end
      @(posedge ring_clk);
      ring_update_ns = $realtime;
      @(negedge ring_clk);
      ring_update = 1'b0;
      ring_shift = 1'b0;
    end
  endtask

  // rising ring_clk edges since the start of the run, and the time from the last rising clk edge
  // to the last rising ring_clk edge
  int ring_edge_count = 0;
  real clk_rise_ns = 0.0;
  real ring_phase_ns = 0.0;

  always @(posedge clk)
    clk_rise_ns = $realtime;

  always @(posedge ring_clk) begin
    ring_edge_count++;
    ring_phase_ns = $realtime - clk_rise_ns;
  end

  task automatic ring_cycles(input int count);
    repeat (count) @(negedge ring_clk);
  endtask

  task automatic ring_edges(input int count);
    repeat (count) @(posedge ring_clk);
  endtask

  // resets between clock edges
  task automatic set_compute_reset(input logic level);
    @(posedge clk);
    #(period_ps / 3000.0);
    rst_n = level;
  endtask

  task automatic set_ring_reset(input logic level);
    @(posedge ring_clk);
    #(0.6 * RING_HALF_NS);
    ring_rst_n = level;
  endtask

  // The release comes 200 ps before a rising edge, close to it with setup met, so that edge samples it.
  task automatic release_ring_before_edge();
    @(posedge ring_clk);
    #(2.0 * RING_HALF_NS - 0.2);
    ring_rst_n = 1'b1;
    ring_register = RING_DEFAULT;
  endtask

  // A change reaches the compute domain within eight ring cycles, and the block is idle here.
  task automatic configure(input logic [23:0] word);
    ring_load(word, 1'b1, 1'b0);
    ring_cycles(12);
    @(negedge clk);
  endtask

  task automatic start_up();
    #0.1;
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    ring_shift = 1'b0;
    ring_update = 1'b0;
    cycles(6);
    checks_armed = 1'b1;
    ring_edges(4);
    set_ring_reset(1'b1);
    ring_register = RING_DEFAULT;
    set_compute_reset(1'b1);

    // the ring master keeps off the first three edges after the release
    ring_cycles(4);
    @(negedge clk);
  endtask

  // An idle block has every buffer free and nothing to send.
  task automatic check_idle(input int count, input string where);
    repeat (count) begin
      @(negedge clk);
      if (res_tvalid !== 1'b0 || gram_tready !== 1'b1 || prior_tready !== 1'b1) begin
        fail($sformatf("%s: idle block shows res_tvalid %b gram_tready %b prior_tready %b",
                       where, res_tvalid, gram_tready, prior_tready));
        return;
      end
    end
  endtask

  // With res_tready low long enough, 16 result entries and 16 buffers of each stream hold packets.
  // A packet whose first beat took the last free buffer counts as held whether or not it is complete,
  // and since ready stays high until the rest of that packet is taken, it must also be whole.
  task automatic check_full(input string where);
    int gram_held;
    int prior_held;
    gram_held = gram_packets - results_done;
    prior_held = prior_packets - results_done;
    if (gram_tready !== 1'b0 || prior_tready !== 1'b0)
      fail($sformatf("%s: gram_tready %b prior_tready %b with every buffer full", where, gram_tready, prior_tready));
    if (gram_held + (gram_packet_beat != 0) != BUFFERS + RESULT_ENTRIES)
      fail($sformatf("%s: %0d Gram packets and %0d beats held, expected %0d buffers in use",
                     where, gram_held, gram_packet_beat, BUFFERS + RESULT_ENTRIES));
    if (prior_held + (prior_packet_beat != 0) != BUFFERS + RESULT_ENTRIES)
      fail($sformatf("%s: %0d priors packets and %0d beats held, expected %0d buffers in use",
                     where, prior_held, prior_packet_beat, BUFFERS + RESULT_ENTRIES));
    if (gram_packet_beat != 0 || prior_packet_beat != 0 || gram_discarding || prior_discarding)
      fail($sformatf("%s: a packet stopped partway with every buffer held: Gram beat %0d, priors beat %0d",
                     where, gram_packet_beat, prior_packet_beat));
    $display("%s: %0d Gram packets and %0d beats, %0d priors packets and %0d beats held",
             where, gram_held, gram_packet_beat, prior_held, prior_packet_beat);
    if (cycle - gram_last_take < 200 || cycle - prior_last_take < 200)
      fail($sformatf("%s: inputs still taken %0d and %0d cycles ago", where, cycle - gram_last_take, cycle - prior_last_take));
    if (res_tvalid !== 1'b1)
      fail($sformatf("%s: no result offered with every entry full", where));
  endtask

  function automatic void check_latency(input int index, input string where);
    int ready_cycle;
    int latency;
    ready_cycle = gram_done_cycle[index] > prior_done_cycle[index] ? gram_done_cycle[index] : prior_done_cycle[index];
    latency = result_first_cycle[index] - ready_cycle;
    $display("%s: latency of subcarrier %0d is %0d cycles", where, index, latency);
    if (latency >= 400 * step_turns)
      fail($sformatf("%s: latency %0d cycles from an idle block, under %0d", where, latency, 400 * step_turns));
  endfunction

  task automatic finish_case(input int settle);
    cycles(settle);
    if (result_next != result_end)
      fail($sformatf("results stop at case item %0d, expected up to %0d", result_next, result_end));
    check_idle(4, "end of run");
  endtask

  // A case run at the default gain of 1.0 gives every final estimate unchanged, and the Gram packets
  // give every diagonal, so the output unit's two formulas yield the case under any other word.
  function automatic logic [271:0] result_under(input logic [271:0] unit_result, input int gram_base,
                                                input logic [23:0] word);
    logic [271:0] result;
    longint gain;
    longint noise;
    result = unit_result;
    if (!unit_result[268])
      return result;
    gain = longint'(word[23:16]);
    noise = longint'(word[15:0]);
    for (int layer = 0; layer < 8; layer++) begin
      int kind;
      for (int part = 0; part < 2; part++) begin
        longint estimate;
        longint scaled;
        estimate = $signed(unit_result[32 * layer + 12 * part +: 12]);
        scaled = estimate * gain;
        scaled = scaled >= 0 ? (scaled + 32) >>> 6 : (scaled + 31) >>> 6;
        if (scaled > 2047)
          scaled = 2047;
        if (scaled < -2047)
          scaled = -2047;
        result[32 * layer + 12 * part +: 12] = scaled[11:0];
      end
      result[32 * layer + 24 +: 8] = layer_variance(packet_diagonal(gram_base, layer), noise, kind);
    end
    return result;
  endfunction

  // Every bit of the word must change some result that was checked under it.
  function automatic void check_word_reaches(input case_t unit_case, input int unit_set, input int word_set,
                                             input logic [23:0] word, input int first, input int last);
    string missing;
    missing = "";
    for (int b = 0; b < 24; b++) begin
      bit changed;
      changed = 1'b0;
      for (int i = first - unit_case.result_base; i < last - unit_case.result_base; i++)
        if (result_under(set_result(unit_set, unit_case.result_base + i), unit_case.gram_base + GRAM_BEATS * i,
                         word ^ (24'd1 << b)) !== set_result(word_set, unit_case.result_base + i))
          changed = 1'b1;
      if (!changed)
        missing = {missing, $sformatf(" %0d", b)};
    end
    if (missing != "")
      fail($sformatf("bench stimulus: bits%s of %06h change none of the %0d results checked under it",
                     missing, word, last - first));
  endfunction

  // runs
  task automatic run_workload();
    case_t item;
    int first_index;
    int last_index;
    real spacing;
    item = load_case(case_override == "" ? "workload" : case_override, EXPECTED_SET, 0);
    configure(item.config_word);
    set_ready(READY_HIGH, 100, 1);
    start_whole_case(item);

    // an offer equal to the applied value must not drain the pipeline
    wait_results(item.result_base + item.result_count / 3, 20000);
    ring_load(item.config_word, 1'b1, 1'b0);
    wait_results(item.result_base + item.result_count, 20000);

    // Nine slots fill at the input rate, so results leave in rounds of nine with uneven spacing.
    // The average is taken over whole rounds.
    first_index = 10;
    last_index = first_index + 9 * ((item.result_count - 22) / 9);
    spacing = real'(result_first_cycle[last_index] - result_first_cycle[first_index]) / real'(last_index - first_index);
    $display("FIGURE cycles_per_subcarrier %.3f", spacing);
    $display("FIGURE full_load_start_ns %.3f", result_first_ns[first_index]);
    $display("FIGURE full_load_end_ns %.3f", result_first_ns[last_index]);
    if (spacing > 24.0 * step_turns)
      fail($sformatf("%.3f cycles per subcarrier at full load, %0d at most", spacing, 24 * step_turns));
    if (!gram_ready_fell)
      fail("gram_tready never fell, so the block never ran at full load");

    cycles(16);
    $display("FIGURE idle_start_ns %.3f", $realtime);
    check_idle(2000, "idle window");
    $display("FIGURE idle_end_ns %.3f", $realtime);
    finish_case(10);
  endtask

  task automatic run_gaps();
    case_t item;
    int gram_pct;
    int prior_pct;
    item = load_case(case_override == "" ? "workload" : case_override, EXPECTED_SET, 0);
    configure(item.config_word);
    gram_pct = $urandom_range(45, 10);
    prior_pct = $urandom_range(45, 10);
    $display("gaps: seed %0d, Gram gaps %0d%%, priors gaps %0d%%", seed, gram_pct, prior_pct);
    set_gaps(gram_pct, prior_pct, $urandom_range(12, 2), 3);
    set_ready(READY_RANDOM, $urandom_range(85, 40), $urandom_range(24, 1));
    start_whole_case(item);
    wait_results(item.result_base + item.result_count, 40000);
    set_ready(READY_HIGH, 100, 1);
    finish_case(300);
  endtask

  task automatic run_backpressure();
    case_t item;
    int total;
    item = load_case(case_override == "" ? "workload" : case_override, EXPECTED_SET, 0);
    total = item.result_count;
    if (total < 140)
      abort("backpressure needs a case of at least 140 subcarriers");
    configure(item.config_word);

    // long stretches with res_tready low fill every buffer
    set_ready(READY_LOW, 0, 1);
    start_streams(item, 100, 100);
    cycles(1500 * step_turns);
    check_full("first stretch");
    set_ready(READY_HIGH, 100, 1);
    cycles(200);
    set_ready(READY_LOW, 0, 1);
    cycles(900 * step_turns);
    check_full("second stretch");
    set_ready(READY_RANDOM, 50, 60);
    wait_inputs_sent(20000);

    // bursts end with res_tready low and the inputs empty
    set_ready(READY_LOW, 0, 1);
    cycles(700);
    set_ready(READY_HIGH, 100, 1);
    wait_results(item.result_base + 100, 5000);

    release_packets(item, total - 20, total - 20);
    wait_results(item.result_base + total - 21, 10000);
    set_ready(READY_LOW, 0, 1);
    cycles(300);
    set_ready(READY_HIGH, 100, 1);
    wait_results(item.result_base + total - 20, 2000);

    release_packets(item, total, total);
    set_ready(READY_RANDOM, 70, 8);
    wait_results(item.result_base + total - 2, 10000);
    set_ready(READY_LOW, 0, 1);
    cycles(500);
    set_ready(READY_HIGH, 100, 1);
    wait_results(item.result_base + total, 2000);
    finish_case(300);
  endtask

  task automatic run_framing();
    case_t item;
    case_t batch;
    int paired;
    item = load_case(case_override == "" ? "framing" : case_override, EXPECTED_SET, 0);
    configure(item.config_word);
    set_gaps(5, 5, 3, 0);
    set_ready(READY_RANDOM, 75, 6);
    start_whole_case(item);
    wait_results(item.result_base + item.result_count, 30000);
    set_ready(READY_HIGH, 100, 1);
    cycles(400);
    paired = gram_packets < prior_packets ? gram_packets : prior_packets;
    if (paired != item.result_count)
      fail($sformatf("the streams hold %0d Gram and %0d priors packets, but the case has %0d results",
                     gram_packets, prior_packets, item.result_count));
    finish_case(10);

    // The case again with no gaps, so that a beat follows each run of discarded beats at once, then
    // a batch of 16 packets on each stream: the discarded beats must have left every buffer free.
    if (gram_packets != prior_packets)
      abort($sformatf("bench stimulus: the framing case leaves %0d Gram and %0d priors packets", gram_packets,
                      prior_packets));
    set_gaps(0, 0, 1, 0);
    set_ready(READY_HIGH, 100, 1);
    start_whole_case(item);
    wait_results(item.result_base + item.result_count, 30000);
    finish_case(400);
    if (gram_packets != prior_packets)
      abort($sformatf("bench stimulus: the framing case leaves %0d Gram and %0d priors packets", gram_packets,
                      prior_packets));
    batch = load_case("workload", EXPECTED_SET, 0);
    start_streams(batch, 0, 0);
    result_end = batch.result_base + 2 * (BUFFERS + 1);
    stream_batch(batch, 1'b1, 0, "Gram batch after discards");
    stream_batch(batch, 1'b0, BUFFERS + 1, "priors batch after discards");
    finish_case(300);
  endtask

  // Estimates that reach -2048 before the clip, on I and Q of even and odd layers, at unit gain
  // and under a gain that saturates the output scaling. The first result has -2048 in every field
  // and is held at the port while res_tready stays low, then the rest leave under random stalls.
  task automatic run_estimate_clip();
    case_t clip_case;
    case_t gain_case;
    logic [63:0] first_beat;
    int waited;
    clip_case = load_case("estimate_clip", EXPECTED_SET, 0);
    gain_case = load_case("estimate_clip_gain", EXPECTED_SET, 0);
    first_beat = expected[clip_case.result_base][63:0];
    if (first_beat[11:0] != 12'h801 || first_beat[23:12] != 12'h801 || first_beat[43:32] != 12'h801
        || first_beat[55:44] != 12'h801)
      abort($sformatf("case estimate_clip does not start with -2047 in every field: beat 0 %016h", first_beat));

    configure(clip_case.config_word);
    set_ready(READY_LOW, 0, 1);
    start_whole_case(clip_case);
    waited = 0;
    while (res_tvalid !== 1'b1 && waited < 2000) begin
      @(negedge clk);
      waited++;
    end
    if (res_tvalid !== 1'b1)
      abort("estimate_clip: no result offered within 2000 cycles");
    repeat (300) begin
      @(negedge clk);
      if (res_tvalid !== 1'b1 || res_tdata !== first_beat) begin
        fail($sformatf("estimate_clip: held beat 0 of the first result reads %016h with res_tvalid %b, expected %016h",
                       res_tdata, res_tvalid, first_beat));
        break;
      end
    end
    $display("estimate_clip: first result held for 300 cycles with res_tready low, beat 0 %016h", res_tdata);
    set_ready(READY_RANDOM, 50, 6);
    wait_results(clip_case.result_base + clip_case.result_count, 20000);
    set_ready(READY_HIGH, 100, 1);
    finish_case(300);

    configure(gain_case.config_word);
    set_ready(READY_RANDOM, 60, 4);
    start_whole_case(gain_case);
    wait_results(gain_case.result_base + gain_case.result_count, 20000);
    set_ready(READY_HIGH, 100, 1);
    finish_case(300);
    $display("estimate_clip: %0d estimate fields at -2047 in its two cases", clipped_fields);
  endtask

  task automatic run_limits();
    case_t old_case;
    case_t new_case;
    case_t edge_case;
    old_case = load_case("limits", EXPECTED_SET, 0);
    new_case = load_case("limits_alt", EXPECTED_SET, 0);
    edge_case = load_case("variance_edges", EXPECTED_SET, 0);
    run_estimate_clip();

    configure(old_case.config_word);
    set_ready(READY_HIGH, 100, 1);
    start_whole_case(old_case);
    wait_results(old_case.result_base + old_case.result_count, 20000);
    finish_case(300);

    // At a noise variance of 1/4096 every unflagged layer floors at 1 and every flagged one gives 255.
    if (new_case.config_word[15:0] != 16'h0001)
      abort($sformatf("case limits_alt holds the word %06h, not the noise variance 0001", new_case.config_word));
    configure(new_case.config_word);
    watch_variances(new_case, new_case.config_word, new_case.config_word, 1'b0);
    start_whole_case(new_case);
    wait_results(new_case.result_base + new_case.result_count, 20000);
    finish_case(300);
    report_variances("limits_alt");
    if (variance_results != new_case.result_count || variance_kinds[VARIANCE_FLOORED] == 0
        || variance_kinds[VARIANCE_FLAGGED] == 0 || variance_kinds[VARIANCE_SATURATED] != 0
        || variance_kinds[VARIANCE_ORDINARY] != 0)
      fail("limits_alt: every result must be checked, with floored and flagged layers only");
    variance_watch = 1'b0;

    // result variances within a few units of their rounding edges
    configure(edge_case.config_word);
    start_whole_case(edge_case);
    wait_results(edge_case.result_base + edge_case.result_count, 20000);
    finish_case(300);
  endtask

  // Compute reset alone, mid-traffic, with the ring left holding the word that was applied before.
  // That word must be applied again although it equals the old one, or no subcarrier starts.
  task automatic run_reset_compute();
    case_t pre_reset;
    case_t post_reset;
    int waited;
    pre_reset = load_case("reset_pre", EXPECTED_SET, 0);
    post_reset = load_case("reset_post", EXPECTED_SET, 0);
    if (pre_reset.config_word == RING_DEFAULT || pre_reset.config_word != post_reset.config_word)
      abort("reset_pre and reset_post need one non-default configuration");
    configure(pre_reset.config_word);
    set_ready(READY_RANDOM, 85, 4);
    start_whole_case(pre_reset);
    wait_results(pre_reset.result_base + pre_reset.result_count / 3, 10000);

    // a result is held, so all three handshake outputs are high when the reset lands between edges
    set_ready(READY_LOW, 0, 1);
    waited = 0;
    while ((res_tvalid !== 1'b1 || gram_tready !== 1'b1 || prior_tready !== 1'b1) && waited < 200) begin
      @(negedge clk);
      waited++;
    end
    if (waited == 200)
      fail("bench stimulus: the handshake outputs were never all high before the compute reset");
    $display("compute reset after %0d results, gram_tready %b prior_tready %b res_tvalid %b before it",
             result_next - pre_reset.result_base, gram_tready, prior_tready, res_tvalid);
    set_compute_reset(1'b0);
    start_whole_case(post_reset);
    cycles(12);
    set_compute_reset(1'b1);
    set_ready(READY_RANDOM, 85, 4);

    // Ready at the fifth edge, one Gram packet, eight ring cycles for the offer and the 400-cycle
    // latency of an idle block add up to under 600 cycles.
    waited = 0;
    while (result_next == post_reset.result_base && waited < 600 * step_turns) begin
      @(negedge clk);
      waited++;
    end
    if (result_next == post_reset.result_base)
      abort($sformatf("no result within %0d cycles after the compute reset: the unchanged ring word was not applied again",
                      600 * step_turns));
    $display("reset_compute: first result complete %0d cycles after rst_n rose", cycle - compute_release_cycle);
    wait_results(post_reset.result_base + post_reset.result_count, 20000);
    set_ready(READY_HIGH, 100, 1);
    finish_case(300);
  endtask

  // Ring reset alone, mid-traffic. The ring enters reset at the third edge after ring_rst_n falls
  // and acts again from the third edge after it rises.
  task automatic run_reset_ring();
    case_t old_case;
    case_t new_case;
    real reset_ns;
    real released_ns;
    logic [23:0] probe;
    old_case = load_case("config_a", EXPECTED_SET, 0);
    new_case = load_case("config_default", ALTERNATE_SET, old_case.result_base);
    if (new_case.result_count != old_case.result_count)
      abort("the two configurations of one stream set differ in result count");
    configure(old_case.config_word);
    set_ready(READY_HIGH, 100, 1);
    start_whole_case(old_case);
    wait_results(old_case.result_base + 8, 10000);

    // a probe with bit 0 high shows when the register takes its default
    probe = 24'h5a3c97;
    ring_load(probe, 1'b0, 1'b0);
    set_ring_reset(1'b0);
    reset_ns = $realtime;
    for (int i = 1; i <= 6; i++) begin
      @(posedge ring_clk);
      @(negedge ring_clk);
      if (ring_sdo !== (i < 3 ? probe[0] : RING_DEFAULT[0]))
        fail($sformatf("ring_sdo is %b after rising edge %0d of the ring reset, expected %b", ring_sdo, i,
                       i < 3 ? probe[0] : RING_DEFAULT[0]));
    end
    set_ring_reset(1'b1);
    released_ns = $realtime;
    ring_register = RING_DEFAULT;

    // shifts and updates at the first two edges after the release are lost
    ring_early_controls = 1'b1;
    ring_shift = 1'b1;
    ring_update = 1'b1;
    ring_sdi = 1'b1;
    ring_edges(2);
    @(negedge ring_clk);
    ring_shift = 1'b0;
    ring_update = 1'b0;
    ring_sdi = 1'b0;
    ring_early_controls = 1'b0;
    if (ring_sdo !== RING_DEFAULT[0])
      fail($sformatf("ring_sdo is %b after the shifts at the first two edges of the release", ring_sdo));
    watch_switch(ALTERNATE_SET, reset_ns, released_ns + 24.0 * RING_HALF_NS);
    wait_results(old_case.result_base + old_case.result_count, 20000);
    if (!switched)
      fail("the ring defaults never reached the results");
    else
      $display("reset_ring: results switch to the defaults at subcarrier %0d", switch_index - old_case.result_base);

    // the ring register itself came back with its default
    ring_cycles(4);
    ring_load(probe, 1'b0, 1'b0);
    ring_load(RING_DEFAULT, 1'b0, 1'b0);
    finish_case(300);
  endtask

  // one shift of ring_sdi at the next rising ring_clk edge and an update at the edge after it,
  // started after a falling edge
  task automatic ring_shift_update(input logic sdi);
    if (ring_sdo !== ring_register[0])
      fail($sformatf("ring_sdo is %b before a shift, expected bit 0 of %06h", ring_sdo, ring_register));
    ring_sdi = sdi;
    ring_shift = 1'b1;
    @(negedge ring_clk);
    ring_register = {sdi, ring_register[23:1]};
    ring_shift = 1'b0;
    ring_update = 1'b1;
    @(posedge ring_clk);
    ring_update_ns = $realtime;
    @(negedge ring_clk);
    ring_update = 1'b0;
  endtask

  function automatic logic [23:0] shifted_word(input logic [23:0] word, input logic sdi);
    return {sdi, word[23:1]};
  endfunction

  task automatic wait_ring_edge(input int edge_count);
    while (ring_edge_count < edge_count)
      @(negedge ring_clk);
  endtask

  // The ring comes back to the applied word W while another word O waits, across the end of a
  // drain. Each step runs one pair from an idle block under W. The ring is updated to O ten edges
  // after a reference edge, once the pair is taken, so O waits for the pair to drain, and one shift
  // and an update later it offers W again. The reference edge is one of every third ring_clk edge
  // that follows a rising clk edge by less than 0.4 of its period, so that every step meets the
  // clk grid alike, and each step releases its pair one clk cycle later than the step before: the
  // second update moves in steps of one cycle across the point at which the block falls idle. A
  // result may follow W or O. Every pair is released nine ring edges after the update that last
  // offered W, and the pair after the sweep must follow W. W and O are one shift apart: O is W
  // shifted once with ring_sdi at o_sdi, and W is O shifted once with the opposite bit.
  // The sweep is placed from the result time of a first pair without a change. In a probe of
  // release 2.1's RTL the block fell idle 10 cycles after the result with eight lanes and 19 with
  // four, and an offer reached the compute domain 12, 22 or 32 ns after its update edge, by the
  // phase of that edge, so the sweep spans 36 cycles centred 23 ns after the second update.
  localparam int RETURN_STEPS = 36;
  localparam int RETURN_FIRST_UPDATE = 10;
  localparam real RETURN_IDLE_NS = 23.0;

  task automatic wait_reference_edge();
    do @(negedge ring_clk); while (ring_edge_count % 3 != 0 || ring_phase_ns >= 0.4 * period_ps / 1000.0);
  endtask

  task automatic config_return(input case_t item, input int first, input logic [23:0] word, input logic o_sdi,
                               input string where);
    logic [23:0] other;
    int reference;
    int second_update;
    int shift_cycles;
    int gram_start;
    int prior_start;
    int index;
    real release_ns;
    real base_ns;
    real period;
    real centre_ns;
    other = shifted_word(word, o_sdi);
    if (shifted_word(other, !o_sdi) != word || ring_register != word)
      abort($sformatf("%s: the ring holds %06h, and %06h and %06h are not one shift apart", where, ring_register,
                      word, other));
    for (int i = 0; i < RETURN_STEPS + 2; i++) begin
      logic [271:0] unit_result;
      index = item.result_base + first + i;
      unit_result = expected[index];
      expected[index] = result_under(unit_result, item.gram_base + GRAM_BEATS * (first + i), word);
      alternate[index] = result_under(unit_result, item.gram_base + GRAM_BEATS * (first + i), other);
    end
    period = period_ps / 1000.0;

    // a first pair without a change gives the result time from its release
    wait_reference_edge();
    @(negedge clk);
    release_ns = $realtime;
    release_packets(item, first + 1, first + 1);
    wait_results(item.result_base + first + 1, 3000 * step_turns);
    base_ns = result_first_ns[results_done - 1] - release_ns;
    centre_ns = RETURN_IDLE_NS - (10 + 9 * (step_turns - 1)) * period;
    second_update = $rtoi((base_ns - centre_ns + (RETURN_STEPS / 2) * period) / (2.0 * RING_HALF_NS)) + 1;
    shift_cycles = $rtoi((second_update * 2.0 * RING_HALF_NS + centre_ns - base_ns) / period) - RETURN_STEPS / 2;
    if (shift_cycles < 0)
      shift_cycles = 0;
    $display("%s: result %.1f ns after the release, second update at reference edge %0d, pairs released %0d to %0d cycles after it",
             where, base_ns, second_update, shift_cycles, shift_cycles + RETURN_STEPS - 1);
    cycles(20);

    either_mode = 1'b1;
    either_alternates = 0;
    for (int step = 0; step < RETURN_STEPS; step++) begin
      wait_reference_edge();
      reference = ring_edge_count;
      gram_start = gram_packets;
      prior_start = prior_packets;
      cycles(shift_cycles + step);
      release_packets(item, first + step + 2, first + step + 2);
      wait_ring_edge(reference + RETURN_FIRST_UPDATE - 2);
      if (gram_packets != gram_start + 1 || prior_packets != prior_start + 1)
        abort($sformatf("bench stimulus: %s: step %0d's pair was not taken before the update to %06h", where, step, other));
      ring_shift_update(o_sdi);
      wait_ring_edge(reference + second_update - 2);
      ring_shift_update(!o_sdi);
      wait_results(item.result_base + first + step + 2, 3000 * step_turns);
      wait_ring_edge(reference + second_update + 9);
    end
    either_mode = 1'b0;

    // with no change for nine ring edges, the last pair follows W
    release_packets(item, first + RETURN_STEPS + 2, first + RETURN_STEPS + 2);
    wait_results(item.result_base + first + RETURN_STEPS + 2, 3000 * step_turns);
    $display("%s: %0d steps, %0d results under %06h and %0d under %06h", where, RETURN_STEPS,
             RETURN_STEPS - either_alternates, word, either_alternates, other);
    cycles(20);
  endtask

  task automatic run_config();
    case_t old_case;
    case_t new_case;
    case_t mix_case;
    case_t low_case;
    case_t return_case;
    logic [23:0] low_word;
    old_case = load_case("config_a", EXPECTED_SET, 0);
    new_case = load_case("config_b", ALTERNATE_SET, old_case.result_base);
    if (new_case.result_count != old_case.result_count)
      abort("the two configurations of one stream set differ in result count");
    configure(old_case.config_word);
    set_ready(READY_HIGH, 100, 1);
    set_gaps(3, 3, 2, 0);
    start_whole_case(old_case);
    wait_results(old_case.result_base + 6, 10000);
    watch_switch(ALTERNATE_SET, $realtime, 1.0e9);
    ring_load(new_case.config_word, 1'b1, 1'b1);
    switch_deadline_ns = ring_update_ns + 20.0 * RING_HALF_NS;
    wait_results(old_case.result_base + old_case.result_count, 20000);
    if (!switched)
      fail("the new configuration never reached the results");
    else
      $display("config: results switch to the new configuration at subcarrier %0d", switch_index - old_case.result_base);
    finish_case(300);

    // The mixed case runs at unit gain, so result_under() gives its results under the low word,
    // and the stored results under that word must agree.
    low_word = 24'h5b0007;
    mix_case = load_case("variance_mix", EXPECTED_SET, 0);
    low_case = load_case("variance_mix_low", LATER_SET, mix_case.result_base);
    if (mix_case.config_word[23:16] != 8'h40 || low_case.config_word != low_word)
      abort($sformatf("case variance_mix holds %06h and variance_mix_low %06h, unit gain and %06h expected",
                      mix_case.config_word, low_case.config_word, low_word));
    for (int i = 0; i < mix_case.result_count; i++) begin
      alternate[mix_case.result_base + i] = result_under(expected[mix_case.result_base + i],
                                                        mix_case.gram_base + GRAM_BEATS * i, low_word);
      if (alternate[mix_case.result_base + i] !== later[mix_case.result_base + i])
        abort($sformatf("result_under() of %06h differs from case variance_mix_low at item %0d", low_word, i));
    end

    // A change from a high to a low noise variance in mid-traffic floors the results after it.
    configure(mix_case.config_word);
    watch_variances(mix_case, mix_case.config_word, low_word, 1'b1);
    start_whole_case(mix_case);
    wait_results(mix_case.result_base + 1, 10000);
    watch_switch(ALTERNATE_SET, $realtime, 1.0e9);
    ring_load(low_word, 1'b1, 1'b0);
    switch_deadline_ns = ring_update_ns + 20.0 * RING_HALF_NS;
    wait_results(mix_case.result_base + mix_case.result_count, 20000);
    if (!switched)
      fail($sformatf("the word %06h never reached the results", low_word));
    else begin
      $display("config: results switch to %06h at subcarrier %0d of %0d", low_word, switch_index - mix_case.result_base,
               mix_case.result_count);
      if (mix_case.result_base + mix_case.result_count - switch_index < 4)
        fail("bench stimulus: fewer than four results under the low noise variance");
    end
    finish_case(300);
    report_variances("variance_mix");
    if (variance_results != mix_case.result_count)
      fail($sformatf("variance_mix: %0d of %0d results had their variances checked", variance_results, mix_case.result_count));
    foreach (variance_kinds[kind])
      if (variance_kinds[kind] == 0)
        fail($sformatf("variance_mix: no %s layer was checked", kind_name(kind)));
    variance_watch = 1'b0;

    // The ring comes back to the applied word across the end of a drain, first with 0xaaaaaa
    // applied and 0x555555 waiting, then the other way round. The unit-gain case gives the results
    // under both words.
    set_gaps(0, 0, 1, 0);
    for (int direction = 0; direction < 2; direction++) begin
      logic [23:0] word;
      word = direction == 0 ? 24'haaaaaa : 24'h555555;
      return_case = load_case("config_default", EXPECTED_SET, 0);
      if (return_case.config_word[23:16] != 8'h40 || return_case.result_count < RETURN_STEPS + 2)
        abort($sformatf("case config_default holds %06h and %0d results, unit gain and %0d results expected",
                        return_case.config_word, return_case.result_count, RETURN_STEPS + 2));
      configure(word);
      start_streams(return_case, 0, 0);
      result_end = return_case.result_base + RETURN_STEPS + 2;
      config_return(return_case, 0, word, direction == 0 ? 1'b0 : 1'b1, $sformatf("return to %06h", word));
      finish_case(300);
    end
  endtask

  // Both resets, mid-traffic. The compute domain comes out first and waits for the ring, whose
  // master then waits exactly as long as it must and loads a word that reaches every result field.
  task automatic run_reset_both();
    case_t old_case;
    case_t new_case;
    case_t word_case;
    logic [23:0] word;
    real update_ns;
    word = 24'h5b0a53;
    old_case = load_case("config_a", EXPECTED_SET, 0);
    new_case = load_case("config_default", EXPECTED_SET, 0);
    word_case = load_case("config_c", ALTERNATE_SET, new_case.result_base);
    if (word_case.config_word != word)
      abort($sformatf("case config_c holds the word %06h, not %06h", word_case.config_word, word));
    configure(old_case.config_word);
    set_ready(READY_HIGH, 100, 1);
    start_whole_case(old_case);
    wait_results(old_case.result_base + 10, 10000);

    // The compute reset lasts until the ring logic is in reset, so no offer from before can be taken.
    set_compute_reset(1'b0);
    start_whole_case(new_case);
    set_ring_reset(1'b0);
    ring_edges(4);
    set_compute_reset(1'b1);
    ring_edges(2);
    release_ring_before_edge();

    // first shift at the fourth edge after the release
    ring_edges(3);
    update_ns = $realtime + 25.0 * 2.0 * RING_HALF_NS;
    watch_switch(ALTERNATE_SET, update_ns, update_ns + 20.0 * RING_HALF_NS);
    ring_load(word, 1'b1, 1'b0);
    if (ring_first_control_edge != 4)
      fail($sformatf("bench stimulus: the first shift after the ring reset came at edge %0d, not 4", ring_first_control_edge));
    if (ring_update_ns < update_ns - 0.001 || ring_update_ns > update_ns + 0.001)
      fail($sformatf("bench stimulus: ring_update taken at %.3f ns, not %.3f ns", ring_update_ns, update_ns));
    wait_results(new_case.result_base + new_case.result_count, 20000);
    if (!switched)
      fail($sformatf("the word %06h never reached the results", word));
    else begin
      $display("reset_both: %0d results with the defaults, then %0d with %06h", switch_index - new_case.result_base,
               new_case.result_base + new_case.result_count - switch_index, word);
      check_word_reaches(new_case, EXPECTED_SET, ALTERNATE_SET, word, switch_index,
                         new_case.result_base + new_case.result_count);
    end
    finish_case(300);
  endtask

  // A compute reset held for exactly three clk edges. The streams are restarted while it is
  // held and offer their first beats in the first cycle after rst_n rises, and res_tready is
  // high from then on, so each port takes its first transfer as early as the interface allows.
  task automatic compute_reset_minimum(input case_t restart, input string where);
    set_gaps(0, 0, 1, 0);
    set_compute_reset(1'b0);
    start_whole_case(restart);
    @(posedge clk);
    set_ready(READY_HIGH, 100, 1);
    @(posedge clk);
    set_compute_reset(1'b1);
    if (compute_reset_edges != 3)
      fail($sformatf("bench stimulus: %s: rst_n held low for %0d rising clk edges, not 3", where, compute_reset_edges));

    cycles(1);
    if (gram_tvalid !== 1'b1 || prior_tvalid !== 1'b1 || res_tready !== 1'b1)
      fail($sformatf("bench stimulus: %s: gram_tvalid %b prior_tvalid %b res_tready %b in the first cycle after rst_n rose",
                     where, gram_tvalid, prior_tvalid, res_tready));
    cycles(5);
    if (gram_first_take != compute_release_cycle + 5 || prior_first_take != compute_release_cycle + 5)
      fail($sformatf("%s: first Gram beat taken at edge %0d and first priors beat at edge %0d after rst_n rose, 5 expected",
                     where, gram_first_take < 0 ? -1 : gram_first_take - compute_release_cycle,
                     prior_first_take < 0 ? -1 : prior_first_take - compute_release_cycle));
  endtask

  task automatic wait_first_result(input int first, input string where);
    int waited;
    waited = 0;
    while (result_next == first && waited < 600 * step_turns) begin
      @(negedge clk);
      waited++;
    end
    if (result_next == first)
      abort($sformatf("%s: no result within %0d cycles after the compute reset", where, 600 * step_turns));
    else
      $display("%s: first result complete %0d cycles after rst_n rose", where, cycle - compute_release_cycle);
  endtask

  // Each reset alone for the minimum the interface allows, three edges of its own clock, in
  // mid-traffic, followed by the first access that the interface permits after it.
  task automatic run_reset_minimum();
    case_t pre_reset;
    case_t post_reset;
    case_t old_case;
    case_t new_case;
    case_t default_case;
    case_t word_case;
    logic [23:0] probe;
    real reset_ns;
    real released_ns;
    real update_ns;
    int waited;
    pre_reset = load_case("reset_pre", EXPECTED_SET, 0);
    post_reset = load_case("reset_post", EXPECTED_SET, 0);
    old_case = load_case("config_a", EXPECTED_SET, 0);
    new_case = load_case("config_b", ALTERNATE_SET, old_case.result_base);
    if (pre_reset.config_word != post_reset.config_word)
      abort("reset_pre and reset_post need one configuration");

    // compute reset with a result held and both input packets half taken
    configure(pre_reset.config_word);
    set_ready(READY_RANDOM, 85, 4);
    start_whole_case(pre_reset);
    wait_results(pre_reset.result_base + 8, 10000);
    set_ready(READY_LOW, 0, 1);
    waited = 0;
    while (!(res_tvalid === 1'b1 && gram_tready === 1'b1 && prior_tready === 1'b1
             && gram_packet_beat inside {[1:14]} && prior_packet_beat inside {[1:2]}) && waited < 400) begin
      @(negedge clk);
      waited++;
    end
    if (waited == 400)
      fail("bench stimulus: no cycle with a result held and both input packets half taken");
    $display("reset_minimum: compute reset after %0d results, at Gram beat %0d and priors beat %0d",
             result_next - pre_reset.result_base, gram_packet_beat, prior_packet_beat);
    compute_reset_minimum(post_reset, "held result");
    wait_first_result(post_reset.result_base, "held result");
    wait_results(post_reset.result_base + post_reset.result_count, 20000);
    finish_case(300);

    // Compute reset while a new word crosses from the ring. The first offer after the reset may
    // still carry the old word, so results may switch once, and every subcarrier that starts
    // after the new word has surely arrived uses it.
    configure(old_case.config_word);
    start_whole_case(old_case);
    wait_results(old_case.result_base + 6, 10000);
    ring_load(new_case.config_word, 1'b1, 1'b0);
    cycles(3);
    compute_reset_minimum(old_case, "word in flight");
    watch_switch(ALTERNATE_SET, 0.0, ring_update_ns + 20.0 * RING_HALF_NS);
    wait_first_result(old_case.result_base, "word in flight");
    wait_results(old_case.result_base + old_case.result_count, 20000);
    if (!switched)
      fail("word in flight: the new word never reached the results");
    else
      $display("reset_minimum: after the compute reset %0d results with the old word, then %0d with %06h",
               switch_index - old_case.result_base, old_case.result_base + old_case.result_count - switch_index,
               new_case.config_word);
    finish_case(300);

    // Ring reset held for exactly three ring_clk edges while subcarriers run under a non-default
    // word. The defaults must reach the results, and a word shifted in from the fourth edge after
    // the release must replace them once it is updated.
    default_case = load_case("config_default", ALTERNATE_SET, old_case.result_base);
    word_case = load_case("config_c", LATER_SET, old_case.result_base);
    configure(old_case.config_word);
    set_ready(READY_RANDOM, 85, 4);
    start_whole_case(old_case);
    wait_results(old_case.result_base + 8, 10000);
    probe = 24'h5a3c97;
    ring_load(probe, 1'b0, 1'b0);
    set_ring_reset(1'b0);
    reset_ns = $realtime;
    for (int i = 1; i <= 2; i++) begin
      @(posedge ring_clk);
      @(negedge ring_clk);
      if (ring_sdo !== probe[0])
        fail($sformatf("ring_sdo is %b after rising edge %0d of the ring reset, expected %b", ring_sdo, i, probe[0]));
    end
    set_ring_reset(1'b1);
    released_ns = $realtime;
    ring_register = RING_DEFAULT;
    if (ring_reset_edges != 3)
      fail($sformatf("bench stimulus: ring_rst_n held low for %0d rising ring_clk edges, not 3", ring_reset_edges));
    watch_switch(LATER_SET, reset_ns, released_ns + 24.0 * RING_HALF_NS);

    // the default shows from the third edge, and the master keeps off the next three
    for (int i = 3; i <= 5; i++) begin
      @(negedge ring_clk);
      if (ring_sdo !== RING_DEFAULT[0])
        fail($sformatf("ring_sdo is %b after rising edge %0d of the ring reset, expected %b", ring_sdo, i, RING_DEFAULT[0]));
    end
    ring_load(word_case.config_word, 1'b0, 1'b0);
    if (ring_first_control_edge != 4)
      fail($sformatf("bench stimulus: the first shift after the ring reset came at edge %0d, not 4", ring_first_control_edge));

    // the word is applied only once the defaults have been seen in a result
    waited = 0;
    while (switch_set == EXPECTED_SET && result_next < result_end && waited < 5000) begin
      @(negedge clk);
      waited++;
    end
    if (switch_set == EXPECTED_SET)
      fail("ring reset: the ring defaults never reached the results");
    @(negedge ring_clk);
    ring_update = 1'b1;
    @(posedge ring_clk);
    update_ns = $realtime;
    @(negedge ring_clk);
    ring_update = 1'b0;
    later_before_ns = update_ns;
    later_deadline_ns = update_ns + 20.0 * RING_HALF_NS;
    wait_results(old_case.result_base + old_case.result_count, 20000);
    if (switch_set != LATER_SET)
      fail($sformatf("ring reset: the word %06h never reached the results", word_case.config_word));
    else begin
      $display("reset_minimum: after the ring reset %0d results with the old word, %0d with the defaults, %0d with %06h",
               switch_index - old_case.result_base, later_index - switch_index,
               old_case.result_base + old_case.result_count - later_index, word_case.config_word);
      check_word_reaches(old_case, ALTERNATE_SET, LATER_SET, word_case.config_word, later_index,
                         old_case.result_base + old_case.result_count);
    end

    // the ring register still holds the word
    ring_load(probe, 1'b0, 1'b0);
    finish_case(300);
  endtask

  // A batch of 16 whole packets on one stream and none on the other, from an idle block. No
  // subcarrier starts without its partner, so every packet taken keeps its buffer: ready must stay
  // high until the last beat of the sixteenth packet is taken, and then stay low while a
  // seventeenth packet is offered. The partners then free the buffers, and the seventeenth packet
  // and its partner follow. paired is the number of the case's packets already taken on both
  // streams.
  task automatic stream_batch(input case_t item, input bit gram_batch, input int paired, input string where);
    int waited;
    int taken;
    int beat;
    int limit;
    int offset;
    bit wrong;
    logic ready;
    logic other_ready;
    offset = (gram_batch ? gram_packets : prior_packets) - paired;
    if (gram_batch)
      release_packets(item, paired + BUFFERS, paired);
    else
      release_packets(item, paired, paired + BUFFERS);
    limit = BUFFERS * (gram_batch ? GRAM_BEATS : PRIOR_BEATS) + 200;
    waited = 0;
    wrong = 1'b0;
    do begin
      @(negedge clk);
      waited++;
      taken = (gram_batch ? gram_packets : prior_packets) - offset;
      beat = gram_batch ? gram_packet_beat : prior_packet_beat;
      ready = gram_batch ? gram_tready : prior_tready;
      other_ready = gram_batch ? prior_tready : gram_tready;
      if (!wrong && ready !== (taken < paired + BUFFERS)) begin
        fail($sformatf("%s: ready is %b with %0d of the %0d packets and %0d beats of the next taken, expected %b",
                       where, ready, taken - paired, BUFFERS, beat, taken < paired + BUFFERS));
        wrong = 1'b1;
      end
      if (!wrong && other_ready !== 1'b1) begin
        fail($sformatf("%s: the other stream's ready is %b with all its buffers free", where, other_ready));
        wrong = 1'b1;
      end
    end while (taken < paired + BUFFERS && waited < limit);
    if (taken < paired + BUFFERS) begin
      abort($sformatf("%s: %0d of the %0d packets and %0d beats of the next taken in %0d cycles", where,
                      taken - paired, BUFFERS, beat, limit));
      return;
    end

    if (gram_batch)
      release_packets(item, paired + BUFFERS + 1, paired);
    else
      release_packets(item, paired, paired + BUFFERS + 1);
    repeat (300) begin
      @(negedge clk);
      taken = (gram_batch ? gram_packets : prior_packets) - offset;
      beat = gram_batch ? gram_packet_beat : prior_packet_beat;
      ready = gram_batch ? gram_tready : prior_tready;
      if (ready !== 1'b0 || taken != paired + BUFFERS || beat != 0) begin
        fail($sformatf("%s: with all %0d buffers held, ready is %b and %0d packets and %0d beats are taken",
                       where, BUFFERS, ready, taken - paired, beat));
        break;
      end
    end
    $display("%s: %0d packets taken whole in %0d cycles, the next one held for 300 cycles", where, BUFFERS, waited);
    release_packets(item, paired + BUFFERS + 1, paired + BUFFERS + 1);
    wait_results(item.result_base + paired + BUFFERS + 1, 3000 * step_turns);
    cycles(20);
    check_idle(100, where);
  endtask

  task automatic run_idle();
    case_t item;
    int count;
    item = load_case(case_override == "" ? "workload" : case_override, EXPECTED_SET, 0);
    count = item.result_count < 60 ? item.result_count : 60;
    if (count < 20)
      abort("idle needs a case of at least 20 subcarriers");
    configure(item.config_word);
    set_ready(READY_HIGH, 100, 1);
    start_streams(item, 10, 10);
    result_end = item.result_base + count;
    wait_results(item.result_base + 10, 5000);
    cycles(20);
    check_idle(3000, "long idle");

    // Gram packets wait while the pipeline sleeps, and the priors then start them
    release_packets(item, 15, 10);
    cycles(600);
    if (gram_packets != 15 || results_done != 10)
      fail($sformatf("%0d Gram packets taken and %0d results sent while the priors were held back",
                     gram_packets, results_done));
    release_packets(item, 15, 15);
    wait_results(item.result_base + 15, 3000);
    check_latency(10, "priors last");
    cycles(20);
    check_idle(1500, "new_case idle");

    release_packets(item, 15, 16);
    cycles(300);
    release_packets(item, 16, 16);
    wait_results(item.result_base + 16, 3000);
    check_latency(15, "Gram last");

    set_gaps(0, 30, 6, 0);
    release_packets(item, count, count);
    wait_results(item.result_base + count, 10000);
    finish_case(300);

    // a batch of 16 whole Gram packets before their priors, then of 16 priors packets before their
    // Gram packets, each stream offering a beat in every cycle
    if (item.result_count < count + 2 * (BUFFERS + 1))
      abort($sformatf("idle needs a case of at least %0d subcarriers", count + 2 * (BUFFERS + 1)));
    set_gaps(0, 0, 1, 0);
    result_end = item.result_base + count + 2 * (BUFFERS + 1);
    stream_batch(item, 1'b1, count, "Gram batch");
    stream_batch(item, 1'b0, count + BUFFERS + 1, "priors batch");
    finish_case(300);
  endtask

  // test selection
  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("case=%s", case_override));
    void'($value$plusargs("max_errors=%d", max_errors));
    void'($value$plusargs("lanes=%d", lanes));
    verbose = $test$plusargs("verbose");
    void'($urandom(seed));
    foreach (gram_beats[i])
      gram_beats[i] = '1;
    foreach (prior_beats[i])
      prior_beats[i] = '1;
    foreach (expected[i])
      expected[i] = '1;
    foreach (alternate[i])
      alternate[i] = '1;
    foreach (later[i])
      later[i] = '1;
    $display("test %s, seed %0d", test_name, seed);

    // With 4 lanes each step takes two turns of its slot, so every bound taken from the schedule doubles.
    if (lanes != 8 && lanes != 4)
      abort($sformatf("the block has 8 or 4 lanes, not %0d", lanes));
    step_turns = 8 / lanes;
    if (test_name == "config")
      watchdog_cycles = 150000;
    start_up();
    case (test_name)
      "workload": run_workload();
      "gaps": run_gaps();
      "backpressure": run_backpressure();
      "framing": run_framing();
      "limits": run_limits();
      "reset_compute": run_reset_compute();
      "reset_ring": run_reset_ring();
      "reset_both": run_reset_both();
      "reset_minimum": run_reset_minimum();
      "config": run_config();
      "idle": run_idle();
      default: abort({"unknown test ", test_name});
    endcase
    finish_run();
  end

endmodule
