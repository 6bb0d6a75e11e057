-- L2 miss and fill messages

const
  REQUESTERS: 2;
  PARTITIONS: 2;
  WAYS: 2;
  MSHRS: 2;
  LINES: 3;
  BEATS: 4;
  REQUESTS_EACH: 2;
  FILL_FIFO_DEPTH: 4;
  FABRIC_RESETS: 1;

  -- Set one of these to true to check that the model catches the fault
  OMIT_REPLAY: false;
  OMIT_FORWARD: false;
  KEEP_BEATS_ON_RESET: false;
  VICTIM_TAKES_QUEUED: false;
  VICTIM_TAKES_WOKEN: false;
  WAKE_EVERY_WAITER: false;
  WAKE_ANY_WAITER: false;

type
  Requester: 0..REQUESTERS-1;
  Partition: 0..PARTITIONS-1;
  Way: 0..WAYS-1;
  Mshr: 0..MSHRS-1;
  Line: 0..LINES-1;
  Beat: 0..BEATS-1;
  BeatCount: 0..BEATS;
  MshrCount: 0..MSHRS;
  FifoIndex: 0..FILL_FIFO_DEPTH-1;
  FifoCount: 0..FILL_FIFO_DEPTH;

  WayState: enum { Invalid, Pending, Valid };
  TagEntry: record
    state: WayState;
    tag: Line;
    error_bit: boolean;
    mshr: Mshr;
    data: array [Beat] of Line;
  end;

  MshrEntry: record
    busy: boolean;
    line: Line;
    way: Way;
    beats: BeatCount;
    error_bit: boolean;
  end;

  Burst: record
    mshr: Mshr;
    line: Line;
    sent: BeatCount;
  end;

  FillBeat: record
    mshr: Mshr;
    line: Line;
    error_bit: boolean;
  end;

  Completion: record
    full: boolean;
    way: Way;
    error_bit: boolean;
  end;

  WakeRegister: record
    valid: boolean;
    requester: Requester;
    way: Way;
    error_bit: boolean;
  end;

  RequestState: enum { Idle, Requested, Looked, Waiting, Woken, Queued, Answered };
  Seen: enum { SeeHit, SeePending, SeeMiss };
  RequestEntry: record
    state: RequestState;
    line: Line;
    left: 0..REQUESTS_EACH;
    seen: Seen;
    way: Way;
    mshr: Mshr;
    own_line: boolean;
    answer_good: boolean;
    answer_error: boolean;
  end;

var
  tags: array [Way] of TagEntry;
  mshrs: array [Mshr] of MshrEntry;
  issue_order: array [Mshr] of Mshr;
  issue_count: MshrCount;
  fabric_queue: array [Mshr] of Burst;
  fabric_count: MshrCount;
  fill_fifo: array [FifoIndex] of FillBeat;
  fill_count: FifoCount;
  completion: Completion;
  requests: array [Requester] of RequestEntry;
  wake: array [Partition] of WakeRegister;
  fabric_resets: 0..FABRIC_RESETS;

-- Set lookup

function find_way(line: Line): WayState;
begin
  for w: Way do
    if tags[w].state != Invalid & tags[w].tag = line then
      return tags[w].state;
    end;
  end;
  return Invalid;
end;

function way_of(line: Line): Way;
begin
  for w: Way do
    if tags[w].state != Invalid & tags[w].tag = line then
      return w;
    end;
  end;
  error "way_of called for an absent line";
end;

function partition_of(r: Requester): Partition;
begin
  return r % PARTITIONS;
end;

-- A queued read or a wake register still has to read the way
function held(w: Way): boolean;
begin
  return (!VICTIM_TAKES_QUEUED & exists r: Requester do requests[r].state = Queued & requests[r].way = w end)
         | (!VICTIM_TAKES_WOKEN & exists p: Partition do wake[p].valid & wake[p].way = w end);
end;

function way_free(): boolean;
begin
  return exists w: Way do tags[w].state != Pending & !held(w) end;
end;

function read_held(): boolean;
begin
  return exists w: Way do tags[w].state != Pending & held(w) end;
end;

function free_mshr_exists(): boolean;
begin
  for m: Mshr do
    if !mshrs[m].busy then
      return true;
    end;
  end;
  return false;
end;

function first_free_mshr(): Mshr;
begin
  for m: Mshr do
    if !mshrs[m].busy then
      return m;
    end;
  end;
  error "no free MSHR";
end;

-- Request state changes

procedure clear_request(r: Requester);
begin
  undefine requests[r].line;
  undefine requests[r].seen;
  undefine requests[r].way;
  undefine requests[r].mshr;
  undefine requests[r].own_line;
  undefine requests[r].answer_good;
  undefine requests[r].answer_error;
end;

