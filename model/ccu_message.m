-- CONFIGURATION

const
  CORE_COUNT   : 2;
  LINE_COUNT   : 2;
  WAY_COUNT    : 1;                      -- one set, too few ways for both lines
  LINE_BUFFERS : 2;
  POISON       : true;                   -- allow one double-bit error

  -- Each rule below is set false to get its counterexample back.
  FIX_O2_BUFFER_FREE  : true;  -- free a buffer after the L2 ack and the forward
  FIX_O3_PUTM_BUFFER  : true;  -- a PutM burst needs more than one free buffer
  FIX_O4_BUFFER_REPLY : true;  -- a reply from the writeback buffer leaves no copy
  FIX_O5_WRITE_ORDER  : true;  -- a PutM keeps its line until the write acknowledge
  FIX_E4_POISON       : true;  -- a miss in a poisoned set gets the error response
  FIX_HOLD_INVALIDATE : true;  -- an invalidation waits for the GetS grant
  FIX_PUT_ERROR       : true;  -- an error response ends a PutM
  FIX_VICTIM_WAIT     : true;  -- a request to a victim waits for the eviction
  FIX_VICTIM_HOLD     : true;  -- a victim way is reused after its write is acknowledged
  FIX_STALE_RELEASE   : true;  -- a stale PutM leaves at its put acknowledge
  FIX_A_HEAD          : true;  -- last buffer only for the head of its line's chain
  FIX_A_STAGE_X       : true;  -- last buffer only with no lookup in stage X
  FIX_A_RECALL_WAIT   : true;  -- last buffer only with no recall waiting for one

  -- throughput rules of the amendment
  RULE_A_LAST_BUFFER  : true;  -- a PutM burst may take the last free buffer
  RULE_B_EARLY_FREE   : true;  -- free a buffer that forwards nothing at its write

-- TYPES

type
  Core        : scalarset(CORE_COUNT);
  Line        : scalarset(LINE_COUNT);
  Way         : 0 .. WAY_COUNT - 1;
  WaySearch   : 0 .. WAY_COUNT;          -- WAY_COUNT means none
  BufferIndex : 0 .. LINE_BUFFERS - 1;
  BufferCount : 0 .. LINE_BUFFERS;
  LaneIndex   : 0 .. LINE_COUNT - 1;
  LaneCount   : 0 .. LINE_COUNT;
  Slot        : 0 .. CORE_COUNT;        -- a PutM stays after its acknowledge
  SlotCount   : 0 .. CORE_COUNT + 1;
  AckCount    : 0 .. CORE_COUNT;

  CacheState   : enum { CACHE_I, CACHE_S, CACHE_M };
  Op           : enum { GETS, GETM, PUTS, PUTM };
  ResponseKind : enum { GRANT_S, GRANT_M, GRANT_M_NO_DATA, PUT_ACK, ERROR_RESPONSE };
  RecallKind   : enum { INVALIDATE, RECALL_S, RECALL_I };
  ReplyKind    : enum { INVALIDATE_ACK, REPLY_CACHE, REPLY_BUFFER };

  CoreLine : record
    state           : CacheState;
    value           : boolean;           -- copy is current
    busy            : boolean;           -- request outstanding
    request         : Op;
    writeback       : boolean;           -- line in the writeback buffer
    writeback_value : boolean;
    held            : boolean;           -- recall accepted and held
    held_kind       : RecallKind;
  end;

  RequestSlot : record
    full : boolean;
    op   : Op;
  end;

  Burst : record                         -- PutM data on the wdat lane
    line  : Line;
    value : boolean;
  end;

  ResponseSlot : record
    full  : boolean;
    kind  : ResponseKind;
    value : boolean;
  end;

  RecallSlot : record
    full : boolean;
    kind : RecallKind;
  end;

  ReplySlot : record
    full  : boolean;
    kind  : ReplyKind;
    value : boolean;
  end;

  DirectoryWay : record
    valid    : boolean;
    poisoned : boolean;
    victim   : boolean;                  -- under eviction
    tag      : Line;
    state    : CacheState;
    holders  : array [Core] of boolean;  -- sharers, or the owner in M
  end;

  Phase : enum { WAITING, FILLING, RECALL_X, RECALLING, WRITEBACK, WRITE_ACK,
                 EVICT_X, EVICT_ACKS, EVICT_RECALL, EVICT_WRITEBACK, EVICT_WRITE_ACK };

  Entry : record
    core      : Core;
    op        : Op;
    phase     : Phase;
    acks      : AckCount;
    reading   : boolean;                 -- grant carries L2 data
    data      : boolean;
    buffer    : BufferIndex;
    has_buffer : boolean;                -- PutM burst taken
    starved   : boolean;                 -- recall waits for a buffer
    target    : Core;                    -- recall target
    way       : Way;                     -- victim way
  end;

  -- WRITTEN is accepted by the in-order L2 path, DONE is acknowledged
  BufferState : enum { FREE, RESERVED, HELD, LOADED, WRITTEN, DONE };

  LineBuffer : record
    state            : BufferState;
    line             : Line;
    data             : boolean;
    forward          : boolean;
    forward_core     : Core;
    forward_line     : Line;
    forward_modified : boolean;
  end;

