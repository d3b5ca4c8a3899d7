Scratchpad test block
=====================

The scratchpad block is a 32 KiB banked memory shared by four requester lanes and a DMA port. The lanes issue one-word reads and writes on the core clock, and the DMA master moves four-word beats on ``clk_dma``, a clock at half the core rate that the block makes and gives out at its boundary. A crossbar takes every request to one of 32 single-port SRAM banks (``fakeram7_256x32``), and each bank serves one request a cycle.

The block serves the project as the second full-size test case, with memories taking most of its core. Its second mode moves the hot spots: in mode ``func`` consecutive words are spread over all banks, and in mode ``aux`` they stay in one bank, so the same kind of traffic lands on a few banks only.

Operation
---------

Each lane has a two-entry request queue. The request at its head goes to its bank and waits there until it is granted, so a lane's requests reach the banks in the order it sent them. Reads are answered on ``lane_rsp_valid`` and ``lane_rsp_data`` a fixed three cycles after the grant, in the order they were accepted, with no backpressure. Writes get no answer.

The DMA unit queues up to four beats. Two slots send the words of the queued beats to the banks: slot 0 takes words 0 and 2 of every beat, slot 1 takes words 1 and 3, each in queue order. A slot may run ahead into later beats while the other waits at a busy bank. A write beat leaves the queue once all its words are granted, and a read beat once all its words are back, always from the head of the queue, so read beats are answered in the order they were accepted. The DMA port has no response backpressure either.

Together the lanes and the two slots make six requesters. Each bank serves the request that reached it first. Requests that reached it in the same cycle are served in requester order: lane 0, 1, 2, 3, then slot 0 and slot 1. A request that waits at a bank is therefore passed by no later arrival, and it is served within six cycles of reaching it.

Each bank has an input register (enable, write, row and data), so a request granted in one cycle is applied by the SRAM at the end of the next. The read data leaves the SRAM one edge later and is steered back to its requester by the bank index that travels with the grant. A lane's read is therefore answered three edges after its grant. When the lane is idle and the bank is free, the grant comes in the cycle after the read is accepted, and the answer is registered at the third edge after the one that accepted it.

Parameters
----------

.. list-table::
   :header-rows: 1

   * - parameter
     - meaning
     - value
   * - ``LANES``
     - requester lanes on the core clock
     - 4
   * - ``BANKS``
     - SRAM banks
     - 32
   * - ``BEAT_WORDS``
     - words in a DMA beat
     - 4
   * - ``DMA_QUEUE``
     - DMA beats queued on the core side
     - 4
   * - ``DATA_W``, ``ROWS`` (fixed)
     - word width and words per bank, set by the macro
     - 32, 256
   * - ``ADDR_W`` (derived)
     - word address width, log2(``BANKS`` x ``ROWS``)
     - 13
   * - ``BEAT_ADDR_W`` (derived)
     - beat address width, ``ADDR_W`` - log2(``BEAT_WORDS``)
     - 11

The number of DMA slots is fixed at two, which matches the DMA's rate of one beat per ``clk_dma`` cycle, or two words per core cycle. Write beats flow at that rate. A read beat also holds its queue entry through the SRAM's read cycle and the handoff, so with four entries and every bank free the DMA side takes four read beats in five ``clk_dma`` cycles (the bench measures 20 refusals in 100 offers). A queue of eight would keep up. The RTL is read with the slang front end.

Ports
-----

Lane ``n`` uses bit ``n`` of each one-bit lane port and the ``n``-th field of each wider one (``lane_req_addr[13n+12:13n]``, ``lane_req_data[32n+31:32n]``). Word ``w`` of a beat is bits ``32w+31:32w`` of the DMA data ports, and beat address ``b`` covers words ``4b`` to ``4b+3``.

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - width
     - clock
     - meaning
   * - ``clk_main``
     - in
     - 1
     -
     - core clock of mode ``func``. In mode ``aux`` it must still run from power-up, and across a change of ``mode``, until the clock mux has settled
   * - ``clk_aux``
     - in
     - 1
     -
     - core clock of mode ``aux``. In mode ``func`` it must still run from power-up, and across a change of ``mode``, until the clock mux has settled
   * - ``mode``
     - in
     - 1
     - static
     - 0 selects ``clk_main`` and the interleaved map, 1 selects ``clk_aux`` and the block map
   * - ``rst_core_n``
     - in
     - 1
     - asynchronous
     - core reset, active low
   * - ``rst_dma_n``
     - in
     - 1
     - asynchronous
     - DMA reset, active low
   * - ``clk_dma``
     - out
     - 1
     -
     - the core clock divided by two, which clocks the DMA master
   * - ``lane_req_valid``
     - in
     - 4
     - core
     - request offered, one bit per lane
   * - ``lane_req_ready``
     - out
     - 4
     - core
     - request taken at this edge if valid
   * - ``lane_req_write``
     - in
     - 4
     - core
     - 1 for a write, 0 for a read
   * - ``lane_req_addr``
     - in
     - 4 x 13
     - core
     - word address
   * - ``lane_req_data``
     - in
     - 4 x 32
     - core
     - write data
   * - ``lane_rsp_valid``
     - out
     - 4
     - core
     - read data on ``lane_rsp_data`` for one cycle
   * - ``lane_rsp_data``
     - out
     - 4 x 32
     - core
     - read data, in request order per lane
   * - ``dma_req_valid``
     - in
     - 1
     - ``clk_dma``
     - beat offered
   * - ``dma_req_ready``
     - out
     - 1
     - ``clk_dma``
     - beat taken at this edge if valid
   * - ``dma_req_write``
     - in
     - 1
     - ``clk_dma``
     - 1 for a write beat, 0 for a read beat
   * - ``dma_req_addr``
     - in
     - 11
     - ``clk_dma``
     - beat address
   * - ``dma_req_data``
     - in
     - 128
     - ``clk_dma``
     - write data, word 0 in the low bits
   * - ``dma_rsp_valid``
     - out
     - 1
     - ``clk_dma``
     - read beat on ``dma_rsp_data`` for one ``clk_dma`` cycle
   * - ``dma_rsp_data``
     - out
     - 128
     - ``clk_dma``
     - read beat, in request order

