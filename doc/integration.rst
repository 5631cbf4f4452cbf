Marbachi-RXE integration notes
==============================

Marbachi-RXE is the regular-expression match engine of one 25 Gb/s flow group, and the SmartNIC carries 16 instances of it.
Each instance is the hardened block ``rxe`` (top module ``rxe_top``), laid out flat in ASAP7 with 384 states and 15 SRAM macros.
It runs its datapath on ``clk`` at 1.0 GHz and its AHB-Lite slave on ``hclk`` at 500 MHz, and it carries two register stages of the 512-bit packet datapath between the parser and the DMA block.
What is seen at the ports and registers is specified in "Marbachi-RXE interface", and the floorplan and clock structure are derived in "Marbachi-RXE design plan".

Release 1.5 lays out both levels afresh from RTL that carries the per-flow clear of release 1.4 (``FLOW_CLEAR``), the hold of a transfer in the reset tail of the AHB-Lite port and a revision in ``ID``, and it adds spare cells.
Each level keeps the outline, macro placement, power grid, pin positions and clock structure of its release 1.3 layout (section Replacing an earlier release).
The layout figures below are those of the release 1.3 layouts, from the runs named with them, except where a section gives those of release 1.5 (runs r36 to r40).

Release 1.6 changes the final layouts of release 1.5 in metal alone, as the levels ``rxe_metal`` and ``rxe512_metal``.
Spare gates hold ``in_ready`` and ``rep_valid`` low while ``rst_n`` is low, and the revision in ``ID`` becomes 0x04.
No cell is added, removed, resized or moved, so each level keeps the outline, placement, pins and clock tree of its 1.5 layout.

Figures marked run r15 come from the final layout of run r15, which the layout flow of commit 2091958 built from the RTL of commit c7b04c3, as the run record "r15 layout of the RTL frozen at c7b04c3" describes.
Sign-off figures come from run r16, the whole sign-off of the r15 layout, and are marked so.
Clock and port figures were measured again on the final layout of run r15, and each section says how.
A figure that could not be measured again keeps the run that made it, and the text says so.
Since run r09 the layout flow has changed in three ways that bear on these notes (design plan, section Timing closure).
Hold repair aims at 8 ps of margin in place of 20 ps, the eco stage times the routed block on wires that OpenROAD extracts as sign-off does, and the clock gates of the feedthrough's data stages take their clock one buffer up the tree, so that both stages are clocked ahead of the port reference.
Since commit 2091958 the eco stage also reads the extracted wires before its constraints, so that it picks the port reference on them.
The r15 layout carries 368 hold buffers, where the r12 layout carried 462 and the r09 layout 4,988 (run records "r11 and r12 hold buffers taken out at their causes" and "r15 layout of the RTL frozen at c7b04c3").
The slow corner is SS at 0.63 V and 100 C, the fast corner FF at 0.77 V and 0 C.
Release 1.3 was signed off: the release run of sign-off on the r15 layout, run r23, ended SIGNOFF PASS with nothing open, as run r17 of release 1.2 had, and the derivative's release run r22 did the same for ``rxe512``.
At release 1.5 ``rxe`` and ``rxe512`` are signed off by their release runs r40 and r41.

Outline and pins
----------------

==========================  ==============================================
figure                      value, run r15
==========================  ==============================================
die                         332.64 x 168.48 um (56,043.2 um2)
core                        328.32 x 164.16 um, 2.16 um inside the die
signal routing              M2 to M7
supply                      M1 and M2 rails, M5 and M8 over the macros, M9
pins                        M4 and M6 on the west and east edges, M5 and M7 on the north and south edges
supply pins                 VDD and VSS on M9 (see Power)
==========================  ==============================================

The sides below hold for the block placed in R0.
The byte stream and the feedthrough enter on the west edge, the feedthrough leaves on the east edge, the reports leave on the south edge, and the AHB-Lite port is on the north edge.
Mirroring about the vertical axis (MY) swaps west and east, and mirroring about the horizontal axis (MX) swaps north and south.

Positions are pin centres from the south-west corner of the die, given as y on the west and east edges and as x on the south and north edges.
The feedthrough pins are in bit order from the top of the band down.
Within the other ranges the pin placer has set the bits in no bus order, and the pin table among the views gives the place of each bit.
Against the r12 layout, ``clk`` and the feedthrough pins keep their places and layers, while the pin placer has moved the other 257 signal pins along their edges, by up to 79 um (``in_data[10]``), and 129 of them to the other layer of their edge, so a top must take the pin positions from the views of the layout that it instantiates.

.. list-table::
   :header-rows: 1

   * - edge
     - ports
     - direction
     - layer
     - position (um), run r15
   * - west
     - ``clk``
     - in
     - M4
     - 93.996
   * - west
     - ``rst_n``
     - in
     - M6
     - 54.160
   * - west
     - ``in_valid``, ``in_sop``, ``in_eop``, ``in_keep[3:0]``, ``in_flow[5:0]``, ``in_ready``
     - in, ``in_ready`` out
     - M4, M6
     - 54.03 to 54.83
   * - west
     - ``in_data[31:0]``
     - in
     - M4 (20 bits), M6 (12 bits)
     - 54.73 to 133.93
   * - west
     - ``ft_in_valid``
     - in
     - M4
     - 165.276
   * - west
     - ``ft_in_data[255:0]``
     - in
     - M4
     - 165.180 (bit 0) down to 138.060 (bit 255)
   * - west
     - ``ft_in_data[511:256]``
     - in
     - M6
     - 165.264 (bit 256) down to 138.064 (bit 511)
   * - east
     - ``ft_out_valid``, ``ft_out_data[511:0]``
     - out
     - M4, M6
     - the layer and position of the matching input
   * - south
     - ``rep_valid``
     - out
     - M5
     - 142.668
   * - south
     - ``rep_ready``
     - in
     - M7
     - 143.248
   * - south
     - ``rep_data[63:0]``
     - out
     - M5 (31 bits), M7 (33 bits)
     - 142.96 to 156.56
   * - north
     - ``hclk``
     - in
     - M7
     - 146.448
   * - north
     - ``hresetn``
     - in
     - M7
     - 145.168
   * - north
     - ``hsel``, ``htrans[1:0]``, ``hwrite``, ``hsize[2:0]``, ``hprot[3:0]``, ``hmastlock``, ``hready``, ``hreadyout``, ``hresp``
     - in, ``hreadyout`` and ``hresp`` out
     - M5, M7
     - 144.02 to 148.37
   * - north
     - ``hburst[2:0]``
     - in
     - M5, M7
     - 144.30 to 144.53
   * - north
     - ``haddr[31:0]``
     - in
     - M5 (16 bits), M7 (16 bits)
     - 144.59 to 190.96
   * - north
     - ``hwdata[31:0]``
     - in
     - M5 (21 bits), M7 (11 bits)
     - 141.80 to 147.34
   * - north
     - ``hrdata[31:0]``
     - out
     - M5 (19 bits), M7 (13 bits)
     - 141.32 to 146.99
   * - north
     - ``scan_in[15:0]``
     - in
     - M5 (8 bits), M7 (8 bits)
     - 142.86 to 143.92
   * - north
     - ``scan_en``
     - in
     - M7
     - 151.312
   * - north
     - ``scan_out[15:0]``
     - out
     - M5 (11 bits), M7 (5 bits)
     - 189.52 to 191.25

Inside the block, signals are routed on M2 to M7.
M8 carries supply straps over the macros, and M9 carries supply straps across the whole block.
The LEF abstract obstructs M1 to M9 over the whole outline.
The top therefore routes nothing over an instance and meets it only at its pins.

Clocks
------

``clk`` enters at the middle of the west edge and drives a root buffer beside the pin, a trunk up the west strip and along the north edge of the macro band to one buffer over each group, and tap buffers at the top of each channel, in the bands under and over each group and in the west strip.
The tree builder has added the leaf levels below the taps (design plan, section Clocks).
The SRAM clock pins hang on buffers of their own, fed from the nearest tap.
``hclk`` enters on the north edge and has a small tree in the north band.

The insertion delays below were read from the final DEF of run r15 with OpenROAD's timer, one corner a session, with the hand-off SPEF and the functional constraints without their driving cells, which is how the timing views are written.
The edge at the clock pin is ideal, and each figure lies midway between the early and the late arrival with the derates in force.
The midpoint cancels the 5% derate to within 0.6 ps, and it also averages the early and the late pin loads, which differ (see below).
Port registers are the flops that take an input or drive an output of the byte stream, report, feedthrough and AHB-Lite ports.
Their ``clk`` mean lies below that of all flops, because 1,024 of them are the feedthrough's data flops, whose clock gates take their clock one buffer up the tree (see Port timing).

