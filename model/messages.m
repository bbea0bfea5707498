-- Remap fence, misses and fills between two slices of one pair and the top

const
  QUEUE_DEPTH: 1;
  -- A core reset in any state doubles the states, and the run then takes about six
  -- minutes, so make model leaves it out. Set to 1 to check it.
  CORE_RESETS: 0;

type
  Slice: scalarset(2);
  Epoch: 0..1;
  Kind: enum { Residency, Translation };
  LineState: enum { Invalid, Garbage, Valid };
  Stage: enum { Empty, Fresh, Waiting, Parked };
  SliceFence: enum { Running, Draining, Walked, Done };
  FenceMessage: enum { NoFenceMessage, FenceRaise, FenceDrop };
  DoneMessage: enum { NoDoneMessage, DoneRise, DoneFall };
  Response: enum { NoResponse, ResponseOkay, ResponseError };
  Control: enum { Idle, Emptying, Fencing, Releasing };
  Walk: enum { WalkIdle, WalkRunning, WalkDone };

  Line: record
    state: LineState;
    epoch: Epoch;
  end;

  Block: record
    valid: boolean;
    epoch: Epoch;
  end;

  -- The lookup stage is cycle 4. A Fresh quad has been issued from the queue and
  -- is not yet compared.
  SliceState: record
    ready: boolean;
    queue: 0..QUEUE_DEPTH;
    stage: Stage;
    translation: Line;
    residency: Line;
    open: Block;
    closed: Block;
    fence: SliceFence;
  end;

  Miss: record
    valid: boolean;
    kind: Kind;
    taken: boolean;
  end;

  ResponseMessage: record
    kind: Response;
    epoch: Epoch;
  end;

var
  memory_epoch: Epoch;
  resets_left: 0..CORE_RESETS;

  slice: array [Slice] of SliceState;
  miss: array [Slice] of Miss;
  response: array [Slice] of ResponseMessage;
  fence_message: array [Slice] of FenceMessage;
  done_message: array [Slice] of DoneMessage;

  reads: array [Slice] of array [Kind] of Block;
  l2: Line;
  l2_ready: boolean;
  l2_walk: Walk;
  egress: Block;

  control: Control;
  fence_epoch: Epoch;
  fence_hold: boolean;
  held: boolean;
  queued: boolean;
  queued_hold: boolean;
  slice_done: array [Slice] of boolean;

  -- Epoch of the last completed fence. Every lookup after it must use lines at
  -- least this new.
  floor: Epoch;
  descriptor_waits: boolean;

function older(a: Epoch; b: Epoch): Epoch;
begin
  if a < b then
    return a;
  end;
  return b;
end;

function initialised(): boolean;
begin
  return l2_ready & forall s: Slice do slice[s].ready endforall;
end;

function reads_outstanding(): boolean;
begin
  return exists s: Slice do exists k: Kind do reads[s][k].valid endexists endexists;
end;

function hold_running(): boolean;
begin
  return fence_hold & (control = Emptying | control = Fencing);
end;

function ports_open(): boolean;
begin
  return initialised() & !held & !hold_running();
end;

function no_quads(): boolean;
begin
  return forall s: Slice do slice[s].queue = 0 & slice[s].stage = Empty endforall;
end;

function holds_epoch(e: Epoch): boolean;
begin
  return (l2.state = Valid & l2.epoch = e)
       | (egress.valid & egress.epoch = e)
       | exists s: Slice do
           (slice[s].translation.state = Valid & slice[s].translation.epoch = e)
         | (slice[s].residency.state = Valid & slice[s].residency.epoch = e)
         | (slice[s].open.valid & slice[s].open.epoch = e)
         | (slice[s].closed.valid & slice[s].closed.epoch = e)
         | (response[s].kind = ResponseOkay & response[s].epoch = e)
         | exists k: Kind do reads[s][k].valid & reads[s][k].epoch = e endexists
         endexists;
end;