-- STATE

var
  cache     : array [Core] of array [Line] of CoreLine;
  request   : array [Core] of array [Line] of RequestSlot;
  lane      : array [Core] of array [LaneIndex] of Burst;
  lane_count : array [Core] of LaneCount;
  response  : array [Core] of array [Line] of ResponseSlot;
  recall    : array [Core] of array [Line] of RecallSlot;
  reply     : array [Core] of array [Line] of ReplySlot;
  directory : array [Way] of DirectoryWay;
  chain     : array [Line] of array [Slot] of Entry;
  chain_count : array [Line] of SlotCount;
  buffers   : array [BufferIndex] of LineBuffer;
  memory    : array [Line] of boolean;   -- L2 copy is current
  poison_spent : boolean;
  stage_x   : boolean;                   -- a lookup reserves a recall buffer

-- CHAIN AND DIRECTORY HELPERS

procedure RemoveHead(l : Line);
begin
  for i : Slot do
    if i + 1 < chain_count[l] then
      chain[l][i] := chain[l][i + 1];
    end;
  end;
  undefine chain[l][chain_count[l] - 1];
  chain_count[l] := chain_count[l] - 1;
end;

function FindWay(l : Line) : WaySearch;
begin
  for w : Way do
    if directory[w].valid then
      if directory[w].tag = l then
        return w;
      end;
    end;
  end;
  return WAY_COUNT;
end;

function FreeWay() : WaySearch;
begin
  for w : Way do
    if !directory[w].valid & (!directory[w].poisoned | !FIX_E4_POISON) then
      return w;
    end;
  end;
  return WAY_COUNT;
end;

function SetPoisoned() : boolean;
begin
  return exists w : Way do directory[w].poisoned end;
end;

function VictimLine(l : Line) : boolean;
begin
  return exists w : Way do
    directory[w].valid & directory[w].victim & directory[w].tag = l
  end;
end;

function LineActive(l : Line) : boolean;
begin
  return chain_count[l] > 0 & chain[l][0].phase != WAITING;
end;

procedure ClearWay(w : Way);
begin
  directory[w].valid := false;
  directory[w].victim := false;
  undefine directory[w].tag;
  undefine directory[w].state;
  undefine directory[w].holders;
end;

function HolderCount(w : Way) : AckCount;
var count : AckCount;
begin
  count := 0;
  for c : Core do
    if directory[w].holders[c] then
      count := count + 1;
    end;
  end;
  return count;
end;

function Owner(w : Way) : Core;
begin
  for c : Core do
    if directory[w].holders[c] then
      return c;
    end;
  end;
  error "M line without an owner";
end;

-- LINE BUFFERS

function BufferFree(b : BufferIndex) : boolean;
begin
  return buffers[b].state = FREE | (!FIX_O2_BUFFER_FREE & buffers[b].state = DONE);
end;

function FreeBufferCount() : BufferCount;
var count : BufferCount;
begin
  count := 0;
  for b : BufferIndex do
    if BufferFree(b) then
      count := count + 1;
    end;
  end;
  return count;
end;

function FirstFreeBuffer() : BufferIndex;
begin
  for b : BufferIndex do
    if BufferFree(b) then
      return b;
    end;
  end;
  error "no free line buffer";
end;

