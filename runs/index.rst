====
Runs
====

Every run that decided something, newest last. Placement runs are at the SS
corner with ideal clocks and estimated wires, so hold, overflow and DRC figures
appear only once a level is routed. A dash is a figure the run does not give.

=====  ==========  ==============  ===============  ========  =========  =============  ========  ======  ==============  ======================
Run    Commit      Level           Stage reached    WNS (ps)  TNS (ns)   Hold (ps)      Overflow  DRC     Area (um2)      Record
=====  ==========  ==============  ===============  ========  =========  =============  ========  ======  ==============  ======================
S1     70c9e9b     all             synthesis        -         -          -              -         -       see record      first_synthesis.rst
P1     f527639     amu_slice       placement        -269      -64.8      -              -         -       11,537 core     placement.rst
P1     f527639     amu_exchange    placement        -233      -56.2      -              -         -       32,398 core     placement.rst
P1     f527639     amu             placement        -423      -10.9      -              -         -       107,495 die     placement.rst
P2     9528511     amu_slice       placement        -15.5     -0.05      -              -         -       11,537 core     placement.rst
P3     9dc4e76     amu_slice       placement        -22.8     -0.10      +9.5 FF        -         -       11,742 core     placement.rst
P3     9dc4e76     amu_exchange    placement        -76.0     -13.3      +9.0 FF        -         -       32,846 core     placement.rst
P3     a834ea0     amu             placement        -58.0     -1.48      +10.0 FF       -         -       107,495 die     placement.rst
P4     2b36c2b     amu             placement        -58.0     -2.89      +10.2 FF       -         -       107,495 die     placement.rst
P5     2b36c2b     amu_exchange    placement        -68.6     -32.2      +9.3 FF        -         -       32,846 core     placement.rst
B1     aba705a     amu             bench            -         -          -              -         -       -               bench_and_mutants.rst
B2     c32ef2c     amu             bench, mutants   -         -          -              -         -       -               bench_and_mutants.rst
S2     d4e16c1     all             synthesis        -         -          -              -         -       see record      first_full_pass.rst
B3     5aaabe2     amu             bench, coverage  -         -          -              -         -       -               first_full_pass.rst
P6     3051bdd     amu_slice       placement        -21.7     -0.05      -              -         -       11,315 core     first_full_pass.rst
P6     51f6e86     amu_exchange    placement        -141.8    -8.39      -              -         -       31,902 core     first_full_pass.rst
P6     3051bdd     amu             placement        -64.1     -11.2      -              -         -       107,495 die     first_full_pass.rst
C1     3051bdd     amu_slice       clock tree       -20.3     -0.09      -1.5 FF        -         -       11,315 core     first_full_pass.rst
C1     51f6e86     amu_exchange    clock tree       -107.5    -1.41      -7.2 FF        -         -       31,902 core     first_full_pass.rst
C1     3051bdd     amu             clock tree       -99.0     -45.4      -21.6 SS       -         -       107,495 die     first_full_pass.rst
R1     0103b56     amu_slice       global route     -         -          -              3,025     -       11,315 core     first_full_pass.rst
R2     3051bdd     amu_slice       global route     -101.4    -4.61      -61.7 FF       0         -       11,315 core     first_full_pass.rst
R2     51f6e86     amu_exchange    global route     -         -          -              yes       -       31,902 core     first_full_pass.rst
R2     3051bdd     amu             global route     -         -          -              yes       -       107,495 die     first_full_pass.rst
W1     5aaabe2     all             whole sign-off   -         -          -              -         -       -               first_full_pass.rst
P7     fec363a     amu_exchange    placement        -142.2    -5.37      -              -         -       31,899 core     second_pass.rst
C2     fec363a     amu_exchange    clock tree       -53.3     -9.75      +0.6 / -3.8    -         -       31,899 core     second_pass.rst
R3     fec363a     amu_exchange    global route     -         -          -              5         -       31,899 core     second_pass.rst
P7     7889de1     amu             placement        -46.0     -3.58      -              -         -       107,495 die     second_pass.rst
T1     7889de1     amu             clock trunk      -174.3    -29.96     -37.9 / -57.2  -         -       107,495 die     second_pass.rst
R6     7889de1     amu             global route     -520.7    -          -78.2 FF       0         -       107,495 die     second_pass.rst
R4     e523008     amu_slice       global route     -44.2     -2.70      -50.9          0         -       11,315 core     second_pass.rst
R5     b96530e     amu_slice       global route     -28.0     -2.10      0.0            0         -       11,315 core     second_pass.rst
P8     ec09ce2     amu_exchange    placement        -87.9     -1.15      -              -         -       31,899 core     second_pass.rst
C3     ec09ce2     amu_exchange    clock tree       -55.8     -9.79      +1.0 / -2.8    -         -       31,899 core     second_pass.rst
P9     ec09ce2     amu             placement        -80.8     -4.42      -              -         -       107,495 die     second_pass.rst
R7     ec09ce2     amu_exchange    global route     -         -          -              22        -       31,899 core     second_pass.rst
R8     37546d3     amu_slice       global route     -33.3     -1.42      -38.7          667       -       11,315 core     second_pass.rst
T2     ec09ce2     amu             clock trunk      -196.3    -51.98     -38.3 / -59.0  -         -       107,495 die     second_pass.rst
R9     ec09ce2     amu             global route     -682.9    -          -169.8/-153.6  0         -       107,495 die     second_pass.rst
C4     75d8d90     amu_slice       clock tree       -9.1      -0.08      +6.0 / -5.8    -         -       11,315 core     third_pass.rst
C5     98b80f7     amu_exchange    clock tree       -44.1     -          +0.7 / -9.5    -         -       31,899 core     third_pass.rst
R10    5764b9f     amu_slice       global route     -72.9     -          -28.3 / -48.1  0         -       11,315 core     third_pass.rst
D1     5764b9f     amu_slice       detailed route   -         -          -              -         0       11,315 core     third_pass.rst
R11    98b80f7     amu_exchange    global route     -         -          -              522       -       31,899 core     third_pass.rst
P10    5764b9f     amu             placement        -91.8     -0.96      -              -         -       107,495 die     third_pass.rst
T3     5764b9f     amu             clock trunk      -161.1    -          +1.7 / -36.5   -         -       107,495 die     third_pass.rst
R12    5764b9f     amu             global route     -859.5    -          -256.9/-222.4  0         -       107,495 die     third_pass.rst
C7     74f88da     amu_slice       clock tree       -2.7      -0.01      -0.5 / -4.0    -         -       11,315 core     third_pass.rst
R13    74f88da     amu_slice       global route     -28.9     -0.57      -9.7 / -21.1   0         -       11,315 core     third_pass.rst
C8     c17e5bb     amu_exchange    clock tree       -63.0     -11.28     -3.5 / -5.5    -         -       31,899 core     third_pass.rst
D2     74f88da     amu_slice       detailed route   -         -          -              -         0       11,315 core     third_pass.rst
E1     97506e3     amu_slice       hold ECO, GDS    -46.1     -1.60      +3.0 / -2.2    -         0       11,315 core     third_pass.rst
W2     4581219     amu_slice       whole sign-off   -59.9     -3.40      -1.3 FF        -         13,590  11,315 core     third_pass.rst
R14    c17e5bb     amu_exchange    global route     -         -          -              145       -       31,899 core     third_pass.rst
P11    c17e5bb     amu             placement        -130.1    -9.55      -              -         -       107,495 die     third_pass.rst
C9     c17e5bb     amu             clock tree       -209.4    -11.32     +1.8 / -1.7    -         -       107,495 die     third_pass.rst
T4     c17e5bb     amu             clock trunk      -201.4    -44.50     -35.6 / -49.7  -         -       107,495 die     third_pass.rst
R15    c17e5bb     amu             global route     -303.9    -85.92     -89.5 / -53.8  0         -       107,495 die     third_pass.rst
E2     968c1a5     amu_slice       hold ECO, GDS    -50.7     -2.01      +3.7 / -0.9    -         0       11,315 core     third_pass.rst
W3     13f5d33     amu_slice       sign-off, part   -61.7     -3.87      -0.6 FF        -         0       11,315 core     third_pass.rst
P12    3cb869d     amu_exchange    placement        -142.7    -1.55      -              -         -       31,899 core     third_pass.rst
C10    3cb869d     amu_exchange    clock tree       -65.3     -5.09      +0.0 / -8.2    -         -       31,899 core     third_pass.rst
R16    3cb869d     amu_exchange    global route     -         -          -              -         -       31,899 core     third_pass.rst
R17    2a7d571     amu_exchange    global route     -         -          -              241       -       31,899 core     fourth_pass.rst
W4     2a7d571+    amu_slice       whole sign-off   -61.7     -3.87      -0.6 FF        -         0       11,315 core     fourth_pass.rst
P13    65acaef+    amu             placement        -77.1     -1.80      -              -         -       107,495 die     fourth_pass.rst
T5     65acaef     amu             clock trunk      -         -          -              -         -       107,495 die     fourth_pass.rst
P14    48bd281     amu_exchange    placement        -31.7     -2.34      -              -         -       31,899 core     fourth_pass.rst
C11    48bd281     amu_exchange    clock tree       -78.9     -17.33     -0.9 / -5.5    -         -       31,899 core     fourth_pass.rst
E3     06c1343     amu_slice       hold ECO, GDS    -43.0     -1.14      +8.8 / +0.6    -         0       11,315 core     fourth_pass.rst
T6     4cc34c1     amu             clock trunk      -         -          -              -         -       107,495 die     fourth_pass.rst
P15    4cc34c1     amu             placement        -33.7     -2.48      -              -         -       107,495 die     fourth_pass.rst
C12    4cc34c1     amu             clock tree       -48.2     -2.81      +4.0 / -3.9    -         -       107,495 die     fourth_pass.rst
R18    48bd281     amu_exchange    global route     -179.7    -17.40     +0.6 / -15.8   0         -       31,899 core     fourth_pass.rst
T7     4cc34c1     amu             clock trunk      -85.0     -12.49     -10.4 / -55.7  -         -       107,495 die     fourth_pass.rst
W5     4cc34c1     amu_slice       whole sign-off   -55.8     -2.58      +1.2 FF        -         0       11,315 core     fourth_pass.rst
D3     48bd281     amu_exchange    detailed route   -         -          -              -         0       31,899 core     fourth_pass.rst
R19    4cc34c1     amu             global route     -152.5    -30.38     -1.1 / -24.4   0         -       107,495 die     fourth_pass.rst
D4     4cc34c1     amu             detailed route   -         -          -              -         0       107,495 die     fourth_pass.rst
E4     4cc34c1     amu             hold ECO, final  -218.3    -53.21     +2.8 / -31.0   -         0       107,495 die     fourth_pass.rst
E5     ddf4c6e     amu_exchange    hold ECO, GDS    -237.2    -20.99     -19.4 / -23.2  0         0       31,899 core     fifth_pass.rst
W6     ddf4c6e     amu_exchange    whole sign-off   -223.4    -1.62      -23.9 FF       -         0       31,899 core     fifth_pass.rst
W7     ddf4c6e     amu_slice       whole sign-off   -55.8     -2.58      +1.2 FF        -         0       11,315 core     fifth_pass.rst
W8     261eae8     amu             whole sign-off   -218.3    -53.11     -44.3 FF       -         0       107,495 die     fifth_pass.rst
F1     261eae8     all             flat timing      -426.3    -79.57     -27.4 / -25.5  -         -       107,495 die     fifth_pass.rst
P16    06cd1ae     amu             placement        +1.5      0.00       -              -         -       107,495 die     fifth_pass.rst
C13    06cd1ae     amu             clock tree       -6.2      -0.06      +4.5 / -3.5    -         -       107,495 die     fifth_pass.rst
T8     06cd1ae     amu             clock trunk      -95.2     -30.65     -3.5 / -57.1   -         -       107,495 die     fifth_pass.rst
R20    66ac40a     amu             global route     -337.1    -152.22    -63.0 / -33.7  0         -       107,495 die     sixth_pass.rst
E6     712010a     amu_slice       ECO, GDS         -9.7      -0.07      +9.6 / -0.9    -         0       11,315 core     sixth_pass.rst
W9     712010a     amu_slice       whole sign-off   -17.3     -0.02      -0.2 FF        -         0       11,315 core     sixth_pass.rst
P17    d3a0237     amu             placement        -83.9     -3.14      -              -         -       107,495 die     sixth_pass.rst
P18    bf76eeb     amu_exchange    placement        -32.6     -2.63      -              -         -       31,899 core     sixth_pass.rst
C14    1a246c6     amu_exchange    clock tree       -65.4     -4.28      -1.6 / -10.0   -         -       31,899 core     sixth_pass.rst
P19    449cd93     amu_slice       placement        -21.7     -0.05      -              -         -       11,315 core     sixth_pass.rst
C15    1a246c6     amu_slice       clock tree       -35.8     -2.17      +0.3 / -4.5    -         -       11,315 core     sixth_pass.rst
R21    1a246c6     amu_slice       global route     -24.7     -1.07      -11.7 / -35.5  0         -       11,315 core     sixth_pass.rst
D5     1a246c6     amu_slice       detail route     -         -          -              -         0       11,315 core     sixth_pass.rst
E7     1a246c6     amu_slice       ECO, GDS         -22.3     -0.74      +4.8 / -9.6    -         0       11,315 core     sixth_pass.rst
W10    1a246c6     amu_slice       whole sign-off   -40.5     -1.61      -8.0 FF        -         0       11,315 core     sixth_pass.rst
R22    1a246c6     amu_exchange    global route     -77.8     -3.51      0.0 / -12.9    0         -       31,899 core     sixth_pass.rst
D6     1a246c6     amu_exchange    detail route     -         -          -              -         0       31,899 core     sixth_pass.rst
P20    1854eb7     amu_slice       placement        -21.7     -          -              -         -       11,315 core     seventh_pass.rst
C16    1854eb7     amu_slice       clock tree       -16.6     -0.16      -3.4 / -10.2   -         -       11,315 core     seventh_pass.rst
R23    1854eb7     amu_slice       global route     -30.3     -0.51      +1.3 / -5.8    0         -       11,315 core     seventh_pass.rst
D7     1854eb7     amu_slice       detail route     -         -          -              -         0       11,315 core     seventh_pass.rst
E8     1854eb7     amu_slice       ECO, GDS         -29.2     -0.82      +11.7 / -3.3   -         0       11,315 core     seventh_pass.rst
W11    1854eb7     amu_slice       whole sign-off   -30.5     -0.06      -3.3 FF        -         0       11,315 core     seventh_pass.rst
P21    1854eb7     amu_exchange    placement        -32.6     -          -              -         -       31,899 core     seventh_pass.rst
C17    1854eb7     amu_exchange    clock tree       -67.2     -4.22      -1.6 / -7.9    -         -       31,899 core     seventh_pass.rst
R24    1854eb7     amu_exchange    global route     -89.0     -8.11      -31.7 / -50.4  0         -       31,899 core     seventh_pass.rst
P22    9f4f9f5     amu_slice       placement        -21.7     -0.05      -              -         -       11,315 core     eighth_pass.rst
C18    9f4f9f5     amu_slice       clock tree       +4.0      0          -15.7 / -16.8  -         -       11,315 core     eighth_pass.rst
R25    9f4f9f5     amu_slice       global route     -22.1     -0.32      -16.4 / -19.3  0         -       11,315 core     eighth_pass.rst
D8     9f4f9f5     amu_slice       detailed route   -         -          -              -         0       11,315 core     eighth_pass.rst
E9     9f4f9f5     amu_slice       ECO, GDS         -17.4     -0.27      +15.2 / +4.2   -         0       11,315 core     eighth_pass.rst
W12    9f4f9f5     amu_slice       whole sign-off   -38.1     -0.07      +4.8           -         0       11,315 core     eighth_pass.rst
C20    80219ec     amu_slice       clock tree       -27.8     -0.73      -3.4 / -9.8    -         -       11,315 core     eighth_pass.rst
P23    e2e41c3     amu_exchange    placement        -32.6     -2.63      -              -         -       31,899 core     eighth_pass.rst
C19    e2e41c3     amu_exchange    clock tree       -65.0     -3.91      -1.6 / -8.0    -         -       31,899 core     eighth_pass.rst
R26    e2e41c3     amu_exchange    global route     -101.3    -7.63      +0.9 / -9.7    0         -       31,899 core     eighth_pass.rst
D9     e2e41c3     amu_exchange    detailed route   -         -          -              -         0       31,899 core     eighth_pass.rst
E10    e2e41c3     amu_exchange    ECO, GDS         -220.0    -28.53     -79.3 / -79.9  -         0       31,899 core     eighth_pass.rst
W13    e2e41c3     amu_exchange    whole sign-off   -220.0    -13.06     -79.3          -         0       31,899 core     eighth_pass.rst
C21    a9d6e45     amu_exchange    clock tree       -73.2     -1.90      -0.2 / -8.8    -         -       31,899 core     eighth_pass.rst
R27    a9d6e45     amu_exchange    global route     -110.7    -3.40      -4.2 / -12.9   0         -       31,899 core     eighth_pass.rst
E11    a9d6e45     amu_exchange    ECO              -290.9    -43.81     -75.3 / -86.5  -         0       31,899 core     eighth_pass.rst
X1     f9570d8     amu_slice       ECO, stopped     -         -          -              -         -       11,315 core     ninth_pass.rst
X2     f9570d8     amu_slice       ECO, stopped     -         -          -              -         4,289   11,315 core     ninth_pass.rst
P24    dfd853f     amu_slice       placement        +11.7     0          -              -         -       11,315 core     ninth_pass.rst
C22    dfd853f     amu_slice       clock tree       +1.8      0          +2.4 / -6.5    -         -       11,315 core     ninth_pass.rst
R28    dfd853f     amu_slice       global route     -68.0     -0.24      -33.3 / -46.3  0         -       11,315 core     ninth_pass.rst
D10    dfd853f     amu_slice       detailed route   -69.7     -          -32.0 / -43.8  -         0       11,315 core     ninth_pass.rst
E12    f9570d8     amu_slice       ECO, stopped     -         -          -              -         974     11,315 core     ninth_pass.rst
P25    dfd853f     amu_exchange    placement        -51.8     -0.09      -              -         -       31,899 core     ninth_pass.rst
C23    dfd853f     amu_exchange    clock tree       +1.1      0          +5.8 / -6.9    -         -       31,899 core     ninth_pass.rst
R29    dfd853f     amu_exchange    global route     -29.0     -0.05      +10.1 / +0.2   0         -       31,899 core     ninth_pass.rst
D11    dfd853f     amu_exchange    detailed route   -59.3     -          -0.6 / -13.6   -         0       31,899 core     ninth_pass.rst
E13    f9570d8     amu_exchange    ECO, stopped     -         -          -              -         25,433  31,899 core     ninth_pass.rst
E14    659870a     amu_exchange    ECO, stopped     -         -          -              -         19,320  31,899 core     ninth_pass.rst
E15    b202811     amu_exchange    ECO, stopped     -         -          -              149       -       31,899 core     ninth_pass.rst
E16    173aeb3     amu_slice       ECO, stopped     -         -          -              -         -       11,315 core     ninth_pass.rst
E17    3675073     amu_slice       ECO, GDS         -38.4     -0.14      +25.7 / +0.1   -         30      11,315 core     ninth_pass.rst
W14    3675073     amu_slice       whole sign-off   -103.0    -1.73      +3.4           -         36      11,315 core     ninth_pass.rst
E18    3675073     amu_exchange    ECO, GDS         -93.3     -0.81      +1.8 / -13.4   190       0       31,899 core     ninth_pass.rst
W15    3675073     amu_exchange    whole sign-off   -93.3     -0.78      -21.6          -         0       31,899 core     ninth_pass.rst
X3     7817dda     amu_slice       ECO, round 2     -2.4      -0.005     +22.0 / +3.4   -         23      11,315 core     tenth_pass.rst
P26    03cd513     amu             placement        +6.7      0.0        -              -         -       107,495 die     tenth_pass.rst
C24    03cd513     amu             clock tree       +6.7      0.0        +11.1 / -0.9   -         -       107,495 die     tenth_pass.rst
T9     03cd513     amu             clock trunk      -3.5      -0.004     -7.0 / -35.7   -         -       107,495 die     tenth_pass.rst
R30    03cd513     amu             global route     -81.6     -1.18      -8.5 / -51.7   0         -       107,495 die     tenth_pass.rst
D12    03cd513     amu             detailed route   -         -          -              -         0       107,495 die     tenth_pass.rst
E19    03cd513     amu             ECO, GDS         -140.9    -1.83      -10.6 / -51.8  -         0       107,495 die     tenth_pass.rst
B4     21fd1c5     amu_b           ECO B, GDS       -140.9    -1.86      -10.6 / -51.8  -         0       107,495 die     tenth_pass.rst
W16    21fd1c5     amu             sign-off, part   -         -          -              -         -       107,495 die     tenth_pass.rst
W17    21fd1c5     amu_b           sign-off, part   -140.9    -1.87      -37.4          -         0       107,495 die     tenth_pass.rst
P27    8ac0cc9     amu_exchange    placement        -14.2     -0.02      -              -         -       31,899 core     tenth_pass.rst
C25    8ac0cc9     amu_exchange    clock tree       -10.8     -0.05      +6.8 / -7.8    -         -       31,899 core     tenth_pass.rst
R31    8ac0cc9     amu_exchange    global route     -11.9     -0.04      +1.8 / -3.7    0         -       31,899 core     tenth_pass.rst
D13    8ac0cc9     amu_exchange    detailed route   -42.0     -0.34      -10.4 / -20.4  -         0       31,899 core     tenth_pass.rst
E20    7817dda     amu_exchange    ECO, round 1     -54.8     -0.32      +3.6 / -14.8   -         0       31,899 core     tenth_pass.rst
E21    6313baf     amu_exchange    ECO, round 2     -27.2     -0.08      +15.9 / -0.1   -         0       31,899 core     tenth_pass.rst
W19    6313baf     amu_exchange    whole sign-off   -24.8     -0.31      +2.1           -         0       31,899 core     tenth_pass.rst
P28    4ad7915     amu_slice       placement        +9.6      0.0        -              -         -       11,315 core     tenth_pass.rst
C26    4ad7915     amu_slice       clock tree       +2.2      0.0        +10.4 / -18.4  -         -       11,315 core     tenth_pass.rst
R32    4ad7915     amu_slice       global route     -65.6     -1.04      -24.0 / -40.4  0         -       11,315 core     tenth_pass.rst
D14    4ad7915     amu_slice       detailed route   -79.3     -1.49      -9.2 / -30.8   -         2       11,315 core     tenth_pass.rst
E22    7817dda     amu_slice       ECO, round 1     -24.6     -0.38      +23.7 / +1.1   -         5       11,315 core     tenth_pass.rst
E23    6313baf     amu_slice       ECO, round 2     -52.2     -0.09      +20.6 / +6.3   -         9       11,315 core     tenth_pass.rst
W18    6313baf     amu_slice       whole sign-off   -52.2     -0.08      -0.6           -         9       11,315 core     tenth_pass.rst
P29    73a1570     amu             placement        +4.5      0.0        -              -         -       107,495 die     tenth_pass.rst
C27    73a1570     amu             clock tree       +1.2      0.0        +8.0 / -2.1    -         -       107,495 die     tenth_pass.rst
T10    73a1570     amu             clock trunk      +0.9      0.0        +5.8 / -19.6   -         -       107,495 die     tenth_pass.rst
R33    73a1570     amu             global route     -3,727    -479       +5.9 / -10.0   0         -       107,495 die     tenth_pass.rst
X5     3eba48d     amu_slice       ECO, round 3     -         -          -              -         422     11,315 core     eleventh_pass.rst
X6     3eba48d     amu_exchange    ECO, round 3     -         -          -              -         14,660  31,899 core     eleventh_pass.rst
X7     bd4b6ee     amu_exchange    ECO, round 3     -         -          -              -         43,338  31,899 core     eleventh_pass.rst
E24    bd4b6ee     amu_slice       ECO, round 3     +5.6      0.0        +27.9 / +4.5   -         1       11,315 core     eleventh_pass.rst
W20    218d47a     amu_slice       whole sign-off   +5.6      0.0        +3.6           -         1       11,315 core     eleventh_pass.rst
X8     ca0e844     amu_slice       ECO, round 4     -         -          -              -         3,374   11,315 core     eleventh_pass.rst
E25    218d47a     amu_exchange    ECO, round 3     -52.4     -9.23      -2.5 / -25.2   -         5       31,899 core     eleventh_pass.rst
P30    1fccc74     amu             placement        +5.2      0.0        -              -         -       107,495 die     eleventh_pass.rst
C28    1fccc74     amu             clock tree       -24.0     -0.10      +1.2 / -49.6   -         -       107,495 die     eleventh_pass.rst
T11    1fccc74     amu             clock trunk      -6.6      -0.01      +4.6 / -22.8   -         -       107,495 die     eleventh_pass.rst
R34    1fccc74     amu             global route     -373.2    -12.7      -170.2/-197.4  0         -       107,495 die     eleventh_pass.rst
D15    9da83c5     amu_slice       detailed route   -         -          -              -         2       11,315 core     twelfth_pass.rst
E26    9da83c5     amu_slice       ECO, round 1     -24.6     -0.38      +23.7 / +1.1   -         5       11,315 core     twelfth_pass.rst
E27    9da83c5     amu_slice       ECO, round 2     -52.2     -0.09      +20.6 / +6.3   -         9       11,315 core     twelfth_pass.rst
E28    9da83c5     amu_slice       ECO, round 3     +2.5      0.0        +28.2 / +6.4   -         1       11,315 core     twelfth_pass.rst
W21    9da83c5     amu_slice       whole sign-off   +6.6      0.0        +7.1           -         1       11,315 core     twelfth_pass.rst
D16    9da83c5     amu_exchange    detailed route   -         -          -              -         0       31,899 core     twelfth_pass.rst
E29    9da83c5     amu_exchange    ECO, round 1     -70.5     -0.30      +12.4 / -10.9  -         0       31,899 core     twelfth_pass.rst
E30    9da83c5     amu_exchange    ECO, round 2     -59.8     -0.28      +16.5 / +4.8   -         0       31,899 core     twelfth_pass.rst
W22    9da83c5     amu_exchange    whole sign-off   -77.1     -1.39      +6.9           -         0       31,899 core     twelfth_pass.rst
X9     a5ec7d2     amu             global route     -270.5    -69.2      -              0         -       107,495 die     twelfth_pass.rst
X10    a5ec7d2     amu             global route     -492.5    -          -              -         -       107,495 die     twelfth_pass.rst
X11    a5ec7d2     amu             global route     -296.5    -          -              -         -       107,495 die     twelfth_pass.rst
X12    5ce66bd     amu             global route     -137.6    -13.6      -3.5 / -60.7   0         -       107,495 die     twelfth_pass.rst
P31    5ce66bd     amu             placement        -6.6      -0.01      -              -         -       107,495 die     twelfth_pass.rst
C29    5ce66bd     amu             clock tree       -2.6      -0.01      +12.6 / -2.9   -         -       107,495 die     twelfth_pass.rst
T12    5ce66bd     amu             clock trunk      -2.1      0.0        +10.3 / -14.3  -         -       107,495 die     twelfth_pass.rst
R35    5ce66bd     amu             global route     -114.8    -0.65      +3.4 / -6.7    0         -       107,495 die     twelfth_pass.rst
D17    5ce66bd     amu             detailed route   -         -          -              -         0       107,495 die     twelfth_pass.rst
E31    5ce66bd     amu             ECO, stopped     -125.9    -          -23.2 / -19.6  -         69,135  107,495 die     twelfth_pass.rst
X13    9da83c5     amu_exchange    ECO, round 3     -58.9     -2.89      -17.1 / -40.1  -         1       31,899 core     twelfth_pass.rst
E32    673d294     amu             ECO, stopped     -125.9    -1.64      -23.2 / -19.6  -         11,058  107,495 die     thirteenth_pass.rst
E33    4badc44     amu_exchange    ECO, trim stage  -59.8     -0.13      +16.5 / +4.8   -         -       31,899 core     thirteenth_pass.rst
E34    4badc44     amu_exchange    ECO, round 3     -44.9     -0.10      +9.0 / +3.9    -         0       31,899 core     thirteenth_pass.rst
W23    4badc44     amu_exchange    whole sign-off   -46.0     -0.17      +4.7           -         0       31,899 core     thirteenth_pass.rst
E35    2b7720b     amu             ECO, stopped     -125.9    -1.64      -23.2 / -19.6  -         -       107,495 die     thirteenth_pass.rst
X14    7cf4725     amu             finish, no ECO   -125.9    -1.64      -23.2 / -19.6  -         0       107,495 die     thirteenth_pass.rst
W24    7cf4725     amu             whole sign-off   -125.9    -8.06      -4.3           -         1,470   107,495 die     thirteenth_pass.rst
F2     7cf4725     all             flat timing      -125.9    -64.46     -27.4 / -33.8  -         -       107,495 die     thirteenth_pass.rst
E36    3393f66     amu             ECO, round 1     -196.1    -4.53      +4.0 / +5.2    -         0       107,495 die     thirteenth_pass.rst
W25    1bc3175     amu             whole sign-off   -196.2    -4.53      +1.9           -         1,482   107,495 die     thirteenth_pass.rst
F3     1bc3175     all             flat timing      -196.1    -37.98     -26.6 / -3.7   -         -       107,495 die     thirteenth_pass.rst
B5     1bc3175     amu_b           ECO B, stopped   -         -          -              -         6,052   107,495 die     thirteenth_pass.rst
B6     d713cfd     amu             bench, mutants   -         -          -              -         -       -               fourteenth_pass.rst
P32    d713cfd     amu_slice       placement        -16.1     -0.08      -              -         -       11,315 core     fourteenth_pass.rst
C30    d713cfd     amu_slice       clock tree       +3.8      0.0        +8.7 / -3.9    -         -       11,315 core     fourteenth_pass.rst
R36    d713cfd     amu_slice       global route     -28.8     -0.13      +4.6 / -3.9    0         -       11,315 core     fourteenth_pass.rst
D18    d713cfd     amu_slice       detailed route   -         -          -              -         0       11,315 core     fourteenth_pass.rst
E37    d713cfd     amu_slice       ECO, round 3     -29.8     -0.22      +11.3 / -1.4   -         0       11,315 core     fourteenth_pass.rst
W26    d713cfd     amu_slice       whole sign-off   -29.8     -0.22      -1.4           -         0       11,315 core     fourteenth_pass.rst
P33    d713cfd     amu_exchange    placement        -14.2     -0.02      -              -         -       31,902 core     fourteenth_pass.rst
C31    d713cfd     amu_exchange    clock tree       -10.8     -0.05      +6.8 / -7.8    -         -       31,902 core     fourteenth_pass.rst
R37    d713cfd     amu_exchange    global route     -44.1     -0.14      +1.3 / -4.3    0         -       31,902 core     fourteenth_pass.rst
D19    d713cfd     amu_exchange    detailed route   -         -          -              -         0       31,902 core     fourteenth_pass.rst
X15    de47cca     all             shift probe      +753.1    -          -12.2 / -18.2  -         -       -               fourteenth_pass.rst
X16    e1dc7da     amu_slice       SRAM clock, try  +11.7     0.0        +11.8 / -0.7   -         0       11,315 core     fifteenth_pass.rst
E38    47b53be     amu_slice       SRAM clock, pad  +11.6     0.0        +14.2 / +0.1   -         0       11,315 core     fifteenth_pass.rst
W27    47b53be     amu_slice       whole sign-off   +11.6     0.0        +0.8           -         0       11,315 core     fifteenth_pass.rst
W28    a290d6d     amu_slice       whole sign-off   +11.6     0.0        +0.8           -         0       11,315 core     fifteenth_pass.rst
E39    d713cfd     amu_exchange    ECO, round 1     -50.0     -0.11      -0.1 / -13.9   -         0       31,902 core     fifteenth_pass.rst
E40    d713cfd     amu_exchange    ECO, round 2     -27.0     -0.06      +14.2 / -0.1   -         1       31,902 core     fifteenth_pass.rst
E41    d713cfd     amu_exchange    delay-cell trim  -27.0     -0.06      +17.7 / +1.7   -         -       31,902 core     fifteenth_pass.rst
E42    d713cfd     amu_exchange    ECO 3, stopped   -         -          -              -         811     31,902 core     fifteenth_pass.rst
E43    eb64065     amu_exchange    SRAM clock, pad  -27.0     -0.06      +17.6 / +1.7   -         1       31,902 core     fifteenth_pass.rst
W29    eb64065     amu_exchange    whole sign-off   -28.1     -0.05      +1.3           -         1       31,902 core     fifteenth_pass.rst
P34    eb64065     amu             placement        -12.3     -0.05      -              -         -       107,495 die     fifteenth_pass.rst
C32    eb64065     amu             clock tree       -17.1     -0.05      -1.8 / -2.5    -         -       107,495 die     fifteenth_pass.rst
T13    eb64065     amu             clock trunk      -15.5     -0.05      -1.8 / -2.5    -         -       107,495 die     fifteenth_pass.rst
R38    eb64065     amu             global route     -351.7    -11.96     +9.0 / +0.1    0         -       107,495 die     fifteenth_pass.rst
X17    eb64065     amu             GR probe         -704.4    -          -              0         -       107,495 die     fifteenth_pass.rst
D20    eb64065     amu             detailed route   -         -          -              -         0       107,495 die     fifteenth_pass.rst
E44    fb06ecf     amu             ECO, round 1     -695.6    -31.73     +5.3 / -1.6    -         0       107,495 die     fifteenth_pass.rst
W30    fb06ecf     amu             whole sign-off   -695.6    -31.65     -1.2           -         1,482   107,495 die     fifteenth_pass.rst
F4     fb931a1     all             flat timing      -695.6    -42.21     -24.4 / -14.0  -         -       107,495 die     fifteenth_pass.rst
W31    fb931a1     amu_slice       whole sign-off   +11.6     0.0        +0.8           -         0       11,315 core     fifteenth_pass.rst
B7     579ad34     amu_b           ECO B, stopped   -         -          -              -         -       107,495 die     fifteenth_pass.rst
U1     fb06ecf     all             utilization      -         -          -              -         -       -               fifteenth_pass.rst
R39    46bfb26     amu             global route     -435.0    -44.71     -68.8 / -56.7  0         -       107,495 die     fifteenth_pass.rst
=====  ==========  ==============  ===============  ========  =========  =============  ========  ======  ==============  ======================

