pdnaugment specification
========================

``pdnaugment`` takes a routed and extracted ASAP7 block and adds power-grid metal on routing tracks that are still free. It adds straps and via stacks on the supply nets only, so placement and the netlist are never touched. Every shape is chosen for what it does to the static drop of every mode and every memory-current case together, and a shape that slows a path in re-timing is taken out again. The result is a new database, a change list that replays onto a fresh copy of the input, and a report that explains every hot spot that is left.

This document fixes the interfaces, the method and the targets. The faults found in the plan and their fixes are in the design review.

Interfaces
----------

Commands
~~~~~~~~

The tool is started as ``bin/pdnaugment COMMAND RUNFILE [options]``. The driver is plain Python (3.11 or later, with NumPy and SciPy). It starts ``openroad -python`` or ``openroad`` children for everything that touches the database, the timer or the router, and talks to them only through files in the run's work folder.

.. list-table::
   :header-rows: 1

   * - command
     - job
   * - ``analyse RUNFILE``
     - drops and hot spots of the input, no edits
   * - ``run RUNFILE``
     - the whole method, writing the outputs below
   * - ``replay RUNFILE --changes FILE --out DIR``
     - apply a change list to a fresh copy of the run file's input
   * - ``reapply RUNFILE --changes FILE``
     - keep what still fits from an earlier change list on a new input, then run

Every command checks its input before it writes anything. Bad or unsupported input (no routing, a technology other than ASAP7, a mode without activity, a SPEF that names unknown nets, a net of the run file that does not exist, a change list whose hashes do not match) stops the command with exit code 2 and one line on standard error that begins ``pdnaugment: error:``. The output folder is then left as it was, and the input database is never written.

Run file
~~~~~~~~

The run file is TOML. Paths are relative to the run file's folder.

.. code-block:: toml

   [design]
   odb = "build/router/6_final.odb"          # routed input, never written
   spef = "build/router/6_final.spef"        # extraction of the input
   liberty_typical = ["build/router/lib/tt/*.lib"]
   liberty_slow = ["build/router/lib/ss/*.lib"]
   liberty_fast = ["build/router/lib/ff/*.lib"]

   [[mode]]
   name = "func"
   sdc = "tests/cases/router/flow/func.sdc"
   activity = "build/router/func.vcd"        # VCD of the mode's workload on the final netlist
   scope = "router_tb/dut"                   # the design's instance in the VCD

   [[mode]]
   name = "aux"
   sdc = "tests/cases/router/flow/aux.sdc"
   activity = "build/router/aux.vcd"
   scope = "router_tb/dut"

   [memory]
   currents = "tests/cases/router/memory_currents.csv"

   [supply]
   power = "VDD"
   ground = "VSS"
   nominal_v = 0.70
   budget_mv = 35.0             # per instance, VDD drop plus VSS rise, bump to cell
   level_above_mv = 0.0         # share of the level above; the block budget is the difference

   [layers]
   allowed = ["M3", "M4", "M5", "M6", "M7"]
   keep_clear_over_pins = true  # M7 landing and V6 cuts over every feed pin are reserved

   [protect]
   nets = []                    # named nets beside the clock and dont-touch nets
   guard_um = 0.1               # growth of every protected wire

   [timing]
   corners = ["slow", "fast"]
   derate_pct = 5.0
   guard_ns = 0.010             # no strap beside a net with less slack than this

   [limits]
   rounds = 3
   minutes = 55
   benefit_floor_mv = 0.05      # per scenario, on the worst drop or on the total excess

   [output]
   folder = "build/router/augment"

Unknown keys are an error. The protected nets are always the clock networks found by the timer in every mode and every net marked dont-touch, whether or not the run file names them.

Memory-current file
~~~~~~~~~~~~~~~~~~~

A CSV file with the header ``master,zero_ma,upper_ma`` and one row for each macro master of the block. Each value is the static current in milliamperes that one instance draws from VDD and returns through VSS in that memory case. The scenarios of a run are every mode with every memory case, so a block with two modes has four scenarios, named ``MODE-CASE`` (``func-zero``, ``func-upper``, ``aux-zero``, ``aux-upper``).

Database snapshot
~~~~~~~~~~~~~~~~~

The numerical parts of the tool never read the database. A child session writes a snapshot of it into the work folder, ``snapshot.json`` and ``snapshot.npz``. All coordinates are integer database units.

