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
   * - ``analyse RUNFILE [--judge SCENARIO=FOLDER ...]``
     - drops and hot spots of the input, no edits; with signoff's output folders of the same database, the per-instance current and voltage errors and the model margin
   * - ``run RUNFILE``
     - the whole method, writing the outputs below
   * - ``replay RUNFILE --changes FILE --out DIR``
     - apply a change list to a fresh copy of the run file's input
   * - ``reapply RUNFILE --changes FILE``
     - keep what still fits from an earlier change list on a new input, then run

Every command checks its input before it writes anything. Bad or unsupported input (no routing, a technology other than ASAP7, a mode without activity, a SPEF that names unknown nets, a net of the run file that does not exist, a change list whose hashes do not match) stops the command with exit code 2 and one line on standard error that begins ``pdnaugment: error:``. The output folder is then left as it was, and the input database is never written.

.. list-table::
   :header-rows: 1

   * - exit code
     - meaning
   * - 0
     - the command finished its work
   * - 1
     - a child session or the tool failed, with a traceback that names the session's log
   * - 2
     - bad or unsupported input, refused before anything is written
   * - 3
     - ``run`` reached its safety stop on time and wrote the input with no edits (see Stop rule)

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
   level_above_mv = 1.8         # share of the level above, required; the block budget is the difference
   margin_mv = 1.0              # model margin from "analyse --judge", at least 1 mV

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
   trial = true                 # let re-timing decide on the metal refused for the timing trade-offs (step 7)

   [limits]
   rounds = 3
   batches = 40                 # batches solved in one call of the selection
   reviewed = 500               # candidates solved alone for review in one call of the selection
   minutes = 120                # safety stop only, counted from the start of the run
   benefit_floor_mv = 0.05      # per scenario, on the worst drop or on the total excess
   ripped_nets = 40             # most signal nets that one round's selection may newly rip, 0 for none
   trial_rounds = 2             # re-timings of the trial state at most
   proof_ripped_nets = 10       # most signal nets that the reroutes of the written proof states rip together

   [output]
   folder = "build/router/augment"

Unknown keys are an error. ``rounds``, ``batches``, ``reviewed`` and ``trial_rounds`` must be positive integers and ``minutes`` a positive number, and ``ripped_nets`` and ``proof_ripped_nets`` must not be negative. ``ripped_nets`` keeps a round's router work small: each ripped net is routed in a session of its own (step 5), and the run-time table gives 40 of them 4 minutes. ``proof_ripped_nets`` does the same for the proof states that are written (see Unfixable cells). The protected nets are always the clock networks found by the timer in every mode and every net marked dont-touch, whether or not the run file names them.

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
     - ``id``, ``name``, ``type`` (``SIGNAL``, ``CLOCK``, ``POWER``, ``GROUND``), ``dont_touch``, ``protected``, and for a clock net ``sinks``, each cell whose clock pin it reaches directly or through the tree's own cells (whose outputs drive clock nets), with the nets on that cell's outputs
   * - ``macros``
     - ``name``, ``master``, ``box``, ``halo`` (the keep-out box), ``pin_layers``
   * - ``pins``
     - the supply nets' block pins: ``net``, ``layer``, ``box``
   * - ``feed``
     - for each supply net, the pin shapes on its highest pin layer (the judge's sources)
   * - ``format``, ``design``, ``tech``, ``libs`` (added)
     - the snapshot format (1), the block's name, and the names of the technology and libraries that the database was read with, by which the change list finds their LEF files
   * - ``layers`` (added fields)
     - ``eol`` holds ``spacing``, ``width``, ``within``, ``end_to_end`` and ``parallel_edge``. Added are ``eol_keepout`` (``width``, ``backward``, ``side``, ``forward``, ``corner_only``), ``corner_spacing`` (``spacing``, ``within``), ``min_area`` in square database units, and ``track_grids``, every track pattern of the layer (M2 has seven), of which ``tracks`` is the first
   * - ``cuts`` (added fields)
     - ``level`` (the routing level below), ``length`` (the long side of the default cut class), ``eol_enclosure`` and ``classes``, the cut classes with ``name``, ``width``, ``length`` and ``cuts``
   * - ``vias`` (added fields)
     - ``cut`` (the cut layer), ``cut_count`` (cuts for resistance, a bar cut counting as many as its class), ``tech``, and for a block via ``generate_rule`` and ``params`` (``cut_size``, ``cut_spacing``, ``rows``, ``columns``, ``enclosure_bottom``, ``enclosure_top``)
   * - ``via_rules`` (added)
     - the technology's generate rules: ``name``, ``default`` and ``layers``, each with its ``enclosure``, ``width`` range, cut ``rect`` and ``spacing`` as the LEF gives them
   * - ``macros`` (added field)
     - ``obstruction_layers``. The ``halo`` is the instance's own halo, or 2 um on each side (the platform's macro-grid halo) when it has none
   * - ``feed`` (form)
     - ``{net: {"layer": name, "boxes": [[x0, y0, x1, y1], ...]}}``
   * - ``counts``, ``seconds`` (added)
     - array sizes and the export's run time

The export runs as ``openroad -python pdnaugment/odb/export.py INPUT.odb FOLDER [--protect NET ...]``. Clock nets are the nets of type CLOCK, the nets on clock pins (LEF ``USE CLOCK``) and the buffer and inverter chains that drive them. The driver adds the timer's clock networks through the run file's protect list.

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
   * - ``cut_shapes`` (added)
     - ``int64 [C, 6]``: net id (-1 for an obstruction), cut level, ``x0``, ``y0``, ``x1``, ``y1`` of every via cut and every cut-layer obstruction

Change list
~~~~~~~~~~~

``changes.jsonl`` holds one JSON object on each line, in this order: the header, the via definitions that the run created, then one record for each added shape, each added via and each rerouted net. Replaying the records in order onto a fresh copy of the input gives the augmented database.

