PYTHON ?= python3
PYTHON_EXE ?= python3
OPENROAD ?= openroad
STA ?= sta
YOSYS ?= yosys
THREADS ?= 8
BUILD ?= build
TECH_DIR := $(BUILD)/tech

export TECH_DIR THREADS
export FLOW_DIR := flow
export TMPDIR := /tmp

DESIGN_dmsc_part ?= designs/dmsc_part.json
DESIGN_dmsc_top ?= design.json
BLACKBOXES_dmsc_part :=
BLACKBOXES_dmsc_top := dmsc_part
SDC_dmsc_part := constraints/dmsc_part.func.sdc
SDC_dmsc_top := constraints/dmsc_top.func.sdc
VIEWS_dmsc_part :=
VIEWS_dmsc_top := $(BUILD)/dmsc_part/dmsc_part.lef $(BUILD)/dmsc_part/dmsc_part_slow.lib $(BUILD)/dmsc_part/dmsc_part_typ.lib \
	$(BUILD)/dmsc_part/dmsc_part_fast.lib
PERIOD_PS := 11428

rtl_files = $(shell $(PYTHON) -c "import json,sys; print(' '.join(json.load(open(sys.argv[1]))['files']))" $(DESIGN_$(1)) 2>/dev/null)
openroad_run = LEVEL=$(1) BUILD_DIR=$(BUILD)/$(1) SDC=$(SDC_$(1)) \
	$(OPENROAD) -no_init -no_splash -exit -threads $(THREADS) flow/common/$(3).tcl > $(BUILD)/$(1)/$(2).log 2>&1 \
	|| (tail -5 $(BUILD)/$(1)/$(2).log; exit 1)

.PHONY: all tech dmsc_part dmsc_top synth views ci ci-flow check-flow check-floorplan check-floorplan-top test-flow-checks images clean-flow \
	signoff handoff FORCE
.DELETE_ON_ERROR:

all: dmsc_part dmsc_top

# TECHNOLOGY SET-UP
TECH := $(TECH_DIR)/tech.tcl $(TECH_DIR)/rc.tcl $(TECH_DIR)/tracks.tcl

tech: $(TECH)

$(TECH) &: flow/tech.py FORCE
	@$(PYTHON) flow/tech.py $(TECH_DIR)

# STAGES
# Each stage reruns when the hash of its inputs' content changes, never on a date alone.
prev_2_1_floorplan := 1_synth.v
prev_2_2_scan := 2_1_floorplan.odb
prev_2_3_pdn := 2_2_scan.odb
prev_3_1_global_place := 2_3_pdn.odb
prev_3_2_repair := 3_1_global_place.odb
prev_3_place := 3_2_repair.odb
script_2_1_floorplan := floorplan
script_2_2_scan := scan
script_2_3_pdn := pdn
script_3_1_global_place := global_place
script_3_2_repair := repair
script_3_place := detail_place
extra_3_1_global_place := flow/common/stitch.tcl flow/common/synchronizers.tcl
STAGES := 2_1_floorplan 2_2_scan 2_3_pdn 3_1_global_place 3_2_repair 3_place

define level_rules
$(BUILD)/$(1)/1_synth.inputs: $(TECH) FORCE
	@$(PYTHON) flow/stamp.py $$@ $$(call rtl_files,$(1)) $(DESIGN_$(1)) flow/common/synth.tcl flow/common/abc.script $(TECH) \
		BLACKBOXES=$(BLACKBOXES_$(1)) PERIOD=$(PERIOD_PS)

$(BUILD)/$(1)/1_synth.v: $(BUILD)/$(1)/1_synth.inputs
	LEVEL=$(1) OUT_DIR=$(BUILD)/$(1) DESIGN_JSON=$(DESIGN_$(1)) BLACKBOXES="$(BLACKBOXES_$(1))" ABC_PERIOD_PS=$(PERIOD_PS) \
		$(YOSYS) -q -l $(BUILD)/$(1)/1_synth.log -c flow/common/synth.tcl
	$(PYTHON) flow/cell_count.py $(BUILD)/$(1)/1_synth.stat.json $(1) > $(BUILD)/$(1)/1_synth.cells.txt
	@cat $(BUILD)/$(1)/1_synth.cells.txt

