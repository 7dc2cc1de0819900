-- SIZE
-- Lines A and B share set 0. Line C has set 1 and starts there in E. One way
-- per set.
const
  SETS : 2;
  LINES : 3;
  VQ_DEPTH : 1;
  WB_ENTRIES : 1;
  CREDITS : 2;
  SNOOP_SLOTS : 2;
  SNOOP_BUDGET : 2;
  REQUEST_BUDGET : 3;
  REQUESTS : 2;

-- RULES OF THE FIRST PLAN
-- Each switch set to true puts back one rule as the plan first stated it.
  PLAN_A_TOP_CANCELS_ONLY : false;        -- the bank leaves a snooped victim to the top
  PLAN_B_DEAD_ENTRY_VISIBLE : false;      -- a victim given away is still found
  PLAN_C_MISS_BEFORE_CREDIT : false;      -- no wait for the credit of a sent writeback
  PLAN_E_EARLY_FILL_RESPONSE : false;     -- FILLED leaves before the victim is sent

-- FILLED AFTER A CANCEL
-- A FILLED response whose victim a snoop cancelled in the bank leaves only
-- after that snoop's response, because the data banks read the snoop's data
-- when the response leaves. Set to false to send it when the bank frees the
-- entry.
  FILL_WAITS_FOR_SNOOP_RESPONSE : true;

-- FILLED AFTER EARLIER SNOOPS
-- A FILLED response leaves only after the responses of the snoops that the
-- bank answered before the fill, because a snoop that found the line in the
-- way has its data read when its response leaves. Set to false for no wait.
  FILL_WAITS_FOR_EARLIER_SNOOPS : true;

-- FILLED AT THE TOP
-- The RTL holds a FILLED at the top until the responses of the snoops in
-- flight when it arrived there have left, which covers the two waits above.
-- Set to true to model that wait instead of the snoops answered before the
-- fill. The cases of the two waits above need it false.
  FILLED_WAITS_FOR_SNOOPS_IN_FLIGHT : false;

-- ENVIRONMENT
-- The L2 control writes a filled line's data into its way before it sends
-- the next FILL to that set. Set to false to let a FILL follow at once.
  L2_WRITES_DATA_BEFORE_NEXT_FILL : true;

-- SNOOP DATA AFTER UPDATED
-- A snoop answer that carries DataTransfer leaves only after the response of
-- every UPDATE of its line that the bank applied before the snoop, because
-- the L2 control writes the updated line's data when it has the UPDATED.
-- Set to false for no wait.
  SNOOP_WAITS_FOR_UPDATED : true;

-- UPDATE AFTER FILL RESPONSES
-- The top sends an UPDATE to the bank only while the bank owes no FILL
-- response. A FILLED can wait for a snoop, directly or through its victim,
-- and that snoop may wait for the UPDATED queued behind it. Set to false to
-- send it at once.
  UPDATE_WAITS_FOR_FILL : true;

type
  Set : 0..SETS - 1;
  Line : scalarset(LINES);
  VictimIndex : scalarset(VQ_DEPTH);
  BufferIndex : scalarset(WB_ENTRIES);
  SnoopPosition : 0..SNOOP_SLOTS - 1;
  SnoopCount : 0..SNOOP_SLOTS;
  FlightPosition : 0..CREDITS - 1;
  CreditCount : 0..CREDITS;
  ReleasePosition : 0..VQ_DEPTH - 1;
  ReleaseCount : 0..VQ_DEPTH;
  RequestPosition : 0..REQUESTS - 1;
  RequestCount : 0..REQUESTS;

  LineState : enum { I, S, E, O, M };
  SnoopType : enum { READ_ONCE, READ_SHARED, READ_UNIQUE, CLEAN_INVALID, MAKE_INVALID };
  OtherState : enum { OTHER_I, OTHER_SC, OTHER_SD, OTHER_UC, OTHER_UD };
  VictimStatus : enum { FREE, QUEUED, BUFFERED, DEAD };
  HitKind : enum { MISS, TAG_HIT, QUEUE_HIT };
  RequestKind : enum { LOOKUP, FILL, UPDATE };
  Status : enum { MISS_STATUS, HIT, FILLED, PRESENT, UPDATED, WB_PENDING };

  Response : record
    data_transfer : boolean;
    pass_dirty : boolean;
    is_shared : boolean;
    was_unique : boolean;
    queued : boolean;
  end;

  Snoop : record
    kind : SnoopType;
    line : Line;
    found : boolean;          -- a buffer entry is counted against it
    entry : BufferIndex;
    releases_fill : boolean;  -- a FILLED response waits for this response
    hit : HitKind;            -- bank result, undefined until the bank has it
    state : LineState;
    stale : boolean;          -- model only: the queue entry hit had been sent
    responses_ahead : RequestCount;  -- owed responses up to the last UPDATE of its line
  end;

  Request : record
    kind : RequestKind;
    line : Line;
    state : LineState;
    held : boolean;           -- FILLED waiting for its victim's release
    held_by_snoop : boolean;  -- FILLED waiting for the response of a snoop
    snoops_ahead : SnoopCount;  -- snoops whose responses must leave first
    landed : boolean;         -- the FILLED has reached the top
    entry : VictimIndex;
    status : Status;
    data : boolean;           -- the line read by a fill or stored by an update, until it is in the way
  end;

