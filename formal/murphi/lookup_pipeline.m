-- Lookup, insert and sweep pipeline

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
  RESULT_LATENCY: 3;
  INSERT_DELAY: 8;
  ERASE_DELAY: 2;
  STALLS: 1;
  SWEEP_INTERVAL: 1;

  -- 0 is the design. Each other value breaks one rule on purpose:
  -- 1 writes the inserts of squashed positions (and forwards them, as they
  --   will be written),
  -- 2 keeps a sweep erase when an insert to its row is booked or written
  --   between the sweep's read and its write,
  -- 3 squashes only the needed position that went wrong and lets the
  --   younger ones stay in flight,
  -- 4 keeps a sweep erase when its row is looked up in the erase cycle,
  -- 5 starts a page without waiting for the sweep pass after its tag's
  --   last use,
  -- 6 forwards only from positions of the same page,
  -- 7 lets the sweep read a row that an insert writes in the same cycle,
  -- 8 compares with the advanced tag of a stream that waits between pages,
  -- 9 starts a tag's wait for a sweep pass before the last insert of its
  --   page has been written.
  VARIANT: 0;

type
  Stream: 0..STREAMS-1;
  Bank: 0..BANKS-1;
  Pos: 0..POSITIONS-1;
  Next: 0..POSITIONS;
  Tag: 0..TAGS-1;
  Age: 0..INSERT_DELAY;
  Bit: 0..1;

  Entry: record
    valid: boolean;
    stream: Stream;
    tag: Tag;
    pos: Pos;
  end;

  Status: enum { PENDING, KEPT, SQUASHED };
  Grant: record
    valid: boolean;
    pos: Pos;
    hash: Bit;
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
  current_tag: array [Stream] of Tag;
  page_index: array [Stream] of 0..PAGES-1;
  tag_state: array [Stream] of array [Tag] of TagState;
  window: array [Stream] of array [Age] of Grant;
  issue_pos: array [Stream] of Next;
  issue_start: array [Stream] of Pos;
  literal_start: array [Stream] of Pos;
  round_robin: array [Bank] of Stream;

  -- sweep
  row_done: array [Bank] of array [Stream] of boolean;
  erase: array [Bank] of Erase;
  stalls_left: 0..STALLS;
  sweep_wait: 0..SWEEP_INTERVAL-1;

  -- sequential table for the check
  reference: array [Stream] of array [Bit] of Reference;
  reference_pos: array [Stream] of Next;

-- page data

-- A stream's second page is all zeros and touches one row only, and its
-- third page flips every hash bit of the first. Entries of the first page
-- can then outlive the second page and alias in the third.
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

function inserts_at(b: Bank; age: Age): 0..STREAMS;
var n: 0..STREAMS;
begin
  n := 0;
  for s: Stream do
    if window[s][age].valid & bank_of(s, window[s][age].hash) = b then n := n + 1; end;
  end;
  return n;
end;

function insert_written(b: Bank; row: Stream): boolean;
var g: Grant;
begin
  g := window[row][INSERT_DELAY];
  return g.valid & bank_of(row, g.hash) = b &
         (g.status = KEPT | (VARIANT = 1 & g.status = SQUASHED));
end;

function erase_due(b: Bank): boolean;
begin
  return erase[b].pending & erase[b].countdown = 0;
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

-- decision

