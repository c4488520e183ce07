-- Page slot and link protocol

const
  SLOTS: 2;
  IDS: 3;
  PAGES: 3;
  QUEUE: 2;
  DOWN_DEPTH: 4;
  UP_DEPTH: 3;
  COUNT_MOD: 8;
  FAULTS: 3;

  -- 0 is the design. Each other value breaks one rule on purpose:
  -- 1 takes the resync snapshot while a slot event is still crossing,
  -- 2 lets the core act on slot events left over from before its reset,
  -- 3 has the host keep its own sent count instead of the accepted count,
  -- 4 never completes a slot whose frame was cut by a receive reset,
  -- 5 releases the input slot one step before the output slot is filled.
  VARIANT: 0;

type
  Slot: 0..SLOTS-1;
  PageId: 1..IDS;
  Count: 0..COUNT_MOD-1;
  Status: enum { ST_GOOD, ST_LOST };

  Kind: enum { M_HDR, M_END, M_IDLE, M_CPL_HDR, M_CPL_END, M_LINKUP, M_RESYNC };
  Message: record
    kind: Kind;
    id: PageId;
    gen: boolean;
    status: Status;
    credit: Count;
    accepted: Count;
    listed: array [PageId] of boolean;
  end;

  DownIndex: 0..DOWN_DEPTH-1;
  UpIndex: 0..UP_DEPTH-1;
  DownLink: record
    count: 0..DOWN_DEPTH;
    items: array [DownIndex] of Message;
  end;
  UpLink: record
    count: 0..UP_DEPTH;
    items: array [UpIndex] of Message;
  end;

  SlotState: enum { FREE, CLAIMED, COMPLETE, COMPRESSING };
  InputSlot: record
    state: SlotState;
    id: PageId;
    gen: boolean;
    status: Status;
  end;
  OutputSlot: record
    full: boolean;
    posted: boolean;
    id: PageId;
    gen: boolean;
    status: Status;
  end;

  -- four-phase request and acknowledge, request owned by rx_clk
  Handshake: record
    req: boolean;
    ack: boolean;
    slot: Slot;
    id: PageId;
    gen: boolean;
    status: Status;
  end;

  RxMode: enum { RX_NORMAL, RX_TRAINING, RX_TRAINED, RX_RESET };
  HostMode: enum { H_NORMAL, H_TRAINING, H_LINKUP_WAIT, H_RESYNC_WAIT };

var
  down: DownLink;
  up: UpLink;

  -- core_clk
  slot: array [Slot] of InputSlot;
  output: array [Slot] of OutputSlot;
  queue: array [0..QUEUE-1] of Slot;
  queue_count: 0..QUEUE;
  next_claim: Slot;
  engine_next: Slot;
  credits: Count;
  accepted: Count;
  discard_events: boolean;
  claim: Handshake;
  complete: Handshake;

  -- rx_clk
  rx_mode: RxMode;
  rx_frame: boolean;
  rx_frame_slot: Slot;
  rx_frame_id: PageId;
  rx_frame_gen: boolean;
  rx_cut_pending: boolean;
  rx_cut_slot: Slot;

  -- tx_clk
  tx_training: boolean;
  tx_header_sent: boolean;
  tx_credit: Count;
  tx_idle_credit: Count;

  -- host
  host_mode: HostMode;
  host_outstanding: array [PageId] of boolean;
  host_gen: array [PageId] of boolean;
  host_credit: Count;
  host_sent: Count;
  host_pages_left: 0..PAGES;
  host_partial: boolean;
  host_partial_id: PageId;
  host_partial_gen: boolean;
  host_partial_status: Status;

  -- checker only
  delivered: array [PageId] of boolean;
  faults_left: 0..FAULTS;

-- channels

procedure down_push(kind: Kind; id: PageId; gen: boolean);
begin
  assert down.count < DOWN_DEPTH "host-to-device channel overflow";
  undefine down.items[down.count];
  down.items[down.count].kind := kind;
  down.items[down.count].id := id;
  down.items[down.count].gen := gen;
  down.count := down.count + 1;
end;

procedure down_pop();
begin
  for i: 0..DOWN_DEPTH-2 do
    if i + 1 < down.count then
      down.items[i] := down.items[i + 1];
    end;
  end;
  down.count := down.count - 1;
  undefine down.items[down.count];
end;

procedure up_push(m: Message);
begin
  assert up.count < UP_DEPTH "device-to-host channel overflow";
  up.items[up.count] := m;
  up.count := up.count + 1;
end;