procedure ReleaseBuffer(b : BufferIndex);
begin
  buffers[b].state := FREE;
  undefine buffers[b].line;
  undefine buffers[b].data;
end;

-- Taking a buffer leaves its forward fields alone, so that a buffer freed
-- early (FIX_O2_BUFFER_FREE false) still forwards whatever it then holds.
procedure TakeBuffer(b : BufferIndex; state : BufferState; l : Line);
begin
  buffers[b].state := state;
  buffers[b].line := l;
  if buffers[b].forward then
    buffers[b].data := false;
  else
    undefine buffers[b].data;
  end;
end;

procedure SettleBuffer(b : BufferIndex);
begin
  if buffers[b].state = DONE & !buffers[b].forward then
    ReleaseBuffer(b);
  end;
end;

function RecallStarved() : boolean;
begin
  return exists l : Line do
    chain_count[l] > 0 & chain[l][0].starved
  end;
end;

-- Index of the PutM in its line's chain that the core's head burst belongs
-- to, or CORE_COUNT + 1 while its header has not been accepted.
function BurstOwner(c : Core) : SlotCount;
begin
  alias l : lane[c][0].line do
    for i : Slot do
      if i < chain_count[l] then
        if chain[l][i].core = c & chain[l][i].op = PUTM & !chain[l][i].has_buffer then
          return i;
        end;
      end;
    end;
  end;
  return CORE_COUNT + 1;
end;

function BurstMayTake(i : Slot) : boolean;
var free : BufferCount;
begin
  free := FreeBufferCount();
  if free = 0 then
    return false;
  elsif free > 1 then
    return true;
  end;

  -- last buffer
  if stage_x & FIX_A_STAGE_X then
    return false;
  end;
  return !FIX_O3_PUTM_BUFFER
         | (RULE_A_LAST_BUFFER
            & (i = 0 | !FIX_A_HEAD)
            & (!RecallStarved() | !FIX_A_RECALL_WAIT));
end;

-- MESSAGES

procedure Respond(c : Core; l : Line; kind : ResponseKind);
begin
  assert !response[c][l].full "second response to one request";
  response[c][l].full := true;
  response[c][l].kind := kind;
end;

procedure RespondData(c : Core; l : Line; kind : ResponseKind; data : boolean);
begin
  Respond(c, l, kind);
  response[c][l].value := data;
end;

procedure SendRecall(c : Core; l : Line; kind : RecallKind);
begin
  assert !recall[c][l].full "second recall in flight";
  recall[c][l].full := true;
  recall[c][l].kind := kind;
end;

procedure SendReply(c : Core; l : Line; kind : ReplyKind);
begin
  assert !reply[c][l].full "second reply in flight";
  reply[c][l].full := true;
  reply[c][l].kind := kind;
end;

procedure SendReplyData(c : Core; l : Line; kind : ReplyKind; data : boolean);
begin
  SendReply(c, l, kind);
  reply[c][l].value := data;
end;

-- The bank serves its port in order, so a read issued here returns the
-- line as of every write issued before it.
procedure ReadL2(l : Line);
begin
  for b : BufferIndex do
    if buffers[b].state = LOADED then
      assert buffers[b].line != l "L2 read overtakes a writeback";
    end;
  end;
  chain[l][0].reading := true;
  chain[l][0].data := memory[l];
end;

procedure Grant(l : Line);
begin
  alias e : chain[l][0] do
    if e.op = GETS then
      RespondData(e.core, l, GRANT_S, e.data);
    elsif e.reading then
      RespondData(e.core, l, GRANT_M, e.data);
    else
      Respond(e.core, l, GRANT_M_NO_DATA);
    end;
  end;
  RemoveHead(l);
end;

-- LOOKUP

-- Without the release a stale PutM is treated as any PutM: its entry waits
-- for a write acknowledge and its buffer for a write, and neither comes.
procedure StalePut(l : Line);
begin
  alias e : chain[l][0] do
    Respond(e.core, l, PUT_ACK);
    if FIX_STALE_RELEASE then
      ReleaseBuffer(e.buffer);
      RemoveHead(l);
    else
      e.phase := WRITEBACK;
    end;
  end;
end;

procedure StartRecall(l : Line; owner : Core; target_line : Line;
                      kind : RecallKind; phase : Phase);
