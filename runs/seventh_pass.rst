=====================================================
Seventh pass: the slice and the exchange built again
=====================================================

This pass built the slice and the exchange again by make from a clean
build folder at 1854eb7, the slice without the tree builder's gate
balance (a608ee6) and the exchange with it, and ran the slice's whole
sign-off (W11). Figures are at SS with the 5% derates and 30 ps setup
uncertainty, hold at SS and FF with 8 ps, from each stage's own report
unless a sign-off run is named. Runs are named as in ``index.rst``.

The same commit's ``make ci`` on a clean clone, with an empty HOME, passed
all eight of its steps in 14 minutes.

The slice (P20 to E8, W11)
==========================

Each stage's own closing lines, at 8 threads::

  place         worst slack max -21.7; worst hold slack ss 28.0, ff 9.5
  cts           worst setup slack ss -16.6 (TNS -157.3 ps); hold ss -3.4, ff -10.2
  global_route  global route overflow 0; setup -30.3 (TNS -507.1 ps); hold ss 1.3, ff -5.8
  detail_route  router violations 0 (32 minutes)
  eco           router violations 0 (60 minutes, 51 of them in its detailed route); setup -29.2 (TNS -821.3 ps); hold ss 11.7, ff -3.3

Without the gate balance the tree came out 19 ps better than C15 (-35.8
ps) and close to C7 (-2.7 ps at 74f88da, before the ECO's setup repair
and the wider M5 straps). The ECO stage read -173.1 ps on its first
extraction of the routed database (``alloc.summary_q[15]_reg/D``; the
global route's estimate had -30.3 ps), repaired 1,125 endpoints to -16.0
ps against its 30 ps margin (RSZ-0062: not all repaired), inserted 166
functional and 449 shift hold buffers, and ended at -29.2 ps after its
new routes.

The whole sign-off of E8's layout, with ``--record`` (W11)::

  OPEN  slack        32 of 36 items passed, 111 s
        fail setup/func/SS: -0.030469 ns (at least 0), sc_req_valid to chan_idle_reg/D; 13 of 12195 endpoints miss, by 0.0591 ns in all
        fail output_setup/func/SS: -0.017432 ns (at least 0), dep_port[2]_reg/QN to dep_port[2]; 46 of 481 endpoints miss, by 0.2208 ns in all
        fail hold/func/FF: -0.003315 ns (at least 0), fifo.entry_q[805]_reg/QN to fifo.entry_q[1041]_reg/SI; 11 of 12195 endpoints miss, by 0.01125 ns in all
        fail hold/shift/FF: -0.003315 ns (at least 0), fifo.entry_q[805]_reg/QN to fifo.entry_q[1041]_reg/SI; 11 of 12195 endpoints miss, by 0.01125 ns in all
  FAIL  clocks       9 of 10 items passed, 428 s
        fail port_skew/func/SS/clk_core: 0.055315 ns (at most 0.05), port.request_write_q_reg/CLK at 0.2992, mean 0.3546; 24 of 1572 port registers over
  PASS  electrical   13 of 13 items passed, 109 s
  PASS  lvs          7 of 7 items passed, 168 s
  PASS  drc          3 of 3 items passed, 775 s
  PASS  ir           2 of 2 items passed, 701 s
  PASS  mutants      2 of 2 items passed, 862 s
  SIGNOFF FAIL amu_slice (not signed off): 25 passed; failed: clocks; open: slack; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

(lines shortened to the failing items and a few passing checks; the
run's log holds all 33.)

What the reports show:

- Setup -30.5 ps: ``sc_req_valid`` (slot channel input, 500 ps of input
  delay counted from the departure registers' clock) through eight
  cells of the channel's idle logic into ``chan_idle_reg``. The last
  BUFx10 drives 32.8 fF of wire and the register's D pin sees 69 ps of
  wire delay: the register stands far from the logic that feeds it.
- Outputs -17.4 ps: ``dep_port[2]_reg`` is clocked 27 ps after
  ``dep_data[47]_reg``, the pin from which the output budgets count, on
  another leaf of the same clock gate; clock to output is 110 ps against
  the 150 ps budget less 30 ps of uncertainty.
- Hold -3.3 ps at FF on 11 scan inputs inside the FIFO: the ECO's shift
  hold margin of 3 ps, eaten by the ECO's new routes.
- Port skew 55.3 ps against 50: the register port's request registers
  are clocked 55 ps before the port registers' mean (24 of 1,572). They
  hang on the free registers' tree (``clkbuf_leaf_14_clk_regs``, 280.5 ps
  at SS without derates in a report read on E8's database and SPEF after
  W11), while most port registers stand behind clock gates, whose
  branches the tree builder leaves later without the balance. With
  the gate balance (W10) the port skew passed and the outputs missed by
  40.5 ps; without it, in W9 on E6's layout, both passed.

Against W9 and W10:

=========  ==========  ==========  ==========  ===========
Slice      W9 (E6)     W10 (E7)    W11 (E8)    limit
=========  ==========  ==========  ==========  ===========
setup      -17.3 ps    passes      -30.5 ps    0
outputs    passes      -40.5 ps    -17.4 ps    0
hold       -0.2 ps     -8.0 ps     -3.3 ps     0
port skew  passes      passes      55.3 ps     50 ps
slew pins  0           0           0           0
=========  ==========  ==========  ==========  ===========

Not done in this pass: a second ECO round on E8 (setup on the input path,
a hold margin above 3 ps, and the request registers' clock), which the
next pass owes.

The exchange (P21 to R24)
=========================

Built by make with the gate balance, at 8 threads::

  place         worst slack max -32.6; worst hold slack ss 27.9, ff 9.1
  cts           setup -67.2 (TNS -4,215.3 ps); hold ss -1.6, ff -7.9
  global_route  global route overflow 0; setup -89.0 (TNS -8,109.3 ps); hold ss -31.7, ff -50.4

P21 repeats P18's figure; C17 differs from C14 (-65.4 ps, hold -1.6 /
-10.0 ps) at the same flow for this level, so the runs did not repeat
exactly across the two machines. The global route's hold repair of the
shift paths ran for an hour and stopped with RSZ-0066 (unable to repair
all hold violations) at -50.4 ps, on the scan inputs of
``depart.g_skid[1].head_entry``, whose clock gate the balance moved up
the tree. R22 had ended at 0.0 / -12.9 ps. The exchange's detailed route
was running when this pass landed; its ECO stage and whole sign-off were
not reached.

Not run in this pass: the top (its views need the finished partitions),
the exchange's and the top's whole sign-off, flat timing, flat clock,
utilization, the SLVT share and the scan shift simulation.
