const
  QUADS: 2;
  ANTENNAS: 2;          -- antennas of one quad (16 in the design)
  SLOTS: 3;             -- strobes in one run
  WRITE_DEPTH: 3;       -- rows and markers between ingest and the issue stage
  STORE_DEPTH: 2;       -- issued bank operations not yet done
  READ_DEPTH: 1;        -- accepted read requests not yet issued

  -- deliberate faults, all false in the checked model
  KEEP_PARTIAL_MASK: false;   -- an incomplete quad keeps its mask at a commit
  MARK_OLDEST_ROW: false;     -- a strobe marks the oldest row in flight

type
  quad_t: scalarset(QUADS);
  antenna_t: scalarset(ANTENNAS);
  copy_t: 0..1;
  slot_t: 0..SLOTS;

  item_t: record
    row: boolean;
    marker: boolean;
    quad: quad_t;
    antenna: antenna_t;
    slot: slot_t;       -- slot the row belongs to
    closes: slot_t;     -- slot the marker closes
  end;

  operation_t: enum { bank_write, bank_read };

  store_t: record
    operation: operation_t;
    quad: quad_t;
    copy: copy_t;
    antenna: antenna_t;
    slot: slot_t;                  -- write: slot of the row
    valid: boolean;                -- read: valid bit seen at issue
    expect: slot_t;                -- read: last complete slot at issue
  end;

var
  -- ENVIRONMENT
  open_slot: slot_t;               -- slot the estimator is filling
  row_since_strobe: boolean;

  -- CHANNELS
  write_channel: array [0..WRITE_DEPTH-1] of item_t;
  write_count: 0..WRITE_DEPTH;
  read_channel: array [0..READ_DEPTH-1] of quad_t;
  read_count: 0..READ_DEPTH;
  store_channel: array [0..STORE_DEPTH-1] of store_t;
  store_count: 0..STORE_DEPTH;

  -- VERSIONING STATE
  current: array [quad_t] of copy_t;
  valid: array [quad_t] of boolean;
  mask: array [quad_t] of array [antenna_t] of boolean;
  incomplete: array [quad_t] of boolean;
  issue_slot: slot_t;              -- slot whose rows the issue stage takes

  -- STORE, one slot tag per word
  word: array [quad_t] of array [copy_t] of array [antenna_t] of slot_t;

  -- REFERENCE
  committed: array [quad_t] of slot_t;

-- QUEUE HELPERS

procedure pop_write();
begin
  for i := 0 to WRITE_DEPTH-2 do
    write_channel[i] := write_channel[i+1];
  end;
  undefine write_channel[WRITE_DEPTH-1];
  write_count := write_count - 1;
end;

procedure pop_read();
begin
  for i: 1..READ_DEPTH do
    if i < READ_DEPTH then
      read_channel[i-1] := read_channel[i];
    end;
  end;
  undefine read_channel[READ_DEPTH-1];
  read_count := read_count - 1;
end;

procedure pop_store();
begin
  for i := 0 to STORE_DEPTH-2 do
    store_channel[i] := store_channel[i+1];
  end;
  undefine store_channel[STORE_DEPTH-1];
  store_count := store_count - 1;
end;

function mask_full(q: quad_t): boolean;
begin
  for a: antenna_t do
    if !mask[q][a] then
      return false;
    end;
  end;
  return true;
end;

function mask_empty(q: quad_t): boolean;
begin
  for a: antenna_t do
    if mask[q][a] then
      return false;
    end;
  end;
  return true;
end;

-- COMMIT
-- Masks of incomplete quads are cleared so that two slots never mix.

procedure commit(slot: slot_t);
begin
  for q: quad_t do
    if mask_full(q) then
      current[q] := 1 - current[q];
      valid[q] := true;
      committed[q] := slot;
    elsif !mask_empty(q) then
      incomplete[q] := true;
    end;
    if !(KEEP_PARTIAL_MASK & !mask_full(q)) then
      for a: antenna_t do
        mask[q][a] := false;
      end;
    end;
  end;
end;