.. list-table:: Insertion delay from the clock pin, run r15
   :header-rows: 1

   * - clock
     - corner
     - clock pins
     - min (ps)
     - mean (ps)
     - max (ps)
   * - ``clk``
     - slow
     - 9,457 flops
     - 289.5
     - 325.9
     - 351.6
   * - ``clk``
     - slow
     - 1,193 port flops
     - 289.5
     - 305.6
     - 327.2
   * - ``clk``
     - slow
     - 15 SRAMs
     - 234.7
     - 269.2
     - 305.1
   * - ``clk``
     - fast
     - 9,457 flops
     - 180.6
     - 204.3
     - 221.0
   * - ``clk``
     - fast
     - 1,193 port flops
     - 180.6
     - 191.1
     - 209.6
   * - ``clk``
     - fast
     - 15 SRAMs
     - 150.7
     - 167.0
     - 192.9
   * - ``hclk``
     - slow
     - 242 flops
     - 61.7
     - 64.3
     - 65.8
   * - ``hclk``
     - slow
     - 211 port flops
     - 61.7
     - 64.2
     - 65.8
   * - ``hclk``
     - fast
     - 242 flops
     - 37.1
     - 39.8
     - 41.0
   * - ``hclk``
     - fast
     - 211 port flops
     - 37.1
     - 39.8
     - 41.0

The timing views carry this spread as the minimum and maximum clock tree path of each clock pin.
For a rising edge at zero input slew, these are the earliest early arrival and the latest late arrival at any clock pin, SRAMs included, without derates.
They are not midpoints, so the maximum of a view lies above the maximum in the table above.
For an early arrival the timers load each net with the smallest pin capacitance of the Liberty's capacitance ranges, and for a late arrival with the largest (1.72 fF and 2.26 fF at the input of a BUFx12f_ASAP7_75t_L).
Without any derate, the early and the late arrival at one ``clk`` pin therefore differ by 6.4 to 20.9 ps at the slow corner and by 3.7 to 10.6 ps at the fast corner (run r15).

The latest ``clk`` flop at the slow corner is ``groups[2].state_group.config_kind_bits[2].config_words[3].bits[7]``.
Without derates its early arrival is 341.7 ps and its late arrival 360.5 ps, which is the maximum of the view.
Their midpoint is 351.1 ps, or 351.6 ps with the derates, which is the 351.6 ps of the table to within 0.1 ps.
The view exceeds the table by 8.9 ps because the table halves the 18.7 ps between the early and the late load, less the 0.5 ps by which the derates raise the midpoint.
With the capacitance ranges taken out of the Liberty files, OpenSTA gives that flop 360.3 ps both early and late, which is its own late arrival with the ranges and lies 0.1 ps under the layout tool's.
The views are therefore correct.
The views below are those that the flow described under Views wrote from the final layout of run r15.

.. list-table:: Clock tree paths of the views against the arrivals without derates, run r15
   :header-rows: 1

   * - clock
     - corner
     - view min (ps)
     - earliest early arrival (ps)
     - view max (ps)
     - latest late arrival (ps)
     - midpoint at that pin (ps)
   * - ``clk``
     - slow
     - 231.5
     - 231.5 (context SRAM of bank 0)
     - 360.5
     - 360.5
     - 351.1
   * - ``hclk``
     - slow
     - 58.8
     - 58.8
     - 68.8
     - 68.8
     - 65.6
   * - ``clk``
     - fast
     - 148.9
     - 148.9 (a symbol SRAM)
     - 226.0
     - 226.0
     - 220.8
   * - ``hclk``
     - fast
     - 35.8
     - 35.8
     - 42.4
     - 42.4
     - 40.9

The arrivals were read with the layout tool's timer at every flop and SRAM clock pin, in the set-up of the session that writes the views, with the derates removed.

Sign-off reports a larger mean, because it keeps the BUFx4 that the constraints put on all inputs, clock pins included, and extracts the parasitics again.
On the r15 layout the driving cell adds 9.7 ps on ``clk`` and 21.4 ps on ``hclk`` at the slow corner, and sign-off's extraction (run r16) reads the ``clk`` tree 13.3 ps slower than the hand-off SPEF does, and the ``hclk`` tree the same.
These shares were read with OpenROAD's timer in the set-up of the insertion table, with sign-off's parasitics, with and without the driving cells, and with the driving cells the ``clk`` mean is sign-off's 349.0 ps.

=============================================  ===========  ===========  ===========
sign-off figure, run r16                       slow         typical      fast
=============================================  ===========  ===========  ===========
``clk`` mean at the registers (ps)             349.0        266.1        219.6
``hclk`` mean at the registers (ps)            85.6         61.4         48.7
``clk`` skew (ps)                              61.4         48.0         40.1
port register skew, ``clk`` / ``hclk`` (ps)    35.7 / 2.4   27.9 / 2.6   23.1 / 2.7
clock slew at the clock pins, max (ps)                      31.8
=============================================  ===========  ===========  ===========

The earliest ``clk`` registers at all three corners, and the port registers furthest from the mean, are those of the feedthrough's first stage, whose clock gate takes its clock one buffer up the tree.
Without the feedthrough's two data stages, whose clock gates both do so, the ``clk`` skew at the slow corner is 40.6 ps, against 33.8 ps on the r12 layout (run r13).
The ``clk`` port register skew at the slow corner rose from 22.6 ps in run r13 to 35.7 ps, on ``feedthrough.first_data[40]``, which leaves 14.3 ps to sign-off's limit of 50 ps, and the latest registers are now those of state group 0, 25.7 ps after the mean.
Sign-off measures each port register's distance from the mean of all 9,457 ``clk`` sinks, and the figure is set by the earliest one, a register of the feedthrough's first stage in both layouts.
Between the two layouts it came 9.8 ps earlier and the mean 3.2 ps later.
Below the first stage's clock gate the tree builder made a faster branch for the r15 netlist: it sized the gate to ICGx8DC, where it chose ICGx5 for r12, which is 7.5 ps faster, and its branch and leaf buffers are 5.7 ps faster.
The flow changes between the two layouts touch no step of the tree, and a rerun of the clock tree stage of each layout from its placed database gave each layout's gate again, so the new netlist and its placement, not the flow, moved the figure.
From release 1.5 on the flow sets both feedthrough clock gates to ``ICGx5_ASAP7_75t_L`` after the tree is built, the size that the builder chose for the first stage in runs r13 and r21, so the skew no longer follows the builder's choice.
The ``clk`` port register skew at the slow corner is then 24.7 ps at ``rxe`` (run r38), set by ``feedthrough.second_data[299]`` 24.7 ps ahead of the mean of 348.1 ps.

The port budgets count from the mean register arrival of their clock and hold as written when an instance's registers are clocked at the same time as the neighbour's.
The top's tree must therefore reach each instance's ``clk`` pin about 326 ps (slow corner) or 204 ps (fast corner) ahead of the neighbours' registers, and its ``hclk`` pin about 64 ps or 40 ps ahead (run r15).
For ``clk`` this is what the r12 layout asked for to within 1 ps, and for ``hclk`` it is 3 ps less at the slow corner and 1 ps less at the fast corner (67 ps and 41 ps in run r12).
The ``clk`` insertion changes by 122 ps between the corners, and a top tree whose delay scales otherwise leaves the difference as skew at one of them.
The skew that each interface tolerates is given under Port timing.

Port timing
-----------

In the functional mode each data port is timed against the mean register arrival of its clock, with the budget below as its maximum delay and 0 as its minimum delay on all inputs and outputs.
The constraints add 30 ps setup and 8 ps hold uncertainty and 5% derates on cells and nets.
A driving neighbour must therefore bring an input to the pin no later than the budget after its clock edge and must not change it before that edge.
A receiving neighbour may spend at most the budget from the pin to its register, setup included, and its path from the pin must cover its register's hold time.

