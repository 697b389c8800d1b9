-- ============================================================================
-- cmc_pipeline.m : cycle model of the cmc request pipeline
-- ============================================================================

-- ============================================================================
-- Sizes and variants
-- ============================================================================
const
  REQUESTS   : 3;     -- requests the L2 sends in one run
  REQ_SLOTS  : 3;     -- request queue
  PACK_TILES : 2;     -- packer tile buffers
  HAZARDS    : 2;     -- hazard table entries, one of them usable as merge slot
  DESCS      : 2;     -- read descriptor queue
  WQ_BEATS   : 3;     -- write queue
  ROUTES     : 3;     -- route descriptors
  DONES      : 2;     -- completions waiting for the state update engine
  RQ_TILES   : 1;     -- read queue, in tiles
  DRAM_CMDS  : 3;     -- commands the DRAM holds before it completes them

  -- Rules decided with this model (Berehynia-CMC protocol models, section
  -- 6). True is the rule chosen.
  JOIN_RECHECK  : true;   -- a joining write is replayed at P3 if its slot
                          -- stopped accepting after issue
  CONFIG_DRAIN  : true;   -- CONFIG and FLUSH also wait for P2 and P3 to empty

  -- Broken variants, each false in the real model.
  BAD_NO_INFLIGHT  : false;  -- issue does not search P2 and P3 for writes
  BAD_EARLY_CLOSE  : false;  -- a merge slot closes with a beat outstanding

-- ============================================================================
-- Types
-- ============================================================================
type
  TileId   : 0..2;          -- tiles 0 and 1 share line 0, tile 2 is line 1
  LineId   : 0..1;          -- both lines map to the one set of one way
  TilePos  : 0..1;
  Half     : 0..1;          -- sectors 0 to 3 and 4 to 7
  Colour   : 0..3;          -- solid colours 0 to 2, 3 is a noisy half
  Datum    : 0..4;          -- a colour, or 4 for sectors holding other data
  BaseId   : 0..1;
  Seq      : 0..REQUESTS;
  EntryId  : 0..HAZARDS-1;
  BufId    : 0..PACK_TILES-1;

  State : enum { RAW, CONST0, PACKED };
  Op    : enum { OP_READ, OP_WRITE, OP_WTILE, OP_CFG_BASE, OP_FLUSH };
  Kind  : enum { K_DIRECT, K_FULL, K_MERGE };
  Dest  : enum { D_ENCODE, D_PASS, D_MERGE };
  Item  : enum { I_ENCODE, I_PASS, I_MERGED };
  Cmd   : enum { RD_RAW, RD_PACKED, WR_RAW, WR_HALF, WR_PACKED, META_RD,
                 META_WR };
  Miss  : enum { M_IDLE, M_VICTIM, M_WB, M_FILL, M_WAIT };
  Port  : enum { P_FREE, P_SUE_READ, P_SUE_WRITE, P_FILL_READ, P_FILL_WRITE,
                 P_VICTIM_READ, P_WALK_READ, P_WALK_WRITE };
  Walk  : enum { W_IDLE, W_READ, W_GRANT, W_DONE };
  Buf   : enum { B_FREE, B_FILLING, B_FULL };

  Tile  : array [Half] of Datum;
  Word  : array [TilePos] of State;

  Request : record
    op   : Op;
    tile : TileId;
    half : Half;
    seq  : Seq;
  end;

  Stage : record
    valid : boolean;
    seq   : Seq;
    op    : Op;
    tile  : TileId;
    hit   : boolean;
    state : State;
    join  : boolean;      -- issued into the open merge slot of its tile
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
    owed      : 0..REQUESTS;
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

  Buffer : record
    status : Buf;
    item   : Item;
    entry  : EntryId;
    tile   : TileId;
    half   : Half;
    data   : Tile;
    state  : State;
    order  : 0..PACK_TILES;     -- position in emission order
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

  Model : record
    -- L2
    sent       : Seq;
    golden     : array [TileId] of Tile;
    expects    : array [0..REQUESTS-1] of Expect;
    n_expects  : 0..REQUESTS;
    beats_out  : array [0..WQ_BEATS-1] of Colour;
    n_out      : 0..WQ_BEATS;
    in_req     : boolean;       -- request presented this cycle
    req        : Request;
    in_beat    : boolean;       -- write data beat presented this cycle
    beat       : Colour;
    cmd_stall  : boolean;       -- dram_cmd_ready low this cycle

    -- request queue and pipeline
    reqs       : array [0..REQ_SLOTS-1] of Request;
    n_reqs     : 0..REQ_SLOTS;
    p2         : Stage;
    p3         : Stage;
    p4         : boolean;       -- tile READ waiting for the arbiter
    p4_cmd     : DramCmd;
    committed  : Seq;           -- ghost: requests committed so far
    flushed    : Seq;           -- ghost: seq of the last FLUSH

    -- configuration
    base       : BaseId;

    -- metadata bank, one set of one way
    valid      : boolean;
    line       : LineId;
    dirty      : boolean;
    word       : Word;
    fill_base  : BaseId;
    port       : Port;          -- bank operation that owns the next cycle
    miss       : Miss;
    miss_line  : LineId;
    meta       : DramCmd;       -- metadata command waiting for the arbiter
    meta_valid : boolean;
    fill_valid : boolean;
    fill_word  : Word;
    walk       : Walk;         -- FLUSH or meta_base walk
    sue_word   : Word;

    -- hazard table and merge slot
    ht         : array [EntryId] of Entry;
    slot       : MergeSlot;

    -- write queue and packer
    wq         : array [0..WQ_BEATS-1] of Colour;
    n_wq       : 0..WQ_BEATS;
    routes     : array [0..ROUTES-1] of Route;
    n_routes   : 0..ROUTES;
    bufs       : array [BufId] of Buffer;
    n_full     : 0..PACK_TILES;
    dones      : array [0..DONES-1] of Done;
    n_dones    : 0..DONES;

    -- read path
    descs      : array [0..DESCS-1] of Desc;
    n_descs    : 0..DESCS;
    exp_half   : Half;
    rq         : array [0..RQ_TILES-1] of Returned;
    n_rq       : 0..RQ_TILES;

    -- DRAM
    dram       : array [0..DRAM_CMDS-1] of DramCmd;
    n_dram     : 0..DRAM_CMDS;
    mem        : array [TileId] of Memory;
    meta_mem   : array [LineId] of Word;
  end;

