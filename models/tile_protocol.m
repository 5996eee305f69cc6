-- Tile protocol model

const
  -- FAULT seeds one known bug for a counterexample run (0 is the design)
  FAULT: 0;

  -- As built, MBIST takes the tile store while the scanout may still hold a
  -- row, so the design run fails. Set true to check the rest of the protocol.
  MBIST_WAITS_FOR_SCANOUT: true;

  ROWS: 2;
  TILES_PER_ROW: 1;
  TILES: 2;
  MARK_SETS: 4;
  POOL: 8;
  LOSSLESS_MAX: 3;
  TRUNCATED_MAX: 1;
  PLACES: 2;

  -- The encoder commits a tile before it starts the next one
  ENCODERS: 1;

  -- Low mark is the largest lossless chain plus a truncated chain for each
  -- of two tiles, as at full size. The high mark only needs to exceed it.
  LOW_MARK: 5;
  HIGH_MARK: 6;
  BATCHES: 2;

type
  Row: 0..ROWS-1;
  Tile: 0..TILES-1;
  MarkSet: 0..MARK_SETS-1;
  ChunkRef: 0..POOL;
  Chunk: 1..POOL;
  Link: 0..LOSSLESS_MAX-1;
  Count: 0..LOSSLESS_MAX;
  Place: scalarset(PLACES);
  Half: scalarset(2);
  BatchRef: 0..BATCHES;
  Batch: 1..BATCHES;
  BatchSet: array [Batch] of boolean;
  Margin: -TILES*TRUNCATED_MAX..POOL;
  ScanSlot: 0..TILES_PER_ROW*LOSSLESS_MAX-1;
  ScanIndex: 0..TILES_PER_ROW*LOSSLESS_MAX;
  Mode: enum { BLANK, LOSSLESS, TRUNCATED };
  Stage: enum { EMPTY, DECODING, DECODED, RENDERED, ENCODING, ENCODED };
  ScanState: enum { STOPPED, PENDING, LOCKED };

  Entry: record
    mode: Mode;
    count: Count;
    chain: array [Link] of ChunkRef;
  end;

  Flight: record
    stage: Stage;
    tile: Tile;
    batch: Batch;
    half: Half;
    range: BatchRef;
    old: Entry;
    walked: Count;
    content: BatchRef;
    target: Count;
    fresh: Entry;
  end;

  HalfState: record
    busy: boolean;
    batch: Batch;
  end;

var
  -- tile store and pool
  directory: array [Tile] of Entry;
  free: array [Chunk] of boolean;

  -- scheduler
  dirty: array [Tile] of boolean;
  row_range: array [Row] of BatchRef;
  current: BatchRef;
  current_half: Half;
  waiting: BatchRef;
  waiting_half: Half;
  waiting_marks: array [Tile] of boolean;
  halves: array [Half] of HalfState;
  kicks: BatchRef;

  -- tiles between issue and commit
  flight: array [Place] of Flight;

  -- display, scanout and MBIST
  display_enable: boolean;
  mbist_pending: boolean;
  scan: ScanState;
  scan_row: Row;
  scan_length: ScanIndex;
  scan_index: ScanIndex;
  scan_chunk: array [ScanSlot] of ChunkRef;
  scan_owner: array [ScanSlot] of Tile;

  -- batches still to apply, last applied and last committed per tile
  pending: array [Tile] of BatchSet;
  rendered: array [Tile] of BatchRef;
  stored: array [Tile] of BatchRef;

-- Geometry and marks

function row_of(tile: Tile): Row;
begin
  return tile / TILES_PER_ROW;
end;

function marked(marks: MarkSet; tile: Tile): boolean;
var rest: MarkSet;
begin
  rest := marks;
  for t: Tile do
    if t = tile then
      return rest % 2 = 1;
    end;
    rest := rest / 2;
  end;
  return false;
end;

function in_chain(entry: Entry; chunk: ChunkRef): boolean;
begin
  for l: Link do
    if l < entry.count & entry.chain[l] = chunk then
      return true;
    end;
  end;
  return false;
end;

-- Pool counters and marks

function free_count(): Margin;
var total: Margin;
begin
  total := 0;
  for c: Chunk do
    if free[c] then
      total := total + 1;
    end;
  end;
  return total;
end;

function deficit(): Margin;
var total: Margin;
begin
  total := 0;
  for t: Tile do
    if directory[t].count < TRUNCATED_MAX then
      total := total + TRUNCATED_MAX - directory[t].count;
    end;
  end;
  return total;
end;

function low_mark(): Margin;
begin
  if FAULT = 8 then
    return LOSSLESS_MAX - 1;
  end;
  return LOW_MARK;
