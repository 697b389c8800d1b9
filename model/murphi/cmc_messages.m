-- ============================================================================
-- cmc_messages.m : message-level protocol model of cmc
-- ============================================================================

-- ============================================================================
-- Sizes and variants
-- ============================================================================
const
  REQUESTS   : 3;     -- requests the L2 sends in one run
  REQ_SLOTS  : 2;     -- request queue
  PACK_TILES : 2;     -- packer tile buffers
  HAZARDS    : 2;     -- hazard table entries, one of them usable as merge slot
  DESCS      : 2;     -- read descriptor queue
  WQ_BEATS   : 4;     -- write queue
  ROUTES     : 3;     -- route descriptors waiting in the write queue
  DONES      : 2;     -- packer completions waiting for the state update
  RQ_TILES   : 1;     -- read queue, in tiles
  DRAM_CMDS  : 3;     -- commands the DRAM holds before it completes them

  -- Broken variants, each false in the real model. The run script sets one
  -- at a time and expects a counterexample.
  BAD_NO_LOCK      : false;   -- a CONFIG of an enabled clear value applies
  BAD_READ_BYPASS  : false;   -- a READ ignores the hazard entry of its tile
  BAD_FLUSH_EARLY  : false;   -- FLUSH and CONFIG ignore the hazard entries

-- ============================================================================
-- Types
-- ============================================================================
type
  TileId   : 0..2;          -- tiles 0 and 1 share line 0, tile 2 is line 1
  LineId   : 0..1;          -- both lines map to the one set
  TilePos  : 0..1;          -- tile within its line
  Half     : 0..1;          -- sectors 0 to 3 and 4 to 7
  Colour   : 0..3;          -- solid colours 0 to 2, 3 is a noisy half
  Datum    : 0..4;          -- a colour, or 4 for sectors holding other data
  ClearId  : 0..1;
  BaseId   : 0..1;
  Seq      : 0..REQUESTS;
  EntryId  : 0..HAZARDS-1;

  State : enum { RAW, CONST0, CONST1, PACKED };
  Op    : enum { OP_READ, OP_WRITE, OP_WTILE, OP_CFG_VALUE, OP_CFG_ENABLE,
                 OP_CFG_BASE, OP_FLUSH };
  Kind  : enum { K_DIRECT, K_FULL, K_MERGE };
  Dest  : enum { D_ENCODE, D_PASS, D_MERGE };
  Item  : enum { I_ENCODE, I_PASS, I_MERGED };
  Cmd   : enum { RD_RAW, RD_PACKED, WR_RAW, WR_HALF, WR_PACKED, META_RD,
                 META_WR };
  Phase : enum { M_IDLE, M_VICTIM, M_FILL, M_WAIT };

  Tile     : array [Half] of Datum;
  Word     : array [TilePos] of State;

  Request : record
    op   : Op;
    tile : TileId;
    half : Half;
    clr  : ClearId;
    seq  : Seq;
  end;

  Expect : record
    seq  : Seq;
    data : Tile;
  end;

  Entry : record
    valid : boolean;
    kind  : Kind;
    tile  : TileId;
    seq   : Seq;
  end;

  MergeSlot : record
    open      : boolean;
    entry     : EntryId;
    tile      : TileId;
    accepting : boolean;
    owed      : 0..REQUESTS;  -- accepted writes whose beat has not arrived
    old_in    : array [Half] of boolean;
    mask      : array [Half] of boolean;
    data      : Tile;
    sent      : boolean;
  end;

  Route : record
    dest  : Dest;
    entry : EntryId;
    tile  : TileId;
    half  : Half;
  end;

  Desc : record
    to_slot : boolean;
    tile    : TileId;
    state   : State;
    seq     : Seq;
  end;

  PackItem : record
    item  : Item;
    entry : EntryId;
    tile  : TileId;
    half  : Half;
    data  : Tile;
  end;

  Done : record
    entry     : EntryId;
    has_state : boolean;
    state     : State;
  end;

  DramCmd : record
    cmd   : Cmd;
    tile  : TileId;
    half  : Half;
    line  : LineId;
    base  : BaseId;
    data  : Tile;
    word  : Word;
    done  : boolean;
  end;

  Returned : record
    tile   : TileId;
    packed : boolean;
    data   : Tile;
  end;

  Memory : record
    raw    : Tile;
    packed : Tile;
  end;

