=================
Lamballe-AMU plan
=================

Lamballe-AMU moves atoms between home boxes after every integration step of
the molecular-dynamics machine. Each node ASIC carries one unit, and each unit
holds one home box of up to 1,024 atoms in four slices of 256 slots. When a
step starts, every slice reads its slots once. An atom that has left the box
is rebased into its new box and sent to that neighbor over the torus, and an
atom that stays gets a fresh neighbor mask and cell index. Atoms that arrive
from the six torus ports are steered to the slices and written into free
slots. Once the last arrival is in, the unit builds the cell lists and raises
``step_done``, which releases the next step's import.

Ports, registers and bit layouts are specified in Lamballe-AMU interface.

Levels
======

==================  ================  ===============  ================  ==========  =====================================  ========
Level               Module            Placed           Cells (first)     Corrected   Macros                                 Layers
==================  ================  ===============  ================  ==========  =====================================  ========
Slice partition     ``amu_slice``     4 times, all R0  21,000            23,600      three ``fakeram_256x64``,              M1 to M5
                                                                                     one ``fakeram7_256x32``
Exchange partition  ``amu_exchange``  once             19,000            43,200      six ``fakeram7_64x256``                M1 to M6
Top                 ``amu``           once             12,000            20,300      two ``fakeregfile_128x64``             M1 to M7
Total                                                  115,000           158,000
==================  ================  ===============  ================  ==========  =====================================  ========

The first estimates were made before the receive buffers were sized. The
first synthesis counted 21,418 cells in a slice, 39,253 in the exchange and
18,480 in the top (143,405 in all, with ``ARRIVAL_DEPTH`` at 6, the smallest
depth that keeps four arrivals a cycle). The exchange holds the storage that
the plan fixes: six receive buffers of five records, the two-flit transmit
buffers, the departure skid buffers and the pin registers, 13,242 flip-flops
in all. The top carries the steering's input stage and crossbar and the
cell-list cursors. The corrected figures are those counts with about 10% for
the clock trees, port buffers and repair, and they count placed cells. The
function is neither cut nor padded to meet either figure.

The top contains the steering (``amu_steer``), the cell-list builder
(``amu_celllist``), the phase sequencer (``amu_seq``) and the register port
(``amu_regport`` and ``amu_csr``). Every SRAM, clock gate and synchronizer
sits behind a wrapper in ``rtl/``.

Clocks and modes
================

Almost everything runs on ``clk_core`` at 1.0 GHz, the torus flit clock. Eight
lanes at 32.5 Gb/s with 128b/130b coding carry exactly one 256-bit flit per ns,
so the unit must take a flit per cycle on every port. Only the register port
handshake runs on ``clk_reg`` at 200 MHz, asynchronous to the core. Timing is
closed at SS, 0.63 V, 100 C for setup and at SS and FF for hold.

=========  ============  ===========  ============================
Mode       ``clk_core``  ``clk_reg``  ``scan_en``, ``test_mode``
=========  ============  ===========  ============================
``func``   1.0 ns        5.0 ns       0
``shift``  10 ns         10 ns        1
=========  ============  ===========  ============================

Each reset (``rst_core_n``, ``rst_reg_n``) is asserted asynchronously and
released through a two-stage synchronizer in its own domain. Below the
synchronizers every flip-flop has a synchronous reset or none, because ASAP7
has no scan flip-flop with an asynchronous reset. The partitions take the
synchronized core reset as their input ``rst_n``.

Data formats
============