Lane inputs go into the lane queues' registers through a little logic. ``lane_req_ready`` is decoded from each queue's count register and gated by the core reset, and ``lane_rsp_*`` come straight from registers. DMA inputs go straight into registers on ``clk_dma``. ``dma_rsp_*`` come from registers on ``clk_dma``, and ``dma_req_ready`` is the queue's ``ready`` register gated by ``core_up`` for the core reset, so it too comes from ``clk_dma`` registers alone. No path runs from an input port to an output port. ``clk_dma`` is the divider flop's output through an inverter.

Address map and bank traffic
----------------------------

.. list-table::
   :header-rows: 1

   * - mode
     - bank
     - row
     - effect
   * - ``func`` (``mode`` = 0)
     - ``addr[4:0]``
     - ``addr[12:5]``
     - consecutive words in consecutive banks, a DMA beat over four banks
   * - ``aux`` (``mode`` = 1)
     - ``addr[12:8]``
     - ``addr[7:0]``
     - 256 consecutive words in one bank, a whole DMA beat in one bank

The map is taken from ``mode`` while the core is in reset, because a change of mode needs a core reset for the clock as well. The contents are not carried across a change of mode.

In mode ``aux`` the four words of a beat lie in one bank, so a stream of beats within one bank runs at half the DMA's rate (a beat every four core cycles). With consecutive beats in different banks, a slot that has sent its words runs ahead into the next beat's bank, and more beats go. The bench's two workloads keep to the intent of each mode. In ``func`` every requester reads and writes at random over all 32 banks, with a final stretch on four banks. In ``aux`` each requester streams through its own block: lanes 0 and 1 in bank 9, lanes 2 and 3 in bank 22 and the DMA in bank 14, so three banks carry all the traffic.

Ordering and collisions
-----------------------

The block gives these promises, and no others:

- A lane's reads are answered in the order they were accepted, and every access of a lane sees that lane's earlier writes, since they pass through the lane's queue and its word's bank in order.
- DMA read beats are answered in the order they were accepted. A DMA access sees the DMA's earlier writes to the same word, because the same word always falls on the same slot.
- Requests of different requesters to one word take effect in the order the bank serves them: first arrival at the bank first, ties in requester order. For example, if all four lanes write one word in the same cycle from empty queues, lane 3's data stays. If lane 1 reads and lane 2 writes the word in the same cycle, lane 1 reads the old data. If lane 3's write waits at the bank behind lanes 0 and 1 and lane 2's write to the same word arrives a cycle later, lane 2's data stays.

A request reaches its bank in the cycle after the lane accepts it if the lane's queue was empty, so requests accepted in the same cycle by idle lanes meet at the bank in the same cycle. A DMA beat is queued at the falling edge of ``clk_dma`` after the rising edge that takes it, and if both slots are idle its words 0 and 1 reach their banks in the core cycle after that falling edge.

Clocks and resets
-----------------

The core clock ``clk_core`` is the output of a glitch-free mux (``clock_mux``) of ``clk_main`` and ``clk_aux``, built like the router's: each side has a rising-edge flop that takes the select and the other side's enable, followed by a falling-edge enable flop. ``mode`` is static in each mode. The mux flops have no reset and settle within three cycles of the slower clock, but only while both input clocks run, because each side's synchroniser takes the other side's enable, which changes only on the other clock. With the unselected clock idle from power-up and its enable powered up high, the core clock never starts and no reset helps. Both input clocks must therefore run from power-up, and across a change of ``mode``, until the mux has settled, and the unselected one may stop after that. Both input clocks run at 1000 ps, so the core clock does too in either mode.

