Honiton-DMSC flow library
=========================

The flow under ``flow/`` builds a level from its RTL to GDS, abstract and timing views with Yosys, OpenROAD and KLayout on the IHP SG13G2 kit.
A level is a hardened block (``dmsc_part``) or a top that places such blocks as macros (``dmsc_top``).
Most of what differs between levels lives in five or six Tcl files in ``flow/LEVEL/``, and every stage writes its database, log and reports into ``build/LEVEL/``.
Every level uses the same stage scripts in ``flow/common/`` and the same technology set-up.

Starting a new level
--------------------

We add a level in these steps.

#. Write the design description (``designs/LEVEL.json``, or ``design.json`` for the top) with ``top``, ``files`` and ``inc``, and optionally ``defines``. Synthesis reads the RTL list from it.
#. Write one SDC a mode under ``constraints/`` (``LEVEL.func.sdc``, ``LEVEL.shift.sdc``). Each sources ``/opt/signoff/sdc.tcl`` and sets its port delays with ``[at_mean_arrival CLOCK]`` after the clocks, case analysis and loads, and sets ``set_propagated_clock`` only when ``::clock_tree_built`` is set. The flow reads the SDC again after the clock tree, so the port delays then count from the tree's mean arrival.
#. Write ``flow/LEVEL/setup.tcl``, ``floorplan.tcl``, ``pdn.tcl``, ``clock.tcl`` and ``diodes.tcl`` (see below).
#. Give the level its routing and pin layers in ``LEVELS`` of ``flow/tech.py``.
#. In the ``Makefile`` set ``DESIGN_LEVEL``, ``BLACKBOXES_LEVEL``, ``SDC_LEVEL`` and ``VIEWS_LEVEL`` (the views of hardened blocks that it places), and add the level to the ``foreach`` lists of the level and stage rules and of ``HANDOFF_LEVELS``.
#. In ``flow/backend.mk`` set ``GDS_LEVEL``, ``VIEWS_LEF_LEVEL``, ``BACKEND_INPUTS_LEVEL``, ``clock_blocks_LEVEL`` and ``clock_inputs_LEVEL``, and add the level to its ``foreach`` lists.
#. Give ``flow/check_floorplan.py`` a function for the level. It has no generic mode, since its targets (halos, pin edges, utilization) are the level's own.
#. Write the sign-off configuration ``signoff/LEVEL.toml``.

``PERIOD_PS`` in the ``Makefile`` is one value for every level. It sets the delay target of synthesis and the clock report's tolerance, so a level on another clock needs a value of its own.

Level files
-----------

.. list-table::
   :header-rows: 1
   :widths: 18 22 60

   * - file
     - read by
     - what it does
   * - ``setup.tcl``
     - every OpenROAD stage, once for each corner of the stage
     - sets the level's variables (table below); ``$corner`` names the corner being read, for the views of placed blocks
   * - ``floorplan.tcl``
     - ``2_1_floorplan``
     - outline with ``initialize_floorplan``, then ``source $::env(TECH_DIR)/tracks.tcl``, macro placement with ``place_macro -exact``, keep-outs (``cut_rows``, halo blockages) and pins (``set_io_pin_constraint``, ``place_pin``, ``place_pins`` on the layers of ``LEVELS``)
   * - ``pdn.tcl``
     - ``2_3_pdn``, after the global supply connections and the voltage domain ``CORE``
     - ``define_pdn_grid``, ``add_pdn_stripe`` and ``add_pdn_connect`` for the core grid and one macro grid a macro type; ``pdngen`` follows
   * - ``clock.tcl``
     - ``4_cts``
     - builds the tree (``clock_tree_synthesis`` with ``$clock_buffers``) and anything the level needs around it, such as a fixed root gate or branches of its own to the clock pins of placed blocks
   * - ``diodes.tcl``
     - ``5_1_grt``, before global routing
     - places antenna diodes on nets whose gates the kit's antenna check cannot see (the ports of a block, or both sides of a placed block's pins) and sets ``$diodes`` to their count
   * - ``channels.tcl``
     - ``3_1_global_place``, ``3_2_repair``, ``5_1_grt``, ``5_4_eco``, when it exists
     - plain channels between placed blocks: the buffers of their ports, fixed on free sites, and the exclusive regions that hold them; its nets are kept from repair

