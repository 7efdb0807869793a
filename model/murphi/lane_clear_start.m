-- Lane FIFO clear from every power-up state

-- Scaled sizes and the rule under check
-- CLEAR_IN_CLEARED false gives the clear of the write pointer in the
-- request state alone, which must end in a deadlock.
const
  FIFO_DEPTH : 2;
  CREDITS : 2;
  CLEAR_IN_CLEARED : true;

type
  Pointer : 0..2 * FIFO_DEPTH - 1;
  EntryIndex : 0..FIFO_DEPTH - 1;
  CreditCount : 0..CREDITS;

  -- Encodings of lane_ingress, bit 1 of the lane state is the request and
  -- bit 0 of the read state the stop. Read state 2 has no name in the RTL.
  LaneState : 0..3;
  ReadState : 0..3;

const
  LANE_ACCEPT : 0;
  LANE_RELEASE : 1;
  LANE_REQUEST : 2;
  LANE_CLEARED : 3;
  READ_RUN : 0;
  READ_STOP : 1;
  READ_ARM : 3;

var
  -- Lane domain
  lane_release1 : boolean;
  lane_release2 : boolean;
  lane_hold1 : boolean;
  lane_hold2 : boolean;
  cross1 : boolean;
  cross2 : boolean;
  stop1 : boolean;
  stop2 : boolean;
  lane_state : LaneState;
  write_bin : Pointer;
  write_gray : Pointer;
  capture_valid : boolean;
  lane_valid : boolean;

  -- mc domain
  mc_rst_n : boolean;
  mc_release1 : boolean;
  mc_release2 : boolean;
  mc_hold1 : boolean;
  mc_hold2 : boolean;
  request1 : boolean;
  request2 : boolean;
  pointer1 : Pointer;
  pointer2 : Pointer;
  read_state : ReadState;
  read_gray : Pointer;

  -- Edges since power-up, up to the two that reload a synchronizer
  lane_edges : 0..2;
  mc_edges : 0..2;

  -- Sender and the records written after its restart
  restarted : boolean;
  credits : CreditCount;
  entry_valid : array [EntryIndex] of boolean;

-- Functions

function gray(value : Pointer) : Pointer;
begin
  switch value
  case 0: return 0;
  case 1: return 1;
  case 2: return 3;
  else return 2;
  endswitch;
end;

function binary(code : Pointer) : Pointer;
begin
  switch code
  case 0: return 0;
  case 1: return 1;
  case 3: return 2;
  else return 3;
  endswitch;
end;

function bit_of(value : Pointer; position : 0..1) : 0..1;
begin
  if position = 0 then
    return value % 2;
  else
    return value / 2;
  endif;
end;

function requesting() : boolean;
begin
  return lane_state = LANE_REQUEST | lane_state = LANE_CLEARED;
end;

function stopping() : boolean;
begin
  return read_state = READ_STOP | read_state = READ_ARM;
end;

-- Both resets released and every synchronizer settled on its source
function quiet() : boolean;
begin
  return mc_rst_n & mc_release1 & mc_release2 & !mc_hold1 & !mc_hold2
       & lane_release1 & lane_release2 & !lane_hold1 & !lane_hold2
       & !cross1 & !cross2
       & lane_state = LANE_ACCEPT & read_state = READ_RUN
       & !stop1 & !stop2 & !request1 & !request2
       & pointer1 = write_gray & pointer2 = write_gray & !capture_valid;
end;