``clk_dma`` (2000 ps) comes from a flop on ``clk_core`` that toggles every cycle while the DMA domain runs, and reaches the port and the DMA registers through an inverter. Its rising edges fall on every other rising edge of ``clk_core``, so the two clocks are synchronous and every path between them is an ordinary one-period path. The core side takes a beat from the DMA side's input register, and loads the handoff registers that the DMA side reads (``out_valid``, ``out_data`` and ``space``), only in the cycle that ends on a falling edge of ``clk_dma``. No register on one side is therefore sampled by the other on the edge where it changes. We chose this because a derived clock's registers would otherwise see the core registers' new values in simulation and their old ones in silicon.

The core side knows those cycles from ``dma_phase``, a second flop with the divider's next state, and never reads ``clk_dma`` itself. We keep ``clk_dma`` off data pins because the tree builder takes every gate on a clock net for a sink and would delay such gates to match the DMA registers.

Each reset pin goes through a two-flop synchroniser on ``clk_core`` that asserts and releases at the second rising edge, so no register or SRAM pin whose clock a reset leaves running sees that reset change between clock edges. The DMA reset reaches both sides only through ``dma_run``. The DMA side takes it from ``dma_rst_n``, a register that follows ``dma_run`` one core edge later, where ``clk_dma`` has just fallen or stopped. It clears ``dma.ready`` and ``dma_rsp_valid`` and is released at the first rising edge of ``clk_dma`` after the stop, while the inputs of both are low. The core reset reaches the DMA side through the asynchronous clears of ``dma_rsp_valid`` and ``core_up``, and its release is timed there as recovery against the next rising edge of ``clk_dma``.

``dma_req_ready`` takes the core reset through ``core_up``, a ``clk_dma`` register that ``core_reset`` clears as it asserts and that is set at the next rising edge of ``clk_dma``. The port's ready therefore comes from ``clk_dma`` registers alone and has a whole DMA period to reach the port. A release taken straight from the synchroniser would come at a core clock edge in the middle of a DMA cycle and leave half a DMA period, against an output delay of 0.4 DMA periods.

.. list-table::
   :header-rows: 1

   * - synchroniser
     - clock
     - input
     - asserts
     - resets
   * - ``core_reset``
     - ``clk_core``
     - ``rst_core_n``
     - at the second edge
     - lane queues, arbiter, bank input registers, read pipeline, DMA queue, handoff registers, and on the DMA side ``dma_rsp_valid`` and ``core_up`` at once
   * - ``dma_run``
     - ``clk_core``
     - ``rst_dma_n``
     - at the second edge
     - stops the ``clk_dma`` divider and its copy, holds back delivery, and marks queued DMA beats to be dropped
   * - ``dma_rst_n``
     - ``clk_core``
     - ``dma_run`` output
     - at the third edge
     - DMA side: ``dma.ready`` and ``dma_rsp_valid`` at once, the input register at the next rising edge of ``clk_dma``

``rst_core_n`` alone resets the lanes, the crossbar and the DMA queue. Everything accepted and not yet done is lost: reads are never answered, and a write reaches its bank only if it is granted before the reset asserts. The bank's input register still takes a grant of the cycle that ends at that edge, and the SRAM writes it one edge later. A lane write accepted at the tenth rising edge of ``clk_core`` before the pin falls, or earlier, has therefore reached its bank. At most one earlier request of its lane is ahead of it, already at its bank in the cycle before the write is accepted, and with six cycles at most for each the write is granted within the eleven cycles that follow the accepting edge, the last of which ends where the reset asserts. The SRAM contents are kept. ``clk_dma`` keeps running. ``lane_req_ready``, ``dma_req_ready`` and ``dma_rsp_valid`` fall at the second rising edge of ``clk_core`` after the pin falls, when ``core_reset`` asserts, and ``lane_rsp_valid`` is low from then until the release. Transfers taken at or before that edge are lost with the rest, and so is a beat that the DMA side took just before it. The DMA master must drop the read beats it was waiting for. ``lane_req_ready`` rises at the second rising edge of ``clk_core`` after the pin rises. ``dma_req_ready`` follows at the first rising edge of ``clk_dma`` after the first falling edge that comes later than that core edge, the fourth or fifth rising edge of ``clk_core`` after the pin rises, because the queue's room is handed over at falling edges and the queue is still in reset at the releasing edge itself. ``core_up`` is set at the first rising edge of ``clk_dma`` after the release, which is never later, so the room sets the time. ``rst_core_n`` must stay low for at least one whole cycle of ``clk_core``, or the synchroniser may miss it. At power-up both reset pins must stay low until the clock mux has settled and the synchronisers have seen two rising edges of ``clk_core``, since their flops have no reset. Until then the ports' outputs are undefined, and the bench judges them only from then on.

