Marbachi-RXE design plan
========================

Marbachi-RXE matches a set of rules against the payload of one 25 Gb/s flow group and reports every byte at which a rule ends.
It takes four bytes per cycle at 1.0 GHz in ASAP7.
Rules are compiled offline into chains of one-hot NFA states, as described in "Efficient FPGA-based regular expression pattern matching" (section 2.1.1), and the four bytes of a beat are walked in one cycle as in "A reconfigurable multi-byte regular-expression matching architecture" (section 3).
The block is flat.
The level is ``rxe`` and the top module is ``rxe_top``.
What is seen at the ports and registers is given in "Marbachi-RXE interface", and this document does not repeat it.

The parameter ``STATES`` sets the number of states, in groups of 128 (``GROUPS = STATES/128``).
A chunk is the 128 states of one group at one lane, so there are ``CHUNKS = 4*GROUPS`` chunks.
The block is built with ``STATES`` = 384, so ``GROUPS`` = 3 and ``CHUNKS`` = 12, and figures below are for that size.
Estimates made before the first synthesis were for 512 states and are marked so.
The derivative ``rxe512`` is the same RTL at 512 states, built by the same flow, and section Derivative rxe512 gives what differs at that size.
Release 1.4 changed both signed-off layouts by a functional ECO into the levels ``rxe_eco`` and ``rxe512_eco`` (section ECO: per-flow context clear), and release 1.5 takes that change into the RTL of both levels (section Second base (release 1.5)).
Release 1.6 changes both layouts of release 1.5 in metal alone, at the levels ``rxe_metal`` and ``rxe512_metal``, to close ``in_ready`` and ``rep_valid`` while ``rst_n`` is low (section Power-up gate).

Data flow
---------

A beat enters through a two-entry skid buffer and is checked for a packet start and a flow change.
Each of its four bytes then addresses its own copy of the symbol tables, one 256x128 SRAM per group and lane, so that every state reads its accept bit for every lane with no decoding.
On a flow change the state vector of the new flow is read from the context store in the same cycle.
The state update walks the four lanes in one cycle and produces the new state vector and a hit vector of ``4*STATES`` bits.
The report path ranks the hits of a beat, emits two of them per cycle in lane and state order, and packs them into 64-bit words.
The words leave through an egress register with a 256-word SRAM FIFO behind it.
An AHB-Lite port on its own clock writes the symbol tables and the ``start``, ``self`` and ``end`` bits, and reads the counters.
A two-stage feedthrough on the 512-bit parser-to-DMA bus crosses the block from west to east and shares nothing with the engine but the clock.

State update
------------

Each state ``i`` has an accept bit per byte value, held as bit ``i mod 128`` of the row of group ``i/128``, and three configuration bits in flops.
``start`` lets the state begin a match at any byte, ``self`` lets it repeat, and ``end`` reports a match that reaches it.
For lane ``k`` (0 to 3) of a beat, with ``s[-1]`` the registered state vector:

.. code-block:: text

   s[k][i] = acc[k][i] & (start[i] | s[k-1][i-1] | (self[i] & s[k-1][i]))   when in_keep[k] is high
   s[k]    = s[k-1]                                                          when in_keep[k] is low
   hit[k][i] = s[k][i] & end[i] & in_keep[k]

The state register takes ``s[3]``.
A state depends only on itself and the state below it, so the four lanes form a chain of four AND-OR levels with no long ripple.
The link from state 127 to state 128, and from 255 to 256, crosses from one group to the next.
A rule is a run of consecutive states from a ``start`` state to an ``end`` state.
Because the first state of every rule has ``start`` set, rules can be packed back to back.
The previous rule's last state then feeds a state whose enable is already forced high, so it has no effect.

The chain expresses a sequence of byte classes in which any class may repeat (one or more times).
Alternation, optional classes and zero repetitions would need a state to be skipped, which a chain cannot do, so such a rule is written as several rules.
The rule compiler of the reference model enforces this.

Units
-----

.. list-table::
   :header-rows: 1

   * - unit
     - modules
     - clock
     - function
   * - input staging and flow switch
     - ``rxe_ingress``
     - clk
     - skid buffer, packet tracking, flow-change decision and interlock, byte offset, command bubbles, SRAM address hold
   * - context store
     - ``rxe_context``
     - clk
     - ``ceil(STATES/256)`` SRAMs of 64x256, 64 flow valid bits
   * - symbol lookup
     - ``rxe_symbol``
     - clk
     - ``4*GROUPS`` SRAMs of 256x128, read every cycle, row writes from the command bubble
   * - state array
     - ``rxe_state_group`` (one per group)
     - clk
     - ``start``, ``self`` and ``end`` flops, state register, four-lane update, restore select, hit gates
   * - report path
     - ``rxe_report`` and its chunk, count, prefix, adder, pick and FIFO modules
     - clk
     - hit copies, chunk counts and ranks, emission by rank, packing, egress queue with the report FIFO, ``pipe_hold``
   * - register port
     - ``rxe_ahb``, ``rxe_regs``
     - hclk, clk
     - AHB-Lite slave, request and acknowledge crossing, command register, counters, register reads
   * - feedthrough
     - ``rxe_feedthrough``
     - clk
     - two register stages on the 512-bit bus
   * - wrappers
     - ``rxe_sram_256x128``, ``rxe_sram_64x256``, ``rxe_sram_256x64``, ``rxe_clock_gate``, ``rxe_sync``, ``rxe_reset_sync``, ``rxe_revision``
     -
     - macros, ICG cells, synchronizers and the revision's tie cells

Pipeline
--------

Each stage is one register stage on ``clk``.
Edges are counted from edge ``n``, at which a beat is taken at ``in_valid`` and ``in_ready``.

.. list-table::
   :header-rows: 1

   * - stage
     - written at edge
     - content
   * - IN
     - n
     - skid buffer entry (``in_ready`` comes from registers and is gated by ``rst_n``)
   * - FS
     - n+1
     - beat with its flow-change decision and byte offset, or a command bubble
   * - LK
     - n+2
     - the symbol SRAMs latch the four bytes as addresses, the context SRAMs latch the new flow on a flow change, and a metadata register follows the beat
   * - UP
     - n+3
     - state register and the first hit copy ``H0``, from the SRAM outputs used directly
   * - EN1
     - n+4
     - hit copy ``H1`` and two 64-bit population counts of every chunk
   * - EN2
     - n+5
     - working mask ``M``, the rank of the first hit of every chunk saturated at four, the first levels of the exact prefix, and the beat total
   * - EM
     - n+6
     - up to two emitted hits, as slots registered in the chunk that holds them
   * - EN3
     - n+7
     - the packed 64-bit report word
   * - OUT
     - n+8
     - egress register driving ``rep_valid`` and ``rep_data``

The first word of a beat is valid after edge ``n+8`` and is taken at edge ``n+9`` when ``rep_ready`` is high.
The latency is therefore 9 edges against the limit of 11.

Each bubble that FS inserts, for a flow-change interlock or a command, delays every beat behind it by one cycle, including beats already taken into the skid buffer.
A flow change that enters FS directly behind another flow change waits there for one cycle, because of the context interlock below.
The ingress lowers ``in_ready`` for that cycle, so the skid buffer takes no further beat, and no beat waits more than two cycles behind a run of adjacent flow changes.
Its first word is then taken at most 11 edges after the beat, with no loss of throughput.
A command enters FS only after the beats that were in the skid buffer when the core took the command, so the boundary between old and new contents falls where the interface specification puts it.
The bubble adds one cycle to the beats behind it.
Behind flow changes or writes the first word therefore comes after 10 or 11 edges.
A beat that ends ``n`` > 2 rules spends ``ceil(n/2)`` cycles in EN2, and its later words follow the first one cycle apart.

Over the testbench runs on the RTL of commit cd5e1dc, as run by the sign-off command, the worst first-word latency is 11 edges (``+test=replay``) and the workload run gives 9 (``+test=workload``).
The flow-switch run times only one first word, so the bound behind adjacent flow changes rests on the other runs.

Stall rule
----------

A single registered signal, ``pipe_hold``, stops the pipeline ahead of EN2.
It is the OR of two flops in ``rxe_report``.

* ``em_stay`` is set when the beat in EN2 needs another emission cycle after the current one, that is when its total ``T`` exceeds ``2*(c+1)`` where ``c`` counts its emission cycles so far. It is computed from next-state values, so it is exact although registered. The first two of these decisions use the beat total saturated at four and at five, and later ones the exact total.
* ``egress_hold`` is set when the landing queue of the egress path would hold two or more words after the edge. Two words can still be in flight (in EM and EN3) when the hold takes effect, and the landing queue has four entries, so no word is ever dropped.

While ``pipe_hold`` is high, the next edge advances nothing in the output side of IN, FS, LK, UP, EN1 or the hit copies.
The state register keeps its value.
The symbol and context SRAMs read the same addresses again with no write, through a multiplexer between the FS register and a copy of the last latched address, because a macro's output is unknown after an edge at which it is not accessed.
EN2 keeps emitting while only ``em_stay`` is set.
When its beat has emitted its last pair, or when EN2 is empty, EN2 loads the beat waiting in EN1 at the first edge at which ``egress_hold`` is low.

``pipe_hold`` comes from registers alone, so no combinational path runs from the hit population to the state register enables.
The mask load that it blocks reaches every hit flop of a beat, so its two terms are registered in copies (the valid beat in EN1 once for each quarter chunk, and the hold once for every four chunks).
The hit vector of every beat is copied along the report stages (``H0``, ``H1``, ``M``), so no hit storage is shared between beats and a beat can always move on when the stage ahead moves.
Over a beat stream this gives exactly the idle cycles that the throughput rule of the interface specification allows for beats that end more than two rules.

Flow switch and context store
-----------------------------

A flow change is an SOP beat whose flow differs from the current flow, or the first SOP after a core reset.
After a core reset the ingress is outside a packet and discards every beat up to the first SOP.
That SOP restores its own flow, saves nothing and sets no valid bit.

The context read for the new flow is issued in LK beside the symbol reads of the same beat.
In UP the restored vector, or zeros when the flow's valid bit is clear, replaces the state register as ``s[-1]``.
At the edge at which that beat leaves UP, the state register still holds the old flow's final state, and it is written to the old flow's entry, which sets that flow's valid bit.
The state register is the write data of the context SRAMs, so the save needs no extra register.
At 384 states the first context SRAM holds groups 0 and 1, and half of the second holds group 2 while its other half is unused.

The context SRAMs are single-port.
A flow-change beat may therefore not enter LK at an edge at which a flow-change beat leaves UP.
The interlock is decided on the contents of the FS and LK registers, not on a counted bubble, so it holds whatever ``pipe_hold`` does.
Two adjacent flow changes cost one idle cycle, and the second beat reads the entry one edge after the first beat's save.
When both name the same flow, as in flow A, then B, then A, the restore returns the state that the save has just written.
A run of one-beat packets on alternating flows thus moves at one beat every two cycles.

Report path
-----------

Hits are reported in lane order and, within a lane, in state order.
The chunks are numbered lane first (``chunk = k*GROUPS + g``), so this is chunk order and then bit order.
Selecting the first two hits against a prefix that spans the die cannot close at 1.0 GHz, so selection is by rank.

