-- Credit loop and line ownership

-- Scaled sizes
const
  CREDITS : 2;
  FIFO_DEPTH : 2;
  STREAMS : 2;
  LINES : 3;
  SLOTS : 2;
  BINS : 2;
  BIN_LINES : 2;
  QUEUE_BURSTS : 1;
  REGION_LINES : 4;
  REGION_BASE : 1;
  ROW_LINES : 2;
  LOW_FREE_LINES : 1;
  BUFFERED_LINES : 1;

type
  Pointer : 0..2 * FIFO_DEPTH - 1;
  EntryIndex : 0..FIFO_DEPTH - 1;
  CreditCount : 0..CREDITS;
  StreamId : 0..STREAMS - 1;
  LineId : scalarset(LINES);
  LineCount : 0..LINES;
  LinePosition : 0..LINES - 1;
  FillCount : 0..SLOTS;
  MetaIndex : 0..REGION_LINES - 1;
  RowTag : 0..(REGION_BASE + REGION_LINES - 1) / ROW_LINES;
  GroupSlot : 0..BIN_LINES - 1;
  GroupCount : 0..BIN_LINES;
  BinIndex : 0..BINS - 1;
  BinCount : 0..BINS;
  BurstIndex : 0..QUEUE_BURSTS - 1;
  BurstCount : 0..QUEUE_BURSTS;

  LaneState : enum { LaneAccept, LaneRequest, LaneCleared, LaneRelease };
  ReadState : enum { ReadRun, ReadStop, ReadArm };
  LineState : enum { LineFree, LineOpen, LineClosed, LineBinned, LineQueued };
  FlushPhase : enum { FlushIdle, FlushStop, FlushClose, FlushBins, FlushDrain };

  StreamEntry : record
    open : boolean;
    line : LineId;
    fill : FillCount;
  end;

  LineRecord : record
    state : LineState;
    owner : StreamId;
    fill : FillCount;
    index : MetaIndex;
    buffered : boolean;
    closed_after : array [LineId] of boolean;
  end;

  LineGroup : record
    tag : RowTag;
    count : GroupCount;
    member : array [GroupSlot] of LineId;
  end;

var
  settled : boolean;
  lane_pin : boolean;
  mc_pin : boolean;

  sender_wait : boolean;
  sender_credits : CreditCount;

  rst_lane : boolean;
  rst_mc_in_lane : boolean;
  lane_state : LaneState;
  stop_seen : boolean;
  capture_valid : boolean;
  capture_before_reset : boolean;
  write_pointer : Pointer;
  entry_valid : array [EntryIndex] of boolean;
  entry_before_reset : array [EntryIndex] of boolean;

  rst_mc : boolean;
  read_state : ReadState;
  request_seen : boolean;
  write_seen : Pointer;
  write_seen_torn : boolean;
  read_pointer : Pointer;
  mc_ready : boolean;

  pipe_valid : boolean;
  pipe_sid : StreamId;
  pipe_entry : StreamEntry;

  stream : array [StreamId] of StreamEntry;
  free_map : array [LineId] of boolean;
  line : array [LineId] of LineRecord;
  next_index : MetaIndex;
  closed_count : LineCount;
  closed_line : array [LinePosition] of LineId;

  bin_count : BinCount;
  bin : array [BinIndex] of LineGroup;
  burst_count : BurstCount;
  burst : array [BurstIndex] of LineGroup;
  egress_valid : boolean;

  flush_busy : boolean;
  flush_request : boolean;
  flush_phase : FlushPhase;

-- Functions

function row_tag(index : MetaIndex) : RowTag;
begin
  return (REGION_BASE + index) / ROW_LINES;
end;

function lane_open() : boolean;
begin
  return lane_state = LaneAccept;
end;

function request_level() : boolean;
begin
  return lane_state = LaneRequest | lane_state = LaneCleared;
end;

function stop_level() : boolean;
begin
  return read_state != ReadRun;
end;

function entries_written() : 0..FIFO_DEPTH;
var count : 0..FIFO_DEPTH;
begin
  count := 0;
  for e : EntryIndex do
    if entry_valid[e] then
      count := count + 1;
    endif;
  endfor;
  return count;
end;

