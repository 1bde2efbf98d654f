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
  localparam int CREDITS      = 5;
  localparam int REFS_HELD    = 4;
  localparam longint NEVER    = 64'h3fff_ffff_ffff_ffff;

  string           test_name;
  string           parts [$];
  string           part_name;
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

  localparam int OUT_RANDOM   = -1;
  localparam int OUT_RUNS     = -2;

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
  longint      out_open_first;
  longint      out_open_last;
  int          out_stall_max;
  int          out_open_max;
  int          out_run_left;
  bit          out_run_level;

  longint      ref_due [$];
  int          wait_ref_offset;
  bit          starve_stop;
  int          spare_chan;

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
  int          carried_refs [$];
  longint      last_ref_edge;

  // A vector taken with adaptation on holds in_ready at 0 up to its slot
  bit          wait_open;
  longint      wait_edge;
  int          wait_index;
  longint      wait_admit_edge;
  longint      grant_closed_until;
  longint      last_wait_edge;
  int          last_wait_slots;
  longint      starved_packet_edge;
  int          wait_slots [longint];
  bit          latency_watch;
  longint      grant_watch_until;
  bit          word_log;
  longint      word_edges [$];

  // Starved stream events for the run goals
  int          waits;
  int          wait_offsets [int];
  int          wait_max_slots;
  int          wait_stall_edges;
  int          wait_resets;
  int          late_resets;
  int          discarded_refs;
  int          starved_packets;
  int          starved_reads;
  int          starved_mode_off;
  int          same_edge_refs;
  int          wait_latencies;
  int          wait_latency_worst;

  bit          last_in_transfer;
  bit          last_ref_transfer;
  bit          hold_prev;
  logic [95:0] hold_data;
  logic [4:0]  hold_chan;
  logic        hold_pkt;

  // Output credits: W and L of the grant rule, since edge B
  int          credit_words;
  int          left_words;
  int          left_e1;
  int          left_e2;
  int          left_e3;
  bit          hold_unknown;
  bit          pending_end [CHANNELS];
  dorado_model admission;
  bit          grant_log;
  longint      grant_edges_seen [$];
  longint      left_edges_seen [$];

  // Grant edges by case, for the run goals
  int          grants_exact;
  int          grants_open;
  int          grants_closed;
  int          closed_offered;
  int          closed_writes;
  int          closed_after_wait;
  int          late_leaves;
  int          early_leaves;
  int          releases_done;

  // A reference is used, or MODE.adapt changes, at an edge within [first, last]
  typedef struct {
    longint first;
    longint last;
  } span_t;

  typedef struct {
    longint taken;
    longint first;
    longint last;
    bit     old_adapt;
    bit     new_adapt;
  } adapt_change_t;

  typedef struct {
    longint number;
    bit     ready;
    bit     held_ok;
  } ref_sample_t;

  span_t          ref_uses [$];
  int             refs_used;
  bit             adapt_base;
  adapt_change_t  adapt_changes [$];
  ref_sample_t    ref_samples [$];
  int             ref_checked;
  int             ref_unchecked;
  int             ref_full_edges;
  int             adapt_changes_exact;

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
    $display("BENCH FAIL %s edge %0d: %s", part_name, edge_count, message);
    if (errors >= ERROR_LIMIT) begin
      $display("BENCH FAIL %s: stopped after %0d errors", part_name, errors);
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

      // Reference input, scheduled ones first
      if (!ref_presenting && ref_due.size() > 0 && edge_count + 1 >= ref_due[0]) begin
        void'(ref_due.pop_front());
        ref_presenting = 1'b1;
        ref_word       = stim.samples(ref_style);
      end
      if (!ref_presenting && ref_enable && stim.percent(ref_percent)) begin
        ref_presenting = 1'b1;
        ref_word       = stim.samples(ref_style);
      end
      ref_valid = ref_presenting;
      ref_data  = ref_presenting ? ref_word : stim.data64();

      // Output sink
      if (out_force >= 0) begin
        out_ready = out_force[0] || (edge_count + 1 >= out_open_first && edge_count + 1 <= out_open_last);
      end else if (out_force == OUT_RUNS) begin
        if (out_run_left == 0) begin
          out_run_level = !out_run_level;
          out_run_left  = out_run_level ? stim.range(1, out_open_max) : stim.range(1, out_stall_max);
        end
        out_run_left--;
        out_ready = out_run_level;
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
    if (wait_open) begin
      wait_resets++;
    end else if (edge_count <= wait_admit_edge) begin
      late_resets++;
    end
    model.reset();
    pending.delete();
    accept_edges.delete();
    ref_due.delete();
    wait_slots.delete();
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
    last_ref_edge     = -1;
    wait_open         = 1'b0;
    wait_admit_edge   = -1;
    grant_closed_until = -1;
    carried_refs.delete();
    credit_words  = 0;
    left_words    = 0;
    left_e1       = 0;
    left_e2       = 0;
    left_e3       = 0;
    hold_unknown  = 1'b0;
    foreach (pending_end[c]) begin
      pending_end[c] = 1'b0;
    end
    admission.reset();
    ref_uses.delete();
    refs_used     = 0;
    adapt_base    = 1'b0;
    adapt_changes.delete();
    ref_unchecked += ref_samples.size();
    ref_samples.delete();
    reset_count++;
  endfunction

  function automatic out_word_t model_next_output();
    in_word_t    word;
    out_word_t   result;
    while (pending.size() > 0) begin
      word = pending.pop_front();
      if (!model.can_execute(word)) begin
        fail("vector admitted with adaptation on before its reference was accepted");
        model.add_reference('0);
      end
      if (model.execute(word, result)) begin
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
    if (wait_slots.exists(accepted)) begin
      if (head_first_edge - accepted > LATENCY_MAX + SLOT_CYCLES * wait_slots[accepted]) begin
        fail($sformatf("latency %0d of the vector accepted at edge %0d, admitted in slot %0d, above %0d cycles",
                       head_first_edge - accepted, accepted, wait_slots[accepted],
                       LATENCY_MAX + SLOT_CYCLES * wait_slots[accepted]));
      end
      if (head_first_edge - accepted > wait_latency_worst) begin
        wait_latency_worst = int'(head_first_edge - accepted);
      end
      wait_latencies++;
      wait_slots.delete(accepted);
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

    if ($isunknown(word)) begin
      fail("accepted word holds unknown bits");
    end

    pending.push_back(word);
    if (gives_output(word)) begin
      expected++;
      accept_edges.push_back(edge_count);
      credit_words++;
    end
    note_admission(word);
    if (word_log) begin
      word_edges.push_back(edge_count);
    end

    // Vectors that wait for their reference, packets that pass a starved stream
    if (!word.pkt && view_adapt) begin
      if (refs_total > adapt_vectors) begin
        note_slot(edge_count, 0);
        if (refs_total == adapt_vectors + 1 && last_ref_edge == edge_count - 1) begin
          note_offset(-1);
        end
      end else if (!wait_open) begin
        wait_open  = 1'b1;
        wait_edge  = edge_count;
        wait_index = adapt_vectors;
        if (wait_ref_offset > 0) begin
          ref_due.push_back(edge_count + wait_ref_offset);
        end
      end
    end else if (word.pkt && view_adapt && refs_total <= adapt_vectors) begin
      starved_packets++;
      starved_packet_edge = edge_count;
      if (!word.data[63]) begin
        starved_reads++;
      end
      if (is_reg_write(word, REG_MODE) && !word.data[0]) begin
        starved_mode_off++;
      end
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
      if (word.data[0] && !view_adapt) begin
        carried_refs.push_back(refs_total - adapt_vectors);
      end
      if (word.data[0] != view_adapt) begin
        adapt_changes.push_back('{taken: edge_count, first: edge_count + 4, last: NEVER, old_adapt: view_adapt, new_adapt: word.data[0]});
      end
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
    model.add_reference(s_ref_data);
    refs_total++;
    last_ref_edge = edge_count;
    if (starved_packet_edge == edge_count) begin
      same_edge_refs++;
    end

    // Slot k of the waiting vector: the first with its reference at T + 16k - 1 or earlier
    if (wait_open && refs_total > wait_index) begin
      note_slot(wait_edge, int'((edge_count - wait_edge + SLOT_CYCLES) / SLOT_CYCLES));
      note_offset(int'(edge_count - wait_edge));
      wait_open = 1'b0;
      waits++;
    end
  endfunction

  function automatic void note_slot(longint taken, int slots);
    plan_use(taken, slots);
    grant_closed_until = taken + SLOT_CYCLES * slots + SLOT_CYCLES - 1;
    wait_admit_edge    = slots > 0 ? taken + SLOT_CYCLES * slots + 1 : -1;
    last_wait_edge     = taken;
    last_wait_slots    = slots;
    if (slots > wait_max_slots) begin
      wait_max_slots = slots;
    end
    if (latency_watch) begin
      wait_slots[taken] = slots;
    end
  endfunction

  function automatic void note_offset(int offset);
    if (wait_offsets.exists(offset)) begin
      wait_offsets[offset]++;
    end else begin
      wait_offsets[offset] = 1;
    end
  endfunction

  function automatic bit offset_seen(int offset);
    return wait_offsets.exists(offset);
  endfunction

  // ========================================================================
  // Output credits and reference ready
  // ========================================================================

  // A packet, or a vector behind its channel's block end, may wait in the
  // input register for a number of slots that the ports do not show. The
  // bench learns it from the next edge at which in_ready is 1.
  function automatic void note_admission(in_word_t word);
    out_word_t result;
    int        ends;
    if (word.pkt) begin
      hold_unknown = 1'b1;
      foreach (pending_end[c]) begin
        pending_end[c] = 1'b0;
      end
    end else begin
      hold_unknown = pending_end[word.chan];
      pending_end[word.chan] = 1'b0;
    end

    // Block ends in stream order, from a second model run at the take
    ends = admission.block_ends;
    if (admission.needs_reference(word)) begin
      admission.add_reference('0);
    end
    void'(admission.execute(word, result));
    if (!word.pkt && admission.block_ends > ends) begin
      pending_end[word.chan] = 1'b1;
    end
  endfunction

  // The reference of a vector taken at edge taken and admitted in slot slots
  function automatic void plan_use(longint taken, int slots);
    longint used;
    used = taken + SLOT_CYCLES * slots + 2;
    ref_uses.push_back('{first: used, last: hold_unknown ? NEVER : used});
  endfunction

  function automatic bit grant_edge(longint number);
    return number >= edge_b + REOPEN_EDGE && (number - edge_b - REOPEN_EDGE) % SLOT_CYCLES == 0;
  endfunction

  // in_ready 1 at edge g after an unknown wait: the word was admitted in the
  // slot that ends 16 edges before g, or earlier
  function automatic void grant_seen(longint g);
    foreach (ref_uses[n]) begin
      if (ref_uses[n].last == NEVER) begin
        ref_uses[n].last = g - SLOT_CYCLES + 2;
      end
    end
    foreach (adapt_changes[n]) begin
      if (adapt_changes[n].last == NEVER) begin
        adapt_changes[n].last = g - SLOT_CYCLES + 4;
        settle_ref_samples(adapt_changes[n]);
      end
    end
  endfunction

  // in_ready 0 at edge g with a credit free: the word still waits
  function automatic void grant_withheld(longint g);
    foreach (ref_uses[n]) begin
      if (ref_uses[n].last == NEVER && ref_uses[n].first < g + 2) begin
        ref_uses[n].first = g + 2;
      end
    end
    foreach (adapt_changes[n]) begin
      if (adapt_changes[n].last == NEVER && adapt_changes[n].first < g + 4) begin
        adapt_changes[n].first = g + 4;
      end
    end
  endfunction

  // in_ready at every edge from B + 261 on: 1 exactly at the grant edges
  // with a credit free and no word waiting in the input register
  function automatic void check_grant();
    int free_credits;
    free_credits = CREDITS - credit_words + left_e2;

    if (!grant_edge(edge_count)) begin
      if (s_in_ready !== 1'b0) begin
        fail($sformatf("in_ready %b at edge B+%0d, between grant edges", s_in_ready, edge_count - edge_b));
      end
      return;
    end
    if (grant_log && s_in_ready === 1'b1) begin
      grant_edges_seen.push_back(edge_count);
    end

    // No credit free
    if (free_credits < 1) begin
      grants_closed++;
      if (s_in_valid === 1'b1) begin
        closed_offered++;
        if (s_in_pkt === 1'b1 && s_in_data[63] === 1'b1) begin
          closed_writes++;
        end
      end
      if (left_e1 > left_e2 && !wait_open && edge_count > grant_closed_until && !hold_unknown) begin
        late_leaves++;
      end
      if (last_wait_slots > 0 && edge_count == last_wait_edge + SLOT_CYCLES * (last_wait_slots + 1)) begin
        closed_after_wait++;
      end
      if (s_in_ready !== 1'b0) begin
        fail($sformatf("in_ready %b at grant edge B+%0d with no credit free: %0d vectors and reads taken, %0d words out by edge B+%0d",
                       s_in_ready, edge_count - edge_b, credit_words, left_e2, edge_count - 2 - edge_b));
      end
      return;
    end

    // A vector waiting for its reference has its own checks
    if (wait_open || edge_count <= grant_closed_until) begin
      return;
    end

    if (hold_unknown) begin
      grants_open++;
      if (s_in_ready === 1'b1) begin
        hold_unknown = 1'b0;
        grant_seen(edge_count);
      end else begin
        grant_withheld(edge_count);
      end
      return;
    end

    grants_exact++;
    if (free_credits == 1 && left_e2 > left_e3) begin
      early_leaves++;
    end
    if (s_in_ready !== 1'b1) begin
      fail($sformatf("in_ready %b at grant edge B+%0d with %0d credits free and no word waiting",
                     s_in_ready, edge_count - edge_b, free_credits));
    end
  endfunction

  // ref_ready at edge E from MODE.adapt and the references held after E - 1
  function automatic void check_ref_ready();
    longint prior;
    int     possible;
    int     held_most;
    int     held_least;
    bit     can_on;
    bit     can_off;
    int     open_changes;
    bit     can_ready;
    bit     can_not;

    prior = edge_count - 1;
    while (ref_uses.size() > 0 && ref_uses[0].last <= prior) begin
      void'(ref_uses.pop_front());
      refs_used++;
    end
    possible = 0;
    foreach (ref_uses[n]) begin
      if (ref_uses[n].first <= prior) begin
        possible++;
      end
    end
    held_most  = refs_total - refs_used;
    held_least = held_most - possible;

    while (adapt_changes.size() > 0 && adapt_changes[0].last <= prior) begin
      adapt_base = adapt_changes[0].new_adapt;
      void'(adapt_changes.pop_front());
    end
    can_on       = adapt_base;
    can_off      = !adapt_base;
    open_changes = 0;
    foreach (adapt_changes[n]) begin
      if (adapt_changes[n].first <= prior) begin
        open_changes++;
        can_on  = can_on || adapt_changes[n].new_adapt;
        can_off = can_off || !adapt_changes[n].new_adapt;
      end
    end

    can_ready = can_on && held_least <= REFS_HELD - 1;
    can_not   = can_off || held_most >= REFS_HELD;
    if (can_ready && !can_not) begin
      ref_checked++;
      if (s_ref_ready !== 1'b1) begin
        fail($sformatf("ref_ready %b at edge B+%0d with MODE.adapt 1 and %0d references held",
                       s_ref_ready, edge_count - edge_b, held_most));
      end
    end else if (can_not && !can_ready) begin
      ref_checked++;
      if (adapt_base && open_changes == 0 && held_least >= REFS_HELD) begin
        ref_full_edges++;
      end
      if (s_ref_ready !== 1'b0) begin
        fail($sformatf("ref_ready %b at edge B+%0d with %s and %0d references held",
                       s_ref_ready, edge_count - edge_b,
                       can_on ? "MODE.adapt 1" : "MODE.adapt 0", held_most));
      end
    end else if (open_changes == 1 && (held_most <= REFS_HELD - 1 || held_least >= REFS_HELD)) begin
      ref_samples.push_back('{number: edge_count, ready: s_ref_ready === 1'b1, held_ok: held_most <= REFS_HELD - 1});
    end else begin
      ref_unchecked++;
    end
  endfunction

  // Edges held back while a MODE write's effect edge was open are judged
  // once it is known, and left unchecked where it stays open
  function automatic void settle_ref_samples(adapt_change_t change);
    bit adapt;
    if (change.first == change.last) begin
      adapt_changes_exact++;
    end
    foreach (ref_samples[n]) begin
      if (ref_samples[n].number - 1 < change.first) begin
        adapt = change.old_adapt;
      end else if (ref_samples[n].number - 1 >= change.last) begin
        adapt = change.new_adapt;
      end else begin
        ref_unchecked++;
        continue;
      end
      ref_checked++;
      if (ref_samples[n].ready != (adapt && ref_samples[n].held_ok)) begin
        fail($sformatf("ref_ready %b at edge B+%0d with MODE.adapt %b from the write taken at edge B+%0d",
                       ref_samples[n].ready, ref_samples[n].number - edge_b, adapt, change.taken - edge_b));
      end
    end
    ref_samples.delete();
  endfunction

  function automatic void monitor();
    bit active;
    edge_count++;
    left_e3 = left_e2;
    left_e2 = left_e1;
    left_e1 = left_words;

    if (edge_count > edge_limit) begin
      fail($sformatf("watchdog: run passed %0d edges", edge_limit));
      $display("BENCH FAIL %s: watchdog", part_name);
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
        if (last_ref_transfer && wait_open) begin
          discarded_refs++;
        end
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

    // Grant held while a vector waits for its reference, and up to its slot
    if (s_in_ready === 1'b1 && wait_open) begin
      fail($sformatf("in_ready 1 at edge T+%0d while the vector taken at edge T = %0d waits for its reference",
                     edge_count - wait_edge, wait_edge));
      wait_open = 1'b0;
    end else if (s_in_ready === 1'b1 && edge_count <= grant_closed_until) begin
      fail($sformatf("in_ready 1 at edge T+%0d, before T+%0d, for the vector taken at edge T = %0d and admitted in slot %0d",
                     edge_count - last_wait_edge, SLOT_CYCLES * (last_wait_slots + 1), last_wait_edge, last_wait_slots));
      grant_closed_until = -1;
    end
    if (wait_open && s_out_valid === 1'b1 && s_out_ready !== 1'b1) begin
      wait_stall_edges++;
    end

    // Idle grant with the reference stream starved
    if (edge_count <= grant_watch_until) begin
      active = ((edge_count - edge_b - REOPEN_EDGE) % SLOT_CYCLES) == 0;
      if (s_in_ready !== active) begin
        fail($sformatf("in_ready %b at edge B+%0d with the slice idle, adaptation on and no reference left",
                       s_in_ready, edge_count - edge_b));
        grant_watch_until = -1;
      end
    end

    if (edge_count >= edge_b + REOPEN_EDGE) begin
      check_grant();
      check_ref_ready();
    end

    // Transfers of this edge
    if (s_out_valid === 1'b1 && s_out_ready === 1'b1) begin
      left_words++;
      if (grant_log) begin
        left_edges_seen.push_back(edge_count);
      end
    end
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
        $display("BENCH FAIL %s: hang", part_name);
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
    out_force        = OUT_RANDOM;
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
    if (!armed) begin
      garbage = 1'b1;
      wait_edges(stim.range(8, 32));
    end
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
    report_grants();
  endtask

  function automatic void report_grants();
    $display("grant edges: %0d exact, %0d after an unknown wait, %0d without a credit (%0d with a word offered); ref_ready edges: %0d checked, %0d unchecked",
             grants_exact, grants_open, grants_closed, closed_offered, ref_checked, ref_unchecked + ref_samples.size());
  endfunction

  // Edge 1 is the first rising edge, half a period after time 0
  function automatic longint edge_time_ns(longint number);
    return longint'((real'(number) - 0.5) * period_ns);
  endfunction

  function automatic void report_waits();
    $display("waits %0d, longest slot %0d, latencies checked %0d worst %0d, packets passing %0d, reads %0d",
             waits, wait_max_slots, wait_latencies, wait_latency_worst, starved_packets, starved_reads);
  endfunction

  function automatic void goal(bit reached, string what);
    if (!reached) begin
      fail($sformatf("run did not reach its goal: %s", what));
    end
  endfunction

  // Logged vectors from index first on, each 16 edges after the one before
  function automatic void check_spacing(int first, string what);
    longint gap;
    for (int n = first; n < vector_edges.size(); n++) begin
      gap = vector_edges[n] - vector_edges[n-1];
      if (gap != SLOT_CYCLES) begin
        fail($sformatf("%s: vector %0d accepted %0d edges after the previous one", what, n, gap));
      end
    end
  endfunction

  function automatic int worst_latency();
    int worst;
    worst = 0;
    foreach (latencies[n]) begin
      if (latencies[n] > worst) begin
        worst = latencies[n];
      end
    end
    return worst;
  endfunction

  task automatic start_log();
    vector_edges.delete();
    latencies.delete();
    log_enable = 1'b1;
  endtask

  // ========================================================================
  // Runs
  // ========================================================================

  // ------------------------------------------------------------------------
  // workload: full-rate round robin, adaptation on, BLOCK 16
  // ------------------------------------------------------------------------
  task automatic run_workload();
    int     rounds;
    int     group;
    longint span;
    int     latency_max;
    int     first;
    int     ends;

    rounds = 20;
    group  = stim.below(4);
    start_run(4);
    full_rate();
    ref_enable = 1'b1;

    for (int c = 0; c < CHANNELS; c++) begin
      stim.write_diagonal(c);
    end
    stim.write_reg(REG_STEP, 11);
    stim.write_reg(REG_BLOCK, 16);
    stim.write_reg(REG_MODE, 1);
    stim.write_reg(REG_GROUP, group);
    wait_drained();

    start_log();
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
    check_spacing(2, "round robin");

    first       = CHANNELS;
    span        = vector_edges[vector_edges.size() - 1] - vector_edges[first];
    latency_max = worst_latency();
    if (span % (vector_edges.size() - 1 - first) == 0) begin
      $display("FIGURE cycles_per_vector %0d", span / (vector_edges.size() - 1 - first));
    end else begin
      $display("FIGURE cycles_per_vector %0.3f", real'(span) / real'(vector_edges.size() - 1 - first));
    end
    $display("FIGURE latency_cycles %0d", latency_max);
    if (latency_max > LATENCY_MAX) begin
      fail($sformatf("latency %0d above %0d cycles", latency_max, LATENCY_MAX));
    end
    goal(model.block_ends == 8, "eight block ends");

    // A GROUP write in the stream, then the new group's eight blocks end together
    ends  = model.block_ends;
    group = (group + 1 + stim.below(3)) % 4;
    start_log();
    stim.write_reg(REG_GROUP, group);
    for (int r = 0; r < 17; r++) begin
      for (int c = 0; c < CHANNELS; c++) begin
        stim.send_vector(c);
      end
    end
    wait_drained();
    log_enable = 1'b0;
    check_spacing(2, "round robin after the GROUP write");
    if (worst_latency() > LATENCY_MAX) begin
      fail($sformatf("latency %0d above %0d cycles after the GROUP write", worst_latency(), LATENCY_MAX));
    end
    goal(model.block_ends == ends + GROUP_SIZE, "eight block ends after the GROUP write");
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
    fork
      starve_references(group);
    join_none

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
    starve_stop = 1'b1;
    report_waits();
    goal(model.block_ends >= 4, "block ends under stalls");
    goal(waits >= 8 && wait_max_slots >= 2, "vectors waiting for their references");
    goal(starved_packets >= 3, "packets passing a starved reference stream");
    finish_run();
  endtask

  // Stops the references now and then. Once the FIFO has run dry behind a
  // taken word, a few packets are put at the head of the queue, so that
  // they meet the starved stream ahead of the next vector.
  task automatic starve_references(int group);
    longint period_end;
    bit     injected;
    int     chan;
    while (!starve_stop) begin
      wait_edges(stim.range(500, 1400));
      ref_enable = 1'b0;
      period_end = edge_count + stim.range(80, 400);
      injected   = 1'b0;
      while (edge_count < period_end && !starve_stop) begin
        @(posedge clk);
        if (!injected && last_in_transfer && view_adapt && !wait_open &&
            refs_total == adapt_vectors && !ref_presenting) begin
          injected = 1'b1;
          chan     = 8 * group + stim.below(8);
          case (stim.below(8))
            0, 1: begin
              stim.send_first(reg_read_word(stim.below(4)));
            end
            2, 3: begin
              stim.send_first(tap_read_word(chan, stim.below(4), stim.below(4), stim.below(4)));
              stim.send_first(reg_write_word(REG_STEP, stim.range(4, 14)));
            end
            4, 5, 6: begin
              stim.send_first(tap_read_word(chan, stim.below(4), stim.below(4), stim.below(4)));
              stim.send_first(reg_read_word(REG_MODE));
            end
            default: begin
              stim.send_first(reg_write_word(REG_MODE, 1));
              stim.send_first(stim.vector_word(chan));
              stim.send_first(reg_write_word(REG_MODE, 0));
            end
          endcase
        end
      end
      ref_enable = 1'b1;
    end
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

    // Directed triples at full rate, b outside the ended blocks, then b the
    // channel whose block ended in the triple before
    full_rate();
    run_triples(group, 1'b0);
    run_triples(group, 1'b1);
    finish_run();
  endtask

  // Channels 0 to 6 of the group are brought to the last vector of a block,
  // then each ends its block as a in a, u, b accepted in consecutive slots.
  task automatic run_triples(int group, bit follow);
    int ends;
    int last;

    last = GROUP_SIZE - 1;
    stim.write_reg(REG_MODE, 1);
    for (int n = 0; n < 15; n++) begin
      for (int c = 0; c < last; c++) begin
        stim.send_vector(8 * group + c);
      end
    end
    wait_drained();

    ends = model.block_ends;
    start_log();
    for (int j = 0; j < last; j++) begin
      stim.send_vector(8 * group + j);
      stim.send_vector((8 * group + 8 + stim.below(24)) % 32);
      if (follow && j > 0) begin
        stim.send_vector(8 * group + j - 1);
      end else begin
        stim.send_vector(8 * group + last);
      end
    end
    wait_drained();
    log_enable = 1'b0;
    check_spacing(1, follow ? "triples after block ends" : "triples");
    goal(vector_edges.size() == 3 * last, "every triple vector logged");
    goal(model.block_ends == ends + last, "a block end in every triple");
  endtask

  // ------------------------------------------------------------------------
  // adapt_toggle: MODE switched with references buffered, starved stream
  // ------------------------------------------------------------------------
  task automatic run_adapt_toggle();
    int group;
    int focus;
    int carried;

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

      // Back on: the buffered references go to the first vectors of a block
      // that ends, so the taps read back show every pairing. Odd passes
      // starve the reference stream behind the buffered words.
      ref_enable = pass % 2 == 0;
      stim.write_reg(REG_MODE, 1);
      for (int n = 0; n < 16; n++) begin
        stim.send_vector(focus, STYLE_SMALL);
      end
      wait_edges(200);
      ref_enable  = 1'b1;
      ref_percent = (pass % 3 == 0) ? 100 : 15;
      wait_drained();
      ref_percent = 100;
      for (int k = 0; k < TAPS; k++) begin
        stim.read_tap(focus, pass % OUTPUTS, k, k);
      end
      stim.send_vector(focus);
    end
    stim.write_reg(REG_MODE, 0);
    wait_drained();

    // References carried across each switch back on
    carried = 0;
    foreach (carried_refs[n]) begin
      if (carried_refs[n] > 0) begin
        carried++;
      end
    end
    goal(carried_refs.size() == 7 && carried == 6, "references buffered across every switch back on");
    goal(model.block_ends >= 11, "block ends across the switching");
    finish_run();
  endtask

  // ------------------------------------------------------------------------
  // starved: packets and waiting vectors with the reference stream stopped
  // ------------------------------------------------------------------------

  // First edge at or after the given one at which an idle slice raises in_ready
  function automatic longint slot_edge(longint from);
    longint phase;
    phase = (from - edge_b - REOPEN_EDGE) % SLOT_CYCLES;
    return phase == 0 ? from : from + SLOT_CYCLES - phase;
  endfunction

  // Drained with the FIFO empty, then quiet long enough for any update and
  // credit to finish
  task automatic settle();
    use_up_references(spare_chan);
    wait_edges(64);
  endtask

  // Waits until the edge before start, so that the words queued next are
  // presented from the slot edge start. References due before then are
  // scheduled by the caller first.
  task automatic open_case(longint start);
    while (edge_count < start - 1) begin
      @(posedge clk);
    end
    word_edges.delete();
    word_log = 1'b1;
  endtask

  // Waits until count words of the case are taken. Past the deadline,
  // references are fed one at a time, so that a slice that withholds the
  // grant from a starved stream fails the caller's edge checks and the run
  // goes on.
  task automatic close_case(int count, longint deadline);
    while (word_edges.size() < count && edge_count <= deadline) begin
      @(posedge clk);
    end
    if (word_edges.size() < count) begin
      while (word_edges.size() < count) begin
        if (!ref_presenting && ref_due.size() == 0) begin
          ref_due.push_back(edge_count + 1);
        end
        @(posedge clk);
      end
    end
    wait_drained();
    word_log = 1'b0;
  endtask

  function automatic bit expect_taken(int index, longint planned, string what);
    if (index >= word_edges.size()) begin
      fail($sformatf("%s: word %0d not taken", what, index));
      return 1'b0;
    end
    if (word_edges[index] != planned) begin
      fail($sformatf("%s: word %0d taken at edge %0d, expected %0d",
                     what, index, word_edges[index], planned));
      return 1'b0;
    end
    return 1'b1;
  endfunction

  // Words of the case taken one a slot from the edge start, first miss only
  function automatic void expect_slots(int count, longint start, string what);
    for (int n = 0; n < count; n++) begin
      if (!expect_taken(n, start + SLOT_CYCLES * n, what)) begin
        break;
      end
    end
  endfunction

  // in_ready at every slot edge and nowhere else, for two slots
  task automatic watch_idle_grant();
    settle();
    grant_watch_until = edge_count + 2 * SLOT_CYCLES + 1;
    wait_edges(2 * SLOT_CYCLES + 2);
  endtask

  // Takes every reference still buffered with vectors of an ungrouped
  // channel, so that the FIFO is empty again
  task automatic use_up_references(int chan);
    wait_drained();
    ref_enable = 1'b0;
    while (refs_total > adapt_vectors || ref_presenting) begin
      stim.send_vector(chan);
      wait_drained();
    end
  endtask

  // One vector taken at a slot edge with the FIFO empty, its reference
  // offset edges later, and a packet behind it
  task automatic wait_case(int chan, int offset, int behind, int other);
    longint start;
    settle();
    start = slot_edge(edge_count + 4);
    ref_due.push_back(start + offset);
    open_case(start);
    stim.send_vector(chan, STYLE_SMALL);
    case (behind)
      0:       stim.read_reg(offset & 3);
      1:       stim.read_tap(chan, offset & 3, 1, 2);
      2:       stim.write_tap(other, offset & 3, 2, 1, 300 + offset, -300 - offset);
      3:       stim.write_reg(REG_STEP, 8);
      default: stim.read_tap(other, offset & 3, 2, 1);
    endcase
    close_case(2, start + SLOT_CYCLES * (offset / SLOT_CYCLES + 4));
    if (expect_taken(0, start, "vector offered to a starved stream")) begin
      void'(expect_taken(1, last_wait_edge + SLOT_CYCLES * (last_wait_slots + 1),
                         $sformatf("packet behind a vector whose reference came at T%s%0d", offset < 0 ? "" : "+", offset)));
    end
  endtask

  task automatic run_starved();
    int     group;
    int     chan_a;
    int     chan_b;
    int     chan_u;
    int     offsets [10] = '{-1, 0, 1, 14, 15, 16, 17, 31, 32, 100};
    int     chan;
    int     count_a;
    int     count_b;
    int     ends;
    int     waits_before;
    int     count_before;
    int     delays [3] = '{5, 12, 20};
    int     ref_offsets [3] = '{-1, 8, 20};
    longint start;

    start_run(4);
    full_rate();
    ref_enable = 1'b0;
    group  = stim.below(4);
    chan_a = 8 * group + stim.below(4);
    chan_b = 8 * group + 4 + stim.below(4);
    chan_u = (8 * group + 8 + stim.below(24)) % 32;
    spare_chan = chan_u;
    stim.write_diagonal(chan_a);
    stim.write_diagonal(chan_b);
    stim.configure(8, 16, group, 1);

    // Idle with adaptation on and no reference: the grant goes on as usual
    watch_idle_grant();

    // Reads and writes pass the starved stream, one a slot
    start = slot_edge(edge_count + 4);
    open_case(start);
    stim.read_all_regs();
    stim.read_tap(chan_a, 1, 2, 3);
    stim.write_tap(chan_u, 0, 1, 2, 777, -555);
    stim.read_tap(chan_u, 0, 1, 2);
    stim.write_reg(REG_STEP, 8);
    stim.read_reg(REG_STEP);
    close_case(9, start + 12 * SLOT_CYCLES);
    expect_slots(9, start, "packets offered to a starved stream");

    // Waiting vectors: reference before, at and after the vector's edge
    latency_watch = 1'b1;
    count_a = 0;
    count_b = 0;
    foreach (offsets[n]) begin
      case (n % 3)
        0: begin
          chan = chan_a;
          count_a++;
        end
        1: begin
          chan = chan_b;
          count_b++;
        end
        default: chan = chan_u;
      endcase
      wait_case(chan, offsets[n], n % 5, chan_u);
    end
    latency_watch = 1'b0;
    watch_idle_grant();

    // The sums of the waiting vectors reach the taps at two block ends
    ends = model.block_ends;
    ref_enable = 1'b1;
    for (int n = 0; n < 16; n++) begin
      if (n >= count_a) begin
        stim.send_vector(chan_a, STYLE_SMALL);
      end
      if (n >= count_b) begin
        stim.send_vector(chan_b, STYLE_SMALL);
      end
    end
    for (int k = 0; k < TAPS; k++) begin
      stim.read_tap(chan_a, k, k, k);
      stim.read_tap(chan_b, k, 3 - k, k);
    end
    use_up_references(chan_u);
    goal(model.block_ends == ends + 2, "block ends after the waiting vectors");

    // A packet and a reference taken at the same edge, a vector behind
    settle();
    start = slot_edge(edge_count + 4);
    ref_due.push_back(start);
    latency_watch = 1'b1;
    open_case(start);
    stim.read_tap(chan_b, 2, 2, 2);
    stim.send_vector(chan_b, STYLE_SMALL);
    stim.read_reg(REG_GROUP);
    close_case(3, start + 6 * SLOT_CYCLES);
    latency_watch = 1'b0;
    expect_slots(3, start, "read with a reference at its edge, vector and read behind");

    // MODE off with a reference at the same edge: the reference is kept,
    // vectors behind the write take none, and the next adapted vector of
    // the block after MODE on takes it
    settle();
    start = slot_edge(edge_count + 4);
    ref_due.push_back(start);
    open_case(start);
    stim.write_reg(REG_MODE, 0);
    stim.send_vector(chan_u, STYLE_SMALL);
    stim.send_vector(chan_b, STYLE_SMALL);
    stim.read_reg(REG_MODE);
    close_case(4, start + 8 * SLOT_CYCLES);
    expect_slots(4, start, "MODE off with a reference at its edge, and the words behind");
    stim.write_reg(REG_MODE, 1);
    for (int n = 0; n < 16; n++) begin
      stim.send_vector(chan_b, STYLE_SMALL);
    end
    wait_edges(3 * SLOT_CYCLES + stim.below(SLOT_CYCLES));
    ref_enable = 1'b1;
    for (int k = 0; k < TAPS; k++) begin
      stim.read_tap(chan_b, k, k, 3 - k);
    end
    use_up_references(chan_u);

    // MODE off with the FIFO empty: vectors at full rate take no reference,
    // and one offered meanwhile waits at the port for MODE on
    settle();
    start = slot_edge(edge_count + 4);
    ref_due.push_back(start + 24);
    open_case(start);
    stim.write_reg(REG_MODE, 0);
    stim.send_vector(chan_a, STYLE_SMALL);
    stim.send_vector(chan_b, STYLE_SMALL);
    stim.send_vector(chan_u, STYLE_SMALL);
    stim.send_vector(chan_a, STYLE_SMALL);
    stim.read_reg(REG_MODE);
    stim.read_tap(chan_a, 3, 3, 3);
    close_case(7, start + 10 * SLOT_CYCLES);
    expect_slots(5, start, "MODE off to a starved stream, and vectors behind");
    ends = model.block_ends;
    stim.write_reg(REG_MODE, 1);
    for (int n = 0; n < 16; n++) begin
      stim.send_vector(chan_a, STYLE_SMALL);
    end
    wait_edges(2 * SLOT_CYCLES);
    ref_enable = 1'b1;
    for (int k = 0; k < TAPS; k++) begin
      stim.read_tap(chan_a, k, 3 - k, 3 - k);
    end
    use_up_references(chan_u);
    goal(model.block_ends == ends + 1, "block end after MODE on with a reference held at the port");

    // Output stopped across a wait: the fourth word waits for its reference
    settle();
    out_force = 0;
    ref_due.push_back(edge_count + 2);
    ref_due.push_back(edge_count + 3);
    while (refs_total < adapt_vectors + 2) begin
      @(posedge clk);
    end
    waits_before    = waits;
    wait_ref_offset = 40;
    stim.send_vector(chan_u);
    stim.send_vector(chan_b);
    stim.read_reg(REG_GROUP);
    stim.send_vector(chan_a);
    stim.read_tap(chan_a, 0, 1, 2);
    stim.send_vector(chan_u);
    while (waits == waits_before || edge_count < last_wait_edge + 6 * SLOT_CYCLES) begin
      @(posedge clk);
    end
    set_traffic(0, 0, 40);
    wait_drained();
    wait_ref_offset = -1;
    full_rate();
    ref_enable = 1'b0;

    // Reset during a wait: with no reference, with the reference taken
    // before the slot, and with the reference offered at edge A
    for (int v = 0; v < 3; v++) begin
      settle();
      wait_ref_offset = ref_offsets[v];
      count_before    = reset_count;
      trigger_reset(IFACE_IN, 0, delays[v], 4);
      stim.send_vector(chan_a);
      while (reset_count == count_before) begin
        @(posedge clk);
      end
      wait_ref_offset = 17;
      stim.read_reg(REG_MODE);
      stim.write_reg(REG_MODE, 1);
      stim.send_vector(chan_b);
      stim.read_reg(REG_MODE);
      wait_reopen();
      wait_drained();
      if (first_accept_edge != edge_b + REOPEN_EDGE) begin
        fail($sformatf("first word after a reset during a wait accepted at edge B+%0d", first_accept_edge - edge_b));
      end
    end
    wait_ref_offset = -1;

    report_waits();
    foreach (offsets[n]) begin
      goal(offset_seen(offsets[n]), $sformatf("a reference at T%s%0d", offsets[n] < 0 ? "" : "+", offsets[n]));
    end
    goal(wait_max_slots >= 6 && wait_latencies >= 10, "long waits with their latency checked");
    goal(starved_reads >= 8 && starved_mode_off >= 2 && same_edge_refs >= 2, "packets with the stream starved");
    goal(wait_stall_edges > 0, "a wait with the output stopped");
    goal(wait_resets >= 2 && late_resets >= 1 && discarded_refs >= 1, "resets during waits");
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

  // ------------------------------------------------------------------------
  // backpressure: in_ready against the output credits, edge by edge
  // ------------------------------------------------------------------------

  // Every credit taken, the output register full and no word that may still
  // wait in the input register
  task automatic wait_credits_taken();
    while (credit_words - left_words < CREDITS || wait_open || edge_count <= grant_closed_until ||
           s_out_valid !== 1'b1) begin
      @(posedge clk);
    end
    wait_edges(SLOT_CYCLES);
  endtask

  // out_ready is 1 at edges first to first + count - 1 alone, with every
  // credit taken: as many words must leave, and in_ready must be 1 at the
  // first grant edge at or after first + 2 and at the count - 1 after it
  task automatic release_words(longint first, int count, int grants, string what);
    int leaves;
    grant_edges_seen.delete();
    left_edges_seen.delete();
    grant_log      = 1'b1;
    out_open_first = first;
    out_open_last  = first + count - 1;
    while (edge_count < first + SLOT_CYCLES * (count + 2) + 4) begin
      @(posedge clk);
    end
    grant_log      = 1'b0;
    out_open_first = -1;
    out_open_last  = -1;

    leaves = 0;
    foreach (left_edges_seen[n]) begin
      if (left_edges_seen[n] >= first && left_edges_seen[n] < first + count) begin
        leaves++;
      end
    end
    if (leaves != count) begin
      fail($sformatf("%s: %0d words left at edges %0d to %0d, expected %0d", what, leaves, first, first + count - 1, count));
    end else if (grant_edges_seen.size() == 0 || grant_edges_seen[0] != slot_edge(first + 2)) begin
      fail($sformatf("%s: first grant at edge B+%0d, expected B+%0d after words left from edge B+%0d",
                     what, grant_edges_seen.size() > 0 ? grant_edges_seen[0] - edge_b : -1,
                     slot_edge(first + 2) - edge_b, first - edge_b));
    end else if (grant_edges_seen.size() != grants) begin
      fail($sformatf("%s: %0d grants after %0d words left, expected %0d", what, grant_edges_seen.size(), count, grants));
    end else begin
      releases_done++;
    end
  endtask

  task automatic run_backpressure();
    int     chan;
    int     pick;
    int     taken_before;
    int     credits_before;
    longint fifth_edge;
    longint grant;
    int     waits_before;
    int     closed_before;
    int     exact_before;

    start_run(4);
    full_rate();
    ref_enable = 1'b0;
    spare_chan = 8 + stim.below(24);
    for (int c = 8; c < CHANNELS; c += 5) begin
      stim.write_random_taps(c, 4, 1500);
    end
    wait_drained();
    wait_edges(2 * SLOT_CYCLES);

    // Output stopped from idle: five vectors and reads, the writes among them
    out_force      = 0;
    taken_before   = words_since_reset;
    credits_before = credit_words;
    stim.send_vector(8 + stim.below(24));
    stim.write_tap(9, 1, 2, 3, 700, -700);
    stim.read_reg(REG_BLOCK);
    stim.send_vector(9);
    stim.write_reg(REG_STEP, 6);
    stim.read_tap(9, 1, 2, 3);
    stim.send_vector(8 + stim.below(24));
    stim.write_tap(10, 0, 0, 0, -300, 300);
    for (int n = 0; n < 21; n++) begin
      stim.send_vector(8 + stim.below(24));
      if (n == 3) begin
        stim.read_tap(10, 0, 0, 0);
      end
    end
    while (credit_words < credits_before + CREDITS) begin
      @(posedge clk);
    end
    fifth_edge = last_in_edge;
    wait_edges(10 * SLOT_CYCLES + stim.below(SLOT_CYCLES));
    if (words_since_reset - taken_before != 7 || last_in_edge != fifth_edge) begin
      fail($sformatf("output stopped from idle: %0d words taken, the last at edge B+%0d, expected 7, the last at B+%0d",
                     words_since_reset - taken_before, last_in_edge - edge_b, fifth_edge - edge_b));
    end
    if (head_first_edge - accept_edges[0] > LATENCY_MAX) begin
      fail($sformatf("first word out %0d edges after its vector, above %0d", head_first_edge - accept_edges[0], LATENCY_MAX));
    end
    goal(closed_writes > 0, "a write waiting at the port with no credit free");

    // One word leaves: the waiting write and one vector behind it are taken
    wait_credits_taken();
    release_words(edge_count + 3 + stim.below(SLOT_CYCLES), 1, 2, "write behind one word out");

    // One word out, then two to five, at a random slot phase
    for (int n = 0; n < 3; n++) begin
      wait_credits_taken();
      release_words(edge_count + 3 + stim.below(SLOT_CYCLES), 1, 1, "one word out");
    end
    for (int count = 2; count <= CREDITS; count++) begin
      wait_credits_taken();
      release_words(edge_count + 3 + stim.below(SLOT_CYCLES), count, count, $sformatf("%0d words out", count));
    end

    // A word out at G - 1 counts from G + 16, one at G - 2 from G
    for (int n = 0; n < 4; n++) begin
      wait_credits_taken();
      grant = slot_edge(edge_count + 8);
      release_words(grant - 1 - n % 2, 1, 1, $sformatf("one word out at G-%0d", 1 + n % 2));
    end
    goal(releases_done == 12, "every release followed by its grants");
    goal(late_leaves >= 2 && early_leaves >= 2, "words out at G-1 and at G-2 with no other credit");

    // A read as the last credit: in_ready stays 0 after it is executed
    stim.read_reg(REG_STEP);
    stim.send_vector(spare_chan);
    stim.send_vector(spare_chan);
    wait_credits_taken();
    release_words(edge_count + 3 + stim.below(SLOT_CYCLES), 1, 1, "read as the last credit");
    wait_credits_taken();
    release_words(edge_count + 3 + stim.below(SLOT_CYCLES), 1, 1, "one word out behind the read");
    out_force = 1;
    wait_drained();

    // Vectors waiting for their references with the output stopped; the
    // last one waits with no credit left behind it
    stim.write_reg(REG_MODE, 1);
    wait_drained();
    wait_edges(2 * SLOT_CYCLES);
    out_force       = 0;
    waits_before    = waits;
    wait_ref_offset = 18 + stim.below(30);
    stim.send_vector(spare_chan);
    stim.send_vector(8 + stim.below(24));
    stim.read_reg(REG_MODE);
    stim.send_vector(8 + stim.below(24));
    stim.send_vector(spare_chan);
    stim.write_reg(REG_STEP, 7);
    stim.send_vector(8 + stim.below(24));
    while (credit_words - left_words < CREDITS || wait_open) begin
      @(posedge clk);
    end
    wait_edges(6 * SLOT_CYCLES);
    goal(waits - waits_before >= 4 && wait_stall_edges > 0 && closed_after_wait > 0,
         "vectors waiting for their references with the output stopped");

    // References fill the FIFO while the output is stopped
    wait_ref_offset = -1;
    ref_enable      = 1'b1;
    wait_edges(3 * SLOT_CYCLES);
    out_force = 1;
    wait_drained();
    goal(ref_full_edges > 0, "ref_ready 0 with four references held");

    // MODE off and on with two references held
    ref_enable = 1'b0;
    wait_edges(SLOT_CYCLES);
    stim.send_vector(spare_chan);
    stim.send_vector(spare_chan);
    stim.write_reg(REG_MODE, 0);
    stim.read_reg(REG_MODE);
    wait_drained();
    ref_enable = 1'b1;
    wait_edges(SLOT_CYCLES);
    stim.write_reg(REG_MODE, 1);
    stim.send_vector(spare_chan);
    wait_drained();
    goal(adapt_changes_exact >= 2, "ref_ready across MODE writes with the effect edge known");

    // Random stall lengths on every interface
    closed_before = closed_offered;
    exact_before  = grants_exact;
    set_traffic(10, 40, 0);
    out_force     = OUT_RUNS;
    out_stall_max = 100;
    out_open_max  = 3;
    for (int n = 0; n < 160; n++) begin
      pick = stim.below(100);
      chan = 8 + stim.below(24);
      if (pick < 68) begin
        stim.send_vector(chan);
      end else if (pick < 78) begin
        stim.read_random_tap(chan);
      end else if (pick < 84) begin
        stim.read_reg(stim.below(4));
      end else if (pick < 92) begin
        stim.write_tap(chan, stim.below(4), stim.below(4), stim.below(4), stim.range(-2048, 2047), stim.range(-2048, 2047));
      end else if (pick < 96) begin
        stim.write_reg(REG_STEP, stim.range(4, 14));
      end else begin
        stim.write_reg(REG_MODE, stim.percent(60));
      end
    end
    wait_drained();
    out_force = 1;
    $display("random stalls: %0d grant edges without a credit and with a word offered, %0d exact grant edges",
             closed_offered - closed_before, grants_exact - exact_before);
    $display("credit cases: %0d releases, %0d words out at G-1, %0d at G-2, %0d writes waiting, %0d grant edges closed after a wait, %0d edges with four references held, %0d MODE writes timed",
             releases_done, late_leaves, early_leaves, closed_writes, closed_after_wait, ref_full_edges, adapt_changes_exact);
    goal(closed_offered - closed_before >= 40 && grants_exact - exact_before >= 60,
         "grant edges with and without a free credit under random stalls");
    finish_run();
  endtask

  // ========================================================================
  // Run selection
  // ========================================================================

  // One simulation can hold several runs, as +test=NAME+NAME, each with
  // its own seed and edge limit
  function automatic void split_parts();
    int first;
    first = 0;
    for (int n = 0; n <= test_name.len(); n++) begin
      if (n == test_name.len() || test_name[n] == "+") begin
        parts.push_back(test_name.substr(first, n - 1));
        first = n + 1;
      end
    end
  endfunction

  function automatic int part_limit(string name);
    case (name)
      "workload":     return 30000;
      "stalls":       return 30000;
      "packets":      return 30000;
      "interlock":    return 16000;
      "block_sizes":  return 16000;
      "saturation":   return 16000;
      "tap_select":   return 20000;
      "mixed_group":  return 20000;
      "adapt_toggle": return 20000;
      "starved":      return 12000;
      "reset_mid":    return 20000;
      "reset_min":    return 40000;
      "backpressure": return 12000;
      default:        return 0;
    endcase
  endfunction

  function automatic void start_part(string name);
    part_name = name;
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
      foreach (name[n]) begin
        seed = seed * 31 + int'(name[n]);
      end
    end
    stim             = new(seed);
    edge_limit       = edge_count + part_limit(name);
    in_stall_percent = 0;
    ref_enable       = 1'b0;
    ref_percent      = 100;
    ref_style        = STYLE_RANDOM;
    out_force        = 1;
    out_percent      = 100;
    wait_ref_offset  = -1;
    latency_watch    = 1'b0;
    $display("test %s seed %0d period %0.3f ns", name, seed, period_ns);
  endfunction

  initial begin : main
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 1.0;
    end
    split_parts();
    foreach (parts[p]) begin
      if (part_limit(parts[p]) == 0) begin
        $display("BENCH FAIL: unknown test %s", parts[p]);
        $finish;
      end
    end
    start_part(parts[0]);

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
    last_ref_edge     = -1;
    wait_open         = 1'b0;
    wait_edge         = 0;
    wait_index        = 0;
    wait_admit_edge   = -1;
    grant_closed_until = -1;
    last_wait_edge    = 0;
    last_wait_slots   = 0;
    starved_packet_edge = -1;
    latency_watch     = 1'b0;
    grant_watch_until = -1;
    word_log          = 1'b0;
    waits             = 0;
    wait_max_slots    = 0;
    wait_stall_edges  = 0;
    wait_resets       = 0;
    late_resets       = 0;
    discarded_refs    = 0;
    starved_packets   = 0;
    starved_reads     = 0;
    starved_mode_off  = 0;
    same_edge_refs    = 0;
    wait_latencies    = 0;
    wait_latency_worst = 0;
    wait_ref_offset   = -1;
    starve_stop       = 1'b0;
    spare_chan        = 0;
    last_in_transfer  = 1'b0;
    last_ref_transfer = 1'b0;
    hold_prev         = 1'b0;
    log_enable        = 1'b0;
    early_ok          = 1'b0;
    model             = new();
    admission         = new();
    out_open_first    = -1;
    out_open_last     = -1;
    out_stall_max     = 1;
    out_open_max      = 1;
    out_run_left      = 0;
    out_run_level     = 1'b1;
    credit_words      = 0;
    left_words        = 0;
    left_e1           = 0;
    left_e2           = 0;
    left_e3           = 0;
    hold_unknown      = 1'b0;
    grant_log         = 1'b0;
    grants_exact      = 0;
    grants_open       = 0;
    grants_closed     = 0;
    closed_offered    = 0;
    closed_writes     = 0;
    closed_after_wait = 0;
    late_leaves       = 0;
    early_leaves      = 0;
    releases_done     = 0;
    refs_used         = 0;
    adapt_base        = 1'b0;
    ref_checked       = 0;
    ref_unchecked     = 0;
    ref_full_edges    = 0;
    adapt_changes_exact = 0;
    foreach (pending_end[c]) begin
      pending_end[c] = 1'b0;
    end

    fork
      clock_loop();
      cycle_loop();
    join_none

    foreach (parts[p]) begin
      if (p > 0) begin
        start_part(parts[p]);
      end
      case (part_name)
        "workload":     run_workload();
        "stalls":       run_stalls();
        "packets":      run_packets();
        "interlock":    run_interlock();
        "block_sizes":  run_block_sizes();
        "saturation":   run_saturation();
        "tap_select":   run_tap_select();
        "mixed_group":  run_mixed_group();
        "adapt_toggle": run_adapt_toggle();
        "starved":      run_starved();
        "reset_mid":    run_reset_mid();
        "reset_min":    run_reset_min();
        default:        run_backpressure();
      endcase
    end
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %s: %0d errors", test_name, errors);
    end
    $finish;
  end

endmodule
