-- Stream state and filter pipeline

-- Scaled sizes
const
  STREAMS : 2;
  ADDRESSES : 2;
  LANE1_STREAMS : 1;
  LANE1_ADDRESSES : 1;
  ROWS : 2;
  QUEUE_DEPTH : 2;
  -- Set to false for the release structure, without the skid at S2
  SKID_AT_S2 : true;
  WORK_LIMIT : 2 * (5 + 4 + 3 + 2 * QUEUE_DEPTH);

type
  LaneId : 0..1;
  StreamId : 0..STREAMS - 1;
  Address : 0..ADDRESSES - 1;
  RowIndex : 0..ROWS - 1;
  Tag : 0..ADDRESSES - 1;
  QueueIndex : 0..QUEUE_DEPTH - 1;
  QueueCount : 0..QUEUE_DEPTH;
  Offer0 : 0..STREAMS * ADDRESSES;
  Offer1 : 0..LANE1_STREAMS * LANE1_ADDRESSES;
  Work : 0..WORK_LIMIT;
  ImageIndex : 0..1;

  Slot : record
    valid : boolean;
    tag : Tag;
  end;

  BankRow : record
    newest : Slot;
    older : Slot;
  end;

  TableEntry : record
    history : Address;
    open : boolean;
  end;

  ReadStage : record
    valid : boolean;
    sid : StreamId;
    address : Address;
    history : Address;
    open : boolean;
  end;

  SignatureStage : record
    valid : boolean;
    sid : StreamId;
    address : Address;
    row : RowIndex;
    tag : Tag;
    open : boolean;
  end;

  Granted : record
    sid : StreamId;
    address : Address;
    open : boolean;
    decided : boolean;
    hit : boolean;
  end;

  Lookup : record
    valid : boolean;
    lane : LaneId;
    row : RowIndex;
    tag : Tag;
    array_row : BankRow;
  end;

  Image : record
    valid : boolean;
    row : RowIndex;
    value : BankRow;
  end;

var
  table : array [LaneId] of array [StreamId] of TableEntry;
  read_stage : array [LaneId] of ReadStage;
  sig_stage : array [LaneId] of SignatureStage;
  skid_stage : array [LaneId] of SignatureStage;
  queue : array [LaneId] of array [QueueIndex] of Granted;
  queue_count : array [LaneId] of QueueCount;

  bank : array [RowIndex] of BankRow;
  image : array [ImageIndex] of Image;
  priority : LaneId;
  lookup : Lookup;

  offer_ready : array [LaneId] of boolean;
  head_waits : boolean;
  lost_bank : array [LaneId] of boolean;

  reference_history : array [LaneId] of array [StreamId] of Address;
  reference_open : array [LaneId] of array [StreamId] of boolean;
  reference_bank : array [RowIndex] of BankRow;

-- Signature

function signature_row(sid : StreamId; address : Address; history : Address) : RowIndex;
begin
  return (history + sid) % ROWS;
end;

function signature_tag(sid : StreamId; address : Address; history : Address) : Tag;
begin
  return address;
end;

function row_holds(value : BankRow; tag : Tag) : boolean;
begin
  return (value.newest.valid & value.newest.tag = tag)
       | (value.older.valid & value.older.tag = tag);
end;

function slots_equal(a : Slot; b : Slot) : boolean;
begin
  if a.valid & b.valid then
    return a.tag = b.tag;
  endif;
  return a.valid = b.valid;
end;

function rows_equal(a : BankRow; b : BankRow) : boolean;
begin
  return slots_equal(a.newest, b.newest) & slots_equal(a.older, b.older);
end;

function empty_row() : BankRow;
var value : BankRow;
begin
  value.newest.valid := false;
  undefine value.newest.tag;
  value.older.valid := false;
  undefine value.older.tag;
  return value;
end;

function row_matches_reference(r : RowIndex) : boolean;
var value : BankRow;
var found : boolean;
begin
  found := false;
  for i : ImageIndex do
    if !found & image[i].valid then
      if image[i].row = r then
        found := true;
        value := image[i].value;
      endif;
    endif;
  endfor;
  if !found then
    value := bank[r];
  endif;
  return rows_equal(value, reference_bank[r]);
end;

-- Pipeline control, all from the registered state

function requests(l : LaneId) : boolean;
begin
  return sig_stage[l].valid & queue_count[l] < QUEUE_DEPTH;
end;

function granted(l : LaneId) : boolean;
begin
  return requests(l) & (!requests(1 - l) | priority = l);
end;

