-- Tile accumulate pipeline and bank schedule

const
  SLOTS: 2;
  IDS: 3;
  BANKS: 4;
  ROWS_MAX: 2;
  SKID_DEPTH: 3;

  -- scheduler send to bank read, operand select and bank write
  READ_STAGE: 6;
  SELECT_STAGE: 7;
  WRITE_STAGE: 9;

  -- R port register to bank write, and cycles a beat may be held
  LATENCY_MAX: 16;
  HOLD_MAX: 4;

  -- The evictor offers its next read in every cycle once a slot has
  -- retired. Set EVICTION_WAITS to let it also skip any cycle (about twice
  -- the states).
  EVICTION_WAITS: false;

  -- 0 is the design. 1 drops the hold after a command one cycle before,
  -- 2 the hold three cycles after a feature beat, 3 the bypass.
  FAULT: 0;

type
  Slot: scalarset(SLOTS);
  Id: scalarset(IDS);
  Bank: 0 .. BANKS - 1;
  BankCount: 0 .. BANKS;
  Rows: 0 .. ROWS_MAX;
  Stage: 1 .. WRITE_STAGE;
  Age: 0 .. LATENCY_MAX;
  Hold: 0 .. HOLD_MAX;

  SlotState: enum { FREE, ACTIVE, RETIRED };

  SlotEntry: record
    state: SlotState;
    to_issue: Rows;
    outstanding: Rows;
  end;

  Burst: record
    busy: boolean;
    slot: Slot;
    accepted: BankCount;
  end;

  Beat: record
    valid: boolean;
    id: Id;
    bank: Bank;
    last: boolean;
    age: Age;
    held: Hold;
  end;

  -- One command in the beat pipeline. First is the first-touch flag of a
  -- feature beat and the untouched flag of an eviction read. Expect is the
  -- number of products that the word must hold before this command.
  Command: record
    valid: boolean;
    evict: boolean;
    first: boolean;
    slot: Slot;
    bank: Bank;
    expect: Rows;
    value: Rows;
  end;

var
  slots: array [Slot] of SlotEntry;
  first_touch: array [Slot] of array [Bank] of boolean;
  products: array [Slot] of array [Bank] of Rows;
  banks: array [Slot] of array [Bank] of Rows;

  bursts: array [Id] of Burst;

  rready: boolean;
  port: Beat;
  skid: array [0 .. SKID_DEPTH - 1] of Beat;
  skid_count: 0 .. SKID_DEPTH;

  retired: array [0 .. SLOTS - 1] of Slot;
  retired_count: 0 .. SLOTS;
  evict_bank: Bank;
  evict_idle: 0 .. 1;

  pipe: array [Stage] of Command;

procedure ClearBeat(var b: Beat);
begin
  undefine b;
  b.valid := false;
end;

procedure ClearCommand(var c: Command);
begin
  undefine c;
  c.valid := false;
end;

function Held(b: Bank): boolean;
begin
  if FAULT != 1 & pipe[1].valid & pipe[1].bank = b then
    return true;
  end;
  if FAULT != 2 & pipe[3].valid & !pipe[3].evict & pipe[3].bank = b then
    return true;
  end;
  return false;
end;

-- Tile: bank read, operand select and bank write of one cycle
procedure TileCycle();
var operand: Rows;
var bypass: boolean;
begin
  alias r: pipe[READ_STAGE]; c: pipe[SELECT_STAGE]; w: pipe[WRITE_STAGE] do

    -- check the single bank port
    if r.valid & w.valid & !w.evict & r.bank = w.bank then
      error "bank read and bank write in one cycle";
    end;

    -- read the bank
    if r.valid then
      if r.first | isundefined(banks[r.slot][r.bank]) then
        undefine r.value;
      else
        r.value := banks[r.slot][r.bank];
      end;
    end;

    -- select the operand, take the bypass at distance 2
    if c.valid then
      bypass := FAULT != 3 & w.valid & !w.evict & w.slot = c.slot & w.bank = c.bank;
      if bypass then
        operand := w.value;
      elsif c.first then
        operand := 0;
      elsif isundefined(c.value) then
        error "stale read: word holds no sum since its slot was allocated";
      else
        operand := c.value;
      end;
      if c.evict then
        if c.first then
          operand := 0;
        end;
        if operand != c.expect then
          error "evicted word does not hold the sum of its products";
        end;
        undefine c.value;
      else
        if !c.first & operand != c.expect then
          error "stale read: word misses a product";
        end;
        if c.first then
          c.value := 1;
        else
          c.value := operand + 1;
        end;
      end;
    end;

    -- write the bank
    if w.valid & !w.evict then
      banks[w.slot][w.bank] := w.value;
    end;

    -- the evicted word is dead until the next first touch
    if c.valid & c.evict then
      undefine banks[c.slot][c.bank];
    end;
  end;
