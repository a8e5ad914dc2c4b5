=====================================================================
Sixteenth pass: the top's routes, its torus reset, and the register port
=====================================================================

This pass mended the register port's request from its power-up state
(dfbf818), corrected three passages of the interface and the plan, and
built the top again. Its global routes had detoured in the top column on
the flow's derating; with M3 to M7 derated by a tenth they route straight,
and after a synchronizer of its own for the torus outputs' reset gates
(d3539f9, placed by cb0fa01) the top meets setup at sign-off (W35). The
slice's and the exchange's layouts stand, with new whole runs on the
changed RTL (W33, W34). Figures are at SS with the 5% derates and 30 ps
setup uncertainty, hold at SS and FF, from each stage's own report unless
a sign-off run is named. Builds ran at 8 threads.

The register port
=================

The core's request synchronizer sampled ``request_q``, which is reset only
on a ``clk_reg`` edge. With both resets released before the clocks ran
and ``clk_core`` starting first, the core left reset while the request
register still held its old value, and performed the held access. The
bench case ``held_request_before_clocks`` (in ``reset_short``) raises a
write's request, stops both clocks before the core sees it, pulses both
resets and runs ``clk_core`` 8 cycles before ``clk_reg``. Before the mend
it failed: ``NODE`` read 00050301, and a held ``CONTROL.START`` took the
phase to scan. With the request gated by the port's synchronized register
reset every test passes, and ``make xcheck`` passes. The gate is a
crossing of its own (a reset entry), which W32 found unlisted.

The top's global routes
=======================

R38 and E44 had read -704.4 and -695.6 ps on nets that the global router
sent round the partitions. About 1,400 nets cross the top column at
mid-height, between the steering, the lists and the partitions' pins,
and the column's vertical layers, derated by a quarter, were short there.

==========  ===================================================================
Run         Figures and what they showed
==========  ===================================================================
X18         T13's global route again, in a session of its own, with M2 at
            a quarter and M3 to M7 at a tenth: 45 s with 3 extra
            iterations, against 13.5 minutes in R38, and -51.4 ps before
            repair (TNS -0.90 ns), the worst paths the reset-gated torus
            outputs. With a tenth on the column alone and a quarter
            elsewhere the route was still iterating at the 7th extra
            iteration, and was stopped.
P35-E45     The top by make at 2830586 with the new derating: placement
            -25.5 ps; tree -49.4 ps; trunk -43.3 ps, hold +7.0 / -2.5 ps;
            global route -170.9 ps before and -156.6 ps after its repair
            (TNS -1.55 ns), no overflow, and every endpoint but the reset
            gates of the torus outputs at -10.2 ps or better; detailed
            route 0 violations (D21); ECO round -72.7 ps before repair,
            -50.5 ps after (TNS -0.32 ns), hold +15.6 / -2.5 ps, 0 router
            violations.
W32         E45's whole run: fails crossings (the register reset's gate on
            the core's request, unlisted) and clocks (clock slew 89.7 ps at
            TT on 14 pins behind the steering's skid gate 4); open slack
            (the reset-gated ``rx0_credit`` -49.1 ps, setup -6.8 ps on 5
            endpoints, hold -14.1 ps at FF from ``scan_in[4]``), IR,
            electrical (18 slew pins), DRC and levels.
==========  ===================================================================

The torus outputs' reset
========================

The repair of a45f7e5 gates every transfer output by the synchronized
core reset. Its register stood in the top column beside slice 1, and the
gates of ``tx0_valid`` and ``rx0_credit`` on the east edge were about
500 um of route away, round the exchange by its south margin, against the
450 ps of the torus outputs' budget.

==========  ===================================================================
Run         Figures and what they showed
==========  ===================================================================
X20         The core's reset register moved beside the exchange's west edge
            at mid-height after the global placement (a variant of
            ``flow/levels/amu.tcl`` in a worktree, not kept): -114.9 ps at
            placement, because the inverter and buffers that it drives
            stayed where the placer had put them. Stopped.
T15, R41    A synchronizer of its own for the twelve torus outputs (d3539f9),
            left to the placer: trunk +7.1 ps, hold +5.7 / -2.6 ps; but its
            registers stood at their gates' middle on the east edge, where
            their clock could come only across the exchange, and the global
            route ended with 167 overflows on that clock net, on M6 over
            the exchange. The stage failed.
P37         The synchronizer in the north margin at the exchange's
            north-east corner (e9fa231): -46.3 ps at placement, its inverter
            still at the east edge's middle. Stopped.
P38-E46     The synchronizer with its buffers and inverters at the corner
            (cb0fa01): placement +5.2 ps; tree -24.8 ps; trunk -31.3 ps
            (``tx5_valid``, the farthest gate), hold +0.5 / -2.1 ps; global
            route in 48 s, no overflow, -22.0 ps before and +1.2 ps after
            its repair, hold +5.5 / +0.6 ps; detailed route 0 violations
            (D22); ECO round -37.1 ps before repair and +2.3 ps after
            (TNS 0), hold +11.6 / -9.3 ps, 0 router violations.
