-- SIZES
-- One subchannel, two banks, two partitions of two staging buffers. A row
-- has two bursts, and one burst is one row word here.
const
  PARTS: 2;
  BUFS: 2;
  BANKS: 2;
  ROWS: 2;                         -- rows of each bank in a descriptor
  ROW_BURSTS: 2;
  READ_LATENCY: 3;                 -- RD to its data at the tag FIFO
  SPINE_STAGES: 2;                 -- tag FIFO to the staging write
  WINDOW: READ_LATENCY + SPINE_STAGES;
  T_CCD: 2;                        -- RD to RD, any bank
  TAGS: (READ_LATENCY + T_CCD - 1) / T_CCD;   -- tag FIFO entries
  FREE_DELAY: 1;                   -- row_free pulse to the credit table

  -- Protocol choices. Setting one to false restores the variant that the
  -- model showed to fail.
  COMPLETE_AT_POP: true;           -- a row counts as complete when its last tag pops
  CLOSE_THROUGH_SPINE: true;       -- closing words follow the data through the spine
  CREDITS_KEPT_ON_ABORT: true;     -- mc_rst_n leaves the credit table alone
  RESTART_AFTER_WINDOW: true;      -- returns are discarded for the whole window

type
  Part: 0..PARTS-1;
  Buf: 0..BUFS-1;
  Bank: 0..BANKS-1;
  Row: 0..ROWS-1;
  RowCount: 0..ROWS;
  Word: 0..ROW_BURSTS-1;
  Bursts: 0..ROW_BURSTS;
  TagCount: 0..TAGS;
  TagSlot: 0..TAGS-1;
  DramSlot: 0..READ_LATENCY-1;
  Stage: 0..SPINE_STAGES-1;
  WindowTimer: 0..WINDOW;
  FreeTimer: 0..FREE_DELAY;
  CcdTimer: 0..T_CCD;

  TableState: enum { T_FREE, T_GIVEN, T_LAST, T_CLOSING };
  BufState: enum { B_FREE, B_FILL, B_FILTER };
  EnvChoice: enum { EV_NONE, EV_PUSH, EV_ABORT, EV_CALM };

  DataId: record
    bank: Bank;
    row: Row;
    word: Word;
  end;

  Tag: record
    part: Part;
    buf: Buf;
    word: Word;
    last: boolean;
  end;

  SpineWord: record
    valid: boolean;
    closing: boolean;              -- row_last of an aborted row, payload undefined
    tag: Tag;
    id: DataId;
  end;

var
  -- descriptor queue head
  queued: boolean;
  nextRow: array [Bank] of RowCount;

  -- bank table and the rotation pointers
  nextBank: Bank;
  nextPart: Part;
  lastRdBank: Bank;
  sinceRdIssue: CcdTimer;
  bank: array [Bank] of record
    open: boolean;
    row: Row;
    part: Part;
    buf: Buf;
    bursts: Bursts;
  end;

  -- credit table and the top's buffer table (header bank and row)
  credit: array [Part] of array [Buf] of boolean;
  table: array [Part] of array [Buf] of record
    state: TableState;
    bank: Bank;
    row: Row;
  end;

  -- RD tag FIFO, oldest in slot 0
  tags: array [TagSlot] of Tag;
  tagCount: TagCount;

  -- read data in the PHY, slot 0 reaches the tag FIFO next
  dram: array [DramSlot] of record
    valid: boolean;
    id: DataId;
  end;

  -- R1 to the row_ port register, stage 0 first
  spine: array [Stage] of SpineWord;

  -- partitions
  part: array [Part] of record
    buf: array [Buf] of record
      state: BufState;
      written: array [Word] of boolean;
    end;
    first: Buf;                    -- filtered first when both wait
  end;

  -- row_free pulses on their way to the credit table
  freeing: array [Part] of array [Buf] of record
    busy: boolean;
    left: FreeTimer;
  end;

  -- abort by mc_rst_n
  aborting: boolean;
  sinceRd: WindowTimer;            -- cycles since the abort

  calm: boolean;

-- FUNCTIONS
function TakeableBank(b: Bank): boolean;
begin
  return queued & !aborting & !bank[b].open & nextRow[b] < ROWS;
end;

function Closing(): boolean;
begin
  return exists p: Part do exists u: Buf do table[p][u].state = T_CLOSING end end;
end;

function RdBank(): 0..BANKS;
begin
  -- bursts alternate between the two open rows
  if sinceRdIssue < T_CCD then
    return BANKS;
  end;
  for i := 1 to BANKS do
    if bank[(lastRdBank + i) % BANKS].open & bank[(lastRdBank + i) % BANKS].bursts < ROW_BURSTS then
      return (lastRdBank + i) % BANKS;
    end;
  end;
  return BANKS;
