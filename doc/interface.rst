Marbachi-RXE interface
======================

Marbachi-RXE scans the payload bytes of one flow group against a set of rules and reports every byte position at which a rule ends.
This document gives what is seen at the ports and through the registers of ``rxe_top``, and of ``rxe512_top``, which wraps it.
The parameter ``STATES`` sets the number of NFA states.
The RTL takes 384, 512 or 640, and the block is built at 384 states as level ``rxe`` and at 512 states as level ``rxe512`` (section Levels).

Ports
-----

All ports except the AHB-Lite port and ``hclk``/``hresetn`` are on ``clk``.
Every input is sampled on the rising edge of its clock.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - function
   * - ``clk``
     - in
     - 1
     -
     - core clock, 1.0 GHz
   * - ``rst_n``
     - in
     - 1
     - async
     - core reset, active low, low for at least four ``clk`` cycles (section Resets)
   * - ``hclk``
     - in
     - 1
     -
     - AHB-Lite clock, 500 MHz only, asynchronous to ``clk`` at any phase and drift
   * - ``hresetn``
     - in
     - 1
     - async
     - AHB reset, active low
   * - ``in_valid``
     - in
     - 1
     - clk
     - a beat is offered; a beat that has not been taken may be withdrawn or changed
   * - ``in_ready``
     - out
     - 1
     - clk
     - the beat is taken when ``in_valid`` and ``in_ready`` are both high; low while ``rst_n`` is low and while the core domain is in reset (section Resets)
   * - ``in_data``
     - in
     - 32
     - clk
     - four payload bytes; lane ``k`` is ``in_data[8k+7:8k]`` and lane 0 is the earliest byte
   * - ``in_keep``
     - in
     - 4
     - clk
     - lane ``k`` holds a payload byte when ``in_keep[k]`` is high
   * - ``in_flow``
     - in
     - 6
     - clk
     - flow of the packet, read on the SOP beat
   * - ``in_sop``
     - in
     - 1
     - clk
     - first beat of a packet
   * - ``in_eop``
     - in
     - 1
     - clk
     - last beat of a packet
   * - ``rep_valid``
     - out
     - 1
     - clk
     - a report word is offered; ``rep_valid`` and ``rep_data`` hold until the word is taken, unless ``rst_n`` falls, which withdraws the word with no transfer; low while ``rst_n`` is low and while the core domain is in reset (section Resets)
   * - ``rep_ready``
     - in
     - 1
     - clk
     - the word is taken when ``rep_valid`` and ``rep_ready`` are both high
   * - ``rep_data``
     - out
     - 64
     - clk
     - two report slots
   * - ``ft_in_valid``
     - in
     - 1
     - clk
     - feedthrough beat valid, from the parser
   * - ``ft_in_data``
     - in
     - 512
     - clk
     - feedthrough data
   * - ``ft_out_valid``
     - out
     - 1
     - clk
     - ``ft_in_valid`` two cycles earlier
   * - ``ft_out_data``
     - out
     - 512
     - clk
     - ``ft_in_data`` two cycles earlier
   * - ``hsel`` ... ``hrdata``
     - 
     -
     - hclk
     - AHB-Lite slave (``hsel``, ``haddr[31:0]``, ``htrans[1:0]``, ``hwrite``, ``hsize[2:0]``, ``hburst[2:0]``, ``hprot[3:0]``, ``hmastlock``, ``hwdata[31:0]``, ``hready`` in; ``hreadyout``, ``hresp``, ``hrdata[31:0]`` out)
   * - ``scan_en``
     - in
     - 1
     - both
     - scan shift enable; also the test enable of every clock gate
   * - ``scan_in``
     - in
     - 16
     - both
     - chain inputs; chains 0 to 13 are on ``clk``, 14 and 15 on ``hclk``
   * - ``scan_out``
     - out
     - 16
     - both
     - chain outputs

``scan_en`` must be low in functional operation.
``scan_in`` has no function in the RTL and ``scan_out`` is driven low there.
The chains exist only in the netlist after scan insertion.

Matching
--------

