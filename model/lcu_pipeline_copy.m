-- =============================================================================
-- lcu_pipeline_copy.m
-- Pipeline model with the pool's late slot counts
-- =============================================================================

-- Sizes
const
  POOL_SLOTS  : 3;     -- two staging slots and one for merge data
  WINDOW      : 1;     -- cycles after the arrival cycle
  MAX_WRITES  : 2;     -- writes to each line of the pair
  MAX_READS   : 2;
  MAX_FOREIGN : 1;     -- lone writes of other pairs
  RSP_DEPTH   : 4;
  CPL_DEPTH   : 4;     -- a pair write and its replaced writes
  SCH_DEPTH   : 3;
  ISSUE_DEPTH : 3;

type
  Line       : 0..1;
  Version    : 0..MAX_WRITES;
  Tag        : 0..1;
  ReadId     : 0..1;
  SlotCount  : 0..POOL_SLOTS;
  Timer      : 0..WINDOW;
  RspCount   : 0..RSP_DEPTH;
  CplCount   : 0..CPL_DEPTH;
  SchCount   : 0..SCH_DEPTH;
  IssueCount : 0..ISSUE_DEPTH;

  -- A marker value is a plain line whose tail equals the marker of its parity.
  Value : record
    version : Version;
    marker  : boolean;
  end;

  SlotKind : enum { PLAIN, COMP, MARK };
  Slot : record
    kind : SlotKind;
    even : Value;
    odd  : Value;
  end;

  WriteInput : enum { IN_NO_WRITE, IN_WRITE_EVEN, IN_WRITE_ODD, IN_MARKER_EVEN,
                      IN_MARKER_ODD, IN_WRITE_OTHER };
  ReadInput  : enum { IN_NO_READ, IN_READ_EVEN, IN_READ_ODD };

  WriteRequest : record
    other : boolean;                   -- lone write of another pair
    line  : Line;
    value : Value;
  end;

  ReadRequest : record
    line : Line;
    id   : ReadId;
  end;

  RspKind : enum { RSP_DATA, RSP_PARTNER, RSP_ERROR };
  Response : record
    kind     : RspKind;
    line     : Line;
    value    : Value;
    id       : ReadId;
  end;

  -- ahead counts the partner lines queued before the completion
  Completion : record
    failed  : boolean;
    line    : Line;
    version : Version;
    ahead   : RspCount;
  end;

  CmdKind : enum { CMD_READ, CMD_WRITE };
  Command : record
    kind : CmdKind;
    tag  : Tag;
    data : Slot;
  end;

  -- staging of one line of the pair
  StageState : enum { ST_NONE, ST_WAIT, ST_MERGE };
  Staged : record
    state : StageState;
    value : Value;
    timer : Timer;
    older : Version;                   -- replaced write, completes with this one
  end;

  MergeState : enum { M_NONE, M_NEEDED, M_FLIGHT };

  IssueKind : enum { I_PAIR, I_LONE };
  IssueEntry : record
    kind       : IssueKind;
    line       : Line;
    value      : array [Line] of Value;
    fresh      : array [Line] of boolean;
    older      : array [Line] of Version;
    compressed : boolean;
    ready      : boolean;              -- compressor done, or written plain
    slots      : 0..2;                 -- pool slots held until issue
  end;

  EntryState : enum { T_FREE, T_LINK, T_BACK };
  EntryKind  : enum { K_FABRIC, K_MERGE };
  Entry : record
    state  : EntryState;
    kind   : EntryKind;
    line   : Line;
    id     : ReadId;
    replay : boolean;
    drop   : boolean;
    hit    : array [Line] of boolean;
    young  : boolean;
  end;

  Way : record
    valid  : boolean;
    parity : Line;
  end;

  ReadSlot : record
    busy  : boolean;
    line  : Line;
    floor : Version;
  end;

