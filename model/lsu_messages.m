-- Tarland-LSU message model

const
  WARP_COUNT: 2;
  ENTRY_COUNT: 2;
  SLICE_COUNT: 2;
  ROW_COUNT: 2;
  SKID_DEPTH: 2;
  SLICE_FIFO_DEPTH: 2;
  WRITE_QUEUE_DEPTH: 1;
  TAG_COUNT: 2;
  CORE_RESETS: 1;

  -- Scheduler rules
  SCHEDULER_OBEYS_FULL: true;
  SCHEDULER_REPLAYS_FIRST: true;

  -- Bank rules
  BANKS_WAIT_FOR_ALL_SLICES: true;
  BANKS_NEED_WRITE: true;
  BANKS_DROP_COMMITS_ON_RESET: true;

  -- Owner of a commit that came from no store entry
  NO_OWNER: 2;

type
  Warp: scalarset(WARP_COUNT);
  Row: scalarset(ROW_COUNT);
  Entry: 0..ENTRY_COUNT-1;
  Slice: 0..SLICE_COUNT-1;
  Tag: 0..TAG_COUNT-1;
  Owner: 0..2;
  OwedCount: 0..WRITE_QUEUE_DEPTH * SLICE_COUNT;

  Lane: record
    active: boolean;
    row: Row;
  end;

  Lanes: array [Slice] of Lane;

  Instruction: record
    warp: Warp;
    store: boolean;
    replay: boolean;
    lanes: Lanes;
    has_entry: boolean;
    entry: Entry;
    snapshot: array [Entry] of boolean;
    owner: Owner;
    younger: boolean;
  end;

  BankGroup: record
    warp: Warp;
    store: boolean;
    replay: boolean;
    request: boolean;
    row: Row;
    entry: Entry;
    younger: boolean;
  end;

  PendingWrite: record
    warp: Warp;
    entry: Entry;
    row: Row;
    younger: boolean;
  end;

  Completion: record
    warp: Warp;
    store: boolean;
    write: boolean;
    entry: Entry;
    owner: Owner;
    done: array [Slice] of boolean;
    replay: array [Slice] of boolean;
  end;

  SkidQueue: record
    count: 0..SKID_DEPTH;
    slot: array [0..SKID_DEPTH-1] of Instruction;
  end;

  SliceQueue: record
    count: 0..SLICE_FIFO_DEPTH;
    slot: array [0..SLICE_FIFO_DEPTH-1] of Instruction;
  end;

  WriteQueue: record
    count: 0..WRITE_QUEUE_DEPTH;
    slot: array [0..WRITE_QUEUE_DEPTH-1] of PendingWrite;
  end;

  CompletionQueue: record
    count: 0..TAG_COUNT;
    slot: array [Tag] of Completion;
  end;

  WarpQueue: record
    count: 0..TAG_COUNT + SKID_DEPTH;
    slot: array [0..TAG_COUNT+SKID_DEPTH-1] of Warp;
  end;

  SchedulerWarp: record
    busy: boolean;
    in_flight_replay: boolean;
    lanes: Lanes;
    replay_owed: boolean;
    replay_lanes: Lanes;
  end;

var
  -- Operand collector and scheduler
  scheduler: array [Warp] of SchedulerWarp;
  acceptance_order: WarpQueue;

  -- Front end
  skid: SkidQueue;
  pending: array [Warp] of array [Entry] of boolean;

  -- Slices
  slice_fifo: array [Slice] of SliceQueue;
  row_set: array [Slice] of array [Warp] of array [Entry] of Lane;

  -- Top
  completion: CompletionQueue;

  -- Banks
  write_queue: array [Slice] of WriteQueue;
  commit_owed: array [Warp] of array [Entry] of boolean;
  commit_owner: array [Warp] of array [Entry] of Owner;

  -- Reset
  resets_left: 0..1;

  -- Checker state
  owner: array [Warp] of array [Entry] of Owner;
  owed: array [Warp] of array [Slice] of array [Row] of OwedCount;
  stale: array [Warp] of array [Slice] of array [Row] of boolean;

-- Queue procedures

procedure SkidPop(var q: SkidQueue);
var
  i: 0..SKID_DEPTH;