``rst_dma_n`` alone clears the DMA side and stops ``clk_dma`` low. The lanes carry on. ``dma_run`` asserts at the second rising edge of ``clk_core`` after the pin falls, and at the third ``clk_dma`` stops and ``dma_req_ready`` and ``dma_rsp_valid`` fall, so ``clk_dma`` changes only at rising edges of ``clk_core`` and keeps whole phases. One rising edge of ``clk_dma`` comes between the pin's fall and the stop, and the port may still take a beat or give an answer there. Beats already in the DMA queue are finished: their writes are done, and their reads are done and their answers dropped. That includes a beat that the DMA side took at the last rising edge of ``clk_dma`` before the stop, since the core side still queues it at the falling edge. After a pulse over one core edge only, that beat is queued at the edge at which ``dma_run`` releases, and it still gets its drop mark there. ``clk_dma`` starts again at the third rising edge of ``clk_core`` after the pin rises, and the DMA side leaves reset at that edge, the first rising edge of ``clk_dma`` after the restart. After a pulse of one core cycle, ``clk_dma`` can rise once after the pin rises and before it stops, and that edge does not count. ``dma_req_ready`` rises at the second rising edge of ``clk_dma`` after the restart, the fifth of ``clk_core`` after the pin rises, if the queue has room (the bench, which samples at falling edges, sees it six core cycles after the pin). ``rst_dma_n`` must stay low for at least one whole cycle of ``clk_core``. Because both sides take it from ``dma_run``, a shorter pulse is either seen by both or missed by both. In mid-traffic the bench holds each reset for five cycles, apart from the one-edge DMA resets of ``dma_short``, and at the start both pins for eight.

While a reset's synchroniser holds, the ports behind it take no transfer, since their ready is low.

Clock crossings
---------------

Instance names are those of the RTL hierarchy under ``scratchpad``.

.. list-table::
   :header-rows: 1

   * - signal
     - from
     - to
     - scheme
   * - ``mode``
     - static port
     - ``clock_mux.a_sync``, ``clock_mux.b_sync``
     - synchroniser, static
   * - ``mode``
     - static port
     - ``spread`` (``clk_core``, loaded during the core reset)
     - static
   * - ``clock_mux.a_enable``, ``clock_mux.b_enable``
     - ``clk_main``, ``clk_aux`` (falling edge)
     - the other side's ``*_sync``
     - synchroniser, gated by ``mode``
   * - ``rst_core_n``
     - port
     - ``core_reset.stages`` (``clk_core``)
     - synchroniser, asserted and released on ``clk_core``
   * - ``rst_dma_n``
     - port
     - ``dma_run.stages`` (``clk_core``)
     - synchroniser, asserted and released on ``clk_core``
   * - ``dma_rst_n``
     - ``clk_core``
     - ``dma.ready`` and ``dma_rsp_valid`` (``clk_dma``)
     - synchronous reset: asserted one core edge after ``dma_run``, where ``clk_dma`` has just fallen or stopped, and released at the first rising edge of ``clk_dma`` after the stop, while the inputs of both are low
   * - ``dma.in_valid``, ``dma.in_write``, ``dma.in_addr``, ``dma.in_data``
     - ``clk_dma``
     - ``clk_core`` (DMA queue)
     - synchronous, taken at falling edges of ``clk_dma``. ``dma.in_valid`` takes the DMA reset only at a rising edge of ``clk_dma``
   * - ``dma.ready``
     - ``clk_dma``
     - ``clk_core`` (``dma.space``)
     - synchronous, read at falling edges of ``clk_dma``. ``dma_rst_n`` clears it at a core clock edge
   * - ``dma.out_valid``, ``dma.out_data``, ``dma.space``
     - ``clk_core``, loaded at falling edges of ``clk_dma``
     - ``clk_dma`` (``dma_rsp_*``, ``dma.ready``)
     - synchronous
   * - ``core_reset`` output
     - ``clk_core``
     - ``dma_rsp_valid`` and ``dma.core_up`` (``clk_dma``)
     - reset: asserted and released on ``clk_core`` and timed as recovery at the next rising edge of ``clk_dma``. While it holds, ``dma_rsp_valid`` is cleared and ``core_up`` holds the port's ready low, so the DMA side neither answers nor takes a beat from what the core reset clears

Sign-off needs no multicycle or false path within or between ``clk_core`` and ``clk_dma``. The flow's copy of the constraints leaves out the hold checks between the two, for the reason given under Constraints.

Constraints
-----------

The constraints are in ps and arranged by clock and interface (``tests/cases/scratchpad/flow/func.sdc``, which ``aux.sdc`` reads in mode ``aux``). The flow and sign-off read the same files. The target period of ``clk_main`` and ``clk_aux`` is 900 ps, but the stock flow did not meet it, so the block is constrained, laid out and simulated at 1000 ps, the periods below. The design file gives both figures (``period_ns`` and ``target_ns``).

.. list-table::
   :header-rows: 1

   * - clock
     - defined at
     - period
   * - ``clk_main``, ``clk_aux``
     - their ports
     - 1000 ps
   * - ``clk_core``
     - the clock mux's output gate, from the input that ``mode`` selects
     - 1000 ps
   * - ``clk_dma``
     - the divider's inverter, ``clk_core`` divided by two
     - 2000 ps
   * - ``clk_dma_port``
     - the ``clk_dma`` port, forwarded from ``clk_dma``
     - 2000 ps