var
  -- requester
  issued    : array [Line] of Version;
  answered  : array [Line] of Version;
  completed : array [Line] of Version;
  reads     : array [ReadId] of ReadSlot;
  readCount : 0..MAX_READS;
  otherCount: 0..MAX_FOREIGN;

  -- write and read FIFO heads, read data and completion queues
  writeHead : WriteRequest;
  writeFull : boolean;
  readHead  : ReadRequest;
  readFull  : boolean;
  rspQueue  : array [0..RSP_DEPTH-1] of Response;
  rspCount  : RspCount;
  cplQueue  : array [0..CPL_DEPTH-1] of Completion;
  cplCount  : CplCount;

  -- staging pool
  stage        : array [Line] of Staged;
  merge        : MergeState;
  reserved     : SlotCount;
  otherWait    : 0..MAX_FOREIGN;      -- lone lines of other pairs, merge not issued
  otherFlight  : 0..MAX_FOREIGN;      -- their merge reads in flight

  -- compressor and READY list
  issueQueue : array [0..ISSUE_DEPTH-1] of IssueEntry;
  issueCount : IssueCount;

  -- tracker, collision set, tail decision input
  tracker  : array [Tag] of Entry;
  way      : Way;
  backFull : boolean;
  backTag  : Tag;
  backData : Slot;

  -- scheduler and memory
  schQueue : array [Line] of array [0..SCH_DEPTH-1] of Command;
  schCount : array [Line] of SchCount;
  memory   : array [Line] of Slot;

  linked   : array [Line] of Version;
  finished : boolean;

  -- late slot counts: free less reserved at the start of the last two
  -- cycles, and the allocations and merge reservations of those cycles
  roomLast   : SlotCount;
  roomLast2  : SlotCount;
  allocLast  : boolean;
  allocLast2 : boolean;
  takeLast   : boolean;
  takeLast2  : boolean;

-- -----------------------------------------------------------------------------
-- Helpers
-- -----------------------------------------------------------------------------

procedure Respond(kind: RspKind; line: Line; value: Value; id: ReadId);
begin
  assert rspCount < RSP_DEPTH "read data queue overflow";
  undefine rspQueue[rspCount];
  rspQueue[rspCount].kind := kind;
  rspQueue[rspCount].line := line;
  rspQueue[rspCount].value := value;
  if kind = RSP_DATA | kind = RSP_ERROR then
    rspQueue[rspCount].id := id;
  end;
  rspCount := rspCount + 1;
end;

procedure Complete(failed: boolean; line: Line; version: Version);
var ahead: RspCount;
begin
  assert cplCount < CPL_DEPTH "completion queue overflow";
  ahead := 0;
  for i := 0 to RSP_DEPTH-1 do
    if i < rspCount then
      if rspQueue[i].kind = RSP_PARTNER then
        ahead := ahead + 1;
      end;
    end;
  end;
  cplQueue[cplCount].failed := failed;
  cplQueue[cplCount].line := line;
  cplQueue[cplCount].version := version;
  cplQueue[cplCount].ahead := ahead;
  cplCount := cplCount + 1;
end;

procedure Send(slot: Line; kind: CmdKind; tag: Tag; data: Slot);
begin
  assert schCount[slot] < SCH_DEPTH "scheduler queue overflow";
  undefine schQueue[slot][schCount[slot]];
  schQueue[slot][schCount[slot]].kind := kind;
  if kind = CMD_READ then
    schQueue[slot][schCount[slot]].tag := tag;
  else
    schQueue[slot][schCount[slot]].data := data;
  end;
  schCount[slot] := schCount[slot] + 1;
end;

procedure FreeEntry(t: Tag);
begin
  undefine tracker[t];
  tracker[t].state := T_FREE;
end;

procedure ClearStage(l: Line);
begin
  undefine stage[l];
  stage[l].state := ST_NONE;
end;

function TrackerIdle(): boolean;
begin
  return forall t: Tag do tracker[t].state = T_FREE end;
end;

function FreeTag(): 0..2;
begin
  for t: Tag do
    if tracker[t].state = T_FREE then
      return t;
    end;
  end;
  return 2;
end;

function Occupied(): 0..6;
var n: 0..6;
begin
  n := otherWait + otherFlight;
  for l: Line do
    if stage[l].state != ST_NONE then
      n := n + 1;
    end;
  end;
  for i := 0 to ISSUE_DEPTH-1 do
    if i < issueCount then
      n := n + issueQueue[i].slots;
    end;
  end;
  return n;
end;

function FreeSlots(): 0..POOL_SLOTS;
begin
  return POOL_SLOTS - Occupied();
end;

function Room(): SlotCount;
begin
  return FreeSlots() - reserved;
end;

