-- CONFIGURATION

const
  SET_COUNT    : 2;
  WAY_COUNT    : 2;
  TABLE_SIZE   : 2;                      -- of eight, enough for back-to-back lookups
  QUEUE_SIZE   : 1;                      -- header queue ahead of the table
  LINE_BUFFERS : 1;
  WORD_COUNT   : SET_COUNT * WAY_COUNT;
  UPSETS       : true;                   -- allow one single-bit upset

  -- read slot rule: 0 parity of the pending writes, 1 any cycle with no
  -- write due, 2 any cycle (no port check), 3 as 0 but a lookup in stage X
  -- counts only while another request waits, 4 parity of every lookup in
  -- flight (the rule before the amendment)
  READ_RULE : 0;
  QUEUE_BYPASS : true;                   -- a header passes an empty queue at once

  -- Each rule below is set false to get its counterexample back.
  FIX_CORRECTION_WRITE : true;  -- no correction write for a bypassed way
  BYPASS_HOLD          : true;  -- bypass registers keep their update when idle
  BYPASS_CORRECTIONS   : true;  -- bypass carries correction writes too

-- TYPES

type
  SetIndex  : 0 .. SET_COUNT - 1;
  Way       : 0 .. WAY_COUNT - 1;
  WayChoice : 0 .. WAY_COUNT;            -- WAY_COUNT means no change
  Slot      : 0 .. TABLE_SIZE - 1;
  SlotCount : 0 .. TABLE_SIZE;
  QueueIndex : 0 .. QUEUE_SIZE - 1;
  QueueCount : 0 .. QUEUE_SIZE;
  WordIndex : 0 .. WORD_COUNT;           -- WORD_COUNT means no upset
  FreeCount : 0 .. LINE_BUFFERS;
  Gap       : 0 .. 2;

  EntryState : enum { READY, WAITING, IN_PIPE };
  Outcome    : enum { RETIRE, WAIT, TAKE_BUFFER };

  Entry : record
    set   : SetIndex;
    state : EntryState;
  end;

  Word : record
    value : boolean;                     -- stands for the entry contents
    upset : boolean;                     -- single-bit error in the codeword
  end;

  ReadStage : record                     -- stages R and C
    valid : boolean;
    slot  : Slot;
    set   : SetIndex;
    raw   : array [Way] of Word;
  end;

  ResolveStage : record                  -- stage X
    valid     : boolean;
    slot      : Slot;
    set       : SetIndex;
    value     : array [Way] of boolean;  -- after correction and bypass
    decoded   : array [Way] of boolean;  -- after correction alone
    corrected : array [Way] of boolean;
    replaced  : array [Way] of boolean;
  end;

  WriteStage : record                    -- stages E and W
    valid  : boolean;
    set    : SetIndex;
    enable : array [Way] of boolean;
    value  : array [Way] of boolean;
  end;

  Bypass : record
    set   : SetIndex;
    valid : array [Way] of boolean;
    value : array [Way] of boolean;
  end;

-- STATE

var
  sram        : array [SetIndex] of array [Way] of Word;
  golden      : array [SetIndex] of array [Way] of boolean;  -- last update
  table       : array [Slot] of Entry;  -- arrival order
  table_count : SlotCount;
  queue       : array [QueueIndex] of SetIndex;
  queue_count : QueueCount;
  lone        : boolean;                -- last arrival found the slice idle
  free_buffers : FreeCount;
  stage_r     : ReadStage;
  stage_c     : ReadStage;
  stage_x     : ResolveStage;
  stage_e     : WriteStage;
  stage_w     : WriteStage;
  bypass_x    : Bypass;                 -- X-stage register
  bypass_w    : Bypass;                 -- W-stage register
  upset_spent   : boolean;
  upset_counted : boolean;
  since_read  : Gap;                    -- idle cycles since the last read
  waited      : boolean;                -- a ready entry was refused a read

-- HELPERS

procedure ClearRead(var stage : ReadStage);
begin
  undefine stage;
  stage.valid := false;
end;

procedure ClearWrite(var stage : WriteStage);
begin
  undefine stage;
  stage.valid := false;
end;

procedure ClearBypass(var stage : Bypass);
begin
  undefine stage;
  for w : Way do
    stage.valid[w] := false;
  end;
end;

function OldestReady() : SlotCount;
begin
  for i : Slot do
    if i < table_count then
      if table[i].state = READY then
        return i;
      end;
    end;
  end;
  return TABLE_SIZE;
end;

