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

Nothing is signed off. The fourteenth pass
([runs/fourteenth_pass.rst](runs/fourteenth_pass.rst)) mended five faults
of the RTL, each with a bench test that fails before its repair and passes
after: transfer outputs after a reset pulse with fewer than two clock edges
(a45f7e5), the register port across a core reset (0a58b3f), `HALO` written
during a scan (0793590), a record with bad parity leaving the box (46d3c07)
and the receive step check at the entry to done (f72d055). The top's core
logic now has six scan chains (d713cfd), the top's supply grid stays on M7
and below (7665515, 1a07fca), and revision B routes its signal nets afresh
(195035d). These changes need one new layout at every level. The slice has
it: E37 routed with no violation and its whole run W26 passes every check
but slack (setup -29.8 ps on 15 endpoints into the record SRAMs' address,
hold -1.4 ps on one). The exchange's new layout was routed (D19) and was in
its ECO rounds when the pass ended, so the exchange's, the top's and
revision B's figures below are still those of the layouts before the
repairs (E34, E36, E19), built on the old RTL and, at the top, the old M8
and M9 grid. The misses stand in [signoff/pending](signoff/pending) with
their figures. The RTL is frozen at d4e16c1 ([doc/plan.rst](doc/plan.rst),
RTL freeze), and the plan lists each change after it with its reason. Each
figure below names its run, and [runs/index.rst](runs/index.rst) gives the
commit of each run.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Setup at SS with 5% OCV, after placement | -50 ps (about 5% of the period) | on the repaired RTL: slice -16.1 ps, exchange -14.2 ps; top -6.6 ps on the old RTL and E28's and E30's views | P32, P33, P31 |
| Setup at SS, after the clock tree | 0 ps | slice +3.8 ps, exchange -10.8 ps; top (old RTL) -2.6 ps after its tree, -2.1 ps after its trunk | C30, C31, C29, T12 |
| Hold at SS and FF, after the clock tree | 0 ps | slice +8.7 / -3.9 ps, exchange +6.8 / -7.8 ps; top (old RTL) +12.6 / -2.9 ps (+10.3 / -14.3 ps after its trunk) | C30, C31, C29, T12 |
| Setup and hold after global routing and repair | 0 ps | slice -28.8 ps, TNS -0.13 ns, hold +4.6 / -3.9 ps; exchange -44.1 ps, TNS -0.14 ns, hold +1.3 / -4.3 ps; top (old RTL) -114.8 ps, TNS -0.65 ns, hold +3.4 / -6.7 ps | R36, R37, R35 |
| Global routing overflow | none (the exchange may leave 400 to the detailed router) | slice 0, exchange 0, top 0 (old RTL) | R36, R37, R35 |
| Detailed routing and DRC | no violation | slice: no router violation after its third ECO round, DRC and LVS pass (E37, W26); exchange: no violation after its detailed route (D19), and on the old RTL DRC and LVS pass (E34, W23); top (old RTL): no router violation and LVS passes (E36, W25), DRC fails on 1,482 M4.W.3 markers (W25) | E37, W26, D19, E34, W23, E36, W25 |
| Setup and hold, signed off (extracted, both modes) | 0 ps | slice -29.8 ps on 15 endpoints (TNS -0.22 ns), hold -1.4 ps on one (W26); on the old RTL, exchange -46.0 ps on 9 endpoints (TNS -0.17 ns), one output -28.2 ps, hold met +4.7 ps (W23), and top, on E28's and E30's views, -196.2 ps on 85 endpoints (TNS -4.53 ns), hold met (W25) | W26, W23, W25 |
| Port budgets: slot channels, register port, torus | 400 ps, 2.25 ns, 450 ps (550 ps in revision B) | written into the SDC, torus at 550 ps in both revisions; sign-off's constraint check passes at every level | W16, W21, W22 |
| Clock insertion delay and skew, flat | 590 ps, 100 ps | not met: 875.8 ps and 248.4 ps at SS, 686.1 ps and 223.5 ps at TT, 576.2 ps and 207.5 ps at FF (F3, on W21's, W22's and W25's netlists and parasitics), the latest sinks the exchange's skid head registers behind their clock gate and the earliest the cell lists' register files. Port skew against 50: slice met (W21), exchange 65.0 ps at SS on 8 registers (W23), top met (W25). Clock slew at TT against 60: slice met (W21), exchange 164.8 ps on 11 pins (W23), top 62.9 ps on 2 (W25) | F3, W21, W23, W25 |
| SLVT share of cells | at most 28% | 0.0% of 201,286 cells (`make vt-share` on E28, E30 and E36) | E36 |
| Utilization: slices, exchange | 54%, 52% | 54.0%, 52.0% at the floorplan; on the final layouts 61.5% and 60.3% of the cores (54.9% and 52.4% without repair buffers; the utilization script on E28 and E34), over the 3 points that `make utilization` allows | P6, E28, E34 |
| Outline and keep-out | 1.6:1, a fifth of the width | top 259.2 x 414.72 um (107,495 um2, goal at most 110,500), slice 123.984 x 95.04 um (frozen), exchange 95.04 x 345.6 um, keep-out 51.84 um square at the south-east | W16, W21, W22 |
| Plain channels between partitions | at most 12 um | 8.64 um, the widest of 12 on the final layout | E36 |
| Static IR drop per rail | 3% (2% top, 1% partitions) | slice 0.39% on VSS and 0.28% on VDD (W26), exchange 0.30% on VSS and about 0.3% on VDD (W22); top 1.76% on VDD and 1.70% on VSS at bump points on the old M9 mesh (W25), not yet measured on the M7 grid that the supply-layer limit needs | W26, W22, W25 |
| Power at TT, workload run | | slice 28.35 mW (W26); on the old RTL exchange 53.89 mW and whole unit 191.63 mW | W26, W23, W25 |
| Scan of a full box | 256 cycles | 256 | W26 |
| Arrivals absorbed | 4 per cycle | 4.000 | W26 |
| Slot-channel read latency, both revisions | at most 6 cycles | 4, the worst of the four channels; revision B's netlist is revision A's (frozen check, W17) | W21, W17 |
| Arrival latency | at most 7 cycles | 7, counted to the slot read at the SRAMs as the plan defines it (the bench read 5 before, counting to the read's edge at the pins) | W26 |
| Cell lists after the last arrival | at most 700 cycles | 614 | W26 |
| Placed cells | about 115,000 (158,000 in the corrected plan) | 201,286 without taps and fillers (slice 27,027 x 4 on E28, exchange 59,092 on E30, top 34,086 on E36; the exchange's E34 holds 60,188) | E28, E30, E36 |
| SRAM macros | 24 | 24 | S1 |
| Scan chains, one clock each | | 45 chains; the top's core logic has six (d713cfd), planned at about 950 flip-flops each, under the floorplan check's limit of 1,000; not yet measured on a layout (five chains held 1,135 to 1,136 on P29) | P29 |
| No control output unknown after reset (four-state) | | none of 22 in 636 cycles, on the repaired RTL (`make xcheck` at d713cfd) | - |
| Mutants caught (sign-off tool) | 26 of 30, 14 of 20 in control | slice 30 of 30 and 18 of 20 (W26), exchange 30 of 30 and 20 of 20 (W22, old RTL), top 28 of 30 and 20 of 20 (B6), the survivors with written reasons | W26, W22, B6 |
| Coverage of lines and branches | 90% | slice 100% of lines, 99.6% of branches (W26); exchange passed (W22, old RTL); top 100% of lines, 99.8% of branches (B6) | W26, W22, B6 |
| Floorplan and scan targets on every level's final database (`make floorplan-check`) | utilization, keep-out, pin sides, macro orientation, chains, routing and supply layers | slice passes on E37 and on its placement P32; the exchange, the top and revision B have no final database on the repaired RTL, so they were not checked | E37 |
| Hold at SS and FF in shift mode across the partition boundary (`make flat-timing-shift`) | 0 ps | not run on layouts of record, which need every level's sign-off netlist and parasitics on one RTL; a probe on estimated parasitics of older clock-tree stages had +7.7 ps at SS and +21.8 ps at FF into the partitions' scan inputs, and -12.2 / -18.2 ps on functional D pins, which shift mode also times | X15 |
| Revision B disturbance | 3% of each partition's cells, 10% of the top's | top 0 of 25,913 standard cells; the partitions are revision A's databases, untouched | B4 |
| Revision B frozen items | clock tree, outline, placement, pins but channel 3's | frozen check passes, with channel 3's 430 pin changes allowed | W17 |

The top's picture above is E36, its routed layout on E28's and E30's
views, with the partitions drawn as their abstracts: the four slices in a
column on the west edge, the exchange on the east edge, and the top's own
cells in the column between them and the strip south of the exchange.
The other routed layouts are
[runs/amu_slice_routed.png](runs/amu_slice_routed.png) (E37) and
[runs/amu_exchange_routed.png](runs/amu_exchange_routed.png) (E34), with
[runs/amu_placed.png](runs/amu_placed.png) (the top's placement P16),
[runs/amu_placed_p30.png](runs/amu_placed_p30.png) (P30),
[runs/amu_global_route_r35.png](runs/amu_global_route_r35.png) (the top's
cells after its global route stage, R35) and
[runs/amu_b_routed.png](runs/amu_b_routed.png) (revision B on E19).

## Open items

Closed in the fourteenth pass: five faults of the RTL, each with its bench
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

- Nothing is signed off; the misses stand in [signoff/pending](signoff/pending).
- The new layout that the repairs need is unfinished. The slice has it
  (E37, W26). The exchange's was routed (D19) and its ECO rounds had not
  run. The top, on the M7 grid with its new `[power]` sources from
  `flow/power_sources.tcl`, and revision B on it, come after the
  partitions' views. Until then every exchange, top and revision B figure
  is of the old RTL.
- The top's supply limit (M7) is not yet met on a layout: W25's grid is the
  old M8 and M9 mesh.
- Slice (W26, E37): setup -29.8 ps on 15 endpoints, from the port's read
  request through its slot compare into the record SRAMs' address, whose
  clock pin is reached 98 ps before the launch register's; hold -1.4 ps on
  one scan input.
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
- Weaknesses seen and not yet covered by a test: the register port's one
  extra `clk_reg` edge after a core reset releases (`core_up_q`) matters
  only when the core clock is slower than 1:5 against it, so the bench at
  1 ns and 5 ns cannot see it fail; a parity error found on a pending
  atom's retry read stays uncounted and is not tested; and the interface's
  sentence that an arrival's slot read reaches the SRAMs 2 cycles after it
  is taken holds for the read taken at the 5th edge, which waits a cycle
  behind the arrival's own write, while a later read reaches them in 1.
  The register port's `reg_ack` and request registers sample the core
  reset's asynchronous assertion through `core_up`, so at an edge that
  meets it they can resolve differently (either outcome ends legally), and
  the top's crossing check with the port's new entries has not run, since
  it needs the exchange's new views.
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
| `make floorplan-check`, `make floorplan-check-LEVEL`, `make floorplan-check-cases` | the floorplan and scan targets on the final database of every level of both revisions (`FLOORPLAN_STAGE=7_place` for the placed ones), and the check's own failing cases |
| `make flat-timing-shift`, `make flat-timing-cases` | flat timing in shift mode at SS and FF across the partition boundary, and that run's own failing cases |
| `make drc-macro-pads`, `make drc-macro-pads-cases` | the top's M4.W.3 markers held to the kit SRAMs' footprints inside the partitions (`VIOLATIONS=` a sign-off run's `drc/violations.txt`), and the check's own failing case |
| `make model` | the Murphi protocol models; `make model-faults` replays their counterexamples |
| `make eco-b` | revision B on revision A's routed top (`build/amu_b`): channel 3's pins to the north edge, the route of their nets, finishing and GDS |
| `make handoff` | both revisions' GDS, netlists, LEF, Liberty and SPEF at SS, TT and FF, SDC of each mode and pin order, under `build/handoff/A` and `build/handoff/B` |
| `make disturbance`, `make disturbance-cases` | revision B's cells added, resized, moved or removed against revision A at each level, and that count's own pass and fail cases |
| `LEVEL=... openroad -no_init -exit scripts/cell_growth.tcl` | the standard cells that the flow added to the scan netlist, by kind, with the hold buffers by what they end on |

A clean `.ci/run` (which installs make and runs `make ci`) passed all nine of its steps on this project's 15-core machine at commit
3199427, with an empty HOME, in about 11 minutes (and before at 000469d, 6a7c6c0, b66c44d and f221c72). `build/` holds every product and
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