An atom record is 192 bits. It holds a box-relative position (three 26-bit
two's complement coordinates), a velocity (three 24-bit values), a 24-bit
identity, an 8-bit type and ten parity bits. The record is stored as three
64-bit words at one slot address, and each word carries its own parity, so a
word read alone can be checked.

The box spans [0, 2^24) on each axis. On one axis, a coordinate in
[-2^24, 0) belongs to the neighbor on the minus side and is rebased by adding
2^24, and one in [2^24, 2^25) belongs to the plus side and is rebased by
subtracting 2^24. A coordinate further out on any axis is a range error. Such
an atom is not rebased, stays in its slot and is counted. A leaving atom is
rebased on every axis on which it is out of the box, and each parity bit is
updated for the coordinate bits that the rebase clears, so a record with bad
parity would keep it. Such a record never leaves (see Scan).

The destination offset (dx, dy, dz) has each component in {-1, 0, +1}, so a
node has 26 neighbors. An atom leaves by the port of its first nonzero axis in
x, y, z order (0 +x, 1 -x, 2 +y, 3 -y, 4 +z, 5 -z), and the router carries an
edge or corner atom on to its destination. For example, an atom at
(2^24 + 5, -3, 100) goes to (+1, -1, 0) by port 0 and arrives at
(5, 2^24 - 3, 100).

The cell index is the top two bits of each in-box coordinate, {z, y, x}, which
gives 64 cells in a 4x4x4 grid. The neighbor mask has one bit per neighbor
offset. The bit for offset d is set when the atom lies within ``HALO`` of the
face on every axis where d is not zero. An atom kept in its slot (after a range
error or a drain timeout), or written as an arrival, with a coordinate outside
the box takes the cell and mask of its coordinates clamped to [0, 2^24 - 1].
The mask SRAM word of a slot is {mask, cell}.

A torus flit is a 64-bit header and the record. The header holds the kind
(atom or end marker), both offsets, the sender's coordinates and the step.

The migration step
==================

Phases
------

The sequencer steps through idle, close, scan, drain, count, scatter and done.
Idle follows a reset. ``step_start`` or ``CONTROL.START`` in idle or done
starts a step.

*Close* stops the slot channels from accepting new requests and waits until
those already accepted have finished, so that no channel access reaches the
SRAMs after the scan's snapshot.

*Scan* begins with a one-cycle ``scan_go``. Each slice takes a snapshot of its
occupied slots, clears its cell counters and reads slots 0 to 255, one per
cycle. Slots allocated during the scan are not in the snapshot and are never
read as atoms. A staying atom gets its {mask, cell} written and its cell
counted. A leaving atom is rebased and put in a four-entry departure buffer
with its destination, and its slot is freed when the exchange takes it. The
buffer offers its atoms to the exchange in order for all ports, so an atom
whose port queue is full holds back the slice's departures to every other
port. When the buffer is full, the atom stays in its slot, its bit is set in a
256-bit pending vector and the scan goes on. A record that fails parity at the
scan is counted and treated like a range error, so it stays and is never sent,
and a pending atom that fails parity when it is read again stays too.

*Drain* starts when every slice has finished its 256 reads. Arrivals are
written first, then pending atoms are read again and offered to the exchange,
then channel reads are served. Once every slice has no departure pending or
buffered, the sequencer raises ``send_markers`` and the exchange puts one end
marker for each of the 26 neighbors behind the last departure on that
neighbor's port (9 on each x port, 3 on each y port, 1 on each z port).

*Count* writes the arrivals still in the FIFOs. After ``count_go`` the four
slices stream their 64 counters in lock-step, one cell per cycle, and the top
forms list A from slices 0 and 1 and list B from slices 2 and 3, with the start
of each cell (a prefix sum) and a cursor per cell.

*Scatter* streams the occupied slots of slices 0 and 2, then of slices 1 and 3,
one slot per cycle. Each entry is written at its cell's cursor through the
register file's write mask, and the cursor advances. Within a cell the lower
slice comes first, and within a slice the slots are in ascending order.

*Done* raises ``step_done``. At the entry to done ``STEP`` is incremented, the
marker mask is cleared and the atom counters are cleared. The slot channels
read and write again, and the next ``step_start`` or ``START`` goes to close.

The token rule
--------------

A scan never waits on the network. Every node sends its end markers on the
same paths as its atoms, after its last departure, so a marker never overtakes
the data it closes. A node's drain ends when all of the following hold:

- a marker has been accepted from each of the 26 neighbors,
- no atom accepted at a receive port is still on its way, that is, every one
  has been written into a slot or dropped as overflow. The count runs across
  steps and only a reset clears it, so an atom held over a drain timeout is
  waited for in the next step,
- no slice has an arrival waiting or a departure pending or buffered,
- all 26 of this node's own markers have been handed to the transmit ports
  (``markers_sent``).

Markers are kept in a 26-bit mask indexed by the source offset, so a repeated
marker changes nothing. A marker is accepted only if its step number equals
``STEP``, and otherwise it is dropped and counted as wrong step. An atom is
checked the same way, on its whole step number and not only on the parity bit,
because after two drain timeouts an atom two steps old would pass a parity
check. Every departure carries the step in which it left its slot, even when a
timeout has moved ``STEP`` on before it is queued. Because ``STEP`` advances
and the marker mask clears at the entry to done, markers of the next step that
come while the unit is done or idle are kept. Atoms of the next step that come
then are checked against the new ``STEP`` and held in the receive buffers and
the steering's input and skid registers, because the steering forwards only in
scan and drain. They are placed once the next scan has started.

The unit relies on two rules of the machine:

- The router delivers the flits from one source to one destination in the
  order they were sent.
- No neighbor starts its next migration before this node's ``step_done``,
  because its integration needs this node's export, which waits on
  ``step_done``.

With these rules, a flit of the wrong step can only come after an abnormal end
of a step or from a fault, and the step checks drop it.

Credits
-------

Each slice gives the steering one credit for each arrival it can both hold in
its FIFO and place in a slot not yet promised, so an arrival is never steered
where it can't be placed. Credits exist only in scan and drain. Both sides
drop their count when the phase leaves drain, and a slice still takes and
writes every arrival it gave a credit for before it reports ``count_ready``.

Every received flit returns exactly one torus credit on ``rxN_credit``. An atom
returns it when it leaves the receive buffer (including an atom dropped as
overflow), and a marker or a dropped flit returns it in the cycle after its
check. A port pulses ``rxN_credit`` at most once per cycle, so credits due in
the same cycle go out in the following cycles.

Overflow
--------

An arrival is dropped only when the box truly cannot take it. The steering
drops and counts a waiting arrival when the phase is drain, every slice reports
no departure pending or buffered, every slice reports no free slot, and those
reports have been stable for 8 cycles. While any departure is pending a slot
can still come free, so overflow is never declared then.

Drain timeout and forced end
----------------------------

``TIMEOUT`` (off at reset) ends a drain that has lasted that many cycles, and
``CONTROL.FORCE_END`` ends it at once. Both set an error flag and lead to
count with ``settle`` set. The slices then discard the copies held in their
departure buffers. Every atom still in its slot (pending, or buffered and now
discarded) takes the cell of its clamped coordinates, gets its {mask, cell}
written and is counted before the lists are built, so it appears exactly once.
It leaves at the next step's scan. Markers not yet handed to the transmit
ports are not sent, and a neighbor that misses one ends its step by its own
timeout.

A step that ends this way is an error step. Atoms that the exchange had
already queued still go out with the old step number, and a neighbor that has
moved on drops them as wrong step. Atoms held in the receive path across the
boundary are placed in the next step, whose atom counts then disagree, so that
step ends by timeout as well. Software reads ``ERRORS`` and the counters and
decides whether to go on or reset the machine.

Known deadlock between full boxes
---------------------------------

Two full boxes A and B that exchange atoms can deadlock even when every atom
would fit. Each has a queue head bound for the other, and every slot freed by
a departure is refilled from the other five ports. Overflow never applies
while departures are pending, and the timeout is off by default. The slot
storage cannot swap two full boxes, so a real fix needs a change of the
machine's protocol (slot grants by the destination, or slots freed by
departures on a port held for that port's arrivals until its markers are in)
and a model check of it. Until then software must set a nonzero ``TIMEOUT``,
which is the recovery. ``make model-faults`` shows the deadlock.

Resets
======

Every output that accepts or offers a transfer is forced low, combinationally,
from the assertion of its reset pin until the domain's synchronized reset
releases, so no port accepts a transfer while the logic behind it is in reset,
whatever the width of the pulse and whether or not the clock runs in it. ``rst_core_n`` forces
``scK_req_ready``, ``scK_rsp_valid``, ``txN_valid``, ``rxN_credit`` and
``step_done``, and ``rst_reg_n`` forces ``reg_ack``. Every clock-gate enable
includes the reset, so gated banks are reset too.

A core reset alone abandons any step and returns the unit to idle with every
core register at its reset value. The free bitmap resets to all free, so the
box is empty. Flits in the queues and buffers are lost. Each partition
registers the synchronized reset once at its entry and drives its logic and
gate enables from that register, because the reset's wire from the top's
synchronizer and its tree over the partition need a whole cycle. The
partitions therefore enter and leave reset one cycle after the top's own
logic, and the core logic is out of reset at most 5 cycles after
``rst_core_n`` rises. A register access that
meets a core reset is performed after the release and acknowledged then.

The router's ports toward the unit share ``rst_core_n``. Both ends clear their
credits, and each end advertises its own credits no earlier than 8 cycles after
the release. This keeps a credit from being pulsed while the other end's
synchronizer still holds it in reset, and keeps the router from holding credits
for buffers that the reset emptied. A mid-step core reset leaves the neighbors
in drain until their timeouts flag it, and the machine recovers with a machine
reset.

A register-domain reset alone returns the register port to idle. An access
that the core has already seen is completed in the core without an
acknowledge, and the port forwards no new request until the core has dropped
its acknowledge of the old one. The core registers are not touched.

Latency and throughput
======================

The latency bounds hold without contention, which we read as a slice whose
scan has ended and no other request waiting on the same SRAMs. An arrival is
visible in the first cycle in which a slot read at the slice's SRAMs returns
it. An arrival during the local scan waits for the scan to end, and the bench
measures the bounds in a quiet window after the scan. The pipelines below are
the plan, and only the bounds are binding.

=====================================================================  =============  ===========
Path                                                                   Planned        Bound
=====================================================================  =============  ===========
Slot read, request taken at the pin to ``scK_rsp_valid`` at the pin    4 cycles       6 cycles
Arrival, flit at ``rxN_*`` to visible                                  7 cycles       7 cycles
Cell lists, last flit of the step at the pins to ``step_done``         about 609      700 cycles
Scan of a full box, first slot read to last                            256 cycles     256 cycles
Arrivals absorbed after the scan, all six ports offering               4 per cycle    4 per cycle
=====================================================================  =============  ===========

The slot read loads the request into the pin register, registers the SRAM
address a cycle later, reads the SRAMs, registers the read data beside them and
loads the response register at the west edge, four edges in all. List and table
reads go through the top and take about 6 cycles, and they have no bound.

The arrival path has no spare cycle, so a register added anywhere on it must be
paid for elsewhere on it.

=====  ===========================================================================
Cycle  Arrival stage
=====  ===========================================================================
-1     flit valid at ``rxN_valid`` and ``rxN_data``, sampled at edge 0
0      flit in the rx pin register of the exchange
1      header, step and parity checked, record at the exchange output (``arrN_valid``)
2      record in the steering input register
3      slice chosen, record at the steering output (``arr_valid``)
4      record in the slice FIFO with its slot allocated, {mask, cell} computed
5      record and {mask, cell} at the SRAMs, written at edge 6
6      slot occupied, and a slot read waiting behind the write reaches the SRAMs
7      a slot read at the SRAMs returns the record
=====  ===========================================================================

==========================================  ==========================
Cell-list stage                             Cycles
==========================================  ==========================
last flit to written (arrival path)         6
FIFO backlog in the slice                   up to ``ARRIVAL_DEPTH``
drain end seen, count entered               4
settle, ``count_ready``                     3
``count_go`` and 64 counter cycles          65
prefix and cell table                       4
scatter of slices 0 and 2, then 1 and 3     514
last list write, entry to done              3
==========================================  ==========================

With ``ARRIVAL_DEPTH`` at 10 the sum is 609 cycles, which leaves 91 cycles of
the 700-cycle bound. The scan count, ``scan_cycles``, counts the 256 reads from
the first to the last, and a departure buffer keeps two slices that send to one
queue from stretching it.

The arrival rate is measured after the scan with all six ports offering and
the bench's router model returning credits with the revision-A loop.

Binding paths
-------------

Five paths are expected to bind at the slow corner, and each has a register on
both sides: the allocator's find-first-free, the steering's rotation over six
inputs, the cell cursor's read, increment and write, the departure arbitration
over four slices, and the wires from the steering to slices 0 and 3. The
allocator can't be pipelined, because back-to-back arrivals need distinct
slots. It picks the lowest slot that is free or freed by this cycle's
departure, first among 16 groups by a registered summary, then within one.

Buffer depths
-------------

The slice credit loop is 5 cycles: a FIFO entry is written to the SRAMs, its
credit pulse is registered, the steering counts it, the steering registers an
arrival for the slice, and the slice captures it. One arrival per cycle per
slice therefore needs 5 entries, and ``ARRIVAL_DEPTH`` must be at least the
loop plus one, which is 6. The requirements accept 4 to 10 and plan 8, so the
usable range is 6 to 10. ``ARRIVAL_DEPTH`` is set once, after the first
synthesis, to the value in that range that brings the total nearest 115,000
placed cells. One step of it moves the total by about 1,100 cells. The
estimates under Floorplan put the total near 124,000 cells at depth 8, mostly
because of the receive buffers, so the rule is likely to settle on 6. Each
slice takes a burst of that many arrivals before its credits stall the router.

Four arrivals per cycle over six ports is two thirds of a flit per cycle per
port. The torus credit loop, from a credit leaving ``rxN_credit`` to the flit
it paid for leaving the receive buffer, is about 7 cycles with the revision-A
router (estimate), so each port needs ceil(7 x 2/3) = 5 receive buffer entries.
Revision B's router has a shorter loop, and the same 5 entries cover it.

Floorplan
=========

The outline is 1.6 times as tall as wide. We size the partitions from the
utilization targets, then check that the exchange's queue column fits beside
the keep-out. Cell areas are estimated from the storage each level holds,
with 0.36 um² for a scan flip-flop (SDFHx1) and 0.075 um² for every other
cell. A slice, for example, holds about 5,400 flip-flops: the free bitmap,
snapshot and pending vectors (768), the FIFO at depth 8 (1,600), the departure
buffer (800), the cell counters (576), the channel registers (800) and the
scanner and control. The outline is derived again from the first synthesis.

==================  ========  ===========  =========  ===========  ==============================  =============
Region              Cells     Flip-flops   Cell area  Utilization  Macro footprint with halos      Area
==================  ========  ===========  =========  ===========  ==============================  =============
Slice               21,000    5,400        3,140 um²  54%          68.5 x 46 um (3,150 um²)        8,960 um²
Exchange            19,000    8,400        3,860 um²  52%          37.3 x 294.8 um (10,980 um²)    18,400 um²
Receive buffers     9,300     5,760        2,370 um²  52%                                          4,550 um²
Top                 12,000    7,000        2,930 um²  about 30%    2 x 12.4 x 37.6 um (930 um²)    what remains
==================  ========  ===========  =========  ===========  ==============================  =============

Cell and flip-flop counts are estimates, and the receive buffers are part of
the exchange.

The six 64x256 queues (33.25 x 46.8 um) stand in one column, each level with
its torus port band, and with 2 um halos and 2 um between them the column is
294.8 um tall. It sits above the keep-out, which is a fifth of the width on a
side, with 4 um of clearance and 1.6 um at the north edge. The height is
therefore at least 294.8 + 5.6 + W/5, and with H = 1.6 W that gives
W >= 214.9 um. We take W = 216 um, which is 4,000 placement sites, and
H = 345.6 um, which is 1,280 rows.

===============  =================================================================  ====================
Region           Place                                                              Size (first cut)
===============  =================================================================  ====================
Keep-out         south-east corner, all layers                                      43.2 x 43.2 um
Slices 0 to 3    a column on the west edge, slice 0 at the south, slice 3 at the    112 x 81 um each,
                 north-west corner                                                  6 um apart
Exchange         east edge, from 4 um above the keep-out to 1.6 um below the        78 x 296.8 um
                 north edge
Top column       between the slices and the exchange                                26 um wide
Top south strip  between the top column and the keep-out, below the exchange        34.8 x 47.2 um
===============  =================================================================  ====================

The slices' column is 4 x 81 + 3 x 6 = 342 um with 1.8 um at each end, and
112 x 81 um holds the 8,960 um² of a slice. The exchange's 78 x 296.8 um holds
its 22,950 um² with the receive buffers inside. The 6 um gaps between slices
are the only plain channels, well inside the specification's 12 um. The top
keeps the rest, about 9,700 um² of placement area outside its two register
files, which its cells fill to about 30%. That space carries the repeaters of
the six 192-bit arrival buses and of the buses from the steering to the slices,
and it leaves room if the receive buffers have to move next to the steering.

Inside a slice the four SRAMs (42 um tall) stand in one row as two mirrored
pairs, so that every pin edge faces the scanner and allocator. In the exchange
the queues are mirrored so their pins face the port logic to the east, and the
arrival and departure buses cross them on M6: every pin on the exchange's west
edge is on M6, each slice's departure bus stands level with that slice's
departure pins, and the arrival buses follow in port order from port 5 at the
south, as the torus bands do on the east edge. The list register files stand
in the top column level with the list-read pins of the slices they serve. The
top routes over the slices on M6 and M7 and over the exchange on M7.

Pins
----

=====  ===========================================================  ===========================
Edge   Pins                                                         Layers and pitch
=====  ===========================================================  ===========================
East   six torus ports in 49.5 um bands, port 0 at the north and    M4 and M6, about 0.19 um
       port 5 just above the keep-out, 516 pins per band            (4 M4 or 3 M6 tracks)
West   slot channel k level with slice k, 430 pins per channel      M4 and M6, 0.384 um
South  register port, clocks, resets, ``step_start``,               M5 and M7, 0.384 um
       ``step_done``, ``scan_en``, ``test_mode`` and scan ports
       (179 pins), west of the keep-out under the top column
       and strip
North  free in revision A, channel 3 in revision B across slice 3   M5 and M7, 0.384 um
=====  ===========================================================  ===========================

Clock
-----

``clk_core`` enters at the south edge under the top column. A trunk up the
column feeds each partition's clock pin at its inner edge and the top's own
registers. ``clk_reg`` feeds only the register port in the south strip. The
tree is frozen for revision B, so the budgets below must hold for both
revisions.

=================================================  ===============  ======
Budget                                             Insertion delay  Skew
=================================================  ===============  ======
Top trunk, clock pin to each partition clock pin   250 ps           20 ps
Partition tree, clock pin to registers             300 ps           60 ps
Margin                                             40 ps            20 ps
Total, the specification's limit                   590 ps           100 ps
=================================================  ===============  ======

The port registers in each partition stay within 30 ps of the mean clock
arrival, because the port budgets count from that mean. The split rests on
estimates of a 340 um trunk on M7 and a tree of about 5,000 flip-flops per
slice. The trunk uses the same LVT buffers as the partitions' trees, so that
its balance at SS also holds at FF: an SLVT trunk keeps more of its SS delay
at FF than the trees do, and put the exchange 45 ps behind the top's
registers there (tenth pass).

The top's trunk and its own tree route on M6 and M7, the layers that the
top column uses least. On M4 to M7 the global router's overflow
iterations in the column took some of them up to 240 um out of
their way and clocked the top's registers up to 1,007.6 ps at SS (twelfth
pass). The top's own tree is still the tree builder's, one root for its
free registers over the whole column, and spreads them over about 260 ps
on estimated wires; the budget above assumes a spine with local trees for
them, which is not yet built.