var b : BufferIndex;
begin
  if FreeBufferCount() = 0 then
    error "recall finds no free line buffer";
  end;
  b := FirstFreeBuffer();
  TakeBuffer(b, RESERVED, target_line);
  SendRecall(owner, target_line, kind);
  chain[l][0].phase := phase;
  chain[l][0].buffer := b;
  chain[l][0].target := owner;
end;

-- A lookup that sends a recall saw a free buffer in stage C and takes it
-- in stage X, a separate step, so that a PutM burst can come in between.
procedure EnterStageX(l : Line; owner : Core; phase : Phase);
begin
  chain[l][0].phase := phase;
  chain[l][0].target := owner;
  stage_x := true;
end;

procedure Evict(l : Line; v : Way);
begin
  chain[l][0].way := v;
  if directory[v].state = CACHE_S then
    directory[v].victim := true;
    chain[l][0].acks := HolderCount(v);
    for c : Core do
      if directory[v].holders[c] then
        SendRecall(c, directory[v].tag, INVALIDATE);
      end;
    end;
    chain[l][0].phase := EVICT_ACKS;
  else
    EnterStageX(l, Owner(v), EVICT_X);
  end;
end;

procedure Miss(l : Line; v : Way);
var f : WaySearch;
begin
  alias e : chain[l][0] do
    f := FreeWay();
    if f != WAY_COUNT then
      directory[f].valid := true;
      directory[f].poisoned := false;
      directory[f].victim := false;
      directory[f].tag := l;
      directory[f].state := (e.op = GETS ? CACHE_S : CACHE_M);
      for c : Core do
        directory[f].holders[c] := (c = e.core);
      end;
      e.phase := FILLING;
      e.acks := 0;
      ReadL2(l);
      Grant(l);
      return;
    end;

    -- victim must be stable, and one with an M owner needs a buffer
    if !directory[v].valid | directory[v].victim then
      return;
    end;
    if LineActive(directory[v].tag) then
      return;
    end;
    if directory[v].state = CACHE_M & FreeBufferCount() = 0 then
      e.starved := true;
      return;
    end;
    Evict(l, v);
  end;
end;

procedure Lookup(l : Line; v : Way);
var w : WaySearch;
var others : AckCount;
begin
  alias e : chain[l][0] do
    e.starved := false;
    w := FindWay(l);

    -- miss
    if w = WAY_COUNT then
      if FIX_E4_POISON & SetPoisoned() & e.op != PUTS then
        if e.op = PUTM then
          ReleaseBuffer(e.buffer);
        end;
        Respond(e.core, l, ERROR_RESPONSE);
        RemoveHead(l);
        return;
      end;
      switch e.op
      case PUTS:
        Respond(e.core, l, PUT_ACK);
        RemoveHead(l);
      case PUTM:
        StalePut(l);
      else
        Miss(l, v);
      end;
      return;
    end;

    -- hit
    alias d : directory[w] do
      switch e.op
      case GETS:
        if d.state = CACHE_S then
          d.holders[e.core] := true;
          e.phase := FILLING;
          e.acks := 0;
          ReadL2(l);
          Grant(l);
        else
          assert !d.holders[e.core] "GetS from the owner";
          if FreeBufferCount() > 0 then
            EnterStageX(l, Owner(w), RECALL_X);
          else
            e.starved := true;
          end;
        end;

      case GETM:
        if d.state = CACHE_S then
          others := 0;
          for c : Core do
            if d.holders[c] & c != e.core then
              SendRecall(c, l, INVALIDATE);
              others := others + 1;
            end;
          end;
          e.phase := FILLING;
          e.acks := others;
          if d.holders[e.core] then
            e.reading := false;
          else
            ReadL2(l);
          end;
          d.state := CACHE_M;
          for c : Core do
            d.holders[c] := (c = e.core);
          end;
          if others = 0 then
            Grant(l);
          end;
        else
          assert !d.holders[e.core] "GetM from the owner";
          if FreeBufferCount() > 0 then
            EnterStageX(l, Owner(w), RECALL_X);
          else
            e.starved := true;
          end;
        end;

      case PUTS:
        assert d.state = CACHE_S | !d.holders[e.core] "PutS from the owner";
        if d.state = CACHE_S then
          d.holders[e.core] := false;
          if HolderCount(w) = 0 then
            ClearWay(w);
          end;
        end;
        Respond(e.core, l, PUT_ACK);
        RemoveHead(l);

      case PUTM:
        if d.state = CACHE_M & d.holders[e.core] then
          buffers[e.buffer].state := LOADED;
          ClearWay(w);
          Respond(e.core, l, PUT_ACK);
          if FIX_O5_WRITE_ORDER then
            e.phase := WRITEBACK;
          else
            RemoveHead(l);
          end;
        else
          StalePut(l);
        end;
      end;
    end;
  end;