-- With the skid at S2 the stall into S1 is the skid's valid register alone.
function read_moves(l : LaneId) : boolean;
begin
  if SKID_AT_S2 then
    return read_stage[l].valid & !skid_stage[l].valid;
  endif;
  return read_stage[l].valid & (!sig_stage[l].valid | granted(l));
end;

function read_free(l : LaneId) : boolean;
begin
  return !read_stage[l].valid | read_moves(l);
end;

function head_decided(l : LaneId) : boolean;
begin
  return queue_count[l] > 0 & queue[l][0].decided;
end;

function head_miss(l : LaneId) : boolean;
begin
  return head_decided(l) & !queue[l][0].hit;
end;

function in_flight(l : LaneId; s : StreamId) : boolean;
begin
  return (read_stage[l].valid & read_stage[l].sid = s)
       | (sig_stage[l].valid & sig_stage[l].sid = s)
       | (skid_stage[l].valid & skid_stage[l].sid = s)
       | exists i : QueueIndex do i < queue_count[l] & queue[l][i].sid = s endexists;
end;

function lane_empty(l : LaneId) : boolean;
begin
  return !read_stage[l].valid & !sig_stage[l].valid & !skid_stage[l].valid & queue_count[l] = 0;
end;

function pipeline_empty() : boolean;
begin
  return forall l : LaneId do lane_empty(l) endforall & !lookup.valid;
end;

-- Count the stages left to every record in flight
function work() : Work;
var total : Work;
begin
  total := 0;
  for l : LaneId do
    if read_stage[l].valid then
      total := total + 5;
    endif;
    if skid_stage[l].valid then
      total := total + 4;
    endif;
    if sig_stage[l].valid then
      total := total + 3;
    endif;
    for i : QueueIndex do
      if i < queue_count[l] then
        if queue[l][i].decided then
          total := total + 1;
        else
          total := total + 2;
        endif;
      endif;
    endfor;
  endfor;
  return total;
end;

-- Find the history of an entering record from the youngest older record
-- of its stream still in flight, or else from the table.
function entering_history(l : LaneId; s : StreamId) : Address;
var history : Address;
begin
  history := table[l][s].history;
  for i : QueueIndex do
    if i < queue_count[l] then
      if queue[l][i].sid = s then
        history := queue[l][i].address;
      endif;
    endif;
  endfor;
  if sig_stage[l].valid then
    if sig_stage[l].sid = s then
      history := sig_stage[l].address;
    endif;
  endif;
  if skid_stage[l].valid then
    if skid_stage[l].sid = s then
      history := skid_stage[l].address;
    endif;
  endif;
  if read_stage[l].valid then
    if read_stage[l].sid = s then
      history := read_stage[l].address;
    endif;
  endif;
  return history;
end;

function empty_stage() : SignatureStage;
var stage : SignatureStage;
begin
  stage.valid := false;
  undefine stage.sid;
  undefine stage.address;
  undefine stage.row;
  undefine stage.tag;
  undefine stage.open;
  return stage;
end;

-- Hash a record leaving S1
function hashed(l : LaneId) : SignatureStage;
var stage : SignatureStage;
begin
  stage.valid := true;
  stage.sid := read_stage[l].sid;
  stage.address := read_stage[l].address;
  stage.row := signature_row(read_stage[l].sid, read_stage[l].address, read_stage[l].history);
  stage.tag := signature_tag(read_stage[l].sid, read_stage[l].address, read_stage[l].history);
  stage.open := read_stage[l].open;
  return stage;
end;

-- Keep the conditions that choose the inputs of the next edge
procedure update_flags();
begin
  for l : LaneId do
    offer_ready[l] := read_free(l);
  endfor;
  head_waits := head_miss(0);
end;

-- Start

startstate "after the sweep"
begin
  for l : LaneId do
    for s : StreamId do
      table[l][s].history := 0;
      table[l][s].open := false;
      reference_history[l][s] := 0;
      reference_open[l][s] := false;
    endfor;
    read_stage[l].valid := false;
    undefine read_stage[l].sid;
    undefine read_stage[l].address;
    undefine read_stage[l].history;
    undefine read_stage[l].open;
    sig_stage[l] := empty_stage();
    skid_stage[l] := empty_stage();
    undefine queue[l];
    queue_count[l] := 0;
  endfor;
  for r : RowIndex do
    bank[r] := empty_row();
    reference_bank[r] := empty_row();
  endfor;
  for i : ImageIndex do
    image[i].valid := false;
    undefine image[i].row;
    undefine image[i].value;
  endfor;
  priority := 0;
  for l : LaneId do
    lost_bank[l] := false;
  endfor;
  lookup.valid := false;
  undefine lookup.lane;
  undefine lookup.row;
  undefine lookup.tag;
  undefine lookup.array_row;
  update_flags();
