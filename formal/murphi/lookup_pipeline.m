-- Lookup, queue, insert and sweep pipeline

const
  STREAMS: 2;
  BANKS: 2;
  PORTS: 2;
  POSITIONS: 6;
  LAST: POSITIONS - 2;
  MIN_MATCH: 2;
  SKIP_SHIFT: 1;
  TAGS: 2;
  PAGES: 3;
  EPOCHS: 4;
  QUEUE_DEPTH: 6;
  CREDITS: 6;
  RESULT_LATENCY: 4;
  DECISION_LATENCY: 7;
  KEEP_LATENCY: 3;
  INSERT_DELAY: 10;
  FORWARD_WINDOW: 10;
  SETTLE_CYCLES: 3;
  ERASE_DELAY: 2;
  HAND_BACK: 1;
  REFUSALS: 1;
  SWEEP_INTERVAL: 1;
  PROGRESS_LIMIT: 64;

  -- 0 is the design. Each other value breaks one rule on purpose:
  -- 1 writes the inserts of squashed positions (and forwards them, as they
  --   will be written),
  -- 2 keeps a sweep erase when an insert to its row is booked or written
  --   between the sweep's read and its write,
  -- 4 keeps a sweep erase when its row is the head of a queue in the erase
  --   cycle,
  -- 5 starts a page without waiting for table_ready,
  -- 7 lets the sweep read a row that an insert writes in the same cycle,
  -- 8 treats the current tag of a stream as live while table_ready is low,
  -- 9 starts a tag's wait for a sweep pass before the last insert of its
  --   page has been written (no failure at this timing, because that
  --   insert lands one cycle after the page end arrives),
  -- 10 times a zero-run position from its arrival instead of queueing it,
  -- 11 cancels the insert booking of a granted entry that a skip covers,
  -- 12 cancels the insert bookings of granted entries of a flushed epoch,
  -- 13 hands every booking back to lookups, kept or not.
  VARIANT: 0;

type
  Stream: 0..STREAMS-1;
  Bank: 0..BANKS-1;
  Pos: 0..POSITIONS-1;
  Next: 0..POSITIONS;
  Tag: 0..TAGS-1;
  Epoch: 0..EPOCHS-1;
  Age: 0..INSERT_DELAY;
  Bit: 0..1;
  Credit: 0..CREDITS;
  Slot: 0..QUEUE_DEPTH;
  Fill: 0..QUEUE_DEPTH+1;
  Wait: 0..RESULT_LATENCY+2;

  Entry: record
    valid: boolean;
    stream: Stream;
    tag: Tag;
    pos: Pos;
  end;

  Request: record
    valid: boolean;
    pos: Pos;
    zero: boolean;
  end;

  Skip: record
    valid: boolean;
    pos: Next;
  end;

  Credits: record
    count: Credit;
    epoch: Epoch;
  end;

  Status: enum { PENDING, KEPT, SQUASHED };
  Grant: record
    valid: boolean;
    pos: Pos;
    zero: boolean;
    hash: Bit;
    epoch: Epoch;
    tag: Tag;
    status: Status;
    candidate_valid: boolean;
    candidate: Pos;
    forwarded: boolean;
    source_offset: Age;
    source_squashed: boolean;
  end;

  EngineState: enum { RUNNING, WAITING, FINISHED };
  TagState: enum { TAG_FREE, TAG_WAIT_START, TAG_WAIT_FINISH };

  Erase: record
    pending: boolean;
    row: Stream;
    countdown: 0..ERASE_DELAY;
    cancelled: boolean;
  end;

  Reference: record
    valid: boolean;
    pos: Pos;
  end;

