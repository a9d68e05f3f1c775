-- SIZES

const
  ARCH_TILES: 2;
  ARRAYS: 2;
  PHYS_TILES: 4;                         -- tile t lives in array t % ARRAYS
  ROWS: 2;
  QUEUE_DEPTH: 2;
  HISTORY_DEPTH: 2;
  OPERAND_CREDITS: 2;
  RESULT_CREDITS: 1;
  LOAD_BUFFER_ROWS: 2;
  STORE_BUFFER_ROWS: 1;
  RECOVERY_CYCLES: 3;                    -- disp_ready low after a flush
  RESULT_WINDOW: 2;                      -- cycles the engine may still send squashed rows
  WRITE_WAIT_LIMIT: 3;
  OP_CHOICES: 41;

type
  ArchTile: 0..ARCH_TILES-1;
  PhysTile: 0..PHYS_TILES-1;
  ArrayIndex: 0..ARRAYS-1;
  Row: 0..ROWS-1;
  RowCount: 0..ROWS;
  Slot: 0..HISTORY_DEPTH-1;              -- 0 is the oldest operation
  SlotCount: 0..HISTORY_DEPTH;
  Reference: 0..ARCH_TILES+HISTORY_DEPTH;
  QueueIndex: 0..QUEUE_DEPTH-1;
  QueueCount: 0..QUEUE_DEPTH;
  CreditIndex: 0..OPERAND_CREDITS-1;
  CreditCount: 0..OPERAND_CREDITS;
  LoadIndex: 0..LOAD_BUFFER_ROWS-1;
  LoadCount: 0..LOAD_BUFFER_ROWS;
  StoreCount: 0..STORE_BUFFER_ROWS;
  ResultCount: 0..RESULT_CREDITS;
  OpChoice: 0..OP_CHOICES-1;
  Wait: 0..WRITE_WAIT_LIMIT+1;

  OpClass: enum { NONE, LOAD, STORE, MOVE, COMPUTE };
  Mode: enum { ROW_MODE, COLUMN_MODE };

  Op: record
    class: OpClass;
    dest: ArchTile;
    a: ArchTile;
    b: ArchTile;
    modeA: Mode;
    modeB: Mode;
  end;

  -- reorder buffer of the core and rename history of the block, one list
  OpRecord: record
    class: OpClass;
    dest: ArchTile;
    newTile: PhysTile;
    oldTile: PhysTile;
    rowsDone: RowCount;                  -- store rows accepted by L2
    complete: boolean;
    value: PhysTile;                     -- ghost, the data dest holds after it
  end;

  QueueEntry: record
    class: OpClass;
    sourceA: PhysTile;
    modeA: Mode;
    sourceB: PhysTile;
    modeB: Mode;
    dest: PhysTile;
    beat: RowCount;                      -- next A beat, or next store row
    expectA: PhysTile;                   -- ghost, the producers of the sources
    expectB: PhysTile;
  end;

  PendingRead: record
    tile: PhysTile;
    mode: Mode;
    expect: PhysTile;                    -- ghost
    dest: PhysTile;                      -- ghost, pairs the beat
    beat: Row;
  end;

  BeatTag: record                        -- ghost identity of an operand beat
    valid: boolean;
    dest: PhysTile;
    beat: Row;
  end;

  StageB: record
    valid: boolean;
    store: boolean;
    dest: PhysTile;
    beat: Row;
  end;

  LoadRow: record
    valid: boolean;
    tile: PhysTile;
    row: Row;
    producer: PhysTile;                  -- ghost, the load's tile
  end;

  ResultRow: record
    valid: boolean;
    tile: PhysTile;
    row: Row;
  end;

  EngineJob: record
    active: boolean;
    beats: RowCount;
  end;

  ResultJob: record
    tile: PhysTile;
    rowsSent: RowCount;
  end;

  Outstanding: record
    valid: boolean;
    tile: PhysTile;
    last: boolean;
    squashed: boolean;
  end;

