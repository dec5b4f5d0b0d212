Honiton-DMSC flow library
=========================

The flow under ``flow/`` builds a level from its RTL to GDS, abstract and timing views with Yosys, OpenROAD and KLayout on the IHP SG13G2 kit.
A level is a hardened block (``dmsc_part``) or a top that places such blocks as macros (``dmsc_top``).
Every level runs the same stage scripts in ``flow/common/`` on the same generated technology set-up.
What differs between levels lives in a few Tcl files in ``flow/LEVEL/``, and every stage writes its database, log and reports into ``build/LEVEL/``.

Starting a new level
--------------------

We add a level in these steps.

#. Write the design description (``designs/LEVEL.json``, or ``design.json`` for the top) with ``top``, ``files`` and ``inc``, and optionally ``defines``. Synthesis reads the RTL list from it.
#. Write one SDC a mode under ``constraints/`` (``LEVEL.func.sdc``, ``LEVEL.shift.sdc``). Each sources ``/opt/signoff/sdc.tcl`` and sets its port delays with ``[at_mean_arrival CLOCK]`` after the clocks, case analysis and loads, and sets ``set_propagated_clock`` only when ``::clock_tree_built`` is set. The flow reads the SDC again after the clock tree, so the port delays then count from the tree's mean arrival.
#. Write ``flow/LEVEL/setup.tcl``, ``floorplan.tcl``, ``pdn.tcl``, ``clock.tcl`` and ``diodes.tcl``, and ``channels.tcl`` if the level has plain channels (see below).
#. Give the level its routing, pin and supply layers in ``LEVELS`` of ``flow/tech.py``.
#. In the ``Makefile`` set ``DESIGN_LEVEL``, ``BLACKBOXES_LEVEL`` (the hardened blocks it places), ``SDC_LEVEL`` and ``VIEWS_LEVEL`` (their LEF and Liberty files), and add the level to the ``foreach`` lists of the level and stage rules and to ``HANDOFF_LEVELS``.
#. In ``flow/backend.mk`` set ``GDS_LEVEL``, ``VIEWS_LEF_LEVEL``, ``BACKEND_INPUTS_LEVEL``, ``clock_blocks_LEVEL`` and ``clock_inputs_LEVEL``, write a ``backend-LEVEL`` target, and add the level to the ``foreach`` lists of the stage, GDS, view and clock report rules.
#. Give ``flow/check_floorplan.py`` a function for the level. It has no generic mode, since its targets (halos, pin edges, utilization) are the level's own.
#. Write the sign-off configuration ``signoff/LEVEL.toml``. A level whose supply pins are straps includes its ``[power]`` sources from a file of their own, which ``flow/power_sources.tcl`` writes from the level's final database (``DATABASE``, ``LAYER`` and ``OUT`` in the environment). For the top, ``make power-sources`` writes ``signoff/dmsc_top.power.toml``, and ``make signoff`` runs it before the top's sign-off, since the straps that the grid builds follow the die's height.

``PERIOD_PS`` in the ``Makefile`` is one value for every level. It sets the delay target of synthesis and the clock report's tolerance, so a level on another clock needs a value of its own.

Level files
-----------

