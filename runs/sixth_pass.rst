==========================================
Sixth pass: from the whole runs to fixes
==========================================

This pass read the misses of the fifth pass's whole sign-off runs (W6 to
W8) and flat timing (F1) down to their causes, and put a fix for each
cause that we could show into the flow or the RTL. Figures are at SS with
the 5% derates and 30 ps setup uncertainty, hold at SS and FF with 8 ps,
from each stage's own report unless a sign-off run is named. Runs are
named as in ``index.rst``.

The slice's ECO with setup repair (E6, W9)
==========================================

W5 and W7 left the slice with two misses: setup -55.8 ps at SS on the
allocator's free map and 46 load pins of one BUFx24 net over the slew
limit. The ECO stage repaired slew and hold on its extraction and left
setup as routed, so its own figure before and after was -43.0 ps. The
resizer judges slew at the driver, where this net's was low; the far end
of its 92 AO21 inputs read 367 ps.

The stage now sets a fanout limit of 32 before its slew repair and
repairs setup on the extracted parasitics with a 15 ps margin for the
difference between its extraction and sign-off's (712010a). On E3's
routes::

  [INFO RSZ-0035] Found 224 fanout violations.
  [INFO RSZ-0038] Inserted 475 buffers in 292 nets.
  [INFO RSZ-0094] Found 929 endpoints with setup violations.
      final |  0 |  356 |  27 |  2 |  6 |  +0.2% |  -0.600 |  ... | dep_port[0]

The repair ended 0.6 ps short of its margin, 6,164 nets changed, and the
detailed route along the guides went from 12,474 violations to 0 in eight
iterations. The stage then read setup -9.7 ps, hold +9.6 ps at SS and
-0.9 ps at FF.

