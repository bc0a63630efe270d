-- Tarland-LSU slice pipeline model

const
  WARP_COUNT: 1;
  ENTRY_COUNT: 2;
  BANK_COUNT: 2;
  ROW_COUNT: 3;
  FIFO_DEPTH: 1;
  STORE_LANES: 3;
  IN_FLIGHT_LIMIT: 2;

  -- Pipeline rules
  LOAD_READS_AT_SRAM_STAGE: true;
  OVERFLOW_FROM_THIRD_GROUP: true;
  COMPARE_USES_OVERFLOW: true;

type
  Warp: scalarset(WARP_COUNT);
  Bank: scalarset(BANK_COUNT);
  Row: scalarset(ROW_COUNT);
  Entry: 0..ENTRY_COUNT-1;
  GroupCount: 0..STORE_LANES;
  Snapshot: array [Entry] of boolean;

  Slot: record
    valid: boolean;
    row: Row;
  end;

  RowSet: record
    first: Slot;
    second: Slot;
    overflow: boolean;
  end;

  RowList: record
    count: GroupCount;
    row: array [0..STORE_LANES-1] of Row;
  end;

  Lanes: array [Bank] of RowList;

  Instruction: record
    warp: Warp;
    store: boolean;
    has_entry: boolean;
    entry: Entry;
    snapshot: Snapshot;
    rows: Lanes;
    next: array [Bank] of GroupCount;
    started: boolean;
    builder: array [Bank] of RowSet;
    watch: Snapshot;
  end;

  ReadData: array [Entry] of array [Bank] of RowSet;

  Group: record
    valid: boolean;
    warp: Warp;
    store: boolean;
    has_entry: boolean;
    entry: Entry;
    snapshot: Snapshot;
    first: boolean;
    last: boolean;
    request: array [Bank] of Slot;
    write_set: array [Bank] of RowSet;
    hit: array [Bank] of boolean;
    watch: Snapshot;
  end;

  Fifo: record
    count: 0..FIFO_DEPTH;
    slot: array [0..FIFO_DEPTH-1] of Instruction;
  end;

var
  -- Front end
  pending: array [Warp] of array [Entry] of boolean;
  released: array [Warp] of array [Entry] of boolean;

  -- Slice input FIFO, serializer at its head
  fifo: Fifo;

  -- Pipeline registers after edges 4, 5 and 6
  serializer_group: Group;
  sram_group: Group;
  corrected_group: Group;

  -- Pending-store SRAMs and their read data
  sram: array [Warp] of array [Entry] of array [Bank] of RowSet;
  read_data: ReadData;

  -- Checker state
  store_rows: array [Warp] of array [Entry] of Lanes;

-- Row-set functions

function Holds(set: RowSet; r: Row): boolean;
begin
  if set.first.valid then
    if set.first.row = r then
      return true;
    end;
  end;
  if set.second.valid then
    if set.second.row = r then
      return true;
    end;
  end;
  return false;
end;

function Hits(set: RowSet; r: Row): boolean;
begin
  if COMPARE_USES_OVERFLOW & set.overflow then
    return true;
  end;
  return Holds(set, r);
end;

function Covers(set: RowSet; r: Row): boolean;
begin
  return set.overflow | Holds(set, r);
end;

function Listed(list: RowList; r: Row): boolean;
begin
  for i := 0 to STORE_LANES - 1 do
    if i < list.count then
      if list.row[i] = r then
        return true;
      end;
    end;
  end;
  return false;
end;

procedure ClearRowSet(var set: RowSet);
begin
  undefine set;
  set.first.valid := false;
  set.second.valid := false;
  set.overflow := false;
end;

-- Fill the slots in group order
procedure AddRow(var set: RowSet; r: Row);
begin
  if !set.first.valid then
    set.first.valid := true;
    set.first.row := r;
  elsif !set.second.valid then
    set.second.valid := true;
    set.second.row := r;
  elsif OVERFLOW_FROM_THIRD_GROUP then
    set.overflow := true;
  end;
end;

-- Dead state
-- A row set is read only through a snapshot, so one that no pending entry and no waiting load can reach is undefined to keep the state space small.

function LoadWillRead(w: Warp; e: Entry): boolean;
begin
  for i := 0 to FIFO_DEPTH - 1 do
    if i < fifo.count then
      if fifo.slot[i].warp = w & !fifo.slot[i].store & !fifo.slot[i].started then
        if fifo.slot[i].snapshot[e] then
          return true;
        end;
      end;
    end;
  end;
  if serializer_group.valid then
    if serializer_group.warp = w & !serializer_group.store & serializer_group.first then
      if serializer_group.snapshot[e] then
        return true;
      end;
    end;
  end;
  return false;