var
  -- page data, one hash bit and one byte bit a position
  hash_bit: array [Stream] of array [Pos] of Bit;
  content: array [Stream] of array [Pos] of Bit;
  table: array [Bank] of array [Stream] of Entry;

  -- engines
  engine: array [Stream] of EngineState;
  pages_left: array [Stream] of 0..PAGES;
  page_index: array [Stream] of 0..PAGES-1;
  epoch: array [Stream] of Epoch;
  needed: array [Stream] of Next;
  literal_start: array [Stream] of Pos;
  issue_pos: array [Stream] of Next;
  issue_start: array [Stream] of Pos;
  credits: array [Stream] of Credit;
  since_stop: array [Stream] of Wait;
  progress: array [Stream] of 0..PROGRESS_LIMIT;
  skip_stage: array [Stream] of Skip;

  -- engine output registers
  request_out: array [Stream] of Request;
  epoch_out: array [Stream] of Epoch;
  skip_out: array [Stream] of Skip;
  page_end_out: array [Stream] of boolean;

  -- engine arrival registers
  credit_in: array [Stream] of Credits;
  ready_in: array [Stream] of boolean;

  -- hash unit arrival registers
  request_in: array [Stream] of Request;
  epoch_in: array [Stream] of Epoch;
  skip_in: array [Stream] of Skip;
  page_end_in: array [Stream] of boolean;

  -- hash unit
  queue: array [Stream] of array [Slot] of Request;
  queue_count: array [Stream] of Fill;
  queue_epoch: array [Stream] of Epoch;
  credit_out: array [Stream] of Credits;
  ready: array [Stream] of boolean;
  current_tag: array [Stream] of Tag;
  tag_state: array [Stream] of array [Tag] of TagState;
  window: array [Stream] of array [Age] of Grant;
  round_robin: array [Bank] of Stream;

  -- sweep
  row_done: array [Bank] of array [Stream] of boolean;
  erase: array [Bank] of Erase;
  refusals_left: 0..REFUSALS;
  sweep_wait: 0..SWEEP_INTERVAL-1;

  -- sequential table for the check
  reference: array [Stream] of array [Bit] of Reference;
  reference_pos: array [Stream] of Next;

-- page data

-- A stream's second page is all zeros, one lookup at position 0 and a zero
-- run after it, and its third page flips every hash bit of the first.
-- Entries of the first page can then outlive the second page and alias in
-- the third.
function hash(s: Stream; p: Pos): Bit;
begin
  switch page_index[s]
  case 0: return hash_bit[s][p];
  case 1: return 0;
  else return 1 - hash_bit[s][p];
  end;
end;

function byte(s: Stream; p: Pos): Bit;
begin
  if page_index[s] = 1 then return 0; end;
  return content[s][p];
end;

function bank_of(s: Stream; h: Bit): Bank;
begin
  return h ^ s;
end;

function equal_window(s: Stream; a: Pos; b: Pos): boolean;
begin
  for k: 0..MIN_MATCH-1 do
    if byte(s, a + k) != byte(s, b + k) then return false; end;
  end;
  return true;
end;

function match_length(s: Stream; candidate: Pos; p: Pos): Next;
var length: Next;
begin
  length := MIN_MATCH;
  while p + length < POSITIONS & byte(s, candidate + length) = byte(s, p + length) do
    length := length + 1;
  end;
  return length;
end;

-- A zero run starts where the byte before and the next MIN_MATCH bytes are
-- zero. It is taken as a distance-1 match with no lookup and no insert.
function zero_run(s: Stream; p: Pos): boolean;
begin
  if p = 0 then return false; end;
  for k: 0..MIN_MATCH do
    if byte(s, p - 1 + k) != 0 then return false; end;
  end;
  return true;
end;

function zero_length(s: Stream; p: Pos): Next;
var length: Next;
begin
  length := MIN_MATCH;
  while p + length < POSITIONS & byte(s, p + length) = 0 do
    length := length + 1;
  end;
  return length;
end;

-- The skip grows with the literal run, as in the sequential parse.
function skip_next(p: Pos; start: Pos): Next;
var n: 0..2*POSITIONS;
begin
  n := p + 1 + ((p - start) >> SKIP_SHIFT);
  if n > LAST then return POSITIONS; end;
  return n;
end;

function after_match(p: Pos; length: Next): Next;
begin
  if p + length > LAST then return POSITIONS; end;
  return p + length;
end;

-- port accounting

function booked(g: Grant): boolean;
begin
  return g.valid & !g.zero;
end;

function kept_insert(g: Grant): boolean;
begin
  return booked(g) & (g.status = KEPT | (VARIANT = 1 & g.status = SQUASHED));
end;

-- A booking whose insert is not kept is handed back in its own cycle.
function holds_port(g: Grant): boolean;
begin
  if VARIANT = 13 then return false; end;
  if HAND_BACK = 1 then return kept_insert(g); end;
  return booked(g);
end;

function ports_booked(b: Bank): 0..STREAMS;
var n: 0..STREAMS;
begin
  n := 0;
  for s: Stream do
    if holds_port(window[s][INSERT_DELAY]) &
       bank_of(s, window[s][INSERT_DELAY].hash) = b then
      n := n + 1;
    end;
  end;
  return n;
end;

