======================================================================
Thirteenth pass: the exchange's surplus delay cells, and the top's ECO
======================================================================

This pass took the exchange's setup misses on its torus inputs to their
cause, gave the exchange a third ECO round that it keeps, and finished the
top on E28's and E30's views. Figures are at SS with the 5% derates and
30 ps setup uncertainty, hold at SS and FF, from each stage's own report
unless a sign-off run is named. Builds ran at 8 threads, two at a time on
the 15 cores.

The exchange's delay cells (E33, E34, W23)
==========================================

W22 (E30) had 102 endpoints short of setup, 94 of them rx5's pin
flip-flops behind the torus inputs. The worst of those, in the flow's own
timing on E30's extracted routes::

  rx5_data[51]  ->  hold27089 HB4  ->  hold18609 HB4  ->  hold17277 BUFx2
                ->  hold18610 HB4  ->  input2312 BUFx2  ->  hold18611 BUFx2
                ->  rx5.header[51]_reg/D
  setup -38.7 ps at SS, 380 ps from the pin to D
  hold  +64.3 ps at FF, +170.0 ps at SS

The hold repairs of the earlier stages had put the delay cells in against
clock arrivals that the routed tree no longer has, and the ECO stage's
setup repair runs with buffer removal off, so nothing took them out again.
The resizer's own ``remove_buffers`` refuses these cells (RSZ-0097, "is
constrained"). A new stage between the second and third rounds,
``flow/eco_trim.tcl`` (4badc44), walks each path that misses setup and
gives its delay cells, the slowest first, the fastest smaller delay cell
or BUFx2 that keeps every hold path through the cell 20 ps of slack at SS
and at FF, until the endpoint meets setup. A cell is only replaced by one
no wider, so the placement stays legal and no net changes. On E30 it
resized 18 cells (E33), and none had to go back for the shift paths::

  E30  -59.8 ps  TNS -284.4 ps  21 endpoints  hold +16.5 / +4.8 ps
  E33  -59.8 ps  TNS -132.9 ps   4 endpoints  hold +16.5 / +4.8 ps

The exchange's third round now runs on that database with the 80 um wire
bound and its unchanged cells locked, and without the leaf split and the
edge margin that X13 and E25 had lost hold and setup with. Its slew and
length repair put 1,044 buffers on 1,082 nets, and it routed along the
kept guides to no violation (E34). W23 is its whole sign-off::

  E34  -44.9 ps, TNS -0.10 ns, hold +9.0 / +3.9 ps, 0 router violations
  W23  setup -46.0 ps on 9 endpoints (W22: -77.1 ps on 102), TNS -0.17 ns
       (-1.39), hold +4.7 ps, output -28.2 ps on dep0_ready (-9.9 ps),
       19 slew pins up to 484.6 ps (107 up to 648.3 ps), port skew 65.0 ps
       on 8 registers (64.1 ps on 48), clock slew 164.8 ps at TT on 11 pins
       (178.2 ps), LVS, DRC, IR and mutants pass

What is left on the exchange:

- The clock gates of skid buffer 0 (-46.0 and -39.3 ps). The gate's clock
  pin is reached at 269 ps, against the 505 ps of the register that the
  450 ps input budget counts from, because the gate stands at the root of
  its own subtree. The enable also arrives at 124 ps of slew over a
  12.9 fF wire, which costs the gate 82 ps of setup time. This needs the
  departure inputs' budget shared again, or the gate clocked nearer its
  registers.
- ``dep0_ready`` (-28.2 ps): its register is clocked 42 ps after the
  reference, inside the port skew that the tree leaves.
- 19 slew pins on flit-packing nets of 64 to 78 um beside the queue
  column, under the 80 um bound, whose routed wires read up to 485 ps.
- Port skew and clock slew, as before (the third round no longer splits
  leaves).

The third round's eco.tcl was that of 4badc44; the setup repair's mode
(below) changed after it ran, and the exchange was not routed again for
it. Its key was held with ``make -o`` while the rest of the stage chain
ran, and W23 ran in a worktree whose checkout has no lock folder, so its
lock check reads N/A.

The ECO stage's setup repair mode (673d294)
===========================================

The top's first ECO round (E31, and the same round started again at the
beginning of this pass) began its setup repair on the scan-enable pins of
the register port's flip-flops::

  Found 552 endpoints with setup violations.
  0*  WNS -597.684  reg_rdata[21]_reg/SE
  final  -97.636    reg_rdata[20]_reg/SE

