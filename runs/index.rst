====
Runs
====

Every run that decided something, newest last. Placement runs are at the SS
corner with ideal clocks and estimated wires, so hold, overflow and DRC figures
appear only once a level is routed. A dash is a figure the run does not give.

=====  ==========  ==============  ===============  ========  =========  =============  ========  =====  ==============  ======================
Run    Commit      Level           Stage reached    WNS (ps)  TNS (ns)   Hold (ps)      Overflow  DRC    Area (um2)      Record
=====  ==========  ==============  ===============  ========  =========  =============  ========  =====  ==============  ======================
S1     70c9e9b     all             synthesis        -         -          -              -         -      see record      first_synthesis.rst
P1     f527639     amu_slice       placement        -269      -64.8      -              -         -      11,537 core     placement.rst
P1     f527639     amu_exchange    placement        -233      -56.2      -              -         -      32,398 core     placement.rst
P1     f527639     amu             placement        -423      -10.9      -              -         -      107,495 die     placement.rst
P2     9528511     amu_slice       placement        -15.5     -0.05      -              -         -      11,537 core     placement.rst
P3     9dc4e76     amu_slice       placement        -22.8     -0.10      +9.5 FF        -         -      11,742 core     placement.rst
P3     9dc4e76     amu_exchange    placement        -76.0     -13.3      +9.0 FF        -         -      32,846 core     placement.rst
P3     a834ea0     amu             placement        -58.0     -1.48      +10.0 FF       -         -      107,495 die     placement.rst
P4     2b36c2b     amu             placement        -58.0     -2.89      +10.2 FF       -         -      107,495 die     placement.rst
P5     2b36c2b     amu_exchange    placement        -68.6     -32.2      +9.3 FF        -         -      32,846 core     placement.rst
B1     aba705a     amu             bench            -         -          -              -         -      -               bench_and_mutants.rst
B2     c32ef2c     amu             bench, mutants   -         -          -              -         -      -               bench_and_mutants.rst
=====  ==========  ==============  ===============  ========  =========  =============  ========  =====  ==============  ======================

The area column gives the core of a partition (its die here) and the die of the
top. P5 was a trial of the flow that was not kept. The top's placement stage in
P3 and every top stage in P4 ran outside make, with the same scripts and
partition views, because a changed flow setup file would have made make rebuild
both partitions first.
