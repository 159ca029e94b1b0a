-- Tile cache messages between lane and fill engine

const
  LINES : 3;
  TILES : 3;
  FRAMES : 3;
  COORDS_PER_FRAME : 1;
  HINTS_PER_FRAME : 1;
  QUEUE_DEPTH : 2;
  COORD_CREDITS : 2;
  HINT_CREDITS : 1;
  FETCH_CREDITS : 2;
  SLOTS : 2;
  ROWS : 2;

  -- Set both to false to replay the specification's first wording.
  STALE_LINES_MISS : true;
  FRAME_END_DROPS_HINTS : true;

type
  LineIndex : 0..LINES-1;
  TileIndex : 0..TILES-1;
  FrameIndex : 0..FRAMES-1;
  Parity : 0..1;
  SegNumber : 0..3;
  TileCount : 1..2;
  RowIndex : 0..ROWS-1;
  SlotIndex : 0..SLOTS-1;
  LineState : enum { INVALID, PENDING, VALID };

  Line : record
    state : LineState;
    parity : Parity;
    tile : TileIndex;
    lock : 0..QUEUE_DEPTH;
    stamp : SegNumber;
    stale : boolean;
    -- ghost: frame of the tag, and frame and tile of the data in the banks
    frame : FrameIndex;
    dataFrame : FrameIndex;
    dataTile : TileIndex;
  end;

  Coord : record
    frame : FrameIndex;
    seg : SegNumber;
    tile : TileIndex;
    count : TileCount;
    frameEnd : boolean;
    lines : array [0..1] of LineIndex;
  end;

  Hint : record
    frame : FrameIndex;
    seg : SegNumber;
    tile : TileIndex;
  end;

  Fetch : record
    line : LineIndex;
    tile : TileIndex;
    frame : FrameIndex;
    demand : boolean;
  end;

  Slot : record
    busy : boolean;
    fetch : Fetch;
  end;

var
  lines : array [LineIndex] of Line;

  -- top side: coordinate walk and prefetcher
  walkFrame : 0..FRAMES;
  walkIndex : 0..COORDS_PER_FRAME;
  hintsSent : 0..HINTS_PER_FRAME;
  coordCredits : 0..COORD_CREDITS;
  hintCredits : 0..HINT_CREDITS;

  -- coordinates held by the lane, head in the tag stage
  coordLink : array [0..COORD_CREDITS-1] of Coord;
  coordLinkCount : 0..COORD_CREDITS;
  queue : array [0..QUEUE_DEPTH-1] of Coord;
  queueCount : 0..QUEUE_DEPTH;
  hintLink : array [0..HINT_CREDITS-1] of Hint;
  hintLinkCount : 0..HINT_CREDITS;
  lastSeg : SegNumber;
  lastTop : TileIndex;
  endedFrames : 0..FRAMES;

  -- fill engine
  fetchCredits : 0..FETCH_CREDITS;
  requests : array [0..FETCH_CREDITS-1] of Fetch;
  requestCount : 0..FETCH_CREDITS;
  slots : array [SlotIndex] of Slot;
  order : array [0..SLOTS-1] of SlotIndex;
  orderCount : 0..SLOTS;
  deliveredRows : 0..ROWS;

-- Tag lookup

function findLine(parity : Parity; tile : TileIndex; var found : LineIndex) : boolean;
begin
  for l : LineIndex do
    if lines[l].state != INVALID
       & lines[l].parity = parity
       & lines[l].tile = tile
       & (!STALE_LINES_MISS | !lines[l].stale) then
      found := l;
      return true;
    end;
  end;
  return false;
end;

function currentSeg() : SegNumber;
begin
  if coordLinkCount > 0 then
    return coordLink[0].seg;
  end;
  return lastSeg;
end;

function currentTop() : TileIndex;
begin
  if coordLinkCount > 0 then
    return coordLink[0].tile;
  end;
  return lastTop;
end;

-- Victim rule

-- Classes: 0 invalid, 1 dead, 2 protected, 3 not a victim.
function victimClass(l : LineIndex; matched : array [LineIndex] of boolean) : 0..3;
var
  seg : SegNumber;
begin
  if matched[l] then
    return 3;
  end;
  if lines[l].state = INVALID then
    return 0;
  end;
  if lines[l].state = PENDING | lines[l].lock > 0 then
    return 3;
  end;
  seg := currentSeg();
  if lines[l].stamp = (seg + 1) % 4 then
    return 2;
  end;
  if lines[l].stamp = seg & lines[l].tile + 1 >= currentTop() then
    return 3;
  end;
  return 1;
end;

