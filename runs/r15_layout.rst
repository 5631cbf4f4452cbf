r15 layout of the RTL frozen at c7b04c3
=======================================

The RTL of commit c7b04c3 differs from that of cd5e1dc in one statement of ``rxe_ahb``: the ``TABLE_DATA`` word write is a loop over the four words, each with a constant slice, where it was one indexed part-select.
``make rtl-equivalence`` proves the two RTL trees equal, every output and every register's next state.
The layout flow of commit 2091958 then ran from synthesis to GDS in the build folder at 8 threads, with the floorplan, outline, constraints and settings of run r12.
Its only changes to the flow are that the eco stage reads the extracted wires before its constraints and that the clock tree stage prints each net that its hold split changes.
The whole flow took 12 minutes, synthesis included.

After a stray call rebuilt the floorplan at 4 threads, the flow was run again from the power grid at 8 threads, and the DEF of every stage came out byte for byte the same as before.

Synthesis
---------

Synthesis gave 143 cells fewer than for the RTL of cd5e1dc (43,763 against 43,906 in its own count), and sign-off counts 43,748 against 43,891::

    unit            r12      r15
    report          28,591   28,596
    groups           8,853    8,735
    feedthrough      2,054    2,054
    regs             1,541    1,528
    ingress          1,343    1,342
    ahb                878      862
    total           43,906   43,763

Only ``ahb`` holds changed RTL, and it lost 16 cells.
The state groups lost 118 cells and ``regs`` 13 with no change in their RTL.
Synthesis maps for delay against the clock, and its own estimate of the worst path moved from 1 ps of slack to 2 ps short, so paths outside ``ahb`` were mapped differently too.
Which cells changed was not traced.
Registers are the same 9,699.

Layout
------

Figures from sign-off come from the whole run r16 on this layout, and those of r12 from run r13.
Hold buffers are classed by ``make hold-buffers``.

=========================================  ===========================  ===========================
figure                                     r12                          r15
=========================================  ===========================  ===========================
synthesized cells (sign-off)               43,891                       43,748
placed cells (sign-off)                    54,722                       54,262
hold buffers, scan link on one leaf        0                            0
hold buffers, scan link under one gate     62                           69
hold buffers, scan link, other gate/tap    46                           36
hold buffers at the feedthrough inputs     25                           0
hold buffers, other ports                  139                          209
hold buffers, functional                   190                          54
hold buffers, all                          462                          368
nets split before hold repair              8                            4
cell area (sign-off)                       7,741.3 um2                  7,722.6 um2
power, workload, typical corner            100.83 mW                    100.92 mW
wire length (sign-off)                     1,190,597 um                 1,190,713 um
setup, func, slow corner                   +39.6 ps (chunk 9 count)     +74.7 ps (chunk 11 count)
setup, shift, slow corner                  +324.5 ps                    +197.1 ps
hold, fast corner, both modes              +11.3 ps (AHB scan link)     +12.1 ps (chunk 1 scan link)
IR drop, VDD and VSS                       1.61% and 1.21%              1.13% and 1.10%
clk port register skew, slow corner        22.6 ps                      35.7 ps
flow's worst hold gap over sign-off        +0.8 ps                      +3.9 ps
flow's worst hold gap over flat reading    -                            +7.5 ps
=========================================  ===========================  ===========================

A change of this size moves every cell, because global placement starts from the new netlist.
For scale, r11 and r12, whose flows differ only in how the eco stage extracts its wires, differ by 6 ps of setup and 91 hold buffers, so only the larger differences are traced here.

The 94 fewer hold buffers come from two classes.
In r12, 139 of the 190 functional hold buffers sat inside report chunk 7, on short paths between its own registers; in r15 that chunk needs 2, and no chunk more than 9.
The path ends in chunk 7 were not traced to a cause, and the skew between those registers in r12 was not measured.
The byte stream inputs took 70 more, 195 against 125::

    port buses of the port hold buffers     r12    r15
    in_data                                  52     72
    in_data, in_valid                        39     65
    in_flow, in_valid                        11     26
    in_keep, in_valid                         6     17
    other byte stream                        14     15
    rep_ready, rep_data                       3      5
    scan_in                                   9      8

