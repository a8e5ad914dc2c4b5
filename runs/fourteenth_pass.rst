=====================================================================
Fourteenth pass: RTL repairs, the top's supply layers, a new layout
=====================================================================

This pass mended five faults of the RTL that the bench had not seen, moved
the top's supply grid down to M7, and began the one new layout that those
changes need. The slice has its new layout and a whole sign-off run (E37,
W26). The exchange was routed (D19) and was in its first ECO round when the
pass ended, so the top and revision B have no layout on the repaired RTL.
Figures are at SS with the 5% derates and 30 ps setup uncertainty, hold at
SS and FF, from each stage's own report unless a sign-off run is named.
Builds ran at 8 threads, two at a time on the 15 cores.

The repairs
===========

Each repair has a test in the bench that fails on the RTL before it and
passes after (``make -f tb/tb.mk test-quick`` on both, at d713cfd and on a
copy of c26ac1c's ``rtl/``). The sign-off tool takes at most twelve bench
runs, so a run may now name several tests (``+test=reset_short,reset_core``)
and the five new tests share runs with older ones.

=================  ==========================================  =========================
Test               First miss on the old RTL                   Repair
=================  ==========================================  =========================
``reset_short``    ``reg_ack`` high after a 1 ns register       a45f7e5: transfer outputs
                   reset with no ``clk_reg`` edge inside;       gated by the synchronized
                   ``tx2_valid`` high at edge 1 after a         reset as well as the pin
                   250 ps core reset
``reset_regport``  ``reg_ack`` rose while ``rst_core_n`` was    0a58b3f: the port side
                   low (14 of 24 acknowledges inside the        learns of a core reset and
                   reset, 8 of 12 reads stale, 3 of 12 writes   drops its request as the
                   lost, every held write done again)           acknowledge is delivered
``halo_change``    slice 0 slot 97: {mask, cell} 00040619,      0793590: the three HALO
                   neither the old HALO's 00000019 nor the      thresholds load in one
                   new one's 00343619                           cycle
``scan_parity``    the atom with a bit error in slice 0 slot    46d3c07: parity registered
                   5 sent on tx0                                beside the record, a bad
                                                                record never leaves
``late_marker``    ``MARKERS`` in done read 00080000 after      f72d055: ``STEP``
                   the old step's marker came at the first      advances with
                   edge with ``step_done`` high                 ``step_done``
=================  ==========================================  =========================

The bench's ``FIGURE arrival_latency`` now counts to the slot read at the
SRAMs, two cycles after the read is taken at the pins, as the plan defines
the figure: 7, where it had read 5 on the same simulation.

The top's own logic now has six core scan chains (d713cfd), so that
``scan_in`` and ``scan_out`` are 45 bits wide; five chains had held 1,135
or 1,136 flip-flops each.

The top's supply grid
=====================

The requirements give the top M1 to M7, and the top's grid had its mesh on
M8 and M9 with the bumps on M9. The M8 and M9 straps are gone (7665515,
1a07fca). The top's M6 and M7 now carry pairs of 0.544 um straps, the
widest the layers allow, every 5.4 um, and ``flow/power_sources.tcl`` feeds
each bump into the M7 straps of its net under the pad. A hand estimate of
the mesh alone, with the kit's M6 and M7 resistance and the top's 274 mA per
rail spread evenly, gives about 0.4% of drop between bumps, against about
1.6% with the old 0.288 um M6 straps and M7 every 10.8 um; it is an
estimate, not a run. The partitions
keep their own straps. No top has been built on the new grid yet, so the
sign-off figure and the generated ``[power]`` sources of the top's
configuration are still those of the M9 bumps on W25.

Revision B's route (195035d)
============================

Revision B's route along the base's kept guides had stalled at 6,052
violations on E36 (B5). ``flow/eco_b/route.tcl`` now takes the wires off
every signal net, keeps the clock nets' wires, and routes the signal nets
again from a fresh global route, as the top's own ECO round does. It has
not run yet.

The slice (E37, W26)
====================

The slice was built from synthesis at d713cfd (P32, C30, R36, D18, E37).
Its stages::

  placement      -16.1 ps  TNS -0.08 ns
  clock tree      +3.8 ps             hold +8.7 / -3.9 ps
  global route   -28.8 ps  TNS -0.13 ns  hold +4.6 / -3.9 ps  overflow 0
  detailed route  0 violations
  ECO round 1    -17.0 ps  TNS -0.04 ns  hold +17.5 / -0.6 ps  0 violations
  ECO round 2    -29.6 ps  TNS -0.18 ns  hold +16.8 / +6.8 ps  0 violations
  ECO round 3    -29.8 ps  TNS -0.22 ns  hold +11.3 / -1.4 ps  0 violations

W26 is its whole sign-off run, with ``--record``. Routing (no router
violation) and the electrical checks (no slew pin) pass for the first time,
and so do LVS, DRC, IR drop, clocks, bench, coverage and mutants. It fails
on slack alone::

  fail setup/func/SS: -0.029836 ns (at least 0), port.request_read_q_reg/QN
       to memory.g_record[2].ram.ram/addr_in[0]; 15 of 12237 endpoints miss,
       by 0.221 ns in all
  fail hold/func/FF: -0.001357 ns (at least 0), fifo.entry_q[891]_reg/QN to
       cnt_cell[0]_reg/SI; 1 of 12243 endpoints miss

The setup path runs from the port's read request through its slot compare
(four XNOR stages and two OR5) and the address select into the record
SRAMs, whose clock pin is reached at 231 ps against the launch register's
329 ps. The RTL change did not touch this path; the parity check that the
scanner gained sits on the SRAM's read side. W21 on the previous layout
(E28) met setup everywhere, by 6.6 ps at worst; what moved on this path was
not read, and its mend was not tried in this pass.

On E37 the scan shift simulation passes (``make scan-sim-amu_slice``: 6
chains, 5,979 flip-flops, 994 to 997 a chain), and so does the scan capture
proof on its final netlist (``make scan-capture`` with
``SCAN_CAPTURE_NETLISTS=build/amu_slice/final.v``, its two bad cases failing
as they should).

The exchange (P33 to D19, unfinished)
=====================================

The exchange was built from synthesis at d713cfd too (P33, C31, R37, D19).
Its RTL differs from
E34's only in a comment of ``xchg_rx.sv``, but the key of every stage
changed with the flow::

  placement      -14.2 ps  TNS -0.02 ns
  clock tree     -10.8 ps             hold +6.8 / -7.8 ps
  global route   -44.1 ps  TNS -0.14 ns  hold +1.3 / -4.3 ps  overflow 0
  detailed route  0 violations

Its first ECO round was running when the pass ended.

The floorplan check and shift-mode flat timing (X15)
====================================================

``scripts/check_floorplan.tcl`` now takes final databases and revision B,
checks the supply layers, every routed signal wire's layer and wires in the
keep-out, and runs in ``make signoff`` on every level's final database
(``make floorplan-check``). On E37 and on P32 it passes. Its cases fail as
they should (``make floorplan-check-cases``: a pin on the wrong edge and an
SRAM facing the core edge; a VDD wire on M8 and a signal wire on M6 in the
slice; channel 3's pin back on the west edge of revision B, whose case could
not run in this pass for want of revision B's database).

``scripts/flat_timing.tcl`` now times shift mode too (``MODE=shift``, at SS
and FF). OpenSTA passes no rising edge through an ASAP7 clock gate whose SE
is held at 1, and the shift SDC holds ``test_mode``, which drives only the
gates' SE, at 1: the first shift run left 32,776 registers without a clock.
The shift run therefore drops ``test_mode``'s case value and cuts its
paths, after checking that the SDC holds it at 1, that it reaches the 278
gates and nothing else, and that ``scan_en`` is 1 on every scan flip-flop.
X15 is a probe of that run on the clock-tree stage of the rehearsal
partitions (the old RTL) and a stand-in top built from them, with
estimated parasitics, so its figures are not a record of any layout::

  shift SS  setup +753.1 ps  hold -12.2 ps (86 endpoints, none on SI)
            partition scan inputs: hold +7.7 ps
  shift FF  setup +867.8 ps  hold -18.2 ps (293 endpoints, 42 on SI)
            partition scan inputs: hold +21.8 ps

The hold misses repeat functional ones: the kit's scan flip-flops keep a
check on D in shift mode, and the worst are D pins of the steering's input
stage. The run's own cases fail as they should (``make flat-timing-cases``:
a case value on a port that does not exist, and hold cut through the
partitions' scan inputs).

Not run in this pass
====================

The exchange's ECO rounds and sign-off, its views and the slice's views for
the top, the top's layout on the new grid and its sign-off, revision B,
flat timing in both modes on layouts of record, the floorplan check on
final databases of the exchange, the top and revision B, ``make scan-sim``
and ``make scan-capture`` on levels other than the slice, and ``make
handoff``. Every row of ``signoff/pending`` but the slice's names
the layout before the repairs.
