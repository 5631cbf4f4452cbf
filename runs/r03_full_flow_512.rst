r03 first pass to GDS at 512 states
===================================

The layout flow was taken through the clock tree, global and detailed routing, an ECO stage and fill to a merged GDS, still on the r02 netlist and constraints, over several runs at 8 threads.
Figures at the slow corner after extraction, hold at the fast corner.

===  ==============================================  ============  ========  ==========  =========  ==========  ===  ==========
run  change                                          stage         WNS (ps)  TNS (ps)    hold (ps)  edges over  DRC  area (um2)
===  ==============================================  ============  ========  ==========  =========  ==========  ===  ==========
p1   regions kept through legalization               detail_place  -2,210    -5,275,236  -          -           -    rejected
p2   regions for global placement only               detail_place  -242      -1,810,710  -          1,914       -    35,640
p4   both corners, clock tree, routing               fill          -273      -2,408,527  +0.48      3,379       0    36,695
p9   configuration flops fenced above the read pins  fill          -252      -2,206,413  +3.98      1,889       0    37,158
p13  hold margin 8 ps                                fill and GDS  -242      -2,212,248  +2.69      2,192       0    36,574
===  ==============================================  ============  ========  ==========  =========  ==========  ===  ==========

No gcell edge was short of tracks; the edges counted are over the 25% derated capacity.
Keeping the regions through legalization threw repair buffers up to 304 um from their nets, so regions now steer global placement only.
With them 98 to 99.9% of each group's cells sit in its two channels, about half in the upper half, and each group's encoders in the south band under it.

The clock tree has its trunk along the north edge of the macro band with taps into every channel; ``clk`` insertion delay was 370 to 394 ps with 24 ps of skew and at most 43 ps of slew at a register, and ``hclk`` 90 ps.
The SRAM clock pins are joined after the tree, each through its own buffer, and arrive at 260 to 270 ps.

The worst setup paths were still the scan-enable fault of r02 (-242 ps) and the population count (-157 ps).
At a 20 ps hold margin the repair added about 12,200 hold buffers, mostly on direct scan-in paths, and about 5,900 at 8 ps; the routed design had 72,600 cells against 52,370 synthesized.
Not run: sign-off, DRC and LVS on the GDS, power and IR drop, and shift-mode timing.