var
  m : Model;

-- ============================================================================
-- Helpers on a model state
-- ============================================================================
function line_of(t : TileId) : LineId;
begin
  if t = 2 then return 1; else return 0; endif;
end;

function pos_of(t : TileId) : TilePos;
begin
  if t = 1 then return 1; else return 0; endif;
end;

function hit(s : Model; t : TileId) : boolean;
begin
  if !s.valid then return false; endif;
  return s.line = line_of(t);
end;

function entry_of(s : Model; t : TileId) : 0..HAZARDS;
begin
  for e : EntryId do
    if s.ht[e].valid then
      if s.ht[e].tile = t then return e; endif;
    endif;
  endfor;
  return HAZARDS;
end;

function free_entry(s : Model) : 0..HAZARDS;
begin
  for e : EntryId do
    if !s.ht[e].valid then return e; endif;
  endfor;
  return HAZARDS;
end;

function pinned(s : Model) : boolean;
begin
  for e : EntryId do
    if s.ht[e].valid then
      if line_of(s.ht[e].tile) = s.line then return true; endif;
    endif;
  endfor;
  return false;
end;

function hazards_free(s : Model) : boolean;
begin
  return forall e : EntryId do !s.ht[e].valid endforall;
end;

function is_write(op : Op) : boolean;
begin
  return op = OP_WRITE | op = OP_WTILE;
end;

function is_lookup(op : Op) : boolean;
begin
  return op = OP_READ | op = OP_WRITE | op = OP_WTILE;
end;

function encode(d : Tile) : State;
begin
  -- clear value 0 is 1 and enabled throughout this model
  if d[0] = 1 & d[1] = 1 then return CONST0; endif;
  if d[0] <= 2 & d[1] <= 2 then return PACKED; endif;
  return RAW;
end;

-- One metadata region stands for both bases, so the commands of a line are
-- ordered whatever their base. Software's copy of the region orders them in
-- the real system.
function conflict(a : DramCmd; b : DramCmd) : boolean;
var meta_a : boolean;
var meta_b : boolean;
begin
  meta_a := a.cmd = META_RD | a.cmd = META_WR;
  meta_b := b.cmd = META_RD | b.cmd = META_WR;
  if meta_a & meta_b then return a.line = b.line; endif;
  if !meta_a & !meta_b then return a.tile = b.tile; endif;
  return false;
end;

function first_read(s : Model) : 0..DRAM_CMDS;
begin
  for i : 0..DRAM_CMDS-1 do
    if i < s.n_dram then
      if s.dram[i].cmd = RD_RAW | s.dram[i].cmd = RD_PACKED |
         s.dram[i].cmd = META_RD then
        return i;
      endif;
    endif;
  endfor;
  return DRAM_CMDS;
end;

function in_flight(s : Model) : 0..2;
begin
  if s.p2.valid & s.p3.valid then return 2; endif;
  if s.p2.valid | s.p3.valid then return 1; endif;
  return 0;
end;

function filling(s : Model) : boolean;
begin
  return exists b : BufId do s.bufs[b].status = B_FILLING endexists;
end;

function free_buf(s : Model) : 0..PACK_TILES;
begin
  for b : BufId do
    if s.bufs[b].status = B_FREE then return b; endif;
  endfor;
  return PACK_TILES;
end;

function head_buf(s : Model) : 0..PACK_TILES;
begin
  for b : BufId do
    if s.bufs[b].status = B_FULL then
      if s.bufs[b].order = 0 then return b; endif;
    endif;
  endfor;
  return PACK_TILES;
end;

function packer_cmd(s : Model) : boolean;
var b : 0..PACK_TILES;
begin
  b := head_buf(s);
  if b = PACK_TILES then return false; endif;
  return s.bufs[b].item = I_PASS | s.bufs[b].state != CONST0;
end;

-- ============================================================================
-- Queue operations on the current state
-- ============================================================================
procedure dram_push(c : DramCmd);
begin
  assert m.n_dram < DRAM_CMDS "DRAM command list overflow";
  m.dram[m.n_dram] := c;
  m.dram[m.n_dram].done := false;
  m.n_dram := m.n_dram + 1;
end;

procedure dram_remove(i : 0..DRAM_CMDS-1);
begin
  for j : 0..DRAM_CMDS-1 do
    if j >= i & j + 1 < m.n_dram then m.dram[j] := m.dram[j + 1]; endif;
  endfor;
  m.n_dram := m.n_dram - 1;
  undefine m.dram[m.n_dram];
end;

procedure req_pop();
begin
  for j : 0..REQ_SLOTS-1 do
    if j + 1 < m.n_reqs then m.reqs[j] := m.reqs[j + 1]; endif;
  endfor;
  m.n_reqs := m.n_reqs - 1;
  undefine m.reqs[m.n_reqs];
end;