procedure up_pop();
begin
  for i: 0..UP_DEPTH-2 do
    if i + 1 < up.count then
      up.items[i] := up.items[i + 1];
    end;
  end;
  up.count := up.count - 1;
  undefine up.items[up.count];
end;

function free_slots(): 0..SLOTS;
var n: 0..SLOTS;
begin
  n := 0;
  for s: Slot do
    if slot[s].state = FREE then n := n + 1; end;
  end;
  return n;
end;

function handshakes_idle(): boolean;
begin
  return !claim.req & !claim.ack & !complete.req & !complete.ack;
end;

-- link events

procedure clear_host_partial();
begin
  host_partial := false;
  undefine host_partial_id;
  undefine host_partial_gen;
  undefine host_partial_status;
end;

-- A frame cut while its page is claimed still owes the core a complete event.
procedure rx_cut_frame();
begin
  if rx_frame then
    rx_cut_pending := true;
    rx_cut_slot := rx_frame_slot;
  end;
  rx_frame := false;
  undefine rx_frame_slot;
  undefine rx_frame_id;
  undefine rx_frame_gen;
end;

-- Both ends drop to training. Each keeps taking the words still in flight
-- towards it and discards them.
procedure link_down();
begin
  rx_cut_frame();
  if rx_mode != RX_RESET then rx_mode := RX_TRAINING; end;
  tx_training := true;
  tx_header_sent := false;
  host_mode := H_TRAINING;
  clear_host_partial();
end;

-- host

rule "host sends a request frame"
  host_mode = H_NORMAL & host_pages_left > 0 &
  (host_credit - host_sent + COUNT_MOD) % COUNT_MOD > 0 &
  down.count + 2 <= DOWN_DEPTH &
  exists i: PageId do !host_outstanding[i] endexists
==>
var id: PageId;
begin
  id := 1;
  while host_outstanding[id] do id := id + 1; end;
  host_gen[id] := !host_gen[id];
  host_outstanding[id] := true;
  delivered[id] := false;
  host_sent := (host_sent + 1) % COUNT_MOD;
  host_pages_left := host_pages_left - 1;
  down_push(M_HDR, id, host_gen[id]);
  down_push(M_END, id, host_gen[id]);
end;

rule "host receives"
  up.count > 0
==>
var m: Message;
begin
  m := up.items[0];
  up_pop();

  switch host_mode
  case H_NORMAL:
    switch m.kind
    case M_IDLE:
      host_credit := m.credit;
    case M_CPL_HDR:
      if host_partial then error "completion header inside a completion frame"; end;
      host_partial := true;
      host_partial_id := m.id;
      host_partial_gen := m.gen;
      host_partial_status := m.status;
    case M_CPL_END:
      if !host_partial then error "completion end word without a header"; end;
      if host_partial_id != m.id | host_partial_gen != m.gen then
        error "completion end word for another page";
      end;
      if !host_outstanding[m.id] then error "completion for a page that is not outstanding"; end;
      if host_gen[m.id] != m.gen then error "completion for an earlier use of the identifier"; end;
      if host_partial_status = ST_GOOD & !delivered[m.id] then
        error "good completion for a page that never arrived whole";
      end;
      host_outstanding[m.id] := false;
      clear_host_partial();
    else
      error "host got a link-up or resync word in normal operation";
    end;

  case H_TRAINING:

  case H_LINKUP_WAIT:
    if m.kind != M_LINKUP then error "host expected the link-up word"; end;
    host_credit := m.credit;
    if VARIANT != 3 then host_sent := m.accepted; end;
    host_mode := H_RESYNC_WAIT;

  case H_RESYNC_WAIT:
    if m.kind != M_RESYNC then error "host expected the resync frame"; end;
    for i: PageId do
      if host_outstanding[i] & !m.listed[i] then host_outstanding[i] := false; end;
    end;
    host_mode := H_NORMAL;
  end;
end;

-- Training takes far longer than a word's flight on the link, so training
-- finishes in one step in which every word still in flight is dropped.
rule "training finishes"
  rx_mode = RX_TRAINING & host_mode = H_TRAINING
==>
begin
  while down.count > 0 do down_pop(); end;
  while up.count > 0 do up_pop(); end;
  rx_mode := RX_TRAINED;
  host_mode := H_LINKUP_WAIT;
end;

-- receiver

rule "receiver takes a word"
  down.count > 0 & rx_mode != RX_TRAINED &
  (rx_mode = RX_NORMAL & down.items[0].kind = M_HDR -> !claim.req & !claim.ack) &
  (rx_mode = RX_NORMAL & down.items[0].kind = M_END -> handshakes_idle())