* EN1 registers each chunk's hit count as two population counts of 64 bits, because one count of 128 bits missed the clock (run r02).
* At the edge at which a beat enters EN2, each chunk registers the number of hits in the chunks before it, saturated at four, as the distance of its first remaining hit from the pair being emitted. Saturated ranks are enough for the first two emission cycles, which emit ranks 0 to 3. The exact prefix, less four, is a Sklansky sum whose first levels are added in the load cycle and registered with EN2, and whose last levels are added during the first emission cycle and registered for the third.
* In each emission cycle a chunk at distance 0 puts its lowest remaining hit in slot 0 and its second-lowest, if any, in slot 1. A chunk at distance 1 puts its lowest remaining hit in slot 1. The chunk clears what it emitted in ``M`` and moves its distance on by two. Every loop stays inside one chunk.
* EN3 merges the slots by OR, since exactly one chunk drives each used slot, and packs the word.

A report is ``{state[9:0], flow[5:0], offset[15:0]}`` with ``state = 128*g + bit`` and ``offset = base + k``.
Slot 0 goes to ``rep_data[31:0]`` and slot 1 to ``rep_data[63:32]``, and an unused slot 1 carries ``32'hFFC0_0000`` (state 1023).
A word is formed only when slot 0 is used, so beats without hits give no word.

Egress queue
------------

Words leave in order through four places, oldest first: the egress register OUT, a three-word flop buffer B, the report FIFO S (one single-port 256x64 SRAM, so one read or one write per edge) and a four-entry landing queue L fed by EN3.
The rules below keep the order and the rate.

* S is read at every edge at which it holds words and B has room for the data, counting a read still in flight. Reads have priority over writes.
* A word from EN3 goes to OUT when OUT is free and B is empty, and into B otherwise, provided that L, S and every read are empty and B has room. Otherwise it enters L.
* A word goes from L into B when S is empty, no read is in flight and B has room.
* S is written from L only when the word cannot go to B and the port is not reading. While S is empty but its last read is still in flight, the word is not written either. It waits one cycle in L and then enters B behind the returning read.

Room in B is taken from registers alone, so ``rep_ready`` never reaches the SRAM pins.
The next state of B and OUT is prepared for both values of ``rep_ready``, which selects between them at the end of the cycle.

The last rule above is what keeps full rate after a back-pressure dip.
If a word arriving while the last read is in flight were written to S, the port would alternate between a write and a read for as long as reports continue, and egress would fall to one word every two cycles.
Waiting in L costs nothing, because the returning read fills B in that cycle.
After ``P`` cycles of back-pressure the backlog drains at one word per cycle, and full rate returns within about ``P`` cycles.
While words wait behind OUT with ``rep_ready`` high, the ingress takes no beat, so that the beats after the backlog again give their first word after 9 edges.
When S is full, L fills, ``egress_hold`` stops EN2, and ``pipe_hold`` then stops the pipeline and ``in_ready`` falls.
``REPORT_COUNT`` counts the reports in each word taken at OUT, one or two, through a register, so that ``rep_ready`` does not reach the counter.

Register port and crossing
--------------------------

The AHB-Lite slave on ``hclk`` decodes the register map and answers local registers (``ID``, ``STATES``, ``STATUS``, ``TABLE_DATA0`` to ``TABLE_DATA3``) with no wait state.
A core access crosses to ``clk`` by a four-phase request and acknowledge handshake through two-flop synchronizers.
Address, write data, direction and the four table data words are held stable as qualified data while the request is up, and ``hreadyout`` is low while the access waits.
These hold registers have no reset, and ``hresetn`` clears only the request, so that a request already seen by the core completes as issued.
The core acts only on a rising edge of the synchronized request, and the edge detector's previous value resets to one, so a request left high across a core reset is never executed.
The core registers the read address at that edge, selects the read data from the registered address, and raises the acknowledge one cycle later.
No path from the held request data therefore runs through the read multiplexer within one ``clk`` cycle.

A core write is posted.
The core takes it into a one-entry command register and acknowledges it.
The command enters FS as a bubble, with priority over the beats that arrive after it, and travels down the pipeline in the place of a beat.
A table row is written into all four lane copies of its group at the edge at which the bubble enters LK, because no held beat can need to read the macros again after that edge.
A ``start``, ``self`` or ``end`` word is written at the edge at which the bubble leaves UP.
Beats ahead of the bubble see the old contents and beats behind it the new.
A ``TABLE_CMD`` write with a group of ``GROUPS`` or more is acknowledged and dropped with no bubble.
Configuration words of ``STATES/32`` or more are not decoded as core registers, so they never reach the core, and the ``hclk`` side answers them as unlisted addresses, at once and with OKAY.

The core returns a ``busy`` level, high from a seen request until its command has been applied, and the ``hclk`` side waits for ``busy`` and the acknowledge to be low before it raises any core request.
Every core access, reads included, therefore waits until earlier writes have been applied, so a read after a write returns the written value.
An access that has waited 256 ``hclk`` cycles for this ends with an ERROR response and no effect, so egress back-pressure cannot hold the bus for ever.
Reads of configuration words and counters are captured by the core when it takes the request and return as qualified data with the acknowledge.

A synchronized copy of the core reset status, and a sticky flag set by every core reset event, end any waiting core access with ERROR.
The core domain stays in reset for eight ``clk`` cycles after its synchronized reset is released, so the ``hclk`` side, which samples every 2 ns, cannot miss it.
After either reset the ``hclk`` side waits one synchronizer round trip and then for ``busy`` and the acknowledge to be low before it loads any request register.

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - port
     - period
     - relation
   * - core
     - ``clk``
     - 1.0 ns in ``func``, 10 ns in ``shift``
     - macros, datapath, feedthrough
   * - AHB fabric
     - ``hclk``
     - 2.0 ns in ``func``, 10 ns in ``shift``
     - asynchronous to ``clk``

The crossings are the request, acknowledge, ``busy`` and reset status synchronizers and the qualified data beside them, and from release 1.5 on the raw ``hresetn`` pin into ``ahb.tail_pending``, which needs no timing under the AHB-Lite rule that ``hresetn`` is the bus reset (section Second base).
From release 1.6 on they also include the raw ``rst_n`` pin into registers of the report queue and the ingress, through the gated ``rep_ready`` and ``in_ready`` (section Resets).

The core clock enters at the middle of the west edge, at the height of the macro band.
A root buffer beside the pin drives a trunk up the west strip to the north edge of the macro band, and along that edge to one buffer over each group.
Each group buffer drives taps at the top of its two channels, in the south band under the group and, where registers stand there, in the north band over it, and a tap in the west strip serves the ingress.
The tree builder adds the levels below the taps and balances the branches behind the clock gates against the rest.
The SRAM clock pins are left out of tree building and joined afterwards, each through a buffer of its own beside its pin, fed from the nearest tap.
The feedthrough's two clock gates are then moved one buffer up the tree, to the net that feeds the north tap they hang on, so that both stages are clocked ahead of the port reference (section Timing closure).
``hclk`` has a small tree of its own in the north band.
In run r05 the ``clk`` insertion delay at the clock tree stage is 348 to 374 ps at the registers, with 26 ps of skew.

Resets
------

``rst_n`` and ``hresetn`` are asynchronous at the pins.
Each enters its own domain through ``rxe_reset_sync``, and every other register has a synchronous reset, because the ASAP7 scan flops have no reset pin.
The core instance holds its reset for eight ``clk`` cycles after the synchronized ``rst_n`` rises, and the ``hclk`` instance has no hold.

A core reset alone clears the pipeline, the state register, the ``start``, ``self`` and ``end`` flops, the flow valid bits, the counters and the egress queue, and drops beats and reports in flight.
``in_ready`` and ``rep_valid`` are gated by the core reset and by the ``rst_n`` pin itself (``ready & ~reset & rst_n`` and ``out_valid & ~reset & rst_n``).
The pin closes both ports from its fall, and from power-up, while the reset register and the registers behind both outputs may still hold their power-up values, and the reset keeps them closed after the rise until the core domain leaves reset.
While the pin is low the report queue advances as if ``rep_ready`` were low, so that no word leaves the egress register without being offered, and a word that has not been taken is withdrawn.
``rst_n`` must be low for at least four ``clk`` cycles, so that it rises only after the reset register is set, on the third edge after the fall, or on the fourth when the fall comes too close to the first edge for the first synchronizer stage.
The symbol SRAMs keep their contents, and a table write still in FS when the reset asserts is dropped.
After the reset the ingress is outside a packet with no current flow, so the rest of a packet cut by the reset is discarded up to the next SOP.
The feedthrough belongs to the neighbours' datapath.
It has no reset, its valid flops are clocked every cycle, and its data stages are gated by valid, so it passes every beat through a core reset.

Through the gated ``rep_ready``, and through the loads of the gated outputs inside the block, the pin reaches registers of the report queue and the ingress with no synchronizer.
A fall of the pin close to a ``clk`` edge can leave those registers unsettled, while the pin holds both outputs low, and the core reset clears them on the fourth edge after the fall.
The pin rises only after the reset register is set, when those registers are held in reset, so the rise needs no synchronizer either.

An AHB reset alone clears the ``hclk`` side's request and response state, and traffic on ``clk`` continues.
The ``TABLE_DATA`` registers and the request hold registers have no reset.
An access in flight when either reset asserts may or may not take effect.

Modes and scan
--------------

The modes are ``func`` and ``shift``.
Every flop is a scan flop, stitched into 16 chains balanced by length within each clock domain.
Chains 0 to 13 are on ``clk`` and chains 14 and 15 on ``hclk``.
The chains are inserted in the netlist, so ``scan_in`` is unused and ``scan_out`` is driven low in the RTL.
Clock gates are ASAP7 ICG cells behind ``rxe_clock_gate`` with the test enable on ``scan_en``.
They gate the state register on advance, each configuration word on its write, the hit copies, the table row register, the egress register, the feedthrough data stages on valid and the context save path.

Synthesis at 384 states keeps 9,695 flops (run r01).
The split between the domains below is an estimate.

.. list-table::
   :header-rows: 1

   * - domain
     - flops
     - chains
     - length
     - shift time at 100 MHz
   * - clk
     - about 9,450
     - 14
     - about 680
     - 6.8 us
   * - hclk
     - about 250
     - 2
     - about 125
     - 1.3 us

Memories
--------

.. list-table::
   :header-rows: 1

   * - use
     - macro
     - count
     - size (um)
     - area (um2)
     - wrapper
   * - symbol tables
     - ``fakeram_256x128``
     - ``4*GROUPS`` (12)
     - 16.72 x 84.0
     - 16,853.8
     - ``rxe_sram_256x128``
   * - context store
     - ``fakeram7_64x256``
     - ``ceil(STATES/256)`` (2)
     - 33.25 x 46.8
     - 3,112.2
     - ``rxe_sram_64x256``
   * - report FIFO
     - ``fakeram_256x64``
     - 1
     - 16.72 x 42.0
     - 702.2
     - ``rxe_sram_256x64``

