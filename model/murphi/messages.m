-- Slot and ID message model

const
  SLOTS: 2;
  IDS: 3;
  BANKS: 4;
  DESTS: 3;
  DEGREE_MAX: 2;
  LOOKUP_DEPTH: 2;
  TILE_DEPTH: 2;

  -- 0 is the design. 1 decrements on a row's first beat, 2 keeps the
  -- first-touch bits at allocation, 3 lets a retired slot be allocated
  -- before its eviction reads have passed the lookup.
  FAULT: 0;

type
  Slot: scalarset(SLOTS);
  Id: scalarset(IDS);
  Bank: 0 .. BANKS - 1;
  BankCount: 0 .. BANKS;
  Dest: 0 .. DESTS - 1;
  DestCount: 0 .. DESTS;
  Degree: 0 .. DEGREE_MAX;
  Edge: 0 .. DESTS * DEGREE_MAX - 1;

  SlotState: enum { FREE, ACTIVE, RETIRED };

  SlotEntry: record
    state: SlotState;
    dest: Dest;
    count: Degree;
    evicted: BankCount;
  end;

  -- An edge stands for its weight in the tag and for its feature row in the
  -- data, so a beat whose tag and data name different edges is misrouted.
  Tag: record
    slot: Slot;
    edge: Edge;
  end;

  OpenBurst: record
    valid: boolean;
    slot: Slot;
    edge: Edge;
  end;

  TopId: record
    expect: boolean;
    beat: Bank;
  end;

  MemoryRead: record
    pending: boolean;
    sent: Bank;
    edge: Edge;
  end;

  LookupKind: enum { LK_BEAT, LK_EVICT };

  LookupMessage: record
    kind: LookupKind;
    id: Id;
    bank: Bank;
    last: boolean;
    edge: Edge;
    slot: Slot;
    dest: Dest;
  end;

  TileKind: enum { TL_FEATURE, TL_EVICT };

  TileMessage: record
    kind: TileKind;
    slot: Slot;
    bank: Bank;
    first: boolean;
    edge: Edge;
    dest: Dest;
  end;

  Retire: record
    slot: Slot;
    dest: Dest;
  end;

  -- A bank word holds the set of rows added since its last store. Stale
  -- marks contents left from an earlier owner or from reset.
  Word: record
    stale: boolean;
    rows: array [Edge] of boolean;
  end;

var
  -- row walker and edge fetch
  walk_dest: DestCount;
  degree: array [Dest] of Degree;
  dest_slot: array [Dest] of Slot;
  fetch_dest: DestCount;
  fetch_edge: Degree;

  -- slot manager
  slot_table: array [Slot] of SlotEntry;
  first_touch: array [Slot] of array [Bank] of boolean;

  -- read issue and lookup
  id_busy: array [Id] of boolean;
  tag_table: array [Id] of Tag;
  open_burst: array [Id] of OpenBurst;

  -- controller
  memory: array [Id] of MemoryRead;

  -- top: per-ID beat count, evictor
  top_id: array [Id] of TopId;
  retire_queue: array [0 .. SLOTS - 1] of Retire;
  retire_count: 0 .. SLOTS;
  evict_bank: BankCount;
  evict_results: array [Dest] of BankCount;
  written: array [Dest] of boolean;

  -- beat pipeline
  lookup_queue: array [0 .. LOOKUP_DEPTH - 1] of LookupMessage;
  lookup_count: 0 .. LOOKUP_DEPTH;
  tile_queue: array [0 .. TILE_DEPTH - 1] of TileMessage;
  tile_count: 0 .. TILE_DEPTH;

  -- accumulator banks
  banks: array [Slot] of array [Bank] of Word;

function EdgeDest(e: Edge): Dest;
begin
  return e / DEGREE_MAX;
end;

procedure ClearWord(var w: Word);
begin
  w.stale := true;
  for e: Edge do
    w.rows[e] := false;
  end;
end;

procedure PushLookup(m: LookupMessage);
begin
  assert lookup_count < LOOKUP_DEPTH "lookup queue overflow";
  lookup_queue[lookup_count] := m;
  lookup_count := lookup_count + 1;
end;

procedure PopLookup();
begin
  for i := 0 to LOOKUP_DEPTH - 2 do
    lookup_queue[i] := lookup_queue[i + 1];
  end;
  undefine lookup_queue[LOOKUP_DEPTH - 1];
  lookup_count := lookup_count - 1;
end;