The slacks were read from the final DEF of run r15 with sign-off's extraction (run r16) and the functional constraints as written, with ``scan_en`` held low as sign-off holds it, one corner a session.
The parasitics are read before the constraints, so that the reference register of the port budgets is picked on the extracted wires, as in sign-off.
The worst setup and hold slacks of the whole block in those sessions equal sign-off's (+74.7 ps at the slow corner and +12.1 ps at the fast corner).
With the hand-off SPEF the port slacks differ from these by at most 22.6 ps in setup (the AHB-Lite outputs) and 5.6 ps in hold (the report outputs).
That hand-off SPEF came from the router's own extraction.
Since release 1.4 the hand-off SPEF comes from OpenROAD's extraction of the final layout with the settings that sign-off uses (``flow/extract.tcl``).
On the final layouts of release 1.4 it equalled sign-off's parasitics net for net, so that every port's slack with the hand-off SPEF equalled sign-off's at both corners (run r34).
No port path passes through an SRAM, and none of these figures rests on the SRAM models.

.. list-table:: Port timing in the functional mode, run r15
   :header-rows: 1

   * - interface
     - inputs
     - outputs
     - clock
     - budget (ps)
     - setup slack at slow, in / out (ps)
     - hold slack at fast, in / out (ps)
   * - byte stream
     - ``in_valid``, ``in_data``, ``in_keep``, ``in_flow``, ``in_sop``, ``in_eop``
     - ``in_ready``
     - ``clk``
     - 400
     - 132.4 / 177.0
     - 22.2 / 69.8
   * - reports
     - ``rep_ready``
     - ``rep_valid``, ``rep_data``
     - ``clk``
     - 550
     - 100.7 / 126.2
     - 26.7 / 48.1
   * - feedthrough
     - ``ft_in_valid``, ``ft_in_data``
     - ``ft_out_valid``, ``ft_out_data``
     - ``clk``
     - 500
     - 114.8 / 157.1
     - 12.7 / 66.5
   * - AHB-Lite
     - ``hsel``, ``haddr``, ``htrans``, ``hwrite``, ``hsize``, ``hburst``, ``hprot``, ``hmastlock``, ``hwdata``, ``hready``
     - ``hreadyout``, ``hresp``, ``hrdata``
     - ``hclk``
     - 900
     - 575.1 / 411.4
     - 20.3 / 91.6
   * - scan chains 0 to 13
     - ``scan_in[13:0]``
     - ``scan_out[13:0]``
     - ``clk``
     - 400
     - 217.3 / 176.9
     - 15.8 / 64.4
   * - scan chains 14 and 15
     - ``scan_in[15:14]``
     - ``scan_out[15:14]``
     - ``hclk``
     - 800
     - 1,034.8 / 973.7
     - 13.3 / 72.5

A block clocked later than its neighbour gains setup and loses hold on the inputs that the neighbour drives, and the reverse on the outputs that the neighbour receives.
The table below turns the slacks above into the skew that the top may leave between an instance's registers and those of each neighbour, with the neighbour at its budget.
It takes setup from the slow corner and hold from the fast one and leaves nothing for the top's uncertainty.
It bounds the skew rather than budgets it.

=============================  ===========================  ============================
neighbour, run r15             instance later by (ps)       instance earlier by (ps)
=============================  ===========================  ============================
byte stream                    22.2                         69.8
reports                        26.7                         48.1
parser, feedthrough input      12.7                         114.8
DMA block, feedthrough output  157.1                        66.5
AHB-Lite fabric                20.3                         91.6
=============================  ===========================  ============================

The least hold margin of the block is +12.1 ps at the fast corner in both modes, on a scan link inside report chunk 1, from ``report.chunks[1].encoder.hit_reg[14]`` to the scan input of ``report.chunks[1].encoder.hit_reg[122]`` (sign-off, run r16).
No port takes part in that path.
At the ports the least hold margin is +12.7 ps at the fast corner, from ``ft_in_valid`` to ``feedthrough.first_valid`` (run r15, as sign-off reads it in run r16), so the parser still bounds how much later an instance may be clocked.
On the r12 layout that bound was +12.0 ps, from ``ft_in_data[6]`` to ``feedthrough.first_data[6]``.
The valid flop of the first stage is clocked within 0.3 ps of the port reference, while the data flops are clocked ahead of it (see below), so the data inputs now hold +15.7 ps (``ft_in_data[284]``) and ``ft_in_valid`` binds.
The AHB-Lite fabric follows with +20.3 ps (``hwdata[19]`` to ``ahb.request_data[19]``), against +15.3 ps in run r12, and the byte stream with +22.2 ps (``in_data[6]`` to ``ingress.slot[1][18]``), against +19.0 ps.
A neighbour whose clock-to-pin delay is above zero at the fast corner gives that much more room.
The reports bound the other direction, because the hold of ``rep_data[26]`` at the fast corner leaves 48.1 ps for an instance clocked earlier than the report receiver, against 49.9 ps in run r12.
The setup of ``in_valid`` to the ingress slots, which bounded that direction in run r09 with 17.2 ps, leaves 132.4 ps, and the setup of the parser's inputs, now bound by ``ft_in_valid`` at the enable of the first stage's clock gate, leaves 114.8 ps, against 141.8 ps in run r12.

The feedthrough passes ``ft_in_valid`` and ``ft_in_data`` through two register stages on ``clk``, so its outputs follow its inputs two edges later, as all 12 testbench runs of run r16 measured.
The first stage stands at x = 96 to 125 um and the second at x = 206 to 235 um, both in the north band at y = 137 to 166 um (run r15).
Each neighbour has 500 ps of the 1.0 ns cycle, and the block has the rest for about 100 um of wire from the west pins to the first stage, and as much from the second stage to the east pins.
The clock gates of both data stages take their clock from the net ahead of the north tap buffer, so both stages are clocked ahead of the port reference, while the paths between them keep their skew.
``make port-clocks`` reads their arrivals on the database and extraction of the eco stage, midway between early and late, against the port reference.

==========================  ===========================  ===========================
data flops, run r15         slow corner (ps)             fast corner (ps)
==========================  ===========================  ===========================
first stage (512)           -35.5 to -29.8, mean -31.9   -23.0 to -17.7, mean -19.8
second stage (513)          -16.5 to +0.8, mean -15.2    -12.6 to -4.7, mean -11.2
==========================  ===========================  ===========================

On average the first stage leads the port reference by 10.5 ps more at the slow corner and by 5.8 ps more at the fast corner than on the r12 layout.
The early capture clock at the first stage gives the feedthrough data inputs their hold margin with no hold buffer (run r15), where the r12 layout needed 25 and run r09 1,195, and takes as much time from their setup.
The early launch clock at the second stage adds to the setup of the feedthrough outputs and takes from their hold.
In run r15 the paths from the data pins to the first stage have 142.5 ps of setup slack at the slow corner and 15.7 ps of hold slack at the fast corner, the path between the stages 551.2 ps of setup slack at the slow corner and 31.1 ps of hold slack at the fast corner, and the path from the second stage to the pins 157.1 ps of setup slack and 66.5 ps of hold slack.
``ft_in_valid`` has 114.8 ps of setup slack at the first stage's clock gate and 12.7 ps of hold slack at the valid flop.
The data stages are clock-gated by valid, the valid stages are clocked every cycle, and nothing in the feedthrough is reset.
It therefore passes every beat while ``clk`` runs, through a core reset too, and stopping an instance's ``clk`` stops the datapath between the parser and the DMA block.

Resets
------

``rst_n`` and ``hresetn`` are asynchronous at the pins and enter their domains through two-flop synchronizers, so the top may assert and release them at any time, within the minimum low times of the table below.
A domain's clock must run while its reset is low, because the registers behind it reset synchronously.
Each reset can be applied alone.
At power-up ``hclk`` must run with ``hresetn`` low for at least four cycles before ``rst_n`` rises, so that a core request raised by the random power-up state of the ``hclk`` side is cleared while the core domain is still in reset.

``hresetn`` is the bus reset of AHB-Lite, and the block relies on the rule that AHB-Lite sets for it.
Every master drives IDLE while ``hresetn`` is low and starts a transfer only on an ``hclk`` edge after it has risen.
The top must therefore hold every master that can address the block in reset while the block's ``hresetn`` is low, for example by driving both from one reset.
A master left running while the pin is low breaks the rule, and a write of it that is sampled once the ``hclk`` domain is in reset is ignored with OKAY and lost ("Marbachi-RXE interface", section Transfers beyond the master rule).

