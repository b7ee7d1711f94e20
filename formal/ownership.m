-- ------------------------------------------------------------------
-- ownership.m    Buffer ownership protocol between the slice stages
-- ------------------------------------------------------------------

-- ------------------------------------------------------------------
-- Sizes
-- ------------------------------------------------------------------

const
  BATCH_NUMBERS : 4;
  COLUMNS       : 4;
  QUEUE_DEPTH   : 3;

  -- Rule variants that were found to fail. The checked protocol has
  -- both false, and make model sets each in turn to show its failure.
  ANY_FULL_INDEX_HALF    : false;
  GATE_ON_PREVIOUS_BATCH : false;

type
  BatchNumber : 0..BATCH_NUMBERS-1;
  InFlight    : 0..BATCH_NUMBERS;
  Half        : 0..1;
  Column      : 0..COLUMNS-1;
  ColumnCount : 1..COLUMNS;
  QueueIndex  : 0..QUEUE_DEPTH-1;
  QueueCount  : 0..QUEUE_DEPTH;

  Descriptor : record
    batch   : BatchNumber;
    columns : ColumnCount;
  end;

  Tag : record
    batch  : BatchNumber;
    column : Column;
  end;

  -- One channel per buffer. A buffer changes hands by exactly one
  -- message at a time, so a channel holds at most one message and
  -- channels of different buffers are delivered in any order.
  MessageKind : enum { FULL, FREE };

  HalfMessage : record
    kind       : MessageKind;
    descriptor : Descriptor;
  end;

  RegionMessage : record
    kind : MessageKind;
    tag  : Tag;
  end;

  MergeState : enum { MERGE_IDLE, MERGE_READING, MERGE_WRITING };

-- ------------------------------------------------------------------
-- State
-- ------------------------------------------------------------------

var
  -- ingest
  ingest_active     : boolean;
  ingest_half       : Half;
  ingest_batch      : BatchNumber;
  ingest_descriptor : Descriptor;
  ingest_free       : array [Half] of boolean;

  -- merge and tie path
  merge_state       : MergeState;
  merge_run_half    : Half;
  merge_index_half  : Half;
  merge_descriptor  : Descriptor;
  merge_run_full    : array [Half] of boolean;
  merge_run_content : array [Half] of Descriptor;
  merge_index_free  : array [Half] of boolean;

  -- gather reader
  reader_busy          : boolean;
  reader_half          : Half;
  reader_column        : Column;
  reader_descriptor    : Descriptor;
  reader_index_full    : array [Half] of boolean;
  reader_index_content : array [Half] of Descriptor;
  reader_region_loaded : array [Column] of boolean;
  reader_region_tag    : array [Column] of Tag;

  -- payload loader and descriptor queue
  queue              : array [QueueIndex] of Descriptor;
  queue_count        : QueueCount;
  loader_column      : Column;
  loader_region_free : array [Column] of boolean;
  loader_freed_by    : array [Column] of BatchNumber;

  -- payload source framing
  source_batch  : BatchNumber;
  source_column : Column;

  -- hand-off channels
  run_channel    : array [Half] of HalfMessage;
  index_channel  : array [Half] of HalfMessage;
  region_channel : array [Column] of RegionMessage;

  -- checker state
  region_data   : array [Column] of Tag;
  region_unread : array [Column] of boolean;
  configured    : array [BatchNumber] of ColumnCount;
  next_out      : BatchNumber;
  in_flight     : InFlight;

-- ------------------------------------------------------------------
-- Helpers
-- ------------------------------------------------------------------

function NextBatch(batch : BatchNumber) : BatchNumber;
begin
  return (batch + 1) % BATCH_NUMBERS;
end;

function PreviousBatch(batch : BatchNumber) : BatchNumber;
begin
  return (batch + BATCH_NUMBERS - 1) % BATCH_NUMBERS;
end;

function Other(half : Half) : Half;
begin
  return 1 - half;
end;