function Writes(stage : WriteStage) : boolean;
begin
  return stage.valid & exists w : Way do stage.enable[w] end;
end;

function OthersWait() : boolean;
var ready : SlotCount;
begin
  ready := 0;
  for i : Slot do
    if i < table_count then
      if table[i].state = READY then
        ready := ready + 1;
      end;
    end;
  end;
  return ready > 1 | queue_count > 0;
end;

-- A read takes the parity opposite the pending writes. A lookup in stage X
-- decides its write in the same cycle as stage I, so it counts as a pending
-- write whether or not it writes. The lookup in R blocks every read, and C
-- and E are on the read parity already.
function ReadAllowed() : boolean;
begin
  if stage_r.valid then
    return false;
  end;
  switch READ_RULE
  case 0:
    return !stage_x.valid & !Writes(stage_w);
  case 1:
    return !stage_w.valid;
  case 3:
    return !(stage_x.valid & OthersWait()) & !Writes(stage_w);
  case 4:
    return !stage_x.valid & !stage_w.valid;
  else
    return true;
  end;
end;

-- CLOCK

ruleset arrival : 0 .. SET_COUNT; change : WayChoice; outcome : Outcome;
        wake : SlotCount; upset : WordIndex; release : boolean do
  rule "clock"
    (arrival = SET_COUNT | table_count + queue_count < TABLE_SIZE + QUEUE_SIZE)
    & (stage_x.valid | (change = WAY_COUNT & outcome = RETIRE))
    & (wake = TABLE_SIZE | (wake < table_count & table[wake].state = WAITING))
    & (upset = WORD_COUNT | (UPSETS & !upset_spent))
    & (!release | free_buffers < LINE_BUFFERS)
  ==>
  var read : boolean;
  var pick : SlotCount;
  var next_r : ReadStage;
  var next_x : ResolveStage;
  var next_e : WriteStage;
  var removed : SlotCount;
  var update : WayChoice;
  var woken : SlotCount;
  var idle : boolean;
  begin
    idle := table_count = 0 & queue_count = 0
            & !stage_r.valid & !stage_c.valid & !stage_x.valid
            & !stage_e.valid & !stage_w.valid;

    -- STAGE I
    ClearRead(next_r);
    pick := OldestReady();
    read := pick != TABLE_SIZE & ReadAllowed();
    if waited & since_read >= 1 & pick != TABLE_SIZE & !read then
      error "read slot lost";
    end;
    if lone & !read then
      error "uncontended lookup delayed";
    end;
    lone := false;
    waited := pick != TABLE_SIZE & !read;
    if read then
      if stage_w.valid then
        assert !exists w : Way do stage_w.enable[w] end "read and write share the SRAM port";
      end;
      table[pick].state := IN_PIPE;
      next_r.valid := true;
      next_r.slot := pick;
      next_r.set := table[pick].set;
      next_r.raw := sram[table[pick].set];
      since_read := 0;
    elsif since_read < 2 then
      since_read := since_read + 1;
    end;

    -- STAGE C
    undefine next_x;
    next_x.valid := false;
    if stage_c.valid then
      next_x.valid := true;
      next_x.slot := stage_c.slot;
      next_x.set := stage_c.set;
      for w : Way do
        next_x.value[w] := stage_c.raw[w].value;
        next_x.decoded[w] := stage_c.raw[w].value;
        next_x.corrected[w] := stage_c.raw[w].upset;
        next_x.replaced[w] := false;
        if bypass_x.valid[w] & bypass_x.set = stage_c.set then
          next_x.value[w] := bypass_x.value[w];
          next_x.replaced[w] := true;
        elsif bypass_w.valid[w] & bypass_w.set = stage_c.set then
          next_x.value[w] := bypass_w.value[w];
          next_x.replaced[w] := true;
        end;

        -- ECC log
        if next_x.corrected[w] & !next_x.replaced[w] then
          if upset_counted then
            error "one upset counted twice";
          end;
          upset_counted := true;
        end;
      end;
    end;

    -- STAGE E
    if stage_e.valid then
      bypass_w := bypass_x;
    elsif !BYPASS_HOLD then
      ClearBypass(bypass_w);
    end;

    -- STAGE X
    ClearWrite(next_e);
    removed := TABLE_SIZE;
    if stage_x.valid then
      for w : Way do
        assert stage_x.value[w] = golden[stage_x.set][w] "lookup misses its set's last update";
      end;

      update := change;
      switch outcome
      case RETIRE:
        removed := stage_x.slot;
      case WAIT:
        table[stage_x.slot].state := WAITING;
      case TAKE_BUFFER:
        -- a lookup that finds no free buffer changes nothing and replays
        if free_buffers > 0 then
          free_buffers := free_buffers - 1;
          table[stage_x.slot].state := WAITING;
        else
          table[stage_x.slot].state := READY;
          update := WAY_COUNT;
        end;
      end;

      next_e.valid := true;
      next_e.set := stage_x.set;
      for w : Way do
        if w = update then
          next_e.enable[w] := true;
          next_e.value[w] := !stage_x.value[w];
          golden[stage_x.set][w] := !stage_x.value[w];
        else
          next_e.enable[w] := stage_x.corrected[w]
                              & !(FIX_CORRECTION_WRITE & stage_x.replaced[w]);
          next_e.value[w] := (next_e.enable[w] ? stage_x.decoded[w] : stage_x.value[w]);
        end;
      end;

      bypass_x.set := stage_x.set;
      for w : Way do
        bypass_x.valid[w] := w = update | (BYPASS_CORRECTIONS & next_e.enable[w]);
        bypass_x.value[w] := next_e.value[w];
        if !bypass_x.valid[w] then
          undefine bypass_x.value[w];
        end;
      end;
    elsif !BYPASS_HOLD then
      ClearBypass(bypass_x);
    end;

    -- STAGE W
    if stage_w.valid then
      for w : Way do
        if stage_w.enable[w] then
          sram[stage_w.set][w].value := stage_w.value[w];
          sram[stage_w.set][w].upset := false;
        end;
      end;
    end;

    -- PIPELINE REGISTERS
    stage_w := stage_e;
    stage_e := next_e;
    stage_x := next_x;
    stage_c := stage_r;
    stage_r := next_r;

    -- PENDING TABLE
    if removed != TABLE_SIZE then
      for i : Slot do
        if i >= removed & i + 1 < table_count then
          table[i] := table[i + 1];
        end;
      end;
      undefine table[table_count - 1];
      table_count := table_count - 1;
      if stage_x.valid & stage_x.slot > removed then
        stage_x.slot := stage_x.slot - 1;
      end;
      if stage_c.valid & stage_c.slot > removed then
        stage_c.slot := stage_c.slot - 1;
      end;
      if stage_r.valid & stage_r.slot > removed then
        stage_r.slot := stage_r.slot - 1;
      end;
    end;

    -- a woken entry has a reply, an acknowledge or a buffer to go on with
    woken := wake;
    if removed != TABLE_SIZE & wake != TABLE_SIZE then
      if wake = removed then
        woken := TABLE_SIZE;
      elsif wake > removed then
        woken := wake - 1;
      end;
    end;
    if woken != TABLE_SIZE then
      if table[woken].state = WAITING then
        table[woken].state := READY;
      end;
    end;
    -- HEADER QUEUE
    if queue_count > 0 & table_count < TABLE_SIZE then
      table[table_count].set := queue[0];
      table[table_count].state := READY;
      table_count := table_count + 1;
      for i : QueueIndex do
        if i + 1 < queue_count then
          queue[i] := queue[i + 1];
        end;
      end;
      undefine queue[queue_count - 1];
      queue_count := queue_count - 1;
    end;
    if arrival != SET_COUNT then
      lone := idle;
      if QUEUE_BYPASS & queue_count = 0 & table_count < TABLE_SIZE then
        table[table_count].set := arrival;
        table[table_count].state := READY;
        table_count := table_count + 1;
      else
        assert queue_count < QUEUE_SIZE "header queue overflow";
        queue[queue_count] := arrival;
        queue_count := queue_count + 1;
      end;
    end;
    if release then
      free_buffers := free_buffers + 1;
    end;

    -- UPSET
    if upset != WORD_COUNT then
      sram[upset / WAY_COUNT][upset % WAY_COUNT].upset := true;
      upset_spent := true;
    end;
  end;
end;

-- START

startstate "after reset sweep"
begin
  for s : SetIndex do
    for w : Way do
      sram[s][w].value := false;
      sram[s][w].upset := false;
      golden[s][w] := false;
    end;
  end;
  table_count := 0;
  queue_count := 0;
  lone := false;
  free_buffers := LINE_BUFFERS;
  ClearRead(stage_r);
  ClearRead(stage_c);
  undefine stage_x;
  stage_x.valid := false;
  ClearWrite(stage_e);
  ClearWrite(stage_w);
  ClearBypass(bypass_x);
  ClearBypass(bypass_w);
  upset_spent := false;
  upset_counted := false;
  since_read := 2;
  waited := false;
end;