startstate
begin
  open_slot := 0;
  row_since_strobe := false;
  undefine write_channel;
  write_count := 0;
  undefine read_channel;
  read_count := 0;
  undefine store_channel;
  store_count := 0;
  issue_slot := 0;
  for q: quad_t do
    current[q] := 0;
    valid[q] := false;
    incomplete[q] := false;
    undefine committed[q];
    for a: antenna_t do
      mask[q][a] := false;
    end;
  end;
  undefine word;
end;

-- ESTIMATOR

ruleset q: quad_t; a: antenna_t do
  rule "row"
    write_count < WRITE_DEPTH & open_slot < SLOTS
  ==>
  begin
    write_channel[write_count].row := true;
    write_channel[write_count].marker := false;
    write_channel[write_count].quad := q;
    write_channel[write_count].antenna := a;
    write_channel[write_count].slot := open_slot;
    write_count := write_count + 1;
    row_since_strobe := true;
  end;
end;

-- A strobe marks the youngest item in flight, or travels alone when nothing
-- is in flight. A strobe with no row since the previous one is dropped.
rule "strobe"
  open_slot < SLOTS
==>
var
  target: 0..WRITE_DEPTH;
begin
  if row_since_strobe then
    if write_count = 0 then
      write_channel[0].row := false;
      write_channel[0].marker := true;
      write_channel[0].closes := open_slot;
      write_count := 1;
    else
      if MARK_OLDEST_ROW then
        target := 0;
      else
        target := write_count - 1;
      end;
      assert !write_channel[target].marker "strobe finds a marked item";
      write_channel[target].marker := true;
      write_channel[target].closes := open_slot;
    end;
    open_slot := open_slot + 1;
    row_since_strobe := false;
  end;
end;

-- INVERSION ENGINE

ruleset q: quad_t do
  rule "read request"
    read_count < READ_DEPTH
  ==>
  begin
    read_channel[read_count] := q;
    read_count := read_count + 1;
  end;
end;

-- ISSUE STAGE
-- The arbiter may pick either head, so both orders of a read and a write
-- are explored.

rule "issue write"
  write_count > 0 & (store_count < STORE_DEPTH | !write_channel[0].row)
==>
var
  item: item_t;
  q: quad_t;
begin
  item := write_channel[0];
  pop_write();

  if item.row then
    q := item.quad;
    assert item.slot = issue_slot "row of another slot at the issue stage";
    store_channel[store_count].operation := bank_write;
    store_channel[store_count].quad := q;
    store_channel[store_count].copy := 1 - current[q];
    store_channel[store_count].antenna := item.antenna;
    store_channel[store_count].slot := item.slot;
    store_count := store_count + 1;
    mask[q][item.antenna] := true;
  end;

  if item.marker then
    assert item.closes = issue_slot "marker out of order";
    commit(issue_slot);
    issue_slot := issue_slot + 1;
  end;
end;

rule "issue read"
  read_count > 0 & store_count < STORE_DEPTH
==>
var
  q: quad_t;
begin
  q := read_channel[0];
  pop_read();
  store_channel[store_count].operation := bank_read;
  store_channel[store_count].quad := q;
  store_channel[store_count].copy := current[q];
  store_channel[store_count].valid := valid[q];
  if valid[q] then
    store_channel[store_count].expect := committed[q];
  end;
  store_count := store_count + 1;
end;

-- STORE

rule "bank operation"
  store_count > 0
==>
var
  operation: store_t;
  q: quad_t;
begin
  operation := store_channel[0];
  pop_store();
  q := operation.quad;

  if operation.operation = bank_write then
    assert !(valid[q] & operation.copy = current[q] & committed[q] != operation.slot)
      "write reaches the committed copy";
    word[q][operation.copy][operation.antenna] := operation.slot;
  else
    if operation.valid then
      for a: antenna_t do
        assert !isundefined(word[q][operation.copy][a]) "read of an unwritten word";
        assert word[q][operation.copy][a] = operation.expect "read mixes slots";
      end;
    end;
  end;
end;

-- PROPERTIES

invariant "committed data is one complete slot"
  store_count = 0 -> forall q: quad_t do
    valid[q] -> forall a: antenna_t do
      !isundefined(word[q][current[q]][a]) -> word[q][current[q]][a] = committed[q]
    end
  end;

liveness "every strobe commits"
  write_count = 0 & issue_slot = open_slot;