var
  -- core
  coreValid: boolean;                    -- disp_valid and disp_op
  coreOp: Op;
  ops: array[Slot] of OpRecord;
  opCount: SlotCount;
  draining: boolean;                     -- ghost, see the drain rules
  archTile: array[ArchTile] of PhysTile;     -- ghost, the producer of each architectural tile
  archRetired: array[ArchTile] of PhysTile;  -- ghost, the same for retired operations

  -- L2
  l2Pending: array[Row] of boolean;
  l2Tile: PhysTile;                      -- ghost

  -- rename
  dispReady: boolean;
  dispValid: boolean;
  dispOp: Op;
  retireReg: boolean;
  flushReg: boolean;
  recovery: 0..RECOVERY_CYCLES;          -- cycles until disp_ready may rise after a flush
  specMap: array[ArchTile] of PhysTile;
  retireMap: array[ArchTile] of PhysTile;
  count: array[PhysTile] of Reference;
  ready: array[PhysTile] of array[Row] of boolean;
  data: array[PhysTile] of array[Row] of PhysTile;    -- ghost, the producer's tile
  tagValid: boolean;
  tagTile: PhysTile;
  tagSeen: array[Row] of boolean;

  -- load path
  l2Ready: boolean;
  loadIn: LoadRow;
  loadBuffer: array[LoadIndex] of LoadRow;
  loadCount: LoadCount;

  -- queue, select and read pipeline
  queue: array[QueueIndex] of QueueEntry;
  queueCount: QueueCount;
  pendingB: array[CreditIndex] of PendingRead;
  pendingCount: CreditCount;
  creditsA: CreditCount;
  creditsB: CreditCount;
  readTurn: array[ArrayIndex] of boolean;      -- a read wins the next contest
  resultTurn: array[ArrayIndex] of boolean;    -- a result row wins the next write contest
  stageA: BeatTag;
  stageB: StageB;
  portA: BeatTag;
  portB: BeatTag;
  storeReserved: StoreCount;
  storeCount: StoreCount;

  -- result path
  resultIn: ResultRow;
  resultBuffer: ResultRow;
  dropWindow: 0..RESULT_WINDOW;

  -- engine
  engineA: array[CreditIndex] of BeatTag;
  engineACount: CreditCount;
  engineB: array[CreditIndex] of BeatTag;
  engineBCount: CreditCount;
  jobs: array[PhysTile] of EngineJob;
  resultJobs: array[Slot] of ResultJob;
  resultJobCount: SlotCount;
  engineCredits: ResultCount;
  outstanding: Outstanding;
  engineWindow: 0..RESULT_WINDOW;

  -- ghost fairness counters
  loadWait: Wait;
  resultWait: Wait;
  readWait: array[ArrayIndex] of Wait;

-- TILES AND ROWS

function ArrayOf(tile: PhysTile): ArrayIndex;
begin
  return tile % ARRAYS;
end;

-- Column beat k reads half k / (ROWS / 2) of rows 2j and 2j + 1, j = k % (ROWS / 2).
function RowNeeded(mode: Mode; beat: Row; row: Row): boolean;
begin
  if mode = ROW_MODE then
    return row = beat;
  else
    return row / 2 = beat % (ROWS / 2);
  end;
end;

function BeatReady(tile: PhysTile; mode: Mode; beat: Row): boolean;
begin
  return forall r: Row do !RowNeeded(mode, beat, r) | ready[tile][r] end;
end;

procedure CheckRead(tile: PhysTile; mode: Mode; beat: Row; expect: PhysTile);
begin
  for r: Row do
    if RowNeeded(mode, beat, r) then
      assert !isundefined(data[tile][r]) "read of a row before it is written";
      assert data[tile][r] = expect "read of another producer's data";
    end;
  end;
end;

procedure Idle(tile: PhysTile);
begin
  for r: Row do
    ready[tile][r] := false;
    undefine data[tile][r];
  end;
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

function RowsPending(tile: PhysTile): boolean;
begin
  return (exists i: LoadIndex do i < loadCount & loadBuffer[i].tile = tile end)
       | (resultIn.valid & resultIn.tile = tile)
       | (resultBuffer.valid & resultBuffer.tile = tile);
end;

function Allocatable(tile: PhysTile): boolean;
begin
  return count[tile] = 0 & !RowsPending(tile);
end;

function FreeTiles(): 0..PHYS_TILES;
var n: 0..PHYS_TILES;
begin
  n := 0;
  for t: PhysTile do
    if Allocatable(t) then
      n := n + 1;
    end;
  end;
  return n;
end;

function TileTouched(tile: PhysTile): boolean;
begin
  return RowsPending(tile)
       | (tagValid & tagTile = tile)
       | jobs[tile].active
       | (exists i: Slot do i < resultJobCount & resultJobs[i].tile = tile end)
       | (outstanding.valid & outstanding.tile = tile)
       | (exists i: CreditIndex do i < pendingCount & (pendingB[i].tile = tile | pendingB[i].dest = tile) end)
       | (exists i: QueueIndex do i < queueCount
            & (queue[i].sourceA = tile
               | (queue[i].class = COMPUTE & (queue[i].sourceB = tile | queue[i].dest = tile))) end);
end;

-- OPERATIONS