end;

-- DATA TRACKING

function OtherCopyCurrent(writer : Core; l : Line) : boolean;
begin
  if memory[l] then
    return true;
  end;
  for c : Core do
    if c != writer & cache[c][l].state != CACHE_I then
      if cache[c][l].value then
        return true;
      end;
    end;
    if cache[c][l].writeback then
      if cache[c][l].writeback_value then
        return true;
      end;
    end;
    if response[c][l].full & (response[c][l].kind = GRANT_S | response[c][l].kind = GRANT_M) then
      if response[c][l].value then
        return true;
      end;
    end;
    if reply[c][l].full & reply[c][l].kind != INVALIDATE_ACK then
      if reply[c][l].value then
        return true;
      end;
    end;
    for i : LaneIndex do
      if i < lane_count[c] then
        if lane[c][i].line = l & lane[c][i].value then
          return true;
        end;
      end;
    end;
  end;
  for b : BufferIndex do
    if buffers[b].state != FREE & buffers[b].state != RESERVED then
      if buffers[b].line = l & buffers[b].data then
        return true;
      end;
    end;
  end;
  return false;
end;

-- A write makes every other copy of the line stale, wherever it is.
procedure MakeStale(writer : Core; l : Line);
begin
  memory[l] := false;
  for c : Core do
    if c != writer & cache[c][l].state != CACHE_I then
      cache[c][l].value := false;
    end;
    if cache[c][l].writeback then
      cache[c][l].writeback_value := false;
    end;
    if response[c][l].full & (response[c][l].kind = GRANT_S | response[c][l].kind = GRANT_M) then
      response[c][l].value := false;
    end;
    if reply[c][l].full & reply[c][l].kind != INVALIDATE_ACK then
      reply[c][l].value := false;
    end;
    for i : LaneIndex do
      if i < lane_count[c] then
        if lane[c][i].line = l then
          lane[c][i].value := false;
        end;
      end;
    end;
  end;
  for b : BufferIndex do
    if buffers[b].state != FREE & buffers[b].state != RESERVED then
      if buffers[b].line = l then
        buffers[b].data := false;
      end;
    end;
  end;
end;

-- CORES

