=====================================
First full pass: clock trees, routing
=====================================

This pass took the levels past placement for the first time, with the new
stages ``flow/cts.tcl``, ``global_route.tcl``, ``detail_route.tcl``,
``finish.tcl`` and ``gds.py`` (``make route-LEVEL``, ``make gds-LEVEL``). Every
figure below is at SS with the 5% derates and 30 ps setup uncertainty, and
hold at SS and FF with 8 ps, from the stage's own report
(``build/LEVEL/reports/STAGE_slack.txt``).

Clock trees (C1)
================

The first tree on the slice (LVT BUFx12, clock wires estimated on M5) put
the register sinks between 240 and 320 ps and gave three findings.

- The tree builder puts SRAM clock pins on a macro tree of their own. Hung on
  the nearest register leaf instead, the four SRAMs loaded one buffer and
  were clocked at 416 ps, 100 ps after the flip-flops. Each SRAM now gets its
  own buffer beside its clock pin, fed from the net that feeds the nearest
  ungated leaf, so it sits at the depth of that leaf's registers.
- Hold repair ran out of buffers (RSZ-0060 after 5,222) with a 10 ps margin
  on every path. Almost all of them were shift paths from one scan flop's QN
  to the next one's SI, which need a buffer nearly every one. Functional hold
  is now repaired with a 5 ps margin and the shift paths to zero in a second
  pass.
- The resizer worked on one endpoint of the exchange's 1,049 failing
  boundary outputs, because the placement setting repairs 0% of the TNS. The
  tree and global-route stages now repair every violating endpoint.

The exchange's first tree showed the reset reaching its clock-gate enables
450 ps late::

  Startpoint: rst_n (input port clocked by clk_core)
  Endpoint: rx0.head_gate.icg (rising clock gating-check end-point clocked by clk_core)
                        400.5  400.5   clock network delay (propagated)
                        350.0  750.5 v input external delay
                        232.7 1232.7   clock network delay (propagated)
                       -128.9 1073.8   library setup time
                               -450.3   slack (VIOLATED)

The input budget counts from the mean register arrival (400 ps), while the
gate's own clock pin is 170 ps earlier and its setup time is 129 ps. Each
partition now registers ``rst_n`` once at its entry (fc2dbe2), so the reset
tree has a whole cycle.

The slice's worst path after the tree ran from ``dep_ready`` through the
allocator's next-summary logic into ``alloc.group_depart`` (-59 ps). The
allocator now computes the next group picks for both outcomes and selects by
the departure ready at the end (d4e16c1), which takes that path from 19 cells
to 8 in synthesis.

Global routing (R1, R2)
=======================

R1 routed the slice with the SRAM pin channels at 10.8 um. Global routing
ended with congestion::

  Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
  M2              222768        133516           59.93%             3 /  1 / 2030
  M3              319248        185235           58.02%             1 /  7 / 569
  M4              245635        101770           41.43%             1 /  1 / 239
  M5              234674         33343           14.21%             0 /  4 / 187
  [ERROR GRT-0116] Global routing finished with congestion.

Of the 3,011 overflows in the report, 2,575 lay inside the SRAM outlines
and 414 beside them, none further than the SRAM row, around the two channels
into which each pair of facing SRAMs puts about 280 pins. R2 widened both
channels to 17.28 um and put soft placement blockages over them (a partial
blockage made legalization fail, DPL-0036). The slice then routed globally
with no overflow, with M2 at 49% and M5 at 15%.

The exchange did not pass global routing. After six extra iterations in
about 25 minutes it still had overflow, and the stage was stopped. Its six
queues stand in a column along the west edge, so every boundary pin on that
edge (about 2,400, the arrival and departure buses to the steering) must
cross the queue column, and M6 is the only horizontal layer above the
queues' M1 to M4 obstructions in this partition. The fix is a floorplan
change, for example the queues in two columns with a channel for the buses,
or the buses brought out on the north and south edges, and it is the next
work on this partition. Until then the exchange's views for the top come
from its clock-tree database.