-- The count of two cycles before is corrected by one slot if either cycle
-- allocated and by one if either reserved, as the RTL does. Neither happens
-- in two cycles in a row, so this is one slot for each.
function Correction(): 0..2;
var n: 0..2;
begin
  n := 0;
  if allocLast | allocLast2 then
    n := n + 1;
  end;
  if takeLast | takeLast2 then
    n := n + 1;
  end;
  return n;
end;

function SlotsOk(): boolean;
begin
  return roomLast2 >= Correction() + 2;
end;

function ReserveOk(): boolean;
begin
  return roomLast2 >= Correction() + 1;
end;

function CompressorBusy(): boolean;
begin
  return exists i: 0..ISSUE_DEPTH-1 do
    i < issueCount & issueQueue[i].compressed & !issueQueue[i].ready end;
end;

function NewerHeld(line: Line): boolean;
begin
  if stage[line].state != ST_NONE then
    return true;
  end;
  return exists i: 0..ISSUE_DEPTH-1 do
    i < issueCount & issueQueue[i].fresh[line] end;
end;

function Settled(): boolean;
begin
  return !writeFull & !readFull & rspCount = 0 & cplCount = 0
       & stage[0].state = ST_NONE & stage[1].state = ST_NONE
       & merge = M_NONE & issueCount = 0 & TrackerIdle() & !backFull
       & schCount[0] = 0 & schCount[1] = 0;
end;

function SlotOf(t: Tag): Line;
begin
  if tracker[t].kind = K_MERGE | tracker[t].replay then
    return 0;
  end;
  return tracker[t].line;
end;

-- completions of an issue entry, replaced writes included
function Completions(entry: IssueEntry): 0..4;
var n: 0..4;
begin
  n := 0;
  for l: Line do
    if entry.fresh[l] then
      n := n + 1;
      if !isundefined(entry.older[l]) then
        n := n + 1;
      end;
    end;
  end;
  return n;
end;

procedure Enqueue(kind: IssueKind; line: Line; even: Value; odd: Value;
                  freshEven: boolean; freshOdd: boolean; compressed: boolean; slots: 0..2);
begin
  assert issueCount < ISSUE_DEPTH "issue queue overflow";
  undefine issueQueue[issueCount];
  issueQueue[issueCount].kind := kind;
  issueQueue[issueCount].compressed := compressed;
  issueQueue[issueCount].ready := !compressed;
  issueQueue[issueCount].slots := slots;
  if kind = I_LONE then
    issueQueue[issueCount].line := line;
    if line = 0 then
      issueQueue[issueCount].value[0] := even;
    else
      issueQueue[issueCount].value[1] := odd;
    end;
    issueQueue[issueCount].fresh[line] := true;
    issueQueue[issueCount].fresh[1-line] := false;
  else
    issueQueue[issueCount].value[0] := even;
    issueQueue[issueCount].value[1] := odd;
    issueQueue[issueCount].fresh[0] := freshEven;
    issueQueue[issueCount].fresh[1] := freshOdd;
  end;
  issueCount := issueCount + 1;
end;

procedure Partner(t: Tag; line: Line; value: Value);
var done: boolean;
begin
  done := false;
  for u: Tag do
    if u != t & !done & tracker[u].state != T_FREE & tracker[u].kind = K_FABRIC
       & tracker[u].line = line & !tracker[u].drop then
      Respond(RSP_DATA, line, value, tracker[u].id);
      tracker[u].drop := true;
      done := true;
    end;
  end;
  if !done & !NewerHeld(line) then
    Respond(RSP_PARTNER, line, value, 0);
  end;
end;

-- The compressor takes a complete pair when it is idle. Otherwise the pair
-- is written plain and keeps its pool slots until it issues.
procedure PairReady(even: Value; odd: Value; freshEven: boolean; freshOdd: boolean;
                    fits: boolean; slots: 0..2);
begin
  if !CompressorBusy() then
    Enqueue(I_PAIR, 0, even, odd, freshEven, freshOdd, fits, 0);
  else
    Enqueue(I_PAIR, 0, even, odd, freshEven, freshOdd, false, slots);
  end;
end;

procedure TakeOlder(l: Line);
begin
  if !isundefined(stage[l].older) then
    issueQueue[issueCount-1].older[l] := stage[l].older;
  end;
end;

-- -----------------------------------------------------------------------------
-- Pipeline stages, last stage first
-- -----------------------------------------------------------------------------

