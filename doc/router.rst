Router test block
=================

The router block is one tile of an 8 x 8 mesh network on chip: a five-port router (north, east, south, west and local) with the network interface of the tile's host on its local port. Packets are routed X first, then Y, and move flit by flit under credit flow control on virtual channels. The host issues requests to any node through the interface and gets the answers back in the order it asked, although the network returns them in any order. The tile sits at node (3, 3).

The block serves the project as a full-size test case of about 45,000 cells with 12 SRAM macros, three clocks and two modes. Its reduced configuration (``router_tile_ci``) has the same ports and runs in CI.

Operation
---------

Every input port writes arriving flits into one FIFO per virtual channel. A head flit at the front of its FIFO computes its output port from the destination and then claims a free output channel of its own traffic class. In the mesh x grows to the east and y to the north, so a destination with a larger x than the tile's leaves east, and once x matches, one with a larger y leaves north. Only the turns of XY routing are built. A packet that comes in from the north can go on south or to the local port (and from the south, north or local), one from the east or west can go anywhere but back, and one from the local port can go anywhere, itself included. Requests travel on the lower half of the channels and responses on the upper half, so that a response never waits behind a request, which keeps the request and response protocol free of deadlock on top of the deadlock-free XY routing. Each output port and class grants one channel a cycle. Every flit then competes for the switch, first among the channels of its input port and then among the input ports that want the same output, both round-robin. A flit leaves only with a credit for its output channel, and the tail flit frees the output channel again. When nothing blocks it, a body flit crosses the tile in three cycles (link register, buffer, output register) and a head flit in four, the extra one for the channel allocation.

In the full configuration each input buffer is kept in two single-port SRAMs (``fakeram7_256x34``), one for the even entries of each channel and one for the odd ones. A write always gets the bank it needs. A read that meets a write in the same bank waits a cycle, after which the two alternate between the banks. The head of each channel is served from a six-entry prefetch FIFO in flip-flops, which covers the SRAM's cycle of read latency and a bank collision. An arriving flit goes straight into the prefetch FIFO when its channel has nothing in the SRAM. In the reduced configuration the buffers are two-entry FIFOs in flip-flops.

The network interface takes host requests from an asynchronous FIFO, gives each the next reorder tag and sends it as a two-flit packet. The tag's slot in the reorder SRAMs (``fakeram7_256x32``, banked by the tag's lowest bit) is reserved before the request leaves. A response is therefore always taken at once: its data is written into its slot, its receive credit goes straight back to the router, and the slots are read out in tag order into the response FIFO towards the host. Requests that other nodes send to this tile are answered by the interface itself (loopback), which the host can also use by addressing its own node. The answer's head carries the request's source as its destination, this tile as its source and the request's tag and address, and its tail carries the request's data.

Parameters
----------

.. list-table::
   :header-rows: 1

   * - parameter
     - meaning
     - ``router_tile``
     - ``router_tile_ci``
   * - ``NUM_VC``
     - virtual channels per port, half for requests, half for responses
     - 4
     - 2
   * - ``USE_RAM``
     - input buffers in SRAM, else in flip-flops
     - 1
     - 0
   * - ``DEPTH``
     - entries per channel of a flip-flop buffer
     - (unused)
     - 2
   * - ``PREFETCH``
     - prefetch entries per channel of an SRAM buffer
     - 6
     - (unused)
   * - ``ECC``
     - error-correcting code on the mesh links
     - 1
     - 0
   * - ``ROB_DEPTH``
     - reorder tags, the most requests in flight
     - 256
     - 16
   * - ``FIFO_DEPTH``
     - words of each clock-crossing FIFO
     - 16
     - 4
   * - ``ADDR_W``, ``DATA_W``, ``TAG_W``
     - request address, data and tag width
     - 12, 32, 8
     - 4, 16, 4
   * - ``WIDTH``
     - flit width, 2 + max(12 + ``TAG_W`` + ``ADDR_W``, ``DATA_W``)
     - 34
     - 22
   * - ``FLIT_W``
     - link width, ``WIDTH`` plus the check bits when ``ECC`` is set
     - 41
     - 22

An SRAM buffer holds 2 x 256 / ``NUM_VC`` entries per channel (128 in the full configuration), and a flip-flop buffer holds ``DEPTH`` (2 in the reduced one). That is the number of credits that a neighbour starts with on each channel, and the interface starts with the same number towards the router's local input. The router starts with two credits on each channel of the local output.

