=========================================================
Fourth pass: placement within budget, the clock trunk
=========================================================

This pass brought every level's placement within the -50 ps budget, took
the slice through a second ECO and two whole sign-off runs, and carried the
exchange and the top towards their routes. Figures are at SS with the 5%
derates and 30 ps setup uncertainty, hold at SS and FF with 8 ps, from each
stage's own report (``build/LEVEL/reports/STAGE_slack.txt``) unless a run is
named as a trial outside make. Runs are named as in ``index.rst``.

The exchange's route at density 0.60 (R17)
==========================================

R16 was stopped before the last landing; its stage ran again on C10 (R17,
2a7d571). The global router took 47 minutes for its 50 extra iterations and
ended with 241 overflowing edges, over the stage's limit of 200, so the
stage wrote nothing::

  M2  max H 3  total 63     M3  max V 10  total 47
  M4  max H 7  total 64     M5  max V 3   total 59
  M6  max H 2  total 19     total 252 (the report's sum: 241)

Of the 131 overflowing boxes in the congestion report, 75 lie at x 40 to
50 um, y 100 to 130 um: the mouth of the channel between queues 3 and 4,
6 to 16 um east of their pin edge; most of the rest lie at x 0 to 10 um, at
the channels' west ends under the west pins. The placement picture of P12
shows the channels between the queues filled with logic. A lower density
(0.60 against 0.64 in R14, 145 overflows) had made it worse.

Fix (48bd281): soft blockages over every channel between the queues, from
the core's west edge to the queues' pin edge, as the slice has over its
pin channels; density 0.64 again; the stage's limit raised to 400, so that
the last few-track overflows go to the detailed router, whose violation
count then judges the route.

Its placement (P14) came to -31.7 ps (TNS -2.34 ns) against -142.7 ps at
P12, within the budget for the first time (its paths were not compared
with P12's). Its tree (C11) ended at -78.9 ps
(TNS -17.3 ns) with hold -0.9 ps at SS and -5.5 ps at FF; the worst
endpoints are output ports (scan outputs, which the flow times in the
functional budget since it leaves scan free, arrival data, marker and
error outputs), whose 850 ps outside delay leaves 150 ps after the mean
clock arrival.

The top's cell-list paths (P11, P13, P15)
=========================================

P11's worst path (-130.1 ps) ran from a read-queue pointer through the
queue's read multiplexer, the round-robin arbiter's borrow chain (doubled
eligible vector minus the priority: three MAJ stages) and the grant
multiplexer to the list register files' read address; the register
block's saturating counters (-89.5 ps) had a ten-input population count in
front of a 16-bit adder.

The RTL changes of b03d33e, made after the freeze for this report:

- Each read queue of the cell list keeps its head entry in a register,
  loaded from the entry that the next read pointer selects after the
  cycle's write, so it always equals the queue's entry at the read
  pointer. The grant is written out for each one-hot priority.
- The counters' event counts are registered ahead of their adders, so a
  count shows one cycle after its flag (doc/interface.rst).

The twelve bench runs pass with the same figures. ``scripts/equiv/
celllist_equiv.sh`` finds the new cell list's outputs equal to the old
one's for 8 cycles from reset with yosys's SAT solver, with the clock gate
passing the clock, the list register file returning its read address as
data, and 4 cells instead of 64 (a bounded check, not a proof), and finds
the difference in a mutant of the head register. A 12-cycle run at full
size ran out of its 10-minute limit; a first version with
``clk2fflogic`` gave 5 clock cycles only and let the mutant pass, so it
was not used.

With the first version of the change the top placed at -77.1 ps (P13, a
trial that was stopped at its tree): the head register was gone from the
netlist. Yosys had folded it into a memory read port on the queue with a
registered address, which put the queue's read multiplexer back on the
path. With the queue as a packed array the register stays (36 head bits
in the netlist), and the top placed at -33.7 ps (P15, TNS -2.48 ns); the
worst endpoints are three scan outputs, 27 counter bits at -28.3 ps and
two torus outputs at -6.4 ps.

The clock trunk (T5, T6, trials on C9's database)
==================================================

The trunk climbed from the clock port at the south edge to the centre of
the partition pins' heights and branched up and down from there, so slice
0's clock went up 226 um and came back: on C9's database its tap saw the
clock at 390 ps, the exchange's at 291 ps. It now climbs straight up the
top column and stops at each group of partition pins, with repeaters at
most 80 um apart; the trunk and tap buffers are SLVT (65acaef). On C9's
database (T5, outside make, with the exchange's C10 view) the latest
partition target fell to 697.9 ps (the exchange: 276 ps to its pin and its
own 421.5 ps), where the old trunk gave 719.4 ps with a view 33 ps
shorter (T4); slice 0 now needs 15 delay buffers.

The top's own tree is as uneven as the partitions': at R15's global route
the gated registers ran from 654 to 795 ps at SS and the free ones from
703 to 755 (a trial probe of R15's database). The trunk stage now first
balances each clock gate of the top against the free registers' mean: a
late gate moves its clock input to an earlier ungated tree net, an early
one gets delay buffers ahead of its clock input (4cc34c1). On C9's
database (T6) the gates' means went from 462-524 ps to 504-524 ps against
the free registers' 513 ps, with 122 delay buffers; no gate was late. A
first version that moved early gates too, at 0.2 ps a micron for the
longer wire, spread them to 501-587 ps, and was not kept.

The flat insertion delay stays over its limit: the partitions' own trees
average 288.5 ps (slice) and 421.5 ps (exchange) at SS on the platform's
clock estimate, and the exchange's pin is 276 ps up the trunk. At R15's
global route the trunk reached the pins 25 to 30% sooner than on the
placement estimate.

The slice's second ECO (E3) and whole runs (W4, W5)
===================================================

W4 is a whole ``signoff run --record`` on E2's layout, in both modes (the
working tree held the first version of b03d33e's RTL change, which the
slice does not contain): SIGNOFF OPEN, 25 checks passed, open slack (setup
-61.7 ps at SS, hold -0.6 ps at FF on 8 scan inputs) and electrical (45
pins over 320 ps at SS), as W3 found. The drc check ran on 36 of the 130
windows.

E3 is the ECO again with a 30% slew margin and scan inputs padded below
3 ps of hold slack (06c1343): the slew repair found 102 violations and
inserted 96 buffers, the hold repairs 128 and 184 buffers, 267 scan inputs
took delay cells in the first round, 4,867 nets changed, and the detailed
route of the whole slice ended with no violation. The finishing stage read
setup -43.0 ps (TNS -1.14 ns) and hold +8.8 ps at SS and +0.6 ps at FF, but
still 46 pins over 320 ps of slew on its own extraction, up to 366.6 ps,
all loads of one net: a BUFx24 from the placement stage's repair that
drives 92 AO21 inputs over 29 fF of wire. Its slew is low at the driver,
where the resizer checks it, and rises along the wire; W3 had found the
same net, and the ECO's repair with the wider margin left it alone.

W5 is the whole ``signoff run --record`` on E3's layout, both modes:
SIGNOFF OPEN, 25 checks passed, open slack and electrical. Hold now passes
at every corner (+1.2 ps at FF). Setup is -55.8 ps at SS on the allocator's
free map from dep_ready (190 of 12,195 endpoints, -2.58 ns in all), and 6
departure outputs miss by up to 14.5 ps. Slew: the 46 pins of that net at
SS (367 ps), 49 at TT and 74 at FF.

The exchange's route with free channels (R18)
=============================================

With the channels between the queues free of cells, the global route of
C11 converged with no overflow after 19 extra iterations (10.5 minutes
against 47 for R17's 50), and so did each route after a repair. Before the
repair setup was -212.1 ps and hold -37.2 ps at SS, -41.1 ps at FF; after
it setup was -179.7 ps (TNS -17.40 ns) and hold +0.6 ps at SS, -15.8 ps at
FF. The worst setup paths run from the node coordinates (an input with a
350 ps budget after the mean clock) through a chain of XNOR2 gates, the
header parity, to the queues' write data::

  clock network delay (propagated)   466.4   input external delay 350.0
  node_y[2] (in) ... _59343_/Y (XNOR2x2)    1381.4, slews up to 150 ps
  tx5.queue.ram/wd_in[63]                   1396.2
  tx5.queue.ram/clk                  296.5   setup 50.0
  slack                                     -179.7

The queues' clocks stand 170 ps before the register mean on the routed
estimate, where the tree stage put them 60 ps before it on the placement
estimate (the registers' mean was 356.5 ps on that estimate, 466.4 on
the routed one). The coordinates change only while the unit
is idle, but no exception is taken for them without a proof; the next
change is the SRAM clock lead measured after global routing, or the
parity computed from registered coordinates.

The top on the new RTL and trunk (P15, C12, T7)
===============================================

The top's tree (C12) came to -48.2 ps (TNS -2.81 ns) with hold +4.0 ps at
SS and -3.9 ps at FF, against -209.4 ps at C9. The trunk stage (T7) moved
26 of the 134 clock gates to another tree net (18 of them moved back) and
put 60 delay buffers ahead of early ones: the gates' means went from
531-595 ps to 556-590 ps against the free registers' 566 ps; the late
gates found no earlier net near enough. It then balanced the partitions
(the exchange's view of C11: 356.5 ps of its own) and the top's registers
to 668 to 681 ps at SS, against 712 to 730 in T4::

  after the trunk: slice 0 432.4, slice 1 509.0, exchange 633.1,
                   slice 2 599.5, slice 3 673.0, top registers 567.1 ps
  after balancing: 680.6, 676.2, 668.0, 672.6, 668.7, top 678.0 ps

After its repair setup was -85.0 ps (TNS -12.49 ns) and hold -10.4 ps at
SS and -55.7 ps at FF. The balance is struck at SS only. The FF misses
are the top's inputs that run straight into a partition pin (slot-channel
request data into the slices, torus receive data into the exchange):
2,646 endpoints, and the functional hold repair inserted no buffer on
them ("unable to repair all hold checks within margin"). The worst::

  sc3_req_data[184] -> g_slice[3].slice/sc_req_data[184], FF
  input delay 0 at the reference clock arrival       378.2 ps
  slice 3's clock pin                                  283.0 ps
  the slice view's hold time at that pin               144.3 ps
  slack                                                -55.7 ps

At SS slice 3's registers and the top's average out equal (668.7 against
678.0 ps); at FF slice 3's pin at 283.0 ps plus its own mean of 190.7 ps
puts its registers some 95 ps after the reference. Slice 3's branch is
nearly all trunk wire and one delay buffer; the top's reference stands
behind five delay buffers and its own tree.

The exchange's detailed route (D3)
==================================

The detailed route of R18 ended with no violation after 55 minutes at 8
threads (iteration 0 left 23,051, iteration 1 4,685, then 159, 9 and 0),
the exchange's first detailed route.

The top's global route (R19)
============================

The top's global-route stage on T7 converged with no overflow at each of
its routes. Before repair setup was -445.6 ps, on the arrival data
registers fed from the exchange's arrival outputs, whose last net had a
381 ps wire (slew 1.1 ns) before the repair buffered it; hold -32.5 ps at
SS and -32.7 ps at FF. After repair setup was -152.5 ps (TNS -30.4 ns) and
hold -1.1 ps at SS, -24.4 ps at FF. The worst path::

  exchange/clk (pin)                           283.3 ps
  exchange/arr4_valid (the view's clock to output: 497.2)   780.5
  steering select logic, 16 cells              1461.9
  wire9449 (BUFx16f, 47 fF, 117.6 ps of wire)  1645.7 at arr_data[138]_reg/D
  arr_data[138]_reg/CLK                        565.0 + 1000, setup 41.9
  slack                                        -152.5

The exchange's clock to output of 497 ps is its own tree (356.5 ps on
its view) and its output logic; the top's registers stand 282 ps after
the exchange's pin.

The top's detailed route (D4)
=============================

The detailed route of R19, the top's first, ended with no violation
(its last iterations ending at 3, 3 and 0 violations) in 33 minutes of routing at 8 threads,
beside the exchange's ECO.

The top's hold ECO and finishing stage (E4)
===========================================

The ECO stage on D4 read the top's extracted parasitics (with the
partitions' clock-tree views): setup -215.2 ps at SS, hold +0.5 ps at SS
and -31.5 ps at FF. Its slew repair found 139 violations and inserted 138
buffers; its hold repairs found 2,094 and 1,869 endpoints short in the
two modes and inserted 5 and 10 buffers, and 45 scan inputs took delay
cells. The detailed route of the whole top after it ended with no
violation (13,198, 3,307, then 2 and 0). The finishing stage read setup
-218.3 ps (TNS -53.21 ns) on the arrival data registers fed from the
exchange, hold +2.8 ps at SS and -31.0 ps at FF, and one pin over the slew
limit (arr_data[333]_reg/D, 429 ps). It wrote the top's final database;
its GDS waits for the exchange's. The scan shift simulation passes on its
netlist: 44 chains at the top's ports, the top's own 6 with 76 to 903
flip-flops and the partitions' through their scan pins, 4 flip-flops with
an asynchronous reset off the chains (``runs/amu_routed.png``).

The exchange's ECO on D3 was still routing at this landing: its slew
repair inserted 558 buffers, its hold repairs 225 and more, 503 scan
inputs took delay cells, 8,661 nets changed, and the detailed route of the
whole exchange after it stood at 37,672, 17,833, 17,962 and 11,999
violations after its first four iterations, where D3 had fallen from
23,051 to 4,685 and 159. It was stopped before landing and wrote nothing.