-- Requester checks
procedure TakeResponse(rsp: Response);
begin
  switch rsp.kind
  case RSP_DATA:
    if !reads[rsp.id].busy | reads[rsp.id].line != rsp.line then
      error "read data for no outstanding read";
    end;
    if rsp.value.version < reads[rsp.id].floor then
      error "read returned data older than a completed write";
    end;
    undefine reads[rsp.id];
    reads[rsp.id].busy := false;
  case RSP_PARTNER:
    -- dropped while a write of that line is outstanding
    if issued[rsp.line] = answered[rsp.line] then
      if rsp.value.version < completed[rsp.line] then
        error "stale partner line";
      end;
    end;
  case RSP_ERROR:
    error "replay found no compressed pair";
  end;
end;

procedure TakeCompletion(cpl: Completion);
begin
  if cpl.version <= answered[cpl.line] | cpl.version > issued[cpl.line] then
    error "completion of a write that is not outstanding";
  end;
  answered[cpl.line] := cpl.version;
  if !cpl.failed then
    if linked[cpl.line] < cpl.version then
      error "write completed before it entered the link";
    end;
    completed[cpl.line] := cpl.version;
  end;
end;

-- The port takes a read line and a completion in one cycle. The completion
-- goes second, so a partner line taken in the same cycle is seen first.
procedure Deliver();
var rsp: Response;
    cpl: Completion;
begin
  if rspCount > 0 then
    rsp := rspQueue[0];
    for i := 0 to RSP_DEPTH-2 do
      rspQueue[i] := rspQueue[i+1];
    end;
    undefine rspQueue[RSP_DEPTH-1];
    rspCount := rspCount - 1;
    if rsp.kind = RSP_PARTNER then
      for i := 0 to CPL_DEPTH-1 do
        if i < cplCount then
          if cplQueue[i].ahead > 0 then
            cplQueue[i].ahead := cplQueue[i].ahead - 1;
          end;
        end;
      end;
    end;
    TakeResponse(rsp);
  end;

  if cplCount > 0 then
    if cplQueue[0].ahead = 0 then
      cpl := cplQueue[0];
      for i := 0 to CPL_DEPTH-2 do
        cplQueue[i] := cplQueue[i+1];
      end;
      undefine cplQueue[CPL_DEPTH-1];
      cplCount := cplCount - 1;
      TakeCompletion(cpl);
    end;
  end;
end;

-- Tail decision, one cycle after the line is registered
procedure TailDecision(fits: boolean);
var t: Tag;
    data: Slot;
    even: Value;
    odd: Value;
    pairEven: boolean;
    replayOdd: boolean;
begin
  if !backFull then
    return;
  end;
  t := backTag;
  data := backData;
  backFull := false;
  undefine backTag;
  undefine backData;

  if SlotOf(t) = 0 then
    pairEven := (data.kind = COMP | data.even.marker) & !tracker[t].hit[0];
    if pairEven & data.kind != COMP then
      error "plain line taken for a compressed pair";
    end;
    if data.kind = COMP & !pairEven then
      error "compressed pair taken for a plain line";
    end;
  else
    replayOdd := (data.kind = MARK | data.odd.marker) & !tracker[t].hit[1];
    if replayOdd & data.kind != MARK then
      error "plain line taken for a pair marker";
    end;
  end;

  if tracker[t].drop then
    FreeEntry(t);
  elsif tracker[t].kind = K_MERGE then
    -- merge return
    if stage[0].state != ST_NONE & stage[1].state != ST_NONE then
      PairReady(stage[0].value, stage[1].value, true, true, fits, 2);
      reserved := reserved - 1;
    elsif data.kind = COMP then
      -- the old partner line takes the reserved slot
      assert FreeSlots() >= 1 "no pool slot for merge data";
      reserved := reserved - 1;
      if stage[0].state = ST_NONE then
        PairReady(data.even, stage[1].value, false, true, fits, 2);
      else
        PairReady(stage[0].value, data.odd, true, false, fits, 2);
      end;
    else
      reserved := reserved - 1;
      if stage[0].state = ST_NONE then
        Enqueue(I_LONE, 1, stage[1].value, stage[1].value, false, true, false, 1);
      else
        Enqueue(I_LONE, 0, stage[0].value, stage[0].value, true, false, false, 1);
      end;
    end;
    TakeOlder(0);
    TakeOlder(1);
    ClearStage(0);
    ClearStage(1);
    merge := M_NONE;
    FreeEntry(t);
  elsif !tracker[t].replay & tracker[t].line = 1 then
    if data.kind = MARK then
      tracker[t].state := T_LINK;
      tracker[t].replay := true;
      Send(0, CMD_READ, t, data);
    else
      Respond(RSP_DATA, 1, data.odd, tracker[t].id);
      FreeEntry(t);
    end;
  elsif !tracker[t].replay then
    Respond(RSP_DATA, 0, data.even, tracker[t].id);
    if data.kind = COMP then
      Partner(t, 1, data.odd);
    end;
    FreeEntry(t);
  else
    if data.kind = COMP then
      Respond(RSP_DATA, 1, data.odd, tracker[t].id);
      Partner(t, 0, data.even);
    else
      Respond(RSP_ERROR, 1, data.even, tracker[t].id);
    end;
    FreeEntry(t);
  end;
