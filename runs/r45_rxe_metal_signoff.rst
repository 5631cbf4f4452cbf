r45 whole sign-off of rxe_metal with its own checks
===================================================

``make LEVEL=rxe_metal signoff SIGNOFF_ARGS=--record`` ran in a fresh clone of commit 23cb564 with an empty build folder.
It rebuilt the 1.5 start layout (sha256 ``77dbc7914e14...``, as committed), the patched synthesis and the change in metal alone, whose final DEF equals the main checkout's (``e59f0448050f1a0f...``), wrote the GDS and the views, and ran the whole sign-off, in 37 minutes.

The run ended SIGNOFF FAIL with 28 checks passed and one failed::

    PASS  rebuilt      1 of 1 items passed, 0 s
    PASS  bench        16 of 16 items passed, 67 s
    PASS  crossings    7 of 7 items passed, 92 s
            note: listed with a reason, and not verified: other/hresetn, other/rst_n
    PASS  equiv        6 of 6 items passed, 110 s
    PASS  frozen       11 of 11 items passed, 293 s
    PASS  gatesim      24 of 24 items passed, 313 s
    PASS  electrical   13 of 13 items passed, 514 s
    PASS  slack        36 of 36 items passed, 516 s
    PASS  clocks       16 of 16 items passed, 1618 s
    FAIL  goals        8 of 11 items passed, 0 s
            fail nets_rerouted: 21 (at most 20)
            fail cells_added: 3 (at most 0) [open: tool: ...]
            fail cells_removed: 3 (at most 0) [open: tool: ...]
    SIGNOFF FAIL rxe_metal (not signed off): 28 passed; failed: goals; not applicable: lock, antenna, levels, faults, record

The bound of ``nets_rerouted`` was wrong, not the layout: the edit touches 20 nets and also removes the net between ``rep_ready``'s last hold buffer and its input buffer, which the command counts as rerouted.
The configurations now bound it by 21 (commit d85f9bc), and ``signoff run --only bench,frozen,goals --record`` in the clone then passed it (21, at most 21); that partial run failed ``die_area_um2`` only because it left out the check that measures it, and the cell counts stand as the tool rows of ``tb/pending``.
The port check, which failed in run r44, passed (``port_buffers``: 0 ports meet logic with no buffer or pad between).

==============================  ======================  =======================
figure                          ``rxe`` (r38, 1.5)      ``rxe_metal`` (r45)
==============================  ======================  =======================
setup, slow corner              +59.8 ps                +49.0 ps
worst setup path                -                       ``rep_ready`` to ``report.fifo.buffer_tail[0]``
hold, fast corner               +11.3 ps                +11.3 ps
setup, fast corner              +237.0 ps               +221.1 ps
output setup, slow corner       -                       +113.8 ps (core reset to ``rep_valid``)
scan shift setup, slow corner   +204.7 ps               +204.7 ps
``clk`` port register skew      24.7 ps                 24.7 ps
static IR drop VDD / VSS        1.22% / 1.14%           1.22% / 1.14%
worst slew                      -                       232.7 ps (limit 320)
power, workload, typical        101.1 mW                101.1 mW
mutants                         29 of 30, 17 of 20      29 of 30, 17 of 20
coverage, lines and branches    100% / 100%             100% / 100%
netlist simulation              24 of 24                24 of 24
==============================  ======================  =======================

Every own check passed in the clone after the run, with the views check of commit f9e3f5f, which compares the combinational arcs from ``rst_n``::

    SCAN SHIFT PASS: 16 of 16 chains shift (clk 14 chains of 682-683, hclk 2 chains of 137-138 flops)
    XPROP PASS: 0 unknown control outputs after reset, 0 wrong levels in reset, over 503 clk and 252 hclk edges
    VT SHARE PASS: SLVT 0.00% (limit 32%), LVT 45.33%, RVT 54.67% of 56380 cells, 15 macros apart
    BENCH LATENCY PASS: report latency worst 11 cycles (limit 11) over 12 runs, feedthrough 2 cycles required in all 12 runs
    views: pass, 10048 arcs within the limit
    HOLD MARGIN PASS
    abstract trial: passes
    POWERUP PASS: BENCH PASS
    CELL CHANGES PASS

The views check found the late combinational arcs from ``rst_n`` within 0.5 ps of the block's timing at both corners and listed the four early ones of each corner as not compared, since the constraints set no hold check from the pin.
The power-up bench passed on the routed netlist of the level, and the cell comparison found no cell added, removed, resized or moved of 865,196.

Not done: the release run (run r47), and a run of the whole sign-off with the corrected bound, which the release run makes.