The macros have a typical Liberty view only (218 ps clock to output, 50 ps setup and hold).
They are derated by 10% at the slow and fast corners, and every figure that rests on them is an estimate.
All their pins sit on one long edge on M4, and they block M1 to M4.
On the 256x128 macro the 128 read pins occupy the lower 36.6 um of that edge at a pitch of 0.288 um, the write data pins the band from 39.2 to 75.8 um, and the address and control pins the top 6 um.
A macro stores a written word and returns the old word at that address.
Its output changes after any access and is unknown after an edge with no access, so a value needed later is read again at the same address.
``fakeram7_64x256`` ships no simulation model, so the project supplies one with the macro's ports.

Floorplan
---------

The outline is a 2:1 rectangle at 50% starting utilization, macros included, and is derived under RTL freeze below.
The core is 328.32 x 164.16 um and the die 332.64 x 168.48 um.
It has three bands and a west strip.

.. list-table::
   :header-rows: 1

   * - region
     - height (um)
     - contents
   * - north band
     - 30.34
     - AHB port and registers under the north pins, the byte address bus and the table write bus running east above the macros' address pins, and the feedthrough with its stages at one third and two thirds of the width
   * - macro band
     - 84.0
     - the 12 symbol SRAMs in group order from west to east, flush with the east core edge, with the state logic in six channels between them
   * - south band
     - 49.82
     - the context SRAMs flush with the south edge, the hit copies and chunk encoders under their own channel, and the report merge, prefix and egress queue around the report FIFO at the centre
   * - west strip
     - 84.0
     - ingress and flow switch beside the byte stream pins, at the height of the macro band

The south band is the height of a context SRAM (46.8 um) with 3 um of clearance above it, rounded up to the M4 track pitch so that the symbol SRAM pins sit on tracks, and the north band takes the rest of the height.

Each group has four symbol SRAMs in two mirrored pairs.
The pair for lanes 0 and 1 faces channel A with its pin edges, and the pair for lanes 2 and 3 faces channel B.
The backs of neighbouring pairs abut.
The row of 12 SRAMs is 200.64 um wide.
The west strip is set to 12 um, and the remaining 115.68 um of the core width are shared among the six channels and rounded down to the site grid, which gives 19.278 um between pin edges.
A group is therefore 4 x 16.72 + 2 x 19.278 = 105.44 um wide, and the west strip takes the rounding at 12.01 um.
The flow stops when a channel would fall below 10 um.
At 640 states the 20 symbol SRAMs alone are 334 um wide, so that size would need another macro arrangement before it could be chosen.

The context SRAM of bank ``i`` holds groups ``2i`` and ``2i+1`` and stands under the one of them that is farther from the middle of the core.
Bank 0 is therefore under group 0 with its pins turned east, and bank 1 under group 2 with its pins turned west, so both face the middle.
The band under the middle is left to the report FIFO, placed at the south centre under the report pins, and to the report merge beside it.

The state logic of a group is held to its own two channels by a placement region, with a density cap of 40% in the channels and of 50% in the 3 um at each channel mouth, where the channel's wires turn out of the band.
The ``start``, ``self`` and ``end`` flops of a group have a region of their own above the read pins, so that their static wires cross between the channels above the read band.
The plan had spread each group's logic over the full 84 um height of its channels (review finding R3).
With a 20% channel density cap, which forces this spread, the context-restore path into the four-lane chain reached -189 ps at placement, and congestion rose (run r05).
With 19.3 um channels the rows beside the read pins are only 18 to 20% full (run r05), so the group's logic stays in its own channels at the 40% cap, and the floorplan check holds the rows beside the read pins to at most 60% fill.
The same check requires 90% of a group's cells in its two channels and 90% of its encoder cells in the south band under it, or within a quarter of a group's width beside it.
The south band is cut from west to east into one region for each half-group encoder and one for the report centre, each as wide as its cell area needs, with a density cap of 50%.
The north band has a density cap of 30%, which spreads the register port over its span.
The regions and density caps steer global placement only, and legalization and repair are free of them.

The channel width follows from the outline, and the table below sets it against the routing demand of one channel.
The supply counts the vertical tracks of one 19.278 um channel.

.. list-table::
   :header-rows: 1

   * - vertical wires at the worst cut (near the top of the write data pins)
     - demand
     - supply
     - use
   * - 128 write data, 16 address and control, 24 read bits
     - 168
     - M3 535 + M5 401 + M7 301 = 1,237 tracks
     - 14%
   * - the same with the 256 hit wires of the channel kept inside it instead of on M7 over the macros
     - 424
     - 1,237 tracks
     - 34%

The read-bit demand is highest at the top of the read pin region, where the read wires of states 56 to 127 of both facing macros (144) climb to slices above it.
Between the two channels of a group, wires cross the middle pair of SRAMs, where only M6 runs horizontally free of the macro pins, with 1,312 tracks over the 84 um band.
The static ``start``, ``self`` and ``end`` wires cross above the read pin region (47 um, 734 tracks), which leaves the read band to the wires that change every cycle.

.. list-table::
   :header-rows: 1

   * - edge
     - pins
   * - west
     - ``clk`` on M4 at the middle of the macro band, ``rst_n`` and the byte stream within the height of the macro band, and ``ft_in_valid`` and ``ft_in_data`` over the north band on M4 and M6
   * - east
     - ``ft_out_valid`` and ``ft_out_data`` on the same tracks and layers as their inputs on the west edge
   * - south
     - ``rep_valid``, ``rep_ready`` and ``rep_data`` within 60 um of the centre
   * - north
     - AHB-Lite, ``hclk``, ``hresetn``, ``scan_en``, ``scan_in`` and ``scan_out``, between the two feedthrough stages

The 513 feedthrough inputs are spread evenly over the 27.3 um of the north band between 2 um above the macros and 1 um below the core edge, 257 on M4 (2.2 tracks apart) and 256 on M6 (1.7 tracks apart), and each output leaves on the track of its input.
Signal routing stops at M7.

The power grid has M1 and M2 rails under M9 straps in pairs over the middle of every channel and every macro, joined by stacked vias from M2 to M9, and one further pair over the west strip.
Over every macro, M5 straps join its M4 supply pins and M8 straps carry them to M9.
M8 is kept off the cell rows, where it would shade the rails of the other net from M9.

Timing budgets
--------------

All figures in the table are estimates at the slow corner for 512 states, made from cell and macro data before any synthesis or placement run.
Uncertainty takes 30 ps and OCV 5% of each path, so a path of ``d`` ps closes when ``1.05*d + 30`` is at most 1,000 ps, that is ``d`` up to 923 ps.
ASAP7 AO21 at the slow corner is about 30 ps in LVT and 40 ps in RVT.
SLVT is used only where LVT misses, within 32% of cells.

.. list-table::
   :header-rows: 1

   * - path
     - estimate (ps)
     - with OCV and uncertainty (ps)
   * - symbol SRAM to ``H0`` in the south band: 240 SRAM + 100 wire + 25 restore select + 240 four lanes + 30 hit gate + 60 wire + 25 setup
     - 720
     - 786
   * - state register round the loop: 55 clock to output + 60 channel and group-link wire + 25 + 240 + 25 setup
     - 405
     - 455
   * - emission inside a chunk: 55 + 210 lowest and second-lowest of 128 bits + 80 rank compare + 60 select and clear + 120 rank update + 25 setup
     - 550
     - 608
   * - chunk prefix in one cycle, as first planned: 55 + 90 wire to the centre + 400 prefix of 16 counts + 90 wire back + 25 setup
     - 660
     - 723
   * - byte address from FS to 16 macros over 340 um: 55 + 240 buffered wire + 55 macro setup
     - 350
     - 398
   * - feedthrough port to first stage: 500 input delay (not derated) + 60 wire over 122 um + 25 setup
     - 585
     - 619

The first placement at 512 states missed by 210 ps on the 128-bit population count of a chunk (run r02).
The count was split into two 64-bit halves and the prefix adders written out as carry networks, and placement then met the clock with +14.2 ps (run r04).
The prefix is now also split over two cycles, with ranks saturated at four for the first two emission cycles.
The layout at 384 states closes with setup +13.7 ps at the slow corner and hold +22.3 ps at the fast corner in the flow, and with +26.0 ps and +20.7 ps in sign-off's own timing check (run r05).
It has no SLVT cells.

Timing closure
--------------

The layout flow repairs setup at the slow and fast corners together, with no margin, after placement, after the clock tree and on the global routes.
It repairs hold at both corners after the clock tree, on placement estimates, and again in the eco stage on the routed block, whose wires OpenROAD extracts as sign-off does.
The global-route stage runs no hold repair with a margin, because its estimate reads the clock trunk half again as slow as the extracted wires do (the west trunk buffer 43.8 against 29.2 ps at the fast corner in run r09), and its hold repair padded port paths that the routed block did not need.
Its setup repair still mends the few endpoints that this estimate reads below zero hold, with no margin (49 buffers in run r12).
The layout tool's own extractor is not used for the repair either: on the layout of run r11 it read the repeaters on the feedthrough's inputs about a quarter slower and the clock trunk a tenth faster than sign-off's, and so read hold on those ports up to 22 ps above sign-off.

Hold repair aims at 8 ps of slack beyond the 8 ps hold uncertainty of the constraints.
This margin must cover two other readings of the finished block: sign-off's, and that of a top that times the block flat with the hand-off SPEF, which the layout tool extracted up to release 1.3 and OpenROAD's extraction, as sign-off's, writes since release 1.4.
``make hold-margin`` compares the flow's hold slack after its last repair with each of them, endpoint by endpoint at the fast corner in each mode, over every endpoint under 50 ps in either reading.
The clock pin's driver is common to both ends of every path inside the block, so a top's own clock tree changes none of these paths beyond what the hand-off SPEF does.
Because the two readings are of the same paths, the margin is the larger of the two worst gaps, rounded up.

.. list-table:: Worst gap by which the flow reads hold above another reading, fast corner, both modes alike
   :header-rows: 1

   * - layout and the flow's extraction
     - endpoints under 50 ps
     - less sign-off (ps)
     - less flat reading, inner paths (ps)
   * - r09, layout tool
     - 12,914
     - +9.7 (feedthrough scan link)
     - 0.0
   * - r09, OpenROAD
     - 13,024
     - +1.5 (``rep_data[57]``)
     - +6.6 (report chunk scan link)
   * - r11, OpenROAD
     - 13,633
     - +7.8 (feedthrough first stage input)
     - +5.6 (state group scan link)
   * - r12, OpenROAD, margin 8 ps
     - 13,625
     - +0.8 (symbol SRAM write data pin)
     - +6.6 (register port scan link)
   * - r15, OpenROAD, margin 8 ps
     - 13,683
     - +3.9 (report prefix distance)
     - +7.5 (register file scan link)
   * - r19 (``rxe512``), OpenROAD, margin 8 ps
     - 16,969
     - +0.7 (feedthrough second stage scan input)
     - +5.9 (feedthrough second stage input)