The lane and DMA ports' input and output delays are 0.4 of their clock's period (400 ps for the lanes on ``clk_core``, 800 ps for the DMA port on ``clk_dma``), with minimum delays of zero. Inputs are driven by a ``BUFx4`` and outputs load 4 fF. The mux synchronisers' inputs and the reset pins are bounded to one core period and have no hold check. Clock uncertainty is 20 ps for setup and 10 ps for hold, and the derate is 5% on the whole design and 10% on the memories, which have one Liberty view for every corner.

When the environment sets ``SCRATCHPAD_FLOW``, as the flow's configuration does, the hold checks from ``clk_core`` to ``clk_dma`` and back become false paths. The flow repairs timing in one session with both corners loaded, and there OpenSTA takes a generated clock's source latency from the fast corner on the early side and from the slow corner on the late side, at either corner. Between the two clocks that gives hold misses of up to 178 ps that neither corner has alone. The eighth start's hold repair found 2,351 failing endpoints, the worst at ``dma.dma_rsp_data[29]``, and inserted 7,619 buffers before detailed placement failed (run record "Scratchpad start at full size"). Sign-off reads the files without the variable and times these hold checks at each corner alone. The flow therefore repairs them after the tree stage in a session of its own with one corner loaded, first the fast corner and then the slow one, without the variable (``tests/cases/scratchpad/flow/hold_crossings.tcl``). Its result stands in for the tree stage's database. Before that step the start laid out after the reset mends missed these checks by 69.3 ps in sign-off, because its DMA registers' clock came about 50 ps after the core registers'. On the next tree the step found 244 endpoints down to -41.9 ps at the fast corner and added 487 hold buffers.

Memories
--------

.. list-table::
   :header-rows: 1

   * - instances
     - master
     - use
   * - ``banks[0].ram`` to ``banks[31].ram``
     - ``fakeram7_256x32``
     - one bank each, on ``clk_core``

The 32 macros take 11,008 um2 (343.985 um2 each). The bench uses its own model of the macro (``tests/cases/scratchpad/tb/fakeram7_256x32.sv``), in which a write stores its word where the kit's model ORs it into the old one. As in the kit's model, the output is unknown after an edge with ``ce_in`` low. The bench is built with ``--x-assign unique``, so that a read taken in the wrong cycle returns a random word.

Protocol models
---------------

The arbitration and the DMA queue were model-checked with rumur before their RTL was written (``make model``, models ``tests/cases/scratchpad/model/arbiter.m`` and ``dma.m``). Both step one core clock cycle at a time. A first model of both together, with data, ran past five minutes at two lanes, two slots and two banks, so it was split in two.

The arbiter model has four requesters (two lanes, two slots) and two banks. Each requester may offer a request to either bank in any cycle in which its previous one is done. It keeps the design's per-pair age bits, and a ghost age counter for each waiting request. It checks that each bank grants exactly one of its requests, that no request is served while one that arrived earlier waits at its bank, or while one that arrived in the same cycle with a lower requester number waits, and that no request waits more than three cycles (the other requesters' count). The design's age bits are checked to order the waiting requests totally and to agree with the ghost ages.

The DMA model has a two-beat queue, two slots with one word each, the bank input register and the read cycle of each slot, the DMA side's input, ready and handoff registers, ``core_up``, the ``clk_dma`` phase, and the resets. The core reset asserts at a core clock edge and holds over one more edge at least. The DMA reset pin is a state of its own, which ``dma_run``'s two stages sample at core clock edges, and it stays low over one core edge at least. The DMA side's reset follows ``dma_run`` one core edge later. Any pattern of grants is allowed, and the DMA master may offer a read or write beat at any rising edge of ``clk_dma``. Either reset may come at any cycle. The master keeps a list of the read beats it waits for, by a ghost beat number. It clears the list when the core reset asserts and when its DMA reset pin falls, and it drops the beat and the answer of the first rising edge of ``clk_dma`` after the pin falls. The model checks that no beat enters a full queue, that every returning read word belongs to a live read beat of the same number and has not returned before, that read beats reach the master in its order, that once both domains run the master waits for exactly the read beats that are still live, that the rising edge of ``clk_dma`` that releases the DMA side finds ``space`` and ``out_valid`` low, and that from every state the traffic can drain once no more resets come.

.. list-table::
   :header-rows: 1

   * - model
     - states
     - time
   * - ``arbiter.m``
     - 2,373
     - under 1 s
   * - ``dma.m``
     - 427,572
     - 7 s on 4 threads

Writing the models settled these choices:

- Age order, not fixed order or round-robin. With a fixed order (``arbiter.m`` variant 1), requesters 2 and 3 reach bank 0 together, 2 is served, and its next request to bank 0 wins again over 3, which has waited a cycle. Round-robin (variant 2) fails in three cycles: requester 2 is served at bank 0 and offers there again in the cycle in which requester 3 arrives. The rule serves 2 first and round-robin serves 3, so the outcome of two writes that meet on one word would depend on what the bank served before.
- Read beats leave from the head of the queue only. Delivering any complete beat (``dma.m`` variant 1) answers out of order once the queue indices have wrapped and two complete beats wait for the same falling edge.
- ``dma_req_ready`` must count the beat that may still be in the DMA side's input register. With ready raised on one free entry (variant 2), a beat taken at one rising edge and another admitted at the next overfill the queue.
- A DMA reset must drop the answers to queued reads, including the beat that is queued at the edge at which ``dma_run`` releases after a pulse over one core edge. In variant 3 they are delivered to the master after its reset, and the wait-list check fails.
- A read word is done when its data is back, not when it is granted. In variant 4 a beat is freed early and its words return to an entry that a new beat owns.
- ``rst_dma_n`` must stay low over a core clock edge. In variant 5 the pin rises before ``dma_run`` has seen it, so the block misses a reset that the master has taken, and a read beat that the master counts as dropped is answered.

