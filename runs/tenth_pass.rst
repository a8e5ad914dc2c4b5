============================================================
Tenth pass: a second ECO round, the top built, revision B
============================================================

This pass took the ECO stage's route to a working form, built the top on
the ninth pass's partitions for the first time since the fifth pass, ran
revision B on it, and built both partitions again with two RTL fixes.
Figures are at SS with the 5% derates and 30 ps setup uncertainty, hold at
SS and FF, from each stage's own report unless a sign-off run is named.
Builds ran at 8 threads, often three at a time on the 15 cores.

A second ECO round (X3)
=======================

The ninth pass left the ECO stage with two bad choices. Along the kept
guides, the route after a repair of 7,000 to 13,000 nets converged too
slowly; a fresh global route converged but lost about 60 ps against the
repair's estimate (E17 -38.4 ps, E18 -93.3 ps). A fresh route is far from
the routes that the repair measured, so its result needs a repair of its
own, and that one is small.

X3 ran the ECO stage once more on E17's routed database, outside make at 4
threads, with the guides kept (the incremental mode). The repair changed
2,584 nets, and the route went from 18,691 violations to 23 in about 20
iterations. The result::

              E17 (one round)    X3 (second round)
  setup       -38.4 ps           -2.4 ps
  TNS         -0.14 ns           -0.005 ns
  hold        +25.7 / +0.1 ps    +22.0 / +3.4 ps
  router      30 shorts          23 violations

So a small change routed along its old guides keeps the repair's figures,
as the tool notes say of a 40-buffer ECO. The stage now runs twice
(7817dda): ``eco`` as before, and ``eco_round2`` on its database with the
guides kept. A round starts by taking the fillers out, names its reports
and parasitics by stage, and gives new guides to every net that the route
before left with violations.

The 23 violations were all on three nets that cross the mask SRAM on M4
against its supply shapes::

  Short  srcs: net:_10292_ inst:memory.mask_ram.ram  bbox = (109.381, 70.800) - (110.627, 70.824) on Layer M4

Each joins a cell in the 12 um pocket between the mask SRAM and the
slice's east edge to one west of the SRAM. The slice has M2 and M4 only
for horizontal wires, and the SRAM blocks both, so such a net must go round
the SRAM's south end. The first round's fresh global route ended with 109
overflows (allowed, and left to the detailed router) and led these nets
straight over it, and the second round kept those guides.

RTL changes after the freeze
============================

Both are logic restructures with the same behaviour at the pins; the bench
passes all 12 runs unchanged on each.

- Exchange, ``xchg_depart`` (8ac0cc9). W15's worst paths ran from a skid
  head's port field through the compare, the rotation and the pop into the
  skid and issue clock-gate enables, whose gates are clocked about 250 ps
  ahead of the entries. Each head now has a registered one-hot request per
  queue, which follows the head entry, so the arbiters read a flip-flop.
  The exchange placed at -14.2 ps (P27) against -51.8 ps (P25). A yosys
  equivalence run against the old module proved 6,951 of its 6,975 points;
  the 24 grant bits need the invariant that ties the new register to the
  head entry, which ``equiv_induct`` did not find, so they rest on the
  bench.
- Slice, ``slice_port`` (4348fe8). ``chan_idle`` read ``ready_d``, which
  depends on the request's op, so ``sc_req_op[1]`` reached
  ``chan_idle_reg`` (-103.0 ps in W14). An accepted request clears idle
  anyway, so idle now reads ready as it would be without one. A yosys
  equivalence run proved all 3,865 points of the old and new module.

The slice's outline had been derived from the synthesized area at every
build. The chan_idle change moved its width by one 0.432 um step, which
would have rebuilt the exchange's and the top's floorplans, so the outline
is now frozen at the RTL freeze's 123.984 x 95.04 um (4ad7915), and the
floorplan stops if the logic needs more than a point over 54% (54.0% now).

The top on E17 and E18 (P26 to E19, W16)
========================================

The top was built by make at 03cd513 on the views of E17 and E18::

  P26  placement      +6.7 ps
  C24  tree           +6.7 ps, hold +11.1 / -0.9 ps
  T9   trunk          -3.5 ps, hold -7.0 / -35.7 ps
  R30  global route   -81.6 ps, TNS -1.18 ns, hold -8.5 / -51.7 ps, no overflow
  D12  detailed       0 violations
  E19  ECO            -140.9 ps, TNS -1.83 ns, hold -10.6 / -51.8 ps, 0 violations

The trunk balanced the partitions' mean register arrival at SS to
718 ps, slice 3 being the farthest from the south-edge clock pin::

  before   slice 0 481.9, slice 1 558.8, exchange 660.8, slice 2 640.6, slice 3 713.6, top 626.4 ps
  after    slice 0 731.0, slice 1 712.5, exchange 716.0, slice 2 714.3, slice 3 710.6, top 718.2 ps

Two causes came out of it:

