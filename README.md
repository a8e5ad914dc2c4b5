# Lamballe-AMU

Lamballe-AMU is the atom migration unit of a molecular-dynamics torus node
ASIC. After every integration step it scans the node's home box of up to 1,024
atoms, sends the atoms that left the box to their new home over six 256-bit
torus ports, writes the atoms that arrive into free slots, and builds the cell
lists for the next step. It is built in ASAP7 at a 1.0 GHz flit clock as a top
level (`amu`) with four copies of the slice partition (`amu_slice`) and one
exchange partition (`amu_exchange`), 24 SRAM macros in all.

![Top level after placement](runs/amu_placed.png)

The specification is [doc/plan.rst](doc/plan.rst), the ports and registers are
in [doc/interface.rst](doc/interface.rst), and chip integration notes are in
[doc/integration.rst](doc/integration.rst).

## Status

Nothing is signed off. The fifth pass ([runs/fifth_pass.rst](runs/fifth_pass.rst))
took every level to GDS and a whole `signoff run` in both modes (W6 to W8),
and the passes since have worked on the partitions' misses. The ninth pass
([runs/ninth_pass.rst](runs/ninth_pass.rst)) shares the port budgets by
where each crossing ends, so no output register is clocked ahead of the
mean any more; moves the exchange's flag outputs beside their ports and
registers its step input (an RTL change after the freeze); and keeps each
clock group together in its scan chains, which took the hold buffers ahead
of scan inputs from 1,929 to 242 in the slice and from 4,234 to 212 in the
exchange after the tree. With these the exchange came out of its global
route at -29.0 ps (R29; -101.3 ps in R26), and the slice out of its tree at
+1.8 ps (C22). The ECO stage's route after repair is the open problem of
this pass: along the kept guides it converged too slowly on both
partitions, and both now route fresh with the clock wires kept. The top
was not built again after the fifth pass, so W8 stays its latest whole
run, and the flat checks (F1) stand on the fifth pass's layouts. The
misses stand in [signoff/pending](signoff/pending) with their figures. The
RTL is frozen at d4e16c1 ([doc/plan.rst](doc/plan.rst), RTL freeze), with
four changes after it: b03d33e (cell list and register block), 874b361
(exchange node coordinates), b0b9641 (steering input stage) and c81ad78
(exchange step register). Each figure below names its run, and
[runs/index.rst](runs/index.rst) gives the commit of each run.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Setup at SS with 5% OCV, after placement | -50 ps (about 5% of the period) | slice +11.7 ps, exchange -51.8 ps on one flag output that the tree stage then repaired; top +1.5 ps on the RTL and views of the fifth pass, -83.9 ps with the steering's input stage (a trial outside make, worst path in the cell list) | P24, P25, P16, P17 |
| Setup at SS, after the clock tree | 0 ps | slice +1.8 ps, exchange +1.1 ps (C19: -65.0 ps); top -6.2 ps after its tree and -95.2 ps after its trunk on the fifth pass's views | C22, C23, T8 |
| Hold at SS and FF, after the clock tree | 0 ps | slice +2.4 / -6.5 ps, exchange +5.8 / -6.9 ps; top +4.5 / -3.5 ps (-3.5 / -57.1 ps after its trunk) | C22, C23, T8 |
| Setup and hold after global routing and repair | 0 ps | exchange -29.0 ps, TNS -0.05 ns, hold +10.1 / +0.2 ps (R29; R26 had -101.3 ps, TNS -7.63 ns); slice -68.0 ps, hold -33.3 / -46.3 ps, the scanner's code registers into the allocator, launched 64 ps late (R28; R25 had -22.1 ps); top -337.1 ps, hold -63.0 / -33.7 ps on the fifth pass's RTL and views | R29, R28, R26, R25, R20 |
| Global routing overflow | none (the exchange may leave 400 to the detailed router) | slice 0, exchange 0, top 0 | R28, R29, R20 |
| Detailed routing and DRC | no violation | slice and exchange detailed routes end with 0 router violations (D10, D11); the slice's fresh route after its ECO ends with 30 shorts on M4 east of the mask SRAM (E17); sign-off's router check and DRC deck passed on every level in the fifth pass | D10, D11, E17, W6 to W8 |
| Setup and hold, signed off (extracted, both modes) | 0 ps | slice -103.0 ps (`sc_req_op[1]` into `chan_idle_reg`) and -33.4 ps on 135 endpoints from `dep_ready`, hold +3.4 ps (W14; W12: -38.1 ps with the output lead); exchange -93.3 ps on the departure clock-gate enables, outputs -34.4 ps, hold -21.6 ps at FF (W15; W13: -220.0 ps, outputs -58.5 ps, hold -79.3 ps); top, on the partitions' views, -218.3 ps, hold -44.3 ps at FF (W8) | W14, W15, W13, W8 |
| Port budgets: slot channels, register port, torus | 400 ps, 2.25 ns, 450 ps (550 ps in revision B) | written into the SDC, torus at 550 ps; early sign-off passes at every level | CI |
| Clock insertion delay and skew, flat | 590 ps, 100 ps | not met: 779.5 ps and 229.7 ps at SS (513.4 and 175.8 ps at FF), from the top's list register files to the exchange's arrival data registers; port skew at SS against 50: slice 63.7 ps on one late register (W14; 68.6 ps on 20 early ones in W12), exchange 137.4 ps (W15; 172.1 ps in W13) | F1, W14, W12, W15 |
| SLVT share of cells | at most 28% | 0.0%: 14 SLVT cells (the clock trunk) of 193,668 in the final layouts (`make vt-share`) | F1 |
| Utilization: slices, exchange | 54%, 52% | 54.0%, 52.0% at the floorplan; on the final layouts 61.7% and 60.9% of the cores, 54.7% and 52.8% without repair buffers, so `make utilization` fails (3 points allowed) | P6, F1 |
| Outline and keep-out | 1.6:1, a fifth of the width | top 259.2 x 414.72 um (107,495 um2), slice 123.984 x 95.04 um, exchange 95.04 x 345.6 um, keep-out 51.84 um square at the south-east | P6 |
| Plain channels between partitions | at most 12 um | 8.64 um, the widest of 12 on the final layout | F1 |
| Static IR drop per rail | 3% (2% top, 1% partitions) | slice 0.40% (VSS), exchange 0.37%; top 4.13% (VDD) with each bump fed along its pad, 2.45% on VDD when sign-off's own drop script was run again on W8's layout with the mesh rebuilt at a 5.4 um pitch (VSS and the wider M5 straps not run) | W7, W6, W8 |
| Power at TT, workload run | | slice 28.15 mW (23.36 mW in its SRAMs), exchange 53.5 mW | W7, W6 |
| Scan of a full box | 256 cycles | 256 | B3 |
| Arrivals absorbed | 4 per cycle | 4.000 | B3 |
| Slot-channel read latency | at most 6 cycles | 4 | B3 |
| Arrival latency | at most 7 cycles | 5 (4 before the steering's input stage) | CI at c6c698e |
| Cell lists after the last arrival | at most 700 cycles | 614 | CI at c6c698e |
| Placed cells | about 115,000 | 193,668 in the final layouts (slice 27,461 x 4, exchange 60,778, top 23,046), 148,000 at synthesis | F1, S2 |
| SRAM macros | 24 | 24 | S1 |
| Scan chains under 1,000 flip-flops, one clock each | | 44 chains, at most 993 flip-flops; the scan shift simulation passes on every level's final netlist (slice 6 chains, exchange 14, top its own 6 and the partitions' through their pins) | E3, E5, E4 |
| No control output unknown after reset (four-state) | | none of 22 in 636 cycles, on the RTL of b0b9641 (`make xcheck` at fd2a64d) | - |
| Mutants caught (sign-off tool) | 26 of 30, 14 of 20 in control | top 28 of 30, 20 of 20 (CI at 100bf89); the two survivors have written reasons (runs/bench_and_mutants.rst); of the partitions' 13 survivors in W12 and W13, 11 now fail the bench when planted by hand and 2 have written reasons, with the tool's own check not run again on the partitions | CI, B3 |
| Coverage of lines and branches | 90% | 100% of lines, 99.8% of branches | B3 |

