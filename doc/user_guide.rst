pdnaugment user guide
=====================

``pdnaugment`` adds power-grid metal to your routed and extracted ASAP7 block. It fills free tracks of M3 to M7 with VDD and VSS straps and the vias that tie them to the grid you already have, so that the worst static drop falls in every mode and memory-current case. Placement and the netlist stay as they are, and any strap that slows a path in re-timing is taken out again. You get a new database, a change list that replays onto a fresh copy of your input, and a report that gives every hot spot left over its reason.

The tool reads your database once, builds the resistor network of each supply net the way signoff's grid solver builds it, and ranks candidate straps by their effect on every scenario at once. A scenario is one mode with one memory case, so a block with two modes has four (``func-zero``, ``func-upper``, ``aux-zero``, ``aux-upper``). The tool never judges itself. You judge its output with ``signoff``, as for any block. This guide is for release 1.0, which ``bin/pdnaugment --version`` reports.

What you need
-------------

Every input is named in the run file, with paths relative to the run file's folder. ``$FLOW_HOME`` and other environment variables are expanded.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - input
     - what it is and how to make it
   * - routed database
     - The stock flow's ``6_final.odb``, routed and filled, with the stock grid and your feed pins. Both the tool and signoff feed each supply net from its block pins on their highest layer, so those pins must stand where the level above feeds the block. The stock grid script makes every M6 strap a pin along its whole length, which feeds the grid everywhere and hides the drop, so the router's flow replaces those pins with pins inside each bump's footprint at floorplan (``tests/cases/router/flow/feed.tcl``), with routing obstructions on M7 and V6 over them. The database is read, never written. The change list records a hash of each LEF that the database was read with, found as ``NAME.lef`` (the technology's and each library's name) in the platform's ``lef`` folder or beside the database. A macro whose LEF lives elsewhere needs a copy of its LEF beside the database.
   * - SPEF
     - The extraction of that same database, such as the flow's ``6_final.spef``. It may name no net or pin that the database lacks, and every routed signal net needs its parasitics.
   * - Liberty, three corners
     - ``liberty_typical`` gives power. ``liberty_slow`` and ``liberty_fast`` (and the typical list, if you time at it) give timing. Each list takes glob patterns and must hold every cell of the netlist, macros included, at that corner. For power the tool reads a copy of each macro's Liberty with its power tables zeroed, since the kit's memories carry placeholders.
   * - SDC of each mode
     - The constraints that the flow and signoff use for the mode, with its case analysis on the clock mux, port drivers and loads, and a timing derate on the whole design of at least ``derate_pct`` (``set_timing_derate -early 0.95`` and ``-late 1.05`` for 5%). The tool takes only the ports' drivers and loads from it for power, as signoff does.
   * - workload VCD of each mode
     - A dump of the mode's workload, simulated on the final netlist (``6_final.v``) rather than the RTL, because the tool reads activity pin by pin. ``scope`` is the slash-separated path of your design's instance in the dump (``router_tb/dut``). At least 95% of the netlist's pins must get activity from it. On the router, ``make router-ci-vcd`` runs the bench in Verilator on the final netlist with cell models made from Liberty (``tests/cases/router/flow/vcd.py``).
   * - memory-current file
     - A CSV file with the header ``master,zero_ma,upper_ma`` and one row for each macro master of the block, giving the static current of one instance in mA. The zero case is normally 0. The upper case is a bound derived below.
   * - level-above share
     - The drop of the bump and its stack down to your M6 feed pins, in mV, entered as ``level_above_mv``. The block budget is 35 mV less this share. It is worked below.

The memory upper bound
~~~~~~~~~~~~~~~~~~~~~~

The kit's memories have no power data, so you bound their current by the static method of Full-Chip Verification Methods for DSM Power Distribution Systems, Section 3.1, with every pin switching in every cycle:

.. math::

   I_\mathrm{upper} = \Big(\sum_\mathrm{pins} C_\mathrm{pin}\Big)\, V_\mathrm{nom}\, f_\mathrm{max} + I_\mathrm{internal}

C_pin is each input pin's Liberty capacitance and each output's extracted load, f_max is the fastest clock that any instance of the master runs on in any mode, and I_internal is your estimate of the array's own current per access at that rate. Record the arithmetic before you look at the first drop figures. For the router's ``fakeram7_256x34`` the pins give 245 fF and 533.9 fF, the array an estimated 782.7 fF, and 1561.6 fF x 0.70 V x 1.176 GHz = 1.286 mA (run record "Router memory currents"). ``tests/cases/router/flow/memory.py --out FILE --spef SPEF --netlist NETLIST --period-ps P MASTER ...`` writes the file this way for fakeram masters. signoff's upper variants take ``power.macro_mw`` as ``upper_ma`` times 0.70 V.

The level-above share
~~~~~~~~~~~~~~~~~~~~~

The share is worked from your block's own feed and power, for one site of one net. Take the block's power in its worst variant from the judged start (the sum of ``total_w`` in ``power/instances.tsv`` of signoff's ``ir`` run, plus each memory's ``macro_mw`` in an upper variant), divide it by 0.70 V and by the number of sites of one net, and multiply by the resistance of one site's stack from the bump to the M6 pins. A cell sees both its VDD and its VSS site, so the share is twice that drop, rounded up to 0.1 mV. A 16 um site with p pins has a stack of 30.4 + 121.2 / p mΩ (the specification's "Budgets" section lists its parts), and a 6 um site over one pin about 262 mΩ.

.. list-table::
   :header-rows: 1

   * - block
     - worst variant
     - current
     - sites a net
     - current a site
     - stack
     - share
   * - full router
     - func-upper, 34.75 mW
     - 49.6 mA
     - 4, of three pins
     - 12.4 mA
     - 70.8 mΩ
     - 2 x 0.88 mV, taken as 1.8 mV
   * - reduced router
     - func-upper, 5.46 mW
     - 7.80 mA
     - 4, of one pin
     - 1.95 mA
     - 262 mΩ
     - 2 x 0.51 mV, taken as 1.1 mV

There is no default, because no single figure fits every block's feed.

The run file
------------

The run file is TOML. An unknown section or key is an error. ``tests/cases/router/ci.run.toml`` and ``full.run.toml`` are complete examples.