-- Start in every power-up state
-- The lane reset pin stays high, so its synchronizer may hold anything.
-- mc_rst_n is low from power-up and its asynchronous clear holds the
-- release flops at 0, while the two retiming flops after them may hold
-- anything. The read pointer starts at 0, because the reads before the mc
-- reset reaches the logic are of no record, the read state never looks at
-- the pointer, and arm and stop clear it. The read side's binary pointer
-- only picks the entry, so the model keeps the Gray pointer alone. The
-- synchronized write pointer starts at 0 or 3 in each stage, because the mc
-- side tells only zero from nonzero in the two edges before its reset takes
-- hold, and reloads both stages before that reset ends.
ruleset start_lane : LaneState; start_bin : Pointer; start_gray : Pointer;
        start_stop1 : boolean; start_stop2 : boolean;
        start_release1 : boolean; start_release2 : boolean;
        start_hold1 : boolean; start_hold2 : boolean;
        start_cross1 : boolean; start_cross2 : boolean; start_capture : boolean;
        start_read : ReadState; start_request1 : boolean; start_request2 : boolean;
        start_pointer1 : boolean; start_pointer2 : boolean;
        start_mc_hold1 : boolean; start_mc_hold2 : boolean do
  startstate "power up"
  begin
    lane_release1 := start_release1;
    lane_release2 := start_release2;
    lane_hold1 := start_hold1;
    lane_hold2 := start_hold2;
    cross1 := start_cross1;
    cross2 := start_cross2;
    stop1 := start_stop1;
    stop2 := start_stop2;
    lane_state := start_lane;
    write_bin := start_bin;
    write_gray := start_gray;
    capture_valid := start_capture & start_lane = LANE_ACCEPT;
    lane_valid := false;

    mc_rst_n := false;
    mc_release1 := false;
    mc_release2 := false;
    mc_hold1 := start_mc_hold1;
    mc_hold2 := start_mc_hold2;
    request1 := start_request1;
    request2 := start_request2;
    pointer1 := start_pointer1 ? 3 : 0;
    pointer2 := start_pointer2 ? 3 : 0;
    read_state := start_read;
    read_gray := 0;

    lane_edges := 0;
    mc_edges := 0;
    restarted := false;
    credits := 0;
    for e : EntryIndex do
      entry_valid[e] := false;
    endfor;
  end;
endruleset;

-- Reset pin

-- The minimum mc reset length covers both reset synchronizers and the
-- lane side's request reaching the mc side while that side is still in
-- reset. Every synchronizer must have been reloaded since power-up, so that
-- no stage still holds its start value.
rule "release mc_rst_n"
  !mc_rst_n & lane_edges = 2 & mc_edges = 2 & mc_hold1 & mc_hold2 & cross1 & cross2
  & request2 & requesting()
==>
begin
  mc_rst_n := true;
end;

-- Sender

rule "sender restarts"
  !restarted & quiet()
==>
begin
  assert write_bin = 0 & write_gray = 0 & pointer2 = 0 & read_gray = 0
    "FIFO pointers not 0 and equal when the sender starts";
  restarted := true;
  credits := CREDITS;
end;

rule "sender presents record"
  restarted & credits > 0 & !lane_valid
==>
begin
  assert lane_state = LANE_ACCEPT "sender sends into a lane that is not accepting";
  credits := credits - 1;
  lane_valid := true;
end;

-- Lane clock edge
-- Every flop of the domain takes the value computed from the state before
-- the edge.
rule "lane edge"
  true
==>
var rst_lane : boolean;
var trigger : boolean;
var next_state : LaneState;
var clearing : boolean;
var write : boolean;
var e : EntryIndex;
begin
  rst_lane := lane_hold2;
  trigger := rst_lane | cross2;

  -- Step the lane side of the clear
  next_state := lane_state;
  if rst_lane then
    next_state := LANE_REQUEST;
  else
    switch lane_state
    case LANE_ACCEPT:
      if trigger then
        next_state := LANE_REQUEST;
      endif;
    case LANE_REQUEST:
      if stop2 then
        next_state := LANE_CLEARED;
      endif;
    case LANE_CLEARED:
      if !trigger then
        next_state := LANE_RELEASE;
      endif;
    else
      if trigger then
        next_state := LANE_REQUEST;
      elsif !stop2 then
        next_state := LANE_ACCEPT;
      endif;
    endswitch;
  endif;

  -- Clear or advance the write pointer
  if CLEAR_IN_CLEARED then
    clearing := stop2 & requesting();
  else
    clearing := stop2 & lane_state = LANE_REQUEST;
  endif;
  write := capture_valid & lane_state = LANE_ACCEPT;
  if clearing then
    write_bin := 0;
    write_gray := 0;
  elsif write then
    if restarted then
      e := write_bin % FIFO_DEPTH;
      assert !entry_valid[e] "FIFO overrun";
      entry_valid[e] := true;
    endif;
    write_bin := (write_bin + 1) % (2 * FIFO_DEPTH);
    write_gray := gray(write_bin);
  endif;

  -- Capture the pins, which hold a record for one edge
  capture_valid := lane_valid;
  lane_valid := false;

  -- Shift the synchronizers
  stop2 := stop1;
  stop1 := stopping();
  cross2 := cross1;
  cross1 := mc_hold2;
  lane_hold2 := lane_hold1;
  lane_hold1 := !lane_release2;
  lane_release2 := lane_release1;
  lane_release1 := true;

  lane_state := next_state;
  if lane_edges < 2 then
    lane_edges := lane_edges + 1;
  endif;
