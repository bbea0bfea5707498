-- One slice from the match stage to the combine write, eviction and block output, cycle by cycle

const
  RESERVE: 1;
  QUEUE_LENGTH: 6;
  BURST: 5;

type
  Address: scalarset(2);
  Entry: 0..3;
  Bank: 0..1;
  Row: 0..1;
  Dword: 0..3;
  Watched: 0..0;
  Shape: enum { Both, Low, Through };
  Offer: enum { NoQuad, OfferBoth, OfferLow, OfferThrough };
  EntryState: enum { Free, Open, Closed, Evicting };

  Quad: record
    valid: boolean;
    address: Address;
    row: Row;
    shape: Shape;
    token: array [Watched] of boolean;
    matched: boolean;
    match: Entry;
    entry: Entry;
    allocated: boolean;
  end;

  EntryRecord: record
    state: EntryState;
    address: Address;
    mask: array [Dword] of boolean;
    data: array [Watched] of boolean;
  end;

  Buffer: record
    valid: boolean;
    entry: Entry;
    address: Address;
    rows: 0..2;
    mask: array [Watched] of boolean;
    data: array [Watched] of boolean;
  end;

  Closing: record
    entry: Entry;
    read: boolean;
  end;

var
  match_stage: Quad;
  decide_stage: Quad;
  write_stage: Quad;

  entries: array [Entry] of EntryRecord;
  open_order: array [Entry] of Entry;
  open_count: 0..4;
  close_queue: array [0..QUEUE_LENGTH - 1] of Closing;
  close_count: 0..QUEUE_LENGTH;
  buffers: array [Bank] of Buffer;
  last_bank: Bank;

  fence_req: boolean;
  lookup_hit: boolean;
  closed_all: boolean;
  waited: boolean;
  burst_left: 0..BURST;

  -- Dword 1 of each block address has a one-bit token that toggles on every
  -- accepted write. Tokens are held relative to memory, so memory itself
  -- is always false and a quiet address must have a false reference.
  reference: array [Address] of array [Watched] of boolean;

function bank_of(e: Entry): Bank;
begin
  return e % 2;
end;

function dword(r: Row; half: 0..1): Dword;
begin
  return 2 * r + half;
end;

function sets_low(s: Shape): boolean;
begin
  return s = Both | s = Low | s = Through;
end;

function sets_high(s: Shape): boolean;
begin
  return s = Both | s = Through;
end;

function free_in_bank(b: Bank): 0..2;
var count: 0..2;
begin
  count := 0;
  for e: Entry do
    if bank_of(e) = b & entries[e].state = Free then
      count := count + 1;
    end;
  end;
  return count;
end;

function pipeline_empty(): boolean;
begin
  return !match_stage.valid & !decide_stage.valid & !write_stage.valid;
end;

function buffer_empty(): boolean;
begin
  return close_count = 0 & forall b: Bank do !buffers[b].valid endforall;
end;

function drained(): boolean;
begin
  return pipeline_empty() & buffer_empty()
       & forall e: Entry do entries[e].state = Free endforall;
end;

function resting(): boolean;
begin
  return pipeline_empty() & close_count = 0
       & (forall b: Bank do !buffers[b].valid endforall)
       & forall e: Entry do
           entries[e].state = Free | (entries[e].state = Open & !fence_req)
         endforall;
end;

function quiet(a: Address): boolean;
begin
  return !(match_stage.valid & match_stage.address = a)
       & !(decide_stage.valid & decide_stage.address = a)
       & !(write_stage.valid & write_stage.address = a)
       & (forall e: Entry do entries[e].state = Free | entries[e].address != a endforall)
       & (forall b: Bank do !buffers[b].valid | buffers[b].address != a endforall);
end;

procedure flip_quad(var q: Quad; a: Address; d: Watched);
begin
  if q.valid then
    if q.address = a & q.row = 0 then
      if !isundefined(q.token[d]) then
        q.token[d] := !q.token[d];
      end;
    end;
  end;
end;

-- Memory takes a token that differs from its own, so every copy of that dword's
-- token is flipped to keep memory at false.
procedure write_memory(a: Address; d: Watched);
begin
  reference[a][d] := !reference[a][d];
  for e: Entry do
    if entries[e].state != Free then
      if entries[e].address = a & !isundefined(entries[e].data[d]) then
        entries[e].data[d] := !entries[e].data[d];
      end;
    end;
  end;
  for b: Bank do
    if buffers[b].valid then
      if buffers[b].address = a & !isundefined(buffers[b].data[d]) then
        buffers[b].data[d] := !buffers[b].data[d];
      end;
    end;
  end;
  flip_quad(match_stage, a, d);
  flip_quad(decide_stage, a, d);
  flip_quad(write_stage, a, d);
