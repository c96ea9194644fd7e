const
  LINES: 2;
  TONES: 2;
  -- cut from 15 to 3, the smallest depth with the same remainder modulo 4,
  -- so commits of the phase 0, 1 and 2 slots still fall in phases 3, 0 and 1
  ENGINE_DEPTH: 3;
  WORDS: 3;
  WINDOWS: 2;
  CLEARS: 1;
  RESETS: 2;
  VERSIONS: 12;

type
  line_t: scalarset(LINES);
  tone_t: 0..TONES-1;
  version_t: 0..VERSIONS-1;
  position_t: 0..WORDS-1;
  count_t: 0..WORDS;
  stage_t: 0..ENGINE_DEPTH;
  phase_t: 0..3;

  kind_t: enum { NONE, WORD, WINDOW_READ, WINDOW_WRITE, CLEAR_STEP };

  -- line is undefined for a clear step, which writes its tone in every bank
  operation_t: record
    kind: kind_t;
    line: line_t;
    tone: tone_t;
    position: position_t;
    seen: version_t;
  end;

  window_t: enum { IDLE, HELD, ISSUED };

var
  -- banks, as a version per line and tone
  bank: array [line_t] of array [tone_t] of version_t;
  clean: array [line_t] of array [tone_t] of boolean;

  -- input FIFO, retained pointers
  fifo_line: array [position_t] of line_t;
  fifo_tone: array [position_t] of tone_t;
  wptr: count_t;
  rptr: count_t;
  cptr: count_t;
  committed: array [position_t] of boolean;

  -- sequencer and engine, stage 0 is the issue register
  phase: phase_t;
  stage: array [stage_t] of operation_t;
  clearing: boolean;
  clear_next: 0..TONES;

  -- register bank and window responder, retained
  clear_req: boolean;
  window: window_t;
  window_write: boolean;
  window_line: line_t;
  window_tone: tone_t;

  -- environment budget
  windows_left: 0..WINDOWS;
  clears_left: 0..CLEARS;
  resets_left: 0..RESETS;

procedure idle(var op: operation_t);
begin
  op.kind := NONE;
  undefine op.line;
  undefine op.tone;
  undefine op.position;
  undefine op.seen;
end;

procedure end_window();
begin
  window := IDLE;
  undefine window_write;
  undefine window_line;
  undefine window_tone;
end;

function pipeline_empty(): boolean;
begin
  return forall i: stage_t do stage[i].kind = NONE end;
end;

function writes(op: operation_t; l: line_t; t: tone_t): boolean;
begin
  return (op.kind = WORD | op.kind = WINDOW_WRITE) & op.line = l & op.tone = t
    | op.kind = CLEAR_STEP & op.tone = t;
end;

-- in-flight table: issue register and engine cycles 1 to ENGINE_DEPTH - 1
function in_flight(l: line_t; t: tone_t): boolean;
begin
  return exists i: 0..ENGINE_DEPTH-1 do writes(stage[i], l, t) end;
end;

-- commit_bank_we_next, from the stage before the commit register
function bank_written_next(l: line_t): boolean;
var
  op: operation_t;
begin
  op := stage[ENGINE_DEPTH-1];
  return (op.kind = WORD | op.kind = WINDOW_WRITE) & op.line = l
    | op.kind = CLEAR_STEP;
end;

rule "clk_core edge"
  true
==>
var
  written: array [line_t] of boolean;
  op: operation_t;
  issue: operation_t;