begin
  i := 0;
  while i + 1 < q.count do
    q.slot[i] := q.slot[i + 1];
    i := i + 1;
  end;
  undefine q.slot[q.count - 1];
  q.count := q.count - 1;
end;

procedure SlicePop(var q: SliceQueue);
var
  i: 0..SLICE_FIFO_DEPTH;
begin
  i := 0;
  while i + 1 < q.count do
    q.slot[i] := q.slot[i + 1];
    i := i + 1;
  end;
  undefine q.slot[q.count - 1];
  q.count := q.count - 1;
end;

procedure WritePop(var q: WriteQueue);
var
  i: 0..WRITE_QUEUE_DEPTH;
begin
  i := 0;
  while i + 1 < q.count do
    q.slot[i] := q.slot[i + 1];
    i := i + 1;
  end;
  undefine q.slot[q.count - 1];
  q.count := q.count - 1;
end;

procedure CompletionPop(var q: CompletionQueue);
var
  i: 0..TAG_COUNT;
begin
  i := 0;
  while i + 1 < q.count do
    q.slot[i] := q.slot[i + 1];
    i := i + 1;
  end;
  undefine q.slot[q.count - 1];
  q.count := q.count - 1;
end;

procedure WarpPop(var q: WarpQueue);
var
  i: 0..TAG_COUNT + SKID_DEPTH;
begin
  i := 0;
  while i + 1 < q.count do
    q.slot[i] := q.slot[i + 1];
    i := i + 1;
  end;
  undefine q.slot[q.count - 1];
  q.count := q.count - 1;
end;

-- Front-end functions

function AnyLane(lanes: Lanes): boolean;
begin
  for s: Slice do
    if lanes[s].active then
      return true;
    end;
  end;
  return false;
end;

function WarpFull(w: Warp): boolean;
begin
  for e: Entry do
    if !pending[w][e] then
      return false;
    end;
  end;
  return true;
end;

function NeedsEntry(i: Instruction): boolean;
begin
  return i.store & AnyLane(i.lanes);
end;

function HeadWaits(): boolean;
begin
  if skid.count = 0 then
    return false;
  end;
  return NeedsEntry(skid.slot[0]) & WarpFull(skid.slot[0].warp);
end;

-- Bank functions

function WriteOwed(w: Warp; e: Entry): boolean;
begin
  for s: Slice do
    for i := 0 to WRITE_QUEUE_DEPTH - 1 do
      if i < write_queue[s].count then
        if write_queue[s].slot[i].warp = w & write_queue[s].slot[i].entry = e then
          return true;
        end;
      end;
    end;
  end;
  return false;
end;

-- Dead row sets
-- A row set is read only through a snapshot, so one that no pending entry and no queued load can reach is undefined to keep the state space small.

function RowSetLive(s: Slice; w: Warp; e: Entry): boolean;
begin
  if pending[w][e] then
    return true;
  end;
  for i := 0 to SLICE_FIFO_DEPTH - 1 do
    if i < slice_fifo[s].count then
      if slice_fifo[s].slot[i].warp = w & !slice_fifo[s].slot[i].store then
        if slice_fifo[s].slot[i].snapshot[e] then
          return true;
        end;
      end;
    end;
  end;
  return false;
end;

procedure ForgetDeadRowSets();
begin
  for s: Slice do
    for w: Warp do
      for e: Entry do
        if !RowSetLive(s, w, e) then
          undefine row_set[s][w][e];
        end;
      end;
    end;
  end;
end;

-- Reset of the core domain

procedure ClearCore();
begin
  for w: Warp do
    scheduler[w].busy := false;
    scheduler[w].in_flight_replay := false;
    undefine scheduler[w].lanes;
    scheduler[w].replay_owed := false;
    undefine scheduler[w].replay_lanes;
    for e: Entry do
      pending[w][e] := false;
    end;
    for s: Slice do
      for r: Row do
        owed[w][s][r] := 0;
        stale[w][s][r] := false;
      end;
    end;
  end;
  undefine owner;
  undefine acceptance_order;
  acceptance_order.count := 0;
  undefine skid;
  skid.count := 0;
  undefine row_set;
  for s: Slice do
    undefine slice_fifo[s];
    slice_fifo[s].count := 0;
    undefine write_queue[s];
    write_queue[s].count := 0;
  end;
  undefine completion;
  completion.count := 0;
