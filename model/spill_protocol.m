-- Spill protocol of the tile depth/stencil unit at two slices and two tiles

const
  SLICE_COUNT : 2;
  SLOT_COUNT : 4;
  TILE_COUNT : 2;
  TILE_LIMIT : 3;
  QUEUE_DEPTH : 3;
  END_DEPTH : TILE_LIMIT;
  LOAD_DEPTH : 2;
  PREPARED_DEPTH : 2;
  READ_DEPTH : 3;
  WRITE_DEPTH : 1;
  CLEAR_VERSION : 0;
  FIRST_VERSION : 1;
  VERSION_LIMIT : TILE_LIMIT + 1;
  RESET_LIMIT : 1;
  REMAP_LIMIT : 1;

type
  Slice : scalarset(SLICE_COUNT);
  Slot : scalarset(SLOT_COUNT);
  Tile : scalarset(TILE_COUNT);
  Version : 0..VERSION_LIMIT;

  SlotState : enum { FREE, LOADING, READY, RENDER, FLUSH_WAIT, FLUSHING };
  Translation : enum { UNTRANSLATED, WALKING, MAPPED, UNMAPPED };
  Direction : enum { FLUSH_DIRECTION, LOAD_DIRECTION };
  Command : enum { TILE_START, TILE_END };
  Phase : enum { BETWEEN, STARTING, RENDERING };
  ReadKind : enum { LOAD_READ, WALK_READ };
  InvalidateState : enum { INVALIDATE_IDLE, INVALIDATE_REQUESTED, INVALIDATE_WAITING };

  SliceMask : array [Slice] of boolean;
  Image : array [Slice] of Version;

  -- A tile start carries the tile's quads for the slice, abstracted to one
  -- write of a changed word. expected and written come from the sequential
  -- reference.
  SliceMessage : record
    command : Command;
    slot : Slot;
    tile : Tile;
    quad : boolean;
    expected : Version;
    written : Version;
  end;

  SliceState : record
    queue : array [0..QUEUE_DEPTH - 1] of SliceMessage;
    count : 0..QUEUE_DEPTH;
    render_slot : Slot;
    in_tile : boolean;
  end;

  SlotRecord : record
    state : SlotState;
    tile : Tile;
    data : Image;
    touched : SliceMask;
    issued : boolean;
    reuse : boolean;
    translation : Translation;
    before_invalidate : boolean;
  end;

  EndEntry : record
    slot : Slot;
    done : SliceMask;
    flush : boolean;
  end;

  LoadRequest : record
    tile : Tile;
    from_memory : boolean;
    translation : Translation;
    before_invalidate : boolean;
    slot : Slot;
  end;

  Walk : record
    active : boolean;
    issued : boolean;
    stale : boolean;
    tile : Tile;
  end;

  ReadEntry : record
    kind : ReadKind;
    tile : Tile;
    direction : Direction;
    sampled : boolean;
    value : Image;
    present : boolean;
    orphan : boolean;
  end;

  WriteEntry : record
    tile : Tile;
    mask : SliceMask;
    value : Image;
    landed : boolean;
    orphan : boolean;
  end;

var
  -- distributor
  phase : Phase;
  started : 0..TILE_LIMIT;
  current_tile : Tile;
  named : boolean;
  named_tile : Tile;
  named_from_memory : boolean;

  slices : array [Slice] of SliceState;

  -- spill engine
  slots : array [Slot] of SlotRecord;
  ends : array [0..END_DEPTH - 1] of EndEntry;
  end_count : 0..END_DEPTH;
  loads : array [0..LOAD_DEPTH - 1] of LoadRequest;
  load_count : 0..LOAD_DEPTH;
  prepared : array [0..PREPARED_DEPTH - 1] of Slot;
  prepared_count : 0..PREPARED_DEPTH;
  walks : array [Direction] of Walk;
  cache_valid : array [Tile] of boolean;
  cache_present : array [Tile] of boolean;
  invalidate : InvalidateState;

  -- crossings, fabric and L2
  crossing_open : boolean;
  repeat_pending : boolean;
  reads : array [0..READ_DEPTH - 1] of ReadEntry;
  read_count : 0..READ_DEPTH;
  writes : array [0..WRITE_DEPTH - 1] of WriteEntry;
  write_count : 0..WRITE_DEPTH;
  memory : array [Tile] of Image;
  page_table : array [Tile] of boolean;

  -- software and resets
  closing : boolean;
  restart : boolean;
  remaps : 0..REMAP_LIMIT;
  resets : 0..RESET_LIMIT;

  -- sequential reference
  reference_memory : array [Tile] of Image;
  reference_known : array [Tile] of SliceMask;
  reference_image : Image;
  reference_image_known : SliceMask;
  remapped : array [Tile] of boolean;
  rewritten : array [Tile] of boolean;
  freed : array [Tile] of boolean;