-- 0 none, 1-2 load, 3-4 store, 5-8 move, 9-40 compute (dest, a, b, modeA, modeB)
function Decode(choice: OpChoice): Op;
var op: Op; n: 0..OP_CHOICES;
begin
  undefine op;
  op.class := NONE;
  if choice >= 1 & choice <= 2 then
    op.class := LOAD;
    op.dest := choice - 1;
  elsif choice >= 3 & choice <= 4 then
    op.class := STORE;
    op.a := choice - 3;
  elsif choice >= 5 & choice <= 8 then
    op.class := MOVE;
    op.dest := (choice - 5) / 2;
    op.a := (choice - 5) % 2;
  elsif choice >= 9 then
    n := choice - 9;
    op.class := COMPUTE;
    op.dest := n % 2;
    op.a := (n / 2) % 2;
    op.b := (n / 4) % 2;
    if (n / 8) % 2 = 0 then op.modeA := ROW_MODE; else op.modeA := COLUMN_MODE; end;
    if (n / 16) % 2 = 0 then op.modeB := ROW_MODE; else op.modeB := COLUMN_MODE; end;
  end;
  return op;
end;

function IsLoad(choice: OpChoice): boolean;
begin
  return choice >= 1 & choice <= 2;
end;

function NeedsTile(class: OpClass): boolean;
begin
  return class = LOAD | class = COMPUTE;
end;

function NeedsEntry(class: OpClass): boolean;
begin
  return class = STORE | class = COMPUTE;
end;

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
    if i < opCount then
      if ops[i].class != STORE & ops[i].oldTile = tile then
        n := n + 1;
      end;
    end;
  end;
  return n;
end;

procedure Rename(op: Op; found: boolean; free: PhysTile);
var tile: PhysTile;
begin
  assert opCount < HISTORY_DEPTH "accepted operation found the history full";
  assert !NeedsEntry(op.class) | queueCount < QUEUE_DEPTH "accepted operation found the queue full";
  undefine tile;
  if NeedsTile(op.class) then
    assert found "accepted operation found no free tile";
    tile := free;
    assert Allocatable(tile) "allocated a tile that is not free";
    assert !TileTouched(tile) "tile allocated while a row or read for it is outstanding";
    count[tile] := 1;
    Idle(tile);
  end;

  if NeedsEntry(op.class) then
    queue[queueCount].class := op.class;
    queue[queueCount].sourceA := specMap[op.a];
    queue[queueCount].expectA := archTile[op.a];
    queue[queueCount].beat := 0;
    if op.class = COMPUTE then
      queue[queueCount].modeA := op.modeA;
      queue[queueCount].sourceB := specMap[op.b];
      queue[queueCount].expectB := archTile[op.b];
      queue[queueCount].modeB := op.modeB;
      queue[queueCount].dest := tile;
    end;
    queueCount := queueCount + 1;
  end;

  ops[opCount].class := op.class;
  ops[opCount].complete := op.class = MOVE;
  switch op.class
  case LOAD:
    tagValid := true;
    tagTile := tile;
    for r: Row do
      tagSeen[r] := false;
    end;
    l2Tile := tile;
  case STORE:
    ops[opCount].rowsDone := 0;
  case MOVE:
    tile := specMap[op.a];
    count[tile] := count[tile] + 1;
  end;
  if op.class != STORE then
    ops[opCount].dest := op.dest;
    ops[opCount].newTile := tile;
    ops[opCount].oldTile := specMap[op.dest];
    specMap[op.dest] := tile;
    if op.class = MOVE then
      archTile[op.dest] := archTile[op.a];
    else
      archTile[op.dest] := tile;
    end;
    ops[opCount].value := archTile[op.dest];
  end;
  opCount := opCount + 1;
end;

procedure Retire();
var old: PhysTile;
begin
  assert opCount > 0 & ops[0].complete "retire of an operation that is not complete";
  if ops[0].class = COMPUTE then
    assert !(resultIn.valid & resultIn.tile = ops[0].newTile)
      & !(resultBuffer.valid & resultBuffer.tile = ops[0].newTile)
      & !jobs[ops[0].newTile].active
      & !(exists i: Slot do i < resultJobCount & resultJobs[i].tile = ops[0].newTile end)
      "compute retired with a result row outstanding";
  end;
  if ops[0].class != STORE then
    retireMap[ops[0].dest] := ops[0].newTile;
    old := ops[0].oldTile;
    count[old] := count[old] - 1;
    if count[old] = 0 then
      Idle(old);
    end;
  end;
  for i: Slot do
    if i + 1 < opCount then
      ops[i] := ops[i + 1];
    end;
  end;
  opCount := opCount - 1;
  undefine ops[opCount];
end;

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

-- ENGINE

procedure EngineCredit();
begin
  assert outstanding.valid & engineCredits < RESULT_CREDITS "result credit with no row outstanding";
  engineCredits := engineCredits + 1;
  if outstanding.last & !outstanding.squashed then
    for i: Slot do
      if i < opCount then
        if ops[i].class = COMPUTE & ops[i].newTile = outstanding.tile then
          assert !ops[i].complete "compute completed twice";
          ops[i].complete := true;
        end;
      end;
    end;
  end;
  undefine outstanding;
  outstanding.valid := false;
end;

procedure EngineTakes(beat: BeatTag; var buffer: array[CreditIndex] of BeatTag; var n: CreditCount);
begin
  if beat.valid then
    assert n < OPERAND_CREDITS "operand beat without a credit";
    buffer[n] := beat;
    n := n + 1;
  end;
