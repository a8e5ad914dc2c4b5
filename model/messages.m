-- Lamballe-AMU migration messages between nodes
--
-- Each node is one box of SLOTS slots with its scan, departure buffer, pending
-- vector, arrival FIFO, marker mask and phase (close, count and scatter fold
-- into the scan start and the entry to done). Every other node is a neighbor
-- on a port of its own, so a path from one node to another is its exchange
-- queue, an optional router buffer with its own credit loop, and the receive
-- buffer at the far end. The router stage is only built for the reset runs,
-- and without the exchange queue a departure is taken only on a credit.
-- Slot channels, cell lists and the 26-neighbor fan-out are left out, and a
-- rule of this model is one step of a unit, not one clock cycle.
--
-- The constants below are the passing configuration. The make fragment edits
-- them for the other runs, so keep one constant to a line.

const
  -- sizes
  NODES: 3;
  SLOTS: 2;
  ATOMS: 3;
  STEPS: 2;
  BUFFER_DEPTH: 1;
  QUEUE_DEPTH: 1;
  ROUTER_DEPTH: 1;
  RX_DEPTH: 1;
  FIFO_DEPTH: 1;
  CREDIT_LIMIT: 1;

  -- scenario and recovery
  FULL_BOX_EXCHANGE: false;
  QUEUED_EXCHANGE: true;
  ROUTER_STAGE: false;
  TIMEOUT: false;
  CORE_RESET: false;

  -- Rules as first planned, each kept to show its counterexample: a departure
  -- buffer that offers only its head, markers sent only while in drain,
  -- per-step atom counters, the expected step moved at step_start, atoms
  -- checked on step parity alone, and credits advertised as soon as one end
  -- leaves reset. MARKERS_AFTER_SETTLE is a choice, not a fault.
  DEPARTURE_HEAD_ONLY: false;
  MARKERS_IN_DRAIN_ONLY: false;
  MARKERS_AFTER_SETTLE: true;
  STEP_COUNTERS: false;
  EXPECT_AT_START: false;
  ATOM_PARITY_ONLY: false;
  EARLY_ADVERTISE: false;

type
  NodeId: 0..NODES-1;
  SlotId: 0..SLOTS-1;
  AtomId: 0..ATOMS-1;
  StepNumber: 0..STEPS;
  AtomCount: 0..ATOMS;
  Credit: 0..CREDIT_LIMIT;

  Phase: enum { Idle, Scan, Drain, Done };
  SlotState: enum { Free, Allocated, Occupied };
  FlitKind: enum { AtomFlit, MarkerFlit };
  MarkerState: enum { MarkersWaiting, MarkersSending, MarkersSent };

  Flit: record
    kind: FlitKind;
    atom: AtomId;
    step: StepNumber;
  end;

  Slot: record
    state: SlotState;
    atom: AtomId;
    snapshot: boolean;
    counted: boolean;
    pending: boolean;
    destination: NodeId;
  end;

  Departure: record
    slot: SlotId;
    destination: NodeId;
  end;

  Arrival: record
    atom: AtomId;
    slot: SlotId;
  end;

  Path: record
    queue: array[0..QUEUE_DEPTH-1] of Flit;
    queued: 0..QUEUE_DEPTH;
    tx_credits: Credit;
    router: array[0..ROUTER_DEPTH-1] of Flit;
    routed: 0..ROUTER_DEPTH;
    router_credits: Credit;
    rx: array[0..RX_DEPTH-1] of AtomId;
    received: 0..RX_DEPTH;
    rx_returns: Credit;
    router_returns: Credit;
  end;

  Node: record
    phase: Phase;
    step: StepNumber;
    scan: 0..SLOTS;
    slots: array[SlotId] of Slot;
    buffer: array[0..BUFFER_DEPTH-1] of Departure;
    buffered: 0..BUFFER_DEPTH;
    fifo: array[0..FIFO_DEPTH-1] of Arrival;
    waiting: 0..FIFO_DEPTH;
    markers: array[NodeId] of boolean;
    outstanding: AtomCount;
    accepted: AtomCount;
    written: AtomCount;
    overflowed: AtomCount;
    marker_state: MarkerState;
    marker_step: StepNumber;
    markers_sent: array[NodeId] of boolean;
    unit_reset: boolean;
    router_reset: boolean;
    unit_advertised: boolean;
    router_advertised: boolean;
    was_reset: boolean;
  end;

var
  nodes: array[NodeId] of Node;
  paths: array[NodeId] of array[NodeId] of Path;
  lost: array[AtomId] of boolean;
  recovered: boolean;

