-- ------------------------------------------------------------------
-- scheduler.m    Gather scheduler and reorder buffer, cycle by cycle
-- ------------------------------------------------------------------

-- ------------------------------------------------------------------
-- Sizes
-- ------------------------------------------------------------------

const
  BANKS      : 2;
  WINDOW     : 4;
  SLOTS      : 8;
  BEAT       : 2;
  ROWS       : 3;
  REGIONS    : 2;

  -- The loader runs at most two batches ahead of the index walk, so three
  -- tags keep apart the column counts of every batch being read or loaded.
  BATCH_TAGS : 3;

  -- words of sorted indices per column and addresses per bank and region
  WORDS : (ROWS + BEAT - 1) / BEAT;
  DEPTH : (ROWS + BANKS - 1) / BANKS;

  -- Rule variants that fail. The checked scheduler has all of them
  -- false, and make model sets each in turn to show its failure.
  EARLY_REGION_FREE   : false;
  INSERT_WITHOUT_SLOT : false;
  PICK_BY_BANK_ONLY   : false;

type
  Bank        : 0..BANKS-1;
  Address     : 0..REGIONS*DEPTH-1;
  Row         : 0..ROWS-1;
  RankCount   : 0..ROWS;
  Column      : 0..REGIONS-1;
  ColumnCount : 1..REGIONS;
  BatchTag    : 0..BATCH_TAGS-1;
  Slot        : 0..SLOTS-1;
  Lane        : 0..BEAT-1;
  Word        : 0..WORDS-1;
  WindowIndex : 0..WINDOW-1;
  WindowCount : 0..WINDOW;
  Permutation : 0..5;

  -- The value of one row of one column, as stored in a bank word.
  Value : record
    batch  : BatchTag;
    column : Column;
    row    : Row;
  end;

  Request : record
    slot  : Slot;
    value : Value;
  end;

  Access : record
    write   : boolean;
    address : Address;
    slot    : Slot;
    value   : Value;
  end;

  ReadData : record
    slot  : Slot;
    value : Value;
  end;

  SlotState : enum { SLOT_FREE, SLOT_WAITING, SLOT_FILLED, SLOT_EMPTY };

  -- rank is the position of the value in the sorted order of its column
  ReorderEntry : record
    state : SlotState;
    value : Value;
    rank  : Row;
    last  : boolean;
  end;

  RegionState : enum { REGION_FREE, REGION_LOADING, REGION_LOADED };

-- ------------------------------------------------------------------
-- State
-- ------------------------------------------------------------------

var
  -- index walk
  reader_batch       : BatchTag;
  reader_column      : Column;
  reader_word        : Word;
  reader_slot        : Slot;
  reader_permutation : Permutation;

  -- window, oldest entry first
  window       : array [WindowIndex] of Request;
  window_count : WindowCount;

  -- bank pipeline
  pending : array [Bank] of Access;
  access  : array [Bank] of Access;
  data    : array [Bank] of ReadData;
  memory  : array [Bank] of array [Address] of Value;

  -- reorder buffer and output register
  reorder    : array [Slot] of ReorderEntry;
  head       : Slot;
  out_valid  : boolean;
  out_beat   : array [Lane] of ReorderEntry;

  -- payload loader and column regions
  loader_batch    : BatchTag;
  loader_column   : Column;
  loader_row      : Row;
  region_state    : array [Column] of RegionState;
  region_batch    : array [Column] of BatchTag;
  region_inserted : array [Column] of boolean;

  -- column counts of the batches being read and loaded
  columns : array [BatchTag] of ColumnCount;

  -- output checker
  check_batch  : BatchTag;
  check_column : Column;
  check_rank   : RankCount;

-- ------------------------------------------------------------------
-- Helpers
-- ------------------------------------------------------------------

function NextTag(tag : BatchTag) : BatchTag;
begin
  return (tag + 1) % BATCH_TAGS;
end;

-- Row at sorted position rank for each of the six orders of three rows.
function SortedRow(permutation : Permutation; rank : Row) : Row;
begin
  switch permutation
    case 0: return rank;
    case 1: return (rank = 0) ? 0 : 3 - rank;
    case 2: return (rank = 2) ? 2 : 1 - rank;
    case 3: return (rank + 1) % 3;
    case 4: return (rank + 2) % 3;
  else
    return 2 - rank;
  end;
end;

