=====================
Bench and mutant runs
=====================

The bench runs through the sign-off tool (``signoff run signoff/amu.toml
--only lock,design,bench,mutants``), which builds it with Verilator and runs its
twelve runs on the RTL.

First full bench
================

At commit aba705a the bench and the RTL met for the first time, and 10 of 15
items passed. The five failures had four causes.

- ``reset_core``, ``reset_reg`` and ``channel`` saw transfer outputs still high
  in the cycle the core reset asserted. The RTL gates them with the pin, and a
  small experiment showed that Verilator 5.046 does not re-evaluate those
  gates when a class method writes the pin. The bench now raises events that
  module-level blocks turn into pin changes (af4bc25). A copy of the RTL with
  one gate removed fails all three runs.
- ``backpressure``: the channels stayed closed 3 cycles longer with leavers
  than for an empty box. The scan's tail waited for the last slots' pipeline
  work, so its length depended on their contents. The tail is now a fixed
  three cycles (c349a08), and the interface states the 11 closed cycles around
  the 256 reads (805caed).
- ``timeout``: eight atoms went out after a drain timeout with the next step's
  number. They had been taken from the slices into the exchange's skid buffers
  before the timeout. Each skid entry now carries its step (6c48a56).
- The protocol models' six counterexamples (design review, M1 to M6) became
  the run ``model_cases`` and fixes in the slice, exchange and sequencer.

Workload figures
================

From the ``workload`` run at commit c32ef2c (``build/signoff-mut2``):

=================  ======  ========
Figure             Value   Limit
=================  ======  ========
scan_cycles        256     <= 256
arrival_rate       4.000   >= 4.0
read_latency       4       <= 6
arrival_latency    4       <= 7
list_latency       613     <= 700
=================  ======  ========

Mutants
=======

=========  ==========================  ============================  ========
Commit     All modules (bar 26 of 30)  Control logic (bar 14 of 20)  Verdict
=========  ==========================  ============================  ========
805caed    25 of 30                    17 of 20                      FAIL
c32ef2c    28 of 30                    20 of 20                      PASS
=========  ==========================  ============================  ========

The first run's eight survivors led to these changes. The neighbor mask could
not be seen at any port, so the mask word now comes back with slot reads on
``scK_rsp_mask`` (0b189fd) and the bench checks it. The bench now flips a data
and a parity bit in each record word on every receive port and every channel
write, resets the register domain while ``reg_ack`` is high and checks that no
stale acknowledge follows, reads the cell table during count and scatter, and
fills all six departure queues.

Two mutants still survive, and both are open.

- ``steer.box_full_cycles_q[1]`` inverted, in the overflow rule's settling
  counter. The specification gives no pin-level cycle at which an overflow drop
  must appear, so the bench cannot tell 8 settling cycles from another count.
  A pin-level rule in the interface would make it testable.
- ``exchange.depart.write_valid_q[5]`` stuck at 1 at the write enable of the
  -z queue. With every queue filled the bench still sees no difference. In
  the RAM model a write enable acts only with chip enable, and the queue's
  chip enable is high only on its own write or read. On a read with the write
  enable stuck, the stray write lands on the word being read, which the model
  returns as it was and which that read consumes, so the fault may change
  nothing that reaches a pin. This was reasoned from the RAM model and
  not proved.

Survivors of the level runs
===========================

The last mutant runs of the slice and the exchange left nine and four
survivors, and the top still had the two above. We planted each of the
fifteen by hand in a scratch copy of ``rtl/`` and built the bench from it
with ``RTL_DIR`` (``make -f tb/tb.mk test-quick``, Verilator 5.046). All
fifteen passed every run before the bench changes on branch
``bench-mutants``. After them eleven fail the runs below, and the bench
passes on the unchanged RTL, also when built with ``--x-initial unique``
and started from all ones and from random values.