procedure route_push(d : Dest; e : EntryId; t : TileId; h : Half);
begin
  assert m.n_routes < ROUTES "route queue overflow";
  m.routes[m.n_routes].dest := d;
  m.routes[m.n_routes].entry := e;
  m.routes[m.n_routes].tile := t;
  if d = D_ENCODE then undefine m.routes[m.n_routes].half;
  else m.routes[m.n_routes].half := h; endif;
  m.n_routes := m.n_routes + 1;
end;

procedure route_pop();
begin
  for j : 0..ROUTES-1 do
    if j + 1 < m.n_routes then m.routes[j] := m.routes[j + 1]; endif;
  endfor;
  m.n_routes := m.n_routes - 1;
  undefine m.routes[m.n_routes];
end;

procedure wq_pop();
begin
  for j : 0..WQ_BEATS-1 do
    if j + 1 < m.n_wq then m.wq[j] := m.wq[j + 1]; endif;
  endfor;
  m.n_wq := m.n_wq - 1;
  undefine m.wq[m.n_wq];
end;

procedure desc_pop();
begin
  for j : 0..DESCS-1 do
    if j + 1 < m.n_descs then m.descs[j] := m.descs[j + 1]; endif;
  endfor;
  m.n_descs := m.n_descs - 1;
  undefine m.descs[m.n_descs];
end;

procedure done_pop();
begin
  for j : 0..DONES-1 do
    if j + 1 < m.n_dones then m.dones[j] := m.dones[j + 1]; endif;
  endfor;
  m.n_dones := m.n_dones - 1;
  undefine m.dones[m.n_dones];
end;

procedure expect_pop();
begin
  for j : 0..REQUESTS-1 do
    if j + 1 < m.n_expects then m.expects[j] := m.expects[j + 1]; endif;
  endfor;
  m.n_expects := m.n_expects - 1;
  undefine m.expects[m.n_expects];
end;

procedure free_entry_at(e : EntryId);
begin
  m.ht[e].valid := false;
  undefine m.ht[e].kind;
  undefine m.ht[e].tile;
  undefine m.ht[e].seq;
end;

procedure clear_slot();
begin
  m.slot.open := false;
  undefine m.slot.entry;
  undefine m.slot.tile;
  m.slot.accepting := false;
  m.slot.owed := 0;
  m.slot.sent := false;
  for h : Half do
    m.slot.old_in[h] := false;
    m.slot.mask[h] := false;
  endfor;
  undefine m.slot.data;
end;

procedure clear_stage(var s : Stage);
begin
  s.valid := false;
  undefine s.seq;
  undefine s.op;
  undefine s.tile;
  undefine s.hit;
  undefine s.state;
  undefine s.join;
end;

procedure free_buffer(b : BufId);
begin
  undefine m.bufs[b];
  m.bufs[b].status := B_FREE;
end;

-- the buffer emitted leaves the order; the others move up
procedure buffer_emitted(b : BufId);
begin
  free_buffer(b);
  for k : BufId do
    if m.bufs[k].status = B_FULL then
      m.bufs[k].order := m.bufs[k].order - 1;
    endif;
  endfor;
  m.n_full := m.n_full - 1;
end;

procedure buffer_full(b : BufId);
begin
  m.bufs[b].status := B_FULL;
  m.bufs[b].order := m.n_full;
  m.n_full := m.n_full + 1;
  if m.bufs[b].item != I_PASS then
    m.bufs[b].state := encode(m.bufs[b].data);
  endif;
end;

-- ============================================================================
-- Initial state
-- ============================================================================
procedure reset_model();
begin
  undefine m;
  m.sent := 0;
  m.n_expects := 0;
  m.n_out := 0;
  m.in_req := false;
  m.in_beat := false;
  m.cmd_stall := false;

  -- tile 0 constant (clear value 0 is 1), tile 1 packed, tile 2 raw
  m.golden[0][0] := 1;  m.golden[0][1] := 1;
  m.golden[1][0] := 0;  m.golden[1][1] := 1;
  m.golden[2][0] := 0;  m.golden[2][1] := 3;
  for t : TileId do
    m.mem[t].raw := m.golden[t];
    m.mem[t].packed := m.golden[t];
  endfor;
  m.mem[0].raw[0] := 4;
  m.mem[1].raw[0] := 4;
  m.mem[2].packed[0] := 4;
  m.meta_mem[0][0] := CONST0;
  m.meta_mem[0][1] := PACKED;
  m.meta_mem[1][0] := RAW;
  m.meta_mem[1][1] := RAW;

  m.n_reqs := 0;
  clear_stage(m.p2);
  clear_stage(m.p3);
  m.p4 := false;
  m.committed := 0;
  m.flushed := REQUESTS;
  m.base := 0;

  -- line 0 cached clean
  m.valid := true;
  m.line := 0;
  m.dirty := false;
  m.word := m.meta_mem[0];
  m.fill_base := 0;
  m.port := P_FREE;
  m.miss := M_IDLE;
  m.meta_valid := false;
  m.fill_valid := false;
  m.walk := W_IDLE;

  for e : EntryId do m.ht[e].valid := false; endfor;
  clear_slot();

  m.n_wq := 0;
  m.n_routes := 0;
  for b : BufId do m.bufs[b].status := B_FREE; endfor;
  m.n_full := 0;
  m.n_dones := 0;
  m.n_descs := 0;
  m.exp_half := 0;
  m.n_rq := 0;
  m.n_dram := 0;
end;

startstate "reset"
begin
  reset_model();
end;

-- ============================================================================
-- L2: requests and write data presented for the next edge
-- ============================================================================
procedure present(op : Op; t : TileId; h : Half);
begin
  m.in_req := true;
  undefine m.req;
  m.req.op := op;
  m.req.seq := m.sent;
  if is_lookup(op) then m.req.tile := t; endif;
  if op = OP_WRITE then m.req.half := h; endif;
  m.sent := m.sent + 1;
