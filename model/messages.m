-- Remap fence, misses and fills between two slices of one pair and the top

const
  QUEUE_DEPTH: 1;

type
  Slice: scalarset(2);
  Epoch: 0..1;
  Kind: enum { Residency, Translation };
  LineState: enum { Invalid, Garbage, Valid };
  SliceFence: enum { Running, Draining, Walked, Done };
  FenceMessage: enum { NoFenceMessage, FenceRaise, FenceDrop };
  DoneMessage: enum { NoDoneMessage, DoneRise, DoneFall };
  Response: enum { NoResponse, ResponseOkay, ResponseError };
  Control: enum { Idle, Fencing, Releasing };
  Walk: enum { WalkIdle, WalkRunning, WalkDone };

  Line: record
    state: LineState;
    epoch: Epoch;
  end;

  Block: record
    valid: boolean;
    epoch: Epoch;
  end;

  SliceState: record
    ready: boolean;
    queue: 0..QUEUE_DEPTH;
    waiting: boolean;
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
  resets_left: 0..1;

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
  fence_epoch := 0;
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
    slice[s].waiting := false;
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
end;

-- Slice lookup
procedure lookup(s: Slice);
begin
  assert slice[s].residency.state != Garbage & slice[s].translation.state != Garbage
    "lookup in a line that was never cleared";
  assert !miss[s].valid "second miss while one is outstanding";
  if slice[s].residency.state = Invalid then
    slice[s].waiting := true;
    miss[s].valid := true;
    miss[s].kind := Residency;
    miss[s].taken := false;
  elsif slice[s].translation.state = Invalid then
    slice[s].waiting := true;
    miss[s].valid := true;
    miss[s].kind := Translation;
    miss[s].taken := false;
  else
    slice[s].waiting := false;
    if slice[s].open.valid then
      slice[s].open.epoch := older(slice[s].open.epoch,
                                   older(slice[s].residency.epoch, slice[s].translation.epoch));
    else
      slice[s].open.valid := true;
      slice[s].open.epoch := older(slice[s].residency.epoch, slice[s].translation.epoch);
    end;
  end;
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

procedure start_fence(hold: boolean);
begin
  control := Fencing;
  fence_epoch := memory_epoch;
  fence_hold := hold;
  l2_walk := WalkRunning;
  for s: Slice do
    assert fence_message[s] = NoFenceMessage "fence channel overrun";
    fence_message[s] := FenceRaise;
  end;
end;

procedure check_completion();
begin
  assert !egress.valid "egress not empty at completion";
  assert !(l2.state = Valid & l2.epoch < fence_epoch) "old mapping left in the L2";
  for s: Slice do
    assert !slice[s].waiting "quad still waiting at completion";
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
  resets_left := 1;
end;

-- Software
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
    true
  ==>
  begin
    if control = Idle & !queued & initialised() then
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
  held
==>
begin
  held := false;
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

-- Crossbar
ruleset s: Slice do
  rule "crossbar sends a quad"
    initialised() & control != Fencing & !held & !queued & slice[s].queue < QUEUE_DEPTH
  ==>
  begin
    slice[s].queue := slice[s].queue + 1;
  end;
end;

-- Slice pipeline
ruleset s: Slice do
  rule "slice takes a quad from its queue"
    slice[s].ready & slice[s].fence = Running & slice[s].queue > 0 & !slice[s].waiting
  ==>
  begin
    slice[s].queue := slice[s].queue - 1;
    lookup(s);
  end;

  rule "slice receives a response"
    response[s].kind != NoResponse
  ==>
  begin
    if !slice[s].waiting then
      error "response with no quad waiting";
    end;
    switch response[s].kind
    case ResponseOkay:
      if miss[s].valid then
        error "response while the miss is still raised";
      end;
      if slice[s].residency.state = Invalid then
        slice[s].residency.state := Valid;
        slice[s].residency.epoch := response[s].epoch;
      else
        slice[s].translation.state := Valid;
        slice[s].translation.epoch := response[s].epoch;
      end;
      lookup(s);
    case ResponseError:
      slice[s].waiting := false;
    end;
    response[s].kind := NoResponse;
    undefine response[s].epoch;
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

  -- Slice fence walk
  -- The walk starts only once the pipeline is empty. A fill that a waiting quad
  -- needs is installed and used first, and the walk then clears it.
  rule "slice pipeline empty, walk"
    slice[s].fence = Draining & !slice[s].waiting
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
ruleset s: Slice do
  rule "top takes a miss"
    miss[s].valid & !miss[s].taken
  ==>
  begin
    miss[s].taken := true;
    if miss[s].kind = Residency then
      issue_read(s, Residency);
    elsif l2.state = Valid then
      answer(s, ResponseOkay, l2.epoch);
    else
      assert l2.state = Invalid "L2 lookup before its reset walk";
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
rule "L2 fence walk passes the line"
  l2_walk = WalkRunning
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
  control = Idle & queued & initialised()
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

invariant "a waiting quad has its request in flight"
  forall s: Slice do
    slice[s].waiting -> (miss[s].valid | response[s].kind != NoResponse)
  endforall;

invariant "a slice walks only with its pipeline empty"
  forall s: Slice do
    (slice[s].fence = Walked | slice[s].fence = Done) -> !slice[s].waiting
  endforall;

liveness "every waiting quad is served"
  forall s: Slice do !slice[s].waiting endforall;

liveness "every fence completes"
  control = Idle & !queued;

liveness "a held unit can be released"
  !held;