-- Fixed placement of the full-box exchange
--   node 0: atoms 0, 1 to node 1, atom 2 to node 2
--   node 1: atoms 3, 4 to node 0, atom 5 to node 2
--   node 2: atom 6 to node 0, atom 7 to node 1, one slot free
-- Every box holds its final population. With no exchange queue and one
-- receive buffer on a path, the second atom for a full neighbor waits at the
-- head of the departure buffer.

function PlannedDestination(a: AtomId): NodeId;
begin
  switch a
    case 0, 1, 7: return 1;
    case 2, 5: return 2;
  else
    return 0;
  end;
end;

function DepartureEmpty(n: NodeId): boolean;
begin
  return nodes[n].buffered = 0 & forall i: SlotId do !nodes[n].slots[i].pending end;
end;

function FreeSlot(n: NodeId): boolean;
begin
  return exists i: SlotId do nodes[n].slots[i].state = Free end;
end;

function Running(n: NodeId): boolean;
begin
  return !nodes[n].unit_reset & !nodes[n].router_reset
         & nodes[n].unit_advertised & nodes[n].router_advertised;
end;

function ExpectedStep(n: NodeId): StepNumber;
begin
  if EXPECT_AT_START & nodes[n].phase = Done & nodes[n].step > 0 then
    return nodes[n].step - 1;
  end;
  return nodes[n].step;
end;

-- The exchange can take a flit for this path now
function PathOpen(s: NodeId; d: NodeId): boolean;
begin
  if nodes[s].unit_reset then
    return false;
  end;
  if QUEUED_EXCHANGE then
    return paths[s][d].queued < QUEUE_DEPTH;
  end;
  if ROUTER_STAGE then
    return paths[s][d].tx_credits > 0 & !nodes[s].router_reset;
  end;
  return paths[s][d].tx_credits > 0 & !nodes[d].unit_reset;
end;

-- Every atom is held exactly once, or was dropped and counted
function Conserved(): boolean;
var copies: array[AtomId] of 0..2;
begin
  for a: AtomId do copies[a] := 0; end;
  for n: NodeId do
    for i: SlotId do
      if nodes[n].slots[i].state = Occupied then
        if copies[nodes[n].slots[i].atom] = 2 then return false; end;
        copies[nodes[n].slots[i].atom] := copies[nodes[n].slots[i].atom] + 1;
      end;
    end;
    for j := 0 to FIFO_DEPTH - 1 do
      if j < nodes[n].waiting then
        if copies[nodes[n].fifo[j].atom] = 2 then return false; end;
        copies[nodes[n].fifo[j].atom] := copies[nodes[n].fifo[j].atom] + 1;
      end;
    end;
  end;
  for s: NodeId do
    for d: NodeId do
      if s != d then
        for j := 0 to QUEUE_DEPTH - 1 do
          if j < paths[s][d].queued then
            if paths[s][d].queue[j].kind = AtomFlit then
              if copies[paths[s][d].queue[j].atom] = 2 then return false; end;
              copies[paths[s][d].queue[j].atom] := copies[paths[s][d].queue[j].atom] + 1;
            end;
          end;
        end;
        for j := 0 to ROUTER_DEPTH - 1 do
          if j < paths[s][d].routed then
            if paths[s][d].router[j].kind = AtomFlit then
              if copies[paths[s][d].router[j].atom] = 2 then return false; end;
              copies[paths[s][d].router[j].atom] := copies[paths[s][d].router[j].atom] + 1;
            end;
          end;
        end;
        for j := 0 to RX_DEPTH - 1 do
          if j < paths[s][d].received then
            if copies[paths[s][d].rx[j]] = 2 then return false; end;
            copies[paths[s][d].rx[j]] := copies[paths[s][d].rx[j]] + 1;
          end;
        end;
      end;
    end;
  end;
  return forall a: AtomId do copies[a] = (lost[a] ? 0 : 1) end;
end;

-- Atoms of step k that s still owes d, on the path or at s
function StillOwed(s: NodeId; d: NodeId; k: StepNumber): boolean;
begin
  for j := 0 to QUEUE_DEPTH - 1 do
    if j < paths[s][d].queued then
      if paths[s][d].queue[j].kind = AtomFlit & paths[s][d].queue[j].step = k then
        return true;
      end;
    end;
  end;
  for j := 0 to ROUTER_DEPTH - 1 do
    if j < paths[s][d].routed then
      if paths[s][d].router[j].kind = AtomFlit & paths[s][d].router[j].step = k then
        return true;
      end;
    end;
  end;
  if nodes[s].step = k & !nodes[s].unit_reset then
    if nodes[s].phase = Scan then
      return true;
    end;
    for j := 0 to BUFFER_DEPTH - 1 do
      if j < nodes[s].buffered then
        if nodes[s].buffer[j].destination = d then return true; end;
      end;
    end;
    for i: SlotId do
      if nodes[s].slots[i].pending & nodes[s].slots[i].destination = d then
        return true;
      end;
    end;
  end;
  return false;
