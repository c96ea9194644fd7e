-- FIFO commit and replay between clk_fft, clk_core and the power manager.
-- One rule is one edge of a clock. Clock ratios are free, so every
-- interleaving of edges is explored. Pointers count absolute positions.

const
  WORDS: 3;
  DEPTH: 2;
  QUIET: 2;
  HOLD: 3;
  SETTLE: 2;

type
  word_t: 1..WORDS;
  count_t: 0..WORDS;
  position_t: 0..WORDS-1;

  slot_t: record
    valid: boolean;
    word: word_t;
  end;

  out_t: record
    valid: boolean;
    from_fifo: boolean;
    word: word_t;
  end;

  stop_t: enum { RUNNING, DRAINING, STOPPED };

var
  -- power manager and receive engine
  core_stop_req: boolean;
  fft_stop_req: boolean;
  sending: boolean;
  sent_last: boolean;
  next_word: 1..WORDS+1;

  -- what left tone_out
  delivered: array [word_t] of boolean;
  dropped: array [word_t] of boolean;
  last_engine: count_t;
  last_bypass: count_t;

  -- clk_fft gated
  fft_resetting: boolean;
  fft_reset_aged: boolean;
  in_reg: slot_t;
  write_reg: slot_t;
  bypass_reg: slot_t;
  fetch_reg: slot_t;
  out_reg: out_t;
  out_rptr: count_t;

  -- retained, written on clk_fft
  in_wptr: count_t;
  out_cptr: count_t;
  in_fifo: array [position_t] of word_t;

  -- rfc_clkrst on ungated clk_fft
  path_open: boolean;
  quiet: 0..QUIET;
  fft_stop: stop_t;
  fft_hold: 0..HOLD;
  fft_gate: boolean;
  fft_stop_ack: boolean;
  fft_in_cptr_s1, fft_in_cptr_s2: count_t;
  fft_out_wptr_s1, fft_out_wptr_s2: count_t;
  fft_accepting_s1, fft_accepting_s2: boolean;
  fft_core_req_s1, fft_core_req_s2: boolean;
  fft_req_s1, fft_req_s2: boolean;

  -- clk_core gated
  core_resetting: boolean;
  core_reset_aged: boolean;
  engine: slot_t;
  commit: slot_t;
  in_rptr: count_t;

  -- retained, written on clk_core
  in_cptr: count_t;
  out_wptr: count_t;
  out_fifo: array [position_t] of word_t;

  -- rfc_clkrst on ungated clk_core
  core_stop: stop_t;
  core_settle: 0..SETTLE;
  core_gate: boolean;
  core_stop_ack: boolean;
  core_accepting: boolean;
  core_in_wptr_s1, core_in_wptr_s2: count_t;
  core_out_cptr_s1, core_out_cptr_s2: count_t;
  core_req_s1, core_req_s2: boolean;
  core_quiet_s1, core_quiet_s2: boolean;

procedure clear_slot(var s: slot_t);
begin
  s.valid := false;
  undefine s.word;
end;

procedure clear_out(var s: out_t);
begin
  s.valid := false;
  s.from_fifo := false;
  undefine s.word;
end;

procedure drop(var s: slot_t);
begin
  if s.valid then
    dropped[s.word] := true;
  end;
  clear_slot(s);
end;

procedure deliver(w: word_t; from_fifo: boolean);
begin
  assert !delivered[w] & !dropped[w] "word left tone_out twice";
  if from_fifo then
    assert w > last_engine "engine-path words out of order";
    last_engine := w;
  else
    assert w > last_bypass "bypass words out of order";
    assert w > last_engine "bypass word after a later engine-path word";
    last_bypass := w;
  end;
  delivered[w] := true;
end;

function core_path_empty(): boolean;
begin
  return in_wptr = in_cptr & !write_reg.valid & !engine.valid & !commit.valid
         & out_wptr = out_cptr;
end;

function fft_path_empty(): boolean;
begin
  return !in_reg.valid & !write_reg.valid & !bypass_reg.valid & !fetch_reg.valid
         & !out_reg.valid & in_wptr = in_cptr & out_wptr = out_cptr;
end;

