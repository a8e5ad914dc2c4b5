=====================================================================
Fifteenth pass: the slice signed off, the exchange finished, the top
=====================================================================

This pass continued the one new layout that the RTL repairs of d713cfd
need. The slice signs off (W28). The exchange has its new layout (E43) and
a whole sign-off run (W29) with four checks open. The top was built on
both new views and the M7 supply grid and finished (E44), with a whole
run (W30); its global routes detour in its column, and its slack is far
off. Figures are at SS with the 5% derates and 30 ps setup
uncertainty, hold at SS and FF, from each stage's own report unless a
sign-off run is named. Builds ran at 8 threads, two at a time on the 15
cores.

The SRAM clock and hold-pad stage
=================================

W26 left the slice 29.8 ps short at SS on 15 endpoints, all from the port's
read request (``port.request_read_q_reg``) through the slot compare into
the record SRAMs' address and write-enable pins. Each SRAM has a clock
buffer of its own on the tree ahead of the registers' delay buffers, so
the SRAMs were clocked at 231 ps against the launch register's 329 ps.
Read on W26's own netlist and parasitics, the same SRAMs had 257 ps or
more of setup slack on their outputs at SS and 44 ps or more of hold slack
on their inputs at FF, room for a later clock that the resizer does not
use.

``flow/eco_skew.tcl`` is a stage on the routed database. Each SRAM whose
inputs miss a 15 ps setup margin takes one BUFx12 more on its clock pin at
a time; after each buffer the stage reads the inputs' setup at SS, the
outputs' setup at SS and the inputs' hold at FF again, and takes the
buffer out again if the outputs fall under 100 ps or the input hold under
12 ps. Endpoints short of hold at FF then get a delay cell on their pin:
scan inputs under 10 ps (HB4), data pins under 3 ps (HB1) where their
setup keeps 60 ps. Every cell that stood before is locked through the
legalization, and only the nets that the stage touched, with those that
the route before left with a violation, lose their wires and are routed
again. Where the router stops on a pin without access (DRT-1231), the
wires round that cell go too and the route starts again
(``flow/route_retry.tcl``, as ``flow/eco.tcl``'s changed mode does).

============  ================================================================
Run           What it showed
============  ================================================================
X16           The stage's first form, which routed every signal net again
              along the kept guides as the third round does: the record
              SRAMs took two buffers each (g_record[2] a third one, taken
              out again at 7.6 ps of input hold), inputs -29.8 to +12.8 ps;
              0 router violations after 17 minutes, but a register path
              that the stage had not touched came out at -0.7 ps of hold
              at FF (``sc_rsp_mask[0]_reg``). Not kept.
E38           The stage as committed, on E37: the same six SRAM clock
              buffers, five delay cells (one scan input at -1.4 ps, four
              ``sc_rsp_*`` D pins at -1.0 to -0.3 ps), 19 nets routed again
              in under three minutes with 0 router violations; setup
              +11.6 ps, hold +14.2 / +0.1 ps.
============  ================================================================

The stage ran three times on the slice as its script changed (the
changed-mode route, the flagged nets, the retry file); the netlist came out
the same each time (``build/amu_slice/final.v``, md5 e0065245).

The slice
=========

W27, the slice's whole run with ``--record`` on E38, passed every check
but slack, which failed only because its pending row now had nothing
under it. With the row removed, W28 signs off: **SIGNOFF PASS amu_slice**.

=====================  ===============================================
Check (W28)            Figure
=====================  ===============================================
Setup, both modes      +11.6 ps at SS
Hold, both modes       +0.8 ps at FF
IR drop                0.47% on VSS, 0.41% on VDD (limit 1%)
Power at TT            28.39 mW on the workload run
Coverage               100% of 530 lines, 99.6% of 229 branches
Mutants                30 of 30, and 18 of 20 in control
DRC, LVS, routing      pass
=====================  ===============================================

``make floorplan-check-amu_slice`` and ``make scan-sim-amu_slice`` pass on
E38.

The top's run W30 then found that no run of the slice's own had judged
the slice's GDS: the stage's later script changes had rebuilt the slice
from E38's netlist and streamed its GDS out again. W31, the slice's whole
run again with ``--record`` on that build, gives the same verdict and
figures as W28.

The exchange
============

==========  ===================================================================
Run         Figures and what they showed
==========  ===================================================================
E39         First ECO round on D19 (at d713cfd, finished before the last pass
            ended): -50.0 ps, TNS -0.11 ns, hold -0.1 / -13.9 ps, 0 router
            violations.
E40         Second round, along the kept guides: the resizer took the worst
            endpoint from -49.6 to -28.2 ps and stopped; routed -27.0 ps,
            TNS -0.06 ns on three endpoints (skid buffer 0's two clock gates
            and ``dep0_ready``), hold +14.2 / -0.1 ps, one router violation
            (an M3 spacing between net15177 and a VDD via stack).
E41         The delay-cell trim on E40: hold at FF to +1.7 ps, setup as E40.
E42         Third round on E41: 811 router violations after eleven iterations
            of 4 to 7 minutes each, falling 15 to 20% an iteration; stopped.
E43         The SRAM clock and hold-pad stage on E40: no SRAM and no endpoint
            needed it; net15177 was routed again, the router stopped once on
            ``rx2.pin_flit[206]_reg/SI`` without access, cleared 206 nets round
            it and routed them, and the same M3 spacing stayed. -27.0 ps,
            hold +17.6 / +1.7 ps, 1 router violation.
W29         E43's whole run with ``--record``: 23 checks pass (LVS, DRC, IR
            0.30% / 0.28%, power 53.86 mW, coverage 100% / 100%, mutants 30
            of 30 and 20 of 20); routing fails on the one M3 marker; slack
            (-28.1 ps into skid buffer 0's head clock gate, -5.5 ps on
            ``dep0_ready``), clocks (port skew 63.0 ps at SS on 259 of 6,102
            port registers, clock slew 138.6 ps at TT on 6 pins) and
            electrical (102 slew pins) stay open. Hold +1.3 ps.