end;

procedure clear_quad(var q: Quad);
begin
  q.valid := false;
  undefine q.address;
  undefine q.row;
  undefine q.shape;
  undefine q.token;
  q.matched := false;
  undefine q.match;
  undefine q.entry;
  q.allocated := false;
end;

procedure free_entry(e: Entry);
begin
  entries[e].state := Free;
  undefine entries[e].address;
  for d: Dword do
    entries[e].mask[d] := false;
  end;
  undefine entries[e].data;
end;

procedure clear_buffer(b: Bank);
begin
  buffers[b].valid := false;
  undefine buffers[b].entry;
  undefine buffers[b].address;
  buffers[b].rows := 0;
  for d: Watched do
    buffers[b].mask[d] := false;
  end;
  undefine buffers[b].data;
end;

-- Close an entry
-- A closed entry leaves the open order and joins the close queue, which sets the
-- order in which blocks leave the slice.
procedure close(e: Entry);
var position: 0..4;
begin
  assert entries[e].state = Open "closing an entry that is not open";
  entries[e].state := Closed;
  position := 0;
  for i: Entry do
    if i < open_count & open_order[i] = e then
      position := i;
    end;
  end;
  for i: Entry do
    if i >= position & i + 1 < open_count then
      open_order[i] := open_order[i + 1];
    end;
  end;
  open_count := open_count - 1;
  undefine open_order[open_count];
  assert close_count < QUEUE_LENGTH "close queue overflow";
  close_queue[close_count].entry := e;
  close_queue[close_count].read := false;
  close_count := close_count + 1;
end;

procedure close_oldest_open(b: Bank);
var done: boolean;
begin
  done := false;
  for i: Entry do
    if !done & i < open_count then
      if bank_of(open_order[i]) = b then
        close(open_order[i]);
        done := true;
      end;
    end;
  end;
end;

procedure allocate(var q: Quad; through: boolean; var stalled: boolean);
var bank: Bank;
    found: boolean;
begin
  found := false;
  if free_in_bank(1 - last_bank) > 0 then
    bank := 1 - last_bank;
    found := true;
  elsif free_in_bank(last_bank) > 0 then
    bank := last_bank;
    found := true;
  end;

  if !found then
    stalled := true;
  else
    stalled := false;
    found := false;
    for e: Entry do
      if !found & bank_of(e) = bank & entries[e].state = Free then
        found := true;
        q.entry := e;
      end;
    end;
    last_bank := bank;
    q.allocated := true;
    entries[q.entry].state := Open;
    entries[q.entry].address := q.address;
    open_order[open_count] := q.entry;
    open_count := open_count + 1;
    if through then
      close(q.entry);
    end;
  end;
end;

startstate "reset"
begin
  clear_quad(match_stage);
  clear_quad(decide_stage);
  clear_quad(write_stage);
  for e: Entry do
    free_entry(e);
    undefine open_order[e];
  end;
  open_count := 0;
  for i: 0..QUEUE_LENGTH - 1 do
    undefine close_queue[i];
  end;
  close_count := 0;
  for b: Bank do
    clear_buffer(b);
  end;
  last_bank := 1;
  fence_req := false;
  lookup_hit := false;
  closed_all := false;
  waited := false;
  burst_left := BURST;
  for a: Address do
    for d: Watched do
      reference[a][d] := false;
    end;
  end;
end;