The release of ``hresetn`` stays asynchronous, as in releases 1.3 and 1.4, so a top needs no change for it.
Besides its synchronizer the pin reaches one flop, ``ahb.tail_pending``, which marks a transfer held in the reset tail.
Under the master rule no address phase is on the bus when the pin rises, so that flop's next state does not depend on the pin at the rise, and the constraints bound the path by the same maximum delay of 1,000 ps as the synchronizer's, with no hold requirement.
A top keeps the bounded delay on ``hresetn`` that it had for releases 1.3 and 1.4, and needs no new constraint or exception for the pin.

.. list-table::
   :header-rows: 1

   * - reset
     - minimum low
     - domain in reset
     - first access after the reset ends
   * - ``rst_n``
     - four ``clk`` cycles
     - from the third ``clk`` edge after the fall to the eleventh edge after the rise
     - a beat offered in the first cycle is accepted within two cycles, and a core register access ends with ERROR for up to three ``hclk`` cycles while the ``hclk`` side still sees the core in reset
   * - ``hresetn``
     - two ``hclk`` cycles
     - from the third ``hclk`` edge after the fall
     - a transfer sampled on the second or third ``hclk`` edge after the rise is held until the domain leaves reset and then performed, one sampled on the fourth edge or later is handled at once, and the first core access waits until the handshake from before the reset has finished

The four cycles of ``rst_n`` let the pin rise only after the core domain is in reset, which it enters on the third ``clk`` edge after the fall, or on the fourth when the first edge comes too close to the fall for the synchronizer.

A core reset alone clears the state vector, the ``start``, ``self`` and ``end`` bits, the flow valid bits, the counters, the pipeline and the report FIFO, and drops beats, reports and posted writes in flight.
``in_ready`` and ``rep_valid`` are low from the fall of ``rst_n``, and from power-up, until the core domain leaves reset on the eleventh edge after the rise.
A report word that the DMA block has not taken when the pin falls is withdrawn, as ``rep_valid`` falls with no transfer.
The symbol tables, the ``hclk`` side and the feedthrough carry on.
An AHB reset alone clears the request and response state of the ``hclk`` side, and traffic on ``clk`` continues.
The exact edges, and the outcome of an access in flight when a reset asserts, are given in "Marbachi-RXE interface", sections Resets and Local and core accesses.

Besides its synchronizer, ``rst_n`` gates ``in_ready`` and ``rep_valid`` directly, so the top sees a combinational path from the pin to both outputs, and the timing views carry it as a combinational arc.
The functional constraints start that path at the pin, with an input delay of zero and no reference register, and bound it by the 1,000 ps of the pin's maximum delay less the port's output delay, which leaves 450 ps to ``rep_valid`` and 600 ps to ``in_ready``.
A neighbour that keeps its budget of 550 ps or 400 ps from the port to its register then sees the fall within 1,000 ps of the pin.
The outputs still fall at no fixed ``clk`` edge, because the pin is asynchronous.
A parser or DMA block that is out of reset when the pin falls can sample ``in_ready`` or ``rep_valid`` unsettled on the edge closest to the fall, and a beat or word on that edge may or may not be transferred, while the core reset drops it inside the block either way.
With the low time kept, the rise of the pin does not reach the outputs, which the core reset holds low until the eleventh edge after it.
In the shift mode the constraints hold ``rst_n`` high by case analysis, as the shift simulation drives it, so the path is timed in the functional mode alone.

Scan
----

Every flop is a scan flop.
The chains were stitched in the layout after global placement.
Within each clock domain the flops of one clock gate follow each other, the gates are taken in the order of their centres along a Hilbert curve and the flops of each gate along the same curve, and the domain is split into chains whose lengths differ by one flop at most.
No chain ends on a synchronizer's first stage.
``scan_in`` and ``scan_out`` have no function in the RTL and are connected only in the layout netlist.

=============  =======  ================  ======================
chains         clock    flops, run r38    shift time at 100 MHz
=============  =======  ================  ======================
0 and 1        clk      683               6.83 us
2 to 13        clk      682               6.82 us
14             hclk     138               1.38 us
15             hclk     137               1.37 us
=============  =======  ================  ======================

At ``rxe`` the chains hold 9,550 flops on ``clk`` and 275 on ``hclk``, 9,825 in all, of which 120 are spare flops, as the chain list of run r38 gives them.
At ``rxe512`` they hold 852 or 853 flops on each ``clk`` chain and 143 on each ``hclk`` chain, 164 of them spare flops (run r37).
``scan_en`` high selects the shift mode and opens every clock gate through its test enable.
It reaches every flop and clock gate through a buffer tree (615 buffers and inverters for the 9,699 flops of run r15), and it must be held low in functional operation.
In shift both clocks run at 100 MHz from the tester, still with no phase relation, and all ports have a budget of 4,000 ps (40% of the period).
The shift mode has +204.7 ps of setup slack at the slow corner and +11.3 ps of hold slack at the fast corner at ``rxe`` (sign-off, run r38), against +197.1 ps and +12.1 ps in release 1.3 (run r16).
The setup figure, 127 ps below that of run r13, is on the crossing from ``ahb.request_address[3]`` (``hclk``) to ``regs.cmd_data[12]`` (``clk``).
The bound that holds it is the constraints' ``set_max_delay 1000 -ignore_clock_latency`` between the two clocks, which holds in the shift mode too, so the path has 1,000 ps less the flop's setup time, and not the 10 ns shift period.
In run r13 the same crossing set the figure, from ``ahb.request_address[5]`` to ``regs.cmd_data[24]``, with 645 ps of arrival against 773 ps in run r16.
The register decode on the r16 path is mapped to RVT cells where that of r13 used LVT ones, and an INVx1 there drives 7.3 fF with a 112 ps slew.
The flow's repair works only on negative slack and the crossing has over 190 ps, so its cells follow the placement and sizing of the rest.