Port budgets
------------

Every signal between levels leaves a flip-flop and enters one. A crossing
has the period less the 30 ps setup uncertainty, 970 ps, for the launching
side, the top's wire, the skew between the two registers (100 ps, the
tree's limit) and the capturing side. The partitions' constraints give each
side its share as an outside delay, counted from the partition's mean
register clock.

=====================================  ==============  ==============  ============================
Crossing                               Launching side  Capturing side  Left for wire and skew
=====================================  ==============  ==============  ============================
Slice or exchange output to the top    220 ps (750)    the top's own   750 ps, of which the longest
                                                                       wire (300 um) takes 130
Exchange arrivals to the steering      320 ps (650)    input stage     650 ps, about 90 of wire
Top to a slice or the exchange         the top's own   620 ps (350)    350 ps with the top's logic
Slice departures to the exchange       220 ps (750)    520 ps (450)    230 ps, under 60 um of wire
Exchange ``dep_ready`` to a slice      170 ps (800)    670 ps (300)    130 ps, under 60 um of wire
Torus ports, revision B at the die     370 ps (600)    370 ps (600)    50 ps in the top
Slot channels at the die               470 ps (500)    470 ps (500)    100 ps in the top
=====================================  ==============  ==============  ============================

Outside delays are in parentheses. The departure bus and ``dep_ready`` run
straight across the top column between pins that stand level with each
other, so their wires are short, and the exchange's ``dep_ready`` logic
and the slices' slot-free logic can keep most of the cycle. The steering
registers each arrival in an input stage, so the exchange's arrivals can
take a third of the cycle inside the partition. A first split gave every
partition output 850 ps outside, which left 120 ps inside. A flip-flop,
its inverter and the pin's buffer take 110 to 120 ps at SS, and the setup
check derates the budget's reference register early and the launching one
late, about 38 ps apart at a 380 ps insertion delay. The tree stage then
had to clock those output registers ahead of the mean, and the early
leaves broke the 50 ps port skew limit (slice 68.6 ps, exchange 172.1 ps,
runs W12 and W13).