function free_lines() : LineCount;
var count : LineCount;
begin
  count := 0;
  for l : LineId do
    if free_map[l] then
      count := count + 1;
    endif;
  endfor;
  return count;
end;

function buffered_lines() : LineCount;
var count : LineCount;
begin
  count := 0;
  for l : LineId do
    if line[l].buffered then
      count := count + 1;
    endif;
  endfor;
  return count;
end;

function in_transit(l : LineId) : boolean;
begin
  return line[l].state = LineClosed | line[l].state = LineBinned | line[l].state = LineQueued;
end;

function matching_bin(tag : RowTag) : BinCount;
var found : BinCount;
begin
  found := BINS;
  for b : BinIndex do
    if b < bin_count then
      if bin[b].tag = tag then
        found := b;
      endif;
    endif;
  endfor;
  return found;
end;

-- Take a line only when every burst it would form finds room in the queue.
function batcher_takes(index : MetaIndex) : boolean;
var b : BinCount;
begin
  b := matching_bin(row_tag(index));
  if b < BINS then
    return bin[b].count + 1 < BIN_LINES | burst_count < QUEUE_BURSTS;
  elsif bin_count < BINS then
    return true;
  else
    return burst_count < QUEUE_BURSTS;
  endif;
end;

function handoff_ready() : boolean;
begin
  if closed_count = 0 then
    return false;
  endif;
  return !line[closed_line[0]].buffered & batcher_takes(line[closed_line[0]].index);
end;

function lines_idle() : boolean;
begin
  return !pipe_valid & free_lines() = LINES & flush_phase = FlushIdle & !flush_request;
end;

function handshake_quiet() : boolean;
begin
  return !lane_pin & !mc_pin & !rst_lane & !rst_mc & !rst_mc_in_lane
       & lane_state = LaneAccept & read_state = ReadRun
       & !stop_seen & !request_seen;
end;

function held_in_closed(l : LineId) : boolean;
begin
  return exists i : LinePosition do i < closed_count & closed_line[i] = l endexists;
end;

function held_in_bin(l : LineId) : boolean;
begin
  return exists b : BinIndex do
    b < bin_count & exists k : GroupSlot do k < bin[b].count & bin[b].member[k] = l endexists
  endexists;
end;

function held_in_queue(l : LineId) : boolean;
begin
  return exists q : BurstIndex do
    q < burst_count & exists k : GroupSlot do k < burst[q].count & burst[q].member[k] = l endexists
  endexists;
end;

-- Lane side of the FIFO

procedure clear_write_side();
begin
  if write_pointer != 0 then
    write_seen_torn := true;
  endif;
  write_pointer := 0;
  for e : EntryIndex do
    entry_valid[e] := false;
    entry_before_reset[e] := false;
  endfor;
end;

-- The capture register samples the pins at every lane edge, so a record
-- in it is written or lost at the next edge the lane side takes.
procedure take_capture();
var e : EntryIndex;
begin
  if capture_valid & lane_open() then
    e := write_pointer % FIFO_DEPTH;
    assert !entry_valid[e] "FIFO overrun";
    entry_valid[e] := true;
    entry_before_reset[e] := capture_before_reset;
    write_pointer := (write_pointer + 1) % (2 * FIFO_DEPTH);
  endif;
  capture_valid := false;
  capture_before_reset := false;
end;

-- Each state machine reacts within one cycle of its own clock, well before
-- anything it sends can come back through a synchronizer, so it is settled
-- at once after every change of its inputs.
procedure settle_lane();
var trigger : boolean;
begin
  if rst_lane then
    lane_state := LaneRequest;
    if stop_seen then
      clear_write_side();
    endif;
  else
    trigger := rst_mc_in_lane;
    for step := 1 to 4 do
      switch lane_state
      case LaneAccept:
        if trigger then
          lane_state := LaneRequest;
        endif;
      case LaneRequest:
        if stop_seen then
          clear_write_side();
          lane_state := LaneCleared;
        endif;
      case LaneCleared:
        if !trigger then
          lane_state := LaneRelease;
        endif;
      case LaneRelease:
        if trigger then
          lane_state := LaneRequest;
        elsif !stop_seen then
          lane_state := LaneAccept;
        endif;
      endswitch;
    endfor;
  endif;
end;