-- Queues

function all_room () : boolean;
begin
  return forall k : Slice do slices[k].count < QUEUE_DEPTH end;
end;

procedure send (k : Slice; command : Command);
begin
  alias message : slices[k].queue[slices[k].count] do
    message.command := command;
    message.tile := current_tile;
  end;
  slices[k].count := slices[k].count + 1;
end;

procedure pop_slice (k : Slice);
begin
  for i := 0 to QUEUE_DEPTH - 2 do
    slices[k].queue[i] := slices[k].queue[i + 1];
  end;
  undefine slices[k].queue[QUEUE_DEPTH - 1];
  slices[k].count := slices[k].count - 1;
end;

procedure pop_end ();
begin
  for i := 0 to END_DEPTH - 2 do
    ends[i] := ends[i + 1];
  end;
  undefine ends[END_DEPTH - 1];
  end_count := end_count - 1;
end;

procedure push_load (t : Tile; from_memory : boolean);
begin
  assert load_count < LOAD_DEPTH "load queue overflow";
  alias request : loads[load_count] do
    request.tile := t;
    request.from_memory := from_memory;
    if from_memory then
      request.before_invalidate := false;
      if cache_valid[t] then
        request.translation := cache_present[t] ? MAPPED : UNMAPPED;
      else
        request.translation := UNTRANSLATED;
      end;
    else
      request.translation := UNMAPPED;
    end;
  end;
  load_count := load_count + 1;
end;

procedure pop_load ();
begin
  for i := 0 to LOAD_DEPTH - 2 do
    loads[i] := loads[i + 1];
  end;
  undefine loads[LOAD_DEPTH - 1];
  load_count := load_count - 1;
end;

-- Slots whose loads have finished, in the order of their tile starts
procedure push_prepared (s : Slot);
begin
  assert prepared_count < PREPARED_DEPTH "prepared queue overflow";
  prepared[prepared_count] := s;
  prepared_count := prepared_count + 1;
end;

procedure pop_prepared ();
begin
  for i := 0 to PREPARED_DEPTH - 2 do
    if i + 1 < prepared_count then
      prepared[i] := prepared[i + 1];
    end;
  end;
  undefine prepared[PREPARED_DEPTH - 1];
  prepared_count := prepared_count - 1;
end;

procedure pop_read ();
begin
  for i := 0 to READ_DEPTH - 2 do
    reads[i] := reads[i + 1];
  end;
  undefine reads[READ_DEPTH - 1];
  read_count := read_count - 1;
end;

-- One flush runs at a time, so one write is in flight.
procedure pop_write ();
begin
  undefine writes[0];
  write_count := write_count - 1;
end;

-- Slot helpers

procedure free_slot (s : Slot);
begin
  undefine slots[s];
  slots[s].state := FREE;
end;

-- No load or clear fill may write a slot that a slice renders, and no flush
-- may read one.
procedure check_not_rendered (s : Slot);
begin
  for k : Slice do
    if slices[k].in_tile then
      assert slices[k].render_slot != s "slot is the render slot of a slice";
    end;
  end;
end;

function prepared_slot (s : Slot) : boolean;
begin
  return exists i : 0..PREPARED_DEPTH - 1 do i < prepared_count & prepared[i] = s end;
end;

-- The rendering tile is the tile of the tile start that named the load, and
-- that tile start may still wait for its grant. Loads finish in the order of
-- their tile starts, so its slot is the last one prepared.
function keep_candidate (s : Slot; t : Tile) : boolean;
begin
  if prepared_count > 0 then
    return prepared[prepared_count - 1] = s & slots[s].tile = t;
  else
    return slots[s].state = RENDER & slots[s].tile = t;
  end;
end;

-- Of two pending flushes of one tile, the later holds its newer image.
function newest_flush (s : Slot; t : Tile) : boolean;
var seen : boolean;
begin
  if !(slots[s].state = FLUSH_WAIT | slots[s].state = FLUSHING) then
    return false;
  end;
  if slots[s].tile != t then
    return false;
  end;
  seen := slots[s].state = FLUSHING;
  for i := 0 to END_DEPTH - 1 do
    if i < end_count then
      if ends[i].flush then
        if ends[i].slot = s then
          seen := true;
        elsif slots[ends[i].slot].tile = t & seen then
          return false;
        end;
      end;
    end;
  end;
  return seen;
end;

function flushing () : boolean;
begin
  return exists s : Slot do slots[s].state = FLUSHING end;
end;

function before_pending () : boolean;
begin
  return (exists s : Slot do
            (slots[s].state = RENDER | slots[s].state = FLUSH_WAIT | slots[s].state = FLUSHING)
          & (slots[s].translation = MAPPED | slots[s].translation = UNMAPPED)
          & slots[s].before_invalidate end)
       | (exists i : 0..LOAD_DEPTH - 1 do
            i < load_count & loads[i].from_memory
          & (loads[i].translation = MAPPED | loads[i].translation = UNMAPPED)
          & loads[i].before_invalidate end)
       | (exists d : Direction do walks[d].active & walks[d].stale end);
