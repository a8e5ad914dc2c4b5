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

Nothing is signed off. In the fourth pass ([runs/fourth_pass.rst](runs/fourth_pass.rst))
every level placed within the -50 ps budget for the first time (slice
-21.7 ps, exchange -31.7 ps, top -33.7 ps), after an RTL change in the top's
cell list and register block (b03d33e, made after the freeze at d4e16c1 for the
placement report's worst paths). The slice's second ECO (E3) had a whole
`signoff run` in both modes (W5: SIGNOFF OPEN, 25 checks passed, open
setup -55.8 ps at SS and 46 slew pins on one net; hold passes). The
exchange's global route now converges with no overflow (R18), and both the
exchange and the top have had their first detailed routes, each ending
with no violation (D3, D4); the top has its first final database (E4),
while the exchange's ECO route was still converging at this landing. The misses stand in
[signoff/pending](signoff/pending) with their figures. Each figure below
names its run, and [runs/index.rst](runs/index.rst) gives the commit of
each run; the slice's layout of E3 and W5 comes from the flow at 06c1343.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Setup at SS with 5% OCV, after placement | -50 ps (about 5% of the period) | slice -21.7 ps, exchange -31.7 ps, top -33.7 ps | P6, P14, P15 |
| Setup at SS, after the clock tree | 0 ps | slice -2.7 ps, exchange -78.9 ps, top -48.2 ps after its tree and -85.0 ps after its trunk | C7, C11, C12, T7 |
| Hold at SS and FF, after the clock tree | 0 ps | slice -0.5 / -4.0 ps, exchange -0.9 / -5.5 ps, top +4.0 / -3.9 ps (-10.4 / -55.7 ps after its trunk) | C7, C11, C12, T7 |
| Setup and hold after global routing and repair | 0 ps | slice -28.9 ps, hold -9.7 / -21.1 ps; exchange -179.7 ps, hold +0.6 / -15.8 ps; top -152.5 ps, hold -1.1 / -24.4 ps | R13, R18, R19 |
| Global routing overflow | none (the exchange may leave 400 to the detailed router) | slice 0, exchange 0, top 0 | R13, R18, R19 |
| Detailed routing and DRC | no violation | every level's first detailed route ends with 0 router violations (slice D2, exchange D3, top D4), and the slice's after each ECO; sign-off's router check and DRC find none on the slice's E3 layout | D2, D3, D4, E3, W5 |
| Setup and hold, signed off (extracted, both modes) | 0 ps | slice -55.8 ps setup at SS (190 of 12,195 endpoints), outputs -14.5 ps; hold passes (+1.2 ps at FF) | W5 |
| Port budgets: slot channels, register port, torus | 400 ps, 2.25 ns, 450 ps (550 ps in revision B) | written into the SDC, torus at 550 ps; early sign-off passes at every level | CI |
| Clock insertion delay and skew, flat | 590 ps, 100 ps | not met: the trunk balances every partition's mean register arrival and the top's to 668 to 681 ps at SS on the platform's clock estimate; the slice's own port skew is 41 ps at SS (limit 50) | T7, W2 |
| SLVT share of cells | at most 28% | 0%: the flow uses LVT only | C1 |
| Utilization at the floorplan: slices, exchange | 54%, 52% | 54.0%, 52.0%; after placement 55.8% of the exchange's core (P14); the routed slice holds 27,087 cells at 61.3% of its core | P6, P8, P14, W2 |
| Outline and keep-out | 1.6:1, a fifth of the width | top 259.2 x 414.72 um (107,495 um2), slice 123.984 x 95.04 um, exchange 95.04 x 345.6 um, keep-out 51.84 um square at the south-east | P6 |
| Plain channels between partitions | at most 12 um | 8.64 um | P6 |
| Static IR drop per rail | 3% (2% top, 1% partitions) | slice 0.40% on VSS, 0.32% on VDD; the others not routed | W2 |
| Power at TT, workload run | | slice 28.15 mW, 23.36 mW of it in its SRAMs | W2 |
| Scan of a full box | 256 cycles | 256 | B3 |
| Arrivals absorbed | 4 per cycle | 4.000 | B3 |
| Slot-channel read latency | at most 6 cycles | 4 | B3 |
| Arrival latency | at most 7 cycles | 4 | B3 |
| Cell lists after the last arrival | at most 700 cycles | 613 | B3 |
| Placed cells | about 115,000 | 148,000 at synthesis (slice 22,210 x 4, exchange 40,578, top 18,531); the routed slice holds 27,087 | S2, W2 |
| SRAM macros | 24 | 24 | S1 |
| Scan chains under 1,000 flip-flops, one clock each | | 44 chains, at most 993 flip-flops; the scan shift simulation passes on the slice's routed netlist of E3 (6 chains), on the top's of E4 (its own 6 chains, 76 to 903 flip-flops) and on the first pass's clock-tree database of the exchange | E3, E4, C1 |
| No control output unknown after reset (four-state) | | none of 22 in 636 cycles, on the RTL of b03d33e (`make xcheck` at c3cac56) | - |
| Mutants caught (sign-off tool) | 26 of 30, 14 of 20 in control | 28 of 30, 20 of 20 | B3 |
| Coverage of lines and branches | 90% | 100% of lines, 99.8% of branches | B3 |

The top's picture above is P15's placement (the partitions' views of C7
and C11); the list register files stand level with the slices they serve,
and the exchange fills the east edge. The slice's routed layout of E3 is
[runs/amu_slice_routed.png](runs/amu_slice_routed.png), the exchange's
placement of P14 [runs/amu_exchange_placed.png](runs/amu_exchange_placed.png),
and the top's final layout of E4, the partitions drawn as their abstracts,
[runs/amu_routed.png](runs/amu_routed.png).

## Open items

Closed in this phase: placement within -50 ps at every level (the top's
cell-list read path and counters in the RTL, the exchange's channels
between its queues kept free of cells), the exchange's global route
without overflow, the slice's hold at sign-off, a clock trunk that climbs
straight to each partition and SLVT trunk buffers, and the top's clock
gates balanced against its free registers.

Open:

- Nothing is signed off. The misses of the slice's whole run (W5) and the
  reasons the other levels have none stand in [signoff/pending](signoff/pending).
- Slice (W5 on E3): setup misses by 55.8 ps at SS in the allocator's free
  map from dep_ready (190 endpoints) and by 14.5 ps on 6 departure
  outputs; 46 pins exceed the 320 ps slew limit at SS, all loads of one
  BUFx24 net of 92 pins, whose slew the resizer checks at the driver only.
- Exchange: after its global route and repair (R18) setup is -179.7 ps at
  SS, from the node coordinates through the header parity's XNOR chain to
  the queues' write data, whose clocks stand 170 ps before the register
  mean on the routed estimate (60 ps on the placement estimate, where the
  tree stage sets them); hold -15.8 ps at FF. Its detailed route ends
  with no violation (D3); the route after its hold ECO (558 slew and some
  hundreds of hold buffers, 503 scan-input delay cells) stood at 11,999
  violations after four iterations and was stopped before this landing,
  so the exchange has no GDS yet.
- Top: its tree is at -48.2 ps (C12); after the trunk and its repair setup
  is -85.0 ps and hold -55.7 ps at FF (T7), as the trunk balances at SS
  only, and the hold repair does not buffer the inputs that run straight
  into partition pins. Its global route converges with no overflow and
  ends at -152.5 ps, hold -24.4 ps at FF (R19), on the exchange's arrival
  outputs into the steering; its detailed route ends with no violation
  (D4). After its hold ECO and a second detailed route with no violation,
  the finishing stage reads -218.3 ps and hold -31.0 ps at FF (E4). Its
  GDS needs the partitions' GDS.
- Clock: the flat insertion delay is about 680 ps at the mean on the
  placement estimate (T7) against 590 ps: the exchange's own tree takes
  356 ps and the slices' 289 ps, and the trunk 276 ps to the exchange's
  pin. Inside each partition the tree builder balances clock-gate subtrees
  only coarsely; the top's gates are balanced by the trunk stage.
- Partition views come from the clock-tree databases with estimated wires,
  so the top's timing at the partition boundary is an estimate.
- Size: the design is about 29% over the planned 115,000 cells, mainly the
  exchange's receive, transmit and skid buffers, which the plan fixes.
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

A clean `make ci` took 15 minutes on this project's 15-core machine at commit
9abbc9e, and passed all eight of its steps (16 minutes at 4cc34c1, shared
with two flow runs). `build/` holds every product and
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