end;

-- One mc_clk edge

-- Lane 1 carries one record value, one record at a time, and never stalls
-- at the coalescer, which keeps the state count down. It still contends for
-- the bank and inserts into the same rows as lane 0.
ruleset offer0 : Offer0; offer1 : Offer1; stall0 : boolean do
  rule "clock edge"
    (offer0 = 0 | offer_ready[0]) & (offer1 = 0 | lane_empty(1)) & (!stall0 | head_waits)
  ==>
  var offer : array [LaneId] of 0..STREAMS * ADDRESSES;
  var stall : array [LaneId] of boolean;
  var retire : array [LaneId] of boolean;
  var retire_sid : array [LaneId] of StreamId;
  var written : array [LaneId] of TableEntry;
  var grant : array [LaneId] of boolean;
  var move : array [LaneId] of boolean;
  var old_bank : array [RowIndex] of BankRow;
  var current : BankRow;
  var hit : boolean;
  var found : boolean;
  var target : QueueIndex;
  var next_queue : array [QueueIndex] of Granted;
  var next_count : QueueCount;
  var sid : StreamId;
  var address : Address;
  var history : Address;
  var work_before : Work;
  begin
    work_before := work();
    offer[0] := offer0;
    offer[1] := offer1;
    stall[0] := stall0;
    stall[1] := false;

    -- Decide the edge from the registered state
    for l : LaneId do
      grant[l] := granted(l);
      move[l] := read_moves(l);
      retire[l] := head_decided(l) & (queue[l][0].hit | !stall[l]);
      undefine retire_sid[l];
      undefine written[l];
      if retire[l] then
        retire_sid[l] := queue[l][0].sid;
        assert queue[l][0].open = table[l][retire_sid[l]].open "line state forwarded wrong";
        written[l].history := queue[l][0].address;
        if queue[l][0].hit then
          written[l].open := queue[l][0].open;
        else
          -- With two slots per line every kept record opens or closes one.
          written[l].open := !queue[l][0].open;
        endif;
      endif;
    endfor;

    -- Compare against the newest matching image or the array data
    old_bank := bank;
    if lookup.valid then
      found := false;
      for i : ImageIndex do
        if !found & image[i].valid then
          if image[i].row = lookup.row then
            found := true;
            current := image[i].value;
          endif;
        endif;
      endfor;
      if !found then
        current := lookup.array_row;
      endif;
      assert rows_equal(current, reference_bank[lookup.row]) "compare sees a stale row";
      hit := row_holds(current, lookup.tag);
      assert hit = row_holds(reference_bank[lookup.row], lookup.tag) "decision differs from the reference";

      found := false;
      for i : QueueIndex do
        if !found & i < queue_count[lookup.lane] then
          if !queue[lookup.lane][i].decided then
            found := true;
            target := i;
          endif;
        endif;
      endfor;
      assert found "decision without a granted record";
      assert target + 1 = queue_count[lookup.lane] "decision out of grant order";
      queue[lookup.lane][target].decided := true;
      queue[lookup.lane][target].hit := hit;
      if !hit then
        reference_open[lookup.lane][queue[lookup.lane][target].sid]
          := !reference_open[lookup.lane][queue[lookup.lane][target].sid];
      endif;
    endif;

    -- Write the row decided at the last edge into the array
    if image[0].valid then
      bank[image[0].row] := image[0].value;
    endif;

    -- Keep the images of the writes decided at the last two edges
    -- An older write is in the array already by the time any read sees it,
    -- so keeping its image longer would change no decision.
    image[1] := image[0];
    image[0].valid := false;
    undefine image[0].row;
    undefine image[0].value;
    if lookup.valid then
      if !hit then
        image[0].valid := true;
        image[0].row := lookup.row;
        image[0].value.newest.valid := true;
        image[0].value.newest.tag := lookup.tag;
        image[0].value.older := current.newest;
        reference_bank[lookup.row].older := reference_bank[lookup.row].newest;
        reference_bank[lookup.row].newest.valid := true;
        reference_bank[lookup.row].newest.tag := lookup.tag;
      endif;
    endif;

    -- Arbitrate and take the row address
    lookup.valid := false;
    undefine lookup.lane;
    undefine lookup.row;
    undefine lookup.tag;
    undefine lookup.array_row;
    for l : LaneId do
      if grant[l] then
        lookup.valid := true;
        lookup.lane := l;
        lookup.row := sig_stage[l].row;
        lookup.tag := sig_stage[l].tag;
        lookup.array_row := old_bank[sig_stage[l].row];
      endif;
    endfor;
    for l : LaneId do
      assert !(lost_bank[l] & requests(l) & !grant[l]) "lane loses the bank twice in a row";
      lost_bank[l] := requests(l) & !grant[l];
    endfor;
    if requests(0) & requests(1) then
      priority := 1 - priority;
    endif;

    for l : LaneId do
      -- Retire the head and pass its entry write to younger records
      if retire[l] then
        for i : QueueIndex do
          if i + 1 < queue_count[l] then
            next_queue[i] := queue[l][i + 1];
          else
            undefine next_queue[i];
          endif;
        endfor;
        next_count := queue_count[l] - 1;
      else
        next_queue := queue[l];
        next_count := queue_count[l];
      endif;
      if retire[l] then
        for i : QueueIndex do
          if i < next_count then
            if next_queue[i].sid = retire_sid[l] then
              next_queue[i].open := written[l].open;
            endif;
          endif;
        endfor;
        if sig_stage[l].valid then
          if sig_stage[l].sid = retire_sid[l] then
            sig_stage[l].open := written[l].open;
          endif;
        endif;
        if skid_stage[l].valid then
          if skid_stage[l].sid = retire_sid[l] then
            skid_stage[l].open := written[l].open;
          endif;
        endif;
        if read_stage[l].valid then
          if read_stage[l].sid = retire_sid[l] then
            read_stage[l].open := written[l].open;
          endif;
        endif;
      endif;

      -- Move the granted signature into the queue
      if grant[l] then
        next_queue[next_count].sid := sig_stage[l].sid;
        next_queue[next_count].address := sig_stage[l].address;
        next_queue[next_count].open := sig_stage[l].open;
        next_queue[next_count].decided := false;
        undefine next_queue[next_count].hit;
        next_count := next_count + 1;
      endif;

      -- Take a new record and its table read before the stages move on
      if offer[l] != 0 then
        if l = 0 then
          sid := (offer[l] - 1) / ADDRESSES;
          address := (offer[l] - 1) % ADDRESSES;
        else
          sid := (offer[l] - 1) / LANE1_ADDRESSES;
          address := (offer[l] - 1) % LANE1_ADDRESSES;
        endif;
        history := entering_history(l, sid);
      endif;

      -- Hash and register the signature
      if move[l] then
        assert read_stage[l].history = reference_history[l][read_stage[l].sid] "history forwarded wrong";
        reference_history[l][read_stage[l].sid] := read_stage[l].address;
      endif;

      -- Refill S2 from the skid at the grant, or fill the skid behind a held S2
      if grant[l] & skid_stage[l].valid then
        sig_stage[l] := skid_stage[l];
        skid_stage[l] := empty_stage();
      elsif move[l] & sig_stage[l].valid & !grant[l] then
        skid_stage[l] := hashed(l);
      elsif move[l] then
        sig_stage[l] := hashed(l);
      elsif grant[l] then
        sig_stage[l] := empty_stage();
      endif;

      if offer[l] != 0 then
        read_stage[l].valid := true;
        read_stage[l].sid := sid;
        read_stage[l].address := address;
        read_stage[l].history := history;
        -- The table returns the old entry when the head writes it at the
        -- read edge, so the head's write is taken here instead.
        if retire[l] & retire_sid[l] = sid then
          read_stage[l].open := written[l].open;
        else
          read_stage[l].open := table[l][sid].open;
        endif;
      elsif move[l] then
        read_stage[l].valid := false;
        undefine read_stage[l].sid;
        undefine read_stage[l].address;
        undefine read_stage[l].history;
        undefine read_stage[l].open;
      endif;

      queue[l] := next_queue;
      queue_count[l] := next_count;

      -- Write the stream entry once per record
      if retire[l] then
        table[l][retire_sid[l]] := written[l];
      endif;
    endfor;

    -- Move some record on at every edge without input or stall, so that
    -- the pipeline empties from any state once the inputs stop.
    if offer0 = 0 & offer1 = 0 & !stall0 & work_before > 0 then
      assert work() < work_before "pipeline wastes an edge or stops once the inputs stop";
    endif;
    update_flags();
  end;
endruleset;

-- Properties

invariant "skid holds a record only behind a held S2 record"
  forall l : LaneId do
    skid_stage[l].valid -> (SKID_AT_S2 & sig_stage[l].valid)
  endforall;

invariant "filter holds every insert in grant order"
  forall r : RowIndex do row_matches_reference(r) endforall;

invariant "stream entry equals the reference once its records are done"
  forall l : LaneId do forall s : StreamId do
    !in_flight(l, s) ->
      (table[l][s].history = reference_history[l][s] & table[l][s].open = reference_open[l][s])
  endforall endforall;