procedure PushTile(m: TileMessage);
begin
  assert tile_count < TILE_DEPTH "tile queue overflow";
  tile_queue[tile_count] := m;
  tile_count := tile_count + 1;
end;

procedure PopTile();
begin
  for i := 0 to TILE_DEPTH - 2 do
    tile_queue[i] := tile_queue[i + 1];
  end;
  undefine tile_queue[TILE_DEPTH - 1];
  tile_count := tile_count - 1;
end;

procedure PushRetire(s: Slot);
begin
  for k := 0 to SLOTS - 1 do
    if k < retire_count & retire_queue[k].slot = s then
      error "slot retires again before its eviction reads are sent";
    end;
  end;
  if retire_count = SLOTS then
    error "retire with every slot already queued for eviction";
  end;
  retire_queue[retire_count].slot := s;
  retire_queue[retire_count].dest := slot_table[s].dest;
  retire_count := retire_count + 1;
end;

procedure PopRetire();
begin
  for i := 0 to SLOTS - 2 do
    retire_queue[i] := retire_queue[i + 1];
  end;
  undefine retire_queue[SLOTS - 1];
  retire_count := retire_count - 1;
end;

procedure FreeSlot(s: Slot);
begin
  slot_table[s].state := FREE;
  undefine slot_table[s].dest;
  undefine slot_table[s].count;
  undefine slot_table[s].evicted;
end;

procedure StartJob();
begin
  walk_dest := 0;
  fetch_dest := 0;
  fetch_edge := 0;
  for d: Dest do
    undefine degree[d];
    undefine dest_slot[d];
    evict_results[d] := 0;
    written[d] := false;
  end;
end;

startstate "reset"
begin
  StartJob();
  for s: Slot do
    FreeSlot(s);
    for b: Bank do
      first_touch[s][b] := false;
      ClearWord(banks[s][b]);
    end;
  end;
  for i: Id do
    id_busy[i] := false;
    undefine tag_table[i];
    open_burst[i].valid := false;
    undefine open_burst[i].slot;
    undefine open_burst[i].edge;
    memory[i].pending := false;
    undefine memory[i].sent;
    undefine memory[i].edge;
    top_id[i].expect := false;
    undefine top_id[i].beat;
  end;
  undefine retire_queue;
  retire_count := 0;
  evict_bank := 0;
  undefine lookup_queue;
  lookup_count := 0;
  undefine tile_queue;
  tile_count := 0;
end;

-- Row walker: allocate the next destination
ruleset s: Slot; d: Degree do
  rule "allocate"
    walk_dest < DESTS &
    (slot_table[s].state = FREE | (FAULT = 3 & slot_table[s].state = RETIRED))
  ==>
  begin
    slot_table[s].state := ACTIVE;
    slot_table[s].dest := walk_dest;
    slot_table[s].count := d;
    slot_table[s].evicted := 0;
    if FAULT != 2 then
      for b: Bank do
        first_touch[s][b] := false;
      end;
    end;
    degree[walk_dest] := d;
    dest_slot[walk_dest] := s;
    walk_dest := walk_dest + 1;

    -- retire a destination without edges at once
    if d = 0 then
      slot_table[s].state := RETIRED;
      PushRetire(s);
    end;
  end;
end;

-- Edge fetch: step to the next destination
rule "next destination"
  fetch_dest < walk_dest & fetch_edge = degree[fetch_dest]
==>
begin
  undefine dest_slot[fetch_dest];
  fetch_dest := fetch_dest + 1;
  fetch_edge := 0;
end;

-- Read issue: allocate an ID, write the tag, send AR
ruleset i: Id do
  rule "issue read"
    fetch_dest < walk_dest & fetch_edge < degree[fetch_dest] & !id_busy[i]
  ==>
  var e: Edge;
  begin
    e := fetch_dest * DEGREE_MAX + fetch_edge;
    id_busy[i] := true;
    tag_table[i].slot := dest_slot[fetch_dest];
    tag_table[i].edge := e;
    fetch_edge := fetch_edge + 1;

    -- top marks the ID at AR time
    if top_id[i].expect then
      error "AR on an ID whose burst has not ended at the top";
    end;
    top_id[i].expect := true;
    top_id[i].beat := 0;

    -- controller takes the AR
    if memory[i].pending then
      error "AR on an ID that is still outstanding";
    end;
    memory[i].pending := true;
    memory[i].sent := 0;
    memory[i].edge := e;
  end;
end;

