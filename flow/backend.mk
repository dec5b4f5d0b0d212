BACKEND_DIR ?= $(BUILD)/dmsc_part_be
BACKEND_THREADS ?= 4
KIT_DIR := $(PDK_ROOT)/ihp-sg13g2
# The kit's ihp-sg13g2.*.magic.rules read three times the wire capacitance of these rules and of
# the placement estimates, so every corner takes the kit's OpenRCX patterns.
RCX_RULES := $(KIT_DIR)/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
KIT_GDS := $(KIT_DIR)/libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds \
	$(KIT_DIR)/libs.ref/sg13g2_sram/gds/RM_IHPSG13_1P_2048x64_c2_bm_bist.gds
LAYER_MAP := $(KIT_DIR)/libs.tech/klayout/tech/sg13g2.map
BACKEND_LEFS = $(shell sed -n 's/^set \(tech_lef\|cell_lef\) //p; s/^set macro_lefs {\(.*\)}/\1/p' $(TECH_DIR)/tech.tcl)

.PHONY: backend backend-route backend-gds backend-views backend-clock backend-import test-clock-report

backend: backend-gds backend-views backend-clock

backend-route: $(BACKEND_DIR)/6_final.odb

backend-gds: $(BACKEND_DIR)/6_final.gds

backend-views: $(BACKEND_DIR)/dmsc_part.lef $(foreach corner,slow typ fast,$(BACKEND_DIR)/dmsc_part_$(corner).lib)

backend-clock: $(BACKEND_DIR)/4_cts.clock.txt $(BACKEND_DIR)/6_final.clock.txt

# PLACED PARTITION
# The back end works on its own copy of the placed partition, so that reruns of the placement
# stages leave it alone. The copy is taken when missing; backend-import takes a new one.
$(BACKEND_DIR)/3_place.odb $(BACKEND_DIR)/1_synth.v:
	mkdir -p $(BACKEND_DIR)
	cp $(BUILD)/dmsc_part/$(notdir $@) $@

backend-import:
	mkdir -p $(BACKEND_DIR)
	cp $(BUILD)/dmsc_part/3_place.odb $(BUILD)/dmsc_part/1_synth.v $(BACKEND_DIR)/

# STAGES
backend_prev_4_cts := 3_place.odb
backend_prev_5_1_grt := 4_cts.odb
backend_prev_5_2_antenna := 5_1_grt.odb
backend_prev_5_3_route := 5_2_antenna.odb
backend_prev_6_final := 5_3_route.odb
backend_script_4_cts := cts
backend_script_5_1_grt := route
backend_script_5_2_antenna := antenna
backend_script_5_3_route := route
backend_script_6_final := fill
backend_step_5_1_grt := global
backend_step_5_3_route := detailed

backend_run = LEVEL=dmsc_part BUILD_DIR=$(BACKEND_DIR) SDC=$(SDC_dmsc_part) THREADS=$(BACKEND_THREADS) \
	$(2) $(OPENROAD) -no_init -no_splash -exit -threads $(BACKEND_THREADS) $(3) > $(BACKEND_DIR)/$(1).log 2>&1 \
	|| (tail -5 $(BACKEND_DIR)/$(1).log; exit 1)