function BankOf(row : Row) : Bank;
begin
  return row % BANKS;
end;

function AddressOf(column : Column; row : Row) : Address;
begin
  return column * DEPTH + row / BANKS;
end;

function BeatComplete(slot : Slot) : boolean;
begin
  for lane : Lane do
    if reorder[slot + lane].state != SLOT_FILLED & reorder[slot + lane].state != SLOT_EMPTY then
      return false;
    end;
  end;
  return true;
end;

function WindowHolds(batch : BatchTag; column : Column) : boolean;
begin
  for index : WindowIndex do
    if index < window_count then
      if window[index].value.batch = batch & window[index].value.column = column then
        return true;
      end;
    end;
  end;
  return false;
end;

-- ------------------------------------------------------------------
-- Output checker
-- ------------------------------------------------------------------

procedure CheckBeat();
begin
  for lane : Lane do
    if out_beat[lane].state = SLOT_FILLED then
      assert check_rank < ROWS "value after the end of its column";
      assert out_beat[lane].value.batch = check_batch
        & out_beat[lane].value.column = check_column
        & out_beat[lane].rank = check_rank
        "value leaves out of sorted order";
      check_rank := check_rank + 1;
    else
      assert out_beat[lane].state = SLOT_EMPTY "beat leaves with a value missing";
      assert check_rank = ROWS "empty lane before the end of the column";
    end;
  end;

  if check_rank = ROWS then
    check_rank := 0;
    if out_beat[0].last then
      check_batch := NextTag(check_batch);
      check_column := 0;
    else
      check_column := check_column + 1;
    end;
  else
    assert !out_beat[0].last "batch end inside a column";
  end;
end;

-- ------------------------------------------------------------------
-- Choices at batch starts
-- ------------------------------------------------------------------

ruleset permutation : Permutation do
  rule "sorted order of the next batch"
    isundefined(reader_permutation)
  ==>
  begin
    reader_permutation := permutation;
  end;
end;

ruleset count : ColumnCount do
  rule "column count of the next batch"
    isundefined(columns[loader_batch])
  ==>
  begin
    columns[loader_batch] := count;
  end;
end;

-- ------------------------------------------------------------------
-- One core clock cycle
-- ------------------------------------------------------------------