end;

-- On a direct link the credit reaches the sender at once. Only the reset
-- runs keep returns in flight, where a pulse can meet a reset.
procedure ReturnRxCredit(s: NodeId; d: NodeId);
begin
  if ROUTER_STAGE then
    paths[s][d].rx_returns := paths[s][d].rx_returns + 1;
  else
    paths[s][d].tx_credits := paths[s][d].tx_credits + 1;
  end;
end;

-- Receive check at the far end of a path
procedure Capture(s: NodeId; d: NodeId; f: Flit);
var expected: StepNumber; early: boolean; late: boolean; step_ok: boolean;
begin
  assert !nodes[d].unit_reset "transfer into a unit in reset";
  if f.step > nodes[d].step & !recovered then
    error "flit of a step the machine rule forbids";
  end;
  expected := ExpectedStep(d);
  early := nodes[d].phase = Done & f.step = nodes[d].step;
  late := f.step < expected & nodes[d].phase = Drain;
  if ATOM_PARITY_ONLY then
    step_ok := f.step % 2 = expected % 2;
  else
    step_ok := f.step = expected;
  end;

  cover "next-step marker kept while done" STEPS = 1 | (early & f.kind = MarkerFlit);
  cover "next-step atom held while done" STEPS = 1 | (early & f.kind = AtomFlit & step_ok);
  cover "late marker dropped in the next step's drain" !TIMEOUT | (late & f.kind = MarkerFlit);
  cover "late atom dropped" !TIMEOUT | (late & f.kind = AtomFlit & !step_ok);
  cover "flit taken by a reset node after its links came back" !CORE_RESET | (d = 0 & nodes[0].was_reset);

  if f.kind = MarkerFlit then
    if f.step = expected then
      assert !StillOwed(s, d, f.step) "marker ahead of its step's atoms";
      if nodes[d].markers[s] then
        if !recovered then error "repeated marker"; end;
      else
        nodes[d].markers[s] := true;
      end;
    else
      if !recovered then error "marker of another step in normal operation"; end;
    end;
    ReturnRxCredit(s, d);
    return;
  end;

  if !step_ok then
    if !recovered then error "atom of another step in normal operation"; end;
    lost[f.atom] := true;
    ReturnRxCredit(s, d);
    return;
  end;
  if f.step != expected then
    error "stale atom passed the parity check";
  end;

  assert paths[s][d].received < RX_DEPTH "receive buffer overrun";
  paths[s][d].rx[paths[s][d].received] := f.atom;
  paths[s][d].received := paths[s][d].received + 1;
  nodes[d].outstanding := nodes[d].outstanding + 1;
  if STEP_COUNTERS then
    nodes[d].accepted := nodes[d].accepted + 1;
  end;
end;

-- Put a flit on the link after the exchange
procedure Launch(s: NodeId; d: NodeId; f: Flit);
begin
  assert paths[s][d].tx_credits > 0 "transmit without credit";
  paths[s][d].tx_credits := paths[s][d].tx_credits - 1;
  if ROUTER_STAGE then
    assert paths[s][d].routed < ROUTER_DEPTH "router buffer overrun";
    paths[s][d].router[paths[s][d].routed] := f;
    paths[s][d].routed := paths[s][d].routed + 1;
  else
    Capture(s, d, f);
  end;
end;

procedure Send(s: NodeId; d: NodeId; f: Flit);
begin
  if QUEUED_EXCHANGE then
    paths[s][d].queue[paths[s][d].queued] := f;
    paths[s][d].queued := paths[s][d].queued + 1;
  else
    Launch(s, d, f);
  end;
end;

procedure AppendDeparture(n: NodeId; i: SlotId; d: NodeId);
begin
  nodes[n].buffer[nodes[n].buffered].slot := i;
  nodes[n].buffer[nodes[n].buffered].destination := d;
  nodes[n].buffered := nodes[n].buffered + 1;
end;

procedure RemoveDeparture(n: NodeId; j: 0..BUFFER_DEPTH-1);
begin
  for k := 0 to BUFFER_DEPTH - 1 do
    if k >= j & k + 1 < nodes[n].buffered then nodes[n].buffer[k] := nodes[n].buffer[k + 1]; end;
  end;
  nodes[n].buffered := nodes[n].buffered - 1;
  undefine nodes[n].buffer[nodes[n].buffered];