var
  -- BANK
  tag : array[Set] of record
    state : LineState;
    line : Line;
  end;
  victim : array[VictimIndex] of record
    status : VictimStatus;
    line : Line;
    state : LineState;
    sent : boolean;           -- model only: its writeback has left the port
  end;

  -- DATA BANKS
  way : array[Set] of record
    line : Line;
    current : boolean;
  end;

  -- TOP
  buffer : array[BufferIndex] of record
    valid : boolean;
    line : Line;
    entry : VictimIndex;
    state : LineState;
    hold : SnoopCount;
    cancel : boolean;
  end;
  snoop : array[SnoopPosition] of Snoop;
  snoops : SnoopCount;
  bank_snoops : SnoopCount;
  credits : CreditCount;
  flight : array[FlightPosition] of record
    line : Line;
    current : boolean;
  end;
  release : array[ReleasePosition] of record
    entry : VictimIndex;
    cancel : boolean;
  end;
  releases : ReleaseCount;

  -- L2 CONTROL
  request : array[RequestPosition] of Request;
  requests : RequestCount;
  bank_requests : RequestCount;

  -- OTHER AGENTS AND MEMORY
  other : array[Line] of record
    state : OtherState;
    current : boolean;
  end;
  memory : array[Line] of boolean;
  line_c : Line;              -- the line of set 1, fixed at the start

  snoop_budget : 0..SNOOP_BUDGET;
  request_budget : 0..REQUEST_BUDGET;

-- OUTCOME TABLES
function dirty(state : LineState) : boolean;
begin
  return state = O | state = M;
end;

function takes_line(kind : SnoopType) : boolean;
begin
  return kind = READ_UNIQUE | kind = CLEAN_INVALID | kind = MAKE_INVALID;
end;

function no_response() : Response;
var r : Response;
begin
  r.data_transfer := false;
  r.pass_dirty := false;
  r.is_shared := false;
  r.was_unique := false;
  r.queued := false;
  return r;
end;

function tag_response(kind : SnoopType; state : LineState) : Response;
var r : Response;
begin
  r := no_response();
  r.was_unique := state = E | state = M;
  switch kind
  case READ_ONCE, READ_SHARED:
    r.data_transfer := true;
    r.is_shared := true;
  case READ_UNIQUE:
    r.data_transfer := true;
    r.pass_dirty := dirty(state);
  case CLEAN_INVALID:
    r.data_transfer := dirty(state);
    r.pass_dirty := dirty(state);
  case MAKE_INVALID:
  end;
  return r;
end;

function tag_next(kind : SnoopType; state : LineState) : LineState;
begin
  switch kind
  case READ_ONCE:
    return state;
  case READ_SHARED:
    if state = E then return S; end;
    if state = M then return O; end;
    return state;
  else
    return I;
  end;
end;

function queue_response(kind : SnoopType; state : LineState) : Response;
var r : Response;
begin
  r := no_response();
  r.queued := true;
  r.was_unique := state = M;
  switch kind
  case READ_ONCE, READ_SHARED:
    r.data_transfer := true;
  case READ_UNIQUE, CLEAN_INVALID:
    r.data_transfer := true;
    r.pass_dirty := true;
  case MAKE_INVALID:
  end;
  return r;
end;

-- HELPERS
function set_of(x : Line) : Set;
begin
  if x = line_c then return 1; end;
  return 0;