-- Each stage reads the registers as they were at the start of the
-- cycle. Stages are evaluated from the output backwards, so a register
-- is consumed before it is loaded again.
ruleset ready : boolean; load_valid : boolean do
  rule "cycle"
    !isundefined(reader_permutation) & !isundefined(columns[loader_batch])
  ==>
  var
    slot_was_free : array [Slot] of boolean;
    region_was    : array [Column] of RegionState;
    picked        : array [WindowIndex] of boolean;
    bank_taken    : array [Bank] of boolean;
    lane_taken    : array [Lane] of boolean;
    lane_driven   : boolean;
    kept          : WindowCount;
    slot          : Slot;
    row           : Row;
    rank          : RankCount;
    bank          : Bank;
    request_lane  : Lane;
    values        : RankCount;
    room          : boolean;
  begin
    for index : Slot do
      slot_was_free[index] := reorder[index].state = SLOT_FREE;
    end;
    for column : Column do
      region_was[column] := region_state[column];
    end;

    -- output register
    if out_valid & ready then
      CheckBeat();
      out_valid := false;
      undefine out_beat;
    end;

    -- Slots leave on the edge their beat is loaded into the output
    -- register. An insert in the same cycle still sees them occupied.
    if !out_valid & BeatComplete(head) then
      for lane : Lane do
        out_beat[lane] := reorder[head + lane];
        undefine reorder[head + lane];
        reorder[head + lane].state := SLOT_FREE;
      end;
      out_valid := true;
      head := (head + BEAT) % SLOTS;
    end;

    -- Lane crossbar and reorder buffer write. Each slot is written from
    -- the bus of its own lane, which carries one bank's data a cycle.
    for lane : Lane do
      lane_driven := false;
      for index : Bank do
        if !isundefined(data[index].slot) then
          if data[index].slot % BEAT = lane then
            assert !lane_driven "two reads for one lane";
            lane_driven := true;
            slot := data[index].slot;
            assert reorder[slot].state = SLOT_WAITING "reorder slot written while occupied";
            assert data[index].value = reorder[slot].value "read returned another row's data";
            reorder[slot].state := SLOT_FILLED;
            undefine data[index];
          end;
        end;
      end;
    end;

    -- bank SRAM access
    for index : Bank do
      if !isundefined(access[index].write) then
        if access[index].write then
          assert isundefined(memory[index][access[index].address].batch)
            "payload write over a word not yet read";
          memory[index][access[index].address] := access[index].value;
        else
          assert !isundefined(memory[index][access[index].address].batch)
            "read of a word not loaded";
          data[index].slot := access[index].slot;
          data[index].value := memory[index][access[index].address];
          undefine memory[index][access[index].address];
        end;
        undefine access[index];
      end;
    end;

    -- window insert
    if reader_column < columns[reader_batch] then
      values := ROWS - reader_word * BEAT;
      if values > BEAT then
        values := BEAT;
      end;

      room := window_count + values <= WINDOW
        & region_was[reader_column] = REGION_LOADED
        & region_batch[reader_column] = reader_batch;
      if !INSERT_WITHOUT_SLOT then
        for lane : Lane do
          room := room & slot_was_free[reader_slot + lane];
        end;
      end;

      if room then
        for lane : Lane do
          slot := reader_slot + lane;
          rank := reader_word * BEAT + lane;
          assert reorder[slot].state = SLOT_FREE "reorder slot allocated while occupied";
          undefine reorder[slot];
          reorder[slot].last := reader_word + 1 = WORDS & reader_column + 1 = columns[reader_batch];
          if rank < ROWS then
            row := SortedRow(reader_permutation, rank);
            reorder[slot].state := SLOT_WAITING;
            reorder[slot].rank := rank;
            reorder[slot].value.batch := reader_batch;
            reorder[slot].value.column := reader_column;
            reorder[slot].value.row := row;

            for index : WindowIndex do
              assert index >= window_count | window[index].slot != slot
                "window holds two requests for one slot";
            end;
            window[window_count].slot := slot;
            window[window_count].value := reorder[slot].value;
            window_count := window_count + 1;
          else
            reorder[slot].state := SLOT_EMPTY;
          end;
        end;
        reader_slot := (reader_slot + BEAT) % SLOTS;

        if reader_word + 1 < WORDS then
          reader_word := reader_word + 1;
        else
          region_inserted[reader_column] := true;
          reader_word := 0;
          if reader_column + 1 < columns[reader_batch] then
            reader_column := reader_column + 1;
          else
            reader_column := 0;
            undefine columns[reader_batch];
            reader_batch := NextTag(reader_batch);
            undefine reader_permutation;
          end;
        end;
      end;
    end;

    -- per-bank pick, payload write first, then oldest read
    for index : Bank do
      bank_taken[index] := false;
      if !isundefined(pending[index].write) then
        access[index] := pending[index];
        undefine pending[index];
        bank_taken[index] := true;
      end;
    end;

    for index : WindowIndex do
      picked[index] := false;
      if index < window_count then
        bank := BankOf(window[index].value.row);
        if !bank_taken[bank] then
          bank_taken[bank] := true;
          picked[index] := true;
        end;
      end;
    end;

    -- Oldest bank winner per lane. A winner that loses its lane stays in
    -- the window, and its bank idles for the cycle.
    for lane : Lane do
      lane_taken[lane] := false;
    end;
    for index : WindowIndex do
      if picked[index] then
        request_lane := window[index].slot % BEAT;
        cover "bank winner waits for its lane" lane_taken[request_lane];
        if lane_taken[request_lane] & !PICK_BY_BANK_ONLY then
          picked[index] := false;
        else
          lane_taken[request_lane] := true;
          bank := BankOf(window[index].value.row);
          access[bank].write := false;
          access[bank].address := AddressOf(window[index].value.column, window[index].value.row);
          access[bank].slot := window[index].slot;
          access[bank].value := window[index].value;
        end;
      end;
    end;

    kept := 0;
    for index : WindowIndex do
      if index < window_count & !picked[index] then
        window[kept] := window[index];
        kept := kept + 1;
      end;
    end;
    for index : WindowIndex do
      if index >= kept then
        undefine window[index];
      end;
    end;
    window_count := kept;

    -- Payload load beat. Its write takes the bank in the next cycle.
    if load_valid
      & (region_was[loader_column] = REGION_FREE
         | (region_was[loader_column] = REGION_LOADING & region_batch[loader_column] = loader_batch))
    then
      bank := BankOf(loader_row);
      pending[bank].write := true;
      pending[bank].address := AddressOf(loader_column, loader_row);
      pending[bank].value.batch := loader_batch;
      pending[bank].value.column := loader_column;
      pending[bank].value.row := loader_row;

      region_state[loader_column] := REGION_LOADING;
      region_batch[loader_column] := loader_batch;
      region_inserted[loader_column] := false;

      if loader_row + 1 < ROWS then
        loader_row := loader_row + 1;
      else
        -- The last write is still pending, but it takes its bank ahead
        -- of any read of the new column, so the region counts as loaded.
        region_state[loader_column] := REGION_LOADED;
        loader_row := 0;
        if loader_column + 1 < columns[loader_batch] then
          loader_column := loader_column + 1;
        else
          loader_column := 0;
          loader_batch := NextTag(loader_batch);
          assert isundefined(columns[loader_batch]) "batch tags alias";
        end;
      end;
    end;

    -- A region is freed once the last read of its column has been
    -- picked, because a pending payload write would overtake a read
    -- still waiting in the window.
    for column : Column do
      if region_was[column] = REGION_LOADED & region_inserted[column]
        & (EARLY_REGION_FREE | !WindowHolds(region_batch[column], column))
      then
        region_state[column] := REGION_FREE;
        undefine region_batch[column];
        region_inserted[column] := false;
      end;
    end;
  end;