end;

procedure ClearOwedCommits();
begin
  for w: Warp do
    for e: Entry do
      commit_owed[w][e] := false;
    end;
  end;
  undefine commit_owner;
end;

startstate "reset released"
begin
  ClearCore();
  ClearOwedCommits();
  resets_left := CORE_RESETS;
end;

-- Banks owe a commit
-- The banks see bank_done in the same order as the top sees completions, so the model lets them share its table.

procedure OweCommit(t: Tag);
var
  w: Warp;
  e: Entry;
begin
  if !(completion.slot[t].write | (completion.slot[t].store & !BANKS_NEED_WRITE)) then
    return;
  end;

  -- Take bank_entry, which is zero without bank_write
  w := completion.slot[t].warp;
  if completion.slot[t].write then
    e := completion.slot[t].entry;
  else
    e := 0;
  end;

  if commit_owed[w][e] then
    error "banks owe two commits for one entry";
  end;
  commit_owed[w][e] := true;
  if completion.slot[t].write then
    commit_owner[w][e] := completion.slot[t].owner;
  else
    commit_owner[w][e] := NO_OWNER;
  end;
end;

-- Top acknowledges the oldest instruction
-- It acknowledges as soon as it can, because an acknowledge held back only delays the scheduler, which may wait anyway.

procedure AcknowledgeOldest();
var
  w: Warp;
  replayed: boolean;
begin
  w := completion.slot[0].warp;
  if BANKS_WAIT_FOR_ALL_SLICES then
    OweCommit(0);
  end;

  -- Check the acknowledge against acceptance order
  if !scheduler[w].busy then
    error "acknowledge for a warp with nothing in flight";
  end;
  if acceptance_order.slot[0] != w then
    error "acknowledge out of acceptance order";
  end;
  WarpPop(acceptance_order);

  -- Keep the replayed lanes for the next send
  replayed := false;
  for s: Slice do
    if completion.slot[0].replay[s] then
      if isundefined(scheduler[w].lanes[s].active) then
        error "replay of a store";
      end;
      if !scheduler[w].lanes[s].active then
        error "replay of an inactive lane";
      end;
      replayed := true;
    end;
  end;
  if replayed then
    scheduler[w].replay_owed := true;
    for s: Slice do
      scheduler[w].replay_lanes[s].active := completion.slot[0].replay[s];
      if completion.slot[0].replay[s] then
        scheduler[w].replay_lanes[s].row := scheduler[w].lanes[s].row;
      end;
    end;
  elsif scheduler[w].in_flight_replay then
    for s: Slice do
      for r: Row do
        stale[w][s][r] := false;
      end;
    end;
  end;

  scheduler[w].busy := false;
  scheduler[w].in_flight_replay := false;
  undefine scheduler[w].lanes;
  CompletionPop(completion);
end;

function OldestComplete(): boolean;
begin
  if completion.count = 0 then
    return false;
  end;
  for s: Slice do
    if !completion.slot[0].done[s] then
      return false;
    end;
  end;
  return true;
end;

procedure AcknowledgeAll();
begin
  while OldestComplete() do
    AcknowledgeOldest();
  end;
end;

-- Bank takes a request
-- The bank request register feeds the banks without back pressure, so the banks take a group in the step that sends it.

procedure BankTakesGroup(s: Slice; m: BankGroup);
begin
  if !m.request then
    return;
  end;

  -- Queue a write
  if m.store then
    write_queue[s].slot[write_queue[s].count].warp := m.warp;
    write_queue[s].slot[write_queue[s].count].entry := m.entry;
    write_queue[s].slot[write_queue[s].count].row := m.row;
    write_queue[s].slot[write_queue[s].count].younger := m.younger;
    write_queue[s].count := write_queue[s].count + 1;
    if !m.younger then
      owed[m.warp][s][m.row] := owed[m.warp][s][m.row] + 1;
    end;
    return;
  end;

  -- Read the word
  assert owed[m.warp][s][m.row] = 0 "load returns a value older than its warp's earlier store";
  if m.replay then
    assert !stale[m.warp][s][m.row] "replayed load returns the value of a younger store of its warp";
  end;
end;

-- Scheduler sends a new instruction
-- The lane parameters give one lane to each of the two slices.