end;

function ActBank(): 0..BANKS;
begin
  -- the next bank in the list whose row can be taken
  for i := 0 to BANKS - 1 do
    if TakeableBank((nextBank + i) % BANKS) then
      return (nextBank + i) % BANKS;
    end;
  end;
  return BANKS;
end;

function FreePart(): 0..PARTS;
begin
  for i := 0 to PARTS - 1 do
    if exists y: Buf do credit[(nextPart + i) % PARTS][y] end then
      return (nextPart + i) % PARTS;
    end;
  end;
  return PARTS;
end;

function FreeBuf(p: Part): Buf;
begin
  if credit[p][0] then
    return 0;
  end;
  return 1;
end;

function PreBank(): 0..BANKS;
begin
  for x: Bank do
    if bank[x].open & bank[x].bursts = ROW_BURSTS then
      return x;
    end;
  end;
  return BANKS;
end;

function RowLastComing(p: Part; u: Buf): boolean;
begin
  return table[p][u].state = T_CLOSING
         | (exists x: Bank do
              bank[x].open & bank[x].bursts < ROW_BURSTS & bank[x].part = p & bank[x].buf = u
            end)
         | (exists i: TagSlot do
              i < tagCount & tags[i].part = p & tags[i].buf = u & tags[i].last
            end)
         | (exists s: Stage do
              spine[s].valid & spine[s].tag.part = p & spine[s].tag.buf = u & spine[s].tag.last
            end);
end;

function FilterLegal(p: Part; finish: boolean): boolean;
begin
  return !finish | part[p].buf[part[p].first].state = B_FILTER;
end;

function EnvLegal(v: EnvChoice): boolean;
begin
  switch v
  case EV_NONE:
    return true;
  case EV_PUSH:
    return !queued & !aborting;
  case EV_ABORT:
    return !calm & !aborting;
  case EV_CALM:
    return !calm;
  else
    return false;
  end;
end;

-- STAGING WRITE CHECKS
procedure StagingWrite(w: SpineWord);
var p: Part; u: Buf;
begin
  p := w.tag.part;
  u := w.tag.buf;
  if part[p].buf[u].state = B_FILTER then
    error "buffer written while it holds an unfinished row";
  end;
  if table[p][u].state = T_FREE then
    error "buffer written before its credit was taken";
  end;
  if w.closing then
    part[p].buf[u].state := B_FILTER;
  else
    if w.id.bank != table[p][u].bank | w.id.row != table[p][u].row | w.id.word != w.tag.word then
      error "burst lands in the wrong buffer or word";
    end;
    if part[p].buf[u].state = B_FILL & part[p].buf[u].written[w.tag.word] then
      error "word written twice";
    end;
    if part[p].buf[u].state = B_FREE then
      part[p].buf[u].state := B_FILL;
      for x: Word do part[p].buf[u].written[x] := false; end;
    end;
    part[p].buf[u].written[w.tag.word] := true;
    if w.tag.last then
      for x: Word do
        if !part[p].buf[u].written[x] then
          error "row_last is not the last word of its row";
        end;
      end;
      part[p].buf[u].state := B_FILTER;
    end;
  end;
  if part[p].buf[u].state = B_FILTER then
    undefine part[p].buf[u].written;
    -- a row waiting behind another goes second
    if part[p].buf[1 - u].state != B_FILTER then
      part[p].first := u;
    end;
  end;
end;

procedure ClearSpineWord(var w: SpineWord);
begin
  w.valid := false;
  w.closing := false;
  undefine w.tag;
  undefine w.id;
end;

-- ONE CORE CYCLE
ruleset f0: boolean; f1: boolean; ev: EnvChoice do
rule "cycle"
  FilterLegal(0, f0) & FilterLegal(1, f1) & EnvLegal(ev)
  & (ev != EV_CALM | (!f0 & !f1))
==>
var
  b: 0..BANKS;
  p: 0..PARTS;
  u: Buf;
  out: SpineWord;
  arriving: boolean;
  arrivingId: DataId;
  inserted: boolean;
  finish: array [Part] of boolean;