end;

function encoder_limit(): 0..PLACES;
begin
  if FAULT = 9 then
    return 2;
  end;
  return ENCODERS;
end;

-- Engine state

function in_flight(tile: Tile): boolean;
begin
  return exists p: Place do flight[p].stage != EMPTY & flight[p].tile = tile end;
end;

function encoding(): 0..PLACES;
var total: 0..PLACES;
begin
  total := 0;
  for p: Place do
    if flight[p].stage = ENCODING | flight[p].stage = ENCODED then
      total := total + 1;
    end;
  end;
  return total;
end;

function any_dirty(): boolean;
begin
  return exists t: Tile do dirty[t] end;
end;

function engine_idle(): boolean;
begin
  return waiting = 0 & !any_dirty()
         & forall p: Place do flight[p].stage = EMPTY end;
end;

function drained(): boolean;
begin
  return engine_idle() & forall h: Half do !halves[h].busy end;
end;

function half_outstanding(half: Half): boolean;
begin
  return exists p: Place do
    (flight[p].stage = DECODING | flight[p].stage = DECODED) & flight[p].half = half
  end;
end;

function half_held(half: Half): boolean;
begin
  return (waiting != 0 & waiting_half = half)
         | (current != 0 & current_half = half & any_dirty());
end;

-- Scanout state

function scan_enabled(): boolean;
begin
  return display_enable & !mbist_pending;
end;

function row_blocked(row: Row): boolean;
begin
  return scan != STOPPED & scan_row = row;
end;

function commit_blocked(row: Row): boolean;
begin
  if FAULT = 2 & !display_enable then
    return false;
  end;
  return scan = LOCKED & scan_row = row;
end;

function scan_needs(chunk: Chunk): boolean;
begin
  if scan != LOCKED then
    return false;
  end;
  for i: ScanSlot do
    if i >= scan_index & i < scan_length & scan_chunk[i] = chunk then
      return true;
    end;
  end;
  return false;
end;

-- Ownership count of one chunk

function owners(chunk: Chunk): 0..TILES*LOSSLESS_MAX+PLACES*LOSSLESS_MAX;
var total: 0..TILES*LOSSLESS_MAX+PLACES*LOSSLESS_MAX;
begin
  total := 0;
  for t: Tile do
    for l: Link do
      if l < directory[t].count & directory[t].chain[l] = chunk then
        total := total + 1;
      end;
    end;
  end;
  for p: Place do
    if flight[p].stage = ENCODING | flight[p].stage = ENCODED then
      for l: Link do
        if l < flight[p].fresh.count & flight[p].fresh.chain[l] = chunk then
          total := total + 1;
        end;
      end;
    end;
  end;
  return total;
end;

-- Reset and initialization

procedure stop_scan();
begin
  scan := STOPPED;
  undefine scan_row;
  undefine scan_length;
  undefine scan_index;
  undefine scan_chunk;
  undefine scan_owner;
end;

procedure initialize_store();
begin
  for t: Tile do
    undefine directory[t];
    directory[t].mode := BLANK;
    directory[t].count := 0;
    stored[t] := 0;
    rendered[t] := 0;
  end;
  for c: Chunk do
    free[c] := true;
  end;
end;

procedure clear_scheduler();
begin
  for t: Tile do
    dirty[t] := false;
    for b: Batch do
      pending[t][b] := false;
    end;
  end;
  for r: Row do
    row_range[r] := 0;
  end;
  current := 0;
  undefine current_half;
  waiting := 0;
  undefine waiting_half;
  undefine waiting_marks;
  for h: Half do
    halves[h].busy := false;
    undefine halves[h].batch;
  end;
  for p: Place do
    undefine flight[p];
    flight[p].stage := EMPTY;
  end;
end;

startstate "reset"
begin
  initialize_store();
  clear_scheduler();
  kicks := 0;
  display_enable := false;
  mbist_pending := false;
  stop_scan();
end;

-- Host kicks a batch into a free half

ruleset half: Half; marks: MarkSet do
  rule "kick"
    kicks < BATCHES & !halves[half].busy & waiting = 0 & !mbist_pending
  ==>
  begin
    kicks := kicks + 1;
    halves[half].busy := true;
    halves[half].batch := kicks;
    waiting := kicks;
    waiting_half := half;
    for t: Tile do
      waiting_marks[t] := marked(marks, t);
    end;
  end;
endruleset;

-- Join the marks once the previous batch is issued

rule "join"
  waiting != 0 & (!any_dirty() | FAULT = 4)