The top's picture above is P16's placement (on the views of the finished
partitions); the list register files stand level with the slices they serve,
and the exchange fills the east edge. The final layouts are
[runs/amu_slice_routed.png](runs/amu_slice_routed.png) (E17),
[runs/amu_exchange_routed.png](runs/amu_exchange_routed.png) (E18) and
[runs/amu_routed.png](runs/amu_routed.png) (E4, the partitions drawn as
their abstracts).

## Open items

Closed in the fifth pass: every level's GDS and whole sign-off run in both
modes, the project's flat timing, flat clock, utilization and SLVT checks on
the final layouts, and the scan shift simulation on every level's final
netlist. Closed in the sixth pass: the slice's slew misses (none in W9), and
the causes found under the exchange's and the top's worst paths, each with a
change in the flow or the RTL that the next full build carries.

Open:

- Nothing is signed off; the misses stand in [signoff/pending](signoff/pending).
- Slice: W14 (E17, flow of 3675073) passes 22 checks. It misses setup by
  103.0 ps into `chan_idle_reg` (two hold buffers on the channel input and
  a long wire to the register at the output pin) and by 33.4 ps on 135
  endpoints behind `dep_ready`, whose 300 ps input budget proved too tight;
  port skew by 13.7 ps on one register; 23 slew pins; and 36 M4 shorts
  against SRAM supply shapes (one LVS short) that the ECO stage's fresh
  route left.
