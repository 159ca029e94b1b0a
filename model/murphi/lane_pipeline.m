-- Lane pipeline, cycle by cycle

const
  LINES : 2;
  TILES : 3;
  QUEUE_DEPTH : 2;
  FETCH_CREDITS : 1;
  HINT_WAIT : 2;
  ROWS : 2;

  -- Set to false to replay the plan before R16, which locked a line only when its coordinate was queued.
  LOCK_AT_MATCH : true;

  -- Set to false for an overdue hint that keeps its priority after finding no victim.
  HINT_GIVES_UP : true;

type
  LineIndex : scalarset(LINES);
  TileIndex : 0..TILES-1;
  TileCount : 1..2;
  RowIndex : 0..ROWS-1;
  LineState : enum { INVALID, PENDING, VALID };

  Line : record
    state : LineState;
    tile : TileIndex;
    lock : 0..QUEUE_DEPTH+1;
    -- ghost: tile whose first and last rows are in the banks
    dataFirst : TileIndex;
    dataLast : TileIndex;
  end;

  Coord : record
    valid : boolean;
    tile : TileIndex;
    count : TileCount;
    lines : array [0..1] of LineIndex;
  end;

  Hint : record
    valid : boolean;
    tile : TileIndex;
    wait : 0..HINT_WAIT;
    fruitless : boolean;
  end;

  Write : record
    valid : boolean;
    line : LineIndex;
    row : RowIndex;
    tile : TileIndex;
  end;

  Fetch : record
    line : LineIndex;
    tile : TileIndex;
  end;

var
  lines : array [LineIndex] of Line;
  inputReg : Coord;
  resultReg : Coord;
  queue : array [0..QUEUE_DEPTH-1] of Coord;
  queueCount : 0..QUEUE_DEPTH;
  bankAddrReg : Coord;
  hintReg : Hint;
  fetchCredits : 0..FETCH_CREDITS;
  outstanding : array [0..FETCH_CREDITS-1] of Fetch;
  outstandingCount : 0..FETCH_CREDITS;
  deliveredRows : 0..ROWS;
  fillReg : Write;
  writeFirstHalf : Write;
  writeSecondHalf : Write;

-- Helpers

procedure clearCoord(var coord : Coord);
begin
  coord.valid := false;
  undefine coord.tile;
  undefine coord.count;
  undefine coord.lines;
end;

procedure clearWrite(var write : Write);
begin
  write.valid := false;
  undefine write.line;
  undefine write.row;
  undefine write.tile;
end;

function findLine(tile : TileIndex; var found : LineIndex) : boolean;
begin
  for l : LineIndex do
    if lines[l].state != INVALID & lines[l].tile = tile then
      found := l;
      return true;
    end;
  end;
  return false;
end;

function linesValid(coord : Coord) : boolean;
begin
  return forall k : 0..1 do
      k >= coord.count | lines[coord.lines[k]].state = VALID
    end;
end;

function namesLine(coord : Coord; l : LineIndex) : boolean;
begin
  return coord.valid
    & exists k : 0..1 do k < coord.count & coord.lines[k] = l end;
end;

function legalVictim(l : LineIndex; matched : array [LineIndex] of boolean) : boolean;
begin
  return !matched[l] & lines[l].state != PENDING & lines[l].lock = 0;
end;

procedure lockLines(coord : Coord);
begin
  for k : 0..1 do
    if k < coord.count then
      lines[coord.lines[k]].lock := lines[coord.lines[k]].lock + 1;
    end;
  end;
end;

procedure unlockLines(coord : Coord);
begin
  for k : 0..1 do
    if k < coord.count then
      lines[coord.lines[k]].lock := lines[coord.lines[k]].lock - 1;
    end;
  end;
end;

procedure allocate(l : LineIndex; tile : TileIndex);
begin
  -- R16: a coordinate past the tag stage still owns its lines until its bank read.
  if namesLine(resultReg, l)
     | exists i : 0..QUEUE_DEPTH-1 do i < queueCount & namesLine(queue[i], l) end then
    error "matched line chosen as a victim before its read";
  end;
  lines[l].state := PENDING;
  lines[l].tile := tile;
  lines[l].lock := 0;
  fetchCredits := fetchCredits - 1;
  outstanding[outstandingCount].line := l;
  outstanding[outstandingCount].tile := tile;
  outstandingCount := outstandingCount + 1;
end;

-- Start

