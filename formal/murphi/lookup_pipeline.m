-- Lookup, queue, insert and sweep pipeline

const
  STREAMS: 3;
  BANKS: 2;
  PORTS: 2;
  PHASES: 2;
  KINDS: 2;
  POSITIONS: 6;
  LAST: POSITIONS - 2;
  MIN_MATCH: 2;
  SKIP_SHIFT: 1;
  TAGS: 2;
  PAGES: 3;
  OTHER_PAGES: 1;
  OTHER_CHOICES: 4;
  EPOCHS: 4;
  QUEUE_DEPTH: 8;
  CREDITS: 8;
  RESULT_LATENCY: 5;
  DECISION_LATENCY: 8;
  KEEP_LATENCY: 3;
  INSERT_DELAY: 12;
  FORWARD_WINDOW: 12;
  START_WAIT: 8;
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
  -- 4 keeps a sweep erase when its row is asked for by a registered request
  --   in the erase cycle,
  -- 5 starts a page without waiting for table_ready,
  -- 7 lets the sweep read a row that an insert writes in the same cycle,
  -- 8 treats the current tag of a stream as live while table_ready is low,
  -- 11 cancels the insert booking of a granted entry that a skip covers,
  -- 12 cancels the insert bookings of granted entries of a flushed epoch,
  -- 13 hands every booking back to lookups, kept or not,
  -- 14 keeps one round-robin order in each bank for both phases,
  -- 15 writes both inserts of a head and its second booked on one row,
  --   the head's last,
  -- 16 delivers the result of a discarded second to the engine,
  -- 17 writes the booking of a discarded second,
  -- 18 leaves the head granted in the same cycle out of its second's
  --   forwarding window,
  -- 19 lets the sweep read a bank that only a second asks for.
  VARIANT: 0;

type
  Stream: 0..STREAMS-1;
  Bank: 0..BANKS-1;
  Phase: 0..PHASES-1;
  Kind: 0..KINDS-1;
  Pos: 0..POSITIONS-1;
  Next: 0..POSITIONS;
  Tag: 0..TAGS-1;
  Epoch: 0..EPOCHS-1;
  Age: 0..INSERT_DELAY;
  Bit: 0..1;
  Credit: 0..CREDITS;
  Slot: 0..QUEUE_DEPTH;
  Fill: 0..QUEUE_DEPTH+1;
  Wait: 0..START_WAIT;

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

  Status: enum { PENDING, KEPT, SQUASHED, DISCARDED };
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
    source_age: Age;
    source_kind: Kind;
    source_squashed: boolean;
  end;

  EngineState: enum { RUNNING, WAITING, FINISHED };
  TagState: enum { TAG_FREE, TAG_WAIT_START, TAG_WAIT_FINISH };

  Entry: record
    valid: boolean;
    stream: Stream;
    tag: Tag;
    pos: Pos;
  end;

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
  phase: Phase;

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
  unrefused: array [Stream] of boolean;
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

  -- queues, request registers and grant registers
  queue: array [Stream] of array [Slot] of Request;
  queue_count: array [Stream] of Fill;
  queue_epoch: array [Stream] of Epoch;
  presented: array [Stream] of array [Kind] of Request;
  presented_epoch: array [Stream] of Epoch;
  taken: array [Stream] of array [Kind] of boolean;
  credit_out: array [Stream] of Credits;

  -- banks
  round_robin: array [Bank] of array [Phase] of Stream;
  passed: array [Stream] of array [Bank] of boolean;
  window: array [Stream] of array [Age] of array [Kind] of Grant;
  ready: array [Stream] of boolean;
  current_tag: array [Stream] of Tag;
  tag_state: array [Stream] of array [Tag] of TagState;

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

-- Every stream has one row in each bank, and the bank is the hash bit, so
-- entries of one stream with equal hashes share a row.
function bank_of(h: Bit): Bank;
begin
  return h;
end;