.. list-table::
   :header-rows: 1
   :widths: 14 34 16 36

   * - Level, draw
     - Mutant
     - Run that fails
     - First failure seen
   * - slice 0, all
     - ``scan.depart.dropped_slot[7]`` stuck at 0
     - ``timeout``
     - The leavers that slice 2 kept from slot 152 on read back with a zero
       mask word after the drain timeout.
   * - slice 27, all
     - ``any_set[i] | any_set[i + width]`` stuck at 0 in ``several_plain``
       (slots 84 to 87)
     - ``ordering``
     - With two free slots per group, two arrivals are never written and
       ``step_done`` never rises.
   * - slice 28, all
     - ``clear_group[11]`` inverted in ``pending_d``
     - ``backpressure``
     - The third every-queue-full round never reaches done, and leavers of
       that round are never sent on port 4.
   * - slice 99, control
     - ``mask_write`` stuck at 0 in ``mask_busy``
     - ``timeout``
     - Stayer reads during the settle return a mask word of 0 instead of the
       stayer's word.
   * - slice 100, control
     - ``buffer_count == 3'd0`` stuck at 1 in ``dep_empty_q``
     - ``overflow``
     - ``CNT_OVERFLOW`` reads 10 while the last leavers wait behind the
       blocked +x port, and 10 arrivals are lost where 4 are due.
   * - slice 104, control
     - ``sc_rsp_ready`` stuck at 1 in ``rsp_valid_q``
     - ``channel``
     - A response is withdrawn before the engine takes it.
   * - slice 106, control
     - bit 2 of ``outstanding_d - 3'd1`` stuck at 0
     - ``channel``
     - After one held response is taken, the channel holds 6 unanswered
       reads where it had room for 5.
   * - exchange 1, all
     - ``skid_count[0] == 2'd0`` stuck at 1 in ``skids_empty``
     - ``credits``
     - Two +x atoms follow their step's end markers.
   * - exchange 6, all
     - bit 8 of ``marker_hits`` inverted for port 2
     - ``regs``
     - ``MARKERS`` reads 0x3ffffff while neighbor 8 holds its marker back,
       and the drain ends without it.
   * - exchange 8, all
     - ``rx3.step_q[8]`` stuck at 0
     - ``regs``
     - At ``STEP`` 0xfffe the markers of port 3 are dropped as wrong step,
       and the step never ends.
   * - exchange 13, all
     - ``rx1.g_store[1].entry_record[178]`` stuck at 0
     - ``workload``, ``reset_core``, ``regs``, ``backpressure``,
       ``ordering``, ``overflow``
     - Atoms read back from the slots with bad parity.

The sign-off tool's design and bench checks pass with the new bench at all
three levels (``signoff run signoff/amu_slice.toml --only design,bench``, and
the same for ``amu_exchange`` and ``amu``). The tool's mutant check was not
run again. The bench changes behind these kills are small. Atom identities now use all
24 bits, every channel checks that a response stays offered and unchanged
until it is taken, and the runs gained the steps that the table names. The
slice and exchange benches run the same eleven runs without
``model_cases``, so no kill rests on that run.

Four mutants still pass every run, and we hold that the specification
leaves them unseen.

- Slice 20 moves the scan's parity flag from scan reads to retry and settle
  reads. A record enters a slot only through a channel write or an
  arrival, and both are dropped when their parity is bad (slot write,
  receive check 3), so every record that the slice reads back has good
  parity and the flag is never raised, with or without the fault. The
  same argument covers the slice's choice to leave or stay, which does
  not look at parity although the plan says a record with bad parity
  stays.
- Slice 97 removes the reset of the 64 cell counters. They are cleared at
  ``scan_go``, nothing is counted before that, and they are read only by
  the count stream that follows the scan of the same step. A core reset
  returns the unit to idle, so the next step clears them before they are
  read. Built with ``--x-initial unique``, the bench passed ``workload``,
  ``timeout``, ``reset_core`` and ``model_cases`` with this mutant from
  all ones and from random values.
- The top's ``steer.box_full_cycles_q[1]`` inverted makes the settling
  counter reach 8 after ten cycles instead of eight. In drain the overflow
  condition cannot clear once it holds, because slots are freed only by
  departures and channel writes are refused, so the fault only moves the
  drops two cycles later. The interface gives no cycle for a drop at the
  pins, and a test of it would take its timing from the RTL.
- The top's ``write_valid_q[5]`` stuck at 1 at the -z queue's write enable
  adds a write to every read of that queue, into the word being read. The
  RAM model returns the old word in such a cycle, the read pointer moves
  past the entry, and the queue reads an entry only while its count is
  nonzero, so the entry is written anew before it is read again. Nothing
  of the stray write reaches ``tx5_data``. This rests on the RAM model in
  ``tb/models`` and on the queue's pointers, and it was not proved.

