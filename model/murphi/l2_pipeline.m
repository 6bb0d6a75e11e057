-- L2 tag pipeline, cycle by cycle

const
  REQUESTERS: 2;
  PARTITIONS: 2;
  WAYS: 2;
  MSHRS: 2;
  LINES: 3;
  BEATS: 4;
  REQUESTS_EACH: 2;
  FABRIC_RESETS: 1;

  -- Set one of these to true to check that the model catches the fault
  OMIT_REPLAY: false;
  OMIT_T1_FORWARD: false;
  OMIT_T2_FORWARD: false;
  VICTIM_TAKES_QUEUED: false;
  VICTIM_TAKES_WOKEN: false;
  OMIT_HELD_REPLAY: false;
  WAKE_EVERY_WAITER: false;
  WAKE_ANY_WAITER: false;

type
  Requester: 0..REQUESTERS-1;
  ReaderChoice: 0..REQUESTERS+PARTITIONS;
  Partition: 0..PARTITIONS-1;
  Way: 0..WAYS-1;
  Mshr: 0..MSHRS-1;
  Line: 0..LINES-1;
  LineChoice: 0..LINES;
  Beat: 0..BEATS-1;
  BeatCount: 0..BEATS;
  MshrCount: 0..MSHRS;

  WayState: enum { Invalid, Pending, Valid };
  TagEntry: record
    state: WayState;
    tag: Line;
    error_bit: boolean;
    mshr: Mshr;
  end;
  TagSet: array [Way] of TagEntry;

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

  Completion: record
    full: boolean;
    way: Way;
    error_bit: boolean;
  end;

  CompareStage: record
    valid: boolean;
    requester: Requester;
    line: Line;
    read: TagSet;
  end;

  WakeRegister: record
    valid: boolean;
    requester: Requester;
    way: Way;
    error_bit: boolean;
  end;

  RequestState: enum { Idle, Ready, Busy, Waiting, Woken, Queued };
  RequestEntry: record
    state: RequestState;
    line: Line;
    left: 0..REQUESTS_EACH;
    mshr: Mshr;
    own_line: boolean;
    way: Way;
    error_bit: boolean;
  end;

  FillInput: enum { NoBeat, GoodBeat, BadBeat };
  Outcome: enum { Empty, Hit, Wait, Replay, Allocate };

var
  tags: TagSet;
  data: array [Way] of array [Beat] of Line;
  mshrs: array [Mshr] of MshrEntry;
  issue_order: array [Mshr] of Mshr;
  issue_count: MshrCount;
  fabric_queue: array [Mshr] of Burst;
  fabric_count: MshrCount;
  completion: Completion;
  t2: CompareStage;
  requests: array [Requester] of RequestEntry;
  wake: array [Partition] of WakeRegister;
  fabric_resets: 0..FABRIC_RESETS;

-- Cycle inputs

function retiring(fill: FillInput): boolean;
begin
  return fill != NoBeat & issue_count > 0 & mshrs[issue_order[0]].beats = BEATS - 1;
end;

function retiring_mshr(fill: FillInput; m: Mshr): boolean;
begin
  return retiring(fill) & issue_order[0] = m;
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

function any_ready(): boolean;
begin
  return exists r: Requester do requests[r].state = Ready end;
end;

function free_mshr_exists(): boolean;
begin
  return exists m: Mshr do !mshrs[m].busy end;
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

-- T2 compare with the completion write of this cycle

function t2_view(): TagSet;
var view: TagSet;
begin
  view := t2.read;
  if completion.full & !OMIT_T2_FORWARD then
    view[completion.way].state := Valid;
    view[completion.way].error_bit := completion.error_bit;
    undefine view[completion.way].mshr;
  end;
  return view;
end;