==========  ===================================================================

The clock gates of skid buffer 0 take their enable from ``dep0_valid``
through four gates; the gate's clock pin is reached at 273 ps, where the
register that the 450 ps input budget counts from is reached at 507 ps,
and the enable comes over a 13.6 fF wire at 122 ps of slew, for 82 ps of
setup time at the gate. Two probes on E40 did not help: a buffer at the
gate's enable gained 2.6 ps, and one more clock buffer ahead of the gate
gained 20 ps on its enable but cost the 214 registers behind it 12 ps of
hold. The slew pins are vertical nets of 44 to 88 um from the departure
issue registers and small buffers down to the flit packing's OA222 gates
at x = 37 to 46 um, which the second round's 160 um wire bound leaves
whole.

``make floorplan-check-amu_exchange`` and ``make scan-sim-amu_exchange``
pass on E43.

The top
=======

The top was built by make from its scan netlist on E38's and E43's views
and the M7 grid of the fourteenth pass, whose M6 and M7 carry pairs of
0.544 um straps every 5.4 um.

==========  ===================================================================
Run         Figures and what they showed
==========  ===================================================================
P34         Placement: -12.3 ps, TNS -0.05 ns.
C32, T13    Clock tree -17.1 ps; after the trunk -15.5 ps, TNS -0.05 ns, hold
            -1.8 / -2.5 ps. The latest endpoints are the reset-gated
            transfer outputs (``tx0_valid``, ``rx0_credit``).
R38         Global route: no overflow, but 13.5 minutes of routing and -704.4
            ps before the stage's repair, -351.7 ps after it (TNS -11.96 ns,
            hold +9.0 / +0.1 ps).
X17         The global route of T13 again in a session of its own, with the
            guides written out: the worst paths end in a last wire of 87 to
            92 fF into one D pin (``csr.write_parity_q[2]_reg``,
            ``arr_data[333]_reg``), 500 ps of wire delay at 1.5 ns of slew.
            The net to ``arr_data[333]_reg`` has its driver 97 um north of
            its one load, and its guides run 226 um on M4 and 201 um on M7
            over a box of 82 x 207 um: a detour, with no overflow left.
D20         R38's detailed route: 0 violations.
E44         The top's ECO round on D20 (its grid as R38's again): -193.1 ps
            and hold -20.6 / -20.1 ps on D20's extracted routes before its
            repair; the resizer ended at -220.5 ps against its 30 ps margin
            on 82 endpoints. Its fresh global route spent 30 of its 50
            extra iterations on overflow, and after the detailed route (0
            violations) the stage read -695.6 ps, TNS -31.73 ns, hold
            +5.3 / -1.6 ps. The worst path, ``steer.held_q[5]_reg`` to
            ``arr_data[351]_reg``, has a repair buffer whose wire takes
            492 ps at 77.6 fF and a last wire of 94.7 fF into the D pin:
            the same detours as R38's.
