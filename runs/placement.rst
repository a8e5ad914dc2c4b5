=================================
Placement at 1.0 GHz, first trial
=================================

Every level was taken from RTL through global placement, scan stitching,
legalization and timing repair at the SS corner with the 5% derates and the
30 ps setup uncertainty, ideal clocks and estimated wires
(``make place``). The goal for this trial was a worst setup slack no worse than
-50 ps at every level.

First run
=========

The first run placed the RTL of commit 70c9e9b with the flow of f527639 and the
partition budgets of ebb3a36 (600 ps outside delay on every boundary port).

==============  ====================  ===========  ========  =================
Level           Die (um)              Utilization  WNS (ps)  TNS (ns)
==============  ====================  ===========  ========  =================
amu_slice       121.392 x 95.040      56.8%        -269      -64.8
amu_exchange    93.744 x 345.600      55.1%        -233      -56.2
amu             259.200 x 414.720                  -423      -10.9
==============  ====================  ===========  ========  =================

The reports (``build/<level>/reports/place_paths.txt``) showed one cause per
level.

- Slice: ``dep_ready`` to ``alloc.group_depart[15]_reg``, 15 levels of logic
  behind a 600 ps input delay. The allocator must see the exchange's ready in
  the cycle it frees a slot, so the path cannot be cut. The equal split of the
  boundary budget left it 370 ps, while the launching side, a flip-flop at the
  pin, needs only about 100 ps.
- Exchange: the ``step`` input fed the receive checks straight from the pin
  (-167 ps), and a scan chain ended far from its ``scan_out`` pin (-233 ps).
- Top: ``rst_core_n`` from the south edge to the reset gates of the torus
  outputs at the north-east (-423 ps), and ``scan_in`` to slice 3's chains
  (-346 ps), which the flow timed because it reads the functional SDC without
  holding ``scan_en``.

Fixes
=====

- 9528511: boundary budgets split by side, 350 ps outside on inputs and
  850 ps on outputs, derived in the partition SDCs. The slice went from
  -269 ps to -15.5 ps with nothing else changed.
- 236df17: the exchange registers ``step`` once before the checks.
- 9dc4e76: chains are stitched from the flops nearest their ports, setup is
  repaired with ``scan_en`` and ``test_mode`` held at 0 as sign-off holds them
  in ``func`` (hold with them free), and the top's reset gates stand at their
  pins with the reset net buffered.

Second run
==========

At commit 9dc4e76, with 44 scan chains and the slot-read mask port:

==============  ======  ====================  ===========  ========  ========  =============
Level           Cells   Die (um)              Utilization  WNS (ps)  TNS (ps)  Hold FF/SS
==============  ======  ====================  ===========  ========  ========  =============
amu_slice       22,133  123.552 x 95.040      56.8%        -22.8     -102      +9.5 / +27.0
amu_exchange    40,605  95.040 x 345.600      55.9%        -76.0     -13,314   +9.0 / +27.7
==============  ======  ====================  ===========  ========  ========  =============

Cells are after synthesis; utilization counts cells, taps and macros over the
core after placement, against targets of 54% and 52% at the floorplan.

The slice is within the goal. Its bounding paths are still ``dep_ready`` into
the allocator (-22.8 ps) and ``scan_done_reg`` to its pin (-19.7 ps).

The exchange misses it on its arrival outputs to the steering::

  arr4_data[81]_reg/QN (SDFHx1_ASAP7_75t_L)      59.1   59.1 v
  _42233_/Y (INVx1_ASAP7_75t_L)                   67.5  126.6 ^
  output3335/Y (BUFx3_ASAP7_75t_L)                63.3  189.8 ^
  arr4_data[81] (out)                              6.2  196.0 ^
  output external delay                         -850.0  120.0
  slack (VIOLATED)                                       -76.0

The head registers stand about 50 um from the west pins and drive the wire
through a single INVx1, since the scan flip-flop has only an inverted output.
The next step is to place each boundary output flip-flop beside its pin and
size its inverter; the 850 ps output budget also assumed 100 ps for a
flip-flop and a buffer, which an SDFH flip-flop and its inverter only just
meet. A second full setup pass after legalization reached -55 ps but took 8.5
minutes and was not kept.

The top's second run stalled for 15 minutes in setup repair over all 163
failing endpoints and was stopped. The third run repaired the worst slack only,
as the partitions do (804f141). Its placement stage stopped once more in the
report after repair, because the top has two clock groups and the hold report
took one path (fixed in a834ea0), and that stage then ran again outside make
on the same inputs. With the partitions' placed views:

==============  ====================  ========  ========  =============
Level           Die (um)              WNS (ps)  TNS (ns)  Hold SS/FF
==============  ====================  ========  ========  =============
amu             259.200 x 414.720     -58.0     -1.48     +30.3 / +10.0
==============  ====================  ========  ========  =============

The reset paths that bounded the first run now meet their 450 ps pin-to-pin
bound, with 7.8 ps to spare at ``tx0_valid``. The worst path runs from the
cell-list builder's copy of the phase through its fan-out across the top
column into the table arbiter's round-robin subtraction and on to
``table_cell_q``, 24 cells and two long wires of about 100 ps each.

The arbiter's busy flag was then registered beside it (2b36c2b) and the top
ran again from synthesis, outside make, on the same partition views (P4). That path
left the list, but the worst slack stayed at -58.0 ps, now from the register
port's access address into the CSR counters' clear, and TNS grew to -2.89 ns.
``rst_core_n`` to ``step_done`` misses its pin-to-pin bound by 29.8 ps and the
``tx0_valid`` and ``rx0_credit`` gates by 3.2 ps. The top's placement
spreads its own logic along the 35 um column, so paths that start at one end
of the column and end at the other carry two or three long wires. Placing the
top's units in regions along the column by their partners is the next step.

Exchange outputs, a trial not kept
==================================

Run P5 tried to meet the exchange's output budget by moving each boundary
output's flip-flop, its inverter and the port buffer to the nearest point of
the die clear of the queues before detailed placement, with any other loads of
the chain moved behind a new buffer. All 1,249 chains were found and moved,
and legalization stayed clean, but timing got worse:

==============  ========  =========  =========================
Run             WNS (ps)  TNS (ns)   Failing boundary outputs
==============  ========  =========  =========================
P3 (kept)       -76.0     -13.3
P5 (not kept)   -68.6     -32.2      1,235
==============  ========  =========  =========================

Before legalization the setup repair had reached -29.4 ps and -0.06 ns, and
legalization undid it. Every point of a 46.8 um queue is within 23.4 um of a
gap between queues, so the nearest-point rule sent almost every chain into the
five 12.5 um gaps, and legalizing those crowded gaps spread the cells apart
(1.7 um average displacement against 0.5, 45.7 um at worst). Upsizing the moved
flip-flops to x2 or x3 also made the outputs worse. P3 loses ground in
legalization too, from -55 ps to -76 ps. The next attempt puts each chain on the
queues' east side at its pin's height, snapped to free row sites, and legalizes
before the setup repair.

Not checked in this trial: clock trees, routing, hold at the top, SLVT (held in
dont-use, so the Vt mix is all LVT), and the M8/M9 mesh.