Each state ``i`` (0 to ``STATES``-1) accepts a byte class, held in the symbol tables as one bit for each byte value.
It has three configuration bits: ``start`` (the state may begin a match at any byte), ``self`` (the state may repeat) and ``end`` (a match that reaches the state is reported).
A rule is a chain of consecutive states, from a state with ``start`` set to a state with ``end`` set.

The engine keeps a state vector ``S`` of ``STATES`` bits for the current flow.
For the bytes of a beat, in lane order ``k`` = 0 to 3, with ``S`` before the beat as ``s[-1]``:

* a lane with ``in_keep[k]`` low leaves the vector unchanged (``s[k] = s[k-1]``) and ends no rule;
* otherwise ``s[k][i] = acc(b_k, i) & (start[i] | s[k-1][i-1] | (self[i] & s[k-1][i]))``, with ``s[k-1][-1] = 0``;
* state ``i`` ends a rule at lane ``k`` when ``s[k][i] & end[i]`` and the lane is kept.

``acc(b, i)`` is bit ``i mod 128`` of row ``b`` of the table of group ``i / 128``.
After the beat ``S = s[3]``.
Chains are not cut at group boundaries, so a rule may span states 127 and 128.
A match may run across lanes, beats and packets of one flow.

Packets and flows
-----------------

A packet starts with a beat that has ``in_sop`` high and ends with a beat that has ``in_eop`` high.
One beat may have both.
Beats are processed only inside a packet.
After a core reset and after an EOP beat the engine is outside a packet, and beats offered without ``in_sop`` are accepted at the rate of beats inside a packet and discarded.
They change no state, give no report and are not counted in ``BEAT_COUNT``.

An SOP beat starts a packet, and its ``in_flow`` becomes the current flow.
An SOP beat inside a packet ends that packet and starts a new one.
It is a flow change when no flow is current (after a core reset) or when ``in_flow`` differs from the current flow.
On a flow change the vector ``S`` of the old flow is saved to the context store, and ``S`` is restored from the new flow's entry before the SOP beat's bytes are processed.
A flow whose entry has never been saved since the core reset is restored as all zeros.
The first SOP after a core reset has no old flow and saves nothing.
An SOP beat of the current flow is not a flow change, so matches continue across the packets of one flow.
``in_flow`` of beats other than SOP beats is not used.

The byte offset of lane ``k`` is ``B + k``, where ``B`` is 0 on the SOP beat and grows by 4 on each later beat of the packet, modulo 65,536.
``in_keep`` must be contiguous from lane 0 and may be partial only on an EOP beat.
Other values are processed as stated above, lane by lane, and ``B`` still grows by 4.
A beat with ``in_keep`` all low changes nothing but ``B``, and inside a packet it counts in ``BEAT_COUNT``.

Reports
-------

A report is 32 bits.

=========  ========  ==========================================================
bits       field     value
=========  ========  ==========================================================
[31:22]    state     index of the state that ended the rule
[21:16]    flow      current flow of the beat
[15:0]     offset    byte offset of the lane within the packet
=========  ========  ==========================================================

The reports of one beat are ordered by lane and, within a lane, by state index.
Beats are reported in the order in which they were accepted.
A report word carries two reports of one beat, the earlier in ``rep_data[31:0]`` and the later in ``rep_data[63:32]``.
A beat that ends ``n`` rules gives ``ceil(n/2)`` words, and the words of two beats are never merged.
When a word holds one report, its upper slot is ``32'hFFC0_0000`` (state 1023, which no state can have).
A beat that ends no rule gives no word.

Throughput and latency
----------------------

Within a packet, and from an EOP beat to the next SOP beat, the engine takes one beat per cycle while ``rep_ready`` is high, apart from these idle cycles, in which ``in_ready`` may be low:

* at most two for each flow change (the design takes none for a lone flow change and one between two flow changes on adjacent beats);
* ``ceil(n/2) - 1`` for each beat that ends ``n`` > 2 rules, since two reports leave per cycle;
* one for each table or configuration write and each ``FLOW_CLEAR`` write, when it enters the pipeline.