end;

function ReadDataLive(): boolean;
begin
  if sram_group.valid & !sram_group.store then
    return true;
  end;
  if serializer_group.valid & !serializer_group.store then
    if !serializer_group.first | !LOAD_READS_AT_SRAM_STAGE then
      return true;
    end;
  end;
  return false;
end;

procedure ForgetDeadState();
begin
  for w: Warp do
    for e: Entry do
      if !pending[w][e] & !LoadWillRead(w, e) then
        undefine sram[w][e];
      end;
    end;
  end;
  if !ReadDataLive() then
    undefine read_data;
  end;
end;

-- Serializer
-- Each bank takes its next row, so the group count is the largest row count of one bank, and at least one.

procedure Serialize(var i: Instruction; var g: Group);
var
  more: boolean;
begin
  undefine g;
  g.valid := true;
  g.warp := i.warp;
  g.store := i.store;
  g.has_entry := i.has_entry;
  if i.has_entry then
    g.entry := i.entry;
  end;
  if !i.store then
    g.snapshot := i.snapshot;
    g.watch := i.watch;
  end;
  g.first := !i.started;
  i.started := true;

  -- Take one row per bank
  more := false;
  for b: Bank do
    if i.next[b] < i.rows[b].count then
      if i.store then
        AddRow(i.builder[b], i.rows[b].row[i.next[b]]);
      else
        g.request[b].valid := true;
        g.request[b].row := i.rows[b].row[i.next[b]];
      end;
      i.next[b] := i.next[b] + 1;
    elsif !i.store then
      g.request[b].valid := false;
    end;
    if i.next[b] < i.rows[b].count then
      more := true;
    end;
  end;
  g.last := !more;

  -- Hand the finished row set to the write
  if i.store & g.last then
    g.write_set := i.builder;
  end;
end;

-- SRAM read of a load's snapshot entries
function ReadSnapshot(w: Warp; snapshot: Snapshot): ReadData;
var
  data: ReadData;
begin
  undefine data;
  for e: Entry do
    if snapshot[e] then
      if exists b: Bank do isundefined(sram[w][e][b].overflow) end then
        error "load reads a row set before the store that holds the entry has written it";
      end;
      data[e] := sram[w][e];
    end;
  end;
  return data;
end;

-- Hazard compare and bank request

procedure Compare(g: Group);
var
  r: Row;
begin
  -- Show bank_done of a store's last group
  if g.store then
    if g.last & g.has_entry then
      released[g.warp][g.entry] := true;
    end;
    return;
  end;

  -- Check that an issued request owes no older store
  for b: Bank do
    if g.request[b].valid then
      r := g.request[b].row;
      if !g.hit[b] then
        for e: Entry do
          if g.watch[e] then
            if Listed(store_rows[g.warp][e][b], r) then
              error "load request issues while an older store of its warp owes its row";
            end;
          end;
        end;
      end;
    end;
  end;
end;

-- Instruction shapes
-- Lanes are kept as each bank's rows in serializer order, since the model tracks no replay mask.

function NoLanes(): Lanes;
var
  lanes: Lanes;
begin
  undefine lanes;
  for b: Bank do
    lanes[b].count := 0;
  end;
  return lanes;
end;

function Lanes1(b: Bank; r: Row): Lanes;
var
  lanes: Lanes;
begin
  lanes := NoLanes();
  lanes[b].count := 1;
  lanes[b].row[0] := r;
  return lanes;
end;

function Lanes2(b0: Bank; r0: Row; b1: Bank; r1: Row): Lanes;
var
  lanes: Lanes;
begin
  lanes := Lanes1(b0, r0);
  lanes[b1].row[lanes[b1].count] := r1;
  lanes[b1].count := lanes[b1].count + 1;
  return lanes;
end;

function Lanes3(b: Bank; r0: Row; r1: Row; r2: Row): Lanes;
var
  lanes: Lanes;
begin
  lanes := Lanes2(b, r0, b, r1);
  lanes[b].row[2] := r2;
  lanes[b].count := 3;
  return lanes;
end;

-- Credit for the FIFO
-- A credit returns in the cycle the head leaves, so back-to-back instructions meet at the SRAM stage.

