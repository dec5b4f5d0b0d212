KIT_DIR := $(PDK_ROOT)/ihp-sg13g2
# The kit's ihp-sg13g2.*.magic.rules read three times the wire capacitance of these rules and of
# the placement estimates, so every corner takes the kit's OpenRCX patterns.
RCX_RULES := $(KIT_DIR)/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
LAYER_MAP := $(KIT_DIR)/libs.tech/klayout/tech/sg13g2.map
STDCELL_GDS := $(KIT_DIR)/libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds
SRAM_GDS := $(KIT_DIR)/libs.ref/sg13g2_sram/gds
GDS_dmsc_part := $(STDCELL_GDS) $(SRAM_GDS)/RM_IHPSG13_1P_2048x64_c2_bm_bist.gds
GDS_dmsc_top := $(STDCELL_GDS) $(SRAM_GDS)/RM_IHPSG13_1P_1024x64_c2_bm_bist.gds $(BUILD)/dmsc_part/6_final.gds
backend_lefs = $(shell sed -n 's/^set \(tech_lef\|cell_lef\) //p; s/^set macro_lefs {\(.*\)}/\1/p' $(TECH_DIR)/tech.tcl) $(VIEWS_LEF_$(1))
VIEWS_LEF_dmsc_part :=
VIEWS_LEF_dmsc_top := $(BUILD)/dmsc_part/dmsc_part.lef
PART_VIEWS := $(BUILD)/dmsc_part/dmsc_part.lef $(foreach corner,slow typ fast,$(BUILD)/dmsc_part/dmsc_part_$(corner).lib)

.PHONY: backend-dmsc_part backend-dmsc_top test-clock-report

backend-dmsc_part: $(BUILD)/dmsc_part/6_final.gds $(PART_VIEWS) $(BUILD)/dmsc_part/6_final.clock.txt

backend-dmsc_top: $(BUILD)/dmsc_top/6_final.gds $(BUILD)/dmsc_top/6_final.clock.txt

# STAGES
# The back end continues from the placed database in the level's own folder.
backend_run = LEVEL=$(1) BUILD_DIR=$(BUILD)/$(1) SDC=$(4) RCX_RULES=$(RCX_RULES) \
	$(OPENROAD) -no_init -no_splash -exit -threads $(THREADS) $(3) > $(BUILD)/$(1)/$(2).log 2>&1 \
	|| (tail -5 $(BUILD)/$(1)/$(2).log; exit 1)

backend_prev_4_cts := 3_place.odb
backend_prev_5_1_grt := 4_cts.odb
backend_prev_5_2_antenna := 5_1_grt.odb
backend_prev_5_3_route := 5_2_antenna.odb
backend_prev_5_4_eco := 5_3_route.odb
backend_prev_5_5_mend := 5_4_eco.odb
backend_prev_6_final := 5_5_mend.odb
backend_script_4_cts := cts
backend_script_5_1_grt := route
backend_script_5_2_antenna := antenna
backend_script_5_3_route := route
backend_script_5_4_eco := eco
backend_script_5_5_mend := mend
backend_script_6_final := fill
# Files that a stage's script sources besides the common ones.
backend_sources_route := flow/common/detailed.tcl
backend_sources_eco := flow/common/detailed.tcl
backend_sources_mend := flow/common/detailed.tcl
backend_step_5_1_grt := global
backend_step_5_3_route := detailed

# The top's clock tree reads the partition's insertion delay from its clock report.
BACKEND_INPUTS_dmsc_part :=
BACKEND_INPUTS_dmsc_top := $(BUILD)/dmsc_part/6_final.clock.json

$(BUILD)/dmsc_part/6_final.clock.json: $(BUILD)/dmsc_part/6_final.clock.txt
	test -f $@

