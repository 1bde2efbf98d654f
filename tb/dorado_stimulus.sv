// ==========================================================================
// dorado_stimulus.sv
// Seeded random source and input word queue
// ==========================================================================

package dorado_stimulus_pkg;

  timeunit 1ns;
  timeprecision 1ps;

  import dorado_model_pkg::*;

  localparam int STYLE_RANDOM = 0;
  localparam int STYLE_FULL   = 1;
  localparam int STYLE_LOW    = 2;
  localparam int STYLE_HIGH   = 3;
  localparam int STYLE_SMALL  = 4;

  // The bench draws from its own xorshift64* generator, so that every
  // simulator produces the same stimulus for one seed.
  class stimulus_source;

    longint unsigned state;
    bit              noise;
    in_word_t        in_queue [$];
    int              gap_queue [$];

    function new(int unsigned seed);
      state = {32'h9e37_79b9, seed} | 64'h1;
      noise = 1'b0;
    endfunction

    // ----------------------------------------------------------------------
    // Random draws
    // ----------------------------------------------------------------------

    function longint unsigned draw();
      state = state ^ (state >> 12);
      state = state ^ (state << 25);
      state = state ^ (state >> 27);
      return state * 64'h2545_f491_4f6c_dd1d;
    endfunction

    function int below(int limit);
      longint unsigned value;
      value = draw();
      return int'((value >> 33) % longint'(limit));
    endfunction

    function int range(int lower, int upper);
      return lower + below(upper - lower + 1);
    endfunction

    function bit percent(int chance);
      return below(100) < chance;
    endfunction

    function logic [63:0] data64();
      return draw();
    endfunction

    function logic [63:0] samples(int style);
      logic [63:0] word;
      for (int b = 0; b < 8; b++) begin
        case (style)
          STYLE_FULL:  word[8*b +: 8] = percent(50) ? 8'h80 : 8'h7f;
          STYLE_LOW:   word[8*b +: 8] = 8'h80;
          STYLE_HIGH:  word[8*b +: 8] = 8'h7f;
          STYLE_SMALL: word[8*b +: 8] = 8'(range(-16, 16));
          default:     word[8*b +: 8] = 8'(below(256));
        endcase
      end
      return word;
    endfunction

    // ----------------------------------------------------------------------
    // Input words
    // ----------------------------------------------------------------------

    // Unlisted packet bits and the packet's channel carry random values
    // when noise is set, since the slice must ignore or echo them.
    function in_word_t noisy(in_word_t word);
      if (noise && word.pkt) begin
        word.data[61:59] = 3'(below(8));
        if (word.data[63]) begin
          word.data[47:24] = 24'(below(1 << 24));
        end else begin
          word.data[47:0] = data64();
        end
        word.chan = 5'(below(32));
      end
      return word;
    endfunction

    function void send(in_word_t word, int gap = 0);
      in_queue.push_back(noisy(word));
      gap_queue.push_back(gap);
    endfunction

    // Puts a word ahead of every queued one, behind the word presented now
    function void send_first(in_word_t word);
      in_queue.push_front(noisy(word));
      gap_queue.push_front(0);
    endfunction

    function void clear();
      in_queue.delete();
      gap_queue.delete();
    endfunction

    function in_word_t vector_word(int chan, int style = STYLE_RANDOM);
      in_word_t word;
      word.pkt  = 1'b0;
      word.chan = chan[4:0];
      word.data = samples(style);
      return word;
    endfunction

    function void send_vector(int chan, int style = STYLE_RANDOM, int gap = 0);
      send(vector_word(chan, style), gap);
    endfunction

    function void write_reg(int index, int value);
      send(reg_write_word(index, value));
    endfunction

    function void read_reg(int index);
      send(reg_read_word(index));
    endfunction

    function void read_all_regs();
      for (int index = 0; index < 4; index++) begin
        read_reg(index);
      end
    endfunction

    function void write_tap(int chan, int o, int s, int k, int value_i, int value_q);
      send(tap_write_word(chan, o, s, k, value_i, value_q));
    endfunction

    function void read_tap(int chan, int o, int s, int k);
      send(tap_read_word(chan, o, s, k));
    endfunction

    function void read_random_tap(int chan);
      read_tap(chan, below(4), below(4), below(4));
    endfunction

    function void write_random_taps(int chan, int count, int magnitude);
      for (int n = 0; n < count; n++) begin
        write_tap(chan, below(4), below(4), below(4), range(-magnitude, magnitude), range(-magnitude, magnitude));
      end
    endfunction

    function void write_channel(int chan, int lower, int upper);
      for (int a = 0; a < 64; a++) begin
        write_tap(chan, a >> 4, (a >> 2) & 3, a & 3, range(lower, upper), range(lower, upper));
      end
    endfunction

    function void read_channel(int chan);
      for (int a = 0; a < 64; a++) begin
        read_tap(chan, a >> 4, (a >> 2) & 3, a & 3);
      end
    endfunction

    function void write_diagonal(int chan);
      for (int o = 0; o < OUTPUTS; o++) begin
        write_tap(chan, o, o, 0, range(600, 1000), range(-200, 200));
      end
    endfunction

    function void configure(int step, int block, int group, int adapt);
      write_reg(REG_STEP, step);
      write_reg(REG_BLOCK, block);
      write_reg(REG_GROUP, group);
      write_reg(REG_MODE, adapt);
    endfunction

  endclass

endpackage