-- ============================================================================
-- State
-- ============================================================================
var
  -- L2 and the reference result of every request
  sent      : Seq;
  golden    : array [TileId] of Tile;
  expects   : array [0..REQUESTS-1] of Expect;
  n_expects : 0..REQUESTS;
  beats_out : array [0..WQ_BEATS-1] of Colour;   -- beats not yet sent
  n_out     : 0..WQ_BEATS;

  -- request queue and configuration
  reqs      : array [0..REQ_SLOTS-1] of Request;
  n_reqs    : 0..REQ_SLOTS;
  clear_val : array [ClearId] of Colour;
  enable    : array [ClearId] of boolean;
  locked    : array [ClearId] of boolean;
  base      : BaseId;
  flushed   : Seq;                                -- ghost: last FLUSH seq

  -- metadata cache, one set of one way
  preset    : 0..2;                               -- start state of the cache
  valid     : boolean;
  line      : LineId;
  dirty     : boolean;
  word      : Word;
  fill_base : BaseId;
  miss      : Phase;
  miss_line : LineId;

  -- hazard table and merge slot
  ht        : array [EntryId] of Entry;
  slot      : MergeSlot;

  -- write queue and routes
  wq        : array [0..WQ_BEATS-1] of Colour;
  n_wq      : 0..WQ_BEATS;
  routes    : array [0..ROUTES-1] of Route;
  n_routes  : 0..ROUTES;

  -- packer and completions
  pack      : array [0..PACK_TILES-1] of PackItem;
  n_pack    : 0..PACK_TILES;
  dones     : array [0..DONES-1] of Done;
  n_dones   : 0..DONES;

  -- read path
  descs     : array [0..DESCS-1] of Desc;
  n_descs   : 0..DESCS;
  rq        : array [0..RQ_TILES-1] of Returned;
  n_rq      : 0..RQ_TILES;

  -- DRAM
  dram      : array [0..DRAM_CMDS-1] of DramCmd;
  n_dram    : 0..DRAM_CMDS;
  mem       : array [TileId] of Memory;
  meta_mem  : array [BaseId] of array [LineId] of Word;

-- ============================================================================
-- Helpers
-- ============================================================================
function line_of(t : TileId) : LineId;
begin
  if t = 2 then return 1; else return 0; endif;
end;

function pos_of(t : TileId) : TilePos;
begin
  if t = 1 then return 1; else return 0; endif;
end;

function hit(t : TileId) : boolean;
begin
  return valid & line = line_of(t);
end;

function entry_of(t : TileId) : 0..HAZARDS;
begin
  for e : EntryId do
    if ht[e].valid & ht[e].tile = t then return e; endif;
  endfor;
  return HAZARDS;
end;

function free_entry() : 0..HAZARDS;
begin
  for e : EntryId do
    if !ht[e].valid then return e; endif;
  endfor;
  return HAZARDS;
end;

function pinned(l : LineId) : boolean;
begin
  return exists e : EntryId do ht[e].valid & line_of(ht[e].tile) = l endexists;
end;

function hazards_free() : boolean;
begin
  return forall e : EntryId do !ht[e].valid endforall;
end;

function encode(d : Tile) : State;
begin
  if d[0] = d[1] & d[0] <= 2 then
    for k : ClearId do
      if enable[k] & clear_val[k] = d[0] then
        if k = 0 then return CONST0; else return CONST1; endif;
      endif;
    endfor;
  endif;
  if d[0] <= 2 & d[1] <= 2 then return PACKED; endif;
  return RAW;
end;

function conflict(a : DramCmd; b : DramCmd) : boolean;
var meta_a : boolean;
var meta_b : boolean;
begin
  meta_a := a.cmd = META_RD | a.cmd = META_WR;
  meta_b := b.cmd = META_RD | b.cmd = META_WR;
  if meta_a & meta_b then return a.base = b.base & a.line = b.line; endif;
  if !meta_a & !meta_b then return a.tile = b.tile; endif;
  return false;
end;

-- newest metadata of a sector, pending writes included
function meta_latest(b : BaseId; l : LineId) : Word;
var w : Word;
begin
  w := meta_mem[b][l];
  for i : 0..DRAM_CMDS-1 do
    if i < n_dram then
      if dram[i].cmd = META_WR & !dram[i].done then
        if dram[i].base = b & dram[i].line = l then w := dram[i].word; endif;
      endif;
    endif;
  endfor;
  return w;
end;

-- ============================================================================
-- Queue operations
-- ============================================================================
procedure dram_push(c : DramCmd);
begin
  assert n_dram < DRAM_CMDS "DRAM command list overflow";
  dram[n_dram] := c;
  dram[n_dram].done := false;
  n_dram := n_dram + 1;
end;

procedure dram_remove(i : 0..DRAM_CMDS-1);
begin
  for j : 0..DRAM_CMDS-1 do
    if j >= i & j + 1 < n_dram then dram[j] := dram[j + 1]; endif;
  endfor;
  n_dram := n_dram - 1;
  undefine dram[n_dram];
end;

