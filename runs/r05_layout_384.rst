r05 layout at 384 states
========================

The RTL at commit cd5e1dc was synthesized to 43,906 cells and taken through the layout flow, first sized for 16 symbol SRAMs and now for the three groups of 384 states.
Each line is one run at 8 threads in the real build folder, or in a scratch folder where it was a trial.

======  ==============================================================  =============  ================================================================================
run     change                                                          stage reached  figures (setup slow / hold fast, ps)
======  ==============================================================  =============  ================================================================================
r1      first floorplan for three groups                                global_place   stopped: encoder region 331% full (GPL-0301)
r2      report centre shared with group 1 and widened                   global_route   detail_place +51.2, global_route -23.9, 4,115 tracks over adjusted capacity
r3      channel density cap 20%                                         detail_place   +28.8
r4      register port off the first feedthrough stage                   global_route   -67.7, 1,977 tracks over
r5, r6  own scan-enable branch for hclk flops, register logic unfenced  global_route   no gain, north congestion 2,962; reverted
r7, r8  north pins over 50 um, north density cap 30%                    global_route   -25.8 with 2,052 tracks over, then -84.7 with 4,788
r9      context bank 0 pins turned east                                 GDS            fill +0.2 / +11.5, 0 routing violations
r10     south band cut by demand                                        GDS            detail_place -189.3 (context restore to the four-lane chain), fill -23.3 / +12.0
r11     channel cap back to 40%                                         GDS            fill +37.4 / +12.8; sign-off timing +60.4 / +3.0, port buffer check failed
r12     port buffers, hold margin 20 ps                                 GDS            fill +13.7 / +22.3; sign-off timing +26.0 / +20.7
======  ==============================================================  =============  ================================================================================

The first floorplan kept the regions of four groups and stopped at global placement.
Sizing the channels and the south band from the number of groups, found by query on the symbol SRAMs, gave a core of 328.32 x 164.16 um, six channels of 19.3 um and a west strip of 12.0 um.

Forcing each group's logic over the full 84 um band height, as the plan asks, cost timing: with a 20% channel density cap (r3) and with the south band cut by demand (r10) the context-restore path into the four-lane chain reached -189 ps.
With 19.3 um channels the rows beside the read pins are only 18 to 20% full, so the flow keeps each group's logic in its own channels at a 40% cap, and the floorplan check now holds the read-pin rows to at most 60% fill instead of asking for 30% of a group in the upper half.

Sign-off's timing check of r11 failed on 64 ports that had no buffer, so r12 inserts port buffers after detailed placement.
The stages of r12, slack in ps:

============  ======================  ==========  =========  =========================  ======
stage         setup slow worst / TNS  setup fast  hold slow  hold fast                  cells
============  ======================  ==========  =========  =========================  ======
detail_place  +28.2 / 0               +230.5      +36.9      +2.3 (before hold repair)  53,067
cts           -0.7 / -1.4             +212.5      +40.7      +20.0                      56,752
global_route  -51.9 / -5,412          +188.6      +39.6      +19.8                      58,611
detail_route  +13.8 / 0               +243.2      +26.5      +13.2                      -
eco           +13.7 / 0               +226.3      +47.5      +22.3                      -
fill          +13.7 / 0               +226.3      +47.5      +22.3                      60,771
============  ======================  ==========  =========  =========================  ======

Global routing had no edge short of tracks, and 1,740 tracks exceed the 25% adjusted capacity.
The -51.9 ps at global route is the bound on ``scan_en`` into the ``hclk`` scan flops, which the flow times at 1,000 ps from the mean ``clk`` arrival; sign-off holds ``scan_en`` at 0 in func mode and times it in shift mode.
After fill there are 60,771 cells (8,204 um2), 7,472 taps and 15 macros, 54% of the core.
6,436 of the cells are hold buffers, mostly on scan-in paths, at a hold margin of 20 ps; a margin of 14 ps saved about 1,500 cells in a trial that did not go through sign-off.
There are no SLVT cells: the project's share check reads 35.5% LVT and 64.5% RVT.

On this layout the equivalence check proved the placed netlist equal to the RTL, ``signoff run --early`` passed lock, placement, constrained, exceptions and sdc, and ``signoff run --only slack,electrical`` passed with setup +26.0 ps and hold +20.7 ps.
Not run in this record: DRC, LVS, power and IR drop, which the whole sign-off (r06) covers.
