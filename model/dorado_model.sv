// ==========================================================================
// dorado_model.sv
// Bit-exact transaction model of the slice
// ==========================================================================

package dorado_model_pkg;

  timeunit 1ns;
  timeprecision 1ps;

  // ------------------------------------------------------------------------
  // Sizes and register map
  // ------------------------------------------------------------------------

  localparam int CHANNELS   = 32;
  localparam int STREAMS    = 4;
  localparam int OUTPUTS    = 4;
  localparam int TAPS       = 4;
  localparam int GROUP_SIZE = 8;
  localparam int BLOCK_MIN  = 16;
  localparam int BLOCK_MAX  = 256;

  localparam int REG_STEP   = 0;
  localparam int REG_BLOCK  = 1;
  localparam int REG_GROUP  = 2;
  localparam int REG_MODE   = 3;

  typedef struct packed {
    logic        pkt;
    logic [4:0]  chan;
    logic [63:0] data;
  } in_word_t;

  typedef struct packed {
    logic        pkt;
    logic [4:0]  chan;
    logic [95:0] data;
  } out_word_t;

  // ------------------------------------------------------------------------
  // Arithmetic helpers
  // ------------------------------------------------------------------------

  function automatic longint round_shift(longint value, int shift);
    if (shift == 0) begin
      return value;
    end
    return (value + (longint'(1) <<< (shift - 1))) >>> shift;
  endfunction

  function automatic longint saturate(longint value, int width);
    longint upper;
    longint lower;
    upper = (longint'(1) <<< (width - 1)) - 1;
    lower = -(longint'(1) <<< (width - 1));
    if (value > upper) begin
      return upper;
    end
    if (value < lower) begin
      return lower;
    end
    return value;
  endfunction

  function automatic int signed_byte(logic [63:0] word, int index);
    logic signed [7:0] field;
    field = word[8*index +: 8];
    return int'(field);
  endfunction

  function automatic int signed_tap(logic [11:0] field);
    logic signed [11:0] value;
    value = field;
    return int'(value);
  endfunction

  // ------------------------------------------------------------------------
  // Packet builders
  // ------------------------------------------------------------------------

  function automatic logic [10:0] tap_address(int chan, int o, int s, int k);
    logic [10:0] address;
    address = {chan[4:0], o[1:0], s[1:0], k[1:0]};
    return address;
  endfunction

  function automatic in_word_t tap_write_word(int chan, int o, int s, int k, int value_i, int value_q);
    in_word_t word;
    word       = '0;
    word.pkt   = 1'b1;
    word.chan  = chan[4:0];
    word.data[63]    = 1'b1;
    word.data[62]    = 1'b1;
    word.data[58:48] = tap_address(chan, o, s, k);
    word.data[23:12] = value_i[11:0];
    word.data[11:0]  = value_q[11:0];
    return word;
  endfunction

  function automatic in_word_t tap_read_word(int chan, int o, int s, int k);
    in_word_t word;
    word       = '0;
    word.pkt   = 1'b1;
    word.chan  = chan[4:0];
    word.data[62]    = 1'b1;
    word.data[58:48] = tap_address(chan, o, s, k);
    return word;
  endfunction

  function automatic in_word_t reg_write_word(int index, int value);
    in_word_t word;
    word       = '0;
    word.pkt   = 1'b1;
    word.data[63]    = 1'b1;
    word.data[49:48] = index[1:0];
    word.data[23:0]  = value[23:0];
    return word;
  endfunction

  function automatic in_word_t reg_read_word(int index);
    in_word_t word;
    word       = '0;
    word.pkt   = 1'b1;
    word.data[49:48] = index[1:0];
    return word;
  endfunction

  function automatic bit is_write(in_word_t word);
    return word.pkt && word.data[63];
  endfunction

  function automatic bit is_reg_write(in_word_t word, int index);
    return word.pkt && word.data[63] && !word.data[62] && word.data[49:48] == index[1:0];
  endfunction

  function automatic bit gives_output(in_word_t word);
    return !word.pkt || !word.data[63];
  endfunction

  // ------------------------------------------------------------------------
  // Slice model
  // ------------------------------------------------------------------------

  class dorado_model;

    // Taps [channel][o][s][k], history [channel][s][d] holds x[n-1-d]
    int     tap_i  [CHANNELS][OUTPUTS][STREAMS][TAPS];
    int     tap_q  [CHANNELS][OUTPUTS][STREAMS][TAPS];
    int     hist_i [CHANNELS][STREAMS][TAPS-1];
    int     hist_q [CHANNELS][STREAMS][TAPS-1];

    // Registers and block state of the group
    int     step;
    int     block;
    int     group;
    bit     adapt;
    int     count  [GROUP_SIZE];
    longint grad_i [GROUP_SIZE][OUTPUTS][STREAMS][TAPS];
    longint grad_q [GROUP_SIZE][OUTPUTS][STREAMS][TAPS];

    // Accepted references not yet paired
    logic [63:0] references [$];

    // Event counts for the bench's own coverage goals
    int     vectors;
    int     adapted;
    int     block_ends;
    int     reads;
    int     writes;
    int     output_high;
    int     output_low;
    int     error_high;
    int     error_low;
    int     update_high;
    int     update_low;

    function new();
      reset();
      clear_counts();
    endfunction

    function void clear_counts();
      vectors     = 0;
      adapted     = 0;
      block_ends  = 0;
      reads       = 0;
      writes      = 0;
      output_high = 0;
      output_low  = 0;
      error_high  = 0;
      error_low   = 0;
      update_high = 0;
      update_low  = 0;
    endfunction

    function void reset();
      foreach (tap_i[c, o, s, k]) begin
        tap_i[c][o][s][k] = 0;
        tap_q[c][o][s][k] = 0;
      end
      foreach (hist_i[c, s, d]) begin
        hist_i[c][s][d] = 0;
        hist_q[c][s][d] = 0;
      end
      foreach (grad_i[g, o, s, k]) begin
        grad_i[g][o][s][k] = 0;
        grad_q[g][o][s][k] = 0;
      end
      step  = 0;
      block = BLOCK_MIN;
      group = 0;
      adapt = 1'b0;
      references.delete();
      restart_blocks();
    endfunction

    function void restart_blocks();
      foreach (count[g]) begin
        count[g] = 0;
      end
    endfunction

    function bit needs_reference(in_word_t word);
      return !word.pkt && adapt;
    endfunction

    function void add_reference(logic [63:0] reference);
      references.push_back(reference);
    endfunction

    // A packet runs whatever the reference queue holds. Only a vector with
    // adaptation on has to wait for its reference.
    function bit can_execute(in_word_t word);
      return !needs_reference(word) || references.size() > 0;
    endfunction

    function bit in_group(int chan);
      return (chan >> 3) == group;
    endfunction

    // Executes one input word in stream order and returns 1 with the
    // output word when the word gives one. The caller checks can_execute
    // first, so a vector never runs ahead of its reference.
    function bit execute(in_word_t word, output out_word_t result);
      logic [63:0] reference;
      result    = '0;
      reference = '0;
      if (!word.pkt) begin
        if (needs_reference(word)) begin
          reference = references.pop_front();
        end
        run_vector(word, reference, result);
        return 1'b1;
      end
      if (word.data[63]) begin
        run_write(word);
        return 1'b0;
      end
      run_read(word, result);
      return 1'b1;
    endfunction

    // ----------------------------------------------------------------------
    // Vectors
    // ----------------------------------------------------------------------

    function void run_vector(in_word_t word, logic [63:0] reference, output out_word_t result);
      int  chan;
      int  x_i [STREAMS][TAPS];
      int  x_q [STREAMS][TAPS];
      int  y_i [OUTPUTS];
      int  y_q [OUTPUTS];
      int  e_i [OUTPUTS];
      int  e_q [OUTPUTS];
      int  sum_i;
      int  sum_q;
      int  slot;
      bit  adapting;

      chan = int'(word.chan);
      vectors++;

      // Window of the four latest samples
      for (int s = 0; s < STREAMS; s++) begin
        x_i[s][0] = signed_byte(word.data, 2*s + 1);
        x_q[s][0] = signed_byte(word.data, 2*s);
        for (int k = 1; k < TAPS; k++) begin
          x_i[s][k] = hist_i[chan][s][k-1];
          x_q[s][k] = hist_q[chan][s][k-1];
        end
      end

      // Filter
      result.pkt  = 1'b0;
      result.chan = word.chan;
      for (int o = 0; o < OUTPUTS; o++) begin
        sum_i = 0;
        sum_q = 0;
        for (int s = 0; s < STREAMS; s++) begin
          for (int k = 0; k < TAPS; k++) begin
            sum_i += tap_i[chan][o][s][k] * x_i[s][k] - tap_q[chan][o][s][k] * x_q[s][k];
            sum_q += tap_i[chan][o][s][k] * x_q[s][k] + tap_q[chan][o][s][k] * x_i[s][k];
          end
        end
        y_i[o] = int'(saturate(round_shift(sum_i, 10), 12));
        y_q[o] = int'(saturate(round_shift(sum_q, 10), 12));
        note_output(round_shift(sum_i, 10));
        note_output(round_shift(sum_q, 10));
        result.data[24*o+12 +: 12] = y_i[o][11:0];
        result.data[24*o    +: 12] = y_q[o][11:0];
      end

      // Gradient and block count
      adapting = adapt && in_group(chan);
      if (adapting) begin
        adapted++;
        slot = chan % GROUP_SIZE;
        for (int o = 0; o < OUTPUTS; o++) begin
          e_i[o] = int'(saturate(round_shift(signed_byte(reference, 2*o + 1) - y_i[o], 2), 6));
          e_q[o] = int'(saturate(round_shift(signed_byte(reference, 2*o) - y_q[o], 2), 6));
          note_error(round_shift(signed_byte(reference, 2*o + 1) - y_i[o], 2));
          note_error(round_shift(signed_byte(reference, 2*o) - y_q[o], 2));
        end
        for (int o = 0; o < OUTPUTS; o++) begin
          for (int s = 0; s < STREAMS; s++) begin
            for (int k = 0; k < TAPS; k++) begin
              longint term_i;
              longint term_q;
              term_i = e_i[o] * x_i[s][k] + e_q[o] * x_q[s][k];
              term_q = e_q[o] * x_i[s][k] - e_i[o] * x_q[s][k];
              if (count[slot] == 0) begin
                grad_i[slot][o][s][k] = term_i;
                grad_q[slot][o][s][k] = term_q;
              end else begin
                grad_i[slot][o][s][k] += term_i;
                grad_q[slot][o][s][k] += term_q;
              end
            end
          end
        end
        count[slot]++;
        if (count[slot] == block) begin
          update_taps(chan);
          count[slot] = 0;
        end
      end

      // History moves by one sample on every vector
      for (int s = 0; s < STREAMS; s++) begin
        for (int d = TAPS - 2; d > 0; d--) begin
          hist_i[chan][s][d] = hist_i[chan][s][d-1];
          hist_q[chan][s][d] = hist_q[chan][s][d-1];
        end
        hist_i[chan][s][0] = x_i[s][0];
        hist_q[chan][s][0] = x_q[s][0];
      end
    endfunction

    function void update_taps(int chan);
      int     slot;
      longint moved_i;
      longint moved_q;
      slot = chan % GROUP_SIZE;
      block_ends++;
      for (int o = 0; o < OUTPUTS; o++) begin
        for (int s = 0; s < STREAMS; s++) begin
          for (int k = 0; k < TAPS; k++) begin
            moved_i = tap_i[chan][o][s][k] + round_shift(grad_i[slot][o][s][k], step);
            moved_q = tap_q[chan][o][s][k] + round_shift(grad_q[slot][o][s][k], step);
            note_update(moved_i);
            note_update(moved_q);
            tap_i[chan][o][s][k] = int'(saturate(moved_i, 12));
            tap_q[chan][o][s][k] = int'(saturate(moved_q, 12));
          end
        end
      end
    endfunction

    // ----------------------------------------------------------------------
    // Packets
    // ----------------------------------------------------------------------

    function void run_write(in_word_t word);
      int address;
      int value;
      writes++;
      address = int'(word.data[58:48]);
      if (word.data[62]) begin
        tap_i[address >> 6][(address >> 4) & 3][(address >> 2) & 3][address & 3] = signed_tap(word.data[23:12]);
        tap_q[address >> 6][(address >> 4) & 3][(address >> 2) & 3][address & 3] = signed_tap(word.data[11:0]);
        return;
      end
      case (address & 3)
        REG_STEP: begin
          step = int'(word.data[4:0]);
        end
        REG_BLOCK: begin
          value = int'(word.data[8:0]);
          if (value < BLOCK_MIN) begin
            value = BLOCK_MIN;
          end
          if (value > BLOCK_MAX) begin
            value = BLOCK_MAX;
          end
          block = value;
          restart_blocks();
        end
        REG_GROUP: begin
          group = int'(word.data[1:0]);
          restart_blocks();
        end
        default: begin
          adapt = word.data[0];
          restart_blocks();
        end
      endcase
    endfunction

    function void run_read(in_word_t word, output out_word_t result);
      int          address;
      logic [23:0] value;
      reads++;
      address = int'(word.data[58:48]);
      value   = '0;
      if (word.data[62]) begin
        value[23:12] = 12'(tap_i[address >> 6][(address >> 4) & 3][(address >> 2) & 3][address & 3]);
        value[11:0]  = 12'(tap_q[address >> 6][(address >> 4) & 3][(address >> 2) & 3][address & 3]);
      end else begin
        case (address & 3)
          REG_STEP:  value = 24'(step);
          REG_BLOCK: value = 24'(block);
          REG_GROUP: value = 24'(group);
          default:   value = 24'(adapt);
        endcase
      end
      result             = '0;
      result.pkt         = 1'b1;
      result.chan        = word.chan;
      result.data[63:48] = word.data[63:48];
      result.data[23:0]  = value;
    endfunction

    // ----------------------------------------------------------------------
    // Saturation counts
    // ----------------------------------------------------------------------

    function void note_output(longint value);
      if (value > 2047) begin
        output_high++;
      end
      if (value < -2048) begin
        output_low++;
      end
    endfunction

    function void note_error(longint value);
      if (value > 31) begin
        error_high++;
      end
      if (value < -32) begin
        error_low++;
      end
    endfunction

    function void note_update(longint value);
      if (value > 2047) begin
        update_high++;
      end
      if (value < -2048) begin
        update_low++;
      end
    endfunction

  endclass

endpackage