procedure SendRun(half : Half; kind : MessageKind; descriptor : Descriptor);
begin
  assert isundefined(run_channel[half].kind) "second message in flight for one run half";
  run_channel[half].kind := kind;
  if kind = FULL then
    run_channel[half].descriptor := descriptor;
  end;
end;

procedure SendIndex(half : Half; kind : MessageKind; descriptor : Descriptor);
begin
  assert isundefined(index_channel[half].kind) "second message in flight for one index half";
  index_channel[half].kind := kind;
  if kind = FULL then
    index_channel[half].descriptor := descriptor;
  end;
end;

-- A free message carries the batch that read the region only for the
-- previous-batch gate. Otherwise the field stays undefined.
procedure SendRegion(region : Column; kind : MessageKind; tag : Tag);
begin
  assert isundefined(region_channel[region].kind) "second message in flight for one region";
  region_channel[region].kind := kind;
  if kind = FULL | GATE_ON_PREVIOUS_BATCH then
    region_channel[region].tag := tag;
  end;
end;

-- ------------------------------------------------------------------
-- Ingest
-- ------------------------------------------------------------------

-- The column count is the configuration in force when the first run
-- record is accepted, so every value is tried for every batch.
ruleset columns : ColumnCount do
  rule "ingest accepts first record"
    !ingest_active & ingest_free[ingest_half] & queue_count < QUEUE_DEPTH
  ==>
  begin
    assert in_flight < BATCH_NUMBERS "more batches in flight than batch numbers";
    in_flight := in_flight + 1;

    ingest_descriptor.batch := ingest_batch;
    ingest_descriptor.columns := columns;
    configured[ingest_batch] := columns;
    ingest_free[ingest_half] := false;
    ingest_active := true;

    queue[queue_count] := ingest_descriptor;
    queue_count := queue_count + 1;
  end;
end;

rule "ingest accepts last record"
  ingest_active
==>
begin
  SendRun(ingest_half, FULL, ingest_descriptor);
  ingest_half := Other(ingest_half);
  ingest_batch := NextBatch(ingest_batch);
  ingest_active := false;
  undefine ingest_descriptor;
end;

ruleset half : Half do
  rule "ingest receives run half"
    !isundefined(run_channel[half].kind) & run_channel[half].kind = FREE
  ==>
  begin
    assert !ingest_free[half] "run half freed twice";
    ingest_free[half] := true;
    undefine run_channel[half];
  end;
end;

-- ------------------------------------------------------------------
-- Merge and tie path
-- ------------------------------------------------------------------

ruleset half : Half do
  rule "merge receives run half"
    !isundefined(run_channel[half].kind) & run_channel[half].kind = FULL
  ==>
  begin
    assert !merge_run_full[half] "run half handed over while full";
    merge_run_full[half] := true;
    merge_run_content[half] := run_channel[half].descriptor;
    undefine run_channel[half];
  end;
end;

ruleset half : Half do
  rule "merge receives index half"
    !isundefined(index_channel[half].kind) & index_channel[half].kind = FREE
  ==>
  begin
    assert !merge_index_free[half] "index half freed twice";
    merge_index_free[half] := true;
    undefine index_channel[half];
  end;
end;

rule "merge starts batch"
  merge_state = MERGE_IDLE
  & merge_run_full[merge_run_half]
  & merge_index_free[merge_index_half]
==>
begin
  merge_descriptor := merge_run_content[merge_run_half];
  merge_index_free[merge_index_half] := false;
  merge_state := MERGE_READING;
end;

rule "merge reads last record"
  merge_state = MERGE_READING
==>
begin
  SendRun(merge_run_half, FREE, merge_descriptor);
  merge_run_full[merge_run_half] := false;
  undefine merge_run_content[merge_run_half];
  merge_run_half := Other(merge_run_half);
  merge_state := MERGE_WRITING;
end;

rule "tie path writes last index"
  merge_state = MERGE_WRITING
