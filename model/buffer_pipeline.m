-- SIZES

-- Two VCs of three slots let requests of different VCs meet at every shared
-- port. Packets of one VC follow each other on the crossbar only with more
-- slots than that size allows, so a second run takes one VC of seven slots,
-- where a header lies past the places behind three waiting requests.
-- Two VCs of three slots never fill a queue of R - 1 entries, so a third run
-- shortens it to one entry, with one-word packets only, to reach headers that
-- skip it. A fourth run also lets headers be table requests, which hold the
-- lookup port, so that skipped headers pile up behind it and fill the pool.
--
-- The design keeps four places a VC. A region here holds two packets, or six
-- with one VC, so one place puts the second packet of a VC past them, and the
-- one-VC run keeps two so that a route can land behind the candidate. The
-- full-pool run keeps two, because it needs three skipped headers in places at
-- once. The pool is a quarter of all places, as in the design (8 of 32), but
-- at least one slot, and each lookup source waits behind at most one of the
-- other (fifteen in the design) so that the limit is reached.
const
  ONE_VC: false;
  SHORT_QUEUE: false;
  FULL_POOL: false;
  ONE_WORD: SHORT_QUEUE | FULL_POOL;  -- one-word packets and a queue of one entry
  NUM_VCS: ONE_VC ? 1 : 2;
  REGION: ONE_VC ? 7 : 3;     -- slots of one VC region
  CREDITS: REGION - 1;        -- one slot is kept back for a closing word
  QUEUE_DEPTH: ONE_WORD ? 1 : REGION - 1;
  DECISIONS_IN_FLIGHT: 1;
  PORT_WAITING: 3;            -- routes that arrivals can hold back from the port
  WRITE_BUFFER_DEPTH: QUEUE_DEPTH + DECISIONS_IN_FLIGHT + PORT_WAITING;
  ROUTE_STAGES: 5;            -- a header taken at once has its result in cycle 5
  MAX_WAITING: 3;             -- requests of one VC waiting for a grant
  MAX_GRANTED: 3;             -- granted packets of the port whose tail has not left
  MAX_OWED: 2;                -- skipped lookups under way
  PLACES: (ONE_VC | FULL_POOL) ? 2 : 1;  -- routes kept a VC, the candidate first
  POOL_SLOTS: 1;              -- skipped headers waiting behind the offer
  PASS_LIMIT: 1;              -- lookups of one source that the other waits behind

type
  VcIndex: 0..NUM_VCS - 1;
  VcChoice: 0..NUM_VCS;       -- NUM_VCS stands for no VC
  SlotIndex: 0..NUM_VCS * REGION - 1;
  Position: 0..REGION - 1;
  Fill: 0..REGION;
  Distance: -1..REGION;       -- packets from the next request, -1 once requested
  StageIndex: 1..ROUTE_STAGES;
  PoolIndex: 0..POOL_SLOTS - 1;

  -- HEAD opens a two-word packet, SINGLE is a one-word packet
  Kind: enum { HEAD, SINGLE, BODY };

  Word: record
    vc: VcIndex;
    kind: Kind;
    slot: SlotIndex;
    queued: boolean;          -- header taken by the route queue
  end;

  Decision: record
    slot: SlotIndex;
    skipped: boolean;         -- taken from the lookup pool
  end;

  BufferEntry: record
    slot: SlotIndex;
    routed: boolean;
    dropped: boolean;         -- the look-ahead kept its entry, so it is never written
  end;

  SidebandEntry: record
    written: boolean;         -- holds the entry of the word now in the slot
    routed: boolean;
    dropped: boolean;         -- its write was dropped at a look-ahead keep
  end;

  -- what the data memory holds, kept for the checks only, and the place of a header
  DataEntry: record
    kind: Kind;               -- from the allocation in cycle 0
    present: boolean;         -- written in cycle 3
    decided: boolean;
    requested: boolean;
    placed: boolean;          -- its VC keeps a place for it
    place_routed: boolean;
    skipped: boolean;         -- a header that skipped the route queue
  end;

  PrefetchState: enum { EMPTY, LOADING, HOLDING };

  State: record
    -- ARRIVAL PIPELINE, CYCLES 1 TO 3
    stage_valid: array [1..3] of boolean;
    stage: array [1..3] of Word;
    upstream_open: array [VcIndex] of boolean;

    -- ROUTE UNIT
    queue_count: 0..QUEUE_DEPTH;
    queue: array [0..QUEUE_DEPTH - 1] of SlotIndex;
    decision_valid: array [StageIndex] of boolean;
    decision: array [StageIndex] of Decision;
    queue_passed: 0..PASS_LIMIT;              -- skipped issues while the queue head waited
    offer_passed: 0..PASS_LIMIT;              -- queue issues while the offer waited

    -- LOOKUP POOL
    pool_filled: array [PoolIndex] of boolean;
    pool: array [PoolIndex] of SlotIndex;
    last_offered: PoolIndex;                  -- slots as near take turns from the next one
    pool_turn: boolean;                       -- the last free slot is kept for pool_turn_vc
    pool_turn_vc: VcIndex;                    -- kept when idle, the next turn starts after it
    offer_valid: boolean;
    offer_taken: boolean;                     -- registered acknowledge of the issue
    offer: SlotIndex;
    owed_count: 0..MAX_OWED;
    owed: array [0..MAX_OWED - 1] of SlotIndex; -- lookups under way, oldest first

    -- SIDEBAND AND DATA MEMORIES
    write_count: 0..WRITE_BUFFER_DEPTH;
    write_buffer: array [0..WRITE_BUFFER_DEPTH - 1] of BufferEntry;
    sideband: array [SlotIndex] of SidebandEntry;
    data: array [SlotIndex] of DataEntry;

    -- VC REGIONS, offsets count from the head slot
    head: array [VcIndex] of Position;
    allocated: array [VcIndex] of Fill;       -- arrived and not left
    written: array [VcIndex] of Fill;         -- in the data memory
    looked: array [VcIndex] of Fill;          -- sideband entries read ahead and kept
    paused: array [VcIndex] of boolean;       -- look-ahead waits to read a header again
    lookup_wait: array [VcIndex] of boolean;  -- and the wait ends at the VC's pool turn
    next_request: array [VcIndex] of Fill;    -- oldest unrequested header
    waiting: array [VcIndex] of 0..MAX_WAITING;
    prefetch: array [VcIndex] of PrefetchState;

    -- ALLOCATOR AND OUTPUT
    granted_count: 0..MAX_GRANTED;
    granted: array [0..MAX_GRANTED - 1] of VcIndex;
    started: boolean;                         -- oldest granted packet has begun
    granted_new: boolean;                     -- and was granted last cycle with no other held
    stream_valid: boolean;                    -- data read last cycle leaves now
    stream_vc: VcIndex;
    stream_slot: SlotIndex;

    -- every arbiter gives first pick to this VC, which moves on each cycle
    turn: VcIndex;
  end;