function inserts_at(b: Bank; age: Age): 0..STREAMS;
var n: 0..STREAMS;
begin
  n := 0;
  for s: Stream do
    if booked(window[s][age]) & bank_of(s, window[s][age].hash) = b then n := n + 1; end;
  end;
  return n;
end;

function insert_written(b: Bank; row: Stream): boolean;
var g: Grant;
begin
  g := window[row][INSERT_DELAY];
  return kept_insert(g) & bank_of(row, g.hash) = b;
end;

function erase_due(b: Bank): boolean;
begin
  return erase[b].pending & erase[b].countdown = 0;
end;

-- queue head

-- The head is the oldest entry of the queue and the arrival register after
-- an epoch change and a skip have dropped theirs. Variant 10 takes a zero
-- entry straight from the arrival register instead.
function head(s: Stream): Request;
var r: Request;
begin
  if epoch_in[s] = queue_epoch[s] then
    for k: Slot do
      if k < queue_count[s] then
        if !(skip_in[s].valid & queue[s][k].pos < skip_in[s].pos) then
          return queue[s][k];
        end;
      end;
    end;
  end;
  r := request_in[s];
  if r.valid & !(skip_in[s].valid & r.pos < skip_in[s].pos) &
     !(VARIANT = 10 & r.zero) then
    return r;
  end;
  undefine r;
  r.valid := false;
  return r;
end;

function lookup_head(s: Stream): boolean;
var r: Request;
begin
  r := head(s);
  return r.valid & !r.zero;
end;

-- squash

-- A squashed position marks every younger position that took its
-- forwarded value.
procedure squash(s: Stream; a: Age);
begin
  window[s][a].status := SQUASHED;
  for y: Age do
    if y < a & window[s][y].valid & window[s][y].status = PENDING &
       window[s][y].forwarded & y + window[s][y].source_offset = a then
      window[s][y].source_squashed := true;
    end;
  end;
end;

-- A restart moves to a new epoch, which empties the queue and makes the
-- engine discard the results of every entry granted before it.
procedure restart(s: Stream; target: Next);
begin
  epoch[s] := (epoch[s] + 1) % EPOCHS;
  issue_pos[s] := target;
  issue_start[s] := literal_start[s];
  credits[s] := CREDITS;
end;

-- The first position at or after the needed one that the engine has issued
-- in its current epoch and not yet decided, or POSITIONS.
function first_issued(s: Stream; from: Next; fresh: Request; sent: Epoch): Next;
var best: Next;
begin
  best := POSITIONS;
  for a: Age do
    if a < DECISION_LATENCY & window[s][a].valid & window[s][a].epoch = epoch[s] &
       window[s][a].pos >= from & window[s][a].pos < best then
      best := window[s][a].pos;
    end;
  end;
  if queue_epoch[s] = epoch[s] then
    for k: Slot do
      if k < queue_count[s] then
        if queue[s][k].pos >= from & queue[s][k].pos < best then best := queue[s][k].pos; end;
      end;
    end;
  end;
  if epoch_in[s] = epoch[s] & request_in[s].valid &
     request_in[s].pos >= from & request_in[s].pos < best then
    best := request_in[s].pos;
  end;
  if sent = epoch[s] & request_out[s].valid &
     request_out[s].pos >= from & request_out[s].pos < best then
    best := request_out[s].pos;
  end;
  if fresh.valid & fresh.pos >= from & fresh.pos < best then best := fresh.pos; end;
  return best;
end;

-- decision

procedure stop_page(s: Stream);
begin
  if reference_pos[s] != POSITIONS then error "page ended before the sequential parse"; end;
  epoch[s] := (epoch[s] + 1) % EPOCHS;
  credits[s] := CREDITS;
  since_stop[s] := 0;
  page_end_out[s] := true;
  pages_left[s] := pages_left[s] - 1;
  if pages_left[s] = 0 then engine[s] := FINISHED; else engine[s] := WAITING; end;
  progress[s] := 0;
  issue_pos[s] := POSITIONS;
  undefine issue_start[s];
  undefine literal_start[s];
  undefine reference[s];
  undefine needed[s];
end;