.. list-table::
   :header-rows: 1
   :widths: 16 22 62

   * - file
     - read by
     - what it does
   * - ``setup.tcl``
     - every OpenROAD stage, once for each corner of the session
     - sets the level's variables (table below); ``$corner`` names the corner being read, for the views of placed blocks
   * - ``floorplan.tcl``
     - ``2_1_floorplan``
     - outline with ``initialize_floorplan``, then ``source $::env(TECH_DIR)/tracks.tcl``, macros with ``place_macro -exact``, keep-outs (``cut_rows``, halo blockages) and pins (``set_io_pin_constraint``, ``place_pin``, ``place_pins`` on the layers of ``LEVELS``)
   * - ``pdn.tcl``
     - ``2_3_pdn``, after the global supply connections and the voltage domain ``CORE``
     - ``define_pdn_grid``, ``add_pdn_stripe`` and ``add_pdn_connect`` for the core grid and one macro grid a macro type; ``pdngen`` and ``check_power_grid`` on both nets follow, then the level's ``check_edge_rails`` if it defines one (the top's stops the stage unless both band edge rails run the full width of their rows). Shapes that the script draws itself must meet the kit's minimum areas (a bare Via1 to Via3 stack leaves Metal2 and Metal3 pads under 0.144 um2), and their Metal2 and Metal3 parts must lie along the rail, since an upright supply shape over a row blocks the sites under it and the ECO's placement check stops on a cell there. Only the kit's extra rules check minimum areas; at the top they run in the own check ``check-drc-extra``
   * - ``clock.tcl``
     - ``4_cts``
     - builds the tree (``clock_tree_synthesis`` with ``$clock_buffers``) and anything the level needs around it, such as a fixed root gate or a branch of its own to the clock pins of placed blocks
   * - ``diodes.tcl``
     - ``5_1_grt``, before global routing
     - places antenna diodes on nets whose gates the kit's antenna check cannot see (the ports of a block, or both sides of a placed block's pins) and must set ``$diodes`` to their count; a level with none to place sets it to 0
   * - ``ports.tcl``
     - ``3_1_global_place``, after scan stitching, when it exists
     - must define ``place_port_cells``, which buffers the ports (``buffer_ports``) and fixes the buffers, with an input's diode, next to their pins; repair then inserts no port buffers of its own
   * - ``channels.tcl``
     - ``3_1_global_place``, ``3_2_repair``, ``5_1_grt``, ``5_4_eco``, when it exists
     - plain channels between placed blocks; it must define ``buffer_channel_ports`` and ``fence_channels`` (global placement), ``place_channel_cells`` (repair) and ``channel_nets`` (the nets kept from repair at global route and in the ECO)

The settings below are read by the common scripts.
A setting without a default must be set by every level.

.. list-table:: Settings of ``setup.tcl``
   :header-rows: 1
   :widths: 24 16 44 16

   * - variable
     - default
     - what it does
     - partition, top
   * - ``sdc``
     - none
     - the SDC that the stages read, normally ``$::env(SDC)``
     - both
   * - ``extra_libs``, ``extra_lefs``
     - none
     - Liberty (for ``$corner``) and LEF of placed blocks
     - empty; the partition's views
   * - ``scan_chains``
     - none
     - most chains that scan insertion may make
     - 4; 4
   * - ``scan_domains``
     - none
     - chains a clock that stitching makes of the level's own flops, such as ``{clk 3 reg_clk 1}``
     - ``{clk 4}``; ``{clk 3 reg_clk 1}``
   * - ``scan_branches``
     - off
     - orders each domain by clock branch, with a lockup latch at each change of branch along a chain
     - off; 1
   * - ``place_density``
     - none
     - target density of global placement
     - 0.60; 0.65
   * - ``max_utilization``, ``backend_utilization``
     - none
     - the share of the core, macros included, that repair may fill before and after the clock tree
     - 76, 80; 100, 100
   * - ``repair_max_transition``
     - the kit's limit
     - slew limit (ns) that repair holds data nets to in the repair stage and at global route, not in global placement or sign-off
     - 0.6; unset
   * - ``scan_column_width``
     - 200
     - width (um) of the columns along which stitching runs each chain
     - 25; unset
   * - ``fix_port_cells``
     - off
     - fixes every cell on a port's net, port buffers and their diodes, before antenna repair and for the rest of the flow
     - 1; off
   * - ``legalize_arguments``
     - ``{}``
     - arguments of every legalization from the clock tree on, such as ``-max_displacement``
     - unset; ``-max_displacement {4100 1100}``
   * - ``route_adjustments``
     - Metal2 0.65, Metal3 0.5, Metal4 and Metal5 0.15
     - global routing's layer adjustments, each over the default of its layers
     - unset; set
   * - ``route_critical_nets``
     - the router's own share
     - share of critical nets that global routing routes first
     - unset; 0
   * - ``mirror_after_legalize``
     - off
     - mirrors cells again after the diodes' legalization at global route
     - off; 1
   * - ``setup_after_hold``
     - off
     - repairs setup once more after hold repair at global route
     - off; 1
   * - ``route_end_iteration``
     - the router's own
     - last iteration of detailed routing
     - unset; 12
   * - ``route_report_step``
     - 10
     - how often the router writes its markers
     - unset; 1
   * - ``antenna_rounds``
     - 3
     - rounds of antenna repair on routed wires, in the route stage and the ECO, each one pass of diodes and a detailed route
     - unset; 1
   * - ``eco_reroute``
     - ``changed``
     - ``changed`` keeps every routed wire whose net the ECO leaves as it was and routes only the others; ``all`` destroys every signal wire and routes afresh
     - unset; unset
   * - ``eco_capacitance_scale``
     - ``{slow 1.12 fast 0.88}``
     - factor on the extracted capacitance of each corner of the ECO's timing, as sign-off scales it
     - unset; unset
   * - ``eco_repair_design``
     - off
     - ECO repair of slew and capacitance on the extracted wires
     - off; 1
   * - ``eco_estimate_changed_nets``
     - off
     - times the nets that repair splits or adds on placement estimates, not with no wire
     - off; 1
   * - ``eco_repair_setup``
     - unset, no setup repair
     - ECO setup repair with this margin (ns)
     - unset; 0.1
   * - ``eco_macro_obstructions``
     - none
     - layers barred to the ECO's router over a macro type, all but a 5 um strip along its pin edge
     - none; Metal4 over the line buffers
   * - ``eco_end_iteration``
     - the router's own
     - last iteration of the ECO's detailed routing
     - unset; 20
   * - ``mend_windows``
     - ``0 5 15``
     - windows round each router marker, one a round, in which the mend stage destroys the signal wires before routing again
     - default; default