end;

function live(status : VictimStatus) : boolean;
begin
  return status = QUEUED | status = BUFFERED;
end;

function visible(status : VictimStatus) : boolean;
begin
  return live(status) | (PLAN_B_DEAD_ENTRY_VISIBLE & status = DEAD);
end;

-- a victim that still holds the only copy of its data
function owning(v : VictimIndex) : boolean;
begin
  return live(victim[v].status) & !victim[v].sent;
end;

function in_flight() : CreditCount;
begin
  return CREDITS - credits;
end;

function writeback_in_flight(x : Line) : boolean;
begin
  for p : FlightPosition do
    if p < in_flight() then
      if flight[p].line = x then return true; end;
    end;
  end;
  return false;
end;

function snoop_in_flight(x : Line) : boolean;
begin
  for p : SnoopPosition do
    if p < snoops then
      if snoop[p].line = x then return true; end;
    end;
  end;
  return false;
end;

function filling(p : RequestPosition) : boolean;
begin
  return p < bank_requests & request[p].kind = FILL & request[p].status = FILLED;
end;

function updating(p : RequestPosition) : boolean;
begin
  return p < bank_requests & request[p].kind = UPDATE & request[p].status = UPDATED;
end;

-- a response whose data the L2 control has not yet written into the way
function pending(p : RequestPosition) : boolean;
begin
  return filling(p) | updating(p);
end;

function fill_outstanding(x : Line) : boolean;
begin
  return exists p : RequestPosition do filling(p) & request[p].line = x end;
end;

function update_outstanding(x : Line) : boolean;
begin
  return exists p : RequestPosition do updating(p) & request[p].line = x end;
end;

function fill_owed() : boolean;
begin
  return exists p : RequestPosition do p < bank_requests & request[p].kind = FILL end;
end;

function way_holds(x : Line) : boolean;
begin
  if isundefined(way[set_of(x)].line) then return false; end;
  return way[set_of(x)].line = x;
end;

function l2_copy(x : Line) : boolean;
begin
  for p : RequestPosition do
    if pending(p) & request[p].line = x then return request[p].data; end;
  end;
  if way_holds(x) then return way[set_of(x)].current; end;
  return false;
end;

function victim_data(x : Line) : boolean;
begin
  if way_holds(x) then return way[set_of(x)].current; end;
  return false;
end;

function tag_holds(x : Line) : boolean;
begin
  return tag[set_of(x)].state != I & tag[set_of(x)].line = x;
end;

function tag_unique(x : Line) : boolean;
begin
  return tag_holds(x) & (tag[set_of(x)].state = E | tag[set_of(x)].state = M);
end;

function live_victims(x : Line) : 0..VQ_DEPTH;
var n : 0..VQ_DEPTH;
begin
  n := 0;
  for v : VictimIndex do
    if owning(v) & victim[v].line = x then n := n + 1; end;
  end;
  return n;
end;

function other_valid(x : Line) : boolean;
begin
  return other[x].state != OTHER_I;
end;

function other_dirty(x : Line) : boolean;
begin
  return other[x].state = OTHER_SD | other[x].state = OTHER_UD;
end;

function other_unique(x : Line) : boolean;
begin
  return other[x].state = OTHER_UC | other[x].state = OTHER_UD;
end;

-- memory as it will be once the writebacks in flight have landed
function memory_side_current(x : Line) : boolean;
begin
  for p : FlightPosition do
    if in_flight() > CREDITS - 1 - p then
      if flight[CREDITS - 1 - p].line = x then
        return flight[CREDITS - 1 - p].current;
      end;
    end;
  end;
  return memory[x];
end;

procedure write_line(x : Line);
begin
  memory[x] := false;
  if other_valid(x) then other[x].current := false; end;
  if way_holds(x) then way[set_of(x)].current := false; end;
  for p : RequestPosition do
    if pending(p) & request[p].line = x then request[p].data := false; end;
  end;
  for p : FlightPosition do
    if p < in_flight() then
      if flight[p].line = x then flight[p].current := false; end;
    end;
  end;
end;