end;

function write_in_flight (t : Tile; k : Slice) : boolean;
begin
  return exists i : 0..WRITE_DEPTH - 1 do
    i < write_count & writes[i].tile = t & writes[i].mask[k] end;
end;

function access_in_flight (t : Tile) : boolean;
begin
  return (exists i : 0..WRITE_DEPTH - 1 do i < write_count & writes[i].tile = t end)
       | (exists i : 0..READ_DEPTH - 1 do
            i < read_count & reads[i].kind = LOAD_READ & reads[i].tile = t end);
end;

function quiescent () : boolean;
begin
  return (started = TILE_LIMIT | (closing & !named)) & phase = BETWEEN
       & (forall s : Slot do slots[s].state = FREE end)
       & (forall k : Slice do slices[k].count = 0 end)
       & end_count = 0 & load_count = 0 & prepared_count = 0
       & read_count = 0 & write_count = 0
       & crossing_open & invalidate = INVALIDATE_IDLE;
end;

-- Distributor

procedure begin_tile (t : Tile; from_memory : boolean);
begin
  if !named then
    push_load(t, from_memory);
  end;
  current_tile := t;
  phase := STARTING;
  started := started + 1;
  for k : Slice do
    if from_memory & page_table[t] then
      reference_image[k] := reference_memory[t][k];
      reference_image_known[k] := reference_known[t][k];
    else
      reference_image[k] := CLEAR_VERSION;
      reference_image_known[k] := true;
    end;
  end;
end;

-- After a reset or a remap the stream only finishes its pass, and after a
-- gclk reset one more pass of one tile starts.
ruleset t : Tile; from_memory : boolean do
  rule "tile start without next"
    phase = BETWEEN & started < TILE_LIMIT
    & (named -> (t = named_tile & from_memory = named_from_memory))
    & (closing -> (named | restart))
  ==>
  begin
    if closing & !named then
      restart := false;
    end;
    begin_tile(t, from_memory);
    named := false;
    undefine named_tile;
    undefine named_from_memory;
  end;
end;

ruleset t : Tile; from_memory : boolean; next : Tile; next_from_memory : boolean do
  rule "tile start with next"
    phase = BETWEEN & started < TILE_LIMIT - 1 & !closing
    & (named -> (t = named_tile & from_memory = named_from_memory))
  ==>
  begin
    begin_tile(t, from_memory);
    push_load(next, next_from_memory);
    named := true;
    named_tile := next;
    named_from_memory := next_from_memory;
  end;
end;

-- The grant waits for the tile's slot to be loaded in every slice, or kept.
function grant_possible () : boolean;
begin
  return phase = STARTING & prepared_count > 0 & all_room();
end;

procedure grant (touch : SliceMask);
var s : Slot;
begin
  s := prepared[0];
  pop_prepared();
  assert slots[s].tile = current_tile "grant of another tile's slot";
  assert slots[s].state = READY | slots[s].state = RENDER "grant of a slot not prepared";
  if slots[s].state = READY then
    slots[s].state := RENDER;
    slots[s].before_invalidate := false;
    if cache_valid[current_tile] then
      slots[s].translation := cache_present[current_tile] ? MAPPED : UNMAPPED;
    else
      slots[s].translation := UNTRANSLATED;
    end;
  end;
  for k : Slice do
    send(k, TILE_START);
    alias message : slices[k].queue[slices[k].count - 1] do
      message.slot := s;
      message.quad := touch[k];
      if touch[k] then
        if remapped[current_tile] then
          message.written := CLEAR_VERSION;
        else
          if reference_image_known[k] then
            message.expected := reference_image[k];
          end;
          message.written := started + 1;
          reference_image[k] := started + 1;
        end;
      end;
    end;
  end;
  phase := RENDERING;
end;

function touch_all () : SliceMask;
var touch : SliceMask;
begin
  for k : Slice do
    touch[k] := true;
  end;
  return touch;
end;

function touch_none () : SliceMask;
var touch : SliceMask;
begin
  for k : Slice do
    touch[k] := false;
  end;
  return touch;
end;

rule "tile start granted, quads to every slice"
  grant_possible()
==>
begin
  grant(touch_all());
end;

rule "tile start granted, no quads"
  grant_possible()
==>
begin
  grant(touch_none());
end;

ruleset k : Slice do
  rule "tile start granted, quad to one slice"
    grant_possible()
  ==>
  var touch : SliceMask;
  begin
    touch := touch_none();
    touch[k] := true;
    grant(touch);
  end;
end;

rule "tile end"
  phase = RENDERING & all_room()
