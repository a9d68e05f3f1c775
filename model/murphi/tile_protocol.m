-- SIZES

const
  ARCH_TILES: 2;
  PHYS_TILES: 4;
  ROWS: 2;
  TAGS: 2;
  HISTORY_DEPTH: 2;
  QUEUE_DEPTH: 2;
  LOAD_BUFFER_ROWS: 1;
  STORE_BUFFER_ROWS: 1;
  RESULT_CREDITS: 2;

type
  ArchTile: scalarset(ARCH_TILES);
  PhysTile: scalarset(PHYS_TILES);
  Tag: scalarset(TAGS);
  Row: 0..ROWS-1;
  RowCount: 0..ROWS;
  Slot: 0..HISTORY_DEPTH-1;              -- 0 is the oldest operation
  SlotCount: 0..HISTORY_DEPTH;
  Reference: 0..ARCH_TILES+HISTORY_DEPTH;
  QueueIndex: 0..QUEUE_DEPTH-1;
  QueueCount: 0..QUEUE_DEPTH;
  LoadIndex: 0..LOAD_BUFFER_ROWS-1;
  LoadCount: 0..LOAD_BUFFER_ROWS;
  StoreIndex: 0..STORE_BUFFER_ROWS-1;
  StoreCount: 0..STORE_BUFFER_ROWS;
  ResultIndex: 0..RESULT_CREDITS-1;
  ResultCount: 0..RESULT_CREDITS;

  OpClass: enum { LOAD, STORE, MOVE, COMPUTE };

  -- core
  RobEntry: record
    class: OpClass;
    dest: ArchTile;
    tag: Tag;
    rowsDone: RowCount;                  -- load rows delivered, store rows accepted
    complete: boolean;
    value: PhysTile;                     -- ghost, the data dest holds after it
  end;

  -- block
  HistoryRecord: record
    class: OpClass;
    dest: ArchTile;
    newTile: PhysTile;
    oldTile: PhysTile;
  end;

  TagEntry: record
    valid: boolean;
    tile: PhysTile;
    seen: array[Row] of boolean;
  end;

  QueueEntry: record
    class: OpClass;
    slot: Slot;
    sourceA: PhysTile;
    sourceB: PhysTile;
    dest: PhysTile;
    beat: RowCount;
    expectA: PhysTile;                   -- ghost, the producers of the sources
    expectB: PhysTile;
  end;

  LoadRow: record
    tile: PhysTile;
    row: Row;
    producer: PhysTile;                  -- ghost, from the L2
  end;

  StoreRow: record
    slot: Slot;
    row: Row;
  end;

  ResultRow: record
    tile: PhysTile;
    row: Row;
    slot: Slot;
    written: boolean;
  end;

  -- engine
  Job: record
    active: boolean;
    slot: Slot;
    beats: RowCount;
    rowsSent: RowCount;
  end;

  SentRow: record
    slot: Slot;
    last: boolean;
    squashed: boolean;
  end;

var
  -- core
  rob: array[Slot] of RobEntry;
  robCount: SlotCount;
  stopFlushes: boolean;                  -- ghost, see the liveness property
  archTile: array[ArchTile] of PhysTile;     -- ghost, the producer of each architectural tile
  archRetired: array[ArchTile] of PhysTile;  -- ghost, the same for retired operations

  -- L2
  l2Pending: array[Tag] of array[Row] of boolean;
  l2Producer: array[Tag] of PhysTile;    -- ghost

  -- block
  specMap: array[ArchTile] of PhysTile;
  retireMap: array[ArchTile] of PhysTile;
  count: array[PhysTile] of Reference;
  history: array[Slot] of HistoryRecord;
  historyCount: SlotCount;
  ready: array[PhysTile] of array[Row] of boolean;
  data: array[PhysTile] of array[Row] of PhysTile;    -- ghost, the producer's tile
  tagTable: array[Tag] of TagEntry;
  queue: array[QueueIndex] of QueueEntry;
  queueCount: QueueCount;
  loadBuffer: array[LoadIndex] of LoadRow;
  loadCount: LoadCount;
  storeBuffer: array[StoreIndex] of StoreRow;
  storeCount: StoreCount;
  resultBuffer: array[ResultIndex] of ResultRow;
  resultCount: ResultCount;
  resultWindow: boolean;

  -- engine
  jobs: array[PhysTile] of Job;
  engineCredits: ResultCount;
  sent: array[ResultIndex] of SentRow;
  sentCount: ResultCount;
  resultWire: array[ResultIndex] of ResultRow;
  resultWireCount: ResultCount;