C1 and the placements of P6 are the clock-tree and placement stages of the
same runs that reached R2. W1 is the whole ``signoff run`` at each level,
which fails every layout check for want of a routed database.

R6 is the top's global route before its repair (the stage was stopped
during the repair once b96530e had made its tree stale). R4 and R5 give the
slice after its global-route repair, as the resizer's own figures (setup
after the setup repair, hold after the hold repair), because the
incremental reroute after that repair did not finish in either run and the
stage never reached its report. R8's overflow is that of its reroute after
the hold repair, which failed the stage. R9, like R6, gives the top before
its repair.
R3 wrote no database, because the stage fails on any overflow. The hold
column gives SS / FF where a run gives both.

The area column gives the core of a partition (its die here) and the die of the
top. P5 was a trial of the flow that was not kept. The top's placement stage in
P3 and every top stage in P4 ran outside make, with the same scripts and
partition views, because a changed flow setup file would have made make rebuild
both partitions first.

D1 is the slice's detailed route of R10, which ended with no violation but
stopped at the fillers after it, so it wrote no database. R11 stopped on its
overflow. R12, like R9, gives the top before its repair: the run was stopped
in its repair because the partitions' views were about to change. The top's
P10 to R12 read the partitions' views of C4 and C5.
E1 is the slice's hold ECO on D2 with its finishing stage (the finishing
report's figures); its GDS was streamed at 4581219. W2 is the whole
``signoff run`` of E1's layout, recorded in ``signoff.csv``: its DRC column
gives the misses of the sign-off router check (the GDS's own DRC ran on 36
of 130 windows). R14 stopped on its overflow. R15 is the first global-route
stage of the top to finish, repair and reroutes included. The top's P11 to R15 read the partitions' views of C7 and
C8; T4 balanced their mean arrivals to 712 to 730 ps at SS.
E2 is the slice's ECO again with the fixes that W2 called for (968c1a5,
195f95a), and W3 a ``signoff run --only`` of routing, drc, lvs, electrical,
slack, structure and placement on E2's layout, not a whole run: its DRC
column is the sign-off router check's count, and its DRC deck found no
judged marker in the windows it ran.
P12 to R16 are the exchange at a placement density of 0.60; R16's global
route was stopped before this landing, in its extra iterations, and wrote
nothing.
R17 stopped on its overflow and wrote nothing. W4 ran with the first
version of b03d33e's RTL change in the working tree (the slice does not
contain the changed units); P13 is the top's placement with that version,
a trial stopped at its tree. T5 and T6 are the trunk stage run outside make
on a copy of C9's tree database with the scripts of 65acaef
and 4cc34c1, to see the trunk and the gate balancing; their repairs were
not waited for. R18's stage ran on after make was stopped (to restart the
top with a changed trunk script); its output was checked and renamed by
hand as make's recipe does, and the exchange's make went on from it. W5 is
the whole sign-off of E3; its figures are the ones in ``signoff.csv``.