The RTL is read with the slang front end (``SYNTH_HDL_FRONTEND = slang`` in the flow). Yosys's own Verilog reader does not accept it.

Ports
-----

All mesh ports are on the muxed router clock. ``d`` stands for ``n``, ``e``, ``s`` and ``w``.

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - width
     - clock
     - meaning
   * - ``clk_noc``
     - in
     - 1
     - 
     - router clock of mode ``func``. It must run from power-up, and across a change of ``clk_sel``, until the clock mux has settled
   * - ``clk_aux``
     - in
     - 1
     - 
     - router clock of mode ``aux``. It must run from power-up, and across a change of ``clk_sel``, until the clock mux has settled
   * - ``clk_host``
     - in
     - 1
     - 
     - host side of the interface
   * - ``clk_sel``
     - in
     - 1
     - static
     - 0 selects ``clk_noc``, 1 selects ``clk_aux``
   * - ``rst_rtr_n``
     - in
     - 1
     - asynchronous
     - network reset, active low
   * - ``rst_host_n``
     - in
     - 1
     - asynchronous
     - host reset, active low
   * - ``d_in_flit``
     - in
     - ``FLIT_W``
     - router
     - flit from the neighbour
   * - ``d_in_valid``
     - in
     - 1
     - router
     - a flit is on ``d_in_flit``
   * - ``d_in_vc``
     - in
     - log2 ``NUM_VC``
     - router
     - its channel
   * - ``d_in_credit``
     - out
     - ``NUM_VC``
     - router
     - one pulse a freed entry, per channel
   * - ``d_out_flit``
     - out
     - ``FLIT_W``
     - router
     - flit to the neighbour
   * - ``d_out_valid``
     - out
     - 1
     - router
     - a flit is on ``d_out_flit``
   * - ``d_out_vc``
     - out
     - log2 ``NUM_VC``
     - router
     - its channel
   * - ``d_out_credit``
     - in
     - ``NUM_VC``
     - router
     - one pulse a freed entry in the neighbour
   * - ``host_req_valid``
     - in
     - 1
     - host
     - request offered
   * - ``host_req_ready``
     - out
     - 1
     - host
     - request taken at this edge if valid
   * - ``host_req_dest``
     - in
     - 6
     - host
     - destination node, {x, y}
   * - ``host_req_addr``
     - in
     - ``ADDR_W``
     - host
     - address at the destination
   * - ``host_req_data``
     - in
     - ``DATA_W``
     - host
     - request data
   * - ``host_rsp_valid``
     - out
     - 1
     - host
     - response offered
   * - ``host_rsp_ready``
     - in
     - 1
     - host
     - response taken at this edge if valid
   * - ``host_rsp_data``
     - out
     - ``DATA_W``
     - host
     - response data
   * - ``host_rsp_tag``
     - out
     - ``TAG_W``
     - host
     - reorder tag of the request, counting up by one per response

Inputs of the mesh ports go straight into registers, and the check bits are decoded after them. ``d_out_valid``, ``d_out_vc`` and ``d_in_credit`` come straight from registers, and ``d_out_flit`` from a register through the encoder's XOR trees. On the host side ``host_req_ready`` and ``host_rsp_valid`` are decoded from registers of the host clock domain (FIFO pointers), and ``host_req_*`` and ``host_rsp_ready`` feed registers of the host clock domain through a little logic. ``host_rsp_data`` and ``host_rsp_tag`` are the response FIFO's word that the host's read pointer selects. That word is written on ``clk_router``, so the two ports can change at edges of ``clk_router`` while ``host_rsp_valid`` is low. While it is high they hold until the host takes the response. No path runs from an input port to an output port.

Flits and packets
-----------------

The top two bits of a flit give its kind: ``01`` head, ``00`` body, ``10`` tail and ``11`` a packet of one flit. A head flit holds, from the top down, the destination (x in 3 bits, y in 3 bits), the source, the tag and the address. A data flit holds the data in its low bits. Any bits between the data and the kind (``WIDTH`` - 2 - ``DATA_W``, four in the reduced tile) are sent as zero by the interface and ignored when it receives. The interface sends and accepts two-flit packets (head, then a tail with the data). Transit packets of any length pass through the router unchanged. Packets must be well formed: a body or tail flit at the front of an idle channel is never served and blocks its channel. A packet whose destination needs a turn that XY routing never takes leaves on the local port, and the interface takes it as if it were addressed to this tile.

With ``ECC`` set, a link flit is an extended Hamming code of the flit: bit 0 is the overall parity, and bits 1 to 40 are the Hamming positions with the check bits at the powers of two. The input port corrects a single error. A double error is left as it came and is not reported.