end;

procedure EnginePairs();
var dest: PhysTile;
begin
  if engineACount > 0 & engineBCount > 0 then
    assert engineA[0].dest = engineB[0].dest & engineA[0].beat = engineB[0].beat "A and B beats paired wrongly";
    dest := engineA[0].dest;
    if engineA[0].beat = 0 then
      assert !jobs[dest].active "engine job started twice";
      jobs[dest].active := true;
      jobs[dest].beats := 0;
    end;
    assert jobs[dest].active & jobs[dest].beats = engineA[0].beat "operand beats out of order";
    jobs[dest].beats := jobs[dest].beats + 1;
    if jobs[dest].beats = ROWS then
      undefine jobs[dest];
      jobs[dest].active := false;
      resultJobs[resultJobCount].tile := dest;
      resultJobs[resultJobCount].rowsSent := 0;
      resultJobCount := resultJobCount + 1;
    end;
    for i: CreditIndex do
      if i + 1 < engineACount then
        engineA[i] := engineA[i + 1];
      end;
      if i + 1 < engineBCount then
        engineB[i] := engineB[i + 1];
      end;
    end;
    engineACount := engineACount - 1;
    engineBCount := engineBCount - 1;
    undefine engineA[engineACount];
    undefine engineB[engineBCount];
    creditsA := creditsA + 1;
    creditsB := creditsB + 1;
  end;
end;

function FirstPendingRow(): RowCount;
var first: RowCount;
begin
  first := 0;
  if l2Ready then
    for r: Row do
      if first = 0 & l2Pending[r] then
        first := r + 1;
      end;
    end;
  end;
  return first;
end;

function ResultSendable(): boolean;
begin
  return resultJobCount > 0 & engineCredits > 0;
end;

-- EDGE STEPS

procedure EngineEdge();
begin
  if flushReg then
    -- beats on the ports in the flush window and every squashed beat
    -- held by the engine are dropped, and their credits returned
    creditsA := creditsA + engineACount + (portA.valid ? 1 : 0);
    creditsB := creditsB + engineBCount + (portB.valid ? 1 : 0);
    undefine engineA;
    engineACount := 0;
    undefine engineB;
    engineBCount := 0;
    for t: PhysTile do
      undefine jobs[t];
      jobs[t].active := false;
    end;
    if outstanding.valid then
      outstanding.squashed := true;
    end;
  else
    EnginePairs();
    EngineTakes(portA, engineA, engineACount);
    EngineTakes(portB, engineB, engineBCount);
  end;
end;

procedure ResultEdge(write: boolean; send: boolean);
begin
  if write then
    WriteRow(resultBuffer.tile, resultBuffer.row, resultBuffer.tile);
    EngineCredit();
    undefine resultBuffer;
    resultBuffer.valid := false;
  end;
  if flushReg & resultBuffer.valid then
    EngineCredit();
    undefine resultBuffer;
    resultBuffer.valid := false;
  end;
  if resultIn.valid then
    if flushReg | dropWindow > 0 then
      EngineCredit();
    else
      assert !resultBuffer.valid "result row without a credit";
      assert exists i: Slot do i < opCount & ops[i].class = COMPUTE & ops[i].newTile = resultIn.tile end
        "result row for no compute";
      resultBuffer := resultIn;
    end;
    undefine resultIn;
    resultIn.valid := false;
  end;
  if flushReg then
    dropWindow := RESULT_WINDOW;
  elsif dropWindow > 0 then
    dropWindow := dropWindow - 1;
  end;

  if send then
    resultIn.valid := true;
    resultIn.tile := resultJobs[0].tile;
    resultIn.row := resultJobs[0].rowsSent;
    outstanding.valid := true;
    outstanding.tile := resultJobs[0].tile;
    outstanding.last := resultJobs[0].rowsSent = ROWS - 1;
    outstanding.squashed := flushReg | engineWindow > 0;
    engineCredits := engineCredits - 1;
    resultJobs[0].rowsSent := resultJobs[0].rowsSent + 1;
    if resultJobs[0].rowsSent = ROWS then
      for i: Slot do
        if i + 1 < resultJobCount then
          resultJobs[i] := resultJobs[i + 1];
        end;
      end;
      resultJobCount := resultJobCount - 1;
      undefine resultJobs[resultJobCount];
    end;
  end;
  -- the engine sends no squashed row after its window
  if flushReg | engineWindow > 0 then
    if flushReg then
      engineWindow := RESULT_WINDOW - 1;
    else
      engineWindow := engineWindow - 1;
    end;
    if engineWindow = 0 then
      undefine resultJobs;
      resultJobCount := 0;
    end;
  end;
end;