procedure free_victim(v : VictimIndex; by_snoop : boolean);
begin
  victim[v].status := FREE;
  undefine victim[v].line;
  undefine victim[v].state;
  victim[v].sent := false;
  for p : RequestPosition do
    if p < bank_requests then
      if request[p].held & request[p].entry = v then
        undefine request[p].entry;
        if by_snoop & FILL_WAITS_FOR_SNOOP_RESPONSE then
          request[p].held_by_snoop := true;
          snoop[bank_snoops].releases_fill := true;
        else
          request[p].held := false;
        end;
      end;
    end;
  end;
end;

procedure push_release(v : VictimIndex; cancel : boolean);
begin
  assert releases < VQ_DEPTH "release notices overflow";
  release[releases].entry := v;
  release[releases].cancel := cancel;
  releases := releases + 1;
end;

procedure drop_snoop();
begin
  for p : SnoopPosition do
    if p + 1 < snoops then
      snoop[p] := snoop[p + 1];
    end;
  end;
  undefine snoop[snoops - 1];
  snoops := snoops - 1;
  bank_snoops := bank_snoops - 1;
end;

-- OTHER AGENTS RECEIVE A RESPONSE
procedure deliver(s : Snoop; r : Response; data : boolean);
var value : boolean;
begin
  if r.data_transfer then
    value := data;
  elsif other_valid(s.line) then
    value := other[s.line].current;
  else
    value := memory[s.line];
  end;

  switch s.kind
  case READ_ONCE:
    if r.pass_dirty then error "READ_ONCE answered PassDirty"; end;
    if !r.data_transfer then
      assert value "READ_ONCE read stale data";
    end;

  case READ_SHARED:
    if r.pass_dirty then error "READ_SHARED answered PassDirty"; end;
    assert value "READ_SHARED read stale data";
    switch other[s.line].state
    case OTHER_I:
      other[s.line].state := OTHER_SC;
      other[s.line].current := value;
    case OTHER_UC:
      other[s.line].state := OTHER_SC;
    case OTHER_UD:
      other[s.line].state := OTHER_SD;
    else
    end;

  case READ_UNIQUE:
    if r.pass_dirty & other_dirty(s.line) then
      error "PassDirty to an agent that already owns the dirty line";
    end;
    assert value "READ_UNIQUE read stale data";
    if r.pass_dirty | other_dirty(s.line) then
      other[s.line].state := OTHER_UD;
    else
      other[s.line].state := OTHER_UC;
    end;
    other[s.line].current := value;

  case CLEAN_INVALID:
    if r.pass_dirty & other_dirty(s.line) then
      error "PassDirty to an agent that already owns the dirty line";
    end;
    if r.pass_dirty then memory[s.line] := data; end;
    if other_dirty(s.line) then memory[s.line] := other[s.line].current; end;
    other[s.line].state := OTHER_I;
    undefine other[s.line].current;
    assert memory[s.line] "CLEAN_INVALID finished with memory stale";

  case MAKE_INVALID:
    if r.data_transfer | r.pass_dirty then error "MAKE_INVALID answered with data"; end;
    write_line(s.line);
    other[s.line].state := OTHER_UD;
    other[s.line].current := true;
  end;
end;

ruleset c : Line do
startstate
begin
  line_c := c;
  tag[0].state := I;
  undefine tag[0].line;
  tag[1].state := E;
  tag[1].line := c;
  for v : VictimIndex do
    victim[v].status := FREE;
    undefine victim[v].line;
    undefine victim[v].state;
    victim[v].sent := false;
  end;
  undefine way[0];
  way[1].line := c;
  way[1].current := true;
  for b : BufferIndex do
    buffer[b].valid := false;
    undefine buffer[b].line;
    undefine buffer[b].entry;
    undefine buffer[b].state;
    buffer[b].hold := 0;
    buffer[b].cancel := false;
  end;
  undefine snoop;
  snoops := 0;
  bank_snoops := 0;
  credits := CREDITS;
  undefine flight;
  undefine release;
  releases := 0;
  undefine request;
  requests := 0;
  bank_requests := 0;
  for x : Line do
    other[x].state := OTHER_I;
    undefine other[x].current;
    memory[x] := true;
  end;
  snoop_budget := SNOOP_BUDGET;
  request_budget := REQUEST_BUDGET;
end;
end;