The first report word of a beat is accepted on ``rep_data`` at most 11 ``clk`` edges after the edge on which the beat was accepted.
This holds when ``rep_ready`` has been high from 16 cycles before the beat was accepted until its word is taken, and no beat that was accepted earlier and still had a report word to give ended more than two rules.
Such a beat holds the beats behind it for its extra cycles, wherever they are in the pipeline.
Flow changes and register writes do not lift the bound.
The design gives 9 edges, and 10 or 11 behind a flow change or a write.
The later words of a beat that ends more than two rules follow one cycle apart.
After back-pressure the engine stops taking beats until its backlog of report words has drained, so that the bound holds again for the beats that follow.

While ``rep_ready`` is low, report words are kept in a 256-word FIFO.
When it is full, the engine stops taking beats.
No report is ever dropped.
After ``L`` cycles of back-pressure, the backlog drains at one word per cycle, and full rate returns within about ``L`` cycles of ``rep_ready`` returning high.

Feedthrough
-----------

``ft_out_valid`` equals ``ft_in_valid`` two ``clk`` edges earlier, and ``ft_out_data`` equals ``ft_in_data`` two edges earlier whenever that valid was high.
While ``ft_out_valid`` is low, ``ft_out_data`` holds the last valid beat.
The feedthrough has no reset and no back-pressure, and passes every beat while ``clk`` runs, through a core reset too.
``ft_out_valid`` is unknown until two edges after ``ft_in_valid`` is first driven, and ``ft_out_data`` until two edges after the first valid beat.

Registers
---------

The AHB-Lite slave decodes ``haddr[11:0]`` when ``hsel`` is high.
Every access is a 32-bit word (``hsize`` = 2) at an aligned address.
An access with another ``hsize`` or with ``haddr[1:0]`` not zero ends with an ERROR response and has no effect.
``htrans`` IDLE and BUSY are ignored, and ``hburst``, ``hprot`` and ``hmastlock`` are not used.
Addresses that the table does not list read as zero and ignore writes, with an OKAY response and no wait state, also while the core domain is in reset or an earlier core write has not been applied.

.. list-table::
   :header-rows: 1

   * - offset
     - name
     - access
     - domain
     - reset
     - function
   * - 0x000
     - ``ID``
     - RO
     - hclk
     - see below
     - ``0x5258_4504``, the block, its register map and the revision (see below)
   * - 0x004
     - ``STATES``
     - RO
     - hclk
     - ``STATES``
     - number of states
   * - 0x008
     - ``STATUS``
     - RO
     - hclk
     - see below
     - bit 0 ``CORE_RESET``: the reset of the core domain as the ``hclk`` side sees it, up to three ``hclk`` cycles late at either edge; bit 1 ``WRITE_PENDING``: a core write has been accepted and not yet applied
   * - 0x010 to 0x01C
     - ``TABLE_DATA0`` to ``TABLE_DATA3``
     - RW
     - hclk
     - none
     - row data for ``TABLE_CMD``; ``TABLE_DATA0`` holds states 0 to 31 of the group, bit ``b`` of ``TABLE_DATAj`` is state ``32j + b``
   * - 0x020
     - ``TABLE_CMD``
     - WO
     - core
     - 
     - bits [7:0] byte value ``b``, bits [10:8] group ``g``, bits [31:11] are ignored; writes ``TABLE_DATA0`` to ``TABLE_DATA3`` as row ``b`` of group ``g``; reads as zero
   * - 0x024
     - ``FLOW_CLEAR``
     - WO
     - core
     - 
     - bits [5:0] flow ``f``; drops the saved context of ``f`` (section Flow clear); bits [31:6] are ignored; reads as zero
   * - 0x030
     - ``BEAT_COUNT``
     - RO
     - core
     - 0
     - beats processed inside packets, modulo 2^32
   * - 0x034
     - ``REPORT_COUNT``
     - RO
     - core
     - 0
     - reports taken at egress (an empty slot is not a report), modulo 2^32
   * - 0x100 + 4w
     - ``START[w]``
     - RW
     - core
     - 0
     - bit ``b`` is ``start`` of state ``32w + b``, for ``w`` < ``STATES``/32
   * - 0x200 + 4w
     - ``SELF[w]``
     - RW
     - core
     - 0
     - ``self`` bits, as ``START``
   * - 0x300 + 4w
     - ``END[w]``
     - RW
     - core
     - 0
     - ``end`` bits, as ``START``