==>
var render : Slot;
begin
  for k : Slice do
    send(k, TILE_END);
    undefine slices[k].queue[slices[k].count - 1].tile;
    undefine slices[k].queue[slices[k].count - 1].quad;
  end;

  -- engine: the render slot waits for every slice's tile_done
  for s : Slot do
    if slots[s].state = RENDER then
      assert isundefined(render) "two render slots";
      render := s;
    end;
  end;
  assert !isundefined(render) "tile end without a render slot";
  assert end_count < END_DEPTH "end queue overflow";
  ends[end_count].slot := render;
  for k : Slice do
    ends[end_count].done[k] := false;
  end;
  ends[end_count].flush := !prepared_slot(render);
  end_count := end_count + 1;
  if !prepared_slot(render) then
    slots[render].state := FLUSH_WAIT;
  end;

  -- reference: complete write-back to a present page
  if page_table[current_tile] then
    reference_memory[current_tile] := reference_image;
    reference_known[current_tile] := reference_image_known;
  end;
  undefine reference_image;
  undefine reference_image_known;
  undefine current_tile;
  phase := BETWEEN;
end;

-- Flush direction

function flush_write_possible (s : Slot) : boolean;
begin
  return slots[s].translation = MAPPED & !slots[s].issued
       & (exists k : Slice do slots[s].touched[k] end)
       & crossing_open & write_count < WRITE_DEPTH;
end;

procedure issue_flush_write (s : Slot);
begin
  check_not_rendered(s);
  assert !freed[slots[s].tile] "flush to a freed page";
  alias entry : writes[write_count] do
    entry.tile := slots[s].tile;
    entry.mask := slots[s].touched;
    for k : Slice do
      if slots[s].touched[k] then
        entry.value[k] := slots[s].data[k];
      end;
    end;
    entry.landed := false;
    entry.orphan := false;
  end;
  write_count := write_count + 1;
  slots[s].issued := true;
end;

-- A reserved slot becomes the named tile's loaded slot only at the last write
-- response, because an fclk reset repeats the flush from it.
procedure complete_flush (s : Slot);
begin
  if slots[s].reuse then
    assert load_count > 0 & loads[0].slot = s "reuse without a load request";
    slots[s].state := READY;
    for k : Slice do
      slots[s].touched[k] := false;
    end;
    undefine slots[s].issued;
    undefine slots[s].translation;
    undefine slots[s].before_invalidate;
    slots[s].reuse := false;
    push_prepared(s);
    pop_load();
  else
    free_slot(s);
  end;
end;

-- Flushes start in the order of their tile ends, one at a time, once every
-- slice has reported tile_done.
procedure advance_flushes ();
var moving : boolean;
begin
  moving := true;
  while moving do
    moving := false;
    for r : Slot do
      if slots[r].state = FLUSHING then
        if slots[r].translation = UNMAPPED
         | (slots[r].translation = MAPPED & forall k : Slice do !slots[r].touched[k] end) then
          complete_flush(r);
          moving := true;
        elsif flush_write_possible(r) then
          issue_flush_write(r);
        end;
      end;
    end;
    if end_count > 0 then
      if forall k : Slice do ends[0].done[k] end then
        if !ends[0].flush then
          pop_end();
          moving := true;
        elsif !flushing() then
          assert slots[ends[0].slot].state = FLUSH_WAIT "flush of a slot not waiting";
          slots[ends[0].slot].state := FLUSHING;
          slots[ends[0].slot].issued := false;
          pop_end();
          moving := true;
        end;
      end;
    end;
  end;
end;

-- Slices

ruleset k : Slice do
  rule "slice takes command"
    slices[k].count > 0
  ==>
  var message : SliceMessage;
  var found : boolean;
  begin
    message := slices[k].queue[0];
    pop_slice(k);
    switch message.command
    case TILE_START:
      assert slots[message.slot].state = RENDER | slots[message.slot].state = FLUSH_WAIT
        "tile start to a slot that is not rendering";
      assert slots[message.slot].tile = message.tile "tile start to another tile's slot";
      slices[k].render_slot := message.slot;
      slices[k].in_tile := true;
      if message.quad then
        alias slot : slots[message.slot] do
          if !isundefined(message.expected) & !remapped[message.tile] then
            assert !isundefined(slot.data[k]) "render of a slot that was never loaded";
            assert slot.data[k] = message.expected "render starts from a stale image";
          end;
          slot.data[k] := message.written;
          slot.touched[k] := true;
        end;
      end;
    case TILE_END:
      assert slices[k].in_tile "tile end outside a tile";
      slices[k].in_tile := false;
      found := false;
      for i := 0 to END_DEPTH - 1 do
        if !found & i < end_count then
          if !ends[i].done[k] then
            assert ends[i].slot = slices[k].render_slot "tile_done for another slot";
            ends[i].done[k] := true;
            found := true;
          end;
        end;
      end;
      assert found "tile_done without an ended tile";
      undefine slices[k].render_slot;
      advance_flushes();
    end;
  end;
