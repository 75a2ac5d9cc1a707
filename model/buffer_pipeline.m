-- SIZES

-- Two VCs of three slots let requests of different VCs meet at every shared
-- port. Packets of one VC follow each other on the crossbar only with more
-- slots than that size allows, so a second run takes one VC of six slots.
-- Two VCs of three slots never fill a queue of R - 1 entries, so a third run
-- shortens it to one entry, with one-word packets only, to reach headers that
-- skip it.
const
  ONE_VC: false;
  SHORT_QUEUE: false;
  NUM_VCS: ONE_VC ? 1 : 2;
  REGION: ONE_VC ? 6 : 3;     -- slots of one VC region
  CREDITS: REGION - 1;        -- one slot is kept back for a closing word
  QUEUE_DEPTH: SHORT_QUEUE ? 1 : REGION - 1;
  DECISIONS_IN_FLIGHT: 1;
  PORT_WAITING: 3;            -- routes that arrivals can hold back from the port
  WRITE_BUFFER_DEPTH: QUEUE_DEPTH + DECISIONS_IN_FLIGHT + PORT_WAITING;
  ROUTE_STAGES: 5;            -- a header taken at once has its result in cycle 5
  MAX_WAITING: 3;             -- requests of one VC waiting for a grant
  MAX_GRANTED: 3;             -- granted packets of the port whose tail has not left
  MAX_OWED: 2;                -- overflow lookups under way

type
  VcIndex: 0..NUM_VCS - 1;
  VcChoice: 0..NUM_VCS;       -- NUM_VCS stands for no VC
  SlotIndex: 0..NUM_VCS * REGION - 1;
  Position: 0..REGION - 1;
  Fill: 0..REGION;
  StageIndex: 1..ROUTE_STAGES;

  -- HEAD opens a two-word packet, SINGLE is a one-word packet
  Kind: enum { HEAD, SINGLE, BODY };

  Word: record
    vc: VcIndex;
    kind: Kind;
    slot: SlotIndex;
    queued: boolean;          -- header taken by the route queue
  end;

  Header: record
    vc: VcIndex;
    slot: SlotIndex;
    kind: Kind;
  end;

  Decision: record
    header: Header;
    overflow: boolean;        -- routed from the prefetch register
  end;

  SidebandEntry: record
    written: boolean;         -- holds the entry of the word now in the slot
    routed: boolean;
    dropped: boolean;         -- its route write was dropped at a look-ahead keep
  end;

  -- what the data memory holds, kept for the checks only
  DataEntry: record
    present: boolean;
    kind: Kind;
    decided: boolean;
    requested: boolean;
  end;

  PrefetchState: enum { EMPTY, LOADING, HOLDING };

  Prefetch: record
    state: PrefetchState;
    known: boolean;           -- count and tail known without the look-ahead
    overflow: boolean;        -- header that skipped a full route queue
    routed: boolean;
  end;

  State: record
    -- ARRIVAL PIPELINE, CYCLES 1 TO 3
    stage_valid: array [1..3] of boolean;
    stage: array [1..3] of Word;
    upstream_open: array [VcIndex] of boolean;

    -- ROUTE UNIT
    queue_count: 0..QUEUE_DEPTH;
    queue: array [0..QUEUE_DEPTH - 1] of Header;
    decision_valid: array [StageIndex] of boolean;
    decision: array [StageIndex] of Decision;
    overflow_valid: boolean;
    overflow_taken: boolean;                  -- registered acknowledge of the issue
    overflow_header: Header;
    owed_count: 0..MAX_OWED;
    owed: array [0..MAX_OWED - 1] of Header;  -- lookups under way, oldest first

    -- SIDEBAND AND DATA MEMORIES
    write_count: 0..WRITE_BUFFER_DEPTH;
    write_buffer: array [0..WRITE_BUFFER_DEPTH - 1] of Header;
    sideband: array [SlotIndex] of SidebandEntry;
    data: array [SlotIndex] of DataEntry;

    -- VC REGIONS, offsets count from the head slot
    head: array [VcIndex] of Position;
    allocated: array [VcIndex] of Fill;       -- arrived and not left
    written: array [VcIndex] of Fill;         -- in the data memory
    looked: array [VcIndex] of Fill;          -- sideband entries read ahead and kept
    kept_routed: array [SlotIndex] of boolean; -- route flag of a kept entry
    paused: array [VcIndex] of boolean;       -- look-ahead waits for the next request
    next_request: array [VcIndex] of Fill;    -- oldest unrequested header
    waiting: array [VcIndex] of 0..MAX_WAITING;
    prefetch: array [VcIndex] of Prefetch;

    -- ALLOCATOR AND OUTPUT
    granted_count: 0..MAX_GRANTED;
    granted: array [0..MAX_GRANTED - 1] of VcIndex;
    started: boolean;                         -- oldest granted packet has begun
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