end;

procedure ClearSlot(n: NodeId; i: SlotId);
begin
  nodes[n].slots[i].state := Free;
  undefine nodes[n].slots[i].atom;
  nodes[n].slots[i].snapshot := false;
  nodes[n].slots[i].counted := false;
  nodes[n].slots[i].pending := false;
  undefine nodes[n].slots[i].destination;
end;

procedure WriteArrival(n: NodeId);
var i: SlotId;
begin
  i := nodes[n].fifo[0].slot;
  assert nodes[n].slots[i].state = Allocated "arrival written to a slot it was not given";
  nodes[n].slots[i].state := Occupied;
  nodes[n].slots[i].atom := nodes[n].fifo[0].atom;
  nodes[n].slots[i].counted := true;
  for j := 0 to FIFO_DEPTH - 1 do
    if j + 1 < nodes[n].waiting then nodes[n].fifo[j] := nodes[n].fifo[j + 1]; end;
  end;
  nodes[n].waiting := nodes[n].waiting - 1;
  undefine nodes[n].fifo[nodes[n].waiting];
  nodes[n].outstanding := nodes[n].outstanding - 1;
  if STEP_COUNTERS then
    nodes[n].written := nodes[n].written + 1;
  end;
end;

procedure EnterDone(n: NodeId; kept: boolean);
begin
  cover "step ended by timeout with departures kept" !TIMEOUT | kept;
  for i: SlotId do
    assert nodes[n].slots[i].state != Allocated "slot still allocated at step_done";
    assert (nodes[n].slots[i].state = Occupied) = nodes[n].slots[i].counted
      "occupied slot without a cell, or a cell without an atom";
  end;
  nodes[n].phase := Done;
  nodes[n].step := nodes[n].step + 1;
  for m: NodeId do nodes[n].markers[m] := false; end;
  nodes[n].accepted := 0;
  nodes[n].written := 0;
  nodes[n].overflowed := 0;
  if MARKERS_IN_DRAIN_ONLY & nodes[n].marker_state = MarkersSending then
    nodes[n].marker_state := MarkersSent;
    for m: NodeId do undefine nodes[n].markers_sent[m]; end;
    undefine nodes[n].marker_step;
  end;
end;

procedure RaiseMarkers(n: NodeId);
begin
  nodes[n].marker_state := MarkersSending;
  nodes[n].marker_step := nodes[n].step;
  for m: NodeId do nodes[n].markers_sent[m] := (m = n); end;
end;

-- Every node either ran all its steps or is held by a node that was reset
function Finished(): boolean;
begin
  return forall n: NodeId do
    (nodes[n].phase = Done & nodes[n].step = STEPS)
    | (recovered & CORE_RESET & (nodes[n].phase = Done | nodes[n].phase = Idle)
       & !nodes[n].unit_reset & !nodes[n].router_reset)
  end;
end;

-- Step start under the machine rule
ruleset n: NodeId do
  rule "step start"
    (nodes[n].phase = Idle | nodes[n].phase = Done) & nodes[n].step < STEPS
    & !nodes[n].was_reset & Running(n)
    & forall m: NodeId do m = n | nodes[m].step >= nodes[n].step end
  ==>
  begin
    nodes[n].phase := Scan;
    for i: SlotId do
      nodes[n].slots[i].snapshot := nodes[n].slots[i].state = Occupied;
      nodes[n].slots[i].counted := false;
    end;
    nodes[n].scan := 0;
    while nodes[n].scan < SLOTS & !nodes[n].slots[nodes[n].scan].snapshot do
      nodes[n].scan := nodes[n].scan + 1;
    end;
    if nodes[n].scan = SLOTS then
      nodes[n].phase := Drain;
    end;
    nodes[n].marker_state := MarkersWaiting;
    for m: NodeId do undefine nodes[n].markers_sent[m]; end;
    undefine nodes[n].marker_step;
  end;
end;

-- Scan, one slot a rule
ruleset n: NodeId; choice: NodeId do
  rule "scan read"
    nodes[n].phase = Scan & !nodes[n].unit_reset & (FULL_BOX_EXCHANGE -> choice = 0)
  ==>
  var i: 0..SLOTS; d: NodeId;
  begin
    i := nodes[n].scan;
    assert nodes[n].slots[i].snapshot "scan read outside the snapshot";
    nodes[n].slots[i].snapshot := false;
    if FULL_BOX_EXCHANGE then
      d := PlannedDestination(nodes[n].slots[i].atom);
    else
      d := choice;
    end;
    if d = n then
      nodes[n].slots[i].counted := true;
    elsif nodes[n].buffered < BUFFER_DEPTH then
      AppendDeparture(n, i, d);
    else
      nodes[n].slots[i].pending := true;
      nodes[n].slots[i].destination := d;
    end;
    cover "departure buffer full, atom pending" nodes[n].slots[i].pending;
    i := i + 1;
    while i < SLOTS & !nodes[n].slots[i].snapshot do i := i + 1; end;
    nodes[n].scan := i;
    if i = SLOTS then
      nodes[n].phase := Drain;
    end;
  end;