-- Every entry is decided DECISION_LATENCY cycles after its grant, in grant
-- order, from the result that arrived RESULT_LATENCY cycles after it.
procedure decide(s: Stream; fresh: Request; sent: Epoch);
var g: Grant;
var p: Pos;
var r: Reference;
var engine_candidate: boolean;
var hit: boolean;
var length: Next;
var next: Next;
var start: Pos;
var first: Next;
begin
  g := window[s][DECISION_LATENCY];
  if !g.valid then return; end;

  -- discard old epochs and positions inside a match
  if engine[s] != RUNNING | g.epoch != epoch[s] then
    squash(s, DECISION_LATENCY);
    return;
  end;
  p := g.pos;
  if p < needed[s] then
    squash(s, DECISION_LATENCY);
    return;
  end;
  if p > needed[s] | g.source_squashed then
    squash(s, DECISION_LATENCY);
    restart(s, needed[s]);
    return;
  end;

  -- compare with the sequential parse
  if reference_pos[s] != p then error "decision out of sequence"; end;
  if g.zero != zero_run(s, p) then error "zero-run flag differs from the sequential parse"; end;
  start := literal_start[s];
  if g.zero then
    length := zero_length(s, p);
    hit := true;
  else
    r := reference[s][hash(s, p)];
    engine_candidate := false;
    if g.candidate_valid then engine_candidate := g.candidate < p; end;
    if engine_candidate != r.valid then error "hit or miss differs from the sequential table"; end;
    if r.valid & g.candidate != r.pos then error "candidate differs from the sequential table"; end;
    reference[s][hash(s, p)].valid := true;
    reference[s][hash(s, p)].pos := p;
    hit := r.valid & equal_window(s, r.pos, p);
    if hit then length := match_length(s, r.pos, p); end;
  end;
  if hit then
    next := after_match(p, length);
    if p + length <= LAST then start := p + length; end;
  else
    next := skip_next(p, start);
  end;
  literal_start[s] := start;
  needed[s] := next;
  reference_pos[s] := next;
  window[s][DECISION_LATENCY].status := KEPT;
  progress[s] := 0;

  if next = POSITIONS then
    stop_page(s);
    return;
  end;

  -- drop the queued positions inside a match
  if hit then
    skip_stage[s].valid := true;
    skip_stage[s].pos := next;
  end;

  -- Speculation goes on when the next position in flight is the needed
  -- one. Issue that has not reached it moves straight to it, and any other
  -- case restarts there.
  issue_start[s] := start;
  first := first_issued(s, next, fresh, sent);
  if first = POSITIONS then
    if issue_pos[s] <= next then
      issue_pos[s] := next;
    else
      restart(s, next);
    end;
  elsif first != next then
    restart(s, next);
  end;
end;

-- cycle

procedure start_page(s: Stream);
begin
  engine[s] := RUNNING;
  progress[s] := 0;
  page_index[s] := (PAGES - pages_left[s]) % 3;
  issue_pos[s] := 0;
  issue_start[s] := 0;
  literal_start[s] := 0;
  needed[s] := 0;
  for h: Bit do
    reference[s][h].valid := false;
    undefine reference[s][h].pos;
  end;
  reference_pos[s] := 0;
end;

procedure clear_grant(var g: Grant);
begin
  undefine g;
  g.valid := false;
end;

procedure clear_request(var r: Request);
begin
  undefine r;
  r.valid := false;
end;

procedure clear_skip(var k: Skip);
begin
  undefine k;
  k.valid := false;
end;

function wants_issue(s: Stream): boolean;
begin
  return engine[s] = RUNNING & issue_pos[s] != POSITIONS;
end;

function in_flight(s: Stream): boolean;
begin
  return request_out[s].valid | request_in[s].valid | queue_count[s] > 0 |
         exists a: Age do window[s][a].valid endexists;
end;