- Hold at FF on the torus inputs into the exchange (-51.7 ps), item 5 of
  the closure. At FF the exchange's pin took its clock at 216.6 ps and its
  view asked for 186.2 ps of hold behind it, against the top's reference
  register at 357.5 ps. The trunk was SLVT and everything below it LVT:
  the trunk fell only to 69% of its SS delay at FF (316 to 217 ps), the
  LVT trees to about 47%. Balanced at SS, the exchange's registers stood
  45 ps after the top's at FF. The trunk and tap buffers are now LVT
  (2160867). The top's own hold repair could not help either, because the
  flow had kept every port that runs straight into a partition pin as an
  untouchable bare wire.
- Setup on the steering's output registers (-140.9 ps into
  ``arr_data[172]_reg``): launched at 707.7 ps and captured at 616.1 ps,
  92 ps of skew against the path, and 237 ps in one wire behind a BUFx10.

W17, revision B's sign-off on this top (below), found 4,893 ports with no
buffer between the pin and the logic: sign-off's electrical check wants
one at every digital port, which the bare wires and the reset gates'
outputs broke. The top now buffers every port like any level, and each
reset gate gets a buffer between it and its pin (90914af); the port
budgets had allowed the top a buffer on those paths from the start.

Revision B on that top (W17)
============================

``make eco-b``'s two scripts ran on E19's database (the stages by hand, at
4 threads, with the commands of the make targets). ``pins.tcl`` placed the
430 channel-3 pins on the north edge from x = 5.472 to 87.84 um, and
``route.tcl`` took the wires off their nets, laid new guides by an
incremental global route and ran the detailed router, which routes every
net again along its guides: 79,514 violations after the first iteration,
618 after the second, none at the end. The finishing stage read the same
worst setup as revision A (-140.9 ps, TNS -1.86 ns against -1.83), and
``scripts/disturbance.tcl`` found 0 of 25,913 standard cells touched.

W17 (``signoff run signoff/amu_b.toml`` with the frozen, layout and timing
checks named) passed frozen, with the 430 pin changes of channel 3 allowed
and every other pin, the netlist, clock tree, outline and placement
unchanged.

W16 is the revision-A top's own sign-off on the same layout, with only
the power, IR, clock, constraint and LVS checks named (a first try
stopped on the partitions' TT views, which the top's build had not
written). The top's static drop, on the bump points generated again from
the 5.4 um mesh that the grid now builds (``flow/power_sources.tcl`` into
``signoff/amu_common.toml``), is 1.76% on VDD and 1.71% on VSS against 2%
(it was 4.13% in W8 on the old points), and LVS passes: no top wire
shorts into a slice, now that the views come from the routed partitions
(W8 found seven). Its clock check passes port skew and fails one clock pin
(``celllist.cnt_cell_q[5]_reg``, 74 ps at TT against 60).

The partitions again (P27 to W19)
=================================

Both partitions were built again by make, each in a worktree of its own,
with the two RTL changes, the frozen slice outline and the two ECO rounds.
The stages up to the first ECO round ran with the flow of 03cd513 and the
commits named above; the first round's script changed while the runs
stood in their detailed routes, and its key was written again by hand for
the script that ran (make writes every key when it starts). Both were then
finished by make at 6313baf.

Exchange::

  P27  placement         -14.2 ps, TNS -0.02 ns
  C25  tree              -10.8 ps, hold +6.8 / -7.8 ps
  R31  global route      -11.9 ps, TNS -0.04 ns, hold +1.8 / -3.7 ps, no overflow
  D13  detailed          0 violations; extracted -42.0 ps, hold -10.4 / -20.4 ps
  E20  ECO, round 1      -54.8 ps, TNS -0.32 ns, hold +3.6 / -14.8 ps, 0 violations (10,217 nets changed)
  E21  ECO, round 2      -27.2 ps, TNS -0.08 ns, hold +15.9 / -0.1 ps, 0 violations (5,057 nets changed)

Slice::

  P28  placement         +9.6 ps
  C26  tree              +2.2 ps, hold +10.4 / -18.4 ps
  R32  global route      -65.6 ps, TNS -1.04 ns, hold -24.0 / -40.4 ps, no overflow
  D14  detailed          2 violations; extracted -79.3 ps, hold -9.2 / -30.8 ps
  E22  ECO, round 1      -24.6 ps, TNS -0.38 ns, hold +23.7 / +1.1 ps, 5 violations (4,697 nets changed)
  E23  ECO, round 2      -52.2 ps, TNS -0.09 ns, hold +20.6 / +6.3 ps, 9 violations (1,927 nets changed)

The exchange's departure enables are gone from its worst paths; its
global route read -11.9 ps against R29's -29.0 ps. The slice's second
round cut its failing endpoints from many to five but left one write-data
pin of record SRAM 2 at -52.2 ps, and its router stayed at 9 to 12
violations from the 14th iteration to the 30th.