end;

-- ------------------------------------------------------------------
-- Reset
-- ------------------------------------------------------------------

startstate "reset"
begin
  undefine window;
  undefine pending;
  undefine access;
  undefine data;
  undefine memory;
  undefine out_beat;
  undefine columns;
  undefine region_batch;
  undefine reader_permutation;

  reader_batch := 0;
  reader_column := 0;
  reader_word := 0;
  reader_slot := 0;
  window_count := 0;

  for slot : Slot do
    undefine reorder[slot];
    reorder[slot].state := SLOT_FREE;
  end;
  head := 0;
  out_valid := false;

  loader_batch := 0;
  loader_column := 0;
  loader_row := 0;
  for column : Column do
    region_state[column] := REGION_FREE;
    region_inserted[column] := false;
  end;

  check_batch := 0;
  check_column := 0;
  check_rank := 0;
end;

-- ------------------------------------------------------------------
-- Invariants
-- ------------------------------------------------------------------

invariant "one access per bank"
  forall index : Bank do
    isundefined(access[index].write) | BankOf(access[index].value.row) = index
  end;

invariant "window requests have distinct slots"
  forall first : WindowIndex do
    forall second : WindowIndex do
      first < second & second < window_count -> window[first].slot != window[second].slot
    end
  end;

invariant "window requests hold allocated slots"
  forall index : WindowIndex do
    index < window_count -> reorder[window[index].slot].state = SLOT_WAITING
  end;

-- ------------------------------------------------------------------
-- Progress
-- ------------------------------------------------------------------

liveness "batches keep completing"
  check_batch = 0 & check_column = 0 & check_rank = 0;

liveness "pipeline drains"
  window_count = 0 & !out_valid
  & forall index : Slot do reorder[index].state = SLOT_FREE end
  & forall index : Bank do isundefined(access[index].write) & isundefined(data[index].slot) end;

-- ------------------------------------------------------------------
-- Coverage
-- ------------------------------------------------------------------

cover "window has room but the reorder buffer is full"
  window_count < WINDOW
  & forall index : Slot do reorder[index].state != SLOT_FREE end;

cover "read waits behind a payload write"
  exists index : Bank do
    !isundefined(pending[index].write)
    & exists entry : WindowIndex do
        entry < window_count & BankOf(window[entry].value.row) = index
      end
  end;

cover "two reads wait for one bank"
  exists first : WindowIndex do
    exists second : WindowIndex do
      first < second & second < window_count
      & BankOf(window[first].value.row) = BankOf(window[second].value.row)
    end
  end;

cover "window holds two columns"
  exists first : WindowIndex do
    exists second : WindowIndex do
      first < second & second < window_count
      & window[first].value.column != window[second].value.column
    end
  end;

cover "window holds two batches"
  exists first : WindowIndex do
    exists second : WindowIndex do
      first < second & second < window_count
      & window[first].value.batch != window[second].value.batch
    end
  end;