end;

procedure Memory(slot: 0..3);
var cmd: Command;
begin
  if slot = 3 then
    -- merge data of another pair returns and its write leaves
    otherFlight := otherFlight - 1;
    reserved := reserved - 1;
    return;
  end;
  if slot = 2 then
    return;
  end;
  cmd := schQueue[slot][0];
  for i := 0 to SCH_DEPTH-2 do
    schQueue[slot][i] := schQueue[slot][i+1];
  end;
  undefine schQueue[slot][SCH_DEPTH-1];
  schCount[slot] := schCount[slot] - 1;
  if cmd.kind = CMD_WRITE then
    memory[slot] := cmd.data;
  else
    if tracker[cmd.tag].state != T_LINK | SlotOf(cmd.tag) != slot then
      error "read data for a tag that expects none";
    end;
    tracker[cmd.tag].state := T_BACK;
    backFull := true;
    backTag := cmd.tag;
    backData := memory[slot];
  end;
end;

-- Rules 2, 3 and 5: both slot commands enter the link in one step after every
-- read of the pair is back, and the collision set is updated in that step.
procedure IssueWrite(credit: boolean);
var entry: IssueEntry;
    slot: Slot;
    need: array [Line] of boolean;
    written: array [Line] of boolean;
    full: boolean;
begin
  if issueCount = 0 | !credit then
    return;
  end;
  entry := issueQueue[0];
  if !entry.ready | !TrackerIdle() | schCount[0] = SCH_DEPTH | schCount[1] = SCH_DEPTH
     | cplCount + Completions(entry) > CPL_DEPTH then
    return;
  end;

  -- collision set update
  for l: Line do
    written[l] := entry.kind = I_PAIR | entry.line = l;
    need[l] := false;
    if written[l] & !entry.compressed then
      need[l] := entry.value[l].marker;
    end;
  end;
  full := need[0] & need[1];
  for l: Line do
    if need[l] & way.valid & way.parity != l & !(written[1-l] & !need[1-l]) then
      full := true;
    end;
  end;

  if full then
    for l: Line do
      if entry.fresh[l] then
        if !isundefined(entry.older[l]) then
          Complete(true, l, entry.older[l]);
        end;
        Complete(true, l, entry.value[l].version);
      end;
    end;
  else
    for l: Line do
      if written[l] then
        if need[l] then
          way.valid := true;
          way.parity := l;
        elsif way.valid & way.parity = l then
          undefine way;
          way.valid := false;
        end;
      end;
    end;

    undefine slot;
    if entry.kind = I_LONE then
      slot.kind := PLAIN;
      if entry.line = 0 then
        slot.even := entry.value[0];
      else
        slot.odd := entry.value[1];
      end;
      Send(entry.line, CMD_WRITE, 0, slot);
    elsif entry.compressed then
      slot.kind := COMP;
      slot.even := entry.value[0];
      slot.odd := entry.value[1];
      Send(0, CMD_WRITE, 0, slot);
      undefine slot;
      slot.kind := MARK;
      Send(1, CMD_WRITE, 0, slot);
    else
      slot.kind := PLAIN;
      slot.even := entry.value[0];
      Send(0, CMD_WRITE, 0, slot);
      undefine slot;
      slot.kind := PLAIN;
      slot.odd := entry.value[1];
      Send(1, CMD_WRITE, 0, slot);
    end;
    for l: Line do
      if entry.fresh[l] then
        linked[l] := entry.value[l].version;
        if !isundefined(entry.older[l]) then
          Complete(false, l, entry.older[l]);
        end;
        Complete(false, l, entry.value[l].version);
      end;
    end;
  end;

  for i := 0 to ISSUE_DEPTH-2 do
    issueQueue[i] := issueQueue[i+1];
  end;
  undefine issueQueue[ISSUE_DEPTH-1];
  issueCount := issueCount - 1;