``make model`` runs both models and requires all seven rejected variants to fail. The models leave out the data values (the ghost beat numbers stand in for them), the lanes' read path and queues, the map from addresses to banks, and the slots' second word of each beat. The DMA model takes any grant pattern, so the arbiter model's bound is what makes its drain property hold on the RTL.

Testbench
---------

``tests/cases/scratchpad/tb/scratchpad_tb.sv`` plays the lanes and the DMA master. A reference memory takes every write as the port accepts it. Each read's expected data is taken from the reference when the read is accepted, and the answers are checked in order, per lane and for the DMA. Each requester works on its own words (address bits 7 to 5 name the owner in both maps: 0 to 3 for the lanes, 4, 6 and 7 for the DMA), so that they all meet at every bank without racing on a word, and the collision run shares words of owner 5 on purpose. Lanes and the DMA offer requests with random gaps and keep an offer until it is taken, and their queues fill behind bank conflicts. Every lane read must be answered within 15 cycles of being accepted: it waits behind at most one earlier request of its lane, each of the two is served within six cycles of reaching its bank, and the answer takes three more edges. At the end of each run every word still known is read back by its owner. During each reset the bench checks that no port behind it is ready or answers. Words whose writes a reset leaves open are not checked until written again.

.. list-table::
   :header-rows: 1

   * - run
     - what it does
   * - ``+test=func``
     - mode ``func`` on ``clk_main``: the bank-map check, the DMA alone at full rate (no write beat may be refused), 2,500 cycles of random traffic from every requester over all banks, then 500 cycles on banks 0 to 3
   * - ``+test=aux``
     - mode ``aux`` on ``clk_aux``: the bank-map check, then every requester streams through its own block, writing 32 words and reading them back, lanes 0 and 1 in bank 9, lanes 2 and 3 in bank 22, the DMA in bank 14
   * - ``+test=reset_core``
     - ``rst_core_n`` alone in mid-traffic, every lane and the DMA offering a write and a read of the same word from the first cycle after the reset, then more traffic
   * - ``+test=reset_dma``
     - mode ``aux`` on ``clk_aux``: random traffic over all banks, then ``rst_dma_n`` alone while read beats wait at a bank that the lanes keep busy (the run fails if none is outstanding), the DMA offering a beat from the first cycle after, lanes running throughout
   * - ``+test=reset_edges``
     - each reset alone in mid-traffic three times after a rising and three times after a falling edge of ``clk_dma``, the core reset three times while the DMA port gives an answer, and the first access after each
   * - ``+test=collision``
     - the three cases of the ordering section, each checked by reading the word back, then three lanes keeping one bank busy while the fourth reads from it (arbiter model variants 1 and 2)
   * - ``+test=dma_order``
     - DMA read beats held up at banks that the lanes keep busy, then completing together when the lanes stop, 20 times (DMA model variants 1 and 4)
   * - ``+test=backpressure``
     - mode ``aux``: the DMA offers a beat every cycle into bank 14 while all lanes hammer it, so the queue fills and ``dma_req_ready`` falls (DMA model variant 2)
   * - ``+test=dma_short``
     - 20 DMA resets of one core edge each, half after a rising and half after a falling edge of ``clk_dma``, while the DMA streams read beats over all banks (DMA model variant 3 at its shortest pulse)
   * - (every run)
     - checks that ``clk_dma`` changes only at rising edges of the core clock, prints ``FIGURE cycles N``, the core cycles of the run, and ends on ``BENCH PASS``; a watchdog stops it after 40,000 cycles

The bank-map check offers four reads from idle lanes in one cycle, first to four words of one bank and then to four banks. The first set must come back over four cycles and the second in one, and each set is the other kind under the other map. ``reset_dma`` is the trace of DMA model variant 3.

Each run takes ``+period_ns`` for ``clk_main`` and ``+aux_ns`` for ``clk_aux``. ``make scratchpad-sim`` builds the bench with Verilator and runs every entry of the design file's ``plusargs``, both clocks at 1000 ps. All nine runs pass together in about 10 s.