The median gap against sign-off is 0.0 ps with OpenROAD's extraction.
The rows of r09 and r11 read the constraints before the parasitics, so that their port reference was picked without extracted wires; read the other way, as sign-off and the r12 row read them, the r12 layout's worst gap against sign-off falls from 2.3 to 0.8 ps.
The worst gap, 7.8 ps, sets the margin at 8 ps.
On the r15 layout, the first after the margin was set on a new netlist, the flat reading came within 0.5 ps of it (``regs.report_count[2]`` at its scan input, 27.3 against 19.7 ps).
On the derivative's r19 layout, read against its sign-off run r21, the worst gap is 5.9 ps, so the margin of 8 ps holds at 512 states too.
A scan link between two flops on one clock leaf leaves about 10.7 ps of hold slack without a buffer (run r08), so such links need no hold delay at this margin.
Before the hold repair after the clock tree, a net that drives both a pin on a path with under 100 ps of setup slack and pins that need hold delay has the latter moved behind a buffer of their own, so that the hold repair pads only them.

Cell count and area
-------------------

The estimate is bottom-up at 512 states, before any synthesis run.

.. list-table::
   :header-rows: 1

   * - unit
     - basis
     - cells
   * - state array
     - 23 cells per state: four flops, four lane updates with their keep selects, restore select, four hit gates
     - 11,800
   * - hit copies
     - ``H0`` and ``H1``, 2 x 2,048 gated flops
     - 4,100
   * - working mask
     - 2,048 flops with load and clear
     - 6,100
   * - chunk counts and prefix
     - 16 counts of 128 bits, prefix of 16 counts, ranks
     - 3,600
   * - emission
     - 16 chunks, two priority picks of 128 bits each, rank compare and update
     - 11,200
   * - packing and egress
     - slots, EN3, landing queue, buffer, OUT, FIFO pointers
     - 1,800
   * - feedthrough
     - 2 x 513 flops and repeaters
     - 2,500
   * - ingress, context, symbol lookup
     - skid, FS, LK, valid bits, address hold, bus repeaters
     - 1,500
   * - register port
     - AHB side, command register, counters, 48-word read select
     - 2,700
   * - clock tree, repair and hold buffers
     - about 10%
     - 4,500
   * - total
     -
     - about 49,800

The units that scale with ``STATES`` come to about 72 cells per state, or about 10,100 per step of 128 states with the clock tree and repair share.
The estimate is therefore about 39,700 cells at 384 states and 59,900 at 640.

The RTL at commit cd5e1dc synthesizes to 43,906 cells at 384 states (run r05).
After fill the layout of run r05 holds 60,771 standard cells of 8,204 um2, not counting fill and 7,472 tap cells, and 15 macros, which together take 54% of the core.
6,436 of these cells are hold buffers, mostly on scan-in paths, inserted at a hold margin of 20 ps.
With the hold margin of 8 ps and the changes under Timing closure, the layout of run r12 holds 54,722 standard cells of 7,741 um2, 462 of them hold buffers.

Power and IR drop
-----------------

The symbol SRAMs take 36 mW (12 x 3.0 mW, read every cycle), the context SRAMs 2 mW and the report FIFO 0.8 mW.
The logic is estimated at 60 to 100 mW, a figure made for 512 states, until the workload run gives its activity.
The static drop limit of 3% per rail is 21 mV at the 0.7 V nominal supply, with up to about 200 mA drawn over 0.054 mm2 of core, so the straps over the macro band are dense.
Run r06 measured 101.4 mW on the workload run at the typical corner, 81.3 mW of it in the macros, and a static drop of 1.32% on VDD and 1.12% on VSS, fed over the M9 strap pins.
The macro figure rests on the macros' assumed power and the logic on the SRAMs' typical-only views, so both are estimates.

Size
----

``STATES`` is chosen after trial synthesis as the value among 384, 512 and 640 whose cell count comes nearest 48,000.
The trial synthesized the same RTL at each size with the flow's synthesis script, registers kept, and counted cells by unit, as run r01 of the runs record gives.

=======  ======  ======  ==============  ========
STATES   cells   flops   report unit     macros
=======  ======  ======  ==============  ========
384      43,824  9,695   28,609          15
512      56,042  12,051  37,648          19
640      68,144  14,382  46,314          24
=======  ======  ======  ==============  ========

384 is 4,176 cells short of 48,000 and 512 is 8,042 over it, so the block is built with ``STATES`` = 384: three state groups, 12 symbol SRAMs, two context SRAMs and the report FIFO SRAM.
The report unit is larger than the bottom-up estimate because each of its three hit copies (``H0``, ``H1``, ``M``) is a full scan flop with an inverter, and its adders are written out for speed.
The clock tree, repair and hold buffers come on top of the synthesized count.
Rule capacity falls to 384 states, and throughput does not change.

RTL freeze
----------

RTL freeze is declared at commit cd5e1dc, whose RTL is the one laid out in run r05.
The outline is fixed with it.

=================  ==========
figure             value
=================  ==========
core width         328.32 um
core height        164.16 um
die width          332.64 um
die height         168.48 um
``die_area_um2``   56,043.2
=================  ==========

The synthesized cells of the frozen RTL take 5,939.6 um2 and the 15 macros 20,668.2 um2 (run r05).
Their sum over the starting utilization of 0.5 gives a core area of 53,215.6 um2, which at 2:1 is 326.24 x 163.12 um.
The height is rounded to the nearest multiple of 2.16 um (eight rows, 40 sites or 45 M4 tracks), which gives 164.16 um, and the width is twice the height.
A core margin of 2.16 um on every side gives the die.
At the floorplan the cells and macros fill 49.4% of the core.

After the freeze every RTL change needs a reason from a report, a review or a failing test, and its commit message states that reason.

The RTL was frozen again at commit c7b04c3, with the same outline, for one change in ``rxe_ahb``.
The word write of ``TABLE_DATA`` is written as a loop over the four words, each with a constant slice and its own write condition, where it was one indexed part-select on the word index.
The reason is the failing mutant check of sign-off in runs r13 and r14.
Yosys flattens the indexed form into a part-select with a negative signed base, which Verilator 5.046 places at bit 0, so words 1 to 3 were never written and every bench run failed with no mutant on.
The change adds no function.
``make rtl-equivalence`` proves the RTL equal to that of commit cd5e1dc, every output and every register's next state, register by register and from any state.

Derivative rxe512
-----------------

The level ``rxe512`` is the same engine at ``STATES`` = 512, for rule sets that need more than 384 states.
It has four state groups, 16 chunks and 19 macros.
The chain links between groups beside 16 symbol SRAMs, and the fan-out of each byte's address to four macros across the field, have their full size in it.
Both levels are built and signed off from this repository, with the same RTL files, constraints and flow scripts.
``make`` builds ``rxe`` by default and the derivative with ``LEVEL=rxe512``.
The levels differ in the size parameter, the configuration and the names below, and in every figure that the flow scripts find by query.

.. list-table::
   :header-rows: 1

   * - item
     - ``rxe``
     - ``rxe512``
   * - top module
     - ``rxe_top`` at ``STATES`` = 384
     - ``rxe512_top``, which holds ``rxe_top`` at ``STATES`` = 512 as instance ``rxe`` and has the same ports
   * - design file
     - ``design.json``
     - ``designs/rxe512.json``
   * - sign-off configuration
     - ``signoff/rxe.toml``, including ``signoff/rxe.limits.toml``
     - ``signoff/rxe512.toml``, including ``signoff/rxe512.limits.toml``
   * - build folder
     - ``build/rxe``
     - ``build/rxe512``
   * - planned cells
     - 48,000
     - 56,000

The limits of ``rxe512`` are those of ``rxe`` in clocks, modes, port budgets, uncertainty, IR drop, routing layers and macro power.
Its planned size of 56,000 cells comes from the 512-state trial of run r01 (56,042 cells).
For release 1.3 the RTL of ``rxe`` stayed as frozen at commit c7b04c3, so release 1.2 still builds as it was, and the derivative added only the wrapper.
Release 1.5 changes the RTL of both levels alike (section Second base).

Macros at 512 states
~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - use
     - macro
     - count at 384
     - count at 512
     - area at 512 (um2)
   * - symbol tables (groups 0 to 3, lanes 0 to 3)
     - ``fakeram_256x128``
     - 12
     - 16
     - 22,471.7
   * - context store
     - ``fakeram7_64x256``
     - 2
     - 2
     - 3,112.2
   * - report FIFO
     - ``fakeram_256x64``
     - 1
     - 1
     - 702.2
   * - total
     -
     - 15
     - 19
     - 26,286.1

The context store uses all 512 bits of an entry.
Bank 0 holds groups 0 and 1 and bank 1 holds groups 2 and 3, where at 384 states 128 bits of bank 1 are unused.

Size at 512 states
~~~~~~~~~~~~~~~~~~

The first synthesis of ``rxe512``, with the flow's synthesis script and registers kept, gives the cells below.
The trial of run r01 synthesized the RTL of commit 7378e7c, before the freeze.

.. list-table::
   :header-rows: 1

   * - unit
     - ``rxe512``, first synthesis
     - 512-state trial (run r01)
   * - report
     - 37,690
     - 37,648
   * - groups
     - 11,596
     - 11,599
   * - feedthrough
     - 2,054
     - 2,054
   * - regs
     - 1,770
     - 1,958
   * - ingress
     - 1,382
     - 1,356
   * - ahb
     - 901
     - 893
   * - context_store
     - 331
     - 332
   * - symbol
     - 152
     - 152
   * - core_reset_sync
     - 23
     - 23
   * - top-level glue
     - 21
     - 19
   * - ahb_reset_sync
     - 8
     - 8
   * - total cells
     - 55,928
     - 56,042
   * - flops
     - 12,055
     - 12,051
   * - macros
     - 19
     - 19

The derivative comes within 72 cells of the planned 56,000.
The level ``rxe`` synthesizes to 43,748 cells by sign-off's count (run r16), so the step from 384 to 512 states adds about 12,200 cells.

Outline at 512 states
~~~~~~~~~~~~~~~~~~~~~

The outline follows from the first synthesis by the rule of ``rxe`` (section RTL freeze) and was fixed with commit 41c0181.
The RTL of that commit is the RTL of ``rxe`` frozen at c7b04c3 with the wrapper added.

=================  ==========
figure             value
=================  ==========
core width         367.20 um
core height        183.60 um
die width          371.52 um
die height         187.92 um
``die_area_um2``   69,816.0
=================  ==========

The synthesized cells take 7,580.8 um2 and the 19 macros 26,286.1 um2.
Their sum over the starting utilization of 0.5 gives a core area of 67,733.8 um2, which at 2:1 is 368.05 x 184.03 um.
The height is rounded to the nearest multiple of 2.16 um, which gives 183.60 um, and the width is twice the height.
A core margin of 2.16 um on every side gives the die.
The synthesized cells and macros fill 50.2% of the core, slightly above 50% because the height was rounded down.
The die area is the ``die_area_um2`` goal of ``signoff/rxe512.toml`` and will join the locked limits of the level later.
The outline is not widened to ease the channels, and the arrangement inside it is chosen by placement as described below.

Floorplan at 512 states
~~~~~~~~~~~~~~~~~~~~~~~

