-- Lamballe-AMU slice pipeline, one rule per clock cycle
--
-- One slice from scan_go to count_ready: the occupancy snapshot, one SRAM
-- read per cycle for exactly SLOTS cycles, the departure buffer and pending
-- vector, the allocator with this cycle's freed slot, the arrival input
-- register and FIFO, and the single SRAM port shared after the scan by
-- arrival writes (first) and pending retries. The exchange, the steering and
-- the sequencer are inputs chosen freely each cycle: dep_ready, an arrival
-- sent on a credit, the last arrival of the step, and the drain timeout.
-- Slot channels, the mask SRAM port and the cell values are left out, and
-- the count of kept atoms is done in the settle cycle itself.
--
-- The constants below are the passing configuration. The make fragment edits
-- them for the other runs, so keep one constant to a line.

const
  -- sizes
  SLOTS: 4;
  FIRST_ATOMS: 3;
  ARRIVALS: 3;
  BUFFER_DEPTH: 2;
  FIFO_DEPTH: 2;
  TIMEOUT: true;

  -- Rules as first planned, kept to show their counterexamples: settle keeps
  -- what the buffer and pending vector held at settle_go, and arrivals are
  -- allocated only until drain ends.
  SETTLE_AT_SETTLE_GO: false;
  ALLOCATE_UNTIL_DRAIN_END: false;

type
  SlotId: 0..SLOTS-1;
  SlotIndex: 0..SLOTS;
  AtomId: 0..FIRST_ATOMS+ARRIVALS-1;
  ArrivalCount: 0..ARRIVALS;

  Phase: enum { Scan, Drain, Count, Done };
  Holder: enum { Empty, Resident, Reserved };
  Place: enum { Absent, Present, Departed };

  Slot: record
    holder: Holder;
    atom: AtomId;
    free: boolean;
    snapshot: boolean;
    counted: boolean;
    pending: boolean;
  end;

  Entry: record
    slot: SlotId;
    atom: AtomId;
  end;

var
  phase: Phase;
  scan: SlotIndex;
  slots: array[SlotId] of Slot;
  read_valid: boolean;
  read_retry: boolean;
  read_slot: SlotId;
  buffer: array[0..BUFFER_DEPTH-1] of Entry;
  buffered: 0..BUFFER_DEPTH;
  fifo: array[0..FIFO_DEPTH-1] of Entry;
  queued: 0..FIFO_DEPTH;
  input_valid: boolean;
  input_atom: AtomId;
  credits: 0..FIFO_DEPTH;
  arrived: ArrivalCount;
  written: ArrivalCount;
  last_sent: boolean;
  scan_cycles: 0..SLOTS+1;
  scan_done: boolean;
  dep_empty: boolean;
  fifo_empty: boolean;
  place: array[AtomId] of Place;

function Offering(): boolean;
begin
  return buffered > 0 & (phase = Scan | phase = Drain);
end;

function ScanOver(): boolean;
begin
  return scan = SLOTS & !(read_valid & !read_retry);
end;

function AnyPending(): boolean;
begin
  return exists i: SlotId do slots[i].pending end;
end;

function FreeCount(): SlotIndex;
var count: SlotIndex;
begin
  count := 0;
  for i: SlotId do
    if slots[i].free then count := count + 1; end;
  end;
  return count;
end;

procedure PushDeparture(i: SlotId);
begin
  assert buffered < BUFFER_DEPTH "departure buffer overrun";
  buffer[buffered].slot := i;
  buffer[buffered].atom := slots[i].atom;
  buffered := buffered + 1;
end;

procedure PopDeparture();
begin
  for j := 0 to BUFFER_DEPTH - 1 do
    if j + 1 < buffered then buffer[j] := buffer[j + 1]; end;
  end;
  buffered := buffered - 1;
  undefine buffer[buffered];
end;

procedure ClearRead();
begin
  read_valid := false;
  read_retry := false;
  undefine read_slot;
end;

procedure Keep(i: SlotId);
begin
  assert slots[i].holder = Resident "kept slot holds no atom";
  slots[i].counted := true;
  slots[i].pending := false;
end;