function phase_of(s: Stream): Phase;
begin
  return s % PHASES;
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
  return booked(g) &
         (g.status = KEPT | (VARIANT = 1 & g.status = SQUASHED) |
          (VARIANT = 17 & g.status = DISCARDED));
end;

-- A booking whose insert is not kept is handed back in its own cycle. The
-- head of a pair on one row keeps its port when its write gives way to the
-- second's.
function holds_port(g: Grant): boolean;
begin
  if VARIANT = 13 then return false; end;
  if HAND_BACK = 1 then return kept_insert(g); end;
  return booked(g);
end;

function ports_booked(b: Bank): 0..STREAMS*KINDS;
var n: 0..STREAMS*KINDS;
begin
  n := 0;
  for s: Stream do
    for k: Kind do
      if holds_port(window[s][INSERT_DELAY][k]) &
         bank_of(window[s][INSERT_DELAY][k].hash) = b then
        n := n + 1;
      end;
    end;
  end;
  return n;
end;

function inserts_at(b: Bank; age: Age): 0..STREAMS*KINDS;
var n: 0..STREAMS*KINDS;
begin
  n := 0;
  for s: Stream do
    for k: Kind do
      if booked(window[s][age][k]) & bank_of(window[s][age][k].hash) = b then n := n + 1; end;
    end;
  end;
  return n;
end;

-- A head and its second booked on one row write only one of the two.
function writes_insert(s: Stream; k: Kind): boolean;
var g: Grant;
var o: Grant;
begin
  g := window[s][INSERT_DELAY][k];
  if !kept_insert(g) then return false; end;
  if k = 0 & VARIANT != 15 then
    o := window[s][INSERT_DELAY][1];
    if kept_insert(o) & o.hash = g.hash then return false; end;
  end;
  return true;
end;

function insert_written(b: Bank; row: Stream): boolean;
begin
  return exists k: Kind do
    writes_insert(row, k) & bank_of(window[row][INSERT_DELAY][k].hash) = b
  endexists;
end;

function erase_due(b: Bank): boolean;
begin
  return erase[b].pending & erase[b].countdown = 0;
end;

function asks(s: Stream; k: Kind; b: Bank): boolean;
var r: Request;
begin
  r := presented[s][k];
  return r.valid & !r.zero & bank_of(hash(s, r.pos)) = b;
end;

-- The registered requests of the phase that the banks arbitrate this cycle.
function bank_asked(b: Bank): boolean;
begin
  return exists s: Stream do phase_of(s) != phase &
    (asks(s, 0, b) | (VARIANT != 19 & asks(s, 1, b))) endexists;
end;

-- squash

-- A squashed position marks every younger position that took its
-- forwarded value.
procedure squash(s: Stream; a: Age; k: Kind);
begin
  window[s][a][k].status := SQUASHED;
  for y: Age do
    for j: Kind do
      if window[s][y][j].valid & window[s][y][j].status = PENDING &
         window[s][y][j].forwarded & window[s][y][j].source_kind = k &
         y + window[s][y][j].source_age = a then
        window[s][y][j].source_squashed := true;
      end;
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
  unrefused[s] := true;
end;

-- The first position at or after the needed one that the engine has issued
-- in its current epoch and not yet decided, or POSITIONS.
function first_issued(s: Stream; from: Next; fresh: Request; sent: Epoch): Next;
var best: Next;
var g: Grant;
begin
  best := POSITIONS;
  for a: Age do
    for k: Kind do
      g := window[s][a][k];
      if a < DECISION_LATENCY + k & g.valid & g.status != DISCARDED & g.epoch = epoch[s] &
         g.pos >= from & g.pos < best then
        best := g.pos;
      end;
    end;
  end;
  if queue_epoch[s] = epoch[s] then
    for j: Slot do
      if j < queue_count[s] then
        if queue[s][j].pos >= from & queue[s][j].pos < best then best := queue[s][j].pos; end;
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
  unrefused[s] := true;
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