The floorplan, power grid, clock tree and placement scripts are those of ``rxe``, and the floorplan of ``rxe512`` is that of ``rxe`` at its size.

.. list-table::
   :header-rows: 1

   * - region
     - height (um)
     - contents
   * - north band
     - 49.78
     - AHB port and registers, the byte address and table write buses above the macros' address pins, and the feedthrough with its stages at one third and two thirds of the width
   * - macro band
     - 84.00
     - the 16 symbol SRAMs in group order from west to east, flush with the east core edge, with the state logic in eight channels between them
   * - south band
     - 49.82
     - context bank 0 under group 0 and bank 1 under group 3, both flush with the south edge, the hit copies and chunk encoders under their own channel, and the report merge and egress queue around the report FIFO at the centre
   * - west strip
     - 84.00
     - ingress and flow switch beside the byte stream pins, 12.42 um wide

The row of 16 SRAMs is 267.52 um wide.
The west strip is set to 12 um, and the remaining 87.68 um of the core width are shared among the eight channels and rounded down to the site grid, which gives 10.908 um between pin edges.
This is above the flow's floor of 10 um.
A group is therefore 4 x 16.72 + 2 x 10.908 = 88.70 um wide, and the west strip takes the rounding at 12.42 um.
Inside the 1 um halo at each pin edge, 8.9 um of a channel's width are left for rows, against 17.3 um at 384 states.

The floorplan check holds the derivative to the figures of ``rxe``, which do not depend on the size.
At least 90% of a group's cells must lie in its two channels, at most 60% of the rows beside the read pins may be filled, and at least 90% of a group's encoder cells must lie in the south band under the group or within a quarter of a group's width beside it, 22.2 um at 512 states.
The west strip must be 12 um wide, give or take a site for each of the eight channels, and no channel may fall below the 10 um floor.
Run r19 gives 99.8 to 100%, 22.9 to 26.0% and 100% at detailed placement.

The routing demand of one channel does not change with the size, since a group holds the same logic at both sizes.
The supply counts the vertical tracks of one 10.908 um channel.

.. list-table::
   :header-rows: 1

   * - vertical wires at the worst cut (near the top of the write data pins)
     - demand
     - supply
     - use
   * - 128 write data, 16 address and control, 24 read bits
     - 168
     - M3 303 + M5 227 + M7 170 = 700 tracks
     - 24%
   * - the same with the 256 hit wires of the channel kept inside it instead of on M7 over the macros
     - 424
     - 700 tracks
     - 61%

The macro band keeps its height, so the 1,312 M6 tracks across the middle pair of SRAMs and the 734 above the read pin region are those of ``rxe``.
In the routed layout of run r19 the signal wires take 32.6 to 36.0% of the M6 tracks over the middle pair of a group and 10.9 to 19.4% over the pairs between groups.

The 513 feedthrough inputs are spread evenly over the 46.78 um of the north band between 2 um above the macros and 1 um below the core edge.
257 are on M4 (3.79 tracks apart) and 256 on M6 (2.85 tracks apart), against 2.2 and 1.7 tracks at 384 states.

The west strip was to be kept only where placement at 512 states shows the fill and timing met with it.
Otherwise the ingress would move to the west end of the north band, beside the byte stream pins, so that the symbol row spans the core width.
Run r19 placed both arrangements through detailed placement, with the same netlist in the same outline.

.. list-table::
   :header-rows: 1

   * - arrangement
     - channel (um)
     - read-pin row fill by channel
     - setup, slow corner (ps)
     - hold, fast corner (ps)
     - congestion edges over adjusted capacity
   * - west strip, as in ``rxe``
     - 10.908
     - 22.9 to 26.0%
     - +19.8
     - +0.3
     - 106
   * - ingress at the west end of the north band, row spanning the core
     - 12.420
     - 23.8 to 27.2%
     - -0.1
     - +11.1
     - 396

In both arrangements the worst setup path lies inside a chunk encoder, in its rank loop, and not at the ingress.
The west strip met the fill and timing, so it is kept.
The design review (finding D3) estimated from the narrower rows that the fill beside the read pins would rise to 34 to 38%, and to about 40% with repair buffers.
Run r19 measured 22.9 to 26.0%.
In that run the group's logic spreads over the full 84 um height of its channels at the 40% density cap, and the rows beside the read pins take only part of it.
The north-band arrangement was also taken through routing and the eco stage, with 0 routing violations, setup +39.4 ps and hold +11.3 ps (run r19), and was not signed off.

Budgets at 512 states
~~~~~~~~~~~~~~~~~~~~~

The byte address runs from the FS register in the west strip to the pin edge of group 3 lane 3 over about 345 um, and about 40 um further up the pin edge, against about 305 um at 384 states (review finding D4).
At the rate of the budgets table that is about 420 ps at the slow corner, or 471 ps with OCV and uncertainty, which replaces the 350 ps of the table for this size.
The feedthrough crosses 367 um instead of 328 um, with its stages at about one third and two thirds of the width, so each of its three segments is about 122 um long, the length that the table assumes from the port to the first stage.

The pipeline is that of ``rxe``.
The worst first-word latency is 11 edges at 384 states, at its limit, behind adjacent flow changes, so no stage may be added between ingress and egress (review finding D1).
A timing repair at 512 states is made inside the existing stages.
The later words of a beat that ends more than two rules follow one cycle apart at both sizes, as the stall rule of "Marbachi-RXE interface" (section Throughput and latency) allows.

.. list-table::
   :header-rows: 1

   * - path at 512 states
     - estimate (ps)
     - worst setup slack, slow corner
   * - state register round the four-lane loop, with the chain links between groups
     - 405
     - +127.4 ps on the link from group 2 to group 3 (run r19)
   * - symbol SRAM to ``H0`` in the south band
     - 720
     - +115.1 ps, group 0 lane 0 into chunk 12 (run r19)
   * - emission inside a chunk, in its rank loop
     - 550
     - +19.8 ps at detailed placement (run r19), and +72.6 ps in sign-off round the emission mask of chunk 2, the worst path of the block (run r21)
   * - byte address from FS to the 16 symbol SRAMs
     - 420
     - +243.3 ps, and +296.8 ps to group 3 lane 3 (run r19)
   * - context restore and save over the 512-bit context bus
     - not estimated
     - +83.9 ps for the restore and +354.8 ps for the save (run r19)
   * - feedthrough, port to first stage over about 122 um
     - 585
     - +141.7 ps, and +140.0 ps from the second stage to the port (run r19)

The plan had the feedthrough compete with the state logic for the M6 and M7 tracks across the macro field.
In run r19 it is routed in the north band, where it takes 11.4% of the M4 tracks and 8.3% of the M6 tracks, and it has no wire over the macro band.
The final layout of ``rxe512`` closes with +72.6 ps of setup at the slow corner and +12.2 ps of hold at the fast corner in sign-off's timing (run r21), and holds 71,126 placed standard cells, 474 of them hold buffers, with 0 routing violations (runs r19 and r21).

Power at 512 states
~~~~~~~~~~~~~~~~~~~

The macros take 50.8 mW (16 x 3.0 mW for the symbol SRAMs, 2 x 1.0 mW for the context SRAMs and 0.8 mW for the report FIFO), against 38.8 mW at 384 states, in 0.0698 mm2 of die.
The whole block takes 127.6 mW on the workload run at the typical corner (run r21), against 100.9 mW at 384 states (run r16).
The static drop is 0.72% on VDD and 0.81% on VSS (run r21), against the limit of 3% per rail.
The macro figure rests on the macros' assumed power and the logic on the SRAMs' typical-only views, so both are estimates.

Telling the levels apart
~~~~~~~~~~~~~~~~~~~~~~~~

A top tells the levels apart by their names and by the ``STATES`` register, which reads 384 at ``rxe`` and 512 at ``rxe512``.
The ``ID`` register is the same at both, ``0x5258_4503`` in release 1.5 and ``0x5258_4504`` in release 1.6.
The ports and their edges are the same, and the position of each pin is given in the pin table of its level.

.. list-table::
   :header-rows: 1

   * - item
     - ``rxe``
     - ``rxe512``
   * - netlist module, LEF macro, GDS cell, Liberty cell
     - ``rxe_top``
     - ``rxe512_top``
   * - instance names inside the block
     - unit instances at the top (``ahb``, ``regs``)
     - unit instances below the core instance (``rxe.ahb``, ``rxe.regs``)
   * - hand-off files
     - ``rxe.v``, ``rxe_power.v``, ``rxe.lef``, ``rxe.gds``, ``rxe.spef``, ``rxe_slow.lib``, ``rxe_fast.lib``, ``rxe_func.sdc``, ``rxe_shift.sdc``, ``rxe_pins.csv``
     - ``rxe512.v``, ``rxe512_power.v``, ``rxe512.lef``, ``rxe512.gds``, ``rxe512.spef``, ``rxe512_slow.lib``, ``rxe512_fast.lib``, ``rxe512_func.sdc``, ``rxe512_shift.sdc``, ``rxe512_pins.csv``
   * - ``STATES`` register
     - 384
     - 512

ECO: per-flow context clear
---------------------------

Release 1.4 adds a per-flow clear of the context store and a fix of the AHB-Lite port's reset tail, as a functional ECO on the signed-off layouts of release 1.3.
The level ``rxe_eco`` is the layout of ``rxe`` with the change, and ``rxe512_eco`` that of ``rxe512``.
In release 1.4, ``rxe`` and ``rxe512`` stay as frozen in release 1.3 and have neither change.

Without the clear, the context store is emptied only by a core reset, which also clears the configuration and every other flow.
The SmartNIC gives a flow ID to a new connection when an old one closes, so the new connection restores the old one's state.
A rule whose first bytes ended one connection is then reported in the next, as when the old flow was saved mid-match on "ab" and the new one starts with "c", which reports "abc".

Function
~~~~~~~~

``FLOW_CLEAR`` at offset 0x024 is a write-only core register.
A write with flow ``f`` in bits [5:0] drops the saved context of ``f``, so that its next restore gives all zeros, as for a flow never saved since the core reset.
It is a posted core write and travels down the pipeline as a command bubble in the place of one beat, as a configuration write does, so beats ahead of it and behind it are ordered as for a table write.

The clear takes effect on the flow valid bits in ``rxe_context``, at the edge at which its bubble leaves UP, where a save sets the bit.
A save of ``f`` by a flow change ahead of the clear therefore lands first and is dropped, and a save behind it sets the bit again.
A restore registers the valid bit as its beat enters LK.
An SOP of ``f`` directly behind the clear enters LK at the edge at which the clear leaves UP, so it would register the old bit and restore the old context (review finding E1).
The clear is forwarded into that read, and the restore takes the bit as 0.
An SOP further behind reads the bit already cleared.
No beat is held for the clear.
It uses no SRAM port, and a hold behind its bubble would put a flow change three edges late, 12 edges from its byte to its report against the limit of 11 (review finding E2).