end;

function can_present() : boolean;
begin
  return m.sent < REQUESTS & !m.in_req & m.n_reqs < REQ_SLOTS;
end;

ruleset t : TileId do
  rule "L2 READ"
    can_present()
  ==>
  begin
    m.expects[m.n_expects].seq := m.sent;
    m.expects[m.n_expects].data := m.golden[t];
    m.n_expects := m.n_expects + 1;
    present(OP_READ, t, 0);
  end;

  ruleset h : Half do
    rule "L2 WRITE"
      can_present() & m.n_out < WQ_BEATS
    ==>
    begin
      m.golden[t][h] := 2;
      m.beats_out[m.n_out] := 2;
      m.n_out := m.n_out + 1;
      present(OP_WRITE, t, h);
    end;
  endruleset;

  ruleset c : Colour do
    rule "L2 WRITE_TILE"
      can_present() & m.n_out + 1 < WQ_BEATS & (c = 0 | c = 3)
    ==>
    begin
      m.golden[t][0] := c;
      m.golden[t][1] := c;
      m.beats_out[m.n_out] := c;
      m.beats_out[m.n_out + 1] := c;
      m.n_out := m.n_out + 2;
      present(OP_WTILE, t, 0);
    end;
  endruleset;
endruleset;

rule "L2 FLUSH"
  can_present()
==>
begin
  present(OP_FLUSH, 0, 0);
end;

rule "L2 CONFIG meta_base"
  can_present()
==>
begin
  present(OP_CFG_BASE, 0, 0);
end;

rule "L2 write beat"
  m.n_out > 0 & !m.in_beat & m.n_wq < WQ_BEATS
==>
begin
  m.in_beat := true;
  m.beat := m.beats_out[0];
  for j : 0..WQ_BEATS-1 do
    if j + 1 < m.n_out then m.beats_out[j] := m.beats_out[j + 1]; endif;
  endfor;
  m.n_out := m.n_out - 1;
  undefine m.beats_out[m.n_out];
end;

-- ============================================================================
-- DRAM: refuses commands for a cycle, completes any command with no earlier
-- conflicting one pending
-- ============================================================================
rule "DRAM command stall"
  !m.cmd_stall & (m.p4 | m.meta_valid | packer_cmd(m))
==>
begin
  m.cmd_stall := true;
end;

ruleset i : 0..DRAM_CMDS-1 do
  rule "DRAM complete"
    i < m.n_dram & !m.dram[i].done &
    forall j : 0..DRAM_CMDS-1 do
      j >= i | m.dram[j].done | !conflict(m.dram[j], m.dram[i])
    endforall
  ==>
  var t : TileId;
  begin
    cover "DRAM completes a command ahead of an earlier one"
      exists j : 0..DRAM_CMDS-1 do j < i & !m.dram[j].done endexists;
    switch m.dram[i].cmd
    case RD_RAW:
      m.dram[i].data := m.mem[m.dram[i].tile].raw;
      m.dram[i].done := true;
    case RD_PACKED:
      m.dram[i].data := m.mem[m.dram[i].tile].packed;
      m.dram[i].done := true;
    case META_RD:
      m.dram[i].word := m.meta_mem[m.dram[i].line];
      m.dram[i].done := true;
    case WR_RAW:
      t := m.dram[i].tile;
      m.mem[t].raw := m.dram[i].data;
      m.mem[t].packed[0] := 4;
      m.mem[t].packed[1] := 4;
      dram_remove(i);
    case WR_HALF:
      t := m.dram[i].tile;
      m.mem[t].raw[m.dram[i].half] := m.dram[i].data[m.dram[i].half];
      if m.dram[i].half = 0 then
        m.mem[t].packed[0] := 4;
        m.mem[t].packed[1] := 4;
      endif;
      dram_remove(i);
    case WR_PACKED:
      t := m.dram[i].tile;
      m.mem[t].packed := m.dram[i].data;
      m.mem[t].raw[0] := 4;
      dram_remove(i);
    case META_WR:
      m.meta_mem[m.dram[i].line] := m.dram[i].word;
      dram_remove(i);
    endswitch;
  end;
endruleset;

-- ============================================================================
-- Issue checks, made on the state before the edge
-- ============================================================================
function candidate(o : Model) : 0..REQ_SLOTS;
var k : 0..2;
begin
  k := in_flight(o);
  if k < o.n_reqs then return k; endif;
  return REQ_SLOTS;
end;

function inflight_write(o : Model; t : TileId) : boolean;
begin
  if BAD_NO_INFLIGHT then return false; endif;
  if o.p2.valid then
    if is_write(o.p2.op) & o.p2.tile = t then return true; endif;
  endif;
  if o.p3.valid then
    if is_write(o.p3.op) & o.p3.tile = t then return true; endif;
  endif;
  return false;
end;

-- the open merge slot of the tile takes a partial write
function slot_takes(o : Model; t : TileId) : boolean;
var e : 0..HAZARDS;
begin
  e := entry_of(o, t);
  if e = HAZARDS then return false; endif;
  if o.ht[e].kind != K_MERGE | !o.slot.open then return false; endif;
  return o.slot.tile = t & o.slot.accepting;
end;

function issue_held(o : Model; r : Request; op_port : Port) : boolean;
begin
  if !is_lookup(r.op) then return true; endif;
  if op_port != P_FREE | o.miss != M_IDLE | o.walk != W_IDLE then
    return true;
  endif;
  if entry_of(o, r.tile) != HAZARDS then
    if !(r.op = OP_WRITE & slot_takes(o, r.tile)) then return true; endif;
  endif;
  return inflight_write(o, r.tile);
