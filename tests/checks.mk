# OWN CHECKS
# The checks read the flow's databases where they stand and never ask make to build them,
# so a missing database fails the check instead of starting the flow.
VERIFY := $(BUILD)/verify
STDCELL_MODELS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
SRAM_MODELS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
CELL_MODELS := $(STDCELL_MODELS)/sg13g2_udp.v $(STDCELL_MODELS)/sg13g2_stdcell.v \
	$(SRAM_MODELS)/RM_IHPSG13_1P_1024x64_c2_bm_bist.v $(SRAM_MODELS)/RM_IHPSG13_1P_2048x64_c2_bm_bist.v \
	$(SRAM_MODELS)/RM_IHPSG13_1P_core_behavioral_bm_bist.v

.PHONY: check-floorplan-final test-check-floorplan-final
.PHONY: own-checks flat-netlists power-inputs check-scan check-xprop check-power-idle check-correlation check-margin \
	check-flat-timing check-drc-extra test-own-checks test-check-scan test-check-xprop test-check-power-idle \
	test-check-correlation test-check-margin test-check-flat-timing test-check-drc-extra

# ROUTED DATABASES AND SIGN-OFF PARASITICS
PART_CTS_ODB ?= $(BUILD)/dmsc_part/4_cts.odb
TOP_CTS_ODB ?= $(BUILD)/dmsc_top/4_cts.odb
PART_FINAL_ODB ?= $(BUILD)/dmsc_part/6_final.odb
TOP_FINAL_ODB ?= $(BUILD)/dmsc_top/6_final.odb
PART_SIGNOFF ?= $(BUILD)/signoff/dmsc_part
TOP_SIGNOFF ?= $(BUILD)/signoff/dmsc_top
SLOW_SPEF := parasitics/slow_1p08V_125C.spef
TYPICAL_SPEF := parasitics/typ_1p20V_25C.spef
FAST_SPEF := parasitics/fast_1p32V_m40C.spef

# EVERY CHECK
# Each check runs in a make of its own, so that a failing check does not stop the ones after it.
OWN_CHECKS := check-floorplan-final check-scan check-xprop check-power-idle check-correlation check-margin check-flat-timing \
	check-drc-extra
OWN_CHECKS_SUMMARY ?= $(VERIFY)/own_checks.txt

own-checks:
	mkdir -p $(VERIFY)/logs
	$(PYTHON) tests/checks/run_checks.py --logs $(VERIFY)/logs --summary $(OWN_CHECKS_SUMMARY) $(OWN_CHECKS)

need_file = @test -f $(1) || (echo "$(2) FAIL missing $(1)"; exit 1)
write_netlist = DATABASE=$(1) NETLIST=$(2) EDIT=$(3) $(OPENROAD) -no_init -no_splash -exit tests/checks/write_netlist.tcl \
	> $(2).log 2>&1 || (tail -5 $(2).log; echo "netlist from $(1) FAIL"; exit 1)

# FLOORPLAN ON THE FINAL PLACEMENT
# Each level's outline, pins, halos, chains and utilization, read from the placement stage's final
# database (3_place.odb, after repair and legalization, before the clock tree): utilization at or
# above the level's target and at most two points above it. The clock tree, hold repair, diodes
# and the ECO add cells later; the floorplan targets are set on the placement.
PART_PLACE_ODB ?= $(BUILD)/dmsc_part/3_place.odb
TOP_PLACE_ODB ?= $(BUILD)/dmsc_top/3_place.odb
FLOORPLAN_DIR := $(VERIFY)/floorplan
floorplan_facts = LEVEL=$(1) BUILD_DIR=$(BUILD)/$(1) SDC=constraints/$(1).func.sdc DATABASE=$(2) FACTS=$(3) \
	$(OPENROAD) -no_init -no_splash -exit -threads $(THREADS) flow/common/floorplan_facts.tcl > $(3).log 2>&1