define backend_stage
$(BUILD)/$(1)/$(2).inputs: $(BUILD)/$(1)/$(backend_prev_$(2)) $(TECH) $(VIEWS_$(1)) $(BACKEND_INPUTS_$(1)) FORCE
	@$(PYTHON) flow/stamp.py $$@ $$(filter-out FORCE,$$^) flow/common/open.tcl flow/common/corners.tcl \
		flow/common/$(backend_script_$(2)).tcl $(backend_sources_$(backend_script_$(2))) $(wildcard flow/$(1)/*.tcl) $(SDC_$(1)) STEP=$(backend_step_$(2))

$(BUILD)/$(1)/$(2).odb: $(BUILD)/$(1)/$(2).inputs
	STEP=$(backend_step_$(2)) $$(call backend_run,$(1),$(2),flow/common/$(backend_script_$(2)).tcl,$(SDC_$(1)))
endef
$(foreach level,dmsc_part dmsc_top,$(foreach stage,4_cts 5_1_grt 5_2_antenna 5_3_route 5_4_eco 5_5_mend 6_final,$(eval $(call backend_stage,$(level),$(stage)))))

# The fill stage also writes the DEF and the netlist.
$(BUILD)/%/6_final.def $(BUILD)/%/6_final.v: $(BUILD)/%/6_final.odb
	test -f $@

# GDS
define backend_gds
$(BUILD)/$(1)/6_final.gds: $(BUILD)/$(1)/6_final.odb flow/common/gds.py $(filter $(BUILD)/%,$(GDS_$(1)))
	$(PYTHON_EXE) flow/common/gds.py --def $(BUILD)/$(1)/6_final.def --top $(1) --map $(LAYER_MAP) \
		--lef $$(call backend_lefs,$(1)) --gds $(GDS_$(1)) --out $$@ > $(BUILD)/$(1)/6_final.gds.log 2>&1 \
		|| (tail -5 $(BUILD)/$(1)/6_final.gds.log; exit 1)
endef
$(foreach level,dmsc_part dmsc_top,$(eval $(call backend_gds,$(level))))

# VIEWS
# Abstract and timing models of each routed level, each corner in a session of its own, from the
# constraints without their driving cell. The top reads the partition's; the top's own go only to
# the handoff.
views: $(PART_VIEWS)

define level_views
$(BUILD)/$(1)/views.sdc: $(SDC_$(1))
	sed '/^set_driving_cell/d' $$< > $$@

$(BUILD)/$(1)/$(1)_%.lib: $(BUILD)/$(1)/6_final.odb $(BUILD)/$(1)/views.sdc flow/common/views.tcl flow/common/corners.tcl $(VIEWS_$(1))
	CORNER=$$* $$(call backend_run,$(1),views_$$*,flow/common/views.tcl,$(BUILD)/$(1)/views.sdc)

$(BUILD)/$(1)/$(1).lef: $(BUILD)/$(1)/$(1)_slow.lib
	test -f $$@
endef
$(foreach level,dmsc_part dmsc_top,$(eval $(call level_views,$(level))))

# The hand-off writes the top's views from its final database as it stands: neither level's
# database nor the partition's views are made again, and a view older than the top's database is
# written again. The sessions take THREADS each, so they run one at a time.
TOP_VIEWS := $(foreach corner,slow typ fast,$(BUILD)/dmsc_top/dmsc_top_$(corner).lib) $(BUILD)/dmsc_top/dmsc_top.lef

.PHONY: top-views
top-views:
	test -f $(BUILD)/dmsc_top/6_final.odb
	for view in $(TOP_VIEWS); do test $$view -nt $(BUILD)/dmsc_top/6_final.odb || rm -f $$view; done
	$(MAKE) -j1 -o $(BUILD)/dmsc_top/6_final.odb $(addprefix -o ,$(PART_VIEWS)) $(TOP_VIEWS)

# CLOCK TREE REPORT
# Clock pins are read one corner a session; the placed tree is estimated, the routed one extracted.
parasitics_4_cts := placement
parasitics_6_final := extracted

define clock_pins
$(BUILD)/$(1)/$(2).clock_$(3).tsv: $(BUILD)/$(1)/$(2).odb flow/clock_report.tcl flow/common/corners.tcl
	CORNER=$(3) DATABASE=$$< OUT=$$@ PARASITICS=$(parasitics_$(2)) \
		$$(call backend_run,$(1),$(2).clock_$(3),flow/clock_report.tcl,$(SDC_$(1)))
endef
$(foreach level,dmsc_part dmsc_top,$(foreach stage,4_cts 6_final,$(foreach corner,slow typ fast,$(eval $(call clock_pins,$(level),$(stage),$(corner))))))

# At the top, the arrival at each partition's clock pin is listed with the partition's own insertion.
clock_blocks_dmsc_part :=
clock_blocks_dmsc_top := --blocks 'u_part*/clk' --insertion $(BUILD)/dmsc_part/6_final.clock.json
clock_inputs_dmsc_part :=
clock_inputs_dmsc_top := $(BUILD)/dmsc_part/6_final.clock.json

define clock_report
$(BUILD)/$(1)/$(2).clock.txt: $(foreach corner,slow typ fast,$(BUILD)/$(1)/$(2).clock_$(corner).tsv) $(clock_inputs_$(1)) flow/clock_report.py
	$(PYTHON) flow/clock_report.py --period $(shell echo "scale=3; $(PERIOD_PS) / 1000" | bc) --json $(BUILD)/$(1)/$(2).clock.json \
		$(clock_blocks_$(1)) $$(filter %.tsv,$$^) > $(BUILD)/$(1)/$(2).clock.log; status=$$$$?; cat $(BUILD)/$(1)/$(2).clock.log; \
		test $$$$status = 0 && cp $(BUILD)/$(1)/$(2).clock.log $$@
endef
$(foreach level,dmsc_part dmsc_top,$(foreach stage,4_cts 6_final,$(eval $(call clock_report,$(level),$(stage)))))

# The clock report must fail on a skewed tree with a slow clock pin, on a pin off its own clock's
# mean and on a pin of no clock or of two, and pass two clocks that each keep to their own mean.
test-clock-report:
	mkdir -p $(BUILD)/cases
	! $(PYTHON) flow/clock_report.py --period 11.428 tests/cases/flow/clock_skewed.tsv > $(BUILD)/cases/clock_skewed.log
	grep -q "FAIL slow: u_c/q_reg/CLK" $(BUILD)/cases/clock_skewed.log
	grep -q "FAIL typ: clock slew 180 ps" $(BUILD)/cases/clock_skewed.log
	@echo "PASS clock_skewed.tsv: the clock report failed as it should"
	! $(PYTHON) flow/clock_report.py --period 11.428 --blocks 'u_part*/clk' tests/cases/flow/partition_pins_skewed.tsv \
		> $(BUILD)/cases/partition_pins_skewed.log
	grep -q "FAIL fast: block clock pins spread over 0.900 ns" $(BUILD)/cases/partition_pins_skewed.log
	@echo "PASS partition_pins_skewed.tsv: the clock report failed as it should"
	! $(PYTHON) flow/clock_report.py --period 11.428 tests/cases/flow/clock_domain_skewed.tsv \
		> $(BUILD)/cases/clock_domain_skewed.log
	grep -q "FAIL slow: u_csr/r3_reg/CLK arrives +0.600 ns from the reg_clk mean" $(BUILD)/cases/clock_domain_skewed.log
	@echo "PASS clock_domain_skewed.tsv: the clock report failed as it should"
	! $(PYTHON) flow/clock_report.py --period 11.428 tests/cases/flow/clock_unclocked.tsv > $(BUILD)/cases/clock_unclocked.log
	grep -q "FAIL slow: clock pins reached by no clock: 1, u_test/q_reg/CLK" $(BUILD)/cases/clock_unclocked.log
	grep -q "FAIL slow: clock pins reached by more than one clock: 1, u_cdc/q_reg/CLK" $(BUILD)/cases/clock_unclocked.log
	@echo "PASS clock_unclocked.tsv: the clock report failed as it should"
	$(PYTHON) flow/clock_report.py --period 11.428 tests/cases/flow/clock_domains.tsv > $(BUILD)/cases/clock_domains.log \
		|| (cat $(BUILD)/cases/clock_domains.log; exit 1)
	grep -Eq "^slow +reg_clk +3 +1 +0.850 " $(BUILD)/cases/clock_domains.log
	@echo "PASS clock_domains.tsv: two clocks of different means passed as they should"