end;

procedure Lookup(t: Tag);
begin
  for l: Line do
    tracker[t].hit[l] := way.valid & way.parity = l;
  end;
end;

-- R2-3: a merge read waits while a write of the pair is in the compressor or READY.
-- Reservations come from the late count and keep a cycle apart.
procedure IssueMerge(reserveOk: boolean; var took: boolean);
var t: 0..2;
begin
  took := false;
  if !reserveOk | takeLast then
    return;
  end;
  if otherWait > 0 then
    otherWait := otherWait - 1;
    otherFlight := otherFlight + 1;
    reserved := reserved + 1;
    took := true;
    return;
  end;
  t := FreeTag();
  if merge != M_NEEDED | t = 2 | issueCount > 0 | schCount[0] = SCH_DEPTH then
    return;
  end;
  undefine tracker[t];
  tracker[t].state := T_LINK;
  tracker[t].kind := K_MERGE;
  tracker[t].replay := false;
  tracker[t].drop := false;
  tracker[t].young := false;
  Lookup(t);
  Send(0, CMD_READ, t, memory[0]);
  reserved := reserved + 1;
  took := true;
  merge := M_FLIGHT;
end;

-- Read FIFO head. A held read stalls the read FIFO only.
procedure AcceptRead();
var l: Line;
    t: 0..2;
begin
  if !readFull then
    return;
  end;
  l := readHead.line;

  if stage[l].state != ST_NONE then
    if rspCount < RSP_DEPTH then
      Respond(RSP_DATA, l, stage[l].value, readHead.id);
      readFull := false;
    end;
    return;
  end;

  -- R2-3 and R2-5 hold
  if issueCount > 0 then
    return;
  end;
  t := FreeTag();
  if t = 2 | schCount[l] = SCH_DEPTH then
    return;
  end;
  undefine tracker[t];
  tracker[t].state := T_LINK;
  tracker[t].kind := K_FABRIC;
  tracker[t].line := l;
  tracker[t].id := readHead.id;
  tracker[t].replay := false;
  tracker[t].drop := false;
  tracker[t].young := issueCount > 0;
  Lookup(t);
  Send(l, CMD_READ, t, memory[0]);
  readFull := false;
end;

-- Write FIFO head. A write that stores a line allocates a slot, and one
-- that replaces a line or streams into the compressor does not.
procedure AcceptWrite(fits: boolean; slotsOk: boolean; var allocated: boolean);
var l: Line;
begin
  allocated := false;
  if !writeFull then
    return;
  end;
  l := writeHead.line;

  -- R2-1 acceptance on the late count
  if !slotsOk then
    return;
  end;

  if writeHead.other then
    otherWait := otherWait + 1;
    allocated := true;
    writeFull := false;
    return;
  end;

  if stage[l].state != ST_NONE then
    -- The replaced write completes with the line that replaced it, because
    -- that line can still fail on a full collision set. A third write waits.
    if !isundefined(stage[l].older) then
      return;
    end;
    stage[l].older := stage[l].value.version;
    stage[l].value := writeHead.value;
  elsif merge != M_NONE then
    stage[l].state := ST_MERGE;
    stage[l].value := writeHead.value;
    undefine stage[l].timer;
    allocated := true;
  elsif stage[1-l].state = ST_WAIT then
    -- a partner arriving in the cycle the window ends is still matched
    allocated := CompressorBusy();
    if l = 0 then
      PairReady(writeHead.value, stage[1].value, true, true, fits, 2);
    else
      PairReady(stage[0].value, writeHead.value, true, true, fits, 2);
    end;
    TakeOlder(1-l);
    ClearStage(1-l);
  else
    stage[l].state := ST_WAIT;
    stage[l].value := writeHead.value;
    stage[l].timer := WINDOW;
    allocated := true;
  end;
  writeFull := false;
end;