function chooseVictim(demand : boolean; matched : array [LineIndex] of boolean; var victim : LineIndex) : boolean;
begin
  for class : 0..2 do
    if class < 2 | demand then
      for l : LineIndex do
        if victimClass(l, matched) = class then
          victim := l;
          return true;
        end;
      end;
    end;
  end;
  return false;
end;

procedure allocate(l : LineIndex; parity : Parity; tile : TileIndex; frame : FrameIndex;
                   seg : SegNumber; demand : boolean);
var
  request : Fetch;
begin
  lines[l].state := PENDING;
  lines[l].parity := parity;
  lines[l].tile := tile;
  lines[l].frame := frame;
  lines[l].stamp := seg;
  lines[l].stale := false;
  lines[l].lock := 0;
  undefine lines[l].dataFrame;
  undefine lines[l].dataTile;
  request.line := l;
  request.tile := tile;
  request.frame := frame;
  request.demand := demand;
  fetchCredits := fetchCredits - 1;
  requests[requestCount] := request;
  requestCount := requestCount + 1;
end;

procedure clearLine(l : LineIndex);
begin
  lines[l].state := INVALID;
  undefine lines[l].parity;
  undefine lines[l].tile;
  undefine lines[l].frame;
  undefine lines[l].stamp;
  undefine lines[l].dataFrame;
  undefine lines[l].dataTile;
  lines[l].stale := false;
  lines[l].lock := 0;
end;

-- Link shifts

procedure popCoordLink();
begin
  for i : 0..COORD_CREDITS-2 do
    if i + 1 < coordLinkCount then
      coordLink[i] := coordLink[i + 1];
    end;
  end;
  undefine coordLink[coordLinkCount - 1];
  coordLinkCount := coordLinkCount - 1;
end;

procedure popHintLink();
begin
  for i : 0..HINT_CREDITS-1 do
    if i + 1 < hintLinkCount then
      hintLink[i] := hintLink[i + 1];
    end;
  end;
  undefine hintLink[hintLinkCount - 1];
  hintLinkCount := hintLinkCount - 1;
  hintCredits := hintCredits + 1;
end;

procedure popQueue();
begin
  for i : 0..QUEUE_DEPTH-2 do
    if i + 1 < queueCount then
      queue[i] := queue[i + 1];
    end;
  end;
  undefine queue[queueCount - 1];
  queueCount := queueCount - 1;
end;

procedure removeRequest(index : 0..FETCH_CREDITS-1);
begin
  for i : 0..FETCH_CREDITS-2 do
    if i >= index & i + 1 < requestCount then
      requests[i] := requests[i + 1];
    end;
  end;
  undefine requests[requestCount - 1];
  requestCount := requestCount - 1;
end;

-- Frame-end invalidation

procedure invalidateParity(parity : Parity);
var
  kept : 0..HINT_CREDITS;
begin
  for l : LineIndex do
    if lines[l].state != INVALID & lines[l].parity = parity then
      assert lines[l].lock = 0 "frame end finds a locked line of its own parity";
      if lines[l].state = PENDING then
        lines[l].stale := true;
      else
        clearLine(l);
      end;
    end;
  end;

  -- Drop the ended frame's waiting hints, because a late one would fetch a tile that frame N+2 hits.
  if FRAME_END_DROPS_HINTS then
    kept := 0;
    for i : 0..HINT_CREDITS-1 do
      if i < hintLinkCount then
        if hintLink[i].frame % 2 = parity then
          hintCredits := hintCredits + 1;
        else
          hintLink[kept] := hintLink[i];
          kept := kept + 1;
        end;
      end;
    end;
    for i : 0..HINT_CREDITS-1 do
      if i >= kept then
        undefine hintLink[i];
      end;
    end;
    hintLinkCount := kept;
  end;
end;

-- Queue references to a line

function queueReferences(l : LineIndex) : 0..2 * QUEUE_DEPTH;
var
  count : 0..2 * QUEUE_DEPTH;
begin
  count := 0;
  for i : 0..QUEUE_DEPTH-1 do
    for k : 0..1 do
      if i < queueCount & k < queue[i].count then
        if queue[i].lines[k] = l then
          count := count + 1;
        end;
      end;
    end;
  end;
  return count;
end;

-- Start

startstate "reset"
begin
  for l : LineIndex do
    clearLine(l);
  end;
  walkFrame := 0;
  walkIndex := 0;
  hintsSent := 0;
  coordCredits := COORD_CREDITS;
  hintCredits := HINT_CREDITS;
  undefine coordLink;
  coordLinkCount := 0;
  undefine queue;
  queueCount := 0;
  undefine hintLink;
  hintLinkCount := 0;
  lastSeg := 0;
  lastTop := 0;
  endedFrames := 0;
  fetchCredits := FETCH_CREDITS;
  undefine requests;
  requestCount := 0;
  for s : SlotIndex do
    slots[s].busy := false;
    undefine slots[s].fetch;
  end;
  undefine order;
  orderCount := 0;
  deliveredRows := 0;