end;

-- CONFIG and FLUSH wait until every earlier request has completed
function drained(o : Model) : boolean;
begin
  if o.n_descs != 0 | o.n_routes != 0 | !hazards_free(o) then
    return false;
  endif;
  if CONFIG_DRAIN then return in_flight(o) = 0; endif;
  return true;
end;

-- ============================================================================
-- Bank port: the operation that owns the macros at this edge
-- ============================================================================
function victim_dirty(o : Model) : boolean;
begin
  if !o.valid then return false; endif;
  return o.dirty & !pinned(o);
end;

function next_port(o : Model) : Port;
begin
  if o.port = P_SUE_READ then return P_SUE_WRITE; endif;
  if o.port = P_FILL_READ then return P_FILL_WRITE; endif;
  if o.port = P_WALK_READ then return P_WALK_WRITE; endif;
  if o.fill_valid then return P_FILL_READ; endif;
  if o.n_dones > 0 then
    if o.dones[0].has_state then return P_SUE_READ; endif;
  endif;
  if o.miss = M_VICTIM & victim_dirty(o) & !o.meta_valid then
    return P_VICTIM_READ;
  endif;
  if o.walk = W_READ then return P_WALK_READ; endif;
  return P_FREE;
end;

-- ============================================================================
-- Clock edge
-- ============================================================================
rule "clock"
  true