.. list-table::
   :header-rows: 1

   * - run
     - cycles
     - lane reads checked
     - DMA words checked
     - longest lane read
   * - ``func``
     - 4,632
     - 6,653
     - 3,400
     - 7
   * - ``aux``
     - 3,166
     - 3,072
     - 1,532
     - 7
   * - ``reset_core``
     - 2,306
     - 3,595
     - 1,632
     - 7
   * - ``reset_dma``
     - 2,303
     - 3,983
     - 1,700
     - 14
   * - ``reset_edges``
     - 4,803
     - 4,773
     - 2,068
     - 7
   * - ``collision``
     - 1,218
     - 502
     - 0
     - 10
   * - ``dma_order``
     - 2,010
     - 1,234
     - 2,092
     - 12
   * - ``backpressure``
     - 2,286
     - 654
     - 344
     - 14
   * - ``dma_short``
     - 2,420
     - 4,198
     - 1,968
     - 7

The project's sign-off tool was also run on the design file and the bench alone (groups ``design``, ``bench``, ``coverage`` and ``mutants``, with no flow results), on the RTL with the fix of design review R23, before ``core_up`` was added. All four passed, and they have not been run on the present RTL. The runs reach 100% of the RTL's lines (162) and branches (77). Of 30 mutants drawn over all modules 28 are caught, and of 20 in control logic all 20. The two survivors are the arbiter's same-bank condition held true for one unrolled pair of requesters, which makes a request wait behind one at another bank without breaking a rule that the bench checks, and bit 2 of the row that one requester gives bank 19 held at 0, which no run shows.

We planted faults in copies of the RTL, one at a time, to see that the runs catch them. The rejected variants of the models that have a short form in the RTL were planted, along with faults of the ports' reset behaviour and the map.

.. list-table::
   :header-rows: 1

   * - fault
     - run
     - result
   * - fixed requester order without age (arbiter variant 1)
     - ``collision``, ``backpressure``
     - both fail (a wrong word read back, a lane read waiting 2,008 cycles)
   * - ready on one free queue entry (DMA variant 2)
     - ``backpressure``, ``func``
     - both fail (an answer with nothing outstanding, wrong beat data)
   * - no drop on a DMA reset (DMA variant 3)
     - ``reset_dma``
     - fails (an answer with nothing outstanding)
   * - read word done at its grant (DMA variant 4)
     - ``dma_order``, ``func``
     - both fail (wrong beat data)
   * - ``lane_req_ready`` not gated by the core reset
     - ``reset_core``
     - fails
   * - ``dma_req_ready`` not gated by the core reset (``core_up`` left out of the gate)
     - ``reset_core``, ``reset_edges``
     - both fail (the DMA port ready during the core reset)
   * - ``core_up`` cleared at a rising edge of ``clk_dma`` and not at once
     - ``reset_core``, ``reset_edges``
     - both fail (the DMA port ready during the core reset)
   * - map fixed to interleaved, or to blocks
     - ``aux``, or ``func``
     - fails in the bank-map check
   * - the resets before design review R23 (``dma_run`` and the divider cleared at the pin, delivery gated by ``dma_reset``, ``dma_rsp_valid`` cleared by the DMA reset only)
     - ``reset_edges``, ``reset_dma``
     - both fail (``clk_dma`` cut short between core clock edges, and in ``reset_edges`` an answer on the DMA port during the core reset)

Round-robin arbitration (arbiter variant 2) and delivery in completion order (DMA variant 1) were not planted, since each needs new state in the RTL. The fixed-order fault passes ``func``, whose random traffic seldom keeps one bank busy long enough, and the first version of ``reset_dma`` passed the no-drop fault because no read beat was outstanding at its reset. That run now holds reads at a busy bank first and fails if it finds none.

Floorplan
---------

The die is 108.5 by 230.58 um and the core runs from 1 to 107.5 um across and from 1.08 to 229.50 um up. The 32 banks stand in eight columns of four tiers. The two edge columns face inward and the columns between them stand back to back in pairs, so each of the four logic channels, 9.89 um wide, has a column's pin edge on either side. The tiers are 17.98 um apart, with margins of 3.24 um at the core's bottom and top for the port buffers, and the pins sit on the top and bottom edges only.

The banks block M1 to M4, so a wire that crosses a column runs on M6 over the banks or on M2, M4 and M6 in a tier gap, and most of the crossbar's wires cross columns. With tier gaps of 10.96 um global routing overflowed in the middle of the block, mostly on M6, and the taller core removed that (run record "Scratchpad start at full size"). The flow reports an effective utilisation of 61% at the floorplan stage.

The feed gives each supply net eight sites in two columns and four rows. Every pin of a site gets an M7 obstruction across the 16 um footprint, where the level above lands, so over a bank only M5 carries vertical wires under a site. Global routing is left a few dozen overflowing gcells there, so it may end with that congestion, and the tree's root nets give up their non-default rules before it starts, since global routing would otherwise take them off one net at a time, each after another thirty iterations. Global routing derates M2 to M4 by the platform's quarter and M5 to M7 by a tenth. At a quarter everywhere its first pass kept 21 overflowing gcells after 22 minutes of extra iterations, most of them on M7 under the feed's bars, and ran those iterations again in every incremental pass. At a tenth everywhere it cleared them in 2 minutes, but detailed routing then met shorts and end-of-line markers on M2 to M4 in the middle tier gaps and still had 3,626 after four hours. The quarter on the lower layers spreads the gaps' traffic in global routing, and detailed routing's markers fell much faster: 185 after 13 iterations against 3,626, and 64 after 16 (run record "Scratchpad start at full size", runs 17 and 18). With these settings detailed routing keeps five markers on M2 from its 30th iteration on, in a cluster of abutting AND3x1 cells in the top tier gap, and its first iteration over stubborn tiles, the 53rd, did not end in 1 h 40 min (run 19), so it stops after its 30th iteration and the start keeps those five markers as a miss of the stock flow.