-- SNOOP ACCEPTED BY THE TOP
-- The interconnect does not snoop a line that the L2 is filling until the
-- fill has its data.
ruleset kind : SnoopType; x : Line do
  rule "snoop accepted"
    snoop_budget > 0 & snoops < SNOOP_SLOTS & !fill_outstanding(x)
  ==>
  var s : Snoop;
  begin
    s.kind := kind;
    s.line := x;
    s.found := false;
    undefine s.entry;
    s.releases_fill := false;
    undefine s.hit;
    undefine s.state;
    undefine s.stale;
    undefine s.responses_ahead;

    for b : BufferIndex do
      if buffer[b].valid & buffer[b].line = x & (!buffer[b].cancel | PLAN_B_DEAD_ENTRY_VISIBLE) then
        assert !s.found "two buffer entries hold one line";
        s.found := true;
        s.entry := b;
        buffer[b].hold := buffer[b].hold + 1;
        if takes_line(kind) then buffer[b].cancel := true; end;
      end;
    end;

    snoop[snoops] := s;
    snoops := snoops + 1;
    snoop_budget := snoop_budget - 1;
  end;
end;

-- BANK PROCESSES THE OLDEST SNOOP IT HAS NOT SEEN
rule "bank snoop"
  bank_snoops < snoops
==>
var x : Line;
var kind : SnoopType;
var hits : 0..VQ_DEPTH;
begin
  alias s : snoop[bank_snoops] do
    x := s.line;
    kind := s.kind;
    s.responses_ahead := 0;
    for p : RequestPosition do
      if updating(p) & request[p].line = x then s.responses_ahead := p + 1; end;
    end;
    if tag_holds(x) then
      alias t : tag[set_of(x)] do
        s.hit := TAG_HIT;
        s.state := t.state;
        t.state := tag_next(kind, t.state);
        if t.state = I then undefine t.line; end;
      end;
    else
      s.hit := MISS;
      hits := 0;
      for v : VictimIndex do
        if visible(victim[v].status) & victim[v].line = x then
          hits := hits + 1;
          s.hit := QUEUE_HIT;
          s.state := victim[v].state;
          s.stale := victim[v].sent;
          if takes_line(kind) & !PLAN_A_TOP_CANCELS_ONLY then
            if victim[v].status = QUEUED then
              free_victim(v, true);
            else
              victim[v].status := DEAD;
            end;
          end;
        end;
      end;
      assert hits <= 1 "two victims of one line found";
    end;
  end;
  bank_snoops := bank_snoops + 1;
end;

-- OLDEST SNOOP ANSWERED
-- The bank's result gives the answer, and a buffer entry counted against
-- the snoop is only held by it. A victim counted on entry after an older
-- snoop took the line is dead, and the bank no longer sees it.
function answer(s : Snoop) : Response;
begin
  if s.hit = TAG_HIT then
    return tag_response(s.kind, s.state);
  elsif s.hit = QUEUE_HIT & !s.stale then
    return queue_response(s.kind, s.state);
  end;
  return no_response();
end;

function waits_for_update(s : Snoop) : boolean;
var r : Response;
begin
  r := answer(s);
  return SNOOP_WAITS_FOR_UPDATED & r.data_transfer & s.responses_ahead > 0;
end;

rule "snoop response"
  snoops > 0 & bank_snoops > 0 &
  (PLAN_C_MISS_BEFORE_CREDIT | !writeback_in_flight(snoop[0].line)) &
  !waits_for_update(snoop[0])
==>
var s : Snoop;
var r : Response;
begin
  s := snoop[0];
  if s.found then
    assert s.hit != TAG_HIT | !takes_line(s.kind) "buffer entry held by a snoop that took the line from the tags";
  end;
  r := answer(s);

  if s.found then
    alias b : buffer[s.entry] do
      b.hold := b.hold - 1;
      if b.hold = 0 & b.cancel then
        push_release(b.entry, true);
        b.valid := false;
        undefine b.line;
        undefine b.entry;
        undefine b.state;
        b.cancel := false;
      end;
    end;
  end;

  for p : RequestPosition do
    if p < bank_requests then
      if request[p].snoops_ahead > 0 then
        request[p].snoops_ahead := request[p].snoops_ahead - 1;
      end;
    end;
  end;
  if s.releases_fill then
    for p : RequestPosition do
      if p < bank_requests then
        if request[p].held_by_snoop then
          request[p].held := false;
          request[p].held_by_snoop := false;
        end;
      end;
    end;
  end;

  -- The data banks read the data of a DataTransfer when the response leaves.
  -- A READ_ONCE leaves the line unique in the L2, and an UPDATE that the
  -- bank applies after it may or may not be in the data it reads.
  if r.data_transfer & s.kind != READ_ONCE & way_holds(s.line) then
    assert way[set_of(s.line)].current "snoop reads current data";
  end;
  drop_snoop();
  deliver(s, r, victim_data(s.line));