Bits [31:8] of ``ID`` identify the block and its register map.
Bits [7:0] are the revision of the layout, ``0x04`` in release 1.6, and a later change made in metal alone may change them, so software that checks the register map compares bits [31:8] only.
A ``TABLE_CMD`` write with ``g`` >= ``STATES``/128 has no effect and costs no idle cycle.
A read of ``TABLE_CMD`` is a core access that returns zero, and so is a read of ``FLOW_CLEAR``.
Writes to ``ID``, ``STATES``, ``STATUS``, ``BEAT_COUNT`` and ``REPORT_COUNT`` are ignored.
``START``, ``SELF`` and ``END`` words at ``w`` >= ``STATES``/32 are unlisted addresses.
The symbol tables keep their contents through both resets and are undefined at power-up, so software loads every row that it uses.
``TABLE_DATA0`` to ``TABLE_DATA3`` have no reset and read back the last value written.
The core takes the row data with the ``TABLE_CMD`` write, so they may be written for the next row as soon as that write has completed.

Local and core accesses
-----------------------

Accesses to registers of the ``hclk`` domain complete with no wait state.
An access to a register of the core domain crosses to ``clk`` by a request and acknowledge handshake, and ``hreadyout`` is low while it waits, typically 5 to 9 ``hclk`` cycles.
Away from resets and the reset tail, a core access waits at least 5 cycles.
It waits at most 10 when every earlier core write has been applied by its address phase, or when the pipeline has moved on every ``clk`` cycle since the last of them was accepted, which holds while ``rep_ready`` is high with no report word queued and no beat ends more than two rules.
Otherwise the wait is bounded only by the limit of 256 cycles below.

A core write is posted: it completes when the core has accepted it, and it is applied later.
A table, configuration or ``FLOW_CLEAR`` write travels down the pipeline in the place of one beat.
It falls between two beats of the stream: beats before it use the old contents and beats after it the new, for the symbol rows, for the ``start``, ``self`` and ``end`` bits and for the saved contexts alike.
Every beat accepted before the write's AHB transfer started comes before it, and every beat accepted after the transfer completed comes after it.
Beats accepted while the transfer waited may fall on either side.
A read of ``BEAT_COUNT`` or ``REPORT_COUNT`` returns the value of the cycle after the one in which the core takes the request.

A core access of either direction waits in the ``hclk`` domain, before it is passed to the core, until every earlier core write has been applied.
A read that follows a write therefore returns the written value.
Writes are applied in the order issued.
An earlier write can be held up by report back-pressure, since it waits for the pipeline to move.
A core access that has waited 256 ``hclk`` cycles before its request could be raised ends with an ERROR response and has no effect.
The count includes the close of the previous handshake.

While the core domain is in reset, a core access ends with an ERROR response and has no effect.
If the core domain is reset while a core access waits, that access ends with an ERROR response, and it may or may not have taken effect.
An access that completes within about three ``clk`` and three ``hclk`` cycles of the core reset may instead end with OKAY, having taken effect before the reset cleared it.
Local registers are not affected by a core reset.

Flow clear
----------

A write of flow ``f`` to ``FLOW_CLEAR`` drops the saved context of ``f``.
The next restore of ``f`` then gives all zeros, as for a flow never saved since the core reset.
Other flows, the symbol tables and the ``start``, ``self`` and ``end`` bits are not changed.
Software clears a flow before it gives the flow ID to a new connection, so that no match begun in the old connection is reported in the new one.

The write is posted and falls between two beats of the stream (section Local and core accesses), and a flow change takes its place in that order with its SOP beat.
A flow change ahead of the clear that saves ``f`` is applied first, and its save is dropped.
A flow change behind the clear that saves ``f`` stores its state as usual, and a later restore returns that state.
Until such a save, a flow change to ``f`` behind the clear restores all zeros, also on the beat directly behind it.
No beat is held for the clear beyond its own idle cycle (section Throughput and latency).

When ``f`` is the current flow, the state vector is cleared between the two beats, and the packet goes on.
Beats of the packet behind the clear match from an empty state, keep their byte offsets and are counted as before.
``f`` stays the current flow, so its next SOP is not a flow change, and the state is saved as usual at the next flow change.
A clear of the current flow between packets acts in the same way on the packet that follows.
A clear of a flow that is neither current nor saved has no effect.