-- Other streams' traffic can refuse a lookup head for a cycle. The number
-- of refusals in a run is bounded, and one is spent only on a lookup head.
ruleset refuse_mask: 0..(1 << STREAMS) - 1 do
  rule "clock"
    (exists s: Stream do engine[s] != FINISHED | in_flight(s) endexists) &
    (forall s: Stream do ((refuse_mask >> s) & 1) = 1 -> lookup_head(s) endforall) &
    (refuse_mask = 0 | refusals_left >= ((refuse_mask >> 0) & 1) + ((refuse_mask >> 1) & 1))
  ==>
  var fresh: array [Stream] of Request;
  var available: Credit;
  var list: array [Slot] of Request;
  var count: Fill;
  var left: array [Stream] of Credit;
  var heads: array [Stream] of Request;
  var granted: array [Stream] of boolean;
  var free_ports: array [Bank] of 0..PORTS;
  var accesses: array [Bank] of 0..2*PORTS+2;
  var b: Bank;
  var s: Stream;
  var p: Pos;
  var h: Bit;
  var g: Grant;
  var row: Stream;
  var found: boolean;
  var first: Stream;
  var read_row: array [Bank] of boolean;
  var e: Entry;
  var all_done: boolean;
  var bypass: array [Stream] of Request;
  var guard_head: array [Stream] of Request;
  var sent_epoch: array [Stream] of Epoch;
  var sent_skip: array [Stream] of Skip;
  var sent_page_end: array [Stream] of boolean;
  begin
    refusals_left := refusals_left - ((refuse_mask >> 0) & 1) - ((refuse_mask >> 1) & 1);

    -- Every stream keeps a position or starts a page every PROGRESS_LIMIT
    -- cycles, which stands in for a liveness property.
    for t: Stream do
      if engine[t] != FINISHED then
        if progress[t] = PROGRESS_LIMIT then error "stream made no progress"; end;
        progress[t] := progress[t] + 1;
      end;
    end;

    -- An insert decision must reach the bank by its booked cycle.
    for t: Stream do
      for a: Age do
        if a + KEEP_LATENCY > INSERT_DELAY & booked(window[t][a]) &
           window[t][a].status = PENDING then
          error "insert decision reaches the bank after its booked cycle";
        end;
      end;
    end;

    -- keep what the output registers send this cycle
    for t: Stream do
      guard_head[t] := head(t);
      sent_epoch[t] := epoch_out[t];
      sent_skip[t] := skip_out[t];
      sent_page_end[t] := page_end_out[t];
    end;

    -- start a page once the last epoch change has settled
    for t: Stream do
      if engine[t] = WAITING & since_stop[t] = RESULT_LATENCY + 2 &
         since_stop[t] >= SETTLE_CYCLES & (ready_in[t] | VARIANT = 5) then
        if exists a: Age do a < RESULT_LATENCY & window[t][a].valid endexists then
          error "page started with a result still to arrive";
        end;
        if request_out[t].valid | request_in[t].valid | queue_count[t] > 0 then
          error "page started with a request still queued";
        end;
        start_page(t);
      end;
    end;

    -- issue at most one position a stream, spending a credit
    for t: Stream do
      clear_request(fresh[t]);
      available := credits[t];
      if credit_in[t].count > 0 & credit_in[t].epoch = epoch[t] then
        available := available + credit_in[t].count;
      end;
      if wants_issue(t) then
        if available = 0 & queue_count[t] = 0 then
          error "stream waited for a credit with its queue empty";
        end;
        if available > 0 then
          fresh[t].valid := true;
          fresh[t].pos := issue_pos[t];
          fresh[t].zero := zero_run(t, issue_pos[t]);
          available := available - 1;
          issue_pos[t] := skip_next(issue_pos[t], issue_start[t]);
        end;
      end;
      credits[t] := available;
    end;

    -- decide, and load the engine's output registers
    for t: Stream do
      skip_out[t] := skip_stage[t];
      clear_skip(skip_stage[t]);
      page_end_out[t] := false;
      epoch_out[t] := epoch[t];
      if since_stop[t] < RESULT_LATENCY + 2 then since_stop[t] := since_stop[t] + 1; end;
      decide(t, fresh[t], sent_epoch[t]);
    end;

    -- An epoch change empties the queue without credits, and a skip drops
    -- the entries below its position with a credit each.
    for t: Stream do
      left[t] := 0;
      clear_request(bypass[t]);
      count := 0;
      for k: Slot do clear_request(list[k]); end;
      if epoch_in[t] = queue_epoch[t] then
        for k: Slot do
          if k < queue_count[t] then
            list[count] := queue[t][k];
            count := count + 1;
          end;
        end;
      else
        if VARIANT = 12 then
          for a: Age do
            if window[t][a].valid & window[t][a].epoch = queue_epoch[t] then
              window[t][a].status := SQUASHED;
            end;
          end;
        end;
        queue_epoch[t] := epoch_in[t];
      end;
      if request_in[t].valid then
        if VARIANT = 10 & request_in[t].zero then
          bypass[t] := request_in[t];
        else
          if count > QUEUE_DEPTH then error "request queue overflow"; end;
          list[count] := request_in[t];
          count := count + 1;
        end;
      end;
      for k: Slot do clear_request(queue[t][k]); end;
      queue_count[t] := 0;
      for k: Slot do
        if k < count then
          if skip_in[t].valid & list[k].pos < skip_in[t].pos then
            left[t] := left[t] + 1;
          else
            queue[t][queue_count[t]] := list[k];
            queue_count[t] := queue_count[t] + 1;
          end;
        end;
      end;
      if skip_in[t].valid then
        if VARIANT = 11 then
          for a: Age do
            if window[t][a].valid & window[t][a].epoch = queue_epoch[t] &
               window[t][a].pos < skip_in[t].pos then
              window[t][a].status := SQUASHED;
            end;
          end;
        end;
        if bypass[t].valid & bypass[t].pos < skip_in[t].pos then
          clear_request(bypass[t]);
          left[t] := left[t] + 1;
        end;
      end;
      if queue_count[t] > 0 then heads[t] := queue[t][0]; else clear_request(heads[t]); end;
      if heads[t].valid != guard_head[t].valid |
         (heads[t].valid & heads[t].pos != guard_head[t].pos) then
        error "head differs from the one the refusal saw";
      end;
    end;

    -- order of each queue
    for t: Stream do
      for k: Slot do
        if k > 0 & k < queue_count[t] then
          if queue[t][k - 1].pos >= queue[t][k].pos then error "queue out of issue order"; end;
        end;
      end;
    end;

    -- count the ports booked this cycle
    for c: Bank do
      free_ports[c] := PORTS - ports_booked(c);
      if erase_due(c) then free_ports[c] := free_ports[c] - 1; end;
    end;

    -- grant zero heads without a port and lookup heads round-robin per bank
    for t: Stream do
      granted[t] := heads[t].valid & heads[t].zero;
    end;
    for c: Bank do
      first := round_robin[c];
      for k: Stream do
        s := (first + k) % STREAMS;
        if heads[s].valid & !heads[s].zero & ((refuse_mask >> s) & 1) = 0 &
           bank_of(s, hash(s, heads[s].pos)) = c then
          if free_ports[c] > 0 then
            granted[s] := true;
            free_ports[c] := free_ports[c] - 1;
            round_robin[c] := (s + 1) % STREAMS;
          end;
        end;
      end;
    end;

    -- take granted heads out of their queues
    for t: Stream do
      if granted[t] then
        for k: Slot do
          if k + 1 < queue_count[t] then queue[t][k] := queue[t][k + 1]; end;
        end;
        clear_request(queue[t][queue_count[t] - 1]);
        queue_count[t] := queue_count[t] - 1;
        left[t] := left[t] + 1;
      end;
      if queue_count[t] > QUEUE_DEPTH then error "request queue overflow"; end;
    end;

    -- Variant 10 grants a zero entry on arrival, which can meet the grant
    -- of an older lookup that waited in the queue.
    for t: Stream do
      if bypass[t].valid then
        if granted[t] then error "two entries of a stream granted in one cycle"; end;
        heads[t] := bypass[t];
        granted[t] := true;
        left[t] := left[t] + 1;
      end;
    end;

    -- Look up, forwarding from the stream's own grants of the last
    -- FORWARD_WINDOW cycles. Undecided entries of a dropped epoch are
    -- passed over, because they are never inserted.
    for t: Stream do
      if granted[t] then
        p := heads[t].pos;
        clear_grant(g);
        g.valid := true;
        g.pos := p;
        g.zero := heads[t].zero;
        g.epoch := queue_epoch[t];
        g.tag := current_tag[t];
        g.status := PENDING;
        g.forwarded := false;
        g.source_squashed := false;
        g.candidate_valid := false;
        if !g.zero then
          h := hash(t, p);
          b := bank_of(t, h);
          g.hash := h;
          found := false;
          for a := 1 to FORWARD_WINDOW do
            if !found & booked(window[t][a]) &
               (window[t][a].status != SQUASHED | VARIANT = 1) &
               window[t][a].hash = h &
               !(window[t][a].tag = current_tag[t] & window[t][a].epoch != g.epoch &
                 window[t][a].status = PENDING) then
              found := true;
              if window[t][a].tag = current_tag[t] then
                g.forwarded := true;
                g.source_offset := a;
                g.candidate_valid := true;
                g.candidate := window[t][a].pos;
              end;
            end;
          end;
          if !found then
            if insert_written(b, t) then error "lookup read a row written in the same cycle"; end;
            if erase_due(b) & erase[b].row = t & !erase[b].cancelled & (VARIANT = 4) then
              error "lookup read a row erased in the same cycle";
            end;
            e := table[b][t];
            if e.valid & e.stream = t & e.tag = current_tag[t] then
              g.candidate_valid := true;
              g.candidate := e.pos;
            end;
          end;
        end;

        -- The page start rule leaves no insert of the previous page to land.
        if exists a: Age do a > 0 & kept_insert(window[t][a]) &
           window[t][a].tag != current_tag[t] endexists then
          error "a grant met a pending insert of the previous page";
        end;

        -- results of a stream come back in issue order
        for a: Age do
          if a > 0 & window[t][a].valid & window[t][a].epoch = g.epoch &
             window[t][a].pos >= p then
            error "grant out of issue order";
          end;
        end;
        if window[t][0].valid then error "two grants of a stream in one cycle"; end;
        window[t][0] := g;
      end;
    end;

    -- Sweep reads use ports neither granted nor booked. A stream's entries
    -- are live only with its current tag and table_ready.
    for c: Bank do
      read_row[c] := false;
      if sweep_wait = 0 & !erase[c].pending & free_ports[c] > 0 &
         inserts_at(c, INSERT_DELAY - ERASE_DELAY) < PORTS &
         exists r: Stream do !row_done[c][r] endexists then
        row := STREAMS - 1;
        while row_done[c][row] do row := row - 1; end;
        if VARIANT = 7 | !insert_written(c, row) then
          if insert_written(c, row) then error "sweep read a row written in the same cycle"; end;
          read_row[c] := true;
          e := table[c][row];
          if e.valid & (e.tag != current_tag[e.stream] | (VARIANT != 8 & !ready[e.stream])) then
            erase[c].pending := true;
            erase[c].row := row;
            erase[c].countdown := ERASE_DELAY;
            erase[c].cancelled := false;
          else
            row_done[c][row] := true;
          end;
        end;
      end;
    end;

    if exists c: Bank do read_row[c] endexists then
      sweep_wait := SWEEP_INTERVAL - 1;
    elsif sweep_wait > 0 then
      sweep_wait := sweep_wait - 1;
    end;

    -- An insert booked or written to a row between the sweep's read and
    -- its erase cancels the erase, and so does a queue head for the row in
    -- the erase cycle.
    for c: Bank do
      if erase[c].pending then
        row := erase[c].row;
        if VARIANT != 2 & (insert_written(c, row) |
           (booked(window[row][0]) & bank_of(row, window[row][0].hash) = c &
            !erase_due(c))) then
          erase[c].cancelled := true;
        end;
        if VARIANT != 4 & erase_due(c) & heads[row].valid & !heads[row].zero &
           bank_of(row, hash(row, heads[row].pos)) = c then
          erase[c].cancelled := true;
        end;
      end;
    end;

    -- no bank port serves two accesses in a cycle
    for c: Bank do
      accesses[c] := 0;
      if erase_due(c) then accesses[c] := accesses[c] + 1; end;
      if read_row[c] then accesses[c] := accesses[c] + 1; end;
    end;
    for t: Stream do
      if booked(window[t][0]) then
        b := bank_of(t, window[t][0].hash);
        accesses[b] := accesses[b] + 1;
      end;
      if kept_insert(window[t][INSERT_DELAY]) then
        b := bank_of(t, window[t][INSERT_DELAY].hash);
        accesses[b] := accesses[b] + 1;
      end;
    end;
    for c: Bank do
      if accesses[c] > PORTS then error "bank port used twice in a cycle"; end;
    end;

    -- write inserts and erases at the end of the cycle
    for t: Stream do
      g := window[t][INSERT_DELAY];
      if kept_insert(g) then
        b := bank_of(t, g.hash);
        table[b][t].valid := true;
        table[b][t].stream := t;
        table[b][t].tag := g.tag;
        table[b][t].pos := g.pos;
      end;
    end;
    for c: Bank do
      if erase_due(c) then
        if !erase[c].cancelled then
          table[c][erase[c].row].valid := false;
          undefine table[c][erase[c].row].stream;
          undefine table[c][erase[c].row].tag;
          undefine table[c][erase[c].row].pos;
          row_done[c][erase[c].row] := true;
        end;
        undefine erase[c];
        erase[c].pending := false;
      elsif erase[c].pending then
        erase[c].countdown := erase[c].countdown - 1;
      end;
    end;

    -- age the grants
    for t: Stream do
      for a := INSERT_DELAY to 1 by -1 do
        window[t][a] := window[t][a - 1];
      end;
      clear_grant(window[t][0]);
    end;

    -- advance the tag on an arriving page end
    for t: Stream do
      if page_end_in[t] then
        tag_state[t][current_tag[t]] := TAG_WAIT_START;
        current_tag[t] := (current_tag[t] + 1) % TAGS;
      end;
    end;

    -- finish a sweep pass and start the next
    all_done := true;
    for c: Bank do
      for r: Stream do
        if !row_done[c][r] then all_done := false; end;
      end;
    end;
    if all_done then
      for t: Stream do
        for x: Tag do
          if tag_state[t][x] = TAG_WAIT_FINISH then tag_state[t][x] := TAG_FREE; end;
        end;
      end;
      -- A tag waits for a pass that starts after its page's last insert.
      for t: Stream do
        for x: Tag do
          if tag_state[t][x] = TAG_WAIT_START &
             (VARIANT = 9 |
              forall a: Age do !(booked(window[t][a]) & window[t][a].tag = x) endforall) then
            tag_state[t][x] := TAG_WAIT_FINISH;
          end;
        end;
      end;
      for c: Bank do
        for r: Stream do row_done[c][r] := false; end;
      end;
    end;

    -- move the hops
    for t: Stream do
      ready_in[t] := ready[t];
      ready[t] := tag_state[t][current_tag[t]] = TAG_FREE;
      credit_in[t] := credit_out[t];
      credit_out[t].count := left[t];
      if left[t] > 0 then
        credit_out[t].epoch := queue_epoch[t];
      else
        undefine credit_out[t].epoch;
      end;
      request_in[t] := request_out[t];
      epoch_in[t] := sent_epoch[t];
      request_out[t] := fresh[t];
      skip_in[t] := sent_skip[t];
      page_end_in[t] := sent_page_end[t];
    end;
  end;
