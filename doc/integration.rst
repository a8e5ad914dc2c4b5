==============================
Lamballe-AMU integration notes
==============================

Lamballe-AMU is a hard macro of the node ASIC, one per node, placed beside the
torus router with its east edge facing the router ports and its west edge
facing the integration engine. It ships in two revisions built from the same
RTL. Revision A is first silicon. Revision B tightens the torus port budget
and moves slot channel 3 to the north edge, and it is otherwise the same
block. The ports and registers are specified in Lamballe-AMU interface.

Outline and pins
================

The outline is 259.2 x 414.72 um (width by height), derived in Lamballe-AMU
plan, Floorplan, and the same in both revisions. A 51.84 um square at the
south-east corner is kept free on all layers for the chip's process monitor.
Signals use M1 to M7, and M8 and M9 carry only the supply mesh.

======  ===================================================================  ==========
Edge    Pins                                                                 Layers
======  ===================================================================  ==========
East    torus ports 0 (north) to 5 (just above the keep-out), 49.5 um each   M4, M6
West    slot channel k level with slice k, channel 0 at the south            M4, M6
North   slot channel 3 in revision B, free in revision A                     M5, M7
South   register port, clocks, resets, ``step_start``, ``step_done``, scan   M5, M7
======  ===================================================================  ==========

Each revision has its own pin order file. In revision B only channel 3's pins
move, and every other pin stays where it is in revision A. On the north edge
they follow slice 3's own channel pins, so that the wires in the block never
cross: the pin whose slice pin stands highest is the westmost. They start at
x = 5.472 um and take M5 and M7 in turn, each layer at a 0.384 um pitch, which
puts the 430 pins between x = 5.472 and 87.84 um.

Clocks and resets
=================

============  ===========================  ================================  ===================
Clock         ``func``                     ``shift``                         Uncertainty
============  ===========================  ================================  ===================
``clk_core``  1.0 GHz, the torus flit      100 MHz                           setup 30 ps,
              clock                                                          hold 8 ps
``clk_reg``   200 MHz, asynchronous to     100 MHz                           setup 30 ps,
              ``clk_core``                                                   hold 8 ps
============  ===========================  ================================  ===================

The specification limits the block's clock insertion delay to 590 ps and its
skew to 100 ps, and the port budgets below rest on that tree. The built tree
does not meet the insertion limit yet; the README gives the measured figures.
The tree is frozen for revision B, so both revisions present the same clock
arrival.

``rst_core_n`` and ``rst_reg_n`` are active low and may be asserted at any
time. A reset pulse of any width, with or without clock edges inside it, takes
effect. The unit synchronizes their release in its own domain, so no timing
relation to the clocks is needed, but the clock must run for at least 5
cycles after the release. The core is out of reset at most 5 cycles after
``rst_core_n`` rises. While a reset is low, the handshake outputs of its
domain are held low without a clock.

Port timing
===========

Budgets count from the mean clock arrival at the port registers. The budget
left inside the block is the period minus the external delay and the 30 ps
setup uncertainty. Hold is checked with an external delay of 0. Inputs are
timed with a ``BUFx4_ASAP7_75t_L`` driver and outputs into 5 fF.

==========================================  ===================  ======================
Ports                                       External delay       Inside the block
==========================================  ===================  ======================
torus ``tx*``, ``rx*``, revision A          450 ps               520 ps
torus ``tx*``, ``rx*``, revision B          550 ps               420 ps
slot channels ``sc*``                       400 ps               570 ps
``step_start``, ``step_done``               450 ps               520 ps
register port ``reg_*``                     2.25 ns              2.72 ns
scan ports in ``shift``                     25% of 10 ns         7.47 ns
==========================================  ===================  ======================

The torus paths are designed for the revision-B budget in both revisions.
Every port is registered in the partition that uses it, so these budgets cover
only the pin, the buffered wire and one flip-flop.

Torus router
============

Each of the six ports carries one 256-bit flit per cycle each way with credit
flow control. The router sends on ``rxN_*`` only while it holds a credit, and
the unit gives 5 credits per port, which covers a router credit loop of about
7 cycles at two thirds of a flit per cycle. The router may give up to 31
credits per port on ``txN_credit``.

The router's ports toward the unit must share ``rst_core_n``. Both ends clear
their credits in reset, and each end gives its credits no earlier than 8
cycles after the release. The unit gives its 5 pulses per port in consecutive
cycles, the first 8 to 12 cycles after the release.

What the unit relies on
=======================

- The router delivers the flits from one source to one destination in the
  order they were sent, including edge and corner atoms that it carries on.
- No neighbor starts its next migration before this node's ``step_done``,
  because its integration needs this node's export, which waits on
  ``step_done``.
- Every node starts with the same ``STEP``, and software writes ``NODE``,
  ``HALO`` and ``STEP`` only while the unit is idle or done.
- Software sets ``TIMEOUT`` to a nonzero value. Two full boxes that exchange
  atoms can deadlock, and the drain timeout is the only recovery (Lamballe-AMU
  plan, Known deadlock between full boxes). After a step that ended by timeout
  or ``FORCE_END``, software reads ``ERRORS`` and the counters and decides
  whether to go on or reset the machine.
- A core reset of one node leaves its neighbors in drain until their timeouts
  flag it, and the machine recovers with a machine reset.
- The register master is reset with ``rst_reg_n``, and it holds address and
  data for two core cycles after it asserts ``rst_reg_n`` during an access.
- ``step_start`` is not raised within 4 cycles of the release of
  ``rst_core_n``.

Test
====

The block has full scan with 45 chains, each with its own ``scan_in[i]`` and
``scan_out[i]`` on the south edge: six per slice (bits 0 to 23), fourteen for
the exchange (24 to 37), six for the top's core logic (38 to 43) and one for
the register port (44). No chain mixes the two clock domains. In ``shift`` both
clocks run at 100 MHz, ``scan_en`` and ``test_mode`` are 1, and both resets
are held high. In ``func`` ``scan_en`` and ``test_mode`` are 0. Every chain
holds fewer than 1,000 flip-flops, and the longest set the shift time. The reset
synchronizers are not scanned.

Power
=====

The block has one supply pair, VDD and VSS. The top's M8 and M9 mesh is fed at
the chip's bump points, which the sign-off configuration lists as the supply
sources. Static IR drop is held to 3% of the supply per rail, shared as 2% in
the top (14 mV at 0.7 V) and 1% in each partition (7 mV), since the drops add.
The SRAMs are taken at 5 mW per 64x256 and 3 mW per other SRAM, 84 mW for the
24 macros. The logic power comes from the sustained workload run, which also
gives the switching activity for the power analysis.

Hand-off
========

Each revision is handed off with the same set of views, which ``make
handoff`` builds from the routed databases into ``build/handoff/A`` and
``build/handoff/B``, for the top and each partition:

- GDS (``amu.gds``, ``amu_slice.gds``, ``amu_exchange.gds``),
- the Verilog netlist,
- a LEF abstract,
- Liberty timing views at SS, TT and FF, each written in a session of its own,
- SPEF at SS, TT and FF (the kit has one extraction model, so the three files
  hold the same parasitics),
- SDC for ``func`` and ``shift``, with the port budgets' reference pins
  resolved as sign-off reads them,
- the pin order of every edge (``amu_pins.txt``: edge, order, pin, layer and
  centre).

Revision B changes only the top, so its partition views are revision A's.

Revision B is a script on the routed revision-A database and keeps its clock
tree, macros, outline and partition pins. The README of the repository gives
the sign-off state of each revision.