-- A head is decided DECISION_LATENCY cycles after its grant and its second
-- one cycle later, from the results that arrived RESULT_LATENCY and
-- RESULT_LATENCY + 1 cycles after the grant.
procedure decide(s: Stream; a: Age; k: Kind; fresh: Request; sent: Epoch);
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
  g := window[s][a][k];
  if !g.valid then return; end;
  if g.status = DISCARDED & VARIANT != 16 then return; end;

  -- discard old epochs and positions inside a match
  if engine[s] != RUNNING | g.epoch != epoch[s] then
    squash(s, a, k);
    return;
  end;
  p := g.pos;
  if p < needed[s] then
    squash(s, a, k);
    return;
  end;
  if p > needed[s] | g.source_squashed then
    squash(s, a, k);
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
  window[s][a][k].status := KEPT;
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
  if s = 0 then
    page_index[s] := (PAGES - pages_left[s]) % 3;
  else
    page_index[s] := (OTHER_PAGES - pages_left[s]) % 3;
  end;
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
         presented[s][0].valid |
         exists a: Age do exists k: Kind do window[s][a][k].valid endexists endexists;
end;

-- Look up for a granted entry, forwarding from the stream's own grants of
-- the last FORWARD_WINDOW cycles and, for a second, from its own head.
-- Undecided entries of a dropped epoch and discarded seconds are passed
-- over, because they are never inserted.
procedure look_up(t: Stream; k: Kind; r: Request; e_epoch: Epoch; status: Status);
var g: Grant;
var o: Grant;
var h: Bit;
var b: Bank;
var found: boolean;
var e: Entry;
begin
  clear_grant(g);
  g.valid := true;
  g.pos := r.pos;
  g.zero := r.zero;
  g.epoch := e_epoch;
  g.tag := current_tag[t];
  g.status := status;
  g.forwarded := false;
  g.source_squashed := false;
  g.candidate_valid := false;
  if !g.zero then
    h := hash(t, r.pos);
    b := bank_of(h);
    g.hash := h;
    found := false;
    for a := 0 to FORWARD_WINDOW do
      for j := KINDS - 1 to 0 by -1 do
        if (a > 0 | (j < k & VARIANT != 18)) & !found then
          o := window[t][a][j];
          if booked(o) &
             (o.status = PENDING | o.status = KEPT | (VARIANT = 1 & o.status = SQUASHED)) &
             o.hash = h &
             !(o.tag = current_tag[t] & o.epoch != g.epoch & o.status = PENDING) then
            found := true;
            if o.tag = current_tag[t] then
              g.forwarded := true;
              g.source_age := a;
              g.source_kind := j;
              g.candidate_valid := true;
              g.candidate := o.pos;
            end;
          end;
        end;
      end;
    end;
    if !found then
      if insert_written(b, t) then error "lookup read a row written in the same cycle"; end;
      if erase_due(b) & erase[b].row = t & !erase[b].cancelled then
        error "lookup read a row erased in the same cycle";
      end;
      e := table[b][t];
      if e.valid & e.stream = t & e.tag = current_tag[t] then
        g.candidate_valid := true;
        g.candidate := e.pos;
      end;
    end;
  end;
  window[t][0][k] := g;
end;

-- Other streams' traffic can refuse a registered lookup head for a cycle.
-- It then refuses a second on the head's bank as well, because a bank
-- grants a stream's head before its second. The number of refusals in a
-- run is bounded.
function forced(mask: 0..(1 << STREAMS) - 1; s: Stream; c: Bank): boolean;
begin
  return ((mask >> s) & 1) = 1 & asks(s, 0, c);
end;