ruleset c : Core; l : Line do
  alias line : cache[c][l] do

    rule "core sends GetS"
      line.state = CACHE_I & !line.busy & !line.held
    ==>
    begin
      line.busy := true;
      line.request := GETS;
      request[c][l].full := true;
      request[c][l].op := GETS;
    end;

    rule "core sends GetM"
      line.state != CACHE_M & !line.busy & !line.held
    ==>
    begin
      line.busy := true;
      line.request := GETM;
      request[c][l].full := true;
      request[c][l].op := GETM;
    end;

    rule "core evicts S"
      line.state = CACHE_S & !line.busy & !line.held
    ==>
    begin
      line.state := CACHE_I;
      undefine line.value;
      line.busy := true;
      line.request := PUTS;
      request[c][l].full := true;
      request[c][l].op := PUTS;
    end;

    rule "core evicts M"
      line.state = CACHE_M & !line.busy & !line.held
    ==>
    begin
      line.writeback := true;
      line.writeback_value := line.value;
      line.state := CACHE_I;
      undefine line.value;
      line.busy := true;
      line.request := PUTM;
      request[c][l].full := true;
      request[c][l].op := PUTM;
      lane[c][lane_count[c]].line := l;
      lane[c][lane_count[c]].value := line.writeback_value;
      lane_count[c] := lane_count[c] + 1;
    end;

    rule "core writes"
      line.state = CACHE_M & OtherCopyCurrent(c, l)
    ==>
    begin
      MakeStale(c, l);
    end;

    rule "core takes response"
      response[c][l].full
    ==>
    begin
      alias message : response[c][l] do
        switch message.kind
        case GRANT_S:
          if !(line.busy & line.request = GETS & line.state = CACHE_I) then
            error "unexpected grant S";
          end;
          assert message.value "grant S carries stale data";
          line.state := CACHE_S;
          line.value := message.value;
          line.busy := false;
        case GRANT_M:
          if !(line.busy & line.request = GETM & line.state = CACHE_I) then
            error "unexpected grant M with data";
          end;
          assert message.value "grant M carries stale data";
          line.state := CACHE_M;
          line.value := message.value;
          line.busy := false;
        case GRANT_M_NO_DATA:
          if !(line.busy & line.request = GETM & line.state = CACHE_S) then
            error "grant M without data to a core without the line";
          end;
          line.state := CACHE_M;
          line.busy := false;
        case PUT_ACK:
          if !(line.busy & (line.request = PUTS | line.request = PUTM)) then
            error "unexpected put acknowledge";
          end;
          line.busy := false;
          line.writeback := false;
          undefine line.writeback_value;
        case ERROR_RESPONSE:
          if !line.busy | line.request = PUTS then
            error "unexpected error response";
          end;
          if line.request = PUTM & !FIX_PUT_ERROR then
            error "error response leaves the PutM open";
          end;
          line.busy := false;
          line.writeback := false;
          undefine line.writeback_value;
        end;
        undefine message;
        message.full := false;
      end;
    end;

    rule "core takes recall"
      recall[c][l].full & !line.held
    ==>
    begin
      alias message : recall[c][l] do
        if message.kind = INVALIDATE then
          if line.busy & line.request = GETS & FIX_HOLD_INVALIDATE then
            line.held := true;
            line.held_kind := INVALIDATE;
          elsif line.busy & line.request = GETS then
            SendReply(c, l, INVALIDATE_ACK);
          elsif line.state = CACHE_S then
            line.state := CACHE_I;
            undefine line.value;
            SendReply(c, l, INVALIDATE_ACK);
          elsif line.state = CACHE_I & line.busy & line.request = PUTS then
            SendReply(c, l, INVALIDATE_ACK);
          else
            error "unexpected invalidation";
          end;
        else
          if line.state = CACHE_M then
            SendReplyData(c, l, REPLY_CACHE, line.value);
            if message.kind = RECALL_I then
              line.state := CACHE_I;
              undefine line.value;
            else
              line.state := CACHE_S;
            end;
          elsif line.writeback then
            SendReplyData(c, l, REPLY_BUFFER, line.writeback_value);
          elsif line.busy & line.request = GETM then
            line.held := true;
            line.held_kind := message.kind;
          else
            error "unexpected recall";
          end;
        end;
        undefine message;
        message.full := false;
      end;
    end;

    rule "core answers held recall"
      line.held & !line.busy
    ==>
    begin
      if line.held_kind = INVALIDATE then
        assert line.state = CACHE_S "held invalidation without the line";
        line.state := CACHE_I;
        undefine line.value;
        SendReply(c, l, INVALIDATE_ACK);
      else
        assert line.state = CACHE_M "held recall without the line";
        SendReplyData(c, l, REPLY_CACHE, line.value);
        if line.held_kind = RECALL_I then
          line.state := CACHE_I;
          undefine line.value;
        else
          line.state := CACHE_S;
        end;
      end;
      line.held := false;
      undefine line.held_kind;
    end;

  end;
end;

-- HOME SLICE