A ``FLOW_CLEAR`` write follows the rules of every core access.
It waits until earlier core writes have been applied, it ends with ERROR and no effect after waiting 256 ``hclk`` cycles, and it ends with ERROR while the core domain is in reset.
Under long report back-pressure a second clear can therefore end with ERROR, and software that clears flows during traffic must repeat a clear that ended with ERROR.

Resets
------

``rst_n`` and ``hresetn`` are asynchronous at the pins and act after a two-flop synchronizer in their domain.
``rst_n`` must be low for at least four ``clk`` cycles and ``hresetn`` for at least two ``hclk`` cycles, with the clock running.
Every register that has a reset is reset synchronously.

Count the rising edges of a domain's clock from the first one after its pin changes, and at power-up from the first one.
The core domain is in reset from the third edge after ``rst_n`` falls, and its registers take their reset values on the fourth.
It leaves reset on the eleventh edge after ``rst_n`` rises, because it is held for eight more cycles so that the ``hclk`` domain always sees it, and its registers act normally from the twelfth.
A fall so close to an edge that the synchronizer does not take it there moves these counts one edge later, so the core domain can enter reset as late as the fourth edge after the fall.
The low time of ``rst_n`` lets the pin rise only after the core domain is in reset in either case.
The ``hclk`` domain is in reset from the third edge after ``hresetn`` falls, its registers take their reset values on the fourth, and it leaves reset on the third edge after ``hresetn`` rises, so that its registers act normally from the fourth.
In this document a domain is in reset between those edges.
The first, second and third edges after ``hresetn`` rises, at which the pin is high and the domain still in reset, are the reset tail.

``in_ready`` and ``rep_valid`` are low while ``rst_n`` is low, from its fall on, and stay low after the rise until the core domain leaves reset on the eleventh edge after it.
No beat is accepted and no report word is taken while the pin is low.
A report word that has not been taken when the pin falls is withdrawn, since ``rep_valid`` falls with no transfer, and the core reset drops it.
Both outputs follow the fall of the pin at no fixed ``clk`` edge, so a beat or a word offered on the edge closest to the fall may or may not be transferred.
The core reset drops it inside the block either way, so such a beat is lost, and such a word reaches the host or is lost.

At power-up ``rst_n`` is low before the first ``clk`` edge, so ``in_ready`` and ``rep_valid`` are low from power-up on.
The reset of the core domain is a register behind its synchronizer and holds a random value until the third edge, as do the registers behind both outputs, but the pin holds both outputs low meanwhile.
The core domain is then in reset from the third edge and its registers take their reset values on the fourth, as after any fall of the pin, and the low time of ``rst_n`` counts from the first edge.

A core reset clears the state vector, the ``start``, ``self`` and ``end`` bits, the flow valid bits, the counters, the pipeline and the report FIFO, and drops beats, reports and posted writes in flight.
The symbol tables keep their contents, except that a posted table write not yet applied may or may not take effect, and the feedthrough keeps running.
After the reset the engine is outside a packet and no flow is current.

``hresetn`` is the bus reset of AHB-Lite.
Every master drives IDLE on ``htrans`` while it is low, and starts a transfer only on an ``hclk`` edge after it has risen.
No address phase is therefore on the bus at the edge that first samples the pin high, and the first address phase after an AHB reset is sampled on the second edge after the rise at the earliest.

An AHB reset resets the ``hclk`` side only, and traffic on ``clk`` continues.
A core access in flight when it asserts may or may not take effect.
The ``hclk`` domain acts as usual on the first three edges after ``hresetn`` falls, so a core access whose acknowledge arrives in time completes as usual, on one of the first four edges.
A core access that still waits at the fourth edge, at which the registers of the ``hclk`` domain take their reset values, keeps ``hreadyout`` low until that edge and completes with OKAY on the fifth, and a read returns zero.
An ERROR response whose first cycle follows the third edge completes with OKAY in its second cycle.
From the fourth edge until the pin rises, ``hreadyout`` is high, ``hresp`` is OKAY and ``hrdata`` is zero.
After the reset, the first core access waits until the handshake from before the reset has finished.
It also waits, as any core access does, until a write that the core accepted before the reset has been applied, since the ``hclk`` side reads that from the core.

