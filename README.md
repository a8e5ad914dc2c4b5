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
and the passes since have worked on the partitions' misses. In the eighth
pass ([runs/eighth_pass.rst](runs/eighth_pass.rst)) the tree stage brings
each port register into a window round the register mean and clocks the
registers of outputs with an 850 ps outside delay ahead of it, since the
setup check derates the budgets' reference register early and the
launching one late. The slice's whole sign-off (W12, flow of 9f4f9f5)
passes 25 checks and is open on two items only: setup -38.1 ps on 7
endpoints into `chan_idle_reg` and port skew 68.6 ps against 50, both from
two output registers whose new leaves the routes put about 70 ps ahead of
the mean. Its outputs and hold now pass. The exchange's whole run on its
rebuilt layout (W13, flow of e2e41c3) is worse than W6: setup -220.0 ps,
outputs -58.5 ps, hold -79.3 ps, port skew 172 ps, after an ECO whose fresh
global route undid its repair. The top was not built again after the
fifth pass, so W8 stays its latest whole run, on a layout that the flow no
longer makes, and the flat checks (F1) stand on the fifth pass's layouts.
The partitions' functional SDCs now cut setup on the scan ports, as the
top's does, with `make scan-capture` as the proof. The misses stand in
[signoff/pending](signoff/pending) with their figures. The RTL is frozen at
d4e16c1 ([doc/plan.rst](doc/plan.rst), RTL freeze), with three changes after
it: b03d33e (cell list and register block), 874b361 (exchange node
coordinates) and b0b9641 (steering input stage). Each figure below names
its run, and [runs/index.rst](runs/index.rst) gives the commit of each run.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Setup at SS with 5% OCV, after placement | -50 ps (about 5% of the period) | slice -21.7 ps, exchange -32.6 ps with this pass's changes; top +1.5 ps on the RTL and views of the fifth pass, -83.9 ps with the steering's input stage (a trial outside make, worst path now in the cell list) | P19, P18, P16, P17 |
| Setup at SS, after the clock tree | 0 ps | slice +4.0 ps with the port and output registers' steps (C18), -16.6 ps without them (C16), -35.8 ps with it (the departure outputs, whose registers the balanced gates leave late against the lower register mean; -2.7 ps in C7), exchange -65.4 ps (-78.9 ps in C11); top -6.2 ps after its tree and -95.2 ps after its trunk on the fifth pass's views | C18, C16, C15, C14, C13, T8 |
| Hold at SS and FF, after the clock tree | 0 ps | slice -15.7 / -16.8 ps on scan inputs (C18), -3.4 / -10.2 ps (C16; +0.3 / -4.5 ps in C15), exchange -1.6 / -7.9 ps (C17; -1.6 / -10.0 ps in C14), top +4.5 / -3.5 ps (-3.5 / -57.1 ps after its trunk) | C18, C16, C17, C15, C14, C13, T8 |
| Setup and hold after global routing and repair | 0 ps | slice -22.1 ps, hold -16.4 / -19.3 ps (R25), -30.3 ps, hold +1.3 / -5.8 ps (R23; -24.7 ps, hold -11.7 / -35.5 ps with the gate balance in R21); exchange -101.3 ps, hold +0.9 / -9.7 ps (R26), -89.0 ps, hold -31.7 / -50.4 ps (R24; R22 had -77.8 ps, hold 0.0 / -12.9 ps); top -337.1 ps, hold -63.0 / -33.7 ps on the fifth pass's RTL and the finished partitions' views | R25, R26, R23, R24, R21, R22, R20 |
| Global routing overflow | none (the exchange may leave 400 to the detailed router) | slice 0, exchange 0, top 0 | R25, R26, R20 |
| Detailed routing and DRC | no violation | every level's routes before and after its ECO end with 0 router violations (exchange E5 after a fresh global route of every net); sign-off's router check passes at every level, and its DRC deck finds nothing it judges on the slice, the exchange (70 of 350 windows) and the top (219 of 1,092 windows) | D2, D3, D4, E3, E4, E5, W6 to W8 |
| Setup and hold, signed off (extracted, both modes) | 0 ps | slice -38.1 ps (one input path), outputs and hold pass (W12); -30.5 ps, outputs -17.4 ps, hold -3.3 ps at FF (W11; W10 with the gate balance: between registers passes, outputs -40.5 ps, hold -8.0 ps at FF; W9 on E6: -17.3 ps, hold -0.2 ps); exchange -220.0 ps, outputs -58.5 ps, hold -79.3 ps (W13; W6: -223.4 ps, outputs -117.0 ps, hold -23.9 ps at FF); top, on the partitions' views, -218.3 ps (the exchange's arrival outputs into the steering), hold -44.3 ps at FF (inputs straight into partition pins) | W12, W13, W11, W10, W9, W6, W8 |
| Port budgets: slot channels, register port, torus | 400 ps, 2.25 ns, 450 ps (550 ps in revision B) | written into the SDC, torus at 550 ps; early sign-off passes at every level | CI |
| Clock insertion delay and skew, flat | 590 ps, 100 ps | not met: 779.5 ps and 229.7 ps at SS (513.4 and 175.8 ps at FF), from the top's list register files to the exchange's arrival data registers; port skew at SS against 50: slice 68.6 ps (W12), exchange 172.1 ps (W13) | F1, W12, W13 |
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
| Mutants caught (sign-off tool) | 26 of 30, 14 of 20 in control | 28 of 30, 20 of 20 | B3 |
| Coverage of lines and branches | 90% | 100% of lines, 99.8% of branches | B3 |

