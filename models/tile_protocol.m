-- Tile protocol model

-- FAULT selects one broken variant for the counterexample runs (0 = the design)
const
  FAULT: 0;
  TILES: 3;
  ROWS: 2;
  POOL: 7;
  PLACES: 2;
  BATCHES: 3;
  TRUNC_MAX: 1;
  LOSSLESS_MAX: 2;
  LOW_MARK: 4;
  HIGH_MARK: 5;

type
  Tile: 0..TILES-1;
  Row: 0..ROWS-1;
  Chunk: 1..POOL;
  ChunkRef: 0..POOL;
  Link: 0..LOSSLESS_MAX-1;
  Count: 0..LOSSLESS_MAX;
  Place: 0..PLACES-1;
  Batch: 1..BATCHES;
  BatchRef: 0..BATCHES;
  Half: 0..1;
  Mode: enum { BLANK, LOSSLESS, TRUNCATED };
  Stage: enum { IDLE, DECODED, RENDERED, ENCODING, ENCODED };
  ScanState: enum { STOPPED, GAP, PENDING, LOCKED };
  ReadIndex: 0..2*LOSSLESS_MAX;
  BatchSet: array [Batch] of boolean;
  Chain: array [Link] of ChunkRef;

  Entry: record
    mode: Mode;
    count: Count;
    chain: Chain;
  end;

  Flight: record
    stage: Stage;
    tile: Tile;
    batch: Batch;
    half: Half;
    range: BatchRef;
    content: BatchSet;
    mode: Mode;
    target: Count;
    count: Count;
    chain: Chain;
  end;

  HalfState: record
    busy: boolean;
    batch: BatchRef;
    tiles: BatchSet;
  end;

var
  directory: array [Tile] of Entry;
  free: array [Chunk] of boolean;
  stored: array [Tile] of BatchSet;
  marked: array [Tile] of BatchSet;
  dirty: array [Tile] of boolean;
  flight: array [Place] of Flight;
  halves: array [Half] of HalfState;
  kicks: BatchRef;
  current: BatchRef;
  current_half: Half;
  waiting: BatchRef;
  waiting_half: Half;
  row_range: array [Row] of BatchRef;
  display_enable: boolean;
  scan: ScanState;
  scan_row: Row;
  scan_chain: array [ReadIndex] of ChunkRef;
  scan_owner: array [ReadIndex] of Tile;
  scan_index: ReadIndex;

-- Tile geometry

function row_of(tile: Tile): Row;
begin
  if tile < 2 then return 0; else return 1; end;
end;

-- Pool counters

function free_count(): 0..POOL;
var total: 0..POOL;
begin
  total := 0;
  for c: Chunk do if free[c] then total := total + 1; end; end;
  return total;
end;

function deficit(): 0..TILES*TRUNC_MAX;
var total: 0..TILES*TRUNC_MAX;
begin
  total := 0;
  for t: Tile do
    if directory[t].count < TRUNC_MAX then
      total := total + TRUNC_MAX - directory[t].count;
    end;
  end;
  return total;
end;

function in_flight(tile: Tile): boolean;
begin
  return exists p: Place do flight[p].stage != IDLE & flight[p].tile = tile end;
end;

function flight_count(): 0..PLACES;
var total: 0..PLACES;
begin
  total := 0;
  for p: Place do if flight[p].stage != IDLE then total := total + 1; end; end;
  return total;
end;

function batch_issued(batch: BatchRef): boolean;
begin
  return batch = 0 | !(exists t: Tile do dirty[t] end);
end;

function idle(): boolean;
begin
  return flight_count() = 0 & waiting = 0 & batch_issued(current);
end;

-- Initialise tile store

procedure clear_store();
begin
  for t: Tile do
    directory[t].mode := BLANK;
    directory[t].count := 0;
    for l: Link do directory[t].chain[l] := 0; end;
    for b: Batch do stored[t][b] := false; marked[t][b] := false; end;
    dirty[t] := false;
  end;
  for c: Chunk do free[c] := true; end;
  for p: Place do undefine flight[p]; flight[p].stage := IDLE; end;
  for h: Half do
    halves[h].busy := false;
    halves[h].batch := 0;
    for b: Batch do halves[h].tiles[b] := false; end;
  end;
  for r: Row do row_range[r] := 0; end;
  current := 0;
  current_half := 0;
  waiting := 0;
  waiting_half := 0;
end;

procedure stop_scan();
begin
  scan := STOPPED;
  scan_row := 0;
  scan_index := 0;
  undefine scan_chain;
  undefine scan_owner;