procedure wait_on(r: Requester; m: Mshr; own_line: boolean);
begin
  requests[r].state := Waiting;
  requests[r].mshr := m;
  requests[r].own_line := own_line;
  undefine requests[r].seen;
  undefine requests[r].way;
end;

procedure retry(r: Requester);
begin
  requests[r].state := Requested;
  undefine requests[r].seen;
  undefine requests[r].way;
  undefine requests[r].mshr;
  undefine requests[r].own_line;
end;

procedure clear_wake(p: Partition);
begin
  wake[p].valid := false;
  undefine wake[p].requester;
  undefine wake[p].way;
  undefine wake[p].error_bit;
end;

procedure wake_up(p: Partition; r: Requester; w: Way; error_bit: boolean);
begin
  requests[r].state := Woken;
  undefine requests[r].mshr;
  undefine requests[r].own_line;
  wake[p].valid := true;
  wake[p].requester := r;
  wake[p].way := w;
  wake[p].error_bit := error_bit;
end;

function data_is(w: Way; line: Line): boolean;
begin
  for b: Beat do
    if isundefined(tags[w].data[b]) then
      return false;
    elsif tags[w].data[b] != line then
      return false;
    end;
  end;
  return true;
end;

-- Tag write forwarding

procedure forward_allocation(w: Way; line: Line; m: Mshr);
begin
  for r: Requester do
    if requests[r].state = Looked then
      if requests[r].line = line then
        requests[r].seen := SeePending;
        requests[r].way := w;
        requests[r].mshr := m;
      elsif requests[r].seen != SeeMiss & requests[r].way = w then
        requests[r].seen := SeeMiss;
        undefine requests[r].way;
        undefine requests[r].mshr;
      end;
    end;
  end;
end;

procedure forward_completion(w: Way);
begin
  for r: Requester do
    if requests[r].state = Looked & requests[r].seen = SeePending & requests[r].way = w then
      requests[r].seen := SeeHit;
      undefine requests[r].mshr;
    end;
  end;
end;

-- Miss issue and order

procedure allocate(r: Requester; v: Way);
var m: Mshr;
begin
  m := first_free_mshr();
  tags[v].state := Pending;
  tags[v].tag := requests[r].line;
  tags[v].error_bit := false;
  tags[v].mshr := m;
  undefine tags[v].data;

  mshrs[m].busy := true;
  mshrs[m].line := requests[r].line;
  mshrs[m].way := v;
  mshrs[m].beats := 0;
  mshrs[m].error_bit := false;

  issue_order[issue_count] := m;
  issue_count := issue_count + 1;
  fabric_queue[fabric_count].mshr := m;
  fabric_queue[fabric_count].line := requests[r].line;
  fabric_queue[fabric_count].sent := 0;
  fabric_count := fabric_count + 1;

  if !OMIT_FORWARD then
    forward_allocation(v, requests[r].line, m);
  end;
  wait_on(r, m, true);
end;

procedure pop_issue_order();
begin
  for i: 0..MSHRS-2 do
    if i + 1 < issue_count then
      issue_order[i] := issue_order[i+1];
    end;
  end;
  issue_count := issue_count - 1;
  undefine issue_order[issue_count];
end;

procedure pop_fabric_queue();
begin
  for i: 0..MSHRS-2 do
    if i + 1 < fabric_count then
      fabric_queue[i] := fabric_queue[i+1];
    end;
  end;
  fabric_count := fabric_count - 1;
  undefine fabric_queue[fabric_count];
end;

procedure pop_fill_fifo();
begin
  for i: 0..FILL_FIFO_DEPTH-2 do
    if i + 1 < fill_count then
      fill_fifo[i] := fill_fifo[i+1];
    end;
  end;
  fill_count := fill_count - 1;
  undefine fill_fifo[fill_count];
end;

-- Requester sends a request

ruleset r: Requester; l: Line do
  rule "request"
    requests[r].state = Idle & requests[r].left > 0
  ==>
  begin
    requests[r].state := Requested;
    requests[r].line := l;
    requests[r].left := requests[r].left - 1;
  end;
end;

-- Tag read

ruleset r: Requester do
  rule "tag read"
    requests[r].state = Requested
  ==>
  var s: WayState;
  begin
    s := find_way(requests[r].line);
    requests[r].state := Looked;
    switch s
    case Valid:
      requests[r].seen := SeeHit;
      requests[r].way := way_of(requests[r].line);
    case Pending:
      requests[r].seen := SeePending;
      requests[r].way := way_of(requests[r].line);
      requests[r].mshr := tags[requests[r].way].mshr;
    case Invalid:
      requests[r].seen := SeeMiss;
    end;
  end;
end;

-- Tag compare and allocate