While the clear waits in FS, the ingress compares its flow with the current flow, that of the last SOP ahead of it.
If they are equal, the restore selects are set with the valid bit low as the clear enters LK, without an SRAM read, and as the clear leaves UP the state register is loaded from the zeros of the restore select with no byte kept, so the state vector becomes all zeros between the beat ahead and the beat behind.
The packet goes on, no flow change is made, and no idle cycle is added beyond the bubble.
Later beats of that packet match from an empty state, the flow stays current, and it is saved as usual at its next flow change.
Under report back-pressure the clear waits in LK as a configuration write does, with the restore selects held, and applies when it leaves UP.

A second clear that finds the first not yet applied waits as any core write does.
Under long report back-pressure it ends with ERROR after 256 ``hclk`` cycles and has no effect, so software that clears flows during traffic must repeat it, as it must for any core write (review finding E3).
``ID`` becomes ``0x5258_4502``, so that software can tell a block with ``FLOW_CLEAR`` from one without.
No port, clock or other register changes.

The same ECO fixes a fault of the AHB-Lite port that concerns every register (review finding E4).
``hresetn`` enters the ``hclk`` domain through a two-flop synchronizer, so the domain stays in reset for three edges after the pin rises, while a master released by the same pin may already start a transfer.
The frozen slave ignores such a transfer and completes it with OKAY, so a write in the first cycle after the reset is lost without an error, and the port accepts a transfer while the logic behind it is in reset.
At the ECO levels an address phase seen in that tail is registered in flops without reset, ``hreadyout`` is held low in its data phase until the domain leaves reset, and the access is then performed as usual.
``hreadyout`` is high from the fourth edge after the pin falls until it rises.

Change by unit
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - unit
     - module
     - clock
     - change
   * - register port, AHB side
     - ``rxe_ahb``
     - hclk
     - decode of 0x024 as a core register, capture of an address phase in the reset tail in flops without reset with ``hreadyout`` held low until the domain leaves reset, and the ``ID`` constant
   * - register port, core side
     - ``rxe_regs``
     - clk
     - decode of word 0x009 on the rising request, and a third kind bit in the command register for the clear (kind 4), because the four kinds of two bits are taken by the table and the three configuration kinds; the flow travels in the request data, so the crossing gains no signal
   * - input staging and flow switch
     - ``rxe_ingress``
     - clk
     - the compare of the cleared flow with the current flow in FS, which sends the current-flow case through the restore path
   * - context store
     - ``rxe_context``
     - clk
     - a 6-to-64 clear of the flow valid bits, and its forwarding into the valid read of a restore
   * - symbol lookup
     - ``rxe_symbol``
     - clk
     - the write enable of the symbol SRAMs is taken only for a table command, now that a command may be a clear
   * - state array
     - ``rxe_state_group``
     - clk
     - no change in the module; the enable of the state register's clock gate (``up_advance``) also advances for a clear
   * - top
     - ``rxe_top``
     - 
     - wiring of the command kind and the clear between the units
   * - report path, feedthrough
     -
     -
     - unchanged

The raw ``hresetn`` pin now reaches one flop besides its synchronizer, ``ahb.tail_pending``, which marks a held address phase.
The synchronizer shows the pin high only from the third edge after it rises, and the first and second edges of the tail need the pin itself.
The pin only qualifies an address phase, which a master released by the same pin presents only after the pin has risen, and the existing maximum delay of 1,000 ps from the pin covers the new path.
The crossing check of each ECO level lists this path with that reason.
If the pin falls while a phase is held, ``tail_pending`` can be metastable for one cycle while the domain enters reset, so ``hreadyout`` may be unknown for that cycle with the pin low.

Cells and flops
~~~~~~~~~~~~~~~

The patched RTL (commit a9c3299) synthesizes, with the flow's synthesis script, to the cells and flops below, against the synthesis of release 1.3.

.. list-table::
   :header-rows: 1

   * - unit
     - ``rxe``, cells / flops
     - ``rxe_eco``
     - ``rxe512``
     - ``rxe512_eco``
   * - report
     - 28,596 / 6,146
     - 28,590 / 6,146
     - 37,690 / 7,984
     - 37,468 / 7,984
   * - groups
     - 8,735 / 1,536
     - 8,700 / 1,536
     - 11,596 / 2,048
     - 11,712 / 2,048
   * - feedthrough
     - 2,054 / 1,026
     - 2,054 / 1,026
     - 2,054 / 1,026
     - 2,054 / 1,026
   * - regs
     - 1,528 / 259
     - 1,539 / 260
     - 1,770 / 259
     - 1,832 / 260
   * - ingress
     - 1,342 / 407
     - 1,358 / 409
     - 1,382 / 411
     - 1,383 / 413
   * - ahb
     - 862 / 238
     - 868 / 241
     - 901 / 238
     - 880 / 241
   * - context_store
     - 321 / 76
     - 423 / 76
     - 331 / 78
     - 434 / 78
   * - top, resets, symbol
     - 325 / 11
     - 328 / 11
     - 204 / 11
     - 203 / 11
   * - total
     - 43,763 / 9,699
     - 43,860 / 9,705
     - 55,928 / 12,055
     - 55,966 / 12,061

The change adds 97 cells and 6 flops at ``rxe`` and 38 cells and 6 flops at ``rxe512``.
Only the context store grows by the same amount at both sizes (102 and 103 cells), for the clear of the valid bits and the compare of the forwarding.
The differences of up to about 220 cells either way in the report path, the groups and ``regs`` come from synthesis mapping logic whose function did not change, so the totals do not bound the cells that the ECO adds.
The ECO therefore takes from the patched synthesis only the fan-in cones of the endpoints whose function changed (subsection ECO script), and its bound on added cells is counted from those cones.

No register is removed, and every register keeps its name.
The new flops are ``ahb.tail_pending``, ``ahb.phase_format_error`` and ``ahb.phase_core_target`` on ``hclk``, and ``regs.cmd_kind[2]``, ``ingress.fs_kind[2]`` and ``ingress.lk_kind[2]`` on ``clk``.
The next-state logic changes for ``state``, ``phase_local_read``, ``phase_local_write`` and ``core_reset_event`` in ``ahb``, for the command register in ``regs`` through its load enable, and for ``flow_valid``, ``restore`` and ``restore_valid`` in the context store.
The outputs ``hreadyout`` and ``hrdata[1:0]``, the clock gate enable ``up_advance`` of the state registers and the write enable of the symbol SRAMs change without a register of their own.

Placement of the new cells
~~~~~~~~~~~~~~~~~~~~~~~~~~

Each new cell is placed in a gap beside the cells that it connects to, with every cell of the frozen layout locked.
The changed units lie in three regions of the floorplan: the register port in the north band under the AHB-Lite pins, the ingress in the west strip, and the flow valid bits in the south band beside the context SRAMs.
Global placement filled them under density caps of 30% in the north band and 50% in the south band, and at the block's target density of 55% in the west strip, so free sites are expected beside each changed unit and no frozen cell needs to move to make room.
Placing the cells beside their neighbours keeps the new wires short and the touched nets inside one region, so the incremental routing stays local and no new path crosses the macro field.

ECO script
~~~~~~~~~~

The ECO is a script of stages on the frozen final database of the level, with a database written after each stage.
At ``rxe_eco`` it starts from the final layout of run r15, which the release run r23 judged, and at ``rxe512_eco`` from the final layout of run r19, which the release run r22 judged.
``make`` rebuilds that layout from the frozen sources and scripts (target ``frozen-base``) before the first stage.

.. list-table::
   :header-rows: 1

   * - make target
     - script
     - work
   * - ``eco_edits``
     - ``eco/netlist.tcl``, ``eco/cones.py``
     - write the netlist of the frozen final layout, find the changed endpoints by comparing the frozen and the patched synthesis, and write their fan-in cones as edits of the database, with every stand-in net proved
   * - ``eco_cones``
     - ``eco/cones.tcl``
     - add the new flops and cells, move the changed inputs and output ports to their new drivers, and sweep the gates that the change leaves without a load
   * - ``eco_place``
     - ``eco/place.tcl``
     - take out the fillers, place the new cells beside their neighbours, clock each new flop from a leaf of its clock, stitch it into a scan chain, and legalize the new cells with every start cell locked
   * - ``eco``
     - ``eco/route.tcl``
     - route the touched nets, extract, repair in up to five rounds with the touched nets routed and extracted after each, and extract the result
   * - ``fill``
     - ``eco/fill.tcl``
     - put the frozen fillers back where no new cell stands, fill the remaining gaps and check the power grid
   * - ``gds``
     - ``scripts/merge_gds.py``
     - merge the cell and macro layouts into the level's GDS

Every register input, clock gate pin, SRAM input and output port of the patched synthesis is compared with the same endpoint of the frozen synthesis.
Both netlists are simulated on the same words of 8,192 random bits at the registers, clock gates, input ports and SRAM outputs.
The bits of a word are one with probabilities from 1/32 to 31/32, so that address decodes and other rare conditions are reached.
An endpoint whose words differ has changed.
An endpoint with equal words but another structure behind it is a suspect, and is taken as changed unless a logic proof shows it equal.
Synthesis restructures logic that the patch did not touch, so a comparison of structure alone would take far more than the patch.
An endpoint with equal words and the same structure is taken as unchanged, and sign-off's equivalence check of the patched synthesis against the final netlist covers that choice.

The fan-in cones of the changed endpoints are built from the patched synthesis.
Registers, clock gates, SRAMs and input ports are taken from the layout by name, an input port behind its input buffer.
A node of a changed cone may also be taken from the frozen layout instead of being built again, where a net of the layout carries the same words.
These stand-in nets are read from the netlist of the frozen final layout, which ``eco/netlist.tcl`` writes without taps, fillers and decaps, and not from the frozen synthesis.
Layout repair rebuilt inverter chains and moved loads, so a gate that keeps its synthesized name may carry the other polarity.
Every stand-in is proved equal to its patched net by a logic proof.
Where a stand-in is not proved, the cones are built again without it until every stand-in is proved, and the stage fails if that takes more than 20 attempts.
A net that drives an output port is never a stand-in, because it takes the new value once the port moves to its new driver.
A new register is added as the scan flop of the same drive and threshold voltage, with its scan input on its own output until it is stitched.

The ``eco_cones`` stage adds the cells and connects their inputs, with a tie cell of its own for each constant input.
Each changed register, clock gate or SRAM input then moves to its new driver, and each changed output port moves at the input of its output buffer, which stays.
Where every load of a net moves to one new driver and the net hangs from a chain of buffers and inverter pairs, the chain's input moves instead and the chain stays.
Such chains are repeaters that the frozen layout placed for the wire, for example the write enables of the symbol SRAMs, one per group across its four lanes.
Each link of such a chain drives only the next one, and the input that moves is that of the farthest link with an even number of inverters between it and the loads.
Gates left without a load are then swept back from every net that lost a pin, as far as the registers, clock gates and SRAMs.
The stage lists the new cells, the touched nets and the swept cells for the stages that follow.

The ``eco_place`` stage takes out the fillers and keeps their places.
Each new cell is first placed at the middle of the placed cells that it connects to over nets of up to 40 pins, or over all its nets where it has no such net, and four rounds then move every new cell to the middle of its neighbours.
Each new flop is clocked from the leaf of the nearest flop under the same clock gate, or under the same clock port where no gate is above it.
It is stitched just ahead of the nearest flop of its own clock domain (review finding E5), from which it also takes its test enable, and the list of chains is written again with it.
The new cells are then legalized with every start cell locked.