==>
begin
  SendIndex(merge_index_half, FULL, merge_descriptor);
  merge_index_half := Other(merge_index_half);
  undefine merge_descriptor;
  merge_state := MERGE_IDLE;
end;

-- ------------------------------------------------------------------
-- Gather reader
-- ------------------------------------------------------------------

ruleset half : Half do
  rule "reader receives index half"
    !isundefined(index_channel[half].kind) & index_channel[half].kind = FULL
  ==>
  begin
    assert !reader_index_full[half] "index half handed over while full";
    reader_index_full[half] := true;
    reader_index_content[half] := index_channel[half].descriptor;
    undefine index_channel[half];
  end;
end;

ruleset region : Column do
  rule "reader receives region"
    !isundefined(region_channel[region].kind) & region_channel[region].kind = FULL
  ==>
  begin
    assert !reader_region_loaded[region] "region handed over while loaded";
    reader_region_loaded[region] := true;
    reader_region_tag[region] := region_channel[region].tag;
    undefine region_channel[region];
  end;
end;

ruleset half : Half do
  rule "reader starts batch"
    !reader_busy
    & reader_index_full[half]
    & (half = reader_half | ANY_FULL_INDEX_HALF)
  ==>
  begin
    reader_busy := true;
    reader_half := half;
    reader_column := 0;
    reader_descriptor := reader_index_content[half];
  end;
end;

rule "reader reads column"
  reader_busy & reader_region_loaded[reader_column]
==>
var
  tag : Tag;
begin
  -- ownership and data
  assert region_unread[reader_column] "region read while not loaded";
  assert region_data[reader_column].batch = reader_descriptor.batch
    & region_data[reader_column].column = reader_column
    "region holds another column";
  assert reader_region_tag[reader_column] = region_data[reader_column]
    "loaded message names another column";
  assert reader_descriptor.columns = configured[reader_descriptor.batch]
    "reader descriptor differs from configuration";

  region_unread[reader_column] := false;
  undefine region_data[reader_column];
  reader_region_loaded[reader_column] := false;
  undefine reader_region_tag[reader_column];
  tag.batch := reader_descriptor.batch;
  tag.column := reader_column;
  SendRegion(reader_column, FREE, tag);

  if reader_column + 1 < reader_descriptor.columns then
    reader_column := reader_column + 1;
  else
    -- order
    assert reader_descriptor.batch = next_out "batch leaves out of order";
    next_out := NextBatch(next_out);
    in_flight := in_flight - 1;
    undefine configured[reader_descriptor.batch];

    SendIndex(reader_half, FREE, reader_descriptor);
    reader_index_full[reader_half] := false;
    undefine reader_index_content[reader_half];
    reader_half := Other(reader_half);
    reader_busy := false;
    undefine reader_column;
    undefine reader_descriptor;
  end;
end;

-- ------------------------------------------------------------------
-- Payload loader
-- ------------------------------------------------------------------

ruleset region : Column do
  rule "loader receives region"
    !isundefined(region_channel[region].kind) & region_channel[region].kind = FREE
  ==>
  begin
    assert !loader_region_free[region] "region freed twice";
    loader_region_free[region] := true;
    if GATE_ON_PREVIOUS_BATCH then
      loader_freed_by[region] := region_channel[region].tag.batch;
    end;
    undefine region_channel[region];
  end;
end;

-- The payload source offers a batch's payload only once the batch's
-- first run record has been accepted, which is when its descriptor
-- reaches the queue. Until then the loader holds load_ready low.
rule "loader accepts column"
  queue_count > 0
  & loader_region_free[loader_column]
  & (!GATE_ON_PREVIOUS_BATCH
     | isundefined(loader_freed_by[loader_column])
     | loader_freed_by[loader_column] = PreviousBatch(queue[0].batch))
==>
var
  tag : Tag;