E5 is the exchange's ECO with a fresh global route of every net; the
slice's and the top's ECO stages ran again in the same pass (their script
changed) and gave E3's and E4's figures. W6 to W8 are whole sign-off runs
with ``--record``; W6 and W7 ran with the pending rows of the last pass,
and W8 after the top's stale rows were removed. Their WNS and TNS columns
are sign-off's functional setup at SS, and the hold column its worst hold;
W8's recorded setup figure (-1.92 ns) is the shift outputs' miss that the
shift SDC's change after it removed. F1 is the
project's flat timing (``make flat-timing``) on the three levels' sign-off
netlists and parasitics of W6 to W8: setup at SS, hold at SS / FF.
P16, C13 and T8 are the top's placement, tree and trunk on the partition
views written from the finished partitions.

R20 is the top's global route on the finished partitions' views of the
fifth pass, from T8's database; its detailed route was stopped for this
pass's rebuild of the slice. E6 is the slice's ECO stage on D2's routes
with setup repair, and W9 its whole sign-off from a checkout of 712010a
beside the project, where no lock was compared; its WNS and TNS columns
are sign-off's functional setup at SS. P17 is the top's placement outside
make at 4 threads, with the steering's input stage, this pass's power
grid and the fifth pass's partition views. P18 and C14 are the exchange,
and P19 to E7 the slice, built again by make with this pass's changes;
W10 is E7's whole sign-off, without ``--record`` (its record check
compares with W7's figures). W9 was run with ``--record`` in the checkout
beside the project, and its figures were not committed, since the flow no
longer makes its layout. R22 and D6 are the exchange after its tree; its
ECO stage had not ended when this pass landed.