-- TILES

function RowsPending(tile: PhysTile): boolean;
begin
  return (exists i: LoadIndex do i < loadCount & loadBuffer[i].tile = tile end)
       | (exists i: ResultIndex do i < resultCount & !resultBuffer[i].written & resultBuffer[i].tile = tile end);
end;

function Allocatable(tile: PhysTile): boolean;
begin
  return count[tile] = 0 & !RowsPending(tile);
end;

function TileTouched(tile: PhysTile): boolean;
begin
  return RowsPending(tile)
       | (exists i: ResultIndex do i < resultWireCount & resultWire[i].tile = tile end)
       | jobs[tile].active
       | (exists g: Tag do tagTable[g].valid & tagTable[g].tile = tile end)
       | (exists i: QueueIndex do i < queueCount
            & (queue[i].sourceA = tile
               | (queue[i].class = COMPUTE & (queue[i].sourceB = tile | queue[i].dest = tile))) end);
end;

procedure Idle(tile: PhysTile);
begin
  for r: Row do
    ready[tile][r] := false;
    undefine data[tile][r];
  end;
end;

procedure Allocate(tile: PhysTile);
begin
  assert Allocatable(tile) "allocated a tile that is not free";
  assert !TileTouched(tile) "tile allocated while a row or read for it is outstanding";
  count[tile] := 1;
  Idle(tile);
end;

-- A row written late into a free tile is not kept, since the tile is
-- cleared again when it is allocated.
procedure WriteRow(tile: PhysTile; row: Row; producer: PhysTile);
begin
  assert producer = tile "row written into a tile its operation does not own";
  if count[tile] > 0 then
    ready[tile][row] := true;
    data[tile][row] := producer;
  end;
end;

procedure CheckRead(tile: PhysTile; row: Row; expect: PhysTile);
begin
  assert !isundefined(data[tile][row]) "read of a row before it is written";
  assert data[tile][row] = expect "read of another producer's data";
end;

-- QUEUE, HISTORY AND REORDER BUFFER

procedure RemoveQueueEntry(index: QueueIndex);
begin
  for i: QueueIndex do
    if i >= index & i + 1 < queueCount then
      queue[i] := queue[i + 1];
    end;
  end;
  queueCount := queueCount - 1;
  undefine queue[queueCount];
end;

procedure PushQueue(class: OpClass; a: ArchTile; b: ArchTile; dest: PhysTile);
begin
  assert queueCount < QUEUE_DEPTH "queue overflow";
  queue[queueCount].class := class;
  queue[queueCount].slot := robCount;
  queue[queueCount].sourceA := specMap[a];
  queue[queueCount].expectA := archTile[a];
  if class = COMPUTE then
    queue[queueCount].sourceB := specMap[b];
    queue[queueCount].expectB := archTile[b];
    queue[queueCount].dest := dest;
  end;
  queue[queueCount].beat := 0;
  queueCount := queueCount + 1;
end;

procedure PushHistory(class: OpClass; dest: ArchTile; newTile: PhysTile);
begin
  assert historyCount < HISTORY_DEPTH "history overflow";
  history[historyCount].class := class;
  if class != STORE then
    history[historyCount].dest := dest;
    history[historyCount].newTile := newTile;
    history[historyCount].oldTile := specMap[dest];
    specMap[dest] := newTile;
  end;
  historyCount := historyCount + 1;
end;

procedure PushRob(class: OpClass; dest: ArchTile; value: PhysTile);
begin
  rob[robCount].class := class;
  if class != STORE then
    rob[robCount].dest := dest;
    rob[robCount].value := value;
    archTile[dest] := value;
  end;
  if class = LOAD | class = STORE then
    rob[robCount].rowsDone := 0;
  end;
  rob[robCount].complete := class = MOVE;
  robCount := robCount + 1;
