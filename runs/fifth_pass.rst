=====================================================
Fifth pass: every level to GDS and whole sign-off
=====================================================

This pass took the exchange through its hold ECO and every level to GDS,
and ran ``signoff run`` whole on all three levels in both modes. Figures
are at SS with the 5% derates and 30 ps setup uncertainty, hold at SS and
FF with 8 ps, from each stage's own report unless a sign-off run is named.
Runs are named as in ``index.rst``.

The exchange's ECO route (E5)
=============================

The ECO of the last pass changed 8,661 of the exchange's 64,720 nets
(558 slew buffers, 225 hold buffers, 503 delay cells on scan inputs, and
the legalizer's moves), gave the changed nets new guides by an incremental
global route, removed every signal wire and routed the whole level again
along the guides. The detailed router stood at 37,672, 17,833, 17,962 and
11,999 violations after four iterations (75 minutes), where the first
route of the same level along fresh guides (D3) had fallen from 23,051 to
4,685 and 159.

A fresh global route of every net in its place (ECO_REROUTE=fresh, set in
``flow/flow.mk`` for the exchange only) first routed only 1,527 nets::

  [INFO GRT-0014] Routed nets: 1527
  Total          1813241         97733            5.39%             4 /  6 / 161

The global router leaves a net that still has wires as it is, so the
changed nets that kept their old wires kept their old guides too, and
only the new nets were routed. The stage now removes the wires before the
fresh global route (ddf4c6e). Run again, it routed all 64,720 nets with no
overflow (46% to 49% of M2 to M4), and the detailed route fell from 22,591
to 4,540, 3,784, 174, 15, 1, 1 and 0 violations. The stage took 82
minutes at 8 threads, the detailed route about 55 of them. Its final
layout is ``amu_exchange_routed.png``.

The finishing stage then read setup -237.2 ps at SS (TNS -20.99 ns) and
hold -19.4 ps at SS and -23.2 ps at FF, against -199.5 ps and -6.7 /
-21.4 ps on D3's routes before the repair. The worst setup path is R18's:
the node coordinates (``node_y``, 350 ps of outside delay after the
register mean of 445 ps) through the header parity's XNOR chain to the
write data of queue 5, whose clock arrives at 266 ps, 179 ps before the
mean.

The hold misses are on scan inputs between the departure issue and skid
registers. The fresh global route took the clock nets' wires too, and the
tree's arrivals moved. With the flow's own
extraction, read in one session for each database::

  FF clock arrival (ps)                       D3      E5
  depart.g_issue[0].issue_entry[171]_reg   235.3   217.6
  depart.g_skid[1].spare_entry[4]_reg      248.0   258.2
  tx3.spare_flit[210]_reg                  253.2   228.0
  tx3_data[1]_reg                          276.6   271.8
  hold slack into spare_entry[4]_reg/SI     +7.7   -23.9

The hold repair and the scan-input delay cells were sized on D3's clock
arrivals, so the paths that the new clock routes skewed by 20 to 30 ps
fail again.

The slice's and the top's ECO stages ran again, since their script
changed; they take the incremental path as before, and their figures and
router counts came out the same as E3's and E4's.

A second try kept the wires of every clock net whose pins the ECO left
alone (1,263 of them) through the fresh global route, so that the tree
stayed as D3 routed it. The global router took them as routed, but the
detailed router's first iteration stood at 146,389 violations at 90% of
its work (22,591 at its end with every wire removed), and the run was
stopped. It ran outside make on a copy of the stage script, and none of
it is in the flow. Repairing the hold on the ECO's own routes is the next
approach: a second hold round after the detailed route, with delay cells
placed in free sites and only their nets routed.

Whole sign-off runs (W6, W7, W8)
================================

Each level had a whole ``signoff run --record`` in both modes, at SS, TT
and FF, on its final layout: the exchange's E5 (W6), the slice's layout
of E3 (W7, the ECO stage's rerun gave the same database figures), and
the top's of E4 with both partitions' GDS merged (W8).

The exchange (W6, ddf4c6e's flow) came to SIGNOFF FAIL with slack, clocks
and electrical open. Each failed check failed only on a stale pending row
(below), so every other check passed (DRC on 70 of its 350 windows, LVS by
the pin trace, routing, IR 0.37%, equivalence, gate-level simulation)::

  fail setup/func/SS: -0.22344 ns, node_y[2] to tx5.queue.ram/wd_in[63]; 28 of 28466 endpoints miss
  fail output_setup/func/SS: -0.117 ns, arr3_data[30]_reg/QN to arr3_data[30]; 416 of 2811 endpoints miss
  fail hold/func/FF: -0.023859 ns, depart.g_issue[0].issue_entry[171]_reg/QN to depart.g_skid[1].spare_entry[4]_reg/SI; 552 of 28466 endpoints miss
  fail port_skew/func/SS/clk_core: 0.095411 ns (at most 0.05), arr3_data[39]_reg/CLK at 0.4997, mean 0.4043
  fail slew/func/TT: 141.13 ps (at most 60), dep0_ready_reg/CLK; 4 of 13483 pins over
  fail slew/func/SS: 43 pins over; worst _40096_/A2 0.396 ns (at most 0.32)

The arrival data output registers are clocked up to 95 ps after the
register mean at SS, which both fails the port skew and takes the outputs'
150 ps after the mean. The exchange's stale pending rows (written before
it had a final database) made their checks fail with "nothing fails under
the pending row"; they were removed after the run.

The slice (W7) repeated W5 exactly: SIGNOFF OPEN, 25 checks passing, setup
-55.8 ps at SS and 46 slew pins on the one BUFx24 net.

The top (W8) merged both partitions' GDS (the exchange's of E5, the
slice's of E3). Its structure check listed ten unread inputs, which the
register map explains (word addresses, no writable field above bit 23):
they are allowed with that reason. The run's misses:

- Slack: setup -218.3 ps at SS, the exchange's arrival outputs into the
  steering and the arrival data registers (948 of 13,898 endpoints), as
  E4 read it. Hold -44.3 ps at FF on 2,313 endpoints and -21.3 ps at SS,
  the top's inputs that run straight into partition pins (rx4_data into
  the exchange, sc0_req_data into slice 0): the partitions' views put their
  registers' clocks after the top's register mean, and those nets have no
  row to hold a delay cell. In shift mode the reset-gated transfer outputs
  missed by 1.9 ns (below).
- Electrical: one pin over the slew limit at SS (arr_data[333]_reg/D,
  429 ps), nine at FF.
- Crossings: its entries named registers by their RTL names, and the
  slices' constant departure bits, which their views give no arc, reach
  the exchange as asynchronous inputs (below).
- Constrained: the same 24 exchange inputs are unconstrained endpoints.
- IR: 9.3% on VDD and 8.9% on VSS against 2%, with the exchange's power
  left out (below).
- LVS: 7 shorts, each between a top-level net and the inside of a slice
  (``scan_in[27]`` into slice 0, ``scan_out[18]`` into slice 1, and nets
  at the slices' departure pins). The slices' abstracts come from their
  clock-tree databases, whose occupied area on M1 to M5 stops 1.057 um
  inside the die's south and north edges, so the top routed its wires in
  those strips over the slices' own routes. The views must come from the
  routed partitions, or block each routing layer over the whole die, and
  the top must be routed again on them.

W8 came to SIGNOFF FAIL with 22 checks passing, among them routing, DRC
(219 of its 1,092 windows; 104,709 markers lie in 19 rules that stock
blocks break too, which it does not judge), equivalence, the RTL check,
gate-level simulation, power (136.8 mW without the exchange) and clocks.
Its levels check is open: the slice's run is OPEN, and W8 started before
W6 had written the exchange's verdict.

Fixes after W8
==============

The register-port crossings now name the layout's registers by instance
(``regport.request_q_reg``; synthesis names ``core_ack_q`` after the
synchronizer input it drives, ``regport.ack_sync.d_reg``), and the
slices' six constant departure bits are listed as a static crossing with
their reason. ``signoff run --only crossings`` on the same layout passes 7
of 7, where W8 passed 3 of 6.

The same constant bits are stated by case analysis at the exchange's inputs
in a small sign-off constraint file of the top (``amu_constants.sdc``,
both modes); the flow does not read it.

In shift mode the top's SDC bounded every path from the reset pins to one
core period, as in functional mode, against the tester's 2.5 ns output
budget on the reset-gated outputs (-1.9 ns at SS). The tester holds both
resets released while it shifts, so the shift SDC now holds them at 1.
``signoff run --only slack`` after the change finds no shift output miss;
the other misses are W8's.

The drop analysis fed each bump at one 1.6 um point of the M9 strap under
its centre. ``flow/power_sources.tcl`` now gives a point every 4 um along
the strap under the whole 16 um pad. W8 started before W6 had ended, so it
counted the exchange at 0 mW; the run of ``--only ir`` after the change
counted the exchange's 53.5 mW from W6 as well::

  one point a bump, exchange 0 mW (W8)      VDD 9.26%   VSS 8.86%
  points along the pad, exchange 53.5 mW    VDD 4.13%   VSS 4.10%

Both exceed the top's 2%. The worst drop sits at the slices' supply
pins (slice 1 at 67.7, 155.5 um), and the top's own cells lose 4.4% on
average; the M8 and M9 mesh and its vias to the slices' M5 straps are the
next to widen.

Flat timing and the own checks (F1)
===================================

``make flat-timing`` read the three levels' sign-off netlists and
parasitics of W6 to W8 (41,844 clock sinks, 24 SRAMs, every endpoint
timed)::

  SS  setup -426.3 ps (1,032 endpoints), hold -27.4 ps (336)
      insertion 779.5 ps at exchange/arr3_data[39]_reg/CLK, skew 229.7 ps
  FF  hold -25.5 ps (1,335), insertion 513.4 ps, skew 175.8 ps
  TT  insertion 601.2 ps, skew 181.0 ps

The worst setup paths are scan inputs: ``scan_in[33]`` reaches the
exchange's scan input over a 439 ps unbuffered wire (92 fF) and is timed
here in functional mode, where the partitions' slow views leave their SI
checks out. The worst path between registers is the exchange's
``arr4_valid_reg`` into the top's ``arr_data[138]_reg`` at -248.0 ps. The
skew runs from the top's list register files, clocked early, to the
exchange's arrival data registers, clocked late.

``make utilization`` on the final databases: the slice's core is 61.7%
full (54.7% without the repair buffers) and the exchange's 60.9% (52.8%),
against 54% and 52% within 3 points, so it fails; the 12 plain channels
are at most 8.64 um wide and pass. ``make vt-share`` passes: 14 SLVT cells
(the trunk) of 193,668. ``make scan-sim-amu_exchange`` passes on the
exchange's final netlist: 14 chains of 951 to 964 flip-flops.

The top on the finished partitions' views (P16)
===============================================

With the views written from the finished partitions (06cd1ae), the
slice's mean clock arrival behind its pin reads 301.5 ps at SS and the
exchange's 370.9 ps. The top ran again from its scan swap. Its placement
stage ends at +1.5 ps at SS with no failing endpoint (P15 on the
clock-tree views: -33.7 ps), the worst path being the core reset into the
gated ``sc3_rsp_valid`` output; ``runs/amu_placed.png`` is P16's
placement. Its tree (C13) ends at -6.2 ps, hold +4.5 ps at SS and -3.5 ps
at FF (C12: -48.2 ps). The trunk (T8) balanced the partitions' and the
top's mean register arrivals to 686 to 701 ps at SS, the target set by
slice 3 at 690.4 ps, so the flat insertion limit of 590 ps stays out of
reach with this trunk::

  before balancing   slice 0 449.5, slice 1 526.5, exchange 649.4,
                     slice 2 616.8, slice 3 690.4, top 495.1 ps
  after balancing    695.3, 696.5, 685.8, 690.0, 687.7, top 701.4 ps

After its repair setup is -95.2 ps (TNS -30.65 ns) and hold -3.5 ps at SS
and -57.1 ps at FF, as T7 read on the old views (-85.0 ps, -55.7 ps at
FF). The global route was not started before this landing.