The stage's repair ran with scan_en free, where every other stage repairs
setup in functional mode, so it spent its effort on paths that sign-off
times in neither mode. In functional mode the same round (E32) found 476
endpoints, starting at -301.7 ps on ``arr_data[351]_reg/D`` after the
slew repair, and ended at -62.4 ps on ``arr_data[358]_reg/D``. The
partitions' rounds named no scan-enable endpoint in their repair tables;
they were not run again.

The constraints' reference register (3393f66)
=============================================

Every level's SDC refers its ports to the register whose clock arrives
nearest the mean (``at_mean_arrival``), which it finds when it is read.
The routed stages read the constraints before their parasitics, so the
flow picked that register on a tree timed without wires, while sign-off
reads the parasitics first. On the top's D17 routes, read in a probe with
the flow's two corners::

  flow's pick    celllist.g_list[0].cursor_q[320]_reg  SS 616.5 ps  FF 356.3 ps
  means                                                SS 679.3 ps  FF 398.6 ps
  nearest at SS  steer.stage_data_q[915]_reg           SS 679.0 ps  FF 408.8 ps

The flow's ports were thus referred 63 ps early at SS and 42 ps early at
FF. The ECO round read hold -19.6 ps at FF on 1,216 endpoints, all at
ports and partition pins, and added 1,339 hold buffers to the crowded
column; sign-off on the same layout (W24, below) found -4.0 ps on 3.
Read after the parasitics, the same database gives the flow hold -4.3 /
-5.9 ps on 4 endpoints and setup -125.9 ps (TNS -9.39 ns), against
sign-off's -4.3 / -4.0 ps and -125.9 ps (TNS -8.06 ns). The global route,
ECO, delay-cell and finishing stages now read the constraints after their
parasitics. The exchange's reference was off by 17 ps at SS the same way
(arr2_data[108]_reg at 485 ps in the flow against 502 ps in W22), which
is most of the gap between E30's -59.8 ps and W22's -77.1 ps.

This changes the key of every level's routed stages. The partitions'
databases (E28, E30, E34) and the top's global route (R35, with its 2,768
hold buffers) were made before it, and were not built again in this pass.

The top on E28's and E30's views (X14, W24, E36)
================================================

The top's first ECO round with the kept guides (E32) stalled, and a fresh
one on the old order of the constraints (E35) spent over 45 minutes in
its global route's overflow iterations (29 of 50) with the 2,000 or so
cells that its repair had added, before it was stopped. To read the whole
top on the new views meanwhile, D17 was given fillers and finished by
hand with the flow's finishing and GDS scripts (X14), and W24 is its whole
sign-off in a worktree (no lock folder there, so its lock check reads
N/A)::

  W24 (X14, no ECO)  setup -125.9 ps on 349 of 16,226 endpoints (TNS -8.06 ns),
                     steer.held_q[1]_reg to arr_data[352]_reg
                     hold -4.3 ps at SS, -4.0 ps at FF on 3 scan inputs
                     197 slew pins at SS (worst place11769/A, 1,019 ps)
                     clock slew 63.4 ps at TT on 2 pins (csr.tx_credits_q[12]_reg)
                     port skew, LVS, IR, placement, routing, mutants pass
                     crossings: two stale entries (mended in 82c41ce)
                     DRC: 1,470 markers of M4.W.3 (an M4 wire whose width
                     is an even multiple of the minimum) about (169, 370) um

The top's first DRC at sign-off found M4.W.3, which no stock block
breaks; its cause was not read in this pass.

E36 is the top's first ECO round again, fresh, with the constraints read
after the parasitics (3393f66), run by hand with the commands of the make
target, since make would have rebuilt the partitions' routed stages whose
keys that commit changed. Its repair saw hold -4.3 / -5.9 ps and added 105
hold buffers instead of 1,339, its global route ended its overflow in 14
iterations, and its detailed route ended with no violation::

  E36  -196.1 ps, TNS -4.53 ns, hold +4.0 / +5.2 ps, 0 router violations

Its worst paths end on the arrival data registers and the cell list's
queue heads. The worst, ``steer.held_q[1]_reg`` to ``arr_data[338]_reg``,
ends in a BUFx12f that drives 59.6 fF of wire to the register's D pin
(574 ps of slew, 191 ps of wire delay), and its capture clock comes 97 ps
before its launch clock (657 against 754 ps). R35 had the same class at
53 fF; the registers stand beside the slices' pins, far from the steering.
The top now ends with this round
(flow.mk): a second round routes every signal net along the kept guides,
which is what stalled in E32.