end;

rule "all pages finished"
  forall s: Stream do engine[s] = FINISHED & !in_flight(s) endforall
==>
begin
end;

-- Each stream compresses the same page content on every page, so an entry
-- left from an earlier page with an aliased tag always looks like a match.
-- Stream 0 takes every page and stream 1 one of four fixed pages.
ruleset hashes: 0..(1 << POSITIONS) - 1; bytes: 0..(1 << POSITIONS) - 1; other: 0..3 do
  startstate
  begin
    for p: Pos do
      hash_bit[0][p] := (hashes >> p) & 1;
      content[0][p] := (bytes >> p) & 1;
      switch other
      case 0:
        hash_bit[1][p] := 0;
        content[1][p] := 0;
      case 1:
        hash_bit[1][p] := p % 2;
        content[1][p] := 0;
      case 2:
        hash_bit[1][p] := (p / 2) % 2;
        content[1][p] := p % 2;
      else
        hash_bit[1][p] := 1;
        content[1][p] := (p / 2) % 2;
      end;
    end;
    sweep_wait := 0;
    for c: Bank do
      for r: Stream do
        undefine table[c][r];
        table[c][r].valid := false;
        row_done[c][r] := false;
      end;
      undefine erase[c];
      erase[c].pending := false;
      round_robin[c] := 0;
    end;
    refusals_left := REFUSALS;
    for s: Stream do
      pages_left[s] := PAGES;
      current_tag[s] := 0;
      for x: Tag do tag_state[s][x] := TAG_FREE; end;
      for a: Age do clear_grant(window[s][a]); end;
      epoch[s] := 0;
      credits[s] := CREDITS;
      since_stop[s] := 0;
      clear_skip(skip_stage[s]);
      clear_request(request_out[s]);
      epoch_out[s] := 0;
      clear_skip(skip_out[s]);
      page_end_out[s] := false;
      credit_in[s].count := 0;
      undefine credit_in[s].epoch;
      ready_in[s] := true;
      clear_request(request_in[s]);
      epoch_in[s] := 0;
      clear_skip(skip_in[s]);
      page_end_in[s] := false;
      for k: Slot do clear_request(queue[s][k]); end;
      queue_count[s] := 0;
      queue_epoch[s] := 0;
      credit_out[s].count := 0;
      undefine credit_out[s].epoch;
      ready[s] := true;
      start_page(s);
      progress[s] := 0;
    end;
  end;
end;

invariant "a stream's table rows hold only its own entries"
  forall c: Bank do forall r: Stream do
    table[c][r].valid -> table[c][r].stream = r
  endforall endforall;

invariant "no queue holds more entries than its depth"
  forall s: Stream do
    queue_count[s] <= QUEUE_DEPTH
  endforall;