==========  ===================================================================

The top's whole run W35 (``--record``, on E46) ends in SIGNOFF OPEN: 23
checks pass, among them LVS, crossings, clocks, routing, coverage and
mutants, and every open item has its pending row.

=====================  ===============================================
Check (W35)            Figure
=====================  ===============================================
Setup, both modes      +0.8 ps at SS, +99.4 ps at TT, +155.1 ps at FF
Hold, both modes       +11.6 ps at SS, -5.3 ps at FF on 242 endpoints
                       (TNS -0.65 ns): the torus data inputs straight
                       into the exchange's pins
Clocks                 port skew 22.9 ps, clock slew 57.1 ps at TT
Electrical             3 slew pins: the D and SETN pins of the torus
                       synchronizer's first register (448.8 and
                       344.7 ps at SS), whose tie cells stayed at the
                       east edge, and ``place11526/A``
IR drop                2.65% on VSS, 2.37% on VDD (limit 2%)
Power at TT            192.46 mW, each partition at its own run's
Coverage, mutants      100% of lines, 99.8% of branches; 28 of 30, and
                       20 of 20 in control
DRC                    1,470 M4.W.3 markers, the 'tool:' row; ``make
                       drc-macro-pads`` puts every one on one of the 22
                       SRAM footprints
=====================  ===============================================

``make floorplan-check-amu`` and ``make scan-sim-amu`` pass on E46: the
top's seven chains of its own hold 77 to 947 flip-flops, and the 8
registers off the chains are the synchronizers'.

Power and drop
==============

X19 is OpenROAD's own drop analysis (``analyze_power_grid``) on E44's
placement with the grid built again, fed at the bump points of
``flow/power_sources.tcl``. The worst nodes are where the analysis feeds
a macro's whole current: along the middle of the exchange's M6 supply
pins (2.23% on VDD), and at the middle of each list register file, with
the column's own worst beside the exchange's west edge, where the core
grid's M5 straps stop 6 um short of it. Moving the M5 straps by 1.08 um,
so that a pair stands 1.1 um from the exchange, left the worst figures
as they were (2.23% and 2.20%). The grid was left as it is. In W35 the
slices count with their own runs' power, the unit's total is 192.26 mW,
and the drop is 2.65% on VSS at list register file 0 and 2.37% on VDD at
slice 2.

Partitions
==========

The RTL changes of this pass touch the top alone, but the top's levels
check takes a partition's run as current only on the same RTL, so both
partitions ran again on their unchanged layouts. W33 is **SIGNOFF PASS
amu_slice** on E38. W34 leaves the exchange open on E43 as W29 did:
routing (the one M3 marker), slack, clocks and electrical.

Revision B
==========

``make eco-b`` on E46 (B8) moved channel 3's 430 pins to the north edge
and routed every signal net again from a fresh global route, which took
54 s with 10 extra iterations and left no overflow; the detailed route
ended with 0 violations. The finishing stage read setup -1.3 ps on one
endpoint and hold +7.4 / -5.9 ps. ``make disturbance`` counts 0 of the
top's 32,055 standard cells touched, and the partitions are revision A's
databases. ``make floorplan-check-amu_b`` passes with channel 3's pins on
the north edge, and the check's own revision B case fails as it should.

W36, revision B's whole run, was stopped after 18 minutes: it had failed
IR, for which the pending list had no revision B row, and clocks, whose
row had nothing under it. With both rows mended, W37 ran whole.
W37 (``--record``, on B8) ends in SIGNOFF OPEN: 24 checks pass, among
them the frozen check (netlist, clock tree, placement, outline and every
pin but channel 3's), LVS, crossings, clocks and routing. Open: slack
(setup -1.3 ps at SS on one endpoint, ``steer.held_q[3]_reg`` to
``arr_data[376]_reg``; hold -7.3 ps at FF on 165 endpoints, from
``scan_in[4]`` first), electrical (26 slew pins), IR (2.65% / 2.37%, as
revision A's), DRC (1,512 M4.W.3 markers, every one on an SRAM footprint
by ``make drc-macro-pads``) and levels (the exchange).

Not done in this pass
=====================

- A hold stage on the top's routed database: E46 leaves -5.3 ps at FF on
  242 torus inputs into the exchange, and revision B's fresh route -7.3 ps
  on 165 endpoints. ``flow/eco_skew.tcl`` pads only register pins, and
  the top's round routes fresh.
- The torus synchronizer's tie cells, which stayed at the east edge (3
  slew pins, W35).
- A grid for the top's drop at the macros' feeding points (X19); the IR
  row stays a miss.
- The exchange's routing marker, slack, clocks and electrical (W34): its
  layout stands.
- ``make handoff``, ``make scan-capture`` on the top's netlist and
  ``make utilization`` on the current layouts (the partitions' figures of
  U1 stand, their layouts unchanged).