W25 is E36's whole sign-off with ``--record``, finished by hand with the
flow's finishing and GDS scripts from ``10_eco.odb``::

  setup   -196.2 ps on 85 of 16,226 endpoints, TNS -4.53 ns
  hold    met in both modes (+1.9 ps)
  slew    140 pins at SS (worst place11790/A, 1,360 ps: a two-pin net of
          about 118 um up the column at x = 132 um on a BUFx2)
  clocks  port skew passes; clock slew 62.9 ps at TT on 2 pins
  drc     1,482 markers of M4.W.3 on the deck's 219 sampled windows,
          first at (83.59, 197.62) um, inside slice 1's outline
  pass    LVS, IR drop (1.76% on VDD, 1.70% on VSS), crossings, routing,
          placement, equivalence, bench, coverage, mutants
  levels  the partitions' runs W21 and W22 are open

The M4.W.3 markers stand inside the partitions' outlines in both top runs
(W24: inside the exchange's). The first, at (83.592, 197.568) um, is
(79.272, 89.568) um in slice 1, on the record SRAM ``g_record[2]``, and
the slice's GDS holds there only the M4 pad, 0.216 by 0.096 um, of a via
``VIA_via4_5_216_96_2_1_250_58`` from its M5 straps down to the SRAM's
supply bar. The kit's SRAM abstract draws that bar 0.096 um tall itself.
Each partition's own run takes its SRAMs as black boxes (the slice's deck
on another draw of 36 windows, ``--seed 7``, passed too), while the top's
run sees them as plain empty cells inside the partitions' GDS. The pending
row is a 'tool:' row, and ``scripts/drc_macro_pads.tcl`` (``make
drc-macro-pads``) stands in: all 1,482 markers of W25 and 1,470 of W24 lie
on one of the 22 SRAM footprints. Its case
``tests/cases/drc_macro_pads_outside.txt``, with one marker in the top
column, fails as it must (``make drc-macro-pads-cases``).

Flat timing and clock (F2, F3)
==============================

``scripts/flat_timing.tcl`` read the sign-off netlists and parasitics of
W21 (slice), W22 (exchange, E30) and the top's run::

  F2 (W24, X14)  setup -125.9 ps on 1,526 endpoints; hold -27.4 ps SS, -33.8 ps FF
                 insertion 871.9 ps SS; skew 255.2 ps SS
  F3 (W25, E36)  setup -196.1 ps on 1,265 endpoints (TNS -37.98 ns)
                 hold -26.6 ps at SS on 139 endpoints, -3.7 ps at FF on 2
                 insertion 875.8 / 686.1 / 576.2 ps at SS / TT / FF
                 skew 248.4 / 223.5 / 207.5 ps

The latest sinks are the exchange's skid head registers behind their
clock gate, and the earliest the cell lists' register files. At SS the
trunk reaches the exchange's clock pin at about 255 ps, and the
exchange's own tree adds about 620 ps to those registers, against its
mean of 505 ps: the trunk balances the partitions' mean arrivals, so the
spread inside each partition's tree comes on top of it.

Utilization and cells
=====================

The utilization script on E28, E34 and E36: the slice's core 61.5% full
(54.9% without repair buffers) and the exchange's 60.3% (52.4%), against
54% and 52% within 3 points; the 12 plain channels are at most 8.64 um.
``make vt-share``: SLVT 0.0% of 201,286 cells. Without taps and fillers
the slice holds 27,027 cells (E28), the exchange 59,092 (E30) or 60,188
(E34), and the top 34,086 (E36); the top's global route stage (R35)
had added 2,768 hold buffers against the early reference register.

Revision B on E36 (B5)
======================

``flow/eco_b/pins.tcl`` placed channel 3's 430 pins on the north edge of
E36, and ``route.tcl``, which routes every signal net again along its
guides, went from 148,715 violations after its first iteration to 6,052
after its ninth, 0.5 to 10% an iteration from the third on, at 5 to 8 minutes each. It was
stopped so that the pass could land, the same stall as E32's. Revision B
has no layout on the new top, and W17 on E19 stays its last sign-off.

Not run in this pass
====================

- The partitions were not rebuilt with the new order of the constraints,
  and the top not from its global route.
- The top on E34's views.
- ``make handoff``, ``make scan-sim`` and ``make scan-capture`` on the new
  layouts.
- The slice's open items (W21).