P20 to E8 are the slice and P21 to R24 the exchange, built by make from a
clean build folder at 1854eb7 on a new machine; W11 is E8's whole
sign-off with ``--record``, run in the project's checkout, so its lock
check compared the locked limits. Its WNS and TNS are sign-off's
functional setup at SS; its outputs missed by 17.4 ps and its port skew
by 5.3 ps (``seventh_pass.rst``).

P22 to W12 are the slice and P23 to W13 the exchange, each built by make
in a worktree of its own from a clean build folder, with the flow of the
named commit and the constraints of f045198 (the scan-port cuts came
after); W12 ran in the project's checkout with ``--record``, W13 without
it. C20 is the slice's tree again with the 45 ps lead and the 25 um cap
on feed wires, stopped after the tree. C21 and R27 are the exchange with
the output lead (a9d6e45), and E11 its ECO stage, whose layout was not
signed off (``eighth_pass.rst``).

X1 and X2 are the ECO stage's changed-nets mode on D8's routes, outside
make at 4 threads; their DRC column is the router's count when stopped.
P24 to W14 are the slice and P25 to E18 the exchange, built by make in
worktrees of their own from the commit named in each row (the stages up
to the detailed route from dfd853f, each ECO from its own commit); E12 to
E16 were stopped and their layouts not kept. E17 and E18 are the fresh
route with the clock wires kept; E18's overflow column is its ECO
global route's, left to the detailed router. W14 ran in the project's
checkout with ``--record``; its DRC column is sign-off's router check
(36 shorts on M4). W15 is E18's whole sign-off, also with ``--record``.