procedure req_pop();
begin
  for j : 0..REQ_SLOTS-1 do
    if j + 1 < n_reqs then reqs[j] := reqs[j + 1]; endif;
  endfor;
  n_reqs := n_reqs - 1;
  undefine reqs[n_reqs];
end;

procedure route_push(d : Dest; e : EntryId; t : TileId; h : Half);
begin
  assert n_routes < ROUTES "route queue overflow";
  routes[n_routes].dest := d;
  routes[n_routes].entry := e;
  routes[n_routes].tile := t;
  if d = D_ENCODE then undefine routes[n_routes].half;
  else routes[n_routes].half := h; endif;
  n_routes := n_routes + 1;
end;

procedure route_pop();
begin
  for j : 0..ROUTES-1 do
    if j + 1 < n_routes then routes[j] := routes[j + 1]; endif;
  endfor;
  n_routes := n_routes - 1;
  undefine routes[n_routes];
end;

procedure wq_pop();
begin
  for j : 0..WQ_BEATS-1 do
    if j + 1 < n_wq then wq[j] := wq[j + 1]; endif;
  endfor;
  n_wq := n_wq - 1;
  undefine wq[n_wq];
end;

procedure desc_push(to_slot : boolean; t : TileId; s : State; q : Seq);
begin
  descs[n_descs].to_slot := to_slot;
  descs[n_descs].tile := t;
  descs[n_descs].state := s;
  if to_slot then undefine descs[n_descs].seq;
  else descs[n_descs].seq := q; endif;
  n_descs := n_descs + 1;
end;

procedure desc_pop();
begin
  for j : 0..DESCS-1 do
    if j + 1 < n_descs then descs[j] := descs[j + 1]; endif;
  endfor;
  n_descs := n_descs - 1;
  undefine descs[n_descs];
end;

procedure tile_read(t : TileId; s : State);
var c : DramCmd;
begin
  undefine c;
  if s = RAW then c.cmd := RD_RAW; else c.cmd := RD_PACKED; endif;
  c.tile := t;
  dram_push(c);
end;

procedure meta_cmd(write : boolean; l : LineId; b : BaseId; w : Word);
var c : DramCmd;
begin
  undefine c;
  c.line := l;
  c.base := b;
  if write then c.cmd := META_WR; c.word := w; else c.cmd := META_RD; endif;
  dram_push(c);
end;

procedure take_entry(e : EntryId; k : Kind; t : TileId; q : Seq);
begin
  ht[e].valid := true;
  ht[e].kind := k;
  ht[e].tile := t;
  ht[e].seq := q;
end;

procedure free_slot();
begin
  slot.open := false;
  undefine slot.entry;
  undefine slot.tile;
  slot.accepting := false;
  slot.owed := 0;
  slot.sent := false;
  for h : Half do
    slot.old_in[h] := false;
    slot.mask[h] := false;
  endfor;
  undefine slot.data;
end;

procedure free_entry_at(e : EntryId);
begin
  ht[e].valid := false;
  undefine ht[e].kind;
  undefine ht[e].tile;
  undefine ht[e].seq;
end;

-- ============================================================================
-- Initial state
-- ============================================================================
procedure reset_model(p : 0..2);
begin
  preset := p;
  sent := 0;
  n_expects := 0;
  undefine expects;
  n_out := 0;
  undefine beats_out;
  n_reqs := 0;
  undefine reqs;
  flushed := REQUESTS;

  -- clear value 0 is enabled, so locked; clear value 1 is free
  clear_val[0] := 1;
  clear_val[1] := 2;
  enable[0] := true;
  enable[1] := false;
  locked[0] := true;
  locked[1] := false;
  base := 0;

  -- tile 0 constant, tile 1 packed, tile 2 raw
  golden[0][0] := 1;  golden[0][1] := 1;
  golden[1][0] := 0;  golden[1][1] := 1;
  golden[2][0] := 0;  golden[2][1] := 3;
  for t : TileId do
    mem[t].raw := golden[t];
    mem[t].packed := golden[t];
  endfor;
  mem[0].raw[0] := 4;
  mem[1].raw[0] := 4;
  mem[2].packed[0] := 4;
  for b : BaseId do
    meta_mem[b][0][0] := CONST0;
    meta_mem[b][0][1] := PACKED;
    meta_mem[b][1][0] := RAW;
    meta_mem[b][1][1] := RAW;
  endfor;

  -- line 0 cached clean, line 0 cached dirty over a stale DRAM copy, or
  -- nothing cached
  valid := true;
  line := 0;
  dirty := false;
  word := meta_mem[0][0];
  fill_base := 0;
  if p = 1 then
    dirty := true;
    meta_mem[0][0][0] := RAW;
    meta_mem[1][0][0] := RAW;
  elsif p = 2 then
    valid := false;
    undefine line;
    undefine word;
    undefine fill_base;
  endif;
  miss := M_IDLE;
  undefine miss_line;

  for e : EntryId do
    ht[e].valid := false;
    undefine ht[e].kind;
    undefine ht[e].tile;
    undefine ht[e].seq;
  endfor;
  free_slot();

  n_wq := 0;        undefine wq;
  n_routes := 0;    undefine routes;
  n_pack := 0;      undefine pack;
  n_dones := 0;     undefine dones;
  n_descs := 0;     undefine descs;
  n_rq := 0;        undefine rq;
  n_dram := 0;      undefine dram;