R39         The same placement with M7's pairs every 10.8 um, M6 still every
            5.4 um (46bfb26, taken back in the next commit): the global
            route took 5.8 minutes and read -277.3 ps before the stage's
            repair; after the slew repair and its incremental reroute the
            setup repair began at -874.3 ps on 520 endpoints, against
            -410.9 ps on 179 in R38, and ended at -435.0 ps on 68, against
            -342.5 ps. Stopped there.
==========  ===================================================================

M7 is the top's only free vertical layer over the exchange and the layer
that its long vertical nets take over the slices, and its supply pairs
every 5.4 um took a quarter of its tracks; at 10.8 um they take an eighth.
R39's first figure shows the detours shrink, and its figures after the
repairs show that the repair's new buffers, routed incrementally, found
the column no better, so the grid is not the whole cause. The grid went
back to M7 every 5.4 um, with its 407 and 394 bump points, and D20 went
on to the top's ECO round. Where the
placer puts the ``arr_data`` and ``csr`` registers against their drivers,
and the vertical capacity of the top's column, are the next things to
read. The M7 grid at 10.8 um had 144 VDD and 139 VSS bump points under
the 16 um bumps (``flow/power_sources.tcl``), against 407 and 394 at
5.4 um. The top's drop on the M7 grid has not been measured.

The top's whole run W30 (``--record``, on E44) passes 22 checks, among
them LVS, crossings (with the register port's new entries, run for the
first time), coverage (100% of lines, 99.8% of branches), mutants (28 of
30, 20 of 20) and the grid. Routing passes: the top's wires and supply stay
on M7 and below, so its pending row went. Its clocks pass too (port skew
and clock slew), and that row went as well. It fails IR: 2.31% on VSS and
2.23% on VDD against 2%, fed at the bump points on the M7 straps, where
the M9 mesh had 1.76% (W25). Open are slack (-695.6 ps at SS on 179
endpoints, hold -1.2 ps at FF on one), electrical (275 slew pins, 2
drivers over their capacitance), DRC (the 1,482 M4.W.3 markers on the
kit SRAMs inside the partitions, the 'tool:' row, tried again with
signoff 1.6d; ``make drc-macro-pads`` finds every one of them on an SRAM
footprint) and levels (the exchange's W29). Power on the workload run
reads 78.93 mW, with the exchange at its own run's 53.86 mW and the slices
only as their Liberty views state.

``make floorplan-check-amu`` passes on E44, and ``make scan-sim-amu``
passes: the top's seven chains of its own hold 77 to 947 flip-flops.

Flat timing
===========

``make flat-timing-SS``, ``-FF``, ``-TT`` and ``make flat-timing-shift-SS``
and ``-FF`` on the netlists and parasitics of W28, W29 and W30 (F4):

- setup -695.6 ps at SS on 535 endpoints (TNS -42.21 ns), the top's
  ``arr_data`` registers first;
- hold -24.4 ps at SS on 104 endpoints and -14.0 ps at FF on 10, in both
  modes, none of them a scan input;
- across the partition boundary in shift mode every one of the 76
  partition scan pins has a timed path, and the worst hold into a
  partition's scan input is +36.0 ps at SS and +26.3 ps at FF (``scan_in[4]``
  to ``g_slice[0].slice/cells.streaming_q_reg/SI``);
- insertion 885.4 ps at SS, 694.6 ps at TT and 585.0 ps at FF against 590,
  at the exchange's skid registers behind their clock gate; skew 246.4,
  213.7 and 195.9 ps against 100, from the cell lists' register files.

Scan capture
============

``make scan-capture`` with ``SCAN_CAPTURE_NETLISTS`` naming E38's and
E43's final netlists passes: no scan flip-flop takes SI with SE at 0, and
every SE comes from ``scan_en`` through 2 to 11 buffers in the slice and 3
to 13 in the exchange; its two bad cases fail as they should.

Utilization
===========

``scripts/utilization.tcl`` on E38 and E43, with the top's channels read
on D20 (U1): the slice's core is 61.2% full (54.9% without repair
buffers) and the exchange's 59.6% (52.4%), against 54% and 52% within 3
points; the 12 plain channels are at most 8.64 um wide. It fails as
before.

Not done in this pass
=====================

- Revision B on E44 (B7 was stopped in its global route, at the 37th of
  50 extra iterations against overflow), its run, its disturbance count
  and its floorplan check; ``make handoff``.
- ``make scan-capture`` on the top's netlist.
- The exchange's routing marker, slack, clocks and electrical (W29).