Power
-----

The specification's 3% static IR budget per rail is shared between the levels,
since their drops add. The top, whose M6 and M7 straps and M8 and M9 mesh carry
the current of the whole unit from the bump points, takes 2% (14 mV at the
0.7 V typical supply). Each partition takes 1% (7 mV) from its supply pins
down to its cells, with M1 and M2 rails and straps up to its top layer.

=============  =========  ==========  =====================
Level          SRAMs      SRAM power  SRAM current at 0.7 V
=============  =========  ==========  =====================
Slice (each)   4 x 3 mW   12 mW       17 mA
Exchange       6 x 5 mW   30 mW       43 mA
Top            2 x 3 mW   6 mW        9 mA
Unit           24         84 mW       120 mA
=============  =========  ==========  =====================

The logic power comes from the workload run's activity and is added to these
figures when the grid is checked. The exchange has the largest SRAM current in
one partition, so its straps are the densest.

Test and scan
=============

The design has full scan with ASAP7 SDFH flip-flops, swapped in after
synthesis, and 45 chains, each with its own ``scan_in[i]`` and
``scan_out[i]``. No chain mixes the two clock domains, so no lockup latch is
needed. The chain count follows from keeping every chain under 1,000
flip-flops with the flip-flop counts of the first synthesis (5,952 in a slice,
13,370 in the exchange, 4,455 and 76 in the top's two domains). The top's
core logic grew to about 5,700 flip-flops with the cell list's queue heads and
the steering's input stage, so it has six chains.

=======================  ====================  ================================
Chains                   Level                 Flip-flops per chain
=======================  ====================  ================================
``scan_in[6K+5:6K]``     slice K               about 990
``scan_in[37:24]``       exchange              about 955
``scan_in[43:38]``       top, ``clk_core``     about 950
``scan_in[44]``          top, ``clk_reg``      about 80
=======================  ====================  ================================

In ``shift`` both clocks run at 100 MHz and ``scan_en`` and ``test_mode`` are
1. Clock gates are ICG cells behind the ``clock_gate`` wrapper with
``test_mode`` on their test enable, and they gate register banks (FIFO entries,
scanner, cursor tables, port buffers), not single flip-flops. The two stages
of each reset synchronizer have an asynchronous reset, so they stay out of the
chains, and the tester holds both reset pins high while shifting. The longest
chain sets the shift time.

Each chain is stitched after global placement. Its ends are the flip-flops
nearest its ports, and in between it takes the flip-flops of one clock group
(one gate's bank, or the free registers) before it moves to the next, groups
in the order of their centres along the pin edge. A gated bank's clock
arrives up to 90 ps after the free registers' at FF before the tree is
routed, so a chain that changes group at every step needs a hold buffer at
nearly every scan input.

Protocol models
===============

The migration protocol is model-checked with Murphi (rumur) before the
exchange, steering and sequencer RTL is written. ``make model`` runs two models
outside CI. The messages model (``model/messages.m``) has two or three nodes
with small queues, FIFOs and credits, atoms, markers, step numbers and a core
reset, and checks for deadlock, for no atom lost or duplicated, and for
markers after data. The pipeline model (``model/slice_pipeline.m``) follows
one slice cycle by cycle with the occupancy snapshot, scan reads, departure
buffer and pending vector, allocation with same-cycle frees, FIFO writes and
retries. Each counterexample becomes a bench
run. ``make model-faults`` runs the messages model on two full boxes that
exchange atoms and shows the open deadlock described above.

RTL freeze
==========

The RTL is frozen at commit d4e16c1. The last changes before the freeze came
from the first routed runs and the bench: each partition registers its reset
at the entry, the allocator selects its next group pick by the departure
ready at the end, and the register port drops an access whose request fell
during a register reset. From the freeze on, an RTL change needs a reason from
a report, a review or a failing test, and its commit names that reason.

Changes since the freeze:

- b03d33e, for the top's placement report (-130.1 ps, runs P11): each
  read queue of the cell list keeps its head entry in a register, and the
  list arbiter's grant is written out for each priority instead of a
  borrow chain; the register block registers its event counts ahead of the
  counters' adders, so a count shows one cycle after its flag. The bench
  passes unchanged, and a bounded equivalence run compares the new cell
  list with the old one (scripts/equiv/celllist_equiv.sh).
- 874b361, for the exchange's sign-off (W6): the exchange registers the node
  coordinates at its entry. Its worst path ran from the ``node_y`` pin
  through the header parity into departure queue 5's write data, -223.4 ps
  at SS, because the coordinates arrive with the partition's 350 ps input
  budget and the six queues span its height. A write of ``NODE`` now
  reaches the flits one cycle later, which the interface already allows
  (software writes it only in idle or done). The bench passes unchanged.
- b0b9641, for the top's sign-off (W8, -218.3 ps at SS) and flat timing (F1,
  -248.0 ps): the steering registers each offered arrival in an input
  stage before the match. The port ranks, the select and the record mux had
  run from the exchange's arrival outputs, which reach the top about 510 ps
  after the exchange's clock pin. The stage loads while it is empty or while
  the steering takes its arrival, so each port still moves one arrival a
  cycle. This is the steering input register of the arrival stages above.
  The arrival latency goes from 6 to 7 cycles and the bench's list latency
  from 613 to 614.
- 0793590, for interface, Requests that meet (``HALO`` written during a
  step): the slice loads 2^24 - ``HALO`` and its nonzero flag together with
  the minus-side threshold from its pin register. They had loaded a cycle
  after it, so one atom scanned or placed in that cycle mixed the two
  values. A write now reaches the thresholds one cycle later.
- 46d3c07, for plan, The migration step, Scan: the scanner registers each
  record's parity check beside it, and a record with bad parity stays in its
  slot on scan and retry reads and is never sent. Before, such a record left
  with its parity computed afresh, so a neighbor's check passed it.
- f72d055, for the receive check (plan, The token rule, and design review
  S4): ``STEP`` advances at the edge that raises ``step_done``, one cycle
  earlier, so a flit sampled while ``step_done`` is high is checked against
  the new step. The marker mask stays clear for the three cycles in which a
  marker checked against the old step can still arrive.
- a45f7e5, for interface, Reset at the ports: every transfer output is gated
  by the synchronized reset as well as its pin. A pulse that met fewer than
  two clock edges, or ended before the clocks started, let the output
  registers' old or power-up values reach the pins until the partitions'
  registered reset cleared them.
- 0a58b3f, for interface, Requests that meet (the register port across a
  core reset): the port side synchronizes the core reset on ``clk_reg`` and
  delivers no acknowledge from its assertion until one ``clk_reg`` edge after
  its release, so an access not yet acknowledged is performed after the
  release and returns its new result. The request to the core falls as the
  acknowledge is delivered, so an acknowledged access is never performed
  again.
- dfbf818, for integration notes, Clocks and resets (resets released before
  the clocks start): the core's request synchronizer takes the port side's
  request gated by the synchronized register reset. The request register is
  reset only on a ``clk_reg`` edge, so when ``clk_core`` ran first after
  such a reset, the core performed the register's old or power-up value,
  with its held address and data, as an access.
- d3539f9, for the top's global route (R40, -156.6 ps at SS into
  ``tx0_valid``): the reset gates of the twelve torus outputs take a
  synchronizer of their own from ``rst_core_n``. Their gates stand on the
  east edge, and the core's synchronizer in the top column reached them
  only round the exchange, about 500 um. The two synchronizers release at
  the same edge, or one edge apart where the release meets an edge.