end;

ruleset p : 0..2 do
  startstate "reset"
  begin
    reset_model(p);
  end;
endruleset;

-- ============================================================================
-- L2: requests, write data and the reference result
-- ============================================================================
procedure send(op : Op; t : TileId; h : Half; k : ClearId);
begin
  reqs[n_reqs].op := op;
  reqs[n_reqs].seq := sent;
  if op = OP_READ | op = OP_WRITE | op = OP_WTILE then
    reqs[n_reqs].tile := t;
  else
    undefine reqs[n_reqs].tile;
  endif;
  if op = OP_WRITE then reqs[n_reqs].half := h;
  else undefine reqs[n_reqs].half; endif;
  if op = OP_CFG_VALUE then reqs[n_reqs].clr := k;
  else undefine reqs[n_reqs].clr; endif;
  n_reqs := n_reqs + 1;
  sent := sent + 1;
end;

ruleset t : TileId do
  rule "L2 READ"
    sent < REQUESTS & n_reqs < REQ_SLOTS
  ==>
  begin
    expects[n_expects].seq := sent;
    expects[n_expects].data := golden[t];
    n_expects := n_expects + 1;
    send(OP_READ, t, 0, 0);
  end;

  ruleset h : Half; c : Colour do
    rule "L2 WRITE"
      sent < REQUESTS & n_reqs < REQ_SLOTS & n_out < WQ_BEATS & c >= 2
    ==>
    begin
      golden[t][h] := c;
      beats_out[n_out] := c;
      n_out := n_out + 1;
      send(OP_WRITE, t, h, 0);
    end;
  endruleset;

  ruleset c : Colour do
    rule "L2 WRITE_TILE"
      sent < REQUESTS & n_reqs < REQ_SLOTS & n_out + 1 < WQ_BEATS & c != 1
    ==>
    begin
      golden[t][0] := c;
      golden[t][1] := c;
      beats_out[n_out] := c;
      beats_out[n_out + 1] := c;
      n_out := n_out + 2;
      send(OP_WTILE, t, 0, 0);
    end;
  endruleset;
endruleset;

ruleset k : ClearId do
  rule "L2 CONFIG clear value"
    sent < REQUESTS & n_reqs < REQ_SLOTS
  ==>
  begin
    send(OP_CFG_VALUE, 0, 0, k);
  end;
endruleset;

rule "L2 CONFIG clear enable"
  sent < REQUESTS & n_reqs < REQ_SLOTS
==>
begin
  send(OP_CFG_ENABLE, 0, 0, 0);
end;

rule "L2 CONFIG meta_base"
  sent < REQUESTS & n_reqs < REQ_SLOTS
==>
begin
  send(OP_CFG_BASE, 0, 0, 0);
end;

rule "L2 FLUSH"
  sent < REQUESTS & n_reqs < REQ_SLOTS
==>
begin
  send(OP_FLUSH, 0, 0, 0);
end;

-- write data goes out in request order, against queue space
rule "L2 write beat"
  n_out > 0 & n_wq < WQ_BEATS
==>
begin
  wq[n_wq] := beats_out[0];
  n_wq := n_wq + 1;
  for j : 0..WQ_BEATS-1 do
    if j + 1 < n_out then beats_out[j] := beats_out[j + 1]; endif;
  endfor;
  n_out := n_out - 1;
  undefine beats_out[n_out];
end;

-- ============================================================================
-- Request pipeline: lookup and commit of the oldest request
-- ============================================================================
function read_ready() : boolean;
var t : TileId;
var s : State;
begin
  if n_reqs = 0 then return false; endif;
  if reqs[0].op != OP_READ then return false; endif;
  t := reqs[0].tile;
  if !hit(t) | n_descs = DESCS then return false; endif;
  if entry_of(t) != HAZARDS & !BAD_READ_BYPASS then return false; endif;
  s := word[pos_of(t)];
  return !((s = RAW | s = PACKED) & n_dram = DRAM_CMDS);
end;

rule "dispatch READ"
  read_ready()
