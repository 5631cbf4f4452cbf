Marbachi-RXE design review
==========================

Two design reviews of the plan, working from the requirements and the plan alone, found the cases below before design work began.
The reviews worked on the plan at 512 states, and the figures in the failing cases are for that size.
Each row gives a case that failed on the plan as written, and the fix that the design plan now carries.
Findings R1 to R8 come from the first review and cases 1 to 6 from the second, all of which held for the plan.
A third review, of the derivative ``rxe512`` at 512 states, worked from the requirements, the plan and the derivative's limits, and gave rows D1 to D5.
A fourth review, of the ECO of release 1.4 (design plan, section ECO: per-flow context clear), worked from the requirements and the plan, and gave rows E1 to E5.
They hold for ``rxe`` and ``rxe512``, since release 1.5 takes that change into the RTL of both levels.
A fifth review, of the second base of release 1.5 with its spare cells (design plan, section Second base (release 1.5)), worked from the requirements and the plan, and gave rows S1 to S5.
The plan's first draft of that base made the release of ``hresetn`` synchronous to ``hclk``, and gave the north band a third of about 1% of the placed cells as spares, with spare flops unclocked and off the chains.
The fix of R3 was changed at 384 states after layout run r05, as its row says.

Bench runs are named by their plusargs and layout runs by their record.
The outcome column gives the result of the covering runs where they have been made, for the bench on the RTL of commit cd5e1dc and for the layout in run r05 at 384 states, and for rows D1 to D5 at the levels that each row names.
For rows E1 to E5 the outcomes are those of release 1.4, from the bench runs of run r26 on the patched RTL at its levels ``rxe_eco`` and ``rxe512_eco`` and from the layout runs that each row names.
At ``rxe`` and ``rxe512`` these rows, and rows S1 to S5, are covered by the bench runs of run r35 on the RTL of release 1.5, the layout runs r36 and r37, and the whole sign-off runs r38 and r39.