.. list-table::
   :header-rows: 1

   * - record
     - fields
   * - ``header``
     - ``format`` (1), ``dbu``, ``input_sha256`` (the input database), ``lef_sha256`` (a map of each technology and cell LEF that the database was read with), ``run_sha256``, ``budget_mv``, ``tool`` (the version), ``design`` (the block's name) and ``die`` ``[x0, y0, x1, y1]``, which lists written before version 2.0 lack, and ``decisions`` (below), which the list of an output with no edits lacks
   * - ``via_def``
     - ``name``, ``cut`` (cut layer), ``bottom``, ``top`` (layers), ``cut_size`` ``[w, h]``, ``cut_spacing`` ``[x, y]``, ``rows``, ``columns``, ``enclosure_bottom`` ``[x, y]``, ``enclosure_top`` ``[x, y]``
   * - ``strap``
     - ``id``, ``candidate``, ``net``, ``layer``, ``box`` ``[x0, y0, x1, y1]``; written as a special wire of type ROUTED and shape STRIPE
   * - ``via``
     - ``id``, ``candidate``, ``net``, ``via`` (a via definition of the run or a technology via), ``at`` ``[x, y]``
   * - ``reroute``
     - ``net``, ``candidate``, ``wiring`` (the net's whole new wiring, as the database's ``dbWire`` encoder orders it); written after the strap and via records of its candidate, which is the first chosen candidate that rips the net

Ids are unique within a file. A candidate's records stand together, so a revert removes them as one. A block via that the router made for a reroute gets a ``via_def`` record of its own, like the run's other via definitions. Each record names its kind in ``type`` (``header``, ``via_def``, ``strap``, ``via`` or ``reroute``).

A reroute's ``wiring`` is a list of steps, each a JSON list: ``["path", layer, wire type]`` starts a path, and ``["junction", step, wire type]`` branches from the point or via of an earlier step, given by its index in the list. ``["short", step, layer, wire type]`` and ``["vwire", step, layer, wire type]`` start shorted and virtual paths. ``["point", x, y]``, ``["point_ext", x, y, extension]``, ``["via", name]`` and ``["tech_via", name]`` follow a path, ``["rect", dx0, dy0, dx1, dy1]`` is a patch on the last point, ``["iterm", instance, pin]`` and ``["bterm", pin]`` connect it, and ``["rule", name]`` after a path gives its non-default rule.

The header's ``decisions`` record what the run decided up to the state that the list holds, so that ``reapply`` can honour them (see Reapplying a change list). They are written with the list of every round, so the output's list carries those of its accepted round. A candidate's id is built from its strap's net, layer, track, span and width, and marks a candidate that rips a net, so an id names the same metal on a revised start. The figures are the model's, built exactly, as the stop rule weighs them.

.. list-table::
   :header-rows: 1

   * - field
     - content
   * - ``round``
     - the round whose state the list holds
   * - ``stop``
     - how that round's selection call ended: ``floor`` (the stop rule), ``exhausted`` (no available candidate gained a thousandth of the floor), ``batches`` or ``reviewed`` (its cap), or ``reverted`` for the state after the last reverts, which no selection followed
   * - ``reverted``
     - the candidates that re-timing took out and that are not in the state
   * - ``reroute``
     - the candidates dropped because a net that they ripped failed to route or the checker marked them, and the candidates never chosen that rip such a net
   * - ``tightened``
     - ``{net: factor}`` for each net whose coupling budget re-timing halved up to that state, with the product of its halvings. A trial that was not kept adds none.
   * - ``tried``
     - the candidates of the state that a trial kept over the slack guard or a coupling budget (step 7), and that ``reapply`` therefore does not hold to the budgets. Lists written before the trial lack it.
   * - ``scenarios``
     - the scenario names, in the order of the figures below
   * - ``worst_mv``
     - ``{net: [mV, ...]}``, each supply net's worst drop in each scenario in the state
   * - ``excess_mv``
     - the total excess over the internal target of the cells in the objective, in each scenario

``openroad -python pdnaugment/odb/apply.py INPUT.odb CHANGES FOLDER`` writes ``augmented.odb`` and ``augmented.def`` into the folder. It finds each LEF as ``NAME.lef`` in the platform's ``lef`` folder or beside the database (or takes ``--lef FILE``), checks the header's hashes against the database, the LEF files and the run file (``--run RUNFILE``) and every record against the database, and refuses with exit code 2 before writing anything if one does not fit.

Outputs
~~~~~~~

The run folder holds ``augmented.odb``, ``augmented.def``, ``changes.jsonl``, ``hotspots.rpt``, ``hotspots.csv``, ``figures.json``, ``proofs.json`` and ``run.log`` (and ``reapply.rpt`` after ``reapply``), the proof states in ``proofs/`` (see Unfixable cells), and the work folder ``work/`` with the snapshots and the child sessions' scripts and logs.

``hotspots.csv`` has the header ``hotspot,scenario,net,instances,worst_instance,x_um,y_um,drop_mv,budget_mv,reason,evidence``. ``drop_mv`` is the worst instance drop (VDD drop plus VSS rise) of the group. ``reason`` is one of ``feed``, ``no_track``, ``keep_out``, ``protected``, ``timing``, ``landing``, ``rail``, and ``evidence`` is a short free text of the figures behind it. ``hotspots.rpt`` gives the same in prose, worst first, and then the proof of every group of cells still over the block budget.

``figures.json`` holds, for the input and for each round, every scenario's worst drop on each net and worst instance drop in millivolts, the count of standard cells over the block budget, the shapes and vias added, the nets rerouted, and the run time. Each round also gives its reroutes: the candidates and nets ripped, the router sessions and their seconds, the nets that failed, the candidates dropped and the candidates that now conflict with a kept reroute. ``trial`` describes the trial of step 7:

.. list-table::
   :header-rows: 1

   * - key
     - content
   * - ``outcome``
     - ``kept`` (a trial state's timing held and it is the output), ``not_kept`` (the accepted state stands), ``none`` (no state was accepted, or the timing trade-offs offered nothing to try), ``off`` (``[timing] trial`` is false), ``stands`` (``reapply`` accepted the earlier run's kept state, whose stop stands) or ``stopped`` (the run reached its safety stop, in a round or before a trial round)
   * - ``groups``
     - the numbers of the proofs with verdict timing, in the accepted state
   * - ``offered``, ``guard``, ``coupling``
     - the candidates tried, and how many of them the slack guard and a coupling budget had refused
   * - ``kept``
     - the candidates of the kept trial state, 0 unless it was kept
   * - ``rounds``
     - one entry for each trial round: ``round``, ``candidates`` tried, ``model`` figures as for a round, ``worse_endpoints``, ``worse_figures`` and the ids ``reverted`` after it

``stopped`` is null when the run finished its work. A run that reached its safety stop (see Stop rule) records it there instead:

.. list-table::
   :header-rows: 1

   * - key
     - content
   * - ``reason``
     - ``minutes``, or ``time-out`` when a reroute session ran past its time limit twice
   * - ``minutes``
     - the run file's ``[limits] minutes``
   * - ``seconds``
     - the run's time when it stopped
   * - ``round``, ``step``
     - the round, and where in it the stop was found: ``start`` (before its selection), ``selection`` (between two batches, before the widening or before the proofs), ``reroutes`` (after its router call, or in it for a time-out) or ``trial`` (before that trial round, which ``round`` then numbers)
   * - ``text``
     - the same in a sentence, which also heads ``hotspots.rpt`` after ``Stopped:``

Method
------

A run works in rounds. Each round chooses metal against a resistor model of the block, routes the signal nets that the chosen via stacks displace, and then checks the result with the real extractor and timer. This section describes the tool's own steps. How the judge sees the result is under Targets.

1. **Analyse.** We build a resistor network for each supply net from the snapshot and solve it in every scenario. Instance currents are computed the way the judge computes them. Activity comes from the mode's VCD alone, drivers and loads from the SDC, parasitics from the current layout, and the power at the typical corner is divided by the nominal supply. A macro draws its master's current from the memory-current file through its own supply pins. An instance's drop is its VDD drop plus its VSS rise, because the cell sees the difference.

2. **Candidates.** A candidate is one strap on a run of free tracks of an allowed layer, together with every via that ties it to the same net's grid where the two cross. Ties are built from the LEF's fixed vias and cut classes as well as from its generate rules, so that a narrow strap can tie to a stock strap. A via stack down to the rails needs a legal landing on every layer that it passes. A via whose metal on one of the candidate's own strap layers overlaps that strap without lying inside it is dropped with its stack, since the merged shape would bend, which the deck forbids on M5 (a V5 cut's long pad past a strap's end did so on the full router). Technology vias are measured by their definitions in the snapshot, as the run's own vias are, for this rule and for cut spacing, and a via with no known definition is dropped with its stack. A candidate with fewer than two legal ties is discarded, so an added shape can never float.

3. **Rank.** One adjoint solve per scenario and net gives the sensitivity of the objective to every candidate's conductance. The objective is the sum, over all scenarios and over the standard cells still in the objective, of each instance drop above the internal target, plus a smooth maximum of each net's worst drop in each scenario. The excess is a softplus of the drop over the target with a width of 0.2 mV, the maximum is a log-sum-exp over the cells with a width of 0.5 mV, and the maxima count ten times the excess, so that the worst cells lead while every cell near the target still has a gradient. Each maximum is weighed by the mean of all the start's worst drops over its own start value, so that a cut counts alike on both nets, as the bars count it. Without that weight, the net with the larger drop takes the free tracks around the other net's hot spot. Metal near the feed pins, or on the path by which current reaches a busy region through its neighbour, therefore ranks high even when the worst cell lies elsewhere. A memory beside a busy datapath is the usual case (Full-Chip Verification Methods for DSM Power Distribution Systems, Section 2).

4. **Select.** We take the best batch of candidates that do not conflict with each other, by benefit over cost. The cost is one for each track taken plus 0.05 for each micron of coupled length beside signal nets, so that 20 um of coupling costs as much as a track. The guard covers every clock net, every net with less slack than the guard, the nets on the worst paths of every late check of the input, and the nets of pins within 30 ps of their slew limit. A late check is setup or recovery, at registers or at ports, in one mode and corner. Hold and removal paths are traced too but not guarded under the guard bar, because added metal mostly slows a data net, which helps those checks, while the clock nets that could hurt them are guarded anyway. Mostly, not always: the extractor lowered the capacitance of the scratchpad's ``dma.out_data[62]`` output net from 3.873 to 3.864 fF when metal was added near it, so that its failing hold path sped up by 0.12 ps. A signal net with 1 ps of margin or less in some mode and corner, its setup or hold slack at its driver or the slew slack of one of its pins within 30 ps of the limit, is therefore guarded and gets no coupling budget at all, as a clock net with that margin gets none (below). 1 um of coupling left to such nets made the scratchpad's fourth re-timing round fail with no worse endpoint to trace: setup WNS at the slow corner fell by 0.016 ps, hold WNS by 0.001 ps at every corner, and a net whose pins had 0.064 ps of slew slack at the typical corner got three violators (run record "The tool on the scratchpad", attempt 3). On the scratchpad 5,706 signal nets are such nets, on the full router 127. Its worst paths end at the endpoints whose slack lies under the guard over the check's own worst slack, or over zero where that slack is negative. The input's own timing traces at most 1,000 of these endpoints for each check, worst first, so that a check whose endpoints crowd near its worst cannot put the whole block under the guard. On the full router there are 104 such paths in each mode at the slow corner, 293 at the typical and 798 at the fast, and the late checks among them bring 302 nets under the guard besides the 1,012 guarded otherwise (the input of the run of commit 47a44db, timed again). No candidate is taken that rips a guarded net. All the candidates taken together add less than a budget of coupled length to any guarded net, 1 um at first: a run beside one of its wires on the same layer counts its length, and a crossing on the next layer counts its overlap. One crossing adds a fraction of a femtofarad, but crossings add up along a path. On the full router, about fifty crossings of each clock trunk cost its paths about 2 ps at the slow corner (run record "Tool on the full router").

   A clock net gets a larger budget when the cells that it clocks have slack to spare. Coupling on a clock net delays the clock of every cell that the net reaches, directly or through the cells of the tree below it (the snapshot lists them as the net's ``sinks``). That costs setup slack on the paths that those cells launch, and hold or removal slack on the paths that they capture from a cell the net does not reach. The net's margin is the worst of these slacks in the input's timing, over every mode and corner, taken from the slack at each cell's outputs and from the capturing endpoints. On the full router, coupling raised the clock nets' capacitance by 0.27 fF per counted micron (the judged extraction of the output of commit 47a44db against the start's), and we take a clock driver to slow by at most 2 ps per fF at the slow corner, so one counted micron costs at most 0.6 ps. The margin less 1 ps therefore buys coupled length at 0.6 ps per micron, up to 20 um, and a net whose margin is 1 ps or less, or negative, gets no budget at all: the timing bar counts an endpoint that newly fails and a worst or total slack that falls however small the fall, and a fall of a few hundredths of a picosecond traces no endpoint for a revert (run record "The tool on the scratchpad", attempts 1 and 2). On the full router 452 of the 476 clock nets get more than 1 um, 402 of them the whole 20 um, and the nets of the tree above the slow corner's failing paths kept 1 um, which they no longer get. Re-timing still decides, and a clock net traced to a worse path has its budget halved like any other net. After each batch every scenario is solved again. Selection goes on until the stop rule below ends it, and it does not stop at any target.

   The first batches are large: up to 256 candidates, taken by first-order benefit over cost alone, none worth less than a fiftieth of the best one. The size doubles, up to 1,024, while a batch realises at least half of its predicted gain, and halves when a batch is not kept. Once it falls to 32, each batch is chosen from exact solves of single candidates. The best candidates by first-order benefit over cost, three times the batch size and at most 96, are each solved on their own, and the batch takes the best of them by exact gain over cost that neither conflict with one already taken nor lie within 2 um of it. These batches start at 8 candidates. The size doubles, up to 32, when a batch realises at least 70% of its predicted gain, and halves when it realises less than 30%. When a batch is not kept, the best single candidate whose exact gain passes the benefit floor is tried instead, from those reviewed or else from the 120 best, and when there is none, selection stops. A candidate that gains less than a thousandth of the benefit floor is never taken. One call of the selection solves at most ``batches`` batches, large ones and single candidates tried alone included, and solves at most ``reviewed`` candidates alone for review. Both caps count work and not time, so that a loaded machine gives the same change list as an idle one. A time cap did not. The full router's release run shared its machine with eight judged runs, took 368 s for the same eleven large batches that had taken 145 s, reached the cap before its widening pass and skipped it, and the judge then left 478 cells over the budget in func-upper instead of 317 (run record "Release 1.0 on the full router"). Within the selection each batch is grafted onto the current networks. Whenever the batches end, whichever cap or rule ended them, each chosen strap is swapped for the widest candidate on the same net, layer and track that runs its whole length, conflicts with no other chosen candidate and keeps every coupling budget. The swaps form one batch, built exactly and kept only if it passes like any other. A batch takes the strap with the best benefit over cost, which is often the narrowest, and its wider siblings then conflict with it, while where current crowds along a long path the wider strap gains more. On the full router, swapping 270 chosen straps in the quarter that holds the last hot spot for their widest free siblings took the model's worst cell there from 34.9 to 33.6 mV (the kept state of the tool at commit 272b0e6). Once the selection ends, the networks of the kept state are built again from the snapshot as the judge's solver builds them, and every figure that the run reports comes from that build.

5. **Reroute.** A chosen stack whose landing is held by an ordinary signal net may rip that net. Protected nets are never ripped, since the occupancy counts their wiring as firm, and the selection refuses a candidate that rips a net under the slack guard. Each ripped net costs the candidate one more track in the selection, and one round rips at most ``ripped_nets`` nets that no standing reroute covers yet. Candidates that rip a common net, directly or through others, form a group, which stands or goes as one.

   The nets ripped in a round are routed in one router call over those nets only. The round's database, with the chosen straps and vias applied, is written with its DEF, and each net is routed in a scratch session read from a DEF, because a router session read from the ``.odb`` crashes. A plan session reads the ``.odb`` once for every net's pins box, while the DEF is indexed once beside it, and each session then reads a window DEF cut from that index. The window DEF holds the die's header, rows, tracks, vias and rules, every block pin with those of its ports that reach the window, and the cells, supply shapes and blockages that reach the window grown by 2 um and 1 um more. The nets held there keep their wiring, and every other net that connects a kept cell is written without wiring, with its connections to dropped cells left out. A session shrinks the die to the net's window (its pins grown by 2 um on each side), grown further to hold whole every cell that reaches it, and takes out every other cell and the supply shapes outside it. Routing obstructions cover that growth, so that the net is routed inside the window while the pins of cells on its edge stand as obstacles, and a macro on the net keeps its pin. The router's checker corrupted its heap now and then when cells crossed the die's edge, which is why the die grows. A session read from the window DEF therefore starts from the state that one read from the whole DEF reaches after its crop, and routes the same wiring (``tests/unit/test_reroute_window.py`` and ``tests/e2e/reroute_time.py``). The router may use the window grown by 2 um once more, so the net's pins grown by 4 um. Every other signal net whose wiring meets that area, or comes within 1 um of it, is held there as special wiring. The index finds these nets by the boxes of their wire segments, vias and patches, not by their pins, because a net's wiring can leave its pins box. On the full router's output the wiring of 2,063 of the 48,976 signal nets does so by more than 0.1 um and that of 41 by more than 4 um (design review, R20). Routing obstructions cover the tracks beside the nets under the slack guard, in the scratch database only. The net is then routed globally and in detail, and the router's checker runs over the window at three tile sizes, since it reports false markers where a tile's edge parts a via from its wire. Nets whose areas meet (pins boxes less than 8 um apart) are routed in turns, each on the new wiring of those before it, and the others side by side, up to six sessions at a time. The router loads every tile of the die in its first two passes, so a session over the whole die costs minutes however few nets it routes (run record "Reroutes on the reduced router").

   No session sees the whole die, and a session keeps only the supply shapes that reach its area, so once the sessions are done each new wiring is checked against the wiring, pins and cuts of every other net on the whole die, supply nets included, with the new wiring of the nets rerouted with it in place of their old. The rule is the one that ``reapply`` holds kept reroutes to: no metal from M2 up that overlaps another net's or comes closer to it than the layer's minimum spacing, and no cut closer than the cut layer's spacing to another net's cut. The die's wiring comes from a snapshot of the round's database, which is exported while the sessions run, and the straps and vias of the candidates dropped during the call are taken out of it. Obstructions are left out, because a macro's pins lie inside its own obstructions and the router lands on them there. On the 66 reroutes of the full router's run of commit 2b3b44f and its trade-off state, whose databases pass ``routing``, the check finds nothing, while with the obstructions it found 15 of them on the memories' M4 pins.

   A net with a marker of its own, left unrouted, or refused by the whole-die check, fails, and so does a net whose session crashes. The run log gives each failed net one line with its reason: left unrouted with its window, the checker's first marker on it with its rule, layer, place and other nets, the whole-die check's first finding with the other net, a crash with OpenROAD's last line, or the router's error. A session that receives a fatal signal is stopped at once, since OpenROAD's handler can hang while it prints the stack. The candidates that rip a failed net are dropped, their straps and vias are taken out of the sessions, the net keeps its old wiring, and the nets whose areas meet its area are routed again. A failed net stays failed for the rest of the run: every other candidate that rips it is refused too, ahead of any refusal by the slack guard but not of a revert, so that a later selection call cannot take a narrower strap on the same track that rips it again. On the revised router's ``reapply`` a VSS strap on M7 that ripped one net was dropped in round 1 when that net's reroute broke a V5 cut spacing rule, the next call took the same track's narrower strap, its reroute failed the same way, and func-upper's worst cell in the model rose from 34.2 to 36.0 mV (design review, R33). The detailed router stops after three passes, since a net that cannot be routed clean keeps it searching over ever larger windows, and every net of the reduced router that could be routed needed three at most. A time-out is not a routing result. A session's work is bounded by its window and those three passes, and its wall clock only guards against a hang, at 20 minutes. On the full router the longest session that finished took 193 s, and one on two threads was stopped at 300 s in the second of its three passes, so at that pace it would have taken about 9 minutes (the trade-off state of the run of commit 2b3b44f). A session that runs past it runs once more, alone on every thread once the sessions beside it are done, and a second time-out takes the run to its safety stop (Stop rule). The second run, and the retries of a session error within it, are not counted against the call's sessions, so they never fail a net for want of a session. The plan and check sessions follow the same rule. In a proof state's reroutes a second time-out leaves that state incomplete instead (see Unfixable cells). When sessions ended after five minutes and failed their nets, the change list depended on the machine's load (design review, R21). A session error such as DRT-1231 is retried with the nets whose pins the error names ripped as well, provided that they are not guarded, and a group of nets is retried in halves. No cell is added or moved, and a session in which one moved is refused. Once the checker is clean, the new wiring is spliced in: each net's wiring becomes a ``reroute`` record of the candidate that first rips it, and the change list is applied again to the input. Standing reroutes are carried from round to round, and a candidate of a later round whose metal or cuts would break a rule against a standing reroute's new wiring conflicts with that reroute's group.

6. **Re-time.** The database is written, then extracted, timed and analysed for power in child processes, in both modes, at the slow and fast corners with the 5% derate. The result is compared with the same steps run once on the unedited input at the start of the run. A round is kept when every figure of the timing bar under Targets holds in every mode and corner, and no pin newly breaks an electrical limit. Otherwise the failing checks are traced. In such a check, a path is worse when its endpoint now fails and did not before or lost slack, or when its endpoint slack has fallen by more than 1 ps and now lies under the slack guard over that check's worst slack. Each worse path is traced to the straps beside its nets, to the reroutes of its own nets, and to rerouted wires of other nets that now run beside its nets. Those candidates are reverted together, a reroute going back with its stack, their nets are protected and their coupling budget is halved, and the method returns to step 4. A worse slew limit is traced to the nets near that limit whose slew slack fell, and to the net of each pin that newly violates it, since a net's slack is that of its worst pin. The timer reports every pin within 30 ps of the limit with its net. A slew comes from the net's load and not from a path's slack, so these nets are not protected. Their budgets are halved and the chosen candidates that exceed the halved budgets are reverted, the most coupled first, and where none exceeds them, every candidate beside them is reverted. On the revised router the first round of a ``reapply`` run lost only 0.05 ps of slew at one pin at the typical corner, and the old rule, which reverted every candidate beside every net near the limit and protected those nets, took out 64 candidates there, where this rule takes out 26 (design review, R32). A failing check at a port, or on a path from one, can also move with the clock. The block's port budgets count from the clock arrival at the register nearest the mean arrival, which the timing sessions' written constraints give as the ``-reference_pin`` of each input and output delay. Coupling anywhere on a clock's tree moves the mean, so the register can change, and with it every port path of that clock, which no traced path shows. Where the reference register of a worse port's clock in the state's constraints is not the one in the input's, for the mode and corner of the failing check, the nets of that clock's tree are traced too. The tree is found from the register's instance. It is the clock net that reaches the most registers among those that reach the instance (the ``sinks`` of the snapshot), and every clock net that reaches one of its registers. Each of these nets' budgets is then halved, and the chosen candidates that exceed the halved budgets are reverted, the most coupled first. A port check whose reference register stood, and the trees of other clocks, are left alone. On the revised router the worst output hold slack moved by 1.0 to 1.4 ps in every round of the first ``reapply`` run, with no chosen candidate beside any traced path (run record "Reapply on the revised router"). In its first round, where output hold failed at the slow corner on mesh ports, the reference register of ``clk_router`` had moved there, and so had that of ``clk_host``. The run halved all 460 clock nets that no path traced. This rule halves the 408 of them in the tree of ``clk_router`` and leaves the 48 nets of ``clk_host`` alone, since no failing port counts from that clock, and its 42 host output hold endpoints had all gained slack (design review, R24 and R25). Once the rounds run out, the state after the last reverts is timed once more, with no new selection, and kept if the timing bar holds.

7. **Trial.** The slack guard and the coupling budgets weigh coupling in a model, and on the full router they refused far more than the judge needed. Its trade-off state, which added every refused candidate on the worst corner's current path, left no cell over the budget and lost 0.13 ps at one endpoint (run record "The full router with work-counted caps and window reroute sessions"). So once a state is accepted, its proofs are built (see Unfixable cells), and the candidates that the slack guard or a coupling budget refused in the proof states of the timing trade-offs are added to it, worst group first. Candidates reverted after re-timing are left out, because re-timing has already shown them worse, and so are candidates whose stacks rip a net and any that conflict with chosen metal or with a trial candidate taken before them. The trial state is written and timed as in step 6, and it is kept when the timing bar holds. Otherwise the trial candidates beside the worse paths are traced as in step 6, with the tree of a clock whose reference register moved under a failing port check and its halved budgets, and reverted, and the rest is timed again. The candidates of the accepted state are never reverted by the trial. After ``[limits] trial_rounds`` re-timings, or when no trial candidate lies beside a worse path, the accepted state stands as it was, so the trial cannot make the output worse. Reverted trial candidates join the decisions' ``reverted`` list of the output's change list like any other revert, so ``reapply`` refuses them. When the trial is not kept, the budgets that it halved go back to those of the accepted state, and the decisions' ``tightened`` are that state's, because ``reapply`` selects with them. ``[timing] trial = false`` turns the trial off, and ``reapply`` makes no trial on a kept state whose stop stands (see Reapplying a change list).

8. **Write.** The last accepted state, or the kept trial state, is saved with its change list. Its proofs are built again and the hot-spot report is written.

Added straps are special wires of type ROUTED and shape STRIPE, because FIXED wires stall the router. Extraction, timing and power never run in a session that saves a database, because ``extract_parasitics`` drops the router's patches from the block in memory.

Restoring wiring after a revert
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Wiring that a revert brings back is not legal by default, because later batches may have used its tracks, and a strap may have tied to the grid through a stack that has just gone. A reverted candidate takes its whole group along, and a net ripped only by reverted candidates goes back to its input wiring. Before the reverted state is accepted, each restored wire is checked against the current occupancy, under the same spacing rules as an added shape. A standing reroute whose new wiring breaks a rule against restored wiring is routed again in the next router call, and a standing candidate whose metal does so is reverted with its group, until nothing conflicts. The ties of the candidates that stay need no recount, because every candidate ties to the input's own grid at two points or more. The next router call then runs the checker over the restored nets' windows, and a marker there reverts the candidates whose metal lies at it, so only a clean state is accepted.

Stop rule
~~~~~~~~~

Selection ends when the best available batch improves neither any scenario's worst drop on either net, nor the total excess over the internal target of the cells still in the objective, by more than the benefit floor, or when a call reaches its cap on batches or on reviewed candidates. A run ends at its cap on rounds. The run always ends on the last accepted state, which is the last one whose timing is no worse than the input's. Every limit that shapes the result counts work, so the same inputs give the same change list however loaded the machine is.

``[limits] minutes`` is only a safety stop, for a run that has gone wrong or a machine far slower than planned. It counts from the start of the run and is checked before each round's selection, between the selection's batches, before its widening and its proofs, after each round's router call and before each trial round. Extraction, timing and the proofs of the final state are not interrupted. A run that reaches it takes no further step. It writes the input with no edits as its output, builds no proof (and removes those of an earlier run from the folder), records the stop under ``stopped`` in ``figures.json``, heads ``hotspots.rpt`` with a line that begins ``Stopped:``, and exits with code 3. Its output is therefore never a quietly smaller result. The stop is set well above a normal run's time, so that reaching it means the run must be looked at, not tuned. A reroute session of a round that runs past its time limit twice (step 5) stops the run the same way, with the reason ``time-out``. In the reroutes of a proof state it does not, because a proof state is never the output (see Unfixable cells).

Unfixable cells
~~~~~~~~~~~~~~~

A cell stays in the objective until selection has ended, however little the metal near it helps. The standard cells that are then still above the block budget in some scenario are grouped as hot spots are, and the tool builds a proof state for each group, worst groups first. A cell's current path is every branch of the network that carries at least 1% of a unit current drawn at the cell, taken from a transfer solve, grown by one stock grid pitch (5.4 um). A group's path is the union of its cells' paths, traced from one cell in each grid pitch, worst first, and from at most 128 cells. At most twelve groups are proved, and any further group is reported as not proved, so its cells count against the bar. The proof state adds to the final state every candidate on that path that the rules allow beside the chosen metal, and where two of them conflict, the one with more benefit to the group over its cost. The rules are the geometry's, the keep-outs, the protected nets and the reserved landings. A candidate refused only by the slack guard, by a coupling budget or by a revert after re-timing is legal metal and is in the proof state, and so is a candidate whose via stack rips a signal net, with its reroute. Proof states are built as the judge's solver builds its network.

Each cell of a group then has one of three outcomes in the tool's model.

.. list-table::
   :header-rows: 1

   * - outcome
     - in the tool's model
     - what follows
   * - unfixable
     - still above the block budget in some scenario in the proof state
     - the proof state is written for the judge
   * - timing
     - under the budget in the proof state, but not without the metal refused for slack
     - the hot spot's reason is ``timing``, and ``hotspots.rpt`` calls it a timing trade-off
   * - fixable
     - under the budget with allowed metal alone
     - each round's selection keeps that metal where it needs no reroute, before re-timing, and a fixable cell left in the output counts against the bar

For a timing trade-off, ``hotspots.rpt`` gives the worst cell's drop with and without the refused metal, the guarded nets that the metal would touch with their slack, the coupled length that it would add and their budgets, and for metal that a revert took out, the re-timing figures that caused the revert. A group whose path holds no legal candidate at all is stated as such, with its drop.

The proof states of the groups with unfixable cells are written worst first, one more than the count of unfixable cells under Targets allows (five on the router). Each is the output's change list followed by the proof's candidates, applied to the input, in ``proofs/NAME/changes.jsonl`` and ``augmented.odb`` of the run folder. The reroutes of the written states rip at most ``[limits] proof_ripped_nets`` nets together, taken state by state in the order written and in each state's own order, and each state's router call takes at most two sessions a net, besides the second runs of timed-out sessions. A state's other candidates that rip a net are left out of its database. The nets of one hot spot lie close together, so their windows meet and their sessions go in turns. The full router's trade-off state of commit 2b3b44f ripped 173 nets for 47 candidates. Its call routed 56 of them in 25 turns, one after another, until a session timed out after 300 s. The nets whose windows meet that one's were then routed again, and the call ran out of sessions with 43 nets not routed, after 45 minutes. All 47 candidates were left out, and in the model the state reached 28.15 mV without them and 28.10 mV with them. The default of 10 nets keeps the proof states' router calls together to the size of one round's call, about 4 minutes at full size. The parts of one group with different verdicts share its state, which is written once and copied for the others. ``proofs.json`` lists every proof: its cells with their drops in the output and in the proof state, its scenario, the group's worst drop without and with the proof metal and with its allowed part alone, its candidates by kind (free, needing a reroute, refused by the slack guard, over a coupling budget, reverted), and the database where one was written. A written state whose candidates rip nets gives ``cut``, with the bound (``ripped_nets_bound``), the part of it left for that state (``ripped_nets_left``), the nets routed, and the ids of the candidates left out beyond the bound (``beyond_bound``) and because their reroutes failed (``reroute_failed``). A state's router call that stops on a second time-out (step 5) leaves all of its candidates out, under ``time_out``. The state is then incomplete, so none of its cells can be listed unfixable, and the output stands. Its ``left_out`` counts them all, and ``hotspots.rpt`` says how many were left out and why. A proof state is never the tool's output.

The worst group whose cells are a timing trade-off in the output gets its proof state written the same way, as ``proofs/trade1``, so that the judge can show what the refused metal would cost. It is judged by ``ir`` in all four variants like the other states, and also by ``timing`` in both modes, ``frozen`` and ``routing``, and its timing is counted against the start's by the rule under Targets. The trial (step 7) has already timed the refused metal that needs no reroute, so a trade-off left in the output is one whose trial was not kept, or whose metal rips nets.

Judging is outside the tool. Each written proof state is judged by ``ir`` in all four variants, each in a fresh process with its own output folder. The bars script reads those voltage files and lists a cell as unfixable only where it is above the block budget in the output and its judged proof state also leaves it above the budget in some variant. It lists at most the count under Targets, worst first, and every other cell above the budget in the output counts against the bar. The script's output says which proof states were judged and which were not. A proof state whose database lacks candidates of the model's proof state, because their reroutes could not be built, says so in ``proofs.json`` and lists no cell.

Hot spots
~~~~~~~~~

A hot spot is a group of standard cells above the internal target in some scenario. Cells that lie within one stock grid pitch of each other belong to the same group. The cells of a group that its proof finds to be a timing trade-off (see Unfixable cells) form a hot spot of their own, whose reason is ``timing``. Each group gets one main reason from the list under Outputs, with the figures behind it.

Reapplying a change list
~~~~~~~~~~~~~~~~~~~~~~~~

After a netlist drop the block comes back through the stock flow with the same floorplan, and most of what an earlier run added may still fit. ``reapply RUNFILE --changes FILE`` reads the earlier run's change list, checks every record against the run file's input (the revised start) by the rules that candidates meet, keeps the records that pass and drops the others with a reason. The method then runs from the kept state as ``run`` does.

The list is refused with exit code 2 and one ``pdnaugment: error:`` line, before any output is written, when it cannot be read, when a record is broken or of a kind other than ``strap``, ``via`` and ``reroute`` after the via definitions (as ``replay`` refuses it), when its header lacks ``design`` or ``die``, or when the header's ``design``, ``die``, ``dbu`` or LEF names and hashes differ from the revised start's. The hashes of the input database and of the run file are not compared, since the database is expected to differ.

A candidate's records are its strap, its vias and the reroutes that it owns. A tie point is the point ``at`` that a direct tie's via, or every via of a stack, shares. The checks run on the revised start's snapshot with the run file's layers, protected nets and guard, and the slack guard and coupling budgets come from the revised start's own reference timing.

.. list-table::
   :header-rows: 1

   * - reason
     - kinds
     - the record is dropped when
   * - ``net_gone``
     - all
     - its net is not in the revised start, or a strap's or via's net is not a supply net, or a reroute's net is one
   * - ``off_track``
     - strap
     - its layer is not allowed by the run file, its width is not a strap width of the layer, its centreline is off the layer's tracks, or it leaves the core
   * - ``candidate_dropped``
     - via, reroute
     - the strap of its candidate was dropped, or left with fewer than two tie points
   * - ``keep_out``
     - strap, via
     - its metal lies over a macro outline with its halo
   * - ``reserved_landing``
     - strap, via
     - its metal lies on the reserved layer over a feed pin, or one of its cuts on the reserved cut layer
   * - ``protected``
     - all
     - a strap's or via's metal comes within the guard of a protected net's wire, or a reroute's net is now protected (a reroute's wiring keeps the router's spacing to protected wires, as its session left it, and is checked under ``wiring_blocked``)
   * - ``guarded_net``
     - reroute
     - its net is under the slack guard, which no candidate may rip
   * - ``net_changed``
     - reroute
     - the instance and block pins on the net differ from those that its wiring names, or its metal no longer touches one of their shapes
   * - ``track_taken``
     - strap
     - the track is not free over the strap's length at its width and spacing, ends included, as ``free_runs`` and the end zones decide for a candidate
   * - ``landing_blocked``
     - via
     - one of its landing pads breaks a spacing rule against another net's shape, or one of its cuts comes too close to a cut
   * - ``wiring_blocked``
     - reroute
     - a metal shape of its wiring overlaps, or comes closer than the layer's minimum spacing to, another net's shape, or a cut closer than the cut layer's spacing to another net's cut
   * - ``landing_gone``
     - via
     - the via's metal at the far end of its tie point, on the next layer for a direct tie and on M2 for a stack, does not lie inside one wire of its own net
   * - ``stack_broken``
     - via
     - another via of the same tie point was dropped
   * - ``too_few_ties``
     - strap
     - fewer than two of its candidate's tie points are left
   * - ``coupling``
     - strap
     - taken in the order of the list, its candidate would alone couple its budget or more to a guarded net, or bring that net's coupled length with the candidates kept before it to the budget (step 4), unless the earlier run's trial kept it on the very start that the list was made on (the decisions' ``tried``), since re-timing and not the budgets decided for it

A record that fails several checks gets the first reason in this order. When a strap is dropped, its candidate's vias and reroutes are dropped as ``candidate_dropped``.

The checks run in passes. Each pass builds the occupancy of the revised start with the wiring of every kept reroute in place of its net's own wiring, so the vias that a reroute made room for land on it. A reroute dropped in a pass puts its net's revised wiring back, and the next pass checks every kept record again against it. Passes end when one drops nothing, and a dropped record stays dropped. For example, a reroute whose net was renamed is dropped as ``net_gone``, the stack that needed it then meets the net's new wiring and is dropped as ``landing_blocked``, and a strap left with one tie point is dropped as ``too_few_ties`` together with its vias. Each kept candidate rips the nets of the kept reroutes whose revised wiring its metal would meet, so it stands or goes with their group.

The kept candidates enter the selection as already chosen, and the kept reroutes stand as if routed in an earlier round. Candidates are generated on the revised start as for ``run``, and those that conflict with kept metal are never taken. The router's checker runs over the kept reroutes' windows in the first router call, as it does over restored wiring (step 5). Re-timing may revert a kept candidate with its group like any other, and the selection may swap a kept strap for a wider one on the same track. The output's change list has the revised start's header and holds the kept records, renumbered, under their candidate ids, ahead of what the method added, so that it replays onto a fresh copy of the revised start.

The earlier run's ``decisions`` stand in the reapply only when the header's ``input_sha256`` is that of the run file's input, that is, when the list is reapplied onto the very start that it was made on. They name the nets and paths of that start, and after a netlist drop the same names can stand for other nets (a synthesized ``_16524_`` or a clock buffer's net of a new tree), so on any other start the reapply carries none of them. The earlier run's reverts, its refusals for failed reroutes, its tightened budgets, the trial's ``tried`` and its stop then count for nothing, every kept strap meets the coupling budgets of the new nets beside it, the first round makes a selection call, and this run's own re-timing decides. ``reapply.rpt`` and ``run.log`` say which of the two cases applied. On the very start, the candidates that it reverted after re-timing are refused for the whole of the reapply, even when a later update of the slack guard would let them back, and those that it dropped for a failed reroute are refused as they were. An id whose metal is no longer a candidate on the revised start is passed over. Each net whose coupling budget re-timing tightened starts with that budget and stays under the guard, as it did in the earlier run.

On the very start, the earlier run's stop stands as well, as long as the kept state gives it no reason to go on. The kept state is solved on the revised start and compared with the header's figures, in the terms of the stop rule. When no scenario's worst drop on either net, and not the total excess over the internal target, is worse than the header's by more than the benefit floor, the first round makes no new selection and times the kept state as it stands. When that state is accepted, no trial follows either (step 7), because the earlier run's trial belongs to its stop, and a second trial would add what the first trial's final proofs offer. Otherwise the first round makes a selection call from the kept state, as ``run`` does. A list without ``decisions``, such as the list of an output with no edits, holds no state of its run, and the first round then makes a selection call too. The rounds after a revert select as ``run``'s do.

The stop has to stand, because the state where a selection stopped is not a fixed point of the selection. After a cap the call has work left again. After a revert the candidates that conflicted with the reverted ones are free again. Even after the floor the call finds more, since it tests the floor on grafted networks, which read worse than the exact ones. On the synthetic block of ``tests/unit/test_selection_bulk.py``, a call that stopped on the floor at 201 candidates (worst 25.07 mV grafted, 23.98 mV exact) went on to 216 when called again. On the gcd start of ``tests/unit/test_reapply_spec.py``, whose run with one round reverted 91 of its 111 candidates, a selection call from the kept 20 left 10 more after re-timing.

A list reapplied onto its own start whose kept state is no worse than the earlier run's state therefore gets no new metal in the first round, even where records were dropped, and one that is worse gets a selection call with the whole of its caps, as does every revised start. The output list's ``decisions`` hold the earlier run's refusals and tightened budgets, where they were carried, together with the reapply's own, and the figures of the output's state, so that reapplying that list in turn resumes from its state.

``reapply.rpt`` is written beside ``hotspots.rpt``. Its lines that begin with ``#`` give the change list, the revised start, the counts and the earlier run's decisions. Every other line stands for one record of the given list, in the list's order, with fields separated by single spaces::

   LINE KIND ID NET CANDIDATE STATUS [REASON [DETAIL]]

``LINE`` is the record's line number in the given list, ``KIND`` is ``strap``, ``via`` or ``reroute``, and ``ID`` is the record's id, or ``-`` for a reroute. ``STATUS`` is ``kept`` for a record that is in the output, ``dropped`` for one that failed a check, with its reason from the table above, and ``removed`` for one that passed the checks and was taken out by the method, with the reason ``timing`` (a revert after re-timing), ``reroute`` (a failed reroute or a checker marker) or ``widened`` (swapped for a wider strap). ``DETAIL`` is free text with the figures behind the reason, for example::

   14 via 9 VDD VDD:M5:1208:2700-8100:w24 dropped landing_gone no VDD wire on M2 holds the via's metal at (6020, 3240)

``figures.json`` gets the object ``reapply``:

.. list-table::
   :header-rows: 1

   * - key
     - content
   * - ``changes``
     - the given list's path
   * - ``records``
     - ``{"strap": n, "via": n, "reroute": n}``, the given list's records
   * - ``passes``
     - passes of the checks
   * - ``checked``
     - records that passed every check
   * - ``dropped``
     - ``{reason: count}`` for every reason of the table, zeros included
   * - ``removed``
     - ``{"timing": n, "reroute": n, "widened": n}``
   * - ``kept``
     - records of the given list in the output
   * - ``by_kind``
     - for each kind, ``{"kept": n, "dropped": n, "removed": n}``
   * - ``added``
     - ``{"candidates": n, "straps": n, "vias": n, "reroutes": n}`` that the method added beyond the kept records

Reapplying a run's change list onto the very start that it was made on keeps every record and gives the first output's shapes. The checks are those that the records' candidates passed. The kept state's figures are the header's, so the earlier run's stop stands, and the first round times the kept state against the same reference timing as the first run did.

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

Line ends on M4 and M6
~~~~~~~~~~~~~~~~~~~~~~

The kit's KLayout deck has a tip-to-tip rule on M4 and M6 that the LEF does not carry. It grows every shape of the layer by 0.048 um in y and merges the result. It then flags facing vertical edges of the grown shapes (the line ends) that are less than 0.040 um apart in x, measured in projection, keeps the parts that lie on drawn metal, and drops the ends that the plain in-line rule (M4.S.2, M6.S.2) already flags. M4.S.3 measures between any two grown edges and M4.S.4 only within one merged polygon, so a pair whose grown shapes belong to one polygon is flagged by both. Worked through, two line ends are flagged when they face each other less than 0.040 um apart along the track and less than 0.048 um apart across, edge to edge. On both layers that is a pair on adjacent tracks (0.024 um apart on M4, 0.032 um on M6), never two tracks apart. Two grown shapes that overlap or touch join one polygon, so added metal joins the polygon of any shape within 0.096 um across that it runs beside.

.. list-table::
   :header-rows: 1

   * - figure
     - M4
     - M6
   * - growth across, each side (um)
     - 0.048
     - 0.048
   * - line ends flagged, along (um)
     - under 0.040
     - under 0.040
   * - line ends flagged, across, edge to edge (um)
     - under 0.048
     - under 0.048
   * - grown shapes join, across, edge to edge (um)
     - up to 0.096
     - up to 0.096
   * - tracks over which a minimum-width strap joins a minimum-width wire
     - 2
     - 2

The two M4.S.4 markers that the full router's release output added lie at such a pair, the right end of a signal wire at x 28.570 um and the left end of another at x 28.609 um, two and three tracks above an added strap that ran from x 28.255 to 39.197 um in the output of commit 9f802c0 (run record "Whole-die DRC of the full router"). The strap's own ends were not involved. The pair is 0.039 um apart, so by the rule's geometry it is already an M4.S.3 pair of the start, whose count did not change. The strap's grown shape reached the first wire's 0.072 um away and, with the wiring around it, joined the two ends into one polygon, so M4.S.4 flagged them as well. The same joining can happen anywhere along the two wires, and grown metal that covers part of a grown end changes where a marker lies.

The tool therefore finds every flagged pair of the start on M4 and M6, over all drawn metal (wires, vias and pins of every net). A box end that another box holds across and runs past is not a line end. For every pair, added metal of any net is kept off two places:

- the span between the two ends along, within 0.096 um across of either end, touching included,
- where the two ends lie in different polygons, every shape of the polygon with fewer shapes, within 0.096 um across and touching along, so that no added metal can join the two.

Both are blocked like a macro halo, for straps and landing pads. A tie's via metal lies inside the strap or inside the stock wire that it ties to, so it changes no grown shape. The tool's own strap ends and pads make no new pair, since the corner rule above already keeps a strap end 0.040 um along from a line end within 0.048 um across. M5.S.3, M5.S.4, M7.S.3 and M7.S.4 grow the shapes in y as well, which on these vertical layers lengthens each line, so a grown end never lies on drawn metal and nothing is flagged. On M5 and M7 the corner rule is kept alone. M3 has no tip-to-tip rule. Its spacing rules go by edge length, with a 0.020 um corner spacing.

The unit test ``tests/unit/test_line_ends.py`` runs the deck on the case of ``tests/cases/line_end``: the pair with a strap placed the old way, and every candidate of the case under the old checks and under these. The deck flags the old strap (M4.S.4 and M6.S.4) and 8 of the 109 old M4 candidates, and no candidate of the 81 on M4 and 40 on M6 that the tool now offers. The routed gcd block holds no flagged pair on M4 or M6, so there the rule changes nothing.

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

The level above reaches each feed pin through M7 landings and V6 cuts directly over the pin. Both layers are therefore reserved over the whole box of every feed pin, from floorplan onward. The test blocks' flow places routing obstructions on M7 and V6 over each pin as soon as the pins are made, so the stock router keeps signal nets clear of them. The owner's baseline script and the tool treat the same boxes as blocked for every shape that they add, supply straps included. Every judged database is checked against its start by ``tests/e2e/feed_landings.py``, in ``openroad -python``. It finds each supply net's block pins on their highest layer, and it fails with exit code 1, listing the shapes, when any shape that the start lacks or any signal wire lies on the cut or routing layer above them (V6 and M7 over M6 pins) within a pin's box. It exits with code 2 when it cannot run, for example when the two databases' feed pins differ.

Feed
----

Each block is fed from a flip-chip bump array over it. Every bump site becomes block pins on the M6 straps of its own net inside the bump's footprint. The judge feeds each net over its block pins on their highest layer, and the tool reads the same pins from the snapshot, so both see the same feed. Note that the stock script makes every M6 strap a block pin along its whole length, which would feed the grid everywhere and hide the drop. The test blocks' flow keeps the grid's metal as built and replaces those pins with the pins inside the footprints.

The sites of each net form a square array of one per-net pitch, and the other net's array is offset from it by half a pitch in both directions, so that neighbouring bumps lie the per-net pitch divided by the square root of two apart. That spacing is taken from the range of fine-pitch flip-chip attach that dies of this class of process use, from about 25 um for micro-bumps to about 150 um for copper pillars. This range is an assumption, since no document of the project gives the package. The array is aligned so that each net has at least two by two sites on each block, with every footprint wholly on the core. Since the other net's columns lie half a pitch off, both nets keep two columns of footprints on a block of width W only while 1.5 times the per-net pitch plus the footprint b fits in W. That is a pitch of at most (W - b) / 1.5, for example about 67 um on a block of 117 um with a 16 um footprint. The start's drop grows about as the square of the pitch, and the pitch is chosen so that the stock start shows cells beyond the block budget, as the blocks that owners bring do. A 16 um footprint holds two or three M6 straps of one net at the stock 5.4 um pitch.

Both full-size blocks use the same array, with a per-net pitch of 50 um and 16 um footprints centred on the core (run record "Router feed trial"), which gives each net four sites of three M6 pins on the full router. The CI block, 52 um across, has its own per-net pitch of 20 um with 6 um footprints, which gives each net four sites of one or two pins. It stands for no package. On a block this small the pitch cannot produce cells over the budget. With two by two sites the farthest cell lies half the width less a quarter of the pitch from its net's nearest column, about 21 um at most on the CI block, and its worst cell stays between 19.9 and 23.4 mV in func-upper, against a block budget of 33.9 mV, at every pitch and footprint that keeps four sites a net (run record "Feed trial on the reduced router"). The CI block therefore does not exercise the bar on cells over the budget.

Memory currents
---------------

The kit's memory models carry placeholder power tables, so the tool and the judge both read a run-time copy of their Liberty with those tables zeroed, and memory current is an input. Each master has two cases. The zero case draws nothing. The upper case is a bound derived from the master's pins and clock, by the static method of Full-Chip Verification Methods for DSM Power Distribution Systems, Section 3.1, with every pin switching in every cycle:

.. math::

   I_\mathrm{upper} = \Big(\sum_\mathrm{pins} C_\mathrm{pin}\Big)\, V_\mathrm{nom}\, f_\mathrm{max} + I_\mathrm{internal}

Here C_pin is each input pin's Liberty capacitance and each output's extracted load, every pin is taken as rising once per access with an access in every cycle, V_nom is 0.70 V, f_max is the fastest clock that any instance of the master runs on in any mode, and I_internal is a stated estimate of the array's own current per access at that rate. The bound leaves out leakage, which the zeroed copy drops with the rest of the placeholder tables, short-circuit current, and the peak within a cycle, which static analysis averages away. The judge's upper variants take ``power.macro_mw`` for each master as ``upper_ma`` times 0.70 V.

The figures for each master of the router, with their arithmetic and the internal estimate, are in the run record "Router memory currents".

Targets
-------

The bars are judged by ``signoff`` in a fresh process, never inside the tool, on the start, on the owner's baseline and on the tool's output, each with the same configuration. The start is the stock flow's routed block with the flow's own repair steps on, and the no-edit rerun is that start judged again. Drops are judged in four variants of the configuration, one for each scenario. Each variant sets ``power.mode`` to its mode, and the two upper variants also set ``power.macro_mw`` for every memory master.

.. list-table::
   :header-rows: 1
   :widths: 25 50 25

   * - bar
     - figure and resolution
     - judged by
   * - worst drop of each net, VDD and VSS, in each mode and memory case
     - at most 0.75 times the start's figure on the same net and variant, and at least 0.1 mV below the baseline's, read from the variant's voltage files at 0.1 mV
     - ``ir``, four variants
   * - standard cells over the block budget
     - none in any variant apart from listed unfixable cells, each with its judged proof, where an instance's drop is its VDD drop plus its VSS rise in the same variant
     - ``ir`` voltage files, four variants
   * - setup and hold, every mode and corner
     - for each check, no endpoint with negative slack that was not negative on the rerun, WNS (the worst slack, taken as zero when positive) and TNS no worse than the rerun's as the judge prints them, and no more failing endpoints than the rerun. A positive worst slack may fall by at most 1 ps
     - ``timing``
   * - placement and netlist unchanged
     - ``frozen`` against the start database with ``keep`` set to ``netlist``, ``placement``, ``base_layers``, ``clock_tree``, ``ports``, ``pins`` and ``outline``, and no cell added, removed or moved
     - ``frozen``
   * - no open, floating or illegal added shape
     - each supply net in one piece and fed, no router marker, open or short, no deck rule broken beyond those that stock blocks break and no more markers than the start, no open or short in the extracted layout
     - ``grid``, ``routing``, ``drc``, ``lvs``
   * - replay
     - the change list replayed onto a fresh copy of the input gives the same shapes, shape by shape, and the same judged figures
     - the replay test, then every check above on the replayed database

The resolution of 0.1 mV is the last digit of the judge's drop report, which gives three significant figures, at drops from 10 to 99 mV.

The timing bar follows the requirement that setup and hold be no worse than a rerun with no edits. An endpoint that newly fails is a new violation whatever its size, so a hold endpoint that crosses zero by a tenth of a picosecond fails the bar, even where another endpoint recovers and the count stays the same. The judge prints each check's worst slack to five significant figures and its total negative slack to four, and those printed figures are compared as they stand. A worst slack that stays positive may still fall by 1 ps, as the bar allowed before, so that the rule is only tightened.

The judge's report gives, for each check in each mode and corner, the worst slack with its path and the count and sum of the failing endpoints, but it does not list them. The bars script therefore reads the failing endpoints from the judge's own timer output in the same run folder (``timing/MODE/CORNER/sta.tsv``, with ``min_period.rpt`` and ``max_skew.rpt`` for those checks), which is what the judge counted. Their count and sum must agree with the report's figures at its printed resolution, or the script stops with an error. Each timing row of its table names the rule that decided it. The tool's re-timing applies the same rule to its own timer's endpoints, for setup, hold, recovery, removal and clock gating at registers and ports. It does not time pulse width, least period or clock skew, which only the judge checks.

A block may list at most five unfixable cells, and at most 0.01% of its standard cells, whichever is fewer. That is four on the router at about 45,000 cells and two on the scratchpad at about 25,000. A cell is unfixable only where no legal metal reaches its current path, as in a channel boxed in by macro halos, and a block has few such places. Every listed cell also carries a judged proof that is read one by one, so the count is kept small, and the share of cells ties it to the block's size.

The owner's baseline is a plain Tcl script of the kind an owner writes, with no ranking. It takes the region of cells over the block budget (or, if there are none, a window around the worst cell), grows it to whole grid pitches, and adds M5 and M6 straps on every free track there at the grid's own pitch, with legal vias and with the reserved landings kept clear. It runs on the same start and is judged in the same four variants.

Before the tool is tuned on a block, we record in ``runs/`` the block's sources and flow settings, the feed, the memory currents, the start's judged figures, the model margin, the level-above share and the baseline's judged figures. The targets are then fixed and never eased.

Budgets
-------

Supply
~~~~~~

.. list-table::
   :header-rows: 1

   * - figure
     - value
     - source
   * - nominal supply
     - 0.70 V
     - typical Liberty
   * - supply budget per instance, VDD drop plus VSS rise, bump to cell
     - 35.0 mV
     - 5% of the nominal supply
   * - level-above share
     - worked for each block from its own feed and power, 1.8 mV on the full router
     - derived below, an assumption of the package
   * - block budget per instance
     - 33.2 mV on the full router
     - 35.0 mV less the share
   * - model margin
     - measured on each start, at least 1 mV
     - derived below
   * - internal target per instance
     - block budget less the model margin
     - 

The level above is the bump and its stack down to the block's M6 pins. A block is analysed under a stated assumption about its supply where it joins the level above (Full-Chip Verification Methods for DSM Power Distribution Systems, Section 2), and the share is that assumption. It is worked out for one site of one net with these assumptions:

- a flip-chip bump of 30 mΩ,
- under the bump, a pad on four 1.6 um M9 straps, and one 1.6 um M8 strap over each of the site's M6 pins,
- each M8 strap dropping to its pin through seven M7 landings 2.16 um apart, each 0.544 by 0.288 um,
- cut arrays at the generate rules' pitch of 0.078 um for V6, V7 and V9, and 0.114 um for V8, which the deck needs,
- the judge's resistances: 0.401 ohm/sq on M7, M8 and M9, 8.2 ohm a cut on V6 and V7, and 6.3 ohm a cut on V8 and V9.

For a site of two pins the stack adds up as follows.

.. list-table::
   :header-rows: 1

   * - part
     - count
     - resistance (mΩ)
   * - bump
     - one
     - 30.0
   * - V9, pad to M9
     - 4,305 cuts on each of four M9 straps
     - 0.4
   * - V8, M9 to M8
     - 196 cuts at each of eight crossings
     - 4.0
   * - M8 to the landings, V7 and V6
     - seven landings on each of two pins, each with 28 V7 and 28 V6 cuts (0.586 ohm), fed along M8 from the nearest M9 crossing (0.01 to 0.45 ohm)
     - 56.6
   * - stack
     - 
     - 91.0

The V8 crossings and the landings are in parallel for each pin, so a site of p pins has a stack of 30.4 + 121.2 / p mΩ, which is 70.8 mΩ for three pins. The whole block's current enters through the sites of each net, so one site carries the block's current in its worst variant divided by that net's sites. A cell sees both its VDD and its VSS site, so the share per instance is twice the drop of one site's stack, rounded up to 0.1 mV. It is worked for each block at its freeze and entered as ``level_above_mv``, which every run file must give.

On the full router each net has four sites of three pins (run record "Router feed trial"). Its worst variant is func-upper, with a judged power of 34.75 mW (24.39 mW of logic and 10.36 mW of memories, run record "Router start at full size"), or 49.6 mA at 0.70 V. One site then carries 12.4 mA, which drops 12.4 mA x 70.8 mΩ = 0.88 mV, so the share is 1.76 mV, taken as 1.8 mV, and the block budget is 33.2 mV. The reduced router's share is worked the same way from its own feed and power in its start record.

Before the freeze, the share was worked at an assumed 1.6 W/mm² and a 50 um pitch, which gave 1.1 mV and a block budget of 33.9 mV. That figure ignored that four sites feed the whole 131 um core, and the early counts of cells over budget in the run records were made against it.

Model margin
~~~~~~~~~~~~

The margin covers the difference between the tool's model and the judge, measured on each start in Analyse. The current error is, for each mode, the sum over standard cells of the difference between the tool's current and the current in the judge's per-instance power report, divided by the sum of the judge's currents. The voltage error is, for each variant and net, the largest difference between the tool's and the judge's voltage at any standard cell, divided by the judge's worst drop on that net. The margin is the larger of the two errors times the block budget, and at least 1 mV. For example, errors of 2% and 4% give 0.04 x 33.2 mV = 1.3 mV, and an internal target of 31.9 mV.

Slack guard and benefit floor
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A wide strap 0.072 um from a signal wire adds about 0.050 fF per um of parallel run (the kit's extraction rules, M4 over M1 at that spacing). A BUFx2 at the slow corner slows by 3.2 ps per fF, so with the 5% derate the strap costs about 0.17 ps per um of run beside a net driven that weakly. The guard of 10 ps therefore allows about 60 um of new strap beside one net, which is more than a hot spot spans, and re-timing catches whatever goes beyond. The guard counts from the input's worst slack in that mode and corner when that slack is positive, and from zero otherwise, so that an added strap cannot make a new worst path.

The benefit floor is 0.05 mV, half the last digit of the judge's drop report, so a batch that gains less cannot move a judged figure. The same floor applies to the total excess, summed in millivolts over cells and scenarios.

Run time
~~~~~~~~

The aim is under an hour per block. The run file caps a run at three rounds, each round's selection at 40 batches and 500 reviewed candidates, and stops a run that passes 120 minutes. The router call sets the size of a round. A plain ECO ``detailed_route`` costs about 2 minutes per 10,000 cells however small the change (Tool traps between a stock flow and sign-off, section "ECOs", measured on another kit and taken here as it stands), which is 9 minutes at 45,000 cells. Three such rounds come to 68 minutes with the other steps below. A DRT-1231 stop loses about 10 minutes and the rerun takes 15 (section "asap7, at 20,000 cells and more"), which adds another 16. The tool therefore routes only the ripped nets, in a scratch session in which every other net is held as special wiring. That way 20 changed gates of a 17,000-cell block routed in 22 s (section "ECOs"), about 1 minute when scaled to 45,000 cells. A session over a whole die still costs minutes, since the router loads every tile in its first passes, so each ripped net gets a session of its own shrunk to its window. On the reduced router such a session took 6 s for a short net and 84 s for a net that spans a third of the die, and 20 nets took 5 to 39 s a session and 64 to 96 s in all, six at a time (run record "Reroutes on the reduced router"). We budget 4 minutes for the call at the 40 nets that ``ripped_nets`` allows, retries included. On the full router a round of 40 nets ran past 31 minutes, at 2 to 10 minutes a session (run record "Cells over the budget on the full router: three attempts", which also gives each step's measured share). Each session then read the whole die's DEF of 51 MB. On twelve nets of the full router's start, reading it and holding and cropping the die took 7 to 29 s a session, against 0.4 to 2.1 s from a window DEF (run record "Reroute sessions from window DEFs"). The rest is detailed routing, which works over the whole window in each pass, so a long net's session takes minutes. A turn of fewer nets than cores therefore shares the cores among its sessions. The 27 nets that six of the tool's candidates rip in the full router's worst corner took 805 s on four cores, about 120 core-seconds a net, so the call's 4 minutes on six cores hold about 11 such nets, and 40 would take about 13 minutes. The full router's run file therefore rips at most 10 nets a round, and the default of 40 suits the reduced router, whose nets are shorter. Two steps of the call run beside others. The DEF index, which keeps a box for every wire segment of every net, took 7 to 9 s on the full router's round database of commit 2b3b44f, against 2.5 s without those boxes, while the plan session reads the database. The snapshot for the whole-die check took 30 s and 0.9 GB on one core while the sessions route.

.. list-table::
   :header-rows: 1

   * - step
     - when
     - minutes
   * - input checks and snapshot
     - once
     - 2
   * - network build and first solves of all scenarios
     - once
     - 2
   * - reference extraction of the input
     - once
     - 2
   * - reference timing (four runs) and power (two runs), side by side
     - once
     - 3
   * - selection, with a solve after every batch
     - each round
     - 3
   * - database and DEF written
     - each round
     - 1
   * - router call over the ripped nets, a session for each net, six side by side, retries included
     - each round
     - 4
   * - splice (the change list applied again)
     - each round
     - 1
   * - extraction
     - each round
     - 2
   * - timing (four runs) and power (two runs), side by side
     - each round
     - 3
   * - proofs of the accepted state, for the trial
     - once
     - 1
   * - trial: database, DEF, extraction, timing and power
     - each trial round, two at most
     - 6
   * - proof states written, their router calls over at most 10 ripped nets in all
     - once
     - 5
   * - final database, DEF, change list and report
     - once
     - 2

The setup takes 9 minutes, a round 14, and three rounds with the final write come to 53 minutes, inside the hour. The trial and the proof states add 18 minutes by the table, which brings the caps to 71 minutes, over the hour. The table's shares are high against what the full router measured. There one round's database, extraction, timing and power took 163 s, the proofs 75 s and the selection 7 minutes, so two trial rounds come to about 7 minutes and the whole run to about 35 minutes with one round (run record "The full router with work-counted caps and window reroute sessions"). The full router has not been run with the trial. The safety stop lies at twice the aim, since a full run on four shared cores took 72 minutes, 19 of them in the final proofs (run record "Proofs on the full router"), and a run that reaches the stop writes no edits. A run uses at most six cores, for the six child runs side by side. These shares are estimates, to be checked against the run time of the first full run.

CI
~~

Each landing's CI aims at about 20 minutes. The aim below was set before the first CI run. The measured column is a clean clone's run of ``.ci/run`` on 5 cores of a loaded machine (run record "CI time of the reduced router").

.. list-table::
   :header-rows: 1

   * - step
     - aim (minutes)
     - measured (minutes)
   * - routed gcd block for the unit tests, through the stock flow
     - 
     - 5.5
   * - unit tests
     - 1
     - 2.8
   * - CI block through the stock flow, scaled from about 40 minutes for 21,000 to 35,000 cells
     - 6
     - 41.6, of which 26.9 in detailed routing
   * - the CI block's memory views and workloads
     - 
     - 1.4
   * - the tool on the CI block, scaled from the full run by cell count
     - 6
     - 4.0
   * - replay, and judging the output
     - 4
     - 1.1
   * - planted faults, the constraint fault re-running only re-timing and the checks
     - 3
     - 1.6
   * - all
     - 20
     - 58.1

The CI block has about 8,000 nets, and its detailed routing costs about 7 processor minutes per thousand nets, as the full block's does. That alone is 56 processor minutes. With the flow's other stages, about 8 minutes however many cores there are, and the rest of CI, about 13, the aim is missed even on an idle 15-core machine, by an estimated 5 to 10 minutes.

Open items
----------

- The model margin is measured on the full router start (run record "Model against the judge on the full router start": 1.0 mV). It is measured again on each new start.
- The run-time shares are estimates until the first full run gives its figures. The CI aim is missed (README known issues).