The register port has ``hclk`` and ``clk`` flops side by side in the north band, so the chain nearest to a new flop can be of the other clock, and the shift step from it would be untimed.
A new flop therefore joins the nearest chain of its own clock, the three ``ahb`` flops a chain on ``hclk`` and the three kind bits a chain on ``clk``, so chains 0 to 13 stay on ``clk`` and 14 and 15 on ``hclk``.

The ``eco`` stage routes the touched nets again incrementally, on M2 to M7, and fails on any routing violation.
Antennas are checked after each routing, and the parasitics are extracted as sign-off extracts them.
Repair runs while the setup slack is below the flow's margin of zero, the hold slack is below zero, or a slew, capacitance or fanout limit is broken, for at most five rounds.
Each round runs a design repair, a setup repair and a hold repair at the flow's hold margin of 8 ps.
The setup repair makes only the moves named for it (sizing, buffering, pin swaps and threshold-voltage swaps) and moves no cell.
It aims 40 ps above the flow's setup margin, because the routed slack of the new paths came out 17 to 34 ps below the repair's estimate in the ECO builds that run record r28 describes.
In the first round the start cells are untouched (``dont_touch``).
Later rounds may resize them, and a resized start cell that the legalizer would have to move takes back its master and its place, with the new cells legalized around it.
Such a cell stays untouched in the rounds after, because the repair would otherwise resize it again in every round.
The nets whose pins or cells changed are routed again and extracted after each round.
The change adds a few hundred cells to a block of tens of thousands, so area does not limit the repair.
The stage lists the cells that the repair added or resized, and extracts and reports the final database.

The ``fill`` stage puts each frozen filler back where no new cell stands, fills the remaining gaps and checks the power grid of ``VDD`` and ``VSS``.
``make gds`` then merges the filled layout into the level's GDS, as at the frozen levels.

Two more targets serve the sign-off configuration and the run records.
``make frozen-except`` (``eco/frozen_except.py``) writes the cells that the ``eco_cones`` stage swept into the except list of the ``[frozen]`` table of the level's configuration, behind the six new flops and in place of the list of an earlier build.
``make eco-picture`` draws the final layout with the ECO's cells marked, which are the cells of the cones, the cells that the repair added and the start cells that it resized.

Frozen items
~~~~~~~~~~~~

The ports, the pins and their order, the outline, the placement of every cell of the start database and the clock tree are frozen.
The clock tree may differ only in the new flops and the swept cells, and each of them is listed in the ``[frozen]`` table of the level's sign-off configuration with its reason.
The goals of each ECO configuration are no start cell moved, at most the cells added that the patched synthesis bounds, and the bench figures of release 1.3: 9 edges typical and 11 worst to the first report word, 4 bytes a cycle and a feedthrough of exactly two cycles.
The bound on added cells, 700 at ``rxe_eco`` and 750 at ``rxe512_eco``, was set from the cones of run r25, which held 557 new cells and 6 new flops (563 cells) at ``rxe_eco`` and 593 and 6 (599 cells) at ``rxe512_eco``, with room for repair buffers and resized cells.
The cone count of the present script differs from these, because more stand-ins are taken from the layout.
Because pins and outline are frozen, the LEF abstract of each ECO level is that of its frozen level.

Release 1.3 stays buildable.
In release 1.4 its RTL, bench, constraints, flow scripts and design files are held unchanged, so that ``make`` and ``make LEVEL=rxe512`` rebuild its databases, and from release 1.5 it builds from its commit 4347201.
The ECO's RTL and bench change is a patch in ``eco/`` that make applies to a copy under ``build/``, and the ECO levels are built from that copy.

.. list-table::
   :header-rows: 1

   * - item
     - ``rxe_eco``
     - ``rxe512_eco``
   * - start database
     - final layout of ``rxe`` (run r15)
     - final layout of ``rxe512`` (run r19)
   * - top module
     - ``rxe_top``
     - ``rxe512_top``
   * - sign-off configuration
     - ``signoff/rxe_eco.toml``, including ``signoff/rxe_eco.limits.toml``
     - ``signoff/rxe512_eco.toml``, including ``signoff/rxe512_eco.limits.toml``
   * - build folder
     - ``build/rxe_eco``
     - ``build/rxe512_eco``
   * - make
     - ``make LEVEL=rxe_eco``
     - ``make LEVEL=rxe512_eco``

Second base (release 1.5)
-------------------------

Release 1.5 is the second base of the block.
It takes the per-flow clear and the hold of a transfer in the AHB-Lite reset tail of release 1.4 into the RTL and the bench of both levels, and lays out ``rxe`` and ``rxe512`` afresh, with spare cells and a revision in ``ID`` that a change in metal alone can set.
Release 1.4 carried the change in cells that its ECO placed in the free gaps of the 1.3 layouts, and neither layout had spare cells, so a later change would again have touched the base layers.
Each level keeps the outline, macro placement, power grid, pin positions and clock structure of release 1.3, and its sign-off limits are unchanged.
What is seen at the ports and registers is that of release 1.4 but for ``ID``, which reads ``0x5258_4503`` in release 1.5.
The ECO levels ``rxe_eco`` and ``rxe512_eco`` and the patch of release 1.4 leave the tree, and releases 1.3 and 1.4 build from their commits 4347201 and 250e4a5.

RTL change by unit
~~~~~~~~~~~~~~~~~~

The RTL of release 1.5 differs from that of release 1.3 in the units below, and it equals the patched RTL of release 1.4 but for the revision.

In the AHB side of the register port (``rxe_ahb``, on ``hclk``), word 0x009 (``FLOW_CLEAR``) joins the core registers in the address decode.
Three flops without reset keep an address phase that is sampled in the reset tail: ``ahb.tail_pending`` marks it, and ``ahb.phase_format_error`` and ``ahb.phase_core_target`` hold its decode beside the existing address and direction.
``hreadyout`` is low while ``tail_pending`` is set, and on the first edge out of reset the held phase is taken as if it had been sampled there.
The raw ``hresetn`` pin enters the unit for ``tail_pending`` alone, and its synchronizer is unchanged.
``ID`` bits [7:0] come from ``rxe_revision``, one kit tie cell per bit (``TIEHIx1_ASAP7_75t_L`` on bits 0 and 1 and ``TIELOx1_ASAP7_75t_L`` on bits 2 to 7 for revision ``0x03``), which synthesis keeps.

In the core side of the register port (``rxe_regs``, on ``clk``), a write to word 0x009 on the rising request loads the command register as kind 4, the clear, with the flow in its row field.
The command kind grows to three bits (``regs.cmd_kind[2]``), because the table and the three configuration kinds take the four values of two bits, and the crossing gains no signal.

In the ingress (``rxe_ingress``, on ``clk``), the third kind bit follows the command through FS and LK (``ingress.fs_kind[2]`` and ``ingress.lk_kind[2]``).
A clear takes the path of a table row, which brings its flow to the context store in the low byte of the command.
The symbol SRAMs are written for kind 0 alone, and the configuration write leaves out kind 4.
While a clear waits in FS, its flow is compared with the current flow, and when they are equal the restore path is set empty as the clear enters LK.
As the clear leaves UP it clears the flow's valid bit, and the clock gate of the state register advances for it, so a clear of the current flow loads the state vector with zeros between two beats.
Under report back-pressure the restore selects are held while the clear waits in LK.

In the context store (``rxe_context``, on ``clk``), a 6-to-64 decode clears the valid bit of the flow.
A restore that registers its valid bit in LK on the edge at which the clear of the same flow leaves UP takes the bit as 0, which is the forwarding of review finding E1.

The top (``rxe_top``) carries the three-bit command kind and the clear between the units and takes ``hresetn`` to ``rxe_ahb``.
The state groups, the symbol lookup, the report path and the feedthrough are unchanged.

Synthesis with the flow's synthesis script gives the cells and flops below, for release 1.3 from the sources of commit 4347201 and for release 1.5 from those of commit 0300bbf, which hold the RTL of commit 4fe77af.
The release 1.3 figures equal those of the ECO section.

.. list-table:: Cells and flops by unit at ``rxe``
   :header-rows: 1

   * - unit
     - release 1.3, cells / flops
     - release 1.5, cells / flops
     - difference
   * - report
     - 28,596 / 6,146
     - 28,575 / 6,146
     - -21 / 0
   * - groups
     - 8,735 / 1,536
     - 8,774 / 1,536
     - +39 / 0
   * - feedthrough
     - 2,054 / 1,026
     - 2,054 / 1,026
     - 0 / 0
   * - regs
     - 1,528 / 259
     - 1,535 / 260
     - +7 / +1
   * - ingress
     - 1,342 / 407
     - 1,361 / 409
     - +19 / +2
   * - ahb
     - 862 / 238
     - 910 / 241
     - +48 / +3
   * - context_store
     - 321 / 76
     - 427 / 76
     - +106 / 0
   * - top, resets, symbol
     - 325 / 11
     - 326 / 11
     - +1 / 0
   * - total
     - 43,763 / 9,699
     - 43,962 / 9,705
     - +199 / +6

.. list-table:: Cells and flops by unit at ``rxe512``
   :header-rows: 1

   * - unit
     - release 1.3, cells / flops
     - release 1.5, cells / flops
     - difference
   * - report
     - 37,690 / 7,984
     - 37,531 / 7,984
     - -159 / 0
   * - groups
     - 11,596 / 2,048
     - 11,669 / 2,048
     - +73 / 0
   * - feedthrough
     - 2,054 / 1,026
     - 2,054 / 1,026
     - 0 / 0
   * - regs
     - 1,770 / 259
     - 1,871 / 260
     - +101 / +1
   * - ingress
     - 1,382 / 411
     - 1,315 / 413
     - -67 / +2
   * - ahb
     - 901 / 238
     - 911 / 241
     - +10 / +3
   * - context_store
     - 331 / 78
     - 431 / 78
     - +100 / 0
   * - top, resets, symbol
     - 204 / 11
     - 202 / 11
     - -2 / 0
   * - total
     - 55,928 / 12,055
     - 55,984 / 12,061
     - +56 / +6

The change adds 6 flops at both levels, 3 in ``ahb``, 1 in ``regs`` and 2 in the ingress.
The new flops are ``ahb.tail_pending``, ``ahb.phase_format_error`` and ``ahb.phase_core_target`` on ``hclk``, and ``regs.cmd_kind[2]``, ``ingress.fs_kind[2]`` and ``ingress.lk_kind[2]`` on ``clk``.
The eight tie cells of the revision are counted in ``ahb`` at both levels.
The context store grows by about the same at both sizes (106 and 100 cells), for the clear of the valid bits and the forwarding compare.
The report path and the state groups have no change in function, yet differ by -21 and +39 cells at ``rxe`` and by -159 and +73 cells at ``rxe512``, and the ingress shrinks by 67 cells at ``rxe512``, because synthesis maps logic whose function did not change in another way once the design around it changes.
The totals, 199 cells more at ``rxe`` and 56 more at ``rxe512``, therefore do not measure the change.