-- Epoch renaming
-- When nothing holds epoch 0 every epoch is 1, so all of them are renamed to 0 and
-- memory can move on to a new mapping. This keeps two epoch values enough for any
-- number of remaps.
procedure rename_epochs();
begin
  if l2.state = Valid then l2.epoch := 0; end;
  if egress.valid then egress.epoch := 0; end;
  for s: Slice do
    if slice[s].translation.state = Valid then slice[s].translation.epoch := 0; end;
    if slice[s].residency.state = Valid then slice[s].residency.epoch := 0; end;
    if slice[s].open.valid then slice[s].open.epoch := 0; end;
    if slice[s].closed.valid then slice[s].closed.epoch := 0; end;
    if response[s].kind = ResponseOkay then response[s].epoch := 0; end;
    for k: Kind do
      if reads[s][k].valid then reads[s][k].epoch := 0; end;
    end;
  end;
  if !isundefined(fence_epoch) then fence_epoch := 0; end;
  floor := 0;
  memory_epoch := 0;
end;

-- Power-up and core reset
-- The lookup SRAMs keep their contents over a reset, so every line starts as
-- Garbage and only the reset walk makes it Invalid.
procedure power_up();
begin
  for s: Slice do
    slice[s].ready := false;
    slice[s].queue := 0;
    slice[s].stage := Empty;
    slice[s].translation.state := Garbage;
    undefine slice[s].translation.epoch;
    slice[s].residency.state := Garbage;
    undefine slice[s].residency.epoch;
    slice[s].open.valid := false;
    undefine slice[s].open.epoch;
    slice[s].closed.valid := false;
    undefine slice[s].closed.epoch;
    slice[s].fence := Running;
    miss[s].valid := false;
    undefine miss[s].kind;
    miss[s].taken := false;
    response[s].kind := NoResponse;
    undefine response[s].epoch;
    fence_message[s] := NoFenceMessage;
    done_message[s] := NoDoneMessage;
    slice_done[s] := false;
    for k: Kind do
      reads[s][k].valid := false;
      undefine reads[s][k].epoch;
    end;
  end;
  l2.state := Garbage;
  undefine l2.epoch;
  l2_ready := false;
  l2_walk := WalkIdle;
  egress.valid := false;
  undefine egress.epoch;
  control := Idle;
  undefine fence_epoch;
  fence_hold := false;
  held := false;
  queued := false;
  queued_hold := false;
  descriptor_waits := false;
end;

-- Slice lookup
-- A quad that misses while fence_req is high is parked and raises no miss.
procedure lookup(s: Slice);
begin
  assert slice[s].residency.state != Garbage & slice[s].translation.state != Garbage
    "lookup in a line that was never cleared";
  assert !held "quad translated during the hold";
  if slice[s].residency.state = Invalid | slice[s].translation.state = Invalid then
    if slice[s].fence != Running then
      slice[s].stage := Parked;
    else
      assert !miss[s].valid "second miss while one is outstanding";
      slice[s].stage := Waiting;
      miss[s].valid := true;
      if slice[s].residency.state = Invalid then
        miss[s].kind := Residency;
      else
        miss[s].kind := Translation;
      end;
      miss[s].taken := false;
    end;
  else
    assert older(slice[s].residency.epoch, slice[s].translation.epoch) >= floor
      "quad translated under a mapping older than the last fence";
    slice[s].stage := Empty;
    if slice[s].open.valid then
      slice[s].open.epoch := older(slice[s].open.epoch,
                                   older(slice[s].residency.epoch, slice[s].translation.epoch));
    else
      slice[s].open.valid := true;
      slice[s].open.epoch := older(slice[s].residency.epoch, slice[s].translation.epoch);
    end;
  end;
end;

-- Descriptor write
-- The range check and the relative tile of every quad in the unit used the old
-- descriptor, so none may be left when a new one takes effect.
procedure apply_descriptor();
begin
  assert no_quads() "descriptor changed with a quad in the unit";
end;

-- Top side
procedure answer(s: Slice; kind: Response; epoch: Epoch);
begin
  assert response[s].kind = NoResponse "response channel overrun";
  response[s].kind := kind;
  if kind = ResponseOkay then
    response[s].epoch := epoch;
  else
    undefine response[s].epoch;
  end;
  miss[s].valid := false;
  undefine miss[s].kind;
  miss[s].taken := false;