ruleset c : Core; l : Line do

  rule "slice accepts request"
    request[c][l].full
  ==>
  begin
    alias e : chain[l][chain_count[l]] do
      e.core := c;
      e.op := request[c][l].op;
      e.phase := WAITING;
      e.has_buffer := false;
      e.starved := false;
    end;
    chain_count[l] := chain_count[l] + 1;
    undefine request[c][l];
    request[c][l].full := false;
  end;

  rule "slice takes reply"
    reply[c][l].full
  ==>
  var found : boolean;
  begin
    found := false;

    -- own transaction on the line
    if LineActive(l) then
      alias e : chain[l][0] do
        if reply[c][l].kind = INVALIDATE_ACK & e.phase = FILLING & e.acks > 0 then
          found := true;
          e.acks := e.acks - 1;
          if e.acks = 0 then
            Grant(l);
          end;
        elsif reply[c][l].kind != INVALIDATE_ACK & e.phase = RECALLING
              & e.target = c then
          found := true;
          buffers[e.buffer].state := LOADED;
          buffers[e.buffer].data := reply[c][l].value;
          alias d : directory[FindWay(l)] do
            if e.op = GETS then
              d.state := CACHE_S;
              d.holders[c] := reply[c][l].kind = REPLY_CACHE | !FIX_O4_BUFFER_REPLY;
              d.holders[e.core] := true;
            else
              d.holders[c] := false;
              d.holders[e.core] := true;
            end;
          end;
          e.phase := WRITEBACK;
        end;
      end;
    end;

    -- eviction of the line for another line's request
    for k : Line do
      if !found & LineActive(k) then
        alias e : chain[k][0] do
          if e.phase = EVICT_ACKS & reply[c][l].kind = INVALIDATE_ACK then
            if directory[e.way].tag = l then
              found := true;
              e.acks := e.acks - 1;
              if e.acks = 0 then
                ClearWay(e.way);
                e.phase := WAITING;
                undefine e.way;
                undefine e.acks;
              end;
            end;
          elsif e.phase = EVICT_RECALL & reply[c][l].kind != INVALIDATE_ACK then
            if directory[e.way].tag = l & e.target = c then
              found := true;
              buffers[e.buffer].state := LOADED;
              buffers[e.buffer].data := reply[c][l].value;
              if FIX_VICTIM_HOLD then
                e.phase := EVICT_WRITEBACK;
              else
                ClearWay(e.way);
                e.phase := WAITING;
                undefine e.way;
                undefine e.buffer;
                undefine e.target;
              end;
            end;
          end;
        end;
      end;
    end;

    if !found then
      error "unexpected reply";
    end;
    undefine reply[c][l];
    reply[c][l].full := false;
  end;

end;

-- Only the lane's head burst can take a buffer, and only once its header
-- has been accepted.
ruleset c : Core do
  rule "slice takes PutM data"
    lane_count[c] > 0
    & BurstOwner(c) <= CORE_COUNT
    & BurstMayTake(BurstOwner(c))
  ==>
  var b : BufferIndex;
  begin
    alias l : lane[c][0].line do
      alias e : chain[l][BurstOwner(c)] do
        b := FirstFreeBuffer();
        TakeBuffer(b, HELD, l);
        buffers[b].data := lane[c][0].value;
        e.buffer := b;
        e.has_buffer := true;
      end;
    end;
    for i : LaneIndex do
      if i + 1 < lane_count[c] then
        lane[c][i] := lane[c][i + 1];
      end;
    end;
    undefine lane[c][lane_count[c] - 1];
    lane_count[c] := lane_count[c] - 1;
  end;
end;

ruleset l : Line; v : Way do
  rule "slice looks up"
    chain_count[l] > 0 & chain[l][0].phase = WAITING & !stage_x
    & (chain[l][0].op != PUTM | chain[l][0].has_buffer)
    & (!FIX_VICTIM_WAIT | !VictimLine(l))
  ==>
  begin
    Lookup(l, v);
  end;
end;

ruleset l : Line do
  rule "stage X reserves recall buffer"
    chain_count[l] > 0 & (chain[l][0].phase = RECALL_X | chain[l][0].phase = EVICT_X)
  ==>
  begin
    alias e : chain[l][0] do
      if e.phase = RECALL_X then
        StartRecall(l, e.target, l, (e.op = GETS ? RECALL_S : RECALL_I), RECALLING);
      else
        directory[e.way].victim := true;
        StartRecall(l, e.target, directory[e.way].tag, RECALL_I, EVICT_RECALL);
      end;
    end;
    stage_x := false;
  end;
end;