var s: State;

-- HELPERS

function slot_at(vc: VcIndex; head: Position; offset: Fill): SlotIndex;
begin
  return vc * REGION + (head + offset) % REGION;
end;

function vc_of(slot: SlotIndex): VcIndex;
begin
  return slot / REGION;
end;

function next_vc(vc: VcIndex): VcIndex;
begin
  return (vc + 1) % NUM_VCS;
end;

function packet_length(kind: Kind): 1..2;
begin
  if kind = HEAD then
    return 2;
  end;
  return 1;
end;

-- packets between a header and its VC's next request
function distance(slot: SlotIndex): Distance;
var vc: VcIndex;
var offset: Position;
var count: Distance;
begin
  vc := vc_of(slot);
  offset := (slot % REGION + REGION - s.head[vc]) % REGION;
  assert offset < s.allocated[vc] "distance of a free slot";
  if offset < s.next_request[vc] then
    return -1;
  end;
  count := 0;
  for i: 0..REGION - 1 do
    if i >= s.next_request[vc] & i < offset then
      if s.data[slot_at(vc, s.head[vc], i)].kind != BODY then
        count := count + 1;
      end;
    end;
  end;
  return count;
end;

-- a skipped header of the VC still waits for its route
function skipping(vc: VcIndex): boolean;
var slot: SlotIndex;
begin
  for i: 0..REGION - 1 do
    if i < s.allocated[vc] then
      slot := slot_at(vc, s.head[vc], i);
      if s.data[slot].skipped & !s.data[slot].decided then
        return true;
      end;
    end;
  end;
  return false;
end;

-- the route queue holds a header of the VC
function queue_holds(vc: VcIndex): boolean;
begin
  for i: 0..QUEUE_DEPTH - 1 do
    if i < s.queue_count then
      if vc_of(s.queue[i]) = vc then
        return true;
      end;
    end;
  end;
  return false;
end;

-- a write-buffer entry that the look-ahead can still take
function live_entry(slot: SlotIndex): boolean;
begin
  for i: 0..WRITE_BUFFER_DEPTH - 1 do
    if i < s.write_count then
      if s.write_buffer[i].slot = slot & !s.write_buffer[i].dropped then
        return true;
      end;
    end;
  end;
  return false;
end;

function entry_routed(slot: SlotIndex): boolean;
begin
  for i: 0..WRITE_BUFFER_DEPTH - 1 do
    if i < s.write_count then
      if s.write_buffer[i].slot = slot & !s.write_buffer[i].dropped then
        return s.write_buffer[i].routed;
      end;
    end;
  end;
  error "no live write-buffer entry";
end;

-- the look-ahead's next read is a skipped header's entry in the memory
function skipped_read_next(): boolean;
var candidate: VcIndex;
var slot: SlotIndex;
begin
  candidate := s.turn;
  for i: VcIndex do
    if !s.paused[candidate] & s.looked[candidate] < s.written[candidate] then
      slot := slot_at(candidate, s.head[candidate], s.looked[candidate]);
      return s.data[slot].kind != BODY & !live_entry(slot) & !s.sideband[slot].routed;
    end;
    candidate := next_vc(candidate);
  end;
  return false;
end;

-- ONE CORE CYCLE

procedure clock(arrival_vc: VcChoice; arrival_kind: Kind; table_access: boolean; read_held: boolean;
                grant_vc: VcChoice);