end;

function CanDispatch(needsEntry: boolean): boolean;
begin
  return !resultWindow
       & robCount < HISTORY_DEPTH
       & historyCount < HISTORY_DEPTH
       & (!needsEntry | queueCount < QUEUE_DEPTH);
end;

-- Slots count from the oldest operation, so every slot held in flight moves
-- down by one at a retire.
procedure ShiftSlots();
begin
  for i: QueueIndex do
    if i < queueCount then
      queue[i].slot := queue[i].slot - 1;
    end;
  end;
  for i: StoreIndex do
    if i < storeCount then
      storeBuffer[i].slot := storeBuffer[i].slot - 1;
    end;
  end;
  for i: ResultIndex do
    if i < resultCount & !resultBuffer[i].written then
      resultBuffer[i].slot := resultBuffer[i].slot - 1;
    end;
    if i < resultWireCount then
      resultWire[i].slot := resultWire[i].slot - 1;
    end;
    if i < sentCount & !sent[i].squashed then
      sent[i].slot := sent[i].slot - 1;
    end;
  end;
  for t: PhysTile do
    if jobs[t].active then
      jobs[t].slot := jobs[t].slot - 1;
    end;
  end;
  for i: Slot do
    if i + 1 < robCount then
      rob[i] := rob[i + 1];
      history[i] := history[i + 1];
    end;
  end;
  robCount := robCount - 1;
  historyCount := historyCount - 1;
  undefine rob[robCount];
  undefine history[historyCount];
end;

-- An engine credit counts off its oldest row sent.
procedure TakeCredit();
var slot: Slot;
begin
  assert sentCount > 0 & engineCredits < RESULT_CREDITS "result credit with no row outstanding";
  engineCredits := engineCredits + 1;
  if sent[0].last & !sent[0].squashed then
    slot := sent[0].slot;
    assert slot < robCount & rob[slot].class = COMPUTE & !rob[slot].complete "completion for no compute";
    rob[slot].complete := true;
  end;
  for i: ResultIndex do
    if i + 1 < sentCount then
      sent[i] := sent[i + 1];
    end;
  end;
  sentCount := sentCount - 1;
  undefine sent[sentCount];
end;

-- START

startstate "reset"
var found: boolean;
begin
  undefine rob;
  robCount := 0;
  stopFlushes := false;

  for g: Tag do
    for r: Row do
      l2Pending[g][r] := false;
    end;
    undefine l2Producer[g];
    undefine tagTable[g];
    tagTable[g].valid := false;
  end;

  undefine history;
  historyCount := 0;
  for t: PhysTile do
    count[t] := 0;
    Idle(t);
    undefine jobs[t];
    jobs[t].active := false;
  end;

  -- identity map, rows ready
  for a: ArchTile do
    found := false;
    for t: PhysTile do
      if !found & count[t] = 0 then
        specMap[a] := t;
        retireMap[a] := t;
        archTile[a] := t;
        archRetired[a] := t;
        count[t] := 1;
        for r: Row do
          ready[t][r] := true;
          data[t][r] := t;
        end;
        found := true;
      end;
    end;
  end;

  undefine queue;
  queueCount := 0;
  undefine loadBuffer;
  loadCount := 0;
  undefine storeBuffer;
  storeCount := 0;
  undefine resultBuffer;
  resultCount := 0;
  resultWindow := false;

  engineCredits := RESULT_CREDITS;
  undefine sent;
  sentCount := 0;
  undefine resultWire;
  resultWireCount := 0;
end;

-- DISPATCH AND RENAME

ruleset dest: ArchTile; tile: PhysTile; tag: Tag do
  rule "dispatch load"
    CanDispatch(false) & Allocatable(tile)
    & !exists r: Row do l2Pending[tag][r] end
  ==>
  begin
    assert !tagTable[tag].valid "load tag reused while in the tag table";
    Allocate(tile);
    tagTable[tag].valid := true;
    tagTable[tag].tile := tile;
    for r: Row do
      tagTable[tag].seen[r] := false;
    end;
    PushHistory(LOAD, dest, tile);

    rob[robCount].tag := tag;
    PushRob(LOAD, dest, tile);
    for r: Row do
      l2Pending[tag][r] := true;
    end;
    l2Producer[tag] := tile;
  end;