end;

-- Top sends a coordinate

ruleset tile : TileIndex; count : TileCount do
  rule "send coordinate"
    walkFrame < FRAMES & coordCredits > 0 & tile + count <= TILES
  ==>
  var
    coord : Coord;
  begin
    coord.frame := walkFrame;
    coord.seg := walkFrame % 4;
    coord.tile := tile;
    coord.count := count;
    coord.frameEnd := walkIndex = COORDS_PER_FRAME - 1;
    undefine coord.lines;
    coordCredits := coordCredits - 1;
    coordLink[coordLinkCount] := coord;
    coordLinkCount := coordLinkCount + 1;
    if walkIndex = COORDS_PER_FRAME - 1 then
      walkFrame := walkFrame + 1;
      walkIndex := 0;
      hintsSent := 0;
    else
      walkIndex := walkIndex + 1;
    end;
  end;
end;

-- Top sends a hint for the next frame's segment

-- Send hints only once the segment before the current one has left the lane, because a real segment is far longer than the coordinate credits.
function previousSegmentDrained() : boolean;
begin
  return forall i : 0..COORD_CREDITS-1 do
      i >= coordLinkCount | coordLink[i].frame + 1 = walkFrame
    end
    & forall i : 0..QUEUE_DEPTH-1 do
      i >= queueCount | queue[i].frame + 1 = walkFrame
    end;
end;

ruleset tile : TileIndex do
  rule "send hint"
    walkFrame < FRAMES & walkIndex = 0 & hintsSent < HINTS_PER_FRAME
    & hintCredits > 0 & previousSegmentDrained()
  ==>
  begin
    hintLink[hintLinkCount].frame := walkFrame;
    hintLink[hintLinkCount].seg := walkFrame % 4;
    hintLink[hintLinkCount].tile := tile;
    hintLinkCount := hintLinkCount + 1;
    hintCredits := hintCredits - 1;
    hintsSent := hintsSent + 1;
  end;
end;

-- Lane tag stage, coordinate

rule "coordinate tag match"
  coordLinkCount > 0 & queueCount < QUEUE_DEPTH
==>
var
  coord : Coord;
  matched : array [LineIndex] of boolean;
  found : LineIndex;
  victim : LineIndex;
  missing : boolean;
  missingTile : TileIndex;
begin
  coord := coordLink[0];
  for l : LineIndex do
    matched[l] := false;
  end;
  missing := false;
  for k : 0..1 do
    if k < coord.count then
      if findLine(coord.frame % 2, coord.tile + k, found) then
        if lines[found].frame != coord.frame then
          error "tile of frame N hits for frame N+2";
        end;
        matched[found] := true;
        coord.lines[k] := found;
      elsif !missing then
        missing := true;
        missingTile := coord.tile + k;
      end;
    end;
  end;

  if !missing then
    for k : 0..1 do
      if k < coord.count then
        lines[coord.lines[k]].lock := lines[coord.lines[k]].lock + 1;
        lines[coord.lines[k]].stamp := coord.seg;
      end;
    end;
    lastSeg := coord.seg;
    lastTop := coord.tile;
    popCoordLink();
    queue[queueCount] := coord;
    queueCount := queueCount + 1;
  elsif fetchCredits > 0 & chooseVictim(true, matched, victim) then
    allocate(victim, coord.frame % 2, missingTile, coord.frame, coord.seg, true);
  end;
end;

-- Lane tag stage, hint

rule "hint tag match"
  hintLinkCount > 0
==>
var
  hint : Hint;
  matched : array [LineIndex] of boolean;
  found : LineIndex;
  victim : LineIndex;
begin
  hint := hintLink[0];
  for l : LineIndex do
    matched[l] := false;
  end;
  if findLine(hint.frame % 2, hint.tile, found) then
    lines[found].stamp := hint.seg;
    popHintLink();
  elsif fetchCredits > 0 & chooseVictim(false, matched, victim) then
    if hint.frame < endedFrames then
      error "hint of an ended frame fetches a tile that frame N+2 would hit";
    end;
    allocate(victim, hint.frame % 2, hint.tile, hint.frame, hint.seg, false);
    popHintLink();
  end;
end;

-- Lane bank read

rule "bank read"
  queueCount > 0
  & forall k : 0..1 do
      k >= queue[0].count | lines[queue[0].lines[k]].state = VALID
    end
