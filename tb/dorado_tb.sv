// ==========================================================================
// dorado_tb.sv
// Self-checking top-level testbench
// ==========================================================================

module dorado_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import dorado_model_pkg::*;
  import dorado_stimulus_pkg::*;

  // ========================================================================
  // Design under test
  // ========================================================================

  logic        clk;
  logic        rst_n;
  logic        in_valid;
  logic        in_ready;
  logic [63:0] in_data;
  logic [4:0]  in_chan;
  logic        in_pkt;
  logic        ref_valid;
  logic        ref_ready;
  logic [63:0] ref_data;
  logic        out_valid;
  logic        out_ready;
  logic [95:0] out_data;
  logic [4:0]  out_chan;
  logic        out_pkt;
  logic        scan_en;
  logic [7:0]  scan_in;
  logic [7:0]  scan_out;

  dorado dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (in_valid),
    .in_ready  (in_ready),
    .in_data   (in_data),
    .in_chan   (in_chan),
    .in_pkt    (in_pkt),
    .ref_valid (ref_valid),
    .ref_ready (ref_ready),
    .ref_data  (ref_data),
    .out_valid (out_valid),
    .out_ready (out_ready),
    .out_data  (out_data),
    .out_chan  (out_chan),
    .out_pkt   (out_pkt),
    .scan_en   (scan_en),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  // ========================================================================
  // Run settings and random source
  // ========================================================================

  localparam int REOPEN_EDGE  = 261;
  localparam int SLOT_CYCLES  = 16;
  localparam int LATENCY_MAX  = 28;
  localparam int QUIET_LIMIT  = 4000;
  localparam int ERROR_LIMIT  = 5;

  string           test_name;
  real             period_ns;
  int unsigned     seed;
  longint          edge_limit;
  stimulus_source  stim;

  // ========================================================================
  // Stimulus state
  // ========================================================================

  localparam int IFACE_NONE   = 0;
  localparam int IFACE_IN     = 1;
  localparam int IFACE_REF    = 2;
  localparam int IFACE_OUT    = 3;

  bit          in_presenting;
  in_word_t    in_word;
  int          in_delay;
  int          in_stall_percent;
  bit          garbage;

  bit          ref_enable;
  bit          ref_presenting;
  logic [63:0] ref_word;
  int          ref_percent;
  int          ref_style;

  int          out_force;
  int          out_percent;

  int          reset_left;
  int          trigger_iface;
  int          trigger_delay;
  int          trigger_length;
  int          trigger_skip;
  bit          trigger_packet;
  bit          countdown_active;
  int          countdown;

  // ========================================================================
  // Monitor state
  // ========================================================================

  dorado_model model;

  longint      edge_count;
  int          errors;
  bit          armed;
  bit          in_reset;
  longint      edge_a;
  longint      edge_b;
  int          reset_count;
  bit          idle_since_b;
  longint      first_accept_edge;

  in_word_t    pending [$];
  logic [63:0] refs [$];
  longint      accept_edges [$];
  int          expected;
  bit          head_seen;
  longint      head_first_edge;
  int          out_count;
  longint      quiet_edges;

  bit          view_adapt;
  bit          adapt_before_last;
  bit          last_word_mode;
  longint      last_in_edge;
  int          words_since_reset;
  int          refs_total;
  int          adapt_vectors;

  bit          last_in_transfer;
  bit          last_ref_transfer;
  bit          hold_prev;
  logic [95:0] hold_data;
  logic [4:0]  hold_chan;
  logic        hold_pkt;

  bit          log_enable;
  longint      vector_edges [$];
  int          latencies [$];

  // Sampled values: early just after an edge, late just before the next
  bit          early_ok;
  logic        early_in_ready;
  logic        early_ref_ready;
  logic        early_out_valid;
  logic [95:0] early_out_data;
  logic [4:0]  early_out_chan;
  logic        early_out_pkt;

  logic        s_rst_n;
  logic        s_in_valid;
  logic        s_in_ready;
  logic [63:0] s_in_data;
  logic [4:0]  s_in_chan;
  logic        s_in_pkt;
  logic        s_ref_valid;
  logic        s_ref_ready;
  logic [63:0] s_ref_data;
  logic        s_out_valid;
  logic        s_out_ready;
  logic [95:0] s_out_data;
  logic [4:0]  s_out_chan;
  logic        s_out_pkt;

  // ========================================================================
  // Reporting
  // ========================================================================

  function automatic void fail(string message);
    errors++;
    $display("BENCH FAIL %s edge %0d: %s", test_name, edge_count, message);
    if (errors >= ERROR_LIMIT) begin
      $display("BENCH FAIL %s: stopped after %0d errors", test_name, errors);
      $finish;
    end
  endfunction

  function automatic string describe_word(out_word_t word);
    string text;
    if (word.pkt) begin
      return $sformatf("response chan %0d data %h", word.chan, word.data);
    end
    text = $sformatf("vector chan %0d", word.chan);
    for (int o = 0; o < OUTPUTS; o++) begin
      text = {text, $sformatf(" y%0d=(%0d,%0d)", o,
              signed_tap(word.data[24*o+12 +: 12]), signed_tap(word.data[24*o +: 12]))};
    end
    return text;
  endfunction

  // ========================================================================
  // Clock, sampling and cycle loop
  // ========================================================================

  task automatic clock_loop();
    clk = 1'b0;
    forever begin
      #(period_ns / 2.0);
      clk = ~clk;
    end
  endtask

  function automatic void sample_early();
    early_ok        = armed;
    early_in_ready  = in_ready;
    early_ref_ready = ref_ready;
    early_out_valid = out_valid;
    early_out_data  = out_data;
    early_out_chan  = out_chan;
    early_out_pkt   = out_pkt;
  endfunction

  function automatic void sample_late();
    s_rst_n     = rst_n;
    s_in_valid  = in_valid;
    s_in_ready  = in_ready;
    s_in_data   = in_data;
    s_in_chan   = in_chan;
    s_in_pkt    = in_pkt;
    s_ref_valid = ref_valid;
    s_ref_ready = ref_ready;
    s_ref_data  = ref_data;
    s_out_valid = out_valid;
    s_out_ready = out_ready;
    s_out_data  = out_data;
    s_out_chan  = out_chan;
    s_out_pkt   = out_pkt;
  endfunction

  // Inputs change a quarter period after each edge and are sampled
  // 0.15 period before the next, so no check races the design's edge.
  task automatic cycle_loop();
    drive();
    #(period_ns * 0.35);
    sample_late();
    monitor();
    forever begin
      @(posedge clk);
      #(period_ns * 0.1);
      sample_early();
      #(period_ns * 0.15);
      drive();
      #(period_ns * 0.6);
      sample_late();
      monitor();
    end
  endtask

  // ========================================================================
  // Drivers
  // ========================================================================

  function automatic void drive();
    logic predicted;

    if (last_in_transfer) begin
      in_presenting = 1'b0;
    end
    if (last_ref_transfer) begin
      ref_presenting = 1'b0;
    end

    if (garbage) begin
      in_valid       = stim.percent(50);
      in_data        = stim.data64();
      in_chan        = 5'(stim.below(32));
      in_pkt         = stim.percent(30);
      ref_valid      = stim.percent(50);
      ref_data       = stim.data64();
      out_ready      = stim.percent(50);
      in_presenting  = 1'b0;
      ref_presenting = 1'b0;
    end else begin

      // Sample and packet input
      if (!in_presenting) begin
        if (in_delay > 0) begin
          in_delay--;
        end else if (stim.in_queue.size() > 0) begin
          if (stim.gap_queue[0] > 0) begin
            in_delay          = stim.gap_queue[0] - 1;
            stim.gap_queue[0] = 0;
          end else if (!stim.percent(in_stall_percent)) begin
            in_word = stim.in_queue.pop_front();
            void'(stim.gap_queue.pop_front());
            in_presenting = 1'b1;
          end
        end
      end
      if (in_presenting) begin
        in_valid = 1'b1;
        in_data  = in_word.data;
        in_chan  = in_word.chan;
        in_pkt   = in_word.pkt;
      end else begin
        in_valid = 1'b0;
        in_data  = stim.data64();
        in_chan  = 5'(stim.below(32));
        in_pkt   = stim.percent(50);
      end

      // Reference input
      if (!ref_presenting && ref_enable && stim.percent(ref_percent)) begin
        ref_presenting = 1'b1;
        ref_word       = stim.samples(ref_style);
      end
      ref_valid = ref_presenting;
      ref_data  = ref_presenting ? ref_word : stim.data64();

      // Output sink
      if (out_force >= 0) begin
        out_ready = out_force[0];
      end else begin
        out_ready = stim.percent(out_percent);
      end
    end

    // Reset on a chosen transfer
    if (trigger_iface != IFACE_NONE) begin
      case (trigger_iface)
        IFACE_IN:  predicted = in_valid && in_ready === 1'b1 && in_pkt == trigger_packet;
        IFACE_REF: predicted = ref_valid && ref_ready === 1'b1;
        default:   predicted = out_valid === 1'b1 && out_ready;
      endcase
      if (predicted && trigger_skip > 0) begin
        trigger_skip--;
      end else if (predicted) begin
        countdown_active = 1'b1;
        countdown        = trigger_delay;
        trigger_iface    = IFACE_NONE;
      end
    end
    if (countdown_active) begin
      if (countdown == 0) begin
        reset_left       = trigger_length;
        countdown_active = 1'b0;
      end else begin
        countdown--;
      end
    end

    if (reset_left > 0) begin
      rst_n = 1'b0;
      reset_left--;
    end else begin
      rst_n = 1'b1;
    end
  endfunction

  // ========================================================================
  // Monitor
  // ========================================================================

  function automatic void bench_reset();
    model.reset();
    pending.delete();
    refs.delete();
    accept_edges.delete();
    stim.clear();
    in_presenting     = 1'b0;
    in_delay          = 0;
    ref_presenting    = 1'b0;
    expected          = 0;
    head_seen         = 1'b0;
    view_adapt        = 1'b0;
    adapt_before_last = 1'b0;
    last_word_mode    = 1'b0;
    last_in_edge      = 0;
    words_since_reset = 0;
    refs_total        = 0;
    adapt_vectors     = 0;
    first_accept_edge = -1;
    reset_count++;
  endfunction

  function automatic out_word_t model_next_output();
    in_word_t    word;
    logic [63:0] reference;
    out_word_t   result;
    while (pending.size() > 0) begin
      word      = pending.pop_front();
      reference = '0;
      if (model.needs_reference(word)) begin
        if (refs.size() == 0) begin
          fail("vector admitted with adaptation on before its reference was accepted");
        end else begin
          reference = refs.pop_front();
        end
      end
      if (model.execute(word, reference, result)) begin
        return result;
      end
    end
    fail("no accepted word left for this output");
    return '0;
  endfunction

  function automatic void check_output();
    out_word_t got;
    out_word_t want;
    longint    accepted;
    got.pkt  = s_out_pkt;
    got.chan = s_out_chan;
    got.data = s_out_data;
    want     = model_next_output();
    accepted = accept_edges.pop_front();
    if (got !== want) begin
      fail($sformatf("output %0d (accepted at edge %0d) mismatch\n  expected %s\n  got      %s",
                     out_count, accepted, describe_word(want), describe_word(got)));
    end
    if (log_enable && !want.pkt) begin
      latencies.push_back(int'(head_first_edge - accepted));
    end
    expected--;
    head_seen = 1'b0;
    out_count++;
  endfunction

  function automatic void accept_input();
    in_word_t word;
    word.pkt  = s_in_pkt;
    word.chan = s_in_chan;
    word.data = s_in_data;

    if (view_adapt && refs_total <= adapt_vectors) begin
      fail("word accepted while adaptation is on and the reference FIFO is empty");
    end
    if ($isunknown(word)) begin
      fail("accepted word holds unknown bits");
    end

    pending.push_back(word);
    if (gives_output(word)) begin
      expected++;
      accept_edges.push_back(edge_count);
    end
    adapt_before_last = view_adapt;
    last_word_mode    = is_reg_write(word, REG_MODE);
    if (!word.pkt) begin
      if (view_adapt) begin
        adapt_vectors++;
      end
      if (log_enable) begin
        vector_edges.push_back(edge_count);
      end
    end else if (last_word_mode) begin
      view_adapt = word.data[0];
    end
    last_in_edge = edge_count;
    words_since_reset++;
    if (first_accept_edge < 0) begin
      first_accept_edge = edge_count;
    end
    idle_since_b = 1'b0;
  endfunction

  function automatic void accept_reference();
    bit known_off;
    if (words_since_reset == 0) begin
      known_off = 1'b1;
    end else if (last_word_mode) begin
      known_off = !adapt_before_last && !view_adapt;
    end else begin
      known_off = !view_adapt && edge_count >= last_in_edge + 2;
    end
    if (known_off) begin
      fail("reference accepted while adaptation is off");
    end
    refs.push_back(s_ref_data);
    refs_total++;
  endfunction

  function automatic void monitor();
    bit active;
    edge_count++;

    if (edge_count > edge_limit) begin
      fail($sformatf("watchdog: run passed %0d edges", edge_limit));
      $display("BENCH FAIL %s: watchdog", test_name);
      $finish;
    end

    // Registered outputs change only at edges
    if (early_ok) begin
      if (early_in_ready !== s_in_ready || early_ref_ready !== s_ref_ready) begin
        fail("in_ready or ref_ready changed between edges");
      end
      if (early_out_valid !== s_out_valid || early_out_data !== s_out_data ||
          early_out_chan !== s_out_chan || early_out_pkt !== s_out_pkt) begin
        fail("output register changed between edges");
      end
    end

    // Stalled output holds
    if (hold_prev) begin
      if (s_out_valid !== 1'b1 || s_out_data !== hold_data || s_out_chan !== hold_chan || s_out_pkt !== hold_pkt) begin
        fail("output word changed or vanished while out_ready was 0");
      end
    end
    hold_prev = 1'b0;

    last_in_transfer  = s_in_valid === 1'b1 && s_in_ready === 1'b1;
    last_ref_transfer = s_ref_valid === 1'b1 && s_ref_ready === 1'b1;

    // Reset: transfers at edge A and later are discarded
    if (s_rst_n !== 1'b1) begin
      if (!in_reset) begin
        in_reset = 1'b1;
        armed    = 1'b1;
        edge_a   = edge_count;
        bench_reset();
      end else if (s_in_ready !== 1'b0 || s_ref_ready !== 1'b0 || s_out_valid !== 1'b0) begin
        fail("in_ready, ref_ready or out_valid not 0 while rst_n is low");
      end
      quiet_edges = 0;
      return;
    end
    if (in_reset) begin
      in_reset     = 1'b0;
      edge_b       = edge_count;
      idle_since_b = 1'b1;
    end
    if (!armed) begin
      return;
    end

    if ($isunknown({s_in_ready, s_ref_ready, s_out_valid})) begin
      fail("in_ready, ref_ready or out_valid unknown after reset");
    end

    // Clear window and reopening
    if (edge_count <= edge_b + REOPEN_EDGE - 1) begin
      if (s_in_ready !== 1'b0 || s_ref_ready !== 1'b0 || s_out_valid !== 1'b0) begin
        fail($sformatf("in_ready, ref_ready or out_valid not 0 at edge B+%0d", edge_count - edge_b));
      end
      quiet_edges = 0;
    end else if (idle_since_b) begin
      active = ((edge_count - edge_b - REOPEN_EDGE) % SLOT_CYCLES) == 0;
      if (s_in_ready !== active) begin
        fail($sformatf("idle in_ready is %b at edge B+%0d", s_in_ready, edge_count - edge_b));
      end
    end

    // Transfers of this edge
    if (last_in_transfer) begin
      accept_input();
    end
    if (last_ref_transfer) begin
      accept_reference();
    end
    if (s_out_valid === 1'b1) begin
      if (expected == 0) begin
        fail($sformatf("output word with none expected: %s",
                       describe_word('{pkt: s_out_pkt, chan: s_out_chan, data: s_out_data})));
      end else begin
        if (!head_seen) begin
          head_seen       = 1'b1;
          head_first_edge = edge_count;
        end
        if (s_out_ready) begin
          check_output();
        end
      end
      if (!s_out_ready) begin
        hold_prev = 1'b1;
        hold_data = s_out_data;
        hold_chan = s_out_chan;
        hold_pkt  = s_out_pkt;
      end
    end

    // Progress watchdog
    if (last_in_transfer || (s_out_valid === 1'b1 && s_out_ready) ||
        (expected == 0 && !in_presenting && stim.in_queue.size() == 0)) begin
      quiet_edges = 0;
    end else begin
      quiet_edges++;
      if (quiet_edges > QUIET_LIMIT) begin
        fail($sformatf("no transfer for %0d edges with work pending (%0d outputs due)", QUIET_LIMIT, expected));
        $display("BENCH FAIL %s: hang", test_name);
        $finish;
      end
    end
  endfunction

  // ========================================================================
  // Sequence helpers
  // ========================================================================

  task automatic wait_edges(int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic wait_sent();
    while (stim.in_queue.size() > 0 || in_presenting || in_delay > 0) begin
      @(posedge clk);
    end
  endtask

  task automatic wait_drained();
    while (stim.in_queue.size() > 0 || in_presenting || in_delay > 0 || expected > 0) begin
      @(posedge clk);
    end
  endtask

  task automatic wait_reopen();
    while (in_reset || edge_count < edge_b + REOPEN_EDGE) begin
      @(posedge clk);
    end
  endtask

  task automatic wait_reset_done(int count_before);
    while (reset_count == count_before) begin
      @(posedge clk);
    end
    wait_reopen();
  endtask

  task automatic request_reset(int length);
    reset_left = length;
  endtask

  task automatic trigger_reset(int iface, int skip, int delay, int length);
    trigger_skip   = skip;
    trigger_delay  = delay;
    trigger_length = length;
    trigger_iface  = iface;
  endtask

  task automatic set_traffic(int in_stall, int ref_chance, int out_chance);
    in_stall_percent = in_stall;
    ref_percent      = ref_chance;
    out_percent      = out_chance;
    out_force        = -1;
  endtask

  task automatic full_rate();
    in_stall_percent = 0;
    ref_percent      = 100;
    out_force        = 1;
  endtask

  // Reset from a random state: garbage on every input, then rst_n low.
  // A channel 31 vector waits from edge B + 1 and must enter at B + 261,
  // with the taps of the last cleared words.
  task automatic start_run(int length);
    garbage = 1'b1;
    wait_edges(stim.range(8, 32));
    request_reset(length);
    while (!in_reset) begin
      @(posedge clk);
    end
    while (in_reset) begin
      @(posedge clk);
    end
    garbage = 1'b0;
    stim.send_vector(31);
    wait_reopen();
    if (first_accept_edge != edge_b + REOPEN_EDGE) begin
      fail($sformatf("first word after reset accepted at edge B+%0d", first_accept_edge - edge_b));
    end
  endtask

  task automatic finish_run();
    wait_drained();
    wait_edges(64);
    if (expected != 0 || stim.in_queue.size() != 0) begin
      fail($sformatf("run ended with %0d outputs due", expected));
    end
    $display("outputs checked %0d, vectors %0d, adapted %0d, block ends %0d, reads %0d, writes %0d, resets %0d",
             out_count, model.vectors, model.adapted, model.block_ends, model.reads, model.writes, reset_count);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %s: %0d errors", test_name, errors);
    end
    $finish;
  endtask

  // Edge 1 is the first rising edge, half a period after time 0
  function automatic longint edge_time_ns(longint number);
    return longint'((real'(number) - 0.5) * period_ns);
  endfunction

  function automatic void goal(bit reached, string what);
    if (!reached) begin
      fail($sformatf("run did not reach its goal: %s", what));
    end
  endfunction

  // ========================================================================
  // Runs
  // ========================================================================

  // ------------------------------------------------------------------------
  // workload: full-rate round robin, adaptation on, BLOCK 16
  // ------------------------------------------------------------------------
  task automatic run_workload();
    int     rounds;
    int     group;
    longint gap;
    longint span;
    int     latency_max;
    int     first;

    rounds = 20;
    group  = stim.below(4);
    start_run(4);
    full_rate();
    ref_enable = 1'b1;

    for (int c = 0; c < CHANNELS; c++) begin
      stim.write_diagonal(c);
    end
    stim.write_reg(REG_STEP, 11);
    stim.write_reg(REG_GROUP, group);
    stim.write_reg(REG_BLOCK, 16);
    stim.write_reg(REG_MODE, 1);
    wait_drained();

    log_enable = 1'b1;
    for (int r = 0; r < rounds; r++) begin
      for (int c = 0; c < CHANNELS; c++) begin
        stim.send_vector(c);
      end
    end
    wait_drained();
    log_enable = 1'b0;
    $display("FIGURE steady_start_ns %0d", edge_time_ns(vector_edges[CHANNELS]));
    $display("FIGURE steady_end_ns %0d", edge_time_ns(vector_edges[vector_edges.size() - 1]));

    // Every admission after the first two must follow 16 cycles after the last
    for (int n = 2; n < vector_edges.size(); n++) begin
      gap = vector_edges[n] - vector_edges[n-1];
      if (gap != SLOT_CYCLES) begin
        fail($sformatf("vector %0d accepted %0d edges after the previous one", n, gap));
      end
    end

    first       = CHANNELS;
    span        = vector_edges[vector_edges.size() - 1] - vector_edges[first];
    latency_max = 0;
    foreach (latencies[n]) begin
      if (latencies[n] > latency_max) begin
        latency_max = latencies[n];
      end
    end
    if (span % (vector_edges.size() - 1 - first) == 0) begin
      $display("FIGURE cycles_per_vector %0d", span / (vector_edges.size() - 1 - first));
    end else begin
      $display("FIGURE cycles_per_vector %0.3f", real'(span) / real'(vector_edges.size() - 1 - first));
    end
    $display("FIGURE latency_cycles %0d", latency_max);
    if (latency_max > LATENCY_MAX) begin
      fail($sformatf("latency %0d above %0d cycles", latency_max, LATENCY_MAX));
    end
    goal(model.block_ends >= 8, "eight block ends");
    finish_run();
  endtask

  // ------------------------------------------------------------------------
  // stalls: random traffic with random valid and ready on every interface
  // ------------------------------------------------------------------------
  task automatic run_stalls();
    int group;
    int chan;
    int pick;
    start_run(stim.range(4, 9));
    ref_enable = 1'b1;
    set_traffic(0, 100, 100);
    group = stim.below(4);

    for (int c = 0; c < CHANNELS; c += 3) begin
      stim.write_random_taps(c, 3, 1500);
    end
    stim.configure(9, 16, group, 1);

    for (int phase = 0; phase < 9; phase++) begin
      case (phase % 3)
        0:       set_traffic(30, 60, 70);
        1:       set_traffic(10, 30, 25);
        default: set_traffic(60, 90, 95);
      endcase
      for (int n = 0; n < 90; n++) begin
        pick = stim.below(200);
        chan = stim.percent(60) ? 8 * group + stim.below(8) : stim.below(32);
        if (pick < 176) begin
          stim.send_vector(chan, STYLE_RANDOM, stim.percent(20) ? stim.range(1, 30) : 0);
        end else if (pick < 186) begin
          stim.read_random_tap(chan);
        end else if (pick < 192) begin
          stim.write_tap(chan, stim.below(4), stim.below(4), stim.below(4), stim.range(-2048, 2047), stim.range(-2048, 2047));
        end else if (pick < 196) begin
          stim.read_reg(stim.below(4));
        end else if (pick < 198) begin
          stim.write_reg(REG_STEP, stim.range(4, 14));
        end else if (pick < 199) begin
          stim.write_reg(REG_BLOCK, stim.range(16, 40));
        end else begin
          stim.write_reg(REG_MODE, 1);
        end
      end
      if (phase == 4) begin
        group = (group + 1) % 4;
        stim.write_reg(REG_GROUP, group);
      end
    end
    wait_drained();
    goal(model.block_ends >= 4, "block ends under stalls");
    finish_run();
  endtask

  // ------------------------------------------------------------------------
  // packets: every register, BLOCK clamping, taps among vectors, V V R R V
  // ------------------------------------------------------------------------
  task automatic run_packets();
    int block_values [] = '{0, 1, 15, 16, 17, 100, 255, 256, 257, 300, 511, 16};
    int chan;

    start_run(5);
    set_traffic(0, 100, 100);
    ref_enable = 1'b1;

    // Reset values, then each write followed by a read of every register
    stim.read_all_regs();
    stim.noise = 1'b1;
    foreach (block_values[n]) begin
      stim.write_reg(REG_BLOCK, block_values[n]);
      stim.read_reg(REG_BLOCK);
    end
    stim.write_reg(REG_BLOCK, 200);
    for (int value = 0; value < 32; value += 7) begin
      stim.write_reg(REG_STEP, value);
      stim.read_all_regs();
    end
    stim.write_reg(REG_STEP, 31);
    stim.read_all_regs();
    for (int value = 3; value >= 0; value--) begin
      stim.write_reg(REG_GROUP, value);
      stim.read_all_regs();
    end
    stim.write_reg(REG_BLOCK, 37);
    stim.write_reg(REG_MODE, 1);
    stim.read_all_regs();
    stim.write_reg(REG_GROUP, 2);
    stim.read_all_regs();
    stim.write_reg(REG_MODE, 0);
    stim.read_all_regs();
    stim.write_reg(REG_STEP, 9);
    stim.read_all_regs();
    wait_drained();

    // Every tap of the first and last channel, some of every other
    for (int a = 0; a < 64; a++) begin
      stim.write_tap(0, a >> 4, (a >> 2) & 3, a & 3, stim.range(-2048, 2047), stim.range(-2048, 2047));
      stim.write_tap(31, a >> 4, (a >> 2) & 3, a & 3, stim.range(-2048, 2047), stim.range(-2048, 2047));
    end
    for (int a = 0; a < 64; a++) begin
      stim.read_tap(0, a >> 4, (a >> 2) & 3, a & 3);
      stim.read_tap(31, a >> 4, (a >> 2) & 3, a & 3);
    end
    for (int c = 1; c < 31; c++) begin
      stim.write_random_taps(c, 2, 2047);
      stim.read_tap(c, stim.below(4), stim.below(4), stim.below(4));
    end
    wait_drained();
    stim.noise = 1'b0;

    // V1 V2 R1 R2 V3 with the sink stopped across the reads
    for (int pass = 0; pass < 6; pass++) begin
      out_force = 0;
      chan      = stim.below(32);
      stim.send_vector(chan);
      stim.send_vector(stim.below(32));
      stim.read_tap(chan, stim.below(4), stim.below(4), stim.below(4));
      stim.read_reg(stim.below(4));
      stim.send_vector(chan);
      if (pass >= 2) begin
        stim.write_tap(chan, 0, 0, stim.below(4), stim.range(-2048, 2047), stim.range(-2048, 2047));
        stim.read_tap(chan, 0, 0, 0);
        stim.send_vector(chan);
        stim.read_reg(REG_BLOCK);
        stim.send_vector(stim.below(32));
        stim.send_vector(stim.below(32));
        stim.read_tap(stim.below(32), 1, 2, 3);
      end
      wait_edges(120 + 40 * pass);
      if (pass % 2 == 0) begin
        out_force = 1;
      end else begin
        set_traffic(0, 100, 20);
      end
      wait_drained();
    end
    set_traffic(0, 100, 100);

    // Tap writes and reads against the group's updates
    stim.configure(7, 16, 0, 1);
    for (int n = 0; n < 15; n++) begin
      for (int c = 0; c < 4; c++) begin
        stim.send_vector(c);
      end
      if (n == 7) begin
        stim.write_tap(1, 2, 1, 3, 1000, -1000);
        stim.read_tap(1, 2, 1, 3);
      end
    end
    stim.send_vector(0);
    stim.write_tap(0, 1, 1, 1, 555, -555);
    stim.read_tap(0, 1, 1, 1);
    stim.read_tap(0, 1, 1, 0);
    stim.send_vector(0);
    stim.send_vector(1);
    stim.read_tap(1, 2, 1, 3);
    stim.read_tap(1, 3, 3, 3);
    stim.send_vector(2);
    stim.write_tap(2, 0, 0, 0, -2048, 2047);
    stim.send_vector(2);
    stim.send_vector(3);
    stim.read_tap(3, 0, 0, 0);
    stim.read_reg(REG_MODE);
    for (int n = 0; n < 17; n++) begin
      stim.send_vector(0);
      stim.read_tap(0, n % 4, 0, 0);
    end

    // Register writes right behind a block end, whose update comes first
    stim.configure(3, 16, 1, 1);
    for (int index = 0; index < 4; index++) begin
      for (int n = 0; n < 16; n++) begin
        stim.send_vector(8 + index);
      end
      case (index)
        0:       stim.write_reg(REG_STEP, 12);
        1:       stim.write_reg(REG_GROUP, 1);
        2:       stim.write_reg(REG_BLOCK, 16);
        default: stim.write_reg(REG_MODE, 0);
      endcase
      stim.read_tap(8 + index, 0, 0, 0);
      stim.send_vector(8 + index);
      if (index == 3) begin
        stim.write_reg(REG_MODE, 1);
      end
    end
    wait_drained();
    goal(model.block_ends >= 9, "block ends ahead of register writes");
    finish_run();
  endtask

  // ------------------------------------------------------------------------
  // interlock: back-to-back vectors of one channel and grouped-only traffic
  // ------------------------------------------------------------------------
  task automatic run_interlock();
    int group;
    int chan;
    int run_length;

    start_run(4);
    full_rate();
    ref_enable = 1'b1;
    group      = 1 + stim.below(3);
    for (int c = 0; c < GROUP_SIZE; c++) begin
      stim.write_diagonal(8 * group + c);
      stim.write_diagonal(c);
    end
    stim.configure(8, 16, group, 1);

    // One channel alone across two block ends
    chan = 8 * group + stim.below(8);
    for (int n = 0; n < 36; n++) begin
      stim.send_vector(chan);
    end

    // Grouped channels only, with runs of one channel
    for (int n = 0; n < 60; n++) begin
      chan       = 8 * group + stim.below(8);
      run_length = stim.percent(40) ? stim.range(2, 6) : 1;
      for (int r = 0; r < run_length; r++) begin
        stim.send_vector(chan);
      end
    end
    wait_drained();

    // Ungrouped channel back to back, then grouped under output stalls
    for (int n = 0; n < 12; n++) begin
      stim.send_vector(3);
    end
    set_traffic(0, 80, 60);
    for (int n = 0; n < 80; n++) begin
      stim.send_vector(8 * group + stim.below(3));
    end
    wait_drained();
    goal(model.block_ends >= 8, "block ends with the interlock");
    finish_run();
  endtask

  // ------------------------------------------------------------------------
  // block_sizes: BLOCK at 16, 256 and between, with mid-block rewrites
  // ------------------------------------------------------------------------
  task automatic run_block_sizes();
    int group;
    int ends;

    start_run(4);
    full_rate();
    ref_enable = 1'b1;
    group      = stim.below(4);
    stim.write_diagonal(8 * group);
    stim.write_diagonal(8 * group + 5);
    stim.write_diagonal(8 * group + 7);

    // BLOCK at 16
    stim.configure(10, 16, group, 1);
    for (int n = 0; n < 40; n++) begin
      stim.send_vector(8 * group + (n % 2) * 5);
    end

    // Between the limits, rewritten in mid-block
    stim.write_reg(REG_BLOCK, 23);
    for (int n = 0; n < 30; n++) begin
      stim.send_vector(8 * group + 7);
      if (n == 11) begin
        stim.write_reg(REG_BLOCK, 23);
      end
    end
    stim.read_reg(REG_BLOCK);

    // 256 on one channel, with a foreign channel now and then
    stim.write_reg(REG_STEP, 14);
    stim.write_reg(REG_BLOCK, 256);
    wait_drained();
    ends = model.block_ends;
    for (int n = 0; n < 262; n++) begin
      stim.send_vector(8 * group);
      if (n % 50 == 49) begin
        stim.send_vector((8 * group + 9) % 32);
      end
    end
    stim.read_reg(REG_BLOCK);
    wait_drained();
    goal(model.block_ends == ends + 1, "one block end at BLOCK 256");

    // Clamped high values
    stim.write_reg(REG_BLOCK, 400);
    stim.read_reg(REG_BLOCK);
    stim.write_reg(REG_BLOCK, 16);
    for (int n = 0; n < 20; n++) begin
      stim.send_vector(8 * group + 5);
    end
    finish_run();
  endtask

  // ------------------------------------------------------------------------
  // saturation: full-scale samples, references and taps, STEP 0 and large
  // ------------------------------------------------------------------------
  task automatic run_saturation();
    int group;
    int chan;
    int value;

    start_run(6);
    full_rate();
    ref_enable = 1'b1;
    ref_style  = STYLE_FULL;
    group      = stim.below(4);

    // Full-scale taps on two grouped channels and one outside the group
    for (int a = 0; a < 64; a++) begin
      value = (a % 3 == 0) ? 2047 : -2048;
      stim.write_tap(8 * group, a >> 4, (a >> 2) & 3, a & 3, -2048, 2047);
      stim.write_tap(8 * group + 1, a >> 4, (a >> 2) & 3, a & 3, value, -value - 1);
      stim.write_tap((8 * group + 8) % 32, a >> 4, (a >> 2) & 3, a & 3, 2047, -2048);
    end

    // Output saturation both ways, before any update
    stim.write_reg(REG_MODE, 0);
    for (int n = 0; n < 6; n++) begin
      stim.send_vector(8 * group, STYLE_LOW);
      stim.send_vector(8 * group, STYLE_HIGH);
      stim.send_vector((8 * group + 8) % 32, STYLE_FULL);
      stim.send_vector((8 * group + 8) % 32, STYLE_LOW);
    end

    // STEP 0: error and update saturate
    stim.configure(0, 16, group, 1);
    for (int n = 0; n < 40; n++) begin
      chan = 8 * group + stim.below(3);
      stim.send_vector(chan, (n % 4 == 0) ? STYLE_LOW : STYLE_FULL);
    end
    for (int a = 0; a < 8; a++) begin
      stim.read_tap(8 * group, stim.below(4), stim.below(4), stim.below(4));
    end

    // Large steps
    stim.write_reg(REG_STEP, 31);
    for (int n = 0; n < 34; n++) begin
      stim.send_vector(8 * group + 2, STYLE_FULL);
    end
    stim.write_reg(REG_STEP, 20);
    for (int n = 0; n < 34; n++) begin
      stim.send_vector(8 * group + 2, STYLE_FULL);
    end
    stim.write_reg(REG_STEP, 1);
    ref_style = STYLE_RANDOM;
    for (int n = 0; n < 34; n++) begin
      stim.send_vector(8 * group + 3, STYLE_FULL);
    end
    for (int a = 0; a < 8; a++) begin
      stim.read_tap(8 * group + 3, stim.below(4), stim.below(4), stim.below(4));
    end

    // Small steps with small samples, so that every bit of a sum shows
    ref_style = STYLE_SMALL;
    for (int c = 4; c < GROUP_SIZE; c++) begin
      stim.write_diagonal(8 * group + c);
    end
    for (int step = 0; step < 3; step++) begin
      stim.write_reg(REG_STEP, step);
      for (int n = 0; n < 64; n++) begin
        stim.send_vector(8 * group + 4 + n % 4, STYLE_SMALL);
      end
      stim.read_tap(8 * group + 4 + step, step, 1, 2);
    end
    wait_drained();
    goal(model.output_high > 0 && model.output_low > 0, "output saturation both ways");
    goal(model.error_high > 0 && model.error_low > 0, "error saturation both ways");
    goal(model.update_high > 0 && model.update_low > 0, "update saturation both ways");
    finish_run();
  endtask

  // ------------------------------------------------------------------------
  // tap_select: a distinct non-zero value in every tap, adaptation off,
  // then the group's updates running beside the filtered channels
  // ------------------------------------------------------------------------
  task automatic run_tap_select();
    int index;
    int chan;
    int pick;

    start_run(4);
    full_rate();
    ref_enable = 1'b1;

    for (int c = 0; c < 4; c++) begin
      for (int a = 0; a < 64; a++) begin
        index = 64 * c + a;
        stim.write_tap(c, a >> 4, (a >> 2) & 3, a & 3, 7 * (index + 1), -5 * (index + 1));
      end
    end
    for (int c = 28; c < 32; c++) begin
      stim.write_diagonal(c);
      stim.write_random_taps(c, 8, 1200);
    end

    // Adaptation off, packets among vectors
    for (int n = 0; n < 120; n++) begin
      chan = stim.below(4);
      pick = stim.below(100);
      stim.send_vector(chan);
      if (pick < 15) begin
        stim.read_tap(chan, stim.below(4), stim.below(4), stim.below(4));
      end else if (pick < 22) begin
        stim.write_tap(chan, stim.below(4), stim.below(4), stim.below(4), stim.range(1, 2047), stim.range(-2048, -1));
      end
    end

    // Group 3 adapts while channels 0 to 3 are filtered
    stim.configure(6, 16, 3, 1);
    for (int n = 0; n < 320; n++) begin
      if (n % 2 == 0) begin
        stim.send_vector(28 + stim.below(4));
      end else begin
        stim.send_vector(stim.below(4));
      end
      if (n % 64 == 63) begin
        stim.read_tap(stim.below(4), stim.below(4), stim.below(4), stim.below(4));
      end
    end
    wait_drained();
    goal(model.block_ends >= 8, "updates beside the filtered channels");
    finish_run();
  endtask

  // ------------------------------------------------------------------------
  // mixed_group: grouped at a block end, ungrouped, grouped, repeated
  // ------------------------------------------------------------------------
  task automatic run_mixed_group();
    int group;
    int counts [GROUP_SIZE];
    int best;
    int other;

    start_run(4);
    full_rate();
    ref_enable = 1'b1;
    group      = stim.below(4);
    for (int c = 0; c < CHANNELS; c += 2) begin
      stim.write_diagonal(c);
    end
    for (int c = 0; c < GROUP_SIZE; c++) begin
      stim.write_diagonal(8 * group + c);
      counts[c] = 0;
    end
    stim.configure(9, 16, group, 1);

    // Prime the counts so that blocks end at staggered vectors
    for (int c = 0; c < GROUP_SIZE; c++) begin
      for (int n = 0; n < 8 + c; n++) begin
        stim.send_vector(8 * group + c);
        counts[c]++;
      end
    end

    for (int n = 0; n < 160; n++) begin
      best = 0;
      for (int c = 1; c < GROUP_SIZE; c++) begin
        if (counts[c] > counts[best]) begin
          best = c;
        end
      end
      other = (best + 1 + stim.below(GROUP_SIZE - 1)) % GROUP_SIZE;
      stim.send_vector(8 * group + best);
      counts[best] = (counts[best] + 1) % 16;
      stim.send_vector((8 * group + 8 + stim.below(24)) % 32);
      stim.send_vector(8 * group + other);
      counts[other] = (counts[other] + 1) % 16;
      if (n == 100) begin
        set_traffic(0, 100, 70);
      end
    end
    wait_drained();
    goal(model.block_ends >= 20, "block ends in the mixed pattern");
    finish_run();
  endtask

  // ------------------------------------------------------------------------
  // adapt_toggle: MODE switched with references buffered, starved stream
  // ------------------------------------------------------------------------
  task automatic run_adapt_toggle();
    int group;
    int focus;

    start_run(4);
    full_rate();
    ref_enable = 1'b1;
    group      = stim.below(4);
    for (int c = 0; c < GROUP_SIZE; c++) begin
      stim.write_diagonal(8 * group + c);
    end
    stim.configure(8, 16, group, 1);
    wait_drained();
    wait_edges(40);

    for (int pass = 0; pass < 6; pass++) begin
      // Adaptation on, one channel carried to its block end
      focus = 8 * group + pass % GROUP_SIZE;
      for (int n = 0; n < 18; n++) begin
        stim.send_vector(focus);
        if (n % 5 == 2) begin
          stim.send_vector(8 * group + stim.below(8));
        end
        if (n % 7 == 3) begin
          stim.send_vector(stim.below(32));
        end
        if (pass == 2 && n == 9) begin
          stim.write_reg(REG_MODE, 1);
        end
      end

      // Adaptation off with references buffered
      stim.write_reg(REG_MODE, 0);
      stim.read_reg(REG_MODE);
      for (int n = 0; n < 12; n++) begin
        stim.send_vector(8 * group + stim.below(8));
      end
      wait_drained();
      wait_edges(30);

      // Starved reference stream
      ref_enable = pass % 2 == 0;
      stim.write_reg(REG_MODE, 1);
      for (int n = 0; n < 12; n++) begin
        stim.send_vector(focus);
      end
      wait_edges(200);
      ref_enable  = 1'b1;
      ref_percent = (pass % 3 == 0) ? 100 : 15;
      wait_drained();
      ref_percent = 100;
    end
    stim.write_reg(REG_MODE, 0);
    wait_drained();
    goal(model.block_ends >= 4, "block ends across the switching");
    finish_run();
  endtask

  // ------------------------------------------------------------------------
  // reset_mid: reset alone in mid-traffic, reopening and cleared state
  // ------------------------------------------------------------------------
  task automatic fill_state();
    for (int c = 0; c < CHANNELS; c++) begin
      stim.write_random_taps(c, 2, 2047);
    end
    for (int a = 0; a < 64; a++) begin
      stim.write_tap(31, a >> 4, (a >> 2) & 3, a & 3, stim.range(1, 2047), stim.range(-2048, -1));
    end
    stim.configure(5, 40, 3, 1);
    for (int n = 0; n < 64; n++) begin
      stim.send_vector(n % 32);
    end
  endtask

  task automatic run_reset_mid();
    int     count_before;
    longint reopen;

    start_run(4);
    ref_enable = 1'b1;
    full_rate();
    fill_state();
    wait_drained();

    // Reset with traffic in flight and a channel 31 vector waiting from A + 1
    set_traffic(10, 70, 60);
    for (int n = 0; n < 40; n++) begin
      stim.send_vector(24 + stim.below(8));
    end
    wait_edges(stim.range(150, 250));
    count_before = reset_count;
    request_reset(stim.range(4, 12));
    while (reset_count == count_before) begin
      @(posedge clk);
    end
    full_rate();
    stim.send_vector(31, STYLE_FULL);
    stim.read_all_regs();
    wait_reopen();
    wait_edges(2);
    if (first_accept_edge != edge_b + REOPEN_EDGE) begin
      fail($sformatf("first word after reset accepted at edge B+%0d", first_accept_edge - edge_b));
    end

    // Taps and history cleared
    for (int a = 0; a < 64; a++) begin
      stim.read_tap(31, a >> 4, (a >> 2) & 3, a & 3);
    end
    stim.read_tap(16, 3, 3, 3);
    stim.read_tap(0, 0, 0, 0);
    stim.write_diagonal(30);
    stim.write_tap(30, 2, 1, 3, 1500, -900);
    stim.write_tap(30, 1, 3, 2, -1100, 700);
    stim.send_vector(30);
    stim.write_diagonal(31);
    stim.write_tap(31, 0, 3, 1, 1999, -1999);
    stim.send_vector(31);
    stim.send_vector(31);
    wait_drained();

    // Idle reset: in_ready pattern, then one access between slot edges
    count_before = reset_count;
    request_reset(4);
    wait_reset_done(count_before);
    wait_edges(40 + stim.below(13));
    reopen = edge_count;
    stim.send_vector(31);
    wait_drained();
    if ((first_accept_edge - edge_b - REOPEN_EDGE) % SLOT_CYCLES != 0 || first_accept_edge <= reopen) begin
      fail($sformatf("idle access accepted at edge B+%0d", first_accept_edge - edge_b));
    end

    // Reset while packets drain, and again inside the clear window
    fill_state();
    wait_edges(200);
    stim.send_vector(31);
    stim.write_tap(31, 0, 0, 0, 100, 100);
    stim.read_tap(31, 0, 0, 0);
    wait_edges(3);
    count_before = reset_count;
    request_reset(7);
    while (reset_count == count_before) begin
      @(posedge clk);
    end
    while (in_reset) begin
      @(posedge clk);
    end
    wait_edges(stim.range(20, 240));
    count_before = reset_count;
    request_reset(4);
    wait_reset_done(count_before);

    // Reset with the output stopped and words waiting
    fill_state();
    wait_drained();
    out_force = 0;
    for (int n = 0; n < 10; n++) begin
      stim.send_vector(stim.below(32));
      stim.read_reg(REG_GROUP);
    end
    wait_edges(300);
    count_before = reset_count;
    request_reset(5);
    wait_reset_done(count_before);
    out_force = 1;
    stim.read_all_regs();
    stim.send_vector(31);
    finish_run();
  endtask

  // ------------------------------------------------------------------------
  // reset_min: minimum reset from a random start, on each cycle of transfers
  // ------------------------------------------------------------------------
  task automatic post_reset_traffic(int group);
    stim.write_diagonal(8 * group + 1);
    stim.write_reg(REG_GROUP, group);
    stim.write_reg(REG_MODE, 1);
    for (int n = 0; n < 10; n++) begin
      stim.send_vector(8 * group + (n % 3));
      if (n == 4) begin
        stim.read_tap(8 * group + 1, 1, 1, 0);
      end
    end
  endtask

  task automatic run_reset_min();
    int count_before;
    int group;

    // Random state with rst_n high, then the minimum reset
    start_run(4);
    ref_enable = 1'b1;
    set_traffic(20, 60, 70);
    stim.read_all_regs();
    group = stim.below(4);
    post_reset_traffic(group);
    wait_drained();

    // A reset on each cycle of a vector's passage, and on ref and out transfers
    for (int delay = 0; delay < 36; delay++) begin
      group = stim.below(4);
      post_reset_traffic(group);
      count_before = reset_count;
      if (delay < 30) begin
        trigger_reset(IFACE_IN, 4, delay, 4);
      end else if (delay < 33) begin
        trigger_reset(IFACE_REF, stim.below(6), delay - 30, 4);
      end else begin
        trigger_reset(IFACE_OUT, 3, delay - 33, 4);
      end
      wait_reset_done(count_before);
      if (delay % 6 == 5) begin
        stim.read_all_regs();
      end
    end
    // A reset on each cycle of a read's execution
    trigger_packet = 1'b1;
    for (int delay = 0; delay < 24; delay++) begin
      stim.write_tap(delay, 1, 2, 3, 1234, -1234);
      stim.read_tap(delay, 1, 2, 3);
      stim.read_reg(REG_BLOCK);
      stim.send_vector(delay);
      stim.read_tap(delay, 1, 2, 3);
      count_before = reset_count;
      trigger_reset(IFACE_IN, 1, delay, 4);
      wait_reset_done(count_before);
    end
    trigger_packet = 1'b0;
    post_reset_traffic(stim.below(4));
    finish_run();
  endtask

  // ========================================================================
  // Top sequence
  // ========================================================================

  initial begin : main
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 1.0;
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
      foreach (test_name[n]) begin
        seed = seed * 31 + int'(test_name[n]);
      end
    end
    stim = new(seed);

    rst_n             = 1'b1;
    in_valid          = 1'b0;
    in_data           = '0;
    in_chan           = '0;
    in_pkt            = 1'b0;
    ref_valid         = 1'b0;
    ref_data          = '0;
    out_ready         = 1'b0;
    scan_en           = 1'b0;
    scan_in           = '0;
    in_presenting     = 1'b0;
    in_delay          = 0;
    in_stall_percent  = 0;
    garbage           = 1'b0;
    stim.noise        = 1'b0;
    ref_enable        = 1'b0;
    ref_presenting    = 1'b0;
    ref_word          = '0;
    ref_percent       = 100;
    ref_style         = STYLE_RANDOM;
    out_force         = 1;
    out_percent       = 100;
    reset_left        = 0;
    trigger_iface     = IFACE_NONE;
    trigger_delay     = 0;
    trigger_length    = 4;
    trigger_skip      = 0;
    trigger_packet    = 1'b0;
    countdown_active  = 1'b0;
    countdown         = 0;
    edge_count        = 0;
    errors            = 0;
    armed             = 1'b0;
    in_reset          = 1'b0;
    edge_a            = 0;
    edge_b            = 0;
    reset_count       = 0;
    idle_since_b      = 1'b0;
    first_accept_edge = -1;
    expected          = 0;
    head_seen         = 1'b0;
    head_first_edge   = 0;
    out_count         = 0;
    quiet_edges       = 0;
    view_adapt        = 1'b0;
    adapt_before_last = 1'b0;
    last_word_mode    = 1'b0;
    last_in_edge      = 0;
    words_since_reset = 0;
    refs_total        = 0;
    adapt_vectors     = 0;
    last_in_transfer  = 1'b0;
    last_ref_transfer = 1'b0;
    hold_prev         = 1'b0;
    log_enable        = 1'b0;
    early_ok          = 1'b0;
    model             = new();

    case (test_name)
      "workload":     edge_limit = 16000;
      "stalls":       edge_limit = 30000;
      "packets":      edge_limit = 30000;
      "interlock":    edge_limit = 16000;
      "block_sizes":  edge_limit = 16000;
      "saturation":   edge_limit = 16000;
      "tap_select":   edge_limit = 20000;
      "mixed_group":  edge_limit = 20000;
      "adapt_toggle": edge_limit = 20000;
      "reset_mid":    edge_limit = 20000;
      "reset_min":    edge_limit = 40000;
      default: begin
        $display("BENCH FAIL: unknown test %s", test_name);
        $finish;
      end
    endcase
    $display("test %s seed %0d period %0.3f ns", test_name, seed, period_ns);

    fork
      clock_loop();
      cycle_loop();
    join_none

    case (test_name)
      "workload":     run_workload();
      "stalls":       run_stalls();
      "packets":      run_packets();
      "interlock":    run_interlock();
      "block_sizes":  run_block_sizes();
      "saturation":   run_saturation();
      "tap_select":   run_tap_select();
      "mixed_group":  run_mixed_group();
      "adapt_toggle": run_adapt_toggle();
      "reset_mid":    run_reset_mid();
      default:        run_reset_min();
    endcase
  end

endmodule