procedure LoadEdge(write: boolean);
begin
  if write then
    WriteRow(loadBuffer[0].tile, loadBuffer[0].row, loadBuffer[0].producer);
    for i: LoadIndex do
      if i + 1 < loadCount then
        loadBuffer[i] := loadBuffer[i + 1];
      end;
    end;
    loadCount := loadCount - 1;
    undefine loadBuffer[loadCount];
  end;

  if loadIn.valid then
    if tagValid then
      assert !tagSeen[loadIn.row] "load row delivered twice";
      assert loadIn.producer = tagTile "load row looked up to another load's tile";
      assert loadCount < LOAD_BUFFER_ROWS "load row refused";
      tagSeen[loadIn.row] := true;
      loadBuffer[loadCount] := loadIn;
      loadBuffer[loadCount].tile := tagTile;
      loadCount := loadCount + 1;
      if forall r: Row do tagSeen[r] end then
        tagValid := false;
        undefine tagTile;
        undefine tagSeen;
      end;
    end;
    undefine loadIn;
    loadIn.valid := false;
  end;
end;

procedure StorePortEdge();
var found: boolean;
begin
  if storeCount > 0 then
    found := false;
    for i: Slot do
      if !found & i < opCount then
        if ops[i].class = STORE & !ops[i].complete then
          found := true;
          ops[i].rowsDone := ops[i].rowsDone + 1;
          ops[i].complete := ops[i].rowsDone = ROWS;
        end;
      end;
    end;
    assert found "store row for no store";
    storeCount := storeCount - 1;
  end;
end;

procedure ReadPipelineEdge(selectA: boolean; indexA: QueueIndex; selectB: boolean;
                           selectStore: boolean; indexStore: QueueIndex);
var read: PendingRead; beat: Row;
begin
  portA := stageA;
  if stageB.valid & stageB.store then
    storeReserved := storeReserved - 1;
    if !flushReg then
      storeCount := storeCount + 1;
    end;
    undefine portB;
    portB.valid := false;
  elsif stageB.valid then
    portB.valid := true;
    portB.dest := stageB.dest;
    portB.beat := stageB.beat;
  else
    undefine portB;
    portB.valid := false;
  end;
  if flushReg then
    creditsA := creditsA + (portA.valid ? 1 : 0);
    creditsB := creditsB + (portB.valid ? 1 : 0);
    undefine portA;
    portA.valid := false;
    undefine portB;
    portB.valid := false;
    storeCount := 0;
  end;

  undefine stageA;
  stageA.valid := false;
  undefine stageB;
  stageB.valid := false;

  if selectA then
    beat := queue[indexA].beat;
    CheckRead(queue[indexA].sourceA, queue[indexA].modeA, beat, queue[indexA].expectA);
    CheckRead(queue[indexA].sourceB, queue[indexA].modeB, beat, queue[indexA].expectB);
    stageA.valid := true;
    stageA.dest := queue[indexA].dest;
    stageA.beat := beat;
    creditsA := creditsA - 1;
  end;
  if selectB then
    read := pendingB[0];
    CheckRead(read.tile, read.mode, read.beat, read.expect);
    stageB.valid := true;
    stageB.store := false;
    stageB.dest := read.dest;
    stageB.beat := read.beat;
    creditsB := creditsB - 1;
    for i: CreditIndex do
      if i + 1 < pendingCount then
        pendingB[i] := pendingB[i + 1];
      end;
    end;
    pendingCount := pendingCount - 1;
    undefine pendingB[pendingCount];
  end;
  if selectStore then
    CheckRead(queue[indexStore].sourceA, ROW_MODE, queue[indexStore].beat, queue[indexStore].expectA);
    stageB.valid := true;
    stageB.store := true;
    storeReserved := storeReserved + 1;
    queue[indexStore].beat := queue[indexStore].beat + 1;
  end;
  if selectA then
    pendingB[pendingCount].tile := queue[indexA].sourceB;
    pendingB[pendingCount].mode := queue[indexA].modeB;
    pendingB[pendingCount].expect := queue[indexA].expectB;
    pendingB[pendingCount].dest := queue[indexA].dest;
    pendingB[pendingCount].beat := beat;
    pendingCount := pendingCount + 1;
    queue[indexA].beat := queue[indexA].beat + 1;
  end;
  -- remove finished entries, the younger first so the other index holds
  if selectA then
    if queue[indexA].beat = ROWS & (!selectStore | indexA > indexStore) then
      RemoveQueueEntry(indexA);
    end;
  end;
  if selectStore then
    if queue[indexStore].beat = ROWS then
      RemoveQueueEntry(indexStore);
    end;
  end;
  if selectA then
    if selectStore & indexA < indexStore & queue[indexA].beat = ROWS then
      RemoveQueueEntry(indexA);
    end;
  end;
end;

procedure FlushEdge();
begin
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
  undefine ops;
  opCount := 0;
  undefine queue;
  queueCount := 0;
  undefine pendingB;
  pendingCount := 0;
  tagValid := false;
  undefine tagTile;
  undefine tagSeen;