==>
var o : Model;
var op_port : Port;
var grant_p4 : boolean;
var grant_meta : boolean;
var grant_pack : boolean;
var c : 0..REQ_SLOTS;
var r : Request;
var replay : boolean;
var commit : boolean;
var e : 0..HAZARDS;
var b : 0..PACK_TILES;
var hb : 0..PACK_TILES;
var i : 0..DRAM_CMDS;
var d : Desc;
var data : Datum;
var old_half : boolean;
var merge_to_packer : boolean;
var p4_free : boolean;
var cmd : DramCmd;
begin
  o := m;
  m.in_req := false;
  undefine m.req;
  m.in_beat := false;
  undefine m.beat;
  m.cmd_stall := false;

  ---------------------------------------------------------------- bank port
  -- a two-cycle operation keeps the port; the rest start by priority
  op_port := next_port(o);
  m.port := op_port;

  ---------------------------------------------------------------- arbiter
  -- tile READ in P4, then metadata commands, then the packer
  grant_p4 := false;
  grant_meta := false;
  grant_pack := false;
  if o.n_dram < DRAM_CMDS & !o.cmd_stall then
    if o.p4 then grant_p4 := true;
    elsif o.meta_valid then grant_meta := true;
    elsif packer_cmd(o) & o.n_dones < DONES then grant_pack := true;
    endif;
  endif;
  p4_free := !o.p4 | grant_p4;

  ---------------------------------------------------------------- DRAM return
  i := first_read(o);
  if i != DRAM_CMDS then
    if o.dram[i].done then
      if o.dram[i].cmd = META_RD then
        if o.miss != M_WAIT then error "fill data the bank does not expect"; endif;
        if o.miss_line != o.dram[i].line then error "fill data for another line"; endif;
        m.fill_valid := true;
        m.fill_word := o.dram[i].word;
        dram_remove(i);
      elsif o.n_rq < RQ_TILES then
        m.rq[m.n_rq].tile := o.dram[i].tile;
        m.rq[m.n_rq].packed := o.dram[i].cmd = RD_PACKED;
        m.rq[m.n_rq].data := o.dram[i].data;
        m.n_rq := m.n_rq + 1;
        dram_remove(i);
      endif;
    endif;
  endif;

  if grant_p4 then
    dram_push(o.p4_cmd);
    m.p4 := false;
    undefine m.p4_cmd;
  endif;
  if grant_meta then
    dram_push(o.meta);
    m.meta_valid := false;
    undefine m.meta;
    if o.miss = M_WB then m.miss := M_FILL; endif;
    if o.miss = M_FILL then m.miss := M_WAIT; endif;
    if o.walk = W_GRANT then m.walk := W_DONE; endif;
  endif;

  ---------------------------------------------------------------- packer out
  hb := head_buf(o);
  if hb != PACK_TILES then
    if grant_pack | (o.bufs[hb].item != I_PASS & o.bufs[hb].state = CONST0) then
      if o.n_dones < DONES then
        if grant_pack then
          undefine cmd;
          cmd.tile := o.bufs[hb].tile;
          if o.bufs[hb].item = I_PASS then
            cmd.cmd := WR_HALF;
            cmd.half := o.bufs[hb].half;
            cmd.data[o.bufs[hb].half] := o.bufs[hb].data[o.bufs[hb].half];
          elsif o.bufs[hb].state = RAW then
            cmd.cmd := WR_RAW;
            cmd.data := o.bufs[hb].data;
          else
            cmd.cmd := WR_PACKED;
            cmd.data := o.bufs[hb].data;
          endif;
          dram_push(cmd);
        endif;
        m.dones[m.n_dones].entry := o.bufs[hb].entry;
        m.dones[m.n_dones].has_state := o.bufs[hb].item != I_PASS;
        if o.bufs[hb].item != I_PASS then
          m.dones[m.n_dones].state := o.bufs[hb].state;
        endif;
        m.n_dones := m.n_dones + 1;
        buffer_emitted(hb);
      elsif grant_pack then
        error "packer command granted with no room for its completion";
      endif;
    endif;
  endif;

  ---------------------------------------------------------------- completions
  -- a direct write frees its entry at once; the others go through the
  -- state update engine, which reads at one edge and writes at the next
  if o.n_dones > 0 then
    if !o.dones[0].has_state then
      e := o.dones[0].entry;
      if !o.ht[e].valid | o.ht[e].kind != K_DIRECT then
        error "direct completion for another entry";
      endif;
      free_entry_at(e);
      done_pop();
    endif;
  endif;
  if op_port = P_SUE_READ then
    m.sue_word := o.word;
  endif;
  if op_port = P_SUE_WRITE then
    e := o.dones[0].entry;
    if !o.ht[e].valid then error "completion for a free hazard entry"; endif;
    if o.ht[e].kind = K_DIRECT then error "state for a direct write"; endif;
    if !hit(o, o.ht[e].tile) then error "state update for a line not cached"; endif;
    if o.flushed != REQUESTS & o.ht[e].seq < o.flushed then
      error "state of a request before a FLUSH written after it";
    endif;
    m.word := o.sue_word;
    m.word[pos_of(o.ht[e].tile)] := o.dones[0].state;
    m.dirty := true;
    undefine m.sue_word;
    if o.ht[e].kind = K_MERGE then
      if !o.slot.open | !o.slot.sent then
        error "merged state without a sent merge slot";
      endif;
      clear_slot();
    endif;
    free_entry_at(e);
    done_pop();
  endif;

  ---------------------------------------------------------------- fill
  if op_port = P_FILL_READ then
    m.fill_valid := false;
  endif;
  if op_port = P_FILL_WRITE then
    m.valid := true;
    m.line := o.miss_line;
    m.dirty := false;
    m.word := o.fill_word;
    m.fill_base := o.base;
    undefine m.fill_word;
    m.miss := M_IDLE;
    undefine m.miss_line;
  endif;

  ---------------------------------------------------------------- miss
  if o.miss = M_VICTIM then
    if op_port = P_VICTIM_READ then
      undefine m.meta;
      m.meta.cmd := META_WR;
      m.meta.line := o.line;
      m.meta.base := o.fill_base;
      m.meta.word := o.word;
      m.meta_valid := true;
      if o.fill_base != o.base then error "write-back to an old metadata base"; endif;
      m.miss := M_WB;
    elsif !o.valid | (!o.dirty & !pinned(o)) then
      undefine m.meta;
      m.meta.cmd := META_RD;
      m.meta.line := o.miss_line;
      m.meta.base := o.base;
      m.meta_valid := true;
      m.miss := M_FILL;
    endif;
  endif;
  if o.miss = M_WB & grant_meta then
    undefine m.meta;
    m.meta.cmd := META_RD;
    m.meta.line := o.miss_line;
    m.meta.base := o.base;
    m.meta_valid := true;
  endif;

  ---------------------------------------------------------------- walk
  if op_port = P_WALK_READ then
    undefine m.meta;
    m.meta.cmd := META_WR;
    m.meta.line := o.line;
    m.meta.base := o.fill_base;
    m.meta.word := o.word;
    m.meta_valid := true;
  endif;
  if op_port = P_WALK_WRITE then
    m.dirty := false;
    if grant_meta | !o.meta_valid then m.walk := W_DONE;
    else m.walk := W_GRANT; endif;
  endif;

  ---------------------------------------------------------------- read path
  -- the expander sends one half a cycle; old halves take the merge port
  old_half := false;
  if o.n_descs > 0 then
    d := o.descs[0];
    data := 4;
    if d.state = CONST0 then
      data := 1;
    elsif o.n_rq > 0 then
      if o.rq[0].tile != d.tile | o.rq[0].packed != (d.state = PACKED) then
        error "read data for another tile or format";
      endif;
      data := o.rq[0].data[o.exp_half];
    endif;
    if d.state = CONST0 | o.n_rq > 0 then
      if d.to_slot then
        if !o.slot.open then error "old tile data for a merge slot that is not open"; endif;
        if o.slot.tile != d.tile | o.slot.sent then
          error "old tile data the merge slot does not expect";
        endif;
        if o.slot.old_in[o.exp_half] then error "old sector arrived twice"; endif;
        if !o.slot.mask[o.exp_half] then m.slot.data[o.exp_half] := data; endif;
        m.slot.old_in[o.exp_half] := true;
        m.slot.accepting := false;
        old_half := true;
      else
        if o.n_expects = 0 then error "read data the L2 does not expect"; endif;
        if o.expects[0].seq != d.seq then error "read data out of request order"; endif;
        if o.expects[0].data[o.exp_half] != data then
          error "READ returned other data than the last earlier write";
        endif;
        if o.exp_half = 1 then expect_pop(); endif;
      endif;
      if o.exp_half = 1 then
        m.exp_half := 0;
        desc_pop();
        if d.state != CONST0 then
          undefine m.rq[0];
          m.n_rq := 0;
        endif;
      else
        m.exp_half := 1;
      endif;
    endif;
  endif;


  ---------------------------------------------------------------- merge close
  -- the slot sends its merged tile once the old tile and every counted
  -- beat are in; a tile is taken whole from one input at a time
  merge_to_packer := false;
  b := free_buf(o);
  if o.slot.open & !o.slot.sent & o.slot.old_in[0] & o.slot.old_in[1] &
     (o.slot.owed = 0 | BAD_EARLY_CLOSE) & !filling(o) & b != PACK_TILES then
    m.bufs[b].item := I_MERGED;
    m.bufs[b].entry := o.slot.entry;
    m.bufs[b].tile := o.slot.tile;
    m.bufs[b].data := o.slot.data;
    buffer_full(b);
    m.slot.sent := true;
    merge_to_packer := true;
  endif;

  ---------------------------------------------------------------- write queue
  -- beats leave one a cycle against route descriptors
  if o.n_routes > 0 & o.n_wq > 0 then
    switch o.routes[0].dest
    case D_ENCODE:
      b := PACK_TILES;
      for k : BufId do
        if o.bufs[k].status = B_FILLING then b := k; endif;
      endfor;
      if b != PACK_TILES then
        m.bufs[b].data[1] := o.wq[0];
        buffer_full(b);
        route_pop();
        wq_pop();
      elsif !merge_to_packer & free_buf(o) != PACK_TILES then
        b := free_buf(o);
        m.bufs[b].status := B_FILLING;
        m.bufs[b].item := I_ENCODE;
        m.bufs[b].entry := o.routes[0].entry;
        m.bufs[b].tile := o.routes[0].tile;
        m.bufs[b].data[0] := o.wq[0];
        wq_pop();
      endif;
    case D_PASS:
      if !merge_to_packer & !filling(o) & free_buf(o) != PACK_TILES then
        b := free_buf(o);
        m.bufs[b].item := I_PASS;
        m.bufs[b].entry := o.routes[0].entry;
        m.bufs[b].tile := o.routes[0].tile;
        m.bufs[b].half := o.routes[0].half;
        m.bufs[b].data[o.routes[0].half] := o.wq[0];
        buffer_full(b);
        route_pop();
        wq_pop();
      endif;
    case D_MERGE:
      -- old sectors have priority on the merge macros
      if !old_half then
        if !o.slot.open then error "write beat for a merge slot that is not open"; endif;
        if o.slot.entry != o.routes[0].entry | o.slot.tile != o.routes[0].tile then
          error "write beat for another merge slot";
        endif;
        if o.slot.owed = 0 | o.slot.sent then
          error "write beat the merge slot does not expect";
        endif;
        m.slot.data[o.routes[0].half] := o.wq[0];
        m.slot.mask[o.routes[0].half] := true;
        m.slot.owed := m.slot.owed - 1;
        route_pop();
        wq_pop();
      endif;
    endswitch;
  endif;
  if o.in_beat then
    m.wq[m.n_wq] := o.beat;
    m.n_wq := m.n_wq + 1;
  endif;

  ---------------------------------------------------------------- P3 commit
  replay := false;
  commit := false;
  if o.p3.valid then
    r := o.reqs[0];
    if r.seq != o.p3.seq then error "request committed out of order"; endif;
    if !o.p3.hit then
      cover "lookup misses in P3" true;
      replay := true;
      if o.miss != M_IDLE then error "second miss while a miss is outstanding"; endif;
      m.miss := M_VICTIM;
      m.miss_line := line_of(r.tile);
    else
      switch r.op
      case OP_READ:
        cover "READ replayed, P4 busy" o.p3.state != CONST0 & !p4_free;
        if o.n_descs < DESCS & (o.p3.state = CONST0 | p4_free) then
          commit := true;
          m.descs[m.n_descs].to_slot := false;
          m.descs[m.n_descs].tile := r.tile;
          m.descs[m.n_descs].state := o.p3.state;
          m.descs[m.n_descs].seq := r.seq;
          m.n_descs := m.n_descs + 1;
          if o.p3.state != CONST0 then
            undefine m.p4_cmd;
            if o.p3.state = RAW then m.p4_cmd.cmd := RD_RAW;
            else m.p4_cmd.cmd := RD_PACKED; endif;
            m.p4_cmd.tile := r.tile;
            m.p4 := true;
          endif;
        endif;

      case OP_WRITE:
        if o.p3.join then
          if JOIN_RECHECK then
            cover "join replayed, slot stopped accepting" !slot_takes(o, r.tile);
            if slot_takes(o, r.tile) & o.n_routes < ROUTES then commit := true; endif;
          else
            if !o.slot.open then error "join to a merge slot that has been freed"; endif;
            if o.slot.sent then error "join to a merge slot that has closed"; endif;
            commit := o.n_routes < ROUTES;
          endif;
          if commit then
            cover "partial write joins an open merge slot" true;
            m.slot.owed := m.slot.owed + 1;
            route_push(D_MERGE, entry_of(o, r.tile), r.tile, r.half);
          endif;
        else
          e := free_entry(o);
          if e != HAZARDS & o.n_routes < ROUTES then
            if o.p3.state = RAW then
              commit := true;
              m.ht[e].kind := K_DIRECT;
              route_push(D_PASS, e, r.tile, r.half);
            elsif !o.slot.open & o.n_descs < DESCS &
                  (o.p3.state = CONST0 | p4_free) then
              commit := true;
              m.ht[e].kind := K_MERGE;
              m.slot.open := true;
              m.slot.entry := e;
              m.slot.tile := r.tile;
              m.slot.accepting := true;
              m.slot.owed := 1;
              m.slot.sent := false;
              for h : Half do
                m.slot.old_in[h] := false;
                m.slot.mask[h] := false;
              endfor;
              route_push(D_MERGE, e, r.tile, r.half);
              m.descs[m.n_descs].to_slot := true;
              m.descs[m.n_descs].tile := r.tile;
              m.descs[m.n_descs].state := o.p3.state;
              m.n_descs := m.n_descs + 1;
              if o.p3.state = PACKED then
                undefine m.p4_cmd;
                m.p4_cmd.cmd := RD_PACKED;
                m.p4_cmd.tile := r.tile;
                m.p4 := true;
              endif;
            endif;
            if commit then
              m.ht[e].valid := true;
              m.ht[e].tile := r.tile;
              m.ht[e].seq := r.seq;
            endif;
          endif;
        endif;

      case OP_WTILE:
        e := free_entry(o);
        if e != HAZARDS & o.n_routes < ROUTES then
          commit := true;
          m.ht[e].valid := true;
          m.ht[e].kind := K_FULL;
          m.ht[e].tile := r.tile;
          m.ht[e].seq := r.seq;
          route_push(D_ENCODE, e, r.tile, 0);
        endif;
      endswitch;
      replay := !commit;
    endif;
  endif;
  if commit then
    req_pop();
    m.committed := m.committed + 1;
  endif;

  ---------------------------------------------------------------- P2 to P3
  -- a replay cancels every younger request in flight
  if replay then
    clear_stage(m.p2);
    clear_stage(m.p3);
  else
    m.p3 := o.p2;
    if !o.p2.valid then clear_stage(m.p3); endif;
    clear_stage(m.p2);
  endif;

  ---------------------------------------------------------------- issue
  c := candidate(o);
  if !replay & c != REQ_SLOTS then
    r := o.reqs[c];
    if is_lookup(r.op) then
      cover "issue held by a write in P2 or P3"
        op_port = P_FREE & o.miss = M_IDLE & o.walk = W_IDLE &
        entry_of(o, r.tile) = HAZARDS & inflight_write(o, r.tile);
      cover "issue held by the state update engine"
        op_port = P_SUE_READ | op_port = P_SUE_WRITE;
      if !issue_held(o, r, op_port) then
        m.p2.valid := true;
        m.p2.seq := r.seq;
        m.p2.op := r.op;
        m.p2.tile := r.tile;
        m.p2.hit := hit(o, r.tile);
        if hit(o, r.tile) then
          if o.fill_base != o.base then
            error "lookup hit a line of an old metadata base";
          endif;
          m.p2.state := o.word[pos_of(r.tile)];
        endif;
        m.p2.join := r.op = OP_WRITE & entry_of(o, r.tile) != HAZARDS;
      endif;

    -- CONFIG and FLUSH: walk once drained, then apply and commit
    elsif o.walk = W_IDLE then
      if drained(o) & o.miss = M_IDLE & !o.meta_valid & op_port = P_FREE then
        if o.valid & o.dirty then m.walk := W_READ;
        else m.walk := W_DONE; endif;
      endif;
    elsif o.walk = W_DONE & c = 0 then
      if r.op = OP_FLUSH then
        m.flushed := r.seq;
      else
        cover "meta_base change drops a cached line" o.valid;
        m.valid := false;
        undefine m.line;
        m.dirty := false;
        undefine m.word;
        undefine m.fill_base;
        m.base := 1 - o.base;
      endif;
      m.walk := W_IDLE;
      req_pop();
      m.committed := m.committed + 1;
    endif;
  endif;

  ---------------------------------------------------------------- L2 request
  if o.in_req then
    m.reqs[m.n_reqs] := o.req;
    m.n_reqs := m.n_reqs + 1;
  endif;
