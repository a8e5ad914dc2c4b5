=========================================================
Second pass: exchange pins, the top's trunk, routing runs
=========================================================

This pass took up the three blockers that the first full pass left
(``first_full_pass.rst``): the exchange's global route, the top's clock tree,
and the slice's detailed routing. Figures are at SS with the 5% derates and
30 ps setup uncertainty, hold at SS and FF with 8 ps, from each stage's own
report (``build/LEVEL/reports/STAGE_slack.txt``) unless a run is named as a
trial outside make. Runs are named as in ``index.rst``.

Exchange pins (P7, C2, R3)
==========================

The exchange's west edge faces the top column, and its six queues stand in a
column against that edge, blocking M1 to M4. Half of the west pins were on
M4, so each of those had only the one-micron margin beside the die edge to
climb through. Three changes, all in ``flow/levels/amu_exchange.tcl``:

- every west pin is on M6, which crosses the queues;
- each slice's departure bus stands level with that slice's departure pins
  (``slice_departure_band`` in ``flow/levels/top_outline.tcl``), so it
  crosses the top column straight instead of climbing it;
- the arrival buses follow in port order from port 5 at the south, as the
  torus bands do on the east edge.

A first cut put the arrivals in the opposite order (port 0 at the south).
Its placement's worst path ran from port 5's receive buffer at the south-east
corner to its arrival register 300 um away at the north-west::

  arr5_valid_reg/QN (SDFHx4)  52.4
  place20473 (BUFx12f)        25.9
  place20472 (BUFx12f)        82.0
  output3549 (BUFx12f)        61.6     slack -121.8 ps, TNS -25.0 ns

With the arrivals in port order the same stage gave -142.2 ps but a TNS of
-5.4 ns, its worst path now a weak output chain that the placement repair
left alone because it repaired 0% of the violating endpoints::

  arr2_data[48]_reg/QN (SDFHx1)  103.5
  _47882_ (INVx1)                 88.2
  output2912 (BUFx3)              62.6     slack -142.2 ps

The tree stage, which repairs every endpoint, brought that placement to
-53.3 ps (TNS -9.75 ns) with hold +0.6 ps at SS and -3.8 ps at FF (C2,
against -107.5 ps in C1). The exchange's placement now repairs every endpoint
too (ec09ce2), which gives -87.9 ps (TNS -1.15 ns) after placement (P8). Its
worst path is again an arrival output, whose inverter the resizer left at
x1 with a 120 ps slew.

The global route of C2's tree (R3) came within reach of convergence: after
its 50 extra iterations 5 overflows were left, in 4 global-routing cells
with one track too few each, against no convergence in sight in R2. The
stage fails on any overflow, so R3 wrote no database. A short route of the
same database outside make (3 extra iterations) had left 571.

The route of C3's tree (R7: P8's placement, clock nets at the default
rule) left 22 overflows after its 50 extra iterations, 16 of them in one
spot at about (47, 100) um, the same spot as three of R3's four. That spot
lies among the departure skid of slice 1 and the address nets of queue 4;
a local spreading of the cells there is the next step on this partition.

The top's routing (trials)
==========================

Short global routes of the placed top (3 extra iterations, outside make,
views from the partitions' databases) measured the effect of the pin
changes. With the old exchange pins the top overflowed 23,664 times, mostly
vertical, in the top column and over the east edge of slices 2 and 3, where
the router had sent the departure buses climbing to the exchange. With the
new pins it overflowed 3,771 times, most of it in the column between 200 and
240 um, where the steering gathers the six arrival buses and where the two
list register files took a quarter of the column's 31.5 um width. The list
register files now stand level with the list-read pins of the slices they
serve (list A between slices 0 and 1 at 134 um, list B between slices 2 and
3 at 341 um).

The top's placement with the new views and list positions (P7, 7889de1)
reached -46.0 ps (TNS -3.58 ns), within the -50 ps goal. Its global route
after the trunk (R6) converged, for the first time at the top: no overflow
after 12 extra iterations, in 8 min 33 s. Before its repair the worst setup
was -520.7 ps and hold -78.2 ps at FF; the run was stopped during that
repair, because the tree rule change of b96530e had made its tree stale.

The top's placement was made again with the exchange's views from its
latest tree (P9, ec09ce2). It came to -80.8 ps (TNS -4.42 ns), worse than
P7: its worst path now runs from the cell list's read pointers to list B's
read enable, which its new place 341 um up the column leaves at the end of a
wire with a 209 ps slew::

  celllist.g_queue[2].read_pointer_q[0]_reg/QN (SDFHx4)   54.9
  ... 19 cells ...
  place4487 (BUFx10)                                        37.3
  celllist.g_list[1].list.ram/ren_in                        91.9 (wire)
                                                 slack  -80.8 ps

The cell-list logic that drives both register files stays near the middle
of the column (the path's last buffer stands at 181 um, list B at 325 um),
so a list's read port is now the longest wire of the top column. The next
cut brings that logic beside each file, or registers the read port at the
file.

The top's clock trunk (T1)
==========================

The tree builder had balanced the top's registers against the partitions'
insertion delay through its own macro tree, which reached the partitions'
clock pins late and clocked the top's registers at up to 778 ps (C1). Two
top-only stages now surround the tree (``flow/clock_split.tcl``,
``flow/clock_trunk.tcl``): the partitions' clock pins leave the port's net
before the tree, so the tree balances the top's registers alone (up to
440 ps after the tree in this pass, against 778 ps), and afterwards a trunk
of the project's own drives them. The trunk is a spine of BUFx16f up the top
column to the centre of the partitions' pin heights, a branch each way with a
buffer at each group of pins, and a BUFx12 tap beside each pin. Delay
buffers ahead of each tap and of the top's tree root then bring every
partition's mean register arrival (its pin arrival plus the mean of its own
tree, which each partition's slow view now writes to a clock file) and the
top's own mean to the latest of them. The stage's report
(``build/amu/reports/clock_trunk.txt``)::

  after the trunk
    g_slice[2].slice    535.9 ps
    exchange            719.3 ps
    g_slice[3].slice    584.8 ps
    g_slice[1].slice    536.2 ps
    g_slice[0].slice    583.9 ps
    top registers       418.1 ps  (mean)
  after balancing: 723.2 to 736.4 ps

The trunk itself costs about 0.55 ps per micron with a buffer every 75 um
(port buffer out at 36 ps, centre at 169 ps, the ends of the branches at
263 ps). The exchange sets the level: its clock pin stands 382 um up the
column at the north end of its west edge, so the trunk reaches it last, and
its own tree, which must span 345 um from that corner, averages 383 ps.
The flat insertion delay is therefore near 730 ps at the partitions' mean
and more at their latest registers, over the 590 ps limit. The cure is a
clock pin at the middle of the exchange's west edge, which shortens both
its own tree and the trunk's branch to it; it is the next change to the
exchange's pins.

After the trunk the top's setup repair left -174.3 ps and hold -57.2 ps at
FF (T1). The top was run again from P9's placement with the exchange's
latest views (T2, R9): the trunk balanced the means to the same level
(target 719.2 ps), the repair after it left -196.3 ps and -59.0 ps at FF,
and the global route again converged with no overflow, in 14 min 22 s, at
-682.9 ps setup and -169.8 / -153.6 ps hold before its repair, which was
still running when this pass ended. The worst path leaves the exchange's ``arr5_valid`` 526 ps after
its clock pin (port 5's arrival register sits at the south end of the
exchange, far from that pin) and crosses the steering's rank logic.

The slice's routing (R4, R5)
============================

The slice was placed, given its tree and routed globally again in this pass,
because the flow's content keys had changed (9ed8f8d shares the repair
between stages). Its figures repeated those of the first pass: -21.7 ps
after placement, -20.3 ps after the tree. Global routing then converged
with no overflow after 13 extra iterations (R4), but the timing repair after
it took almost two hours and added about 4,600 hold buffers (27,354 cells
to 31,978), and the incremental route after that repair spent over 50
minutes taking the tree builder's wider routing rule off the clock nets one
at a time to clear congestion (GRT-0273, 8 of 797 nets) before it was
stopped.