$(1): $(BUILD)/$(1)/3_place.json
endef

define stage_rules
$(BUILD)/$(1)/$(2).inputs: $(BUILD)/$(1)/$(prev_$(2)) $(TECH) $(VIEWS_$(1)) FORCE
	@$(PYTHON) flow/stamp.py $$@ $$(filter-out FORCE,$$^) flow/common/open.tcl flow/common/$(script_$(2)).tcl \
		$(extra_$(2)) $(wildcard flow/$(1)/*.tcl) $(SDC_$(1))

$(BUILD)/$(1)/$(2).odb: $(BUILD)/$(1)/$(2).inputs
	$(call openroad_run,$(1),$(2),$(script_$(2)))
endef

$(foreach level,dmsc_part dmsc_top,$(eval $(call level_rules,$(level))))
$(foreach level,dmsc_part dmsc_top,$(foreach stage,$(STAGES),$(eval $(call stage_rules,$(level),$(stage)))))

synth: $(BUILD)/dmsc_part/1_synth.v $(BUILD)/dmsc_top/1_synth.v

# REPORTS
$(BUILD)/%/3_place.json: $(BUILD)/%/3_place.odb flow/common/report.tcl
	$(call openroad_run,$*,3_place.report,report)

# BACK END
include flow/backend.mk

# CHECKS
# The check session's own exit status is not trusted: check_flow.py fails unless the log is complete.
check-flow: $(BUILD)/dmsc_part/3_1_global_place.odb
	-LEVEL=dmsc_part BUILD_DIR=$(BUILD)/dmsc_part SDC=$(SDC_dmsc_part) DATABASE=$< \
		$(OPENROAD) -no_init -no_splash -exit -threads $(THREADS) flow/common/check_flow.tcl > $(BUILD)/dmsc_part/check_flow.log 2>&1
	$(PYTHON) flow/check_flow.py $(BUILD)/dmsc_part/check_flow.log

ci-flow: check-flow

# Each level held to its floorplan targets on its placement, utilization included. An earlier
# FLOORPLAN_STAGE is read without the utilization band.
FLOORPLAN_STAGE ?= 3_place
floorplan_final = $(if $(filter 3_place,$(FLOORPLAN_STAGE)),--final)

# PART_UTILIZATION_CEILING (a percentage, empty by default) holds the placed partition to that figure
# in place of its band's top. It must be the figure of the partition's utilization miss in
# signoff/pending, and is refused while no such miss is listed.
PART_UTILIZATION_CEILING ?=
part_ceiling = $(if $(PART_UTILIZATION_CEILING),--ceiling $(PART_UTILIZATION_CEILING))
ceiling_listed = $(if $(PART_UTILIZATION_CEILING),listed=$$(grep -E "^check-floorplan-final +dmsc_part " signoff/pending \
	| grep -Eo "utilization [0-9.]+%" | head -1 | tr -dc "0-9."); test "$$listed" = "$(PART_UTILIZATION_CEILING)" \
	|| { echo "$(1) FAIL PART_UTILIZATION_CEILING $(PART_UTILIZATION_CEILING) is not the listed miss ($${listed:-none})"; exit 1; },:)

check-floorplan: $(BUILD)/dmsc_part/$(FLOORPLAN_STAGE).odb
	@$(call ceiling_listed,CHECK-FLOORPLAN)
	rm -f $(BUILD)/dmsc_part/floorplan.json
	-LEVEL=dmsc_part BUILD_DIR=$(BUILD)/dmsc_part SDC=$(SDC_dmsc_part) DATABASE=$< FACTS=$(BUILD)/dmsc_part/floorplan.json \
		$(OPENROAD) -no_init -no_splash -exit -threads $(THREADS) flow/common/floorplan_facts.tcl > $(BUILD)/dmsc_part/floorplan_facts.log 2>&1
	$(PYTHON) flow/check_floorplan.py dmsc_part $(BUILD)/dmsc_part/floorplan.json $(floorplan_final) $(part_ceiling)

check-floorplan-top: $(BUILD)/dmsc_top/$(FLOORPLAN_STAGE).odb
	rm -f $(BUILD)/dmsc_top/floorplan.json
	-LEVEL=dmsc_top BUILD_DIR=$(BUILD)/dmsc_top SDC=$(SDC_dmsc_top) DATABASE=$< FACTS=$(BUILD)/dmsc_top/floorplan.json \
		$(OPENROAD) -no_init -no_splash -exit -threads $(THREADS) flow/common/floorplan_facts.tcl > $(BUILD)/dmsc_top/floorplan_facts.log 2>&1
	$(PYTHON) flow/check_floorplan.py dmsc_top $(BUILD)/dmsc_top/floorplan.json $(floorplan_final)

# The partition's utilization cases read its placement, the others its global placement. The top's
# bad cases need its placement, and with it the partition's back end, so they run apart.
test-flow-checks: $(BUILD)/dmsc_part/3_1_global_place.odb $(BUILD)/dmsc_part/3_place.odb
	@$(call ceiling_listed,TEST-FLOW-CHECKS)
	$(PYTHON) flow/test_flow_checks.py facts $(BUILD)/cases/facts
	PART_UTILIZATION_CEILING=$(PART_UTILIZATION_CEILING) $(PYTHON) flow/test_flow_checks.py dmsc_part $(BUILD)/dmsc_part

.PHONY: test-flow-checks-top
test-flow-checks-top: $(BUILD)/dmsc_top/3_1_global_place.odb
	$(PYTHON) flow/test_flow_checks.py dmsc_top $(BUILD)/dmsc_top

# CONTINUOUS INTEGRATION
# The steps run in this order, and the first failure ends the run. The top's placement reads the
# routed partition's views, so CI places the partition only and gives the top's early sign-off its
# synthesized netlist. The partition's floorplan check, utilization included, and its utilization
# cases read its placement, 3_place.odb, which the early sign-off reads too. The top's floorplan
# check and its bad cases on a database are left to check-floorplan-top and test-flow-checks-top,
# after make dmsc_top.
SIGNOFF_PART ?= signoff/dmsc_part.toml
SIGNOFF_TOP ?= signoff/dmsc_top.toml

ci:
	OMP_NUM_THREADS=$(THREADS) OPENBLAS_NUM_THREADS=$(THREADS) $(PYTHON) tests/test_model.py
	signoff run signoff/dmsc_top.toml --only lock,design,bench,coverage,mutants -j $(THREADS) --out $(BUILD)/ci/top
	$(MAKE) ci-flow
	$(MAKE) $(BUILD)/dmsc_part/3_place.odb $(BUILD)/dmsc_top/1_synth.v
	$(MAKE) check-floorplan FLOORPLAN_STAGE=3_place
	$(MAKE) test-flow-checks
	$(MAKE) test-clock-report
	$(MAKE) test-top
	$(MAKE) test-dividers
	$(MAKE) test-reset-race
	signoff run $(SIGNOFF_PART) --early $(BUILD)/dmsc_part/3_place.odb -j $(THREADS) --out $(BUILD)/ci/early_part
	signoff run $(SIGNOFF_TOP) --early $(BUILD)/dmsc_top/1_synth.v -j $(THREADS) --out $(BUILD)/ci/early_top

# TOP BENCH
# The register port and stream benches of the top, with their wrong expectations and changed RTL.
.PHONY: test-top
test-top:
	tests/top/run.sh --build $(BUILD)/top_rtl

# DIVIDER COUNTS
# The partition bench and the top's stream bench with the partitions, on copies of the RTL with each
# allowed NUM_DIVIDERS, and the changed-RTL cases of tests/cases/dividers.
.PHONY: test-dividers
test-dividers:
	WORK_DIR=$(BUILD)/part_rtl/dividers tests/dividers.sh

# SIGN-OFF
# Both levels from the RTL to GDS, each judged by the sign-off command, then every own check on the
# final databases with the parasitics of these sign-off runs. The partition goes first, since the
# top's levels and decks checks read its run. Every verdict is kept, and the target fails at the end
# if either level or any own check failed.
# The partition's sign-off runs beside the top's back end, on PART_SIGNOFF_JOBS threads of its own.
SIGNOFF_OUT ?= $(BUILD)/signoff
PART_SIGNOFF_JOBS ?= 4
signoff:
	mkdir -p $(SIGNOFF_OUT)
	$(MAKE) backend-dmsc_part
	signoff run $(SIGNOFF_PART) -j $(PART_SIGNOFF_JOBS) --out $(SIGNOFF_OUT)/dmsc_part > $(SIGNOFF_OUT)/dmsc_part.log 2>&1 & \
		part=$$!; status=0; $(MAKE) backend-dmsc_top || status=1; wait $$part; \
		cat $(SIGNOFF_OUT)/dmsc_part.log; exit $$status
	$(MAKE) power-sources
	-signoff run $(SIGNOFF_TOP) -j $(THREADS) --out $(SIGNOFF_OUT)/dmsc_top -D part_run=$(SIGNOFF_OUT)/dmsc_part 2>&1 \
		| tee $(SIGNOFF_OUT)/dmsc_top.log
	-$(MAKE) own-checks PART_SIGNOFF=$(SIGNOFF_OUT)/dmsc_part TOP_SIGNOFF=$(SIGNOFF_OUT)/dmsc_top \
		OWN_CHECKS_SUMMARY=$(SIGNOFF_OUT)/own_checks.txt
	$(MAKE) stage-checksums STAGE_CHECKSUMS=$(SIGNOFF_OUT)/stage_checksums.txt
	@status=0; \
	for level in dmsc_part dmsc_top; do \
		verdict=$$(grep "^SIGNOFF" $(SIGNOFF_OUT)/$$level.log | tail -1); \
		echo "$$level: $${verdict:-no sign-off verdict}"; \
		case "$$verdict" in "SIGNOFF PASS"*|"SIGNOFF OPEN"*) ;; *) status=1 ;; esac; \
	done; \
	cat $(SIGNOFF_OUT)/own_checks.txt || status=1; \
	grep -q "^OWN CHECKS PASS" $(SIGNOFF_OUT)/own_checks.txt || status=1; \
	exit $$status

# STAGE CHECKSUMS
# The content hash of every stage's output of both levels, in stage order, so that two runs of one
# commit, on one machine or two, can be compared stage by stage to find where they part.
STAGE_CHECKSUMS ?= $(BUILD)/stage_checksums.txt
STAGE_FILES := 1_synth.v $(addsuffix .odb,$(STAGES) 4_cts 5_1_grt 5_2_antenna 5_3_route 5_4_eco 5_5_mend 6_final) 6_final.gds
.PHONY: stage-checksums
stage-checksums:
	@rm -f $(STAGE_CHECKSUMS)
	@for level in dmsc_part dmsc_top; do for file in $(STAGE_FILES); do \
		if [ -f $(BUILD)/$$level/$$file ]; then \
			echo "$$(sha256sum $(BUILD)/$$level/$$file | cut -c1-16)  $$level/$$file" >> $(STAGE_CHECKSUMS); \
		else echo "missing           $$level/$$file" >> $(STAGE_CHECKSUMS); fi; \
	done; done
	@cat $(STAGE_CHECKSUMS)

# SUPPLY SOURCES
# The top is fed at both ends of its TopMetal2 straps. Which straps the grid builds depends on the
# die's height, so the sources of the top's sign-off configuration are written from its final
# database before each sign-off run, never kept by hand.
TOP_POWER_SOURCES := signoff/dmsc_top.power.toml
.PHONY: power-sources
power-sources:
	test -f $(BUILD)/dmsc_top/6_final.odb || { echo "power-sources FAIL missing $(BUILD)/dmsc_top/6_final.odb"; exit 1; }
	DATABASE=$(BUILD)/dmsc_top/6_final.odb LAYER=TopMetal2 OUT=$(TOP_POWER_SOURCES) \
		$(OPENROAD) -no_init -no_splash -exit flow/power_sources.tcl > $(BUILD)/dmsc_top/power_sources.log 2>&1 \
		|| { tail -5 $(BUILD)/dmsc_top/power_sources.log; exit 1; }
	grep "points" $(BUILD)/dmsc_top/power_sources.log

# A database goes with a sign-off run's figures and parasitics only if that run read this very file.
signed_off = test -f $(1) -a -f $(2)/report.json || { echo "$(3) FAIL missing $(1) or $(2)/report.json"; exit 1; }; \
	grep -q "\"$$(sha256sum $(1) | cut -c1-64)\"" $(2)/report.json \
	|| { echo "$(3) FAIL $(1) is not the file that the sign-off run in $(2) read"; exit 1; }

# HANDOFF
# Each level as signed off: its final database and GDS must be the ones that its run in SIGNOFF_OUT
# read, and each corner's SPEF is that run's own, whose C_UNIT carries sign-off's scaling of the
# extracted capacitance. The top's abstract and timing views are written from its final database.
# The hand-off's Liberty models of both levels are timed on the sign-off run's parasitics of each
# corner, not on the flow's nominal extraction that the views in the build folder use.
HANDOFF ?= $(BUILD)/handoff
HANDOFF_LEVELS := dmsc_part dmsc_top
HANDOFF_CORNERS := slow:slow_1p08V_125C typ:typ_1p20V_25C fast:fast_1p32V_m40C
MANIFEST := $(HANDOFF)/manifest.txt
manifest_row = printf "%-30s %-31s %s\n" $(1) $(2) $(3) >> $(MANIFEST)

# HAND-OFF CONSTRAINTS
# The flow's SDCs propagate the clocks only inside the flow, after its clock tree stage, so the
# delivered ones are written with the clocks always propagated. Each is read in a fresh session with
# the delivered netlist, the kit's slow Liberty and the delivered slow Liberty of the level's blocks,
# and every clock must come out propagated. The flow's own functional SDC must fail that check.
HANDOFF_SDC_LIBERTY := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
	$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_2048x64_c2_bm_bist_slow_1p08V_125C.lib \
	$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_1024x64_c2_bm_bist_slow_1p08V_125C.lib
HANDOFF_BLOCKS := $(foreach level,$(HANDOFF_LEVELS),$(foreach block,$(BLACKBOXES_$(level)),$(level):$(block)))
handoff_sdc_check = $(PYTHON) flow/handoff_sdc.py check --sta $(STA) --top $$level --netlist $(HANDOFF)/$$level/$$level.v \
	$(foreach lib,$(HANDOFF_SDC_LIBERTY),--liberty $(lib)) $$blocks

handoff:
	@for level in $(HANDOFF_LEVELS); do for file in 6_final.odb 6_final.gds; do \
		$(call signed_off,$(BUILD)/$$level/$$file,$(SIGNOFF_OUT)/$$level,HANDOFF); \
	done; done
	$(MAKE) top-views
	@for level in $(HANDOFF_LEVELS); do for view in $$level.lef $${level}_slow.lib $${level}_typ.lib $${level}_fast.lib; do \
		test $(BUILD)/$$level/$$view -nt $(BUILD)/$$level/6_final.odb \
		|| { echo "HANDOFF FAIL $(BUILD)/$$level/$$view is missing or older than the database"; exit 1; }; \
	done; done
	rm -rf $(HANDOFF)
	mkdir -p $(HANDOFF)
	printf "%-10s %-8s %s\n" level verdict "sign-off run" > $(MANIFEST)
	for level in $(HANDOFF_LEVELS); do \
		verdict=$$(grep -o '"verdict": *"[A-Z]*"' $(SIGNOFF_OUT)/$$level/report.json | cut -d'"' -f4); \
		printf "%-10s %-8s %s\n" $$level $${verdict:-none} $(SIGNOFF_OUT)/$$level >> $(MANIFEST); \
	done
	printf "\n" >> $(MANIFEST)
	$(call manifest_row,file,"corner or mode",source)
	for level in $(HANDOFF_LEVELS); do \
		mkdir -p $(HANDOFF)/$$level; \
		for pair in 6_final.gds:$$level.gds 6_final.v:$$level.v $$level.lef:$$level.lef; do \
			cp $(BUILD)/$$level/$${pair%%:*} $(HANDOFF)/$$level/$${pair#*:} || exit 1; \
			$(call manifest_row,$$level/$${pair#*:},-,$(BUILD)/$$level/$${pair%%:*}); \
		done; \
		for pair in $(HANDOFF_CORNERS); do \
			corner=$${pair%%:*}; name=$${pair#*:}; spef=$(SIGNOFF_OUT)/$$level/parasitics/$$name.spef; \
			CORNER=$$corner DATABASE=$(BUILD)/$$level/6_final.odb SPEF=$$spef OUT=$(HANDOFF)/$$level/$${level}_$$corner.lib \
				$(call backend_run,$$level,handoff_$$corner,flow/common/handoff_views.tcl,$(BUILD)/$$level/views.sdc) || exit 1; \
			test -s $(HANDOFF)/$$level/$${level}_$$corner.lib || { echo "HANDOFF FAIL no $${level}_$$corner.lib"; exit 1; }; \
			$(call manifest_row,$$level/$${level}_$$corner.lib,$$name,"timed on $$spef"); \
			unit=$$(grep -m1 "^\*C_UNIT" $$spef | cut -d' ' -f2-); \
			test -n "$$unit" || { echo "HANDOFF FAIL no C_UNIT in $$spef"; exit 1; }; \
			cp $$spef $(HANDOFF)/$$level/$${level}_$$corner.spef || exit 1; \
			$(call manifest_row,$$level/$${level}_$$corner.spef,"$$name C_UNIT $$unit",$$spef); \
		done; \
		blocks=""; \
		for pair in $(HANDOFF_BLOCKS); do \
			if [ $${pair%%:*} = $$level ]; then blocks="$$blocks --liberty $(HANDOFF)/$${pair#*:}/$${pair#*:}_slow.lib"; fi; \
		done; \
		$(handoff_sdc_check) --sdc constraints/$$level.func.sdc --log $(BUILD)/$$level/handoff_sdc_flow.log --expect-ideal \
			|| exit 1; \
		for mode in func shift; do \
			$(PYTHON) flow/handoff_sdc.py write constraints/$$level.$$mode.sdc $(HANDOFF)/$$level/$$level.$$mode.sdc || exit 1; \
			$(handoff_sdc_check) --sdc $(HANDOFF)/$$level/$$level.$$mode.sdc --log $(BUILD)/$$level/handoff_sdc_$$mode.log \
				|| exit 1; \
			$(call manifest_row,$$level/$$level.$$mode.sdc,$$mode,"flow/handoff_sdc.py from constraints/$$level.$$mode.sdc"); \
		done; \
	done
	cat $(MANIFEST)

# LAYOUT PICTURES
images: $(foreach level,dmsc_part dmsc_top,runs/$(level)_place.png runs/$(level)_route.png)

define layout_facts
.PRECIOUS: $(BUILD)/%/$(1).facts.json
$(BUILD)/%/$(1).facts.json: $(BUILD)/%/$(1).odb flow/common/floorplan_facts.tcl
	rm -f $$@
	LEVEL=$$* BUILD_DIR=$(BUILD)/$$* SDC=$$(SDC_$$*) DATABASE=$$< FACTS=$$@ \
		$(OPENROAD) -no_init -no_splash -exit -threads $(THREADS) flow/common/floorplan_facts.tcl > $(BUILD)/$$*/$(1).facts.log 2>&1
endef
$(eval $(call layout_facts,3_place))
$(eval $(call layout_facts,5_5_mend))

runs/%_place.png: $(BUILD)/%/3_place.facts.json flow/layout_image.py
	$(PYTHON_EXE) flow/layout_image.py $< $@ 1000

runs/%_route.png: $(BUILD)/%/5_5_mend.facts.json flow/layout_image.py
	$(PYTHON_EXE) flow/layout_image.py $< $@ 1000

clean-flow:
	rm -rf $(BUILD)/dmsc_part $(BUILD)/dmsc_top $(TECH_DIR)

FORCE:

# OWN CHECKS
-include tests/checks.mk