end;

-- Pending retries after the scan. Without the head-only rule a retry that
-- finds its direction closed leaves the atom pending and moves on.
ruleset n: NodeId; i: SlotId do
  rule "pending retry"
    nodes[n].phase = Drain & !nodes[n].unit_reset
    & nodes[n].slots[i].pending & nodes[n].buffered < BUFFER_DEPTH
    & (DEPARTURE_HEAD_ONLY -> forall k: SlotId do k >= i | !nodes[n].slots[k].pending end)
    & (!DEPARTURE_HEAD_ONLY -> PathOpen(n, nodes[n].slots[i].destination))
  ==>
  begin
    AppendDeparture(n, i, nodes[n].slots[i].destination);
    nodes[n].slots[i].pending := false;
    undefine nodes[n].slots[i].destination;
  end;
end;

-- Exchange takes a departure, which frees its slot
ruleset n: NodeId; j: 0..BUFFER_DEPTH-1 do
  rule "departure taken"
    j < nodes[n].buffered & (DEPARTURE_HEAD_ONLY -> j = 0)
    & PathOpen(n, nodes[n].buffer[j].destination)
  ==>
  var f: Flit; i: SlotId; d: NodeId;
  begin
    i := nodes[n].buffer[j].slot;
    d := nodes[n].buffer[j].destination;
    f.kind := AtomFlit;
    f.atom := nodes[n].slots[i].atom;
    f.step := nodes[n].step;
    RemoveDeparture(n, j);
    ClearSlot(n, i);
    Send(n, d, f);
  end;

  -- A refused entry goes back to the pending vector and keeps its slot, so
  -- one full direction cannot hold departures to the others.
  rule "departure refused"
    !DEPARTURE_HEAD_ONLY & j < nodes[n].buffered & !nodes[n].unit_reset
    & !PathOpen(n, nodes[n].buffer[j].destination)
  ==>
  var i: SlotId;
  begin
    i := nodes[n].buffer[j].slot;
    nodes[n].slots[i].pending := true;
    nodes[n].slots[i].destination := nodes[n].buffer[j].destination;
    RemoveDeparture(n, j);
  end;
end;

-- End markers behind the last departure
function MarkersDue(n: NodeId): boolean;
begin
  return nodes[n].marker_state = MarkersSending
         | (nodes[n].marker_state = MarkersWaiting & nodes[n].phase = Drain & DepartureEmpty(n));
end;

ruleset s: NodeId; d: NodeId do
  rule "marker sent"
    s != d & MarkersDue(s) & PathOpen(s, d)
    & (nodes[s].marker_state = MarkersWaiting | !nodes[s].markers_sent[d])
  ==>
  var f: Flit;
  begin
    if nodes[s].marker_state = MarkersWaiting then
      RaiseMarkers(s);
    end;
    f.kind := MarkerFlit;
    undefine f.atom;
    f.step := nodes[s].marker_step;
    nodes[s].markers_sent[d] := true;
    if forall m: NodeId do nodes[s].markers_sent[m] end then
      nodes[s].marker_state := MarkersSent;
      for m: NodeId do undefine nodes[s].markers_sent[m]; end;
      undefine nodes[s].marker_step;
    end;
    cover "marker sent after a timeout" !(TIMEOUT & MARKERS_AFTER_SETTLE) | nodes[s].phase = Done;
    Send(s, d, f);
  end;
end;

