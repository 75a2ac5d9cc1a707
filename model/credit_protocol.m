-- SIZES

const
  NUM_VCS: 2;
  REGION: 3;                -- slots of one VC region
  CREDITS: REGION - 1;      -- one slot is kept back for a closing word
  LINK_DEPTH: 2;            -- words in flight on the link and in the FIFO
  RETURN_DEPTH: 4;          -- credits and ready changes in flight back upstream

type
  VcIndex: 0..NUM_VCS - 1;
  CreditCount: 0..CREDITS;
  Occupancy: 0..REGION;
  Owed: -1..REGION;         -- -1 while a closing word holds the kept slot

  -- BAD_ kinds carry a terminal code that the block discards
  LinkKind: enum { HEAD, SINGLE, BODY, BAD_HEAD, BAD_SINGLE };
  SlotKind: enum { SLOT_HEAD, SLOT_SINGLE, SLOT_BODY, SLOT_CLOSING };
  ReturnKind: enum { CREDIT, READY_DOWN, READY_UP };
  ReceiveState: enum { IDLE, OPEN, DISCARD };

  LinkWord: record
    kind: LinkKind;
    vc: VcIndex;
    epoch: boolean;         -- upstream ready period that paid for the word
  end;

  ReturnMessage: record
    kind: ReturnKind;
    vc: VcIndex;            -- credits only
  end;

  Region: record
    count: Occupancy;
    slots: array [0..REGION - 1] of SlotKind;
  end;

-- UPSTREAM

var up_ready: boolean;
var up_credits: array [VcIndex] of CreditCount;
var up_open: array [VcIndex] of boolean;
var up_epoch: boolean;

-- LINK, FIFO AND CREDIT RETURN WIRES

var link_count: 0..LINK_DEPTH;
var link: array [0..LINK_DEPTH - 1] of LinkWord;
var return_count: 0..RETURN_DEPTH;
var returns: array [0..RETURN_DEPTH - 1] of ReturnMessage;

-- BLOCK

var rx_reset: boolean;               -- receive domain in reset
var core_reset: boolean;             -- core domain in reset
var rx_reset_seen: boolean;          -- core copy of the receive reset
var rx_side_ready: boolean;          -- receive side has seen the core leave reset
var ready: boolean;                  -- credit_ready
var epoch: boolean;
var receive: array [VcIndex] of ReceiveState;
var closing_due: array [VcIndex] of boolean;
var regions: array [VcIndex] of Region;
var owed: array [VcIndex] of Owed;
var xbar_open: array [VcIndex] of boolean;
var resets_over: boolean;            -- no further reset is asserted

-- HELPERS

procedure push_return(kind: ReturnKind; vc: VcIndex);
begin
  assert return_count < RETURN_DEPTH "credit return wires overflow";
  returns[return_count].kind := kind;
  if kind = CREDIT then
    returns[return_count].vc := vc;
  end;
  return_count := return_count + 1;
end;

procedure pop_return();
begin
  for i: 0..RETURN_DEPTH - 2 do
    if i + 1 < return_count then
      returns[i] := returns[i + 1];
    end;
  end;
  return_count := return_count - 1;
  undefine returns[return_count];
end;

procedure pop_link();
begin
  for i: 0..LINK_DEPTH - 2 do
    if i + 1 < link_count then
      link[i] := link[i + 1];
    end;
  end;
  link_count := link_count - 1;
  undefine link[link_count];
end;

procedure append_slot(vc: VcIndex; kind: SlotKind);
begin
  regions[vc].slots[regions[vc].count] := kind;
  regions[vc].count := regions[vc].count + 1;
end;

procedure fall_ready();
begin
  if ready then
    ready := false;
    push_return(READY_DOWN, 0);
  end;
  for v: VcIndex do
    owed[v] := 0;
  end;
end;

function ready_pending(): boolean;
begin
  for i: 0..RETURN_DEPTH - 1 do
    if i < return_count & returns[i].kind != CREDIT then
      return true;
    end;
  end;
  return false;
end;

function credits_returning(vc: VcIndex): 0..RETURN_DEPTH;
var total: 0..RETURN_DEPTH;
begin
  total := 0;
  for i: 0..RETURN_DEPTH - 1 do
    if i < return_count & returns[i].kind = CREDIT & returns[i].vc = vc then
      total := total + 1;
    end;
  end;
  return total;
end;

function words_in_flight(vc: VcIndex): 0..LINK_DEPTH;
var total: 0..LINK_DEPTH;
begin
  total := 0;
  for i: 0..LINK_DEPTH - 1 do
    if i < link_count & link[i].vc = vc then
      total := total + 1;
    end;
  end;
  return total;
end;

-- RECEIVE SIDE

procedure write_link_word(vc: VcIndex; kind: SlotKind);
begin
  assert regions[vc].count < CREDITS "link word written into the kept slot";
  append_slot(vc, kind);