function t2_outcome(fill: FillInput): Outcome;
var view: TagSet;
var way_free: boolean;
var read_held: boolean;
begin
  if !t2.valid then
    return Empty;
  end;
  view := t2_view();
  for w: Way do
    if view[w].state = Valid & view[w].tag = t2.line then
      return Hit;
    end;
  end;
  for w: Way do
    if view[w].state = Pending & view[w].tag = t2.line then
      -- The MSHR retiring this cycle has already taken its waiter list
      if retiring_mshr(fill, view[w].mshr) & !OMIT_REPLAY then
        return Replay;
      end;
      return Wait;
    end;
  end;

  -- The completion queue holds the write port this cycle
  if completion.full then
    return Replay;
  end;

  way_free := exists w: Way do view[w].state != Pending & !held(w) end;
  read_held := exists w: Way do view[w].state != Pending & held(w) end;
  if !way_free | !free_mshr_exists() then
    -- A read that holds a way starts within a few cycles, and no MSHR need be busy
    if !way_free & read_held & !OMIT_HELD_REPLAY then
      return Replay;
    end;
    if issue_count > 0 then
      if retiring_mshr(fill, issue_order[0]) & !OMIT_REPLAY then
        return Replay;
      end;
    end;
    return Wait;
  end;
  return Allocate;
end;

function t2_wait_mshr(view: TagSet): Mshr;
begin
  for w: Way do
    if view[w].state = Pending & view[w].tag = t2.line then
      return view[w].mshr;
    end;
  end;
  -- With no MSHR busy the RTL waits on its head entry, a free one
  if issue_count = 0 then
    return 0;
  end;
  return issue_order[0];
end;

function t2_waits_own_line(view: TagSet): boolean;
begin
  return exists w: Way do view[w].state = Pending & view[w].tag = t2.line end;
end;

function t2_hit_way(view: TagSet): Way;
begin
  for w: Way do
    if view[w].state = Valid & view[w].tag = t2.line then
      return w;
    end;
  end;
  error "no hit way";
end;

function victim_allowed(v: Way; fill: FillInput): boolean;
var view: TagSet;
begin
  if t2_outcome(fill) != Allocate then
    return v = 0;
  end;
  view := t2_view();
  return view[v].state != Pending & !held(v);
end;

function data_is(w: Way; line: Line): boolean;
begin
  for b: Beat do
    if isundefined(data[w][b]) then
      return false;
    elsif data[w][b] != line then
      return false;
    end;
  end;
  return true;
end;

procedure clear_wake(p: Partition);
begin
  undefine wake[p];
  wake[p].valid := false;
end;

-- Queue pops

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

-- One clock cycle