startstate "reset"
begin
  for l : LineIndex do
    lines[l].state := INVALID;
    undefine lines[l].tile;
    lines[l].lock := 0;
    undefine lines[l].dataFirst;
    undefine lines[l].dataLast;
  end;
  clearCoord(inputReg);
  clearCoord(resultReg);
  for i : 0..QUEUE_DEPTH-1 do
    clearCoord(queue[i]);
  end;
  queueCount := 0;
  clearCoord(bankAddrReg);
  hintReg.valid := false;
  undefine hintReg.tile;
  hintReg.wait := 0;
  hintReg.fruitless := false;
  fetchCredits := FETCH_CREDITS;
  undefine outstanding;
  outstandingCount := 0;
  deliveredRows := 0;
  clearWrite(fillReg);
  clearWrite(writeFirstHalf);
  clearWrite(writeSecondHalf);
end;

-- One clock cycle

-- Inputs: next coordinate (TILES means none), next hint (TILES means none), a fill row, output space and the victim.
-- A victim that is not legal leaves the miss waiting, which also covers a hint that gives up.
ruleset coordTile : 0..TILES; coordCount : TileCount; hintTile : 0..TILES;
        fillRow : boolean; space : boolean; victim : LineIndex do
  rule "cycle"
    (coordTile = TILES | coordTile + coordCount <= TILES)
    & (coordTile < TILES | coordCount = 1)
    & (!fillRow | outstandingCount > 0)
    & (hintTile = TILES | !hintReg.valid)
  ==>
  var
    head : Coord;
    issued : Coord;
    bypassed : boolean;
    resultFree : boolean;
    readBlocked : boolean;
    coord : Coord;
    matched : array [LineIndex] of boolean;
    found : LineIndex;
    present : boolean;
    missingTile : TileIndex;
    anyVictim : boolean;
    coordAdvances : boolean;
    coordUsesPort : boolean;
    hintTakesPort : boolean;
    hintPriority : boolean;
    inputFree : boolean;
    nextFill : Write;
  begin
    -- Read the banks
    if bankAddrReg.valid then
      if writeFirstHalf.valid | writeSecondHalf.valid then
        error "fill write and bank read in one cycle";
      end;
      for k : 0..1 do
        if k < bankAddrReg.count then
          if lines[bankAddrReg.lines[k]].dataFirst != bankAddrReg.tile + k
             | lines[bankAddrReg.lines[k]].dataLast != bankAddrReg.tile + k then
            error "coordinate reads data of another tile";
          end;
        end;
      end;
    end;

    -- Write fill halves
    if writeSecondHalf.valid then
      if writeSecondHalf.row = 0 then
        lines[writeSecondHalf.line].dataFirst := writeSecondHalf.tile;
      else
        lines[writeSecondHalf.line].dataLast := writeSecondHalf.tile;
      end;
    end;

    -- Issue the queue head or the bypass
    readBlocked := fillReg.valid | writeFirstHalf.valid | !space;
    clearCoord(issued);
    bypassed := false;
    resultFree := !resultReg.valid;
    if queueCount > 0 then
      head := queue[0];
      if !readBlocked & linesValid(head) then
        issued := head;
        for i : 0..QUEUE_DEPTH-2 do
          if i + 1 < queueCount then
            queue[i] := queue[i + 1];
          end;
        end;
        clearCoord(queue[queueCount - 1]);
        queueCount := queueCount - 1;
      end;
    elsif resultReg.valid & !readBlocked & linesValid(resultReg) then
      issued := resultReg;
      bypassed := true;
      resultFree := true;
    end;
    if issued.valid & (LOCK_AT_MATCH | !bypassed) then
      unlockLines(issued);
    end;

    -- Queue the result register
    if resultReg.valid & !resultFree & queueCount < QUEUE_DEPTH then
      queue[queueCount] := resultReg;
      queueCount := queueCount + 1;
      if !LOCK_AT_MATCH then
        lockLines(resultReg);
      end;
      resultFree := true;
    end;
    if resultFree & resultReg.valid then
      clearCoord(resultReg);
    end;

    -- Look up the coordinate's tiles
    coord := inputReg;
    for l : LineIndex do
      matched[l] := false;
    end;
    present := true;
    if coord.valid then
      for k : 0..1 do
        if k < coord.count then
          if findLine(coord.tile + k, found) then
            matched[found] := true;
            coord.lines[k] := found;
          elsif present then
            present := false;
            missingTile := coord.tile + k;
          end;
        end;
      end;
    end;
    anyVictim := exists l : LineIndex do legalVictim(l, matched) end;
    coordAdvances := coord.valid & present & resultFree;
    coordUsesPort := coordAdvances | (coord.valid & !present & fetchCredits > 0 & anyVictim);

    -- Give the tag match to the hint or the coordinate
    hintPriority := hintReg.valid & hintReg.wait = HINT_WAIT & !hintReg.fruitless;
    hintTakesPort := hintReg.valid & (!coordUsesPort | hintPriority);
    inputFree := !inputReg.valid;

    if hintTakesPort then
      if findLine(hintReg.tile, found) then
        hintReg.valid := false;
      elsif fetchCredits > 0 & legalVictim(victim, matched) then
        allocate(victim, hintReg.tile);
        hintReg.valid := false;
      elsif HINT_GIVES_UP then
        hintReg.wait := 0;
        if coordUsesPort then
          hintReg.fruitless := true;
        end;
      end;
      if !hintReg.valid then
        undefine hintReg.tile;
        hintReg.wait := 0;
        hintReg.fruitless := false;
      end;
    else
      if coordAdvances then
        if LOCK_AT_MATCH then
          lockLines(coord);
        end;
        resultReg := coord;
        resultFree := false;
        inputFree := true;
        hintReg.fruitless := false;
      elsif coordUsesPort & legalVictim(victim, matched) then
        allocate(victim, missingTile);
      end;
      if hintReg.valid & hintReg.wait < HINT_WAIT then
        hintReg.wait := hintReg.wait + 1;
      end;
    end;

    -- Load the bank address register
    bankAddrReg := issued;

    -- Shift the fill write pipeline
    writeSecondHalf := writeFirstHalf;
    writeFirstHalf := fillReg;
    clearWrite(nextFill);
    if fillRow then
      nextFill.valid := true;
      nextFill.line := outstanding[0].line;
      nextFill.tile := outstanding[0].tile;
      nextFill.row := deliveredRows;
      if lines[nextFill.line].state != PENDING | lines[nextFill.line].tile != nextFill.tile then
        error "fill for a line that is not pending for its tile";
      end;
      if deliveredRows = ROWS - 1 then
        lines[nextFill.line].state := VALID;
        for i : 0..FETCH_CREDITS-1 do
          if i + 1 < outstandingCount then
            outstanding[i] := outstanding[i + 1];
          end;
        end;
        undefine outstanding[outstandingCount - 1];
        outstandingCount := outstandingCount - 1;
        fetchCredits := fetchCredits + 1;
        deliveredRows := 0;
      else
        deliveredRows := deliveredRows + 1;
      end;
    end;
    fillReg := nextFill;

    -- Capture the next coordinate and hint
    if inputFree then
      clearCoord(inputReg);
      if coordTile < TILES then
        inputReg.valid := true;
        inputReg.tile := coordTile;
        inputReg.count := coordCount;
      end;
    end;
    if !hintReg.valid & hintTile < TILES then
      hintReg.valid := true;
      hintReg.tile := hintTile;
      hintReg.wait := 0;
      hintReg.fruitless := false;
    end;
  end;
end;

-- Locks and data

invariant "lock counts match the coordinates past the tag stage"
  forall l : LineIndex do
    lines[l].lock =
      (LOCK_AT_MATCH & namesLine(resultReg, l) ? 1 : 0)
      + (queueCount > 0 & namesLine(queue[0], l) ? 1 : 0)
      + (queueCount > 1 & namesLine(queue[1], l) ? 1 : 0)
  end;

invariant "valid line holds its own tile once written"
  forall l : LineIndex do
    (lines[l].state = VALID
     & !(fillReg.valid & fillReg.line = l)
     & !(writeFirstHalf.valid & writeFirstHalf.line = l)
     & !(writeSecondHalf.valid & writeSecondHalf.line = l)) ->
      (lines[l].dataFirst = lines[l].tile & lines[l].dataLast = lines[l].tile)
  end;

invariant "fetch credits add up"
  fetchCredits + outstandingCount = FETCH_CREDITS;

-- No deadlock: from every state a bank read still comes, or the lane is empty

liveness "oldest coordinate can read"
  bankAddrReg.valid | (!inputReg.valid & !resultReg.valid & queueCount = 0);