end;

-- ============================================================================
-- End of a run: every tile must read back its last written value
-- ============================================================================
function stored(t : TileId) : Tile;
var s : State;
var data : Tile;
begin
  if hit(m, t) then s := m.word[pos_of(t)];
  else s := m.meta_mem[line_of(t)][pos_of(t)]; endif;
  switch s
  case RAW:    data := m.mem[t].raw;
  case PACKED: data := m.mem[t].packed;
  case CONST0: data[0] := 1; data[1] := 1;
  endswitch;
  return data;
end;

function holds_golden(t : TileId) : boolean;
var data : Tile;
begin
  data := stored(t);
  return data[0] = m.golden[t][0] & data[1] = m.golden[t][1];
end;

function run_over() : boolean;
begin
  return m.sent = REQUESTS & m.n_reqs = 0 & m.n_out = 0 & !m.in_req &
         !m.in_beat & !m.cmd_stall & m.n_wq = 0 & m.n_expects = 0 & m.n_dram = 0 &
         m.n_full = 0 & !filling(m) & m.n_dones = 0 & m.n_descs = 0 &
         m.n_rq = 0 & m.n_routes = 0 & m.miss = M_IDLE & !m.p4 &
         !m.meta_valid & m.port = P_FREE & m.walk = W_IDLE & hazards_free(m);