end;

procedure L2Sends(row: Row);
begin
  loadIn.valid := true;
  loadIn.row := row;
  -- a load squashed before its rename has no tile
  if !isundefined(l2Tile) then
    loadIn.producer := l2Tile;
  end;
  l2Pending[row] := false;
  if !exists r: Row do l2Pending[r] end then
    undefine l2Tile;
    for i: Slot do
      if i < opCount then
        if ops[i].class = LOAD then
          ops[i].complete := true;
        end;
      end;
    end;
  end;
end;

-- START

startstate "reset"
begin
  coreValid := false;
  undefine coreOp;
  undefine ops;
  opCount := 0;
  draining := false;

  for r: Row do
    l2Pending[r] := false;
  end;
  undefine l2Tile;

  dispReady := true;
  dispValid := false;
  undefine dispOp;
  retireReg := false;
  flushReg := false;
  recovery := 0;
  for t: PhysTile do
    Idle(t);
    if t < ARCH_TILES then
      count[t] := 1;
      for r: Row do
        ready[t][r] := true;
        data[t][r] := t;
      end;
    else
      count[t] := 0;
    end;
    undefine jobs[t];
    jobs[t].active := false;
  end;
  for a: ArchTile do
    specMap[a] := a;
    retireMap[a] := a;
    archTile[a] := a;
    archRetired[a] := a;
  end;
  tagValid := false;
  undefine tagTile;
  undefine tagSeen;

  l2Ready := true;
  undefine loadIn;
  loadIn.valid := false;
  undefine loadBuffer;
  loadCount := 0;

  undefine queue;
  queueCount := 0;
  undefine pendingB;
  pendingCount := 0;
  creditsA := OPERAND_CREDITS;
  creditsB := OPERAND_CREDITS;
  for x: ArrayIndex do
    readTurn[x] := false;
    resultTurn[x] := false;
    readWait[x] := 0;
  end;
  undefine stageA;
  stageA.valid := false;
  undefine stageB;
  stageB.valid := false;
  undefine portA;
  portA.valid := false;
  undefine portB;
  portB.valid := false;
  storeReserved := 0;
  storeCount := 0;

  undefine resultIn;
  resultIn.valid := false;
  undefine resultBuffer;
  resultBuffer.valid := false;
  dropWindow := 0;

  undefine engineA;
  engineACount := 0;
  undefine engineB;
  engineBCount := 0;
  undefine resultJobs;
  resultJobCount := 0;
  engineCredits := RESULT_CREDITS;
  undefine outstanding;
  outstanding.valid := false;
  engineWindow := 0;

  loadWait := 0;
  resultWait := 0;
end;

-- CORE

-- The core offers an operation only in a cycle in which disp_ready is high,
-- so every offer transfers at the next edge.
ruleset choice: OpChoice do
  rule "offer operation"
    choice > 0 & !coreValid & dispReady & !draining
    & (!IsLoad(choice) | !exists r: Row do l2Pending[r] end)
  ==>
  begin
    coreValid := true;
    coreOp := Decode(choice);
  end;
end;

-- CLOCK