end;

-- VICTIM TAKEN INTO THE WRITEBACK BUFFER
ruleset v : VictimIndex; b : BufferIndex do
  rule "victim enters buffer"
    victim[v].status = QUEUED & !buffer[b].valid
  ==>
  begin
    buffer[b].valid := true;
    buffer[b].line := victim[v].line;
    buffer[b].entry := v;
    buffer[b].state := victim[v].state;
    buffer[b].hold := 0;
    buffer[b].cancel := false;
    victim[v].status := BUFFERED;

    for p : SnoopPosition do
      if p < snoops then
        if snoop[p].line = buffer[b].line then
          assert !snoop[p].found "snoop counted against two entries";
          snoop[p].found := true;
          snoop[p].entry := b;
          buffer[b].hold := buffer[b].hold + 1;
          if takes_line(snoop[p].kind) then buffer[b].cancel := true; end;
        end;
      end;
    end;
  end;
end;

-- WRITEBACK REQUEST LEAVES THE PORT
-- The data banks read the way when the request reaches them.
ruleset b : BufferIndex do
  rule "writeback sent"
    buffer[b].valid & buffer[b].hold = 0 & !buffer[b].cancel & credits > 0
  ==>
  begin
    flight[in_flight()].line := buffer[b].line;
    flight[in_flight()].current := victim_data(buffer[b].line);
    credits := credits - 1;
    victim[buffer[b].entry].sent := true;
    push_release(buffer[b].entry, false);
    buffer[b].valid := false;
    undefine buffer[b].line;
    undefine buffer[b].entry;
    undefine buffer[b].state;
  end;
end;

-- CREDIT RETURNED, OLDEST WRITEBACK ORDERED AT MEMORY
rule "credit"
  in_flight() > 0
==>
begin
  memory[flight[0].line] := flight[0].current;
  for p : FlightPosition do
    if p + 1 < in_flight() then
      flight[p] := flight[p + 1];
    end;
  end;
  undefine flight[in_flight() - 1];
  credits := credits + 1;
end;

-- RELEASE NOTICE REACHES THE BANK
rule "release notice"
  releases > 0
==>
var v : VictimIndex;
begin
  v := release[0].entry;
  if victim[v].status = FREE | victim[v].status = QUEUED then
    error "release notice for a victim that is not in the buffer";
  end;
  if release[0].cancel & victim[v].status = BUFFERED & !PLAN_A_TOP_CANCELS_ONLY & !PLAN_B_DEAD_ENTRY_VISIBLE then
    error "cancel for a victim that the bank did not give away";
  end;
  free_victim(v, false);
  for p : ReleasePosition do
    if p + 1 < releases then
      release[p] := release[p + 1];
    end;
  end;
  undefine release[releases - 1];
  releases := releases - 1;
end;

-- L2 CONTROL SENDS A REQUEST
procedure send_request(kind : RequestKind; x : Line; state : LineState);
begin
  alias r : request[requests] do
    r.kind := kind;
    r.line := x;
    if kind = FILL then r.state := state; end;
    r.held := false;
    r.held_by_snoop := false;
    r.snoops_ahead := 0;
    r.landed := !FILLED_WAITS_FOR_SNOOPS_IN_FLIGHT;
  end;
  requests := requests + 1;
  request_budget := request_budget - 1;
end;

-- The L2 control sends no FILL to a set while a FILL or UPDATE to that set
-- has no response.
function set_busy(x : Line) : boolean;
begin
  return exists p : RequestPosition do
    p < requests & request[p].kind != LOOKUP & set_of(request[p].line) = set_of(x)
  end;
end;

ruleset x : Line; state : LineState do
  rule "fill request"
    requests < REQUESTS & request_budget > 0 & (state = S | state = E | state = M) &
    set_of(x) = 0 &
    !(L2_WRITES_DATA_BEFORE_NEXT_FILL & set_busy(x))
  ==>
  begin
    send_request(FILL, x, state);
  end;
end;