procedure decide(s: Stream);
var oldest: Age;
var found: boolean;
var p: Pos;
var g: Grant;
var expected: Next;
var start: Pos;
var hit: boolean;
var length: Next;
var squash_all: boolean;
var restart: Next;
var r: Reference;
var engine_candidate: boolean;
begin
  found := false;
  for a: Age do
    if window[s][a].valid & window[s][a].status = PENDING then
      oldest := a;
      found := true;
    end;
  end;
  if !found then return; end;
  if oldest < RESULT_LATENCY then return; end;

  g := window[s][oldest];
  p := g.pos;

  -- compare with the sequential parse
  if reference_pos[s] != p then error "decision out of sequence"; end;
  r := reference[s][hash(s, p)];
  engine_candidate := false;
  if g.candidate_valid then engine_candidate := g.candidate < p; end;
  if engine_candidate != r.valid then error "hit or miss differs from the sequential table"; end;
  if r.valid & g.candidate != r.pos then error "candidate differs from the sequential table"; end;
  reference[s][hash(s, p)].valid := true;
  reference[s][hash(s, p)].pos := p;

  hit := r.valid & equal_window(s, r.pos, p);
  start := literal_start[s];
  if hit then
    length := match_length(s, r.pos, p);
    expected := after_match(p, length);
    if p + length <= LAST then start := p + length; end;
  else
    expected := skip_next(p, start);
  end;
  literal_start[s] := start;
  reference_pos[s] := expected;
  window[s][oldest].status := KEPT;

  -- walk the younger positions in issue order
  squash_all := false;
  restart := POSITIONS;
  for a := INSERT_DELAY to 0 by -1 do
    if a < oldest & window[s][a].valid & window[s][a].status = PENDING then
      if squash_all then
        squash(s, a);
      elsif hit & (expected = POSITIONS | window[s][a].pos < expected) then
        squash(s, a);
      elsif VARIANT = 3 & restart = POSITIONS & window[s][a].source_squashed &
            window[s][a].pos = expected then
        squash(s, a);
        restart := expected;
        expected := skip_next(window[s][a].pos, start);
      elsif VARIANT = 3 & window[s][a].pos > expected then
        if restart = POSITIONS then restart := expected; end;
        expected := skip_next(window[s][a].pos, start);
      elsif window[s][a].source_squashed | window[s][a].pos != expected then
        squash(s, a);
        squash_all := true;
      else
        expected := skip_next(window[s][a].pos, start);
      end;
    end;
  end;

  -- restart at the first needed position not in flight
  if restart != POSITIONS then
    issue_pos[s] := restart;
  else
    issue_pos[s] := expected;
  end;
  issue_start[s] := start;
end;

-- cycle

procedure start_page(s: Stream);
begin
  engine[s] := RUNNING;
  page_index[s] := (PAGES - pages_left[s]) % 3;
  issue_pos[s] := 0;
  issue_start[s] := 0;
  literal_start[s] := 0;
  for h: Bit do
    reference[s][h].valid := false;
    undefine reference[s][h].pos;
  end;
  reference_pos[s] := 0;
end;

function page_decided(s: Stream): boolean;
begin
  return issue_pos[s] = POSITIONS &
         forall a: Age do !(window[s][a].valid & window[s][a].status = PENDING) endforall;
end;

procedure clear_grant(var g: Grant);
begin
  undefine g;
  g.valid := false;
end;

function wants_issue(s: Stream): boolean;
begin
  return engine[s] = RUNNING & issue_pos[s] != POSITIONS;
end;

