==========================================================
Ninth pass: port budgets by crossing, chains by clock group
==========================================================

This pass took the misses of W12 and W13 to their causes by class, and
built both partitions again by make, each in a worktree of its own, at 8
threads. Figures are at SS with the 5% derates and 30 ps setup
uncertainty, hold at SS and FF, from each stage's own report unless a
sign-off run is named.

Port budgets (items of W12 and W13)
===================================

Every partition output had 850 ps outside, which left 120 ps inside. A
flip-flop, its inverter and the pin's buffer take 110 to 120 ps at SS, and
the tree stage had clocked those output registers about 35 ps ahead of the
mean to make it. Routed, two of the slice's early leaves stood 70 ps ahead
(port skew 68.6 ps, and -38.1 ps on ``chan_idle_reg``, which also captures
a slot-channel input), and the exchange's port skew reached 172.1 ps.

The budgets are now shared by where each crossing ends (plan, Port
budgets; 122a9aa). Outputs into the top's logic take 750 ps outside, the
exchange's arrivals 650 ps, since the steering registers them in an
input stage, and the short departure crossing between pins that stand
level with each other is split 750 / 450, and 800 / 300 for
``dep_ready``. The measured slacks of W12 and W13 with the lead taken off
(about 35 ps) set the split: the exchange's departure inputs had 109 ps to
spare, and the slice's ``dep_ready`` input 18 ps. The tree stage's output
lead is removed.

The exchange's worst paths in W13 had two causes besides its clock:

- ``tx5_valid_reg`` to ``tx5.tx_atom_reg`` (-220.0 ps): the port's event
  and error flag registers and its credit count drove pins at the north
  end of the west edge with the sequencer's signals, while their logic
  stood beside the port's queue. tx5's flag register stood at y = 332 um,
  its logic at y = 88 um. Each port's flags now stand on the west edge with
  its arrivals (c81ad78).
- ``step`` into the flit headers (-130.8 ps): the step pins stand at the
  north end and the step reached every queue's header logic straight from
  the pin. It is now registered once in the departure logic (c81ad78), an
  RTL change after the freeze. The step changes only between steps, and
  the bench passes all 12 tests unchanged.

Scan chains by clock group (dfd853f)
====================================

``scripts/cell_growth.tcl`` sorts the standard cells that a stage added
to the scan netlist by kind. On E9 and E10 the hold buffers were the
largest kind, and most of them sat ahead of scan inputs::

  GROWTH hold              5044      501.5   13.3%     (slice, E9)
  GROWTH hold_to_scan_input  3341
  GROWTH hold             14995     1472.9   19.9%     (exchange, E10)
  GROWTH hold_to_scan_input  7649

The chains were stitched by location alone, so a chain changed clock group
at nearly every step. Before the tree is routed a gated bank's clock
arrives up to 90 ps after the free registers' at FF (C18's report: a free
register's QN at 212.5 ps against its neighbour's clock at 271.4 ps, hold
-62.6 ps). Each chain now takes the flip-flops of one clock group before it
moves to the next, groups in the order of their centres along the pin
edge. On the exchange's placement the chains change group 81 times instead
of 7,724, for 44.8 mm of chain wire instead of 20.8 mm.

After the tree (standard cells added to the scan netlist, hold buffers by
what they end on)::

                          slice C18   slice C22   exchange C19   exchange C23
  hold buffers              3,236       1,363         9,874          6,923
    on scan inputs          1,929         242         4,234            212
  added area               15.3%       10.1%         29.2%          21.7%

Builds
======

P24 to D10 are the slice and P25 to D11 the exchange, built by make from
dfd853f (the scan order, budgets and exchange changes above). The slice
placed at +11.7 ps (P22: -21.7 ps) and came out of its tree at +1.8 ps,
hold +2.4 / -6.5 ps. The exchange placed at -51.8 ps on one flag output
that the tree stage then repaired, came out of its tree at +1.1 ps (C19:
-65.0 ps) and out of its global route at -29.0 ps, TNS -0.05 ns, hold
+10.1 / +0.2 ps, with no overflow (R26: -101.3 ps, TNS -7.63 ns). Its
worst paths are now the skid buffers' clock-gate enables, whose gates are
clocked about 240 ps ahead of the registers that drive them::

  depart.g_skid[1].spare_gate.icg/ENA  1098.23 1127.27  -29.04 (VIOLATED)

