r02 first placement at 512 states
=================================

The first full netlist (52,552 cells, 11,622 flops, 19 macros) went through floorplan, power grid, scan swap, global placement, scan stitching and detailed placement at 8 threads, with the func constraints and ideal clocks.

==============  ===========  ========  ==============
stage           utilization  WNS (ps)  TNS (ps)
==============  ===========  ========  ==============
global_place    52%          -681      -1,965,091
detail_place    52%          -221      -1,654,969
==============  ===========  ========  ==============

Of the 11,801 failing endpoints, 11,481 were scan-enable pins of scan flops.
The func constraints gave ``scan_en`` a second input delay of 800 ps against ``hclk``, and the 1,000 ps bound on hclk-to-clk paths then left about 200 ps for a tree of 12,000 loads.
The remaining 320 endpoints were led by the encoder's 128-bit population count at -210 ps, a chain of about 14 full adders.

The picture showed the channels of group 0 and the east channel nearly empty, with group logic bunched in the middle channels (review finding R3).

Fixes that followed: ``scan_en`` is timed from ``clk`` alone (r04), the count is split into two 64-bit halves (r04), and placement regions keep each group's logic in its own channels (r03).