A level may keep variables of its own for its files, as the top's ``core_straps`` for its floorplan and grid.
A level has no ECO file of its own.
The ECO's clock pin slew repair and hold repair run on every level, and the settings above switch its other steps on.

Technology set-up
-----------------

``flow/tech.py`` writes the set-up into ``build/tech/`` from the installed kit at ``$PDK_ROOT/ihp-sg13g2``.
It rewrites a file only when its content changes and stops on any kit file it cannot find or read.
The generated files are not committed.

.. list-table::
   :header-rows: 1
   :widths: 22 40 38

   * - item
     - rule
     - source in the kit
   * - libraries and LEFs (``tech.tcl``)
     - standard cells at slow (1.08 V, 125 C), typical (1.2 V, 25 C) and fast (1.32 V, -40 C), and the two SRAMs at their slow, typical and fast (-55 C) views
     - ``libs.ref/sg13g2_stdcell/lib``, ``lef/sg13g2_tech.lef``, ``lef/sg13g2_stdcell.lef``, ``libs.ref/sg13g2_sram/lib`` and ``lef``
   * - don't-use list (``$dont_use``, ``dont_use.txt``)
     - cells marked ``dont_use``, the cells never wanted (``sighold``, ``antennanp``, fill, decap, ``lgcp``, ``ebufn``, ``einvn``, pads), the weakest drive of every combinational family with more than one, and the delay cells; hold repair alone uses the delay cells (``$hold_cells``)
     - the slow standard-cell Liberty
   * - clock cells (``$clock_buffers``, ``$clock_inverters``, ``$clock_gate``)
     - every ``sg13g2_buf_N`` and ``sg13g2_inv_N`` not on the don't-use list, and ``sg13g2_slgcp_1``, which must exist
     - the slow standard-cell Liberty
   * - layers per level (``$levels``)
     - signal and clock routing layers, vertical and horizontal pin layers, grid layers and the supply pin layer
     - the project's choice, in ``LEVELS``
   * - per-layer R and C (``rc.tcl``)
     - Metal2 to Metal5 from the kit's OpenROAD fit; Metal1, whose fitted capacitance is a placeholder, TopMetal1 and TopMetal2 from sheet resistance over drawn width and from area plus twice the edge capacitance; via resistance from the fit
     - ``LAYERS_RC`` and ``VIAS_R`` in ``libs.tech/librelane/config.tcl``; ``RESISTANCE RPERSQ``, ``WIDTH``, ``CAPACITANCE CPERSQDIST`` and ``EDGECAPACITANCE`` in the technology LEF
   * - tracks (``tracks.tcl``)
     - 0.48 um in x and 0.42 um in y on Metal1 to Metal5, since the stock tracks miss the cells' grid; the stock tracks on TopMetal1 and TopMetal2
     - the project's choice
   * - site, grid, ties, port driver, scan flops
     - ``CoreSite`` of 0.48 x 3.78 um, grid 0.005 um, ``sg13g2_tiehi`` and ``sg13g2_tielo``, ``sg13g2_buf_4``, ``sg13g2_sdfrbp_1`` and ``sg13g2_sdfrbpq_1``
     - fixed in ``tech.py``