end;

-- Translations

function walk_possible (d : Direction) : boolean;
begin
  return !walks[d].active & crossing_open & read_count < READ_DEPTH;
end;

procedure issue_walk (d : Direction);
begin
  alias entry : reads[read_count] do
    entry.kind := WALK_READ;
    entry.tile := walks[d].tile;
    entry.direction := d;
    entry.sampled := false;
    entry.orphan := false;
  end;
  read_count := read_count + 1;
  walks[d].issued := true;
end;

procedure start_walk (d : Direction; t : Tile);
begin
  walks[d].active := true;
  walks[d].stale := false;
  walks[d].tile := t;
  issue_walk(d);
end;

ruleset s : Slot do
  rule "flush translation"
    (slots[s].state = RENDER | slots[s].state = FLUSH_WAIT | slots[s].state = FLUSHING)
    & slots[s].translation = UNTRANSLATED
    & (cache_valid[slots[s].tile] | walk_possible(FLUSH_DIRECTION))
  ==>
  begin
    if cache_valid[slots[s].tile] then
      slots[s].translation := cache_present[slots[s].tile] ? MAPPED : UNMAPPED;
      slots[s].before_invalidate := false;
    else
      start_walk(FLUSH_DIRECTION, slots[s].tile);
      slots[s].translation := WALKING;
    end;
    advance_flushes();
  end;
end;

ruleset i : 0..LOAD_DEPTH - 1 do
  rule "load translation"
    i < load_count & loads[i].translation = UNTRANSLATED
    & (cache_valid[loads[i].tile] | walk_possible(LOAD_DIRECTION))
  ==>
  begin
    if cache_valid[loads[i].tile] then
      loads[i].translation := cache_present[loads[i].tile] ? MAPPED : UNMAPPED;
      loads[i].before_invalidate := false;
    else
      start_walk(LOAD_DIRECTION, loads[i].tile);
      loads[i].translation := WALKING;
    end;
  end;
end;

ruleset d : Direction do
  rule "walk repeat"
    walks[d].active & !walks[d].issued & crossing_open & read_count < READ_DEPTH
  ==>
  begin
    issue_walk(d);
  end;
end;

-- Load direction

function load_decidable () : boolean;
begin
  return load_count > 0
       & isundefined(loads[0].slot)
       & (loads[0].translation = MAPPED | loads[0].translation = UNMAPPED);
end;

function load_read_possible () : boolean;
begin
  return crossing_open & read_count < READ_DEPTH;
end;

procedure issue_load_read (s : Slot);
begin
  assert !freed[slots[s].tile] "load from a freed page";
  alias entry : reads[read_count] do
    entry.kind := LOAD_READ;
    entry.tile := slots[s].tile;
    entry.sampled := false;
    entry.orphan := false;
  end;
  read_count := read_count + 1;
  slots[s].issued := true;
end;

-- The rendering tile keeps its slot. A pending or running flush of the tile
-- becomes the load after its last write response. Otherwise a free slot is
-- read from L2 or filled with the clear value.
ruleset s : Slot do
  rule "load keeps render slot"
    load_decidable() & loads[0].translation = MAPPED & keep_candidate(s, loads[0].tile)
  ==>
  begin
    push_prepared(s);
    pop_load();
  end;

  rule "load reuses flush slot"
    load_decidable() & loads[0].translation = MAPPED
    & !(exists r : Slot do keep_candidate(r, loads[0].tile) end)
    & newest_flush(s, loads[0].tile)
  ==>
  begin
    assert !slots[s].reuse "flush slot reserved twice";
    slots[s].reuse := true;
    loads[0].slot := s;
  end;

  rule "load from memory"
    load_decidable() & loads[0].translation = MAPPED
    & !(exists r : Slot do keep_candidate(r, loads[0].tile) end)
    & !(exists r : Slot do newest_flush(r, loads[0].tile) end)
    & slots[s].state = FREE
  ==>
  begin
    check_not_rendered(s);
    slots[s].state := LOADING;
    slots[s].tile := loads[0].tile;
    for k : Slice do
      slots[s].touched[k] := false;
    end;
    slots[s].issued := false;
    slots[s].reuse := false;
    loads[0].slot := s;
    if load_read_possible() then
      issue_load_read(s);
    end;
  end;

  rule "load clear fill"
    load_decidable() & loads[0].translation = UNMAPPED & slots[s].state = FREE
  ==>
  begin
    check_not_rendered(s);
    slots[s].state := READY;
    slots[s].tile := loads[0].tile;
    for k : Slice do
      slots[s].data[k] := CLEAR_VERSION;
      slots[s].touched[k] := true;
    end;
    slots[s].reuse := false;
    push_prepared(s);
    pop_load();
  end;

  rule "load read repeat"
    slots[s].state = LOADING & !slots[s].issued & load_read_possible()
  ==>
  begin
    issue_load_read(s);
  end;