-- Links
ruleset s: NodeId; d: NodeId do
  rule "transmit"
    s != d & QUEUED_EXCHANGE & paths[s][d].queued > 0 & paths[s][d].tx_credits > 0
    & !nodes[s].unit_reset & (ROUTER_STAGE -> !nodes[s].router_reset)
    & (!ROUTER_STAGE -> !nodes[d].unit_reset)
  ==>
  var f: Flit;
  begin
    f := paths[s][d].queue[0];
    for j := 0 to QUEUE_DEPTH - 1 do
      if j + 1 < paths[s][d].queued then paths[s][d].queue[j] := paths[s][d].queue[j + 1]; end;
    end;
    paths[s][d].queued := paths[s][d].queued - 1;
    undefine paths[s][d].queue[paths[s][d].queued];
    Launch(s, d, f);
  end;

  rule "router forward"
    s != d & ROUTER_STAGE & paths[s][d].routed > 0 & paths[s][d].router_credits > 0
    & !nodes[d].router_reset & !nodes[d].unit_reset
  ==>
  var f: Flit;
  begin
    f := paths[s][d].router[0];
    for j := 0 to ROUTER_DEPTH - 1 do
      if j + 1 < paths[s][d].routed then paths[s][d].router[j] := paths[s][d].router[j + 1]; end;
    end;
    paths[s][d].routed := paths[s][d].routed - 1;
    undefine paths[s][d].router[paths[s][d].routed];
    paths[s][d].router_credits := paths[s][d].router_credits - 1;
    if !nodes[s].router_reset then
      paths[s][d].router_returns := paths[s][d].router_returns + 1;
    end;
    Capture(s, d, f);
  end;

  rule "receive credit returned"
    s != d & paths[s][d].rx_returns > 0
  ==>
  begin
    paths[s][d].rx_returns := paths[s][d].rx_returns - 1;
    if ROUTER_STAGE then
      if !nodes[d].router_reset then
        paths[s][d].router_credits := paths[s][d].router_credits + 1;
      end;
    elsif !nodes[s].unit_reset then
      paths[s][d].tx_credits := paths[s][d].tx_credits + 1;
    end;
  end;

  rule "router credit returned"
    s != d & ROUTER_STAGE & paths[s][d].router_returns > 0
  ==>
  begin
    paths[s][d].router_returns := paths[s][d].router_returns - 1;
    if !nodes[s].unit_reset then
      paths[s][d].tx_credits := paths[s][d].tx_credits + 1;
    end;
  end;
end;

-- Steering, overflow and FIFO writes
ruleset d: NodeId; s: NodeId do
  -- Once the scan is over the FIFO write follows in the same rule.
  rule "arrival steered"
    s != d & (nodes[d].phase = Scan | (nodes[d].phase = Drain & nodes[d].waiting = 0))
    & !nodes[d].unit_reset
    & paths[s][d].received > 0 & nodes[d].waiting < FIFO_DEPTH & FreeSlot(d)
  ==>
  var i: SlotId;
  begin
    i := 0;
    while nodes[d].slots[i].state != Free do i := i + 1; end;
    nodes[d].slots[i].state := Allocated;
    nodes[d].fifo[nodes[d].waiting].atom := paths[s][d].rx[0];
    nodes[d].fifo[nodes[d].waiting].slot := i;
    nodes[d].waiting := nodes[d].waiting + 1;
    if nodes[d].phase = Drain then
      WriteArrival(d);
    end;
    for j := 0 to RX_DEPTH - 1 do
      if j + 1 < paths[s][d].received then paths[s][d].rx[j] := paths[s][d].rx[j + 1]; end;
    end;
    paths[s][d].received := paths[s][d].received - 1;
    undefine paths[s][d].rx[paths[s][d].received];
    ReturnRxCredit(s, d);
  end;

  rule "overflow drop"
    s != d & nodes[d].phase = Drain & !nodes[d].unit_reset
    & paths[s][d].received > 0 & DepartureEmpty(d) & !FreeSlot(d)
  ==>
  begin
    assert !FULL_BOX_EXCHANGE "overflow drop although every atom fits";
    lost[paths[s][d].rx[0]] := true;
    for j := 0 to RX_DEPTH - 1 do
      if j + 1 < paths[s][d].received then paths[s][d].rx[j] := paths[s][d].rx[j + 1]; end;
    end;
    paths[s][d].received := paths[s][d].received - 1;
    undefine paths[s][d].rx[paths[s][d].received];
    nodes[d].outstanding := nodes[d].outstanding - 1;
    if STEP_COUNTERS then
      nodes[d].overflowed := nodes[d].overflowed + 1;
    end;
    ReturnRxCredit(s, d);
  end;
end;

ruleset n: NodeId do
  rule "arrival written"
    nodes[n].phase = Drain & nodes[n].waiting > 0 & !nodes[n].unit_reset
  ==>
  begin
    WriteArrival(n);
  end;
end;