- Exchange: W15 (E18, flow of 3675073) passes 24 checks and is open on
  setup -93.3 ps (the departure clock-gate enables, whose gates are clocked
  about 240 ps ahead of the registers that compute them), outputs -34.4 ps,
  hold -21.6 ps at FF, port skew 137.4 ps, one clock pin's slew and 154
  slew pins. Its global route stood at -29.0 ps (R29).
- ECO stage: its route after repair is not right yet. Along the kept
  guides it converged too slowly once the repair changed 7,000 to 13,000
  nets (E12 to E14); a fresh route with the clock wires kept converges but
  lost about 60 ps against the repair's estimate (E17, E18); the
  changed-nets mode stopped on DRT-1231 and then on 4,289 violations it
  could not clear (X1, X2).
- Top: not built again since the fifth pass. Its whole run (W8) found LVS shorts
  into the slices from views that the flow no longer writes, setup -218.3 ps
  on the steering (now registered at its input; -83.9 ps in P17, in the cell
  list), hold -44.3 ps at FF on die inputs that run straight into partitions
  (the trunk balances at SS only, and the partitions' clocks scale less from
  FF to SS than the top's; a -50 ps input budget in the exchange cost 10,114
  hold buffers and was not kept), and IR drop 4.13% (2.45% with the new
  mesh on W8's layout). The bump points in `signoff/amu.toml` belong to the
  old mesh and must be generated again (`flow/power_sources.tcl`) once the
  top is built on the new grid.
- Flat (F1, fifth pass): setup -248.0 ps between registers (the steering
  path) and -426.3 ps on a scan input, whose setup the top's functional SDC
  now cuts; hold -27.4 / -25.5 ps; insertion 779.5 ps and skew 229.7 ps at
  SS against 590 and 100.
- Utilization: 61.7% of the slice's core and 60.9% of the exchange's in the
  fifth pass's layouts, the repair buffers included, against 54% and 52%;
  the design holds 193,668 cells against about 115,000.
- Two boxes that are both full and exchange atoms can deadlock (design review
  S1 and M1). The drain timeout, off after reset, is the only recovery.
- Four mutants stay unseen at the bench, each with a written reason from
  the specification ([runs/bench_and_mutants.rst](runs/bench_and_mutants.rst)):
  the overflow rule's settling count (the interface gives no cycle for a
  drop at the pins), a stuck write enable on one departure queue (argued
  from the RAM model, not proved), the slice's scan parity flag, and the
  cell counters' reset.
- The cell list's change after the freeze is checked against its old
  version by a bounded equivalence run of 8 cycles on a reduced cell count
  (`scripts/equiv/celllist_equiv.sh`), not by an unbounded proof. The two
  changes of this pass are checked by the bench only.
- Revision B, the late change, is not started beyond its disturbance
  count (`scripts/disturbance.tcl`, with `make disturbance-cases` in CI);
  it needs the top's routed database.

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
| `make route-LEVEL`, `make gds-LEVEL` | a level through clock tree, global and detailed routing, the hold ECO on the routed database and finishing (`build/<level>/final.odb`, `.def`, `.v`, `.spef`), and its GDS and routed picture; the top's tree stands between its `clock_split` and `clock_trunk` stages |
| `make abstract` | LEF and Liberty views of the partitions for the top, one corner a session |
| `make signoff` | every level to GDS, `signoff run` at every level, and the own checks below; it takes hours |
| `make scan-sim-LEVEL`, `make xcheck` | the scan shift simulation through every chain of a level, and the four-state reset simulation in Icarus |
| `make scan-capture` | the proof behind the scan ports' setup cuts: no scan flip-flop takes SI with SE at 0, and every SE comes from `scan_en` through buffers |
| `make flat-timing`, `make utilization`, `make vt-share` | flat timing and clock across the levels, partition utilization and channel widths, and the SLVT share |
| `make model` | the Murphi protocol models; `make model-faults` replays their counterexamples |
| `make disturbance`, `make disturbance-cases` | revision B's cells added, resized, moved or removed against revision A at each level, and that count's own pass and fail cases |
| `LEVEL=... openroad -no_init -exit scripts/cell_growth.tcl` | the standard cells that the flow added to the scan netlist, by kind, with the hold buffers by what they end on |

A clean `.ci/run` (which installs make and runs `make ci`) passed all nine of its steps on this project's 15-core machine at commit
100bf89, with an empty HOME, in 11 minutes. `build/` holds every product and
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