``make port-clocks`` gives the cause: at the fast corner the ingress registers are clocked 3.7 ps later against the port reference than in r12 (+0.5, +3.8 and +7.7 ps as minimum, mean and maximum, against -2.7, +0.1 and +4.9 ps), and an input with zero input delay needs that much more hold delay.
The feedthrough's first stage moved the other way, to 19.8 ps ahead of the reference at the fast corner against 14.0 ps, so its inputs need no hold buffer.

At the slow corner the first stage is 31.9 ps ahead on average and 35.5 ps at most (21.4 and 22.5 ps in r12), which is why sign-off's port register skew of ``clk`` rose from 22.6 to 35.7 ps, on ``feedthrough.first_data[40]``, within its limit of 50 ps.
Its clock gates take their clock one buffer up the tree, so the stage leads the tree by one buffer's delay, and the rest of the tree came out slower here (mean arrival 349.0 ps at the slow corner against 345.8 ps).

Setup at the slow corner, functional mode, improved by 35 ps, with the worst path still a population count of the report encoder (chunk 11, ``hit_reg[4]`` to ``halves[6]``).
These counts are the longest paths of the block, and which chunk binds, and by how much, follows their placement.
The setup slack in shift mode, on the request path from ``ahb.request_address[3]`` to ``regs.cmd_data[12]``, fell by 127 ps to +197.1 ps.
That path is a crossing with a maximum delay of its own, and its change was not traced.
The worst VDD drop moved from a register of chunk 6 to a clock buffer of chunk 9 and fell from 1.61% to 1.13%.
Power, area and wire length moved by less than 0.3%.

The pin placer places every pin but ``clk`` and the feedthrough's within its region of its edge by the netlist's connections, so with the new netlist 257 signal pins moved along their edges, by up to 79 um (``in_data[10]``), and 129 of them to the other layer of their edge (integration notes, section Outline and pins).
Their sides and regions are those of r12, and the floorplan check passes.

The four nets that the hold split changed, each with one load moved behind a ``BUFx2`` (from the clock tree stage's log)::

    hold split: report.chunks\[0\].encoder._0035_, 1 of 3 pins moved
    hold split: report.chunks\[0\].encoder._0054_, 1 of 3 pins moved
    hold split: report.chunks\[0\].encoder._0094_, 1 of 3 pins moved
    hold split: net12811, 1 of 6 pins moved

``net12811`` is the ``rep_ready`` input after its port buffer, which feeds the report FIFO.
The eight nets of r12, read from its database: ``_0332_`` and ``_0382_`` of chunk 5, ``_0332_`` of chunk 6, and ``_0033_``, ``_0085_``, ``_0088_``, ``_0092_`` and ``_0114_`` of chunk 8, each with one of three pins moved.

Constraints read after the wires in the eco stage
-------------------------------------------------

The eco stage of r15 was run a second time on the same detailed-routing database with the script of commit 6b5e077, which reads the constraints before the SPEF and so picks the port reference on wires that it has not yet read::

    eco stage                          constraints first    wires first (r15)
    nets touched                       526                  541
    hold buffers inserted              229                  229
    setup before repair                +30.4 ps             +32.8 ps
    hold before repair                 +4.6 ps             +3.9 ps
    setup after the eco stage          +30.5 ps             +33.2 ps
    hold after the eco stage           +12.3 ps             +12.1 ps

Both orders inserted 229 hold buffers, and setup as the flow reads it differs by 2.7 ps, from port paths timed against a different reference register.
Which buffers differ between the two databases was not compared, and the database of the first order was not signed off.

Hold margin
-----------

``make hold-margin`` on r15 against run r16 passes: the flow read at most 3.9 ps above sign-off (``report.prefix.late_distances[105]``, 47.6 against 43.7 ps) and at most 7.5 ps above the flat reading of the hand-off SPEF (``regs.report_count[2]`` at its scan input, 27.3 against 19.7 ps), against the margin of 8 ps.
The flat reading's gap is 0.9 ps above that of r09 (6.6 ps), and 0.5 ps below the margin.

What was not checked
--------------------

The cause of r12's hold buffers in chunk 7 was not found.
The cause of the shift-mode setup change was read only from the end points of the worst path.
No second layout of the same netlist was made to measure the spread of these figures directly.