procedure Window();
begin
  for l: Line do
    if stage[l].state = ST_WAIT then
      if stage[l].timer = 0 then
        stage[l].state := ST_MERGE;
        undefine stage[l].timer;
        merge := M_NEEDED;
      else
        stage[l].timer := stage[l].timer - 1;
      end;
    end;
  end;
end;

procedure Compressor(done: boolean);
begin
  for i := 0 to ISSUE_DEPTH-1 do
    if done & i < issueCount then
      if issueQueue[i].compressed & !issueQueue[i].ready then
        issueQueue[i].ready := true;
      end;
    end;
  end;
end;

-- -----------------------------------------------------------------------------
-- One clock cycle
-- -----------------------------------------------------------------------------

function WriteAllowed(input: WriteInput): boolean;
begin
  switch input
  case IN_NO_WRITE:
    return true;
  case IN_WRITE_EVEN, IN_MARKER_EVEN:
    return !writeFull & issued[0] < MAX_WRITES;
  case IN_WRITE_ODD, IN_MARKER_ODD:
    return !writeFull & issued[1] < MAX_WRITES;
  case IN_WRITE_OTHER:
    return !writeFull & otherCount < MAX_FOREIGN;
  end;
  return false;
end;

function ReadAllowed(input: ReadInput): boolean;
begin
  if input = IN_NO_READ then
    return true;
  end;
  return !readFull & readCount < MAX_READS & exists r: ReadId do !reads[r].busy end;
end;

function MemoryAllowed(slot: 0..3): boolean;
begin
  if slot = 3 then
    return otherFlight > 0;
  end;
  if slot = 2 then
    return true;
  end;
  if schCount[slot] = 0 then
    return false;
  end;
  if schQueue[slot][0].kind = CMD_READ then
    return !backFull & rspCount + 2 <= RSP_DEPTH;
  end;
  return true;
end;

procedure LoadWrite(input: WriteInput);
var l: Line;
begin
  if input = IN_NO_WRITE then
    return;
  end;
  undefine writeHead;
  writeFull := true;
  if input = IN_WRITE_OTHER then
    otherCount := otherCount + 1;
    writeHead.other := true;
    writeHead.line := 0;
    return;
  end;
  l := (input = IN_WRITE_EVEN | input = IN_MARKER_EVEN ? 0 : 1);
  issued[l] := issued[l] + 1;
  writeHead.other := false;
  writeHead.line := l;
  writeHead.value.version := issued[l];
  writeHead.value.marker := (input = IN_MARKER_EVEN | input = IN_MARKER_ODD);
end;

procedure LoadRead(input: ReadInput);
var l: Line;
    r: ReadId;
begin
  if input = IN_NO_READ then
    return;
  end;
  l := (input = IN_READ_EVEN ? 0 : 1);
  for i: ReadId do
    if !reads[i].busy then
      r := i;
    end;
  end;
  readCount := readCount + 1;
  reads[r].busy := true;
  reads[r].line := l;
  -- A line served from staging can still fail on a full set, so only
  -- completed writes bound the data of a later read.
  reads[r].floor := completed[l];
  undefine readHead;
  readFull := true;
  readHead.line := l;
  readHead.id := r;
end;

-- A pair finds the compressor idle or busy, never both in one cycle, so one
-- choice serves as "the pair fits" and as "the compressor finishes". The
-- read head is taken before the write head, so a read never sees a write
-- taken in the same cycle.
--
-- Write acceptance and merge reservation both decide on the count of two
-- cycles before, taken ahead of every stage. A write and a reservation in
-- one cycle therefore do not see each other, as in the RTL.
ruleset write: WriteInput; read: ReadInput; slot: 0..3; credit: boolean;
        choice: boolean do
  rule "cycle"
    WriteAllowed(write) & ReadAllowed(read) & MemoryAllowed(slot)
    & (credit | issueCount > 0)
    & (!choice | writeFull | backFull | CompressorBusy())
  ==>
  var room: SlotCount;
      slotsOk: boolean;
      reserveOk: boolean;
      allocated: boolean;
      took: boolean;
  begin
    room := Room();
    slotsOk := SlotsOk();
    reserveOk := ReserveOk();

    Deliver();
    TailDecision(choice);
    Memory(slot);
    IssueWrite(credit);
    IssueMerge(reserveOk, took);
    AcceptRead();
    AcceptWrite(choice, slotsOk, allocated);
    Window();
    Compressor(choice);
    LoadWrite(write);
    LoadRead(read);

    roomLast2 := roomLast;
    roomLast := room;
    allocLast2 := allocLast;
    allocLast := allocated;
    takeLast2 := takeLast;
    takeLast := took;
  end;