check-floorplan-final:
	$(call need_file,$(PART_PLACE_ODB),CHECK-FLOORPLAN-FINAL)
	$(call need_file,$(TOP_PLACE_ODB),CHECK-FLOORPLAN-FINAL)
	mkdir -p $(FLOORPLAN_DIR)
	@status=0; \
	for entry in dmsc_part:$(PART_PLACE_ODB) dmsc_top:$(TOP_PLACE_ODB); do \
		level=$${entry%%:*}; database=$${entry#*:}; facts=$(FLOORPLAN_DIR)/$$level.json; rm -f $$facts; \
		$(call floorplan_facts,$$level,$$database,$$facts) || true; \
		if $(PYTHON) flow/check_floorplan.py $$level $$facts --final > $$facts.txt 2>&1; then \
			cat $$facts.txt; echo "CHECK-FLOORPLAN-FINAL PASS $$level: $$(tail -1 $$facts.txt)"; \
		else \
			cat $$facts.txt; echo "CHECK-FLOORPLAN-FINAL FAIL $$level: $$(tail -1 $$facts.txt)"; status=1; \
		fi; \
	done; exit $$status

# SCAN SHIFT
SCAN_DIR := $(VERIFY)/scan
scan_check = $(PYTHON) tests/checks/check_scan.py --bench tests/checks/scan_shift_tb.sv --models $(CELL_MODELS)

check-scan:
	$(call need_file,$(PART_FINAL_ODB),CHECK-SCAN)
	$(call need_file,$(TOP_FINAL_ODB),CHECK-SCAN)
	mkdir -p $(SCAN_DIR)
	$(call write_netlist,$(PART_FINAL_ODB),$(SCAN_DIR)/dmsc_part.v,)
	$(call write_netlist,$(TOP_FINAL_ODB),$(SCAN_DIR)/dmsc_top.v,)
	status=0; \
	$(scan_check) --level dmsc_part --netlist $(SCAN_DIR)/dmsc_part.v --work $(SCAN_DIR) || status=1; \
	$(scan_check) --level dmsc_top --netlist $(SCAN_DIR)/dmsc_top.v --netlist $(SCAN_DIR)/dmsc_part.v --work $(SCAN_DIR) \
		|| status=1; \
	exit $$status

# FOUR-STATE SIMULATION
XPROP_DIR := $(VERIFY)/xprop
xprop_check = $(PYTHON) tests/checks/check_xprop.py --bench tests/checks/xprop_tb.sv --models $(CELL_MODELS) \
	--netlist $(BUILD)/dmsc_top/1_synth.v --netlist $(BUILD)/dmsc_part/1_synth.v

check-xprop:
	$(xprop_check) --work $(XPROP_DIR)

# IDLE POWER
# Cells come from the typical Liberty through Yosys, the clock gate from its own model, and the
# SRAMs from the kit. With tracing on, Verilator 5.046 stops on the bench with an internal error
# in V3Localize unless its gate optimisation is off.
# The routed databases are copied before the netlists are written, and the power sessions read the
# copies, each with its sign-off run's typical extraction. A flow run that replaces a database
# during the check would otherwise leave the simulated netlist and the annotated one apart.
POWER_DIR ?= $(VERIFY)/power
POWER_BAD_DIR ?= $(VERIFY)/bad_power
POWER_TOP_ODB ?= $(TOP_FINAL_ODB)
POWER_PART_ODB ?= $(PART_FINAL_ODB)
VERILATOR ?= verilator
TYPICAL_CELLS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
POWER_MODELS := tests/checks/sg13g2_slgcp_1.sv $(SRAM_MODELS)/RM_IHPSG13_1P_1024x64_c2_bm_bist.v \
	$(SRAM_MODELS)/RM_IHPSG13_1P_2048x64_c2_bm_bist.v $(SRAM_MODELS)/RM_IHPSG13_1P_core_behavioral_bm_bist.v
verilate = $(VERILATOR) --binary --timing -j $(THREADS) -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN
power_model = $(verilate) -fno-gate --trace-saif --top-module power_harness -Mdir $(1)/netlist tests/checks/power_harness.sv \
	tb/dmsc_tb.sv $(POWER_DIR)/dmsc_top.v $(2) $(POWER_DIR)/cells.v $(POWER_MODELS) \
	> $(1)/netlist_build.log 2>&1 || (tail -5 $(1)/netlist_build.log; exit 1)
power_check = env BUILD=$(BUILD) $(PYTHON) tests/checks/check_power_idle.py --rtl-model $(POWER_DIR)/rtl/Vdmsc_tb \
	--top-odb $(POWER_DIR)/dmsc_top.odb --part-odb $(POWER_DIR)/dmsc_part.odb --top-sdc $(SDC_dmsc_top) \
	--part-sdc $(SDC_dmsc_part) --top-spef $(TOP_SIGNOFF)/$(TYPICAL_SPEF) --part-spef $(PART_SIGNOFF)/$(TYPICAL_SPEF) \
	--period-ns 11.428 --jobs $(THREADS)

power-inputs:
	$(call need_file,$(POWER_TOP_ODB),CHECK-POWER-IDLE)
	$(call need_file,$(POWER_PART_ODB),CHECK-POWER-IDLE)
	mkdir -p $(POWER_DIR)
	$(verilate) -O3 --top-module dmsc_tb -Mdir $(POWER_DIR)/rtl tb/dmsc_tb.sv $(call rtl_files,dmsc_top) $(POWER_MODELS) \
		> $(POWER_DIR)/rtl_build.log 2>&1 || (tail -5 $(POWER_DIR)/rtl_build.log; exit 1)
	cmp -s $(POWER_TOP_ODB) $(POWER_DIR)/dmsc_top.odb || cp $(POWER_TOP_ODB) $(POWER_DIR)/dmsc_top.odb
	cmp -s $(POWER_PART_ODB) $(POWER_DIR)/dmsc_part.odb || cp $(POWER_PART_ODB) $(POWER_DIR)/dmsc_part.odb
	@$(call signed_off,$(POWER_DIR)/dmsc_top.odb,$(TOP_SIGNOFF),CHECK-POWER-IDLE)
	@$(call signed_off,$(POWER_DIR)/dmsc_part.odb,$(PART_SIGNOFF),CHECK-POWER-IDLE)
	test $(POWER_DIR)/dmsc_top.v -nt $(POWER_DIR)/dmsc_top.odb \
		|| $(call write_netlist,$(POWER_DIR)/dmsc_top.odb,$(POWER_DIR)/dmsc_top.v,)
	test $(POWER_DIR)/dmsc_part.v -nt $(POWER_DIR)/dmsc_part.odb \
		|| $(call write_netlist,$(POWER_DIR)/dmsc_part.odb,$(POWER_DIR)/dmsc_part.v,)
	$(YOSYS) -q -p "read_liberty -ignore_miss_func $(TYPICAL_CELLS); write_verilog -noattr $(POWER_DIR)/cells.v"

check-power-idle: power-inputs
	$(call power_model,$(POWER_DIR),$(POWER_DIR)/dmsc_part.v)
	$(power_check) --netlist-model $(POWER_DIR)/netlist/Vpower_harness --work $(POWER_DIR)

# ESTIMATE AGAINST EXTRACTION
correlation_check = env BUILD=$(BUILD) $(PYTHON) tests/checks/check_correlation.py --level dmsc_part --sdc $(SDC_dmsc_part) \
	--odb $(PART_FINAL_ODB) --spef $(PART_SIGNOFF)/$(SLOW_SPEF)

check-correlation:
	@$(call signed_off,$(PART_FINAL_ODB),$(PART_SIGNOFF),CHECK-CORRELATION)
	$(correlation_check) --work $(VERIFY)/correlation

# STAGE MARGIN
# The clock tree stage runs the common script and the level's own clock script, and the margin is
# looked for in both.
margin_check = env BUILD=$(BUILD) $(PYTHON) tests/checks/check_margin.py --level $(1) --sdc $(SDC_$(1)) \
	--cts-odb $(2) --cts-script flow/common/cts.tcl --cts-script flow/$(1)/clock.tcl --final-odb $(3) \
	--spef $(4)/$(SLOW_SPEF)
part_margin = $(call margin_check,dmsc_part,$(PART_CTS_ODB),$(PART_FINAL_ODB),$(PART_SIGNOFF))
top_margin = $(call margin_check,dmsc_top,$(TOP_CTS_ODB),$(TOP_FINAL_ODB),$(TOP_SIGNOFF))

check-margin:
	@$(call signed_off,$(PART_FINAL_ODB),$(PART_SIGNOFF),CHECK-MARGIN)
	@$(call signed_off,$(TOP_FINAL_ODB),$(TOP_SIGNOFF),CHECK-MARGIN)
	status=0; \
	$(part_margin) --work $(VERIFY)/margin/dmsc_part || status=1; \
	$(top_margin) --work $(VERIFY)/margin/dmsc_top || status=1; \
	exit $$status

# FLAT TIMING
FLAT_DIR := $(VERIFY)/flat
flat_check = env TECH_DIR=$(TECH_DIR) $(PYTHON) tests/checks/check_flat_timing.py --top-netlist $(FLAT_DIR)/dmsc_top.v \
	--part-netlist $(FLAT_DIR)/dmsc_part.v \
	--top-spef-slow $(TOP_SIGNOFF)/$(SLOW_SPEF) --top-spef-fast $(TOP_SIGNOFF)/$(FAST_SPEF) \
	--part-spef-slow $(PART_SIGNOFF)/$(SLOW_SPEF) --part-spef-fast $(PART_SIGNOFF)/$(FAST_SPEF)

flat-netlists:
	@$(call signed_off,$(PART_FINAL_ODB),$(PART_SIGNOFF),CHECK-FLAT-TIMING)
	@$(call signed_off,$(TOP_FINAL_ODB),$(TOP_SIGNOFF),CHECK-FLAT-TIMING)
	mkdir -p $(FLAT_DIR)
	$(call write_netlist,$(PART_FINAL_ODB),$(FLAT_DIR)/dmsc_part.v,)
	$(call write_netlist,$(TOP_FINAL_ODB),$(FLAT_DIR)/dmsc_top.v,)

check-flat-timing: flat-netlists
	$(flat_check) --work $(FLAT_DIR) --mode func=constraints/dmsc_top.func.sdc --mode shift=constraints/dmsc_top.shift.sdc

# THE KIT'S EXTRA RULES
# The top's sign-off run checks the kit's main rules only, as its configuration says, so the top's
# GDS gets the extra rules here, in tiles run side by side. Each partition is checked to 40 um
# inside its edge; the rest of it is left to the partition's own sign-off run (not a release run),
# which has the extra rules.
TOP_FINAL_GDS ?= $(BUILD)/dmsc_top/6_final.gds
drc_extra_check = $(PYTHON_EXE) tests/checks/check_drc_extra.py --jobs $(THREADS)

check-drc-extra:
	@$(call signed_off,$(TOP_FINAL_GDS),$(TOP_SIGNOFF),CHECK-DRC-EXTRA)
	$(drc_extra_check) --gds $(TOP_FINAL_GDS) --top dmsc_top --work $(VERIFY)/drc_extra --inner dmsc_part

# FAILURES ON BAD INPUTS
expect_failure = $(PYTHON) tests/checks/expect_failure.py

test-own-checks: test-check-floorplan-final test-check-scan test-check-xprop test-check-power-idle test-check-correlation test-check-margin \
	test-check-flat-timing test-check-drc-extra

# The partition's facts from its placement, with a tenth of its cell area taken away or added
test-check-floorplan-final:
	$(call need_file,$(FLOORPLAN_DIR)/dmsc_part.json,TEST-CHECK-FLOORPLAN-FINAL)
	mkdir -p $(VERIFY)/bad_floorplan
	for scale in 0.9 1.1; do \
		$(PYTHON) -c "import json,sys; f=json.load(open(sys.argv[1])); f['cell_area']*=float(sys.argv[3]); json.dump(f,open(sys.argv[2],'w'))" \
			$(FLOORPLAN_DIR)/dmsc_part.json $(VERIFY)/bad_floorplan/dmsc_part_$$scale.json $$scale || exit 1; \
	done
	$(expect_failure) 'FAIL utilization [0-9.]+% below its target of 52.0%' -- \
		$(PYTHON) flow/check_floorplan.py dmsc_part $(VERIFY)/bad_floorplan/dmsc_part_0.9.json --final
	$(expect_failure) 'FAIL utilization [0-9.]+% over 54.0%' -- \
		$(PYTHON) flow/check_floorplan.py dmsc_part $(VERIFY)/bad_floorplan/dmsc_part_1.1.json --final

test-check-scan:
	$(call need_file,$(PART_FINAL_ODB),TEST-CHECK-SCAN)
	$(call need_file,$(TOP_FINAL_ODB),TEST-CHECK-SCAN)
	mkdir -p $(VERIFY)/bad_scan
	$(call write_netlist,$(PART_FINAL_ODB),$(VERIFY)/bad_scan/dmsc_part.v,tests/cases/checks/scan_enable_cut.tcl)
	$(expect_failure) 'SCAN MISMATCH chain' -- \
		$(scan_check) --level dmsc_part --netlist $(VERIFY)/bad_scan/dmsc_part.v --work $(VERIFY)/bad_scan
	$(call write_netlist,$(PART_FINAL_ODB),$(VERIFY)/bad_scan/dmsc_part_clean.v,)
	$(call write_netlist,$(TOP_FINAL_ODB),$(VERIFY)/bad_scan/dmsc_top.v,tests/cases/checks/scan_lockup_gate.tcl)
	$(expect_failure) 'CHECK-SCAN FAIL lockup latch scan_lockup_0_0 is not clocked by the branch' -- \
		$(scan_check) --level dmsc_top --netlist $(VERIFY)/bad_scan/dmsc_top.v --netlist $(VERIFY)/bad_scan/dmsc_part_clean.v \
		--work $(VERIFY)/bad_scan

test-check-xprop:
	$(expect_failure) 'XPROP UNKNOWN .* m_axis_tvalid x' -- \
		$(xprop_check) --work $(VERIFY)/bad_xprop --edit tests/cases/checks/xprop_merge_reset.sed

test-check-power-idle: power-inputs
	mkdir -p $(POWER_BAD_DIR)
	$(call write_netlist,$(POWER_DIR)/dmsc_part.odb,$(POWER_BAD_DIR)/dmsc_part.v,tests/cases/checks/power_root_gate_open.tcl)
	$(call power_model,$(POWER_BAD_DIR),$(POWER_BAD_DIR)/dmsc_part.v)
	$(expect_failure) 'CHECK-POWER-IDLE FAIL idle power is [0-9.]+% of full load' -- \
		$(power_check) --netlist-model $(POWER_BAD_DIR)/netlist/Vpower_harness --work $(POWER_BAD_DIR)

test-check-correlation:
	$(expect_failure) 'CHECK-CORRELATION FAIL [0-9]+ of [0-9]+ paths differ' -- \
		$(correlation_check) --work $(VERIFY)/bad_correlation --extra-tcl tests/cases/checks/correlation_wire_rc.tcl

test-check-margin:
	$(expect_failure) 'CHECK-MARGIN FAIL dmsc_part: [0-9]+ endpoints met the margin after the clock tree and fail at sign-off' -- \
		$(part_margin) --work $(VERIFY)/bad_margin/dmsc_part --extra-tcl tests/cases/checks/margin_late_derate.tcl
	$(expect_failure) 'CHECK-MARGIN FAIL dmsc_top: [0-9]+ endpoints met the margin after the clock tree and fail at sign-off' -- \
		$(top_margin) --work $(VERIFY)/bad_margin/dmsc_top --extra-tcl tests/cases/checks/margin_uncertainty_top.tcl

test-check-flat-timing: flat-netlists
	$(expect_failure) 'CHECK-FLAT-TIMING FAIL .*func_slow: setup slack' -- \
		$(flat_check) --work $(VERIFY)/bad_flat --mode func=tests/cases/checks/flat_timing_uncertainty.sdc

# A window around one of the top's edge-rail via stacks, with the stack's Metal2 and Metal3 pads taken away
test-check-drc-extra:
	$(call need_file,$(TOP_FINAL_GDS),TEST-CHECK-DRC-EXTRA)
	mkdir -p $(VERIFY)/bad_drc_extra
	$(PYTHON_EXE) tests/cases/checks/drc_bare_via_stack.py --gds $(TOP_FINAL_GDS) --top dmsc_top \
		--out $(VERIFY)/bad_drc_extra/bare_via_stack.gds --window-out $(VERIFY)/bad_drc_extra/window.txt
	$(expect_failure) 'CHECK-DRC-EXTRA FAIL .*M2\.d [0-9]+.*M3\.d [0-9]+' -- \
		$(drc_extra_check) --gds $(VERIFY)/bad_drc_extra/bare_via_stack.gds --top dmsc_top --work $(VERIFY)/bad_drc_extra/work \
		--window $$(cat $(VERIFY)/bad_drc_extra/window.txt)

# RESET CROSSINGS OF THE REGISTER SIDE
# The register side placed with its own clock tree and simulated with its delays while a core or
# register reset asserts across a reg_clk edge, on the RTL in RESET_RACE_RTL.
RESET_RACE_RTL ?= rtl

.PHONY: test-reset-race
test-reset-race: $(TECH)
	TECH_DIR=$(TECH_DIR) THREADS=$(THREADS) tests/reset_race/run.sh --rtl $(RESET_RACE_RTL) --build $(BUILD)/reset_race
