r20 rxe rebuilt with the flow scripts of both levels
====================================================

The flow scripts now serve ``rxe`` and ``rxe512``.
They take the top module and level from make, and find each unit's cells below the core's instance path, which the report FIFO's SRAM gives and which is empty at ``rxe``.
To show that ``rxe`` keeps its released layout, its flow ran again at 8 threads in the main build folder, from the floorplan on, with the scripts of commit 1df0c37.
Synthesis was not rerun, since none of its inputs changed.

The first attempt stopped in global placement: ``no instances match ^groups\[0\]\.``.
An empty instance path never matched in the name filter, because Tcl's ``string first`` of an empty string gives -1.
The filter now compares the leading characters instead (commit 1df0c37), and the flow ran to GDS.

The synthesized netlist and the DEF of every stage, from the floorplan to fill, are byte-identical to those of run r15, which were kept from the build of release 1.2.
The GDS was not rewritten, because its stage compares its inputs' content, and the DEF it reads did not change.
The GDS of the clean checkout of run r18 differs from it only in the date fields of its library and cell headers.