-- One rule firing is one rising edge of clk_core. The parameters are the
-- inputs sampled at that edge besides the offered operation: rob_flush, the
-- L2 load row, l2_st_ready and a result row from the engine. The core raises
-- rob_retire as soon as the oldest operation is complete, and the L2 sends a
-- pending row, in any order, in every cycle in which l2_ld_ready is high.
ruleset flush: boolean; loadRow: RowCount; storeReady: boolean; sendResult: boolean do
  rule "clock"
    (!flush | ((opCount > 0 | dispValid) & !draining & !flushReg))
    & (loadRow = 0 & FirstPendingRow() = 0 | loadRow > 0 & l2Ready & l2Pending[loadRow - 1])
    & (storeReady | storeCount > 0)
    & (!sendResult | ResultSendable())
    & (!draining | (storeReady & sendResult = ResultSendable()))
  ==>
  var
    tile: PhysTile;
    tileFound: boolean;
    storeFound: boolean;
    needTile: 0..1;
    needEntry: 0..1;
    retireNow: boolean;
    oldest: Slot;
    readyNext: boolean;
    loadWants: boolean;
    resultWants: boolean;
    loadArray: ArrayIndex;
    resultArray: ArrayIndex;
    writer: array[ArrayIndex] of 0..2;   -- 0 none, 1 load row, 2 result row
    readWants: array[ArrayIndex] of boolean;
    granted: array[ArrayIndex] of boolean;
    selectA: boolean;
    indexA: QueueIndex;
    arrayA: ArrayIndex;
    selectB: boolean;
    selectStore: boolean;
    indexStore: QueueIndex;
    writeLoad: boolean;
    writeResult: boolean;
  begin
    -- CYCLE DECISIONS

    -- core retires as soon as it knows the oldest operation is complete
    retireNow := false;
    if !flushReg then
      if retireReg then
        retireNow := opCount > 1 & ops[1].complete;
        oldest := 1;
      else
        retireNow := opCount > 0 & ops[0].complete;
        oldest := 0;
      end;
    end;
    if retireNow then
      if ops[oldest].class != STORE then
        archRetired[ops[oldest].dest] := ops[oldest].value;
      end;
    end;

    -- lowest free tile for the operation in rename
    tileFound := false;
    undefine tile;
    for t: PhysTile do
      if !tileFound & Allocatable(t) then
        tile := t;
        tileFound := true;
      end;
    end;

    -- disp_ready for the next cycle leaves room for the operation in rename
    -- and for two more
    needTile := 0;
    needEntry := 0;
    if dispValid then
      if NeedsTile(dispOp.class) then
        needTile := 1;
      end;
      if NeedsEntry(dispOp.class) then
        needEntry := 1;
      end;
    end;
    readyNext := !flush & recovery <= 1
      & FreeTiles() - needTile >= 2
      & QUEUE_DEPTH - queueCount - needEntry >= 2
      & HISTORY_DEPTH - opCount - (dispValid ? 1 : 0) >= 2;

    -- write candidates: a load row and a result row for one array alternate
    loadWants := loadCount > 0;
    resultWants := resultBuffer.valid & !flushReg;
    if loadWants then
      loadArray := ArrayOf(loadBuffer[0].tile);
    end;
    if resultWants then
      resultArray := ArrayOf(resultBuffer.tile);
    end;
    for x: ArrayIndex do
      writer[x] := 0;
      if loadWants & loadArray = x & resultWants & resultArray = x then
        if resultTurn[x] then
          writer[x] := 2;
        else
          writer[x] := 1;
        end;
      elsif loadWants & loadArray = x then
        writer[x] := 1;
      elsif resultWants & resultArray = x then
        writer[x] := 2;
      end;
    end;

    -- reads that could go this cycle
    for x: ArrayIndex do
      readWants[x] := false;
    end;
    storeFound := false;
    undefine indexStore;
    if !flushReg then
      for i: QueueIndex do
        if i < queueCount then
          if queue[i].class = COMPUTE & creditsA > 0 & pendingCount < OPERAND_CREDITS
             & BeatReady(queue[i].sourceA, queue[i].modeA, queue[i].beat)
             & BeatReady(queue[i].sourceB, queue[i].modeB, queue[i].beat) then
            readWants[ArrayOf(queue[i].sourceA)] := true;
          end;
        end;
      end;
      if pendingCount > 0 & creditsB > 0 then
        readWants[ArrayOf(pendingB[0].tile)] := true;
      end;
      for i: QueueIndex do
        if !storeFound & i < queueCount then
          if queue[i].class = STORE then
            storeFound := true;
            indexStore := i;
          end;
        end;
      end;
      if storeFound then
        if storeReserved + storeCount < STORE_BUFFER_ROWS
           & ready[queue[indexStore].sourceA][queue[indexStore].beat] then
          readWants[ArrayOf(queue[indexStore].sourceA)] := true;
        end;
      end;
    end;

    -- A write and a read wanting one array alternate. The turn between a load
    -- row and a result row passes only when a write gets the array, because
    -- passing it at every contest lets one of them lose every cycle in which
    -- a read also waits.
    for x: ArrayIndex do
      granted[x] := writer[x] != 0 & !(readWants[x] & readTurn[x]);
      if writer[x] != 0 & readWants[x] then
        readTurn[x] := !readTurn[x];
      end;
      if readWants[x] & granted[x] then
        readWait[x] := readWait[x] + 1;
      else
        readWait[x] := 0;
      end;
      if loadWants & loadArray = x & resultWants & resultArray = x & granted[x] then
        resultTurn[x] := writer[x] = 1;
      end;
    end;

    -- select: A first, then the second bus for a pending B read or a store
    selectA := false;
    selectB := false;
    selectStore := false;
    undefine indexA;
    undefine arrayA;
    if !flushReg then
      for i: QueueIndex do
        if !selectA & i < queueCount then
          if queue[i].class = COMPUTE & creditsA > 0 & pendingCount < OPERAND_CREDITS
             & !granted[ArrayOf(queue[i].sourceA)]
             & BeatReady(queue[i].sourceA, queue[i].modeA, queue[i].beat)
             & BeatReady(queue[i].sourceB, queue[i].modeB, queue[i].beat) then
            selectA := true;
            indexA := i;
            arrayA := ArrayOf(queue[i].sourceA);
          end;
        end;
      end;
      if pendingCount > 0 & creditsB > 0 & !granted[ArrayOf(pendingB[0].tile)]
         & (!selectA | ArrayOf(pendingB[0].tile) != arrayA) then
        selectB := true;
      elsif storeFound then
        if storeReserved + storeCount < STORE_BUFFER_ROWS
           & ready[queue[indexStore].sourceA][queue[indexStore].beat]
           & !granted[ArrayOf(queue[indexStore].sourceA)]
           & (!selectA | ArrayOf(queue[indexStore].sourceA) != arrayA) then
          selectStore := true;
        end;
      end;
    end;

    for x: ArrayIndex do
      assert (granted[x] ? 1 : 0) + (selectA & arrayA = x ? 1 : 0)
        + (selectB & ArrayOf(pendingB[0].tile) = x ? 1 : 0)
        + (selectStore & ArrayOf(queue[indexStore].sourceA) = x ? 1 : 0) <= 1
        "two accesses to one array in one cycle";
    end;

    -- write fairness
    writeLoad := false;
    writeResult := false;
    if loadWants then
      writeLoad := granted[loadArray] & writer[loadArray] = 1;
    end;
    if resultWants then
      writeResult := granted[resultArray] & writer[resultArray] = 2;
    end;
    if loadWants & !writeLoad then
      if loadWait <= WRITE_WAIT_LIMIT then
        loadWait := loadWait + 1;
      end;
    else
      loadWait := 0;
    end;
    if resultWants & !writeResult then
      if resultWait <= WRITE_WAIT_LIMIT then
        resultWait := resultWait + 1;
      end;
    else
      resultWait := 0;
    end;

    -- EDGE

    EngineEdge();
    ResultEdge(writeResult, sendResult);
    LoadEdge(writeLoad);
    if storeReady then
      StorePortEdge();
    end;
    ReadPipelineEdge(selectA, indexA, selectB, selectStore, indexStore);

    if retireReg then
      Retire();
    end;
    if flushReg then
      FlushEdge();
    elsif dispValid then
      Rename(dispOp, tileFound, tile);
    end;

    -- rows sent after rename has named the load's tile
    if loadRow > 0 then
      L2Sends(loadRow - 1);
    end;

    -- input registers
    dispValid := coreValid;
    if coreValid then
      dispOp := coreOp;
      if coreOp.class = LOAD then
        for r: Row do
          l2Pending[r] := true;
        end;
      end;
      coreValid := false;
      undefine coreOp;
    else
      undefine dispOp;
    end;
    retireReg := retireNow;
    flushReg := flush;
    if flush then
      archTile := archRetired;
      recovery := RECOVERY_CYCLES;
    elsif recovery > 0 then
      recovery := recovery - 1;
    end;

    -- ready outputs
    dispReady := readyNext;
    l2Ready := loadCount + (loadIn.valid ? 1 : 0) < LOAD_BUFFER_ROWS;
  end;
