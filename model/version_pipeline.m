const
  QUADS: 2;
  ANTENNAS: 2;          -- antennas of one quad (16 in the design)
  SLOTS: 2;             -- strobes that close a slot in one run
  QUEUE_DEPTH: 4;
  WAIT: 8;              -- queue wait that forces a write slot
  GAP: 8;               -- least distance between two forced slots
  ROW_GAP: 8;           -- least distance between two rows at the port
  RATE_LIMITED: true;   -- rows arrive at most once every ROW_GAP cycles
  BOUND: 12;            -- strobe to commit and row to issue, in cycles

  -- deliberate faults, all false in the checked model
  COMMIT_LATE: false;          -- commit one cycle after the marker row issues
  EXPONENT_LATE_POINTER: false; -- exponent lane takes the pointer at the macro edge
  MERGE_BEFORE_POP: false;     -- a lone marker joins the queue tail before the pop
  FORCE_ON_FULL: false;        -- a full queue forces a slot at once

type
  quad_t: scalarset(QUADS);
  antenna_t: scalarset(ANTENNAS);
  copy_t: 0..1;
  slot_t: 0..SLOTS;
  wait_t: 0..WAIT;
  gap_t: 0..GAP;
  age_t: 0..BOUND+1;
  watch_t: 0..2;

  item_t: record
    row: boolean;
    marker: boolean;
    quad: quad_t;
    antenna: antenna_t;
    slot: slot_t;
    closes: slot_t;
    watch_row: boolean;      -- reference only
    watch_marker: boolean;   -- reference only
  end;

  entry_t: record
    item: item_t;
    wait: wait_t;
  end;

  operation_t: enum { idle, bank_write, bank_read };

  bank_t: record
    operation: operation_t;
    quad: quad_t;
    copy: copy_t;
    antenna: antenna_t;
    slot: slot_t;
    valid: boolean;
    expect: slot_t;
  end;

var
  -- PORT REGISTERS
  in_ready: boolean;
  rd_req_ready: boolean;
  request_valid: boolean;
  request_quad: quad_t;
  row_since_strobe: boolean;

  -- WRITE PATH
  ingest: item_t;
  stage1: item_t;
  stage2: item_t;
  queue: array [0..QUEUE_DEPTH-1] of entry_t;
  queue_count: 0..QUEUE_DEPTH;

  -- ARBITER
  since_forced: gap_t;

  -- ISSUE STAGE AND VERSIONING
  bank: bank_t;
  current: array [quad_t] of copy_t;
  valid: array [quad_t] of boolean;
  mask: array [quad_t] of array [antenna_t] of boolean;
  incomplete: array [quad_t] of boolean;
  late_commit: boolean;
  late_slot: slot_t;
  issue_slot: slot_t;

  -- BANKS AND EXPONENT STORE, one slot tag per word
  word: array [quad_t] of array [copy_t] of array [antenna_t] of slot_t;
  exponent: array [quad_t] of array [copy_t] of array [antenna_t] of slot_t;

  -- REFERENCE
  open_slot: slot_t;
  row_gap: 0..ROW_GAP;
  committed: array [quad_t] of slot_t;
  watching: boolean;
  watch_age: age_t;

function empty_item(): item_t;
var
  item: item_t;
begin
  undefine item;
  item.row := false;
  item.marker := false;
  item.watch_row := false;
  item.watch_marker := false;
  return item;
end;

function present(item: item_t): boolean;
begin
  return item.row | item.marker;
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
    for a: antenna_t do
      mask[q][a] := false;
    end;
  end;
end;

procedure close_marker(item: item_t);
begin
  assert item.closes = issue_slot "marker out of order";
  if item.watch_marker then
    assert watch_age <= BOUND "strobe to commit over the bound";
    watching := false;
    watch_age := 0;
  end;
  if COMMIT_LATE then
    late_commit := true;
    late_slot := issue_slot;
  else
    commit(issue_slot);
  end;
  issue_slot := issue_slot + 1;
end;

procedure pop_queue();
begin
  for i := 0 to QUEUE_DEPTH-2 do
    queue[i] := queue[i+1];
  end;
  undefine queue[QUEUE_DEPTH-1];
  queue_count := queue_count - 1;
end;

function rows_in_flight(): 0..3;
var
  rows: 0..3;
