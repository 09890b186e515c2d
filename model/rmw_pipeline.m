-- Read-modify-write pipeline of one depth slice at eight lanes, cycle by cycle

const
  SLOT_COUNT : 2;
  WORD_COUNT : 2;
  TILE_LIMIT : 3;
  QUAD_LIMIT : 2;
  QUEUE_DEPTH : 4;
  END_DEPTH : TILE_LIMIT;
  VALUE_LIMIT : 24;

type
  SlotIndex : 0..SLOT_COUNT - 1;
  Word : 0..WORD_COUNT - 1;
  Value : 0..VALUE_LIMIT;
  TileNumber : 1..TILE_LIMIT;
  Generation : 0..TILE_LIMIT;

  Command : enum { TILE_START, QUAD, TILE_END };
  QuadKind : enum { FULL_QUAD, UPPER_ROW, LOWER_ROW };
  SlotState : enum { LOADED, RENDER, ENDED, DONE, FLUSHED };

  -- tile is the stream's tile number, carried for the tile_done drain
  Message : record
    command : Command;
    slot : SlotIndex;
    kind : QuadKind;
    tile : TileNumber;
    keep : boolean;
  end;

  Read : record
    valid : boolean;
    slot : SlotIndex;
    word : Word;
    data : Value;
    tile : TileNumber;
  end;

  -- generation is the slot's refill count at the write, for checking only
  Entry : record
    valid : boolean;
    slot : SlotIndex;
    word : Word;
    data : Value;
    generation : Generation;
  end;

  PendingEnd : record
    slot : SlotIndex;
    tile : TileNumber;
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
  render_tile : TileNumber;
  quad_active : boolean;
  quad_kind : QuadKind;
  next_word : Word;
  ends : array [0..END_DEPTH - 1] of PendingEnd;
  end_count : 0..END_DEPTH;

  -- pipeline: near was issued last cycle, far two cycles ago and compares now
  near : Read;
  far : Read;

  -- forwarding: write-backs of the last cycle and of the one before
  newer : Entry;
  older : Entry;

  -- render macros and the spill engine's view of them
  macro : array [SlotIndex] of array [Word] of Value;
  slot_state : array [SlotIndex] of SlotState;

  -- reference
  latest : array [SlotIndex] of array [Word] of Value;
  generation : array [SlotIndex] of Generation;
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
  queue[count].tile := started;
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

function in_flight (tile : TileNumber) : boolean;
begin
  return (near.valid & near.tile = tile) | (far.valid & far.tile = tile);
end;

function slot_in_flight (s : SlotIndex) : boolean;
begin
  return (near.valid & near.slot = s) | (far.valid & far.slot = s);
end;

function busy () : boolean;
begin
  return count > 0 | quad_active | near.valid | far.valid
       | newer.valid | older.valid | end_count > 0;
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

ruleset kind : QuadKind do
  rule "quad"
    in_tile & quads < QUAD_LIMIT & room()
  ==>
  begin
    push(QUAD);
    queue[count - 1].kind := kind;
    quads := quads + 1;
  end;
end;

-- keep means that the next tile start names the same tile, which keeps the
-- slot (A, A), so this tile is not flushed.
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

-- Spill engine, flushing and refilling as early as tile_done allows

ruleset s : SlotIndex do
  rule "flush"
    slot_state[s] = DONE
  ==>
  begin
    assert !slot_in_flight(s) "flush of a slot with a read in flight";
    slot_state[s] := FLUSHED;
  end;

  rule "refill"
    slot_state[s] = FLUSHED
  ==>
  begin
    assert !slot_in_flight(s) "refill of a slot with a read in flight";
    for w : Word do
      macro[s][w] := fresh();
      latest[s][w] := fresh();
      next_value := next_value + 1;
    end;
    generation[s] := generation[s] + 1;
    slot_state[s] := LOADED;
  end;
end;

-- Clock

