==========================
Lamballe-AMU design review
==========================

The plan was reviewed before design work from the requirements and the plan
alone, and only faults shown by a concrete case were recorded. The first round
gave R1 to R11, and a second round on the revised plan gave S1 to S5. Bench runs are named by their ``+test=`` argument, and
``make model`` runs the two Murphi models (messages and slice pipeline).

First round
===========

.. list-table::
   :header-rows: 1
   :widths: 5 34 8 35 18

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R1
     - Two nodes each send over 100 atoms to the other. The departure queue,
       the far receive buffers and FIFOs fill, both scans stall, neither node
       frees its SRAMs or sends markers, and their neighbors hang in drain.
     - high
     - The scan never waits. A full four-entry departure buffer leaves the
       atom in its slot, marked in a pending vector, and it is retried after
       the scan while arrivals are written. A drain timeout ends a step that
       still cannot finish.
     - ``make model`` (messages), ``backpressure``
   * - R2
     - The core resets alone while the router keeps its credits, so the router
       holds twice the buffers and overruns them. With both reset, credits
       pulsed during the synchronizer delay are lost and a port stays at zero.
     - high
     - The router's ports share ``rst_core_n``, both ends clear their credits
       and give them no earlier than 8 cycles after the release, transfer
       outputs are held low by the reset pin, and a mid-step core reset
       abandons the step.
     - ``reset_core``, ``make model`` (messages with a reset)
   * - R3
     - A neighbor's next-step atom is placed during this node's scatter and
       lands in this step's lists, and an early next-step marker ends the
       drain before a slow neighbor's marker.
     - high
     - The header carries the step, the marker mask clears at the entry to
       done, and an atom of the wrong step is dropped and counted. The plan
       states the machine rule that keeps next-step flits away until
       ``step_done``.
     - ``errors`` (wrong-step atom and marker), ``channel`` (next-step atoms while idle)
   * - R4
     - Ready is still high from its flip-flop when reset asserts, so a request
       is taken and lost. A gated buffer keeps its valid bit through reset.
       Ready falls late after ``step_start``, and a write taken then collides
       with the scan.
     - medium
     - Transfer outputs are held low by the reset pin, every clock-gate enable
       includes the reset, and close waits for accepted channel requests
       before the snapshot.
     - ``channel``, ``reset_core``
   * - R5
     - A parity error hits one end marker's header. Dropped, the step waits
       for ever on 25 markers. Trusted, a flipped kind bit turns an atom into
       an extra marker and every later step is off by one.
     - medium
     - Markers are kept in a 26-bit mask by source, so repeats change
       nothing. A bad header is dropped and counted. The drain timeout and
       ``FORCE_END`` end the step with an error flag.
     - ``errors`` (corrupted marker header), ``timeout``, ``regs`` (``FORCE_END``)
   * - R6
     - Neighbors start 150 cycles earlier. An arrival at scan cycle 20 is
       written near cycle 258 against a bound of 7, and the list bound is
       missed too. Channels closed until ``step_done`` make "visible"
       unobservable.
     - high
     - The bounds are read without contention, meaning a slice whose scan has
       ended and no other request on its SRAMs. Visible is the first cycle a
       slot read returns the atom. Reads are served in every phase but close
       and scan.
     - ``workload`` (latency in a quiet window after the scan), ``channel``
   * - R7
     - The last atom and the last marker come a cycle apart on one port. The
       marker reaches the sequencer while the atom is in the steering, drain
       ends, a count is short and the scatter overwrites the next cell. In a
       full box, an arrival is dropped while slot 255's free is in flight.
     - high
     - Drain ends only when the atoms accepted equal those written or dropped,
       with all markers in and nothing pending. Overflow needs the scan over,
       nothing pending or buffered, no free slot, and those reports stable for
       8 cycles.
     - ``ordering``, ``overflow``
   * - R8
     - A two-flit receive buffer against a 5 to 7 cycle router loop gives 1.7
       to 2.4 arrivals per cycle, and a FIFO of 4 against a 5-cycle slice loop
       gives 3.2.
     - high
     - Each port has 5 receive entries, ``ARRIVAL_DEPTH`` is at least the
       slice loop plus one, the bench router has the revision-A loop, and the
       outline is derived again from the first synthesis.
     - ``workload`` (``arrival_rate``)
   * - R9
     - Slot 40 of two slices both leave by +x in one cycle, one scan stalls,
       and it takes 257 cycles.
     - medium
     - The departure buffer of R1 keeps collisions off the scan.
       ``scan_cycles`` counts from the first read to the last.
     - ``backpressure``
   * - R10
     - Opcode, slot and a 192-bit record make 202 bits, more than the channel
       carries.
     - low
     - Opcode and slot are sideband signals beside the 192-bit record, and a
       write with bad parity is dropped and counted.
     - ``errors`` (bad write parity)
   * - R11
     - The size check allows 1.5 times the locked cell figure, which is twice
       the estimate, so a slice at 2.5 times its estimate passes.
     - medium
     - No change. The ceiling is twice each level's estimate on purpose,
       because synthesis settings alone move the count by half. The size is
       held by the first-synthesis cell count, the ``ARRIVAL_DEPTH`` rule and
       the utilization targets.
     - first synthesis at 70c9e9b and 7672909 (runs/first_synthesis.rst)

