-- Read-modify-write pipeline of one depth slice at eight lanes, cycle by cycle

const
  SLOT_COUNT : 2;
  WORD_COUNT : 2;
  TILE_LIMIT : 3;
  QUAD_LIMIT : 2;
  QUEUE_DEPTH : 4;
  VALUE_LIMIT : 24;

type
  SlotIndex : 0..SLOT_COUNT - 1;
  Word : 0..WORD_COUNT - 1;
  Value : 0..VALUE_LIMIT;

  Command : enum { TILE_START, QUAD, TILE_END };
  QuadKind : enum { FULL_QUAD, UPPER_ROW, LOWER_ROW };
  SlotState : enum { LOADED, RENDER, ENDED, DONE, FLUSHED };

  -- writes is the write_possible of the state in force for a quad; keep
  -- means that the next tile start names the same tile (A, A)
  Message : record
    command : Command;
    slot : SlotIndex;
    kind : QuadKind;
    writes : boolean;
    keep : boolean;
  end;

  -- a word's read, or the TILE_END marker that carries no read
  Operation : record
    valid : boolean;
    marker : boolean;
    slot : SlotIndex;
    word : Word;
    data : Value;
    writes : boolean;
    keep : boolean;
  end;

  Pulse : record
    valid : boolean;
    slot : SlotIndex;
    keep : boolean;
  end;

var
  -- distributor
  started : 0..TILE_LIMIT;
  in_tile : boolean;
  quads : 0..QUAD_LIMIT;
  stream_slot : SlotIndex;
  keep_next : boolean;

  -- slice input queue and port sequencer
  queue : array [0..QUEUE_DEPTH - 1] of Message;
  count : 0..QUEUE_DEPTH;
  render_slot : SlotIndex;
  quad_active : boolean;
  quad_kind : QuadKind;
  quad_writes : boolean;
  next_word : Word;

  -- near was issued last cycle and its read is registered now, far was
  -- issued two cycles ago and is in the compare stage
  near : Operation;
  far : Operation;

  -- touched_valid and tile_done, two register stages after the compare
  touched_first : Pulse;
  touched_second : Pulse;
  done_first : Pulse;
  done_second : Pulse;

  -- render macros and the spill engine's view of them
  macro : array [SlotIndex] of array [Word] of Value;
  slot_state : array [SlotIndex] of SlotState;
  touched : array [SlotIndex] of boolean;
  loaded : array [SlotIndex] of array [Word] of Value;

  -- reference
  latest : array [SlotIndex] of array [Word] of Value;
  next_value : Value;

function fresh () : Value;
begin
  assert next_value < VALUE_LIMIT "value range exhausted";
  return next_value;
end;

function room () : boolean;
begin
  return count < QUEUE_DEPTH;
end;

procedure push (command : Command);
begin
  queue[count].command := command;
  count := count + 1;
end;

procedure pop ();
begin
  for i := 0 to QUEUE_DEPTH - 2 do
    queue[i] := queue[i + 1];
  end;
  undefine queue[QUEUE_DEPTH - 1];
  count := count - 1;
end;

function word_operation (operation : Operation) : boolean;
begin
  return operation.valid & !operation.marker;
end;

function slot_in_flight (s : SlotIndex) : boolean;
begin
  return (word_operation(near) & near.slot = s) | (word_operation(far) & far.slot = s);
end;

function busy () : boolean;
begin
  return count > 0 | quad_active | near.valid | far.valid
       | touched_first.valid | touched_second.valid | done_first.valid | done_second.valid;
end;

procedure clear_pulse (var pulse : Pulse);
begin
  undefine pulse;
  pulse.valid := false;
end;

-- Distributor

ruleset s : SlotIndex do
  rule "tile start"
    !in_tile & started < TILE_LIMIT & room()
    & (keep_next -> s = stream_slot)
    & (!keep_next -> slot_state[s] = LOADED)
  ==>
  begin
    started := started + 1;
    push(TILE_START);
    queue[count - 1].slot := s;
    slot_state[s] := RENDER;
    stream_slot := s;
    in_tile := true;
    quads := 0;
    keep_next := false;
  end;
end;

-- A STATE command is folded into the quads: each quad carries the
-- write_possible of its state. The slice spends a cycle on STATE, which only
-- removes cases.
ruleset kind : QuadKind; writes : boolean do
  rule "quad"
    in_tile & quads < QUAD_LIMIT & room()
  ==>
  begin
    push(QUAD);
    queue[count - 1].kind := kind;
    queue[count - 1].writes := writes;
    quads := quads + 1;
  end;
end;

ruleset keep : boolean do
  rule "tile end"
    in_tile & room() & (keep -> started < TILE_LIMIT)
  ==>
  begin
    push(TILE_END);
    queue[count - 1].keep := keep;
    slot_state[stream_slot] := ENDED;
    in_tile := false;
    keep_next := keep;
  end;
end;

-- Spill engine, flushing and refilling as early as tile_done allows. A slot
-- that is not touched is not written back, so it must still hold its load.