begin
  assert !region_unread[loader_column] "region overwritten before it was read";
  assert queue[0].columns = configured[queue[0].batch] "loader descriptor differs from configuration";

  tag.batch := source_batch;
  tag.column := source_column;
  region_data[loader_column] := tag;
  region_unread[loader_column] := true;
  loader_region_free[loader_column] := false;
  SendRegion(loader_column, FULL, tag);

  -- source framing follows the configuration of its own batch
  if source_column + 1 < configured[source_batch] then
    source_column := source_column + 1;
  else
    source_column := 0;
    source_batch := NextBatch(source_batch);
  end;

  -- loader framing follows the queued descriptor
  if loader_column + 1 < queue[0].columns then
    loader_column := loader_column + 1;
  else
    loader_column := 0;
    for index : QueueIndex do
      if index + 1 < queue_count then
        queue[index] := queue[index + 1];
      end;
    end;
    queue_count := queue_count - 1;
    undefine queue[queue_count];
  end;
end;

-- ------------------------------------------------------------------
-- Reset
-- ------------------------------------------------------------------

startstate "reset"
begin
  undefine run_channel;
  undefine index_channel;
  undefine region_channel;
  undefine queue;
  undefine configured;
  undefine region_data;
  undefine loader_freed_by;

  ingest_active := false;
  ingest_half := 0;
  ingest_batch := 0;
  undefine ingest_descriptor;

  merge_state := MERGE_IDLE;
  merge_run_half := 0;
  merge_index_half := 0;
  undefine merge_descriptor;
  undefine merge_run_content;

  reader_busy := false;
  reader_half := 0;
  undefine reader_column;
  undefine reader_descriptor;
  undefine reader_index_content;
  undefine reader_region_tag;

  for half : Half do
    ingest_free[half] := true;
    merge_run_full[half] := false;
    merge_index_free[half] := true;
    reader_index_full[half] := false;
  end;

  for region : Column do
    reader_region_loaded[region] := false;
    loader_region_free[region] := true;
    region_unread[region] := false;
  end;

  queue_count := 0;
  loader_column := 0;
  source_batch := 0;
  source_column := 0;
  next_out := 0;
  in_flight := 0;
end;

-- ------------------------------------------------------------------
-- Ownership
-- ------------------------------------------------------------------

-- Each buffer has exactly one owner: a stage, or the channel carrying
-- it between two stages.
invariant "run half has one owner"
  forall half : Half do
    (ingest_free[half] | (ingest_active & ingest_half = half) ? 1 : 0)
    + (!isundefined(run_channel[half].kind) ? 1 : 0)
    + (merge_run_full[half] ? 1 : 0)
    = 1
  end;

invariant "index half has one owner"
  forall half : Half do
    (merge_index_free[half] ? 1 : 0)
    + (merge_state != MERGE_IDLE & merge_index_half = half ? 1 : 0)
    + (!isundefined(index_channel[half].kind) ? 1 : 0)
    + (reader_index_full[half] ? 1 : 0)
    = 1
  end;

invariant "region has one owner"
  forall region : Column do
    (loader_region_free[region] ? 1 : 0)
    + (!isundefined(region_channel[region].kind) ? 1 : 0)
    + (reader_region_loaded[region] ? 1 : 0)
    = 1
  end;

invariant "loader and source agree on framing"
  queue_count > 0 -> (queue[0].batch = source_batch & loader_column = source_column);

-- ------------------------------------------------------------------
-- Progress
-- ------------------------------------------------------------------

liveness "every batch in flight completes"
  in_flight = 0;

-- ------------------------------------------------------------------
-- Coverage
-- ------------------------------------------------------------------

cover "four batches in flight"
  in_flight = BATCH_NUMBERS;

cover "ingest waits on a full descriptor queue"
  !ingest_active & ingest_free[ingest_half] & queue_count = QUEUE_DEPTH;

cover "reader waits on a region that is still loading"
  reader_busy & !reader_region_loaded[reader_column] & queue_count > 0
  & queue[0].batch = reader_descriptor.batch;

cover "both index halves handed over with messages in flight"
  !isundefined(index_channel[0].kind) & !isundefined(index_channel[1].kind);