.. list-table:: Levels in ``LEVELS``
   :header-rows: 1

   * - level
     - signal
     - clock
     - pins
     - grid
     - supply pins
   * - ``dmsc_part``
     - Metal2 to Metal5
     - Metal3 to Metal5
     - Metal2 and Metal4 vertical, Metal3 and Metal5 horizontal
     - Metal1, Metal5, TopMetal1
     - TopMetal1
   * - ``dmsc_top``
     - Metal2 to TopMetal1
     - Metal3 to TopMetal1
     - the same
     - Metal1, Metal5, TopMetal1, TopMetal2
     - TopMetal2

Every stage reads ``rc.tcl`` with its constraints and estimates signal wires as Metal2 and Metal3 and clock wires as Metal4 and Metal5.
The set-up written from the installed kit holds these values.

.. list-table:: Per-layer R and C in ``build/tech/rc.tcl``
   :header-rows: 1

   * - layer
     - R (ohm/um)
     - C (fF/um)
     - from
   * - Metal1
     - 0.844
     - 0.069
     - technology LEF
   * - Metal2
     - 2.535
     - 0.169
     - fit
   * - Metal3
     - 1.543
     - 0.183
     - fit
   * - Metal4
     - 0.631
     - 0.166
     - fit
   * - Metal5
     - 0.684
     - 0.086
     - fit
   * - TopMetal1
     - 0.0128
     - 0.111
     - technology LEF
   * - TopMetal2
     - 0.0073
     - 0.090
     - technology LEF

Vias take 2 ohm a cut on Via1 to Via4, 0.4 ohm on TopVia1 and 0.22 ohm on TopVia2.
Extraction everywhere uses the kit's ``libs.tech/librelane/openrcx/IHP_rcx_patterns.rules``, and GDS streaming the kit's ``libs.tech/klayout/tech/sg13g2.map`` (both named in ``flow/backend.mk``).

Stages
------

``flow/common/open.tcl`` starts every OpenROAD stage.
It reads the set-up, ``setup.tcl`` and the corner's libraries, and defines ``open_stage``, ``read_constraints`` (SDC, per-layer R and C, routing layers, test pins left free for repair) and ``write_stage``.
``set_layer_rc`` writes the estimate's R and C into the technology of the open database, so ``write_stage`` puts back the values that the database held when it was opened for the write. Every saved database, ``6_final.odb`` included, carries the kit's technology LEF values.
The stages that mend hold load the slow and fast corners through ``corners.tcl``, and the views and clock report read one corner a session.

