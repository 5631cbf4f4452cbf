r04 placement after the constraint and encoder fixes, 512 states
================================================================

Three changes went in together: ``scan_en`` in func mode is timed from ``clk`` alone, the encoder registers two 64-bit population counts per chunk instead of one 128-bit count and writes its prefix adders out as carry networks, and the core registers the read address before its configuration read mux (the qualified read data had been 414 ps over the 1.0 ns crossing bound).

==============  =========  ========  ========
stage           cells      WNS (ps)  TNS (ps)
==============  =========  ========  ========
synthesis       56,042     -         -
detail_place    -          +14.2     0
==============  =========  ========  ========

Placement now meets the 1.0 ns clock at the slow corner with ideal clocks, scan flops, clock gates, 5% derates and 30 ps uncertainty in.
The encoder change added about 2,700 cells at 512 states.
The same netlist was then found to be 8,042 cells over the planned 48,000, and the block moved to 384 states (r01).
