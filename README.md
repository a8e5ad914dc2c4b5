# Lamballe-AMU

Lamballe-AMU is the atom migration unit of a molecular-dynamics torus node
ASIC. After every integration step it scans the node's home box of up to 1,024
atoms, sends the atoms that left the box to their new home over six 256-bit
torus ports, writes the atoms that arrive into free slots, and builds the cell
lists for the next step. It is built in ASAP7 at a 1.0 GHz flit clock as a top
level (`amu`) with four copies of the slice partition (`amu_slice`) and one
exchange partition (`amu_exchange`), 24 SRAM macros in all.

![Top level after routing (E46)](runs/amu_routed.png)

The specification is [doc/plan.rst](doc/plan.rst), the ports and registers are
in [doc/interface.rst](doc/interface.rst), and chip integration notes are in
[doc/integration.rst](doc/integration.rst).

## Status

The slice is signed off: W33, its whole `signoff run` with `--record` on
its layout E38 and the current RTL, ends in SIGNOFF PASS (as W28 and W31
did before the top's RTL changed). Nothing else is signed off. The
figures below come from commit a0ae264 and the runs that it names; the
bench, coverage and mutant figures come from 457521a (B9).

The RTL repairs of the fourteenth pass
([runs/fourteenth_pass.rst](runs/fourteenth_pass.rst): a45f7e5, 0a58b3f,
0793590, 46d3c07, f72d055) and the register port's request gating of
dfbf818 now have their layout at every level and in revision B. The
slice and the exchange kept the layouts of the fifteenth pass (E38, E43).
The sixteenth pass ([runs/sixteenth_pass.rst](runs/sixteenth_pass.rst))
built the top again (E46). Its global routes had detoured round the
partitions, because the flow derated the column's vertical layers by a
quarter. With M3 to M7 derated by a tenth they route straight (9a0e544),
and the torus outputs' reset gates take a synchronizer of their own at the
exchange's north-east corner (d3539f9, cb0fa01). The top's whole run W35
meets setup at every corner and passes 23 checks, LVS, crossings, clocks
and routing among them. It leaves hold at FF (-5.3 ps on the torus inputs
into the exchange), 3 slew pins, IR (2.65% against 2%), DRC (the 'tool:'
row) and levels (the exchange) open. The exchange's run W34 leaves routing
(one M3 marker), slack, clocks and electrical open, as W29 did. Revision B
was built on E46 (B8), and its whole run W37 is OPEN on the same items
as the top's, with hold -7.3 ps and setup -1.3 ps after its fresh route.
The misses stand in [signoff/pending](signoff/pending)
with their figures. After the sixteenth pass the bench gained the run
`reset_departures` (457521a): core resets between steps whose departures
back up, which finds a departure buffer whose read position misses its
reset (B9, [runs/bench_and_mutants.rst](runs/bench_and_mutants.rst));
the RTL and the layouts did not change, so the figures below stand, and
the bench, coverage and mutant figures are B9's, equal to those of W33 to
W35. The RTL is frozen at d4e16c1
([doc/plan.rst](doc/plan.rst), RTL freeze), and the plan lists each change
after it with its reason. Each figure below names its run, and
[runs/index.rst](runs/index.rst) gives the commit of each run.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Setup at SS with 5% OCV, after placement | -50 ps (about 5% of the period) | slice -16.1 ps, exchange -14.2 ps (the layouts that stand); top +5.2 ps on the current RTL and flow | P32, P33, P38 |
| Setup at SS, after the clock tree | 0 ps | slice +3.8 ps, exchange -10.8 ps, top -24.8 ps after its tree and -31.3 ps after its trunk (`tx5_valid`, the torus reset synchronizer's farthest gate) | C30, C31, C34, T16 |
| Hold at SS and FF, after the clock tree | 0 ps | slice +8.7 / -3.9 ps, exchange +6.8 / -7.8 ps, top +0.5 / -2.1 ps after its trunk | C30, C31, T16 |
| Setup and hold after global routing and repair | 0 ps | slice -28.8 ps, TNS -0.13 ns, hold +4.6 / -3.9 ps; exchange -44.1 ps, TNS -0.14 ns, hold +1.3 / -4.3 ps; top +1.2 ps, hold +5.5 / +0.6 ps (-22.0 ps before the repair; with the flow's quarter derating on every layer its routes detoured and it read -704.4 ps before the repair, R38) | R36, R37, R42 |
| Global routing overflow | none (the exchange may leave 400 to the detailed router) | slice 0, exchange 0, top 0 | R36, R37, R42 |
| Detailed routing and DRC | no violation | slice: no router violation after its SRAM clock and hold-pad stage, DRC and LVS pass (E38, W33); exchange: one M3 spacing marker between a signal wire and a VDD via stack, left by its second ECO round, DRC and LVS pass (E43, W34); top: no router violation after its ECO round, LVS and routing pass, DRC fails on 1,470 M4.W.3 markers, all on the kit SRAMs inside the partitions (E46, W35, a 'tool:' row) | E38, W33, E43, W34, E46, W35 |
| Setup and hold, signed off (extracted, both modes) | 0 ps | slice +11.6 ps, hold +0.8 ps (W33); exchange -28.1 ps on 2 endpoints (TNS -0.05 ns) into skid buffer 0's clock gates and -5.5 ps on the `dep0_ready` output, hold +1.3 ps (W34); top +0.8 ps at SS, hold +11.6 ps at SS and -5.3 ps at FF on 242 endpoints (TNS -0.65 ns), the torus data inputs into the exchange (W35) | W33, W34, W35 |
| Port budgets: slot channels, register port, torus | 400 ps, 2.25 ns, 450 ps (550 ps in revision B) | written into the SDC, torus at 550 ps in both revisions; sign-off's constraint check passes at every level | W16, W21, W22 |
| Clock insertion delay and skew, flat | 590 ps, 100 ps | not met: 878.5 ps and 238.4 ps at SS (F5, on W33's, W34's and W35's netlists and parasitics), the latest sinks the exchange's skid registers behind their clock gate and the earliest the cell lists' register files. Port skew against 50: slice met (W33), exchange 63.0 ps at SS on 259 of 6,102 port registers (W34), top met (22.9 ps, W35). Clock slew at TT against 60: slice met (W33), exchange 138.6 ps on 6 pins (W34), top met (57.1 ps, W35) | F5, W33, W34, W35 |
| SLVT share of cells | at most 28% | 0.0% of 198,703 cells (`make vt-share` on E38, E43 and E46) | E46 |
| Utilization: slices, exchange | 54%, 52% | 54.0%, 52.0% at the floorplan; on the new final layouts 61.2% and 59.6% of the cores (54.9% and 52.4% without repair buffers; the utilization script on E38 and E43), over the 3 points that the check allows | P6, U1 |
| Outline and keep-out | 1.6:1, a fifth of the width | top 259.2 x 414.72 um (107,495 um2, goal at most 110,500), slice 123.984 x 95.04 um (frozen), exchange 95.04 x 345.6 um, keep-out 51.84 um square at the south-east | W16, W21, W22 |
| Plain channels between partitions | at most 12 um | 8.64 um, the widest of 12 (U1, on D20) | U1 |
| Static IR drop per rail | 3% (2% top, 1% partitions) | slice 0.47% on VSS and 0.41% on VDD (W33), exchange 0.30% on VSS and 0.28% on VDD (W34); top 2.65% on VSS and 2.37% on VDD at the bump points on its M7 straps, with every partition at its own run's power, over the 2% limit (W35) | W33, W34, W35 |
| Power at TT, workload run | | slice 28.39 mW (W33), exchange 53.86 mW (W34); the whole unit 192.46 mW, each partition at its own run's figure (W35) | W33, W34, W35 |
| Scan of a full box | 256 cycles | 256 | W35 |
| Arrivals absorbed | 4 per cycle | 4.000 | W35 |
| Slot-channel read latency, both revisions | at most 6 cycles | 4, the worst of the four channels; revision B's netlist is revision A's (frozen check, W17) | W21, W17 |
| Arrival latency | at most 7 cycles | 7, counted to the slot read at the SRAMs as the plan defines it | W35 |
| Cell lists after the last arrival | at most 700 cycles | 614 | W35 |
| Placed cells | about 115,000 (158,000 in the corrected plan) | 198,703 without taps and fillers (slice 26,954 x 4 on E38, exchange 58,763 on E43, top 32,124 on E46; `make vt-share`) | E38, E43, E46 |
| SRAM macros | 24 | 24 | S1 |
| Scan chains, one clock each | | 45 chains; the top's core logic has six, and with its register-clock chain seven chains of its own of 77 to 947 flip-flops, under the floorplan check's limit of 1,000 (`make scan-sim-amu` on E46) | E46 |
| No control output unknown after reset (four-state) | | none of 22 in 636 cycles (`make xcheck` at cb0fa01) | - |
| Mutants caught (sign-off tool) | 26 of 30, 14 of 20 in control | slice 30 of 30 and 18 of 20, exchange 30 of 30 and 20 of 20, top 28 of 30 and 20 of 20 (B9, as in W33 to W35), the survivors with written reasons | B9, W33, W34, W35 |
| Coverage of lines and branches | 90% | slice 100% of lines, 99.6% of branches; exchange 100% of lines and of branches; top 100% of lines, 99.8% of branches (B9, as in W33 to W35) | B9, W33, W34, W35 |
| Floorplan and scan targets on every level's final database (`make floorplan-check`) | utilization, keep-out, pin sides, macro orientation, chains, routing and supply layers | pass: slice on E38, exchange on E43, top on E46, revision B on B8 with channel 3's pins on the north edge; the check's own cases fail as they should | E38, E43, E46, B8 |
| Hold at SS and FF in shift mode across the partition boundary (`make flat-timing-shift`) | 0 ps | met at the boundary: every one of the 76 partition scan pins has a timed path, worst hold +50.5 ps at SS and +35.5 ps at FF into a partition's scan input; shift mode passes at SS and fails at FF on the functional D pins of flat timing (-17.4 ps, none a scan input) | F5 |
| Revision B disturbance | 3% of each partition's cells, 10% of the top's | top 0 of 32,055 standard cells (`make disturbance` on B8); the partitions are revision A's databases, untouched | B8 |
| Revision B frozen items | clock tree, outline, placement, pins but channel 3's | frozen check passes on B8, with channel 3's 430 pin changes allowed | W37 |

The top's picture above is E46, its routed layout on E38's and E43's
views, with the partitions drawn as their abstracts: the four slices in a
column on the west edge, the exchange on the east edge, and the top's own
cells in the column between them and the strip south of the exchange; the
pink verticals are the M7 straps and wires.
The other routed layouts are
[runs/amu_slice_routed.png](runs/amu_slice_routed.png) (E38) and
[runs/amu_exchange_routed.png](runs/amu_exchange_routed.png) (E43: the six
departure queue SRAMs on the west edge, the logic to their east), with
[runs/amu_placed.png](runs/amu_placed.png) (the top's placement P16),
[runs/amu_placed_p30.png](runs/amu_placed_p30.png) (P30),
[runs/amu_global_route_r35.png](runs/amu_global_route_r35.png) (the top's
cells after its global route stage, R35) and
[runs/amu_b_routed.png](runs/amu_b_routed.png) (revision B on E46, B8).

## Open items

Closed after the sixteenth pass: a bench run for the departure buffer's
read position across a core reset (`reset_departures`, B9). Closed in the sixteenth pass: the register port's request from its
power-up state (dfbf818, with its bench case), the three passages of the
interface and the plan, the top's global-route detours (9a0e544), the
top's setup at every corner (W35), its clocks (W35), the reset-gated torus
outputs (d3539f9, cb0fa01), revision B on the repaired RTL (B8) and the
floorplan check on every level of both revisions. Closed in the fifteenth pass: the slice's setup and hold (W28, signed
off); the top's supply on M7 and below (routing passes, W30), its
`[power]` sources from `flow/power_sources.tcl` on that grid, its clocks
(W30), its chain lengths (E44), the floorplan check on every level of
revision A, and hold across the partition boundary in shift mode (F4). Closed in the fourteenth pass: five faults of the RTL, each with its bench
test (reset pulses without two clock edges, the register port across a
core reset, `HALO` during a scan, scan parity, the step check at done), the
arrival-latency figure's count, the top's chain length in the RTL, and the
slice's slew pins and router violation (W26). Closed in the thirteenth pass: the flow's and sign-off's disagreement on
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

- Only the slice is signed off; the misses stand in
  [signoff/pending](signoff/pending).
- Top (W35, E46): hold -5.3 ps at FF on 242 endpoints (TNS -0.65 ns),
  the torus data inputs straight into the exchange's pins, which the ECO
  round's fresh route left short after its hold repair; 3 slew pins on
  the torus reset synchronizer's tie nets, whose tie cells stayed at the
  east edge when the synchronizer went to the corner. IR 2.65% on VSS and
  2.37% on VDD against 2% (the supply-layer limit itself is met: routing
  passes); the worst nodes are where the analysis feeds a macro's whole
  current, at list register file 0 and slice 2 (X19).
- Exchange (W29 and W34, E43): one M3 spacing marker between net15177 and a VDD
  via stack, which the second ECO round left and the router kept when it
  routed that net again. Setup -28.1 ps into the clock gates of skid
  buffer 0, whose clock pin is reached at 273 ps against the 507 ps of the
  register that the 450 ps input budget counts from, and whose enable
  arrives at 122 ps of slew; the departure inputs' budget needs sharing
  again, or the gates clocked nearer their registers. `dep0_ready` -5.5 ps.
  Port skew 63.0 ps at SS on 259 port registers, clock slew 138.6 ps at TT
  on 6 pins, and 102 slew pins on vertical flit-packing nets of 44 to
  88 um. Its third ECO round, which bounds those wires at 80 um and splits
  slow clock leaves, had 811 router violations after eleven iterations
  and was stopped (E42), so the exchange ends with its second round and
  the SRAM clock and hold-pad stage.
- Top DRC (W35, as in W30 and W25): one rule, M4.W.3, with 1,470 markers,
  and this row of the pending list is a 'tool:' row: every marker is the
  M4 pad of a partition's grid via on the supply bar of a kit SRAM inside
  that partition, which the top's run takes as a plain empty cell while
  each partition's own run takes it as a black box. The project's own
  check `make drc-macro-pads` (`scripts/drc_macro_pads.tcl`) stands in for
  that rule and finds every one of W35's markers on one of the 22 SRAM
  footprints; it fails on its own case with a marker off them (`make
  drc-macro-pads-cases`).
- Flat (F5): setup -29.6 ps at SS on the torus inputs into the exchange's
  header registers, whose two shares of the budget each pass alone, and
  hold -17.4 ps at FF from the top's arrival registers into the slices'
  FIFO registers; insertion 878.5 ps and skew 238.4 ps at SS against 590
  and 100, from the cell lists' register files to the exchange's skid
  registers.
- Utilization: 61.2% of the slice's core and 59.6% of the exchange's on
  their new final layouts (U1), against 54% and 52%; the design holds 199,363 cells
  against about 115,000 (158,000 in the corrected plan).
- `flow/route_retry.tcl` repeats the pin-access retry that `flow/eco.tcl`
  holds for its changed mode. Making `flow/eco.tcl` source it changes the
  key of every level's ECO stages, so it waits for the next layout that
  starts at those stages.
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
- Weaknesses seen and not yet covered by a test: the register port's one
  extra `clk_reg` edge after a core reset releases (`core_up_q`) matters
  only when the core clock is slower than 1:5 against it, so the bench at
  1 ns and 5 ns cannot see it fail; a parity error found on a pending
  atom's retry read stays uncounted and is not tested. The torus
  outputs' reset synchronizer and the core's can release one edge apart
  where the release meets a clock edge; the bench, which has no
  metastability, always sees them release together.
  The register port's `reg_ack` and request registers sample the core
  reset's asynchronous assertion through `core_up`, so at an edge that
  meets it they can resolve differently (either outcome ends legally); the
  top's crossing check with the port's entries passes (W35), which
  checks structure, not that sampling.
- Revision B (B8, W37): its script's fresh route of every signal net on
  E46 leaves hold -7.3 ps at FF on 165 endpoints and setup -1.3 ps at SS
  on one, and 26 slew pins; IR and DRC as revision A's. Its whole run W37
  passes 24 checks, the frozen check among them, and is OPEN.
  `scripts/handoff.sh`, the body of `make handoff`, wrote both revisions'
  views (39 files each, revision B's pin file with channel 3's 430 pins
  on the north edge) from E17, E18, E19 and B4 at fe2a2f4; `make handoff`
  itself, which first builds every level, was not run on the current
  layouts.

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
| `make route-LEVEL`, `make gds-LEVEL` | a level through clock tree, global and detailed routing, the ECO rounds on the routed database (on the slice three rounds and the SRAM clock and hold-pad stage, on the exchange two rounds and that stage, one round on the top) and finishing (`build/<level>/final.odb`, `.def`, `.v`, `.spef`), and its GDS and routed picture; the top's tree stands between its `clock_split` and `clock_trunk` stages |
| `make abstract` | LEF and Liberty views of the partitions for the top, one corner a session |
| `make signoff` | every level of both revisions to GDS, `signoff run` at every level, the own checks below, the disturbance count and the hand-off views; it takes hours |
| `make scan-sim-LEVEL`, `make xcheck` | the scan shift simulation through every chain of a level, and the four-state reset simulation in Icarus |
| `make scan-capture` | the proof behind the scan ports' setup cuts: no scan flip-flop takes SI with SE at 0, and every SE comes from `scan_en` through buffers |
| `make flat-timing`, `make utilization`, `make vt-share` | flat timing and clock across the levels, partition utilization and channel widths, and the SLVT share |
| `make floorplan-check`, `make floorplan-check-LEVEL`, `make floorplan-check-cases` | the floorplan and scan targets on the final database of every level of both revisions (`FLOORPLAN_STAGE=7_place` for the placed ones), and the check's own failing cases |
| `make flat-timing-shift`, `make flat-timing-cases` | flat timing in shift mode at SS and FF across the partition boundary, and that run's own failing cases |
| `make drc-macro-pads`, `make drc-macro-pads-cases` | the top's M4.W.3 markers held to the kit SRAMs' footprints inside the partitions (`VIOLATIONS=` a sign-off run's `drc/violations.txt`), and the check's own failing case |
| `make model` | the Murphi protocol models; `make model-faults` replays their counterexamples |
| `make eco-b` | revision B on revision A's routed top (`build/amu_b`): channel 3's pins to the north edge, the route of their nets, finishing and GDS |
| `make handoff` | both revisions' GDS, netlists, LEF, Liberty and SPEF at SS, TT and FF, SDC of each mode and pin order, under `build/handoff/A` and `build/handoff/B` |
| `make disturbance`, `make disturbance-cases` | revision B's cells added, resized, moved or removed against revision A at each level, and that count's own pass and fail cases |
| `LEVEL=... openroad -no_init -exit scripts/cell_growth.tcl` | the standard cells that the flow added to the scan netlist, by kind, with the hold buffers by what they end on |

A clean `.ci/run` (which installs make and runs `make ci`) passed all nine of its steps on this project's 15-core machine at commit
de82386, with an empty HOME, in about 12 minutes (and before at 4b5b488, 1fdae96, 2c3dba3, 2830586, 51e94df, 579ad34, fb06ecf, d2eb985, 3199427, 000469d, 6a7c6c0, b66c44d and f221c72). `build/` holds every product and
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