==>
var
  coord : Coord;
begin
  coord := queue[0];
  for k : 0..1 do
    if k < coord.count then
      if lines[coord.lines[k]].dataTile != coord.tile + k
         | lines[coord.lines[k]].dataFrame != coord.frame then
        error "coordinate reads data of another tile or frame";
      end;
      lines[coord.lines[k]].lock := lines[coord.lines[k]].lock - 1;
    end;
  end;
  popQueue();
  coordCredits := coordCredits + 1;
  if coord.frameEnd then
    endedFrames := endedFrames + 1;
    invalidateParity(coord.frame % 2);
  end;
end;

-- Fill engine takes a request, demand first

rule "engine takes request"
  requestCount > 0 & exists s : SlotIndex do !slots[s].busy end
==>
var
  pick : 0..FETCH_CREDITS-1;
  free : SlotIndex;
begin
  pick := 0;
  for i : 0..FETCH_CREDITS-1 do
    if i < requestCount & requests[i].demand & !requests[pick].demand then
      pick := i;
    end;
  end;
  for s : SlotIndex do
    if !slots[s].busy then
      free := s;
    end;
  end;
  slots[free].busy := true;
  slots[free].fetch := requests[pick];
  removeRequest(pick);
  order[orderCount] := free;
  orderCount := orderCount + 1;
  if fetchCredits = FETCH_CREDITS then
    error "fetch credit returned beyond its count";
  end;
  fetchCredits := fetchCredits + 1;
end;

-- Fill bus delivers the head tile's next row

rule "fill row"
  orderCount > 0
==>
var
  fetch : Fetch;
  l : LineIndex;
begin
  fetch := slots[order[0]].fetch;
  l := fetch.line;
  if lines[l].state != PENDING then
    error "fill for a line that is not pending";
  end;
  if lines[l].tile != fetch.tile | lines[l].frame != fetch.frame then
    error "fill for a line that was given another tile";
  end;

  if deliveredRows = 0 then
    lines[l].dataTile := fetch.tile;
    lines[l].dataFrame := fetch.frame;
  elsif lines[l].dataTile != fetch.tile | lines[l].dataFrame != fetch.frame then
    error "line holds rows of two tiles";
  end;

  if deliveredRows = ROWS - 1 then
    if lines[l].stale then
      clearLine(l);
    else
      lines[l].state := VALID;
    end;
    slots[order[0]].busy := false;
    undefine slots[order[0]].fetch;
    for i : 0..SLOTS-2 do
      if i + 1 < orderCount then
        order[i] := order[i + 1];
      end;
    end;
    undefine order[orderCount - 1];
    orderCount := orderCount - 1;
    deliveredRows := 0;
  else
    deliveredRows := deliveredRows + 1;
  end;
end;

-- Data belongs to its tag

invariant "valid line holds its own tile"
  forall l : LineIndex do
    lines[l].state = VALID ->
      (lines[l].dataTile = lines[l].tile
       & lines[l].dataFrame = lines[l].frame
       & lines[l].frame % 2 = lines[l].parity)
  end;

invariant "one live line per tag"
  forall a : LineIndex do forall b : LineIndex do
    (a < b & lines[a].state != INVALID & lines[b].state != INVALID
     & !lines[a].stale & !lines[b].stale) ->
      (lines[a].parity != lines[b].parity | lines[a].tile != lines[b].tile)
  end end;

invariant "lock counts match the queue"
  forall l : LineIndex do
    lines[l].lock = queueReferences(l)
  end;

invariant "locked lines keep the coordinate's tile"
  forall i : 0..QUEUE_DEPTH-1 do forall k : 0..1 do
    (i < queueCount & k < queue[i].count) ->
      (lines[queue[i].lines[k]].state != INVALID
       & lines[queue[i].lines[k]].tile = queue[i].tile + k
       & lines[queue[i].lines[k]].frame = queue[i].frame)
  end end;

invariant "coordinate credits add up"
  coordCredits + coordLinkCount + queueCount = COORD_CREDITS;

invariant "hint credits add up"
  hintCredits + hintLinkCount = HINT_CREDITS;

invariant "fetch credits add up"
  fetchCredits + requestCount = FETCH_CREDITS;

invariant "each busy slot is in the delivery order once"
  forall s : SlotIndex do
    slots[s].busy =
      (exists i : 0..SLOTS-1 do i < orderCount & order[i] = s end)
  end;

-- No deadlock: every state can still finish the walk

liveness "walk can finish"
  walkFrame = FRAMES & coordLinkCount = 0 & queueCount = 0;