X3 is the ECO stage's second round on E17's routed database, outside make
at 4 threads. P26 to E19 are the top built by make at 03cd513 on E17's and
E18's views; B4 is revision B's two scripts and finishing on E19, run by
hand with the make targets' commands. W16 named the power, IR, clock,
constraint and LVS checks only, and W17 the frozen, layout and timing
checks, so their columns are left to the record. P27 to W19 are the
exchange and P28 to W18 the slice, each built by make in a worktree of its
own; the commit column names the last change that its stage read. W18 and
W19 are whole runs with ``--record``; their DRC column is sign-off's router
check.
P29 to R33 are the top on E21's and E23's views, by make with
``FLOW_PARTITIONS=`` on the command line so that make did not walk the
partitions' stages; R33 was stopped after its global route.

X5 to X8, E24 and E25 are ECO rounds run by make in the partitions' worktrees
of the tenth pass, on E23's and E21's databases; the X runs were stopped
or failed, and their DRC column is the router's count when they ended;
E25's database failed make's check after the stage and was not kept in
the flow. P30 to R34 are the top by make at 1fccc74 on E24's and E21's
views; R34's figures are from before its repair, which was stopped.
W20 is E24's whole sign-off with ``--record``, in a checkout of the
commit named; its DRC column is sign-off's router check.