-- A store into a line that the L2 holds unique. Its data is written into the
-- way when the UPDATED arrives.
ruleset x : Line do
  rule "update request"
    requests < REQUESTS & request_budget > 0 & tag_unique(x) & set_of(x) = 1 &
    !(exists p : RequestPosition do p < requests & request[p].line = x end)
  ==>
  begin
    send_request(UPDATE, x, M);
  end;
end;

ruleset x : Line do
  rule "lookup request"
    requests < REQUESTS & request_budget > 0 & set_of(x) = 0
  ==>
  begin
    send_request(LOOKUP, x, I);
  end;
end;

-- BANK PROCESSES THE OLDEST REQUEST IT HAS NOT SEEN
function victim_seen(x : Line) : boolean;
begin
  return exists v : VictimIndex do visible(victim[v].status) & victim[v].line = x end;
end;

rule "bank lookup"
  bank_requests < requests & request[bank_requests].kind = LOOKUP
==>
begin
  alias r : request[bank_requests] do
    if tag_holds(r.line) then
      r.status := HIT;
    elsif victim_seen(r.line) then
      r.status := WB_PENDING;
    else
      r.status := MISS_STATUS;
      assert live_victims(r.line) = 0 "LOOKUP missed a victim that will still be written back";
    end;
  end;
  bank_requests := bank_requests + 1;
end;

rule "bank fill finds line or victim"
  bank_requests < requests & request[bank_requests].kind = FILL &
  (tag_holds(request[bank_requests].line) | victim_seen(request[bank_requests].line))
==>
begin
  alias r : request[bank_requests] do
    if tag_holds(r.line) then
      r.status := PRESENT;
    else
      r.status := WB_PENDING;
    end;
  end;
  bank_requests := bank_requests + 1;
end;

-- The L2 control has read the line from the system by the time the fill
-- writes the tags, so the read is taken here, with the interconnect's own
-- ordering: no snoop of the line may be outstanding.
ruleset v : VictimIndex do
  rule "bank fill allocates"
    bank_requests < requests & request[bank_requests].kind = FILL &
    !tag_holds(request[bank_requests].line) &
    !victim_seen(request[bank_requests].line) &
    !snoop_in_flight(request[bank_requests].line) &
    victim[v].status = FREE
  ==>
  var x : Line;
  var data : boolean;
  var displaced : boolean;
  begin
    alias r : request[bank_requests] do
      x := r.line;

      -- The data banks order a writeback ahead of later reads of its line,
      -- so a read while the credit is out gets the writeback's data.
      if other_valid(x) then
        data := other[x].current;
      else
        data := memory_side_current(x);
      end;
      switch r.state
      case S:
        if other[x].state = OTHER_UC then other[x].state := OTHER_SC; end;
        if other[x].state = OTHER_UD then other[x].state := OTHER_SD; end;
      case E:
        if other_dirty(x) then memory[x] := other[x].current; end;
        other[x].state := OTHER_I;
        undefine other[x].current;
      case M:
        other[x].state := OTHER_I;
        undefine other[x].current;
      end;

      alias t : tag[set_of(x)] do
        displaced := t.state != I & dirty(t.state);
        if displaced then
          victim[v].status := QUEUED;
          victim[v].line := t.line;
          victim[v].state := t.state;
        end;
        t.line := x;
        t.state := r.state;
      end;

      r.status := FILLED;
      r.data := data;
      if FILL_WAITS_FOR_EARLIER_SNOOPS then r.snoops_ahead := bank_snoops; end;
      if displaced & !PLAN_E_EARLY_FILL_RESPONSE then
        r.held := true;
        r.entry := v;
      end;
    end;
    bank_requests := bank_requests + 1;
  end;
end;

-- BANK APPLIES AN UPDATE
-- An UPDATE that finds its line no longer unique, because a snoop reached
-- the bank first, is taken as not done.
rule "bank update"
  bank_requests < requests & request[bank_requests].kind = UPDATE &
  !(UPDATE_WAITS_FOR_FILL & fill_owed())
==>
var x : Line;
begin
  alias r : request[bank_requests] do
    x := r.line;
    if tag_unique(x) then
      tag[set_of(x)].state := M;
      write_line(x);
      r.status := UPDATED;
      r.data := true;
    elsif victim_seen(x) then
      r.status := WB_PENDING;
    else
      r.status := MISS_STATUS;
    end;
  end;
  bank_requests := bank_requests + 1;