function next_vc(vc: VcIndex): VcIndex;
begin
  return (vc + 1) % NUM_VCS;
end;

-- a queued header keeps its sideband entry unwritten until its route comes
function route_pending(slot: SlotIndex): boolean;
begin
  for i: 0..QUEUE_DEPTH - 1 do
    if i < s.queue_count then
      if s.queue[i].slot = slot then
        return true;
      end;
    end;
  end;
  for i: StageIndex do
    if s.decision_valid[i] then
      if !s.decision[i].overflow & s.decision[i].header.slot = slot then
        return true;
      end;
    end;
  end;
  return false;
end;

function buffered(slot: SlotIndex): boolean;
begin
  for i: 0..WRITE_BUFFER_DEPTH - 1 do
    if i < s.write_count then
      if s.write_buffer[i].slot = slot then
        return true;
      end;
    end;
  end;
  return false;
end;

function packet_length(kind: Kind): 1..2;
begin
  if kind = HEAD then
    return 2;
  end;
  return 1;
end;

-- ONE CORE CYCLE

procedure clock(arrival_vc: VcChoice; arrival_kind: Kind; grant_vc: VcChoice);
var n: State;
var departing: boolean;
var leave_vc: VcIndex;
var leave_slot: SlotIndex;
var leave_kind: Kind;
var from_prefetch: boolean;
var keep: boolean;
var dropped: boolean;
var want_stream: boolean;
var stream_vc: VcIndex;
var stream_offset: 0..1;
var port_busy: boolean;
var taken: boolean;
var issue_allowed: boolean;
var issued: boolean;
var candidate: VcIndex;
var slot: SlotIndex;
var word: Word;
var header: Header;
var from_buffer: boolean;
var routed: boolean;
var prefetch_known: boolean;
var look_known: boolean;
var overflow_head: boolean;
var under_way: boolean;
begin
  n := s;

  -- DEPARTURE

  departing := false;
  from_prefetch := false;
  if s.granted_count > 0 then
    if s.stream_valid then
      assert s.stream_vc = s.granted[0] "streamed word of a VC that holds no grant";
      departing := true;
      leave_vc := s.stream_vc;
    elsif !s.started then
      leave_vc := s.granted[0];
      if s.prefetch[leave_vc].state = HOLDING & s.looked[leave_vc] > 0 then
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
    assert !buffered(leave_slot) "word left while its route waits in the write buffer";
    if !from_prefetch then
      assert s.stream_slot = leave_slot "stream read a slot other than the head";
      assert s.prefetch[leave_vc].state = EMPTY "prefetch register kept a copy of a streamed word";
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

    n.data[leave_slot].present := false;
    undefine n.data[leave_slot].kind;
    n.data[leave_slot].decided := false;
    n.data[leave_slot].requested := false;
    n.sideband[leave_slot].written := false;
    undefine n.sideband[leave_slot].routed;
    n.sideband[leave_slot].dropped := false;
    undefine n.kept_routed[leave_slot];

    if leave_kind != HEAD & s.granted_count > 1 then
      if s.granted[1] = leave_vc then
        slot := slot_at(leave_vc, s.head[leave_vc], 1);
      else
        slot := slot_at(s.granted[1], s.head[s.granted[1]], 0);
      end;
      cover "tail leaves while the next granted header's route has not reached the memory"
        buffered(slot) | s.sideband[slot].dropped;
    end;

    n.head[leave_vc] := (s.head[leave_vc] + 1) % REGION;
    n.allocated[leave_vc] := s.allocated[leave_vc] - 1;
    n.written[leave_vc] := s.written[leave_vc] - 1;
    if from_prefetch then
      n.prefetch[leave_vc].state := EMPTY;
      undefine n.prefetch[leave_vc].known;
      undefine n.prefetch[leave_vc].overflow;
      undefine n.prefetch[leave_vc].routed;
    end;
  end;

  -- GRANT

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
    if s.prefetch[vc].state = LOADING then
      n.prefetch[vc].state := HOLDING;
    end;
  end;

  if !n.stream_valid then
    taken := false;
    candidate := s.turn;
    for i: VcIndex do
      if !taken
         & s.prefetch[candidate].state = EMPTY
         & s.written[candidate] > 0
         & !(departing & leave_vc = candidate)
         & !(s.started & s.granted[0] = candidate) then
        taken := true;
        n.prefetch[candidate].state := LOADING;
        n.prefetch[candidate].known := false;
        n.prefetch[candidate].overflow := false;
        n.prefetch[candidate].routed := false;
      end;
      candidate := next_vc(candidate);
    end;
  end;

  -- CYCLE 3 WRITES

  port_busy := false;
  if s.stage_valid[3] then
    word := s.stage[3];
    assert word.slot = slot_at(word.vc, s.head[word.vc], s.written[word.vc]) "word written out of order";
    assert !s.data[word.slot].present "slot overwritten";
    n.data[word.slot].present := true;
    n.data[word.slot].kind := word.kind;
    n.written[word.vc] := n.written[word.vc] + 1;

    if !word.queued then
      assert !s.sideband[word.slot].written "sideband entry written twice";
      port_busy := true;
      n.sideband[word.slot].written := true;
      n.sideband[word.slot].routed := false;
    end;

    -- an empty VC loads its first word straight from the write data
    if s.written[word.vc] = 0
       & s.prefetch[word.vc].state = EMPTY
       & !(s.started & s.granted[0] = word.vc) then
      n.prefetch[word.vc].state := HOLDING;
      n.prefetch[word.vc].known := true;
      n.prefetch[word.vc].overflow := word.kind != BODY & !word.queued;
      n.prefetch[word.vc].routed := false;
    end;
  end;

  -- write buffer drains only when no arrival holds the port
  cover "route held in the write buffer by an arrival write" port_busy & n.write_count > 0;
  if !port_busy & n.write_count > 0 then
    header := n.write_buffer[0];
    assert n.data[header.slot].present "route entry written after its header left";
    assert !s.sideband[header.slot].written "sideband entry written twice";
    n.sideband[header.slot].written := true;
    n.sideband[header.slot].routed := true;
    cover "entry read and not kept is written to memory"
      !SHORT_QUEUE | s.paused[header.vc] & slot_at(header.vc, s.head[header.vc], s.looked[header.vc]) = header.slot;
    for i: 0..WRITE_BUFFER_DEPTH - 1 do
      if i + 1 < n.write_count then
        n.write_buffer[i] := n.write_buffer[i + 1];
      end;
    end;
    n.write_count := n.write_count - 1;
    undefine n.write_buffer[n.write_count];
  end;

  -- CYCLE 5 ROUTE RESULT

  if s.decision_valid[ROUTE_STAGES] then
    header := s.decision[ROUTE_STAGES].header;
    assert s.data[header.slot].present & s.data[header.slot].kind != BODY "route for a slot that holds no header";
    assert !s.data[header.slot].decided "header decided twice";
    n.data[header.slot].decided := true;

    if s.decision[ROUTE_STAGES].overflow then
      assert s.owed_count > 0 & s.owed[0].slot = header.slot
        "overflow result does not match the oldest lookup under way";
      assert s.prefetch[header.vc].state = HOLDING
             & slot_at(header.vc, s.head[header.vc], 0) = header.slot
        "overflow header left its prefetch register before its route";
      n.prefetch[header.vc].routed := true;
      for i: 0..MAX_OWED - 1 do
        if i + 1 < s.owed_count then
          n.owed[i] := s.owed[i + 1];
        end;
      end;
      n.owed_count := s.owed_count - 1;
      undefine n.owed[n.owed_count];
    else
      assert n.write_count < WRITE_BUFFER_DEPTH "sideband write buffer overflow";
      n.write_buffer[n.write_count] := header;
      n.write_count := n.write_count + 1;

      -- a route that lands while its header is fetched goes to the prefetch register too
      if n.prefetch[header.vc].state != EMPTY
         & slot_at(header.vc, n.head[header.vc], 0) = header.slot then
        n.prefetch[header.vc].routed := true;
        n.prefetch[header.vc].known := true;
      end;
    end;
  end;

  -- ROUTE UNIT ISSUE

  -- one decision every two cycles, the overflow header ahead of the queue,
  -- acknowledged from a register in the next cycle, when no issue is allowed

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

  issue_allowed := !s.decision_valid[1];
  issued := false;
  n.overflow_taken := false;
  if issue_allowed & s.overflow_valid then
    assert !s.overflow_taken "overflow request issued twice";
    issued := true;
    n.decision_valid[1] := true;
    n.decision[1].header := s.overflow_header;
    n.decision[1].overflow := true;
    n.overflow_taken := true;
  elsif issue_allowed & s.queue_count > 0 then
    issued := true;
    n.decision_valid[1] := true;
    n.decision[1].header := s.queue[0];
    n.decision[1].overflow := false;
    for i: 0..QUEUE_DEPTH - 1 do
      if i + 1 < s.queue_count then
        n.queue[i] := s.queue[i + 1];
      end;
    end;
    n.queue_count := s.queue_count - 1;
    undefine n.queue[n.queue_count];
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
    -- rq_full is registered, and a pop in the same cycle does not clear it
    word.queued := arrival_kind != BODY & s.queue_count < QUEUE_DEPTH;
    assert !ONE_VC | arrival_kind = BODY | word.queued "header of the only VC skipped the route queue";
    n.stage_valid[1] := true;
    n.stage[1] := word;
    n.allocated[arrival_vc] := n.allocated[arrival_vc] + 1;
    n.upstream_open[arrival_vc] := arrival_kind = HEAD;

    if word.queued then
      header.vc := word.vc;
      header.slot := word.slot;
      header.kind := word.kind;
      -- an empty queue and an idle unit take the header at once
      if issue_allowed & !issued & s.queue_count = 0 then
        n.decision_valid[1] := true;
        n.decision[1].header := header;
        n.decision[1].overflow := false;
      else
        n.queue[n.queue_count] := header;
        n.queue_count := n.queue_count + 1;
      end;
    end;
  end;

  -- OVERFLOW ROUTE REQUEST

  -- the request on offer is held until it is taken and then joins the lookups
  -- under way, and the next offer leaves out the VCs of both

  if s.overflow_valid & s.overflow_taken then
    assert n.owed_count < MAX_OWED "more overflow lookups under way than allowed";
    n.owed[n.owed_count] := s.overflow_header;
    n.owed_count := n.owed_count + 1;
  end;

  if !s.overflow_valid | s.overflow_taken then
    n.overflow_valid := false;
    undefine n.overflow_header;
    taken := false;
    candidate := s.turn;
    for i: VcIndex do
      under_way := false;
      if s.overflow_valid then
        if s.overflow_header.vc = candidate then
          under_way := true;
        end;
      end;
      for j: 0..MAX_OWED - 1 do
        if j < s.owed_count then
          if s.owed[j].vc = candidate then
            under_way := true;
          end;
        end;
      end;
      if !taken & !under_way & s.prefetch[candidate].state = HOLDING & !s.prefetch[candidate].routed then
        slot := slot_at(candidate, s.head[candidate], 0);
        if s.prefetch[candidate].known then
          overflow_head := s.prefetch[candidate].overflow;
        elsif s.looked[candidate] > 0 then
          overflow_head := s.data[slot].kind != BODY & !s.kept_routed[slot];
        else
          overflow_head := false;
        end;
        if overflow_head then
          taken := true;
          n.overflow_valid := true;
          n.overflow_header.vc := candidate;
          n.overflow_header.slot := slot;
          n.overflow_header.kind := s.data[slot].kind;
        end;
      end;
      candidate := next_vc(candidate);
    end;
  end;

  -- LOOK-AHEAD

  -- one sideband read a cycle, never at a header whose route is pending and
  -- never on a VC that waits for its next request

  taken := false;
  candidate := s.turn;
  for i: VcIndex do
    if !taken & !s.paused[candidate] & s.looked[candidate] < s.written[candidate] then
      slot := slot_at(candidate, s.head[candidate], s.looked[candidate]);
      if !route_pending(slot) then
        taken := true;
        from_buffer := buffered(slot);
        if from_buffer then
          assert s.data[slot].present & s.data[slot].kind != BODY & s.data[slot].decided
            "write buffer holds a route for a slot without its routed header";
          routed := true;
        else
          assert !s.sideband[slot].dropped "look-ahead read a sideband entry whose write was dropped";
          assert s.sideband[slot].written "look-ahead read a stale sideband entry";
          routed := s.sideband[slot].routed;
        end;

        -- A header past the next request is not kept. It is read again once
        -- that request is sent, so its write must stay in the buffer.
        keep := s.data[slot].kind = BODY | s.looked[candidate] <= s.next_request[candidate];
        if keep then
          n.looked[candidate] := s.looked[candidate] + 1;
          n.kept_routed[slot] := routed;
        else
          n.paused[candidate] := true;
        end;
        cover "entry taken from the write buffer and kept" keep & from_buffer;
        cover "entry taken from the write buffer and not kept"
          !ONE_VC & !SHORT_QUEUE | !keep & from_buffer;

        -- drop the write of a kept entry unless the port wrote it this cycle
        if keep & from_buffer then
          dropped := false;
          for j: 0..WRITE_BUFFER_DEPTH - 1 do
            if j < n.write_count then
              if n.write_buffer[j].slot = slot then
                dropped := true;
              elsif dropped then
                n.write_buffer[j - 1] := n.write_buffer[j];
              end;
            end;
          end;
          if dropped then
            n.write_count := n.write_count - 1;
            undefine n.write_buffer[n.write_count];
            n.sideband[slot].dropped := true;
          end;
        end;
      end;
    end;
    candidate := next_vc(candidate);
  end;
  if departing then
    n.looked[leave_vc] := n.looked[leave_vc] - 1;
  end;

  -- REQUESTS

  taken := false;
  candidate := s.turn;
  for i: VcIndex do
    if !taken & s.waiting[candidate] < MAX_WAITING then
      slot := slot_at(candidate, s.head[candidate], s.next_request[candidate]);
      prefetch_known := s.next_request[candidate] = 0
                        & s.prefetch[candidate].state != EMPTY
                        & s.prefetch[candidate].routed;
      look_known := false;
      if s.next_request[candidate] < s.looked[candidate] then
        look_known := s.kept_routed[slot];
      end;
      if prefetch_known | look_known then
        taken := true;
        n.paused[candidate] := false;
        assert s.data[slot].present & s.data[slot].kind != BODY "request pointer off a header";
        assert s.data[slot].decided "header requested before it was routed";
        n.data[slot].requested := true;
        n.waiting[candidate] := n.waiting[candidate] + 1;
        n.next_request[candidate] := s.next_request[candidate] + packet_length(s.data[slot].kind);
      end;
    end;
    candidate := next_vc(candidate);
  end;
  if departing then
    assert n.next_request[leave_vc] > 0 "word left ahead of its request";
    n.next_request[leave_vc] := n.next_request[leave_vc] - 1;
  end;

  n.turn := next_vc(s.turn);
  s := n;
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
  s.overflow_valid := false;
  s.overflow_taken := false;
  s.owed_count := 0;
  s.write_count := 0;
  for slot: SlotIndex do
    s.sideband[slot].written := false;
    s.sideband[slot].dropped := false;
    s.data[slot].present := false;
    s.data[slot].decided := false;
    s.data[slot].requested := false;
  end;
  for vc: VcIndex do
    s.upstream_open[vc] := false;
    s.head[vc] := 0;
    s.allocated[vc] := 0;
    s.written[vc] := 0;
    s.looked[vc] := 0;
    s.paused[vc] := false;
    s.next_request[vc] := 0;
    s.waiting[vc] := 0;
    s.prefetch[vc].state := EMPTY;
  end;
  s.granted_count := 0;
  s.started := false;
  s.stream_valid := false;
  s.turn := 0;
