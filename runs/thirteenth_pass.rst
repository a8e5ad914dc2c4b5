=====================================================================
Thirteenth pass: the exchange's surplus delay cells, and the top's ECO
=====================================================================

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
edge margin that X13 and E25 had lost hold and setup with. It buffered
1,082 nets for length and routed along the kept guides to no violation
(E34), and W23 is its whole sign-off::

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