-- change is whether the word compared in this cycle changes, and only then
-- is it written back.
ruleset change : boolean do
  rule "cycle"
    busy()
  ==>
  var value : Value;
  var write : Entry;
  var read : Read;
  var done : boolean;
  begin
    write.valid := false;
    read.valid := false;

    -- compare stage, newer entry first
    if far.valid then
      value := far.data;
      if newer.valid & newer.slot = far.slot & newer.word = far.word then
        assert newer.generation = generation[far.slot] "stale entry used after a refill";
        value := newer.data;
      elsif older.valid & older.slot = far.slot & older.word = far.word then
        assert older.generation = generation[far.slot] "stale entry used after a refill";
        value := older.data;
      end;
      assert value = latest[far.slot][far.word] "compare misses the latest write to its word";

      -- write-back only on change
      if change then
        assert slot_state[far.slot] = RENDER | slot_state[far.slot] = ENDED
          "write to a slot after its tile_done";
        write.valid := true;
        write.slot := far.slot;
        write.word := far.word;
        write.data := fresh();
        write.generation := generation[far.slot];
        next_value := next_value + 1;
        macro[far.slot][far.word] := write.data;
        latest[far.slot][far.word] := write.data;
      end;
    end;

    -- sequencer: tile commands take no cycle, so the first read of a tile can
    -- follow the last read of the previous one directly
    while count > 0 & !quad_active & queue[0].command != QUAD do
      if queue[0].command = TILE_START then
        render_slot := queue[0].slot;
        render_tile := queue[0].tile;
      else
        assert end_count < END_DEPTH "tile end overflow";
        ends[end_count].slot := render_slot;
        ends[end_count].tile := queue[0].tile;
        ends[end_count].keep := queue[0].keep;
        end_count := end_count + 1;
      end;
      pop();
    end;
    if count > 0 & !quad_active then
      if queue[0].command = QUAD then
        quad_active := true;
        quad_kind := queue[0].kind;
        next_word := (queue[0].kind = LOWER_ROW) ? 1 : 0;
        pop();
      end;
    end;

    -- the port writes in the cycle of the far read's compare, else reads
    if !far.valid & quad_active then
      read.valid := true;
      read.slot := render_slot;
      read.word := next_word;
      read.data := macro[render_slot][next_word];
      read.tile := render_tile;
      if quad_kind = FULL_QUAD & next_word = 0 then
        next_word := 1;
      else
        quad_active := false;
        undefine quad_kind;
        undefine next_word;
      end;
    end;

    -- shift
    far := near;
    near := read;
    older := newer;
    newer := write;
    if !far.valid then
      undefine far;
      far.valid := false;
    end;
    if !near.valid then
      undefine near;
      near.valid := false;
    end;
    if !newer.valid then
      undefine newer;
      newer.valid := false;
    end;
    if !older.valid then
      undefine older;
      older.valid := false;
    end;

    -- tile_done once the tile's last write-back cycle has passed
    done := true;
    while done & end_count > 0 do
      if in_flight(ends[0].tile) then
        done := false;
      else
        if !ends[0].keep then
          slot_state[ends[0].slot] := DONE;
        end;
        for i := 0 to END_DEPTH - 2 do
          ends[i] := ends[i + 1];
        end;
        undefine ends[END_DEPTH - 1];
        end_count := end_count - 1;
      end;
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
  undefine ends;
  undefine near;
  undefine far;
  undefine newer;
  undefine older;
  undefine render_slot;
  undefine render_tile;
  undefine quad_kind;
  undefine next_word;
  undefine stream_slot;

  started := 0;
  in_tile := false;
  quads := 0;
  keep_next := false;
  count := 0;
  quad_active := false;
  end_count := 0;
  near.valid := false;
  far.valid := false;
  newer.valid := false;
  older.valid := false;

  next_value := 0;
  for s : SlotIndex do
    for w : Word do
      macro[s][w] := next_value;
      latest[s][w] := next_value;
      next_value := next_value + 1;
    end;
    slot_state[s] := LOADED;
    generation[s] := 0;
  end;
end;