-- One core clock cycle
-- The offer is the quad that leaves the lookup stage this cycle, if any.
-- fence_toggle raises fence_req when it is low and drops it once the slice has
-- drained. With behind set, the raise finds a quad in cycle 4 that hits and goes
-- on while fence_req is high. A quad there that misses is parked and only leaves
-- after the fence, like any later offer.
ruleset offer: Offer; address: Address; row: Row; fence_toggle: boolean; behind: boolean do
  rule "cycle"
    !(((fence_req & !lookup_hit) | burst_left = 0) & offer != NoQuad)
    & !(fence_req & lookup_hit & offer = NoQuad)
    & !(behind & (fence_req | !fence_toggle))
    & !(row = 1 & (offer = OfferLow | offer = OfferThrough))
  ==>
  var prior: array [Entry] of EntryRecord;
      prior_buffers: array [Bank] of Buffer;
      prior_stages: array [0..2] of Quad;
      prior_count: 0..QUEUE_LENGTH;
      next_decide: Quad;
      next_write: Quad;
      target: Entry;
      has_target: boolean;
      stalled: boolean;
      sent: array [Bank] of boolean;
      write_bank: Bank;
      writing: boolean;
      read_bank: Bank;
      reading: boolean;
      head: Entry;
      found: boolean;
      d: Dword;
  begin
    prior := entries;
    prior_buffers := buffers;
    prior_stages[0] := match_stage;
    prior_stages[1] := decide_stage;
    prior_stages[2] := write_stage;
    prior_count := close_count;
    stalled := false;
    write_bank := 0;
    read_bank := 0;
    target := 0;

    -- block output
    for b: Bank do
      sent[b] := false;
    end;
    if close_count > 0 then
      head := close_queue[0].entry;
      for b: Bank do
        if buffers[b].valid & buffers[b].rows = 2 & buffers[b].entry = head & close_queue[0].read then
          for i: Watched do
            if buffers[b].mask[i] then
              if buffers[b].data[i] then
                write_memory(buffers[b].address, i);
              end;
            end;
          end;
          clear_buffer(b);
          sent[b] := true;
          for i: 0..QUEUE_LENGTH - 1 do
            if i + 1 < close_count then
              close_queue[i] := close_queue[i + 1];
            end;
          end;
          close_count := close_count - 1;
          undefine close_queue[close_count];
        end;
      end;
    end;

    -- combine SRAM write
    writing := write_stage.valid;
    if writing then
      write_bank := bank_of(write_stage.entry);
      if prior[write_stage.entry].state != Open & prior[write_stage.entry].state != Closed then
        error "SRAM write into a free or evicting entry";
      end;
      -- A half-row is written whole, so a quad that sets only dword 0 leaves
      -- dword 1 undefined.
      if write_stage.row = 0 then
        if sets_high(write_stage.shape) then
          entries[write_stage.entry].data[0] := write_stage.token[0];
        else
          undefine entries[write_stage.entry].data[0];
        end;
      end;
    end;

    -- eviction read, one row a cycle from a bank not written this cycle
    -- A bank's oldest closed block is started only once its buffer has been sent.
    -- When both banks can read, the bank whose block closed first reads.
    reading := false;
    for i: 0..QUEUE_LENGTH - 1 do
      if !reading & i < close_count then
        if !(writing & bank_of(close_queue[i].entry) = write_bank) then
          read_bank := bank_of(close_queue[i].entry);
          if buffers[read_bank].valid & buffers[read_bank].entry = close_queue[i].entry
             & close_queue[i].read & buffers[read_bank].rows < 2 then
            reading := true;
          elsif !close_queue[i].read & !buffers[read_bank].valid & !sent[read_bank]
                & prior[close_queue[i].entry].state = Closed then
            found := true;
            for j: 0..QUEUE_LENGTH - 1 do
              if j < i & bank_of(close_queue[j].entry) = read_bank & !close_queue[j].read then
                found := false;
              end;
            end;
            if found then
              close_queue[i].read := true;
              buffers[read_bank].valid := true;
              buffers[read_bank].entry := close_queue[i].entry;
              buffers[read_bank].address := prior[close_queue[i].entry].address;
              buffers[read_bank].rows := 0;
              buffers[read_bank].mask[0] := prior[close_queue[i].entry].mask[1];
              entries[close_queue[i].entry].state := Evicting;
              reading := true;
            end;
          end;
        end;
      end;
    end;
    if reading then
      head := buffers[read_bank].entry;
      if entries[head].state != Evicting then
        error "eviction reads an entry that it does not hold";
      end;
      if buffers[read_bank].rows = 0 then
        for half: Watched do
          if buffers[read_bank].mask[half] then
            buffers[read_bank].data[half] := entries[head].data[half];
          end;
        end;
      end;
      buffers[read_bank].rows := buffers[read_bank].rows + 1;
      if buffers[read_bank].rows = 2 then
        free_entry(head);
      end;
    end;

    -- decide stage: bypass, match removal, merge or allocate
    next_write := decide_stage;
    next_write.matched := false;
    undefine next_write.match;
    if decide_stage.valid then
      has_target := false;
      if write_stage.valid & write_stage.allocated & write_stage.address = decide_stage.address
         & prior[write_stage.entry].state = Open then
        has_target := true;
        target := write_stage.entry;
      elsif decide_stage.matched then
        if prior[decide_stage.match].state = Open then
          assert prior[decide_stage.match].address = decide_stage.address "match on a reused entry";
          has_target := true;
          target := decide_stage.match;
        end;
      end;

      next_write.allocated := false;
      if decide_stage.shape = Through then
        if has_target then
          close(target);
        end;
        allocate(next_write, true, stalled);
      elsif has_target & decide_stage.shape = Low & prior[target].mask[dword(decide_stage.row, 1)] then
        close(target);
        allocate(next_write, false, stalled);
      elsif has_target then
        next_write.entry := target;
      else
        allocate(next_write, false, stalled);
      end;

      -- A burst of new blocks can use every entry faster than the eviction frees
      -- them, so an allocation may wait. It must then wait only for blocks that are
      -- already closed, never for a bank whose entries are all open.
      if stalled then
        if exists b: Bank do
             !exists e: Entry do
                bank_of(e) = b & (entries[e].state = Closed | entries[e].state = Evicting)
              endexists
           endexists then
          error "allocation waits on a bank with no closed block";
        end;
      else
        d := dword(decide_stage.row, 0);
        if sets_low(decide_stage.shape) then
          entries[next_write.entry].mask[d] := true;
        end;
        if sets_high(decide_stage.shape) then
          entries[next_write.entry].mask[d + 1] := true;
        end;
        if entries[next_write.entry].state = Open
           & forall i: Dword do entries[next_write.entry].mask[i] endforall then
          close(next_write.entry);
        end;
      end;
    end;

    -- bank reserve
    for b: Bank do
      if free_in_bank(b) < RESERVE then
        close_oldest_open(b);
      end;
    end;

    -- fence close-all, once a fence
    -- It waits for cycles 5 to 7 and for a quad in cycle 4 that still goes on, but
    -- not for a parked one.
    if fence_req & !closed_all & pipeline_empty() & !lookup_hit then
      while open_count > 0 do
        close(open_order[0]);
      end;
      closed_all := true;
    end;

    -- advance the stages
    if stalled then
      clear_quad(write_stage);
    else
      write_stage := next_write;
      clear_quad(decide_stage);
      if match_stage.valid then
        next_decide := match_stage;
        next_decide.matched := false;
        for e: Entry do
          if prior[e].state = Open & prior[e].address = match_stage.address then
            next_decide.matched := true;
            next_decide.match := e;
          end;
        end;
        decide_stage := next_decide;
      end;
      clear_quad(match_stage);

      if offer != NoQuad then
        lookup_hit := false;
        burst_left := burst_left - 1;
        match_stage.valid := true;
        match_stage.address := address;
        match_stage.row := row;
        switch offer
        case OfferBoth: match_stage.shape := Both;
        case OfferLow: match_stage.shape := Low;
        else match_stage.shape := Through;
        end;
        if row = 0 & sets_high(match_stage.shape) then
          reference[address][0] := !reference[address][0];
          match_stage.token[0] := reference[address][0];
        end;
      end;
    end;

    -- stuck slice
    -- With no quad offered every unit moves towards empty, so a cycle that changes
    -- nothing is a deadlock unless the slice is at rest.
    if offer = NoQuad & !fence_toggle & !resting()
       & entries = prior & buffers = prior_buffers & close_count = prior_count
       & match_stage = prior_stages[0] & decide_stage = prior_stages[1]
       & write_stage = prior_stages[2] then
      error "slice stuck";
    end;

    waited := stalled;
    if drained() then
      burst_left := BURST;
    end;

    -- fence request from the drain controller
    if fence_toggle then
      if !fence_req then
        fence_req := true;
        lookup_hit := behind & burst_left > 0;
      elsif drained() then
        fence_req := false;
        closed_all := false;
      end;
    end;
  end;
end;

-- Properties
invariant "a block address is in at most one open entry"
  forall e: Entry do
    forall f: Entry do
      (e != f & entries[e].state = Open & entries[f].state = Open)
        -> entries[e].address != entries[f].address
    endforall
  endforall;

invariant "every write reaches memory once its address is quiet"
  forall a: Address do
    quiet(a) -> forall d: Watched do !reference[a][d] endforall
  endforall;

invariant "blocks leave in close order"
  forall b: Bank do
    buffers[b].valid -> (exists i: 0..QUEUE_LENGTH - 1 do
                           i < close_count & close_queue[i].entry = buffers[b].entry & close_queue[i].read
                         endexists)
  endforall;

cover "an allocation waits for an eviction"
  waited;
