=====================================
First synthesis and the arrival depth
=====================================

The first synthesis of every level ran at commit 70c9e9b with
``ARRIVAL_DEPTH`` = 8, and the slice again at 7672909 with the depth set to 6.
Counts are Yosys's after mapping to ASAP7 LVT cells
(``build/<level>/synth_stat.txt``), macros and the partitions' black boxes
included in the top's count.

==============  ===========  ==========  ==========  ======================  =================
Level           Placed       Estimate    Counted     Flip-flops              Cell area (um2)
==============  ===========  ==========  ==========  ======================  =================
amu_slice       4 times      21,000      21,418      5,792 (depth 6)         5,633 with SRAMs
amu_exchange    once         19,000      39,253      13,242                  15,331 with SRAMs
amu (own)       once         12,000      18,480      4,535                   3,270 with regfiles
Total                        115,000     143,405
==============  ===========  ==========  ==========  ======================  =================

The slice lands on its estimate. The exchange is twice its estimate, and the
storage that the plan fixes explains it: the six receive buffers of five
192-bit records (5,760 flip-flops), the two-flit transmit buffers (3,072), the
departure skid buffers (1,736 with their step tags), the receive pin registers
(1,542) and the issue registers (768). The architecture's estimate was made
before the receive buffers were sized. The top carries the steering's holding
registers and the six-to-four crossbar (about 9,500 cells) and the cell-list
cursors (about 6,200).

``ARRIVAL_DEPTH`` is the only size the plan leaves free. With the total over
115,000 it takes the smallest value that keeps four arrivals a cycle. The
workload run measured the steering-to-slice credit loop through
``arrival_rate``:

=================  ==============
ARRIVAL_DEPTH      arrival_rate
=================  ==============
8                  4.000
6                  4.000
5                  3.321
=================  ==============

So the loop is 5 cycles, the depth is 6, and the total stays about 25% over
the planned 115,000 cells. Every level is inside its locked ceiling, which is
twice its estimate. What would bring the exchange down (a single-entry
departure skid, which halves a slice's departure rate, or narrower receive
buffers) changes the plan and was not done.