ruleset r: Requester do
  rule "hit"
    requests[r].state = Looked & requests[r].seen = SeeHit
  ==>
  var w: Way;
  begin
    w := requests[r].way;
    if tags[w].state != Valid | tags[w].tag != requests[r].line then
      error "hit on a way that no longer holds the line";
    end;
    requests[r].state := Queued;
    undefine requests[r].seen;
  end;

  rule "pending"
    requests[r].state = Looked & requests[r].seen = SeePending
  ==>
  begin
    -- A line whose completion is still queued has a retired MSHR, so nobody would wake the request
    if !OMIT_REPLAY & completion.full & completion.way = requests[r].way then
      retry(r);
    else
      wait_on(r, requests[r].mshr, true);
    end;
  end;

  rule "miss, no way free"
    requests[r].state = Looked & requests[r].seen = SeeMiss
    & (!way_free() | !free_mshr_exists())
  ==>
  begin
    -- A read that holds a way starts soon, and no MSHR need be busy
    if (!way_free() & read_held()) | issue_count = 0 then
      retry(r);
    else
      wait_on(r, issue_order[0], false);
    end;
  end;

  rule "queued read"
    requests[r].state = Queued
  ==>
  var w: Way;
  begin
    w := requests[r].way;
    requests[r].state := Answered;
    requests[r].answer_error := tags[w].error_bit;
    requests[r].answer_good := data_is(w, requests[r].line);
    undefine requests[r].way;
  end;
end;

ruleset r: Requester; v: Way do
  rule "miss, allocate"
    requests[r].state = Looked & requests[r].seen = SeeMiss
    & way_free() & free_mshr_exists() & tags[v].state != Pending & !held(v)
  ==>
  begin
    allocate(r, v);
  end;
end;

-- Fabric returns a beat

ruleset e: boolean do
  rule "fabric beat"
    fabric_count > 0 & fill_count < FILL_FIFO_DEPTH
  ==>
  begin
    fill_fifo[fill_count].mshr := fabric_queue[0].mshr;
    fill_fifo[fill_count].line := fabric_queue[0].line;
    fill_fifo[fill_count].error_bit := e;
    fill_count := fill_count + 1;
    fabric_queue[0].sent := fabric_queue[0].sent + 1;
    if fabric_queue[0].sent = BEATS then
      pop_fabric_queue();
    end;
  end;
end;

-- Fill writer

rule "fill beat"
  fill_count > 0
  & !(completion.full & issue_count > 0 & mshrs[issue_order[0]].beats = BEATS - 1)
==>
var m: Mshr;
var w: Way;
var error_bit: boolean;
begin
  if issue_count = 0 then
    error "fill beat with no burst outstanding";
  end;
  m := issue_order[0];
  if fill_fifo[0].mshr != m then
    error "fill beat out of order";
  end;
  if !mshrs[m].busy then
    error "fill beat for a free MSHR";
  end;
  w := mshrs[m].way;
  if tags[w].state != Pending | tags[w].mshr != m then
    error "fill beat for a way not pending on its MSHR";
  end;

  tags[w].data[mshrs[m].beats] := fill_fifo[0].line;
  mshrs[m].error_bit := mshrs[m].error_bit | fill_fifo[0].error_bit;
  mshrs[m].beats := mshrs[m].beats + 1;
  pop_fill_fifo();

  -- Retire, queue the tag write and wake the waiters
  if mshrs[m].beats = BEATS then
    error_bit := mshrs[m].error_bit;
    completion.full := true;
    completion.way := w;
    completion.error_bit := error_bit;
    mshrs[m].busy := false;
    undefine mshrs[m].line;
    undefine mshrs[m].way;
    undefine mshrs[m].beats;
    undefine mshrs[m].error_bit;
    pop_issue_order();

    -- Move the lowest waiter for this line of each partition into its empty wake register
    for p: Partition do
      if !wake[p].valid then
        for r: Requester do
          if requests[r].state = Waiting & requests[r].mshr = m & partition_of(r) = p
             & (requests[r].own_line | WAKE_ANY_WAITER)
             & (!wake[p].valid | WAKE_EVERY_WAITER) then
            wake_up(p, r, w, error_bit);
          end;
        end;
      end;
    end;

    -- Replay the other waiters
    for r: Requester do
      if requests[r].state = Waiting & requests[r].mshr = m then
        retry(r);
      end;
    end;
  end;
end;

-- Completion queue writes the tag

rule "completion write"
  completion.full
==>
var w: Way;
begin
  w := completion.way;
  if tags[w].state != Pending then
    error "completion for a way not pending";
  end;
  tags[w].state := Valid;
  tags[w].error_bit := completion.error_bit;
  undefine tags[w].mshr;
  forward_completion(w);
  completion.full := false;
  undefine completion.way;
  undefine completion.error_bit;
end;

-- Woken read, from the recorded way without a lookup