end;

procedure return_half(half: Half);
begin
  halves[half].busy := false;
  halves[half].batch := 0;
  for b: Batch do halves[half].tiles[b] := false; end;
end;

startstate "reset"
begin
  clear_store();
  kicks := 0;
  display_enable := false;
  stop_scan();
end;

-- Host kicks a batch into a free half

ruleset half: Half; set0: boolean; set1: boolean; set2: boolean do
  rule "kick"
    kicks < BATCHES & !halves[half].busy & waiting = 0
  ==>
  begin
    kicks := kicks + 1;
    halves[half].busy := true;
    halves[half].batch := kicks;
    for b: Batch do halves[half].tiles[b] := false; end;
    halves[half].tiles[kicks] := true;
    waiting := kicks;
    waiting_half := half;
    marked[0][kicks] := set0;
    marked[1][kicks] := set1;
    marked[2][kicks] := set2;
  end;
endruleset;

-- Join marks once the previous batch is issued

rule "mark"
  waiting != 0 & (batch_issued(current) | FAULT = 2)
==>
var any: boolean;
begin
  any := false;
  for t: Tile do
    if marked[t][waiting] then
      dirty[t] := true;
      row_range[row_of(t)] := waiting;
      any := true;
    end;
  end;
  current := waiting;
  current_half := waiting_half;
  if !any & FAULT != 3 then
    return_half(waiting_half);
  end;
  waiting := 0;
end;

-- Scheduler issues a dirty tile

ruleset t: Tile; p: Place do
  rule "issue"
    dirty[t] & !in_flight(t) & flight[p].stage = IDLE
    & !((scan = LOCKED | scan = PENDING) & scan_row = row_of(t))
  ==>
  begin
    dirty[t] := false;
    flight[p].tile := t;
    flight[p].batch := current;
    flight[p].half := current_half;
    flight[p].range := row_range[row_of(t)];

    -- walk the old chain
    for l: Link do
      if l < directory[t].count then
        assert !free[directory[t].chain[l]] "decoder reads a free chunk";
      end;
    end;
    flight[p].content := stored[t];
    flight[p].stage := DECODED;
  end;
endruleset;

-- Renderer applies the carried batch

ruleset p: Place do
  rule "render"
    flight[p].stage = DECODED
  ==>
  var batch: Batch; half: Half; range: BatchRef; others: boolean;
  begin
    batch := flight[p].batch;
    half := flight[p].half;
    range := flight[p].range;
    if FAULT = 4 then range := row_range[row_of(flight[p].tile)]; end;

    assert halves[half].busy & halves[half].batch = batch "render reads a returned half";
    assert range = batch "row command range from another batch";

    -- check batch order on this tile
    for b: Batch do
      if b < batch & marked[flight[p].tile][b] then
        assert flight[p].content[b] "earlier batch missing";
      end;
      if b > batch then
        assert !flight[p].content[b] "later batch already applied";
      end;
    end;
    flight[p].content[batch] := true;
    flight[p].stage := RENDERED;

    -- return the half after its last tile
    others := exists q: Place do
      q != p & flight[q].stage = DECODED & flight[q].half = half
    end;
    if !others & !(current = batch & !batch_issued(current)) then
      return_half(half);
    end;
  end;
endruleset;

-- Encoder picks the mode from the pool marks

ruleset p: Place; size: Count do
  rule "encode start"
    flight[p].stage = RENDERED
  ==>
  var margin: -TILES*TRUNC_MAX..POOL; lossless: boolean;
  begin
    margin := free_count() - deficit();
    lossless := (directory[flight[p].tile].mode = LOSSLESS & margin >= LOW_MARK)
                | margin >= HIGH_MARK;
    if lossless then
      flight[p].mode := LOSSLESS;
    else
      flight[p].mode := TRUNCATED;
    end;
    if size = 0 then flight[p].mode := BLANK; end;
    if flight[p].mode = TRUNCATED & size > TRUNC_MAX then
      flight[p].target := TRUNC_MAX;
    else
      flight[p].target := size;
    end;
    flight[p].count := 0;
    for l: Link do flight[p].chain[l] := 0; end;
    flight[p].stage := ENCODING;
  end;
endruleset;

-- Encoder allocates the lowest free chunk