==>
var t : TileId;
var s : State;
begin
  t := reqs[0].tile;
  s := word[pos_of(t)];
  desc_push(false, t, s, reqs[0].seq);
  if s = RAW | s = PACKED then tile_read(t, s); endif;
  req_pop();
end;

-- a partial write joins the open merge slot of its tile while it accepts
function joins(t : TileId) : boolean;
var e : 0..HAZARDS;
begin
  e := entry_of(t);
  if e = HAZARDS then return false; endif;
  if ht[e].kind != K_MERGE | !slot.open then return false; endif;
  return slot.tile = t & slot.accepting;
end;

function write_ready() : boolean;
var t : TileId;
var s : State;
begin
  if n_reqs = 0 then return false; endif;
  if reqs[0].op != OP_WRITE then return false; endif;
  t := reqs[0].tile;
  if !hit(t) | n_routes = ROUTES then return false; endif;
  if joins(t) then return true; endif;
  if entry_of(t) != HAZARDS | free_entry() = HAZARDS then return false; endif;
  s := word[pos_of(t)];
  if s = RAW then return true; endif;
  if slot.open | n_descs = DESCS then return false; endif;
  return !(s = PACKED & n_dram = DRAM_CMDS);
end;

rule "dispatch WRITE"
  write_ready()
==>
var t : TileId;
var h : Half;
var s : State;
var e : EntryId;
begin
  t := reqs[0].tile;
  h := reqs[0].half;
  s := word[pos_of(t)];

  if joins(t) then
    cover "partial write joins an open merge slot" true;
    slot.owed := slot.owed + 1;
    route_push(D_MERGE, entry_of(t), t, h);
    req_pop();
    return;
  endif;

  -- direct write to an uncompressed tile
  e := free_entry();
  if s = RAW then
    take_entry(e, K_DIRECT, t, reqs[0].seq);
    route_push(D_PASS, e, t, h);
    req_pop();
    return;
  endif;

  -- open a merge slot and read the old tile into it
  take_entry(e, K_MERGE, t, reqs[0].seq);
  slot.open := true;
  slot.entry := e;
  slot.tile := t;
  slot.accepting := true;
  slot.owed := 1;
  slot.sent := false;
  for hh : Half do
    slot.old_in[hh] := false;
    slot.mask[hh] := false;
  endfor;
  route_push(D_MERGE, e, t, h);
  desc_push(true, t, s, 0);
  if s = PACKED then tile_read(t, s); endif;
  req_pop();
end;

function wtile_ready() : boolean;
begin
  if n_reqs = 0 then return false; endif;
  if reqs[0].op != OP_WTILE then return false; endif;
  if !hit(reqs[0].tile) | n_routes = ROUTES then return false; endif;
  return entry_of(reqs[0].tile) = HAZARDS & free_entry() != HAZARDS;
end;

rule "dispatch WRITE_TILE"
  wtile_ready()
==>
var e : EntryId;
begin
  e := free_entry();
  take_entry(e, K_FULL, reqs[0].tile, reqs[0].seq);
  route_push(D_ENCODE, e, reqs[0].tile, 0);
  req_pop();
end;

-- ============================================================================
-- CONFIG and FLUSH wait until every earlier request has completed
-- ============================================================================
function quiet() : boolean;
begin
  return n_descs = 0 & n_routes = 0 & (hazards_free() | BAD_FLUSH_EARLY);
end;

procedure write_back();
begin
  if valid & dirty then
    assert fill_base = base "write-back to a base the line was not filled from";
    meta_cmd(true, line, base, word);
    dirty := false;
  endif;
end;

rule "CONFIG clear value"
  n_reqs > 0 & reqs[0].op = OP_CFG_VALUE & quiet()
==>
begin
  cover "CONFIG of a locked clear value" locked[reqs[0].clr];
  if !locked[reqs[0].clr] | BAD_NO_LOCK then
    clear_val[reqs[0].clr] := 0;
  endif;
  req_pop();
end;

rule "CONFIG clear enable"
  n_reqs > 0 & reqs[0].op = OP_CFG_ENABLE & quiet()
==>
begin
  -- enable clear value 1 alone; clear value 0 stays locked
  enable[0] := false;
  enable[1] := true;
  locked[1] := true;
  req_pop();
end;

rule "FLUSH"
  n_reqs > 0 & reqs[0].op = OP_FLUSH & quiet() & n_dram < DRAM_CMDS
==>
begin
  cover "FLUSH writes back a dirty line" valid & dirty;
  write_back();
  flushed := reqs[0].seq;
  req_pop();
end;

function base_room() : boolean;
begin
  if valid & dirty then return n_dram = 0; endif;
  return n_dram + 2 <= DRAM_CMDS;
end;