end;

-- Read channel

procedure sample (i : 0..READ_DEPTH - 1);
begin
  alias entry : reads[i] do
    if entry.kind = LOAD_READ then
      entry.value := memory[entry.tile];
    else
      entry.present := page_table[entry.tile];
    end;
    entry.sampled := true;
  end;
end;

-- A read returns what its address held at some time after its issue. Memory
-- changes only when a write lands, so an early sample is explored only while
-- a write to the same tile has yet to land. A walk's early sample is taken at
-- the rewrite.
ruleset i : 0..READ_DEPTH - 1 do
  rule "read samples early"
    i < read_count & !reads[i].orphan & !reads[i].sampled & reads[i].kind = LOAD_READ
    & exists j : 0..WRITE_DEPTH - 1 do
        j < write_count & !writes[j].landed & writes[j].tile = reads[i].tile end
  ==>
  begin
    sample(i);
  end;
end;

rule "read data returns"
  read_count > 0
==>
var entry : ReadEntry;
var found : boolean;
begin
  if !reads[0].orphan & !reads[0].sampled then
    sample(0);
  end;
  entry := reads[0];
  pop_read();
  if !entry.orphan then
    if entry.kind = LOAD_READ then
      found := false;
      for s : Slot do
        if slots[s].state = LOADING then
          if slots[s].tile = entry.tile & slots[s].issued then
            assert !found "two loads of one tile";
            found := true;
            check_not_rendered(s);
            assert load_count > 0 "load without a request";
            assert loads[0].slot = s "load completes out of order";
            slots[s].data := entry.value;
            slots[s].state := READY;
            undefine slots[s].issued;
            push_prepared(s);
            pop_load();
          end;
        end;
      end;
      assert found "read data without a load";
    else
      alias walk : walks[entry.direction] do
        assert walk.active & walk.issued & walk.tile = entry.tile "walk data without a walk";
        if !walk.stale then
          cache_valid[entry.tile] := true;
          cache_present[entry.tile] := entry.present;
        end;
        found := false;
        if entry.direction = FLUSH_DIRECTION then
          for s : Slot do
            if slots[s].state != FREE then
              if !isundefined(slots[s].translation) then
                if slots[s].translation = WALKING then
                  assert !found "two flush translations walking";
                  found := true;
                  slots[s].translation := entry.present ? MAPPED : UNMAPPED;
                  slots[s].before_invalidate := walk.stale;
                end;
              end;
            end;
          end;
        else
          for i := 0 to LOAD_DEPTH - 1 do
            if i < load_count then
              if loads[i].translation = WALKING then
                assert !found "two load translations walking";
                found := true;
                loads[i].translation := entry.present ? MAPPED : UNMAPPED;
                loads[i].before_invalidate := walk.stale;
              end;
            end;
          end;
        end;
        assert found "walk data without a translation";
        undefine walk;
        walk.active := false;
      end;
      advance_flushes();
    end;
  end;
end;

-- Flush write channel

ruleset s : Slot do
  rule "flush write repeat"
    slots[s].state = FLUSHING & flush_write_possible(s)
  ==>
  begin
    issue_flush_write(s);
  end;
end;

ruleset i : 0..WRITE_DEPTH - 1 do
  rule "write reaches memory"
    i < write_count & !writes[i].landed
  ==>
  begin
    assert !freed[writes[i].tile] "write lands in a freed page";

    -- the old page of a remapped tile is not tracked
    if !remapped[writes[i].tile] then
      for k : Slice do
        if writes[i].mask[k] then
          memory[writes[i].tile][k] := writes[i].value[k];
        end;
      end;
    end;
    writes[i].landed := true;
  end;
end;

rule "write response"
  write_count > 0 & writes[0].landed
==>
var entry : WriteEntry;
var found : boolean;
begin
  entry := writes[0];
  pop_write();
  if !entry.orphan then
    found := false;
    for s : Slot do
      if slots[s].state = FLUSHING then
        assert slots[s].tile = entry.tile & slots[s].issued "write response for another flush";
        found := true;
        slots[s].issued := false;
        for k : Slice do
          slots[s].touched[k] := false;
        end;
      end;
    end;
    assert found "write response without a flush";
    advance_flushes();
  end;
end;

-- Page table and invalidate