-- Every atom is in exactly one place
function Conserved(): boolean;
var copies: array[AtomId] of 0..2;
begin
  for a: AtomId do copies[a] := 0; end;
  for i: SlotId do
    if slots[i].holder = Resident then
      if copies[slots[i].atom] = 2 then return false; end;
      copies[slots[i].atom] := copies[slots[i].atom] + 1;
    end;
  end;
  for j := 0 to FIFO_DEPTH - 1 do
    if j < queued then
      if copies[fifo[j].atom] = 2 then return false; end;
      copies[fifo[j].atom] := copies[fifo[j].atom] + 1;
    end;
  end;
  if input_valid then
    if copies[input_atom] = 2 then return false; end;
    copies[input_atom] := copies[input_atom] + 1;
  end;
  return forall a: AtomId do
    (place[a] = Present & copies[a] = 1) | (place[a] != Present & copies[a] = 0)
  end;
end;

ruleset ready: boolean; send: boolean; leave: boolean; timeout: boolean; last: boolean do
  rule "cycle"
    phase != Done
    & (ready -> Offering())
    & (send -> (phase = Scan | phase = Drain) & credits > 0 & arrived < ARRIVALS & !last_sent)
    & (leave -> read_valid & !read_retry & slots[read_slot].snapshot)
    & (timeout -> TIMEOUT & phase = Drain)
    & (last -> !last_sent & (phase = Scan | phase = Drain))
  ==>
  var
    freed: SlotIndex;
    allocated: SlotIndex;
    room: boolean;
    settle: boolean;
    drain_end: boolean;
    kept_at_start: array[SlotId] of boolean;
    i: SlotIndex;
    p: SlotId;
  begin
    -- sequencer decision on last cycle's registered status
    settle := timeout;
    drain_end := phase = Drain & !timeout & scan_done & dep_empty & fifo_empty
                 & last_sent & arrived = written;
    if drain_end then
      assert buffered = 0 & !AnyPending() & !read_valid "drain ended with a departure left";
      assert queued = 0 & !input_valid "drain ended with an arrival not written";
      assert forall k: SlotId do slots[k].holder != Reserved end "drain ended with a slot reserved";
    end;
    for k: SlotId do
      kept_at_start[k] := slots[k].pending
                          | exists j: 0..BUFFER_DEPTH-1 do j < buffered & buffer[j].slot = k end;
    end;
    room := buffered < BUFFER_DEPTH;

    -- departure taken by the exchange
    freed := SLOTS;
    if ready then
      freed := buffer[0].slot;
      place[buffer[0].atom] := Departed;
      PopDeparture();
      slots[freed].holder := Empty;
      undefine slots[freed].atom;
      slots[freed].counted := false;
    end;

    -- read data back from the SRAM
    if read_valid then
      p := read_slot;
      if read_retry then
        PushDeparture(p);
      elsif slots[p].snapshot then
        assert slots[p].holder = Resident "scan read a slot that changed since the snapshot";
        slots[p].snapshot := false;
        if !leave then
          slots[p].counted := true;
        elsif room then
          PushDeparture(p);
        else
          slots[p].pending := true;
          cover "departure buffer full, atom pending" true;
        end;
      end;
      ClearRead();
    end;

    -- SRAM port: scan read, else arrival write, else pending retry
    if scan < SLOTS then
      read_valid := true;
      read_retry := false;
      read_slot := scan;
      scan := scan + 1;
    elsif queued > 0 then
      assert ScanOver() | read_valid "arrival written during the scan";
      p := fifo[0].slot;
      assert slots[p].holder = Reserved "arrival written to a slot it was not given";
      slots[p].holder := Resident;
      slots[p].atom := fifo[0].atom;
      slots[p].counted := true;
      for j := 0 to FIFO_DEPTH - 1 do
        if j + 1 < queued then fifo[j] := fifo[j + 1]; end;
      end;
      queued := queued - 1;
      undefine fifo[queued];
      written := written + 1;
      if AnyPending() then
        cover "arrival write ahead of a pending retry" true;
      end;
    elsif phase = Drain & !settle & AnyPending() & buffered < BUFFER_DEPTH then
      i := 0;
      while !slots[i].pending do i := i + 1; end;
      slots[i].pending := false;
      read_valid := true;
      read_retry := true;
      read_slot := i;
    end;

    -- allocation of the arrival in the input register
    allocated := SLOTS;
    if input_valid then
      if phase = Scan | phase = Drain | (phase = Count & !ALLOCATE_UNTIL_DRAIN_END) then
        i := 0;
        while i < SLOTS & !(slots[i].free | i = freed) do i := i + 1; end;
        assert i < SLOTS "arrival with no free slot";
        assert slots[i].holder = Empty "slot allocated twice";
        if i = freed then
          cover "arrival given the slot freed in the same cycle" true;
        end;
        allocated := i;
        slots[i].holder := Reserved;
        assert queued < FIFO_DEPTH "arrival FIFO overrun";
        fifo[queued].slot := i;
        fifo[queued].atom := input_atom;
        queued := queued + 1;
        if phase = Count then
          cover "arrival landed after the drain timeout" true;
        end;
      else
        error "arrival dropped after drain ended";
      end;
      input_valid := false;
      undefine input_atom;
    end;

    -- free-slot bitmap: first free of (bitmap OR freed slot)
    if freed != SLOTS then
      slots[freed].free := true;
    end;
    if allocated != SLOTS then
      slots[allocated].free := false;
    end;

    -- steering
    if send then
      input_valid := true;
      input_atom := FIRST_ATOMS + arrived;
      place[FIRST_ATOMS + arrived] := Present;
      arrived := arrived + 1;
      credits := credits - 1;
    end;
    if last then
      last_sent := true;
    end;

    -- Settle keeps every leaving atom that has not gone: the buffer as it is
    -- after this cycle's transfer, the pending vector, and a retry read in
    -- flight, which is cancelled.
    if settle then
      cover "settle with a departure left" buffered > 0 | AnyPending() | read_valid;
      if SETTLE_AT_SETTLE_GO then
        for k: SlotId do
          if kept_at_start[k] then
            slots[k].counted := true;
            slots[k].pending := false;
          end;
        end;
        ClearRead();
      else
        for j := 0 to BUFFER_DEPTH - 1 do
          if j < buffered then Keep(buffer[j].slot); end;
        end;
        for k: SlotId do
          if slots[k].pending then Keep(k); end;
        end;
        if read_valid & read_retry then
          Keep(read_slot);
          ClearRead();
        end;
      end;
      undefine buffer;
      buffered := 0;
    end;

    -- phase
    if phase = Scan & scan_done then
      phase := Drain;
    elsif drain_end | settle then
      phase := Count;
      credits := 0;
    elsif phase = Count & queued = 0 & !input_valid & allocated = SLOTS then
      for k: SlotId do
        assert slots[k].holder != Reserved "slot still reserved at count_ready";
        assert (slots[k].holder = Resident) = slots[k].counted
          "occupied slot without a cell, or a cell without an atom";
      end;
      phase := Done;
    end;

    -- credit to the steering: a FIFO entry and a free slot not yet promised
    if (phase = Scan | phase = Drain)
       & credits + (input_valid ? 1 : 0) < FreeCount()
       & queued + credits + (input_valid ? 1 : 0) < FIFO_DEPTH then
      credits := credits + 1;
    end;

    -- registered status
    if !scan_done then
      scan_cycles := scan_cycles + 1;
      if ScanOver() then
        assert scan_cycles = SLOTS + 1 "scan did not take one cycle a slot";
        undefine scan_cycles;
      end;
    end;
    scan_done := ScanOver();
    dep_empty := buffered = 0 & !AnyPending() & !(read_valid & read_retry);
    fifo_empty := queued = 0 & !input_valid;
  end;