rule "CONFIG meta_base"
  n_reqs > 0 & reqs[0].op = OP_CFG_BASE & quiet() & base_room()
==>
var b : BaseId;
begin
  cover "meta_base change with a dirty line" valid & dirty;
  write_back();
  valid := false;
  undefine line;
  dirty := false;
  undefine word;
  undefine fill_base;

  -- Software fills the new region with a copy of the old one. The copy is
  -- written after the walk's write-back, so the contract orders the two.
  b := 1 - base;
  for l : LineId do
    meta_cmd(true, l, b, meta_latest(base, l));
  endfor;
  base := b;
  req_pop();
end;

-- ============================================================================
-- Metadata miss: victim, write-back, fill
-- ============================================================================
function misses() : boolean;
begin
  if n_reqs = 0 | miss != M_IDLE then return false; endif;
  if reqs[0].op != OP_READ & reqs[0].op != OP_WRITE & reqs[0].op != OP_WTILE then
    return false;
  endif;
  return !hit(reqs[0].tile);
end;

rule "miss"
  misses()
==>
begin
  miss := M_VICTIM;
  miss_line := line_of(reqs[0].tile);
end;

-- a pinned victim waits until its last hazard entry is freed
function victim_free() : boolean;
begin
  if !valid then return true; endif;
  return !pinned(line);
end;

rule "victim"
  miss = M_VICTIM & n_dram < DRAM_CMDS & victim_free()
==>
begin
  write_back();
  miss := M_FILL;
end;

rule "fill request"
  miss = M_FILL & n_dram < DRAM_CMDS
==>
var w : Word;
begin
  undefine w;
  meta_cmd(false, miss_line, base, w);
  miss := M_WAIT;
end;

-- ============================================================================
-- State update engine
-- ============================================================================
rule "state update"
  n_dones > 0
==>
var d : Done;
var e : EntryId;
begin
  d := dones[0];
  e := d.entry;
  if !ht[e].valid then error "completion for a free hazard entry"; endif;
  if d.has_state then
    if ht[e].kind = K_DIRECT then error "state for a direct write"; endif;
    if !hit(ht[e].tile) then error "state update for a line not cached"; endif;
    if flushed != REQUESTS & ht[e].seq < flushed then
      error "state of a request before a FLUSH written after it";
    endif;
    word[pos_of(ht[e].tile)] := d.state;
    dirty := true;
    if ht[e].kind = K_MERGE then
      if !(slot.open & slot.entry = e & slot.sent) then
        error "merged state without a sent merge slot";
      endif;
      free_slot();
    endif;
  else
    if ht[e].kind != K_DIRECT then error "no state for a tile write"; endif;
  endif;
  free_entry_at(e);
  for j : 0..DONES-1 do
    if j + 1 < n_dones then dones[j] := dones[j + 1]; endif;
  endfor;
  n_dones := n_dones - 1;
  undefine dones[n_dones];
end;

-- ============================================================================
-- Write queue: beats leave against route descriptors
-- ============================================================================
rule "route to packer"
  n_routes > 0 & routes[0].dest != D_MERGE & n_pack < PACK_TILES &
  ((routes[0].dest = D_ENCODE & n_wq >= 2) | (routes[0].dest = D_PASS & n_wq >= 1))
==>
var r : Route;
begin
  r := routes[0];
  undefine pack[n_pack];
  pack[n_pack].entry := r.entry;
  pack[n_pack].tile := r.tile;
  if r.dest = D_ENCODE then
    pack[n_pack].item := I_ENCODE;
    pack[n_pack].data[0] := wq[0];
    pack[n_pack].data[1] := wq[1];
    wq_pop();
    wq_pop();
  else
    pack[n_pack].item := I_PASS;
    pack[n_pack].half := r.half;
    pack[n_pack].data[r.half] := wq[0];
    wq_pop();
  endif;
  n_pack := n_pack + 1;
  route_pop();
end;

rule "route to merge slot"
  n_routes > 0 & routes[0].dest = D_MERGE & n_wq >= 1
==>
var r : Route;
begin
  r := routes[0];
  if !slot.open then error "write beat for a merge slot that is not open"; endif;
  if slot.entry != r.entry | slot.tile != r.tile then
    error "write beat for another merge slot";
  endif;
  if slot.owed = 0 | slot.sent then
    error "write beat the merge slot does not expect";
  endif;
  slot.data[r.half] := wq[0];
  slot.mask[r.half] := true;
  slot.owed := slot.owed - 1;
  wq_pop();
  route_pop();
end;

-- ============================================================================
-- Merge slot: closes once the old tile and every counted beat are in
-- ============================================================================
rule "merged tile to packer"
  slot.open & !slot.sent & slot.old_in[0] & slot.old_in[1] & slot.owed = 0 &
  n_pack < PACK_TILES