end;

-- Scheduler and lookup: send one command or none
procedure Schedule(offer_eviction: boolean; var sent: Command; var beat_sent: boolean);
var s: Slot;
var b: Bank;
begin
  ClearCommand(sent);
  beat_sent := false;

  -- feature beat at the skid buffer head
  if skid_count > 0 then
    if !Held(skid[0].bank) then
      alias h: skid[0] do
        s := bursts[h.id].slot;
        b := h.bank;
        if h.age + WRITE_STAGE > LATENCY_MAX then
          error "beat reaches its bank write later than the latency bound";
        end;
        sent.valid := true;
        sent.evict := false;
        sent.slot := s;
        sent.bank := b;
        sent.first := !first_touch[s][b];
        sent.expect := products[s][b];
        first_touch[s][b] := true;
        products[s][b] := products[s][b] + 1;
        beat_sent := true;

        -- last beat: row done, ID free
        if h.last then
          if slots[s].outstanding = 0 then
            error "row ends on a slot with no rows outstanding";
          end;
          slots[s].outstanding := slots[s].outstanding - 1;
          if slots[s].outstanding = 0 & slots[s].to_issue = 0 then
            slots[s].state := RETIRED;
            retired[retired_count] := s;
            retired_count := retired_count + 1;
          end;
          bursts[h.id].busy := false;
          undefine bursts[h.id].slot;
          undefine bursts[h.id].accepted;
        end;
      end;
    end;
  end;

  -- eviction read when no beat goes. Without beats the hold rules block
  -- it for one cycle at most, so a second held cycle in a row is an
  -- eviction that never gets its bank.
  if beat_sent | retired_count = 0 | !offer_eviction then
    evict_idle := 0;
  else
    s := retired[0];
    b := evict_bank;
    if Held(b) then
      if evict_idle = 1 then
        error "eviction read held for two cycles without a beat";
      end;
      evict_idle := evict_idle + 1;
    else
      evict_idle := 0;
      sent.valid := true;
      sent.evict := true;
      sent.slot := s;
      sent.bank := b;
      sent.first := !first_touch[s][b];
      sent.expect := products[s][b];
      if b = BANKS - 1 then
        slots[s].state := FREE;
        undefine slots[s].to_issue;
        undefine slots[s].outstanding;
        for k := 0 to SLOTS - 2 do
          if k + 1 < retired_count then
            retired[k] := retired[k + 1];
          else
            undefine retired[k];
          end;
        end;
        undefine retired[SLOTS - 1];
        retired_count := retired_count - 1;
        evict_bank := 0;
      else
        evict_bank := evict_bank + 1;
      end;
    end;
  end;
end;

-- One clock cycle up to the R handshake
procedure Cycle(offer_eviction: boolean);
var sent: Command;
var beat_sent: boolean;
begin
  TileCycle();
  Schedule(offer_eviction, sent, beat_sent);

  -- advance the pipeline
  for k := WRITE_STAGE to 2 by -1 do
    pipe[k] := pipe[k - 1];
  end;
  pipe[1] := sent;
  for k := 2 to READ_STAGE do
    undefine pipe[k].value;
  end;
  for k := 1 to WRITE_STAGE do
    if !pipe[k].valid then
      ClearCommand(pipe[k]);
    end;
  end;

  -- skid buffer: pop the head or count its hold
  if beat_sent then
    for k := 0 to SKID_DEPTH - 2 do
      skid[k] := skid[k + 1];
    end;
    ClearBeat(skid[SKID_DEPTH - 1]);
    skid_count := skid_count - 1;
  elsif skid_count > 0 then
    if skid[0].held = HOLD_MAX then
      error "beat held in the scheduler for more than four cycles";
    end;
    skid[0].held := skid[0].held + 1;
  end;
  for k := 0 to SKID_DEPTH - 1 do
    if k < skid_count then
      if skid[k].age + 1 + WRITE_STAGE > LATENCY_MAX then
        error "beat waits past its latency bound";
      end;
      skid[k].age := skid[k].age + 1;
    end;
  end;

  -- port register into the skid buffer
  if port.valid then
    if skid_count = SKID_DEPTH then
      error "skid buffer overflow";
    end;
    skid[skid_count] := port;
    skid[skid_count].age := 1;
    skid_count := skid_count + 1;
  end;

  ClearBeat(port);
end;

-- Registered rready: room for the port register and one more beat
procedure NextReady();
begin
  rready := skid_count + (port.valid ? 1 : 0) + 1 <= SKID_DEPTH;
end;

