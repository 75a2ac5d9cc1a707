-- SIZES

-- Four switches at the corners of a square: A(0,0) B(1,0) C(1,1) D(0,1),
-- numbered 0 to 3 in that order. Each dimension has two coordinates, so a
-- route takes at most one hop a dimension and never deroutes.
const
  KEEP_VC: false;             -- true: a packet leaves on the VC it arrived on
  SLOTS: 1;                   -- buffer slots per VC per input port
  PACKETS: 2;                 -- packets of one terminal in the network at once
  NETWORK_VCS: 2;             -- VCs of two network hops under the output VC rule
  TERMINAL: 2;                -- input port and output of the local terminal

type
  SwitchIndex: 0..3;
  Dimension: 0..1;
  InPort: 0..2;               -- from the neighbour in dimension 0 or 1, or the terminal
  Output: 0..2;               -- network port of dimension 0 or 1, or the terminal
  VcIndex: 0..NETWORK_VCS - 1;
  Hops: 0..2;

  Packet: record
    source: SwitchIndex;
    destination: SwitchIndex;
    hops: Hops;               -- header field, 0 when the terminal sends it
    output: Output;           -- route decided at the switch that holds it
  end;

  Buffer: record
    count: 0..SLOTS;
    slots: array [0..SLOTS - 1] of Packet;
  end;

var buffers: array [SwitchIndex] of array [InPort] of array [VcIndex] of Buffer;
var idle: array [SwitchIndex] of 0..PACKETS;   -- packets a terminal may still send

-- HELPERS

function coordinate(node: SwitchIndex; d: Dimension): 0..1;
begin
  if d = 0 then
    return (node = 1 | node = 2) ? 1 : 0;
  end;
  return node >= 2 ? 1 : 0;
end;

function neighbour(node: SwitchIndex; d: Dimension): SwitchIndex;
begin
  if d = 0 then
    return node % 2 = 0 ? node + 1 : node - 1;
  end;
  return 3 - node;
end;

function unaligned(node: SwitchIndex; destination: SwitchIndex; d: Dimension): boolean;
begin
  return coordinate(node, d) != coordinate(destination, d);
end;

-- the hop choice is adaptive, so any unaligned dimension may be taken
function legal_choice(node: SwitchIndex; destination: SwitchIndex; d: Dimension): boolean;
begin
  if node = destination then
    return d = 0;
  end;
  return unaligned(node, destination, d);
end;

function route(node: SwitchIndex; destination: SwitchIndex; d: Dimension): Output;
begin
  if node = destination then
    return TERMINAL;
  end;
  return d;
end;

function output_vc(arrival_vc: VcIndex; hops: Hops): VcIndex;
begin
  if KEEP_VC then
    return arrival_vc;
  end;
  assert hops < NETWORK_VCS "packet leaves with more hops than VCs";
  return hops;
end;

procedure push(node: SwitchIndex; port: InPort; vc: VcIndex; packet: Packet);
begin
  assert buffers[node][port][vc].count < SLOTS "buffer overflow";
  buffers[node][port][vc].slots[buffers[node][port][vc].count] := packet;
  buffers[node][port][vc].count := buffers[node][port][vc].count + 1;
end;

procedure pop(node: SwitchIndex; port: InPort; vc: VcIndex);
begin
  for i: 0..SLOTS - 1 do
    if i + 1 < buffers[node][port][vc].count then
      buffers[node][port][vc].slots[i] := buffers[node][port][vc].slots[i + 1];
    end;
  end;
  buffers[node][port][vc].count := buffers[node][port][vc].count - 1;
  undefine buffers[node][port][vc].slots[buffers[node][port][vc].count];
end;

-- START

startstate "empty network"
begin
  for node: SwitchIndex do
    idle[node] := PACKETS;
    for port: InPort do
      for vc: VcIndex do
        buffers[node][port][vc].count := 0;
        undefine buffers[node][port][vc].slots;
      end;
    end;
  end;
end;

-- TERMINAL SENDS