==>
begin
  undefine pack[n_pack];
  pack[n_pack].item := I_MERGED;
  pack[n_pack].entry := slot.entry;
  pack[n_pack].tile := slot.tile;
  pack[n_pack].data := slot.data;
  n_pack := n_pack + 1;
  slot.sent := true;
end;

-- ============================================================================
-- Packer: encode and emit in order, completion after the last command
-- ============================================================================
rule "packer emit"
  n_pack > 0 & n_dones < DONES & n_dram < DRAM_CMDS
==>
var p : PackItem;
var c : DramCmd;
var s : State;
begin
  p := pack[0];
  undefine c;
  c.tile := p.tile;
  dones[n_dones].entry := p.entry;
  if p.item = I_PASS then
    c.cmd := WR_HALF;
    c.half := p.half;
    c.data[p.half] := p.data[p.half];
    dram_push(c);
    dones[n_dones].has_state := false;
    undefine dones[n_dones].state;
  else
    s := encode(p.data);
    if s = RAW then
      c.cmd := WR_RAW;
      c.data := p.data;
      dram_push(c);
    elsif s = PACKED then
      c.cmd := WR_PACKED;
      c.data := p.data;
      dram_push(c);
    endif;
    dones[n_dones].has_state := true;
    dones[n_dones].state := s;
    cover "full tile encoded with clear value 1" s = CONST1;
    cover "merged tile encoded uncompressed" p.item = I_MERGED & s = RAW;
  endif;
  n_dones := n_dones + 1;
  for j : 0..PACK_TILES-1 do
    if j + 1 < n_pack then pack[j] := pack[j + 1]; endif;
  endfor;
  n_pack := n_pack - 1;
  undefine pack[n_pack];
end;

-- ============================================================================
-- DRAM: completes any command with no earlier conflicting one pending
-- ============================================================================
ruleset i : 0..DRAM_CMDS-1 do
  rule "DRAM complete"
    i < n_dram & !dram[i].done &
    forall j : 0..DRAM_CMDS-1 do
      j >= i | dram[j].done | !conflict(dram[j], dram[i])
    endforall
  ==>
  var t : TileId;
  begin
    cover "DRAM completes a command ahead of an earlier one"
      exists j : 0..DRAM_CMDS-1 do j < i & !dram[j].done endexists;
    switch dram[i].cmd
    case RD_RAW:
      dram[i].data := mem[dram[i].tile].raw;
      dram[i].done := true;
    case RD_PACKED:
      dram[i].data := mem[dram[i].tile].packed;
      dram[i].done := true;
    case META_RD:
      dram[i].word := meta_mem[dram[i].base][dram[i].line];
      dram[i].done := true;
    case WR_RAW:
      t := dram[i].tile;
      mem[t].raw := dram[i].data;
      mem[t].packed[0] := 4;
      mem[t].packed[1] := 4;
      dram_remove(i);
    case WR_HALF:
      -- sectors 0 to 3 hold the compressed sectors of D2 and D4
      t := dram[i].tile;
      mem[t].raw[dram[i].half] := dram[i].data[dram[i].half];
      if dram[i].half = 0 then
        mem[t].packed[0] := 4;
        mem[t].packed[1] := 4;
      endif;
      dram_remove(i);
    case WR_PACKED:
      t := dram[i].tile;
      mem[t].packed := dram[i].data;
      mem[t].raw[0] := 4;
      dram_remove(i);
    case META_WR:
      meta_mem[dram[i].base][dram[i].line] := dram[i].word;
      dram_remove(i);
    endswitch;
  end;
endruleset;

-- read data returns in the order of the READ commands
function first_read() : 0..DRAM_CMDS;
begin
  for i : 0..DRAM_CMDS-1 do
    if i < n_dram then
      if dram[i].cmd = RD_RAW | dram[i].cmd = RD_PACKED | dram[i].cmd = META_RD then
        return i;
      endif;
    endif;
  endfor;
  return DRAM_CMDS;
end;

rule "DRAM read return"
  first_read() != DRAM_CMDS & dram[first_read()].done &
  (dram[first_read()].cmd = META_RD | n_rq < RQ_TILES)
==>
var i : 0..DRAM_CMDS-1;
begin
  i := first_read();
  if dram[i].cmd = META_RD then
    if miss != M_WAIT then error "fill data the bank does not expect"; endif;
    if miss_line != dram[i].line then error "fill data for another line"; endif;
    valid := true;
    line := dram[i].line;
    dirty := false;
    word := dram[i].word;
    fill_base := dram[i].base;
    miss := M_IDLE;
    undefine miss_line;
  else
    rq[n_rq].tile := dram[i].tile;
    rq[n_rq].packed := dram[i].cmd = RD_PACKED;
    rq[n_rq].data := dram[i].data;
    n_rq := n_rq + 1;
  endif;
  dram_remove(i);