end;

ruleset source: ArchTile do
  rule "dispatch store"
    CanDispatch(true)
  ==>
  begin
    PushQueue(STORE, source, source, specMap[source]);
    history[historyCount].class := STORE;
    historyCount := historyCount + 1;
    PushRob(STORE, source, specMap[source]);
  end;
end;

ruleset dest: ArchTile; source: ArchTile do
  rule "dispatch move"
    CanDispatch(false)
  ==>
  var tile: PhysTile;
  begin
    tile := specMap[source];
    count[tile] := count[tile] + 1;
    PushHistory(MOVE, dest, tile);
    PushRob(MOVE, dest, archTile[source]);
  end;
end;

ruleset dest: ArchTile; a: ArchTile; b: ArchTile; tile: PhysTile do
  rule "dispatch compute"
    CanDispatch(true) & Allocatable(tile)
  ==>
  begin
    Allocate(tile);
    PushQueue(COMPUTE, a, b, tile);
    PushHistory(COMPUTE, dest, tile);
    PushRob(COMPUTE, dest, tile);
  end;
end;

-- RETIRE AND FLUSH

rule "retire"
  robCount > 0 & rob[0].complete
==>
var old: PhysTile;
begin
  if rob[0].class != STORE then
    archRetired[rob[0].dest] := rob[0].value;
  end;

  assert historyCount > 0 "retire with an empty history";
  if history[0].class = COMPUTE then
    assert !(exists i: ResultIndex do i < resultCount & !resultBuffer[i].written & resultBuffer[i].slot = 0 end)
      & !(exists i: ResultIndex do i < resultWireCount & resultWire[i].slot = 0 end)
      & !jobs[history[0].newTile].active
      "compute retired with a result row outstanding";
  end;
  if history[0].class != STORE then
    retireMap[history[0].dest] := history[0].newTile;
    old := history[0].oldTile;
    assert count[old] > 0 "count underflow";
    count[old] := count[old] - 1;
    if count[old] = 0 then
      Idle(old);
    end;
  end;
  ShiftSlots();
end;

rule "flush"
  robCount > 0 & !stopFlushes
==>
begin
  -- maps and counts
  for a: ArchTile do
    specMap[a] := retireMap[a];
  end;
  for t: PhysTile do
    count[t] := 0;
  end;
  for a: ArchTile do
    count[retireMap[a]] := count[retireMap[a]] + 1;
  end;
  for t: PhysTile do
    if count[t] = 0 then
      Idle(t);
    end;
  end;

  -- block state
  undefine history;
  historyCount := 0;
  for g: Tag do
    undefine tagTable[g];
    tagTable[g].valid := false;
  end;
  undefine queue;
  queueCount := 0;
  undefine storeBuffer;
  storeCount := 0;

  -- Dropped result rows give their credits back at once.
  for i: ResultIndex do
    if i < sentCount then
      sent[i].squashed := true;
      undefine sent[i].slot;
    end;
    if i < resultCount then
      assert resultBuffer[i].written | resultBuffer[i].slot < robCount "retired compute's result row dropped";
    end;
  end;
  while resultCount > 0 do
    resultCount := resultCount - 1;
    TakeCredit();
  end;
  undefine resultBuffer;
  resultCount := 0;
  resultWindow := true;

  -- engine discards its squashed work
  for t: PhysTile do
    undefine jobs[t];
    jobs[t].active := false;
  end;

  -- core
  undefine rob;
  robCount := 0;
  archTile := archRetired;
end;

rule "end result flush window"
  resultWindow & resultWireCount = 0
==>
begin
  resultWindow := false;
end;

-- Once this fires no flush follows, so the liveness property below must be
-- met by retiring alone.
rule "no more flushes"
  !stopFlushes
==>
begin
  stopFlushes := true;
end;

-- L2 LOAD

