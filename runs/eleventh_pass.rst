==========================================================
Eleventh pass: a third ECO round on the partitions
==========================================================

This pass found where the partitions' clock slew misses come from, moved
the hold at the hierarchy's edges into the partitions, and added a third
ECO round that does both and splits long signal wires. Figures are at SS
with the 5% derates and 30 ps setup uncertainty, hold at SS and FF, from
each stage's own report unless a sign-off run is named. Builds ran at 8
threads, two or three at a time on the 15 cores.

Where the clock slew comes from
===============================

The tenth pass put the new clock slew misses down to the ECO stage's
second round, which routes the clock nets again, and X4 (the second round
with the clock wires kept) did not remove them. A probe read every
register clock pin at TT on the extracted parasitics of each stage's
database (pins over 60 ps)::

                   detailed route   ECO round 1   ECO round 2
  exchange         13 (D13)         17 (E20)      15 (E21)
  slice            22 (D14)         22 (E22)      22 (E23)

So the misses are there before any ECO round; they come from the tree and
the detailed route. Two kinds:

- Exchange: leaf nets of the port-register tree whose sinks spread over up
  to 40 x 90 um, most of them within a few um of each other and one or two
  far away. ``clknet_leaf_147_clk_regs`` has 14 sinks between x = 52.9 and
  91.0 um and y = 35.4 and 127.7 um; its BUFx12 has 15.5 ps at its output
  and the far pin ``rx5.header[45]_reg/CLK`` 166.3 ps at TT. The same
  registers are the late ones in W19's port skew (537 ps against a mean of
  474 ps).
