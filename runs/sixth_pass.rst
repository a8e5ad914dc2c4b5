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

Sign-off's own drop script for VDD (from the run after W8), run again on
W8's layout with its power grid rebuilt with the M8 and M9 straps at a
5.4 um pitch and the bump points generated anew, read 2.45%, with the
average drop from 6.0 to 1.3 mV; the worst points were still the four
slices' strap middles. VSS was not run.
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
its own (f697d0b). A second choice from the delay that each off-target
buffer then showed moved them as far the other way (405, 288 and 404 ps
against 350, 2fdd91f), so an SRAM more than 15 ps off now tries the eight
nets that the estimate ranks next, each measured in place (1a246c6). The
queues then stood from 13 ps before to 42 ps after their target (C14).

The exchange built again with these changes (P18 to R22, make at 8
threads) placed at -32.6 ps, came to -65.4 ps after its tree (-78.9 ps in
C11) and to -77.8 ps after its global route and repair, with hold 0.0 /
-12.9 ps at SS / FF and no overflow (R18 of the fifth pass: -179.7 ps,
+0.6 / -15.8 ps)::

  arr3_data[59] (output)                557.90  635.74  -77.84 (VIOLATED)
  depart.g_skid[1].spare_gate.icg/ENA   1120.40 1171.76  -51.36 (VIOLATED)

Port 3's arrival outputs are still the worst, so their gate stands late
again on the global-route estimate, and the balance costs the gates that
it moved up the tree their enable's setup: before repair the skid gates'
enables read -172.6 ps. Its detailed route (D6) ended with no
violation; its ECO stage was still running when this pass landed.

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
partitions against it at SS only. On R20's database (global-route
estimate), each partition's mean register arrival, its clock pin's arrival
plus its view's own mean, against the top's register mean::

                     SS (ps)   FF (ps)   SS / FF
  top registers       694.5     412.3     1.68
  exchange            669.6     437.4     1.53
  slice 0             694.3     424.3     1.64
  slice 3             651.0     441.1     1.48

The partitions' clocks slow less from FF to SS than the top's, and the
ratio follows the BUFx2 delay buffers that the trunk stage put in (T8): ten
ahead of the top's tree and 309 ahead of its clock gates, 14 ahead of
slice 0's tap and one ahead of slice 3's. So the partitions that the trunk
sets level with the top or earlier at SS stand 12 to 29 ps after it at
FF. Delay buffers of two kinds, whose delays scale differently
between the corners, would let the trunk balance both corners. A minimum
input delay of -50 ps on the exchange's torus inputs made its placement's
hold repair insert 10,114 buffers and stop at the resizer's buffer limit
(RSZ-0060); that change was not kept. A balance of the trunk at both
corners, or room for delay cells between the pins and the partitions, is
the next step.

The top's global route on the finished partitions' views (R20) ended with
no overflow, setup -337.1 ps and hold -63.0 / -33.7 ps at SS / FF. Its
detailed route was stopped so that the slice could be built again with
this pass's changes.

The slice built again (P19 to W10)
==================================

The slice was built again by make with every change above (1a246c6): the
wider M5 straps, the gate balance, the SRAM buffers by trial and the ECO's
margins of 30 ps for setup and 3 ps for shift hold. It placed as before
(-21.7 ps), but came to -35.8 ps after its tree, against C7's -2.7 ps::

  dep_data[152] (output)                445.08  480.92  -35.84 (VIOLATED)
                      365.9  365.9   clock network delay (propagated)   launch
                      325.1 1325.1   clock network delay (propagated)   register mean

The balance moved 16 of the slice's 21 gates up the tree, which lowered
the register mean from which the output budgets count, and left the
departure registers' group 41 ps after it. The ECO's setup repair ended
at -22.5 ps against its 30 ps margin, the route after it at -22.3 ps, and
the whole sign-off of E7 (W10)::

  FAIL  electrical   13 of 14 items passed
        fail pending/*: nothing fails under the pending row amu_slice:electrical: remove the row
        fail output_setup/func/SS: -0.04048 ns (at least 0), dep_port[1]_reg/QN to dep_port[1]; 56 of 481 endpoints miss
        fail hold/func/FF: -0.007963 ns (at least 0), fifo.entry_q[420]_reg/QN to port.lrd_rsp_data_q[57]_reg/SI; 21 of 12195 endpoints miss

Setup between registers passes; the hold misses are scan inputs whose
launching and capturing registers sit in different gate groups, now 25 ps
apart at FF. So the slice keeps the tree builder's balance (a608ee6); its
gate groups met the port-skew limit in W9 without the balance. Its build
with that setting had reached its detailed route when this pass landed.

=========  ==========  ==========  ==========  ===========
Slice      W7 (E3)     W9 (E6)     W10 (E7)    limit
=========  ==========  ==========  ==========  ===========
setup      -55.8 ps    -17.3 ps    passes      0
outputs    -14.5 ps    passes      -40.5 ps    0
hold       +1.2 ps     -0.2 ps     -8.0 ps     0
slew pins  46          0           0           0
=========  ==========  ==========  ==========  ===========

Not run in this pass: flat timing, flat clock, utilization, the SLVT share
and the scan shift simulation, since no level but the slice reached a new
final layout; the top's whole run; the exchange's whole run.