D15 to W22 are both partitions rebuilt by make from synthesis at 9da83c5
in the project's checkout on a new machine; W21 and W22 are whole runs
with ``--record``, and their DRC column is sign-off's router check. X9 to
X12 are probes of the top built by hand, at 4 threads, on views written
from D15's and D16's clock-tree databases with estimated parasitics; X9
to X11 are the global route alone with the non-leaf clock nets on M4 to
M7, M2 to M7 and M6 to M7, their WNS read before any repair, and X12 is
the top's whole global route stage with M6 and M7. P31 to E31 are the top
by make at 5ce66bd on E28's and E30's views; E31 was stopped in its
route, and its figures are from before its repair, its DRC column the
router's count when stopped. X13 is the exchange's third
round without the edge margin, by make in a worktree on E30's database.

E32 is the top's first ECO round by make at 673d294 on D17, with the
partitions' ECO keys held by ``make -o``; it was stopped in its route,
its figures are from before its repair and its DRC column is the router's
count after eight iterations. E33 and E34 are the exchange's delay-cell
stage and third round by make at 4badc44 in a worktree on E30's database,
and W23 is E34's whole sign-off with ``--record`` in that worktree, whose
DRC column is sign-off's router check.

E35 is the top's first ECO round, fresh, at 2b7720b, stopped in its
global route; its figures are from before its repair. X14 is D17 given
fillers and finished by hand with the flow's finishing and GDS scripts,
its figures the finishing stage's own (constraints read before the
parasitics, as the flow then did), and W24 its whole sign-off in a
worktree. E36 is the top's first ECO round, fresh, with the constraints
read after the parasitics, run by hand with the make target's commands at
3393f66 and finished the same way; W25 is its whole sign-off with
``--record``. The DRC column of W24 and W25 is sign-off's M4.W.3 count on
its sampled windows. F2 and F3 are ``scripts/flat_timing.tcl`` on the
sign-off netlists and parasitics of W21, W22 and W24 or W25; their hold
column is SS / FF. B5 is revision B's two scripts by hand on E36, stopped
in its route; its DRC column is the router's count then. B6 is the bench, coverage and
mutants through ``signoff run --only`` at d713cfd. P32 to E37 and P33 to
D19 are the slice's and the exchange's builds from synthesis on the
repaired RTL; the exchange's ECO rounds had not finished when the pass
ended. W26 is the slice's whole sign-off with ``--record``. X15 is a probe of shift-mode flat timing on estimated
parasitics of the rehearsal partitions' clock-tree stage (old RTL) and a
stand-in top; its hold column is SS / FF.