end;

-- mc clock edge
-- A pointer bit that changed just before the edge may resolve to its old
-- value in the first stage, so a multi-bit change can be seen in pieces.
-- The choice is open only before the restart, because the edges of the two
-- clocks interleave freely here and a bit held back over two increments
-- would show a pointer that was never written.
ruleset late0 : boolean; late1 : boolean do
  rule "mc edge"
    true
  ==>
  var rst_mc : boolean;
  var next_state : ReadState;
  var running : boolean;
  var read : boolean;
  var e : EntryIndex;
  var resolved : Pointer;
  begin
    rst_mc := mc_hold2;

    -- Step the mc side of the clear
    next_state := read_state;
    if rst_mc then
      next_state := READ_ARM;
    else
      switch read_state
      case READ_RUN:
        if request2 then
          next_state := READ_STOP;
        endif;
      case READ_STOP:
        if !request2 & pointer2 = 0 then
          next_state := READ_RUN;
        endif;
      else
        if request2 then
          next_state := READ_STOP;
        endif;
      endswitch;
    endif;

    -- Read with read_enable and rec_ready high
    running := read_state = READ_RUN;
    read := running & pointer2 != read_gray;
    if read & restarted then
      e := binary(read_gray) % FIFO_DEPTH;
      assert entry_valid[e] "stale FIFO read";
      entry_valid[e] := false;
      assert credits < CREDITS "credit above the limit";
      credits := credits + 1;
    endif;
    if !running then
      read_gray := 0;
    elsif read then
      read_gray := gray((binary(read_gray) + 1) % (2 * FIFO_DEPTH));
    endif;

    -- Shift the synchronizers
    resolved := 0;
    if late0 & !restarted then
      resolved := resolved + bit_of(pointer1, 0);
    else
      resolved := resolved + bit_of(write_gray, 0);
    endif;
    if late1 & !restarted then
      resolved := resolved + 2 * bit_of(pointer1, 1);
    else
      resolved := resolved + 2 * bit_of(write_gray, 1);
    endif;
    pointer2 := pointer1;
    pointer1 := resolved;
    request2 := request1;
    request1 := requesting();
    mc_hold2 := mc_hold1;
    mc_hold1 := !mc_release2;
    mc_release2 := mc_release1 & mc_rst_n;
    mc_release1 := mc_rst_n;

    read_state := next_state;
    if mc_edges < 2 then
      mc_edges := mc_edges + 1;
    endif;
  end;
endruleset;

-- Properties

invariant "lane and mc sides stay in accept and run after the restart"
  restarted -> (lane_state = LANE_ACCEPT & read_state = READ_RUN);

invariant "credits balance after the restart"
  restarted -> credits + (lane_valid ? 1 : 0) + (capture_valid ? 1 : 0)
               + (entry_valid[0] ? 1 : 0) + (entry_valid[1] ? 1 : 0) = CREDITS;

-- Check convergence as the absence of deadlock
-- Once both resets have ended the lane side only moves on from request
-- through cleared and release to accept, and the mc side can leave run only
-- on a request, so a clear that does not end stops in a state that no edge
-- changes, which the checker reports as a deadlock. The restart keeps the
-- sender busy for ever, so a finished clear is never taken for one.