The top's picture above is P16's placement (on the views of the finished
partitions); the list register files stand level with the slices they serve,
and the exchange fills the east edge. The final layouts are
[runs/amu_slice_routed.png](runs/amu_slice_routed.png) (E9),
[runs/amu_exchange_routed.png](runs/amu_exchange_routed.png) (E10) and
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
- Slice: W12 (E9, flow of 9f4f9f5) misses setup by 38.1 ps on 7
  endpoints (`sc_req_op[0]` into `chan_idle_reg`) and port skew by 18.6
  ps (`err_write_refused_reg` 69 ps ahead of the mean). Both registers
  drive outputs that the tree stage clocks ahead of the mean, and their
  new leaf buffers, fed over long wires from early tree nets, came about
  70 ps ahead once routed, against the 35 ps aimed at. `chan_idle_reg`
  also captures a slot-channel input. A cap of 25 um on those feed wires
  (80219ec) left the outputs unadvanced, was stopped at its tree (C20) and
  was reverted.
- Exchange: W13 (E10, flow of e2e41c3) misses setup by 220.0 ps, its
  outputs by 58.5 ps, hold by 79.3 ps on skid-entry scan inputs, port skew
  (172.1 ps) and clock slew (192 ps at TT on 20 skid-entry clock pins), and
  154 pins break the slew limit at SS. Its global route stood at -101.3
  ps, hold +0.9 / -9.7 ps (R26); the ECO stage's fresh global route of
  every net after its repair lost what the repair had found. The build
  with the output lead (a9d6e45) reached its global route at -110.7 ps
  (TNS -3.40 ns against -7.63), and its ECO stage went the same way
  (-290.9 ps, hold -86.5 ps, E11). The exchange's late skid clocks came from
  one delay buffer of the port-register step, which 1e2ceb8 keeps from
  recurring; no build has used that yet.
- ECO stage: routing only the changed nets, with unchanged cells locked,
  was tried and taken out (DRT-1231 on a scan-enable pin, then a route
  that did not converge); every signal wire is still routed again.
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
- Two mutants survive at the top (the overflow rule's settling count, and a
  stuck write enable on one departure queue), and three in each partition's
  own draw ([runs/bench_and_mutants.rst](runs/bench_and_mutants.rst),
  [runs/first_full_pass.rst](runs/first_full_pass.rst)). Each is owed a
  better test.
- The cell list's change after the freeze is checked against its old
  version by a bounded equivalence run of 8 cycles on a reduced cell count
  (`scripts/equiv/celllist_equiv.sh`), not by an unbounded proof. The two
  changes of this pass are checked by the bench only.
- Revision B, the late change, is not started.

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

A clean `.ci/run` (which installs make and runs `make ci`) took 9 minutes on this project's 15-core machine at commit
1b436b9, with an empty HOME, and passed all eight of its steps. `build/` holds every product and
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