end;

-- -----------------------------------------------------------------------------
-- Start states
-- -----------------------------------------------------------------------------

ruleset c: boolean do
  startstate "memory holds pair 0"
  begin
    for l: Line do
      issued[l] := 0;
      answered[l] := 0;
      completed[l] := 0;
      linked[l] := 0;
      ClearStage(l);
    end;
    for r: ReadId do
      undefine reads[r];
      reads[r].busy := false;
    end;
    readCount := 0;
    otherCount := 0;
    finished := false;

    -- late count registers at their reset values
    roomLast := 0;
    roomLast2 := 0;
    allocLast := false;
    allocLast2 := false;
    takeLast := false;
    takeLast2 := false;
    undefine writeHead;
    writeFull := false;
    undefine readHead;
    readFull := false;
    undefine rspQueue;
    rspCount := 0;
    undefine cplQueue;
    cplCount := 0;
    merge := M_NONE;
    reserved := 0;
    otherWait := 0;
    otherFlight := 0;
    undefine issueQueue;
    issueCount := 0;
    for t: Tag do
      FreeEntry(t);
    end;
    undefine way;
    way.valid := false;
    backFull := false;
    undefine backTag;
    undefine backData;
    undefine schQueue;
    for s: Line do
      schCount[s] := 0;
    end;
    undefine memory;
    if c then
      memory[0].kind := COMP;
      memory[0].even.version := 0;
      memory[0].even.marker := false;
      memory[0].odd.version := 0;
      memory[0].odd.marker := false;
      memory[1].kind := MARK;
    else
      memory[0].kind := PLAIN;
      memory[0].even.version := 0;
      memory[0].even.marker := false;
      memory[1].kind := PLAIN;
      memory[1].odd.version := 0;
      memory[1].odd.marker := false;
    end;
  end;
end;

-- -----------------------------------------------------------------------------
-- Properties
-- -----------------------------------------------------------------------------

invariant "pool slots are owned once"
  Occupied() <= POOL_SLOTS & reserved <= FreeSlots();

-- The late count is checked against the exact count at the start of the
-- cycle in which it is used.
invariant "late acceptance holds on the exact count"
  SlotsOk() -> FreeSlots() >= reserved + 2;

invariant "late reservation holds on the exact count"
  ReserveOk() -> FreeSlots() >= reserved + 1;

invariant "no allocation or reservation in two cycles in a row"
  !(allocLast & allocLast2) & !(takeLast & takeLast2);

invariant "one merge read of the pair"
  !(tracker[0].state != T_FREE & tracker[0].kind = K_MERGE
    & tracker[1].state != T_FREE & tracker[1].kind = K_MERGE);

invariant "no read overtakes a ready write"
  forall t: Tag do tracker[t].state = T_FREE | !tracker[t].young end;

invariant "collision set lists every plain marker line"
  Settled() ->
    ((memory[0].kind = PLAIN & memory[0].even.marker) = (way.valid & way.parity = 0))
    & ((memory[1].kind = PLAIN & memory[1].odd.marker) = (way.valid & way.parity = 1));

invariant "odd marker has its compressed pair"
  Settled() -> !(memory[1].kind = MARK & memory[0].kind != COMP);

invariant "no completed write is lost"
  Settled() & !(memory[1].kind = MARK & memory[0].kind != COMP)
  -> (memory[0].even.version = completed[0]
      & (memory[1].kind = MARK ? memory[0].odd.version : memory[1].odd.version) = completed[1]);

-- Every cycle that changes nothing is a stutter, and the verifier reports a
-- state whose every successor is itself. Once all requests are answered the
-- run toggles a flag, so only a stopped pipeline with work left is reported.
rule "all requests complete"
  !writeFull & !readFull & rspCount = 0 & cplCount = 0
  & issued[0] = answered[0] & issued[1] = answered[1]
  & !reads[0].busy & !reads[1].busy & otherWait = 0 & otherFlight = 0
  & issued[0] = MAX_WRITES & issued[1] = MAX_WRITES & readCount = MAX_READS
  & otherCount = MAX_FOREIGN
==>
begin
  finished := !finished;
end;