function InFlight(): 0..FIFO_DEPTH + 3;
var
  count: 0..FIFO_DEPTH + 3;
begin
  count := fifo.count;
  if serializer_group.valid & serializer_group.last then
    count := count + 1;
  end;
  if sram_group.valid & sram_group.last then
    count := count + 1;
  end;
  if corrected_group.valid & corrected_group.last then
    count := count + 1;
  end;
  return count;
end;

function FifoTakes(): boolean;
begin
  if InFlight() >= IN_FLIGHT_LIMIT then
    return false;
  end;
  if fifo.count < FIFO_DEPTH then
    return true;
  end;
  for b: Bank do
    if fifo.slot[0].next[b] + 1 < fifo.slot[0].rows[b].count then
      return false;
    end;
  end;
  return true;
end;

function EntryFree(w: Warp): boolean;
begin
  return exists e: Entry do !pending[w][e] end;
end;

function NewInstruction(w: Warp; store: boolean; has_entry: boolean; lanes: Lanes): Instruction;
var
  i: Instruction;
  found: boolean;
begin
  undefine i;
  i.warp := w;
  i.store := store;
  i.has_entry := has_entry;
  i.started := false;
  i.rows := lanes;
  for b: Bank do
    i.next[b] := 0;
    if store then
      ClearRowSet(i.builder[b]);
    end;
  end;

  -- Take the lowest free entry
  if has_entry then
    found := false;
    for e: Entry do
      if !found & !pending[w][e] then
        found := true;
        i.entry := e;
      end;
    end;
  end;

  -- Snapshot the pending entries
  if !store then
    for e: Entry do
      i.snapshot[e] := pending[w][e];
      i.watch[e] := pending[w][e];
    end;
  end;
  return i;
end;

-- One clock edge with an optional new instruction

procedure Clock(offered: boolean; i: Instruction);
var
  head: Instruction;
  next_group: Group;
  early: boolean;
  early_data: ReadData;
  k: 0..FIFO_DEPTH;
begin
  -- Read one stage early in the broken variant
  early := false;
  undefine early_data;
  if !LOAD_READS_AT_SRAM_STAGE & fifo.count > 0 then
    if !fifo.slot[0].store & !fifo.slot[0].started then
      early := true;
      early_data := ReadSnapshot(fifo.slot[0].warp, fifo.slot[0].snapshot);
    end;
  end;

  -- Edge 7: compare and send the request
  if corrected_group.valid then
    Compare(corrected_group);
  end;

  -- Edge 6: register corrected read data with the group
  -- The register keeps only the row compare of each bank, which is all that edge 7 uses.
  corrected_group := sram_group;
  if sram_group.valid & !sram_group.store then
    undefine corrected_group.snapshot;
    for b: Bank do
      if sram_group.request[b].valid then
        corrected_group.hit[b] := false;
        for e: Entry do
          if sram_group.snapshot[e] then
            if Hits(read_data[e][b], sram_group.request[b].row) then
              corrected_group.hit[b] := true;
            end;
          end;
        end;
      end;
    end;
  end;

  -- Edge 5: SRAM access
  if serializer_group.valid then
    if !serializer_group.store & serializer_group.first & LOAD_READS_AT_SRAM_STAGE then
      read_data := ReadSnapshot(serializer_group.warp, serializer_group.snapshot);
    end;
    if serializer_group.store & serializer_group.last & serializer_group.has_entry then
      for b: Bank do
        for k := 0 to STORE_LANES - 1 do
          if k < store_rows[serializer_group.warp][serializer_group.entry][b].count then
            if !Covers(serializer_group.write_set[b], store_rows[serializer_group.warp][serializer_group.entry][b].row[k]) then
              error "row set loses a row of its store";
            end;
          end;
        end;
      end;
      sram[serializer_group.warp][serializer_group.entry] := serializer_group.write_set;
    end;
  end;
  sram_group := serializer_group;
  if sram_group.valid & sram_group.store then
    undefine sram_group.write_set;
  end;
  if early then
    read_data := early_data;
  end;

  -- Edge 4: serializer takes the FIFO head
  undefine next_group;
  next_group.valid := false;
  if fifo.count > 0 then
    head := fifo.slot[0];
    Serialize(head, next_group);
    if next_group.last then
      k := 0;
      while k + 1 < fifo.count do
        fifo.slot[k] := fifo.slot[k + 1];
        k := k + 1;
      end;
      undefine fifo.slot[fifo.count - 1];
      fifo.count := fifo.count - 1;
    else
      fifo.slot[0] := head;
    end;
  end;
  serializer_group := next_group;

  -- Edge 3: FIFO takes the broadcast
  if offered then
    fifo.slot[fifo.count] := i;
    fifo.count := fifo.count + 1;
    if i.has_entry then
      pending[i.warp][i.entry] := true;
      released[i.warp][i.entry] := false;
      store_rows[i.warp][i.entry] := i.rows;
    end;
  end;

  ForgetDeadState();