end;

procedure issue_read(s: Slice; k: Kind);
begin
  assert !reads[s][k].valid "second read on one ID";
  reads[s][k].valid := true;
  reads[s][k].epoch := memory_epoch;
end;

procedure raise_fence();
begin
  control := Fencing;
  fence_epoch := memory_epoch;
  l2_walk := WalkRunning;
  for s: Slice do
    assert fence_message[s] = NoFenceMessage "fence channel overrun";
    fence_message[s] := FenceRaise;
  end;
end;

-- A fence with HOLD first closes the west ports and empties the unit with
-- fence_req low.
procedure start_fence(hold: boolean);
begin
  fence_hold := hold;
  if hold then
    control := Emptying;
  else
    raise_fence();
  end;
end;

procedure check_completion();
begin
  assert !egress.valid "egress not empty at completion";
  assert !(l2.state = Valid & l2.epoch < fence_epoch) "old mapping left in the L2";
  for s: Slice do
    assert slice[s].stage = Empty | slice[s].stage = Parked "quad still waiting at completion";
    assert !slice[s].open.valid & !slice[s].closed.valid "block left in a slice at completion";
    assert !(slice[s].translation.state = Valid & slice[s].translation.epoch < fence_epoch)
      "old translation line left in a slice";
    assert !(slice[s].residency.state = Valid & slice[s].residency.epoch < fence_epoch)
      "old residency line left in a slice";
  end;
end;

startstate "power up"
begin
  power_up();
  memory_epoch := 0;
  floor := 0;
  resets_left := CORE_RESETS;
end;

-- Software
-- The slave serves nothing else while a descriptor write waits for its fence.
rule "software remaps"
  memory_epoch = 0 | !holds_epoch(0)
==>
begin
  if memory_epoch = 1 then
    rename_epochs();
  end;
  memory_epoch := 1;
end;

ruleset hold: boolean do
  rule "software writes START"
    !descriptor_waits
  ==>
  begin
    if control = Idle & !queued then
      start_fence(hold);
    elsif !queued then
      queued := true;
      queued_hold := hold;
    else
      queued_hold := queued_hold | hold;
    end;
  end;
end;

rule "software writes RELEASE"
  held & !descriptor_waits
==>
begin
  held := false;
end;

rule "software writes a descriptor"
  !descriptor_waits & (held | hold_running() | !initialised())
==>
begin
  if hold_running() then
    descriptor_waits := true;
  else
    apply_descriptor();
  end;
end;

rule "core reset"
  resets_left > 0
==>
begin
  power_up();
  resets_left := resets_left - 1;
end;

-- Reset walks
rule "L2 reset walk"
  !l2_ready
==>
begin
  l2.state := Invalid;
  l2_ready := true;
end;

ruleset s: Slice do
  rule "slice reset walk"
    !slice[s].ready
  ==>
  begin
    slice[s].translation.state := Invalid;
    slice[s].residency.state := Invalid;
    slice[s].ready := true;
  end;
end;

-- West ports and crossbar
-- The west register is left out. A quad accepted while the crossbar is stopped
-- behaves like one held in the input queue.
ruleset s: Slice do
  rule "crossbar sends a quad"
    ports_open() & control != Fencing & slice[s].queue < QUEUE_DEPTH
  ==>
  begin
    slice[s].queue := slice[s].queue + 1;
  end;
end;