The slice's global route reads -68.0 ps, hold -33.3 / -46.3 ps, worse than
R25. Its worst path runs from the scanner's code registers into the
allocator's departure group, launched 64 ps late against its capture, and
its fresh reroute after the hold repair undid part of that repair, as in
R25.

ECO with unchanged wires kept (X1, X2)
======================================

The ECO stage's changed-nets mode keeps every wire that the repair does not
touch. Tried on the slice's D8 routes outside make (4 threads), after a
repair that added or resized 1,920 cells and changed 3,696 nets:

- X1, with the new and resized cells padded by a site on each side: the
  router stopped on the same pin as in the eighth pass, so abutment was
  not its cause::

    [ERROR DRT-1231] Pin port.g_request\[1\].entry\[40\]_reg/SE does not have access point

  The pin belongs to an unchanged flip-flop whose scan-enable net the
  repair had split, with every wire round the cell kept.
- X2, with the wires of the 118 nets on that cell and its neighbours
  within 2 um taken off and the route started again in the same session:
  the access point was found, but the violations went 20,673, 5,536,
  5,027, 4,393 and then stayed at 4,289 from the 12th iteration to the
  18th, when the run was stopped. Each iteration took 15 s, so the router
  was working small regions it could not clear. What those violations are
  was not read; the next try writes the router's report every few
  iterations.

So the changed-nets mode stays an option that no level uses, and both
partitions now keep every guide and route every signal wire again after
the repair (the incremental mode, f9570d8). The exchange had used a fresh
global route after its repair since D3, which took it from -148.7 ps to
-220.0 ps in E10.

The ECO stage on the new routes
===============================

The slice's ECO (E12, f9570d8) read D10's extracted routes at -69.7 ps,
hold -32.0 / -43.8 ps, and its repair ended at +22.4 ps on those
parasitics, after 164 resized cells, 482 buffers for slew and fanout, 159
setup resizes and 220 hold buffers. It changed 7,685 nets, twice as many
as E9's, and the route along the kept guides converged far more slowly
than E9's::

  E9:  19451 4434 4571 1004 340 164 61 34 25 25 6 1 1 0
  E12: 23272 7842 7041 3319 2520 2356 2035 1919 1399 1241 942 687 564 482 401 355 298 1463 974

Its 19th iteration spent 18 minutes on one thread in one region, and the
run was stopped there.

The exchange's ECO at first kept the fanout limit of 32 (E13). Its repair split
537 nets with 1,362 buffers and changed 13,471 nets, and the route along the
kept guides stood at 47,124, 26,425 and 25,433 violations after three
iterations of about nine minutes each, the pattern of D3. Without the
fanout limit (E14, 659870a) the repair added 1,797 buffers and changed 12,504
nets, and the route went 42,856, 20,131 and 19,320. Both were stopped. The
new sessions of the ECO stage had also laid the changed nets' guides
without the global route stage's layer adjustment of 0.25, which
f9570d8's successor sets (not yet built).

The exchange then went back to a fresh route (b202811), with one change:
the clock nets keep their wires. E10's fresh route had routed the tree
again as well, and its hold fell from -18.8 ps to -79.9 ps. The slice
followed (173aeb3). Both routes (E15, E16) stopped at the router's end::

  INSTTERM: (INST/CELL/TERM/NET) clkdelay_port5737 BUFx2_ASAP7_75t_L Y clkdelay_net_port5737
  [ERROR DRT-0206] checkConnectivity error.

Legalization had moved a port-register delay buffer of the tree, and its
net kept a wire that no longer reached the pin. A clock net whose pins
moved now loses its wires too (3675073), and both were built again from
their detailed routes (E17, E18).

The slice's whole sign-off (W14)
================================