``snapshot.json`` holds:

.. list-table::
   :header-rows: 1

   * - key
     - content
   * - ``dbu``
     - database units per micron
   * - ``die``, ``core``
     - ``[x0, y0, x1, y1]``
   * - ``layers``
     - a list by routing level, each with ``name``, ``level``, ``direction`` (``H`` or ``V``), ``pitch``, ``width``, ``offset``, ``min_spacing``, ``spacing_table`` (``{"widths": [...], "spacings": [...]}``, parallel-run length ignored), ``width_table`` (allowed widths, empty when any width is allowed), ``eol`` (end-of-line spacing and width), ``ohms_per_square`` (the kit's sheet resistance as the judge uses it) and ``tracks`` (``{"origin": o, "step": s, "count": n}`` across the preferred direction)
   * - ``cuts``
     - a list by cut layer, each with ``name``, ``below``, ``above``, ``ohms_per_cut``, ``width``, ``spacing``, ``enclosure_below`` and ``enclosure_above`` (``[end, side]`` pairs)
   * - ``vias``
     - the via definitions in use on supply nets and the technology's fixed vias: ``name``, ``bottom`` ``[layer, box]``, ``top`` ``[layer, box]``, ``cuts`` (list of boxes), relative to the via's origin
   * - ``nets``
     - ``id``, ``name``, ``type`` (``SIGNAL``, ``CLOCK``, ``POWER``, ``GROUND``), ``dont_touch``, ``protected``
   * - ``macros``
     - ``name``, ``master``, ``box``, ``halo`` (the keep-out box), ``pin_layers``
   * - ``pins``
     - the supply nets' block pins: ``net``, ``layer``, ``box``
   * - ``feed``
     - for each supply net, the pin shapes on its highest pin layer (the judge's sources)

``snapshot.npz`` holds NumPy arrays:

.. list-table::
   :header-rows: 1

   * - array
     - shape and meaning
   * - ``shapes``
     - ``int64 [N, 7]``: net id (-1 for an obstruction), routing level, ``x0``, ``y0``, ``x1``, ``y1``, kind (0 signal wire or via metal, 1 supply wire, 2 supply via metal, 3 pin, 4 obstruction, 5 macro pin)
   * - ``supply_vias``
     - ``int64 [M, 6]``: net id, cut level (1 for V1 between M1 and M2), ``x``, ``y`` (the cut array's centre), cut count, via definition index
   * - ``inst_name``
     - ``str [K]``
   * - ``inst_box``
     - ``int64 [K, 4]``
   * - ``inst_macro``
     - ``bool [K]``
   * - ``inst_master``
     - ``str [K]``

Change list
~~~~~~~~~~~

``changes.jsonl`` holds one JSON object on each line, in this order: the header, the via definitions that the run created, then one record for each added shape, each added via and each rerouted net. Replaying the records in order onto a fresh copy of the input gives the augmented database.

.. list-table::
   :header-rows: 1

   * - record
     - fields
   * - ``header``
     - ``format`` (1), ``dbu``, ``input_sha256`` (the input database), ``lef_sha256`` (a map of each technology and cell LEF that the database was read with), ``run_sha256``, ``budget_mv``, ``tool`` (the version)
   * - ``via_def``
     - ``name``, ``cut`` (cut layer), ``bottom``, ``top`` (layers), ``cut_size`` ``[w, h]``, ``cut_spacing`` ``[x, y]``, ``rows``, ``columns``, ``enclosure_bottom`` ``[x, y]``, ``enclosure_top`` ``[x, y]``
   * - ``strap``
     - ``id``, ``candidate``, ``net``, ``layer``, ``box`` ``[x0, y0, x1, y1]``; written as a special wire of type ROUTED and shape STRIPE
   * - ``via``
     - ``id``, ``candidate``, ``net``, ``via`` (a via definition of the run or a technology via), ``at`` ``[x, y]``
   * - ``reroute``
     - ``net``, ``candidate``, ``wiring`` (the net's whole new wiring, as the database's ``dbWire`` encoder orders it)

Ids are unique within a file. A candidate's records stand together, so a revert removes them as one.

Outputs
~~~~~~~

The run folder holds ``augmented.odb``, ``augmented.def``, ``changes.jsonl``, ``hotspots.rpt``, ``hotspots.csv``, ``figures.json`` and ``run.log``, and the work folder ``work/`` with the snapshots and the child sessions' scripts and logs.

``hotspots.csv`` has the header ``hotspot,scenario,net,instances,worst_instance,x_um,y_um,drop_mv,budget_mv,reason,evidence``. ``drop_mv`` is the worst instance drop (VDD drop plus VSS rise) of the group. ``reason`` is one of ``feed``, ``no_track``, ``keep_out``, ``protected``, ``timing``, ``landing``, ``rail``, and ``evidence`` is a short free text of the figures behind it. ``hotspots.rpt`` gives the same in prose, worst first, and lists the instances that the run declared unfixable with their proof.

``figures.json`` holds, for the input and for each round, every scenario's worst drop on each net and worst instance drop in millivolts, the count of standard cells over the block budget, the shapes and vias added, and the run time.

Method
------

A run works in rounds. Each round chooses metal against a resistor model of the block, routes the signal nets that the chosen via stacks displace, and then checks the result with the real extractor and timer. This section describes the tool's own steps. How the judge sees the result is under Targets.

1. **Analyse.** We build a resistor network for each supply net from the snapshot and solve it in every scenario. Instance currents are computed the way the judge computes them. Activity comes from the mode's VCD alone, drivers and loads from the SDC, parasitics from the current layout, and the power at the typical corner is divided by the nominal supply. A macro draws its master's current from the memory-current file through its own supply pins. An instance's drop is its VDD drop plus its VSS rise, because the cell sees the difference.

2. **Candidates.** A candidate is one strap on a run of free tracks of an allowed layer, together with every via that ties it to the same net's grid where the two cross. Ties are built from the LEF's fixed vias and cut classes as well as from its generate rules, so that a narrow strap can tie to a stock strap. A via stack down to the rails needs a legal landing on every layer that it passes. A candidate with fewer than two legal ties is discarded, so an added shape can never float.

3. **Rank.** One adjoint solve per scenario and net gives the sensitivity of the objective to every candidate's conductance. The objective is the sum, over all scenarios and over the standard cells still in the objective, of each instance drop above the internal target, plus a smooth maximum of each net's worst drop in each scenario. Metal near the feed pins, or on the path by which current reaches a busy region through its neighbour, therefore ranks high even when the worst cell lies elsewhere. A memory beside a busy datapath is the usual case (Full-Chip Verification Methods for DSM Power Distribution Systems, Section 2).

4. **Select.** We take the best batch of candidates that do not conflict with each other, by benefit over cost. The cost is the tracks used plus the coupling added to neighbouring signal nets. No candidate is taken beside a net under the slack guard. After each batch every scenario is solved again. Selection goes on until the stop rule below ends it, and it does not stop at any target.

5. **Reroute.** A chosen stack whose landing is held by an ordinary signal net may rip that net. The nets ripped in a round are routed in one router call, in a scratch session read from the DEF. In that session every other net is held as special wiring, and the tracks beside nets under the slack guard are blocked. The router's checker then runs over the touched windows. A net that fails has its candidate dropped and its old wiring restored, and the others are routed again. A session error such as DRT-1231 on a pin that nobody touched is retried in smaller groups, which may also rip the nets that the error names. Every ripped net is recorded against the candidate that caused it, and new wiring is spliced into the database only after the checker is clean.

6. **Re-time.** The database is written, then extracted, timed and analysed for power in child processes, in both modes, at the slow and fast corners with the 5% derate. The result is compared with the same steps run once on the unedited input at the start of the run. A path is worse when its endpoint slack has fallen by more than 1 ps and now lies under the slack guard. Each worse path is traced to the straps beside its nets, to the reroutes of its own nets, and to rerouted wires of other nets that now run beside its nets. Those candidates are reverted together, a reroute going back with its stack, their nets are protected, and the method returns to step 4.

7. **Write.** The last accepted state is saved with its change list, and the hot-spot report is written.

Added straps are special wires of type ROUTED and shape STRIPE, because FIXED wires stall the router. Extraction, timing and power never run in a session that saves a database, because ``extract_parasitics`` drops the router's patches from the block in memory.

Restoring wiring after a revert
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Wiring that a revert brings back is not legal by default, because later batches may have used its tracks, and a strap may have tied to the grid through a stack that has just gone. Before the reverted state is accepted, each restored wire is checked against the current occupancy, and the ties of every strap that tied through a reverted shape are counted again. A restored net that conflicts is rerouted, or its blocking candidate is reverted as well. A strap left with fewer than two ties is reverted. Only then does the router's checker run over the touched windows, and only a clean state is accepted.

Stop rule
~~~~~~~~~

Selection ends when the best available batch improves neither any scenario's worst drop on either net, nor the total excess over the internal target of the cells still in the objective, by more than the benefit floor. A run also ends at its cap on rounds or on minutes. A new round is begun only if the elapsed time plus the longest round so far and the final write still fit inside the cap. The run always ends on the last accepted state, which is the last one whose timing is no worse than the input's.

Unfixable cells
~~~~~~~~~~~~~~~

A cell stays in the objective until selection has ended, however little the metal near it helps. For each standard cell that is then still above the block budget in some scenario, the tool builds a proof state. It adds to the final state every candidate that the rules allow along the cell's whole current path from the feed pins, reroutes that the rules permit included. The current path is every branch of the network that carries at least 1% of a unit current drawn at the cell, taken from the adjoint solve, grown by one stock grid pitch (5.4 um). If the cell is still above the block budget in the solved proof state, that state is written as its own database and change list and judged by ``ir`` in all four variants. The cell is listed as unfixable only when the judged proof state also leaves it above the block budget. Its entry in ``hotspots.rpt`` names the proof run and the reason. A proof state is never the tool's output.

Hot spots
~~~~~~~~~

A hot spot is a group of standard cells above the internal target in some scenario. Cells that lie within one stock grid pitch of each other belong to the same group. Each group gets one main reason from the list under Outputs, with the figures behind it.

Grid and geometry
-----------------

Start grid
~~~~~~~~~~

The start is the grid that the platform's own PDN script builds, and it is never thinned. The platform picks its script by whether ``BLOCKS`` names hardened sub-blocks, not by whether macros are present. Our blocks hold memory macros but no hardened sub-block, so the platform's configuration selects ``grid_strategy-M1-M2-M5-M6.tcl``, which builds the following grid with its block pins on M6.

.. list-table::
   :header-rows: 1

   * - layer
     - shapes
     - width (um)
     - pitch (um)
     - offset (um)
   * - M1, M2
     - follow-pin rails on every row, tied by V1
     - 0.018
     - 0.54
     - 0
   * - M5
     - vertical VDD and VSS straps, 0.072 um apart, tied to the M2 rails by stacked vias
     - 0.12
     - 5.4
     - 0.300
   * - M6
     - horizontal VDD and VSS straps, 0.096 um apart, tied to M5
     - 0.288
     - 5.4
     - 0.513
   * - M4 to M5
     - a macro grid for each orientation, halo 2 um, tying the memories' M4 supply pins to the M5 straps
     - 
     - 
     - 

There is no ring. The other script, which the platform uses only when ``BLOCKS`` is set, draws M5 at 2.16 um and M6 at 4.32 um pitch with a ring on M5 and M6, and is not our start.

Layers and strap widths
~~~~~~~~~~~~~~~~~~~~~~~

The tool adds metal on M3 to M7. M1 and M2 carry the rails and get no added metal, and M8 and M9 belong to the level above. Strap widths come only from each layer's width table. Every value there spans an odd number of tracks, so a strap's centreline stays on a track. Spacing is checked against each neighbour at the rule for the wider of the two shapes, with the end-of-line and corner rules at strap ends. On M4 to M7 any shape wider than the layer's minimum width needs 0.072 um to its neighbours, so a wide strap also keeps one track empty on each side.

.. list-table::
   :header-rows: 1

   * - layer
     - direction
     - track pitch (um)
     - strap width (um) and tracks taken
   * - M3
     - vertical
     - 0.036
     - 0.018 (1), 0.090 (3), 0.162 (5), 0.234 (7)
   * - M4
     - horizontal
     - 0.048
     - 0.024 (1), 0.120 (5), 0.216 (7)
   * - M5
     - vertical
     - 0.048
     - 0.024 (1), 0.120 (5), 0.216 (7)
   * - M6
     - horizontal
     - 0.064
     - 0.032 (1), 0.160 (5), 0.288 (7)
   * - M7
     - vertical
     - 0.064
     - 0.032 (1), 0.160 (5), 0.288 (7)

The tracks taken are those under the strap plus those that must stay empty beside it. For example, a 0.12 um M5 strap centred on a track has its edges 0.06 um from the centre. A minimum wire two tracks over has its near edge 0.084 um from the centre, which leaves 0.024 um where 0.072 um is needed. A wire three tracks over leaves exactly 0.072 um, so the strap takes five tracks. M3 has no wide-metal rule, so its straps take only the tracks under them.

Keep-outs and protected nets
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Macro outlines with their halos, and the macros' pin layers inside those halos, are blocked for every added shape. So is every wire of a protected net, grown by the guard distance. The protected nets are:

- the clock network of every mode, as the timer finds it with that mode's case analysis, from each clock source through the clock mux to the register and macro clock pins,
- every net marked dont-touch,
- the nets that the run file names,
- the nets of paths that a revert has protected during the run.

A protected net is never ripped. The guard is 0.1 um from the protected wire's edge. On every allowed layer this leaves at least two empty tracks between a protected wire and any added shape (on M4 and M5 the second track's wire edge lies 0.072 um away and the third's 0.120 um, on M6 and M7 the second's 0.096 um and the third's 0.160 um).

Reserved landings over feed pins
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The level above reaches each feed pin through M7 landings and V6 cuts directly over the pin. Both layers are therefore reserved over the whole box of every feed pin, from floorplan onward. The test blocks' flow places routing obstructions on M7 and V6 over each pin as soon as the pins are made, so the stock router keeps signal nets clear of them. The owner's baseline script and the tool treat the same boxes as blocked for every shape that they add, supply straps included.

Feed
----

Each block is fed from a flip-chip bump array over it. Every bump site becomes block pins on the M6 straps of its own net inside the bump's footprint. The judge feeds each net over its block pins on their highest layer, and the tool reads the same pins from the snapshot, so both see the same feed.

The bump pitch is taken from the range of fine-pitch flip-chip attach that dies of this class of process use, copper pillars and micro-bumps from about 40 um to about 150 um between bumps. This range is an assumption, since no document of the project gives the package. VDD and VSS sites alternate in a checkerboard, so the sites of one net lie a per-net pitch apart along each axis. The array is aligned so that each net has at least two by two sites on each block, with every footprint wholly on the core. For a block of width W and a footprint b this needs a per-net pitch of at most W - b, for example about 100 um on a block of 117 um with a 16 um footprint. The start's drop grows about as the square of the pitch, and the pitch is chosen so that the stock start shows cells beyond the block budget, as the blocks that owners bring do. A 16 um footprint holds two or three M6 straps of one net at the stock 5.4 um pitch.

Both full-size blocks use the same array. The CI block, about 40 um across, has its own pitch under the same two-by-two rule.

.. note::

   Open item. The per-net pitch, the footprint, the array's offset on each block and the CI block's pitch are chosen by the router feed trial, whose run record is not yet written. Until it is, the level-above share below is worked at a per-net pitch of 50 um and a 16 um footprint.

Memory currents
---------------

The kit's memory models carry placeholder power tables, so the tool and the judge both read a run-time copy of their Liberty with those tables zeroed, and memory current is an input. Each master has two cases. The zero case draws nothing. The upper case is a bound derived from the master's pins and clock, by the static method of Full-Chip Verification Methods for DSM Power Distribution Systems, Section 3.1, with every pin switching in every cycle:

.. math::

   I_\mathrm{upper} = \Big(\sum_\mathrm{pins} C_\mathrm{pin}\Big)\, V_\mathrm{nom}\, f_\mathrm{max} + I_\mathrm{internal}

Here C_pin is each input pin's Liberty capacitance and each output's extracted load, every pin is taken as rising once per access with an access in every cycle, V_nom is 0.70 V, f_max is the fastest clock that any instance of the master runs on in any mode, and I_internal is a stated estimate of the array's own current per access at that rate. The bound leaves out leakage (the models give none), short-circuit current, and the peak within a cycle, which static analysis averages away. The judge's upper variants take ``power.macro_mw`` for each master as ``upper_ma`` times 0.70 V.

.. note::

   Open item. The figures for each master of the router, with their arithmetic and the internal estimate, come from the router memory-current run record, which is not yet written. They are recorded before the first start is measured.