-- Controller returns a beat on R, in any order across IDs
ruleset i: Id do
  rule "R beat"
    memory[i].pending & lookup_count < LOOKUP_DEPTH
  ==>
  var m: LookupMessage;
  var last: boolean;
  begin
    last := memory[i].sent = BANKS - 1;

    -- scheduler counts beats per ID
    if !top_id[i].expect then
      error "R beat on an ID that the top does not expect";
    end;
    if top_id[i].beat != memory[i].sent then
      error "beat count at the top disagrees with the burst";
    end;
    undefine m;
    m.kind := LK_BEAT;
    m.id := i;
    m.bank := top_id[i].beat;
    m.last := last;
    m.edge := memory[i].edge;
    PushLookup(m);

    if last then
      top_id[i].expect := false;
      undefine top_id[i].beat;
      memory[i].pending := false;
      undefine memory[i].sent;
      undefine memory[i].edge;
    else
      top_id[i].beat := top_id[i].beat + 1;
      memory[i].sent := memory[i].sent + 1;
    end;
  end;
end;

-- Evictor sends the next eviction read into the scheduler
rule "eviction read"
  retire_count > 0 & evict_bank < BANKS & lookup_count < LOOKUP_DEPTH
==>
var m: LookupMessage;
begin
  undefine m;
  m.kind := LK_EVICT;
  m.slot := retire_queue[0].slot;
  m.dest := retire_queue[0].dest;
  m.bank := evict_bank;
  PushLookup(m);
  if evict_bank = BANKS - 1 then
    evict_bank := 0;
    PopRetire();
  else
    evict_bank := evict_bank + 1;
  end;
end;

-- Gather lookup of a feature beat
rule "lookup beat"
  lookup_count > 0 & lookup_queue[0].kind = LK_BEAT & tile_count < TILE_DEPTH
==>
var m: LookupMessage;
var t: TileMessage;
var s: Slot;
var decrement: boolean;
begin
  m := lookup_queue[0];
  PopLookup();

  -- read the tag on the first beat, keep it for the others
  if m.bank = 0 then
    if !id_busy[m.id] then
      error "first beat on an ID that read issue does not own";
    end;
    if open_burst[m.id].valid then
      error "first beat on an ID whose burst is open";
    end;
    open_burst[m.id].valid := true;
    open_burst[m.id].slot := tag_table[m.id].slot;
    open_burst[m.id].edge := tag_table[m.id].edge;
  elsif !open_burst[m.id].valid then
    error "later beat on an ID without an open burst";
  end;
  s := open_burst[m.id].slot;
  if open_burst[m.id].edge != m.edge then
    error "tag and data of a beat name different edges";
  end;
  if slot_table[s].state != ACTIVE then
    error "feature beat for a slot that is not active";
  end;

  -- first-touch bits in lookup order
  undefine t;
  t.kind := TL_FEATURE;
  t.slot := s;
  t.bank := m.bank;
  t.first := !first_touch[s][m.bank];
  t.edge := m.edge;
  first_touch[s][m.bank] := true;
  PushTile(t);

  -- edges outstanding
  if FAULT = 1 then
    decrement := m.bank = 0;
  else
    decrement := m.last;
  end;
  if decrement then
    if slot_table[s].count = 0 then
      error "row ends on a slot with no edges outstanding";
    end;
    slot_table[s].count := slot_table[s].count - 1;
    if slot_table[s].count = 0 then
      slot_table[s].state := RETIRED;
      PushRetire(s);
    end;
  end;

  -- burst ends: release the ID
  if m.last then
    open_burst[m.id].valid := false;
    undefine open_burst[m.id].slot;
    undefine open_burst[m.id].edge;
    id_busy[m.id] := false;
    undefine tag_table[m.id];
  end;
end;

-- Gather lookup of an eviction read
rule "lookup eviction"
  lookup_count > 0 & lookup_queue[0].kind = LK_EVICT & tile_count < TILE_DEPTH
==>
var m: LookupMessage;
var t: TileMessage;
begin
  m := lookup_queue[0];
  PopLookup();

  if slot_table[m.slot].state != RETIRED | slot_table[m.slot].dest != m.dest then
    error "eviction read for a slot that has not retired";
  end;
  if slot_table[m.slot].evicted != m.bank then
    error "eviction reads out of bank order";
  end;

  undefine t;
  t.kind := TL_EVICT;
  t.slot := m.slot;
  t.bank := m.bank;
  t.first := !first_touch[m.slot][m.bank];
  t.dest := m.dest;
  PushTile(t);

  -- bank 3 passed: the slot goes back to the free list
  if m.bank = BANKS - 1 then
    FreeSlot(m.slot);
  else
    slot_table[m.slot].evicted := slot_table[m.slot].evicted + 1;
  end;
