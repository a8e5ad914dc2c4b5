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

Nothing is signed off, and no level has reached detailed routing or a GDS
yet. The RTL is frozen at d4e16c1 and passes its bench, coverage and mutant
checks. In the second pass ([runs/second_pass.rst](runs/second_pass.rst))
the exchange's pins were reworked so that it nearly routes (5 and 22
overflows left after 50 iterations in two runs), the top gained a clock trunk of its own and
routed globally with no overflow for the first time, and the slice's global
route and repair came out clean once (no overflow, hold repaired, setup
-28.0 ps, R5) but its last incremental reroute did not finish, and a second
run (R8) overflowed after its hold repair. The misses of
the whole `signoff run` at each level are listed in
[signoff/pending](signoff/pending) with their figures. Each figure below
names its run, and [runs/index.rst](runs/index.rst) gives the commit of each
run.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Setup at SS with 5% OCV, after placement | -50 ps (about 5% of the period) | slice -21.7 ps, exchange -87.9 ps, top -80.8 ps (-46.0 ps in P7, before the exchange's views changed) | P6, P8, P9 |
| Setup at SS, after the clock tree | 0 ps | slice -20.3 ps, exchange -55.8 ps, top -174.3 ps after its trunk | C1, C3, T1 |
| Hold at SS and FF, after the clock tree | 0 ps | slice +7.1 / -1.5 ps, exchange +1.0 / -2.8 ps, top -37.9 / -57.2 ps after its trunk | C1, C3, T1 |
| Setup and hold after global routing and repair | 0 ps | slice -28.0 ps setup, hold repaired (the resizer's figures); top -520.7 ps and -78.2 ps at FF before its repair; the exchange did not finish global routing | R5, R6, R3 |
| Global routing overflow | none | slice 0 before its repair, 667 after it in R8; top 0 (twice); exchange 5 and 22 after 50 extra iterations | R5, R8, R6, R9, R3, R7 |
| Port budgets: slot channels, register port, torus | 400 ps, 2.25 ns, 450 ps (550 ps in revision B) | written into the SDC, torus at 550 ps; early sign-off passes at every level | CI |
| Clock insertion delay and skew, flat | 590 ps, 100 ps | not met: the trunk balances every partition's mean register arrival and the top's to 723 to 736 ps at SS, set by the exchange, whose clock pin is at the north end of its west edge | T1 |
| SLVT share of cells | at most 28% | 0%: the flow uses LVT only | C1 |
| Utilization at the floorplan: slices, exchange | 54%, 52% | 54.0%, 52.0% | P6, P8 |
| Outline and keep-out | 1.6:1, a fifth of the width | top 259.2 x 414.72 um (107,495 um2), slice 123.984 x 95.04 um, exchange 95.04 x 345.6 um, keep-out 51.84 um square at the south-east | P6 |
| Plain channels between partitions | at most 12 um | 8.64 um | P6 |
| Static IR drop per rail | 3% (2% top, 1% partitions) | not run: no level has a routed database yet | |
| Scan of a full box | 256 cycles | 256 | B3 |
| Arrivals absorbed | 4 per cycle | 4.000 | B3 |
| Slot-channel read latency | at most 6 cycles | 4 | B3 |
| Arrival latency | at most 7 cycles | 4 | B3 |
| Cell lists after the last arrival | at most 700 cycles | 613 | B3 |
| Placed cells | about 115,000 | 148,000 at synthesis (slice 22,210 x 4, exchange 40,578, top 18,531); 200,638 after the tree in the first pass, with taps, repair and hold buffers; the slice holds 29,221 after its global-route repair | S2, C1, R5 |
| SRAM macros | 24 | 24 | S1 |
| Scan chains under 1,000 flip-flops, one clock each | | 44 chains, at most 993 flip-flops; the scan shift simulation passes at every level on the first pass's clock-tree databases, not yet on routed netlists | C1 |
| No control output unknown after reset (four-state) | | none of 22 in 636 cycles, on the frozen RTL | C1 |
| Mutants caught (sign-off tool) | 26 of 30, 14 of 20 in control | 28 of 30, 20 of 20 | B3 |
| Coverage of lines and branches | 90% | 100% of lines, 99.8% of branches | B3 |

The top's picture above is P9's placement; the list register files stand
level with the slices they serve, and the exchange fills the east edge.

## Open items

Closed in this phase: the exchange's pin plan (every west pin on M6, each
departure bus level with its slice, arrivals in port order), the top's own
clock trunk and its balance against each partition's mean clock arrival,
and clock nets without the wider routing rule, which took the slice's global
route from 8 minutes to 1 min 16 s and let its hold repair finish.

Open:

- Nothing is signed off, and no level has a GDS. The misses of the whole
  sign-off runs stand in [signoff/pending](signoff/pending), each with its
  figure and cause.
- Slice: the incremental reroute after the global-route repair ran for over
  45 minutes without finishing (R5), where a fresh global route of the same
  partition takes under two minutes. With a fresh reroute (R8) the hold
  repair stopped short (-38.7 ps) and the reroute after it ended with 667
  overflows, so the stage failed. The global route is not repeatable run to
  run at 8 threads (R5 and R8 differ by 5 ps before repair). The hold
  buffers that the skew between gated and ungated registers calls for decide
  whether the slice routes; the tree is the next change, then detailed
  routing.
- Exchange: global routing ends with 5 overflows (R3) or 22 (R7) after 50
  iterations, most of them in one spot among slice 1's departure skid and
  queue 4's address nets, and the stage fails on any overflow. Its placement misses
  the -50 ps goal at -87.9 ps (P8): arrival outputs whose inverter the resizer
  leaves at x1.
- Top: placement misses the -50 ps goal at -80.8 ps (P9), on the read enable
  of list B, whose new place leaves the cell-list logic a 150 um wire away.
  After the trunk, setup is -174.3 ps and hold -57.2 ps at FF (T1).
- Clock: the flat insertion delay is about 730 ps at the mean against 590 ps.
  The exchange's clock pin at the north end of its west edge makes both the
  trunk's longest branch and the exchange's own tree (383 ps at its mean);
  a pin at the middle of that edge is the next change. Inside the slice the
  tree builder balances the clock gates apart from the registers, so gated
  groups start 100 to 150 ps early, which costs the clock-gate enables their
  setup and the shift paths many hold buffers.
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
| `make route-LEVEL`, `make gds-LEVEL` | a level through clock tree, routing and finishing (`build/<level>/final.odb`, `.def`, `.v`, `.spef`), and its GDS and routed picture; the top's tree stands between its `clock_split` and `clock_trunk` stages |
| `make abstract` | LEF and Liberty views of the partitions for the top, one corner a session |
| `make signoff` | every level to GDS, `signoff run` at every level, and the own checks below; it takes hours |
| `make scan-sim-LEVEL`, `make xcheck` | the scan shift simulation through every chain of a level, and the four-state reset simulation in Icarus |
| `make flat-timing`, `make utilization`, `make vt-share` | flat timing and clock across the levels, partition utilization and channel widths, and the SLVT share |
| `make model` | the Murphi protocol models; `make model-faults` replays their counterexamples |

A clean `make ci` took 14 minutes on this project's 15-core machine at commit
5c08d36, and passed all eight of its steps. `build/` holds every product and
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