Spare cells
~~~~~~~~~~~

A stage after global placement adds groups of spare cells, which detailed placement then legalizes with the rest.
Each group holds the kinds that small fixes take: two 2-input NANDs, two 2-input NORs, one 2-input XOR, two inverters, one AOI22 and one OAI22, one buffer of each of two strengths, two hold delay cells, two scan flops and one tie cell of each kind, 17 cells in all.
The hold delay cell is ``BUFx2_ASAP7_75t_R``, which the flow's hold repair uses, and the flop is ``SDFHx1_ASAP7_75t_R``, the flow's scan flop with its scan-input multiplexer, as scan replacement builds it.
The cells are listed in "Marbachi-RXE integration notes", section Spare cells and revision.

The pool is 2% of the placed cells at global placement, rounded to whole groups: 60 groups (1,020 cells) at ``rxe`` and 82 groups (1,394 cells) at ``rxe512``.
Half of the groups go to the north band over the AHB-Lite slave, the registers and the command path, because the change of release 1.4 put 80% of its cells there.
Each state-group channel gets one group at its middle, where a fix of the update or hit logic would land, and which adds about 0.3% to a channel's fill.
The rest is shared out 30%, 20% and 50% between the ingress in the west strip, the context store with its valid bits, and the report unit in the south band, by the units that a flow or report change would touch.
Within a band each group stands at the centre of an equal run of the unit's cells along a Hilbert curve, so that the groups follow where the unit's logic is dense.

=========  ==========  ==========
band       ``rxe``     ``rxe512``
=========  ==========  ==========
north      30          41
channels   6           8
west       7           10
context    5           7
south      12          16
=========  ==========  ==========

Every spare cell's name begins with ``spare_``, followed by the band, the group number and the kind.
Gate inputs are tied to the group's own tie-low cell and outputs are left open, and the gates and tie cells are marked do-not-touch, so that repair, resizing and sweeping leave them.
Spare flops are not marked.
Each is joined to the ungated clock net of its band's clock before the tree is built, so that the tree builder clocks it from a leaf near it, its D is on the group's tie-low net and its scan enable on ``scan_en``, and the scan stitch puts it on a chain of its clock like any flop.
A north group holds one flop of ``clk`` and one of ``hclk``, since the register port has both domains, and every other group two flops of ``clk``.
A flop taken by a later change is therefore already in the tree and on a chain, and full scan holds.

The largest change that the pool serves in metal alone lies in one band, and the north band holds the most.

=====================================  ==========  ==========
north band, spare cells                ``rxe``     ``rxe512``
=====================================  ==========  ==========
2-input NAND, 2-input NOR              60 each     82 each
2-input XOR                            30          41
inverter                               60          82
AOI22, OAI22                           30 each     41 each
buffer (two strengths)                 60          82
hold delay cell                        60          82
flop of ``clk``, flop of ``hclk``      30 each     41 each
=====================================  ==========  ==========

The change of release 1.4, about 490 cells of synthesized cones with six flops and another 79 to 127 cells of repair, is several times larger in gates and of other kinds (complex AND-OR gates and multiplexers), so a change of that size is not promised as metal-only.
A change of a few tens of gates and buffers with a handful of flops in one band, such as a decode fix or a status bit, is.

Revision tie cells
~~~~~~~~~~~~~~~~~~

``ID`` bits [7:0] come from ``rxe_revision``, which holds one kit tie cell per bit, and synthesis and layout keep them.
Global placement puts them beside the read multiplexer of ``hrdata`` in the register port, in the north band, and the spare stage places a tie cell of the other kind, ``spare_revision_N``, at each of them, which legalization puts within a few sites.
A change in metal alone sets a new revision by moving a bit's net to the tie cell beside it.
In the layouts of runs r36 and r37 the sixteen cells stand within x = 162.9 to 168.7 um and y = 147.7 to 152.8 um at ``rxe``, and x = 182.4 to 195.4 um and y = 173.9 to 179.0 um at ``rxe512``, in the register port under the north pins, each pair within a few sites of each other.

Power-up gate
-------------

The reset of the core domain is a register behind the two-flop synchronizer, with no path from the pin, so at power-up it holds a random value until the third ``clk`` edge.
In the layouts of release 1.5 ``in_ready`` (``ready & ~reset``) and ``rep_valid`` (``out_valid & ~reset``) can therefore be high on the first three edges while ``rst_n`` is low, and every registered form of the reset would share this, because no register holds a defined value before the first edge.

The gate takes the pin itself.
Both outputs are gated with ``rst_n``, and while the pin is low the report queue advances as if ``rep_ready`` were low (``egress_ready = rep_ready & reset_pin_n`` in ``rxe_report_fifo``), so that no word leaves the egress register without being offered.
The ingress takes a beat only on the gated ``in_ready``.
With the minimum low time of four ``clk`` cycles, the pin rises only after the reset register is set, so both outputs stay low from the fall until the core domain leaves reset (section Resets).
The ``hclk`` side shares the cause, but no master offers a transfer while ``hresetn`` is low (interface, section Resets), so it needs no gate.

The change is ``eco/power_up_gate.patch`` against the RTL and bench of release 1.5, which make applies to a copy in ``build/patched`` (``make patched-sources``, ``make patched-synth``).
It takes the pin into ``rxe_ingress``, ``rxe_report`` and ``rxe_report_fifo`` as ``reset_pin_n``, sets the revision to 0x04, has the bench check both outputs from the first ``clk`` edge of the start-up reset, and adds ``tb/powerup_tb.sv``.
That bench starts from the core reset register, its hold counter and both synchronizer stages in the released state and from ``ready`` and ``out_valid`` set.
It holds ``rst_n`` and ``hresetn`` low for 20 cycles with a beat offered and ``rep_ready`` high, and fails on any edge at which either output is not low.
In a netlist it sets that state through the named flip-flops.

.. list-table::
   :header-rows: 1

   * - make target
     - design under test
     - outcome, run r42
   * - ``powerup``
     - patched RTL
     - passes at both levels
   * - ``powerup-released``
     - released RTL
     - fails on the first edge at both levels
   * - ``powerup-netlist``
     - the flat netlist named by ``POWERUP_NETLIST``
     - fails on the first edge on the released synthesized and routed netlists, and passes on the patched synthesized netlist and, in runs r45 and r46, on the routed netlists of both metal levels

The functional constraints start the paths of ``rst_n`` at the pin, with an input delay of zero and no reference register, and bound them by 1,000 ps less the port's output delay.
That leaves 450 ps from the pin to ``rep_valid`` and 600 ps to ``in_ready``, so that the fall reaches a neighbour that keeps its port budget within one cycle of the pin.
The outputs fall at no fixed ``clk`` edge whatever the delay.
In scan shift ``rst_n`` is held high by case analysis, as the shift simulation drives it, because a path from the pin to either port could not meet the bound of 1,000 ps with the ports' shift output delay of 4,000 ps.
This input delay changes the order of the repair after the clock tree, so the levels ``rxe`` and ``rxe512`` no longer lay out as release 1.5 did.
The start layout of each metal level is therefore rebuilt from the files of the release 1.5 commit 8801d13, and the digest of its final DEF must equal the committed one.

Release 1.6 makes the change in metal alone on the final layouts of release 1.5, as the levels ``rxe_metal`` and ``rxe512_metal``.
The logic gate behind ``in_ready`` and behind ``rep_valid`` is a NOR2 of the core reset and a term that is low while the port may be open (``~ready``, ``~out_valid``).
A spare inverter and a spare NAND2 with ``rst_n`` turn that term into ``term | ~rst_n``, which takes the term's place at the NOR2, so that the port and every load of the NOR2 inside the block see the gated term.
The term comes straight from a register, while the core reset arrives late through its buffer tree, so the two gates add nothing to the reset's path, which keeps the slack of the base.
Where repair has built an OR or NOR that reads the term and the core reset, it takes the gated term too, and the edit stops on any other kind of cell that reads both.
``rep_ready``'s input buffer moves up to the port in place of the hold buffers that stood ahead of it, and a spare NAND2 with the pin and a spare inverter stand behind the buffer, ahead of all its loads, since the two gates delay the port's short paths at least as much.
The hold buffers stay placed out of the path, the last of them with its output open.
The two new loads of ``rst_n`` in the south band hang on a spare ``BUFx4`` near the midpoint of the pin and those loads, because the pin's driver alone left too slow an edge at the far end (398 ps against the 320 ps limit in the trial of run r42), and the one in the west strip on the ``BUFx2`` of its spare group, so that both ports meet a buffer first, as sign-off asks.
Each spare is the free one of its kind nearest the cell that it joins.
Revision bits 0, 1 and 2 move to their partner tie cells, which sets 0x04.
No cell is added, removed, resized or moved, and the sign-off limits of each metal level hold it to that.
Sign-off's counts of added and removed cells take a cell with no pin connected for an absent one, so the move of the three revision bits reads as three cells added and three removed, and ``make cell-changes``, which compares the cells of the start and final layouts by name, size, place and orientation, stands in for those two counts (``tb/pending``).

.. list-table::
   :header-rows: 1

   * - use
     - ``rxe_metal``
     - ``rxe512_metal``
   * - ``in_ready``: inverter and NAND2
     - ``spare_west_00``, 8.1 um from the NOR2
     - ``spare_west_00``, 5.3 um
   * - ``rep_valid``: inverter and NAND2
     - ``spare_south_06``, 10.4 um
     - ``spare_south_08``, 26.3 um
   * - ``rep_ready``: NAND2 and inverter
     - ``spare_south_05``, 42.2 um from the input buffer, in place of 2 hold buffers
     - ``spare_south_07``, 35.4 um, in place of 1 hold buffer
   * - buffers of ``rst_n``: ``BUFx4`` to the south band, ``BUFx2`` in the west strip
     - ``spare_south_04``, ``spare_west_00``
     - ``spare_south_05``, ``spare_west_00``
   * - OR gate that takes the gated term
     - ``report.fifo._2460_`` (OR4, ``rep_valid``)
     - ``remap50601`` (OR3, ``in_ready``)
   * - nets touched and rerouted
     - 20
     - 20

The make targets of a metal level rebuild its start layout, make the edit, route the touched nets with every other net held, splice their wires into the edited layout, and check, extract and time the result.
``make metal-equivalence`` at a metal level compares the netlist of the result with the patched RTL, with scan held off.
The bench of a metal level runs on the patched RTL and bench.

.. list-table::
   :header-rows: 1

   * - item
     - ``rxe_metal``
     - ``rxe512_metal``
   * - start layout
     - final layout of ``rxe``, release 1.5
     - final layout of ``rxe512``, release 1.5
   * - top module
     - ``rxe_top``
     - ``rxe512_top``
   * - design file
     - ``designs/rxe_metal.json``
     - ``designs/rxe512_metal.json``
   * - sign-off limits
     - ``signoff/rxe_metal.limits.toml``
     - ``signoff/rxe512_metal.limits.toml``
   * - build folder
     - ``build/rxe_metal``
     - ``build/rxe512_metal``
   * - make
     - ``make LEVEL=rxe_metal``
     - ``make LEVEL=rxe512_metal``