==>
var m: Message;
var s: Slot;
begin
  m := down.items[0];
  down_pop();

  if rx_mode = RX_NORMAL then
    switch m.kind
    case M_HDR:
      if rx_frame then error "request header inside a frame"; end;
      s := next_claim;
      if slot[s].state != FREE then error "request header with no free slot"; end;
      claim.req := true;
      claim.slot := s;
      claim.id := m.id;
      claim.gen := m.gen;
      rx_frame := true;
      rx_frame_slot := s;
      rx_frame_id := m.id;
      rx_frame_gen := m.gen;
    case M_END:
      if !rx_frame then error "end word outside a frame"; end;
      if rx_frame_id != m.id | rx_frame_gen != m.gen then error "end word of another page"; end;
      complete.req := true;
      complete.slot := rx_frame_slot;
      complete.status := ST_GOOD;
      delivered[m.id] := true;
      rx_frame := false;
      undefine rx_frame_slot;
      undefine rx_frame_id;
      undefine rx_frame_gen;
    else
      error "receiver got a word the host never sends";
    end;
  end;
end;

rule "receiver raises the complete event of a cut frame"
  rx_cut_pending & handshakes_idle()
==>
begin
  complete.req := true;
  complete.slot := rx_cut_slot;
  complete.status := ST_LOST;
  rx_cut_pending := false;
  undefine rx_cut_slot;
end;

rule "receiver drops a claim request once acknowledged"
  claim.req & claim.ack
==>
begin
  claim.req := false;
  undefine claim.slot;
  undefine claim.id;
  undefine claim.gen;
end;

rule "receiver drops a complete request once acknowledged"
  complete.req & complete.ack
==>
begin
  complete.req := false;
  undefine complete.slot;
  undefine complete.status;
end;

-- The dropped word is a bad request header when a header is next, a bad
-- payload or end word inside a frame, and a bad idle word between frames.
rule "framing loss on the request link"
  faults_left > 0 & rx_mode = RX_NORMAL
==>
begin
  faults_left := faults_left - 1;
  if down.count > 0 then down_pop(); end;
  link_down();
end;

rule "framing loss on the completion link"
  faults_left > 0 & host_mode != H_TRAINING
==>
begin
  faults_left := faults_left - 1;
  if up.count > 0 then up_pop(); end;
  link_down();
end;

-- The supervisor resets the receive domain when its clock stops, so the
-- request sides of both handshakes drop and every word in flight is lost.
rule "receive clock stops or receive reset"
  faults_left > 0 & rx_mode != RX_RESET
==>
begin
  faults_left := faults_left - 1;
  while down.count > 0 do down_pop(); end;
  link_down();
  rx_cut_pending := false;
  undefine rx_cut_slot;
  claim.req := false;
  undefine claim.slot;
  undefine claim.id;
  undefine claim.gen;
  complete.req := false;
  undefine complete.slot;
  undefine complete.status;
  rx_mode := RX_RESET;
end;

rule "receiver drops words while in reset"
  rx_mode = RX_RESET & down.count > 0
==>
begin
  down_pop();
end;

rule "receive clock returns"
  rx_mode = RX_RESET &
  (VARIANT = 4 | forall s: Slot do slot[s].state != CLAIMED endforall)
==>
begin
  rx_mode := RX_TRAINING;
end;

-- core

rule "core takes a claim event"
  claim.req & !claim.ack
==>
begin
  if !discard_events | VARIANT = 2 then
    if slot[claim.slot].state != FREE then error "claim of a slot that is not free"; end;
    slot[claim.slot].state := CLAIMED;
    slot[claim.slot].id := claim.id;
    slot[claim.slot].gen := claim.gen;
    accepted := (accepted + 1) % COUNT_MOD;
    next_claim := (claim.slot + 1) % SLOTS;
  end;
  claim.ack := true;
end;

rule "core lowers the claim acknowledge"
  !claim.req & claim.ack
==>
begin
  claim.ack := false;
end;

rule "core takes a complete event"
  complete.req & !complete.ack
==>
begin
  if !discard_events | VARIANT = 2 then
    if slot[complete.slot].state != CLAIMED then error "complete event for a slot that is not claimed"; end;
    slot[complete.slot].state := COMPLETE;
    slot[complete.slot].status := complete.status;
  end;
  complete.ack := true;
end;

rule "core lowers the complete acknowledge"
  !complete.req & complete.ack
==>
begin
  complete.ack := false;
end;

ruleset s: Slot do
  rule "core completes a slot cut by a receive reset"
    VARIANT != 4 & rx_mode = RX_RESET & slot[s].state = CLAIMED
  ==>
  begin
    slot[s].state := COMPLETE;
    slot[s].status := ST_LOST;
  end;