Second round
============

.. list-table::
   :header-rows: 1
   :widths: 5 34 8 35 18

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - S1
     - Boxes A and B are full, each with a queue head bound for the other.
       Every slot freed by a departure is refilled from the other five ports,
       overflow never applies while departures are pending, and the timeout
       is off, so both hang although every atom would fit.
     - high
     - Open. The slot storage cannot swap two full boxes. A fix needs a change
       of the machine's protocol (slot grants by the destination, or slots
       freed by departures on a port held for that port's arrivals until its
       markers are in) and a model check of it. Until then software must set
       a nonzero ``TIMEOUT``, which is the recovery.
     - ``make model-faults`` shows the deadlock
   * - S2
     - Atoms of the next step that a neighbor sends right after this node's
       ``step_done`` fail the step-parity check and are dropped.
     - high
     - The expected step is ``STEP``, which advances at the entry to done
       together with the clearing of the marker mask. Next-step atoms that
       come in idle or done are held in the receive buffers and the
       steering's input and skid registers, because the steering forwards
       only in scan and drain, and are placed after the next scan starts.
     - ``channel``
   * - S3
     - A drain timeout leaves an atom both in its slot and in the departure
       buffer, so it is sent and kept, and the lists are built wrong.
     - medium
     - On a timeout or forced end the departure buffer copies are discarded.
       Every atom kept in its slot, pending or buffered, takes the cell of its
       clamped coordinates and gets its {mask, cell} written and counted
       before the lists are built.
     - ``timeout``
   * - S4
     - A late end marker of step k, after a timeout, is accepted as a marker
       of step k+1 because only the step parity is checked.
     - medium
     - A marker is accepted only if its step number equals ``STEP``.
       Otherwise it is dropped and counted as wrong step.
     - ``errors``, ``timeout``
   * - S5
     - A dropped flit never returns its torus credit, so after 5 drops the
       port stalls for good.
     - high
     - Every received flit returns exactly one credit. An atom returns it when
       it leaves the receive buffer, and a marker or a dropped flit returns it
       at once.
     - ``credits``

S1 stays open and is listed as a known limitation in Lamballe-AMU plan, Known
deadlock between full boxes. The other fixes are written into the plan and
Lamballe-AMU interface.

Protocol models
===============

The two Murphi models (``make model``) were checked before the exchange,
steering and sequencer were finished, and each counterexample is replayed by
``make model-faults``. M1 refines S1, and the rest were faults of the plan that
are now fixed in the design.

.. list-table::
   :header-rows: 1
   :widths: 5 34 8 35 18

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - M1
     - Two full nodes, each with a head-of-queue atom for the other and an
       atom for a third node behind it. The third node's atoms would free
       slots, but wait behind the blocked head.
     - high
     - Open, as S1. Letting the exchange take any buffered departure whose
       queue has room removes this case when each port carries one
       destination, but the torus mixes destinations on a port, so the drain
       timeout stays the recovery.
     - ``make model-faults``
   * - M2
     - A node with no departures receives all 26 markers during its scan, and
       its drain ends before it has queued its own markers, so its neighbors
       hang.
     - high
     - Drain also waits until this node's 26 markers are queued.
     - ``model_cases``
   * - M3
     - An atom accepted before a drain timeout is written in the next step,
       whose drain ends with the atom still in a receive buffer because the
       per-step counters were cleared at done.
     - medium
     - Drain waits on a running count of atoms accepted and not yet written
       or dropped, which only a reset clears.
     - ``model_cases``
   * - M4
     - After two timeouts an atom two steps old passes the one-bit parity
       check.
     - low
     - Atoms are checked on their whole step number, as markers are, and
       every departure carries the step in which it left its slot.
     - ``model_cases``, ``timeout``
   * - M5
     - The exchange takes the departure buffer's head in the ``settle_go``
       cycle and settle keeps it too, or a retry read in flight at
       ``settle_go`` leaves its atom without a cell.
     - medium
     - Settle keeps the buffer as it stands after that cycle's transfer, the
       pending slots and the slot of a retry read in flight.
     - ``timeout``
   * - M6
     - An arrival steered in the cycle drain times out reaches the slice in
       count and is lost.
     - medium
     - The slice allocates and writes arrivals until it reports
       ``count_ready``, which waits for its input register and FIFO to empty.
     - ``model_cases``