==>
var touched: array [Row] of boolean;
begin
  for r: Row do
    touched[r] := false;
  end;
  for t: Tile do
    if waiting_marks[t] then
      dirty[t] := true;
      pending[t][waiting] := true;
      touched[row_of(t)] := true;
    end;
  end;
  for r: Row do
    if touched[r] then
      row_range[r] := waiting;
    else
      row_range[r] := 0;
    end;
  end;
  current := waiting;
  current_half := waiting_half;
  waiting := 0;
  undefine waiting_half;
  undefine waiting_marks;
end;

-- Return a half with no tile left before the renderer end

ruleset half: Half do
  rule "return half"
    FAULT != 7 & halves[half].busy & !half_held(half) & !half_outstanding(half)
  ==>
  begin
    halves[half].busy := false;
    undefine halves[half].batch;
  end;
endruleset;

-- Issue a dirty tile outside the locked and pending rows

ruleset tile: Tile; place: Place do
  rule "issue"
    dirty[tile] & flight[place].stage = EMPTY & !mbist_pending
    & (!in_flight(tile) | FAULT = 5) & !row_blocked(row_of(tile))
  ==>
  begin
    dirty[tile] := false;
    flight[place].stage := DECODING;
    flight[place].tile := tile;
    flight[place].batch := current;
    flight[place].half := current_half;
    flight[place].range := row_range[row_of(tile)];
    flight[place].old := directory[tile];
    flight[place].walked := 0;
    flight[place].content := stored[tile];
  end;
endruleset;

-- Walk the old chain one chunk at a time

ruleset place: Place do
  rule "decode step"
    flight[place].stage = DECODING
  ==>
  var tile: Tile; chunk: ChunkRef;
  begin
    tile := flight[place].tile;
    if flight[place].walked < flight[place].old.count then
      chunk := flight[place].old.chain[flight[place].walked];
      if free[chunk] | !in_chain(directory[tile], chunk) then
        error "decoder reads a chunk outside its tile's chain";
      end;
      flight[place].walked := flight[place].walked + 1;
    else
      undefine flight[place].walked;
      flight[place].stage := DECODED;
    end;
  end;
endruleset;

-- Apply the carried batch

ruleset place: Place do
  rule "render"
    flight[place].stage = DECODED
  ==>
  var tile: Tile; batch: Batch; half: Half; range: BatchRef;
  begin
    tile := flight[place].tile;
    batch := flight[place].batch;
    half := flight[place].half;
    range := flight[place].range;
    if FAULT = 6 then
      range := row_range[row_of(tile)];
    end;

    -- check the half, the batch order and the range
    if !halves[half].busy then
      error "renderer reads a returned half";
    end;
    if halves[half].batch != batch then
      error "renderer reads a half of another batch";
    end;
    if !pending[tile][batch] then
      error "tile rendered for a batch that did not mark it";
    end;
    for b: Batch do
      if b < batch & pending[tile][b] then
        error "batch applied out of order";
      end;
    end;
    if flight[place].content != rendered[tile] then
      error "decoded tile misses an earlier batch";
    end;
    if range != batch then
      error "row command range from another batch";
    end;

    pending[tile][batch] := false;
    rendered[tile] := batch;
    flight[place].content := batch;
    flight[place].stage := RENDERED;

    -- return the half with its last rendered tile only
    if FAULT = 7 & !half_held(half) & !half_outstanding(half) then
      halves[half].busy := false;
      undefine halves[half].batch;
    end;
  end;
endruleset;

-- Pick the mode from the pool margin and the size from the content

ruleset place: Place; size: Count do
  rule "encode start"
    flight[place].stage = RENDERED & encoding() < encoder_limit()
  ==>
  var tile: Tile; margin: Margin; lossless: boolean;
  begin
    tile := flight[place].tile;
    if FAULT = 1 then
      for l: Link do
        if l < flight[place].old.count then
          free[flight[place].old.chain[l]] := true;
        end;
      end;
    end;
    margin := free_count() - deficit();
    lossless := (directory[tile].mode = LOSSLESS & margin >= low_mark())
                | margin >= HIGH_MARK;
    undefine flight[place].fresh;
    flight[place].fresh.count := 0;
    if size = 0 then
      flight[place].fresh.mode := BLANK;
      flight[place].target := 0;
    elsif lossless then
      flight[place].fresh.mode := LOSSLESS;
      flight[place].target := size;
    else
      flight[place].fresh.mode := TRUNCATED;
      flight[place].target := (size > TRUNCATED_MAX) ? TRUNCATED_MAX : size;
    end;
    if flight[place].target = 0 then
      undefine flight[place].target;
      flight[place].stage := ENCODED;
    else
      flight[place].stage := ENCODING;
    end;
  end;
