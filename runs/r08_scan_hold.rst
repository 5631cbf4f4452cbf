r08 scan chains ordered by clock gate
=====================================

In r06, 5,688 of the 60,379 placed cells were hold buffers, and 4,262 of them sat on the paths into the scan inputs of 3,507 flops.
The chains followed horizontal stripes across the core, so one link in three joined two flops under different clock gates or different taps of the tree.
The stitch now keeps the flops of one clock gate together, takes the gates in the order of their centres along a Hilbert curve, and orders the flops of each gate along the same curve.
Both layouts were built to GDS from the same RTL and floorplan (the r06 flow, rebuilt at commit 6d192ea at 4 threads, identical to r06 in cell count and sign-off figures; r08 with the new ``flow/scan_stitch.tcl`` at 8 threads).
``make scan-hold-paths`` writes the table behind the figures below, from the final database and SPEF at the fast corner, and ``signoff run --only slack,electrical,power`` gave the sign-off figures.

Scan-input paths at the fast corner
-----------------------------------

Each link is classed by how the two flops share their clock: the same leaf buffer, the same clock gate, the same tap without a gate, different gates or a gated and a free flop under one tap, or different taps.
Skew is the capture clock's late arrival less the launch clock's early arrival, net of the pessimism removed on the shared part of the tree.

==============  ===========================  ===========================  ==============
link            r06 links / hold cells        r08 links / hold cells        mean skew (ps)
==============  ===========================  ===========================  ==============
same leaf       4,285 / 670                  7,918 / 1,674                0.4
same gate       1,397 / 525                  1,181 / 449                  3.8 to 4.0
same tap, free  675 / 206                    486 / 237                    4.8 to 5.7
other gate      2,515 / 1,968                64 / 23                      9.9
gated and free  571 / 432                    -                            8.5
other tap       240 / 450                    34 / 46                      18.0 to 18.4
scan input pin  16 / 11                      16 / 32                      -
all             9,699 / 4,262                9,699 / 2,461
==============  ===========================  ===========================  ==============

A link between two gates in r06, from ``report.chunks[5].encoder.hit_reg[84]`` to ``report.chunks[2].encoder.hit_reg[103]`` (0.86 um apart), shows the cause.
The two branches part at ``clock_tap_2_south_buffer``; the launch clock arrives at 199.5 ps early and the capture clock at 232.5 ps late, less 18.1 ps of common-path pessimism, so the capture edge is 14.9 ps later::

    199.5 ^ report.chunks[5].encoder.hit_reg[84]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
    226.8 v report.chunks[5].encoder.hit_reg[84]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
    241.1 v hold49334/Y (BUFx2_ASAP7_75t_R)
    253.2 v hold42416/Y (BUFx2_ASAP7_75t_R)
    269.3 v hold42417/Y (BUFx4_ASAP7_75t_R)
    269.3 v report.chunks[2].encoder.hit_reg[103]$_DFF_P_/SI (SDFHx1_ASAP7_75t_L)
    232.5 ^ report.chunks[2].encoder.hit_reg[103]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
      8.0   clock uncertainty
    -18.1   clock reconvergence pessimism
      6.6   library hold time
     40.3   slack (MET)

Without the three buffers the SI pin would see the edge at 226.9 ps, against 229.0 ps required, and the flow's 20 ps hold margin asked for 22 ps more.
The wire from ``QN`` to ``SI`` adds 0.1 ps on these short links and is not the cause.

Within one leaf the requirement itself needs the delay.
In r08, from ``report.chunks[1].encoder.hit_reg[104]`` to ``hit_reg[103]`` on one leaf, the clock-to-``QN`` delay is 29.9 ps, the SI hold time 9.9 ps, the uncertainty 8.0 ps and the skew 1.4 ps, which leaves 10.7 ps without a buffer; one ``BUFx2`` (14.0 ps) lifts it to 24.7 ps, above the 20 ps margin.
Such links take 1,674 buffers for the 7,918 links on one leaf.
The margin stays at 20 ps, because a top that times the block flat reads its hold a few picoseconds worse than the block alone.

Before and after
----------------

=========================================  ==================================  ===================================
figure                                     r06                                 r08
=========================================  ==================================  ===================================
placed cells (fill and taps aside)         60,379                              59,419
hold buffers, all                          5,688                               4,988
hold buffers on scan-input paths           4,262                               2,461
hold buffers at the feedthrough inputs     471                                 1,098
design area reported by the flow           29,055 um2                          28,967 um2
scan chains, flop-to-flop length           36,012 um (longest chain 3,977 um)  35,656 um (longest chain 4,967 um)
sign-off setup, func, slow corner          +57.6 ps (encoder mask)             +17.2 ps (``in_valid`` to ``ingress.slot``)
sign-off hold, fast corner                 +5.1 ps (``ft_in_data[0]``)         +21.0 ps (feedthrough chain link)
sign-off power, workload, typical corner   101.38 mW                           101.35 mW
=========================================  ==================================  ===================================

Hold buffers are counted by the name that the repair gives them; the figure of 6,436 in the r05 record counted the r05 layout.
The hold buffers at the feedthrough inputs rose because the tree came out differently: the first stage is now clocked 36.4 ps after the register to which the port budgets are referred, at the fast corner, against 29.5 ps before, so each of its inputs needs about 7 ps more.
The worst setup path moved to the stream input ``in_valid``, whose path to ``ingress.slot`` carries four hold buffers (``hold43600``, ``hold43601``, ``hold43631``, ``hold43632``) that the repair placed for the hold of endpoints on the same nets; it still meets with 17.2 ps.
Clocking the feedthrough's first stage earlier, and splitting the shared input nets before hold repair, are untried.