begin
  for l: line_t do
    written[l] := false;
  end;

  -- bank write from the commit register
  op := stage[ENGINE_DEPTH];
  switch op.kind
  case WORD:
    assert bank[op.line][op.tone] = op.seen "update did not see the state written before it";
    assert !committed[op.position] "word committed twice";
    assert op.position = cptr "word committed out of order";
    bank[op.line][op.tone] := op.seen + 1;
    clean[op.line][op.tone] := false;
    written[op.line] := true;
    committed[op.position] := true;
    cptr := cptr + 1;
  case WINDOW_WRITE:
    bank[op.line][op.tone] := bank[op.line][op.tone] + 1;
    clean[op.line][op.tone] := false;
    written[op.line] := true;
    assert window = ISSUED & window_write "window write committed without its access";
    end_window();
  case CLEAR_STEP:
    for l: line_t do
      bank[l][op.tone] := bank[l][op.tone] + 1;
      clean[l][op.tone] := true;
      written[l] := true;
    end;
    if op.tone = TONES-1 then
      assert forall l: line_t do forall t: tone_t do clean[l][t] end end
        "state clear finished with a tone not cleared";
      clearing := false;
      clear_next := 0;
      clear_req := false;
    end;
  else
  end;

  -- bank read from the issue register, on the single port
  op := stage[0];
  if op.kind = WORD | op.kind = WINDOW_READ then
    assert !written[op.line] "bank read meets a bank write";
  end;
  if op.kind = WORD then
    stage[0].seen := bank[op.line][op.tone];
  end;

  -- window read data captured, checked against the operations issued before it
  op := stage[1];
  if op.kind = WINDOW_READ then
    assert !exists i: 2..ENGINE_DEPTH do writes(stage[i], op.line, op.tone) end
      "window read returned a state with an update in flight";
    assert window = ISSUED & !window_write "window read data without its access";
    end_window();
    idle(stage[1]);
  end;

  -- choice for the MULT_COUNT 12 slots in phases 0, 1 and 2
  idle(issue);
  if phase != 2 then
    if clear_req & !clearing & pipeline_empty() then
      clearing := true;
    end;
    if clearing then
      if clear_next < TONES then
        issue.kind := CLEAR_STEP;
        issue.tone := clear_next;
        clear_next := clear_next + 1;
      end;
    elsif clear_req then
      -- waits for the pipeline to drain
    elsif window = HELD then
      if !in_flight(window_line, window_tone)
         & (window_write | !bank_written_next(window_line)) then
        issue.kind := window_write ? WINDOW_WRITE : WINDOW_READ;
        issue.line := window_line;
        issue.tone := window_tone;
        window := ISSUED;
      end;
    elsif rptr != wptr then
      if !in_flight(fifo_line[rptr], fifo_tone[rptr])
         & !bank_written_next(fifo_line[rptr]) then
        issue.kind := WORD;
        issue.line := fifo_line[rptr];
        issue.tone := fifo_tone[rptr];
        issue.position := rptr;
        rptr := rptr + 1;
      end;
    end;
  end;

  -- shift towards the commit register
  for i := ENGINE_DEPTH to 1 by -1 do
    stage[i] := stage[i-1];
  end;
  stage[0] := issue;
  phase := (phase + 1) % 4;
end;

-- input FIFO words, any line and tone

ruleset l: line_t; t: tone_t do
rule "word arrives"
  wptr < WORDS
==>
begin
  fifo_line[wptr] := l;
  fifo_tone[wptr] := t;
  wptr := wptr + 1;
end;
end;

-- state window access from the register bank

ruleset write: boolean; l: line_t; t: tone_t do
rule "window access"
  window = IDLE & windows_left > 0
==>
begin
  windows_left := windows_left - 1;
  window := HELD;
  window_write := write;
  window_line := l;
  window_tone := t;
end;
end;

rule "CTRL.clear written"
  !clear_req & clears_left > 0
==>
begin
  clears_left := clears_left - 1;
  clear_req := true;
  for l: line_t do
    for t: tone_t do
      clean[l][t] := false;
    end;
  end;
end;

-- core reset at an edge, also the edge that would end the commit cycle: the
-- pipeline and the issue phase clear, the read pointer reloads from the commit
-- pointer, an open window access ends in error, the clear restarts

rule "rst_core_n"
  resets_left > 0
==>
begin
  resets_left := resets_left - 1;
  for i: stage_t do
    idle(stage[i]);
  end;
  phase := 0;
  rptr := cptr;
  clearing := false;
  clear_next := 0;
  end_window();
end;

startstate "rst_por_n released"
begin
  for l: line_t do
    for t: tone_t do
      bank[l][t] := 0;
      clean[l][t] := false;
    end;
  end;
  undefine fifo_line;
  undefine fifo_tone;
  wptr := 0;
  rptr := 0;
  cptr := 0;
  for p: position_t do
    committed[p] := false;
  end;
  phase := 0;
  for i: stage_t do
    idle(stage[i]);
  end;
  clearing := false;
  clear_next := 0;
  clear_req := true;
  end_window();
  windows_left := WINDOWS;
  clears_left := CLEARS;
  resets_left := RESETS;
end;

liveness "every word commits"
  cptr = wptr;

liveness "every window access ends"
  window = IDLE;

liveness "every state clear finishes"
  !clear_req;