endruleset;

-- Allocate the lowest free chunk

ruleset place: Place do
  rule "allocate"
    flight[place].stage = ENCODING
  ==>
  var found: ChunkRef; count: Count;
  begin
    found := 0;
    for c: Chunk do
      if found = 0 & free[c] then
        found := c;
      end;
    end;
    if found = 0 then
      error "pool empty at allocation";
    end;
    free[found] := false;
    count := flight[place].fresh.count;
    flight[place].fresh.chain[count] := found;
    flight[place].fresh.count := count + 1;
    if count + 1 = flight[place].target then
      undefine flight[place].target;
      flight[place].stage := ENCODED;
    end;
  end;
endruleset;

-- Commit the entry and free the chain the decoder walked

ruleset place: Place do
  rule "commit"
    flight[place].stage = ENCODED & !commit_blocked(row_of(flight[place].tile))
  ==>
  var tile: Tile; chunk: ChunkRef;
  begin
    tile := flight[place].tile;
    for l: Link do
      if l < flight[place].old.count then
        chunk := flight[place].old.chain[l];
        if free[chunk] then
          error "commit frees a free chunk";
        end;
        if scan_needs(chunk) then
          error "commit frees a chunk the scanout is reading";
        end;
        free[chunk] := true;
      end;
    end;
    directory[tile] := flight[place].fresh;
    stored[tile] := flight[place].content;
    undefine flight[place];
    flight[place].stage := EMPTY;
  end;
endruleset;

-- Display enable register

rule "display enable"
  !display_enable
==>
begin
  display_enable := true;
end;

rule "display disable"
  display_enable
==>
begin
  display_enable := false;
end;

-- Scanout walks the rows in beam order

rule "frame start"
  scan = STOPPED & scan_enabled()
==>
begin
  scan := PENDING;
  scan_row := 0;
end;

rule "row lock"
  scan = PENDING & scan_enabled()
==>
var length: ScanIndex;
begin
  length := 0;
  for t: Tile do
    if row_of(t) = scan_row then
      for l: Link do
        if l < directory[t].count then
          scan_chunk[length] := directory[t].chain[l];
          scan_owner[length] := t;
          length := length + 1;
        end;
      end;
    end;
  end;
  scan_length := length;
  scan_index := 0;
  scan := LOCKED;
end;

rule "scan read"
  scan = LOCKED & scan_index < scan_length
==>
var chunk: ChunkRef; owner: Tile;
begin
  chunk := scan_chunk[scan_index];
  owner := scan_owner[scan_index];
  if free[chunk] then
    error "scanout reads a freed chunk";
  end;
  if !in_chain(directory[owner], chunk) then
    error "scanout reads a chunk of another chain";
  end;
  scan_index := scan_index + 1;
end;

rule "row unlock"
  scan = LOCKED & scan_index = scan_length
==>
begin
  undefine scan_length;
  undefine scan_index;
  undefine scan_chunk;
  undefine scan_owner;
  scan := PENDING;
  scan_row := (scan_row + 1) % ROWS;
end;

-- Drop the lock at a line boundary once disabled

rule "scan stop"
  scan != STOPPED & !scan_enabled()
==>
begin
  stop_scan();
end;

-- MBIST overwrites every macro and initializes the store

rule "mbist start"
  !mbist_pending & engine_idle()
==>
begin
  mbist_pending := true;
end;

rule "mbist run"
  mbist_pending & (scan = STOPPED | !MBIST_WAITS_FOR_SCANOUT)
==>
begin
  initialize_store();
  mbist_pending := false;
end;

-- Core soft reset clears the engine, the store and the display

rule "core soft reset"
  drained() & !mbist_pending
==>
begin
  initialize_store();
  clear_scheduler();
  if FAULT != 3 then
    display_enable := false;
    stop_scan();
  end;
end;

-- Ownership

invariant "chunk free or owned by exactly one chain"
  forall c: Chunk do
    owners(c) = (free[c] ? 0 : 1)
  end;

invariant "stored chain fits its mode"
  forall t: Tile do
    (directory[t].mode = BLANK -> directory[t].count = 0)
    & (directory[t].mode = TRUNCATED
       -> directory[t].count >= 1 & directory[t].count <= TRUNCATED_MAX)
    & (directory[t].mode = LOSSLESS -> directory[t].count >= 1)
  end;

-- Order

invariant "every batch applied and committed once the engine is idle"
  engine_idle() ->
    forall t: Tile do
      stored[t] = rendered[t] & forall b: Batch do !pending[t][b] end
    end;

-- Deadlock

liveness "engine drains and returns every half"
  drained();