Clocks and resets
-----------------

The router and the network side of the interface run on ``clk_router``, the output of a glitch-free mux (``clock_mux``) of ``clk_noc`` and ``clk_aux``. Each side of the mux has a rising-edge flop that takes the select and the other side's enable, followed by a falling-edge enable flop, and the output is ``(clk_noc & a_enable) | (clk_aux & b_enable)``. ``clk_sel`` is static in each mode: mode ``func`` sets it to 0 and mode ``aux`` to 1. The mux flops have no reset and settle within three cycles of the slower clock from any state, but only while both input clocks run, because each side's synchroniser takes the other side's enable, which changes only on the other clock. With the unselected clock stopped from power-up and its enable powered up at 1, ``clk_router`` would never start, and no reset helps. Both input clocks must therefore run from power-up, and across a change of ``clk_sel``, until the mux has settled. The unselected clock may stop after that. The host side of the interface runs on ``clk_host``.

Each reset pin goes through a synchroniser of two flops on the clock of the logic that it resets, which asserts and releases at the second rising edge of that clock. Every reset inside the tile therefore changes only at edges of its own clock, and no register or SRAM pin whose clock keeps running sees a reset change between two edges. A pin that changes within an edge's capture window may be taken one edge later than the counts below. The host reset, which the network reset includes, reaches the network side of the crossing FIFOs only through ``link_reset``, which takes ``host_rst_n`` on ``clk_router``. The host side leaves reset only once it has seen ``link_rst_n`` low while ``host_rst_n`` was low. So the host side never samples the network side's pointers on their way back to empty.

.. list-table::
   :header-rows: 1

   * - synchroniser
     - clock
     - input
     - resets
   * - ``router_reset``
     - ``clk_router``
     - ``rst_rtr_n``
     - router, link registers, interface state (tags, reorder buffer, credits, loopback)
   * - ``link_reset``
     - ``clk_router``
     - ``host_rst_n``
     - network side of both crossing FIFOs (``link_rst_n``)
   * - ``host_reset``
     - ``clk_host``
     - ``rst_rtr_n & rst_host_n``, released once ``link_rst_n`` has been low while ``host_rst_n`` was low
     - host side of both crossing FIFOs and the host's ready flag (``host_rst_n``)

``rst_rtr_n`` alone is the network reset, shared with every router of the mesh. All routers synchronise it in the same way on the same clock, so neighbours enter and leave reset on the same edge with full credit counters, and a neighbour may send from the first rising edge after its own synchroniser has released. The link registers take a flit from that edge on, the third rising edge of ``clk_router`` after the pin rises. Everything in flight in the mesh is lost, and the interface's next tag is set to 0. The host side is reset with it, because both ends of each crossing FIFO must be reset together: requests that the host had handed over are never answered, and the host must drop what it was waiting for. ``d_in_credit`` and ``d_out_valid`` fall, and link inputs are no longer taken, at the second rising edge of ``clk_router`` after the pin falls. ``host_req_ready`` and ``host_rsp_valid`` fall at the second rising edge of ``clk_host``, and the network side of the FIFOs follows as after a host reset. Transfers taken at or before those edges are lost with the rest. The router leaves reset at the second rising edge of ``clk_router`` after the pin rises, and the two sides of the FIFOs leave it as after a host reset. After a short pulse the router and the interface leave reset before ``link_reset`` has cleared the network side of the FIFOs, which may then still hold requests that the port took before the reset. The interface therefore uses neither FIFO until it has seen ``link_rst_n`` low since the network reset (``link_clear``), so those requests are cleared with the FIFO and never leave the tile, and the first request after the reset gets tag 0. ``rst_rtr_n`` must stay low for at least one whole cycle of ``clk_router`` and one of ``clk_host``, or one of its synchronisers may miss it. At power-up both pins must stay low until the clock mux has settled and every synchroniser has seen two rising edges of its clock. Until then the ports' outputs are undefined, and the bench judges them only from then on.