The whole sign-off run of E6 (W9, from a checkout of 712010a) passes 24
checks, electrical among them::

  FAIL  electrical   13 of 14 items passed
        fail pending/*: nothing fails under the pending row amu_slice:electrical: remove the row
  OPEN  slack        33 of 36 items passed
        fail setup/func/SS: -0.017343 ns (at least 0), sc_rsp_ready to chan_idle_reg/D; 3 of 12195 endpoints miss
        fail hold/func/FF: -0.000234 ns (at least 0), scan.depart.body_q[102]_reg/QN to scan.depart.body_q[474]_reg/SI

The route after the repair cost the worst path about 9 ps and sign-off's
extraction another 8. The margin is now 30 ps, and the shift paths are
repaired with 3 ps of hold margin instead of none (449cd93). W9 ran in a
checkout beside the project, where ``signoff`` found no lock to compare.

The top's IR drop
=================

The top read 4.13% on VDD against 2% after W8 (each bump fed along its
pad), and its worst point was slice 1's supply pin at (67.7, 155.5) um.
The analysis gives each of a partition's supply pin shapes an equal part
of the partition's power, fed in at the middle of the shape. For a slice
that is 1/23 of its current at the middle of each 0.12 um M5 strap. The
voltages and currents that the drop analysis writes show two parts:

- the mesh: 6.6 mA on one M8 segment beside a bump. At a 21.6 um pitch a
  16 um bump crosses one M8 strap of its net, so all of the bump's current
  comes down at one crossing;
- the slice's strap: 0.68 and 0.57 mA up the two V5 crossings next to the
  strap's middle, and about 8 mV along 2.3 um of the 0.12 um strap
  (3.9 ohm/um). About 16 mV of the 28.9 mV lie between the top's M6 and
  the strap's middle.

The same analysis, run on W8's layout with its power grid rebuilt with the
M8 and M9 straps at a 5.4 um pitch, read 2.45%, with the average drop from
6.0 to 1.3 mV; the worst points were still the four slices' strap middles.
The grid now has the mesh at 5.4 um and M5 straps 0.216 um wide, the
nearest width the grid generator takes to twice the old one, which should
nearly halve the part along the strap (a2183f3). M8 and M9 stay under the
deck's 2 um width limit. This changes every level's power grid, so every
level is built again from its grid.

The exchange (W6)
=================

Two causes lay under the exchange's setup, output and port-skew misses.

The node coordinates come from the top's register block with the
partition's 350 ps input budget and fed the header parity of all six
queues, which span the partition's 345 um height. The worst path ran from
``node_y[2]`` through five XNOR gates and their wires to queue 5's write
data (-223.4 ps), and queue 5 was clocked 165 ps before the register mean.
The exchange now registers the coordinates at its entry (874b361, after
the freeze, listed in the plan).

The tree builder balances each clock gate's subtree coarsely. With each
register's clock arrival from W6's extraction, grouped by clock gate
(deviation from the register mean, in ps)::

  group                 tree estimate (C11's database)   sign-off (W6)
  rx4.g_store           -58.4                            -35.9
  rx5.g_store           -29.6                            -46.6
  tx3_data              +41.8                            +79.6
  arr3_data             +44.8                            +89.9
  rx0.pin_flit (free)   +34.4                            -12.1

The groups are tight inside (10 to 25 ps) and spread by 135 ps between
them, so 1,564 of 6,289 port registers missed the 50 ps port-skew limit
and the arrival outputs of ports 2 and 3 missed their budget by up to
117 ps. The spread is already in the tree stage's estimate. The top's
trunk stage had a gate balance against the free registers; it now lives
in ``flow/clock_gates.tcl``, and the tree stage runs it for every clock
port after the SRAM buffers (e18ac7a, bf76eeb). On the exchange (C14) the
gate means went from 350.5-436.7 ps to 393.2-428.9 ps against the free
registers' 406.4 ps; on the slice's placement (a trial outside make)
from 328.6-368.4 ps to 315.7-351.5 ps.

In the same run three queues' clock buffers moved onto one leaf net and
came 24 to 69 ps after their target; each SRAM buffer now takes a net of
its own (f697d0b).

The top
=======

The worst setup paths of W8 and F1 ran from the exchange's arrival
outputs, 512 ps after the exchange's clock pin, through the steering's
port ranks, select and record mux into the ``arr_data`` registers: 927 ps
from the exchange's pin to the register, and 948 endpoints missed. The
steering now registers each offered arrival in an input stage and matches
from there (b0b9641, after the freeze, listed in the plan). A stage loads
while it is empty or while the steering takes its arrival, so a port
still moves one arrival a cycle. The bench passes all 16 items with an
arrival latency of 5 cycles (bound 7), a rate of 4.0 a cycle and lists 614
cycles after the last arrival (bound 700); coverage and mutants pass.

A placement of the top with that RTL and the old partition views (P17,
outside make at 4 threads, with a2183f3's grid) put the steering's
registers at +168.8 ps and ``arr_data`` at +71.5 ps, with ideal clocks.
Its worst path moved to the cell list (-83.9 ps, into list 0's read
address), whose logic shares the top column with the 1,152 new stage
registers; P16 had placed it with +1.5 ps.

The top's hold misses of W8 (-44.3 ps at FF, 2,313 endpoints) are all
inputs that run from the die's pins straight into a partition: the torus
inputs into the exchange at the east edge and the slot channels into the
slices at the west edge, with no room for the top's cells between. The top
counts their hold from its own register mean, and the trunk balances the
partitions against it at SS only. At FF the partitions' registers stood up
to 44 ps after it; we have not yet split that figure between the trunk's
SLVT buffers, the delay buffers and the partitions' own trees. A minimum
input delay of -50 ps on the exchange's torus inputs made its placement's
hold repair insert 10,114 buffers and stop at the resizer's buffer limit
(RSZ-0060); that change was not kept. A balance of the trunk at both
corners, or room for delay cells between the pins and the partitions, is
the next step.

The top's global route on the finished partitions' views (R20) ended with
no overflow, setup -337.1 ps and hold -63.0 / -33.7 ps at SS / FF. Its
detailed route was stopped so that the slice could be built again with
this pass's changes.