end;

procedure accept(word: LinkWord);
var vc: VcIndex;
begin
  vc := word.vc;
  assert word.epoch = epoch "word paid for before credit_ready fell was accepted after it rose";
  switch receive[vc]
  case IDLE:
    switch word.kind
    case HEAD:
      write_link_word(vc, SLOT_HEAD);
      receive[vc] := OPEN;
    case SINGLE:
      write_link_word(vc, SLOT_SINGLE);
    case BAD_HEAD:
      owed[vc] := owed[vc] + 1;
      receive[vc] := DISCARD;
    case BAD_SINGLE:
      owed[vc] := owed[vc] + 1;
    case BODY:
      error "body word with no open packet";
    end;
  case OPEN:
    if word.kind = BODY then
      write_link_word(vc, SLOT_BODY);
      receive[vc] := IDLE;
    else
      error "header inside an open packet";
    end;
  case DISCARD:
    if word.kind = BODY then
      owed[vc] := owed[vc] + 1;
      receive[vc] := IDLE;
    else
      error "header inside a discarded packet";
    end;
  end;
end;

-- START

startstate "both sides idle with full credit"
begin
  up_ready := true;
  up_epoch := false;
  for v: VcIndex do
    up_credits[v] := CREDITS;
    up_open[v] := false;
    receive[v] := IDLE;
    closing_due[v] := false;
    regions[v].count := 0;
    undefine regions[v].slots;
    owed[v] := 0;
    xbar_open[v] := false;
  end;
  link_count := 0;
  undefine link;
  return_count := 0;
  undefine returns;
  rx_reset := false;
  core_reset := false;
  rx_reset_seen := false;
  rx_side_ready := true;
  ready := true;
  epoch := false;
  resets_over := false;
end;

-- UPSTREAM SENDS

ruleset vc: VcIndex; kind: LinkKind do
  rule "upstream sends a word"
    up_ready & up_credits[vc] > 0 & link_count < LINK_DEPTH
    & (up_open[vc] -> kind = BODY) & (!up_open[vc] -> kind != BODY)
  ==>
  begin
    up_credits[vc] := up_credits[vc] - 1;
    up_open[vc] := kind = HEAD | kind = BAD_HEAD;
    -- the pins drop a word while the receive domain is in reset
    if !rx_reset then
      link[link_count].kind := kind;
      link[link_count].vc := vc;
      link[link_count].epoch := up_epoch;
      link_count := link_count + 1;
    end;
  end;
end;

-- UPSTREAM TAKES THE RETURN WIRES

rule "upstream takes a return message"
  return_count > 0
==>
var message: ReturnMessage;
begin
  message := returns[0];
  pop_return();
  switch message.kind
  case CREDIT:
    assert up_ready "credit_valid while credit_ready is 0";
    assert up_credits[message.vc] < CREDITS "upstream given more credits than the region less the kept slot";
    up_credits[message.vc] := up_credits[message.vc] + 1;
  case READY_DOWN:
    assert up_ready "credit_ready fell twice";
    up_ready := false;
    for v: VcIndex do
      up_credits[v] := 0;
      up_open[v] := false;
    end;
  case READY_UP:
    assert !up_ready "credit_ready rose twice";
    up_ready := true;
    up_epoch := !up_epoch;
  end;
end;

-- FIFO OUTPUT

rule "FIFO delivers a word"
  link_count > 0 & !core_reset
==>
var word: LinkWord;
begin
  word := link[0];
  pop_link();
  if ready then
    accept(word);
  end;
end;

-- Both halves of the FIFO are reset together, so a flush loses every word at
-- once and never lets a later word through after an earlier one was lost.
rule "FIFO flushed by a reset"
  link_count > 0 & (rx_reset | core_reset)
==>
begin
  link_count := 0;
  undefine link;
end;

-- RECEIVE RESET

rule "receive reset asserted"
  !rx_reset & !resets_over
==>
begin
  rx_reset := true;
  rx_side_ready := false;
end;

rule "core sees the receive reset"
  rx_reset & !rx_reset_seen
==>
begin
  rx_reset_seen := true;
  if !core_reset & ready then
    fall_ready();
    for v: VcIndex do
      closing_due[v] := receive[v] = OPEN;
      receive[v] := IDLE;
    end;
  end;
end;

-- a reset lasts longer than the synchronizer, so the core sees every one
rule "receive reset released"
  rx_reset & rx_reset_seen
==>
begin
  rx_reset := false;
end;

rule "core sees the receive reset end"
  !rx_reset & rx_reset_seen
==>
begin
  rx_reset_seen := false;
end;

-- CORE RESET

rule "core reset asserted"
  !core_reset & !resets_over