end;

-- Tile: bank write of a feature beat
rule "bank write"
  tile_count > 0 & tile_queue[0].kind = TL_FEATURE
==>
var t: TileMessage;
begin
  t := tile_queue[0];
  PopTile();

  if slot_table[t.slot].state = FREE | slot_table[t.slot].dest != EdgeDest(t.edge) then
    error "bank write for a slot that its destination no longer owns";
  end;

  alias w: banks[t.slot][t.bank] do
    if t.first then
      ClearWord(w);
      w.stale := false;
    elsif w.rows[t.edge] then
      error "row added twice";
    end;
    w.rows[t.edge] := true;
  end;
end;

-- Tile: eviction read, result to the write queue
rule "bank eviction"
  tile_count > 0 & tile_queue[0].kind = TL_EVICT
==>
var t: TileMessage;
var d: Dest;
begin
  t := tile_queue[0];
  PopTile();
  d := t.dest;

  -- an untouched word is evicted as zero
  alias w: banks[t.slot][t.bank] do
    for e: Edge do
      if t.first then
        if EdgeDest(e) = d & e - d * DEGREE_MAX < degree[d] then
          error "untouched word evicted for a destination with edges";
        end;
      else
        if w.stale then
          error "evicted word holds contents of an earlier owner";
        end;
        if w.rows[e] != (EdgeDest(e) = d & e - d * DEGREE_MAX < degree[d]) then
          error "evicted word does not hold exactly its own rows";
        end;
      end;
    end;
    ClearWord(w);
  end;

  -- write queue: four words make the row
  if written[d] | evict_results[d] = BANKS then
    error "eviction result for a destination already written";
  end;
  evict_results[d] := evict_results[d] + 1;
  if evict_results[d] = BANKS then
    written[d] := true;
  end;
end;

-- Job ends after every destination is written
rule "next job"
  walk_dest = DESTS & forall d: Dest do written[d] endforall
==>
begin
  assert retire_count = 0 & lookup_count = 0 & tile_count = 0 "job ends with traffic in flight";
  assert forall s: Slot do slot_table[s].state = FREE endforall "job ends with a slot in use";
  assert forall i: Id do !id_busy[i] endforall "job ends with an ID in use";
  StartJob();
end;

invariant "a destination owns at most one slot"
  forall s1: Slot do forall s2: Slot do
    (s1 != s2 & slot_table[s1].state != FREE & slot_table[s2].state != FREE)
      -> slot_table[s1].dest != slot_table[s2].dest
  endforall endforall;

invariant "a busy ID has exactly one read"
  forall i: Id do
    (memory[i].pending -> id_busy[i]) &
    (open_burst[i].valid -> id_busy[i])
  endforall;

invariant "every queued beat belongs to its ID's owner"
  forall k: 0 .. LOOKUP_DEPTH - 1 do
    (k < lookup_count & lookup_queue[k].kind = LK_BEAT)
      -> (id_busy[lookup_queue[k].id] & tag_table[lookup_queue[k].id].edge = lookup_queue[k].edge)
  endforall;

invariant "every feature write is for a slot owned by its destination"
  forall k: 0 .. TILE_DEPTH - 1 do
    (k < tile_count & tile_queue[k].kind = TL_FEATURE)
      -> (slot_table[tile_queue[k].slot].state != FREE &
          slot_table[tile_queue[k].slot].dest = EdgeDest(tile_queue[k].edge))
  endforall;

liveness "every job finishes"
  walk_dest = DESTS & forall d: Dest do written[d] endforall;

cover "two rows of one slot interleaved in the lookup queue"
  lookup_count = LOOKUP_DEPTH & lookup_queue[0].kind = LK_BEAT & lookup_queue[1].kind = LK_BEAT &
  lookup_queue[0].id != lookup_queue[1].id &
  tag_table[lookup_queue[0].id].slot = tag_table[lookup_queue[1].id].slot;

cover "slot reused while its eviction reads are in the tile queue"
  exists k: 0 .. TILE_DEPTH - 1 do
    k < tile_count & tile_queue[k].kind = TL_EVICT & slot_table[tile_queue[k].slot].state = ACTIVE
  endexists;

cover "beats of two IDs interleaved in the lookup queue"
  lookup_count = LOOKUP_DEPTH & lookup_queue[0].kind = LK_BEAT & lookup_queue[1].kind = LK_BEAT &
  lookup_queue[0].id != lookup_queue[1].id;