end;

startstate "reset released"
begin
  for w: Warp do
    for e: Entry do
      pending[w][e] := false;
      released[w][e] := false;
    end;
  end;
  undefine fifo;
  fifo.count := 0;
  undefine serializer_group;
  serializer_group.valid := false;
  undefine sram_group;
  sram_group.valid := false;
  undefine corrected_group;
  corrected_group.valid := false;
  undefine sram;
  undefine read_data;
  undefine store_rows;
end;

-- Idle cycle

rule "clock without input"
  true
==>
var
  none: Instruction;
begin
  undefine none;
  Clock(false, none);
end;

-- Cycle with a one-lane instruction

ruleset w: Warp; store: boolean; b: Bank; r: Row do
  rule "clock with one lane"
    FifoTakes()
    & (store -> EntryFree(w))
  ==>
  begin
    Clock(true, NewInstruction(w, store, store, Lanes1(b, r)));
  end;
end;

-- Cycle with two lanes on two rows of one bank

ruleset w: Warp; b: Bank; r0: Row; r1: Row do
  rule "clock with two rows of one bank"
    FifoTakes()
    & r0 != r1
  ==>
  begin
    Clock(true, NewInstruction(w, false, false, Lanes2(b, r0, b, r1)));
  end;
end;

-- Cycle with a store on three rows of one bank

ruleset w: Warp; b: Bank; r0: Row; r1: Row; r2: Row do
  rule "clock with three rows of one bank"
    FifoTakes()
    & r0 != r1
    & r1 != r2
    & r0 != r2
    & EntryFree(w)
  ==>
  begin
    Clock(true, NewInstruction(w, true, true, Lanes3(b, r0, r1, r2)));
  end;
end;

-- Cycle with a store that has no lane in this slice

ruleset w: Warp; has_entry: boolean do
  rule "clock with empty store"
    FifoTakes()
    & (has_entry -> EntryFree(w))
  ==>
  begin
    Clock(true, NewInstruction(w, true, has_entry, NoLanes()));
  end;
end;

-- Commit from the banks
-- It may come at any time after the slice has shown bank_done for the store, since the other slices and the banks add their own delay.

ruleset w: Warp; e: Entry do
  rule "commit"
    pending[w][e] & released[w][e]
  ==>
  begin
    pending[w][e] := false;
    released[w][e] := false;
    undefine store_rows[w][e];

    -- Stop watching the entry in loads already in flight
    for k := 0 to FIFO_DEPTH - 1 do
      if k < fifo.count then
        if fifo.slot[k].warp = w & !fifo.slot[k].store then
          fifo.slot[k].watch[e] := false;
        end;
      end;
    end;
    if serializer_group.valid & !serializer_group.store then
      if serializer_group.warp = w then
        serializer_group.watch[e] := false;
      end;
    end;
    if sram_group.valid & !sram_group.store then
      if sram_group.warp = w then
        sram_group.watch[e] := false;
      end;
    end;
    if corrected_group.valid & !corrected_group.store then
      if corrected_group.warp = w then
        corrected_group.watch[e] := false;
      end;
    end;

    ForgetDeadState();
  end;
end;

-- Properties

liveness "pipeline drains and every entry is returned"
  fifo.count = 0
  & !serializer_group.valid
  & !sram_group.valid
  & !corrected_group.valid
  & forall w: Warp do forall e: Entry do !pending[w][e] end end;

cover "load hits a row set"
  corrected_group.valid
  & !corrected_group.store
  & exists b: Bank do corrected_group.request[b].valid & corrected_group.hit[b] end;

cover "store sets the overflow flag"
  serializer_group.valid
  & serializer_group.store
  & serializer_group.last
  & serializer_group.has_entry
  & exists b: Bank do serializer_group.write_set[b].overflow end;

cover "load reads right behind a store of its warp"
  serializer_group.valid
  & sram_group.valid
  & !serializer_group.store
  & serializer_group.first
  & sram_group.store
  & sram_group.warp = serializer_group.warp;
