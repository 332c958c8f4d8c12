-- a record is kept as its count of updates, and a bank number takes one read and one write a cycle over both buffers

const
  BANKS: 4;
  PHASES: 2;
  WORDS: 12;
  ROWS: 3;
  P: 4;
  SKEW_MAX: 8;
  TRIGGERS: 3;
  HOLDOFF: 2;

  -- planted faults, all false in the design
  SKEW_ASSUMES_P2: false;
  FREE_AFTER_LAST_SAMPLE: false;
  SKEW_IGNORES_BANK: false;
  DRAIN_AFTER_LAST_READ: false;
  DRAIN_WAITS_FOR_ALL_SLOTS: false;
  SLOT1_EXTRA_STAGE: false;

  -- turned off only to show that the data check catches a stale read by itself
  ORDER_CHECK: true;

type
  Buffer: 0..1;
  Slot: 0..1;
  Bank: 0..BANKS-1;
  Row: 0..PHASES*ROWS-1;
  Phase: 0..PHASES-1;
  Word: 0..WORDS-1;
  Skew: 0..SKEW_MAX;
  Age: 0..SKEW_MAX+WORDS+P;
  Count: 0..TRIGGERS;
  Stage: 1..P+1;
  Gap: 1..HOLDOFF;
  Drain: 0..SKEW_MAX+WORDS+P+1;

  Window: record
    reserved: boolean;
    age: Age;
    skew: Skew;
    phase: Phase;
    buffer: Buffer;
  end;

  Update: record
    valid: boolean;
    buffer: Buffer;
    phase: Phase;
    word: Word;
    value: Count;
  end;

  BufferState: enum { B_FILLING, B_DRAINING, B_MERGING, B_CLEAR };

var
  ram: array [Buffer] of array [Bank] of array [Row] of Count;
  expected: array [Buffer] of array [Phase] of Count;
  window: array [Slot] of Window;
  pipe: array [Slot] of array [Stage] of Update;
  state: array [Buffer] of BufferState;
  active: Buffer;
  accepted: Count;
  since_event: Gap;
  drain_time: Drain;

function reserve_cycles(): Age;
begin
  if FREE_AFTER_LAST_SAMPLE then
    return WORDS - 1;
  end;
  return SKEW_MAX + WORDS + P;
end;

function last_stage(s: Slot): Stage;
begin
  if SLOT1_EXTRA_STAGE & s = 1 then
    return P + 1;
  end;
  return P;
end;

function writing(s: Slot): boolean;
begin
  return window[s].reserved & window[s].age <= window[s].skew + WORDS - 1 + last_stage(s);
end;

function reading(s: Slot): boolean;
begin
  return window[s].reserved & window[s].age >= window[s].skew
         & window[s].age - window[s].skew < WORDS;
end;

function skew_fits(s: Skew; other: Slot): boolean;
var distance: -SKEW_MAX..SKEW_MAX+WORDS+P+SKEW_MAX;
begin
  if !writing(other) then
    return true;
  end;
  distance := s + window[other].age - window[other].skew;
  if SKEW_ASSUMES_P2 then
    if distance <= 2 then return false; end;
  else
    if distance <= P then return false; end;
  end;
  if !SKEW_IGNORES_BANK & distance % BANKS = 0 then
    return false;
  end;
  return true;
end;

function in_flight(b: Buffer; p: Phase; k: Word): boolean;
begin
  for s: Slot do
    for i: Stage do
      if pipe[s][i].valid & pipe[s][i].buffer = b & pipe[s][i].phase = p & pipe[s][i].word = k then
        return true;
      end;
    end;
  end;
  return false;
end;

function drained(b: Buffer): boolean;
begin
  for s: Slot do
    if DRAIN_AFTER_LAST_READ then
      if window[s].reserved & window[s].buffer = b & window[s].age < window[s].skew + WORDS then
        return false;
      end;
    elsif DRAIN_WAITS_FOR_ALL_SLOTS then
      if writing(s) then return false; end;
    else
      if writing(s) & window[s].buffer = b then return false; end;
      for i: Stage do
        if pipe[s][i].valid & pipe[s][i].buffer = b then return false; end;
      end;
    end;
  end;
  return true;
end;

procedure open_window(s: Slot; p: Phase);
var chosen: boolean;
begin
  chosen := false;
  for k: Skew do
    if !chosen & skew_fits(k, 1 - s) then
      window[s].skew := k;
      chosen := true;
    end;
  end;
  assert chosen "no skew fits";
  window[s].reserved := true;
  window[s].age := 0;
  window[s].phase := p;
  window[s].buffer := active;
  expected[active][p] := expected[active][p] + 1;
  accepted := accepted + 1;
end;

procedure accept_event(p: Phase);
begin
  since_event := 1;
  if accepted = TRIGGERS then
    return;
  end;
  if !window[0].reserved then
    open_window(0, p);
  elsif !window[1].reserved then
    open_window(1, p);
  end;