-- clk_fft edge, with or without a tone_in word

ruleset send: boolean do
rule "clk_fft edge"
  !send | (sending & !sent_last & next_word <= WORDS & fft_gate)
==>
var
  was_open: boolean;
  was_writing: boolean;
  was_drained: boolean;
  wptr_before: count_t;
begin
  was_open := path_open;
  was_writing := write_reg.valid;
  wptr_before := in_wptr;
  was_drained := !in_reg.valid & !write_reg.valid & !bypass_reg.valid & !out_reg.valid
                 & in_wptr = fft_in_cptr_s2 & fft_out_wptr_s2 = out_cptr;

  -- gated domain
  if fft_gate then
    if fft_resetting then
      out_rptr := out_cptr;
      if send then
        dropped[next_word] := true;
        next_word := next_word + 1;
      end;
    else
      -- tone_out delivery frees the output FIFO word
      if out_reg.valid then
        deliver(out_reg.word, out_reg.from_fifo);
        if out_reg.from_fifo then
          undefine out_fifo[out_cptr];
          out_cptr := out_cptr + 1;
        end;
      end;

      -- output register, bypass first
      if bypass_reg.valid then
        out_reg.valid := true;
        out_reg.from_fifo := false;
        out_reg.word := bypass_reg.word;
        clear_slot(bypass_reg);
      elsif fetch_reg.valid then
        out_reg.valid := true;
        out_reg.from_fifo := true;
        out_reg.word := fetch_reg.word;
        clear_slot(fetch_reg);
      else
        clear_out(out_reg);
      end;

      -- output FIFO read
      if !fetch_reg.valid & out_rptr != fft_out_wptr_s2 then
        assert !isundefined(out_fifo[out_rptr]) "output FIFO read of a free slot";
        fetch_reg.valid := true;
        fetch_reg.word := out_fifo[out_rptr];
        out_rptr := out_rptr + 1;
      end;

      -- input FIFO write
      if write_reg.valid then
        assert in_wptr - in_cptr < DEPTH "input FIFO written while full";
        in_fifo[in_wptr] := write_reg.word;
        in_wptr := in_wptr + 1;
        clear_slot(write_reg);
      end;

      -- input stage decision
      if in_reg.valid then
        if was_open & wptr_before - fft_in_cptr_s2 < DEPTH then
          write_reg := in_reg;
        else
          assert !bypass_reg.valid "bypass word arrived while the bypass path is busy";
          bypass_reg := in_reg;
        end;
        clear_slot(in_reg);
      end;

      -- input register
      if send then
        in_reg.valid := true;
        in_reg.word := next_word;
        next_word := next_word + 1;
      end;
    end;
  end;
  sent_last := send;

  -- engine-path state and quiet report
  if was_open | was_writing | fft_accepting_s2 then
    quiet := 0;
  elsif quiet < QUIET then
    quiet := quiet + 1;
  end;
  path_open := fft_accepting_s2 & !fft_core_req_s2;

  -- clk_fft stop controller
  switch fft_stop
  case RUNNING:
    if fft_req_s2 then
      fft_stop := DRAINING;
      fft_hold := 0;
    end;
  case DRAINING:
    assert fft_req_s2 "fft stop request withdrawn before its acknowledge";
    if was_drained then
      fft_hold := fft_hold + 1;
    else
      fft_hold := 0;
    end;
    if fft_hold = HOLD then
      assert fft_stop_req "fft_stop_ack raised without a request";
      assert fft_path_empty() "clk_fft gate closed with words in flight";
      fft_gate := false;
      fft_stop_ack := true;
      fft_stop := STOPPED;
      fft_hold := 0;
    end;
  case STOPPED:
    if !fft_req_s2 then
      assert !fft_stop_req "fft_stop_ack fell while its request is high";
      fft_gate := true;
      fft_stop_ack := false;
      fft_stop := RUNNING;
    end;
  end;

  if fft_resetting then
    fft_reset_aged := true;
  end;

  -- synchronizers into clk_fft
  fft_in_cptr_s2 := fft_in_cptr_s1;
  fft_in_cptr_s1 := in_cptr;
  fft_out_wptr_s2 := fft_out_wptr_s1;
  fft_out_wptr_s1 := out_wptr;
  fft_accepting_s2 := fft_accepting_s1;
  fft_accepting_s1 := core_accepting;
  fft_core_req_s2 := fft_core_req_s1;
  fft_core_req_s1 := core_stop_req;
  fft_req_s2 := fft_req_s1;
  fft_req_s1 := fft_stop_req;