.. list-table::
   :header-rows: 1
   :widths: 16 24 60

   * - stage
     - script
     - work
   * - ``1_synth``
     - ``synth.tcl``, ``abc.script``
     - Yosys with its SystemVerilog reader, black boxes for placed blocks, flops and logic mapped against the slow corner without the don't-use cells; ``cell_count.py`` counts the cells and ``modules.txt`` lists the module instances
   * - ``2_1_floorplan``
     - ``floorplan.tcl``
     - the level's ``floorplan.tcl``, then the synthesis buffers removed
   * - ``2_2_scan``
     - ``scan.tcl``
     - scan flops in place of plain ones, before the grid
   * - ``2_3_pdn``
     - ``pdn.tcl``
     - supply connections and the level's ``pdn.tcl``
   * - ``3_1_global_place``
     - ``global_place.tcl``, ``stitch.tcl``, ``synchronizers.tcl``
     - timing-driven global placement, a tie cell for each tie input, scan chains stitched by location in each clock domain with no chain ending on a synchronizer's first stage, and the channels when the level has them
   * - ``3_2_repair``, ``3_place``
     - ``repair.tcl``, ``detail_place.tcl``
     - port buffers, design rules, setup with a 0.05 ns margin, legalization and mirroring
   * - ``4_cts``
     - ``cts.tcl``
     - the level's ``clock.tcl``, constraints read again, setup with a 0.1 ns margin, hold with delay cells and a 0.03 ns margin
   * - ``5_1_grt``
     - ``route.tcl`` (``STEP=global``)
     - the level's ``diodes.tcl``, global routing, repairs on the routed estimate; it stops if setup is worse than -0.05 ns
   * - ``5_2_antenna``
     - ``antenna.tcl``
     - diodes on the global routes
   * - ``5_3_route``
     - ``route.tcl`` (``STEP=detailed``), ``detailed.tcl``
     - detailed routing, antenna rounds, extraction
   * - ``5_4_eco``
     - ``eco.tcl``, ``detailed.tcl``
     - on the extracted wires with each corner's capacitance scaled: design rules (when set), a ``sg13g2_buf_16`` on each clock net with a sink over 150 ps at the slow corner, those nets routed and extracted, then setup (when set) and hold, the changed nets routed again and the result extracted
   * - ``5_5_mend``
     - ``mend.tcl``, ``detailed.tcl``
     - the router's last markers and the antenna nets left on the routed wires: in up to three rounds, the wires of the signal nets round each marker (its own box, then 5 and 15 um) are destroyed, the antenna nets get diodes, and the router runs again; a clean database is written as it was read
   * - ``6_final``
     - ``fill.tcl``, ``gds.py``
     - fill cells, DEF and netlist, then GDS with the kit's cell and SRAM layouts and those of placed blocks
   * - views
     - ``views.tcl``
     - for each corner a nominal extraction written as ``6_final_CORNER.spef``, the Liberty model from the SDC without its driving cell, and in the slow session the abstract LEF
   * - clock report
     - ``clock_report.tcl``, ``clock_report.py``
     - clock pins a corner on the tree of ``4_cts`` (estimated) or ``6_final`` (extracted), and the report, which writes ``4_cts.clock.txt`` or ``6_final.clock.txt`` only when it passes and otherwise leaves its ``.clock.log``

The views' SPEF files of the three corners hold the same nominal extraction, and the Liberty models are characterized on it.
Sign-off scales the capacitance itself (1.12 slow, 0.88 fast), as the ECO does.

Reruns
------

A stage reruns when the content of its inputs changes, never on a file's date alone.
Before each stage ``flow/stamp.py`` writes ``build/LEVEL/STAGE.inputs``, with a SHA-256 of every input file and each ``NAME=VALUE`` that the stage depends on, and touches the file only when that text changes.
The stage's database depends on its ``.inputs`` file alone.