``rst_host_n`` alone resets both crossing FIFOs and the host side. The router keeps routing and keeps its credits, and the loopback keeps answering other nodes. ``host_req_ready`` and ``host_rsp_valid`` fall at the second rising edge of ``clk_host`` after the pin falls, when the host side enters reset, and a request that the port took at or before that edge is never answered. The network side of the FIFOs enters reset at the second rising edge of ``clk_router`` after that. Requests still in the request FIFO then are discarded before they get a tag. Requests that already have a tag stay outstanding, including any that the interface took in the cycles between: when the host reset is seen, the interface counts them (``drop_count``), and their responses are taken into the reorder buffer as usual but freed without being delivered. Responses that the interface reads out towards the host in those cycles are lost with the response FIFO. The host's next request gets the next tag, so a late response can never land in a new request's slot. ``rst_host_n`` must stay low for at least one whole cycle of ``clk_host``. The host side leaves reset at the second rising edge of ``clk_host`` after the pin has risen and ``link_rst_n`` has been seen low, so a short pulse is stretched until the network side has taken it, and the host side stays in reset for at least two cycles. The network side of the FIFOs leaves reset at the second rising edge of ``clk_router`` after the host side has left it, after a network reset too. ``host_req_ready`` rises one cycle after the host side leaves reset.

Because the host reset clears the request FIFO's write pointer two or three ``clk_router`` edges before the network side stops reading it, that pointer passes a third flop (``write_gray_hold``) before the interface uses it. A pointer that the synchroniser caught on its way back to zero is therefore never acted on. It costs a request one more ``clk_router`` cycle on its way in.

Clock crossings
---------------

Every signal that crosses between clock domains is listed below. Instance names are those of the RTL hierarchy under ``router_tile`` (under ``tile`` in ``router_tile_ci``).