The tree builder now leaves the clock nets at the default width and spacing
(b96530e). With that, the slice's global route took 1 min 16 s with 11 extra
iterations and no overflow (R5), against 8 minutes before. Its timing before
repair was -85.2 ps for setup and -36.3 / -44.5 ps for hold at SS / FF. The
repair that follows brought setup to -28.0 ps (40 buffers on long wires,
then 53 buffers and 393 upsized cells) and repaired hold completely: 665
buffers for the functional paths and 1,171 for the shift paths, 29,221 cells
in all, where R4 had added about 4,600 and still left -50.9 ps. The incremental route after that
repair (6% more wire length after legalization) was still running after
45 minutes when this pass ended, and was stopped.

The stage now reroutes the slice afresh after each repair (37546d3; the
exchange and the top keep the incremental reroute, whose first route takes
them an hour or more). In R8 the first route took 1 min 58 s, and the fresh
reroute after the electrical repair 1 min 26 s. The global route is not
repeatable run to run, though: from the same tree, R8's route gave
-90.5 ps and -33.9 / -40.0 ps before repair, where R5's gave -85.2 ps and
-36.3 / -44.5 ps, and took 1 min 16 s in R5 against 1 min 58 s in R8.
R8's repair then went differently too: setup came to -33.3 ps, but the
hold repair stopped at -24.5 ps on the functional paths and -38.7 ps on
the shift paths, and the fresh route after it ended with 667 overflows
after its 50 extra iterations (mostly on M2), so the stage failed. The
slice's global route and repair are therefore not yet a stable stage: the
hold buffers that the skew between gated and ungated registers calls for
decide whether the partition routes.

Why the slice's hold needs so many buffers
------------------------------------------

Probes of the slice's clock arrivals at SS, outside make:

- with the placement estimate after the tree, registers lie between 275 and
  328 ps and the clock gates between 150 and 200 ps;
- with the global route's parasitics, registers lie between 275 and 425 ps
  (most between 300 and 350 ps) and the clock gates between 175 and
  250 ps; a tree with buffers every 40 um and no wider rule gave the same
  spread;
- after the global-route repair of the first pass, 48 of the departure
  output registers had been upsized to SDFHx4 and stood at 475 to 500 ps,
  behind a leaf buffer whose input wire carried 53.5 fF.

The tree builder puts the clock gates on a tree of their own, balanced apart
from the registers, so each gated group starts 100 to 150 ps earlier than
the ungated registers and ends where its own subtree takes it. Shift paths
between the groups then need long hold chains, and the clock-gate enables
lose the difference in setup. Balancing the gated groups against the
ungated registers, and keeping the repair after global routing from moving
or upsizing registers behind long leaves, are the next changes to the
slice's tree.

Not run in this pass
====================

No level reached detailed routing, so the whole ``signoff run`` was not
repeated: W1 (5aaabe2) remains the latest, and ``signoff/pending`` gives
each of its misses with the figures of this pass. Flat timing, the flat
clock check and the scan shift simulation on routed netlists wait for
routed levels too. The placed pictures in ``runs/`` are now P8's
(``amu_exchange_placed.png``) and P9's (``amu_placed.png``); the slice's is
unchanged from P6.