end;

rule "engine starts a page"
  slot[engine_next].state = COMPLETE & !output[engine_next].full
==>
begin
  slot[engine_next].state := COMPRESSING;
end;

-- The output slot is filled in the same step as the input slot is released,
-- so the page is never missing from a resync snapshot.
rule "engine finishes a page"
  VARIANT != 5 & slot[engine_next].state = COMPRESSING & !output[engine_next].full
==>
var s: Slot;
begin
  s := engine_next;
  output[s].full := true;
  output[s].posted := false;
  output[s].id := slot[s].id;
  output[s].gen := slot[s].gen;
  output[s].status := slot[s].status;
  slot[s].state := FREE;
  undefine slot[s].id;
  undefine slot[s].gen;
  undefine slot[s].status;
  credits := (credits + 1) % COUNT_MOD;
  engine_next := (s + 1) % SLOTS;
end;

rule "engine releases the input slot early"
  VARIANT = 5 & slot[engine_next].state = COMPRESSING & !output[engine_next].full
==>
var s: Slot;
begin
  s := engine_next;
  output[s].id := slot[s].id;
  output[s].gen := slot[s].gen;
  output[s].status := slot[s].status;
  slot[s].state := FREE;
  undefine slot[s].id;
  undefine slot[s].gen;
  undefine slot[s].status;
  credits := (credits + 1) % COUNT_MOD;
end;

rule "engine fills the output slot late"
  VARIANT = 5 & slot[engine_next].state = FREE & !output[engine_next].full &
  !isundefined(output[engine_next].id)
==>
begin
  output[engine_next].full := true;
  output[engine_next].posted := false;
  engine_next := (engine_next + 1) % SLOTS;
end;

ruleset s: Slot do
  rule "output unit posts a completion"
    output[s].full & !output[s].posted & queue_count < QUEUE
  ==>
  begin
    queue[queue_count] := s;
    queue_count := queue_count + 1;
    output[s].posted := true;
  end;
end;

rule "credit count crosses to the transmitter"
  tx_credit != credits
==>
begin
  tx_credit := credits;
end;

-- transmitter

-- The snapshot is taken with both slot handshakes idle, so no claim can land
-- after it and add a page the list does not hold.
rule "transmitter sends link-up and the resync frame"
  rx_mode = RX_TRAINED & tx_training & up.count + 2 <= UP_DEPTH & !rx_cut_pending &
  (VARIANT = 1 | handshakes_idle())
==>
var m: Message;
begin
  undefine m;
  m.kind := M_LINKUP;
  m.credit := credits;
  m.accepted := accepted;
  up_push(m);

  undefine m;
  m.kind := M_RESYNC;
  for i: PageId do m.listed[i] := false; end;
  for s: Slot do
    if slot[s].state != FREE then m.listed[slot[s].id] := true; end;
    if output[s].full then m.listed[output[s].id] := true; end;
  end;
  up_push(m);

  tx_training := false;
  tx_credit := credits;
  tx_idle_credit := credits;
  discard_events := false;
  rx_mode := RX_NORMAL;
end;

rule "transmitter sends an idle word with a new credit count"
  !tx_training & tx_idle_credit != tx_credit & up.count < UP_DEPTH
==>
var m: Message;
begin
  undefine m;
  m.kind := M_IDLE;
  m.credit := tx_credit;
  up_push(m);
  tx_idle_credit := tx_credit;
end;

rule "transmitter sends a completion header"
  !tx_training & queue_count > 0 & !tx_header_sent & up.count < UP_DEPTH
==>
var m: Message;
var s: Slot;
begin
  s := queue[0];
  undefine m;
  m.kind := M_CPL_HDR;
  m.id := output[s].id;
  m.gen := output[s].gen;
  m.status := output[s].status;
  up_push(m);
  tx_header_sent := true;
end;

rule "transmitter sends a completion end word and frees the output slot"
  !tx_training & tx_header_sent & up.count < UP_DEPTH
==>
var m: Message;
var s: Slot;
begin
  s := queue[0];
  undefine m;
  m.kind := M_CPL_END;
  m.id := output[s].id;
  m.gen := output[s].gen;
  up_push(m);
  tx_header_sent := false;

  for i: 0..QUEUE-2 do
    if i + 1 < queue_count then queue[i] := queue[i + 1]; end;
  end;
  queue_count := queue_count - 1;
  undefine queue[queue_count];
  output[s].full := false;
  output[s].posted := false;
  undefine output[s].id;
  undefine output[s].gen;
  undefine output[s].status;
