# Lamballe-AMU

Lamballe-AMU is the atom migration unit of a molecular-dynamics torus node
ASIC. After every integration step it scans the node's home box of up to 1,024
atoms, sends the atoms that left the box to their new home over six 256-bit
torus ports, writes the atoms that arrive into free slots, and builds the cell
lists for the next step. It is built in ASAP7 at a 1.0 GHz flit clock as a top
level (`amu`) with four copies of the slice partition (`amu_slice`) and one
exchange partition (`amu_exchange`), 24 SRAM macros in all.

![Top level after routing (E44)](runs/amu_routed.png)

The specification is [doc/plan.rst](doc/plan.rst), the ports and registers are
in [doc/interface.rst](doc/interface.rst), and chip integration notes are in
[doc/integration.rst](doc/integration.rst).

## Status

The slice is signed off: W28, its whole `signoff run` with `--record` on
its new layout E38, ends in SIGNOFF PASS, and so does W31 on the same
netlist with its GDS streamed out again. Nothing else is signed off. The
fourteenth pass ([runs/fourteenth_pass.rst](runs/fourteenth_pass.rst))
mended five faults of the RTL, each with a bench test that fails before its
repair and passes after: transfer outputs after a reset pulse with fewer
than two clock edges (a45f7e5), the register port across a core reset
(0a58b3f), `HALO` written during a scan (0793590), a record with bad parity
leaving the box (46d3c07) and the receive step check at the entry to done
(f72d055). The top's core logic has six scan chains (d713cfd), the top's
supply grid stays on M7 and below (1a07fca), and revision B routes
its signal nets afresh (195035d). These changes need one new layout at
every level. The fifteenth pass
([runs/fifteenth_pass.rst](runs/fifteenth_pass.rst)) finished three of them, all but revision B's.
The slice's ends with a new stage that clocks the SRAMs whose inputs miss
setup later and pads the endpoints short of hold (`flow/eco_skew.tcl`),
which took it from -29.8 ps to +11.6 ps. The exchange's new layout E43 has
a whole run, W29: it fails routing on one M3 spacing marker and leaves
slack (-28.1 ps on two clock-gate enables), clocks and electrical open.
The top was built on both new views and the M7 grid and finished (E44):
its whole run W30 passes LVS, crossings, routing (the supply stays on M7),
clocks and the grid, but fails IR (2.31% against 2%), and its slack is far
off (-695.6 ps), because its global routes take the column's nets round
detours of up to 400 um for 100 um between pins (R38, X17, E44). A try
with M7's straps every 10.8 um read better before the global-route repair
and worse after it (R39), so the grid stayed. Revision B was not built on
E44, so its figures below are still those of E19, on the old RTL.
The misses stand in [signoff/pending](signoff/pending)
with their figures. The RTL is frozen at d4e16c1
([doc/plan.rst](doc/plan.rst), RTL freeze), and the plan lists each change
after it with its reason. Each figure below names its run, and
[runs/index.rst](runs/index.rst) gives the commit of each run.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Setup at SS with 5% OCV, after placement | -50 ps (about 5% of the period) | on the repaired RTL: slice -16.1 ps, exchange -14.2 ps, top -12.3 ps on their new views | P32, P33, P34 |
| Setup at SS, after the clock tree | 0 ps | slice +3.8 ps, exchange -10.8 ps, top -17.1 ps after its tree and -15.5 ps after its trunk | C30, C31, C32, T13 |
| Hold at SS and FF, after the clock tree | 0 ps | slice +8.7 / -3.9 ps, exchange +6.8 / -7.8 ps, top -1.8 / -2.5 ps after its trunk | C30, C31, T13 |
| Setup and hold after global routing and repair | 0 ps | slice -28.8 ps, TNS -0.13 ns, hold +4.6 / -3.9 ps; exchange -44.1 ps, TNS -0.14 ns, hold +1.3 / -4.3 ps; top -351.7 ps, TNS -11.96 ns, hold +9.0 / +0.1 ps, from global-route detours in its column (-704.4 ps before the repair; with M7 every 10.8 um -277.3 ps before and -435.0 ps after the setup repair, R39, not kept) | R36, R37, R38, R39 |
| Global routing overflow | none (the exchange may leave 400 to the detailed router) | slice 0, exchange 0, top 0 | R36, R37, R38 |
| Detailed routing and DRC | no violation | slice: no router violation after its SRAM clock and hold-pad stage, DRC and LVS pass (E38, W28); exchange: one M3 spacing marker between a signal wire and a VDD via stack, left by its second ECO round, DRC and LVS pass (E43, W29); top: no router violation after its ECO round, LVS and routing pass, DRC fails on 1,482 M4.W.3 markers, all on the kit SRAMs inside the partitions (E44, W30, a 'tool:' row) | E38, W28, E43, W29, E44, W30 |
| Setup and hold, signed off (extracted, both modes) | 0 ps | slice +11.6 ps, hold +0.8 ps (W28); exchange -28.1 ps on 2 endpoints (TNS -0.05 ns) into skid buffer 0's clock gates and -5.5 ps on the `dep0_ready` output, hold +1.3 ps (W29); top -695.6 ps on 179 endpoints (TNS -31.65 ns), hold -1.2 ps on one (W30) | W28, W29, W30 |
| Port budgets: slot channels, register port, torus | 400 ps, 2.25 ns, 450 ps (550 ps in revision B) | written into the SDC, torus at 550 ps in both revisions; sign-off's constraint check passes at every level | W16, W21, W22 |
| Clock insertion delay and skew, flat | 590 ps, 100 ps | not met: 885.4 ps and 246.4 ps at SS, 694.6 ps and 213.7 ps at TT, 585.0 ps and 195.9 ps at FF (F4, on W28's, W29's and W30's netlists and parasitics), the latest sinks the exchange's skid registers behind their clock gate and the earliest the cell lists' register files. Port skew against 50: slice met (W28), exchange 63.0 ps at SS on 259 of 6,102 port registers (W29), top met (W30). Clock slew at TT against 60: slice met (W28), exchange 138.6 ps on 6 pins (W29), top met (W30) | F4, W28, W29, W30 |
| SLVT share of cells | at most 28% | 0.0% of 199,363 cells (`make vt-share` on E38, E43 and E44) | E44 |
| Utilization: slices, exchange | 54%, 52% | 54.0%, 52.0% at the floorplan; on the new final layouts 61.2% and 59.6% of the cores (54.9% and 52.4% without repair buffers; the utilization script on E38 and E43), over the 3 points that the check allows | P6, U1 |
| Outline and keep-out | 1.6:1, a fifth of the width | top 259.2 x 414.72 um (107,495 um2, goal at most 110,500), slice 123.984 x 95.04 um (frozen), exchange 95.04 x 345.6 um, keep-out 51.84 um square at the south-east | W16, W21, W22 |
| Plain channels between partitions | at most 12 um | 8.64 um, the widest of 12 (U1, on D20) | U1 |
| Static IR drop per rail | 3% (2% top, 1% partitions) | slice 0.47% on VSS and 0.41% on VDD (W28), exchange 0.30% on VSS and 0.28% on VDD (W29); top 2.31% on VSS and 2.23% on VDD at the bump points on its M7 straps, over the 2% limit (W30; the old M9 mesh had 1.76%, W25) | W28, W29, W30 |
| Power at TT, workload run | | slice 28.39 mW (W28), exchange 53.86 mW (W29); the top's run reads 78.93 mW with the exchange at its own run's figure and the slices only as their Liberty views state (W30); on the old RTL the whole unit 191.63 mW (W25) | W28, W29, W30, W25 |
| Scan of a full box | 256 cycles | 256 | W28 |
| Arrivals absorbed | 4 per cycle | 4.000 | W28 |
| Slot-channel read latency, both revisions | at most 6 cycles | 4, the worst of the four channels; revision B's netlist is revision A's (frozen check, W17) | W21, W17 |
| Arrival latency | at most 7 cycles | 7, counted to the slot read at the SRAMs as the plan defines it | W28 |
| Cell lists after the last arrival | at most 700 cycles | 614 | W28 |
| Placed cells | about 115,000 (158,000 in the corrected plan) | 199,363 without taps and fillers (slice 26,954 x 4 on E38, exchange 58,763 on E43, top 32,784 on E44; `make vt-share`) | E38, E43, E44 |
| SRAM macros | 24 | 24 | S1 |
| Scan chains, one clock each | | 45 chains; the top's core logic has six, and with its register-clock chain seven chains of its own of 77 to 947 flip-flops, under the floorplan check's limit of 1,000 (`make scan-sim-amu` on E44) | E44 |
| No control output unknown after reset (four-state) | | none of 22 in 636 cycles, on the repaired RTL (`make xcheck` at d713cfd) | - |
| Mutants caught (sign-off tool) | 26 of 30, 14 of 20 in control | slice 30 of 30 and 18 of 20 (W28), exchange 30 of 30 and 20 of 20 (W29), top 28 of 30 and 20 of 20 (B6), the survivors with written reasons | W28, W29, B6 |
| Coverage of lines and branches | 90% | slice 100% of lines, 99.6% of branches (W28); exchange 100% of lines and of branches (W29); top 100% of lines, 99.8% of branches (B6) | W28, W29, B6 |
| Floorplan and scan targets on every level's final database (`make floorplan-check`) | utilization, keep-out, pin sides, macro orientation, chains, routing and supply layers | slice passes on E38, exchange on E43, top on E44; revision B has no final database on the repaired RTL, so it was not checked | E38, E43, E44 |
| Hold at SS and FF in shift mode across the partition boundary (`make flat-timing-shift`) | 0 ps | met at the boundary: every one of the 76 partition scan pins has a timed path, worst hold +36.0 ps at SS and +26.3 ps at FF into a partition's scan input; shift mode as a whole fails on the functional D pins of flat timing (-24.4 ps at SS, -14.0 ps at FF, none a scan input) | F4 |
| Revision B disturbance | 3% of each partition's cells, 10% of the top's | top 0 of 25,913 standard cells; the partitions are revision A's databases, untouched | B4 |
| Revision B frozen items | clock tree, outline, placement, pins but channel 3's | frozen check passes, with channel 3's 430 pin changes allowed | W17 |

The top's picture above is E44, its routed layout on E38's and E43's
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
[runs/amu_b_routed.png](runs/amu_b_routed.png) (revision B on E19).

## Open items

Closed in the fifteenth pass: the slice's setup and hold (W28, signed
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
- Revision B has no layout on the repaired RTL: it was not built on E44
  in this pass, so every revision B figure is of the old RTL (E19).
- Top (W30, E44): setup -695.6 ps at SS on 179 endpoints, hold -1.2 ps at
  FF on one. The global routes of the top's column send its nets round
  detours of up to 400 um for 100 um between pins, with no overflow left:
  the worst path, `steer.held_q[5]_reg` to `arr_data[351]_reg`, has a
  repair buffer's wire of 77.6 fF taking 492 ps and 94.7 fF on its last
  wire (R38, X17, E44). M7 straps every 10.8 um in place of 5.4 um read
  -277.3 ps against -704.4 ps before the global-route repair but -435.0
  ps against -342.5 ps after it (R39), so the grid is not the whole cause;
  the column's vertical capacity and where the placer puts the `arr_data`
  and `csr` registers against their drivers come next. 275 slew pins on
  the same nets. IR 2.31% on VSS and 2.23% on VDD against 2% on the M7
  grid (the supply-layer limit itself is met: routing passes).
- Exchange (W29, E43): one M3 spacing marker between net15177 and a VDD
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
- Hold at the hierarchy's edges: the top's ECO round, reading its
  constraints after the parasitics, needed 105 hold buffers and met hold
  in sign-off (W25), where the same round on the early reference (E31,
  E35) had added 1,339.
- Top DRC (W30, as in W25): one rule, M4.W.3, with 1,482 markers, and
  this row of the pending list is a 'tool:' row: every marker is the M4
  pad of a partition's grid via on the supply bar of a kit SRAM inside
  that partition, which the top's run takes as a plain empty cell while
  each partition's own run takes it as a black box. The project's own
  check `make drc-macro-pads` (`scripts/drc_macro_pads.tcl`) stands in for
  that rule and finds every one of W30's markers on one of the 22 SRAM
  footprints; it fails on its own case with a marker off them (`make
  drc-macro-pads-cases`). The top ends with its first ECO round: a second
  one routes along the kept guides, which stalled in the top's column
  (E32).
- Flat (F4): setup -695.6 ps and hold -24.4 ps at SS (-14.0 ps at FF);
  insertion 885.4 ps and skew 246.4 ps at SS against 590 and 100, from the
  cell lists' register files to the exchange's skid registers.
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
  atom's retry read stays uncounted and is not tested.
  The register port's `reg_ack` and request registers sample the core
  reset's asynchronous assertion through `core_up`, so at an edge that
  meets it they can resolve differently (either outcome ends legally); the
  top's crossing check with the port's new entries passes (W30), which
  checks structure, not that sampling.
- Revision B: signed off only in part (W17, on E19). Its route on E36
  (B5), which routes every net along its guides, was stopped unfinished;
  the fresh route of 195035d was started on E44 and stopped in its global
  route (B7).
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
51e94df, with an empty HOME, in about 11 minutes (and before at 579ad34, fb06ecf, d2eb985, 3199427, 000469d, 6a7c6c0, b66c44d and f221c72). `build/` holds every product and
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