begin
  finish[0] := f0;
  finish[1] := f1;

  -- staging write from the row_ port register
  out := spine[SPINE_STAGES - 1];
  if out.valid then
    StagingWrite(out);
  end;
  for i := 1 to SPINE_STAGES - 1 do
    spine[SPINE_STAGES - i] := spine[SPINE_STAGES - i - 1];
  end;
  ClearSpineWord(spine[0]);

  -- read data reaching the tag FIFO
  arriving := dram[0].valid;
  if arriving then
    arrivingId := dram[0].id;
  end;
  for s: DramSlot do
    if s < READ_LATENCY - 1 then
      dram[s] := dram[s + 1];
    else
      dram[s].valid := false;
      undefine dram[s].id;
    end;
  end;
  inserted := false;
  if arriving then
    if tagCount > 0 then
      spine[0].valid := true;
      spine[0].closing := false;
      spine[0].tag := tags[0];
      spine[0].id := arrivingId;
      inserted := true;
      if tags[0].last & COMPLETE_AT_POP then
        table[tags[0].part][tags[0].buf].state := T_LAST;
      end;
      for s: TagSlot do
        if s < TAGS - 1 then
          tags[s] := tags[s + 1];
        else
          undefine tags[s];
        end;
      end;
      tagCount := tagCount - 1;
    elsif !aborting then
      error "read data with no tag";
    end;
  end;

  -- one closing word a cycle after an abort
  if !inserted & Closing() then
    for x: Part do
      for y: Buf do
        if !inserted & table[x][y].state = T_CLOSING then
          inserted := true;
          table[x][y].state := T_LAST;
          if CLOSE_THROUGH_SPINE then
            spine[0].valid := true;
            spine[0].closing := true;
            spine[0].tag.part := x;
            spine[0].tag.buf := y;
            spine[0].tag.word := ROW_BURSTS - 1;
            spine[0].tag.last := true;
            undefine spine[0].id;
          else
            out.valid := true;
            out.closing := true;
            out.tag.part := x;
            out.tag.buf := y;
            out.tag.word := ROW_BURSTS - 1;
            out.tag.last := true;
            undefine out.id;
            StagingWrite(out);
          end;
        end;
      end;
    end;
  end;

  -- credits back from row_free
  for x: Part do
    for y: Buf do
      if freeing[x][y].busy then
        if freeing[x][y].left = 0 then
          freeing[x][y].busy := false;
          undefine freeing[x][y].left;
          credit[x][y] := true;
          table[x][y].state := T_FREE;
          undefine table[x][y].bank;
          undefine table[x][y].row;
        else
          freeing[x][y].left := freeing[x][y].left - 1;
        end;
      end;
    end;
  end;

  -- sequencer command: RD first, then ACT, then PRE, none under mc_rst_n
  if ev = EV_ABORT then
    b := BANKS;
  else
    b := RdBank();
  end;
  if b < BANKS then
    if tagCount = TAGS then
      error "tag FIFO overflow";
    end;
    tags[tagCount].part := bank[b].part;
    tags[tagCount].buf := bank[b].buf;
    tags[tagCount].word := bank[b].bursts;
    tags[tagCount].last := bank[b].bursts = ROW_BURSTS - 1;
    tagCount := tagCount + 1;
    if dram[READ_LATENCY - 1].valid then
      error "read bursts collide";
    end;
    dram[READ_LATENCY - 1].valid := true;
    dram[READ_LATENCY - 1].id.bank := b;
    dram[READ_LATENCY - 1].id.row := bank[b].row;
    dram[READ_LATENCY - 1].id.word := bank[b].bursts;
    if !COMPLETE_AT_POP & bank[b].bursts = ROW_BURSTS - 1 then
      table[bank[b].part][bank[b].buf].state := T_LAST;
    end;
    bank[b].bursts := bank[b].bursts + 1;
    lastRdBank := b;
    sinceRdIssue := 0;
  elsif ev != EV_ABORT then
    b := ActBank();
    p := FreePart();
    if b < BANKS & p < PARTS then
      u := FreeBuf(p);
      credit[p][u] := false;
      table[p][u].state := T_GIVEN;
      table[p][u].bank := b;
      table[p][u].row := nextRow[b];
      bank[b].open := true;
      bank[b].row := nextRow[b];
      bank[b].part := p;
      bank[b].buf := u;
      bank[b].bursts := 0;
      nextRow[b] := nextRow[b] + 1;
      nextBank := (b + 1) % BANKS;
      nextPart := (p + 1) % PARTS;
    else
      b := PreBank();
      if b < BANKS then
        bank[b].open := false;
        undefine bank[b].row;
        undefine bank[b].part;
        undefine bank[b].buf;
        undefine bank[b].bursts;
      end;
    end;
  end;
  if sinceRdIssue < T_CCD then
    sinceRdIssue := sinceRdIssue + 1;
  end;
  if queued & forall x: Bank do nextRow[x] = ROWS & !bank[x].open end then
    queued := false;
    for x: Bank do undefine nextRow[x]; end;
  end;

  -- filters finish the older full buffer and pulse row_free
  for x: Part do
    if finish[x] then
      part[x].buf[part[x].first].state := B_FREE;
      freeing[x][part[x].first].busy := true;
      freeing[x][part[x].first].left := FREE_DELAY;
      part[x].first := 1 - part[x].first;
    end;
  end;

  -- descriptor push and abort
  switch ev
  case EV_NONE:
  case EV_CALM:
    calm := true;
  case EV_PUSH:
    queued := true;
    for x: Bank do nextRow[x] := 0; end;
    nextBank := 0;
    lastRdBank := BANKS - 1;
  case EV_ABORT:
    aborting := true;
    queued := false;
    for x: Bank do
      undefine nextRow[x];
      bank[x].open := false;
      undefine bank[x].row;
      undefine bank[x].part;
      undefine bank[x].buf;
      undefine bank[x].bursts;
    end;
    undefine tags;
    tagCount := 0;
    sinceRd := 0;
    for x: Part do
      for y: Buf do
        if table[x][y].state = T_GIVEN then
          table[x][y].state := T_CLOSING;
        end;
        if !CREDITS_KEPT_ON_ABORT & table[x][y].state = T_LAST & !freeing[x][y].busy then
          credit[x][y] := true;
          table[x][y].state := T_FREE;
          undefine table[x][y].bank;
          undefine table[x][y].row;
        end;
      end;
    end;
  end;

  -- the skip window after an abort
  if ev != EV_ABORT & aborting then
    if sinceRd < WINDOW then
      sinceRd := sinceRd + 1;
    end;
    if (sinceRd = WINDOW | !RESTART_AFTER_WINDOW) & !Closing() then
      aborting := false;
      undefine sinceRd;
    end;
  end;