end;

-- domain resets

-- Output slots keep their pages and are posted again, because the queue
-- that held them was reset with the transmitter.
rule "transmit reset"
  faults_left > 0
==>
begin
  faults_left := faults_left - 1;
  queue_count := 0;
  undefine queue;
  for s: Slot do
    if output[s].full then output[s].posted := false; end;
  end;
  tx_credit := credits;
  tx_idle_credit := credits;
  link_down();
end;

-- The receive side of slot_sync keeps running, so the core discards slot
-- events from its reset until the next resynchronization.
rule "core reset"
  faults_left > 0
==>
begin
  faults_left := faults_left - 1;
  for s: Slot do
    slot[s].state := FREE;
    undefine slot[s].id;
    undefine slot[s].gen;
    undefine slot[s].status;
    output[s].full := false;
    output[s].posted := false;
    undefine output[s].id;
    undefine output[s].gen;
    undefine output[s].status;
  end;
  queue_count := 0;
  undefine queue;
  next_claim := 0;
  engine_next := 0;
  credits := SLOTS;
  accepted := 0;
  claim.ack := false;
  complete.ack := false;
  discard_events := true;
  tx_credit := credits;
  tx_idle_credit := credits;
  link_down();
end;

-- Every run ends here: the host has sent its pages and had each completed or
-- failed, and the device is empty and idle.
rule "run finished"
  host_pages_left = 0 & host_mode = H_NORMAL &
  (forall i: PageId do !host_outstanding[i] endforall) &
  down.count = 0 & up.count = 0 & rx_mode = RX_NORMAL & !tx_training &
  (forall s: Slot do slot[s].state = FREE & !output[s].full endforall)
==>
begin
end;

startstate
begin
  undefine down;
  down.count := 0;
  undefine up;
  up.count := 0;

  for s: Slot do
    undefine slot[s];
    slot[s].state := FREE;
    undefine output[s];
    output[s].full := false;
    output[s].posted := false;
  end;
  undefine queue;
  queue_count := 0;
  next_claim := 0;
  engine_next := 0;
  credits := SLOTS;
  accepted := 0;
  discard_events := false;
  undefine claim;
  claim.req := false;
  claim.ack := false;
  undefine complete;
  complete.req := false;
  complete.ack := false;

  rx_mode := RX_NORMAL;
  rx_frame := false;
  undefine rx_frame_slot;
  undefine rx_frame_id;
  undefine rx_frame_gen;
  rx_cut_pending := false;
  undefine rx_cut_slot;

  tx_training := false;
  tx_header_sent := false;
  tx_credit := SLOTS;
  tx_idle_credit := SLOTS;

  host_mode := H_NORMAL;
  for i: PageId do
    host_outstanding[i] := false;
    host_gen[i] := false;
    delivered[i] := false;
  end;
  host_credit := SLOTS;
  host_sent := 0;
  host_pages_left := PAGES;
  clear_host_partial();

  faults_left := FAULTS;
end;

-- checks

invariant "free slots match the credits not yet used by accepted headers"
  (credits - accepted + COUNT_MOD) % COUNT_MOD = free_slots();

invariant "a page is in at most one slot"
  forall a: Slot do forall b: Slot do
    (slot[a].state != FREE & output[b].full ->
       slot[a].id != output[b].id | slot[a].gen != output[b].gen) &
    (a != b & slot[a].state != FREE & slot[b].state != FREE -> slot[a].id != slot[b].id) &
    (a != b & output[a].full & output[b].full -> output[a].id != output[b].id)
  endforall endforall;

invariant "every page held by the device is the host's latest use of its identifier"
  forall s: Slot do
    (slot[s].state != FREE -> host_gen[slot[s].id] = slot[s].gen) &
    (output[s].full -> host_gen[output[s].id] = output[s].gen)
  endforall;

invariant "queue entries are distinct posted output slots"
  forall i: 0..QUEUE-1 do
    i < queue_count -> output[queue[i]].full & output[queue[i]].posted &
      forall j: 0..QUEUE-1 do (j < queue_count & j != i) -> queue[j] != queue[i] endforall
  endforall;

invariant "host credits never exceed the slots"
  (host_credit - host_sent + COUNT_MOD) % COUNT_MOD <= SLOTS;

liveness "a finished run stays reachable"
  host_pages_left = 0 & host_mode = H_NORMAL &
  (forall i: PageId do !host_outstanding[i] endforall) &
  down.count = 0 & up.count = 0 & rx_mode = RX_NORMAL & !tx_training;