ruleset refuse_mask: 0..(1 << STREAMS) - 1 do
  rule "clock"
    (exists s: Stream do engine[s] != FINISHED | in_flight(s) endexists) &
    (forall s: Stream do ((refuse_mask >> s) & 1) = 1 ->
       (phase_of(s) != phase & presented[s][0].valid & !presented[s][0].zero) endforall) &
    (refuse_mask = 0 |
     refusals_left >= ((refuse_mask >> 0) & 1) + ((refuse_mask >> 1) & 1) + ((refuse_mask >> 2) & 1))
  ==>
  var fresh: array [Stream] of Request;
  var available: Credit;
  var list: array [Slot] of Request;
  var count: Fill;
  var left: array [Stream] of Credit;
  var granted: array [Stream] of array [Kind] of boolean;
  var head_taken: boolean;
  var free_ports: array [Bank] of 0..PORTS;
  var sweep_ports: array [Bank] of 0..PORTS;
  var asked: array [Bank] of boolean;
  var accesses: array [Bank] of 0..2*STREAMS*KINDS+2;
  var winner: array [Bank] of boolean;
  var last: Stream;
  var b: Bank;
  var s: Stream;
  var g: Grant;
  var row: Stream;
  var first: Stream;
  var arbitrated: Phase;
  var read_row: array [Bank] of boolean;
  var e: Entry;
  var all_done: boolean;
  var found: boolean;
  var sent_epoch: array [Stream] of Epoch;
  var sent_skip: array [Stream] of Skip;
  var sent_page_end: array [Stream] of boolean;
  begin
    refusals_left := refusals_left - ((refuse_mask >> 0) & 1) - ((refuse_mask >> 1) & 1) -
                     ((refuse_mask >> 2) & 1);
    arbitrated := 1 - phase;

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
        for k: Kind do
          if a + KEEP_LATENCY > INSERT_DELAY & booked(window[t][a][k]) &
             window[t][a][k].status = PENDING then
            error "insert decision reaches the bank after its booked cycle";
          end;
        end;
      end;
    end;

    -- keep what the output registers send this cycle
    for t: Stream do
      sent_epoch[t] := epoch_out[t];
      sent_skip[t] := skip_out[t];
      sent_page_end[t] := page_end_out[t];
    end;

    -- start a page once no result of the last one can arrive
    for t: Stream do
      if engine[t] = WAITING & since_stop[t] = START_WAIT & (ready_in[t] | VARIANT = 5) then
        if exists a: Age do exists k: Kind do
             a < RESULT_LATENCY + k & window[t][a][k].valid &
             (window[t][a][k].status != DISCARDED | VARIANT = 16) endexists endexists then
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
        if available = 0 & unrefused[t] then
          error "stream waited for a credit with no entry refused";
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

    -- decide heads and seconds, and load the engine's output registers
    for t: Stream do
      skip_out[t] := skip_stage[t];
      clear_skip(skip_stage[t]);
      page_end_out[t] := false;
      epoch_out[t] := epoch[t];
      if since_stop[t] < START_WAIT then since_stop[t] := since_stop[t] + 1; end;
      decide(t, DECISION_LATENCY, 0, fresh[t], sent_epoch[t]);
      decide(t, DECISION_LATENCY + 1, 1, fresh[t], sent_epoch[t]);
    end;

    -- Update each queue: an epoch change empties it without credits, the
    -- grants of its last presentation take their entries out, and a skip
    -- drops the entries below its position. Each leaving entry returns a
    -- credit.
    for t: Stream do
      left[t] := 0;
      count := 0;
      for j: Slot do clear_request(list[j]); end;
      if epoch_in[t] = queue_epoch[t] then
        for j: Slot do
          if j < queue_count[t] then
            list[count] := queue[t][j];
            count := count + 1;
          end;
        end;
      else
        if VARIANT = 12 then
          for a: Age do
            for k: Kind do
              if window[t][a][k].valid & window[t][a][k].epoch = queue_epoch[t] then
                window[t][a][k].status := SQUASHED;
              end;
            end;
          end;
        end;
        queue_epoch[t] := epoch_in[t];
      end;

      -- take out the entries granted at the last presentation
      if phase_of(t) = phase & presented[t][0].valid & presented_epoch[t] = queue_epoch[t] then
        for k: Kind do
          if presented[t][k].valid & taken[t][k] then
            found := false;
            for j: Slot do
              if j < count & !found then
                if list[j].pos = presented[t][k].pos then
                  if j != 0 then error "a granted entry is not at the front of its queue"; end;
                  found := true;
                end;
              end;
            end;
            if found then
              for j: Slot do
                if j + 1 < count then list[j] := list[j + 1]; end;
              end;
              clear_request(list[count - 1]);
              count := count - 1;
              left[t] := left[t] + 1;
            end;
          end;
        end;
      end;
      if phase_of(t) = phase then
        for k: Kind do
          clear_request(presented[t][k]);
          taken[t][k] := false;
        end;
        undefine presented_epoch[t];
      end;

      -- append the arrival, which is presented in the cycle it arrives
      if request_in[t].valid then
        if count > QUEUE_DEPTH then error "request queue overflow"; end;
        list[count] := request_in[t];
        count := count + 1;
      end;

      for j: Slot do clear_request(queue[t][j]); end;
      queue_count[t] := 0;
      for j: Slot do
        if j < count then
          if skip_in[t].valid & list[j].pos < skip_in[t].pos then
            left[t] := left[t] + 1;
          else
            queue[t][queue_count[t]] := list[j];
            queue_count[t] := queue_count[t] + 1;
          end;
        end;
      end;
      if queue_count[t] > QUEUE_DEPTH then error "request queue overflow"; end;
      if skip_in[t].valid & VARIANT = 11 then
        for a: Age do
          for k: Kind do
            if window[t][a][k].valid & window[t][a][k].epoch = queue_epoch[t] &
               window[t][a][k].pos < skip_in[t].pos then
              window[t][a][k].status := SQUASHED;
            end;
          end;
        end;
      end;
    end;

    -- order of each queue
    for t: Stream do
      for j: Slot do
        if j > 0 & j < queue_count[t] then
          if queue[t][j - 1].pos >= queue[t][j].pos then error "queue out of issue order"; end;
        end;
      end;
    end;

    -- count the ports booked this cycle
    for c: Bank do
      free_ports[c] := PORTS - ports_booked(c);
      if erase_due(c) then free_ports[c] := free_ports[c] - 1; end;
      sweep_ports[c] := free_ports[c];
      asked[c] := bank_asked(c);
    end;

    -- Any registered request for the row in the erase cycle, granted or
    -- not, cancels the erase.
    for c: Bank do
      if VARIANT != 4 & erase_due(c) & phase_of(erase[c].row) = arbitrated &
         (asks(erase[c].row, 0, c) | asks(erase[c].row, 1, c)) then
        erase[c].cancelled := true;
      end;
    end;

    -- Grant the registered requests of the other phase, every head before
    -- any second, each kind round-robin over its streams from the one after
    -- the stream of that phase granted last.
    for t: Stream do
      for k: Kind do granted[t][k] := false; end;
    end;
    for c: Bank do
      winner[c] := false;
      if VARIANT = 14 then
        first := (round_robin[c][0] + 1) % STREAMS;
      else
        first := round_robin[c][arbitrated];
      end;
      for k: Kind do
        for j: Stream do
          s := (first + j) % STREAMS;
          if phase_of(s) = arbitrated then
            if asks(s, k, c) & !forced(refuse_mask, s, c) then
              if free_ports[c] > 0 then
                granted[s][k] := true;
                free_ports[c] := free_ports[c] - 1;
                winner[c] := true;
                last := s;
              end;
            end;
          end;
        end;
      end;
      if winner[c] then
        if VARIANT = 14 then
          round_robin[c][0] := last;
        else
          round_robin[c][arbitrated] := (last + PHASES) % STREAMS;
          while phase_of(round_robin[c][arbitrated]) != arbitrated do
            round_robin[c][arbitrated] := (round_robin[c][arbitrated] + PHASES) % STREAMS;
          end;
        end;
      end;
    end;

    -- Bookings fall in the grant cycles of their own phase, which the
    -- round-robin order of each phase relies on. A lookup must never lose
    -- its port to a booking of the other phase.
    for t: Stream do
      if phase_of(t) = arbitrated then
        for k: Kind do
          for c: Bank do
            if asks(t, k, c) & !granted[t][k] & !forced(refuse_mask, t, c) &
               exists u: Stream do phase_of(u) != arbitrated &
                 exists j: Kind do holds_port(window[u][INSERT_DELAY][j]) &
                   bank_of(window[u][INSERT_DELAY][j].hash) = c endexists endexists then
              error "a lookup lost its port to a booking of the other phase";
            end;
          end;
        end;
      end;
    end;

    -- A stream refused on a bank while another stream of its phase is
    -- granted there goes first on that bank next time.
    for t: Stream do
      if phase_of(t) = arbitrated then
        for c: Bank do
          if asks(t, 0, c) then
            if granted[t][0] then
              passed[t][c] := false;
            elsif ((refuse_mask >> t) & 1) = 0 &
                  exists u: Stream do u != t & phase_of(u) = arbitrated &
                    (granted[u][0] & asks(u, 0, c) | granted[u][1] & asks(u, 1, c)) endexists then
              if passed[t][c] then
                error "a stream was passed over twice in a row by a stream of its phase";
              end;
              passed[t][c] := true;
            end;
          end;
        end;
      end;
    end;

    -- A zero head is always taken and a zero second with its head. A
    -- second granted while its head is refused is discarded.
    for t: Stream do
      if phase_of(t) = arbitrated & presented[t][0].valid then
        head_taken := presented[t][0].zero | granted[t][0];
        taken[t][0] := head_taken;
        taken[t][1] := head_taken & presented[t][1].valid &
                       (presented[t][1].zero | granted[t][1]);
        if !taken[t][0] | (presented[t][1].valid & !taken[t][1]) then
          unrefused[t] := false;
        end;
        if head_taken then
          look_up(t, 0, presented[t][0], presented_epoch[t], PENDING);
        end;
        if taken[t][1] then
          look_up(t, 1, presented[t][1], presented_epoch[t], PENDING);
        elsif granted[t][1] then
          look_up(t, 1, presented[t][1], presented_epoch[t], DISCARDED);
        end;

        -- The page start rule leaves no insert of the previous page to land
        -- under a grant of the new page. A late grant of the ended page
        -- takes the new tag but is never kept.
        if exists j: Kind do window[t][0][j].valid & window[t][0][j].epoch = epoch[t] endexists &
           exists a: Age do exists k: Kind do a > 0 & kept_insert(window[t][a][k]) &
           window[t][a][k].tag != current_tag[t] endexists endexists then
          error "a grant met a pending insert of the previous page";
        end;

        -- results of a stream come back in issue order
        for k: Kind do
          g := window[t][0][k];
          if g.valid & (g.status != DISCARDED | VARIANT = 16) then
            for a: Age do
              for j: Kind do
                if a > 0 & window[t][a][j].valid &
                   (window[t][a][j].status != DISCARDED | VARIANT = 16) &
                   window[t][a][j].epoch = g.epoch & window[t][a][j].pos >= g.pos then
                  error "grant out of issue order";
                end;
              end;
            end;
          end;
        end;
      end;
    end;

    -- The sweep decides from the registered requests and the bookings, not
    -- from the grants, and reads only in a cycle in which no registered
    -- request asks for the bank. A stream's entries are live only with its
    -- current tag and table_ready.
    for c: Bank do
      read_row[c] := false;
      if sweep_wait = 0 & !erase[c].pending & !asked[c] & sweep_ports[c] > 0 &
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
    -- its erase cancels the erase, and so does any registered request for
    -- the row in the erase cycle, granted or not.
    for c: Bank do
      if erase[c].pending then
        row := erase[c].row;
        if VARIANT != 2 & (insert_written(c, row) |
           (exists k: Kind do booked(window[row][0][k]) &
              bank_of(window[row][0][k].hash) = c endexists & !erase_due(c))) then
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
      for k: Kind do
        if booked(window[t][0][k]) then
          b := bank_of(window[t][0][k].hash);
          accesses[b] := accesses[b] + 1;
        end;
        if writes_insert(t, k) then
          b := bank_of(window[t][INSERT_DELAY][k].hash);
          accesses[b] := accesses[b] + 1;
        end;
      end;
    end;
    for c: Bank do
      if accesses[c] > PORTS then error "bank port used twice in a cycle"; end;
    end;

    -- write inserts and erases at the end of the cycle
    for t: Stream do
      for k := KINDS - 1 to 0 by -1 do
        g := window[t][INSERT_DELAY][k];
        if writes_insert(t, k) then
          b := bank_of(g.hash);
          table[b][t].valid := true;
          table[b][t].stream := t;
          table[b][t].tag := g.tag;
          table[b][t].pos := g.pos;
        end;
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
      for k: Kind do clear_grant(window[t][0][k]); end;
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
             forall a: Age do forall k: Kind do
               !(booked(window[t][a][k]) & window[t][a][k].tag = x) endforall endforall then
            tag_state[t][x] := TAG_WAIT_FINISH;
          end;
        end;
      end;
      for c: Bank do
        for r: Stream do row_done[c][r] := false; end;
      end;
    end;

    -- present the first two entries of each queue of this phase
    for t: Stream do
      if phase_of(t) = phase then
        for k: Kind do
          if k < queue_count[t] then presented[t][k] := queue[t][k]; end;
        end;
        if queue_count[t] > 0 then presented_epoch[t] := queue_epoch[t]; end;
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
    phase := 1 - phase;
  end;
