============================================================
Eighth pass: port registers, output registers and the ECO route
============================================================

This pass went after the slice's four misses in W11 and built the
exchange again with the port-register step. Each level was built by make
in a worktree of its own from a clean build folder, at 8 threads, on a
new machine, where placement took 3 minutes, the tree 7 and the detailed
route 15 for the slice. Figures are at SS with the 5% derates and 30 ps
setup uncertainty, hold at SS and FF, from each stage's own report
unless a sign-off run is named.

The slice and the exchange were built with the flow of the commit named
in each row of ``index.rst`` and the constraints of f045198: the scan-port
cuts of a839ebf and df86c8e reached the sign-off runs but not the flow,
which reads the functional SDC without the case analysis anyway.

Port registers (C18, C19)
=========================

The tree stage now brings each port register into a window of 20 ps
early to 5 ps late round the register mean (``balance_port_registers`` in
``flow/clock_gates.tcl``). Early ones get delay buffers ahead of their
clock pins, one buffer for the early port registers of a clock net; late
ones try an earlier leaf net of their own branch, one to a net. It finds
1,572 port registers in the slice, the count that sign-off's clock check
gives::

  port registers: 1572, from 315.4 to 368.0 ps; register mean 342.6 ps
  late port registers moved: 20 (10 of them back); delay buffers: 13
  after: from 321.1 to 367.5 ps; register mean 342.8 ps; 394 outside 20/+5 ps

The first version (447f76e) moved late registers onto any earlier tree
net without a limit. In the exchange it moved 990 of them onto upper
nets and took the latest port register from 464 to 487 ps; the version
of e2e41c3 allows leaf nets only, one move to a net, and undoes a move
that gains under 2 ps or pushes the net's other port registers out of
the window. Late registers gain little either way, since the tree's
leaves under one branch stand within a few ps of each other; the early
side is what the step closes.

Output registers ahead of the mean (C18)
========================================

With the port registers at the mean, the slice's tree stage (trial at
447f76e) still ended at -28.0 ps, all on outputs with the 850 ps outside
delay::

  Startpoint: lst_cell[0]_reg
                      353.5  353.5   clock network delay (propagated)
     2    1.6   33.4   66.7  420.2 v lst_cell[0]_reg/QN (SDFHx1_ASAP7_75t_L)
     2    1.7   29.2   22.1  442.4 ^ _20727_/Y (INVx1_ASAP7_75t_L)
     1    5.2   26.2   32.1  474.5 ^ output731/Y (BUFx3_ASAP7_75t_L)
                      326.9 1326.9   clock network delay (propagated)
                            1296.9 ^ cells.counter_q[54][8]_reg/CLK (SDFHx1_ASAP7_75t_L)
                     -850.0  446.9   output external delay
                             -28.0   slack (VIOLATED)

The budget counts from a register at the mean arrival, whose clock the
setup check derates early (327 ps) while the launching register's is
derated late (354 ps): about 38 ps between two registers of equal clock
at 380 ps, and the flip-flop, inverter and pin buffer take 110 to 120 ps
of the 120 ps left. At that trial's global route the same outputs missed
by 45 ps. No sizing closes that, so the registers of these outputs are
now clocked ahead of the mean (``advance_output_registers``): a clock
gate whose registers are mostly such outputs moves its clock input up
the ungated tree, and the free output registers of each leaf net get a
leaf buffer of their own, fed from an earlier tree net measured in place,
then delay buffers up to 35 ps ahead of the mean. The plan's clock
section gives the reason. On the slice::

  output registers: 249, from 331.4 to 367.5 ps; register mean 342.8 ps, target 307.8 ps
  clock gate scan.depart.head_gate.icg: 235 registers, 195 of them outputs, at 338.7 ps
  clock gates moved: 1; clusters on new leaf buffers: 7; delay buffers: 7; undone: 0
  after: from 318.7 to 335.1 ps; register mean 347.7 ps