In release 1.4 the per-flow clear was an ECO on the frozen layouts, and the same crossing set the shift mode's setup slack at +50.4 ps at 384 states (sign-off, run r30) and +31.1 ps at 512 states (sign-off, run r33), with 884 ps and 910 ps of arrival.
The ECO had re-synthesized the command register's write decode, which the ``FLOW_CLEAR`` address joins, and with every cell of the frozen layout locked it placed those cells in the gaps that were free, up to 63 um and 82 um from the flops that they feed, behind buffers that its repair added.
Release 1.5 places and times that decode with the rest of the logic.
No capture mode is constrained and no test patterns exist.
A shift simulation through all 16 chains of the hand-off netlist passed at both levels, spare flops included (the project's scan shift check, ``make scan-shift``, runs r37 and r38).

Power
-----

The block has one supply domain, ``VDD`` and ``VSS``, at 0.7 V nominal.
M1 and M2 rails under the rows are joined by stacked vias to M9 straps, which run north to south over the full core height in pairs, one pair over the middle of each logic channel and each macro and one over the west strip (design plan, section Floorplan).
Over each macro, M5 straps (0.216 um at a 4.8 um pitch) and M8 straps (0.8 um at a 10.8 um pitch) carry its M4 supply pins up to M9.
The M9 straps are the supply pins of the abstract, and the top connects to them from above, with V9 vias from straps on Pad (see Connecting a top).

=====  ======  =======  ====================================================  =================
net    straps  width    centres, x (um), run r15                               span, y (um)
=====  ======  =======  ====================================================  =================
VDD    25      1.2 um   5.966, and 25.152 to 328.292 at a pitch of 13.18 um    2.15 to 166.33
VSS    24      1.2 um   9.166, and 28.352 to 318.312 at a pitch of 13.18 um    2.12 to 166.36
=====  ======  =======  ====================================================  =================

Each VSS strap lies 3.2 um east of a VDD strap, with 2.0 um between their edges, and the easternmost VDD strap has no VSS partner.
On the workload run at the typical corner an instance takes 100.9 mW, 81.3 mW of it in the SRAMs, which is about 144 mA at 0.7 V (sign-off, run r16).
The SRAM share is an estimate, because it rests on assumed macro power and typical-only views.

Sign-off's static drop analysis holds each M9 strap at the supply over its whole length, with the workload run's activity.
The specification's limit of 3% applies to the sum of the drops of all levels, and what the block's drop leaves of it belongs to the levels above.

=====  ============================  ==============  ==========================
rail   drop of the block, run r16    limit           left to the levels above
=====  ============================  ==============  ==========================
VDD    7.92 mV (1.13%)               21 mV (3%)      13.1 mV (1.87%)
VSS    7.73 mV (1.10%)               21 mV (3%)      13.3 mV (1.90%)
=====  ============================  ==============  ==========================

The worst points lie in the south band, at the first clock buffer behind a clock gate of report chunk 9, under group 0, for VDD (48.65, 28.89 um) and at a leaf clock buffer below the south tap of group 2 for VSS (296.03, 22.68 um).
On the r12 layout the block dropped 1.61% on VDD and 1.21% on VSS (run r13), so the share left to the levels above has grown by 0.48 and 0.10 points.
The drop along the straps between the points where the top feeds them, and the top's grid, bumps and package, must fit into the share left to the levels above.

Worst points of the static drop
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The static drop of each level is set at the end of a row that stops at a macro or at the core edge, beyond the last via stack from M2 to M9 on that row (run r27).
Such a row end is fed along its M1 and M2 rails from one side only, and 69% to 83% of the drop falls along that length of rail.
The nearest M9 pin shape can lie closer in plan, 2.26 um from the VDD worst point of ``rxe`` and 2.28 um from that of ``rxe512``, but it runs over the macro and has no via to the row.
The table gives the length of rail from the last stack to the worst point and to the row's end, and the current that enters it at the stack.

==========  ====  =================  ===============  ===============================  ====================  ================
level       rail  worst point (um)   drop             rail beyond the last stack (um)  current into it (uA)  strap pitch (um)
==========  ====  =================  ===============  ===============================  ====================  ================
``rxe``     VDD   (48.654, 28.890)   7.92 mV (1.13%)  10.32 of 10.92                   36.8                  13.180
``rxe``     VSS   (296.028, 22.680)  7.73 mV (1.10%)  9.10 of 9.70                     40.4                  13.180
``rxe512``  VDD   (175.797, 20.790)  5.05 mV (0.72%)  8.20 of 8.77                     23.8                  11.087
``rxe512``  VSS   (2.754, 93.960)    5.64 mV (0.81%)  6.61 of 7.21                     31.6                  11.087
==========  ====  =================  ===============  ===============================  ====================  ================

A row that ends just short of a strap over a macro keeps most of a strap pitch of rail beyond its last stack.
The straps of ``rxe512`` stand closer, because its groups are narrower, so its rail ends are shorter, at most 8.8 um on VDD and 10.1 um on VSS against 13.2 and 12.2 um for ``rxe``, and they carry less current.
This, and not the power density, makes its drop lower.
The 26% more power of ``rxe512`` is mostly SRAM power, which reaches the macros over M8 and M5 and does not pass the rails, and its logic draws 6% less power per row area than that of ``rxe``.
The VSS worst point of ``rxe512`` is the root buffer of ``clk`` in the west strip, which has one VSS stack at both levels, and the same buffer drops 5.54 mV at ``rxe``.
A drop that scales with the square of the strap pitch and with the power density predicts a ratio of 1.40 to 1.50 between the levels, where 1.57 on VDD and 1.37 on VSS were measured, and it misses because it places the worst point midway between two stacks.

Spare cells and revision
------------------------

Each level carries spare cells, so that a later change can be made in metal alone.
They stand in groups of 17 cells, which are added after global placement and legalized with the rest of the logic.
Every spare's instance name begins with ``spare_``, followed by its band and group number and its kind (``spare_north_07_nand2_1``), and the layout checks count spares apart from the design's cells.

==================  ===========================  ==========
kind                cell                         per group
==================  ===========================  ==========
2-input NAND        ``NAND2x1_ASAP7_75t_L``      2
2-input NOR         ``NOR2x1_ASAP7_75t_L``       2
2-input XOR         ``XOR2x1_ASAP7_75t_L``       1
inverter            ``INVx2_ASAP7_75t_L``        2
AOI22, OAI22        ``AOI22x1``, ``OAI22x1``     1 each
buffer              ``BUFx2``, ``BUFx4`` (LVT)   1 each
hold delay          ``BUFx2_ASAP7_75t_R``        2
scan flop           ``SDFHx1_ASAP7_75t_R``       2
tie-high, tie-low   ``TIEHIx1``, ``TIELOx1``     1 each
==================  ===========================  ==========

The hold delay cell is the buffer that the flow's hold repair uses.
Repair may resize a spare flop, as it may any flop, so a few spare flops are of another drive.

=========  ===================================================  ==========  ==========
band       groups over                                          ``rxe``     ``rxe512``
=========  ===================================================  ==========  ==========
north      the AHB-Lite slave, the registers and command path   30          41
west       the ingress and flow switch                          7           10
context    the context store's logic and valid bits             5           7
south      the report encoder and FIFO                          12          16
channel    the middle of each state-group channel, one each     6           8
all        groups                                               60          82
all        cells                                                1,020       1,394
=========  ===================================================  ==========  ==========

A spare gate's inputs are tied to its group's tie-low cell, on the net ``spare_BAND_NN_low``, and its output is open.
Spare gates and tie cells are marked do-not-touch, so that repair and sweeping keep them.
A spare flop is an ordinary scan flop of its band's clock: the tree clocks it from a leaf near it, its D is on the group's tie-low net, its scan enable on ``scan_en``, and it lies on a chain of that clock.
The north band's groups hold one flop of ``clk`` and one of ``hclk``, and the other groups two of ``clk``.

A change takes a spare gate by moving its inputs from the tie-low net to the nets of the change, connecting its output to the loads, and routing the touched nets again.
It takes a spare flop by moving its D from the tie-low net to the new logic, while its clock, scan enable and chain stay as they are.
The base layers are unchanged, so such a change keeps the outline, pins, placement and clock tree.

``ID`` bits [7:0] are the revision, which is 0x03 in the layouts of release 1.5 and 0x04 in those of release 1.6, whose change moves bits 0, 1 and 2 to their partner tie cells.
Each bit comes from one kit tie cell in the AHB-Lite slave (``ahb.u_revision.bits[N].high.tie`` or ``.low.tie``, below ``rxe`` in ``rxe512``), and a tie cell of the other kind, ``spare_revision_N``, stands within 5 um of it.
A change in metal alone sets a new revision by moving each changed bit's net from its tie cell to the one beside it.

Programming
-----------

Each instance is an AHB-Lite slave that decodes ``haddr[11:0]``, and the fabric's decoder selects the instance with ``hsel``.
The register map and access rules are given in "Marbachi-RXE interface", sections Registers and Local and core accesses.
After power-up the rule tables are loaded as follows.

#. Hold ``rst_n`` low for at least four ``clk`` cycles and ``hresetn`` low for at least two ``hclk`` cycles, with both clocks running and the AHB-Lite masters in reset while ``hresetn`` is low, and release them. At power-up ``hresetn`` is held low for at least four ``hclk`` cycles before ``rst_n`` rises.
#. Poll ``STATUS`` until ``CORE_RESET`` reads 0, because a core access ends with ERROR while the core domain is in reset.
#. For each group ``g`` from 0 to ``STATES``/128 - 1 (0 to 2) that holds rules, and each byte value ``b`` from 0 to 255, write the row to ``TABLE_DATA0`` to ``TABLE_DATA3`` and then ``b | g << 8`` to ``TABLE_CMD``. Each row of such a group is loaded, because the symbol tables are undefined at power-up and any byte value can arrive.
#. Write the ``END[w]`` and ``SELF[w]`` words, and the ``START[w]`` words last, for ``w`` from 0 to ``STATES``/32 - 1 (0 to 11). No rule can then match before its chain is complete, because a state becomes active only through a ``start`` bit or an active state below it.

``TABLE_DATA0`` to ``TABLE_DATA3`` are local registers and complete with no wait state.
``TABLE_CMD`` and the configuration words are core writes, which are posted and applied in the order issued, each taking the place of one beat in the stream.
A core access waits until all earlier core writes have been applied, and one that has waited 256 ``hclk`` cycles ends with ERROR and no effect and can be repeated.
Writes made during traffic take effect between two beats.

The flow context store needs no programming.
On a flow change the engine saves the state vector of the old flow and restores that of the new one, and a flow not saved since the last core reset starts from all zeros.
Writes to the rules leave the saved vectors as they are.
Before a flow ID is given to a new connection, software writes it to ``FLOW_CLEAR``, so that the new connection starts from all zeros and no match begun in the old connection is reported in the new one.
The write is issued after the last beat of the old connection has been accepted, and the first beat of the new connection is offered after the write has completed, because a beat accepted before the transfer started comes before the clear, a beat accepted after it completed comes after it, and a beat accepted while it waited may fall on either side.
A clear that ends with ERROR, as any core write can under long report back-pressure, is repeated.
To restart every flow from zeros under a new rule set, apply a core reset, which drops the traffic in flight, keeps the symbol tables and clears the ``start``, ``self`` and ``end`` bits with the flow valid bits, and then write the ``END``, ``SELF`` and ``START`` words again.

Views
-----

``make views`` builds the hand-off views of the final layout into ``build/rxe`` and checks them for die size, the side and layer of each port in each view, and the arcs of every port against the block's timing at both corners.
None of them is committed.

.. list-table::
   :header-rows: 1

   * - view
     - file
     - content
   * - layout
     - ``rxe.gds``
     - the final DEF merged with the cell layouts; the three SRAM masters are empty cells, because the platform has no layout for them
   * - abstract
     - ``rxe.lef``
     - pins as in the pin table, ``VDD`` and ``VSS`` on the M9 straps, M1 to M9 obstructed over the outline, so that a top reaches the straps from Pad only
   * - netlist
     - ``rxe.v``, ``rxe_power.v``
     - the final netlist with scan chains, without and with supply pins
   * - timing
     - ``rxe_slow.lib``, ``rxe_fast.lib``
     - each written in a session that loads its corner alone, from the functional constraints without the driving cells and with ``scan_en`` held low, with the inputs of a gate that share one net timed one at a time, and with the constraints' derates on all arcs but the clock tree paths
   * - parasitics
     - ``rxe.spef``
     - one SPEF for both corners, from OpenROAD's extraction of the final layout as sign-off extracts it, with the kit's single set of extraction rules, which its header names with their hash
   * - constraints
     - ``rxe_func.sdc``, ``rxe_shift.sdc``
     - the constraints of each mode written against the final clock tree, with the reference pins of the port budgets resolved
   * - pin table
     - ``rxe_pins.csv``
     - one row for each pin shape, with port, direction, side, layer and position

A netlist that Yosys writes can hold an indexed part-select with a negative signed base (``data[$signed(base) +: 128]``), which is the form Yosys gives an indexed word write.
Verilator 5.046 places such a select at bit 0, where the standard places it at the base, while Icarus Verilog follows the standard (``tests/cases/part_select_negative_base.v``).
The block's RTL has not held that form since commit c7b04c3, and the flattened RTL of sign-off's mutant check holds no indexed part-select at all.
A top that flattens its RTL with Yosys and simulates the result in Verilator can still meet it in its own logic.

The session that writes the hand-off constraints reads the hand-off SPEF first, so that the reference registers of the port budgets are picked on the extracted wires.
For the r15 layout it names ``context_store.flow_valid[63]`` for ``clk`` and ``ahb.table_data[57]`` for ``hclk`` in both modes.
With the hand-off SPEF, as read for the insertion table, the ``clk`` reference is clocked 0.2 ps before the mean of its clock's flops at the slow corner and 0.1 ps after it at the fast corner, and the ``hclk`` reference within 0.1 ps of its mean at both (run r15).
Sign-off picks its references in its own sessions, on its own extraction and one corner at a time, and in run r16 named other registers at each corner (``regs.read_data[14]`` and ``ahb.core_read_data[15]`` at the slow corner), each at the mean of its clock.
Written before any parasitics were read, as up to commit a6be712 and in run r14, the ``clk`` reference of the r12 layout was ``groups[0].state_group.state[0]``, clocked 8.5 ps after the mean at the slow corner and 1.5 ps after it at the fast corner, which would have moved every ``clk`` budget of a top by that much.

Timing views
~~~~~~~~~~~~

The timing views carry the 5% derate of the functional constraints as sign-off applies it.
A setup check and a late clock-to-output arc take the late factor on the data path and the launching clock path and the early factor on the capturing clock path, and a hold check and an early clock-to-output arc the reverse.
The timing model command applies ``set_timing_derate`` to the setup and hold arcs, the minimum period and the minimum pulse width, but not to the clock-to-output arcs or the clock tree paths.
Written from the r09 layout without derates, with the constraints' derates and with 10% on all cells and nets, its clock-to-output tables and clock tree paths were equal in every value, while its setup and hold arcs moved with the derate.
That trial was not repeated on the r12 or the r15 layout.

``make view-files`` therefore scales the clock-to-output delay tables after the model is written, by 1.05 in the late groups and by 0.95 in the early groups, which the model marks with an ``sdf_cond``.
It takes both factors from the design-wide ``set_timing_derate`` lines of the constraints, and stops if the cell and net factors differ or if the view carries the derate already.
Transition tables keep their values, because a derate scales delays and not slews.
The second line of each view states the factors that it carries.
The scaling is exact only where every cell and net of a clock-to-output path takes the design-wide derate.
An SRAM takes 10%, so no SRAM may start a path to an output, and the views check confirms this at every run (none does in the r15 layout).
The clock tree paths are left without derate (see Clocks).

A top must not derate the arcs of an instance again.
Its constraints should set the cell derate of each instance to 1.0, early and late, which sign-off lists as an instance derate under 5% and wants a reason for.
Without it the clock-to-output arcs take the derate twice, while the setup and hold arcs, which are timing checks, take it only where the top derates checks too (``-cell_check``).

The table below gives the clock-to-output arcs of three of the checked outputs at zero clock slew and 5 fF, as the model writes them and as the flow derates them, against the block's own timing with the derates, as the views check read them on the r15 views.
The first column is the derated arc divided by the factor that the flow applied, which is the arc as the model wrote it, since the flow scales every value of the table by that factor.

.. list-table:: Clock-to-output arcs before and after the derate, run r15
   :header-rows: 1

   * - output
     - corner
     - arc
     - as written (ps)
     - derated (ps)
     - block (ps)
   * - ``rep_valid``
     - slow
     - late, rise
     - 590.2
     - 619.7
     - 619.5
   * - ``rep_valid``
     - slow
     - early, rise
     - 509.2
     - 483.8
     - 484.1
   * - ``rep_data[37]``
     - slow
     - late, rise
     - 508.8
     - 534.2
     - 534.8
   * - ``rep_data[37]``
     - slow
     - early, rise
     - 487.9
     - 463.5
     - 464.5
   * - ``ft_out_data[300]``
     - slow
     - late, rise
     - 563.9
     - 592.1
     - 593.3
   * - ``ft_out_data[300]``
     - slow
     - early, rise
     - 545.1
     - 517.8
     - 519.5
   * - ``rep_valid``
     - fast
     - late, rise
     - 349.5
     - 367.0
     - 366.6
   * - ``rep_valid``
     - fast
     - early, rise
     - 288.8
     - 274.3
     - 274.5
   * - ``rep_data[37]``
     - fast
     - late, rise
     - 281.1
     - 295.2
     - 295.4
   * - ``rep_data[37]``
     - fast
     - early, rise
     - 270.7
     - 257.2
     - 257.6
   * - ``ft_out_data[300]``
     - fast
     - late, rise
     - 323.8
     - 340.0
     - 340.1
   * - ``ft_out_data[300]``
     - fast
     - early, rise
     - 313.9
     - 298.2
     - 298.8

As written, the 24 clock-to-output arcs of these outputs promise 23.0 to 30.1 ps more than the block at the slow corner and 13.0 to 17.1 ps more at the fast corner, and the views check would fail them.
Derated, they lie within 1.2 ps on the optimistic side and 1.6 ps on the pessimistic side of the block (run r15, against 1.3 ps and 1.5 ps in run r12).
The flow leaves the setup and hold arcs as the model writes them, and on the r09 views those of the five checked inputs were compared before and after and found the same.

Views check
~~~~~~~~~~~

The check compares every arc of every port but the two clock inputs with OpenSTA's timing of the block on the hand-off netlist and SPEF, at both corners, with the derates in force and no clock uncertainty.
A view is optimistic where it promises more than the block, that is a shorter late delay or setup time, or a longer early delay or a smaller hold time.
Each input must have setup and hold arcs and each output late and early clock-to-output arcs, rising and falling, in the view and in the block's timing.
The ports are shared out among ``THREADS`` timer sessions of one thread each, half of them for each corner.

Three groups of ports are not compared, and the check names them at every run.
The clock tree paths of ``clk`` and ``hclk`` are compared with the block's arrivals under Clocks, outside make.
Thirty inputs reach no timing endpoint and have no arc, because the AHB-Lite slave does not read them (``haddr[31:12]``, ``hburst``, ``hprot``, ``hmastlock``, ``htrans[0]``) or the functional mode holds them (``scan_en``).
The check passes such an input only where the timer finds nothing in its fan-out.
``rst_n`` and ``hresetn`` are timed under ``set_max_delay -ignore_clock_latency`` alone, which a setup arc of a view cannot carry, so their setup arcs are not compared.
At the metal levels the views have combinational arcs from ``rst_n`` to ``in_ready`` and ``rep_valid``, and the check compares their late tables with the block's delay of the pin's path at the output's transition, at zero input slew and the outside load.
The early tables of those arcs are not compared, since the constraints set no hold check from the pin and the block's timing has no early path of it.
The check fails on a missing arc, an arc of a kind that it does not compare, a port that the timer did not report, a timer session that stopped early, and a line of the timer that it cannot read.

.. list-table:: Views against the block on all ports, r15 layout
   :header-rows: 1

   * - corner
     - arcs
     - most optimistic (ps)
     - most pessimistic (ps)
   * - slow
     - setup
     - +0.4
     - 0.6
   * - slow
     - hold
     - +0.1
     - 0.4
   * - slow
     - clock to output, late
     - +0.0
     - 1.5
   * - slow
     - clock to output, early
     - +0.3
     - 0.5
   * - fast
     - setup
     - +0.2
     - 0.2
   * - fast
     - hold
     - +0.2
     - 0.1
   * - fast
     - clock to output, late
     - +0.0
     - 0.8
   * - fast
     - clock to output, early
     - +0.2
     - 0.3

On the views of the r15 layout the check compared 1,255 ports (626 inputs and 629 outputs) and 10,040 arcs and passed.
The views were written again by ``make view-files`` with the flow scripts of both levels (commit 1df0c37), and the check's script was run alone with four timer sessions, as ``make views`` runs it but for the session count, in 828 s.
An output arc is looked up at the outside load of 5 fF plus the pin's own capacitance, because the view's load axis counts the net's whole capacitance, the block's port wire included, and a timer that reads the view adds the pin capacitance to the outside load.
Looked up at 5 fF alone, as before commit 934cf9b, the late arcs of the feedthrough outputs read up to 2.9 ps optimistic (``ft_out_data[206]``, whose port wire of 0.874 fF is the largest of any output), and the view itself was never optimistic there.

The first views of the r12 layout, written before the change below, failed the check on one arc alone, the early falling arc of ``hrdata[8]`` at the slow corner, which was 23.7 ps pessimistic.
That pessimism came from gates on which one net drives two inputs, of which the final netlist has 5,262 (run r15, 5,237 in run r12).
The layout tool times such inputs as switching together, and OpenSTA, like sign-off, one input at a time, so those views took a shorter delay through the gate.
On the r12 layout the shortest path of that arc runs from ``ahb.table_data[104]`` through the inverter ``rebuffer383`` and ``ahb._0734_``, an AO332x1 with B2 and B3 on one net, to the output buffer.
The layout tool took 56.1 ps from B2 to the output of that gate and OpenSTA 78.2 ps, with the same input slew (46.7 ps) and load (7.8 fF), so the arc was 280.7 ps in the view and 304.5 ps in the block, 5.7 ps beyond the limit.
The session that writes each view now has the layout tool time such inputs one at a time (see the tool notes), which took that arc to 303.2 ps on the r12 layout and changed the r12 views by more than 0.05 ps on 680 arcs of 129 ports.
The r15 views were written that way from the start, and on them no arc is more than 3.0 ps pessimistic, while the early falling arc of ``hrdata[8]`` at the slow corner is 1.4 ps pessimistic.

The check allows a view 1 ps of optimism and 3 ps of pessimism.
These limits follow from the views of the r15 layout and of the derivative's r19 layout, which are at most 0.4 ps optimistic and 1.5 ps pessimistic on any arc.
The earlier limits of 3 ps and 18 ps had room for the lookup without the pin capacitance and for gates with one net on two inputs timed as switching together.
The 2.6 ps by which the model's late arcs fell short of the layout tool's own timing on the r09 layout were not read again, and the same lookup probably accounts for them.
The check's tests feed it bad views, one without the derate and one with an arc made 25 ps longer among them, and each fails.

Connecting a top
----------------

``make abstract-trial`` builds a top around one instance of the block from the abstract ``rxe.lef`` and the ports of ``rxe.v``, places and routes it, and checks that every pin and supply strap of the block is reached.
The top holds no cells.
Each signal pin of the block is tied to a top port of its own, and the top's grid carries ``VDD`` and ``VSS``.
The target runs outside CI, on 4 threads, and reads the views that ``make view-files`` wrote.

The block is placed fixed in R0, with its origin 17.28 um (two steps of 8.64 um) from the south-west corner of the die on both axes.
Every track pattern of the kit and the row height repeat after 8.64 um, so an origin on that step puts every pin of the block on a track of the top.
A top must keep the pins on its tracks, because the router finds no access to a block pin that lies off them.
For the signal pins, which are on M4 to M7, any origin on a step of 0.192 um does that with the kit's tracks.
The pin placer sets each port on the die edge of its block pin, on M4 and M6 at the west and east edges and on M5 and M7 at the north and south edges, and the signals are routed on M2 to M7.

The abstract obstructs M1 to M9 over the whole outline, and the M9 straps end 2.15 um inside the north and south edges, so a top cannot reach them on M9 or any layer below.
Pad is the only layer of the kit above M9.
The top therefore runs ``VDD`` and ``VSS`` straps on Pad across the block, and the grid generator places a V9 via array wherever a Pad strap crosses an M9 strap of its own net.
Each array stands wholly on the M9 pin shape, inside the abstract's M9 obstruction.
The grid generator accepts this, and a design-rule check of the trial layout that also pairs fixed shapes (straps, vias and the block's obstructions) found no violation, so the abstract was left unchanged.
That check was run once, on the trial of the r12 views, and is not part of the target.
Around the block the top's grid has M8 and M9 straps, joined to the Pad straps.

=====  ========================  ======  =======  ===============
layer  straps                    width   spacing  pitch of a pair
=====  ========================  ======  =======  ===============
Pad    east to west, over all    2.7 um  2.0 um   21.6 um
M9     north to south, outside   1.2 um  2.0 um   17.28 um
M8     east to west, outside     0.8 um  2.0 um   10.8 um
=====  ========================  ======  =======  ===============

The Pad straps cover 25% of the top's area and, counted by hand, more than 20% of any 100 um window, which is the kit's minimum Pad density.
No density check was run.

The target fails on any of the following.

* A violation in the router's report, or no report.
* A signal net whose wire, port and block pin do not form one connected piece, counting shapes that touch on one layer as connected.
* A net without exactly one port and one block pin, a block pin without a net, or a port on another edge than its block pin.
* A block pin off the top's tracks, or a block that is not fixed.
* A ``VDD`` or ``VSS`` pin shape of the block that holds no via of its own net from the top grid.
* A grid shape that overlaps the block's obstructions outside a pin shape of its own net.
* A grid that the power grid check finds broken.

The power grid check alone does not show the connection, because it found both grids whole with one ``VDD`` strap of the abstract moved to M8.
The vias on each pin shape are counted for that reason.

=========================  ====================================================================
figure                     trial on the views of run r15
=========================  ====================================================================
die                        367.20 x 203.04 um
signal nets routed         1,289 of 1,289, with no block pin off the tracks
router violations          0, with no global routing overflow
wire length                22,507 um (M2 1,980, M3 34, M4 8,816, M5 2,150, M6 7,766, M7 1,759)
vias                       2,360
``VDD`` straps reached     25 of 25, each by 8 via arrays
``VSS`` straps reached     24 of 24, each by 8 via arrays
run time                   6 s on 4 threads, 3.1 s of it for the layout
=========================  ====================================================================

The trial was run with the target's commands, on 4 threads.
Three broken copies of the r15 abstract were run through the same commands, and each failed, as the same copies of the r09 abstract had.

.. list-table::
   :header-rows: 1

   * - copy
     - fault
   * - pin ``in_valid`` removed
     - net ``in_valid`` has no block pin
   * - ``VDD`` strap at x = 5.966 um moved to M8
     - the M8 shape takes no via
   * - ``VDD`` strap at x = 156.952 um cut to y = 4.0 to 10.0 um, between two ``VDD`` straps on Pad
     - the cut shape takes no via

The project's abstract trial tests run the target on a small abstract (51.84 x 34.56 um, eleven signal pins on four edges, two straps for each supply), which passes.
They break it by removing a pin, adding a pin, and moving a ``VDD`` strap to M8, and break its routed layout by unrouting a net, adding a stray wire piece, swapping two ports across the die, moving the block off the tracks, adding a router violation and adding an M8 strap over the block.
Each of the nine broken cases fails.

The trial leaves out the top's cells, its timing, the IR drop of its grid and its GDS.
Its routes cross an empty margin of 17.28 um, so the congestion of a top with neighbours next to the block was not tried.
Its check reads a block placed in R0 only.
A top whose grid ends at M9 cannot connect to the abstract.

Sources of the figures
----------------------

=========================================================  ==================================================================
figures                                                    source
=========================================================  ==================================================================
outline, pins, straps                                      read from the final DEF, LEF abstract and pin table of run r15
insertion delays, port registers                           measured on the final DEF of run r15 with the hand-off SPEF of 1.3
clock tree paths of the views against the arrivals         timing views of run r15, and the layout tool's timer on its final database
port slacks, feedthrough stages                            measured on the final DEF of run r15 with sign-off's extraction of run r16
port register clocks, hold buffers                         ``make port-clocks`` and ``make hold-buffers`` on the r15 layout
sign-off clock figures, IR drop, power, shift mode slack   sign-off report of run r16
views check, clock-to-output arcs                          timing views of run r15, the check of ``make views``
scan chains, ``scan_en`` tree, scan shift                  chain list and final netlist of run r15, ``make scan-shift``
abstract trial                                             the commands of ``make abstract-trial`` on the views of run r15
resets, programming                                        "Marbachi-RXE interface"
=========================================================  ==================================================================

The typical corner was not measured apart from sign-off's figures, and no timing view exists for it.
Port slacks were measured in the functional mode only, and the shift mode rests on sign-off's worst figures.

Replacing an earlier release
----------------------------

Each level of release 1.6 replaces its layout of release 1.5 in a top.
The change is made in metal alone, so the die outline and the pins with their sides, layers and positions stay those of release 1.5.
The netlist, GDS, timing views, parasitics and constraints are written from the new layout, and a top reads them again.
Against release 1.5 the function changes at a core reset and in ``ID``.
``rst_n`` must be low for at least four ``clk`` cycles where two were enough, ``in_ready`` and ``rep_valid`` are low while the pin is low, and the top sees a combinational path from ``rst_n`` to both outputs (section Resets).

Each level of release 1.5 replaces its layout of release 1.3 or 1.4 in a top without change.
The die outline, the signal and supply pins with their sides, layers and positions, and the ports of every view are those of release 1.3 at the same level, since the pins are placed from the pin tables of release 1.3 and the LEF abstract keeps its pins and outline.
Release 1.4 changed neither at its levels ``rxe_eco`` and ``rxe512_eco``, so the same holds against them.
The netlist, GDS, timing views, parasitics and constraints are written from the new layout, so a top reads them again, and their figures come from the runs of release 1.5.
The LEF abstract and the hand-off pin list of each level are byte-identical to those of its 1.3 layout (runs r37 and r38, by ``cmp``).

The table gives the points in which the function of the releases differs.
Release 1.5 differs from release 1.3 in the first three and from release 1.4 only in ``ID``.

====================================================  =======================  =======================  =======================  ====================
item                                                  release 1.3              release 1.4              release 1.5              release 1.6
====================================================  =======================  =======================  =======================  ====================
``ID`` register                                       ``0x5258_4501``          ``0x5258_4502``          ``0x5258_4503``          ``0x5258_4504``
``FLOW_CLEAR`` at 0x024                               unlisted address         core register            core register            core register
transfer sampled in the reset tail of ``hresetn``     ignored with OKAY        held, then performed     held, then performed     held, then performed
minimum low time of ``rst_n``                         two ``clk`` cycles       two ``clk`` cycles       two ``clk`` cycles       four ``clk`` cycles
``in_ready`` and ``rep_valid`` after ``rst_n`` falls  low from the third edge  low from the third edge  low from the third edge  low from the fall
====================================================  =======================  =======================  =======================  ====================

The derivative rxe512
---------------------

The derivative ``rxe512`` (top module ``rxe512_top``) is the same engine at 512 states, with 16 symbol SRAMs and 19 macros in all, for rule sets that need more states.
It has the ports, register map, clocks, resets, modes and port budgets of ``rxe``, and everything above holds for it but the figures below.
Software tells the two apart by the ``STATES`` register, which reads 512.
Its views are built by ``make LEVEL=rxe512 views`` into ``build/rxe512`` and carry the level's name (``rxe512.lef``, ``rxe512_slow.lib`` and so on).
Figures come from the layout of run r19 and its whole sign-off, run r21.

=====================================================  ==============================  ==============================
figure                                                 ``rxe``                         ``rxe512``
=====================================================  ==============================  ==============================
die                                                    332.64 x 168.48 um              371.52 x 187.92 um
core                                                   328.32 x 164.16 um              367.20 x 183.60 um
north band, where the feedthrough pins lie             30.34 um                        49.78 um
feedthrough pins on M4 and M6, tracks apart            2.2 and 1.7                     3.79 and 2.85
``clk`` mean at the registers, slow / fast (ps)        349.0 / 219.6                   362.9 / 229.5
``hclk`` mean at the registers, slow / fast (ps)       85.6 / 48.7                     83.9 / 48.1
``clk`` port register skew, slow / fast (ps)           35.7 / 23.1                     26.3 / 22.2
``clk`` skew, slow corner (ps)                         61.4                            47.6
power on the workload, typical corner                  100.9 mW                        127.6 mW
static drop of the block, VDD / VSS                    7.92 mV / 7.73 mV               5.05 mV / 5.64 mV
left of the 3% to the levels above, VDD / VSS          13.1 mV / 13.3 mV               16.0 mV / 15.4 mV
scan chains on ``clk`` and ``hclk``                    14 of 675-676, 2 of 121         14 of 843-844, 2 of 121
=====================================================  ==============================  ==============================

The sign-off means include the BUFx4 that the constraints put on the clock inputs, as for ``rxe`` under Clocks.
``make LEVEL=rxe512 port-clocks`` reads the feedthrough's first stage 23.0 to 26.2 ps and its second stage up to 22.1 ps ahead of the port reference at the slow corner, and the byte stream and report registers within 6.1 ps of it.
The pins lie on the same edges and in the same ranges of their edges as for ``rxe``, and ``rxe512_pins.csv`` gives the place of each.
The derivative's views pass the views check on all 1,255 ports with arcs, at most 0.2 ps optimistic and 1.4 ps pessimistic (r19 views), and ``make LEVEL=rxe512 abstract-trial`` routes all 1,289 signal pins of its abstract with 0 router violations and reaches all 33 VDD and 32 VSS pin shapes.
The SRAM share of its power, 104.6 mW in sign-off's reading, is an estimate for the same reasons as for ``rxe``.

What was not checked
--------------------

* Timing paths through an SRAM, the SRAM power and the IR drop are estimates, because they rest on typical-only SRAM views, derated by 10% at the slow and fast corners, and on assumed macro power.
* No flat timing with a real top was run, and the views have not been used in one. The port figures assume neighbours at their budgets and registers clocked with the neighbours'.
* A top grid was connected to the M9 pins of the abstract only in the trial top, which holds no cells (see Connecting a top). No IR drop of a top grid was analysed, and the block's IR drop assumes an ideal supply along each strap.
* No top's timer has read the derated views, and the instance derate of 1.0 that a top needs for them was not tried.
* ``make views`` does not compare the setup arcs of ``rst_n`` and ``hresetn``, which the block times under ``set_max_delay`` alone, the early tables of the combinational arcs from ``rst_n`` at the metal levels, nor the clock tree paths of the views.
* The clock tree paths of the views carry no derate.
* The GDS holds no SRAM layout. Sign-off's DRC deck ran on 116 of the die's 578 windows, and 62,632 markers in 15 rules that stock blocks also break were not judged (run r16).
* LVS is as the sign-off command runs it on ASAP7, which has no LVS deck. The metal and vias of the GDS were traced to the cells' pins, with the SRAMs as black boxes, and no device was extracted.
* No capture mode, test patterns or fault coverage exist for the scan chains.
* ``make views`` itself was not run on the r15 views, only ``make view-files`` and its check script (see Views check). The trial of derates on the timing model (r09 layout) and the design-rule check of the trial top with its fixed shapes (r12 views) were not repeated on the r15 views.