define backend_stage
$(BACKEND_DIR)/$(1).inputs: $(BACKEND_DIR)/$(backend_prev_$(1)) $(TECH) FORCE
	@$(PYTHON) flow/stamp.py $$@ $$(filter-out FORCE,$$^) flow/common/open.tcl flow/common/corners.tcl \
		flow/common/$(backend_script_$(1)).tcl $(wildcard flow/dmsc_part/*.tcl) $(SDC_dmsc_part) STEP=$(backend_step_$(1))

$(BACKEND_DIR)/$(1).odb: $(BACKEND_DIR)/$(1).inputs
	$$(call backend_run,$(1),STEP=$(backend_step_$(1)) RCX_RULES=$(RCX_RULES),flow/common/$(backend_script_$(1)).tcl)
endef
$(foreach stage,4_cts 5_1_grt 5_2_antenna 5_3_route 6_final,$(eval $(call backend_stage,$(stage))))

# GDS
$(BACKEND_DIR)/6_final.gds: $(BACKEND_DIR)/6_final.odb flow/common/gds.py
	$(PYTHON_EXE) flow/common/gds.py --def $(BACKEND_DIR)/6_final.def --top dmsc_part --map $(LAYER_MAP) \
		--lef $(BACKEND_LEFS) --gds $(KIT_GDS) --out $@ > $(BACKEND_DIR)/6_final.gds.log 2>&1 \
		|| (tail -5 $(BACKEND_DIR)/6_final.gds.log; exit 1)

# VIEWS FOR THE TOP
# Each corner is written in a session of its own, from the constraints without their driving cell.
$(BACKEND_DIR)/views.sdc: $(SDC_dmsc_part)
	sed '/^set_driving_cell/d' $< > $@

$(BACKEND_DIR)/dmsc_part_%.lib: $(BACKEND_DIR)/6_final.odb $(BACKEND_DIR)/views.sdc flow/common/final_views.tcl flow/common/corners.tcl
	LEVEL=dmsc_part BUILD_DIR=$(BACKEND_DIR) SDC=$(BACKEND_DIR)/views.sdc THREADS=$(BACKEND_THREADS) CORNER=$* RCX_RULES=$(RCX_RULES) \
		$(OPENROAD) -no_init -no_splash -exit -threads $(BACKEND_THREADS) flow/common/final_views.tcl > $(BACKEND_DIR)/views_$*.log 2>&1 \
		|| (tail -5 $(BACKEND_DIR)/views_$*.log; exit 1)

$(BACKEND_DIR)/dmsc_part.lef: $(BACKEND_DIR)/dmsc_part_slow.lib
	test -f $@

# CLOCK TREE REPORT
# Clock pins are read one corner a session; the placed tree is estimated, the routed one extracted.
parasitics_4_cts := placement
parasitics_6_final := extracted

define clock_pins
$(BACKEND_DIR)/$(1).clock_$(2).tsv: $(BACKEND_DIR)/$(1).odb flow/clock_report.tcl flow/common/corners.tcl
	$$(call backend_run,$(1).clock_$(2),CORNER=$(2) DATABASE=$$< OUT=$$@ PARASITICS=$(parasitics_$(1)) RCX_RULES=$(RCX_RULES),flow/clock_report.tcl)
endef
$(foreach stage,4_cts 6_final,$(foreach corner,slow typ fast,$(eval $(call clock_pins,$(stage),$(corner)))))

$(BACKEND_DIR)/%.clock.txt: $(BACKEND_DIR)/%.clock_slow.tsv $(BACKEND_DIR)/%.clock_typ.tsv $(BACKEND_DIR)/%.clock_fast.tsv flow/clock_report.py
	$(PYTHON) flow/clock_report.py --period $(shell echo "scale=3; $(PERIOD_PS) / 1000" | bc) --json $(BACKEND_DIR)/$*.clock.json \
		$(filter %.tsv,$^) > $(BACKEND_DIR)/$*.clock.log; status=$$?; cat $(BACKEND_DIR)/$*.clock.log; \
		test $$status = 0 && cp $(BACKEND_DIR)/$*.clock.log $@

# The clock report must fail on a skewed tree with a slow clock pin.
test-clock-report:
	! $(PYTHON) flow/clock_report.py --period 11.428 tests/cases/flow/clock_skewed.tsv > $(BACKEND_DIR)/clock_skewed.log
	grep -q "FAIL slow: u_c/q_reg/CLK" $(BACKEND_DIR)/clock_skewed.log
	grep -q "FAIL typ: clock slew 180 ps" $(BACKEND_DIR)/clock_skewed.log
	@echo "PASS clock_skewed.tsv: the clock report failed as it should"