-- mc side of the FIFO

procedure settle_mc();
begin
  if rst_mc then
    read_state := ReadArm;
  else
    switch read_state
    case ReadRun:
      if request_seen then
        read_state := ReadStop;
      endif;
    case ReadStop:
      if !request_seen & write_seen = 0 then
        read_state := ReadRun;
      endif;
    case ReadArm:
      if request_seen then
        read_state := ReadStop;
      endif;
    endswitch;
  endif;
  if read_state != ReadRun then
    read_pointer := 0;
  endif;
end;

-- Rotate the FIFO pointers so that the read pointer is 0 whenever no reset
-- is under way. Only their differences matter then, and any rotation is
-- reachable by records that the filter drops, so each state stands for all
-- its rotations.
procedure normalize_pointers();
var shift : Pointer;
var valid : array [EntryIndex] of boolean;
var before_reset : array [EntryIndex] of boolean;
begin
  if handshake_quiet() & !write_seen_torn & read_pointer != 0 then
    shift := read_pointer;
    for e : EntryIndex do
      valid[e] := entry_valid[(e + shift) % FIFO_DEPTH];
      before_reset[e] := entry_before_reset[(e + shift) % FIFO_DEPTH];
    endfor;
    entry_valid := valid;
    entry_before_reset := before_reset;
    write_pointer := (write_pointer + 2 * FIFO_DEPTH - shift) % (2 * FIFO_DEPTH);
    write_seen := (write_seen + 2 * FIFO_DEPTH - shift) % (2 * FIFO_DEPTH);
    read_pointer := 0;
  endif;
end;

-- Lines

procedure clear_lines();
begin
  for l : LineId do
    free_map[l] := true;
    line[l].state := LineFree;
    undefine line[l].owner;
    undefine line[l].fill;
    undefine line[l].index;
    line[l].buffered := false;
    for m : LineId do
      line[l].closed_after[m] := false;
    endfor;
  endfor;
  for s : StreamId do
    stream[s].open := false;
    undefine stream[s].line;
    undefine stream[s].fill;
  endfor;
  next_index := 0;
  closed_count := 0;
  undefine closed_line;
  bin_count := 0;
  undefine bin;
  burst_count := 0;
  undefine burst;
  egress_valid := false;
end;

procedure end_pipe();
begin
  pipe_valid := false;
  undefine pipe_sid;
  undefine pipe_entry;
end;

procedure close_line(l : LineId);
begin
  assert line[l].state = LineOpen "close of a line that is not open";
  line[l].state := LineClosed;
  undefine line[l].owner;
  for m : LineId do
    if m != l & in_transit(m) then
      if line[m].index = line[l].index then
        line[m].closed_after[l] := true;
      endif;
    endif;
  endfor;
  closed_line[closed_count] := l;
  closed_count := closed_count + 1;
end;

procedure queue_bin(b : BinIndex);
var l : LineId;
begin
  assert burst_count < QUEUE_BURSTS "burst queue overrun";
  burst[burst_count] := bin[b];
  for k : GroupSlot do
    if k < bin[b].count then
      l := bin[b].member[k];
      assert line[l].state = LineBinned "queued line was not binned";
      line[l].state := LineQueued;
    endif;
  endfor;
  burst_count := burst_count + 1;
  for i : BinIndex do
    if i >= b & i + 1 < bin_count then
      bin[i] := bin[i + 1];
    endif;
  endfor;
  bin_count := bin_count - 1;
  undefine bin[bin_count];
end;

procedure bin_line(l : LineId);
var tag : RowTag;
var b : BinCount;
begin
  assert line[l].state = LineClosed "binned line was not closed";
  assert !line[l].buffered "line binned with writes in a buffer";
  tag := row_tag(line[l].index);
  b := matching_bin(tag);
  if b = BINS then
    if bin_count = BINS then
      queue_bin(0);
    endif;
    b := bin_count;
    bin[b].tag := tag;
    bin[b].count := 0;
    bin_count := bin_count + 1;
  endif;
  bin[b].member[bin[b].count] := l;
  bin[b].count := bin[b].count + 1;
  line[l].state := LineBinned;
  if bin[b].count = BIN_LINES then
    queue_bin(b);
  endif;
end;

-- Start