end;
end;

startstate "reset"
begin
  queued := false;
  nextBank := 0;
  nextPart := 0;
  lastRdBank := BANKS - 1;
  sinceRdIssue := T_CCD;
  undefine nextRow;
  for x: Bank do
    bank[x].open := false;
    undefine bank[x].row;
    undefine bank[x].part;
    undefine bank[x].buf;
    undefine bank[x].bursts;
  end;
  for x: Part do
    for y: Buf do
      credit[x][y] := true;
      table[x][y].state := T_FREE;
      undefine table[x][y].bank;
      undefine table[x][y].row;
      part[x].buf[y].state := B_FREE;
      undefine part[x].buf[y].written;
      freeing[x][y].busy := false;
      undefine freeing[x][y].left;
    end;
    part[x].first := 0;
  end;
  undefine tags;
  tagCount := 0;
  for s: DramSlot do
    dram[s].valid := false;
    undefine dram[s].id;
  end;
  for s: Stage do
    ClearSpineWord(spine[s]);
  end;
  aborting := false;
  undefine sinceRd;
  calm := false;
end;

-- PROPERTIES
invariant "the credit table agrees with the buffer table"
  forall x: Part do forall y: Buf do
    credit[x][y] = (table[x][y].state = T_FREE)
  end end;

invariant "every unfinished row has its row_last on the way"
  forall x: Part do forall y: Buf do
    (table[x][y].state != T_FREE & part[x].buf[y].state != B_FILTER & !freeing[x][y].busy)
    -> RowLastComing(x, y)
  end end;

invariant "an open row owns its buffer"
  forall x: Bank do
    (bank[x].open & bank[x].bursts < ROW_BURSTS) -> (!credit[bank[x].part][bank[x].buf]
                     & (table[bank[x].part][bank[x].buf].state = T_GIVEN
                        | table[bank[x].part][bank[x].buf].state = T_LAST)
                     & table[bank[x].part][bank[x].buf].bank = x)
  end;

invariant "two rows being read never share a buffer"
  !(bank[0].open & bank[1].open & bank[0].bursts < ROW_BURSTS & bank[1].bursts < ROW_BURSTS
    & bank[0].part = bank[1].part & bank[0].buf = bank[1].buf);

invariant "no credit comes back while a read to its buffer is in flight"
  (forall i: TagSlot do i >= tagCount | !credit[tags[i].part][tags[i].buf] end)
  & (forall s: Stage do !spine[s].valid | !credit[spine[s].tag.part][spine[s].tag.buf] end);

liveness "every credit comes back"
  forall x: Part do forall y: Buf do credit[x][y] end end;

liveness "a descriptor completes"
  !queued & !aborting & tagCount = 0;

cover "both partitions filtering" part[0].buf[0].state = B_FILTER & part[1].buf[0].state = B_FILTER;
cover "a partition with both buffers full" exists x: Part do part[x].buf[0].state = B_FILTER & part[x].buf[1].state = B_FILTER end;
cover "abort with a word in the spine" aborting & exists s: Stage do spine[s].valid & !spine[s].closing end;
cover "abort with a read in the PHY" aborting & exists s: DramSlot do dram[s].valid end;
cover "closing word in the spine" exists s: Stage do spine[s].valid & spine[s].closing end;
cover "tag FIFO full" tagCount = TAGS;