end;

-- CYCLE WITH ITS INPUTS

-- The upstream sends a word only on a credit, and the allocator grants only a
-- waiting request while fewer than three of this port's packets are granted.
-- The grant input stands for the output of the grant register, and the
-- allocator may grant in any later cycle, so every delay after the request or
-- after the tail that freed a place is explored, three cycles included.
ruleset arrival_vc: VcChoice; arrival_kind: Kind; grant_vc: VcChoice do
  rule "cycle"
    (arrival_vc = NUM_VCS -> arrival_kind = HEAD)
    & (arrival_vc != NUM_VCS ->
         s.allocated[arrival_vc] < CREDITS
         & (SHORT_QUEUE -> arrival_kind = SINGLE)
         & (s.upstream_open[arrival_vc] -> arrival_kind = BODY)
         & (!s.upstream_open[arrival_vc] -> arrival_kind != BODY))
    & (grant_vc != NUM_VCS ->
         s.waiting[grant_vc] > 0 & s.granted_count < MAX_GRANTED)
  ==>
  begin
    clock(arrival_vc, arrival_kind, grant_vc);
  end;
end;

-- PROPERTIES

liveness "every buffered packet can leave"
  forall vc: VcIndex do s.allocated[vc] = 0 end;

-- the header issued last is still buffered, so at most R - 2 are queued
invariant "the only VC never fills the route queue"
  !ONE_VC | s.queue_count < QUEUE_DEPTH;