-- Drain ends on the token rule
ruleset n: NodeId do
  rule "drain end"
    nodes[n].phase = Drain & !nodes[n].unit_reset
    & (forall m: NodeId do m = n | nodes[n].markers[m] end)
    & (STEP_COUNTERS -> nodes[n].accepted = nodes[n].written + nodes[n].overflowed)
    & (!STEP_COUNTERS -> nodes[n].outstanding = 0)
    & DepartureEmpty(n) & nodes[n].waiting = 0
    & (!MARKERS_IN_DRAIN_ONLY -> nodes[n].marker_state = MarkersSent)
  ==>
  begin
    for s: NodeId do
      if s != n then
        assert paths[s][n].received = 0 "drain ended with an accepted atom not written";
        assert !StillOwed(s, n, nodes[n].step) "drain ended before every atom of the step came in";
      end;
    end;
    EnterDone(n, false);
  end;

  -- Settle keeps buffered and pending atoms in their slots with a cell
  rule "drain timeout"
    TIMEOUT & nodes[n].phase = Drain & !nodes[n].unit_reset
  ==>
  var kept: boolean;
  begin
    recovered := true;
    kept := !DepartureEmpty(n);
    while nodes[n].waiting > 0 do WriteArrival(n); end;
    while nodes[n].buffered > 0 do
      nodes[n].slots[nodes[n].buffer[0].slot].counted := true;
      RemoveDeparture(n, 0);
    end;
    for i: SlotId do
      if nodes[n].slots[i].pending then
        nodes[n].slots[i].pending := false;
        undefine nodes[n].slots[i].destination;
        nodes[n].slots[i].counted := true;
      end;
    end;
    if MARKERS_AFTER_SETTLE & nodes[n].marker_state = MarkersWaiting then
      RaiseMarkers(n);
    end;
    EnterDone(n, kept);
  end;
end;

-- Core reset of node 0 with the link reset rule
rule "core reset"
  CORE_RESET & !nodes[0].was_reset
==>
begin
  recovered := true;
  for i: SlotId do
    if nodes[0].slots[i].state = Occupied then lost[nodes[0].slots[i].atom] := true; end;
    ClearSlot(0, i);
  end;
  for j := 0 to FIFO_DEPTH - 1 do
    if j < nodes[0].waiting then lost[nodes[0].fifo[j].atom] := true; end;
  end;
  for m: NodeId do
    if m != 0 then
      for j := 0 to QUEUE_DEPTH - 1 do
        if j < paths[0][m].queued then
          if paths[0][m].queue[j].kind = AtomFlit then lost[paths[0][m].queue[j].atom] := true; end;
        end;
      end;
      for j := 0 to ROUTER_DEPTH - 1 do
        if j < paths[0][m].routed then
          if paths[0][m].router[j].kind = AtomFlit then lost[paths[0][m].router[j].atom] := true; end;
        end;
      end;
      for j := 0 to RX_DEPTH - 1 do
        if j < paths[m][0].received then
          lost[paths[m][0].rx[j]] := true;
        end;
      end;
      undefine paths[0][m].queue;
      paths[0][m].queued := 0;
      undefine paths[0][m].router;
      paths[0][m].routed := 0;
      paths[0][m].tx_credits := 0;
      paths[0][m].router_returns := 0;
      undefine paths[m][0].rx;
      paths[m][0].received := 0;
      paths[m][0].router_credits := 0;
      paths[m][0].rx_returns := 0;
    end;
  end;
  undefine nodes[0].buffer;
  nodes[0].buffered := 0;
  undefine nodes[0].fifo;
  nodes[0].waiting := 0;
  nodes[0].phase := Idle;
  nodes[0].step := 0;
  nodes[0].scan := 0;
  for m: NodeId do nodes[0].markers[m] := false; end;
  nodes[0].outstanding := 0;
  nodes[0].accepted := 0;
  nodes[0].written := 0;
  nodes[0].overflowed := 0;
  nodes[0].marker_state := MarkersSent;
  undefine nodes[0].marker_step;
  undefine nodes[0].markers_sent;
  nodes[0].unit_reset := true;
  nodes[0].router_reset := true;
  nodes[0].unit_advertised := false;
  nodes[0].router_advertised := false;
  nodes[0].was_reset := true;
end;

-- Each end leaves reset on its own synchronizer, in either order
ruleset n: NodeId do
  rule "unit leaves reset"
    nodes[n].unit_reset
  ==>
  begin
    nodes[n].unit_reset := false;
  end;

  rule "router port leaves reset"
    nodes[n].router_reset
  ==>
  begin
    nodes[n].router_reset := false;
  end;

  -- Credits are advertised 8 cycles after release, which we take as later
  -- than the other end's release. A pulse into an end still in reset is lost.
  rule "unit advertises receive credits"
    !nodes[n].unit_reset & !nodes[n].unit_advertised
    & (EARLY_ADVERTISE | !nodes[n].router_reset)
  ==>
  begin
    nodes[n].unit_advertised := true;
    if !nodes[n].router_reset then
      for s: NodeId do
        if s != n then paths[s][n].router_credits := RX_DEPTH; end;
      end;
    end;
  end;

  rule "router advertises port credits"
    !nodes[n].router_reset & !nodes[n].router_advertised
    & (EARLY_ADVERTISE | !nodes[n].unit_reset)
  ==>
  begin
    nodes[n].router_advertised := true;
    if !nodes[n].unit_reset then
      for d: NodeId do
        if d != n then paths[n][d].tx_credits := ROUTER_DEPTH; end;
      end;
    end;
  end;