ruleset w: Warp; store: boolean; active0: boolean; row0: Row; active1: boolean; row1: Row do
  rule "scheduler sends"
    !scheduler[w].busy
    & (!scheduler[w].replay_owed | !SCHEDULER_REPLAYS_FIRST)
    & skid.count < SKID_DEPTH
    & !HeadWaits()
    & (store | active0 | active1)
    & !(SCHEDULER_OBEYS_FULL & store & (active0 | active1) & WarpFull(w))
  ==>
  var
    i: Instruction;
  begin
    -- Build the instruction
    undefine i;
    i.warp := w;
    i.store := store;
    i.replay := false;
    i.lanes[0].active := active0;
    if active0 then
      i.lanes[0].row := row0;
    end;
    i.lanes[1].active := active1;
    if active1 then
      i.lanes[1].row := row1;
    end;
    i.has_entry := false;
    i.younger := store & scheduler[w].replay_owed;

    -- Accept it into the skid buffer
    skid.slot[skid.count] := i;
    skid.count := skid.count + 1;
    acceptance_order.slot[acceptance_order.count] := w;
    acceptance_order.count := acceptance_order.count + 1;
    scheduler[w].busy := true;
    scheduler[w].in_flight_replay := false;
    if !store then
      scheduler[w].lanes := i.lanes;
    end;
  end;
end;

-- Scheduler re-sends replayed lanes

ruleset w: Warp do
  rule "scheduler sends replay"
    !scheduler[w].busy
    & scheduler[w].replay_owed
    & skid.count < SKID_DEPTH
    & !HeadWaits()
  ==>
  var
    i: Instruction;
  begin
    undefine i;
    i.warp := w;
    i.store := false;
    i.replay := true;
    i.lanes := scheduler[w].replay_lanes;
    i.has_entry := false;
    i.younger := false;

    skid.slot[skid.count] := i;
    skid.count := skid.count + 1;
    acceptance_order.slot[acceptance_order.count] := w;
    acceptance_order.count := acceptance_order.count + 1;
    scheduler[w].busy := true;
    scheduler[w].in_flight_replay := true;
    scheduler[w].lanes := i.lanes;
    scheduler[w].replay_owed := false;
    undefine scheduler[w].replay_lanes;
  end;
end;

-- Front end allocates, snapshots and broadcasts

rule "front end dispatches"
  skid.count > 0
  & !HeadWaits()
  & completion.count < TAG_COUNT
  & (forall s: Slice do slice_fifo[s].count < SLICE_FIFO_DEPTH end)
==>
var
  i: Instruction;
  w: Warp;
  found: boolean;
begin
  i := skid.slot[0];
  w := i.warp;

  -- Take the lowest free entry
  if NeedsEntry(i) then
    found := false;
    for e: Entry do
      if !found & !pending[w][e] then
        found := true;
        pending[w][e] := true;
        owner[w][e] := resets_left;
        i.has_entry := true;
        i.entry := e;
        i.owner := resets_left;
      end;
    end;
  end;

  -- Snapshot the pending entries for a load
  if !i.store then
    for e: Entry do
      i.snapshot[e] := pending[w][e];
    end;
  end;

  -- Broadcast to every slice
  for s: Slice do
    slice_fifo[s].slot[slice_fifo[s].count] := i;
    slice_fifo[s].count := slice_fifo[s].count + 1;
  end;

  -- Open a tag
  completion.slot[completion.count].warp := w;
  completion.slot[completion.count].store := i.store;
  completion.slot[completion.count].write := i.has_entry;
  if i.has_entry then
    completion.slot[completion.count].entry := i.entry;
    completion.slot[completion.count].owner := i.owner;
  end;
  for s: Slice do
    completion.slot[completion.count].done[s] := false;
    completion.slot[completion.count].replay[s] := false;
  end;
  completion.count := completion.count + 1;

  SkidPop(skid);
end;

-- Slice serves its group

