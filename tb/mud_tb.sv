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
  bit checks_armed = 1'b0;
  int cycle = 0;
  bit finishing = 1'b0;

  // stored cases
  logic [139:0] gram_beats [GRAM_DEPTH];
  logic [75:0] prior_beats [PRIOR_DEPTH];
  logic [271:0] expected [RESULT_DEPTH];
  logic [271:0] alternate [RESULT_DEPTH];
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
  function automatic case_t load_case(input string name, input bit into_alternate, input int alternate_base);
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
    loaded.result_base = into_alternate ? alternate_base : result_total;
    if (loaded.gram_base + loaded.gram_count >= GRAM_DEPTH
        || loaded.prior_base + loaded.prior_count >= PRIOR_DEPTH
        || loaded.result_base + loaded.result_count >= RESULT_DEPTH) begin
      abort({"case ", name, " does not fit the bench's arrays"});
      return loaded;
    end

    $readmemh({path, "_gram.hex"}, gram_beats, loaded.gram_base);
    $readmemh({path, "_prior.hex"}, prior_beats, loaded.prior_base);
    if (into_alternate)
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
      entry = into_alternate ? alternate[loaded.result_base + i] : expected[loaded.result_base + i];
      if (entry === '1)
        abort($sformatf("%s_result.hex ends before its %0d results", path, loaded.result_count));
    end

    // an alternate case shares the streams loaded at its base, so its copy is dropped again
    if (into_alternate) begin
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
    res_beat = 0;
    res_presented = 1'b0;
    res_held = 1'b0;
  endfunction

  function automatic void take_gram_beat();
    gram_last_take = cycle;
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

  function automatic void check_result();
    int index;
    bit match_first;
    bit match_second;
    bit must_second;
    bit must_first;
    index = result_next;
    match_first = result_matches(expected[index]);
    if (!switch_mode) begin
      if (!match_first)
        report_mismatch(index, expected[index], "the stored case");
      return;
    end

    // a configuration change: results move from the old case to the new one once, in order
    match_second = result_matches(alternate[index]);
    must_second = gram_first_ns[results_done] > switch_deadline_ns;
    must_first = result_first_ns[results_done] < switch_before_ns;
    if (switched || must_second) begin
      if (!match_second) begin
        report_mismatch(index, alternate[index],
                        switched ? "the new configuration after the switch" : "the new configuration, which it started after");
      end
      else if (!switched) begin
        switched = 1'b1;
        switch_index = index;
      end
    end
    else if (match_first) begin
    end
    else if (match_second && !must_first) begin
      switched = 1'b1;
      switch_index = index;
    end
    else if (must_first)
      report_mismatch(index, expected[index], "the old configuration, although it left before the change");
    else begin
      report_mismatch(index, expected[index], "the old configuration");
      report_mismatch(index, alternate[index], "the new configuration");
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
  // because the interface lets ready fall as soon as every buffer is being written or waiting.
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
    if (latency >= 400)
      fail($sformatf("%s: latency %0d cycles from an idle block, 400 at most", where, latency));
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
      logic [127:0] column;
      longint diagonal;
      longint reciprocal;
      longint variance;
      column = gram_beats[gram_base + 2 * layer + (layer >= 4 ? 1 : 0)][127:0];
      diagonal = $signed(column[24 * (layer % 4) +: 12]);
      for (int part = 0; part < 2; part++) begin
        longint estimate;
        longint scaled;
        estimate = $signed(unit_result[32 * layer + 12 * part +: 12]);
        scaled = estimate * gain;
        scaled = scaled >= 0 ? (scaled + 32) >>> 6 : (scaled + 31) >>> 6;
        if (scaled > 2047)
          scaled = 2047;
        if (scaled < -2048)
          scaled = -2048;
        result[32 * layer + 12 * part +: 12] = scaled[11:0];
      end
      if (diagonal <= 0)
        variance = 255;
      else begin
        reciprocal = ((longint'(1) <<< 26) / diagonal + 1) >>> 1;
        if (reciprocal > 65535)
          reciprocal = 65535;
        variance = (noise * reciprocal + (longint'(1) <<< 17)) >>> 18;
        if (variance > 255)
          variance = 255;
      end
      result[32 * layer + 24 +: 8] = variance[7:0];
    end
    return result;
  endfunction

  // Every bit of the word must change some result that was checked under it.
  function automatic void check_word_reaches(input case_t unit_case, input logic [23:0] word, input int first, input int last);
    string missing;
    missing = "";
    for (int b = 0; b < 24; b++) begin
      bit changed;
      changed = 1'b0;
      for (int i = first - unit_case.result_base; i < last - unit_case.result_base; i++)
        if (result_under(expected[unit_case.result_base + i], unit_case.gram_base + GRAM_BEATS * i, word ^ (24'd1 << b))
            !== alternate[unit_case.result_base + i])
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
    item = load_case(case_override == "" ? "workload" : case_override, 1'b0, 0);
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
    if (spacing > 24.0)
      fail($sformatf("%.3f cycles per subcarrier at full load, 24 at most", spacing));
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
    item = load_case(case_override == "" ? "workload" : case_override, 1'b0, 0);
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
    item = load_case(case_override == "" ? "workload" : case_override, 1'b0, 0);
    total = item.result_count;
    if (total < 140)
      abort("backpressure needs a case of at least 140 subcarriers");
    configure(item.config_word);

    // long stretches with res_tready low fill every buffer
    set_ready(READY_LOW, 0, 1);
    start_streams(item, 100, 100);
    cycles(1500);
    check_full("first stretch");
    set_ready(READY_HIGH, 100, 1);
    cycles(200);
    set_ready(READY_LOW, 0, 1);
    cycles(900);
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
    int paired;
    item = load_case(case_override == "" ? "framing" : case_override, 1'b0, 0);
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
  endtask

  task automatic run_limits();
    case_t old_case;
    case_t new_case;
    case_t edge_case;
    old_case = load_case("limits", 1'b0, 0);
    new_case = load_case("limits_alt", 1'b0, 0);
    edge_case = load_case("variance_edges", 1'b0, 0);
    configure(old_case.config_word);
    set_ready(READY_HIGH, 100, 1);
    start_whole_case(old_case);
    wait_results(old_case.result_base + old_case.result_count, 20000);
    finish_case(300);

    configure(new_case.config_word);
    start_whole_case(new_case);
    wait_results(new_case.result_base + new_case.result_count, 20000);
    finish_case(300);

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
    pre_reset = load_case("reset_pre", 1'b0, 0);
    post_reset = load_case("reset_post", 1'b0, 0);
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
    while (result_next == post_reset.result_base && waited < 600) begin
      @(negedge clk);
      waited++;
    end
    if (result_next == post_reset.result_base)
      abort("no result within 600 cycles after the compute reset: the unchanged ring word was not applied again");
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
    real released_ns;
    logic [23:0] probe;
    old_case = load_case("config_a", 1'b0, 0);
    new_case = load_case("config_default", 1'b1, old_case.result_base);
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
    switch_before_ns = $realtime;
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
    switch_deadline_ns = released_ns + 24.0 * RING_HALF_NS;
    switch_mode = 1'b1;
    switched = 1'b0;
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

  task automatic run_config();
    case_t old_case;
    case_t new_case;
    old_case = load_case("config_a", 1'b0, 0);
    new_case = load_case("config_b", 1'b1, old_case.result_base);
    if (new_case.result_count != old_case.result_count)
      abort("the two configurations of one stream set differ in result count");
    configure(old_case.config_word);
    set_ready(READY_HIGH, 100, 1);
    set_gaps(3, 3, 2, 0);
    start_whole_case(old_case);
    wait_results(old_case.result_base + 6, 10000);
    switch_before_ns = $realtime;
    switch_mode = 1'b1;
    switched = 1'b0;
    ring_load(new_case.config_word, 1'b1, 1'b1);
    switch_deadline_ns = ring_update_ns + 20.0 * RING_HALF_NS;
    wait_results(old_case.result_base + old_case.result_count, 20000);
    if (!switched)
      fail("the new configuration never reached the results");
    else
      $display("config: results switch to the new configuration at subcarrier %0d", switch_index - old_case.result_base);
    finish_case(300);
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
    old_case = load_case("config_a", 1'b0, 0);
    new_case = load_case("config_default", 1'b0, 0);
    word_case = load_case("config_c", 1'b1, new_case.result_base);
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
    switch_before_ns = update_ns;
    switch_deadline_ns = update_ns + 20.0 * RING_HALF_NS;
    switch_mode = 1'b1;
    switched = 1'b0;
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
      check_word_reaches(new_case, word, switch_index, new_case.result_base + new_case.result_count);
    end
    finish_case(300);
  endtask

  task automatic run_idle();
    case_t item;
    int count;
    item = load_case(case_override == "" ? "workload" : case_override, 1'b0, 0);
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
  endtask

  // test selection
  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("case=%s", case_override));
    void'($value$plusargs("max_errors=%d", max_errors));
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
    $display("test %s, seed %0d", test_name, seed);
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
      "config": run_config();
      "idle": run_idle();
      default: abort({"unknown test ", test_name});
    endcase
    finish_run();
  end

endmodule