end;

-- DRAIN

-- From any state the environment may stop dispatching and flushing and answer
-- every request at once. The clock is then deterministic, so a state that the
-- clock leaves unchanged before the block has drained is reported as a
-- deadlock. Once drained, normal operation resumes.
function Drained(): boolean;
begin
  return opCount = 0 & !dispValid & !coreValid & queueCount = 0 & pendingCount = 0
    & !stageA.valid & !stageB.valid & !portA.valid & !portB.valid
    & engineACount = 0 & engineBCount = 0 & resultJobCount = 0 & !outstanding.valid
    & loadCount = 0 & !loadIn.valid & storeCount = 0
    & (forall r: Row do !l2Pending[r] end)
    & (forall a: ArchTile do forall r: Row do ready[retireMap[a]][r] end end);
end;

rule "drain"
  !draining
==>
begin
  draining := true;
end;

rule "resume"
  draining & Drained()
==>
begin
  draining := false;
end;

-- PROPERTIES

invariant "count is the number of references"
  forall t: PhysTile do count[t] = References(t) end;

invariant "retirement map follows the core"
  retireReg | forall a: ArchTile do retireMap[a] = archRetired[a] end;

invariant "operand A credits are conserved"
  creditsA + (stageA.valid ? 1 : 0) + (portA.valid ? 1 : 0) + engineACount = OPERAND_CREDITS;

invariant "operand B credits are conserved"
  creditsB + (stageB.valid & !stageB.store ? 1 : 0) + (portB.valid ? 1 : 0) + engineBCount = OPERAND_CREDITS;

invariant "result credits are conserved"
  engineCredits + (outstanding.valid ? 1 : 0) = RESULT_CREDITS
  & (outstanding.valid -> (resultIn.valid | resultBuffer.valid));

invariant "store buffer never overflows"
  storeReserved + storeCount <= STORE_BUFFER_ROWS;

invariant "a waiting write is served within three contests"
  loadWait <= WRITE_WAIT_LIMIT & resultWait <= WRITE_WAIT_LIMIT;

invariant "a read loses at most one contest to a write"
  forall x: ArrayIndex do readWait[x] <= 1 end;