end;
end;

-- clk_core edge

rule "clk_core edge"
  true
==>
var
  was_drained: boolean;
  accept: boolean;
  in_flight: 0..2;
  room: boolean;
begin
  in_flight := 0;
  if engine.valid then
    in_flight := in_flight + 1;
  end;
  if commit.valid then
    in_flight := in_flight + 1;
  end;
  room := out_wptr + in_flight - core_out_cptr_s2 < DEPTH;
  was_drained := !core_accepting & core_quiet_s2 & core_in_wptr_s2 = in_cptr & !engine.valid & !commit.valid
                 & out_wptr = core_out_cptr_s2;

  -- gated domain
  if core_gate then
    if core_resetting then
      in_rptr := in_cptr;
    else
      -- commit: bank write, output FIFO write, both pointer increments
      if commit.valid then
        assert out_wptr - out_cptr < DEPTH "output FIFO written while full";
        assert in_fifo[in_cptr] = commit.word "word committed out of order";
        out_fifo[out_wptr] := commit.word;
        out_wptr := out_wptr + 1;
        undefine in_fifo[in_cptr];
        in_cptr := in_cptr + 1;
      end;
      commit := engine;

      -- sequencer pop and issue, held while the output FIFO may lack room
      if in_rptr != core_in_wptr_s2 & room then
        assert !isundefined(in_fifo[in_rptr]) "input FIFO read of a free slot";
        engine.valid := true;
        engine.word := in_fifo[in_rptr];
        in_rptr := in_rptr + 1;
      else
        clear_slot(engine);
      end;
    end;
  end;

  -- clk_core stop controller
  switch core_stop
  case RUNNING:
    if core_req_s2 then
      core_stop := DRAINING;
      core_settle := 0;
    end;
  case DRAINING:
    assert core_req_s2 "core stop request withdrawn before its acknowledge";
    if was_drained then
      core_settle := core_settle + 1;
    else
      core_settle := 0;
    end;
    if core_settle = SETTLE then
      assert core_stop_req "core_stop_ack raised without a request";
      assert core_path_empty() "clk_core gate closed with the engine path not empty";
      core_gate := false;
      core_stop_ack := true;
      core_stop := STOPPED;
      core_settle := 0;
    end;
  case STOPPED:
    if !core_req_s2 then
      assert !core_stop_req "core_stop_ack fell while its request is high";
      core_gate := true;
      core_stop_ack := false;
      core_stop := RUNNING;
    end;
  end;

  -- core_accepting is a four-phase request to the clk_fft side, answered by
  -- the quiet report, so a quiet report older than the last open is never used
  accept := core_stop = RUNNING & !core_req_s2 & !core_resetting;
  if accept & !core_accepting & core_quiet_s2 then
    core_accepting := true;
  elsif !accept & core_accepting & !core_quiet_s2 then
    core_accepting := false;
  end;

  if core_resetting then
    core_reset_aged := true;
  end;

  -- synchronizers into clk_core
  core_in_wptr_s2 := core_in_wptr_s1;
  core_in_wptr_s1 := in_wptr;
  core_out_cptr_s2 := core_out_cptr_s1;
  core_out_cptr_s1 := out_cptr;
  core_req_s2 := core_req_s1;
  core_req_s1 := core_stop_req;
  core_quiet_s2 := core_quiet_s1;
  core_quiet_s1 := quiet = QUIET;
end;

-- domain resets, asserted and released at an edge of the ungated clock

rule "rst_core_n asserted"
  !core_resetting
==>
begin
  core_resetting := true;
  core_reset_aged := false;
  clear_slot(engine);
  clear_slot(commit);
end;

rule "rst_core_n released"
  core_resetting & core_reset_aged