E17's repair ended at +22.4 ps on D10's extracted parasitics, and its own
report after the fresh route read -38.4 ps, TNS -0.14 ns, hold +25.7 /
+0.1 ps, with 30 shorts left by the router on M4 east of the mask SRAM.
W14 (``signoff run --record`` on E17) passes 22 checks and fails five::

  FAIL  lvs          fail shorts: 1 shorts: VDD to VSS to _10292_ to _10348_
  FAIL  electrical   slew/func/SS: 23 pins over; worst _27138_/A 0.4562 ns (at most 0.32)
  OPEN  slack        setup/func/SS: -0.10303 ns, sc_req_op[1] to chan_idle_reg/D; 146 of 12189 endpoints miss
  OPEN  clocks       port_skew/func/SS/clk_core: 0.063735 ns, port.filled_q[3]_reg/CLK at 0.3086, mean 0.3723
  FAIL  routing      rules/Short/M4: 36, VDD and _10292_ at 104.190 70.812 um and 33 more

By path group at SS::

  -103.0 ps     1  sc_req_op[1] -> chan_idle_reg/D
   -33.4 ps   135  dep_ready -> alloc.free_map[]_reg/D
   -31.8 ps     3  scan.scan_slot_q[]_reg -> record SRAM ce_in
   -21.9 ps     1  dep_ready -> alloc.depart_in_group_reg/D

What this shows:

- ``chan_idle_reg`` misses by more without its clock lead than with it
  (W12: -38.1 ps). Its path takes two hold buffers at the channel input
  (about 100 ps at SS) and ends on a 25 fF wire from the channel logic at
  the west edge to the register beside its output pin at the east edge.
  The register's placement, and the hold delay on a setup-critical input,
  are the causes; the lead had hidden part of them.
- The 300 ps outside delay given to ``dep_ready`` was too tight: the
  slot-free logic behind it has 135 endpoints 33 ps short. The split of
  the ``dep_ready`` crossing must move back toward 350 ps here, with the
  exchange's side (800 ps) shortened by a register at the pins.
- Port skew is down from 68.6 ps to 63.7 ps, on one register (W12: 20),
  a late one this time, not an early leaf.
- The shorts and the LVS short are the router's 30 leftover shorts of the
  fresh ECO route, against SRAM supply shapes on M4.
- The fresh route lost about 60 ps against the repair's own estimate, as
  E10 did. Neither ECO route mode is good yet: the kept guides converge
  too slowly and the fresh route loses what the repair measured.

The exchange's ECO (E18)
========================

The exchange's fresh route converged to no router violation in 9
iterations. Its own report reads -93.3 ps, TNS -0.81 ns, hold +1.8 /
-13.4 ps, against -34.1 ps at the end of its repair. Every one of its
worst paths ends on a departure clock-gate enable::

  depart.g_skid[0].spare_gate.icg/ENA  1121.54 1214.86  -93.32 (VIOLATED)
  depart.g_skid[1].spare_gate.icg/ENA  1109.72 1182.76  -73.05 (VIOLATED)
  depart.g_issue[0].issue_gate.icg/ENA 1124.34 1181.76  -57.41 (VIOLATED)

The gates are clocked about 240 ps ahead of the registers that compute
their enables, so those paths have a quarter of the cycle less than a
register path. The next step there is in the RTL or the tree: a gate per
part of each bank, or the enable computed a cycle early.

W15 (``signoff run --record`` on E18) is SIGNOFF OPEN with 24 checks
passed. Setup -93.3 ps on 31 endpoints, the clock-gate enables above
(W13: -220.0 ps on 184); outputs -34.4 ps on 9, ``dep0_ready`` and its
kind; hold -21.6 ps at FF on 116 endpoints, departure inputs into the
skid entries; port skew 137.4 ps on 194 of 6,090 port registers (skid
entries clocked late, W13: 172.1 ps); one clock pin at 106 ps of slew at
TT; and 154 slew pins at SS, the same count as W13.

Not run in this pass: the top (so no flat timing, flat clock, utilization
or IR figures on the new layouts) and the changed-nets ECO with the layer
adjustment.