ruleset p: Place do
  rule "allocate"
    flight[p].stage = ENCODING
  ==>
  var found: ChunkRef;
  begin
    if flight[p].count = flight[p].target then
      flight[p].stage := ENCODED;
    else
      found := 0;
      for c: Chunk do
        if found = 0 & free[c] then found := c; end;
      end;
      if found = 0 then error "pool empty at allocation"; end;
      free[found] := false;
      flight[p].chain[flight[p].count] := found;
      flight[p].count := flight[p].count + 1;
    end;
  end;
endruleset;

-- Commit writes the entry and frees the old chain

ruleset p: Place do
  rule "commit"
    flight[p].stage = ENCODED
    & !(scan = LOCKED & scan_row = row_of(flight[p].tile)
        & !(FAULT = 1 | (FAULT = 5 & !display_enable)))
  ==>
  var t: Tile;
  begin
    t := flight[p].tile;
    for l: Link do
      if l < directory[t].count then
        free[directory[t].chain[l]] := true;
      end;
    end;
    directory[t].mode := flight[p].mode;
    directory[t].count := flight[p].count;
    directory[t].chain := flight[p].chain;
    stored[t] := flight[p].content;
    undefine flight[p];
    flight[p].stage := IDLE;
  end;
endruleset;

-- Display enable and disable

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

-- Scanout walks the rows

rule "frame start"
  display_enable & scan = STOPPED
==>
begin
  scan := PENDING;
  scan_row := 0;
end;

rule "row pending"
  display_enable & scan = GAP
==>
begin
  scan := PENDING;
end;

rule "row lock"
  scan = PENDING
==>
var index: ReadIndex;
begin
  if !display_enable then
    stop_scan();
  else
    index := 0;
    undefine scan_chain;
    undefine scan_owner;
    for t: Tile do
      if row_of(t) = scan_row then
        for l: Link do
          if l < directory[t].count then
            scan_chain[index] := directory[t].chain[l];
            scan_owner[index] := t;
            index := index + 1;
          end;
        end;
      end;
    end;
    for i: ReadIndex do
      if i >= index then scan_chain[i] := 0; end;
    end;
    scan_index := 0;
    scan := LOCKED;
  end;
end;

rule "scan read"
  scan = LOCKED & scan_chain[scan_index] != 0
==>
var c: ChunkRef; owner: Tile;
begin
  c := scan_chain[scan_index];
  owner := scan_owner[scan_index];
  assert !free[c] "scanout reads a freed chunk";
  assert exists l: Link do directory[owner].chain[l] = c end "scanout reads a chunk of another chain";
  scan_index := scan_index + 1;
end;

rule "row unlock"
  scan = LOCKED & scan_chain[scan_index] = 0
==>
begin
  if display_enable then
    scan := GAP;
    scan_row := (scan_row + 1) % ROWS;
    scan_index := 0;
    undefine scan_chain;
    undefine scan_owner;
  else
    stop_scan();
  end;
end;

-- Core soft reset

rule "core soft reset"
  true
==>
begin
  clear_store();
  if FAULT != 6 then
    display_enable := false;
    stop_scan();
  end;
end;

-- Ownership

invariant "chunk free or in exactly one chain"
  forall c: Chunk do
    (free[c] ->
      !(exists t: Tile do exists l: Link do
          l < directory[t].count & directory[t].chain[l] = c end end)
      & !(exists p: Place do exists l: Link do
          flight[p].stage != IDLE & (flight[p].stage = ENCODING | flight[p].stage = ENCODED)
          & l < flight[p].count & flight[p].chain[l] = c end end))
    &
    (!free[c] ->
      ((exists t: Tile do exists l: Link do
          l < directory[t].count & directory[t].chain[l] = c end end)
       | (exists p: Place do exists l: Link do
          (flight[p].stage = ENCODING | flight[p].stage = ENCODED)
          & l < flight[p].count & flight[p].chain[l] = c end end)))
  end;

invariant "chains disjoint"
  forall t: Tile do forall u: Tile do forall l: Link do forall m: Link do
    (l < directory[t].count & m < directory[u].count & !(t = u & l = m))
      -> directory[t].chain[l] != directory[u].chain[m]
  end end end end;

invariant "truncated tile within bound"
  forall t: Tile do directory[t].mode = TRUNCATED -> directory[t].count <= TRUNC_MAX end;

-- Data and batch return when idle

invariant "committed tiles carry every batch"
  idle() -> forall t: Tile do forall b: Batch do
    b <= kicks -> stored[t][b] = marked[t][b] end end;

invariant "halves returned when idle"
  idle() -> forall h: Half do !halves[h].busy end;