ruleset s: Slice do
  rule "slice sends group"
    slice_fifo[s].count > 0
    & (write_queue[s].count < WRITE_QUEUE_DEPTH | !slice_fifo[s].slot[0].has_entry)
  ==>
  var
    i: Instruction;
    w: Warp;
    lane: Lane;
    hit: boolean;
    group: BankGroup;
    tag: 0..TAG_COUNT;
  begin
    i := slice_fifo[s].slot[0];
    w := i.warp;
    lane := i.lanes[s];
    hit := false;

    -- Compare a load against its snapshot
    if !i.store & lane.active then
      for e: Entry do
        if i.snapshot[e] then
          if isundefined(row_set[s][w][e].active) then
            error "load reads a row set that no store has written";
          end;
          if row_set[s][w][e].active then
            if row_set[s][w][e].row = lane.row then
              hit := true;
            end;
          end;
        end;
      end;
    end;

    -- Write the row set of a store that holds an entry
    if i.has_entry then
      row_set[s][w][i.entry] := lane;
    end;

    -- Send the bank request
    undefine group;
    group.warp := w;
    group.store := i.store;
    group.replay := i.replay;
    group.request := lane.active & !hit;
    if group.request then
      group.row := lane.row;
    end;
    group.younger := i.younger;
    if i.has_entry then
      group.entry := i.entry;
    end;
    BankTakesGroup(s, group);

    -- Find the tag of this group
    tag := TAG_COUNT;
    for t: Tag do
      if tag = TAG_COUNT & t < completion.count then
        if !completion.slot[t].done[s] then
          tag := t;
        end;
      end;
    end;
    if tag = TAG_COUNT then
      error "slice completes an instruction that has no tag";
    end;
    if completion.slot[tag].warp != w then
      error "slice completes instructions out of order";
    end;

    -- Show bank_done and report completion
    if !BANKS_WAIT_FOR_ALL_SLICES & !exists x: Slice do completion.slot[tag].done[x] end then
      OweCommit(tag);
    end;
    completion.slot[tag].done[s] := true;
    completion.slot[tag].replay[s] := hit;

    SlicePop(slice_fifo[s]);
    ForgetDeadRowSets();
    AcknowledgeAll();
  end;
end;

-- Bank completes a write
-- Nothing holds a later read of the word behind this write, which is why the unit tracks pending stores.

ruleset s: Slice do
  rule "bank writes word"
    write_queue[s].count > 0
  ==>
  var
    p: PendingWrite;
  begin
    p := write_queue[s].slot[0];
    if p.younger then
      stale[p.warp][s][p.row] := true;
    else
      owed[p.warp][s][p.row] := owed[p.warp][s][p.row] - 1;
    end;
    WritePop(write_queue[s]);
  end;
end;

-- Banks commit a store
-- The two commit registers at the top are folded into this step, because the banks may commit at any time anyway.
-- The unit ignores a commit for an entry that is not pending. Only banks that keep their commits across a core reset should ever send one.

ruleset w: Warp; e: Entry do
  rule "banks commit store"
    commit_owed[w][e]
    & !WriteOwed(w, e)
  ==>
  begin
    if pending[w][e] then
      assert commit_owner[w][e] = owner[w][e] "commit frees an entry that another store holds";
      pending[w][e] := false;
      undefine owner[w][e];
    else
      assert !BANKS_DROP_COMMITS_ON_RESET "commit for an entry that is not pending";
    end;
    commit_owed[w][e] := false;
    undefine commit_owner[w][e];
    ForgetDeadRowSets();
  end;
end;

-- Core reset
-- It can fire in the start state, so every state is also reached with no reset left, where the liveness check cannot lean on it.

rule "core reset"
  resets_left > 0
==>
begin
  ClearCore();
  if BANKS_DROP_COMMITS_ON_RESET then
    ClearOwedCommits();
  end;
  resets_left := resets_left - 1;
end;

-- Properties

invariant "rpl_full keeps stores out of the skid buffer"
  SCHEDULER_OBEYS_FULL -> !HeadWaits();

liveness "every instruction is acknowledged and every store commits"
  skid.count = 0
  & completion.count = 0
  & (forall s: Slice do slice_fifo[s].count = 0 & write_queue[s].count = 0 end)
  & (forall w: Warp do
       !scheduler[w].busy
       & !scheduler[w].replay_owed
       & (forall e: Entry do !pending[w][e] & !commit_owed[w][e] end)
     end);

cover "load hits a pending store"
  exists w: Warp do scheduler[w].replay_owed end;

cover "store sent to a full warp waits for an entry"
  !SCHEDULER_OBEYS_FULL -> HeadWaits();