begin
  rows := 0;
  if ingest.row then rows := rows + 1; end;
  if stage1.row then rows := rows + 1; end;
  if stage2.row then rows := rows + 1; end;
  return rows;
end;

startstate
begin
  in_ready := true;
  rd_req_ready := true;
  request_valid := false;
  undefine request_quad;
  row_since_strobe := false;
  ingest := empty_item();
  stage1 := empty_item();
  stage2 := empty_item();
  undefine queue;
  queue_count := 0;
  since_forced := GAP;
  undefine bank;
  bank.operation := idle;
  for q: quad_t do
    current[q] := 0;
    valid[q] := false;
    incomplete[q] := false;
    undefine committed[q];
    for a: antenna_t do
      mask[q][a] := false;
    end;
  end;
  late_commit := false;
  undefine late_slot;
  issue_slot := 0;
  undefine word;
  undefine exponent;
  open_slot := 0;
  row_gap := ROW_GAP;
  watching := false;
  watch_age := 0;
end;

-- CYCLE
-- Watch 1 follows the row accepted in this cycle, watch 2 the strobe.

procedure cycle(row_in: boolean; row_quad: quad_t; row_antenna: antenna_t; strobe: boolean;
                read_in: boolean; read_quad: quad_t; watch: watch_t);
var
  row_taken: boolean;
  read_taken: boolean;
  marker: boolean;
  issued: bank_t;
  head: item_t;
  arriving: item_t;
  new_item: item_t;
  q: quad_t;
  read_ready: boolean;
  tail: 0..QUEUE_DEPTH-1;
  merged: boolean;
  was_late: boolean;
begin
  -- PORT HANDSHAKES
  row_taken := row_in & in_ready;
  read_taken := read_in & rd_req_ready;
  if RATE_LIMITED & row_in then
    assert in_ready "in_ready low at the peak row rate";
  end;

  -- MACRO EDGE OF LAST CYCLE'S ISSUE
  -- Read data after this edge is only delayed, so reads are checked here.
  if bank.operation = bank_write then
    q := bank.quad;
    assert !(valid[q] & bank.copy = current[q] & committed[q] != bank.slot)
      "write reaches the committed copy";
    word[q][bank.copy][bank.antenna] := bank.slot;
    exponent[q][bank.copy][bank.antenna] := bank.slot;
  elsif bank.operation = bank_read then
    q := bank.quad;
    if bank.valid then
      for a: antenna_t do
        assert !isundefined(word[q][bank.copy][a]) "read of an unwritten word";
        assert word[q][bank.copy][a] = bank.expect "read data mixes slots";
        if EXPONENT_LATE_POINTER then
          assert exponent[q][current[q]][a] = bank.expect "read exponent from another slot";
        else
          assert exponent[q][bank.copy][a] = bank.expect "read exponent from another slot";
        end;
      end;
    end;
  end;

  -- ISSUE STAGE
  was_late := late_commit;
  late_commit := false;

  -- A read in the request register always issues. The queue head issues
  -- when no read does. A lone marker issues beside a read, after it.
  undefine issued;
  issued.operation := idle;
  if queue_count > 0 then
    head := queue[0].item;
  else
    head := empty_item();
  end;

  if request_valid then
    q := request_quad;
    issued.operation := bank_read;
    issued.quad := q;
    issued.copy := current[q];
    issued.valid := valid[q];
    if valid[q] then
      issued.expect := committed[q];
    end;
  elsif head.row then
    q := head.quad;
    assert head.slot = issue_slot "row of another slot at the issue stage";
    issued.operation := bank_write;
    issued.quad := q;
    issued.copy := 1 - current[q];
    issued.antenna := head.antenna;
    issued.slot := head.slot;
    mask[q][head.antenna] := true;
    if head.watch_row then
      assert watch_age <= BOUND "row to issue over the bound";
      watching := false;
      watch_age := 0;
    end;
    if head.marker then
      close_marker(head);
    end;
    pop_queue();
  end;

  if head.marker & !head.row then
    close_marker(head);
    pop_queue();
  end;

  if was_late then
    commit(late_slot);
  end;

  bank := issued;
  request_valid := read_taken;
  if read_taken then
    request_quad := read_quad;
  else
    undefine request_quad;
  end;

  -- WRITE QUEUE
  for i := 0 to QUEUE_DEPTH-1 do
    if i < queue_count & queue[i].wait < WAIT then
      queue[i].wait := queue[i].wait + 1;
    end;
  end;

  -- A lone marker joins the youngest queued row. It takes an entry of its
  -- own only when the queue is empty after this cycle's issue.
  arriving := stage2;
  merged := false;
  if arriving.marker & !arriving.row then
    if MERGE_BEFORE_POP & queue_count = 0 & present(head) then
      merged := true;
    elsif queue_count > 0 then
      tail := queue_count - 1;
      assert !queue[tail].item.marker "lone marker meets a marked tail";
      queue[tail].item.marker := true;
      queue[tail].item.closes := arriving.closes;
      queue[tail].item.watch_marker := arriving.watch_marker;
      merged := true;
    end;
  end;
  if present(arriving) & !merged then
    assert queue_count < QUEUE_DEPTH "write queue overflow";
    queue[queue_count].item := arriving;
    queue[queue_count].wait := 0;
    queue_count := queue_count + 1;
  end;

  -- NORMALISER AND INGEST REGISTER
  marker := strobe & (row_taken | row_since_strobe);
  new_item := empty_item();
  if row_taken then
    new_item.row := true;
    new_item.quad := row_quad;
    new_item.antenna := row_antenna;
    new_item.slot := open_slot;
    new_item.watch_row := watch = 1;
  end;
  if marker then
    new_item.marker := true;
    new_item.closes := open_slot;
    new_item.watch_marker := watch = 2;
    open_slot := open_slot + 1;
  end;
  if marker then
    row_since_strobe := false;
  elsif row_taken then
    row_since_strobe := true;
  end;
  stage2 := stage1;
  stage1 := ingest;
  ingest := new_item;

  -- ARBITER REGISTERS
  if !rd_req_ready then
    since_forced := 1;
  elsif since_forced < GAP then
    since_forced := since_forced + 1;
  end;
  read_ready := true;
  if queue_count > 0 then
    if queue[0].item.row & queue[0].wait >= WAIT - 1 & since_forced >= GAP then
      read_ready := false;
    end;
    if FORCE_ON_FULL & queue_count = QUEUE_DEPTH then
      read_ready := false;
    end;
  end;
  rd_req_ready := read_ready;
  in_ready := queue_count + rows_in_flight() + 1 <= QUEUE_DEPTH;

  -- REFERENCE COUNTERS
  if row_taken then
    row_gap := 1;
  elsif row_gap < ROW_GAP then
    row_gap := row_gap + 1;
  end;
  if watch != 0 then
    watching := true;
    watch_age := 0;
  end;
  if watching & watch_age <= BOUND then
    watch_age := watch_age + 1;
  end;
  if watching then
    assert watch_age <= BOUND "watched row or strobe not done within the bound";
  end;