- Slice: ``clknet_3_7_0_port.lrd_rsp_clk`` has its nine sinks within
  22 x 10 um beside the east edge, 11.5 ps at its driver and 164.0 ps at
  ``port.lrd_rsp_data_q[36]_reg/CLK``. Its routed wire (E23's DEF) runs from
  y = 66 um south to y = 32 um and back north to y = 79 um on M2 and M3, a
  detour of about 80 um; the extracted net has 23.7 fF and 4.6 kohm.

The fix is in the ECO stage rather than the tree stage, so that the
partitions' placement and trees stand: a third round (3eba48d) finds the
clock nets with a sink over 70 ps at SS; a net whose sinks span more than
50 um is split in two by location, with a BUFx12 (the tree's own buffer)
at the far group's centre; any other slow net loses its wires and gets a
new guide.

Hold at the hierarchy's edges
=============================

R33, the top's global route on E21's and E23's views, found 2,692
endpoints short of hold, the worst -40.8 ps at FF from the slot-channel
inputs into slice 0 (the slice's clock pin plus its own hold arc came to
426 ps against the top's mean of 373 ps at FF), and its repair put 1,676
buffers into the 4.32 um strip between the exchange and the east edge.
The inputs that the top feeds straight from its own ports now get their
margin inside the partition: the third round repairs them against a
minimum input delay of -40 ps from the constraints' reference register
(``ECO_EDGE_INPUTS``, ``ECO_EDGE_HOLD_MARGIN``), and sets the delay back to
0 ps afterwards, as the constraints have it. The slice's 204 channel
inputs took 32 hold buffers (the worst was -30.9 ps against the margin).

Routing the third round
=======================

The third round first routed only the nets that it changed, with every
other wire kept (the changed mode):

- X5, slice: 1,279 nets changed; the router went from 14,922 violations to
  291 in 16 iterations and then rose to 422, 373 of them shorts on M4.
  Stopped.
- X6, exchange: 5,315 nets changed (1,096 buffers of the 80 um wire bound,
  1,416 hold buffers, 18 clock splits); the route stopped on a pin without
  access (DRT-1231) in its first iteration and again in its second, after
  14,660 violations. Stopped.

Along the kept guides with every signal wire routed again (the mode of the
second round, bd4b6ee):

- E24, slice: 3,975 nets changed; 22,429 violations after the first
  iteration, 5 after the 16th, 1 at the end.
- X7, exchange, with the unchanged cells free to move in legalization:
  15,898 nets changed, and the route stood at 43,338 violations after its
  third iteration, 9 minutes each. Stopped. The exchange's third round now
  keeps its unchanged cells in place as the changed mode does
  (``ECO_LOCK_UNCHANGED``, 218d47a).

The key files of the first two ECO rounds were written again for the new
script at each of these commits, with their databases kept: the new
options are read only by the third round.

Slice, E24 (third round on E23)::

                        E23 (round 2)       E24 (round 3)
  setup                 -52.2 ps            +5.6 ps
  TNS                   -0.09 ns            0.0 ns
  hold SS / FF          +20.6 / +6.3 ps     +27.9 / +4.5 ps
  router violations     9                   1 (M3 spacing to VDD)

The slice's third round split 16 slow clock leaves and routed 6 again,
inserted 172 buffers on 189 nets for slew and the 80 um wire bound, and
took 85 hold buffers (32 of them for the edge margin); setup repair
found 19 endpoints short and left them to the route, which then met
setup.

W20, E24's whole sign-off (``--record``, at 218d47a). Make finished the
same database again at 3d1a196, whose changes are to options that the
slice's rounds do not set; every cell's place and the count of route
segments in its DEF equal those of the DEF that W20 exported::

                          W18 (E23)                W20 (E24)
  setup at SS             -52.2 ps, 5 endpoints    +5.6 ps
  hold at FF              -0.6 ps                  +3.6 ps
  port skew               met                      met, 48.8 ps at FF (at most 50)
  clock slew at TT        164 ps on 21 pins        168.6 ps on 21 pins
  slew pins at SS         9                        7 (worst 398.7 ps)
  routing                 9 violations             1 (M3 spacing to VDD)
  LVS, DRC                3 shorts, 2 DRC errors   pass
  placed cells            26,403                   27,021
  static drop             0.55%                    0.56% VDD, 0.45% VSS
  mutants                 29 of 30, 18 of 20       29 of 30, 18 of 20

Its verdict was FAIL only because three pending rows (slack, LVS, DRC)
no longer failed; they are removed. What stays open:

- Clock slew: the 21 pins are the two leaves of ``port.lrd_rsp_data_q``,
  whose registers stand in the pocket between the mask SRAM and the east
  edge. The SRAM's LEF blocks M1 to M4, and the slice's M5 runs north and
  south, so a wire from the leaf buffers west of the SRAM can reach the
  pocket only round the SRAM's south end; the third round routed both
  again and the new guides took the same way.
- Slew: one BUFx3 net of 74 um along the south side of the SRAM row
  (``net4751``, four loads at its east end) and two nets into the same
  pocket.

X8 was a fourth round for these alone: a buffer at the centre of any slow
leaf whose sinks stand together but more than 10 um from their driver (10
leaves), repair of slew with setup and hold left alone, and a route of
only the 65 changed nets with every other wire kept. The router stopped
on a pin without access four times (DRT-1231, each on an unchanged
flip-flop beside a changed net), and its fifth try ended at 3,374
violations and then failed to write its marker file: the retry passed the
report's path to the router unsubstituted (fixed in 3d1a196). The slice
ends with its third round, and the fourth round's two options (the buffer
beside far sinks, and a round without setup and hold repair) were taken
out of the stage again, since no level set them.

Exchange, E25 (third round on E21, unchanged cells locked, 218d47a)
===================================================================

The round split 18 slow clock nets (one or two far sinks behind a BUFx12
in most of them) and routed 3 again, inserted 1,096 buffers on 1,126 nets
for slew and the 80 um bound, and took 1,416 hold buffers, most of them on
the 1,548 torus inputs under the 40 ps margin; the repair stopped short of
the margin (RSZ-0064) with rx5's header inputs still 50.1 ps short of it.
5,315 nets changed, and the route went from 38,900 violations after its
first iteration to 5 after its 27th (about 2 minutes an iteration by
then, 9 at first; 109 minutes for the stage)::

                        E21 (round 2)       E25 (round 3)
  setup                 -27.2 ps            -52.4 ps
  TNS                   -0.08 ns            -9.23 ns
  hold SS / FF          +15.9 / -0.1 ps     -2.5 / -25.2 ps
  router violations     0                   5

The worst setup endpoints are the torus input registers
(``rx4.pin_flit[180]_reg`` -52.4 ps, then rx3, rx5 and rx0): the hold
delay that the margin put on their inputs is taken from a window that the
constraints already make narrow. A torus input may arrive from 0 to
600 ps after the reference register's clock, so its path inside must take
between the hold need at FF and 370 ps at SS, and a delay cell gives about
2.5 times at SS what it gives at FF: in E25, rx5_data[45] crosses three
HB4 cells and two buffers to its register. The worst hold miss is a
shift path between two skid entries (``depart.g_skid[1].spare_entry``),
whose capturing register now stands 114 ps later at FF than the launching
one; this round split that skid's clock net, and the path was not traced
further.

Make's check after the stage failed it as well: the padding step had
named 38 changed cells that ``get_cells`` could not find (STA-0349), since
handed a list it escapes the brackets of a name such as
``rx5.header\[8\]_reg`` once more. Those cells were legalized without
padding. The step now looks up each name on its own and fails if one is
missing (1fccc74). The database was kept outside the build folder and not
signed off, and the exchange ends with its second round (E21, W19).

Hold at the hierarchy's edges, so far:

1. The top repairs it (R33): 1,676 buffers in the 4.32 um strip between
   the exchange and the east edge, whose nets then went round the
   exchange (-3,727 ps).
2. The partitions repair their inputs against a 40 ps margin (E24, E25):
   the slice's 204 channel inputs took 32 buffers and met setup; the
   exchange's torus inputs lost their setup (E25).

What is left for the exchange is its budget: a wider window for the torus
inputs (their minimum delay, or the split of the 550 ps between the top
and the partition), or the registers' clocks placed within the window at
both corners.

The top on E24 and E21 (P30 to R34)
===================================

Make built the top at 1fccc74 on the slice's E24 and the exchange's E21
views, from its scan netlist on::

  P30  placement         +5.2 ps
  C28  tree              -24.0 ps, hold +1.2 / -49.6 ps
  T11  trunk             -6.6 ps, hold +4.6 / -22.8 ps (the top's cell lists,
                         celllist.g_list[0].cursor_q into entry_cursor_q)
  R34  global route      before repair: -373.2 ps, TNS -12.7 ns,
                         hold -170.2 / -197.4 ps, no overflow

R34's global route needed extra iterations to clear its overflow, and
after it some of the top's own registers were clocked far later than
the trunk had balanced them: ``csr.node_y[2]_reg`` at 918 ps of clock
latency at SS, where the trunk stage had put every partition's mean
register arrival and the top's register mean at 764 to 782 ps. The worst setup path runs
from ``csr.halo[21]_reg`` (920 ps) into slice 3's pin over a BUFx16f
whose wire took 467 ps. The hold repair found 2,366 endpoints short and
was stopped while it ran, so its figures and the cause of the late clock
(the routed clock nets of the top's own tree, against the trunk stage's
estimate) were not read further. The top's last finished layout stays
E19.

``amu_placed_p30.png`` is P30's placement, drawn from its database by the
flow's picture script after the run was stopped; the top was not routed
in this pass.