var n: State;
var departing: boolean;
var leave_vc: VcIndex;
var leave_slot: SlotIndex;
var leave_kind: Kind;
var from_prefetch: boolean;
var want_stream: boolean;
var stream_vc: VcIndex;
var stream_offset: 0..1;
var port_busy: boolean;
var taken: boolean;
var candidate: VcIndex;
var slot: SlotIndex;
var word: Word;
var result_slot: SlotIndex;
var result_vc: VcIndex;
var result_distance: Distance;
var result_offset: Position;
var fast: boolean;
var landed: boolean;
var found: boolean;
var paired: 0..WRITE_BUFFER_DEPTH - 1;
var issue_allowed: boolean;
var issued: boolean;
var take_offer: boolean;
var queue_first: boolean;
var offer_first: boolean;
var offer_distance: Distance;
var queue_distance: Distance;
var free_slots: 0..POOL_SLOTS;
var room: boolean;
var fits: boolean;
var turn_start: boolean;
var turn_over: boolean;
var turn_vc: VcIndex;
var pool_waiting: boolean;
var nearest: PoolIndex;
var nearest_distance: Distance;
var nearest_found: boolean;
var pool_slot: PoolIndex;
var free_slot: PoolIndex;
var lookup_push: boolean;
var push_slot: SlotIndex;
var from_buffer: boolean;
var routed: boolean;
var skipped: boolean;
var keep: boolean;
var fill: boolean;
var refused: boolean;
var hold_vc: VcChoice;
var header_distance: Distance;
var dropped: boolean;
var request_vc: VcChoice;
var resume: boolean;
var seen_tail_early: boolean;
var seen_route_dropped: boolean;
var seen_past_places: boolean;
var seen_dropped_leaves: boolean;
var seen_port_held: boolean;
var seen_unkept_written: boolean;
var seen_offer_ahead: boolean;
var seen_kept_buffer: boolean;
var seen_kept_unrouted: boolean;
var seen_unkept_buffer: boolean;
var seen_landing: boolean;
var seen_sticky_skip: boolean;
var seen_late_wait: boolean;
var seen_slot_kept: boolean;
var seen_turn_push: boolean;
var seen_refused_candidate: boolean;
var seen_turn_refused: boolean;
begin
  n := s;
  seen_tail_early := false;
  seen_route_dropped := false;
  seen_past_places := false;
  seen_dropped_leaves := false;
  seen_port_held := false;
  seen_unkept_written := false;
  seen_offer_ahead := false;
  seen_kept_buffer := false;
  seen_kept_unrouted := false;
  seen_unkept_buffer := false;
  seen_landing := false;
  seen_sticky_skip := false;
  seen_late_wait := false;
  seen_slot_kept := false;
  seen_turn_push := false;
  seen_refused_candidate := false;
  seen_turn_refused := false;

  -- DEPARTURE

  departing := false;
  from_prefetch := false;
  if s.granted_count > 0 then
    if s.stream_valid then
      assert s.stream_vc = s.granted[0] "streamed word of a VC that holds no grant";
      departing := true;
      leave_vc := s.stream_vc;
    elsif !s.started then
      -- a packet granted too late to count as granted in advance waits one
      -- cycle while its second word is buffered and its entry not kept
      leave_vc := s.granted[0];
      seen_late_wait := s.granted_new & s.data[slot_at(leave_vc, s.head[leave_vc], 0)].kind = HEAD
                        & s.looked[leave_vc] = 1 & s.written[leave_vc] > 1;
      if s.prefetch[leave_vc] = HOLDING & s.looked[leave_vc] > 0 & !seen_late_wait then
        departing := true;
        from_prefetch := true;
      end;
    end;
  else
    assert !s.stream_valid "streamed word with no grant";
  end;

  if departing then
    leave_slot := slot_at(leave_vc, s.head[leave_vc], 0);
    assert s.written[leave_vc] > 0 & s.data[leave_slot].present "word left before it was written";
    assert s.looked[leave_vc] > 0 "word left before the look-ahead kept its sideband entry";
    assert !live_entry(leave_slot) "word left while its entry waits in the write buffer";
    if !from_prefetch then
      assert s.stream_slot = leave_slot "stream read a slot other than the head";
      assert s.prefetch[leave_vc] = EMPTY "prefetch register kept a copy of a streamed word";
    end;
    leave_kind := s.data[leave_slot].kind;

    -- packets never interleave on the crossbar
    if s.started then
      assert leave_kind = BODY "header left inside an open packet";
    else
      assert leave_kind != BODY "body word left with no open packet";
      assert s.data[leave_slot].requested & s.data[leave_slot].decided "packet left unrequested";
    end;

    n.started := leave_kind = HEAD;
    if leave_kind != HEAD then
      for i: 0..MAX_GRANTED - 2 do
        if i + 1 < s.granted_count then
          n.granted[i] := s.granted[i + 1];
        end;
      end;
      n.granted_count := s.granted_count - 1;
      undefine n.granted[n.granted_count];
    end;

    undefine n.data[leave_slot].kind;
    n.data[leave_slot].present := false;
    n.data[leave_slot].decided := false;
    n.data[leave_slot].requested := false;
    n.data[leave_slot].placed := false;
    n.data[leave_slot].place_routed := false;
    n.data[leave_slot].skipped := false;
    n.sideband[leave_slot].written := false;
    undefine n.sideband[leave_slot].routed;
    n.sideband[leave_slot].dropped := false;

    if leave_kind != HEAD & s.granted_count > 1 then
      if s.granted[1] = leave_vc then
        slot := slot_at(leave_vc, s.head[leave_vc], 1);
      else
        slot := slot_at(s.granted[1], s.head[s.granted[1]], 0);
      end;
      seen_tail_early := live_entry(slot) | s.sideband[slot].dropped;
    end;

    n.head[leave_vc] := (s.head[leave_vc] + 1) % REGION;
    n.allocated[leave_vc] := s.allocated[leave_vc] - 1;
    n.written[leave_vc] := s.written[leave_vc] - 1;
    if from_prefetch then
      n.prefetch[leave_vc] := EMPTY;
    end;
  end;

  -- GRANT

  n.granted_new := grant_vc != NUM_VCS & n.granted_count = 0;
  if grant_vc != NUM_VCS then
    n.waiting[grant_vc] := s.waiting[grant_vc] - 1;
    assert n.granted_count < MAX_GRANTED "more grants held than allowed";
    n.granted[n.granted_count] := grant_vc;
    n.granted_count := n.granted_count + 1;
  end;

  -- DATA READ PORT

  -- the stream of the granted packet comes first, then one prefetch refill

  want_stream := false;
  if departing then
    if leave_kind = HEAD then
      want_stream := true;
      stream_vc := leave_vc;
      stream_offset := 1;
    elsif s.granted_count > 1 then
      if s.granted[1] = leave_vc then
        want_stream := true;
        stream_vc := leave_vc;
        stream_offset := 1;
      end;
    end;
  elsif s.started then
    want_stream := true;
    stream_vc := s.granted[0];
    stream_offset := 0;
  end;

  n.stream_valid := false;
  undefine n.stream_vc;
  undefine n.stream_slot;
  if want_stream then
    -- count and tail must be known from the look-ahead before a word streams
    if s.written[stream_vc] > stream_offset & s.looked[stream_vc] > stream_offset then
      n.stream_valid := true;
      n.stream_vc := stream_vc;
      n.stream_slot := slot_at(stream_vc, s.head[stream_vc], stream_offset);
    end;
  end;

  for vc: VcIndex do
    if s.prefetch[vc] = LOADING then
      n.prefetch[vc] := HOLDING;
    end;
  end;

  if !n.stream_valid then
    taken := false;
    candidate := s.turn;
    for i: VcIndex do
      if !taken
         & s.prefetch[candidate] = EMPTY
         & s.written[candidate] > 0
         & !(departing & leave_vc = candidate)
         & !(s.started & s.granted[0] = candidate) then
        taken := true;
        n.prefetch[candidate] := LOADING;
      end;
      candidate := next_vc(candidate);
    end;
  end;

  -- CYCLE 3 WRITES

  -- a skipped header's entry is written now with its decision fields and no
  -- route, and a queued header's entry joins the write buffer without one

  port_busy := false;
  if s.stage_valid[3] then
    word := s.stage[3];
    assert word.slot = slot_at(word.vc, s.head[word.vc], s.written[word.vc]) "word written out of order";
    assert !s.data[word.slot].present "slot overwritten";
    n.data[word.slot].present := true;
    n.written[word.vc] := n.written[word.vc] + 1;

    if !word.queued then
      assert !s.sideband[word.slot].written "sideband entry written twice";
      port_busy := true;
      n.sideband[word.slot].written := true;
      n.sideband[word.slot].routed := false;
    end;

    -- an empty VC loads its first word straight from the write data
    if s.written[word.vc] = 0
       & s.prefetch[word.vc] = EMPTY
       & !(s.started & s.granted[0] = word.vc) then
      n.prefetch[word.vc] := HOLDING;
    end;
  end;

  -- CYCLE 5 ROUTE RESULT

  -- A queue result pairs with the oldest write-buffer entry still waiting for
  -- its route and a skipped result with the oldest lookup under way. The result
  -- for the candidate is requested at once, one for a later place waits there,
  -- and one further on reaches the requests only through the sideband.

  fast := false;
  landed := false;
  if s.decision_valid[ROUTE_STAGES] then
    if s.decision[ROUTE_STAGES].skipped then
      assert s.owed_count > 0 "skipped result with no lookup under way";
      result_slot := s.owed[0];
      assert result_slot = s.decision[ROUTE_STAGES].slot
        "skipped result does not match the oldest lookup under way";
      for i: 0..MAX_OWED - 1 do
        if i + 1 < s.owed_count then
          n.owed[i] := s.owed[i + 1];
        end;
      end;
      n.owed_count := s.owed_count - 1;
      undefine n.owed[n.owed_count];
    else
      found := false;
      for i: 0..WRITE_BUFFER_DEPTH - 1 do
        if !found & i < s.write_count then
          if !s.write_buffer[i].routed then
            found := true;
            paired := i;
          end;
        end;
      end;
      assert found "queue result with no header waiting in the write buffer";
      result_slot := s.write_buffer[paired].slot;
      assert result_slot = s.decision[ROUTE_STAGES].slot "queue result paired with another header";
      n.write_buffer[paired].routed := true;
      seen_route_dropped := s.write_buffer[paired].dropped & paired = 0;
    end;

    result_vc := vc_of(result_slot);
    assert s.data[result_slot].present & s.data[result_slot].kind != BODY "route for a slot that holds no header";
    assert !s.data[result_slot].decided "header decided twice";
    n.data[result_slot].decided := true;

    -- the packets of a VC are decided in arrival order
    result_offset := (result_slot % REGION + REGION - s.head[result_vc]) % REGION;
    for i: 0..REGION - 1 do
      if i < result_offset then
        slot := slot_at(result_vc, s.head[result_vc], i);
        assert s.data[slot].kind = BODY | s.data[slot].decided "route result ahead of an older header of its VC";
      end;
    end;
    result_distance := distance(result_slot);
    assert result_distance >= 0 "route result for a packet already requested";
    if s.decision[ROUTE_STAGES].skipped then
      assert result_distance < PLACES & s.data[result_slot].placed & !s.data[result_slot].place_routed
        "skipped result with no place waiting for it";
    end;

    if result_distance < PLACES then
      assert !(s.data[result_slot].placed & s.data[result_slot].place_routed) "route result over a routed place";
      fast := result_distance = 0 & s.waiting[result_vc] < MAX_WAITING;
      if !fast then
        landed := true;
        n.data[result_slot].placed := true;
        n.data[result_slot].place_routed := true;
      end;
    else
      seen_past_places := true;
    end;
  end;

  -- WRITE BUFFER DRAIN

  -- A dropped entry with its route leaves unwritten and needs no port. It must
  -- stay until its route has come, or the next result would pair with the
  -- entry behind it. Otherwise the oldest entry with its route is written in a
  -- cycle without an arrival write, including a route that comes this cycle.

  if n.write_count > 0 then
    taken := false;
    if s.write_buffer[0].dropped then
      if s.write_buffer[0].routed then
        taken := true;
        seen_dropped_leaves := true;
      end;
    elsif n.write_buffer[0].routed then
      seen_port_held := port_busy;
      if !port_busy then
        taken := true;
        slot := n.write_buffer[0].slot;
        assert n.data[slot].present "route entry written after its header left";
        assert !s.sideband[slot].written "sideband entry written twice";
        n.sideband[slot].written := true;
        n.sideband[slot].routed := true;
        seen_unkept_written := s.paused[vc_of(slot)]
          & slot_at(vc_of(slot), s.head[vc_of(slot)], s.looked[vc_of(slot)]) = slot;
      end;
    end;
    if taken then
      for i: 0..WRITE_BUFFER_DEPTH - 1 do
        if i + 1 < n.write_count then
          n.write_buffer[i] := n.write_buffer[i + 1];
        end;
      end;
      n.write_count := n.write_count - 1;
      undefine n.write_buffer[n.write_count];
    end;
  end;

  if s.stage_valid[3] then
    if s.stage[3].queued then
      assert n.write_count < WRITE_BUFFER_DEPTH "sideband write buffer overflow";
      n.write_buffer[n.write_count].slot := s.stage[3].slot;
      n.write_buffer[n.write_count].routed := false;
      n.write_buffer[n.write_count].dropped := false;
      n.write_count := n.write_count + 1;
    end;
  end;

  -- ROUTE UNIT ISSUE

  -- One lookup every two cycles, from the queue head or the pool's offer,
  -- whichever is nearer to its VC's next request, the queue on a tie. Either
  -- side waits behind at most PASS_LIMIT lookups of the other. The offer waits
  -- while the queue holds a header of its VC. The offer is acknowledged from a
  -- register in the next cycle, when no issue is allowed.

  for i: 2..ROUTE_STAGES do
    n.decision_valid[i] := s.decision_valid[i - 1];
    if s.decision_valid[i - 1] then
      n.decision[i] := s.decision[i - 1];
    else
      undefine n.decision[i];
    end;
  end;
  n.decision_valid[1] := false;
  undefine n.decision[1];

  issue_allowed := !s.decision_valid[1] & !table_access;
  issued := false;
  n.offer_taken := false;
  take_offer := false;
  queue_first := s.queue_passed = PASS_LIMIT;
  offer_first := s.offer_passed = PASS_LIMIT;
  assert !(queue_first & offer_first) "both lookup sources at their limit";
  if s.offer_valid then
    offer_distance := distance(s.offer);
    if queue_holds(vc_of(s.offer)) then
      take_offer := false;
    elsif s.queue_count = 0 then
      take_offer := true;
    else
      queue_distance := distance(s.queue[0]);
      take_offer := offer_distance < queue_distance & !queue_first | offer_first;
    end;
  end;

  if issue_allowed & take_offer then
    assert !s.offer_taken "skipped lookup issued twice";
    issued := true;
    n.decision_valid[1] := true;
    n.decision[1].slot := s.offer;
    n.decision[1].skipped := true;
    n.offer_taken := true;
    n.offer_passed := 0;
    if s.queue_count > 0 then
      n.queue_passed := s.queue_passed + 1;
      seen_offer_ahead := offer_distance < queue_distance;
    end;
  elsif issue_allowed & s.queue_count > 0 then
    issued := true;
    n.decision_valid[1] := true;
    n.decision[1].slot := s.queue[0];
    n.decision[1].skipped := false;
    for i: 0..QUEUE_DEPTH - 1 do
      if i + 1 < s.queue_count then
        n.queue[i] := s.queue[i + 1];
      end;
    end;
    n.queue_count := s.queue_count - 1;
    undefine n.queue[n.queue_count];
    n.queue_passed := 0;
    if s.offer_valid then
      n.offer_passed := s.offer_passed + 1;
    end;
  end;

  -- CYCLE 0 ARRIVAL

  for i: 2..3 do
    n.stage_valid[i] := s.stage_valid[i - 1];
    if s.stage_valid[i - 1] then
      n.stage[i] := s.stage[i - 1];
    else
      undefine n.stage[i];
    end;
  end;

  if arrival_vc = NUM_VCS then
    n.stage_valid[1] := false;
    undefine n.stage[1];
  else
    word.vc := arrival_vc;
    word.kind := arrival_kind;
    word.slot := slot_at(arrival_vc, s.head[arrival_vc], s.allocated[arrival_vc]);
    -- rq_full is registered, and a pop in the same cycle does not clear it. A
    -- header also skips while a skipped header of its VC waits for its route.
    word.queued := arrival_kind != BODY & s.queue_count < QUEUE_DEPTH & !skipping(arrival_vc);
    assert !ONE_VC | arrival_kind = BODY | word.queued "header of the only VC skipped the route queue";
    n.stage_valid[1] := true;
    n.stage[1] := word;
    n.allocated[arrival_vc] := n.allocated[arrival_vc] + 1;
    n.data[word.slot].kind := arrival_kind;
    n.data[word.slot].skipped := arrival_kind != BODY & !word.queued;
    seen_sticky_skip := arrival_kind != BODY & !word.queued & s.queue_count < QUEUE_DEPTH;
    n.upstream_open[arrival_vc] := arrival_kind = HEAD;

    if word.queued then
      -- an empty queue and an idle unit take the header at once
      if issue_allowed & !issued & s.queue_count = 0 then
        n.decision_valid[1] := true;
        n.decision[1].slot := word.slot;
        n.decision[1].skipped := false;
      else
        n.queue[n.queue_count] := word.slot;
        n.queue_count := n.queue_count + 1;
      end;
    end;
  end;

  -- LOOK-AHEAD

  -- One sideband read a cycle, on a VC that is not waiting. A header within the
  -- places is kept: a skipped one goes into the pool, or is read again at its
  -- VC's pool turn if the pool has no slot for it, and a queued one whose route
  -- has not come waits in its place for the result. A header past the places
  -- is read again after its VC's next request, so its write must stay in the
  -- buffer. A kept entry taken from the buffer has its write dropped.

  free_slots := 0;
  for i: PoolIndex do
    if !s.pool_filled[i] then
      free_slots := free_slots + 1;
    end;
  end;
  room := free_slots > 0;
  lookup_push := false;
  refused := false;
  hold_vc := NUM_VCS;
  turn_over := false;

  taken := false;
  candidate := s.turn;
  for i: VcIndex do
    if !taken & !read_held & !s.paused[candidate] & s.looked[candidate] < s.written[candidate] then
      taken := true;
      slot := slot_at(candidate, s.head[candidate], s.looked[candidate]);
      from_buffer := live_entry(slot);
      if from_buffer then
        assert s.data[slot].present & s.data[slot].kind != BODY
          "write buffer holds an entry for a slot without its queued header";
        routed := entry_routed(slot);
        assert !routed | s.data[slot].decided "write buffer holds a route for an undecided header";
      else
        assert !s.sideband[slot].dropped "look-ahead read a sideband entry whose write was dropped";
        assert s.sideband[slot].written "look-ahead read a stale sideband entry";
        routed := s.sideband[slot].routed;
      end;
      skipped := s.data[slot].kind != BODY & !from_buffer & !routed;

      -- while a turn is under way only its VC may take the last free slot
      fits := room & (free_slots > 1 | !s.pool_turn | s.pool_turn_vc = candidate);

      keep := true;
      fill := false;
      if s.data[slot].kind != BODY then
        turn_over := s.pool_turn & s.pool_turn_vc = candidate;
        header_distance := distance(slot);
        if header_distance >= PLACES then
          keep := false;
        elsif header_distance >= 0 & !s.data[slot].placed then
          if skipped & !fits then
            keep := false;
            refused := true;
            seen_slot_kept := room;
            seen_refused_candidate := header_distance = 0;
            seen_turn_refused := s.pool_turn & s.pool_turn_vc = candidate;
          else
            fill := true;
            if skipped then
              lookup_push := true;
              push_slot := slot;
              seen_turn_push := s.pool_turn & s.pool_turn_vc = candidate & free_slots = 1
                & exists vc: VcIndex do vc != candidate & s.lookup_wait[vc] end;
            end;
          end;
        end;
      end;

      if keep then
        n.looked[candidate] := s.looked[candidate] + 1;
        if fill then
          n.data[slot].placed := true;
          n.data[slot].place_routed := n.data[slot].place_routed | routed;
        end;
        seen_kept_buffer := from_buffer;
        seen_kept_unrouted := from_buffer & !routed;

        -- drop the write of a kept entry unless the port wrote it this cycle
        if from_buffer then
          dropped := false;
          for j: 0..WRITE_BUFFER_DEPTH - 1 do
            if !dropped & j < n.write_count then
              if n.write_buffer[j].slot = slot & !n.write_buffer[j].dropped then
                dropped := true;
                n.write_buffer[j].dropped := true;
                n.sideband[slot].dropped := true;
              end;
            end;
          end;
        end;
      else
        hold_vc := candidate;
        seen_unkept_buffer := from_buffer;
      end;
    end;
    candidate := next_vc(candidate);
  end;

  -- LOOKUP POOL

  -- The offer is held until it is taken and then joins the lookups under way.
  -- The next offer is the pool's header nearest to its VC's next request, and
  -- slots as near take turns from the one after the slot offered last.

  if s.offer_valid & s.offer_taken then
    assert n.owed_count < MAX_OWED "more skipped lookups under way than allowed";
    n.owed[n.owed_count] := s.offer;
    n.owed_count := n.owed_count + 1;
  end;

  pool_waiting := exists i: PoolIndex do s.pool_filled[i] end;
  if !s.offer_valid | s.offer_taken then
    if pool_waiting then
      nearest_distance := REGION;
      for i: PoolIndex do
        if s.pool_filled[i] then
          if distance(s.pool[i]) < nearest_distance then
            nearest_distance := distance(s.pool[i]);
          end;
        end;
      end;
      nearest_found := false;
      for i: 1..POOL_SLOTS do
        pool_slot := (s.last_offered + i) % POOL_SLOTS;
        if !nearest_found & s.pool_filled[pool_slot] then
          if distance(s.pool[pool_slot]) = nearest_distance then
            nearest_found := true;
            nearest := pool_slot;
          end;
        end;
      end;
      n.last_offered := nearest;
      n.offer_valid := true;
      n.offer := s.pool[nearest];
      n.pool_filled[nearest] := false;
      undefine n.pool[nearest];
    elsif lookup_push then
      n.offer_valid := true;
      n.offer := push_slot;
      lookup_push := false;
    else
      n.offer_valid := false;
      undefine n.offer;
    end;
  end;

  if lookup_push then
    for i: PoolIndex do
      if !s.pool_filled[POOL_SLOTS - 1 - i] then
        free_slot := POOL_SLOTS - 1 - i;
      end;
    end;
    assert room "push into a full lookup pool";
    n.pool_filled[free_slot] := true;
    n.pool[free_slot] := push_slot;
  end;

  -- REQUESTS

  -- one a cycle, the result for a candidate first, then a candidate whose
  -- place holds its route; the places move down by one at a request

  request_vc := NUM_VCS;
  if fast then
    request_vc := result_vc;
  else
    candidate := s.turn;
    for i: VcIndex do
      if request_vc = NUM_VCS & s.waiting[candidate] < MAX_WAITING
         & s.next_request[candidate] < s.allocated[candidate] then
        slot := slot_at(candidate, s.head[candidate], s.next_request[candidate]);
        if s.data[slot].placed & s.data[slot].place_routed then
          request_vc := candidate;
        end;
      end;
      candidate := next_vc(candidate);
    end;
  end;

  if request_vc != NUM_VCS then
    slot := slot_at(request_vc, s.head[request_vc], s.next_request[request_vc]);
    assert s.data[slot].present & s.data[slot].kind != BODY "request pointer off a header";
    assert n.data[slot].decided "header requested before it was routed";
    n.data[slot].requested := true;
    n.waiting[request_vc] := n.waiting[request_vc] + 1;
    n.next_request[request_vc] := s.next_request[request_vc] + packet_length(s.data[slot].kind);
    seen_landing := landed & result_vc = request_vc;
  end;

  -- POOL TURNS

  -- With no turn under way and room in the pool, the next waiting VC after the
  -- last turn's gets a turn and reads again. The turn ends when a header entry
  -- of its VC returns, kept or not.

  turn_start := false;
  if !s.pool_turn & room then
    candidate := s.pool_turn_vc;
    for i: VcIndex do
      candidate := next_vc(candidate);
      if !turn_start & s.lookup_wait[candidate] then
        turn_start := true;
        turn_vc := candidate;
      end;
    end;
  end;

  -- A turn here goes to a VC paused on its refused header, so the design's
  -- lapse after 64 cycles is left out. The turn lasts while the look-ahead
  -- holds the read of that header.
  assert !turn_start | s.paused[turn_vc] "pool turn for a VC that reads on";

  if turn_start then
    n.pool_turn := true;
    n.pool_turn_vc := turn_vc;
  elsif turn_over then
    n.pool_turn := false;
  end;

  -- A wait ends at the VC's next request, and a wait for the pool also at its
  -- turn. A resume in the cycle of a refusal lets the VC read on, so it clears
  -- the lookup wait as it clears the pause.

  for vc: VcIndex do
    resume := request_vc = vc | turn_start & turn_vc = vc;
    n.paused[vc] := !resume & (hold_vc = vc | s.paused[vc]);
    n.lookup_wait[vc] := !resume & (refused & hold_vc = vc | s.lookup_wait[vc]);
  end;

  if departing then
    n.looked[leave_vc] := n.looked[leave_vc] - 1;
    assert n.next_request[leave_vc] > 0 "word left ahead of its request";
    n.next_request[leave_vc] := n.next_request[leave_vc] - 1;
  end;

  n.turn := next_vc(s.turn);
  s := n;

  -- COLLISIONS OF THIS CYCLE

  -- each cover holds trivially in the runs that need not reach it

  cover "entry taken from the write buffer and kept" seen_kept_buffer;
  cover "entry taken from the write buffer and not kept" FULL_POOL | seen_unkept_buffer;
  cover "entry read and not kept is written to memory" !ONE_VC | seen_unkept_written;
  cover "queued header kept before its route came" seen_kept_unrouted;
  cover "route came for a dropped write at the head of the buffer" seen_route_dropped;
  cover "dropped write leaves the buffer unwritten" seen_dropped_leaves;
  cover "route held in the write buffer by an arrival write" ONE_VC | ONE_WORD | seen_port_held;
  cover "tail leaves while the next granted header's route has not reached the memory" seen_tail_early;
  cover "queue result past the places written to the sideband only" !ONE_VC | seen_past_places;
  cover "route result landed in a place as its VC sent a request" !ONE_VC | seen_landing;
  cover "skipped header read again while the lookup pool is full" !FULL_POOL | refused & !room;
  cover "skipped header refused by the slot kept for another VC's pool turn" !FULL_POOL | seen_slot_kept;
  cover "pool turn's VC takes its kept slot while another VC waits" !FULL_POOL | seen_turn_push;
  cover "skipped header refused in the cycle of its VC's request" !FULL_POOL | refused & request_vc = hold_vc;
  cover "skipped header refused as its VC's candidate" !FULL_POOL | seen_refused_candidate;
  cover "pool turn's VC refused again" !FULL_POOL | seen_turn_refused;
  cover "skipped lookup issued ahead of a farther queue head" !ONE_WORD | seen_offer_ahead;
  cover "header skipped a queue with room behind a skipped header of its VC" !ONE_WORD | seen_sticky_skip;
  cover "packet granted late waits for its second entry" ONE_WORD | seen_late_wait;