-- R handshake into the port register
procedure Accept(i: Id);
begin
  port.valid := true;
  port.id := i;
  port.bank := bursts[i].accepted;
  port.last := bursts[i].accepted = BANKS - 1;
  port.age := 0;
  port.held := 0;
  bursts[i].accepted := bursts[i].accepted + 1;
end;

startstate "reset"
begin
  for s: Slot do
    slots[s].state := FREE;
    undefine slots[s].to_issue;
    undefine slots[s].outstanding;
    for b: Bank do
      first_touch[s][b] := false;
      undefine products[s][b];
      undefine banks[s][b];
    end;
  end;
  for i: Id do
    bursts[i].busy := false;
    undefine bursts[i].slot;
    undefine bursts[i].accepted;
  end;
  rready := true;
  ClearBeat(port);
  for k := 0 to SKID_DEPTH - 1 do
    ClearBeat(skid[k]);
  end;
  skid_count := 0;
  undefine retired;
  retired_count := 0;
  evict_bank := 0;
  evict_idle := 0;
  for k: Stage do
    ClearCommand(pipe[k]);
  end;
end;

-- Slot manager: allocate a free slot for a destination of n rows
procedure Allocate(s: Slot; n: Rows);
begin
  slots[s].state := ACTIVE;
  slots[s].to_issue := n;
  slots[s].outstanding := n;
  for b: Bank do
    first_touch[s][b] := false;
    products[s][b] := 0;
  end;
end;

-- Read issue: one row of slot s on ID i
procedure Issue(s: Slot; i: Id);
begin
  bursts[i].busy := true;
  bursts[i].slot := s;
  bursts[i].accepted := 0;
  slots[s].to_issue := slots[s].to_issue - 1;
end;

-- Clock: the controller offers a beat of ID i
ruleset i: Id; e: boolean do
  rule "cycle with R beat"
    (e | EVICTION_WAITS) & rready & bursts[i].busy & bursts[i].accepted > 0 & bursts[i].accepted < BANKS
  ==>
  begin
    Cycle(e);
    Accept(i);
    NextReady();
  end;
end;

-- Clock: first beat of a new row of an active slot. The AR is issued in
-- the same step, since nothing in this model sees the read latency.
ruleset s: Slot; i: Id; e: boolean do
  rule "cycle with first beat"
    (e | EVICTION_WAITS) & rready & slots[s].state = ACTIVE & slots[s].to_issue > 0 & !bursts[i].busy
  ==>
  begin
    Issue(s, i);
    Cycle(e);
    Accept(i);
    NextReady();
  end;
end;

-- Clock: first beat of the first row of a newly allocated slot
ruleset s: Slot; i: Id; n: 1 .. ROWS_MAX; e: boolean do
  rule "cycle with first beat of a new slot"
    (e | EVICTION_WAITS) & rready & slots[s].state = FREE & !bursts[i].busy
  ==>
  begin
    Allocate(s, n);
    Issue(s, i);
    Cycle(e);
    Accept(i);
    NextReady();
  end;
end;

-- Clock: no beat taken
ruleset e: boolean do
  rule "cycle without R beat"
    e | EVICTION_WAITS
  ==>
  begin
    Cycle(e);
    NextReady();
  end;
end;

invariant "a retired slot is evicted once"
  forall k: 0 .. SLOTS - 1 do
    k < retired_count -> slots[retired[k]].state = RETIRED
  endforall;


cover "feature beat takes the bypass"
  pipe[7].valid & !pipe[7].evict & !pipe[7].first &
  pipe[9].valid & !pipe[9].evict & pipe[9].slot = pipe[7].slot & pipe[9].bank = pipe[7].bank;

-- Eviction reads go in bank order after the slot's last beat, so none is
-- within three cycles of a feature beat for its word.
invariant "an eviction read never needs the bypass"
  !(pipe[7].valid & pipe[7].evict &
    pipe[9].valid & !pipe[9].evict & pipe[9].slot = pipe[7].slot & pipe[9].bank = pipe[7].bank);

cover "beat held behind a command one cycle before"
  skid_count > 0 & pipe[1].valid & pipe[1].bank = skid[0].bank;

cover "beat held for the write three cycles after a feature beat"
  skid_count > 0 & pipe[3].valid & !pipe[3].evict & pipe[3].bank = skid[0].bank &
  !(pipe[1].valid & pipe[1].bank = skid[0].bank);

cover "eviction read held"
  retired_count > 0 & skid_count = 0 &
  ((pipe[1].valid & pipe[1].bank = evict_bank) |
   (pipe[3].valid & !pipe[3].evict & pipe[3].bank = evict_bank));

cover "slot reused while its eviction reads are in the pipeline"
  exists k: Stage do
    pipe[k].valid & pipe[k].evict & slots[pipe[k].slot].state = ACTIVE
  endexists;