startstate "power up"
begin
  settled := false;
  lane_pin := false;
  mc_pin := false;
  sender_wait := false;
  sender_credits := CREDITS;

  rst_lane := false;
  rst_mc_in_lane := false;
  lane_state := LaneAccept;
  stop_seen := false;
  capture_valid := false;
  capture_before_reset := false;
  write_pointer := 0;
  for e : EntryIndex do
    entry_valid[e] := false;
    entry_before_reset[e] := false;
  endfor;

  rst_mc := false;
  read_state := ReadRun;
  request_seen := false;
  write_seen := 0;
  write_seen_torn := false;
  read_pointer := 0;
  mc_ready := true;

  end_pipe();
  clear_lines();

  flush_busy := false;
  flush_request := false;
  flush_phase := FlushIdle;
end;

-- Environment

rule "stop injecting resets"
  !settled
==>
begin
  settled := true;
end;

-- Nothing past the FIFO read sees a lane reset, so it is asserted only
-- while no line is in use and no flush runs, to keep the state count small.
rule "assert lane reset pin"
  !settled & !lane_pin & lines_idle()
==>
begin
  lane_pin := true;
  sender_wait := true;
  undefine sender_credits;
end;

-- Whatever the mc side does in the few cycles before its reset reaches the
-- logic is cleared by it, so the pin and the mc-side reset are one step.
rule "assert mc reset"
  !settled & !mc_pin
==>
begin
  mc_pin := true;
  sender_wait := true;
  undefine sender_credits;
  capture_before_reset := capture_valid;
  for e : EntryIndex do
    entry_before_reset[e] := entry_valid[e];
  endfor;
  rst_mc := true;
  mc_ready := false;
  settle_mc();
  end_pipe();
  clear_lines();
  flush_phase := FlushIdle;
end;

-- Release a pin only after its reset has reached the logic, which the
-- minimum reset length guarantees.
rule "release lane reset pin"
  lane_pin & rst_lane
==>
begin
  lane_pin := false;
end;

-- The minimum mc reset length also covers the lane side's request
-- reaching the mc side while that side is still in reset.
rule "release mc reset pin"
  mc_pin & rst_mc & rst_mc_in_lane & request_seen
==>
begin
  mc_pin := false;
end;

rule "write CTRL.flush"
  !flush_busy
==>
begin
  flush_busy := true;
  flush_request := true;
end;

-- Sender

rule "send record"
  !sender_wait & sender_credits > 0 & !capture_valid
==>
begin
  assert lane_open() "sender sends into a lane that is not accepting";
  sender_credits := sender_credits - 1;
  capture_valid := true;
end;

rule "sender restarts after reset"
  sender_wait & handshake_quiet()
==>
begin
  assert entries_written() = 0 & !capture_valid "FIFO not empty after reset";
  assert write_pointer = read_pointer & write_seen = read_pointer "FIFO pointers disagree after reset";
  sender_wait := false;
  sender_credits := CREDITS;
end;

-- Lane clock domain

rule "lane reset reaches the logic"
  lane_pin & !rst_lane
==>
begin
  rst_lane := true;
  capture_valid := false;
  capture_before_reset := false;
  -- Leave the entries as they are, because the mc side may read them until
  -- it sees the request. Their gates open only for a write.
  settle_lane();
end;

rule "lane reset released"
  !lane_pin & rst_lane
==>
begin
  take_capture();
  rst_lane := false;
  settle_lane();
  normalize_pointers();
end;

rule "lane sees mc reset change"
  rst_mc_in_lane != rst_mc
==>
begin
  take_capture();
  rst_mc_in_lane := rst_mc;
  settle_lane();
  normalize_pointers();
end;

rule "lane sees stop change"
  stop_seen != stop_level()
==>
begin
  take_capture();
  stop_seen := stop_level();
  settle_lane();
  normalize_pointers();
end;

rule "lane writes captured record"
  capture_valid
==>
begin
  take_capture();
  normalize_pointers();
end;

-- mc clock domain, FIFO read side

rule "mc reset released"
  !mc_pin & rst_mc
==>
begin
  rst_mc := false;
  settle_mc();
  normalize_pointers();
end;

rule "mc sees request change"
  request_seen != request_level()