end;

rule "end of run"
  run_over()
==>
begin
  for t : TileId do
    if !holds_golden(t) then
      error "tile does not hold its last written value";
    endif;
  endfor;
  reset_model();
end;

-- ============================================================================
-- Ownership, coverage and progress
-- ============================================================================
cover "miss waits for a pinned victim"
  m.miss = M_VICTIM & m.valid & pinned(m);

cover "dirty victim written back"
  m.miss = M_WB;

cover "FLUSH writes back a dirty line"
  m.port = P_WALK_READ;

cover "merged tile sent to the packer"
  m.slot.sent;

cover "every packer buffer in use"
  forall b : BufId do m.bufs[b].status != B_FREE endforall;

cover "direct write in flight"
  exists e : EntryId do m.ht[e].valid & m.ht[e].kind = K_DIRECT endexists;

invariant "one hazard entry per tile"
  forall a : EntryId do forall b : EntryId do
    a = b | !m.ht[a].valid | !m.ht[b].valid | m.ht[a].tile != m.ht[b].tile
  endforall endforall;

invariant "merge slot owned by its entry"
  m.slot.open -> (m.ht[m.slot.entry].valid &
                  m.ht[m.slot.entry].kind = K_MERGE &
                  m.ht[m.slot.entry].tile = m.slot.tile);

invariant "one merge entry"
  forall e : EntryId do
    (m.ht[e].valid & m.ht[e].kind = K_MERGE) -> (m.slot.open & m.slot.entry = e)
  endforall;

invariant "one packer buffer per tile"
  forall a : BufId do forall b : BufId do
    a = b | m.bufs[a].status = B_FREE | m.bufs[b].status = B_FREE |
    m.bufs[a].tile != m.bufs[b].tile
  endforall endforall;

liveness "every run can finish"
  m.sent = 0;