end;

-- START

startstate "empty buffer"
begin
  undefine s;
  for i: 1..3 do
    s.stage_valid[i] := false;
  end;
  s.queue_count := 0;
  for i: StageIndex do
    s.decision_valid[i] := false;
  end;
  s.queue_passed := 0;
  s.offer_passed := 0;
  for i: PoolIndex do
    s.pool_filled[i] := false;
  end;
  s.last_offered := POOL_SLOTS - 1;
  s.pool_turn := false;
  s.pool_turn_vc := NUM_VCS - 1;
  s.offer_valid := false;
  s.offer_taken := false;
  s.owed_count := 0;
  s.write_count := 0;
  for slot: SlotIndex do
    s.sideband[slot].written := false;
    s.sideband[slot].dropped := false;
    s.data[slot].present := false;
    s.data[slot].decided := false;
    s.data[slot].requested := false;
    s.data[slot].placed := false;
    s.data[slot].place_routed := false;
    s.data[slot].skipped := false;
  end;
  for vc: VcIndex do
    s.upstream_open[vc] := false;
    s.head[vc] := 0;
    s.allocated[vc] := 0;
    s.written[vc] := 0;
    s.looked[vc] := 0;
    s.paused[vc] := false;
    s.lookup_wait[vc] := false;
    s.next_request[vc] := 0;
    s.waiting[vc] := 0;
    s.prefetch[vc] := EMPTY;
  end;
  s.granted_count := 0;
  s.started := false;
  s.granted_new := false;
  s.stream_valid := false;
  s.turn := 0;