Results
=======

============  =========  ========  ========  ===============  ==========  =================
Level         Stage      WNS (ps)  TNS (ns)  Hold SS/FF (ps)  Overflow    Router violations
============  =========  ========  ========  ===============  ==========  =================
amu_slice     placement  -21.7     -0.05     see CTS          -           -
amu_slice     CTS        -20.3     -0.09     +7.1 / -1.5      -           -
amu_slice     GRT        -101.4    -4.61     -24.9 / -61.7    0           -
amu_exchange  placement  -141.8    -8.39     see CTS          -           -
amu_exchange  CTS        -107.5    -1.41     +1.2 / -7.2      -           -
amu_exchange  GRT        -         -         -                not passed  -
amu           placement  -64.1     -11.2     see CTS          -           -
amu           CTS        -99.0     -45.4     -21.6 / -18.2    -           -
amu           GRT        -         -         -                not passed  -
============  =========  ========  ========  ===============  ==========  =================

The top
=======

The top was placed and given its tree with both partitions' views taken from
their clock-tree databases (estimated wires). The tree builder balanced the
top's registers against the insertion delay that the views give for each
partition (slice 202 to 321 ps, exchange 275 to 417 ps at SS), and clocked
them up to 778 ps after the clock pin::

  Clock clk_core
    777.5 source latency arr_in_ready[1]_reg/CLK ^
   -299.2 target latency exchange/clk ^

That is over the 590 ps limit before the partitions' own trees are added.
The worst setup paths after the tree end at the steering's arrival registers
(-99 ps), whose capture clock is that late. The top's global routing was
still overflowing after 18 of its 50 extra iterations, and its detailed
routing was not reached in this pass. The next step on the top is a trunk of
the project's own up the top column, with the partitions' pins fed early and
the top's registers on short branches, and then the routing congestion.

Sign-off runs
=============

Whole runs of ``signoff run`` were made at every level, and their misses
stand in ``signoff/pending``. Each passes lock, design, size, bench, coverage
and mutants, and the top passes goals (every workload figure within its
bound). Gate-level simulation passes on every synthesized netlist. Every check
that reads the routed database or GDS fails, because no level has one yet.
The verdicts, at commit 5aaabe2::

  SIGNOFF FAIL amu_slice (not signed off): 6 passed; failed: gatesim, equiv, rtl, structure, crossings,
    placement, macros, grid, routing, antenna, power, ir, drc, lvs, corners, parasitics, slack, clocks,
    electrical, sdc, constrained, exceptions, record
  SIGNOFF FAIL amu_exchange (not signed off): 6 passed; failed: (the same list)
  SIGNOFF FAIL amu (not signed off): 7 passed; failed: (the same list), levels

Each level's run draws its own mutants. The slice's leaves three survivors,
within the bar but each still owed a better test: ``dropped_slot[7]`` of the
departure buffer stuck at 0, the scan's parity-error qualifier inverted, and
one term of the allocator's ``several_ones`` reduction stuck at 0. The exchange's own mutant draw leaves
three survivors too (a skid count compare, one marker-mask bit and one bit of
a receive port's step copy).

Size
====

After the trees the unit holds 200,638 cells with taps, repair and hold
buffers (``make vt-share OWN_STAGE=8_cts``: slice 27,291 four times,
exchange 63,495), all LVT. Most of the growth over the 148,000 of synthesis
is hold buffers: 3,474 in each slice (1,041 of them on the scan shift paths)
and 11,570 in the exchange (2,695 on the shift paths).

Not run
=======

Flat timing and the flat clock check need every level's final netlist and
parasitics from the whole runs, so they were not run in this pass. The scan
shift simulation passed on each level's clock-tree database of this pass
(slice 6 chains of 990 to 993 flip-flops, exchange 14 of 951 to 964, top 6 of 76 to 892), with the hold buffers of the shift paths in place, and the
four-state reset simulation passed on the frozen RTL (22 control outputs,
636 core cycles, no unknown sample). Neither has run on a routed netlist.