.. list-table:: Settings of ``setup.tcl``
   :header-rows: 1
   :widths: 26 50 24

   * - variable
     - meaning
     - partition, top
   * - ``sdc``
     - the SDC the stages read, normally ``$::env(SDC)``
     - both
   * - ``extra_libs``, ``extra_lefs``
     - Liberty (for ``$corner``) and LEF of placed blocks
     - none; the partition's views
   * - ``scan_chains``, ``scan_domains``
     - chains the scan insertion may make, and chains a clock (``{clk 3 reg_clk 1}``) that stitching makes of the level's own flops
     - 4, ``{clk 4}``; 4, ``{clk 3 reg_clk 1}``
   * - ``place_density``
     - target density of global placement
     - 0.60; 0.45
   * - ``max_utilization``, ``backend_utilization``
     - the share of the core, macros included, that repair may fill before and after the clock tree
     - 76, 80; 94, 96
   * - ``legalize_arguments``
     - arguments of every later ``detailed_placement``, such as ``-max_displacement``
     - optional; top only
   * - ``route_adjustments``
     - layer adjustments of global routing over the defaults (Metal2 0.65, Metal3 0.5, Metal4 and Metal5 0.15)
     - optional; top only
   * - ``route_critical_nets``, ``mirror_after_legalize``, ``setup_after_hold``
     - global routing's share of critical nets, mirroring after the diodes' legalization, setup repair after hold repair
     - optional; top only
   * - ``route_end_iteration``, ``route_report_step``
     - last iteration of detailed routing, and how often it writes its markers (default every 10)
     - optional; top only
   * - ``antenna_rounds``
     - rounds of antenna repair on routed wires (default 3)
     - optional; 0 at the top
   * - ``eco_repair_design``, ``eco_estimate_changed_nets``, ``eco_repair_setup``
     - ECO repairs of slew and capacitance on extracted wires, placement estimates for the nets that repair changes, and a setup repair with this margin (ns)
     - optional; top only
   * - ``eco_macro_obstructions``, ``eco_end_iteration``
     - layers barred to the ECO's router over a macro type, and its last iteration
     - optional; top only

A level has no ECO file of its own.
The ECO stage's clock slew repair and hold repair run on every level, and the settings above switch its other steps on.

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
   * - libraries and LEFs
     - standard cells at slow (1.08 V, 125 C), typical (1.2 V, 25 C) and fast (1.32 V, -40 C), and the two SRAMs at their slow, typical and fast (-55 C) views
     - ``libs.ref/sg13g2_stdcell/lib``, ``lef/sg13g2_tech.lef``, ``lef/sg13g2_stdcell.lef``, ``libs.ref/sg13g2_sram/lib`` and ``lef``
   * - don't-use list (``$dont_use``, ``dont_use.txt``)
     - cells marked ``dont_use``, the always-off cells (``sighold``, ``antennanp``, fill, decap, ``lgcp``, ``ebufn``, ``einvn``, pads), the weakest drive of every family with more than one, and the delay cells; hold repair alone uses the delay cells (``$hold_cells``)
     - the slow standard-cell Liberty
   * - clock cells (``$clock_buffers``, ``$clock_inverters``, ``$clock_gate``)
     - every ``sg13g2_buf_N`` and ``sg13g2_inv_N`` not on the don't-use list, and ``sg13g2_slgcp_1``, which must exist
     - the slow standard-cell Liberty
   * - routing layers per level (``$levels``)
     - partition signals Metal2 to Metal5, clocks Metal3 to Metal5, supply pins on TopMetal1; top signals Metal2 to TopMetal1, clocks Metal3 to TopMetal1, supply pins on TopMetal2; pins on Metal2 and Metal4 (vertical) and Metal3 and Metal5 (horizontal)
     - the project's choice, in ``LEVELS``
   * - per-layer R and C (``rc.tcl``)
     - Metal2 to Metal5 from the kit's OpenROAD fit; Metal1 (whose fitted capacitance is a placeholder), TopMetal1 and TopMetal2 from sheet resistance over drawn width and from area plus twice the edge capacitance; via resistance from the fit
     - ``LAYERS_RC`` and ``VIAS_R`` in ``libs.tech/librelane/config.tcl``; ``RESISTANCE RPERSQ``, ``WIDTH``, ``CAPACITANCE CPERSQDIST`` and ``EDGECAPACITANCE`` in the technology LEF
   * - tracks (``tracks.tcl``)
     - 0.48 um in x and 0.42 um in y on Metal1 to Metal5, since the stock tracks miss the cells' grid; the stock tracks on TopMetal1 and TopMetal2
     - the project's choice
   * - site, grid, ties, port driver, scan flops
     - ``CoreSite`` of 0.48 x 3.78 um, grid 0.005 um, ``sg13g2_tiehi`` and ``sg13g2_tielo``, ``sg13g2_buf_4``, ``sg13g2_sdfrbp_1`` and ``sg13g2_sdfrbpq_1``
     - fixed in ``tech.py``