Revision B
==========

Revision B is a script on the routed revision-A database. It moves channel 3's
pins to the north edge in their own order, reroutes those nets in the top and
times the torus ports at 550 ps, with the clock tree, macros, outlines and
other pins unchanged. It may touch at most 3% of each partition's cells (about
630 in a slice, 570 in the exchange) and 10% of the top's (about 1,200). Slice
3 at the north-west corner, channels without top-level flip-flops and torus
paths designed for 550 ps keep it inside those limits.

``make eco-b`` runs it in two steps on ``build/amu/final.odb``, each a script
of its own under ``flow/eco_b``:

#. ``pins.tcl`` places the 430 channel-3 pins on the north edge over slice 3.
   They follow slice 3's channel pins, which stand on its west edge: the pin
   whose slice pin is highest goes westmost, M5 and M7 take turns at 0.384 um
   each, and the row starts 1.152 um east of the slice's west edge. The router
   can then take each wire down on M7 over the slice, west on M6 and down to the
   slice's M4 pin in the 4.32 um strip west of it, without crossing another.
#. ``route.tcl`` takes the wires off every signal net, keeps the clock nets'
   wires, and routes the signal nets again from a fresh global route, so the
   frozen tree keeps its timing.

The top's finishing stage and stream-out then run as for revision A, into
``build/amu_b``. No cell is added, moved or resized, so the partitions are
revision A's and have no configuration of their own. The torus ports were
timed at 550 ps in revision A already, so revision B's constraints are revision
A's files. ``signoff/amu_b.toml`` freezes the netlist, the clock tree, the
outline, the placement and every pin but channel 3's against revision A's
final database, and ``make disturbance`` counts the cells touched at each
level.