Three tries came before this one, each judged on the trial's tree
database: leaf buffers fed one level up for each leaf net (the clock
gate's first net took 14 new loads and every register under it came
later), clusters of 24 in order of x (spread over the slice's height,
their new leaves were as late as the old), and a choice by estimate
alone (the estimate of a new connection's wire missed by tens of ps).

The slice (P22 to E9)
=====================

============  =======================  ===================  ===============
Stage         Setup (TNS)              Hold SS / FF         Other
============  =======================  ===================  ===============
place (P22)   -21.7 ps (-0.05 ns)      -                    as P20
tree (C18)    +4.0 ps (0)              -15.7 / -16.8 ps     -95.0 ps before repair
route (R25)   -22.1 ps (-0.32 ns)      -16.4 / -19.3 ps     overflow 0
detail (D8)   -                        -                    0 violations, 15 min
============  =======================  ===================  ===============

The tree stage's setup went from -16.6 ps (C16) to +4.0 ps. Its hold
misses are scan inputs, where a port register's delay buffer put its
clock 36 ps after the next flip-flop's in the chain
(``port.request_read_q_reg`` into ``port.g_request[0].entry[58]_reg/SI``,
-16.8 ps at FF); the ECO stage pads scan inputs with delay cells.

The ECO stage
=============

The ECO stage routes every signal wire again along the guides, which
took 51 minutes for E8 and moved its setup from -16.0 to -29.2 ps. A mode
that kept the unchanged wires was tried (447f76e to 913bb79): the cells
that the repair left alone were locked through legalization, so that
only new and resized cells moved, and only the 4,145 changed nets lost
their wires. It failed twice on D8's routes:

- The extraction at the start of the stage had dropped the router's
  patches from the wires in memory. The detailed route then found broken
  connectivity on thousands of unchanged nets and crashed (signal 11).
  Extracting in a session of its own (cb4142a) cured that.
- The router then stopped on a pin without an access point::

    [ERROR DRT-1231] Pin port.g_request\[1\].entry\[40\]_reg/SE does not have access point

  a scan-enable pin beside new hold buffers, on a net that the repair
  had split, so taking its wires off too (913bb79) had nothing to take.
  The full route that followed in the same session stayed near 4,500
  violations for 28 iterations and was stopped.

The mode was taken out again (9f4f9f5); the stage routes every signal
wire as before, now with an 8 ps shift hold margin in place of 3 ps
(W11 read 11 scan inputs 3.3 ps short at FF after 3). On D8's routes
(E9)::

  before  setup -37.5 (TNS -0.81 ns); hold ss -16.5, ff -22.2
  repair  496 buffers for slew and fanout, 46 setup buffers, 604 cells sized up,
          629 hold buffers; 9,360 nets changed or new
  after   router violations 0 (16 minutes); setup -17.4 (TNS -0.27 ns); hold ss 15.2, ff 4.2

The slice's sign-off (W12)
==========================

E9's layout, with ``--record``, in the project's checkout::

  OPEN  slack        35 of 36 items passed, 182 s
        fail setup/func/SS: -0.038124 ns (at least 0), sc_req_op[0] to chan_idle_reg/D; 7 of 12189 endpoints miss, by 0.0687 ns in all
  OPEN  clocks       9 of 10 items passed, 476 s
        fail port_skew/func/SS/clk_core: 0.068621 ns (at most 0.05), err_write_refused_reg/CLK at 0.2835, mean 0.3521; 20 of 1572 port registers over
  PASS  electrical   13 of 13 items passed, 182 s
  PASS  drc          3 of 3 items passed, 657 s
  SIGNOFF OPEN amu_slice (not signed off): 25 passed; open: slack, clocks

=========  ==========  ==========  ==========  ===========
Slice      W10 (E7)    W11 (E8)    W12 (E9)    limit
=========  ==========  ==========  ==========  ===========
setup      passes      -30.5 ps    -38.1 ps    0
outputs    -40.5 ps    -17.4 ps    passes      0
hold       -8.0 ps     -3.3 ps     +4.8 ps     0
port skew  passes      55.3 ps     68.6 ps     50 ps
=========  ==========  ==========  ==========  ===========

The outputs and hold now pass; both misses left come from the output
step. Two of its new leaf buffers were fed over long wires from early
tree nets, which the tree's clock wire estimate (the platform's 51
ohm/um) makes slow and the routes made fast: ``chan_idle_reg`` and
``err_write_refused_reg`` stood about 70 ps ahead of the mean, past the
50 ps port-skew limit. ``chan_idle_reg`` also captures the slot
channel's input, whose 500 ps budget then leaves too little for its
logic and the 62 ps wire to its D pin. A cap of 25 um on the feed wires
with a 45 ps lead (80219ec, C20) left five of the seven leaf clusters
without a net to take them, and the tree stage ended at -27.8 ps on the
list outputs, so it was stopped there and the change reverted. The next try must place these
clusters from the routed clock, or keep registers that capture an input
out of the lead.

The exchange's sign-off (W13)
=============================

