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

Nothing is signed off. The RTL is frozen at d4e16c1 and passes its bench,
coverage and mutant checks. Every level has been taken through its clock tree.
The slice partition passes global routing and was in detailed routing at the
end of this pass; the exchange and the top do not pass global routing yet (see
below), so no level has a GDS yet. A whole `signoff run` has
been made at each level; the misses are listed in
[signoff/pending](signoff/pending) with their figures. Each figure names its
run, and [runs/index.rst](runs/index.rst) gives the commit of each run.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Setup at SS with 5% OCV, after the clock tree | 0 ps | slice -20.3 ps, exchange -107.5 ps, top -99.0 ps | C1 |
| Setup at SS, after global routing | 0 ps | slice -101.4 ps (hold -61.7 ps at FF); exchange and top not routed | R2 |
| Hold at SS and FF, after the clock tree | 0 ps | slice +7.1 / -1.5 ps, exchange +1.2 / -7.2 ps, top -21.6 / -18.2 ps | C1 |
| Port budgets: slot channels, register port, torus | 400 ps, 2.25 ns, 450 ps (550 ps in revision B) | written into the SDC, torus at 550 ps; early sign-off passes at every level | CI |
| Clock insertion delay and skew, flat | 590 ps, 100 ps | not met: the top's registers are clocked up to 778 ps after the clock pin, and its setup skew to the exchange's pin is 498 ps | C1 |
| SLVT share of cells | at most 28% | 0%: the flow uses LVT only | C1 |
| Utilization at the floorplan: slices, exchange | 54%, 52% | 54.0%, 52.0% | P6 |
| Outline and keep-out | 1.6:1, a fifth of the width | top 259.2 x 414.72 um (107,495 um2), slice 123.984 x 95.04 um, exchange 95.04 x 345.6 um, keep-out 51.84 um square at the south-east | P6 |
| Plain channels between partitions | at most 12 um | 8.64 um | P6 |
| Static IR drop per rail | 3% (2% top, 1% partitions) | not run: no level has a routed database yet | |
| Scan of a full box | 256 cycles | 256 | B3 |
| Arrivals absorbed | 4 per cycle | 4.000 | B3 |
| Slot-channel read latency | at most 6 cycles | 4 | B3 |
| Arrival latency | at most 7 cycles | 4 | B3 |
| Cell lists after the last arrival | at most 700 cycles | 613 | B3 |
| Placed cells | about 115,000 | 148,000 at synthesis (slice 22,210 x 4, exchange 40,578, top 18,531); 200,638 after the tree, with taps, repair and hold buffers (slice 27,291 x 4, exchange 63,495) | S2, C1 |
| SRAM macros | 24 | 24 | S1 |
| Scan chains under 1,000 flip-flops, one clock each | | 44 chains, at most 993 flip-flops; the scan shift simulation passes at every level on the clock-tree databases, not yet on routed netlists | C1 |
| No control output unknown after reset (four-state) | | none of 22 in 636 cycles, on the frozen RTL | C1 |
| Mutants caught (sign-off tool) | 26 of 30, 14 of 20 in control | 28 of 30, 20 of 20 | B3 |
| Coverage of lines and branches | 90% | 100% of lines, 99.8% of branches | B3 |

## Open items

Closed in this phase: the clock tree, routing, finishing and stream-out
stages of the flow, the slice partition's global routing, the partitions'
views one corner a session, the top's M8 and M9 mesh with its bump feed
points, coverage in CI, the project's own checks (scan shift simulation,
four-state reset simulation, flat timing and clock, utilization and
channels, SLVT share), `make signoff`, and the RTL freeze.

Open:

- Nothing is signed off, and no level has a GDS yet. The misses of the whole
  sign-off runs stand in [signoff/pending](signoff/pending), each with its
  figure and cause.
- The slice's detailed routing had not finished when this pass ended (11,768
  router violations after its first iteration, from a global route with no
  overflow), so its finishing, stream-out and whole sign-off run are still to
  do.
- The exchange does not pass global routing: its queue column on the west
  edge leaves M6 as the only layer for about 2,400 boundary wires crossing
  it. A floorplan change is the next work on this partition
  ([runs/first_full_pass.rst](runs/first_full_pass.rst)). Until then the
  top reads the exchange's views from its clock-tree database.
- The top's clock tree is balanced against the partitions' own insertion
  delay by the tree builder, which put the top's registers at up to 778 ps,
  over the 590 ps limit. A trunk of the project's own up the top column, with
  the top's registers on short branches, is the next work on the clock.
- Partition views come from the clock-tree databases with estimated wires,
  so the top's timing at the partition boundary is an estimate.
- Timing: the exchange's boundary outputs and clock-gate enables and the
  top's arrival registers miss setup by up to about 100 ps after the tree.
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
| `make route-LEVEL`, `make gds-LEVEL` | a level through clock tree, routing and finishing (`build/<level>/final.odb`, `.def`, `.v`, `.spef`), and its GDS and routed picture |
| `make abstract` | LEF and Liberty views of the partitions for the top, one corner a session |
| `make signoff` | every level to GDS, `signoff run` at every level, and the own checks below; it takes hours |
| `make scan-sim-LEVEL`, `make xcheck` | the scan shift simulation through every chain of a level, and the four-state reset simulation in Icarus |
| `make flat-timing`, `make utilization`, `make vt-share` | flat timing and clock across the levels, partition utilization and channel widths, and the SLVT share |
| `make model` | the Murphi protocol models; `make model-faults` replays their counterexamples |

A clean `make ci` took 16 minutes on this project's 15-core machine at commit
9ed8f8d, and passed all eight of its steps. `build/` holds every product and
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
