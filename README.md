# Lamballe-AMU

Lamballe-AMU is the atom migration unit of a molecular-dynamics torus node
ASIC. After every integration step it scans the node's home box of up to 1,024
atoms, sends the atoms that left the box to their new home over six 256-bit
torus ports, writes the atoms that arrive into free slots, and builds the cell
lists for the next step. It is built in ASAP7 at a 1.0 GHz flit clock as a top
level (`amu`) with four copies of the slice partition (`amu_slice`) and one
exchange partition (`amu_exchange`), 24 SRAM macros in all.

![Top level after routing (E36)](runs/amu_routed.png)

The specification is [doc/plan.rst](doc/plan.rst), the ports and registers are
in [doc/interface.rst](doc/interface.rst), and chip integration notes are in
[doc/integration.rst](doc/integration.rst).

## Status

Nothing is signed off. In the thirteenth pass
([runs/thirteenth_pass.rst](runs/thirteenth_pass.rst)) every level has a
finished layout on the current partition views for the first time, and
each has had a whole sign-off run. The routed stages now read their
constraints after their parasitics (3393f66): read before them, the SDC
referred the top's ports to a register 63 ps early at SS and 42 ps early
at FF, and the top's ECO round added 1,339 hold buffers for misses that
sign-off did not see. With that fixed, the top's first ECO round on D17
routed to no violation and met hold (E36). Its whole run W25 is open on
setup (-196.2 ps on 85 endpoints, the steering's arrival data registers
at the end of 59.6 fF wires), 140 slew pins, clock slew on 2 pins and the
partitions' own runs, and fails DRC on one rule (M4.W.3, 1,482 markers,
which the project's own check places on the kit SRAMs inside the
partitions: a 'tool:' row); LVS, IR drop, port skew, crossings and
mutants pass. A new stage makes
the exchange's surplus delay cells faster on paths that miss setup, and
the exchange now ends with a third ECO round (E33, E34): its run W23 went
from -77.1 ps on 102 endpoints to -46.0 ps on 9, and from 107 slew pins
to 19, and stays open on the skid buffers' clock-gate enables, port skew
and clock slew. The top was built on the exchange's E30 views, before
E34. The slice is as in the twelfth pass (W21: 6 slew pins and one M3
spacing violation). Flat timing and clock fail (F3: -196.1 ps, insertion
875.8 ps and skew 248.4 ps at SS). Revision B's route on the new top was
stopped unfinished, so revision B's last run is still W17 on E19. The
misses stand in [signoff/pending](signoff/pending) with their figures.
The RTL is frozen at d4e16c1 ([doc/plan.rst](doc/plan.rst), RTL freeze),
with six changes after it: b03d33e (cell list and register block),
874b361 (exchange node coordinates), b0b9641 (steering input stage),
c81ad78 (exchange step register), 8ac0cc9 (exchange head requests) and
4348fe8 (slice idle). Each figure below names its run, and
[runs/index.rst](runs/index.rst) gives the commit of each run.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Setup at SS with 5% OCV, after placement | -50 ps (about 5% of the period) | slice +9.6 ps, exchange -14.2 ps (rebuilt unchanged this pass), top -6.6 ps on E28's and E30's views | P28, P27, P31 |
| Setup at SS, after the clock tree | 0 ps | slice +2.2 ps, exchange -10.8 ps; top -2.6 ps after its tree, -2.1 ps after its trunk | C26, C25, C29, T12 |
| Hold at SS and FF, after the clock tree | 0 ps | slice +10.4 / -18.4 ps, exchange +6.8 / -7.8 ps; top +12.6 / -2.9 ps (+10.3 / -14.3 ps after its trunk) | C26, C25, C29, T12 |
| Setup and hold after global routing and repair | 0 ps | exchange -11.9 ps, TNS -0.04 ns, hold +1.8 / -3.7 ps; slice -65.6 ps, TNS -1.04 ns, hold -24.0 / -40.4 ps; top -114.8 ps, TNS -0.65 ns, hold +3.4 / -6.7 ps (R35; the probe X12 had -137.6 ps and hold -60.7 ps) | R31, R32, R35 |
| Global routing overflow | none (the exchange may leave 400 to the detailed router) | slice 0, exchange 0, top 0 | R32, R31, R35 |
| Detailed routing and DRC | no violation | exchange: no router violation, DRC and LVS pass (E34, W23); slice: DRC and LVS pass, one router violation (M3 spacing to VDD) after the third ECO round (E28, W21); top: no router violation and LVS passes (E36, W25), DRC fails on 1,482 M4.W.3 markers (W25) | E34, W23, E28, W21, E36, W25 |
| Setup and hold, signed off (extracted, both modes) | 0 ps | slice met: +6.6 ps, hold +7.1 ps (W21); exchange -46.0 ps on 9 endpoints (TNS -0.17 ns), one output -28.2 ps, hold met +4.7 ps (W23; W22 on E30: -77.1 ps on 102); top, on E28's and E30's views, -196.2 ps on 85 endpoints (TNS -4.53 ns), hold met (W25; W24 on D17 without an ECO: -125.9 ps, hold -4.3 ps) | W21, W23, W25 |
| Port budgets: slot channels, register port, torus | 400 ps, 2.25 ns, 450 ps (550 ps in revision B) | written into the SDC, torus at 550 ps in both revisions; sign-off's constraint check passes at every level | W16, W21, W22 |
| Clock insertion delay and skew, flat | 590 ps, 100 ps | not met: 875.8 ps and 248.4 ps at SS, 686.1 ps and 223.5 ps at TT, 576.2 ps and 207.5 ps at FF (F3, on W21's, W22's and W25's netlists and parasitics), the latest sinks the exchange's skid head registers behind their clock gate and the earliest the cell lists' register files. Port skew against 50: slice met (W21), exchange 65.0 ps at SS on 8 registers (W23), top met (W25). Clock slew at TT against 60: slice met (W21), exchange 164.8 ps on 11 pins (W23), top 62.9 ps on 2 (W25) | F3, W21, W23, W25 |
| SLVT share of cells | at most 28% | 0.0% of 201,286 cells (`make vt-share` on E28, E30 and E36) | E36 |
| Utilization: slices, exchange | 54%, 52% | 54.0%, 52.0% at the floorplan; on the final layouts 61.5% and 60.3% of the cores (54.9% and 52.4% without repair buffers; the utilization script on E28 and E34), over the 3 points that `make utilization` allows | P6, E28, E34 |
| Outline and keep-out | 1.6:1, a fifth of the width | top 259.2 x 414.72 um (107,495 um2, goal at most 110,500), slice 123.984 x 95.04 um (frozen), exchange 95.04 x 345.6 um, keep-out 51.84 um square at the south-east | W16, W21, W22 |
| Plain channels between partitions | at most 12 um | 8.64 um, the widest of 12 on the final layout | E36 |
| Static IR drop per rail | 3% (2% top, 1% partitions) | slice 0.44% on VSS and under 0.6% on VDD, exchange 0.30% on VSS and about 0.3% on VDD, top 1.76% on VDD and 1.70% on VSS at the bump points of the 5.4 um mesh | W21, W22, W25 |
| Power at TT, workload run | | slice 28.26 mW, exchange 53.89 mW, whole unit 191.63 mW | W21, W23, W25 |
| Scan of a full box | 256 cycles | 256 | W21 |
| Arrivals absorbed | 4 per cycle | 4.000 | W21 |
| Slot-channel read latency, both revisions | at most 6 cycles | 4, the worst of the four channels; revision B's netlist is revision A's (frozen check, W17) | W21, W17 |
| Arrival latency | at most 7 cycles | 5 | W21 |
| Cell lists after the last arrival | at most 700 cycles | 614 | W21 |
| Placed cells | about 115,000 (158,000 in the corrected plan) | 201,286 without taps and fillers (slice 27,027 x 4 on E28, exchange 59,092 on E30, top 34,086 on E36; the exchange's E34 holds 60,188) | E28, E30, E36 |
| SRAM macros | 24 | 24 | S1 |
| Scan chains, one clock each | | 44 chains; the top's five core chains hold 1,135 to 1,136 flip-flops each on the new top placement, over the stitch's warning at 1,000 | E4, P29 |
| No control output unknown after reset (four-state) | | none of 22 in 636 cycles, on the RTL of b0b9641 (`make xcheck` at fd2a64d) | - |
| Mutants caught (sign-off tool) | 26 of 30, 14 of 20 in control | slice 29 of 30 and 18 of 20, exchange 30 of 30 and 20 of 20 (W21, W22); top 28 of 30, 20 of 20 (CI at 100bf89), its two survivors with written reasons | W21, W22, CI |
| Coverage of lines and branches | 90% | passed on both partitions (W21, W22); top 100% of lines, 99.8% of branches (B3) | W21, W22, B3 |
| Revision B disturbance | 3% of each partition's cells, 10% of the top's | top 0 of 25,913 standard cells; the partitions are revision A's databases, untouched | B4 |
| Revision B frozen items | clock tree, outline, placement, pins but channel 3's | frozen check passes, with channel 3's 430 pin changes allowed | W17 |

The top's picture above is E36, its routed layout on E28's and E30's
views, with the partitions drawn as their abstracts: the four slices in a
column on the west edge, the exchange on the east edge, and the top's own
cells in the column between them and the strip south of the exchange.
The other routed layouts are
[runs/amu_slice_routed.png](runs/amu_slice_routed.png) (E28) and
[runs/amu_exchange_routed.png](runs/amu_exchange_routed.png) (E34), with
[runs/amu_placed.png](runs/amu_placed.png) (the top's placement P16),
[runs/amu_placed_p30.png](runs/amu_placed_p30.png) (P30),
[runs/amu_global_route_r35.png](runs/amu_global_route_r35.png) (the top's
cells after its global route stage, R35) and
[runs/amu_b_routed.png](runs/amu_b_routed.png) (revision B on E19).

## Open items

Closed in the thirteenth pass: the flow's and sign-off's disagreement on
port timing (the constraints' reference register, 3393f66), the top's
crossing entries that matched nothing, the exchange's surplus delay cells
on its torus inputs (94 of its 102 setup misses), and a finished top on
the current views with a whole sign-off run (W25). Closed in the twelfth
pass: the slice's clock slew (W21), and the cause of the top's late
register clocks after its global route (detours of its non-leaf clock
nets, now on M6 and M7). Closed in the eleventh pass: the slice's setup
and hold, its LVS shorts and DRC errors, and the cause of the partitions'
clock slew misses. Closed in the tenth pass: the ECO stage's route along
the kept guides, the exchange's departure enables, the top's LVS shorts
into the slices, the top's IR drop, and revision B's scripts, frozen
check and disturbance count on the top of E19.

Open:

- Nothing is signed off; the misses stand in [signoff/pending](signoff/pending).
- Every level's routed stages were built before 3393f66, which changes
  when the constraints are read. The top's ECO round E36 used it; the
  partitions' rounds, the top's global route (R35, with 2,768 hold
  buffers read against the early reference) and the exchange's third
  round did not. A rebuild from the global route stage at every level is
  the next full build.
- Slice (W21, E28): 6 slew pins at SS (412.0 ps), four on a 74 um BUFx3
  net south of the SRAM row and two on nets that go round the mask SRAM
  from the pocket east of it, and one router violation (M3 spacing to
  VDD).
- Exchange (W23, E34): setup -46.0 ps on 9 endpoints. The worst are the
  clock gates of skid buffer 0, whose clock pin is reached about 236 ps
  before the register that the 450 ps input budget counts from, and whose
  enable arrives at 124 ps of slew; the departure inputs' budget needs
  sharing again, or the gates clocked nearer their registers. Also one
  `dep0_ready` output -28.2 ps, port skew 65.0 ps at SS on 8 registers,
  clock slew 164.8 ps at TT on 11 pins (leaves with one or two far
  sinks), and 19 slew pins on flit-packing nets of 64 to 78 um beside the
  queue column. The top has not been built on E34's views.
- Hold at the hierarchy's edges: the top's ECO round, reading its
  constraints after the parasitics, needed 105 hold buffers and met hold
  in sign-off (W25), where the same round on the early reference (E31,
  E35) had added 1,339.
- Top (W25, E36): setup -196.2 ps on 85 endpoints, from the steering into
  the `arr_data` registers, whose last wire carries 59.6 fF to a register
  that stands beside the slices' pins, with 97 ps of clock skew against
  the path; the cell list's queue heads next. 140 slew pins, among them
  two-pin nets of about 118 um up the column on BUFx2. DRC fails on one
  rule, M4.W.3, with 1,482 markers, and this row of the pending list is a
  'tool:' row: every marker is the M4 pad of a partition's grid via on the
  supply bar of a kit SRAM inside that partition, which the top's run
  takes as a plain empty cell while each partition's own run takes it as
  a black box. The project's own check `make drc-macro-pads`
  (`scripts/drc_macro_pads.tcl`) stands in for that rule and finds every
  marker on one of the 22 SRAM footprints; it fails on its own case with
  a marker off them (`make drc-macro-pads-cases`). The top's own tree still spreads its free registers
  (634 to 896 ps on estimated wires after the trunk, X9) and needs a
  structure of its own. The top ends with its first ECO round: a second
  one routes along the kept guides, which stalled in the top's column
  (E32).
- Flat (F3): setup -196.1 ps and hold -26.6 ps at SS; insertion 875.8 ps
  and skew 248.4 ps at SS against 590 and 100, from the cell lists'
  register files to the exchange's skid head registers.
- Utilization: 61.5% of the slice's core and 60.3% of the exchange's on
  the final layouts, against 54% and 52%; the design holds 201,286 cells
  against about 115,000 (158,000 in the corrected plan).
- Two boxes that are both full and exchange atoms can deadlock (design review
  S1 and M1). The drain timeout, off after reset, is the only recovery.
- Five mutants stay unseen at the bench, each with a written reason
  ([runs/bench_and_mutants.rst](runs/bench_and_mutants.rst)): the overflow
  rule's settling count (the interface gives no cycle for a drop at the
  pins), a stuck write enable on one departure queue (argued from the RAM
  model, not proved), the slice's scan parity flag, the cell counters'
  reset, and the slice port's idle term (argued from the close phase and
  the sequencer's guard, not proved; listed first in W21).
- The cell list's change after the freeze is checked against its old
  version by a bounded equivalence run of 8 cycles on a reduced cell count
  (`scripts/equiv/celllist_equiv.sh`), not by an unbounded proof. The
  exchange's head requests are proved equal to the old arbiters by yosys
  at all but the 24 grant points, which rest on the bench; the slice's idle
  change is proved at every point.
- Revision B: signed off only in part (W17, on E19). Its route on E36
  (B5), which routes every net along its guides, was stopped unfinished.
  `scripts/handoff.sh`, the body of `make handoff`, wrote both revisions'
  views (39 files each, revision B's pin file with channel 3's 430 pins
  on the north edge) from E17, E18, E19 and B4 at fe2a2f4; `make handoff`
  itself, which first builds every level, was not run.

## Building and testing

The project needs the machine's `signoff` command (the sign-off tool; only
its `SIGNOFF PASS` counts as signed off), Yosys with `read_slang`, OpenROAD,
Verilator and the ASAP7 platform of OpenROAD-flow-scripts under `$FLOW_HOME`.
`make model` also needs rumur (`apt-get install rumur`), `make xcheck` needs
Icarus Verilog, and the stream-out needs KLayout's Python module
(`$PYTHON_EXE`).

| Command | What it does |
|---|---|
| `make ci` | the test command: bench, coverage and mutants through `signoff`, the slice partition from RTL through placement, the early sign-off of every level, and the floorplan check |
| `make -f tb/tb.mk test-quick` | the twelve bench runs built directly with Verilator |
| `make place` | every level from RTL through placement (`build/<level>/7_place.odb`) |
| `make route-LEVEL`, `make gds-LEVEL` | a level through clock tree, global and detailed routing, the ECO rounds on the routed database (three on the slice, the delay-cell stage and three on the exchange, one on the top) and finishing (`build/<level>/final.odb`, `.def`, `.v`, `.spef`), and its GDS and routed picture; the top's tree stands between its `clock_split` and `clock_trunk` stages |
| `make abstract` | LEF and Liberty views of the partitions for the top, one corner a session |
| `make signoff` | every level of both revisions to GDS, `signoff run` at every level, the own checks below, the disturbance count and the hand-off views; it takes hours |
| `make scan-sim-LEVEL`, `make xcheck` | the scan shift simulation through every chain of a level, and the four-state reset simulation in Icarus |
| `make scan-capture` | the proof behind the scan ports' setup cuts: no scan flip-flop takes SI with SE at 0, and every SE comes from `scan_en` through buffers |
| `make flat-timing`, `make utilization`, `make vt-share` | flat timing and clock across the levels, partition utilization and channel widths, and the SLVT share |
| `make drc-macro-pads`, `make drc-macro-pads-cases` | the top's M4.W.3 markers held to the kit SRAMs' footprints inside the partitions (`VIOLATIONS=` a sign-off run's `drc/violations.txt`), and the check's own failing case |
| `make model` | the Murphi protocol models; `make model-faults` replays their counterexamples |
| `make eco-b` | revision B on revision A's routed top (`build/amu_b`): channel 3's pins to the north edge, the route of their nets, finishing and GDS |
| `make handoff` | both revisions' GDS, netlists, LEF, Liberty and SPEF at SS, TT and FF, SDC of each mode and pin order, under `build/handoff/A` and `build/handoff/B` |
| `make disturbance`, `make disturbance-cases` | revision B's cells added, resized, moved or removed against revision A at each level, and that count's own pass and fail cases |
| `LEVEL=... openroad -no_init -exit scripts/cell_growth.tcl` | the standard cells that the flow added to the scan netlist, by kind, with the hold buffers by what they end on |

A clean `.ci/run` (which installs make and runs `make ci`) passed all nine of its steps on this project's 15-core machine at commit
b66c44d, with an empty HOME, in about 9 minutes (and before at f221c72, ec73586, 3ab7345 and eba0f84). `build/` holds every product and
is not committed. The runs that decided
something are recorded in [runs/](runs/index.rst).

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file, with wrappers for SRAMs, clock gates and synchronizers |
| `tb/` | the self-checking testbench, reference model and SRAM simulation models |
| `model/` | Murphi models of the migration messages and the slice pipeline |
| `constraints/` | SDC by level and mode |
| `flow/` | Yosys and OpenROAD scripts, one per stage, and per-level settings |
| `signoff/` | sign-off configurations and the specification's locked limits |
| `scripts/` | CI, `make signoff`, the floorplan check and the project's own checks |
| `tests/` | the own checks' bad inputs (`tests/cases/`) and the four-state bench |
| `doc/` | plan, interface, integration notes and design review |
| `runs/` | run table, run records and layout pictures |