E10's layout, without ``--record``::

  OPEN  slack        25 of 36 items passed
        fail setup/func/SS: -0.21997 ns, tx5_valid_reg/QN to tx5.tx_atom_reg/D; 184 of 28470 endpoints miss
        fail output_setup/func/SS: -0.058471 ns, arr3_data[77]_reg/QN to arr3_data[77]; 565 of 2797 endpoints miss
        fail hold/func/FF: -0.079229 ns, depart.write_flit[1315]_reg/QN to depart.g_skid[0].spare_entry[195]_reg/SI; 1340 of 28484 endpoints miss
  OPEN  clocks       5 of 10 items passed
        fail port_skew/func/SS/clk_core: 0.17214 ns (at most 0.05), depart.g_skid[0].head_entry[196]_reg/CLK at 0.5761, mean 0.404; 844 of 6298 port registers over
        fail slew/func/TT: 192.27 ps (at most 60), depart.g_skid[0].head_entry[196]_reg/CLK; 20 of 13492 pins over
  OPEN  electrical   7 of 13 items passed
        fail slew/func/SS: 154 pins over; worst _58493_/A1 0.7025 ns (at most 0.32)
  PASS  lvs, drc, ir, routing, equiv, crossings, bench, gatesim, mutants and 15 more
  SIGNOFF FAIL amu_exchange (not signed off): 24 passed; failed: record; open: slack, clocks, electrical

The skid entries' clock was traced after the run on E10's database: the
port-register step had put one BUFx2 (``clkdelay_port18534``) ahead of
seven early skid registers spread over 35 fF of wire, which made them
late, not early (slew 104 ps at FF at the buffer, 159 ps at the pins).
Delay-buffer groups now stay within a 10 um square as well as on one
clock net (1e2ceb8); that change has only been run
on the slice's tree database as a trial.

The record check failed because the run was compared with W6's recorded
figures without ``--record`` (hold, area, wire length and the two new
exceptions). W13 is worse than W6 in setup, hold and port skew. The
exchange's ECO stage (a fresh global route of every net) lost most of
its setup, since its tree and global route stood at -65.0 and -101.3 ps.

The exchange with the output lead (C21 to E11) reached its global
route at -110.7 ps (TNS -3.40 ns against R26's -7.63 ns), hold -4.2 /
-12.9 ps. Its output step moved all six arrival head gates up the tree
but left one register at 492 ps against a mean of 423. Its ECO stage
went the way of E10's, from -150.1 ps (TNS -9.17 ns), hold -10.9 / -23.1
ps on the extracted routes to -290.9 ps (TNS -43.81 ns), hold -75.3 /
-86.5 ps after its fresh route, worst on the skid gates' enables
(``depart.g_skid[3].spare_gate.icg/ENA``). Its layout was not signed off.
Until the exchange's ECO keeps its repair, its later stages say little
about the tree.

Not run in this pass
====================

The top (its views need the finished partitions, and the two partitions
came from different commits), flat timing, flat clock, utilization, the
SLVT share and the scan shift simulation.

``make scan-capture`` ran on E9's and E10's netlists (the top's has not
been built again) and passed: 5,955 scan flip-flops in the slice and
13,492 in the exchange, every SE driven from ``scan_en`` through 3 to 9
and 3 to 16 buffers, and both bad cases failed on their own faults.

The exchange (P23 to E10, W13)
==============================

Built at e2e41c3's flow, with the gate balance and the port-register
step, without the output lead::

  place         worst slack max -32.6
  cts           setup -65.0 (TNS -3.91 ns); hold ss -1.6, ff -8.0
  global_route  overflow 0; setup -101.3 (TNS -7.63 ns); hold ss 0.9, ff -9.7
  detail_route  router violations 0 (27 minutes)
  eco           before: setup -148.7 (TNS -16.95 ns), hold ss -13.9, ff -18.8
                after:  setup -220.0 (TNS -28.53 ns), hold ss -79.3, ff -79.9; router violations 0 (23 minutes)

The port-register step took the exchange's port registers from 372 to
464 ps (mean 413) to 388 to 463 ps. Its global route was its best yet in
hold (R24: -31.7 / -50.4 ps), but the ECO stage, which gives this level
a fresh global route of every net after its repair, ended far worse than
it began: the new routes put 120 to 160 ps on single buffered wires of
25 to 37 fF (``tx5_valid_reg`` to ``tx5.tx_atom_reg``, -220.0 ps), and
the hold repair's buffers now stand on other wires. The exchange's ECO
needs routes that keep what its repair measured, as the slice's do.