ruleset tag: Tag; row: Row do
  rule "L2 load row"
    l2Pending[tag][row] & loadCount < LOAD_BUFFER_ROWS
  ==>
  begin
    if tagTable[tag].valid then
      assert !tagTable[tag].seen[row] "load row delivered twice";
      tagTable[tag].seen[row] := true;
      loadBuffer[loadCount].tile := tagTable[tag].tile;
      loadBuffer[loadCount].row := row;
      loadBuffer[loadCount].producer := l2Producer[tag];
      loadCount := loadCount + 1;
      if forall r: Row do tagTable[tag].seen[r] end then
        undefine tagTable[tag];
        tagTable[tag].valid := false;
      end;
    end;

    for i: Slot do
      if i < robCount then
        if rob[i].class = LOAD & !rob[i].complete then
          if rob[i].tag = tag then
            rob[i].rowsDone := rob[i].rowsDone + 1;
            rob[i].complete := rob[i].rowsDone = ROWS;
          end;
        end;
      end;
    end;

    l2Pending[tag][row] := false;
    if !exists r: Row do l2Pending[tag][r] end then
      undefine l2Producer[tag];
    end;
  end;
end;

rule "write load row"
  loadCount > 0
==>
begin
  WriteRow(loadBuffer[0].tile, loadBuffer[0].row, loadBuffer[0].producer);
  for i: LoadIndex do
    if i + 1 < loadCount then
      loadBuffer[i] := loadBuffer[i + 1];
    end;
  end;
  loadCount := loadCount - 1;
  undefine loadBuffer[loadCount];
end;

-- STORE

-- Rows of different stores never interleave, so only the oldest store reads.
function OldestStore(): QueueCount;
var index: QueueCount;
begin
  index := QUEUE_DEPTH;
  for i: QueueIndex do
    if index = QUEUE_DEPTH & i < queueCount then
      if queue[i].class = STORE then
        index := i;
      end;
    end;
  end;
  return index;
end;

rule "read store row"
  OldestStore() < QUEUE_DEPTH & storeCount < STORE_BUFFER_ROWS
  & ready[queue[OldestStore()].sourceA][queue[OldestStore()].beat]
==>
var index: QueueIndex; tile: PhysTile; row: Row;
begin
  index := OldestStore();
  tile := queue[index].sourceA;
  row := queue[index].beat;
  CheckRead(tile, row, queue[index].expectA);
  storeBuffer[storeCount].slot := queue[index].slot;
  storeBuffer[storeCount].row := row;
  storeCount := storeCount + 1;
  queue[index].beat := queue[index].beat + 1;
  if queue[index].beat = ROWS then
    RemoveQueueEntry(index);
  end;
end;

rule "L2 store row"
  storeCount > 0
==>
var slot: Slot;
begin
  slot := storeBuffer[0].slot;
  assert slot < robCount & rob[slot].class = STORE "store row for no store";
  assert storeBuffer[0].row = rob[slot].rowsDone "store rows out of order";
  rob[slot].rowsDone := rob[slot].rowsDone + 1;
  rob[slot].complete := rob[slot].rowsDone = ROWS;
  for i: StoreIndex do
    if i + 1 < storeCount then
      storeBuffer[i] := storeBuffer[i + 1];
    end;
  end;
  storeCount := storeCount - 1;
  undefine storeBuffer[storeCount];
end;

-- OPERANDS

ruleset index: QueueIndex do
  rule "read operand beat"
    index < queueCount & queue[index].class = COMPUTE
    & ready[queue[index].sourceA][queue[index].beat]
    & ready[queue[index].sourceB][queue[index].beat]
  ==>
  var dest: PhysTile; beat: Row;
  begin
    dest := queue[index].dest;
    beat := queue[index].beat;
    CheckRead(queue[index].sourceA, beat, queue[index].expectA);
    CheckRead(queue[index].sourceB, beat, queue[index].expectB);
    if beat = 0 then
      assert !jobs[dest].active "engine job started twice";
      jobs[dest].active := true;
      jobs[dest].slot := queue[index].slot;
      jobs[dest].beats := 0;
      jobs[dest].rowsSent := 0;
    end;
    assert jobs[dest].active & jobs[dest].beats = beat "operand beat out of order";
    jobs[dest].beats := jobs[dest].beats + 1;
    queue[index].beat := queue[index].beat + 1;
    if queue[index].beat = ROWS then
      RemoveQueueEntry(index);
    end;
  end;