ruleset s : SlotIndex do
  rule "flush"
    slot_state[s] = DONE
  ==>
  begin
    assert !slot_in_flight(s) "flush of a slot with a read in flight";
    for w : Word do
      assert touched[s] | macro[s][w] = loaded[s][w] "untouched slot holds a changed word";
    end;
    slot_state[s] := FLUSHED;
  end;

  rule "refill"
    slot_state[s] = FLUSHED
  ==>
  begin
    assert !slot_in_flight(s) "refill of a slot with a read in flight";
    for w : Word do
      macro[s][w] := fresh();
      loaded[s][w] := macro[s][w];
      latest[s][w] := macro[s][w];
      next_value := next_value + 1;
    end;
    touched[s] := false;
    slot_state[s] := LOADED;
  end;
end;

-- Clock

-- change is whether the word compared in this cycle changes. A quad whose
-- state lets a word change writes the word back whether it changes or not,
-- and only a change sends touched_valid.
ruleset change : boolean do
  rule "cycle"
    busy() & (change -> (word_operation(far) & far.writes))
  ==>
  var value : Value;
  var written : boolean;
  var write_data : Value;
  var touched_now : Pulse;
  var done_now : Pulse;
  var issued : Operation;
  begin
    written := false;
    clear_pulse(touched_now);
    clear_pulse(done_now);
    undefine issued;
    issued.valid := false;

    -- compare stage
    if word_operation(far) then
      value := far.data;
      assert value = latest[far.slot][far.word] "compare misses the latest write to its word";
      if far.writes then
        assert slot_state[far.slot] = RENDER | slot_state[far.slot] = ENDED
          "write to a slot after its tile_done";
        written := true;
        write_data := value;
        if change then
          write_data := fresh();
          next_value := next_value + 1;
          touched_now.valid := true;
          touched_now.slot := far.slot;
        end;
        macro[far.slot][far.word] := write_data;
        latest[far.slot][far.word] := write_data;
      end;
    elsif far.valid then
      done_now.valid := true;
      done_now.slot := far.slot;
      done_now.keep := far.keep;
    end;

    -- bypass: the read registered in this cycle takes this cycle's write to
    -- its word instead of the macro's data
    if written & word_operation(near) & near.slot = far.slot & near.word = far.word then
      near.data := write_data;
    end;

    -- sequencer: TILE_START takes no cycle, TILE_END goes down the pipeline
    -- as a marker in its own issue cycle, and a quad reads its words in the
    -- cycles that the compare stage leaves to the port
    while count > 0 & !quad_active & queue[0].command = TILE_START do
      render_slot := queue[0].slot;
      pop();
    end;
    if count > 0 & !quad_active & queue[0].command = TILE_END then
      issued.valid := true;
      issued.marker := true;
      issued.slot := render_slot;
      issued.keep := queue[0].keep;
      pop();
    elsif count > 0 & !quad_active & queue[0].command = QUAD then
      quad_active := true;
      quad_kind := queue[0].kind;
      quad_writes := queue[0].writes;
      next_word := (queue[0].kind = LOWER_ROW) ? 1 : 0;
      pop();
    end;
    if !issued.valid & quad_active & !word_operation(far) then
      issued.valid := true;
      issued.marker := false;
      issued.slot := render_slot;
      issued.word := next_word;
      issued.data := macro[render_slot][next_word];
      issued.writes := quad_writes;
      if quad_kind = FULL_QUAD & next_word = 0 then
        next_word := 1;
      else
        quad_active := false;
        undefine quad_kind;
        undefine quad_writes;
        undefine next_word;
      end;
    end;

    -- the spill engine takes the pulses of the compare two cycles ago
    if touched_second.valid then
      assert slot_state[touched_second.slot] = RENDER | slot_state[touched_second.slot] = ENDED
        "touched_valid after its tile_done";
      touched[touched_second.slot] := true;
    end;
    if done_second.valid & !done_second.keep then
      slot_state[done_second.slot] := DONE;
    end;

    -- shift
    far := near;
    near := issued;
    touched_second := touched_first;
    touched_first := touched_now;
    done_second := done_first;
    done_first := done_now;
    if !far.valid then
      undefine far;
      far.valid := false;
    end;
    if !near.valid then
      undefine near;
      near.valid := false;
    end;
    if !touched_second.valid then
      clear_pulse(touched_second);
    end;
    if !done_second.valid then
      clear_pulse(done_second);
    end;
  end;
end;

rule "finished"
  !busy() & !in_tile & started = TILE_LIMIT
  & forall s : SlotIndex do slot_state[s] != DONE end
==>
begin
end;

startstate
begin
  undefine queue;
  undefine near;
  undefine far;
  undefine render_slot;
  undefine quad_kind;
  undefine quad_writes;
  undefine next_word;
  undefine stream_slot;

  started := 0;
  in_tile := false;
  quads := 0;
  keep_next := false;
  count := 0;
  quad_active := false;
  near.valid := false;
  far.valid := false;
  clear_pulse(touched_first);
  clear_pulse(touched_second);
  clear_pulse(done_first);
  clear_pulse(done_second);

  next_value := 0;
  for s : SlotIndex do
    for w : Word do
      macro[s][w] := next_value;
      loaded[s][w] := next_value;
      latest[s][w] := next_value;
      next_value := next_value + 1;
    end;
    slot_state[s] := LOADED;
    touched[s] := false;
  end;
end;