-- A write accepted by the in-order L2 path is ahead of every later read,
-- so L2 is taken to hold the line from here on. The acknowledge comes later
-- and names the entry, not the buffer.
ruleset b : BufferIndex do
  rule "slice issues writeback"
    buffers[b].state = LOADED
  ==>
  var found : boolean;
  begin
    memory[buffers[b].line] := buffers[b].data;
    buffers[b].state := WRITTEN;
    found := false;

    for l : Line do
      if LineActive(l) then
        alias e : chain[l][0] do
          if (e.phase = EVICT_WRITEBACK | e.phase = WRITEBACK) & e.buffer = b then
            found := true;
            if e.phase = EVICT_WRITEBACK then
              e.phase := EVICT_WRITE_ACK;
            else
              e.phase := WRITE_ACK;
            end;
            if RULE_B_EARLY_FREE & (e.phase = EVICT_WRITE_ACK | e.op = PUTM) then
              ReleaseBuffer(b);
              undefine e.buffer;
            end;
          end;
        end;
      end;
    end;
    if !found then
      ReleaseBuffer(b);
    end;
  end;

  rule "slice forwards line"
    buffers[b].forward
    & !response[buffers[b].forward_core][buffers[b].forward_line].full
  ==>
  begin
    alias f : buffers[b] do
      assert memory[f.forward_line] = f.data "forwarded line not yet held by L2";
      RespondData(f.forward_core, f.forward_line,
                  (f.forward_modified ? GRANT_M : GRANT_S), f.data);
      f.forward := false;
      undefine f.forward_core;
      undefine f.forward_line;
      undefine f.forward_modified;
    end;
    SettleBuffer(b);
  end;
end;

ruleset l : Line do
  rule "bank acknowledges write"
    chain_count[l] > 0
    & (chain[l][0].phase = WRITE_ACK | chain[l][0].phase = EVICT_WRITE_ACK)
  ==>
  begin
    alias e : chain[l][0] do
      if e.phase = EVICT_WRITE_ACK then
        if !RULE_B_EARLY_FREE then
          ReleaseBuffer(e.buffer);
        end;
        ClearWay(e.way);
        e.phase := WAITING;
        undefine e.way;
        undefine e.buffer;
        undefine e.target;
      else
        if e.op != PUTM then
          alias f : buffers[e.buffer] do
            f.state := DONE;
            f.forward := true;
            f.forward_core := e.core;
            f.forward_line := l;
            f.forward_modified := e.op = GETM;
          end;
        elsif !RULE_B_EARLY_FREE then
          ReleaseBuffer(e.buffer);
        end;
        RemoveHead(l);
      end;
    end;
  end;
end;

-- A double-bit error may hit any way once, when no transaction holds it.
ruleset w : Way do
  rule "directory way takes double-bit error"
    POISON & !poison_spent & !directory[w].poisoned & !directory[w].victim & !stage_x
    & (!directory[w].valid | !LineActive(directory[w].tag))
  ==>
  begin
    ClearWay(w);
    directory[w].poisoned := true;
    poison_spent := true;
  end;
end;

-- START

startstate "reset"
begin
  for c : Core do
    for l : Line do
      cache[c][l].state := CACHE_I;
      cache[c][l].busy := false;
      cache[c][l].writeback := false;
      cache[c][l].held := false;
      request[c][l].full := false;
      response[c][l].full := false;
      recall[c][l].full := false;
      reply[c][l].full := false;
    end;
  end;
  for w : Way do
    directory[w].valid := false;
    directory[w].poisoned := false;
    directory[w].victim := false;
  end;
  for l : Line do
    chain_count[l] := 0;
  end;
  for c : Core do
    lane_count[c] := 0;
  end;
  stage_x := false;
  for b : BufferIndex do
    buffers[b].state := FREE;
    buffers[b].forward := false;
  end;
  for l : Line do
    memory[l] := true;
  end;
  poison_spent := false;
end;

-- PROPERTIES

invariant "single writer, multiple readers"
  forall l : Line do
    forall c : Core do
      cache[c][l].state = CACHE_M ->
        forall k : Core do
          k != c -> cache[k][l].state = CACHE_I
        end
    end
  end;

invariant "every copy holds the latest value"
  forall l : Line do
    forall c : Core do
      cache[c][l].state != CACHE_I -> cache[c][l].value
    end
  end;

liveness "every request completes"
  forall c : Core do
      forall l : Line do
        !cache[c][l].busy & !cache[c][l].held & chain_count[l] = 0
      end
    end;