.. list-table::
   :header-rows: 1
   :widths: 28 18 54

   * - key
     - default
     - meaning
   * - ``[design] odb``
     - required
     - the routed input database
   * - ``[design] spef``
     - required
     - the extraction of the input
   * - ``[design] liberty_typical``
     - required
     - list of glob patterns of the typical Liberty files, macros included
   * - ``[design] liberty_slow``, ``liberty_fast``
     - none
     - the same at the slow and fast corners, needed for every corner in ``[timing] corners``
   * - ``[[mode]] name``
     - required
     - the mode's name, used in the scenario names, in one ``[[mode]]`` table for each mode
   * - ``[[mode]] sdc``
     - required
     - the mode's SDC
   * - ``[[mode]] activity``
     - required
     - the mode's VCD on the final netlist
   * - ``[[mode]] scope``
     - required
     - the design's instance in the VCD
   * - ``[memory] currents``
     - required
     - the memory-current file
   * - ``[supply] power``, ``ground``
     - ``VDD``, ``VSS``
     - the block's power and ground nets
   * - ``[supply] nominal_v``
     - 0.70
     - nominal supply in volts
   * - ``[supply] budget_mv``
     - 35.0
     - supply budget per instance, VDD drop plus VSS rise, from bump to cell
   * - ``[supply] level_above_mv``
     - required
     - the level-above share, taken off ``budget_mv`` to give the block budget
   * - ``[supply] margin_mv``
     - 1.0
     - model margin of at least 1 mV, by which the tool works below the block budget
   * - ``[layers] allowed``
     - M3 to M7
     - layers that may get added metal, from M3 to M7 only
   * - ``[layers] keep_clear_over_pins``
     - true
     - keep M7 and V6 free over every feed pin, for the level above's landings
   * - ``[protect] nets``
     - empty
     - nets to keep clear of, beside the clock networks and dont-touch nets, which are always protected
   * - ``[protect] guard_um``
     - 0.1
     - growth of every protected wire, inside which nothing is added
   * - ``[timing] corners``
     - slow, fast
     - corners of the re-timing, from ``slow``, ``typical`` and ``fast`` only; another name is refused with an input error
   * - ``[timing] derate_pct``
     - 5.0
     - the least derate that each SDC must set on the whole design
   * - ``[timing] guard_ns``
     - 0.010
     - no strap beside a net with less slack than this
   * - ``[timing] trial``
     - true
     - once a state is accepted, try the metal that the slack guard and the coupling budgets refused for the timing trade-offs, and keep it if re-timing holds
   * - ``[limits] rounds``
     - 3
     - rounds of selection and re-timing
   * - ``[limits] batches``
     - 40
     - batches that one round's selection solves at most, large ones and single candidates included
   * - ``[limits] reviewed``
     - 500
     - candidates that one round's selection solves alone for review at most
   * - ``[limits] minutes``
     - 120
     - safety stop, counted from the start of the run: a run that reaches it writes your input with no edits, says so and exits with code 3
   * - ``[limits] benefit_floor_mv``
     - 0.05
     - selection stops when no batch gains more than this on any worst drop or on the total excess
   * - ``[limits] candidates``
     - 20000
     - about how many candidates are generated, with tracks thinned evenly per layer to stay near it
   * - ``[limits] ripped_nets``
     - 40
     - most signal nets that one round may newly rip for reroutes, where 0 leaves out every candidate that needs a reroute
   * - ``[limits] trial_rounds``
     - 2
     - re-timings of the trial state at most, each after reverting the trial metal beside the worse paths
   * - ``[limits] proof_ripped_nets``
     - 10
     - most signal nets that the reroutes of the written proof states may rip together, in the order they are written, where 0 writes every proof state without its ripping candidates
   * - ``[output] folder``
     - required
     - the run folder, which must not be the input's own folder when that holds ``augmented.odb``

Set ``margin_mv`` from your own start once it has been judged. ``bin/pdnaugment analyse RUNFILE --judge func-upper=build/signoff/start-func-upper ...`` compares the tool's currents and voltages with signoff's output folders of the same database, one scenario each, and writes the margin into ``figures.json`` as ``margin_mv``. On the full router it was 1.0 mV. Like ``run``, ``analyse`` writes ``figures.json``, the hot-spot files and ``work/`` into the run file's output folder, over those of an earlier run, so give it a copy of the run file with a folder of its own.

A run on the reduced router
---------------------------

The reduced router (``router_tile_ci``, about 6,400 cells and two memories) is the quickest block to try. The driver runs on Python 3.11 or later. NumPy and SciPy must be installed for ``python3`` and for OpenROAD's ``/usr/bin/python3``, as ``.ci/run`` does. Make the block's routed start and its workloads first. The stock flow takes about 40 minutes on four cores.

.. code-block:: sh

   make router-ci-start router-ci-vcd
   bin/pdnaugment run tests/cases/router/ci.run.toml

If the routed block was built in another checkout, ``build/router_ci`` can instead be a folder of your own that holds links to that checkout's ``results``, ``memory``, ``func.vcd`` and ``aux.vcd``. It must not be a link to the other folder itself, because the run writes ``augment/`` into it. Do not run ``make router-ci-start``, ``router-ci-vcd`` or the ``ci-e2e`` targets on such a folder, since they build the start again through the links. Run every command from the repository's root. The run prints its log as it goes, and keeps it in ``run.log``:

.. code-block:: text

   [    4.5 s] snapshot of 6_final.odb in 4 s
   [   16.6 s] input checks passed
   [   85.0 s] reference extraction, timing and power of the input in 56 s
   [   94.2 s] input: {"func-zero": {"worst_VDD_mv": 13.275, "worst_VSS_mv": 7.524, "worst_instance_mv": 18.626, ...
   [  107.1 s] 2107 candidates need a reroute of 1713 signal nets
   [  119.5 s] 7199 candidates, 161624 conflicting pairs
   [  146.1 s] round 1: added 136 (bulk batch of 136), worst 13.499 mV, excess 0.000 mV, floor gain 7.863 mV
   ...
   [  164.0 s] selection stopped (floor) after 5 rounds with 156 candidates
   [  238.2 s] reroute of _02995_ failed: Short on M2 at [35545, 14922, 35627, 14940]
   [  238.2 s] reroutes: 2 nets of 1 candidates, 0 routed, 1 failed, 1 candidates dropped, 2 router sessions (0 retried) in 72 s
   [  302.3 s] round 1: 155 candidates, 0 worse endpoints
   [  302.4 s] 0 proofs, 0 proof states written for the judge, in 0 s
   [  302.4 s] 155 straps, 4442 vias and 0 rerouted nets, 0 hot spots left, 302 s

Nothing is written into the output folder until the input checks and the reference timing have passed, which took under a minute and a half here. The log's "round" lines within the selection are its batches, and each "round N: ... worse endpoints" line is one re-timing round. From commit e66d4f6 on, a "widened" line ends the batches, where each chosen strap is swapped for the widest free candidate on its track that keeps every coupling budget. In this run, made by the tool of commit 4668898 on four cores of a loaded machine, the selection chose one candidate that needed a reroute. Its net failed with a short, so the candidate was dropped and its net kept its wiring. One re-timing round then kept its timing with no endpoint worse, and the worst cell of func-upper fell from 21.0 to 12.5 mV in the tool's model. This block has no cell over its 33.9 mV budget, so its report lists no hot spot and no proof.

.. list-table::
   :header-rows: 1

   * - file in the run folder
     - content
   * - ``augmented.odb``, ``augmented.def``
     - your input with the added straps and vias and the rerouted nets
   * - ``changes.jsonl``
     - the change list, for replay
   * - ``hotspots.rpt``, ``hotspots.csv``
     - the hot spots left, with their reasons, and the proof of each group still over the budget
   * - ``proofs.json``, ``proofs/``
     - the unfixable proofs, and the proof states written for signoff
   * - ``figures.json``
     - drops and counts of the input, of each round and of the output
   * - ``run.log``
     - the log above
   * - ``work/``
     - the snapshot, each round's database, and the child sessions' scripts and logs

To see a report with hot spots on this small block, copy the run file beside the original, so that its relative paths still hold, lower ``budget_mv`` to 9.1 mV (a block budget of 8.0 mV), and give it an ``[output] folder`` of its own:

.. code-block:: sh

   sed -e 's/^budget_mv = 35.0/budget_mv = 9.1/' -e 's#router_ci/augment#router_ci/low_budget#' \
       tests/cases/router/ci.run.toml > tests/cases/router/low_budget.run.toml
   bin/pdnaugment run tests/cases/router/low_budget.run.toml

The run record "Proof states on the reduced router" follows such a run through to its judged proof state.

Reading the results
-------------------

``figures.json`` holds, under ``input``, each ``rounds`` entry and ``output``, one entry for each scenario with ``worst_VDD_mv``, ``worst_VSS_mv``, ``worst_instance_mv`` (VDD drop plus VSS rise) and ``cells_over_budget``. A round also gives its candidates, why its selection stopped (``floor`` when no batch passed the benefit floor, ``exhausted`` when no candidate was left to take, ``batches`` or ``reviewed`` at the selection's caps on work, and ``reverted`` for the last timing of reverts with no new selection), its ``worse_endpoints`` and ``worse_figures`` against the input's timing, and its ``reroutes`` (nets ripped and routed, router sessions and seconds, failed nets, dropped candidates). At the top level stand ``shapes``, ``vias``, ``rerouted_nets``, ``seconds``, ``trial`` (see Trial of refused metal) and ``stopped``, which is null unless the run reached its safety stop. Each figure is the tool's own model, built as signoff's solver builds it. The output's figures are those of the last round whose timing held, or of the kept trial state.

A hot spot is a group of standard cells over the block budget in some scenario, where cells within one stock grid pitch (5.4 um) of each other form one group. ``hotspots.rpt`` lists them worst first, then the proof of every group still over the budget:

.. code-block:: text

   H1: 568 cells around clkbuf_0_clk_aux_regs at (48.01, 52.52) um. The worst drop is 10.9 mV in func-upper
   (VDD 7.3 mV, VSS 3.6 mV).
       Reason: rail, since the drop lies in the M1 and M2 rails between stacks. Evidence: upper mesh 3.2 of 10.9 mV
       (30%); beside a macro halo; proof 1: 10.6 mV with 82 path candidates, 10.9 mV without those refused for
       slack, unfixable.

   H2: 517 cells around clkbuf_4_3_0_clk_host at (21.06, 4.18) um. The worst drop is 10.3 mV in func-upper
   (VDD 3.1 mV, VSS 7.2 mV).
       Reason: landing, since via stacks could not land, and no reroute was allowed or it succeeded. Evidence: upper
       mesh 9.3 of 10.3 mV (90%); refused nearby: landing 1; beside a macro halo; proof 3: 9.9 mV with 81 path
       candidates, 10.3 mV without those refused for slack, unfixable.

This excerpt comes from the reduced router at a block budget of 8.0 mV, run as described above by the tool of commit 4668898 in 11 minutes. The evidence gives the share of the worst cell's drop that lies in the upper mesh (M5 and above, towards the feed pins), the candidates refused nearby and why, whether the group lies beside a macro halo, and its proof. ``hotspots.csv`` has one row for each hot spot and scenario in which it is over, with the header ``hotspot,scenario,net,instances,worst_instance,x_um,y_um,drop_mv,budget_mv,reason,evidence``. ``net`` is the net with the larger share of the worst cell's drop, and ``x_um`` and ``y_um`` are that cell's centre.

Each hot spot has one reason. The tool records refusals for slack and for failed reroutes. It tells feed from rail by where the worst cell's drop lies. ``no_track``, ``keep_out`` and ``protected`` are reasons of the format, but no run gives them yet.

.. list-table::
   :header-rows: 1
   :widths: 14 40 46

   * - reason
     - meaning
     - what you can do
   * - ``feed``
     - most of the drop lies in the upper mesh between the feed pins and the group
     - The tool adds no M8, M9 or pins. Allow M7 if it is not allowed, and take the feed to the level above, since more or closer bump sites and larger footprints are its to give.
   * - ``rail``
     - the drop lies in the M1 and M2 rails between stacks
     - Allow M3 and M4, which carry the stacks down to the rails. The rails themselves are the floorplan's grid.
   * - ``timing``
     - the metal that would help was refused for slack, or reverted after re-timing
     - Read the proof, which names the guarded nets, their slack and coupling budgets, and the re-timing figures behind a revert. The run has already tried the refused metal that needs no reroute (see Trial of refused metal), so what is left was reverted by re-timing or rips nets. Close those paths with margin in the flow, then run again. Lowering ``guard_ns`` only moves the failure to re-timing.
   * - ``landing``
     - via stacks could not land, and no reroute was allowed or it failed
     - Set ``ripped_nets`` above 0, and read the failed nets in the round's ``reroutes`` figures and in ``work/roundN/reroute/``.
   * - ``no_track``
     - no free track of an allowed layer where the current crosses
     - Allow more layers, or leave more room in the flow (lower utilisation or congestion there).
   * - ``keep_out``
     - the group lies under a macro halo or its pin layers
     - Give the macro a grid of its own at floorplan, or move it or its halo.
   * - ``protected``
     - free tracks exist, but beside clock or dont-touch nets
     - Check that ``[protect] nets`` names only what it must.

Unfixable cells
---------------

A cell may be left over the budget only with a judged proof that no legal metal brings it under, and a block may list at most five such cells and at most 0.01% of its standard cells, whichever is fewer. When selection has ended, the tool groups the cells still over the budget as hot spots are grouped and builds a proof state for the worst twelve groups. A proof state is the output plus every candidate that the rules allow on the group's current path from the feed pins (each branch that carries at least 1% of a unit current drawn at a cell, grown by 5.4 um). Candidates refused only by the slack guard, by a coupling budget or by a revert are legal metal and are in it, and so are candidates whose stacks rip a signal net, with their reroutes.

.. list-table::
   :header-rows: 1

   * - verdict
     - in the tool's model
     - what follows
   * - ``unfixable``
     - still over the budget in the proof state
     - The proof state is written as ``proofs/proofN/augmented.odb`` and ``changes.jsonl`` for signoff to judge.
   * - ``timing``
     - under the budget only with the metal refused for slack
     - The hot spot's reason is ``timing``, and the report calls it a timing trade-off.
   * - ``fixed``, ``fixable``
     - under the budget with allowed metal
     - A fixable cell left in the output counts against the bar.
   * - ``unproved``
     - beyond the twelve worst groups
     - Its cells count against the bar.

The same run's report gives the proof of its worst group as follows:

.. code-block:: text

   Proof 1 (H1, unfixable): 568 cells, the worst clkbuf_0_clk_aux_regs at 10.9 mV in func-upper. The proof state adds
   82 candidates along their current path from the feed pins (7 free, 9 refused by the slack guard, 66 over a
   coupling budget, 1 of them ripping a signal net) and reaches 10.58 mV against the 8.00 mV budget. [...] The state
   is written as proofs/proof1/augmented.odb for signoff to judge in every variant. That database lacks 1 candidates
   of the state whose stacks need a reroute, so it is not a complete proof and cannot list a cell as unfixable.

Here one stack of the proof state ripped a net whose reroute failed with a short on M2, so the written state is incomplete (``"complete": false`` in ``proofs.json``). A timing trade-off instead names the guarded nets that the refused metal would touch, with their slack, the coupled length it would add and their budgets. The proof states of the unfixable groups are written worst first, one more than the allowed count of cells. ``proofs.json`` lists every proof with its cells, their drops in the output and in the proof state, its candidates by kind, and its database. A proof state whose reroutes could not all be built lacks those candidates, says so in its ``note``, and lists no cell. The reroutes of the written proof states rip at most ``[limits] proof_ripped_nets`` nets together, state by state in the order written and in each state's order. The nets around one hot spot are routed in turns, and the 173 nets of the full router's trade-off state ran for 45 minutes before its router call gave up. The candidates beyond the bound are left out of the database, ``cut`` in ``proofs.json`` names them and those whose reroutes failed, and ``hotspots.rpt`` says how many were left out and why. The parts of one group with different verdicts share the group's state, which is routed once and copied. A proof state is never the tool's output.

The judge decides. Each written proof state is judged by ``ir`` in all four variants, each in a fresh process with its own output folder. ``python3 -m pdnaugment.proofs names RUN_FOLDER`` prints the names of the written states, ``make e2e-proofs`` judges those of the reduced router's CI run (``make e2e-proofs E2E_OUT=build/router_ci/low_budget E2E_PROOF_RUNS=build/signoff/low_budget_proofs`` those of the run above), and ``make full`` those of the full router. Each ``ir`` run prints ``PASS`` against signoff's own limit of 5% on each net. The block budget, VDD drop plus VSS rise per cell, is read from its voltage files. Judged this way in 5 minutes on four cores, the proof state above left 426 of its 568 cells over 8.0 mV in func-upper, the worst at 10.5 mV against the model's 10.58 mV, and it still lists no cell, since it lacks one candidate. The bars script then lists a cell as unfixable only where its judged proof state also leaves it over the budget, at most the allowed count, worst first:

.. code-block:: sh

   python3 -m pdnaugment.bars --budget-mv 33.2 --variant func-upper:START:BASELINE:OUTPUT ... \
       --timing START_CHECKS OUTPUT_CHECKS --proofs RUN_FOLDER/proofs.json --proof-runs PROOF_JUDGE_FOLDER

Trial of refused metal
----------------------

The slack guard and the coupling budgets refuse metal by a model of coupling, which errs on the safe side. On the full router the refused metal of the worst corner, judged as a proof state, left no cell over the budget and cost 0.13 ps at one endpoint. So once re-timing has accepted a state, the run builds its proofs and lets re-timing decide for the timing trade-offs. It adds to the accepted state the candidates of their proof states that the slack guard or a coupling budget refused. Candidates that re-timing reverted before are left out, and so are those whose stacks rip a net and any that conflict with chosen metal. The trial state is written and timed like a round. If its timing holds, it becomes the output. If not, the trial candidates beside the worse paths are reverted as a round's are, and the rest is timed again, up to ``[limits] trial_rounds`` times. The trial never takes out metal of the accepted state, and when no trial round holds, the accepted state is the output as it was. Reverted trial candidates go into the change list's decisions, so that ``reapply`` does not offer them again. The proofs and ``hotspots.rpt`` describe the final state, so a timing trade-off left there is metal that the trial reverted, or metal that rips nets.

The reduced router at the lowered block budget of 8.0 mV (see A run on the reduced router) logged these lines, on four cores:

.. code-block:: text

   [  269.8 s] trial: 81 candidates of 3 timing trade-offs, 9 refused by the slack guard and 72 over a coupling
   budget, are tried on the accepted state
   [  315.8 s] trial round 1: 81 candidates, 0 worse endpoints; timing holds, so the trial state is kept

The trial state became the output, and in the model the cells over the budget in func-upper fell from 1,165 to 737, and the cells of timing trade-offs from 450 to one. Signoff's timing of the output meets all 48 items against the start (run record "Trial of refused metal on the reduced router"). A round that is not kept ends with "N beside the worse paths are reverted, and the rest is timed again", and a trial that is not kept ends with "... and the accepted state stands" or "no trial candidate lies beside a worse path, so the accepted state stands". ``figures.json`` gives the trial under ``trial``: its ``outcome`` (``kept``, ``not_kept``, ``none``, ``off``, ``stands`` in a reapply whose earlier stop stands, or ``stopped``), the candidates ``offered`` and ``kept``, and for each trial round its candidates, model figures, worse endpoints and the candidates ``reverted``. Each trial round costs one database write and one re-timing, 46 s here and about 3 minutes on the full router. ``[timing] trial = false`` turns the trial off.

Reroutes
--------

A chosen via stack may need a track that an ordinary signal net holds. The tool then rips that net and routes it again, each net in a scratch router session of its own, shrunk to the net's window, with every other net whose wiring runs there held as it is and the tracks beside guarded nets blocked. Each new wiring is then checked against every other net's wiring on the whole die before it is spliced in. A net that cannot be routed clean keeps its old wiring, and the candidates that ripped it are dropped. Clock, dont-touch and named nets, and nets under the slack guard, are never ripped. Each rerouted net's whole new wiring goes into the change list as a ``reroute`` record of the candidate that ripped it, and a revert after re-timing takes a reroute back with its stack. On the reduced router 2,107 of 7,199 candidates need a reroute. ``[limits] ripped_nets`` caps the nets ripped in one round, which keeps the router's share of a round small. The log's ``reroute of NET failed: ...`` and ``reroutes: ...`` lines and the round's ``reroutes`` figures say what happened, and each router session keeps its files in ``work/roundN/reroute/``, among them the ``window.def`` that it read.

Each failed net gets one line, and its reason is one of these:

.. list-table::
   :header-rows: 1

   * - reason
     - meaning
   * - ``left unrouted inside its window (X0, Y0)-(X1, Y1) um``
     - the router gave the net no wiring in its window
   * - ``checker marker RULE on LAYER at (X0, Y0)-(X1, Y1) um with NETS, N markers in all``
     - the router's checker found the first of N markers on the net's new wiring, against the nets named
   * - ``whole-die check: LAYER metal at (X0, Y0)-(X1, Y1) um overlaps NET at (X0, Y0)-(X1, Y1) um``
     - the new wiring overlaps wiring that its session did not see, or reads ``comes closer than S um to`` where it breaks the minimum spacing, or ``cut`` for a via's cut
   * - ``crash: signal N after LINE`` or ``crash: exit N with no result: LINE``
     - OpenROAD died, and LINE is the last it printed
   * - ``router error: MESSAGE``
     - the router stopped with an error, such as DRT-1231, even once retried
   * - ``restored wiring: ...``
     - a net put back on its input wiring after a revert fails the checker (``reroute check of NET failed``)

A time-out fails no net. A session that runs past 20 minutes is stopped and run once more, alone, and the log says ``reroute session over NET ran past its 1200 s; it runs once more, alone on N threads``. A second time-out stops the run at its safety stop (see Run time and cores). The second run does not count against the call's sessions. In the reroutes of a proof state, a second time-out leaves the state's candidates that rip nets out of its database instead, so the state cannot list a cell as unfixable, and ``hotspots.rpt`` says so.

Replay
------

A change list replays onto a fresh copy of the same input:

.. code-block:: sh

   bin/pdnaugment replay tests/cases/router/ci.run.toml --changes build/router_ci/augment/changes.jsonl \
       --out build/router_ci/replay
   python3 tests/e2e/same_shapes.py build/router_ci/augment/augmented.odb build/router_ci/replay/augmented.odb \
       --changes build/router_ci/augment/changes.jsonl

Replay refuses before writing anything when the input database, a LEF or the run file differs from the ones whose hashes the change list's header holds, or when a record does not fit the database. The run file's output folder is not touched. ``same_shapes.py`` exits with 0 when both databases hold the same supply shapes and vias, shape by shape, and every rerouted net carries its recorded wiring, and it prints ``same_shapes: N shapes and wires equal``.

Reapplying after a netlist drop
-------------------------------

When the block comes back through the stock flow with revised RTL and the same floorplan, most of an earlier run's metal may still fit. Point a run file at the revised start, with its own output folder, and give it the earlier change list:

.. code-block:: sh

   bin/pdnaugment reapply REVISED.run.toml --changes build/router_ci/augment/changes.jsonl

The list must come from the same block, die, database units and LEF files, and its header must name the block and its die, which lists written before version 2.0 do not. Every strap, via and reroute of the list is then checked against the revised start by the rules that candidates meet, and each record that fails is dropped with one reason from the specification's fixed list. A dropped reroute puts the revised wiring of its net back, so the checks run again until a pass drops nothing. The records that are left stand as chosen, their reroutes as routed, and the normal method runs from there. It may add metal, and it may revert a kept record after re-timing or swap a kept strap for a wider one, like any other.

The list's header also carries the earlier run's ``decisions``, and reapply honours them. The candidates that the earlier run reverted for timing or dropped for a failed reroute are not offered again, and the nets whose coupling budgets re-timing halved keep the halved budgets. The candidates that its trial kept are not held to the coupling budgets, since re-timing decided for them. The earlier run's stop stands too, as long as the kept state, solved on the revised start, is nowhere worse than the figures that the header records by more than the benefit floor. The first round then makes no new selection and only times the kept state, and no trial follows. Where the kept state is worse, because records were dropped or the revised netlist draws more current, the first round makes a selection call from it, as ``run`` does. The log's two ``reapply: the list's state ...`` and ``reapply: the kept state ...`` lines, which ``reapply.rpt`` repeats among its ``#`` lines, say which. A list without decisions, which an output with no edits writes, always gets a selection call.

``reapply.rpt`` stands beside ``hotspots.rpt`` and gives one line for each record of the given list:

.. code-block:: text

   10 strap 1 VDD VDD:M3:214:4036-6224:w18 dropped off_track centreline 7714 is off the M3 tracks
   11 via 2 VDD VDD:M3:214:4036-6224:w18 dropped candidate_dropped strap 1 of the candidate was dropped (off_track)
   16 strap 7 VDD VDD:M5:12:787-7313:w24 kept

These lines come from the gcd test block, reapplied onto its own start with one strap of an earlier list moved across by one database unit. The fields are the record's line in the given list, its kind, its id, its net and candidate, and ``kept``, ``dropped`` with the check that failed, or ``removed`` with ``timing``, ``reroute`` or ``widened`` for a record that the method took out. ``figures.json`` holds the same counts under ``reapply``. The output change list has the revised start's header and holds the kept records, numbered again, ahead of what the method added, so it replays onto a fresh copy of the revised start.

Reapplied onto the start that it was made on, a list keeps every record, since its records passed the same checks when they were chosen, and the earlier run's stop stands, so the output has the first output's shapes. CI checks the records on the reduced router with ``make e2e-reapply``, whose ``tests/e2e/reapply_check.py`` exits with 1 and lists the records when any is not kept.

What the tool never touches
---------------------------

The input database file is never written, and input that the checks at the start refuse leaves the output folder as it was. No cell is added, removed or moved, and no net's connections change. The stock grid and every existing supply shape stay, since the tool only adds. It adds nothing on M1, M2, M8 or M9, nothing under a macro's halo or on its pin layers inside the halo, nothing within ``guard_um`` of a protected net's wires, and nothing on M7 or V6 over a feed pin while ``keep_clear_over_pins`` is set. Signal wiring changes only on the nets that a kept reroute routes again, each recorded in the change list.

Judging the output
------------------

Judge the output with signoff, in a fresh process and with an ``--out`` folder of its own for every run, because a run empties its folder first. These are the commands of ``tests/e2e/e2e.mk`` and ``tests/e2e/full.mk``.

.. code-block:: sh

   # added metal: supply nets whole, routing clean, placement and netlist unchanged
   signoff run signoff/router_ci.toml --only routing,grid,frozen -D odb=build/router_ci/augment/augmented.odb \
       --out build/signoff/ci_augment

   # nothing on the landing layers over a feed pin
   openroad -python -no_init -no_splash -exit tests/e2e/feed_landings.py \
       build/router_ci/augment/augmented.odb build/router_ci/results/asap7/router/base/6_final.odb

   # drops in one variant and the full checks, both on the GDS
   make router-stream ODB=build/router/augment/augmented.odb GDS=build/router/augment/augmented.gds
   signoff run signoff/router.toml --only ir -D odb=build/router/augment/augmented.odb \
       -D gds=build/router/augment/augmented.gds -D mode=func -D memory=upper \
       -D "workload=+test=func +aux_ns=0.85 +host_ns=0.9" --out build/signoff/full/output-func-upper
   signoff run signoff/router.toml --only timing,routing,grid,frozen,drc,lvs \
       -D odb=build/router/augment/augmented.odb -D gds=build/router/augment/augmented.gds \
       --out build/signoff/full/output-checks

A run with ``--only`` ends with ``SIGNOFF PARTIAL`` when the checks it ran passed, and ``SIGNOFF FAIL`` (exit 1) otherwise. The first command took under a minute on the reduced router's output above and printed:

.. code-block:: text

   PASS  grid         7 of 7 items passed, 8 s
   PASS  frozen       5 of 5 items passed, 44 s
   PASS  routing      4 of 4 items passed, 47 s
           note: nets with a non-default rule were held to the LEF's spacing, not to that rule's
   SIGNOFF PARTIAL router_ci (not signed off): 3 passed; not run: lock, design, bench, ...

``report.json`` in the ``--out`` folder holds the verdict and every check's items. ``feed_landings.py`` exits with 1 and lists the shapes when anything lies on M7 or V6 over a feed pin, and with 2 when it cannot run.

Judge the start the same way, in the same four ``ir`` variants, and compare. ``python3 -m pdnaugment.bars`` reads the judged folders of the start, the baseline and the output and prints the bars table. The kit's deck counts a marker at every V5 cut away from an M6 line end, so added straps raise ``drc``'s count of stock-kind markers although no judged rule is broken.

Run time and cores
------------------

On four cores of a loaded machine, the reduced router took 5 minutes in the run above, of which 72 s went to its router sessions, and 3 to 4 minutes with the tool of commit 9fb1ac2, which offered no candidate that needs a reroute. The full router took 36 minutes on 10 shared cores, in two rounds (run record "Tool on the full router"). With the proofs, it took 72 minutes on 4 cores, 19 of them in the proofs (run record "Proofs on the full router").

``[limits] rounds``, ``batches`` and ``reviewed`` bound the work of a run, and with them its time, so the same inputs give the same result on a loaded machine as on an idle one, only later. ``[limits] minutes`` is a safety stop, not a way to make a run shorter. It is checked before each round's selection, between the selection's batches, after each round's router call and before each trial round, but never during extraction, timing or the final proofs. A run that reaches it writes your input with no edits and no proofs, puts a ``stopped`` record into ``figures.json`` and a line that begins ``Stopped:`` at the head of ``hotspots.rpt``, and exits with code 3. The line reads as below, where the step is one of "before the selection of round", "during the selection of round", "after the reroutes of round" and "before trial round"::

   Stopped: the run reached its safety stop of MINUTES minutes after SECONDS s, STEP N, so its output is the input with no edits and no proof was built.

A reroute session of a round that runs past its 20 minutes twice stops the run in the same way, with the reason ``time-out`` and a line such as::

   Stopped: the run reached its safety stop after SECONDS s, in the reroutes of round N, because the reroute session over NET ran past its 1200 s twice, the second time alone on N threads, so its output is the input with no edits and no proof was built.

Such a run needs a look, since a machine far slower than usual or caps set far too high are the likely causes. To shorten a run, lower ``batches`` or ``reviewed``, which changes the result alike on every machine.

``PDNAUGMENT_CORES`` sets how many cores the run uses, by default the machine's count up to 12. It sets the selection's worker processes, the threads of extraction (at most four), the router sessions side by side, and the threads shared by the timing and power sessions. Those sessions run six at a time whatever it says, each on one thread below twelve cores, so a run briefly uses six cores while it times. ``bin/pdnaugment`` runs NumPy on one BLAS thread, which is faster for the tool's small dense solves. ``PDNAUGMENT_OPENROAD`` names the ``openroad`` to start.

Error messages
--------------

Bad or unsupported input stops a command with exit code 2 and one line on standard error that begins ``pdnaugment: error:``. A run that reaches its safety stop exits with code 3 (see Run time and cores). When the checks at the start refuse, the output folder is left as it was, and the input is never written. A child session that fails or times out stops the run with a ``SessionError`` and its traceback (exit code 1), naming the session and its log. That is no fault of your input, so read the log it names. Note that a session of the snapshot, the input checks or the reference timing runs in a scratch folder that is removed when the run stops, so the log that such an error names is gone. For the snapshot, ``openroad -python -no_init -no_splash -exit pdnaugment/odb/export.py INPUT.odb FOLDER`` runs the same export by hand and keeps its output. In the messages below, words in capitals stand for names and paths.

Run file
~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 55 45

   * - message
     - meaning
   * - ``run file PATH does not exist``
     - the path given on the command line is not a file
   * - ``run file: ...`` (a TOML error)
     - the file is not valid TOML
   * - ``run file: unknown section [NAME]``, ``unknown key [SECTION] KEY``
     - a section or key that the tool does not know, often a typo
   * - ``run file: [SECTION] KEY must be TYPE, not TYPE``
     - a value of the wrong type, such as a string where a list is needed
   * - ``run file: [design] odb is missing``, ``spef is missing``, ``liberty_typical is missing``
     - a required design key is not given
   * - ``run file: odb PATH does not exist``, ``spef ...``, ``sdc ...``, ``memory currents ...``
     - the named file is not there, relative to the run file's folder
   * - ``run file: liberty_ROLE PATTERN matches no file``
     - a Liberty pattern finds nothing
   * - ``run file: at least one [[mode]] is needed``, ``a [[mode]] lacks KEY``, ``two modes have the same name``
     - the mode tables are incomplete
   * - ``run file: mode NAME has no activity file (PATH)``
     - the mode's VCD is not there
   * - ``run file: [memory] currents is missing``
     - no memory-current file is named
   * - ``run file: layers [...] are not allowed; the tool adds metal on M3 to M7 only``
     - ``[layers] allowed`` names M1, M2, M8, M9 or a layer that does not exist
   * - ``run file: [limits] rounds and minutes must be positive``, ``[limits] batches must be a positive count, not N``, ``[limits] reviewed must be a positive count, not N``, ``[limits] trial_rounds must be a positive count, not N``, ``[limits] ripped_nets must not be negative``, ``[limits] proof_ripped_nets must not be negative``
     - a limit out of range
   * - ``run file: [output] folder is missing``
     - no run folder is named
   * - ``run file: [supply] level_above_mv is required ...``
     - the level-above share is not given
   * - ``run file: [supply] margin_mv is at least 1 mV``
     - the margin is set below 1 mV
   * - ``run file: the level-above share leaves no block budget``
     - ``level_above_mv`` is not below ``budget_mv``
   * - ``run file: the output folder would overwrite the input database``
     - the run folder is the input's folder and the input is named ``augmented.odb``

Memory currents
~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 55 45

   * - message
     - meaning
   * - ``memory currents: NAME must begin with the header master,zero_ma,upper_ma``, or ``PATH must begin with ...``
     - the first line is not that header
   * - ``memory currents: line N of NAME is not master,zero_ma,upper_ma``, ``PATH:N: a row is a master and two currents in mA``
     - a row has too few or too many fields, or a current that is not a number
   * - ``memory currents: line N of NAME needs 0 <= zero_ma <= upper_ma``
     - a negative current, or a zero case above the upper one
   * - ``PATH:N: MASTER is named twice, unnamed or has a negative current``
     - a master appears twice or without a name
   * - ``cannot read the memory-current file PATH: ...``
     - the file cannot be opened
   * - ``the memory-current file has no row for the macro masters ...``
     - a macro master of the block has no row
   * - ``the memory-current file names ..., which are no macro masters of the block``
     - a row names a master that the block does not use
   * - ``no typical Liberty file holds ... of the memory-current file``
     - a master's Liberty is missing from ``liberty_typical``

Database, SPEF, Liberty, SDC and activity
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 55 45

   * - message
     - meaning
   * - ``no database PATH``, ``PATH holds no block``
     - the database is missing or empty
   * - ``the technology has no routing level N``, ``routing level N is NAME, not a layer of the ASAP7 kit``, ``the database's technology is not ASAP7 (routing layers ...)``
     - the database is not an ASAP7 block
   * - ``PATH has no routed signal wire``, ``the database PATH has no routed signal net``
     - the database is not routed
   * - ``the patches of net NAME cannot be read``
     - the database holds wiring that the exporter cannot read
   * - ``the design has no power or ground net``, ``VDD and VSS are not the block's power and ground nets``
     - ``[supply]`` names the wrong nets, or the block has no supply nets
   * - ``the net NAME of the run file is not in PATH``, ``the protected net NAME is not in the design``
     - a supply or protected net of the run file does not exist
   * - ``the exporter refused PATH``
     - the snapshot's exporter stopped without a reason, and running it by hand (see above) shows its log
   * - ``the SPEF PATH does not fit the database PATH: ... not found, and N more``
     - the SPEF names nets or pins that the database lacks, so it belongs to another database
   * - ``the SPEF PATH gives no or partial parasitics for N routed nets of PATH, such as NET``
     - the SPEF does not cover the routed nets
   * - ``the typical Liberty files have no cell ..., so their power is not known``
     - a cell of the netlist is missing from ``liberty_typical``
   * - ``a Liberty group is not closed``
     - a macro's Liberty file is cut off
   * - ``the SDC of mode NAME derates SIDE cell delay by X% on the whole design at CORNER, and the run asks Y%``
     - the SDC lacks the derate that ``derate_pct`` asks for
   * - ``PATH gives no via resistance``
     - the kit's ``setRC.tcl`` has no ``set_layer_rc -via`` lines
   * - ``mode NAME has no activity file``
     - the mode has no VCD
   * - ``cannot read the VCD PATH: ...``, ``the VCD PATH has no $enddefinitions``
     - the VCD cannot be read or has no complete header
   * - ``the VCD PATH of mode NAME has no scope SCOPE (it has ...)``
     - ``scope`` is not the design's instance path in the dump, whose scopes near the top the message lists
   * - ``the VCD PATH gives activity to X% of the pins in mode NAME, under 95% (scope ...; such as ...)``
     - the dump covers too little of the netlist, usually because it was made on the RTL or a different netlist

Change lists and replay
~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 55 45

   * - message
     - meaning
   * - ``no change list PATH``, ``cannot read the change list PATH: ...``
     - the file given to ``--changes`` is missing
   * - ``the input database PATH is not the one the change list was made on``
     - the run file's input differs from the one the list was made on
   * - ``LEF NAME (PATH) differs from the one the change list was made with``, ``the change list was made with LEF NAME, which the database does not use``, ``the database uses LEF NAME, which the change list does not name``
     - the technology or a library is not the one the list was made with
   * - ``no LEF file NAME.lef in FOLDERS``
     - a LEF of the database is neither in the platform's ``lef`` folder nor beside the database
   * - ``the run file PATH differs from the one the change list was made with``, ``the change list names a run file and none was given``
     - replay needs the run file that made the list, unchanged
   * - ``PATH line N: not JSON (...)``, ``not a JSON object``, ``PATH: the first record is not the header``, ``a via definition after the shape records``, ``unknown record type ...``
     - the file is not a change list or has been edited
   * - ``format N is not 1``, ``the header's dbu is not a positive integer``, ``the header's lef_sha256 is not a map``
     - the header is damaged or of another format
   * - ``a KIND record lacks ...``, ``has unknown fields ...``, ``box is not four integers``, ``FIELD is not two integers``, ``is not an integer``, ``is not a name``
     - a record is damaged
   * - ``via definition NAME is given twice``, ``has a size that is not positive``, ``record id N is used twice``, ``the records of candidate C do not stand together``, ``strap N has an empty box``, ``via N names V, which is neither a via definition of the list nor ...``
     - the records contradict each other
   * - ``the reroute of NET has no wiring``, ``the wiring of NET does not start with a path``, ``... has a step ... that is not one of ...``, ``reroutes of ..., which are not among the candidates``
     - a reroute record is damaged
   * - ``the change list's dbu N is not the database's M``, ``via definition NAME names a layer that the technology lacks``, ``... CUT does not join BOTTOM and TOP``, ``... differs from the database's via of that name``, ``... has the name of a technology via``
     - the via definitions do not fit this database
   * - ``KIND N of candidate C: net NAME is not in the design``, ``is not a supply net``, ``LAYER is not a routing layer``, ``the box leaves the die``, ``the via lies outside the die``, ``via V is neither defined in the list nor a technology via``
     - a strap or via does not fit this database
   * - ``... the wiring names layer ..., via ..., technology via ...``, ``pin INST/PIN is not on net NET``, ``block pin NAME is not on net NET``
     - a reroute does not fit this database's netlist
   * - ``the output PATH would overwrite the input``
     - the replay folder is the input's folder
   * - ``the header's decisions are not a map``, ``lack ...``, ``have unknown fields ...``, ``the header's decided FIELD is not ...``
     - the header's ``decisions`` are damaged
   * - ``the change list PATH has no design or die in its header (...)``
     - ``reapply`` needs a list written by version 2.0 or later
   * - ``the change list PATH was made on the block NAME, not on NAME``, ``... on the die [...], not on [...]``, ``... has N database units per micron, the input M``, ``... was made with the LEF files ..., the input was read with ...``
     - ``reapply`` was given a list of another block, floorplan or technology
   * - ``PATH line N: the wiring of NET names ..., which neither the list nor the input defines``
     - a reroute record of the list names a via or layer that the revised start cannot read
   * - ``the change list's die [...] is not the database's [...]``, ``the change list was made on the block NAME, not on NAME``
     - ``replay`` was given a list of another block

The analyse command
~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 55 45

   * - message
     - meaning
   * - ``--judge takes SCENARIO=FOLDER``
     - an argument lacks its ``=``
   * - ``--judge names SCENARIO, which is not a scenario of the run``
     - the scenario is not ``MODE-zero`` or ``MODE-upper`` of a mode of the run file
   * - ``no power/instances.tsv in FOLDER``, ``no ir/NET.voltage.csv in FOLDER``
     - the folder is not a signoff run with ``ir``

Child sessions
~~~~~~~~~~~~~~

A session error ends in a traceback whose last line is ``pdnaugment.session.SessionError: MESSAGE``. Where a child failed, the message reads ``SESSION: REASON; see LOG``.

.. list-table::
   :header-rows: 1
   :widths: 55 45

   * - message or reason
     - meaning
   * - ``exit code N: FIRST ERROR LINE``
     - the child stopped with an error, and the first error line of its log is quoted
   * - ``exit code 1: PDNAUGMENT-ERROR: SDC:LINE: MESSAGE``
     - a mode's SDC stopped the timer at that line, which is a fault of the SDC
   * - ``exit code 1: PDNAUGMENT-ERROR: cannot read the KIND report: LINE``, ``cannot read report_parasitic_annotation``
     - the timer printed a report line that the session cannot read
   * - ``timed out after N s``
     - the child outlived its time-out
   * - ``stopped, since a session beside it failed``
     - another session of the same step failed first, and its error is the one raised
   * - ``left no FILE``, ``FILE is cut off``, ``unreadable result (...)``, ``the result lacks ...``
     - the child ended without a complete result
   * - ``cannot start openroad: ...``, ``no script PATH``
     - ``openroad`` or one of the tool's scripts cannot be found
   * - ``extraction found no routed net``
     - extraction of a written round wrote no net
   * - ``instance NAME has no usable power``, ``the worst SIDE slack, X ns, is on no reported path``
     - a power or timing report that cannot be used
   * - ``the snapshot export of PATH failed (exit N); see LOG``, ``applying PATH failed (exit N); see LOG``
     - the exporter or the apply step crashed
   * - ``the output's candidates are not the selection's state, so no proof can be built``
     - an inconsistency of the tool's own state before the proofs, not a fault of the input

Reroutes, proofs and bars
~~~~~~~~~~~~~~~~~~~~~~~~~

A reroute that cannot run stops the run with a traceback ending in ``pdnaugment.reroute.RerouteError``, such as ``no DEF PATH beside the round's database``, ``the reroute plan could not read PATH: ...``, ``PATH: section NAME cannot be cut to a window`` (or another line on a DEF that the window cut cannot read), ``the checker could not run over restored wiring: ...`` or ``cannot read the library names of PATH; see LOG``. ``python3 -m pdnaugment.proofs names`` prints ``proofs: error: cannot read the proof index PATH: ...`` or ``PATH holds no list of proofs`` and exits with 2 when the run folder has no readable ``proofs.json``.

``python3 -m pdnaugment.bars`` prints ``bars: error:`` and one of the following when a judged folder cannot be read, since a bar that cannot be read is never taken as met.

.. list-table::
   :header-rows: 1
   :widths: 55 45

   * - message
     - meaning
   * - ``--variant TEXT is not NAME:START:BASELINE:OUTPUT``, ``--proofs needs --proof-runs``
     - the command line is incomplete
   * - ``no report.json in FOLDER``, ``no power/instances.tsv in FOLDER``, ``no ir/NET.voltage.csv in FOLDER``
     - the folder is not a finished signoff run of that kind
   * - ``FOLDER has no ir check``, ``FOLDER has no slack check``
     - a drop folder was judged without ``ir``, or a ``--timing`` folder without the timing checks
   * - ``FOLDER: the ir check gives no drop item``, ``cannot read the drop of ITEM: TEXT``, ``the slack check gives no readable item``, ``no standard cell has a voltage on both nets``
     - the report holds no figure that the script can read
   * - ``VARIANT: NET is judged on the start but not on every run``
     - a net with a drop item in the start's run has none in the baseline's or the output's