-- Back-pressure holds a stream's issue for a cycle. The number of stalls in
-- a run is bounded, and a stall is spent only on a stream that would issue.
ruleset stall_mask: 0..(1 << STREAMS) - 1 do
  rule "clock"
    (exists s: Stream do engine[s] != FINISHED |
      exists a: Age do window[s][a].valid endexists endexists) &
    (forall s: Stream do ((stall_mask >> s) & 1) = 1 -> wants_issue(s) endforall) &
    (stall_mask = 0 | stalls_left >= ((stall_mask >> 0) & 1) + ((stall_mask >> 1) & 1))
  ==>
  var requested: array [Stream] of boolean;
  var granted: array [Stream] of boolean;
  var free_ports: array [Bank] of 0..PORTS;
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
  begin
    stalls_left := stalls_left - ((stall_mask >> 0) & 1) - ((stall_mask >> 1) & 1);

    -- decide the oldest position of each stream
    for t: Stream do
      if engine[t] = RUNNING then decide(t); end;
    end;

    -- An insert slot must find its position decided.
    for t: Stream do
      if window[t][INSERT_DELAY].valid & window[t][INSERT_DELAY].status = PENDING then
        error "insert slot reached before the decision";
      end;
    end;

    -- count the ports booked this cycle
    for c: Bank do
      free_ports[c] := PORTS - inserts_at(c, INSERT_DELAY);
      if erase_due(c) then free_ports[c] := free_ports[c] - 1; end;
    end;

    -- request and grant, round-robin per bank
    for t: Stream do
      requested[t] := engine[t] = RUNNING & issue_pos[t] != POSITIONS & ((stall_mask >> t) & 1) = 0;
      granted[t] := false;
    end;
    for c: Bank do
      first := round_robin[c];
      for k: Stream do
        s := (first + k) % STREAMS;
        if requested[s] & free_ports[c] > 0 then
          if bank_of(s, hash(s, issue_pos[s])) = c then
            granted[s] := true;
            free_ports[c] := free_ports[c] - 1;
            round_robin[c] := (s + 1) % STREAMS;
          end;
        end;
      end;
    end;

    -- look up, forwarding from the stream's own grants of the last
    -- INSERT_DELAY cycles
    for t: Stream do
      if granted[t] then
        p := issue_pos[t];
        h := hash(t, p);
        b := bank_of(t, h);
        clear_grant(g);
        g.valid := true;
        g.pos := p;
        g.hash := h;
        g.tag := current_tag[t];
        g.status := PENDING;
        g.forwarded := false;
        g.source_squashed := false;
        g.candidate_valid := false;
        found := false;
        for a := 1 to INSERT_DELAY do
          if !found & window[t][a].valid & (window[t][a].status != SQUASHED | VARIANT = 1) &
             window[t][a].hash = h &
             (VARIANT != 6 | window[t][a].tag = current_tag[t]) then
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
        window[t][0] := g;
        issue_pos[t] := skip_next(p, issue_start[t]);
      end;
    end;

    -- Sweep reads use ports neither granted nor booked. A stream between
    -- pages has no live tag, because its advanced tag may still be held by
    -- entries of the page that last used it.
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
          if e.valid & (e.tag != current_tag[e.stream] |
             (VARIANT != 8 & engine[e.stream] != RUNNING)) then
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
    -- its erase cancels the erase, and so does a lookup in the erase cycle.
    for c: Bank do
      if erase[c].pending then
        row := erase[c].row;
        if VARIANT != 2 & (insert_written(c, row) |
           (granted[row] & bank_of(row, window[row][0].hash) = c & !erase_due(c))) then
          erase[c].cancelled := true;
        end;
        if VARIANT != 4 & erase_due(c) & granted[row] &
           bank_of(row, window[row][0].hash) = c then
          erase[c].cancelled := true;
        end;
      end;
    end;

    -- write inserts and erases at the end of the cycle
    for t: Stream do
      g := window[t][INSERT_DELAY];
      if g.valid & (g.status = KEPT | (VARIANT = 1 & g.status = SQUASHED)) then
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

    -- end and start pages
    for t: Stream do
      if engine[t] = RUNNING & page_decided(t) then
        if reference_pos[t] != POSITIONS then error "page ended before the sequential parse"; end;
        tag_state[t][current_tag[t]] := TAG_WAIT_START;
        current_tag[t] := (current_tag[t] + 1) % TAGS;
        pages_left[t] := pages_left[t] - 1;
        if pages_left[t] = 0 then engine[t] := FINISHED; else engine[t] := WAITING; end;
        undefine issue_start[t];
        undefine literal_start[t];
        undefine reference[t];
      end;
      if engine[t] = WAITING & (VARIANT = 5 | tag_state[t][current_tag[t]] = TAG_FREE) then
        start_page(t);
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
              forall a: Age do !(window[t][a].valid & window[t][a].tag = x) endforall) then
            tag_state[t][x] := TAG_WAIT_FINISH;
          end;
        end;
      end;
      for c: Bank do
        for r: Stream do row_done[c][r] := false; end;
      end;
    end;
  end;
end;

rule "all pages finished"
  forall s: Stream do engine[s] = FINISHED &
    forall a: Age do !window[s][a].valid endforall endforall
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
    stalls_left := STALLS;
    for s: Stream do
      pages_left[s] := PAGES;
      current_tag[s] := 0;
      for x: Tag do tag_state[s][x] := TAG_FREE; end;
      for a: Age do clear_grant(window[s][a]); end;
      start_page(s);
    end;
  end;
end;

invariant "a stream's table rows hold only its own entries"
  forall c: Bank do forall r: Stream do
    table[c][r].valid -> table[c][r].stream = r
  endforall endforall;

liveness "every run can finish its pages"
  forall s: Stream do engine[s] = FINISHED &
    forall a: Age do !window[s][a].valid endforall endforall;
