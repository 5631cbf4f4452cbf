r46 whole sign-off of rxe512_metal with its own checks
======================================================

``make LEVEL=rxe512_metal signoff SIGNOFF_ARGS=--record`` ran in the clone of run r45, fast-forwarded to commit d85f9bc, which bounds ``nets_rerouted`` by 21.
It rebuilt the 1.5 start layout (sha256 ``4dbcd4e8286b...``, as committed) and the change, whose final DEF equals the main checkout's (``97397ddf0e7a5173...``), and ran the whole sign-off and every own check in 57 minutes, beside the own checks of r45.

The run ended SIGNOFF OPEN, with 28 checks passed and only the two tool rows of ``tb/pending`` open::

    PASS  rebuilt      1 of 1 items passed, 0 s
    PASS  bench        16 of 16 items passed, 85 s
    PASS  crossings    7 of 7 items passed, 177 s
    PASS  equiv        6 of 6 items passed, 218 s
    PASS  gatesim      24 of 24 items passed, 308 s
    PASS  frozen       11 of 11 items passed, 394 s
    PASS  electrical   13 of 13 items passed, 844 s
    PASS  slack        36 of 36 items passed, 852 s
    PASS  routing      6 of 6 items passed, 2024 s
    OPEN  goals        9 of 11 items passed, 0 s
            fail cells_added: 3 (at most 0) [open: tool: ...]
            fail cells_removed: 3 (at most 0) [open: tool: ...]
    SIGNOFF OPEN rxe512_metal (not signed off): 28 passed; open: goals; not applicable: lock, antenna, levels, faults, record

==============================  ======================  ==========================
figure                          ``rxe512`` (r39, 1.5)   ``rxe512_metal`` (r46)
==============================  ======================  ==========================
setup, slow corner              +3.2 ps                 +3.1 ps (the same report unit path)
hold, fast corner               +10.1 ps                +10.1 ps
setup, fast corner              +233.4 ps               +208.8 ps (``rep_ready``)
output setup, slow corner       -                       +39.9 ps (core reset to ``in_ready``)
scan shift setup, slow corner   +238.6 ps               +238.6 ps
``clk`` port register skew      29.8 ps                 29.8 ps
static IR drop VDD / VSS        0.65% / 0.89%           0.65% / 0.89%
worst slew                      -                       271.7 ps (limit 320)
power, workload, typical        128.3 mW                128.3 mW
mutants                         29 of 30, 20 of 20      29 of 30, 20 of 20
coverage, lines and branches    100% / 100%             100% / 100%
nets rerouted                   -                       21 (at most 21)
==============================  ======================  ==========================

Every own check passed::

    SCAN SHIFT PASS: 16 of 16 chains shift (clk 14 chains of 852-853, hclk 2 chains of 143-143 flops)
    VT SHARE PASS: SLVT 0.00% (limit 32%), LVT 47.29%, RVT 52.71% of 71577 cells, 19 macros apart
    BENCH LATENCY PASS: report latency worst 11 cycles (limit 11) over 12 runs, feedthrough 2 cycles required in all 12 runs
    views: pass, 10048 arcs within the limit
    HOLD MARGIN PASS
    POWERUP PASS: BENCH PASS
    CELL CHANGES PASS

The core reset's path to ``in_ready`` reads +39.9 ps in sign-off and +8.6 ps in the flow's own timing of run r43, which times it from OpenROAD's extraction with the flow's wire settings; the record does not explain the gap further.