-- Slice pipeline
ruleset s: Slice do
  rule "slice issues its queue head"
    slice[s].ready & slice[s].fence = Running & slice[s].queue > 0 & slice[s].stage = Empty
  ==>
  begin
    slice[s].queue := slice[s].queue - 1;
    slice[s].stage := Fresh;
  end;

  rule "slice compares a fresh quad"
    slice[s].stage = Fresh
  ==>
  begin
    lookup(s);
  end;

  -- While the quad is parked or fence_req is high, a response installs nothing and
  -- drops nothing.
  rule "slice receives a response"
    response[s].kind != NoResponse
  ==>
  begin
    if slice[s].stage != Waiting & slice[s].stage != Parked then
      error "response with no quad waiting";
    end;
    if response[s].kind = ResponseOkay & miss[s].valid then
      error "response while the miss is still raised";
    end;
    if slice[s].stage = Waiting & slice[s].fence = Running then
      switch response[s].kind
      case ResponseOkay:
        if slice[s].residency.state = Invalid then
          slice[s].residency.state := Valid;
          slice[s].residency.epoch := response[s].epoch;
        else
          slice[s].translation.state := Valid;
          slice[s].translation.epoch := response[s].epoch;
        end;
        lookup(s);
      case ResponseError:
        slice[s].stage := Empty;
      end;
    end;
    response[s].kind := NoResponse;
    undefine response[s].epoch;
  end;

  rule "slice replays its parked quad"
    slice[s].stage = Parked & slice[s].fence = Running
    & !miss[s].valid & response[s].kind = NoResponse
  ==>
  begin
    lookup(s);
  end;

  rule "slice closes its open entry"
    slice[s].open.valid & !slice[s].closed.valid
  ==>
  begin
    slice[s].closed := slice[s].open;
    slice[s].open.valid := false;
    undefine slice[s].open.epoch;
  end;

  rule "slice sends a block"
    slice[s].closed.valid & !egress.valid
  ==>
  begin
    egress := slice[s].closed;
    slice[s].closed.valid := false;
    undefine slice[s].closed.epoch;
  end;

  rule "slice receives a fence message"
    fence_message[s] != NoFenceMessage
  ==>
  begin
    switch fence_message[s]
    case FenceRaise:
      if slice[s].fence != Running then
        error "fence_req rose while the slice was fencing";
      end;
      slice[s].fence := Draining;
      if slice[s].stage = Waiting then
        slice[s].stage := Parked;
      end;
    case FenceDrop:
      if slice[s].fence != Done then
        error "fence_req fell before fence_done";
      end;
      slice[s].fence := Running;
      assert done_message[s] = NoDoneMessage "done channel overrun";
      done_message[s] := DoneFall;
    end;
    fence_message[s] := NoFenceMessage;
  end;

  rule "slice pipeline empty or parked, walk"
    slice[s].ready & slice[s].fence = Draining & (slice[s].stage = Empty | slice[s].stage = Parked)
  ==>
  begin
    slice[s].translation.state := Invalid;
    undefine slice[s].translation.epoch;
    slice[s].residency.state := Invalid;
    undefine slice[s].residency.epoch;
    slice[s].fence := Walked;
  end;

  rule "slice drained, fence_done"
    slice[s].fence = Walked & !slice[s].open.valid & !slice[s].closed.valid
  ==>
  begin
    slice[s].fence := Done;
    assert done_message[s] = NoDoneMessage "done channel overrun";
    done_message[s] := DoneRise;
  end;
end;

-- East port
rule "block leaves on the east port"
  egress.valid
==>
begin
  egress.valid := false;
  undefine egress.epoch;
end;

-- Miss handling in the top
-- While a fence runs the L2 is not read, so a translation miss goes to the fill port.
ruleset s: Slice do
  rule "top takes a miss"
    miss[s].valid & !miss[s].taken
  ==>
  begin
    miss[s].taken := true;
    if miss[s].kind = Residency then
      issue_read(s, Residency);
    elsif l2.state = Valid & control != Fencing then
      answer(s, ResponseOkay, l2.epoch);
    else
      assert l2.state != Garbage "L2 lookup before its reset walk";
      issue_read(s, Translation);
    end;
  end;
end;

-- Fill responses, any order
-- While a fence runs the L2 installs nothing and passes the entry only to the
-- waiting slice. A read issued before the remap can return old data after the L2
-- walk has passed its set, and an install would then outlive the fence.
ruleset s: Slice; k: Kind; okay: boolean do
  rule "fill response"
    reads[s][k].valid
  ==>
  begin
    if !miss[s].valid | !miss[s].taken | miss[s].kind != k then
      error "fill response with no miss waiting for it";
    end;
    if okay then
      if k = Translation & control != Fencing then
        l2.state := Valid;
        l2.epoch := reads[s][k].epoch;
      end;
      answer(s, ResponseOkay, reads[s][k].epoch);
    else
      answer(s, ResponseError, 0);
    end;
    reads[s][k].valid := false;
    undefine reads[s][k].epoch;
  end;