end;

rule "finished"
  Finished()
==>
begin
end;

startstate "boxes filled"
begin
  recovered := false;
  for a: AtomId do lost[a] := false; end;
  for n: NodeId do
    nodes[n].phase := Idle;
    nodes[n].step := 0;
    nodes[n].scan := 0;
    for i: SlotId do ClearSlot(n, i); end;
    undefine nodes[n].buffer;
    nodes[n].buffered := 0;
    undefine nodes[n].fifo;
    nodes[n].waiting := 0;
    for m: NodeId do nodes[n].markers[m] := false; end;
    nodes[n].outstanding := 0;
    nodes[n].accepted := 0;
    nodes[n].written := 0;
    nodes[n].overflowed := 0;
    nodes[n].marker_state := MarkersSent;
    undefine nodes[n].marker_step;
    undefine nodes[n].markers_sent;
    nodes[n].unit_reset := false;
    nodes[n].router_reset := false;
    nodes[n].unit_advertised := true;
    nodes[n].router_advertised := true;
    nodes[n].was_reset := false;
  end;
  for s: NodeId do
    for d: NodeId do
      undefine paths[s][d];
      if s != d then
        paths[s][d].queued := 0;
        paths[s][d].routed := 0;
        paths[s][d].received := 0;
        paths[s][d].rx_returns := 0;
        paths[s][d].router_returns := 0;
        if ROUTER_STAGE then
          paths[s][d].tx_credits := ROUTER_DEPTH;
          paths[s][d].router_credits := RX_DEPTH;
        else
          paths[s][d].tx_credits := RX_DEPTH;
          paths[s][d].router_credits := 0;
        end;
      end;
    end;
  end;

  -- atom a sits in node a mod NODES, or in the full-box placement
  for a: AtomId do
    if FULL_BOX_EXCHANGE then
      nodes[a / SLOTS].slots[a % SLOTS].state := Occupied;
      nodes[a / SLOTS].slots[a % SLOTS].atom := a;
    else
      nodes[a % NODES].slots[a / NODES].state := Occupied;
      nodes[a % NODES].slots[a / NODES].atom := a;
    end;
  end;
end;

-- Properties
cover "overflow drop possible" FULL_BOX_EXCHANGE
  | exists d: NodeId do exists s: NodeId do
      s != d & nodes[d].phase = Drain & paths[s][d].received > 0
      & DepartureEmpty(d) & !FreeSlot(d)
    end end;

invariant "every atom is held exactly once, or was dropped and counted"
  Conserved();

invariant "no credit is lost or duplicated on a running link"
  forall s: NodeId do forall d: NodeId do
    s != d & Running(s) & Running(d) & !nodes[s].was_reset & !nodes[d].was_reset ->
      (ROUTER_STAGE ->
         (paths[s][d].tx_credits + paths[s][d].routed + paths[s][d].router_returns = ROUTER_DEPTH
          & paths[s][d].router_credits + paths[s][d].received + paths[s][d].rx_returns = RX_DEPTH))
      & (!ROUTER_STAGE ->
         paths[s][d].tx_credits + paths[s][d].received + paths[s][d].rx_returns = RX_DEPTH)
  end end;

invariant "credits never exceed the buffer behind them"
  forall s: NodeId do forall d: NodeId do
    s != d ->
      (ROUTER_STAGE ->
         (paths[s][d].tx_credits + paths[s][d].routed + paths[s][d].router_returns <= ROUTER_DEPTH
          & paths[s][d].router_credits + paths[s][d].received + paths[s][d].rx_returns <= RX_DEPTH))
      & (!ROUTER_STAGE ->
         paths[s][d].tx_credits + paths[s][d].received + paths[s][d].rx_returns <= RX_DEPTH)
  end end;

invariant "a reset node's links come back with full credits"
  forall n: NodeId do
    CORE_RESET & Running(n) & nodes[n].was_reset ->
      forall m: NodeId do m = n |
        (paths[n][m].tx_credits + paths[n][m].routed + paths[n][m].router_returns = ROUTER_DEPTH
         & paths[m][n].router_credits + paths[m][n].received + paths[m][n].rx_returns = RX_DEPTH)
      end
  end;