The crossbar's wires lie close together, so they carry more capacitance per micron than the platform's layer values, which were fitted on other designs. On the start laid out after the reset mends the extracted wire capacitance was 7 to 27% above them on M2 to M7, and with them the global-route estimate put the worst 300 endpoints 63 ps above their extracted slack, so the flow's repair stopped short. The flow therefore estimates with layer capacitance fitted to that start's extraction (``tests/cases/scratchpad/flow/parasitics.tcl``, written by ``layer_rc.py`` through ``make scratchpad-layer-rc``), and keeps the platform's resistance.

Each bank's read pin drives a single buffer, which the placer puts near the requesters' multiplexers, often more than 100 um away, and the macro's model gives its output no drive resistance, so the delay of that wire is the wire's own and only its route can shorten it. Global routing therefore weighs wire resistance for the tenth of nets with the least slack (``ENABLE_RESISTANCE_AWARE`` and ``-critical_nets_percentage 10``), and ``grt_pre.tcl`` sets the tree's clocks and the placement estimate first, so that those nets are chosen by slack. Without it, global routing took 38 of the read wires over 300 um around the crowded channels, one of them 475 um for a span of 144 um, and the repair after it stalled at -340 ps of the estimate. On the same tree, resistance-aware routing put the estimate before any repair at -102 ps instead of -762 ps, with 7% less wire, more of it on M7 and less on M5 (run record "Scratchpad laid out with resistance-aware global routing"). The flow's incremental passes of global routing take none of the flow's arguments, so the hook lets them, too, end with congestion. After such a pass the antenna repair leaves no global routes for the estimate that follows it, and the platform has no diode cell for it to place, so the flow skips antenna repair after global routing (``SKIP_ANTENNA_REPAIR``). Under the global-route estimate a move of the repair on the banks' input cones takes seconds, so the repair after global routing works on the worst tenth of its failing endpoints (``TNS_END_PERCENT``, set in ``grt_pre.tcl``); the tree stage's repair keeps every endpoint. With every endpoint, that repair stood at -111 ps of the estimate after 2 h 11 min; with a tenth it ended at -58.8 ps with 77 endpoints failing. The incremental passes after the repair end with congestion and take the nets that the repair and legalisation touched around it, which no repair follows: after them the estimate read -219.4 ps, with an OR4x1 driving 51.6 fF over a span of 74 um. So the stage ends by routing every net again in full with the first pass's settings (``grt_post.tcl``), which ends without overflow, and detailed routing follows that pass; on the same database the estimate then read -61.2 ps and hold +11.5 ps. Detailed routing converges more slowly on the routes of that pass than on those of the incremental passes (3,473 markers after its 17th iteration, in the middle tier gaps, against 111 after the 10th), and whether it ends within its 30 iterations is not known.

Supply and budget
-----------------

The feed is the router's array: a 50 um per-net pitch, 16 um footprints and the array centred on the core, eight sites a net. The VDD sites lie between y = 23 and 186 um and the VSS sites between 50 and 207 um, so the bottom of the core is 50 um from its nearest VSS site and the top 23 um from its nearest VDD site. The upper bound of a bank's current, from its pin loads, its bit and word lines and its internal capacitance at the 1000 ps clock, is 1.674 mA on the start laid out from the present RTL (tests/cases/scratchpad/memory_currents.csv). At the 900 ps target it would be a ninth higher, about 1.86 mA. That start's worst variant, func-upper, draws 53.9 mW, 77.0 mA, of which one of eight sites carries 9.6 mA, so the level-above share of both nets is 1.4 mV and the block budget 33.6 mV (run record "Test blocks laid out again after the RTL mends").

Size
----

Synthesis by the flow's own step (ASAP7, slang front end, flat, ``SYNTH_ARGS = -noabc``, an empty ``ADDER_MAP_FILE``, ``CORNER = WC``, LVT, RVT and SLVT cells, the router's dont-use list) gives 32,252 cells, of which 32 are the macros, 3,969 buffers and 2,973 flip-flops. The standard cells take 3,602 um2 and the macros 11,008 um2. At 65% utilisation of the area left to standard cells the core is about 16,550 um2, of which the macros take 67%, before halos.

Most of the logic is the crossbar. Each bank's input register selects among six requesters' row and data (32 x 41 bits), each requester's read data is a 32-way choice among the banks (6 x 32 bits), and the data inputs of all requesters fan out to all 32 banks, which is where most of the buffers are. The flip-flops sit mainly in the bank input registers (1,344), the DMA queue and its registers (about 1,000) and the lane queues (368). The block is above the planned 25,000 cells.