A transfer whose address phase is sampled in the reset tail is held.
``hreadyout`` is low in its data phase until the domain has left reset, ``hresp`` is OKAY, and the access is then performed as if its address phase had been sampled on the fourth edge after ``hresetn`` rises.
A local access sampled on the second or third edge of the tail therefore completes with two or one wait states, and a core access waits as any core access after an AHB reset does.
A transfer whose address phase is sampled on the fourth edge after ``hresetn`` rises, or later, is handled as any other.

If ``hresetn`` falls again while a transfer of the reset tail is held, the master is in reset again and takes no part in what follows.
The outcome at the port depends on the first edge that samples the pin low.

* On the second or third edge after the rise the domain is still in reset, and the held transfer is dropped with no effect. ``hreadyout`` is high and ``hresp`` OKAY from that edge on, so the transfer completes with OKAY on the next edge, and a read returns zero.
* On the fourth edge after the rise the domain has left reset, on the third, and the transfer is performed as one sampled on the fourth edge, which the new reset then finds in flight. A local access completes with OKAY on the fifth edge, and a write takes the ``hwdata`` driven on that edge. An access that ends with ERROR completes on the sixth edge. A core access cannot raise its request before the domain is in reset again, so it has no effect. It keeps ``hreadyout`` low until the fourth edge after the fall and completes with OKAY on the fifth.

A fall close to the second edge drops the transfer either way, with ``hreadyout`` high from the second or the third edge, and ``hreadyout`` can be unknown in the cycle after the second edge.
A fall close to the third edge after the rise may be sampled first by that edge or by the next, so the held transfer is either dropped or performed.
``hreadyout``, ``hresp`` and ``hrdata`` are then undefined from the third edge after the rise to the fourth edge after the fall, and a held write to a local register may or may not take effect.
A held core access has no effect in either case.

At power-up the reset of the ``hclk`` domain is a register behind its synchronizer too, and the registers of the domain see a random reset on the first three ``hclk`` edges.
No transfer is on the bus while ``hresetn`` is low, so none is accepted, and ``hreadyout``, ``hresp`` and ``hrdata`` are undefined until the fourth edge, at which the domain takes its reset values.
A master in reset ignores them.
A core request that the random state raises is cleared on that edge.
It can reach the core before the core domain is in reset, and the core reset then clears everything that a command can change except the symbol tables, which are undefined at power-up anyway.
This needs ``hclk`` to run with ``hresetn`` low for at least four edges before ``rst_n`` rises, so that no such request can reach the core after the core domain has left reset.

An access in the first cycle after either domain leaves reset is handled as any other.
A local access completes at once.
A core access waits, or ends with ERROR while the ``hclk`` side still sees the core domain in reset, which it does for up to three ``hclk`` cycles after the core domain has left reset.
A beat offered in the first cycle after the core domain leaves reset is accepted within two cycles.

Transfers beyond the master rule
--------------------------------

A master that breaks the rule of ``hresetn`` gets the outcomes below.
They are stated so that a testbench can check them, and software must not rely on them.

A transfer whose address phase is sampled while ``hresetn`` is low, on the fourth edge after the fall or later, is ignored.
It completes with OKAY and no wait state, has no effect, and a read returns zero.

On the first, second and third edges after the fall the domain is not yet in reset, and a transfer sampled there is handled as any other until the fourth edge.
A local write takes effect and a local read returns its data.
A core access that still waits at the fourth edge completes with OKAY on the fifth, a read returns zero, and the access may or may not have taken effect.
One sampled on the third edge has no effect, because its request cannot rise before the reset.
An ERROR response whose first cycle follows the third edge completes with OKAY in its second cycle.

A transfer sampled on the first edge after ``hresetn`` rises was driven while the pin was low.
When that edge is the fourth after the fall or later, the transfer is held as on the second and third edges of the tail, and a local access completes with three wait states.
When it is the third edge after the fall, which a low time of two cycles gives, the transfer is handled as on the first three edges after the fall.
If the pin rises so close to the edge that it may be sampled low there, a transfer sampled on that edge is either held or ignored, and ``hreadyout`` can be unknown in the cycle after the edge.

Order of requests that meet
---------------------------