-- Images of a remapped tile are not checked any more, so they collapse to
-- one value each to keep the state space small.
procedure forget_images (t : Tile);
begin
  for k : Slice do
    memory[t][k] := FIRST_VERSION;
    reference_memory[t][k] := FIRST_VERSION;
    reference_known[t][k] := true;
  end;
  for s : Slot do
    if slots[s].state != FREE then
      if slots[s].tile = t then
        for k : Slice do
          if !isundefined(slots[s].data[k]) then
            slots[s].data[k] := CLEAR_VERSION;
          end;
        end;
      end;
    end;
  end;
  for i := 0 to READ_DEPTH - 1 do
    if i < read_count then
      if !reads[i].orphan & reads[i].kind = LOAD_READ & reads[i].tile = t & reads[i].sampled then
        reads[i].value := memory[t];
      end;
    end;
  end;
  for i := 0 to WRITE_DEPTH - 1 do
    if i < write_count then
      if writes[i].tile = t then
        for k : Slice do
          if writes[i].mask[k] then
            writes[i].value[k] := CLEAR_VERSION;
          end;
        end;
      end;
    end;
  end;
  for k : Slice do
    for i := 0 to QUEUE_DEPTH - 1 do
      if i < slices[k].count then
        if slices[k].queue[i].command = TILE_START & slices[k].queue[i].tile = t
         & slices[k].queue[i].quad then
          undefine slices[k].queue[i].expected;
          slices[k].queue[i].written := CLEAR_VERSION;
        end;
      end;
    end;
  end;
  if phase != BETWEEN then
    if current_tile = t then
      for k : Slice do
        reference_image[k] := CLEAR_VERSION;
        reference_image_known[k] := true;
      end;
    end;
  end;
end;

-- Software rewrites an entry while it is being walked and writes the
-- invalidate, which reaches gclk later. Walks in flight have read the old
-- entry or will read the new. A gclk reset may follow a rewrite, and the
-- other orders are left out.
ruleset t : Tile; early : boolean do
  rule "page table rewrite"
    remaps < REMAP_LIMIT & resets = 0 & page_table[t] & invalidate = INVALIDATE_IDLE
    & exists d : Direction do walks[d].active & walks[d].tile = t end
  ==>
  begin
    if early then
      for i := 0 to READ_DEPTH - 1 do
        if i < read_count then
          if !reads[i].orphan & reads[i].kind = WALK_READ & reads[i].tile = t then
            sample(i);
          end;
        end;
      end;
    end;
    page_table[t] := false;
    remapped[t] := true;
    rewritten[t] := true;
    invalidate := INVALIDATE_REQUESTED;
    remaps := remaps + 1;
    closing := true;
    forget_images(t);
  end;
end;

rule "invalidate accepted"
  invalidate = INVALIDATE_REQUESTED
==>
begin
  for t : Tile do
    cache_valid[t] := false;
    undefine cache_present[t];
    rewritten[t] := false;
  end;
  for d : Direction do
    if walks[d].active then
      walks[d].stale := true;
    end;
  end;

  -- translations not yet used by a transfer are walked again
  for s : Slot do
    if slots[s].state = RENDER | slots[s].state = FLUSH_WAIT then
      if slots[s].translation = MAPPED | slots[s].translation = UNMAPPED then
        slots[s].translation := UNTRANSLATED;
        slots[s].before_invalidate := false;
      end;
    elsif slots[s].state = FLUSHING then
      if slots[s].translation = MAPPED | slots[s].translation = UNMAPPED then
        slots[s].before_invalidate := true;
      end;
    end;
  end;
  for i := 0 to LOAD_DEPTH - 1 do
    if i < load_count then
      if loads[i].from_memory & (loads[i].translation = MAPPED | loads[i].translation = UNMAPPED) then
        if isundefined(loads[i].slot) then
          loads[i].translation := UNTRANSLATED;
          loads[i].before_invalidate := false;
        elsif slots[loads[i].slot].state = LOADING then
          loads[i].before_invalidate := true;
        end;
      end;
    end;
  end;
  invalidate := INVALIDATE_WAITING;
end;

-- After a gclk reset the fclk side may still hold bursts to the old page, so
-- the acknowledge also waits for the crossings to reopen.
rule "invalidate acknowledged"
  invalidate = INVALIDATE_WAITING & !before_pending() & crossing_open
==>
begin
  for t : Tile do
    if remapped[t] then
      assert !access_in_flight(t) "invalidate acknowledged with an access to the old page";
      freed[t] := true;
    end;
  end;
  invalidate := INVALIDATE_IDLE;
end;

-- Resets

-- gclk alone: the unit's tiles are abandoned, and L2 of every tile whose
-- write-back had not finished is undefined from here on.
rule "gclk reset"
  resets < RESET_LIMIT & (read_count > 0 | write_count > 0)
