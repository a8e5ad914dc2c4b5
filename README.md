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

The RTL passes its bench and the mutant check, and every level has been
taken through placement. Clock trees, routing, GDS and a whole sign-off run
are not done yet, so nothing is signed off. Each figure names its run, and
[runs/index.rst](runs/index.rst) gives the commit that each run was made at.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Clock, setup at SS after placement (this phase's goal: no worse than -50 ps) | 1.0 GHz | slice -22.8 ps, exchange -76.0 ps (P3), top -58.0 ps (P4) | P3, P4 |
| Setup at SS with 5% OCV, hold at SS and FF, after routing | 0 ps | not run: no clock tree or routing yet | |
| Port budgets: slot channels, register port, torus | 400 ps, 2.25 ns, 450 ps (550 ps in revision B) | written into the SDC, torus at 550 ps; early sign-off passes at every level | CI |
| Clock skew and insertion delay | 100 ps, 590 ps | not run: no clock tree yet | |
| SLVT share of cells | at most 28% | 0%: placement uses LVT only | P3 |
| Utilization at the floorplan: slices, exchange | 54%, 52% | 54.0%, 52.0% (56.8%, 55.9% after placement) | P3 |
| Outline and keep-out | 1.6:1, a fifth of the width | 259.2 x 414.72 um, 51.84 um square at the south-east | P3 |
| Plain channels between partitions | at most 12 um | 8.64 um | P3 |
| Static IR drop per rail | 3% (2% top, 1% partitions) | not run | |
| Scan of a full box | 256 cycles | 256 | B2 |
| Arrivals absorbed | 4 per cycle | 4.000 | B2 |
| Slot-channel read latency | at most 6 cycles | 4 | B2 |
| Arrival latency | at most 7 cycles | 4 | B2 |
| Cell lists after the last arrival | at most 700 cycles | 613 | B2 |
| Placed cells | about 115,000 | 143,405 at first synthesis (slice 21,418 x 4, exchange 39,253, top 18,480), 147,668 at the last (22,133 x 4, 40,605, 18,531) | S1, P3, P4 |
| SRAM macros | 24 | 24 | S1 |
| Scan chains under 1,000 flip-flops | | 44 chains, at most 990 | P3 |
| Mutants caught (sign-off tool) | 26 of 30, 14 of 20 in control | 28 of 30, 20 of 20 | B2 |
| Coverage of lines and branches | 90% | not run | |

## Open items

Closed in this phase: the specification and its two design reviews, the
protocol models, the full RTL with its bench (all twelve runs pass, every
workload figure within its bound), the mutant check, constraints for both
modes at every level, and the flow from RTL through placement at every level.

Open:

- Nothing is signed off. Clock trees, routing, GDS, the partitions' routed
  views, a whole `signoff run` at each level, coverage, gate-level
  simulation, the scan shift simulation, the four-state simulation, flat
  timing and IR drop are the next work. `make signoff` does not exist yet.
- Placement timing: the exchange misses this phase's -50 ps goal at -76 ps on
  its outputs to the steering, and the top at -58 ps on its own logic spread
  along the top column ([runs/placement.rst](runs/placement.rst)).
- Size: the design is about 25% over the planned 115,000 cells, mainly the
  exchange's receive, transmit and skid buffers, which the plan fixes.
  `ARRIVAL_DEPTH` is already at its lowest allowed value, 6
  ([runs/first_synthesis.rst](runs/first_synthesis.rst)).
- Two boxes that are both full and exchange atoms can deadlock (design review
  S1 and M1). The drain timeout, off after reset, is the only recovery, so
  software must set `TIMEOUT`.
- Two mutants survive: the overflow rule's settling count, which the
  specification gives no pin-level timing for, and a stuck write enable on one
  departure queue, which may change nothing at the pins
  ([runs/bench_and_mutants.rst](runs/bench_and_mutants.rst)).
- Revision B, the late change, is not started.

## Building and testing

The project needs the machine's `signoff` command (the sign-off tool; only
its `SIGNOFF PASS` counts as signed off), Yosys with `read_slang`, OpenROAD,
Verilator and the ASAP7 platform of OpenROAD-flow-scripts under `$FLOW_HOME`.
`make model` also needs rumur (`apt-get install rumur`).

| Command | What it does |
|---|---|
| `make ci` | the test command: bench and mutants through `signoff`, the slice partition from RTL through placement, the early sign-off of every level, and the floorplan check |
| `make -f tb/tb.mk test-quick` | the twelve bench runs built directly with Verilator |
| `make place` | every level from RTL through placement (`build/<level>/7_place.odb`) |
| `make abstract` | LEF and Liberty views of the partitions for the top |
| `make model` | the Murphi protocol models; `make model-faults` replays their counterexamples |

A clean `make ci` took 20 minutes on this project's 15-core machine at commit
41d2847, and passed all eight of its steps. `build/` holds every product and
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
| `scripts/` | CI and the floorplan check |
| `doc/` | plan, interface, integration notes and design review |
| `runs/` | run table, run records and layout pictures |
