`timescale 1ns/1ps

package rfc_tb_scoreboard_pkg;

  class rfc_tb_scoreboard;

    typedef struct {
      longint      id;
      logic [63:0] word;
      realtime     time_in;
      rfc_tb_pkg::config_t settings;
      rfc_tb_pkg::config_t alternative;
      bit          has_alternative;
      bit          optional;
      bit          must_bypass;
      bit          must_engine;
      bit          no_bypass;
      bit          timed;
    } sent_t;

    sent_t       pending[$];
    logic [63:0] state[4][2048];
    longint      next_id;
    longint      sent;
    longint      engine_words;
    longint      bypass_words;
    longint      dropped;
    longint      updates;
    realtime     latency_max;
    longint      latency_count;
    string       message;
    bit          used_alternative;
    bit          used_primary;
    real         bypass_min_age;
    bit          landing_open;
    int          landing_line;
    int          landing_tone;
    logic [63:0] landing_value;
    longint      landing_after;

    function new();
      pending.delete();
      next_id = 0;
      sent = 0;
      engine_words = 0;
      bypass_words = 0;
      dropped = 0;
      updates = 0;
      latency_max = 0.0;
      latency_count = 0;
      message = "";
      used_alternative = 1'b0;
      used_primary = 1'b0;
      bypass_min_age = 0.0;
      landing_open = 1'b0;
      landing_after = 0;
      clear_state();
    endfunction

    // a window write that lands between two updates of its line and tone, at a place the bench cannot see
    function void expect_landing(int line, int tone, logic [63:0] value);
      landing_open = 1'b1;
      landing_line = line;
      landing_tone = tone;
      landing_value = value;
      landing_after = 0;
    endfunction

    // returns the number of that tone's engine words that came before the write
    function longint settle_landing();
      if (landing_open) begin
        state[landing_line][landing_tone] = landing_value;
        landing_open = 1'b0;
      end
      return landing_after;
    endfunction

    function void clear_state();
      for (int line = 0; line < 4; line++) begin
        for (int tone = 0; tone < 2048; tone++) begin
          state[line][tone] = rfc_tb_pkg::CLEARED_STATE;
        end
      end
    endfunction

    function void add(logic [63:0] word, realtime time_in, rfc_tb_pkg::config_t settings,
                      bit optional, bit must_bypass, bit must_engine, bit timed);
      sent_t entry;
      entry.id = next_id;
      entry.word = word;
      entry.time_in = time_in;
      entry.settings = settings;
      entry.alternative = settings;
      entry.has_alternative = 1'b0;
      entry.optional = optional;
      entry.must_bypass = must_bypass;
      entry.must_engine = must_engine;
      entry.no_bypass = 1'b0;
      entry.timed = timed;
      pending.push_back(entry);
      next_id++;
      sent++;
    endfunction

    // words that an fft reset may discard
    function void mark_optional_since(realtime since);
      foreach (pending[i]) begin
        if (pending[i].time_in >= since) begin
          pending[i].optional = 1'b1;
        end
      end
    endfunction

    // the word may see either of two configuration sets
    function void allow_alternative(rfc_tb_pkg::config_t alternative);
      pending[$].alternative = alternative;
      pending[$].has_alternative = 1'b1;
    endfunction

    // every word still owed may see either set
    function void allow_alternative_all(rfc_tb_pkg::config_t alternative);
      foreach (pending[i]) begin
        pending[i].alternative = alternative;
        pending[i].has_alternative = 1'b1;
      end
    endfunction

    // every word still owed must take the bypass
    function void mark_all_bypass();
      foreach (pending[i]) begin
        pending[i].must_bypass = 1'b1;
      end
    endfunction

    function void mark_all_optional();
      foreach (pending[i]) begin
        pending[i].optional = 1'b1;
      end
    endfunction

    function int required();
      int count = 0;
      foreach (pending[i]) begin
        if (!pending[i].optional) begin
          count++;
        end
      end
      return count;
    endfunction

    function void drop_optional();
      for (int i = pending.size() - 1; i >= 0; i--) begin
        if (pending[i].optional) begin
          pending.delete(i);
          dropped++;
        end
      end
    endfunction

    function string describe(logic [63:0] word);
      return $sformatf("line %0d tone %0d", word[rfc_tb_pkg::IN_LINE +: 2], word[rfc_tb_pkg::IN_TONE +: 11]);
    endfunction

    function bit same_place(logic [63:0] word, logic [63:0] out);
      return word[rfc_tb_pkg::IN_TONE +: 11] == out[rfc_tb_pkg::OUT_TONE +: 11]
          && word[rfc_tb_pkg::IN_LINE +: 2] == out[rfc_tb_pkg::OUT_LINE +: 2]
          && word[rfc_tb_pkg::IN_SYMBOL_START] == out[rfc_tb_pkg::OUT_SYMBOL_START];
    endfunction

    function logic [63:0] expected_engine(logic [63:0] word, rfc_tb_pkg::config_t settings,
                                          output logic [63:0] new_state, output bit write);
      logic [63:0] out;
      int          line;
      int          tone;
      bit          in_range;
      line = word[rfc_tb_pkg::IN_LINE +: 2];
      tone = word[rfc_tb_pkg::IN_TONE +: 11];
      in_range = tone < settings.tones_per_symbol;
      rfc_tb_pkg::update(state[line][tone], word, settings.lambda_shift, settings.smooth_shift, in_range,
                         out, new_state, write);
      return out;
    endfunction

    // checks one delivered word, and returns 0 with message set when it is wrong
    function bit receive(logic [63:0] out, realtime time_out);
      int          found;
      logic [63:0] expect_out;
      logic [63:0] new_state;
      logic [63:0] primary;
      bit          write;
      found = -1;
      message = "";

      if (out[rfc_tb_pkg::OUT_CORRECTED]) begin
        // engine words leave in arrival order, after every older bypass word
        foreach (pending[i]) begin
          if (!pending[i].must_bypass && same_place(pending[i].word, out)) begin
            expect_out = expected_engine(pending[i].word, pending[i].settings, new_state, write);
            if (expect_out === out) begin
              found = i;
              used_primary = 1'b1;
              break;
            end
            if (pending[i].has_alternative) begin
              expect_out = expected_engine(pending[i].word, pending[i].alternative, new_state, write);
              if (expect_out === out) begin
                found = i;
                used_alternative = 1'b1;
                break;
              end
            end
            if (landing_open && landing_line == out[rfc_tb_pkg::OUT_LINE +: 2]
                && landing_tone == out[rfc_tb_pkg::OUT_TONE +: 11]) begin
              primary = state[landing_line][landing_tone];
              state[landing_line][landing_tone] = landing_value;
              if (expected_engine(pending[i].word, pending[i].settings, new_state, write) === out) begin
                landing_open = 1'b0;
                found = i;
                used_primary = 1'b1;
                break;
              end
              state[landing_line][landing_tone] = primary;
            end
            if (!pending[i].optional) begin
              message = $sformatf("engine word %0d (%s) is %016h, expected %016h",
                                  pending[i].id, describe(pending[i].word), out, expect_out);
              return 1'b0;
            end
          end else if (!pending[i].optional) begin
            message = $sformatf("engine word %016h arrived while word %0d (%s, %016h) was still owed%s",
                                out, pending[i].id, describe(pending[i].word), pending[i].word,
                                pending[i].must_bypass ? " on the bypass" : "");
            return 1'b0;
          end
        end
        if (found < 0) begin
          message = $sformatf("engine word %016h matches no word sent", out);
          return 1'b0;
        end
        if (write) begin
          state[out[rfc_tb_pkg::OUT_LINE +: 2]][out[rfc_tb_pkg::OUT_TONE +: 11]] = new_state;
          updates++;
        end
        if (landing_open && landing_line == out[rfc_tb_pkg::OUT_LINE +: 2]
            && landing_tone == out[rfc_tb_pkg::OUT_TONE +: 11]) begin
          landing_after++;
        end
        if (pending[found].timed && time_out - pending[found].time_in > latency_max) begin
          latency_max = time_out - pending[found].time_in;
        end
        if (pending[found].timed) begin
          latency_count++;
        end
        for (int i = 0; i < found; i++) begin
          dropped++;
        end
        for (int i = 0; i <= found; i++) begin
          void'(pending.pop_front());
        end
        engine_words++;
        return 1'b1;
      end

      // bypass words leave in arrival order and may pass older engine words
      // Words of equal tone, line and d have equal bypass images, so the newest one that has passed the input and
      // port registers is taken; an older one would have left on the bypass before it.
      foreach (pending[i]) begin
        if (!pending[i].must_engine && !pending[i].no_bypass && pending[i].time_in <= time_out - bypass_min_age
            && out === rfc_tb_pkg::bypass_word(pending[i].word)) begin
          found = i;
        end
      end
      if (found < 0) begin
        message = $sformatf("bypass word %016h matches no word that may still take the bypass", out);
        foreach (pending[i]) begin
          if (rfc_tb_pkg::bypass_word(pending[i].word) === out) begin
            message = $sformatf("%s (word %0d was %s)", message, pending[i].id,
                                pending[i].must_engine ? "owed on the engine path" : "passed by a later bypass word");
            break;
          end
        end
        return 1'b0;
      end
      for (int i = 0; i < found; i++) begin
        pending[i].no_bypass = 1'b1;
      end
      pending.delete(found);
      bypass_words++;
      return 1'b1;
    endfunction

  endclass

endpackage