end;

procedure clock_pipeline();
var
  reads: array [Bank] of 0..2;
  writes: array [Bank] of 0..2;
  fetched: array [Slot] of Update;
  k: Word;
  b: Buffer;
  p: Phase;
begin
  for n: Bank do
    reads[n] := 0;
    writes[n] := 0;
  end;

  -- reads see the record before this edge's writes
  for s: Slot do
    undefine fetched[s];
    fetched[s].valid := false;
    if reading(s) then
      k := window[s].age - window[s].skew;
      b := window[s].buffer;
      p := window[s].phase;
      assert state[b] != B_MERGING & state[b] != B_CLEAR "slot reads a buffer it does not own";
      reads[k % BANKS] := reads[k % BANKS] + 1;
      assert reads[k % BANKS] <= 1 "bank takes two reads";
      if ORDER_CHECK then
        assert !in_flight(b, p, k) "word read while its write is pending";
      end;
      fetched[s].valid := true;
      fetched[s].buffer := b;
      fetched[s].phase := p;
      fetched[s].word := k;
      fetched[s].value := ram[b][k % BANKS][p * ROWS + k / BANKS];
    end;
  end;

  -- write back from the last stage
  for s: Slot do
    if pipe[s][last_stage(s)].valid then
      b := pipe[s][last_stage(s)].buffer;
      k := pipe[s][last_stage(s)].word;
      p := pipe[s][last_stage(s)].phase;
      assert state[b] != B_MERGING & state[b] != B_CLEAR "slot writes a buffer it does not own";
      writes[k % BANKS] := writes[k % BANKS] + 1;
      assert writes[k % BANKS] <= 1 "bank takes two writes";
      ram[b][k % BANKS][p * ROWS + k / BANKS] := pipe[s][last_stage(s)].value + 1;
    end;
  end;

  -- advance stages
  for s: Slot do
    for i := P + 1 to 2 by -1 do
      pipe[s][i] := pipe[s][i - 1];
    end;
    pipe[s][1] := fetched[s];
    for i: Stage do
      if i > last_stage(s) | !pipe[s][i].valid then
        undefine pipe[s][i];
        pipe[s][i].valid := false;
      end;
    end;
  end;

  -- age windows, release reservations
  for s: Slot do
    if window[s].reserved then
      if window[s].age >= reserve_cycles() then
        undefine window[s];
        window[s].reserved := false;
      else
        window[s].age := window[s].age + 1;
      end;
    end;
  end;
end;

procedure check_and_clear(b: Buffer);
begin
  for n: Bank do
    for r: Row do
      assert ram[b][n][r] = expected[b][r / ROWS] "word lost or gained an update";
      ram[b][n][r] := 0;
    end;
  end;
  for p: Phase do
    expected[b][p] := 0;
  end;
end;

procedure advance_buffers(interval: boolean; merge_done: boolean);
begin
  -- merger
  for u: Buffer do
    if state[u] = B_MERGING & merge_done then
      check_and_clear(u);
      state[u] := B_CLEAR;
    end;
  end;

  -- drain of the closed buffer
  for u: Buffer do
    if state[u] = B_DRAINING then
      if drained(u) then
        state[u] := B_MERGING;
        drain_time := 0;
      else
        drain_time := drain_time + 1;
      end;
    end;
  end;

  -- swap
  if accepted = TRIGGERS & interval & state[1 - active] = B_CLEAR then
    state[active] := B_DRAINING;
    drain_time := 0;
    active := 1 - active;
    state[active] := B_FILLING;
    accepted := 0;
  end;
end;

ruleset event: 0..PHASES; interval: boolean; merge_done: boolean do
  rule "cycle"
    event = 0 | since_event = HOLDOFF
  ==>
  begin
    if event > 0 then
      accept_event(event - 1);
    elsif since_event < HOLDOFF then
      since_event := since_event + 1;
    end;
    clock_pipeline();
    advance_buffers(interval, merge_done);
  end;
end;

startstate
begin
  for u: Buffer do
    for n: Bank do
      for r: Row do
        ram[u][n][r] := 0;
      end;
    end;
    for p: Phase do
      expected[u][p] := 0;
    end;
  end;
  for s: Slot do
    undefine window[s];
    window[s].reserved := false;
    for i: Stage do
      undefine pipe[s][i];
      pipe[s][i].valid := false;
    end;
  end;
  state[0] := B_FILLING;
  state[1] := B_CLEAR;
  active := 0;
  accepted := 0;
  since_event := HOLDOFF;
  drain_time := 0;
end;

invariant "closed buffer drains in time"
  (state[0] != B_DRAINING & state[1] != B_DRAINING) | drain_time <= SKEW_MAX + WORDS + P;