end;

-- ============================================================================
-- Expander: descriptors in order, to the L2 or a merge slot
-- ============================================================================
rule "expand"
  n_descs > 0 & (descs[0].state = CONST0 | descs[0].state = CONST1 | n_rq > 0)
==>
var d : Desc;
var data : Tile;
begin
  d := descs[0];
  if d.state = CONST0 | d.state = CONST1 then
    for h : Half do
      if d.state = CONST0 then data[h] := clear_val[0];
      else data[h] := clear_val[1]; endif;
    endfor;
  else
    if rq[0].tile != d.tile | rq[0].packed != (d.state = PACKED) then
      error "read data for another tile or format";
    endif;
    data := rq[0].data;
    undefine rq[0];
    n_rq := 0;
  endif;

  if d.to_slot then
    if !slot.open then error "old tile data for a merge slot that is not open"; endif;
    if slot.tile != d.tile | slot.sent then
      error "old tile data the merge slot does not expect";
    endif;
    for h : Half do
      if slot.old_in[h] then error "old sector arrived twice"; endif;
      if !slot.mask[h] then slot.data[h] := data[h]; endif;
      slot.old_in[h] := true;
    endfor;
    slot.accepting := false;
  else
    if n_expects = 0 then error "read data the L2 does not expect"; endif;
    if expects[0].seq != d.seq then error "read data out of request order"; endif;
    if expects[0].data[0] != data[0] | expects[0].data[1] != data[1] then
      error "READ returned other data than the last earlier write";
    endif;
    for j : 0..REQUESTS-1 do
    if j + 1 < n_expects then expects[j] := expects[j + 1]; endif;
  endfor;
    n_expects := n_expects - 1;
    undefine expects[n_expects];
  endif;
  desc_pop();
end;

-- ============================================================================
-- End of a run: every tile must read back its last written value
-- ============================================================================
function stored(t : TileId) : Tile;
var s : State;
var data : Tile;
begin
  if hit(t) then s := word[pos_of(t)];
  else s := meta_mem[base][line_of(t)][pos_of(t)]; endif;
  switch s
  case RAW:    data := mem[t].raw;
  case PACKED: data := mem[t].packed;
  case CONST0: data[0] := clear_val[0]; data[1] := clear_val[0];
  case CONST1: data[0] := clear_val[1]; data[1] := clear_val[1];
  endswitch;
  return data;
end;

function holds_golden(t : TileId) : boolean;
var data : Tile;
begin
  data := stored(t);
  return data[0] = golden[t][0] & data[1] = golden[t][1];
end;

rule "end of run"
  sent = REQUESTS & n_reqs = 0 & n_out = 0 & n_wq = 0 & n_expects = 0 &
  n_dram = 0 & n_pack = 0 & n_dones = 0 & n_descs = 0 & n_rq = 0 &
  n_routes = 0 & miss = M_IDLE & hazards_free()
==>
begin
  for t : TileId do
    if !holds_golden(t) then
      error "tile does not hold its last written value";
    endif;
  endfor;
  reset_model(preset);
end;

-- ============================================================================
-- Ownership and coverage
-- ============================================================================
cover "miss waits for a pinned victim"
  miss = M_VICTIM & valid & pinned(line);

cover "dirty victim written back"
  miss = M_FILL & n_dram > 0;

cover "every packer buffer in use"
  n_pack = PACK_TILES;

cover "merge slot of a constant tile"
  slot.open & n_descs > 0 & descs[0].to_slot & descs[0].state = CONST0;

invariant "one hazard entry per tile"
  forall a : EntryId do forall b : EntryId do
    a = b | !ht[a].valid | !ht[b].valid | ht[a].tile != ht[b].tile
  endforall endforall;

invariant "merge slot owned by its entry"
  slot.open -> (ht[slot.entry].valid & ht[slot.entry].kind = K_MERGE &
                ht[slot.entry].tile = slot.tile);

invariant "one merge entry"
  forall e : EntryId do
    (ht[e].valid & ht[e].kind = K_MERGE) -> (slot.open & slot.entry = e)
  endforall;

invariant "one packer buffer per tile"
  forall a : 0..PACK_TILES-1 do forall b : 0..PACK_TILES-1 do
    a = b | a >= n_pack | b >= n_pack | pack[a].tile != pack[b].tile
  endforall endforall;

invariant "packer items hold hazard entries"
  forall a : 0..PACK_TILES-1 do
    a >= n_pack | (ht[pack[a].entry].valid & ht[pack[a].entry].tile = pack[a].tile)
  endforall;