==>
begin
  assert in_rptr = in_cptr "input FIFO read pointer not reloaded";
  core_resetting := false;
end;

rule "rst_fft_n asserted"
  !fft_resetting
==>
begin
  fft_resetting := true;
  fft_reset_aged := false;
  drop(in_reg);
  drop(write_reg);
  drop(bypass_reg);
  clear_slot(fetch_reg);
  if out_reg.valid & !out_reg.from_fifo then
    dropped[out_reg.word] := true;
  end;
  clear_out(out_reg);
end;

rule "rst_fft_n released"
  fft_resetting & fft_reset_aged
==>
begin
  assert out_rptr = out_cptr "output FIFO read pointer not reloaded";
  fft_resetting := false;
end;

-- power manager, four-phase on each stop. It never withdraws one stop while
-- the other waits for its acknowledge, so the liveness properties below also
-- show that a stop finishes while the other clock stays stopped.

rule "core_stop_req rises"
  !core_stop_req & !core_stop_ack
==>
begin
  core_stop_req := true;
end;

rule "core_stop_req falls"
  core_stop_req & core_stop_ack & !(fft_stop_req & !fft_stop_ack)
==>
begin
  core_stop_req := false;
end;

rule "fft_stop_req rises"
  !fft_stop_req & !fft_stop_ack & !sending
==>
begin
  fft_stop_req := true;
end;

rule "fft_stop_req falls"
  fft_stop_req & fft_stop_ack & !(core_stop_req & !core_stop_ack)
==>
begin
  fft_stop_req := false;
end;

rule "receive engine stops sending"
  sending
==>
begin
  sending := false;
end;

rule "receive engine starts sending"
  !sending & !fft_stop_req & !fft_stop_ack & next_word <= WORDS
==>
begin
  sending := true;
end;

startstate "rst_por_n released"
begin
  core_stop_req := false;
  fft_stop_req := false;
  sending := true;
  sent_last := false;
  next_word := 1;
  for w: word_t do
    delivered[w] := false;
    dropped[w] := false;
  end;
  last_engine := 0;
  last_bypass := 0;

  fft_resetting := false;
  fft_reset_aged := false;
  clear_slot(in_reg);
  clear_slot(write_reg);
  clear_slot(bypass_reg);
  clear_slot(fetch_reg);
  clear_out(out_reg);
  out_rptr := 0;
  in_wptr := 0;
  out_cptr := 0;
  undefine in_fifo;

  path_open := false;
  quiet := 0;
  fft_stop := RUNNING;
  fft_hold := 0;
  fft_gate := true;
  fft_stop_ack := false;
  fft_in_cptr_s1 := 0;
  fft_in_cptr_s2 := 0;
  fft_out_wptr_s1 := 0;
  fft_out_wptr_s2 := 0;
  fft_accepting_s1 := false;
  fft_accepting_s2 := false;
  fft_core_req_s1 := false;
  fft_core_req_s2 := false;
  fft_req_s1 := false;
  fft_req_s2 := false;

  core_resetting := false;
  core_reset_aged := false;
  clear_slot(engine);
  clear_slot(commit);
  in_rptr := 0;
  in_cptr := 0;
  out_wptr := 0;
  undefine out_fifo;

  core_stop := RUNNING;
  core_settle := 0;
  core_gate := true;
  core_stop_ack := false;
  core_accepting := false;
  core_in_wptr_s1 := 0;
  core_in_wptr_s2 := 0;
  core_out_cptr_s1 := 0;
  core_out_cptr_s2 := 0;
  core_req_s1 := false;
  core_req_s2 := false;
  core_quiet_s1 := false;
  core_quiet_s2 := false;

end;

-- properties

invariant "clk_core gate closed only with the engine path empty"
  !core_gate -> core_path_empty();

invariant "clk_fft gate closed only with every word delivered"
  !fft_gate -> fft_path_empty();

liveness "core stop acknowledged"
  !core_stop_req | core_stop_ack;

liveness "fft stop acknowledged"
  !fft_stop_req | fft_stop_ack;

liveness "every accepted word leaves tone_out"
  forall w: word_t do w >= next_word | delivered[w] | dropped[w] end;