==>
begin
  for t : Tile do
    for k : Slice do
      if memory[t][k] != reference_memory[t][k] | write_in_flight(t, k) then
        reference_known[t][k] := false;
      end;
    end;
  end;

  phase := BETWEEN;
  undefine current_tile;
  named := false;
  undefine named_tile;
  undefine named_from_memory;
  undefine reference_image;
  undefine reference_image_known;

  for k : Slice do
    undefine slices[k];
    slices[k].count := 0;
    slices[k].in_tile := false;
  end;
  for s : Slot do
    free_slot(s);
  end;
  undefine ends;
  end_count := 0;
  undefine loads;
  load_count := 0;
  undefine prepared;
  prepared_count := 0;
  for d : Direction do
    undefine walks[d];
    walks[d].active := false;
  end;
  for t : Tile do
    cache_valid[t] := false;
    undefine cache_present[t];
  end;
  if invalidate = INVALIDATE_WAITING then
    invalidate := INVALIDATE_REQUESTED;
  end;

  -- fclk side finishes its bursts and discards their responses
  for i := 0 to READ_DEPTH - 1 do
    if i < read_count then
      reads[i].orphan := true;
      undefine reads[i].sampled;
      undefine reads[i].value;
      undefine reads[i].present;
    end;
  end;
  for i := 0 to WRITE_DEPTH - 1 do
    if i < write_count then
      writes[i].orphan := true;
    end;
  end;
  crossing_open := false;
  repeat_pending := false;
  resets := resets + 1;
  closing := true;
  restart := true;
end;

-- fclk alone: AXI transactions are abandoned with the fabric.
rule "fclk reset"
  resets < RESET_LIMIT & remaps = 0
  & (write_count > 0 | exists i : 0..READ_DEPTH - 1 do i < read_count & reads[i].kind = LOAD_READ end)
==>
begin
  undefine reads;
  read_count := 0;
  undefine writes;
  write_count := 0;
  crossing_open := false;
  repeat_pending := true;
  resets := resets + 1;
  closing := true;
end;

-- Transfers interrupted by an fclk reset are repeated from their start.
rule "crossings reopen"
  !crossing_open & read_count = 0 & write_count = 0
==>
begin
  if repeat_pending then
    for s : Slot do
      if slots[s].state = LOADING | slots[s].state = FLUSHING then
        slots[s].issued := false;
      end;
    end;
    for d : Direction do
      if walks[d].active then
        walks[d].issued := false;
      end;
    end;
  end;
  repeat_pending := false;
  crossing_open := true;
end;

-- Every rule but this one consumes bounded work, so the state graph has no
-- cycle and a stuck state away from here is a deadlock.
rule "finished"
  quiescent()
==>
begin
end;

-- Start

-- One page is present, the other present or not.
ruleset second_present : boolean do
  startstate
  var first : boolean;
  begin
    undefine current_tile;
    undefine named_tile;
    undefine named_from_memory;
      undefine reference_image;
    undefine reference_image_known;
    undefine slices;
    undefine slots;
    undefine ends;
    undefine loads;
    undefine prepared;
    undefine walks;
    undefine cache_present;
    undefine reads;
    undefine writes;

    phase := BETWEEN;
    started := 0;
    named := false;
    for k : Slice do
      slices[k].count := 0;
      slices[k].in_tile := false;
    end;
    for s : Slot do
      slots[s].state := FREE;
    end;
    end_count := 0;
    load_count := 0;
    prepared_count := 0;
    for d : Direction do
      walks[d].active := false;
    end;
    invalidate := INVALIDATE_IDLE;
    crossing_open := true;
    repeat_pending := false;
    read_count := 0;
    write_count := 0;
    closing := false;
    restart := false;
    remaps := 0;
    resets := 0;

    first := true;
    for t : Tile do
      cache_valid[t] := false;
      page_table[t] := first | second_present;
      first := false;
      remapped[t] := false;
      rewritten[t] := false;
      freed[t] := false;
      for k : Slice do
        memory[t][k] := FIRST_VERSION;
        reference_memory[t][k] := FIRST_VERSION;
        reference_known[t][k] := true;
      end;
    end;
  end;
end;

-- Properties

invariant "one render slot"
  forall r : Slot do forall s : Slot do
    (slots[r].state = RENDER & slots[s].state = RENDER) -> r = s end end;

invariant "one flushing slot"
  forall r : Slot do forall s : Slot do
    (slots[r].state = FLUSHING & slots[s].state = FLUSHING) -> r = s end end;

invariant "slices render only rendering slots"
  forall k : Slice do
    slices[k].in_tile ->
      (slots[slices[k].render_slot].state = RENDER | slots[slices[k].render_slot].state = FLUSH_WAIT)
  end;

invariant "cache holds no stale entry after an invalidate"
  forall t : Tile do
    (cache_valid[t] & !rewritten[t]) -> cache_present[t] = page_table[t]
  end;

invariant "L2 ends with the last flushed image"
  quiescent() ->
    forall t : Tile do forall k : Slice do
      (reference_known[t][k] & !remapped[t]) -> memory[t][k] = reference_memory[t][k]
    end end;