end;

rule "count_ready"
  phase = Done
==>
begin
end;

startstate "scan_go"
begin
  phase := Scan;
  scan := 0;
  for i: SlotId do
    if i < FIRST_ATOMS then
      slots[i].holder := Resident;
      slots[i].atom := i;
    else
      slots[i].holder := Empty;
      undefine slots[i].atom;
    end;
    slots[i].free := i >= FIRST_ATOMS;
    slots[i].snapshot := i < FIRST_ATOMS;
    slots[i].counted := false;
    slots[i].pending := false;
  end;
  ClearRead();
  undefine buffer;
  buffered := 0;
  undefine fifo;
  queued := 0;
  input_valid := false;
  undefine input_atom;
  credits := 0;
  arrived := 0;
  written := 0;
  last_sent := false;
  scan_cycles := 0;
  scan_done := false;
  dep_empty := true;
  fifo_empty := true;
  for a: AtomId do
    place[a] := (a < FIRST_ATOMS ? Present : Absent);
  end;
end;

invariant "every atom is in exactly one place"
  Conserved();

invariant "bitmap agrees with the slots"
  forall i: SlotId do slots[i].free = (slots[i].holder = Empty) end;

invariant "buffered departures still hold their slots"
  forall j: 0..BUFFER_DEPTH-1 do
    j < buffered -> (slots[buffer[j].slot].holder = Resident
                     & slots[buffer[j].slot].atom = buffer[j].atom
                     & !slots[buffer[j].slot].pending)
  end;

liveness "count_ready is reached" phase = Done;