Extraction everywhere uses the kit's ``libs.tech/librelane/openrcx/IHP_rcx_patterns.rules``, and GDS streaming the kit's ``libs.tech/klayout/tech/sg13g2.map`` (both named in ``flow/backend.mk``).

Stages
------

``flow/common/open.tcl`` starts every OpenROAD stage.
It reads the set-up, ``setup.tcl`` and the corner's libraries, and defines ``open_stage``, ``read_constraints`` (SDC, per-layer R and C, routing layers, test pins left free for repair) and ``write_stage``.
Stages that mend hold load the slow and fast corners through ``corners.tcl``.

.. list-table::
   :header-rows: 1
   :widths: 16 22 62

   * - stage
     - script
     - work
   * - ``1_synth``
     - ``synth.tcl``, ``abc.script``
     - Yosys with its SystemVerilog reader, black boxes for placed blocks, flops and logic mapped against the slow corner without the don't-use cells; ``cell_count.py`` counts the cells
   * - ``2_1_floorplan``
     - ``floorplan.tcl``
     - the level's ``floorplan.tcl``, then synthesis buffers removed
   * - ``2_2_scan``
     - ``scan.tcl``
     - scan flops in place of plain ones, before the grid
   * - ``2_3_pdn``
     - ``pdn.tcl``
     - supply connections and the level's ``pdn.tcl``
   * - ``3_1_global_place``
     - ``global_place.tcl``, ``stitch.tcl``, ``synchronizers.tcl``
     - timing-driven global placement, tie cells, scan chains stitched by location in each clock domain with no chain ending on a synchronizer's first stage
   * - ``3_2_repair``, ``3_place``
     - ``repair.tcl``, ``detail_place.tcl``
     - port buffers, design rules, setup with a 0.05 ns margin, legalization
   * - ``4_cts``
     - ``cts.tcl``
     - the level's ``clock.tcl``, constraints read again, setup with a 0.1 ns margin, hold with delay cells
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
     - on the extracted wires, design rules (when set), clock pin slew, setup (when set) and hold, then the changed nets routed again and the result extracted
   * - ``6_final``
     - ``fill.tcl``, ``gds.py``
     - fill cells, DEF and netlist, then GDS with the kit's cell and SRAM layouts and those of placed blocks
   * - views, clock report
     - ``views.tcl``, ``clock_report.tcl``, ``clock_report.py``
     - Liberty a corner and the abstract LEF from the extracted level; clock pins a corner and the report, which writes ``6_final.clock.txt`` only when it passes

Stamps
------

A stage reruns when the content of its inputs changes, never on a file's date alone.
Before each stage ``flow/stamp.py`` writes ``build/LEVEL/STAGE.inputs``, with a SHA-256 of every input file and each ``NAME=VALUE`` that the stage depends on, and touches the file only when that text changes.
The stage's database depends on its ``.inputs`` file alone.

A stage's inputs are the previous stage's database, the technology set-up, the views of placed blocks, the common scripts it sources, its SDC and every ``flow/LEVEL/*.tcl``.
So an edit of any level file, even a setting that only the ECO reads, reruns that level from ``2_1_floorplan`` on.
A later stage is tried with a changed setting by running its script directly on a copy of the earlier database, in a build folder of its own.
Synthesis depends on the RTL list, the design description, its scripts, the technology set-up and the black boxes and period.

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
     - the level from its placed database to GDS, its clock report and, for a placed block, its views; it fails while the clock report fails
   * - ``views``
     - the partition's Liberty and LEF
   * - ``check-flow``, ``check-floorplan``, ``check-floorplan-top``
     - constraints, macros and supplies of the partition, and each level held to its floorplan targets (``FLOORPLAN_STAGE`` picks the database)
   * - ``test-flow-checks``, ``test-clock-report``
     - each flow check and the clock report seen to fail on its bad inputs in ``tests/cases/flow``
   * - ``ci``
     - the test command: model checks, the top's sign-off checks ``lock``, ``design``, ``bench``, ``coverage`` and ``mutants``, the partition's flow and floorplan checks, the checks' bad inputs, both levels placed and the early sign-off of each
   * - ``signoff``
     - both levels from a clean checkout to GDS, then ``signoff run`` on each
   * - ``handoff``
     - GDS, LEF, Liberty, netlist, SPEF and SDC of each level under ``build/handoff``
   * - ``images``
     - the layout pictures of the run records
   * - ``own-checks``, ``test-own-checks`` (``tests/checks.mk``)
     - scan shift, four-state simulation, idle power, correlation, stage margin and flat timing, and each of them seen to fail on its bad input in ``tests/cases/checks``

``THREADS`` sets the threads of every tool (8 by default) and ``BUILD`` the build folder.
