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