end;

rule "all pages finished"
  forall s: Stream do engine[s] = FINISHED & !in_flight(s) endforall
==>
begin
end;

-- Each stream compresses the same page content on every page, so an entry
-- left from an earlier page with an aliased tag always looks like a match.
-- Stream 0 takes every page, and streams 1 and 2 take fixed pages: stream 2
-- shares stream 0's phase and stream 1 has the other. The last position is
-- never looked up, so it has no hash.
ruleset hashes: 0..(1 << (LAST + 1)) - 1; bytes: 0..(1 << POSITIONS) - 1;
        other: 0..OTHER_CHOICES-1 do
  startstate
  begin
    for p: Pos do
      hash_bit[0][p] := (hashes >> p) & 1;
      if p > LAST then undefine hash_bit[0][p]; end;
      content[0][p] := (bytes >> p) & 1;
      switch other % 2
      case 0:
        hash_bit[1][p] := 0;
        content[1][p] := 0;
      else
        hash_bit[1][p] := p % 2;
        content[1][p] := (p / 2) % 2;
      end;
      switch other / 2
      case 0:
        hash_bit[2][p] := 0;
        content[2][p] := p % 2;
      case 1:
        hash_bit[2][p] := 0;
        content[2][p] := 1 - p / 3;
      else
        hash_bit[2][p] := p / 3;
        content[2][p] := 0;
      end;
    end;
    phase := 0;
    sweep_wait := 0;
    for c: Bank do
      for r: Stream do
        undefine table[c][r];
        table[c][r].valid := false;
        row_done[c][r] := false;
      end;
      undefine erase[c];
      erase[c].pending := false;
      for f: Phase do round_robin[c][f] := f; end;
    end;
    refusals_left := REFUSALS;
    for s: Stream do
      if s = 0 then pages_left[s] := PAGES; else pages_left[s] := OTHER_PAGES; end;
      current_tag[s] := 0;
      for x: Tag do tag_state[s][x] := TAG_FREE; end;
      for a: Age do
        for k: Kind do clear_grant(window[s][a][k]); end;
      end;
      for c: Bank do passed[s][c] := false; end;
      epoch[s] := 0;
      credits[s] := CREDITS;
      unrefused[s] := true;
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
      for j: Slot do clear_request(queue[s][j]); end;
      queue_count[s] := 0;
      queue_epoch[s] := 0;
      for k: Kind do
        clear_request(presented[s][k]);
        taken[s][k] := false;
      end;
      undefine presented_epoch[s];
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