end;

-- CYCLE WITH ITS INPUTS

-- The upstream sends a word only on a credit, and the allocator grants only a
-- waiting request while fewer than three of this port's packets are granted.
-- The grant input stands for the output of the grant register, and the
-- allocator may grant in any later cycle, so every delay after the request or
-- after the tail that freed a place is explored, three cycles included. In the
-- full-pool run a header may be a table request, whose table access takes the
-- lookup port in the header's cycle 0, so no lookup starts in that cycle.
--
-- The look-ahead may also hold the read of a skipped header's entry, for any
-- number of cycles, as the design's read priorities can under load. Without
-- that no refusal falls in the cycle of its VC's own request. Other reads are
-- never held, because the state count then grows too far.
ruleset arrival_vc: VcChoice; arrival_kind: Kind; table_access: boolean; read_held: boolean; grant_vc: VcChoice do
  rule "cycle"
    (arrival_vc = NUM_VCS -> arrival_kind = HEAD & !table_access)
    & (arrival_kind = BODY | !FULL_POOL -> !table_access)
    & (read_held -> skipped_read_next())
    & (arrival_vc != NUM_VCS ->
         s.allocated[arrival_vc] < CREDITS
         & (ONE_WORD -> arrival_kind = SINGLE)
         & (s.upstream_open[arrival_vc] -> arrival_kind = BODY)
         & (!s.upstream_open[arrival_vc] -> arrival_kind != BODY))
    & (grant_vc != NUM_VCS ->
         s.waiting[grant_vc] > 0 & s.granted_count < MAX_GRANTED)
  ==>
  begin
    clock(arrival_vc, arrival_kind, table_access, read_held, grant_vc);
  end;