ruleset grant: Requester; new0: LineChoice; new1: LineChoice; fill: FillInput; victim: Way; reset: boolean;
        reader: ReaderChoice do
  rule "clock"
    (requests[grant].state = Ready | (grant = 0 & !any_ready()))
    & (reader = REQUESTERS + PARTITIONS
       | (reader < REQUESTERS & requests[reader].state = Queued)
       | (reader >= REQUESTERS & wake[reader - REQUESTERS].valid))
    & (new0 = LINES | (requests[0].state = Idle & requests[0].left > 0))
    & (new1 = LINES | (requests[1].state = Idle & requests[1].left > 0))
    & (fill = NoBeat | (fabric_count > 0 & !reset))
    & (!reset | (fabric_resets < FABRIC_RESETS & issue_count > 0))
    & victim_allowed(victim, fill)
  ==>
  var outcome: Outcome;
  var read: TagSet;
  var view: TagSet;
  var retire: boolean;
  var retired: Mshr;
  var m: Mshr;
  var allocated: Mshr;
  var waited: Mshr;
  var waited_own: boolean;
  var wake_empty: array [Partition] of boolean;
  var hit: Way;
  var w: Way;
  var granted: boolean;
  var line: Line;
  var old_completion: Completion;
  var r: Requester;
  var start: Requester;
  var woken: Partition;
  begin
    outcome := t2_outcome(fill);
    if outcome = Wait then
      waited := t2_wait_mshr(t2_view());
      waited_own := t2_waits_own_line(t2_view());
    end;
    if outcome = Hit then
      view := t2_view();
      hit := t2_hit_way(view);
    end;
    retire := retiring(fill);
    old_completion := completion;
    granted := requests[grant].state = Ready;
    for p: Partition do
      wake_empty[p] := !wake[p].valid;
    end;

    -- A queued read starts, takes the data and answers
    if reader < REQUESTERS then
      start := reader;
      if !requests[start].error_bit then
        for b: Beat do
          if isundefined(data[requests[start].way][b]) then
            error "answer carries unwritten data";
          elsif data[requests[start].way][b] != requests[start].line then
            error "answer carries data of another line";
          end;
        end;
      end;
      requests[start].state := Idle;
      undefine requests[start].line;
      undefine requests[start].way;
      undefine requests[start].error_bit;
    end;

    -- Woken read joins its read queue with the recorded way
    if reader >= REQUESTERS & reader < REQUESTERS + PARTITIONS then
      woken := reader - REQUESTERS;
      r := wake[woken].requester;
      if requests[r].state != Woken then
        error "woken read for a request that is not woken";
      end;
      requests[r].state := Queued;
      requests[r].way := wake[woken].way;
      requests[r].error_bit := wake[woken].error_bit;
      clear_wake(woken);
    end;

    -- T1 reads the tag array, old data on a same-cycle write
    if granted then
      read := tags;
      if !OMIT_T1_FORWARD then
        if old_completion.full then
          read[old_completion.way].state := Valid;
          read[old_completion.way].error_bit := old_completion.error_bit;
          undefine read[old_completion.way].mshr;
        end;
        if outcome = Allocate then
          read[victim].state := Pending;
          read[victim].tag := t2.line;
          read[victim].error_bit := false;
          read[victim].mshr := first_free_mshr();
        end;
      end;
    end;

    -- Completion queue writes the tag
    if old_completion.full then
      w := old_completion.way;
      if tags[w].state != Pending then
        error "completion for a way not pending";
      end;
      tags[w].state := Valid;
      tags[w].error_bit := old_completion.error_bit;
      undefine tags[w].mshr;
      completion.full := false;
      undefine completion.way;
      undefine completion.error_bit;
    end;

    -- T2 acts on its compare
    switch outcome
    case Hit:
      requests[t2.requester].state := Queued;
      requests[t2.requester].way := hit;
      requests[t2.requester].error_bit := view[hit].error_bit;
    case Wait:
      requests[t2.requester].state := Waiting;
      requests[t2.requester].mshr := waited;
      requests[t2.requester].own_line := waited_own;
    case Replay:
      requests[t2.requester].state := Ready;
    case Allocate:
      allocated := first_free_mshr();
      line := t2.line;
      tags[victim].state := Pending;
      tags[victim].tag := line;
      tags[victim].error_bit := false;
      tags[victim].mshr := allocated;
      undefine data[victim];
      mshrs[allocated].busy := true;
      mshrs[allocated].line := line;
      mshrs[allocated].way := victim;
      mshrs[allocated].beats := 0;
      mshrs[allocated].error_bit := false;
      requests[t2.requester].state := Waiting;
      requests[t2.requester].mshr := allocated;
      requests[t2.requester].own_line := true;
    case Empty:
    end;

    -- Fill writer takes a beat
    if fill != NoBeat then
      if issue_count = 0 then
        error "fill beat with no burst outstanding";
      end;
      m := issue_order[0];
      if fabric_queue[0].mshr != m then
        error "fill beat out of order";
      end;
      if !mshrs[m].busy then
        error "fill beat for a free MSHR";
      end;
      w := mshrs[m].way;
      data[w][mshrs[m].beats] := fabric_queue[0].line;
      mshrs[m].error_bit := mshrs[m].error_bit | fill = BadBeat;
      mshrs[m].beats := mshrs[m].beats + 1;
      fabric_queue[0].sent := fabric_queue[0].sent + 1;
      if fabric_queue[0].sent = BEATS then
        pop_fabric_queue();
      end;
    end;

    -- Retire the MSHR, queue its tag write and wake its waiters
    if retire then
      retired := issue_order[0];
      if completion.full then
        error "completion queue overflow";
      end;
      completion.full := true;
      completion.way := mshrs[retired].way;
      completion.error_bit := mshrs[retired].error_bit;
      mshrs[retired].busy := false;
      undefine mshrs[retired];
      mshrs[retired].busy := false;
      pop_issue_order();

      -- Move the lowest waiter for this line of each partition into its empty wake register
      for p: Partition do
        if wake_empty[p] then
          for q: Requester do
            if requests[q].state = Waiting & requests[q].mshr = retired & partition_of(q) = p
               & (requests[q].own_line | WAKE_ANY_WAITER)
               & !(outcome = Wait & q = t2.requester)
               & (!wake[p].valid | WAKE_EVERY_WAITER) then
              requests[q].state := Woken;
              undefine requests[q].mshr;
              undefine requests[q].own_line;
              wake[p].valid := true;
              wake[p].requester := q;
              wake[p].way := completion.way;
              wake[p].error_bit := completion.error_bit;
            end;
          end;
        end;
      end;

      -- Replay the other waiters
      for q: Requester do
        if requests[q].state = Waiting & requests[q].mshr = retired then
          if outcome = Wait & q = t2.requester then
            -- Registered at this edge, so the wake list taken this cycle does not hold it
          else
            requests[q].state := Ready;
            undefine requests[q].mshr;
            undefine requests[q].own_line;
          end;
        end;
      end;
    end;

    -- Issue the new miss after the retirement so the order queue stays in age order
    if outcome = Allocate then
      issue_order[issue_count] := allocated;
      issue_count := issue_count + 1;
      fabric_queue[fabric_count].mshr := allocated;
      fabric_queue[fabric_count].line := line;
      fabric_queue[fabric_count].sent := 0;
      fabric_count := fabric_count + 1;
    end;

    -- Fabric reset drops every burst and issues the incomplete fills again
    if reset then
      fabric_resets := fabric_resets + 1;
      undefine fabric_queue;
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

    -- Advance T1 into T2
    if outcome != Empty then
      undefine t2;
      t2.valid := false;
    end;
    if granted then
      t2.valid := true;
      t2.requester := grant;
      t2.line := requests[grant].line;
      t2.read := read;
      requests[grant].state := Busy;
    end;

    -- New requests
    if new0 != LINES then
      requests[0].state := Ready;
      requests[0].line := new0;
      requests[0].left := requests[0].left - 1;
    end;
    if new1 != LINES then
      requests[1].state := Ready;
      requests[1].line := new1;
      requests[1].left := requests[1].left - 1;
    end;
  end;