.. list-table::
   :header-rows: 1

   * - signal
     - from
     - to
     - scheme
   * - ``clk_sel``
     - static port
     - ``clk_noc``, ``clk_aux`` (``clock_mux.a_sync``, ``clock_mux.b_sync``)
     - synchroniser, static
   * - ``clock_mux.b_enable``
     - ``clk_aux`` (falling edge)
     - ``clk_noc`` (``clock_mux.a_sync``, then ``a_enable``)
     - synchroniser, gated by ``clk_sel``
   * - ``clock_mux.a_enable``
     - ``clk_noc`` (falling edge)
     - ``clk_aux`` (``clock_mux.b_sync``, then ``b_enable``)
     - synchroniser, gated by ``clk_sel``
   * - ``rst_rtr_n``
     - port
     - ``clk_router`` (``router_reset.stages``)
     - synchroniser, asserted and released on ``clk_router``
   * - ``rst_rtr_n & rst_host_n``
     - ports
     - ``clk_host`` (``host_reset.stages``)
     - synchroniser, asserted and released on ``clk_host``
   * - ``host_reset.stages`` (``host_rst_n``)
     - ``clk_host``
     - ``clk_router`` (``link_reset.stages``)
     - synchroniser, asserts and releases the link reset
   * - ``link_reset.stages`` (``link_rst_n``)
     - ``clk_router``
     - ``clk_host`` (``host_reset.stages``)
     - synchroniser, holds the host side's release
   * - ``ni.request_fifo.write_gray``
     - ``clk_host``
     - ``clk_router`` (``write_gray_meta``, ``write_gray_sync``, ``write_gray_hold``)
     - synchroniser of three stages, Gray pointer
   * - ``ni.request_fifo.read_gray``
     - ``clk_router``
     - ``clk_host`` (``read_gray_meta``, ``read_gray_sync``)
     - synchroniser, Gray pointer
   * - ``ni.request_fifo.store``
     - ``clk_host``
     - ``clk_router`` (``read_data`` into the sender's registers)
     - qualified by ``write_gray_hold``
   * - ``ni.response_fifo.write_gray``
     - ``clk_router``
     - ``clk_host`` (``write_gray_meta``, ``write_gray_sync``)
     - synchroniser, Gray pointer
   * - ``ni.response_fifo.read_gray``
     - ``clk_host``
     - ``clk_router`` (``read_gray_meta``, ``read_gray_sync``)
     - synchroniser, Gray pointer
   * - ``ni.response_fifo.store``
     - ``clk_router``
     - ``clk_host`` (``host_rsp_data``, ``host_rsp_tag`` ports)
     - qualified by ``write_gray_sync``

The registers of the mux (``a_sync``, ``a_enable`` on ``clk_noc``, ``b_sync``, ``b_enable`` on ``clk_aux``) form their own domains. Everything else on the network side is behind the live mux. The host's response words leave through ports, so the host must take them with its own handshake (``host_rsp_valid``, from the synchronised pointer, qualifies them). No path between ``clk_host`` and ``clk_router`` needs a timing check beyond the usual bound on the delays of the Gray pointers, the FIFO words and the two reset handshake signals (one ``clk_host`` or ``clk_router`` period, whichever is shorter).

Memories
--------

.. list-table::
   :header-rows: 1

   * - instances
     - master
     - count (full)
     - use
   * - ``core.input_port[P].buffer.ram.sram[B].ram``, P = 0..4 (N, E, S, W, local), B = 0, 1
     - ``fakeram7_256x34``
     - 10
     - input buffers, even (B = 0) and odd (B = 1) entries, 64 words per channel and bank
   * - ``ni.sram[B].ram``, B = 0, 1
     - ``fakeram7_256x32``
     - 2
     - reorder data, tags with lowest bit B, word = tag / 2

The reduced configuration has only the two reorder SRAMs. All SRAMs are clocked by ``clk_router``. The testbench supplies its own models of both masters (``tests/cases/router/tb/fakeram7_*.sv``), because the kit's model ORs a write into the old word. A read returns the old word one clock later, and the output holds while ``ce_in`` is low.

Reorder and credit protocol
---------------------------

The interface reserves a tag and its reorder slot together with the injection credits for the whole packet. A request leaves only if the next tag's slot is free and one request channel has two credits. The tag is the slot's index, tags are given out in order, and a slot is freed only when its response has been read out (or dropped) in order. The response's receive credit goes back to the router as soon as its data is written, because its slot is already reserved. On a request channel of the local output, the head flit's credit returns with its data flit, and the data flit's credit once the loopback answer has left, so the loopback queue holds at most one request per channel. The data flit of a channel's next request needs that last credit, so a channel never returns two credits in one cycle (an assertion in the RTL checks it).

The protocol was model-checked before the RTL was written (``make model``, model ``tests/cases/router/model/ni.m``, run with rumur). The model has two tags, two destinations that return responses in any order, one injection credit, one receive credit, and one-word request and response queues towards the host. It sends messages between the host, the interface, the router and the targets, and a message that its receiver does not expect (a response for a tag that is not pending) is an error. It checks that credits are conserved on both paths, that every pending tag has exactly one message in the network and no other tag has any, that the tags in use lie between the head and the tail, that the host waits for exactly the requests that are still live, that every response reaches the host in request order with its request's data, and that from every state the traffic can drain once no more resets come (a liveness property, with deadlock detection on). Each reset may come at any time. The design's model has 29,040 states and passes in under a second. A larger size (three tags, two credits of each kind, a two-word request queue) has 4,036,914 states and passed in 66 s on 6 threads, and is not part of ``make model``.

Writing the model settled two questions:

- A host reset must not clear the reorder buffer. In the rejected variant (``VARIANT`` 1), request A to a slow target takes tag 0, the host resets, and the buffer is cleared. The next request takes tag 0 again, and A's late response fills its slot with A's data. The model stops on the ownership invariant when the reset leaves A's message in the network with its slot free. The design keeps the tags and drops the answers to everything issued before the reset.
- Responses need storage reserved per tag, and a response's receive credit must return when its data is written, not when the host takes it. In the rejected variant (``VARIANT`` 2), responses wait in the receive buffer, holding their credits, until their turn. With request 0 at target 1 and request 1 at target 0, target 0 answers first and takes the only receive credit, and response 0 can no longer enter: the model reports a deadlock.

``make model`` runs the design and requires both rejected variants to fail. The model leaves out the router's internals (channels, allocation and the SRAM banks), packets of more than one message, the loopback, and the clock crossings, whose FIFOs it treats as reliable queues. The testbench covers those.

Testbench
---------

``tests/cases/router/tb/router_tb.sv`` plays the four neighbours, the remote targets behind them and the host. It keeps every packet that it sends in a scoreboard until the tile delivers it, and checks for each one the output port that XY routing gives, every flit, and that it arrives once. The neighbours return credits with random delays and check that no channel is overrun. Remote targets answer each request after a random delay with ``data ^ f(dest, addr)``, so answers come back out of order. The host checks its responses against a queue of its own requests in issue order, the data, and that each tag matches the one its request carried in the network and follows the previous one. During every reset the bench checks that no port offers or accepts a transfer. Defining ``ROUTER_CI`` selects ``router_tile_ci``.

.. list-table::
   :header-rows: 1

   * - run
     - what it does
   * - ``+test=func``
     - mode ``func`` on ``clk_noc``: transit traffic on all four inputs, some host requests and loopback, single-bit errors on 10% of the link flits, and a few packets that ask for a turn XY routing never takes; for 2,000 of its cycles the neighbours hold their credits, so that every buffer fills, the SRAM indices wrap and every credit counter reaches zero
   * - ``+test=aux``
     - mode ``aux`` on ``clk_aux``: host requests nearly every cycle, a quarter of them to its own node, loopback from other nodes, little transit; for 1,500 of its cycles the neighbours hold their credits until the interface has used all of its own
   * - ``+test=reset_router``
     - ``rst_rtr_n`` alone in mid-traffic while the buffers are backed up, then a packet on every input and a loopback request in the first cycle after the reset ends, and more traffic
   * - ``+test=reset_host``
     - ``rst_host_n`` alone in mid-traffic, the host offering a request from the first cycle after the reset, and more traffic
   * - ``+test=reset_router_short``
     - ``rst_rtr_n`` alone for a tenth longer than the longer of the ``clk_noc`` and ``clk_host`` periods, a quarter of a ``clk_host`` cycle after the host port has taken a request, twelve times in mid-traffic and at different phases of the two clocks, with host requests to remote nodes only. No request taken before a reset may leave the tile after it or be answered, and the first request that the host hands over after the reset must carry tag 0.
   * - ``+test=stale``
     - model trace of variant 1: a request to a slow target, a host reset, then new requests; the late answer must be dropped
   * - ``+test=reorder``
     - model trace of variant 2: a request to a slow target, then a stream of requests to fast targets whose answers arrive first, far more than the receive credits
   * - (every run)
     - prints ``FIGURE cycles N``, the router clock cycles of the run, and ends on ``BENCH PASS``; a watchdog stops it after 60,000 cycles

Each run takes ``+period_ns`` for ``clk_noc`` and ``+aux_ns`` and ``+host_ns`` for the other two clocks. ``make router-sim`` builds both configurations with Verilator and runs every test.

Size
----

Synthesis by the flow's own step (ASAP7, slang front end, flat, ``ABC_AREA = 0``, an empty ``ADDER_MAP_FILE``, ``CORNER = WC``) gives 45,515 cells for ``router_tile``, of which 3,517 are buffers and 7,672 flip-flops, and 10,613 um2 of cell area with the 12 macros. ``router_tile_ci`` gives 6,443 cells, of which 477 are buffers and 1,253 flip-flops, and 1,622 um2. The full configuration's flip-flops sit mainly in the prefetch FIFOs (5 ports x 4 channels x 6 entries x 34 bits) and the crossing FIFOs. The reduced one is larger than the planned 5,000 cells, because five ports of 22-bit flits with two channels each need that much.

Revision
--------

The revised router (``designs/router_rev.json`` and ``designs/router_rev_ci.json``) changes the switch arbitration. Under mesh load the first version served requests and responses alike, so a response that would complete a host's read often waited behind transit requests at every hop. The revision serves responses first at both switch stages, and a weight keeps requests from starving. Everything else is as described above: routing, channel allocation, buffers, credits, the interface and its protocol, clocks and resets.

At the first stage, an input port picks one of its response channels if one can send, and one of its request channels otherwise. At the second stage, an output port grants one of the input ports whose pick is a response if there is one, and one of the rest otherwise. Each stage keeps, per port, a count of the response flits that went ahead while a request flit could have gone. When the count reaches ``RESPONSE_WEIGHT``, the port's next pick or grant is a request. The count clears when a request flit goes or when no request flit can go. Each port also has a round-robin pointer per class at each stage, which moves only when its class is granted, so the channels of a class take turns at their input port and the input ports of a class take turns at an output port, however the two classes interleave.

At each port and stage, therefore, at most ``RESPONSE_WEIGHT`` response flits go between two request grants while a request flit can go, and a busy port gives responses ``RESPONSE_WEIGHT`` of every ``RESPONSE_WEIGHT + 1`` cycles. A request flit that shares a port and stage with other sources of requests also waits for their turns. With n request sources it is passed there by at most n - 1 request flits and n x ``RESPONSE_WEIGHT`` response flits. For example, when the host's requests meet transit requests from the east and responses from the north at the south output, each host flit waits there for at most 2 x ``RESPONSE_WEIGHT`` + 1 flits, and with no loopback answers to send it meets no response at the local input. The two stages count separately, so a request flit whose own input port also has responses to send can be passed at the output by more response flits than either stage's bound. A weight of 0 gives requests the priority instead.

.. list-table::
   :header-rows: 1

   * - parameter
     - meaning
     - ``router_tile``
     - ``router_tile_ci``
   * - ``RESPONSE_WEIGHT``
     - response flits that a port may grant between two request grants at each switch stage while a request flit can go
     - 3
     - 2

The revision replaces three modules with files of the same module names in ``tests/cases/router/rtl_rev/`` (``router_core``, ``router_tile`` and ``router_tile_ci``), and the design files name them in place of the first version's. The first version's files are unchanged. The hierarchy is the same, so the 12 memories keep their masters and instance names, which the kept floorplan's macro places need.

What changed at the ports
~~~~~~~~~~~~~~~~~~~~~~~~~

No port was added, removed or resized, and every port keeps its clock. The ports' timing is unchanged too: mesh inputs still go straight into registers, and ``d_out_*`` and ``d_in_credit`` still come from registers. Only the order of flits changes.

.. list-table::
   :header-rows: 1

   * - ports
     - first version
     - revision
   * - ``d_out_flit``, ``d_out_vc``
     - flits of the channels that can send leave in round-robin order over the input ports
     - responses go first, with at most ``RESPONSE_WEIGHT`` response flits between two request grants at each switch stage while a request flit can go, and round-robin order within each class
   * - ``d_in_credit``
     - credits follow the flits as they leave their input buffer
     - the same, in the new order
   * - host ports
     - responses in tag order
     - unchanged, and they come back sooner under transit load

Within a channel the flits still leave in the order they came, and packets still never mix on a channel, so a neighbour sees nothing new beyond the order between channels.

Protocol model
~~~~~~~~~~~~~~

The interface's model treats the router as a network that may deliver messages in any order and after any delay, and the revision only narrows that order. Credits, tags and the reorder buffer are untouched, and the arbitration is work-conserving and bounded, so no new wait appears. The model was therefore left as it is. ``make model`` was run again and passes with 29,040 states, with both rejected variants failing.

Testbench
~~~~~~~~~

The bench has five runs for the revision. The first version's runs are made on the revision too, with every check.

.. list-table::
   :header-rows: 1

   * - run
     - what it does
   * - ``+test=priority``
     - responses enter from the east and requests from the north and west, all for the south port. The south neighbour holds its credits until the port has stood still for 30 cycles, then returns one credit on every channel at once, 40 times; no response flit may leave after a request flit in any of these bursts, and at least half of them must send both classes. The neighbour then returns every credit for 1,500 cycles, and requests must still get at least 10% of the port's flits. In the full configuration responses must take at least 60% of them.
   * - ``+test=priority_ports``
     - responses from the north and requests from the east and the west, all for the south port, then the same at the north port with the responses from the south. At each port the east and the west must take the request turns in turn. Both ports are watched because in the reduced tile each output port's own channel allocation sets these turns.
   * - ``+test=priority_channels``
     - the first stage of each mesh input port in turn. The port sends on its request and response channels (two request channels and one response channel in the full tile) for the south port, or for the north port when the south is tested. Its flits must follow its first stage, and in the full tile its two request channels must take its request turns in turn. There, responses from the east (from the north when the east is tested) share the output port.
   * - ``+test=priority_responses``
     - responses from the north and the west against requests from the east, all for the south port. The two response sources must take turns at the second stage. In the full tile the east then sends on two response channels and one request channel, with requests from the west sharing the south port, and its response channels must take turns at its first stage.
   * - ``+test=priority_host``
     - at each mesh output port in turn, the host's eight requests to a node beyond it, first on an idle port, then while responses from the opposite port keep it busy. At the south and north ports of the full tile, transit requests from the east share the port too. Request k (from 0) ends with the host's flit 2k + 1, so by the bound above its tail must leave at most n (``RESPONSE_WEIGHT`` + 1)(2k + 2) cycles later than on the idle port, where n is the number of the port's request sources, and 2 more cover the host clock crossing. The port must not stand still while a stream can send, and a request flit may leave while a response flit could leave only once ``RESPONSE_WEIGHT`` response flits have left since the previous request flit.

In ``priority`` the reduced tile's two-entry channels cannot keep the south port busy, so its share is printed and not checked. On the first version's RTL the run fails in both configurations, in its first burst. With the bursts left out and the full tile's weight set to 1, the share check fails (749 responses and 748 requests), and with the weight set to 100 the starvation check fails (1,458 responses and 39 requests, up to 100 responses in a row).

The four ``priority_*`` runs send packets of 40 flits from the neighbours, as fast as their credits allow, all for one node beyond the watched port. Each window first fills the input buffers of its streams, and the watched port's neighbour then returns every credit in the cycle after its flit. In the first three runs the bench watches the port for 1,000 cycles in each window, of which ``priority_ports`` has two, ``priority_channels`` four and ``priority_responses`` two in the full tile and one in the reduced tile, whose ports have a single response channel. The port must send a flit in every cycle in which a stream can send. Among the flits of the stage that the run checks, exactly ``RESPONSE_WEIGHT`` response flits must go between two request flits while both classes can send, and the two sources of a class must alternate. A source may miss its turn only while it cannot send. It rests in the cycle after its tail flit while its next head claims an output channel, and in the reduced tile its flit or its credit may still be on the way, since a channel's two credits allow two flits in any three cycles. Each output port of the reduced tile has a single channel of each class, so there two sources of a class take turns by packet rather than by flit.

In ``priority_host`` the reduced tile's east requests would hold the output port's only request channel for whole packets, so there the host is the only source of requests at every port. At the east and west ports no other port can send requests, and there the full tile's opposite port sends on both of its response channels, because a single channel would drain as fast as its link refills it.

No run watches the local port. Its input carries only the interface's requests and answers, whose arrival at the router the bench cannot see, and its output takes only packets for the interface.

``make router-sim-rev`` builds both configurations of the revision with Verilator and makes every run of its design file, twelve in each.

.. list-table::
   :header-rows: 1

   * - run
     - ``router_tile``
     - ``router_tile_ci``
   * - ``func``, ``aux``, ``reset_router``, ``reset_host``, ``reset_router_short``, ``stale``, ``reorder``
     - pass
     - pass
   * - ``priority``, bursts with both classes
     - 40 of 40
     - 40 of 40
   * - ``priority``, flits at the south port (responses, requests)
     - 1,124 and 374 (75%), at most 3 responses in a row
     - 837 and 600 (58%), at most 2 responses in a row
   * - ``priority_ports``, flits at the south and at the north port (responses, east, west)
     - 741, 130 and 129 at each
     - 656, 184 and 160 at each
   * - ``priority_channels``, flits of the input port at its output port, at each of the four
     - request channels 55 and 56, response channel 334, and 555 responses of the other port
     - request channel 344, response channel 656
   * - ``priority_responses``, flits at the south port, second stage
     - north 375, west 376, east 249
     - north 347, west 320, east 333
   * - ``priority_responses``, flits at the south port, first stage
     - east's response channels 301 and 301, its request channel 199, west 199
     - (not run)
   * - ``priority_host``, cycles from handshake to tail on an idle and a busy port
     - south and north 9 to 22 and 19 to 119, against bounds of 27 to 152, east and west 8 to 22 and 14 to 70, against bounds of 18 to 88
     - 8 to 27 and 11 to 43 at every port, against bounds of 16 to 77

Size
~~~~

The flow's synthesis step, with the same settings, gives 45,909 cells for the revised ``router_tile``, of which 3,427 are buffers and 7,782 flip-flops, and 10,288 um2 of cell area with the 12 macros. The arbitration adds 20 count bits, a second round-robin pointer at each output port and a little logic per port, and the whole block stays within 1% of the first version's cells.

Stock flow
~~~~~~~~~~

``make router-rev-start`` takes the revision through the stock flow in ``build/router_rev``, and ``make router-rev-ci-start`` does so for the reduced one in ``build/router_rev_ci``. A netlist drop keeps the block's floorplan, so both use the first version's settings, hooks and constraints with three changes in the floorplan step (``tests/cases/router/flow/config_rev.mk``):

- The die and the core are read from the first version's final database (``build/router/results/asap7/router/base/6_final.odb``, or ``ROUTER_KEPT``) instead of being derived from the utilisation, which the new netlist would change.
- The signal pins are placed where that database has them. The first version's pins were placed by the flow's pin placer after a placement without pins, so the new netlist would move them. ``kept.py export`` writes them out, and ``pins.tcl`` places them firm in the floorplan step, where the pin placer leaves them.
- After the flow, ``kept.py compare`` checks the new final database against the kept one: die, core, rows, macro places and orientations, every pin (signal pins and the feed's supply pins), obstructions (the reserved landings), soft blockages and the whole supply grid must be identical.

The macro places, the feed sites and the reserved landings are not copied. They follow from the same core and the same instance names through ``macros.tcl`` and ``feed.tcl``, as in the first version, and the comparison shows that they came out the same.

So far only the reduced revision has been taken through the flow, on the first reduced router's database. Its floorplan compared equal and its timing closed at both corners (run record "Revised router start, reduced configuration"). The full revision waits for the first version's rebuilt database.