==>
begin
  core_reset := true;
  rx_side_ready := false;
  fall_ready();
  for v: VcIndex do
    receive[v] := IDLE;
    closing_due[v] := false;
    regions[v].count := 0;
    undefine regions[v].slots;
    -- the allocator closes the crossbar packet on alloc_in_reset
    xbar_open[v] := false;
  end;
end;

rule "core reset released"
  core_reset
==>
begin
  core_reset := false;
end;

rule "receive side sees the core out of reset"
  !core_reset & !rx_reset & !rx_side_ready
==>
begin
  rx_side_ready := true;
end;

rule "no further resets"
  !resets_over
==>
begin
  resets_over := true;
end;

-- CLOSING WORDS

ruleset vc: VcIndex do
  rule "closing word written"
    closing_due[vc] & !core_reset
  ==>
  begin
    assert regions[vc].count < REGION "no slot left for the closing word";
    append_slot(vc, SLOT_CLOSING);
    closing_due[vc] := false;
  end;
end;

-- CREDIT_READY RISES

-- The link must be quiet first: the upstream has seen the fall and every word
-- it sent before that has been discarded. The RTL meets this with a minimum
-- low time that covers the link round trip.
rule "credit_ready rises"
  !ready & !core_reset & !rx_reset & !rx_reset_seen & rx_side_ready
  & (forall v: VcIndex do !closing_due[v] end)
  & link_count = 0 & !ready_pending()
==>
begin
  ready := true;
  epoch := !epoch;
  for v: VcIndex do
    owed[v] := CREDITS - regions[v].count;
  end;
  push_return(READY_UP, 0);
end;

-- CORE SIDE

ruleset vc: VcIndex do
  rule "word leaves on the crossbar"
    !core_reset & regions[vc].count > 0
  ==>
  var kind: SlotKind;
  begin
    kind := regions[vc].slots[0];
    for i: 0..REGION - 2 do
      if i + 1 < regions[vc].count then
        regions[vc].slots[i] := regions[vc].slots[i + 1];
      end;
    end;
    regions[vc].count := regions[vc].count - 1;
    undefine regions[vc].slots[regions[vc].count];

    switch kind
    case SLOT_HEAD:
      assert !xbar_open[vc] "header left inside an open packet";
      xbar_open[vc] := true;
    case SLOT_SINGLE:
      assert !xbar_open[vc] "header left inside an open packet";
    case SLOT_BODY:
      assert xbar_open[vc] "body word left with no open packet";
      xbar_open[vc] := false;
    case SLOT_CLOSING:
      assert xbar_open[vc] "closing word left with no open packet";
      xbar_open[vc] := false;
    end;

    -- every word that leaves is owed a credit, closing words included
    if ready then
      owed[vc] := owed[vc] + 1;
    end;
  end;

  rule "credit returned"
    ready & !core_reset & owed[vc] > 0 & return_count < RETURN_DEPTH - 1
  ==>
  begin
    owed[vc] := owed[vc] - 1;
    push_return(CREDIT, vc);
  end;
end;

-- PROPERTIES

invariant "credits conserved while both sides are ready"
  (ready & up_ready & !rx_reset & !ready_pending())
  -> forall v: VcIndex do
       up_credits[v] + words_in_flight(v) + credits_returning(v)
       + regions[v].count + owed[v] = CREDITS
     end;

invariant "no credits while credit_ready is 0"
  !ready -> forall v: VcIndex do owed[v] = 0 end;

invariant "upstream holds no credits while it sees credit_ready at 0"
  !up_ready -> forall v: VcIndex do up_credits[v] = 0 end;

invariant "a closing word is due only where a slot is free"
  forall v: VcIndex do closing_due[v] -> regions[v].count < REGION end;

liveness "full credit comes back once resets stop"
  resets_over & ready & up_ready
  & forall v: VcIndex do
      up_credits[v] = CREDITS & regions[v].count = 0
    end;

-- COLLISIONS THAT MUST BE REACHED

cover "closing word in the kept slot"
  exists v: VcIndex do owed[v] = -1 end;

-- A full region holds a closing word. The core has not seen the receive reset
-- asserted here yet, so that closing word was due from an earlier one.
cover "second receive reset before the rise, closing word in the kept slot"
  rx_reset & !rx_reset_seen & !ready
  & exists v: VcIndex do regions[v].count = REGION end;

cover "second receive reset after the rise, closing word in the kept slot"
  rx_reset & ready & exists v: VcIndex do owed[v] = -1 end;

cover "receive reset with a packet open in each VC"
  rx_reset & forall v: VcIndex do receive[v] = OPEN end;

cover "receive reset inside a discarded packet"
  rx_reset & exists v: VcIndex do receive[v] = DISCARD end;

cover "both resets at once"
  rx_reset & core_reset;

cover "words in flight while credit_ready is 0"
  !ready & link_count > 0;