-- A terminal sends with hops 0 on VC 0, and the switch decides the first hop
-- on arrival. Only the packets of the case are sent, each to the opposite
-- corner.
ruleset node: SwitchIndex; first: Dimension do
  rule "terminal sends a packet"
    idle[node] > 0
    & buffers[node][TERMINAL][0].count < SLOTS
  ==>
  var packet: Packet;
  var destination: SwitchIndex;
  begin
    destination := (node + 2) % 4;
    packet.source := node;
    packet.destination := destination;
    packet.hops := 0;
    packet.output := first;
    push(node, TERMINAL, 0, packet);
    idle[node] := idle[node] - 1;
  end;
end;

-- NETWORK HOP

-- The head packet of an input VC crosses to the neighbour when the buffer of
-- its output VC there has a free slot, and is routed there on arrival.
ruleset node: SwitchIndex; port: InPort; vc: VcIndex; next: Dimension do
  rule "packet crosses a link"
    buffers[node][port][vc].count > 0
    & buffers[node][port][vc].slots[0].output != TERMINAL
    & legal_choice(neighbour(node, buffers[node][port][vc].slots[0].output),
                   buffers[node][port][vc].slots[0].destination, next)
    & buffers[neighbour(node, buffers[node][port][vc].slots[0].output)]
             [buffers[node][port][vc].slots[0].output]
             [output_vc(vc, buffers[node][port][vc].slots[0].hops)].count < SLOTS
  ==>
  var packet: Packet;
  var d: Dimension;
  var target: SwitchIndex;
  var target_vc: VcIndex;
  begin
    packet := buffers[node][port][vc].slots[0];
    d := packet.output;
    target := neighbour(node, d);
    target_vc := output_vc(vc, packet.hops);
    if !KEEP_VC & port != TERMINAL then
      assert target_vc > vc "network hop without a higher VC";
    end;
    pop(node, port, vc);
    packet.hops := packet.hops + 1;
    packet.output := route(target, packet.destination, next);
    push(target, d, target_vc, packet);
  end;
end;

-- DELIVERY

-- A terminal output keeps the VC and always drains.
ruleset node: SwitchIndex; port: InPort; vc: VcIndex do
  rule "packet leaves to its terminal"
    buffers[node][port][vc].count > 0
    & buffers[node][port][vc].slots[0].output = TERMINAL
  ==>
  var packet: Packet;
  begin
    packet := buffers[node][port][vc].slots[0];
    assert packet.destination = node "packet delivered to the wrong switch";
    pop(node, port, vc);
    idle[packet.source] := idle[packet.source] + 1;
  end;
end;

-- PROPERTIES

invariant "terminal input uses VC 0 only"
  forall node: SwitchIndex do
    forall vc: VcIndex do
      vc != 0 -> buffers[node][TERMINAL][vc].count = 0
    end
  end;

liveness "the network can empty"
  forall node: SwitchIndex do idle[node] = PACKETS end;

-- COLLISIONS THAT MUST BE REACHED

-- The packets of the case: each corner's packet waits at the next corner for
-- the corner after it, in one direction around the square or the other. The
-- link from corner k to corner k + 1 is in dimension k mod 2.
cover "VC 0 held around the square, A to B to C to D"
  forall node: SwitchIndex do
    buffers[node][(node + 1) % 2][0].count = SLOTS
    & buffers[node][(node + 1) % 2][0].slots[0].output = node % 2
  end;

cover "VC 0 held around the square, A to D to C to B"
  forall node: SwitchIndex do
    buffers[node][node % 2][0].count = SLOTS
    & buffers[node][node % 2][0].slots[0].output = (node + 1) % 2
  end;

cover "packet on VC 0 waits for a full VC 1 buffer"
  KEEP_VC
  | exists node: SwitchIndex do
      exists port: 0..1 do
        buffers[node][port][0].count > 0
        & buffers[node][port][0].slots[0].output != TERMINAL
        & buffers[neighbour(node, buffers[node][port][0].slots[0].output)]
                 [buffers[node][port][0].slots[0].output][1].count = SLOTS
      end
    end;

cover "both VCs of a network input port full"
  KEEP_VC
  | exists node: SwitchIndex do
      exists port: 0..1 do
        buffers[node][port][0].count = SLOTS & buffers[node][port][1].count = SLOTS
      end
    end;