end;

startstate
begin
  for w: Way do
    tags[w].state := Invalid;
    undefine tags[w].tag;
    tags[w].error_bit := false;
    undefine tags[w].mshr;
  end;
  undefine data;
  for m: Mshr do
    undefine mshrs[m];
    mshrs[m].busy := false;
  end;
  undefine issue_order;
  issue_count := 0;
  undefine fabric_queue;
  fabric_count := 0;
  undefine completion;
  completion.full := false;
  undefine t2;
  t2.valid := false;
  for r: Requester do
    requests[r].state := Idle;
    undefine requests[r].line;
    requests[r].left := REQUESTS_EACH;
    undefine requests[r].mshr;
    undefine requests[r].own_line;
    undefine requests[r].way;
    undefine requests[r].error_bit;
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

invariant "a waiting request waits on a busy MSHR"
  forall r: Requester do
    requests[r].state = Waiting -> mshrs[requests[r].mshr].busy
  end;

invariant "a waiting request for its own line waits on that line's MSHR"
  forall r: Requester do
    (requests[r].state = Waiting & requests[r].own_line & mshrs[requests[r].mshr].busy) ->
      mshrs[requests[r].mshr].line = requests[r].line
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

-- Data

invariant "a valid line holds its own data or its error bit"
  forall w: Way do
    (tags[w].state = Valid & !tags[w].error_bit) ->
      forall b: Beat do !isundefined(data[w][b]) & data[w][b] = tags[w].tag end
  end;

invariant "a woken request's way holds its line's data"
  forall p: Partition do
    (wake[p].valid & !wake[p].error_bit) -> data_is(wake[p].way, requests[wake[p].requester].line)
  end;

invariant "a queued read's way holds its line's data"
  forall r: Requester do
    (requests[r].state = Queued & !requests[r].error_bit) -> data_is(requests[r].way, requests[r].line)
  end;

-- Deadlock

liveness "every request is answered"
  forall r: Requester do requests[r].state = Idle end;