end;

-- RESPONSE REACHES THE TOP
rule "response reaches top"
  bank_requests > 0 & !request[0].landed & !request[0].held
==>
begin
  request[0].landed := true;
  if filling(0) & FILL_WAITS_FOR_EARLIER_SNOOPS then request[0].snoops_ahead := snoops; end;
end;

-- L2 CONTROL TAKES THE OLDEST RESPONSE
-- After FILLED or UPDATED it writes the line's data into the way.
rule "request response"
  bank_requests > 0 & !request[0].held & request[0].landed & request[0].snoops_ahead = 0
==>
var x : Line;
begin
  x := request[0].line;
  if filling(0) then
    way[set_of(x)].line := x;
    way[set_of(x)].current := request[0].data;
  end;
  if updating(0) then
    assert way_holds(x) "updated line still in its way";
    way[set_of(x)].current := request[0].data;
  end;
  for p : SnoopPosition do
    if p < bank_snoops then
      if snoop[p].responses_ahead > 0 then
        snoop[p].responses_ahead := snoop[p].responses_ahead - 1;
      end;
    end;
  end;
  for p : RequestPosition do
    if p + 1 < requests then
      request[p] := request[p + 1];
    end;
  end;
  undefine request[requests - 1];
  requests := requests - 1;
  bank_requests := bank_requests - 1;
end;

-- STORES AND EVICTIONS
ruleset t : Set do
  rule "L2 store"
    tag[t].state = M & !fill_outstanding(tag[t].line) & !update_outstanding(tag[t].line)
  ==>
  begin
    assert !isundefined(way[t].line) "modified line with no data";
    assert way[t].line = tag[t].line "modified line whose way holds another line";
    write_line(tag[t].line);
    way[t].current := true;
  end;
end;

ruleset x : Line do
  rule "other store"
    other_unique(x)
  ==>
  begin
    write_line(x);
    other[x].state := OTHER_UD;
    other[x].current := true;
  end;

  rule "other eviction"
    other_valid(x)
  ==>
  begin
    if other_dirty(x) then memory[x] := other[x].current; end;
    other[x].state := OTHER_I;
    undefine other[x].current;
  end;
end;

-- OWNERSHIP
-- A snoop that the bank has answered with the dirty line, or that makes it
-- invalid, carries the ownership until its response arrives.
function carried(x : Line) : 0..SNOOP_SLOTS;
var n : 0..SNOOP_SLOTS;
begin
  n := 0;
  for p : SnoopPosition do
    if p < bank_snoops then
      if snoop[p].line = x & takes_line(snoop[p].kind) then
        if (snoop[p].hit = TAG_HIT & dirty(snoop[p].state))
           | (snoop[p].hit = QUEUE_HIT & !snoop[p].stale) then
          n := n + 1;
        end;
      end;
    end;
  end;
  return n;
end;

function owners(x : Line) : 0..5;
var n : 0..5;
begin
  n := live_victims(x) + carried(x);
  if tag_holds(x) & dirty(tag[set_of(x)].state) then n := n + 1; end;
  if other_dirty(x) then n := n + 1; end;
  return n;
end;

invariant "one owner of dirty data"
  forall x : Line do owners(x) <= 1 end;

invariant "unique copy held alone"
  (forall x : Line do
     other_unique(x) -> (!tag_holds(x) & live_victims(x) = 0)
   end)
  &
  (forall t : Set do (tag[t].state = E | tag[t].state = M) -> !other_valid(tag[t].line) end);

-- DATA
-- The combined memory state: every copy that can still be read holds the
-- latest data, and with no owner the memory or the last writeback on its
-- way to it does.

invariant "valid copies current"
  forall x : Line do
    (tag_holds(x) -> l2_copy(x))
    & (other_valid(x) -> other[x].current)
  end;

invariant "victim data kept"
  forall v : VictimIndex do
    owning(v) -> l2_copy(victim[v].line)
  end;

invariant "memory current without owner"
  forall x : Line do
    owners(x) = 0 -> memory_side_current(x)
  end;

-- PROGRESS
liveness "everything drains"
  snoops = 0 & requests = 0 & releases = 0 & in_flight() = 0 &
  (forall b : BufferIndex do !buffer[b].valid end) &
  (forall v : VictimIndex do victim[v].status = FREE end);