-- COLLISIONS THAT MUST BE REACHED

cover "route queue full"
  ONE_VC | s.queue_count = QUEUE_DEPTH;

cover "header skipped a full route queue"
  !SHORT_QUEUE
  | exists i: 1..3 do s.stage_valid[i] & s.stage[i].kind != BODY & !s.stage[i].queued end;

cover "overflow header waits while the queue holds a header"
  !SHORT_QUEUE | s.overflow_valid & s.queue_count > 0;

cover "two overflow lookups under way"
  !SHORT_QUEUE | s.owed_count = MAX_OWED;

cover "overflow request offered while a lookup is under way"
  !SHORT_QUEUE | s.overflow_valid & !s.overflow_taken & s.owed_count > 0;

cover "look-ahead stopped at a header whose route is pending"
  exists vc: VcIndex do
    s.looked[vc] < s.written[vc] & route_pending(slot_at(vc, s.head[vc], s.looked[vc]))
  end;

cover "route landed while its header was loading"
  exists vc: VcIndex do s.prefetch[vc].state = LOADING & s.prefetch[vc].routed end;

cover "granted header at the head whose route has not reached the memory"
  s.granted_count > 0 & !s.started
  & (buffered(slot_at(s.granted[0], s.head[s.granted[0]], 0))
     | s.sideband[slot_at(s.granted[0], s.head[s.granted[0]], 0)].dropped);

cover "next packet of the same VC streams after the tail"
  !ONE_VC | s.stream_valid & !s.started;

-- two VCs of three slots hold at most two packets a VC
cover "three requests of one VC waiting"
  !ONE_VC | exists vc: VcIndex do s.waiting[vc] = MAX_WAITING end;

cover "three grants held while the first packet streams"
  SHORT_QUEUE | s.granted_count = MAX_GRANTED & s.started;

cover "two grants held in advance of a header at the head"
  s.granted_count = MAX_GRANTED & !s.started;