ruleset p: Partition do
  rule "woken read"
    wake[p].valid
  ==>
  var r: Requester;
  begin
    r := wake[p].requester;
    if requests[r].state != Woken then
      error "woken read for a request that is not woken";
    end;
    requests[r].state := Answered;
    requests[r].answer_error := wake[p].error_bit;
    requests[r].answer_good := data_is(wake[p].way, requests[r].line);
    clear_wake(p);
  end;
end;

-- Requester takes the answer

ruleset r: Requester do
  rule "answer"
    requests[r].state = Answered
  ==>
  begin
    if !requests[r].answer_error & !requests[r].answer_good then
      error "answer carries data of another line";
    end;
    requests[r].state := Idle;
    clear_request(r);
  end;
end;

-- Fabric reset drops every outstanding burst

rule "fabric reset"
  fabric_resets < FABRIC_RESETS & issue_count > 0
==>
begin
  fabric_resets := fabric_resets + 1;
  if !KEEP_BEATS_ON_RESET then
    fill_count := 0;
    undefine fill_fifo;
  end;
  fabric_count := 0;
  undefine fabric_queue;

  -- Issue every incomplete fill again, oldest first
  for i: Mshr do
    if i < issue_count then
      mshrs[issue_order[i]].beats := 0;
      mshrs[issue_order[i]].error_bit := false;
      fabric_queue[i].mshr := issue_order[i];
      fabric_queue[i].line := mshrs[issue_order[i]].line;
      fabric_queue[i].sent := 0;
    end;
  end;
  fabric_count := issue_count;
end;

startstate
begin
  for w: Way do
    tags[w].state := Invalid;
    undefine tags[w].tag;
    tags[w].error_bit := false;
    undefine tags[w].mshr;
    undefine tags[w].data;
  end;
  for m: Mshr do
    mshrs[m].busy := false;
    undefine mshrs[m].line;
    undefine mshrs[m].way;
    undefine mshrs[m].beats;
    undefine mshrs[m].error_bit;
  end;
  undefine issue_order;
  issue_count := 0;
  undefine fabric_queue;
  fabric_count := 0;
  undefine fill_fifo;
  fill_count := 0;
  completion.full := false;
  undefine completion.way;
  undefine completion.error_bit;
  for r: Requester do
    requests[r].state := Idle;
    requests[r].left := REQUESTS_EACH;
    clear_request(r);
  end;
  for p: Partition do
    clear_wake(p);
  end;
  fabric_resets := 0;
end;

-- Ownership

invariant "one MSHR per line"
  forall m1: Mshr do forall m2: Mshr do
    (m1 != m2 & mshrs[m1].busy & mshrs[m2].busy) -> mshrs[m1].line != mshrs[m2].line
  end end;

invariant "no two ways hold one tag"
  forall w1: Way do forall w2: Way do
    (w1 != w2 & tags[w1].state != Invalid & tags[w2].state != Invalid) -> tags[w1].tag != tags[w2].tag
  end end;

invariant "a pending way has its MSHR or a queued completion"
  forall w: Way do
    tags[w].state = Pending ->
      ((mshrs[tags[w].mshr].busy & mshrs[tags[w].mshr].way = w & mshrs[tags[w].mshr].line = tags[w].tag)
       | (completion.full & completion.way = w))
  end;

invariant "a woken request holds its partition's wake register"
  forall r: Requester do
    requests[r].state = Woken ->
      (wake[partition_of(r)].valid & wake[partition_of(r)].requester = r)
  end;

invariant "a wake register holds a woken request of its partition"
  forall p: Partition do
    wake[p].valid ->
      (requests[wake[p].requester].state = Woken & partition_of(wake[p].requester) = p)
  end;

invariant "a waiting request for its own line waits on that line's MSHR"
  forall r: Requester do
    (requests[r].state = Waiting & requests[r].own_line & mshrs[requests[r].mshr].busy) ->
      mshrs[requests[r].mshr].line = requests[r].line
  end;

-- Data

invariant "a valid line holds its own data or its error bit"
  forall w: Way do
    (tags[w].state = Valid & !tags[w].error_bit) ->
      forall b: Beat do !isundefined(tags[w].data[b]) & tags[w].data[b] = tags[w].tag end
  end;

invariant "a woken request's way holds its line's data"
  forall p: Partition do
    (wake[p].valid & !wake[p].error_bit) -> data_is(wake[p].way, requests[wake[p].requester].line)
  end;

invariant "a queued read's way holds its line's data"
  forall r: Requester do
    (requests[r].state = Queued & !tags[requests[r].way].error_bit) -> data_is(requests[r].way, requests[r].line)
  end;

-- Deadlock

liveness "every request is answered"
  forall r: Requester do requests[r].state = Idle end;
