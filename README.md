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

Nothing is signed off. In the fifth pass ([runs/fifth_pass.rst](runs/fifth_pass.rst))
every level reached GDS and a whole `signoff run` in both modes at SS, TT
and FF: the slice (W7, on E3's layout), the exchange (W6, on its first
final layout E5) and the top with both partitions' GDS merged (W8). All
three are SIGNOFF OPEN or FAIL. The slice misses setup by 55.8 ps and the
slew limit on one net; the exchange misses setup by 223.4 ps, hold by
23.9 ps, port skew and slew; the top misses setup by 218.3 ps and hold by
44.3 ps at FF, IR drop (4.1% after the bump model's fix, 2% allowed) and
LVS, where 7 of its wires short into the slices' own routes because the
slices' abstracts come from their clock-tree databases. The project's flat
timing, flat clock and utilization checks fail (F1); the SLVT share, the
scan shift simulation at every level and the four-state check pass. The
misses stand in [signoff/pending](signoff/pending) with their figures.
The RTL is frozen at d4e16c1 ([doc/plan.rst](doc/plan.rst), RTL freeze);
one change came after it, b03d33e in the top's cell list and register
block, for the placement report's worst paths.
Each figure below names its run, and [runs/index.rst](runs/index.rst)
gives the commit of each run; the layouts of W6 to W8 come from the flow
at ddf4c6e (the slice's and the top's databases are those of 06c1343 and
4cc34c1, which that flow rebuilds unchanged). Since 06cd1ae the flow writes
the partition views from the finished partitions, so it builds the top
anew; that top has been run through its trunk (P16, C13, T8), not yet
routed.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Setup at SS with 5% OCV, after placement | -50 ps (about 5% of the period) | slice -21.7 ps, exchange -31.7 ps, top +1.5 ps on the finished partitions' views (-33.7 ps on the clock-tree views) | P6, P14, P16, P15 |
| Setup at SS, after the clock tree | 0 ps | slice -2.7 ps, exchange -78.9 ps, top -6.2 ps after its tree and -95.2 ps after its trunk on the finished partitions' views (-48.2 and -85.0 ps on the clock-tree views) | C7, C11, C13, T8, C12, T7 |
| Hold at SS and FF, after the clock tree | 0 ps | slice -0.5 / -4.0 ps, exchange -0.9 / -5.5 ps, top +4.5 / -3.5 ps (-3.5 / -57.1 ps after its trunk) | C7, C11, C13, T8 |
| Setup and hold after global routing and repair | 0 ps | slice -28.9 ps, hold -9.7 / -21.1 ps; exchange -179.7 ps, hold +0.6 / -15.8 ps; top -152.5 ps, hold -1.1 / -24.4 ps | R13, R18, R19 |
| Global routing overflow | none (the exchange may leave 400 to the detailed router) | slice 0, exchange 0, top 0 | R13, R18, R19 |
| Detailed routing and DRC | no violation | every level's routes before and after its ECO end with 0 router violations (exchange E5 after a fresh global route of every net); sign-off's router check passes at every level, and its DRC deck finds nothing it judges on the slice, the exchange (70 of 350 windows) and the top (219 of 1,092 windows) | D2, D3, D4, E3, E4, E5, W6 to W8 |
| Setup and hold, signed off (extracted, both modes) | 0 ps | slice -55.8 ps at SS (190 endpoints), hold +1.2 ps; exchange -223.4 ps (node coordinates into the queues' write data), outputs -117.0 ps, hold -23.9 ps at FF (552 scan inputs); top, on the partitions' views, -218.3 ps (the exchange's arrival outputs into the steering), hold -44.3 ps at FF (inputs straight into partition pins) | W7, W6, W8 |
| Port budgets: slot channels, register port, torus | 400 ps, 2.25 ns, 450 ps (550 ps in revision B) | written into the SDC, torus at 550 ps; early sign-off passes at every level | CI |
| Clock insertion delay and skew, flat | 590 ps, 100 ps | not met: 779.5 ps and 229.7 ps at SS (513.4 and 175.8 ps at FF), from the top's list register files to the exchange's arrival data registers; the exchange's own port skew is 95.4 ps at SS (limit 50), the slice's passes | F1, W6, W7 |
| SLVT share of cells | at most 28% | 0.0%: 14 SLVT cells (the clock trunk) of 193,668 in the final layouts (`make vt-share`) | F1 |
| Utilization: slices, exchange | 54%, 52% | 54.0%, 52.0% at the floorplan; on the final layouts 61.7% and 60.9% of the cores, 54.7% and 52.8% without repair buffers, so `make utilization` fails (3 points allowed) | P6, F1 |
| Outline and keep-out | 1.6:1, a fifth of the width | top 259.2 x 414.72 um (107,495 um2), slice 123.984 x 95.04 um, exchange 95.04 x 345.6 um, keep-out 51.84 um square at the south-east | P6 |
| Plain channels between partitions | at most 12 um | 8.64 um, the widest of 12 on the final layout | F1 |
| Static IR drop per rail | 3% (2% top, 1% partitions) | slice 0.40% (VSS), exchange 0.37%; top 4.13% (VDD) with each bump fed along its pad, 9.26% in W8 with one point a bump and the exchange's power left out | W7, W6, W8 |
| Power at TT, workload run | | slice 28.15 mW (23.36 mW in its SRAMs), exchange 53.5 mW | W7, W6 |
| Scan of a full box | 256 cycles | 256 | B3 |
| Arrivals absorbed | 4 per cycle | 4.000 | B3 |
| Slot-channel read latency | at most 6 cycles | 4 | B3 |
| Arrival latency | at most 7 cycles | 4 | B3 |
| Cell lists after the last arrival | at most 700 cycles | 613 | B3 |
| Placed cells | about 115,000 | 193,668 in the final layouts (slice 27,461 x 4, exchange 60,778, top 23,046), 148,000 at synthesis | F1, S2 |
| SRAM macros | 24 | 24 | S1 |
| Scan chains under 1,000 flip-flops, one clock each | | 44 chains, at most 993 flip-flops; the scan shift simulation passes on every level's final netlist (slice 6 chains, exchange 14, top its own 6 and the partitions' through their pins) | E3, E5, E4 |
| No control output unknown after reset (four-state) | | none of 22 in 636 cycles, on the RTL of b03d33e (`make xcheck` at 06cd1ae) | - |
| Mutants caught (sign-off tool) | 26 of 30, 14 of 20 in control | 28 of 30, 20 of 20 | B3 |
| Coverage of lines and branches | 90% | 100% of lines, 99.8% of branches | B3 |

The top's picture above is P16's placement (on the views of the finished
partitions); the list register files stand level with the slices they serve,
and the exchange fills the east edge. The final layouts are
[runs/amu_slice_routed.png](runs/amu_slice_routed.png) (E3),
[runs/amu_exchange_routed.png](runs/amu_exchange_routed.png) (E5) and
[runs/amu_routed.png](runs/amu_routed.png) (E4, the partitions drawn as
their abstracts).

## Open items

Closed in this phase: every level's GDS and whole sign-off run in both
modes, the exchange's ECO route (a fresh global route of every net), the
project's flat timing, flat clock, utilization and SLVT checks on the final
layouts, the scan shift simulation on every level's final netlist, and the
top's crossings (by the layout's register names).

Open:

- Nothing is signed off; the misses stand in [signoff/pending](signoff/pending).
- Slice (W7): setup -55.8 ps at SS in the allocator's free map from
  dep_ready, outputs -14.5 ps; 46 pins over the slew limit, all loads of
  one BUFx24 net of 92 pins, whose slew the resizer checks at the driver.
- Exchange (W6): setup -223.4 ps from the node coordinates through the
  header parity to the queues' write data, whose clocks arrive 179 ps
  before the register mean; arrival data outputs -117.0 ps and port skew
  95.4 ps, as their registers are clocked late; hold -23.9 ps at FF on 552
  scan inputs, because the ECO's fresh route moved the tree's arrivals
  after the hold repair had been sized (keeping the clock wires through it
  was tried and stopped at 146,389 router violations); 43 slew pins.
- Top (W8): LVS finds 7 shorts between top wires and the slices' own
  routes. The slices' abstract views come from their clock-tree databases,
  whose M1 to M5 blockage stops 1.057 um inside the north and south edges,
  and the top routed there. The views must come from the routed partitions
  or block the whole die (the flow now takes them from the routed
  partitions), and the top must be routed again on them. Setup
  -218.3 ps on the exchange's arrival outputs into the steering; hold
  -44.3 ps at FF on inputs that run straight into partition pins, with no
  row beside those nets for a delay cell; IR drop 4.13% against 2% with
  the bumps fed along their pads (the mesh and its vias into the slices
  need widening); 24 exchange inputs fed by the slices' constant bits were
  unconstrained, and the reset-gated outputs missed the shift budget, both
  mended in the sign-off constraints after W8 (`amu_constants.sdc`, which
  the flow does not read, and the shift SDC).
- Flat (F1): setup -426.3 ps at SS on scan inputs timed in functional
  mode (a 439 ps unbuffered wire from `scan_in[33]` into the exchange),
  -248.0 ps between registers; hold -27.4 ps at SS and -25.5 ps at FF;
  insertion 779.5 ps and skew 229.7 ps at SS against 590 and 100.
- Utilization: 61.7% of the slice's core and 60.9% of the exchange's, the
  repair buffers included, against 54% and 52%; the design holds 193,668
  cells against about 115,000.
- The top's recorded layout (E4, W8) was built on partition views from the
  clock-tree databases, with estimated wires and the short blockage behind
  W8's LVS shorts. The flow now writes the views from the finished
  partitions (06cd1ae), and the top has not yet been rebuilt on them.
- Two boxes that are both full and exchange atoms can deadlock (design review
  S1 and M1). The drain timeout, off after reset, is the only recovery.
- Two mutants survive at the top (the overflow rule's settling count, and a
  stuck write enable on one departure queue), and three in each partition's
  own draw ([runs/bench_and_mutants.rst](runs/bench_and_mutants.rst),
  [runs/first_full_pass.rst](runs/first_full_pass.rst)). Each is owed a
  better test.
- The cell list's change after the freeze is checked against its old
  version by a bounded equivalence run of 8 cycles on a reduced cell count
  (`scripts/equiv/celllist_equiv.sh`), not by an unbounded proof.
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
| `make flat-timing`, `make utilization`, `make vt-share` | flat timing and clock across the levels, partition utilization and channel widths, and the SLVT share |
| `make model` | the Murphi protocol models; `make model-faults` replays their counterexamples |

A clean `make ci` took 13 minutes on this project's 15-core machine at commit
35c3760, and passed all eight of its steps. `build/` holds every product and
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