A fifth survivor showed in the slice's whole sign-off run W21 (twelfth
pass), in the control draw; it had not been listed here before:

- Slice 96 holds ``queue_room_hold`` at 0 in the slot port's ``ready_hold``,
  so the port's idle flag no longer waits for the port to stop being ready:
  it rises whenever no request is queued or outstanding. The plan's
  close phase (Phases) stops the slot channels from accepting requests and
  waits until those already accepted have finished; the sequencer reads
  the four idle flags only in close, and only after a guard of three
  cycles that lets each slice see the close phase first. With the phase
  at close the port is not open, ``ready_hold`` is 0 with or without the
  fault, and the flag still waits for the queued and outstanding requests,
  which the fault leaves alone. Outside close the flag is read by nothing.
  This rests on the sequencer's guard in the RTL, and it was not proved.

The departure buffer's read position
====================================

A one-line fault passed every bench run at commit 4631a66: the core reset
of ``slice_depart``'s read position removed (``read_q <= '0;`` made an
empty statement, ``rtl/slice_depart.sv``). The write position and the
entry count still reset, so a reset that finds the read position away
from entry 0 leaves the buffer reading an old entry while it writes entry
0. The fault shows at the ports of ``amu`` only when both happen: a core
reset with a read position other than 0, and then a departure that waits
in the buffer behind its head. A scratch copy of the RTL with the fault
in place showed why no run saw it. The buffer takes entries from behind
its head only when departures back up (``credits``, ``backpressure``,
``overflow``, ``timeout``), and none of those runs has a core reset
followed by a backed-up step; the runs with core resets (``reset_core``,
``reset_short``, ``model_cases``) never back the buffer up. Verilator
starts every register at 0, so the first reset of a run hides it too.

The run ``backpressure`` now goes on with ``reset_departures``
(457521a): three steps of leavers to +x behind a router that returns
credits after 40 cycles, 40 to 57 leavers per slice and step, with a
core reset in idle before the second and the third step, each step
checked against the model at the transmit ports and in the box, and no
atom sent twice. With the same scratch copy instrumented, the reset
before the second step found slices 1 and 3 at read position 1, and the
one before the third step found the four slices at 1, 2, 1 and 2. The
bench cannot see the read position at the pins, so what the run reaches
rests on seed 1: another seed could leave a slice at entry 0 at both
resets, and the fault in that slice alone would then go unseen.

Results, built directly (``make -f tb/tb.mk test-quick``, Verilator
5.046, seed 1):

- Unchanged RTL: all twelve runs pass; ``reset_departures`` also passes
  alone and after ``backpressure`` when built with ``--x-initial unique
  --x-assign unique`` and started from all ones and from random values.
- The fault in every slice: only ``backpressure,reset_departures`` fails.
  After ``backpressure`` the first step already fails (the bring-up reset
  finds the positions ``backpressure`` left); alone, the second step sends
  atoms of the first step again and ``step_done`` never rises.
- The fault in slice 0 alone (the scratch copy keeps the reset in the
  other three): ``reset_departures`` alone fails in its third step.

B9 is the sign-off tool's checks through ``signoff run ... --only`` at
457521a: lock, design, bench, coverage and mutants at the top, and design,
bench, coverage and mutants at the slice and the exchange (signoff's
mutant draw, which does not hold this fault, is unchanged by the new run).

=============  ========================  ==================  ===================
Level          Bench                     Mutants, all        Mutants, control
=============  ========================  ==================  ===================
amu            12 of 12 runs pass        28 of 30            20 of 20
amu_slice      11 of 11 runs pass        30 of 30            18 of 20
amu_exchange   11 of 11 runs pass        30 of 30            20 of 20
=============  ========================  ==================  ===================

The survivors are those of W33 and W35 above, with their reasons.
Coverage: top 100% of lines and 99.8% of branches, slice 100% and 99.6%,
exchange 100% and 100%, as in W33 to W35. The tool's gate-level
simulation of the new run was not made: it needs the levels' netlists,
which this machine does not hold.