==>
begin
  request_seen := request_level();
  settle_mc();
  normalize_pointers();
end;

rule "mc sees write pointer"
  write_seen != write_pointer | write_seen_torn
==>
begin
  write_seen := write_pointer;
  write_seen_torn := false;
  settle_mc();
  normalize_pointers();
end;

-- The hclk side sees the end of the mc reset, ends any flush that the
-- reset cut short, replays the registers and sets the enable again.
rule "sweep and register replay finish"
  !rst_mc & !mc_ready
==>
begin
  flush_busy := false;
  flush_request := false;
  mc_ready := true;
end;

-- A record that the throttle or the filter drops only returns its credit,
-- so the choice is made at the read, ahead of the slot it will never need.
ruleset s : StreamId; kept : boolean do
  rule "read FIFO entry"
    !rst_mc & read_state = ReadRun & write_seen != read_pointer
    & mc_ready & flush_phase = FlushIdle & !pipe_valid
  ==>
  var e : EntryIndex;
  begin
    assert !write_seen_torn "read against a write pointer caught mid-change";
    e := read_pointer % FIFO_DEPTH;
    assert entry_valid[e] "stale FIFO read";
    assert !entry_before_reset[e] "record written before the mc reset read after it";
    entry_valid[e] := false;
    read_pointer := (read_pointer + 1) % (2 * FIFO_DEPTH);
    if !sender_wait then
      assert sender_credits < CREDITS "credit above the limit";
      sender_credits := sender_credits + 1;
    endif;
    if kept then
      pipe_valid := true;
      pipe_sid := s;
      pipe_entry := stream[s];
    endif;
    normalize_pointers();
  end;
endruleset;

-- Record pipeline

rule "write slot of open line"
  pipe_valid & pipe_entry.open & buffered_lines() < BUFFERED_LINES
==>
var l : LineId;
var fill : FillCount;
begin
  l := pipe_entry.line;
  assert line[l].state = LineOpen "slot write to a line that is not open";
  assert line[l].owner = pipe_sid "slot write to another stream's line";
  assert line[l].fill = pipe_entry.fill "slot written twice or skipped";
  fill := pipe_entry.fill + 1;
  line[l].fill := fill;
  line[l].buffered := true;
  if fill = SLOTS then
    stream[pipe_sid].open := false;
    undefine stream[pipe_sid].line;
    undefine stream[pipe_sid].fill;
    close_line(l);
  else
    stream[pipe_sid].fill := fill;
  endif;
  end_pipe();
end;

ruleset l : LineId do
  rule "open line and write slot 0"
    pipe_valid & !pipe_entry.open & free_map[l] & buffered_lines() < BUFFERED_LINES
  ==>
  begin
    assert line[l].state = LineFree "allocated line is not free";
    assert !stream[pipe_sid].open "stream opens a second line";
    free_map[l] := false;
    line[l].state := LineOpen;
    line[l].owner := pipe_sid;
    line[l].fill := 1;
    line[l].index := next_index;
    line[l].buffered := true;
    next_index := (next_index + 1) % REGION_LINES;
    stream[pipe_sid].open := true;
    stream[pipe_sid].line := l;
    stream[pipe_sid].fill := 1;
    end_pipe();
  end;

  rule "write buffer empties"
    line[l].buffered
  ==>
  begin
    line[l].buffered := false;
  end;
endruleset;

-- Coalescer hand-off and batcher

-- Hand closed lines over in the order they closed, so that two lines with
-- one metadata address leave in that order.
rule "oldest closed line goes to batcher"
  handoff_ready()
==>
var l : LineId;
begin
  l := closed_line[0];
  for i : LinePosition do
    if i + 1 < closed_count then
      closed_line[i] := closed_line[i + 1];
    endif;
  endfor;
  closed_count := closed_count - 1;
  undefine closed_line[closed_count];
  bin_line(l);
end;

rule "oldest bin leaves early"
  bin_count > 0 & burst_count < QUEUE_BURSTS
  & (free_lines() < LOW_FREE_LINES | flush_phase = FlushBins)
==>
begin
  queue_bin(0);
end;

-- Drain and write port

rule "drain read"
  burst_count > 0 & !egress_valid