end;

-- Drain controller
rule "accepted quads done, fence goes on"
  control = Emptying & no_quads()
==>
begin
  raise_fence();
end;

-- A fence started during the reset walk waits for it.
rule "L2 fence walk passes the line"
  l2_ready & l2_walk = WalkRunning
==>
begin
  l2.state := Invalid;
  undefine l2.epoch;
  l2_walk := WalkDone;
end;

ruleset s: Slice do
  rule "controller receives fence_done"
    done_message[s] != NoDoneMessage
  ==>
  begin
    switch done_message[s]
    case DoneRise:
      if control != Fencing | slice_done[s] then
        error "fence_done rose outside a fence";
      end;
      slice_done[s] := true;
    case DoneFall:
      if control != Releasing | !slice_done[s] then
        error "fence_done fell outside a release";
      end;
      slice_done[s] := false;
    end;
    done_message[s] := NoDoneMessage;
  end;
end;

rule "fence completes"
  control = Fencing
  & forall s: Slice do slice_done[s] endforall
  & !egress.valid
  & !reads_outstanding()
  & l2_walk = WalkDone
==>
begin
  check_completion();
  floor := fence_epoch;
  if fence_hold & descriptor_waits then
    apply_descriptor();
    descriptor_waits := false;
  end;
  held := held | fence_hold;
  fence_hold := false;
  undefine fence_epoch;
  l2_walk := WalkIdle;
  control := Releasing;
  for s: Slice do
    assert fence_message[s] = NoFenceMessage "fence channel overrun";
    fence_message[s] := FenceDrop;
  end;
end;

rule "fence released"
  control = Releasing & forall s: Slice do !slice_done[s] & done_message[s] = NoDoneMessage endforall
==>
begin
  control := Idle;
end;

rule "queued fence starts"
  control = Idle & queued
==>
begin
  queued := false;
  start_fence(queued_hold);
  queued_hold := false;
end;

-- Properties
invariant "at most one miss a slice, and its read matches it"
  forall s: Slice do
    forall k: Kind do
      reads[s][k].valid -> (miss[s].valid & miss[s].taken & miss[s].kind = k)
    endforall
  endforall;

invariant "a miss or response belongs to the quad in cycle 4"
  forall s: Slice do
    (miss[s].valid | response[s].kind != NoResponse)
      -> (slice[s].stage = Waiting | slice[s].stage = Parked)
  endforall;

invariant "a waiting quad has its request in flight"
  forall s: Slice do
    slice[s].stage = Waiting -> (miss[s].valid | response[s].kind != NoResponse)
  endforall;

invariant "a slice walks only with its pipeline empty or parked"
  forall s: Slice do
    (slice[s].fence = Walked | slice[s].fence = Done)
      -> (slice[s].stage = Empty | slice[s].stage = Parked)
  endforall;

invariant "a slice installs nothing from its walk to the fall of fence_req"
  forall s: Slice do
    (slice[s].fence = Walked | slice[s].fence = Done)
      -> (slice[s].translation.state = Invalid & slice[s].residency.state = Invalid)
  endforall;

invariant "a descriptor write waits only for a running fence with HOLD"
  descriptor_waits -> hold_running();

invariant "the unit is empty during the hold"
  held -> (no_quads() & !egress.valid & l2.state = Invalid & !reads_outstanding()
           & forall s: Slice do
               !slice[s].open.valid & !slice[s].closed.valid & !miss[s].valid
               & response[s].kind = NoResponse
               & slice[s].translation.state = Invalid & slice[s].residency.state = Invalid
             endforall);

-- The three conditions are checked as one property to keep the liveness pass short.
-- It fails when a quad in cycle 4 cannot be served, a fence cannot complete or a
-- hold cannot end.
liveness "the unit can always come to rest"
  control = Idle & !queued & !held
  & forall s: Slice do slice[s].stage = Empty endforall;