X16 is the SRAM clock and hold-pad stage in its first form, which routed
every signal net again along the kept guides; it ran uncommitted on
e1dc7da's tree and was not kept. E38 is that stage as committed, by make
(its later script changes gave the same netlist). W27 and W28 are the
slice's whole runs with ``--record`` on E38; W27 failed only on its
pending row. E39 to E42 are the exchange's ECO rounds and delay-cell trim
by make on D19, E39 finished before the fourteenth pass ended; E42 was
stopped in its route and its DRC column is the router's count then. E43
is the SRAM clock and hold-pad stage on E40 and W29 its whole run with
``--record``; the DRC column of W29 is sign-off's routing check. P34 to
D20 are the top's build by make on E38's and E43's views with M7 straps
every 5.4 um, stopped in its ECO round. R39 is the same placement with M7
every 10.8 um, by make in a worktree, stopped after the stage's setup
repair; its setup figures are the resizer's at the end of that repair,
its hold figures from before the stage's repairs. X17 is
a probe script, not committed, that ran T13's global route again in a
session of its own and wrote its guides; its figure is before repair.
E44 is the top's ECO round by make on D20, finished with the flow's
finishing and GDS stages; W30 is its whole run with ``--record``, whose
DRC column is sign-off's M4.W.3 count. F4 is the five flat-timing
targets on the netlists and parasitics of W28, W29 and W30; its hold
column is SS / FF. W31 is the slice's whole run again on the same
netlist, after its GDS was streamed out again. B7 is ``make eco-b`` on E44, stopped in its global route at the 37th of
50 extra iterations against overflow, for the session's end. U1 is ``scripts/utilization.tcl`` by hand on E38's and E43's final
databases, with ``DATABASE_amu`` naming D20 for the top's channels.