.. list-table::
   :header-rows: 1
   :widths: 4 33 7 30 13 13

   * - id
     - failing case
     - severity
     - fix
     - covered by
     - outcome
   * - R1
     - Every beat ends one or two rules and ``rep_ready`` drops for one cycle. One word goes to the single-port FIFO, which from then on is written every cycle and never read, so egress idles while the FIFO fills and each report waits hundreds of cycles.
     - high
     - Reads have priority. While the FIFO holds words it is read every cycle into a three-word flop buffer ahead of the egress register, and the encoder holds. A word bypasses the FIFO only when the FIFO, the buffer and every read are empty. After back-pressure the ingress takes no beat until the backlog has drained.
     - ``+test=backpressure``
     - passes
   * - R2
     - Hits at lane 0 state 500 and lane 1 states 3 and 7 make the chunk of group 0 wait for a chunk 271 um away before it can release state 7. The pick-and-clear loop with a die-wide prefix needs about 980 ps before setup and uncertainty.
     - high
     - Selection by rank. Each chunk's hit count is registered in EN1 as two 64-bit counts and its rank in EN2, and each chunk emits the hits at distance 0 and 1 from the pair being emitted, so every loop stays inside one chunk. The prefix is split over two cycles, with ranks saturated at four for the first two emission cycles. The latency becomes 9.
     - layout runs r04 and r05, ``+test=spread``
     - placement +14.2 ps at 512 states (run r04), setup +13.7 ps after fill (run r05), ``+test=spread`` passes
   * - R3
     - The state logic needs about 10.2 um of cell width per state, 110% of the rows beside the read pins with the hit register, and 640 wires must cross between a group's channels on 572 M6 tracks in the 37 um read band.
     - high
     - The channels take the core width left beside the symbol SRAMs, 19.3 um at 384 states, the hit copies and encoders go to the south band under their channel, the ``start``, ``self`` and ``end`` flops stand above the read band, and the row halo at the pin edges is 1 um. The plan spread each group's logic over the full 84 um height, which put the context-restore path at -189 ps (run r05). The logic is instead kept in its own channels at a 40% density cap, and the floorplan check holds the read-pin rows to at most 60% fill. 640 states needs another macro arrangement.
     - floorplan check and layout run r05
     - read-pin rows 18 to 20% full, 0 routing violations, setup +13.7 ps (run r05)
   * - R4
     - Under FIFO-full back-pressure a beat waits in UP and its macros read its bytes again. A table row write at that edge makes them return the old row contents, and a configuration write in that window reaches a beat that entered UP before it.
     - high
     - A write is taken into a one-entry command register and travels down the pipeline as a bubble, behind the beats that were in the skid buffer when the core took it. It writes the symbol row at LK and the flops as it leaves UP, so earlier beats see the old contents and later beats the new.
     - ``+test=tablewrite``
     - passes
   * - R5
     - The parser drives ``ft_in_valid`` every cycle and ``rst_n`` is low for 20 cycles. Clearing the feedthrough drops about 22 beats of a datapath that has no ready.
     - high
     - The feedthrough has no reset. Its valid flops are clocked every cycle and only its data stages are gated by valid.
     - ``+test=corereset``, four-state reset simulation
     - ``+test=corereset`` passes
   * - R6
     - Flow 1, a one-beat packet of flow 2, then flow 1 again. A stall holds the flow-2 beat in UP while FS fills the idle cycle, so the flow-2 save and the flow-1 restore meet on the single-port context SRAM, and flow 1 restarts from a stale state or its save is lost.
     - high
     - An interlock decided on the FS and LK registers stops a flow-change beat from entering LK at the edge at which a flow-change beat leaves UP, whatever the stall does. The second flow change waits in FS with ``in_ready`` low, so a beat behind adjacent flow changes gives its first word within 11 edges.
     - ``+test=flowswitch``, ``+test=replay``
     - both pass, worst latency 11 edges (``+test=replay``)
   * - R7
     - Dropping hit vectors without hits at the end of UP puts an OR of 2,048 bits across 317 um into the queue write control and adds about 490 ps to the UP path.
     - medium
     - Every hit vector is registered, and the chunk counts are computed a cycle later.
     - layout run r05, placed and routed UP paths at the slow corner
     - setup +13.7 ps after fill (run r05)
   * - R8
     - ``hresetn`` asserts 2 ns after a write raised its request. The address and data hold registers clear before the core captures them, and the core writes zero to offset 0.
     - medium
     - The address, data and direction hold registers have no reset and ``hresetn`` clears only the request. After either reset the ``hclk`` side waits for the acknowledge to be low before its first request.
     - ``+test=ahbreset``
     - passes
   * - 1
     - Every beat ends one rule with egress ready. A two-entry hit queue must keep a beat's bits until EN3 has used them, so the third beat finds both entries busy, and the registered stall acts a cycle too late. Hits are overwritten, or a stall early enough to save them passes only two beats in three cycles.
     - high
     - No hit storage is shared between beats. Each report stage keeps its own copy of the hits (``H0``, ``H1``, ``M``), so a beat moves on whenever the stage ahead moves, at 1,536 flops per copy at 384 states. The stall is computed one stage ahead from next-state values, so it is registered and exact.
     - ``+test=spread``, ``+test=workload``
     - both pass, 4.0 bytes per cycle in ``+test=workload``
   * - 2
     - Two rules end in every beat and ``rep_ready`` drops for one cycle. With the FIFO empty but its last read in flight, each new word is written to the FIFO and read back, so the port alternates between a write and a read and egress gets one word every two cycles for as long as reports continue.
     - high
     - A word that arrives while the FIFO's last read is in flight waits one cycle in the landing queue and then enters the flop buffer behind that read. The FIFO is written only when the buffer has no room.
     - ``+test=backpressure``
     - passes
   * - 3
     - The FIFO is full and UP is stalled. A posted write to a start word is acknowledged but cannot be applied, so a following read returns the old value and the read-modify-write loses a rule, and a second write holds ``hreadyout`` low until egress moves, which can lock the bus if the processor that drains reports uses it.
     - high
     - The ``hclk`` side tracks the pending write through a ``busy`` level from the core and holds every later core access, reads included, until it has been applied. An access that waits 256 ``hclk`` cycles ends with ERROR and no effect.
     - ``+test=tablewrite``
     - passes
   * - 4
     - A write waits behind a stall in the command register while a second request has been seen but not captured. ``hresetn`` pulses and the ``hclk`` side, seeing the acknowledge low, loads the shared hold registers for a new access while the core may be sampling them, so a wrong row can be written.
     - medium
     - The core returns ``busy``, high from a seen request until it has been applied. After ``hresetn`` the ``hclk`` side waits one synchronizer round trip and then for ``busy`` low before it loads any hold register.
     - ``+test=ahbreset``
     - passes
   * - 5
     - A core reset cuts a long packet of flow 9. If its remaining beats were processed, their state would be saved by the next SOP to a flow of the reset value, which then reports a false match in its next packet.
     - high
     - After a core reset every beat is discarded up to the next SOP. That SOP restores its own flow, saves nothing and sets no valid bit.
     - ``+test=corereset``, model test of the core reset
     - ``+test=corereset`` passes
   * - 6
     - ``rst_n`` is low for one ``clk`` edge while an AHB core access waits. The request is not executed, no acknowledge comes, and the 1 ns reset status pulse can fall between two ``hclk`` samples, so ``hreadyout`` stays low until ``hresetn``.
     - medium
     - Each reset must be low for at least two cycles of its clock (``rst_n`` four ``clk`` cycles from release 1.6, so that it rises only after the core reset register is set), the core domain stays in reset for eight ``clk`` cycles after its synchronized reset is released, and a sticky flag in the ``hclk`` domain records every core reset event and ends a waiting core access with ERROR.
     - ``+test=corereset``
     - passes
   * - D1
     - A beat behind two adjacent flow changes gives its first word at edge 11. If it ends three rules, its second word leaves at edge 12, past the limit of 11.
     - serious as reported
     - No change to the rule. The latency bound of "Marbachi-RXE interface" (section Throughput and latency) is stated for the first word of a beat, and the extra words of a beat that ends more than two rules are counted there as idle cycles, at both levels. The derivative keeps the pipeline of ``rxe``, whose worst first-word latency is already 11 edges, and adds no stage between ingress and egress.
     - the bench's latency runs at both levels, and ``make bench-latency``, which fails when the worst first-word latency exceeds 11 edges
     - worst first-word latency 11 edges at both levels, in the flow-switch and replay runs (``make bench-latency`` at commit 81d8c73)
   * - D2
     - The locked limits hold no limit on the share of SLVT cells, because the sign-off command gives no figure for it. A netlist of either level with more than 32% SLVT cells would sign off.
     - serious as reported
     - ``make vt-share`` holds the netlist of each level to 32% SLVT cells, and ``make signoff`` runs it among the own checks.
     - ``make vt-share`` at both levels, and its failing case ``tests/cases/vt_share_slvt.v``
     - The check fails on its failing case (66.67% SLVT of 3 cells). ``rxe`` 0% SLVT (runs r15 and r18), ``rxe512`` 0% SLVT of 71,126 cells (run r19)
   * - D3
     - With the 1 um halo at each pin edge, the rows of a channel narrow from 17.3 um at 384 states to about 9 um at 512 states. The fill beside the read pins then rises from 18 to 20% to 34 to 38%, and to about 40% with repair buffers, at the 40% channel cap.
     - medium
     - The west strip is kept only where placement at 512 states shows the fill and timing met with it. Otherwise the ingress moves to the west end of the north band, so that the symbol row spans the core width with 12.420 um channels.
     - the placement comparison of run r19, and the floorplan check's read-pin fill
     - West strip kept. At detailed placement its read-pin rows are 22.9 to 26.0% full, setup +19.8 ps, hold +0.3 ps and 106 congestion edges over adjusted capacity, against 23.8 to 27.2%, -0.1 ps, +11.1 ps and 396 edges with the ingress in the north band (run r19). The estimate of 34 to 38% did not hold.
   * - D4
     - The byte address runs from the FS register to the pin edge of group 3 lane 3 over about 345 um, and about 40 um up the pin edge, more than the 340 um of the budgets table.
     - low
     - Figure corrected in the plan (section Derivative rxe512) to about 420 ps at the slow corner, which still closes.
     - the slack of the byte address paths in the record of run r19
     - +243.3 ps on the worst byte address path, into group 2 lane 3, and +296.8 ps into group 3 lane 3, at the slow corner after routing (run r19). The slack at placement was not read.
   * - D5
     - The plan let the outline of the derivative wait for a channel trial after the RTL was frozen. A trial that widened the core for easier channels would still pass sign-off, at a lower starting utilization.
     - medium
     - The outline follows by the rule of ``rxe`` from the first synthesis of the derivative and stays, and the arrangement adapts inside it. Its die area is a goal of the derivative's configuration at once and joins its locked limits later.
     - the outline fixed at the first synthesis (commit 41c0181), and the ``die_area_um2`` goal in ``signoff/rxe512.toml``, checked by sign-off's goals
     - Core 367.20 x 183.60 um and die 371.52 x 187.92 um (69,816.0 um2), with the synthesized cells and macros at 50.2% of the core. Run r19 placed both arrangements in that outline. Sign-off's goal check passes with 69,816.0 um2 (run r21).
   * - E1
     - Flow ``f`` is saved mid-match on "ab". A ``FLOW_CLEAR`` of ``f`` is followed at once by an SOP of ``f`` that starts with "c". The SOP registers the valid bit of ``f`` as it enters LK, on the edge at which the clear leaves UP and clears the bit, so it reads 1, the old context is restored and "abc" is reported, the case that the clear exists to stop.
     - serious
     - The clear is forwarded into the valid read at LK, so the restore takes the bit as 0. No beat is held for it.
     - ``+test=flowswitch``: a clear followed on the next beat, and on each of the next three beats, by an SOP of the cleared flow with "ab" saved before the clear, checked against the model, and the standalone run ``flowclear``; the model tests of the flow clear (commit 608dcc2)
     - Passes at ``rxe_eco`` and ``rxe512_eco`` on the patched RTL, in sign-off's bench check and in ``flowclear`` run by hand (run r26). The patched bench on the frozen RTL shows the fault: besides the ``ID`` that it expects of the ECO, ``flowclear`` reports "abc" (state 102) on the cleared flow 40. Mutants 26 at ``rxe_eco`` and 27 at ``rxe512_eco``, in ``context_clear``, are caught by ``flowswitch``, and line and branch coverage is 100% at both. No mutant fell on the forwarding compare into the restore's valid bit. The model tests were not run again with r26. On the RTL of release 1.5 ``flowswitch`` and ``flowclear`` pass at ``rxe`` and ``rxe512``, mutant 26 in ``context_clear`` is caught again at ``rxe``, and the model tests pass (run r35).
   * - E2
     - With the SOP of E1 held by an interlock instead, a one-beat packet of ``f``, a clear of ``f`` and an SOP of another flow on adjacent slots put the second flow change three edges late, 12 edges from its byte to its report, against the limit of 11.
     - serious
     - Fixed with E1. Because the clear is forwarded, no beat is held for it, and it costs only its own idle cycle.
     - ``+test=flowswitch`` with clears among adjacent flow changes, worst first-word latency at most 11 edges
     - Passes at ``rxe_eco`` and ``rxe512_eco`` on the patched RTL (run r26). The step times 289 first words, the worst at 11 edges, and passes the rate check. The bench figures at both levels are those of release 1.3: 9 edges in the workload, 11 in the worst run, 4.000 bytes a cycle. On the RTL of release 1.5 the same figures hold at ``rxe`` and ``rxe512`` (run r35).
   * - E3
     - ``rep_ready`` is held low. The first ``FLOW_CLEAR`` is taken and waits in the pipeline, and a second one waits with ``hreadyout`` low.
     - medium
     - No change. The wait is bounded as for every core write: after 256 ``hclk`` cycles the access ends with ERROR and no effect, and software repeats it, so the bus is not held for longer. A pending mask of 64 flows would end the wait at once, but it needs a new ordering rule between the mask and the restores, which is too large a change for an ECO.
     - ``+test=backpressure``: two clears under back-pressure, the second ending with ERROR after 256 ``hclk`` cycles and applied when repeated, and the standalone run ``backpressureclear``
     - Passes at ``rxe_eco`` and ``rxe512_eco`` on the patched RTL, in sign-off's bench check and in ``backpressureclear`` run by hand, after that run was mended to load the rules of its report stream (run r26, commit 170e473). Mutants 17 and 98 at ``rxe_eco`` and 14 at ``rxe512_eco``, in the hold of the context store's restore selects, are caught by ``replay``. On the RTL of release 1.5 ``backpressure`` and ``backpressureclear`` pass at ``rxe`` and ``rxe512`` (run r35).
   * - E4
     - ``hresetn`` rises and the master starts a write in the next cycle, while the ``hclk`` domain is still in reset behind its synchronizer. The frozen slave ignores the transfer with OKAY, so the write is lost without an error and the port accepts a transfer while the logic behind it is in reset.
     - serious
     - Fixed in the ECO of release 1.4, and from release 1.5 in the RTL of both levels. An address phase seen in the reset tail is registered in flops without reset, ``hreadyout`` is held low in its data phase until the domain leaves reset, and the access is then performed.
     - ``+test=ahbreset`` at ``rxe`` and ``rxe512``: a write and a read whose address phase falls on each edge of the tail, the first edge named as beyond the master rule, each performed and read back, a transfer held in the tail and dropped when ``hresetn`` falls again, and the standalone run ``ahbtail``
     - Passes at ``rxe_eco`` and ``rxe512_eco`` on the patched RTL, in sign-off's bench check, where the write sampled on the first tail edge is held for 3 wait states, and in ``ahbtail`` run by hand (run r26). The patched bench on the frozen RTL shows the fault: in ``ahbtail`` that write ends with OKAY and no wait state and reads back 0 instead of ``c0de0001``. The step of the dropped transfer (commit a64a472) was seen to fail on a copy of the patched RTL with ``hresetn`` taken out of ``ahb.tail_pending``. Mutants 25, 96 and 109 at ``rxe_eco`` and 101 at ``rxe512_eco``, in the held transfer and ``hreadyout``, are caught by ``corereset``, ``replay`` and ``random``. No mutant fell on the next state of ``ahb.tail_pending``. On the RTL of release 1.5 ``ahbreset`` and ``ahbtail`` pass at ``rxe`` and ``rxe512``, and mutants 25, 96 and 109 at ``rxe`` and 101 at ``rxe512`` are caught again; the next state of ``ahb.tail_pending`` was not drawn with seeds 1 and 2 either (run r35).
   * - E5
     - A new flop of the register port lies in the north band, where the ``hclk`` registers of ``rxe_ahb`` and the ``clk`` registers of ``rxe_regs`` stand side by side, so the nearest scan chain may be of the other clock, and the shift step from it is not timed.
     - low
     - A new flop joins a chain of its own clock domain. In release 1.4 the ECO placement stage stitched each new flop just ahead of the nearest flop of its own clock domain. From release 1.5 the flops are in the RTL, and the scan stitch builds every chain within one clock domain.
     - the scan stitch of ``rxe`` and ``rxe512``, the scan shift simulation through every chain of their layouts, and sign-off's shift mode
     - No bench run covers it. At ``rxe_eco`` the three ``hclk`` flops joined ``hclk`` chains and the three kind bits ``clk`` chains (run r28), and the scan shift simulation passed through all 16 chains, 14 on ``clk`` and 2 on ``hclk``, and sign-off timed the shift mode with +50.4 ps setup and +12.2 ps hold (run r30). At ``rxe512_eco`` the scan shift simulation passed on the earlier build of run r29 and has not run on the final one. In release 1.5 the scan stitch builds every chain within one clock domain at both levels, the scan shift simulation passes through all 16 chains (runs r37 and r38), and sign-off times the shift mode at ``rxe`` with +204.7 ps setup and +11.3 ps hold (run r38).
   * - S1
     - The draft's failing case for its synchronous release was a reset of ``hclk`` alone with the master still issuing transfers. Such a master loses the writes sampled while the domain is in reset, which are ignored with OKAY, whatever the tail does, so a synchronous release would not make the case safe. AHB-Lite forbids that master, because ``hresetn`` is the bus reset: masters drive IDLE while it is low and start a transfer only on an edge after it has risen. At the pin's rise no address phase is then on the bus, and the next state of ``ahb.tail_pending`` is 0 whatever the pin does.
     - serious
     - The release stays asynchronous. "Marbachi-RXE interface" and the integration notes state the master rule and the outcome of a transfer that breaks it, ignored with OKAY from the fourth edge after the fall. The comments of the constraints and the crossing reason of both levels name the path from ``hresetn`` to ``ahb.tail_pending``.
     - the bench's mid-traffic AHB resets under the rule in ``+test=ahbreset`` and ``+test=random``, its trials that drive writes while ``hresetn`` is low and its access on the first tail edge, kept and named in the run's log as beyond the master rule, and sign-off's crossings check with the listed entry of the tail path
     - The bench follows the rule and names the trials beyond it from commit a0351e8, and the constraints and both crossing entries name the path from commit 5ecdad7. ``ahbreset`` and ``random`` pass at both levels (run r35), and sign-off's crossings check passes with 6 of 6 items at ``rxe`` (run r38) and ``rxe512`` (run r37), the tail path listed and not verified.
   * - S2
     - The integration notes of releases 1.3 and 1.4 let a top release ``hresetn`` at any time, and the views time the pin under a bounded delay only. A synchronous release in release 1.5 would need a timed arc from the pin to ``hclk``, and a top that swaps in the block would keep its bounded delay or a false path on the pin, which hides that arc.
     - medium
     - Fixed with S1. The release stays asynchronous, so the integration notes of 1.3 and 1.4 hold, and a top needs no change and no new exception for the pin.
     - the integration notes (section Resets), and the views check on every port of ``rxe`` and ``rxe512``
     - The integration notes say so from commit 31ba33c. The views check passed on all 10,040 arcs of the views of ``rxe`` (run r38). It does not compare the setup arcs of ``rst_n`` and ``hresetn``, which the block times under the maximum delay alone.
   * - S3
     - Spare cells created after global placement are in the database that CI checks. A spare flop with its clock tied low is an unclocked register pin to the stage checks, a scan flop outside every chain to the floorplan check, and a flop of no clock to the scan stitch, which then stops.
     - medium
     - Each spare flop is clocked from the nearest ungated leaf of its band's clock, left free of ``dont_touch`` so that the tree builder takes it, has its D input tied, and is stitched into a chain of that clock. Every spare carries the name prefix ``spare_``, and the layout checks count spares apart from the design's cells.
     - the stage checks and the floorplan check at detailed placement, the scan shift simulation through every chain, and sign-off's clocks check, at ``rxe`` and ``rxe512``
     - The spare stage clocks and stitches the spare flops from commit f0e398f. The stage checks and the floorplan check pass at detailed placement at both levels, the floorplan check counting 1,020 and 1,394 spares apart from the design's cells (runs r36 and r37, and CI at commit 2924c9e). The scan shift simulation passes through all 16 chains at both levels with the 120 and 164 spare flops on them (runs r37 and r38), and sign-off's clocks check passes at ``rxe`` (run r38).
   * - S4
     - The draft gave the north band a third of about 1% of the placed cells as spares, with two buffers in a group, although the 1.4 change put 80% of its cells there. That is about 15 buffers in the north band, against the 79 and 127 repair cells, mostly buffers, that the 1.4 change needed.
     - medium
     - About 2% of the placed cells at each level are spares, half of them in the north band, with buffers and hold delay cells in every group. The plan states the largest change that the pool serves in metal alone.
     - the table of spares by kind and band in the layout run records of release 1.5, against the capacity that the plan states
     - 60 groups at ``rxe`` and 82 at ``rxe512``, 1.91% and 2.00% of the placed cells, half of them in the north band, every group with two hold delay cells and a buffer of each of two strengths, and every spare gate and tie cell kept by repair (runs r36 and r37).
   * - S5
     - A transfer held in the reset tail leaves ``ahb.tail_pending`` at 1, and an asynchronous fall of ``hresetn`` inside the setup window of the next edge can leave the flop metastable for one cycle, with ``hreadyout`` behind it through one gate.
     - low
     - No change in logic. The master is in reset again and ignores ``hreadyout``. For a fall near the second edge after the rise, ``resume`` is held at 0 by the domain's reset, and the next edge clears the flop with the pin low. For a fall near the third edge the domain has left reset in the cycle in which the flop may be unsettled, so ``resume`` is not held at 0 and can reach ``state``, ``phase_local_read``, ``phase_local_write`` and ``core_reset_event`` at the fourth edge. The held transfer is then dropped or performed, a held local write may or may not take effect, and a held core access has no effect, because its request cannot rise before the domain is in reset again. "Marbachi-RXE interface" (section Resets) states these outcomes, which its rule for an access in flight at a reset already allows.
     - the crossing reason, and the bench's runs of a fall on each edge of the tail with a transfer held (``+test=ahbreset`` and ``ahbtail``, a transfer held from tail edges 1 to 3 with the pin low again from each later edge up to edge 4)
     - The bench steps exist from commit a0351e8 and, from commit c5bb672, hold each case to the interface, the transfer performed with the pin low again from edge 4 included. The crossing reason first stated that ``resume`` is held at 0, which holds for a fall near the second edge only, and from commit 6e7e626 it gives the held transfer as one that may or may not take effect. ``ahbreset`` and ``ahbtail`` pass at both levels (run r35). A simulation cannot show the unsettled flop.