end;

function allowed(row_in: boolean; strobe: boolean; watch: watch_t): boolean;
begin
  return (!row_in | !RATE_LIMITED | row_gap = ROW_GAP)
    & (!row_in | open_slot < SLOTS)
    & (!strobe | open_slot < SLOTS)
    & (watch = 0 | !watching)
    & (watch != 1 | (row_in & in_ready))
    & (watch != 2 | (strobe & (row_since_strobe | (row_in & in_ready))));
end;

ruleset strobe: boolean; watch: watch_t do
  rule "quiet cycle"
    allowed(false, strobe, watch)
  ==>
  var
    none: quad_t;
    nobody: antenna_t;
  begin
    undefine none;
    undefine nobody;
    cycle(false, none, nobody, strobe, false, none, watch);
  end;

  ruleset q: quad_t; a: antenna_t do
    rule "row cycle"
      allowed(true, strobe, watch)
    ==>
    var
      none: quad_t;
    begin
      undefine none;
      cycle(true, q, a, strobe, false, none, watch);
    end;
  end;

  ruleset r: quad_t do
    rule "read cycle"
      allowed(false, strobe, watch)
    ==>
    var
      none: quad_t;
      nobody: antenna_t;
    begin
      undefine none;
      undefine nobody;
      cycle(false, none, nobody, strobe, true, r, watch);
    end;
  end;

  ruleset q: quad_t; a: antenna_t; r: quad_t do
    rule "row and read cycle"
      allowed(true, strobe, watch)
    ==>
    begin
      cycle(true, q, a, strobe, true, r, watch);
    end;
  end;
end;

-- PROPERTIES

invariant "at most one forced slot in any 8 cycles"
  rd_req_ready | since_forced >= GAP;