.. list-table::
   :header-rows: 1

   * - stages
     - inputs stamped
   * - ``1_synth``
     - the RTL list of the design description, the description itself, ``synth.tcl``, ``abc.script``, the technology set-up, ``BLACKBOXES`` and ``PERIOD``
   * - ``2_1_floorplan`` to ``3_place``
     - the previous stage's file, the technology set-up, the views of placed blocks, ``open.tcl``, the stage's script and the scripts it sources, every ``flow/LEVEL/*.tcl`` and the level's SDC
   * - ``4_cts`` to ``6_final``
     - the same, with ``corners.tcl``, ``BACKEND_INPUTS_LEVEL`` (the placed blocks' clock report figures) and ``STEP``

So an edit of any level file or of the SDC, even a setting that only the ECO reads, reruns that level from ``2_1_floorplan`` on.
A later stage is tried with a changed setting by running its script directly on a copy of the earlier database, in a build folder of its own.
The GDS, the views and the clock report follow make's file dates, and ``make tech`` runs ``tech.py`` every time, which rewrites a file only when its content changes.

Placed blocks
-------------

A hardened level feeds its parent through its views, once its own back end has run.

* The parent's synthesis keeps the block as a black box (``BLACKBOXES_PARENT``).
* ``VIEWS_PARENT`` names the block's LEF and three Liberty models, which every stage of the parent stamps, so new views rerun the parent from its floorplan. The parent's ``setup.tcl`` reads them through ``extra_lefs`` and ``extra_libs`` for ``$corner``.
* ``BACKEND_INPUTS_PARENT`` names the block's ``6_final.clock.json``. The top's ``clock.tcl`` reads the block's mean insertion from it and sizes the branch to the block's clock pins so that the block's registers capture with the broadcast launch registers.
* ``clock_blocks_PARENT`` and ``clock_inputs_PARENT`` make the parent's clock report list each block clock pin with its capture time.
* ``GDS_PARENT`` adds the block's ``6_final.gds`` to the parent's GDS.
* The block's abstract carries no antenna values, so the parent's ``diodes.tcl`` guards both sides of the block's pins.
* The parent's sign-off configuration lists the block as a ``[[macro]]`` with its LEF, GDS, Liberty models and sign-off report.

Make targets
------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - target
     - what it builds or checks
   * - ``tech``
     - the technology set-up
   * - ``LEVEL`` (``dmsc_part``, ``dmsc_top``)
     - the level through detailed placement, with ``3_place.json``
   * - ``synth``
     - both levels' netlists
   * - ``backend-LEVEL``
     - the level from its placed database to GDS and its clock report, and for a placed block its views; it fails while the clock report fails
   * - ``views``
     - the partition's Liberty models and LEF
   * - ``check-flow``, ``check-floorplan``, ``check-floorplan-top``
     - constraints, macros and supplies of the partition, and each level held to its floorplan targets on its placement, utilization band included (an earlier ``FLOORPLAN_STAGE`` is read without the band, and ``PART_UTILIZATION_CEILING``, empty by default, holds the partition to the utilization miss listed in ``signoff/pending`` in place of the band's top)
   * - ``test-flow-checks``, ``test-flow-checks-top``, ``test-clock-report``
     - each flow check and the clock report seen to fail on its bad inputs in ``tests/cases/flow``
   * - ``ci``
     - the test command: model checks, the top's sign-off checks ``lock``, ``design``, ``bench``, ``coverage`` and ``mutants``, the partition's flow checks, the partition placed and the top synthesized, the partition's floorplan check on its placement, the checks' bad inputs and the early sign-off of each
   * - ``signoff``
     - both levels from a clean checkout to GDS, ``signoff run`` on each (the partition's on ``PART_SIGNOFF_JOBS`` threads, 4 by default, beside the top's back end, and the top's after ``power-sources``), then every own check on the final databases with the sign-off runs' parasitics, and the checksums of every stage's output in ``stage_checksums.txt``; fails if a level's verdict is FAIL or ERROR or any own check fails
   * - ``power-sources``
     - ``signoff/dmsc_top.power.toml``, the top's supply sources at both ends of each TopMetal2 strap of its final database
   * - ``stage-checksums``
     - the first 16 hex digits of the SHA-256 of each stage's output of both levels, in stage order, so that two runs can be compared stage by stage
   * - ``handoff``
     - GDS, LEF, netlist, the sign-off run's SPEF per corner, Liberty per corner timed on that SPEF by ``handoff_views.tcl`` and SDC per mode of each level, written by ``flow/handoff_sdc.py`` with the clocks propagated, under ``build/handoff``, with a manifest; stops unless each database and GDS is the one its sign-off run read and a fresh OpenSTA session finds every clock of each delivered SDC propagated, where the flow's own functional SDC must leave them ideal
   * - ``images``
     - the layout pictures of the run records
   * - ``own-checks``, ``test-own-checks`` (``tests/checks.mk``)
     - floorplan on the final placement (``3_place.odb`` of each level, utilization at or above the level's target and at most 2 points above it), scan shift, four-state simulation, idle power, correlation, stage margin and flat timing, and each of them seen to fail on a bad input (in ``tests/cases/checks``, or for the floorplan the partition's facts with a tenth of its cell area taken away or added)

``THREADS`` sets the threads of every tool (8 by default) and ``BUILD`` the build folder.