==============================================================  =====================================================================================================================================================================================
requests                                                        outcome
==============================================================  =====================================================================================================================================================================================
table or configuration write during traffic                     takes effect between two beats, as above
table write to a row that a held beat has read                  the held beat keeps the contents it read; the write applies to later beats
two core writes back to back                                    both applied, in order; the second waits for the first
read after write to the same core register                      returns the written value
flow change while reports back-pressure the engine              the save and the restore keep their order; nothing is lost
two flow changes on adjacent beats                              one idle cycle between them; the second restores the state saved by the first when they name the same flow
flow IDs 0 and 63                                               ordinary flows
byte offset past 65,535                                         wraps to 0 within the packet
``rep_ready`` low with the FIFO full                            ``in_ready`` low until words leave; no report is lost
core access while the core domain is in reset                   ERROR, no effect
core access that waits 256 ``hclk`` cycles                      ERROR, no effect
core reset while a core access waits                            ERROR; the access may or may not have taken effect
``rst_n`` falls with a report word offered and not taken        ``rep_valid`` falls with the pin and no transfer, and the core reset drops the word; on the edge closest to the fall the word may be taken
``rst_n`` falls with a beat offered                             ``in_ready`` falls with the pin; on the edge closest to the fall the beat may be taken, and the core reset drops it
AHB reset while a core access waits                             the access may or may not take effect; the next core access waits for the handshake to finish
``FLOW_CLEAR`` of the current flow mid-packet                   the state vector is cleared between two beats; later beats of the packet match from an empty state; the flow stays current and is saved at its next flow change
``FLOW_CLEAR`` of the current flow between packets              the next SOP of that flow is not a flow change and starts from an empty state
``FLOW_CLEAR`` of ``f``, then an SOP of ``f`` on the next beat  the SOP restores all zeros; no beat is held for the clear
``FLOW_CLEAR`` of ``f`` behind a flow change that saves ``f``   the save lands first and is dropped; the next restore of ``f`` gives all zeros
flow change that saves ``f`` behind a ``FLOW_CLEAR`` of ``f``   the save stands; the next restore of ``f`` returns it
``FLOW_CLEAR`` among flow changes on adjacent beats             the clear costs its own idle cycle and no more; the first word of a beat behind them is taken within 11 edges
two ``FLOW_CLEAR`` writes back to back                          both applied, in order; the second waits for the first
two ``FLOW_CLEAR`` writes under report back-pressure            the first is taken; the second waits with ``hreadyout`` low and, if the pipeline does not move, ends with ERROR after 256 ``hclk`` cycles with no effect; it is applied when repeated
``FLOW_CLEAR`` of a flow never saved                            no effect; the flow restores all zeros
``FLOW_CLEAR`` while the core domain is in reset                ERROR, no effect
``FLOW_CLEAR`` in the first cycle after a core reset            waits, or ends with ERROR while the ``hclk`` side still sees the core domain in reset; every flow restores all zeros either way
``FLOW_CLEAR`` in the first cycle after an AHB reset            waits until the handshake from before the reset has finished and earlier writes have been applied, then is applied
transfer in the reset tail after ``hresetn`` rises              held with ``hreadyout`` low until the ``hclk`` domain leaves reset, then performed
transfer sampled while ``hresetn`` is low                       beyond the master rule; handled as usual on the first three edges after the fall, then ignored with OKAY and no wait state
``hresetn`` falls while a transfer of the reset tail is held    dropped with no effect when the second or third edge after the rise samples the pin low; performed, and then in flight at the new reset, when the fourth does
==============================================================  =====================================================================================================================================================================================

Levels
------

The two levels have the same ports, clocks, resets, register map and ``ID``.
They differ in ``STATES`` and in what follows from it.

==============================================  ============  ==============
item                                            ``rxe``       ``rxe512``
==============================================  ============  ==============
top module                                      ``rxe_top``   ``rxe512_top``
``STATES`` register                             384           512
state index ``i``                               0 to 383      0 to 511
group ``g`` of ``TABLE_CMD``                    0 to 2        0 to 3
words ``w`` of ``START``, ``SELF`` and ``END``  0 to 11 (12)  0 to 15 (16)
context store, bits a flow                      384           512
==============================================  ============  ==============

Software and testbenches read ``STATES`` to learn the size.