==>
var l : LineId;
begin
  l := burst[0].member[0];
  assert line[l].state = LineQueued "drain read of a line that is not queued";
  assert !line[l].buffered "drain read before the line's writes left the buffers";
  for m : LineId do
    assert !in_transit(m) | !line[m].closed_after[l] "line leaves ahead of an earlier closed line with its address";
  endfor;
  line[l].state := LineFree;
  undefine line[l].fill;
  undefine line[l].index;
  for m : LineId do
    line[m].closed_after[l] := false;
    line[l].closed_after[m] := false;
  endfor;
  free_map[l] := true;
  for k : GroupSlot do
    if k + 1 < burst[0].count then
      burst[0].member[k] := burst[0].member[k + 1];
    endif;
  endfor;
  burst[0].count := burst[0].count - 1;
  undefine burst[0].member[burst[0].count];
  if burst[0].count = 0 then
    for i : BurstIndex do
      if i + 1 < burst_count then
        burst[i] := burst[i + 1];
      endif;
    endfor;
    burst_count := burst_count - 1;
    undefine burst[burst_count];
  endif;
  egress_valid := true;
end;

-- One step stands for both beats, each taken whenever wr_ready allows.
rule "line leaves the write port"
  egress_valid
==>
begin
  egress_valid := false;
end;

-- Flush sequencer

rule "flush starts"
  flush_request & flush_phase = FlushIdle & !rst_mc & mc_ready
==>
begin
  flush_request := false;
  flush_phase := FlushStop;
end;

rule "flush sees pipeline and buffers empty"
  flush_phase = FlushStop & !pipe_valid & buffered_lines() = 0
==>
begin
  flush_phase := FlushClose;
end;

ruleset s : StreamId do
  rule "flush closes open line"
    flush_phase = FlushClose & stream[s].open
  ==>
  var l : LineId;
  begin
    l := stream[s].line;
    assert line[l].fill = stream[s].fill "partial line closes with a wrong fill";
    stream[s].open := false;
    undefine stream[s].line;
    undefine stream[s].fill;
    close_line(l);
  end;
endruleset;

rule "flush close sweep done"
  flush_phase = FlushClose & forall s : StreamId do !stream[s].open endforall
==>
begin
  flush_phase := FlushBins;
end;

-- Keep moving bins until the lines closed by the sweep have been binned
-- and have left too.
rule "flush bins done"
  flush_phase = FlushBins & closed_count = 0 & bin_count = 0
==>
begin
  flush_phase := FlushDrain;
end;

rule "flush done"
  flush_phase = FlushDrain & burst_count = 0 & !egress_valid
==>
begin
  for l : LineId do
    assert line[l].state = LineFree "line left behind by the flush";
  endfor;
  flush_phase := FlushIdle;
  flush_busy := false;
end;

-- Properties

invariant "credits balance while the lane runs"
  !sender_wait -> sender_credits + (capture_valid ? 1 : 0) + entries_written() = CREDITS;

invariant "flush_busy reads 1 while a flush runs"
  flush_phase != FlushIdle -> flush_busy;

invariant "free map matches line states"
  forall l : LineId do free_map[l] = (line[l].state = LineFree) endforall;

invariant "open line has exactly one owner"
  forall l : LineId do
    line[l].state = LineOpen ->
      (stream[line[l].owner].open & stream[line[l].owner].line = l
       & stream[line[l].owner].fill = line[l].fill)
  endforall;

invariant "open stream points at its own line"
  forall s : StreamId do
    stream[s].open -> (line[stream[s].line].state = LineOpen & line[stream[s].line].owner = s)
  endforall;

invariant "line in transit is held in one place"
  forall l : LineId do
    (held_in_closed(l) = (line[l].state = LineClosed))
    & (held_in_bin(l) = (line[l].state = LineBinned))
    & (held_in_queue(l) = (line[l].state = LineQueued))
  endforall;

liveness "idle is reachable without resets"
  settled & !sender_wait & sender_credits = CREDITS & !capture_valid
  & entries_written() = 0 & handshake_quiet() & mc_ready & !pipe_valid
  & free_lines() = LINES & closed_count = 0 & bin_count = 0 & burst_count = 0
  & !egress_valid & flush_phase = FlushIdle & !flush_busy & !flush_request;
