r25: first ECO of ``rxe_eco`` on the frozen layout of ``rxe``, to the routed and repaired database
====================================================================================================

Commit 51106eb (ECO stages) with the patch of commit af8103b, at 8 threads, on 2026-12-22.
The frozen databases of ``rxe`` and ``rxe512`` were rebuilt first by ``make gds`` and ``make LEVEL=rxe512 gds``
on this machine, since its build folder was empty; their sha256 sums of ``fill.def`` begin ``f92e29fa41fa014a``
(``rxe``) and ``11737efc8f2252937`` (``rxe512``).
These sums were not compared with the databases that the release runs r22 and r23 judged, whose files were
on a machine that is gone and whose sums were not recorded.

Cones (``make LEVEL=rxe_eco eco_edits``, 1 min 54 s)
-----------------------------------------------------

- 253 endpoints of the patched synthesis changed: 150 in ``regs`` (128 of them ``cmd_data`` register inputs,
  whose load enable now also decodes the clear), 70 in ``context_store`` (the 64 ``flow_valid`` bits, three
  ``restore`` and three ``restore_valid``), 11 in ``ahb``, 12 symbol SRAM write enables, the three state-group
  clock gate enables, 4 in ``ingress`` and 3 output ports (``hrdata`` bits of the new ID).
- Of 2,747 endpoints with equal simulated words but another structure, 199 were not proved equal and were
  taken as changed; the three state-group enables and the symbol write enables are among them, and their
  patched cones read the new ``kind[2]`` registers, so the words alone had missed them.
- 557 new cells and 6 new flops; 363 frozen nets stand in for patched ones, each proved equal (four rounds).

Placement, routing and repair (``make LEVEL=rxe_eco eco``, 3 min 23 s)
----------------------------------------------------------------------

- 426 dead cells swept; every frozen cell was locked while the 563 new cells were legalized (largest
  legalizing move 24 um).
- The three new ``hclk`` flops were hung on ``clknet_leaf_4_hclk`` and the three new ``clk`` flops on
  ``clknet_leaf_5_clock_tap_0_north``, each stitched just ahead of the nearest flop of its domain.
- First routing of the 1,263 touched nets: 0 violations. Timing after extraction: slow setup -1,106.6 ps
  (TNS -79,736.6 ps), fast hold +6.0 ps.
- One repair round: 56 cells added and 56 frozen cells resized; 230 nets routed again with 0 violations;
  0 antenna violations.
- After the repair: slow setup +30.7 ps, slow hold +26.0 ps; fast setup +241.3 ps, fast hold +7.0 ps
  (the flow's own extraction, not sign-off's).

Fill and GDS of ``rxe_eco`` (``make LEVEL=rxe_eco gds``) then ran without an error; the fillers were not
compared with the frozen ones.

``rxe512_eco`` on the frozen layout of ``rxe512`` (same commits, ``make LEVEL=rxe512_eco eco``)
------------------------------------------------------------------------------------------------

- 260 endpoints changed; of 2,770 with equal words and another structure, 121 not proved equal and taken as
  changed; 593 new cells and 6 new flops; 322 frozen nets stand in, each proved (three rounds).
- 439 dead cells swept; 599 new cells legalized with every frozen cell locked.
- First routing of 1,295 touched nets: 0 violations; slow setup -852.9 ps, fast hold +0.4 ps.
- One repair round: 78 cells added, 41 frozen cells resized, 217 nets routed again with 0 violations.
- After the repair: slow setup **-11.0 ps** (TNS -31.4 ps), a miss; slow hold +32.4 ps; fast setup
  +222.4 ps, fast hold +12.2 ps. The failing paths were not read.
- The new cells of the derivative are named ``rxe.eco_N``, after the first part of their hierarchical
  name, and not after their unit.

Not run yet
-----------

The whole sign-off and the own checks of ``rxe_eco``, and fill, GDS, sign-off and own checks of ``rxe512_eco``.
Whether the 56 resized frozen cells moved in legalizing, which ``cells_moved`` = 0 forbids, was not read.
The cause of the -1,106.6 ps setup miss before repair was not read either.