Whole sign-off of both (W18, W19, ``--record``)::

                          slice W18 (E23)          exchange W19 (E21)
  verdict                 FAIL, 21 passed          OPEN, 24 passed
  setup at SS             -52.2 ps, 5 endpoints    -24.8 ps, 33 endpoints (TNS -0.31 ns)
  outputs                 met                      -5.4 ps, 2 (dep0_ready)
  hold at FF              -0.6 ps, 1 endpoint      met
  port skew               met (W14: 63.7 ps)       63.2 ps at SS on 225 (W15: 137.4 ps on 194)
  clock slew at TT        164 ps on 21 pins        152 ps on 13 pins
  slew pins at SS         9 (W14: 23)              80 (W15: 154)
  routing, LVS, DRC       9 violations, 3 shorts,  pass
                          2 DRC (M4.AUX.3)
  placed cells            26,403                   59,161
  core filled             60.8% (W14: 61.7%)       59.7% (W15: 60.9%)
  static drop             0.55%                    0.31%

The slice's shorts sit on M2 to M4 at x = 63 um, y = 12 um, by the
slot-free logic, and not at the mask SRAM any more. The clock slew misses
are new: the second round routes every signal wire again, the clock nets
too, where the first round keeps the clock wires. The second round should
keep them as well, the next change of the ECO stage. The exchange's slew
misses are long vertical nets of the flit packing (90 to 110 um, a
BUFx4 into five OA222 inputs, 651 ps at the far pin) that neither round's
repair split: ``-max_wire_length 160`` does not reach them, and a bound
near 60 um would.

Hand-off views
==============

``scripts/handoff.sh`` (the body of ``make handoff``) ran at fe2a2f4 on the
E17, E18, E19 and B4 layouts, at 2 threads, and wrote 39 files for each
revision: GDS, netlist, LEF and Liberty at SS, TT and FF, SPEF, SDC of each
mode and pin order for every level, and each view's mean clock arrival.
Revision B's pin file has channel 3's 430 pins on the north edge, from
``sc3_rsp_valid`` on M5 at x = 5.484 um, and revision A's none. The SDC
step checks that every port delay names its reference register; with the
clock tree left ideal it stopped on the first one, as it should.

What was not run
================

- The tool's mutant check ran on both partitions again and passed (slice
  29 of 30 and 18 of 20 in control, exchange 30 of 30 and 20 of 20); the
  top's bench and mutants were not run again here.
- W16 and W17 named only some checks; neither is a whole run.
- No ECO round was run a third time.

The top on the new partitions (P29 to R33)
==========================================

The top was then built on E21's and E23's views with the LVT trunk and a
buffer at every port, by make at 73a1570 with ``FLOW_PARTITIONS=`` on the
command line, so that make read the partitions' views without walking
their stages again (``place.tcl`` had changed in a branch that only the top
takes). Three tries stopped before placement ended, each on its own cause:

- the scan stitch took every chain for the top's own, since a scan_in
  port's net now ended on its buffer (chains are now found through
  buffers, c71141d and its parent);
- the stitch could not take the tie off an untouchable scan_out net
  (ODB-0372; freed after buffer_ports);
- the placement stage's hold repair ran out of buffers (RSZ-0060) on 2,709
  endpoints behind the exchange's outputs. Under the placement's ideal
  clocks, E21's fast view put ``arr2_data[74]`` at -47.8 ps, where E18's
  read +45.6 ps on the same top netlist. The top now leaves hold to its
  tree and trunk stages (73a1570).

The fourth try::

  P29  placement      +4.5 ps
  C27  tree           +1.2 ps, hold +8.0 / -2.1 ps
  T10  trunk          +0.9 ps, hold +5.8 / -19.6 ps (T9: -3.5 ps, hold -7.0 / -35.7 ps)
  R33  global route   before repair -108.0 ps, TNS -3.82 ns, hold -44.8 / -40.8 ps;
                      after it -3,727 ps, TNS -479 ns, hold +5.9 / -10.0 ps, no overflow

The LVT trunk balanced every partition and the top's registers to 768 to
780 ps at SS (T9: 711 to 731 ps with SLVT), and it took the trunk's hold at
FF from -35.7 ps to -19.6 ps. The global route's repair then put 1,676
hold buffers on the top's nets, most of them on the torus inputs in the
4.32 um strip between the exchange and the east edge, where the port
buffers of 3,096 torus pins already stand. Rerouted, the nets of that strip
went round the exchange: the reset net to the torus reset gates ran down
the strip on M2 and M3, west along y = 59 um to the exchange's west edge
and back, 185 fF and 3.8 ns behind one BUFx16f. The run was stopped there.
With the port buffers alone the global route read -108.0 ps before its
repair, near R30's -81.6 ps, but the hold buffers that the top's edge
paths need at FF do not fit beside them. Those belong inside the partitions:
their input pins need a minimum delay that they repair against, the
closure's item 5, and the top's east strip must not take them.