end;

-- RESULTS AND CREDITS

ruleset tile: PhysTile do
  rule "engine sends result row"
    jobs[tile].active & jobs[tile].beats = ROWS & engineCredits > 0
  ==>
  begin
    resultWire[resultWireCount].tile := tile;
    resultWire[resultWireCount].row := jobs[tile].rowsSent;
    resultWire[resultWireCount].slot := jobs[tile].slot;
    resultWire[resultWireCount].written := false;
    resultWireCount := resultWireCount + 1;
    sent[sentCount].slot := jobs[tile].slot;
    sent[sentCount].last := jobs[tile].rowsSent = ROWS - 1;
    sent[sentCount].squashed := false;
    sentCount := sentCount + 1;
    engineCredits := engineCredits - 1;
    jobs[tile].rowsSent := jobs[tile].rowsSent + 1;
    if jobs[tile].rowsSent = ROWS then
      undefine jobs[tile];
      jobs[tile].active := false;
    end;
  end;
end;

rule "accept result row"
  resultWireCount > 0
==>
begin
  if resultWindow then
    TakeCredit();
  else
    assert resultWire[0].slot < robCount & rob[resultWire[0].slot].class = COMPUTE
      & history[resultWire[0].slot].newTile = resultWire[0].tile "result row for no compute";
    assert resultCount < RESULT_CREDITS "result row without a credit";
    resultBuffer[resultCount] := resultWire[0];
    resultCount := resultCount + 1;
  end;
  for i: ResultIndex do
    if i + 1 < resultWireCount then
      resultWire[i] := resultWire[i + 1];
    end;
  end;
  resultWireCount := resultWireCount - 1;
  undefine resultWire[resultWireCount];
end;

-- Rows may be written in any order, but credits go back in the order the
-- rows were accepted, because the engine counts them to find a compute's
-- last row.
ruleset index: ResultIndex do
  rule "write result row"
    index < resultCount & !resultBuffer[index].written
  ==>
  begin
    WriteRow(resultBuffer[index].tile, resultBuffer[index].row, resultBuffer[index].tile);
    resultBuffer[index].written := true;
    undefine resultBuffer[index].slot;
    while resultCount > 0 & resultBuffer[0].written do
      for i: ResultIndex do
        if i + 1 < resultCount then
          resultBuffer[i] := resultBuffer[i + 1];
        end;
      end;
      resultCount := resultCount - 1;
      undefine resultBuffer[resultCount];
      TakeCredit();
    end;
  end;
end;

-- PROPERTIES

function References(tile: PhysTile): Reference;
var n: Reference;
begin
  n := 0;
  for a: ArchTile do
    if specMap[a] = tile then
      n := n + 1;
    end;
  end;
  for i: Slot do
    if i < historyCount then
      if history[i].class != STORE & history[i].oldTile = tile then
        n := n + 1;
      end;
    end;
  end;
  return n;
end;

invariant "count is the number of references"
  forall t: PhysTile do count[t] = References(t) end;

invariant "maps follow the core"
  forall a: ArchTile do specMap[a] = archTile[a] & retireMap[a] = archRetired[a] end;

invariant "history follows the reorder buffer"
  historyCount = robCount;

invariant "result credits are conserved"
  engineCredits + sentCount = RESULT_CREDITS
  & sentCount = resultWireCount + resultCount;

-- From every state the block can drain without another flush, with every
-- architectural tile readable.
liveness "drains"
  stopFlushes
  & robCount = 0 & queueCount = 0 & loadCount = 0 & storeCount = 0
  & resultCount = 0 & resultWireCount = 0
  & (forall g: Tag do forall r: Row do !l2Pending[g][r] end end)
  & (forall a: ArchTile do forall r: Row do ready[retireMap[a]][r] end end);