end;

-- PROPERTIES

liveness "every buffered packet can leave"
  forall vc: VcIndex do s.allocated[vc] = 0 end;

-- a VC that waits for its pool turn reads nothing until the turn
invariant "lookup wait only while the look-ahead is paused"
  forall vc: VcIndex do s.lookup_wait[vc] -> s.paused[vc] end;

-- the header issued last is still buffered, so at most R - 2 are queued
invariant "the only VC never fills the route queue"
  !ONE_VC | s.queue_count < QUEUE_DEPTH;

-- COLLISIONS THAT MUST BE REACHED

cover "route queue full"
  ONE_VC | s.queue_count = QUEUE_DEPTH;

cover "header skipped a full route queue"
  !ONE_WORD
  | exists i: 1..3 do s.stage_valid[i] & s.stage[i].kind != BODY & !s.stage[i].queued end;

cover "two skipped lookups under way"
  !ONE_WORD | s.owed_count = MAX_OWED;

cover "skipped and queue results of one VC in flight together"
  !FULL_POOL
  | exists i: StageIndex do exists j: StageIndex do
      s.decision_valid[i] & s.decision_valid[j]
      & s.decision[i].skipped & !s.decision[j].skipped
      & vc_of(s.decision[i].slot) = vc_of(s.decision[j].slot)
    end end;

cover "granted header at the head whose route has not reached the memory"
  s.granted_count > 0 & !s.started
  & (live_entry(slot_at(s.granted[0], s.head[s.granted[0]], 0))
     | s.sideband[slot_at(s.granted[0], s.head[s.granted[0]], 0)].dropped);

cover "next packet of the same VC streams after the tail"
  !ONE_VC | s.stream_valid & !s.started;

-- two VCs of three slots hold at most two packets a VC
cover "three requests of one VC waiting"
  !ONE_VC | exists vc: VcIndex do s.waiting[vc] = MAX_WAITING end;

cover "three grants held while the first packet streams"
  ONE_WORD | s.granted_count = MAX_GRANTED & s.started;

cover "two grants held in advance of a header at the head"
  s.granted_count = MAX_GRANTED & !s.started;
