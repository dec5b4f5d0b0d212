# OWN CHECKS
# The checks read the flow's databases where they stand and never ask make to build them,
# so a missing database fails the check instead of starting the flow.
VERIFY := $(BUILD)/verify
STDCELL_MODELS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
SRAM_MODELS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
CELL_MODELS := $(STDCELL_MODELS)/sg13g2_udp.v $(STDCELL_MODELS)/sg13g2_stdcell.v \
	$(SRAM_MODELS)/RM_IHPSG13_1P_1024x64_c2_bm_bist.v $(SRAM_MODELS)/RM_IHPSG13_1P_2048x64_c2_bm_bist.v \
	$(SRAM_MODELS)/RM_IHPSG13_1P_core_behavioral_bm_bist.v

.PHONY: own-checks flat-netlists power-inputs check-scan check-xprop check-power-idle check-correlation check-margin \
	check-flat-timing test-own-checks test-check-scan test-check-xprop test-check-power-idle test-check-correlation \
	test-check-margin test-check-flat-timing

own-checks: check-scan check-xprop check-power-idle check-correlation check-margin check-flat-timing

need_file = @test -f $(1) || (echo "$(2) FAIL missing $(1)"; exit 1)
write_netlist = DATABASE=$(1) NETLIST=$(2) EDIT=$(3) $(OPENROAD) -no_init -no_splash -exit tests/checks/write_netlist.tcl \
	> $(2).log 2>&1 || (tail -5 $(2).log; echo "netlist from $(1) FAIL"; exit 1)

# SCAN SHIFT
SCAN_DIR := $(VERIFY)/scan
scan_check = $(PYTHON) tests/checks/check_scan.py --bench tests/checks/scan_shift_tb.sv --models $(CELL_MODELS)

check-scan:
	$(call need_file,$(BUILD)/dmsc_part/3_place.odb,CHECK-SCAN)
	$(call need_file,$(BUILD)/dmsc_top/3_place.odb,CHECK-SCAN)
	mkdir -p $(SCAN_DIR)
	$(call write_netlist,$(BUILD)/dmsc_part/3_place.odb,$(SCAN_DIR)/dmsc_part.v,)
	$(call write_netlist,$(BUILD)/dmsc_top/3_place.odb,$(SCAN_DIR)/dmsc_top.v,)
	$(scan_check) --level dmsc_part --netlist $(SCAN_DIR)/dmsc_part.v --work $(SCAN_DIR)
	$(scan_check) --level dmsc_top --netlist $(SCAN_DIR)/dmsc_top.v --netlist $(SCAN_DIR)/dmsc_part.v --work $(SCAN_DIR)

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
# The placed databases are copied before the netlists are written, and the power sessions read the
# copies. A flow run that replaces a database during the check would otherwise leave the simulated
# netlist and the annotated one apart.
POWER_DIR ?= $(VERIFY)/power
POWER_BAD_DIR ?= $(VERIFY)/bad_power
POWER_TOP_ODB ?= $(BUILD)/dmsc_top/3_place.odb
POWER_PART_ODB ?= $(BUILD)/dmsc_part/3_place.odb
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
	--part-sdc $(SDC_dmsc_part) --period-ns 11.428 --jobs $(THREADS)

power-inputs:
	$(call need_file,$(POWER_TOP_ODB),CHECK-POWER-IDLE)
	$(call need_file,$(POWER_PART_ODB),CHECK-POWER-IDLE)
	mkdir -p $(POWER_DIR)
	$(verilate) -O3 --top-module dmsc_tb -Mdir $(POWER_DIR)/rtl tb/dmsc_tb.sv $(call rtl_files,dmsc_top) $(POWER_MODELS) \
		> $(POWER_DIR)/rtl_build.log 2>&1 || (tail -5 $(POWER_DIR)/rtl_build.log; exit 1)
	test $(POWER_DIR)/dmsc_top.odb -nt $(POWER_TOP_ODB) || cp $(POWER_TOP_ODB) $(POWER_DIR)/dmsc_top.odb
	test $(POWER_DIR)/dmsc_part.odb -nt $(POWER_PART_ODB) || cp $(POWER_PART_ODB) $(POWER_DIR)/dmsc_part.odb
	test $(POWER_DIR)/dmsc_top.v -nt $(POWER_DIR)/dmsc_top.odb \
		|| $(call write_netlist,$(POWER_DIR)/dmsc_top.odb,$(POWER_DIR)/dmsc_top.v,)
	test $(POWER_DIR)/dmsc_part.v -nt $(POWER_DIR)/dmsc_part.odb \
		|| $(call write_netlist,$(POWER_DIR)/dmsc_part.odb,$(POWER_DIR)/dmsc_part.v,)
	$(YOSYS) -q -p "read_liberty -ignore_miss_func $(TYPICAL_CELLS); write_verilog -noattr $(POWER_DIR)/cells.v"

check-power-idle: power-inputs
	$(call power_model,$(POWER_DIR),$(POWER_DIR)/dmsc_part.v)
	$(power_check) --netlist-model $(POWER_DIR)/netlist/Vpower_harness --work $(POWER_DIR)

# ROUTED DATABASES AND SIGN-OFF PARASITICS
PART_CTS_ODB ?= $(BUILD)/dmsc_part/4_cts.odb
PART_FINAL_ODB ?= $(BUILD)/dmsc_part/6_final.odb
TOP_FINAL_ODB ?= $(BUILD)/dmsc_top/6_final.odb
PART_SIGNOFF ?= $(BUILD)/signoff/dmsc_part
TOP_SIGNOFF ?= $(BUILD)/signoff/dmsc_top
SLOW_SPEF := parasitics/slow_1p08V_125C.spef
FAST_SPEF := parasitics/fast_1p32V_m40C.spef

# ESTIMATE AGAINST EXTRACTION
correlation_check = env BUILD=$(BUILD) $(PYTHON) tests/checks/check_correlation.py --level dmsc_part --sdc $(SDC_dmsc_part) \
	--odb $(PART_FINAL_ODB) --spef $(PART_SIGNOFF)/$(SLOW_SPEF)

check-correlation:
	$(correlation_check) --work $(VERIFY)/correlation

# STAGE MARGIN
margin_check = env BUILD=$(BUILD) $(PYTHON) tests/checks/check_margin.py --level dmsc_part --sdc $(SDC_dmsc_part) \
	--cts-odb $(PART_CTS_ODB) --cts-script flow/common/cts.tcl --final-odb $(PART_FINAL_ODB) \
	--spef $(PART_SIGNOFF)/$(SLOW_SPEF)

check-margin:
	$(margin_check) --work $(VERIFY)/margin

# FLAT TIMING
FLAT_DIR := $(VERIFY)/flat
flat_check = env TECH_DIR=$(TECH_DIR) $(PYTHON) tests/checks/check_flat_timing.py --top-netlist $(FLAT_DIR)/dmsc_top.v \
	--part-netlist $(FLAT_DIR)/dmsc_part.v \
	--top-spef-slow $(TOP_SIGNOFF)/$(SLOW_SPEF) --top-spef-fast $(TOP_SIGNOFF)/$(FAST_SPEF) \
	--part-spef-slow $(PART_SIGNOFF)/$(SLOW_SPEF) --part-spef-fast $(PART_SIGNOFF)/$(FAST_SPEF)

flat-netlists:
	$(call need_file,$(PART_FINAL_ODB),CHECK-FLAT-TIMING)
	$(call need_file,$(TOP_FINAL_ODB),CHECK-FLAT-TIMING)
	mkdir -p $(FLAT_DIR)
	$(call write_netlist,$(PART_FINAL_ODB),$(FLAT_DIR)/dmsc_part.v,)
	$(call write_netlist,$(TOP_FINAL_ODB),$(FLAT_DIR)/dmsc_top.v,)

check-flat-timing: flat-netlists
	$(flat_check) --work $(FLAT_DIR) --mode func=constraints/dmsc_top.func.sdc --mode shift=constraints/dmsc_top.shift.sdc

# FAILURES ON BAD INPUTS
expect_failure = $(PYTHON) tests/checks/expect_failure.py

test-own-checks: test-check-scan test-check-xprop test-check-power-idle test-check-correlation test-check-margin \
	test-check-flat-timing

test-check-scan:
	$(call need_file,$(BUILD)/dmsc_part/3_place.odb,TEST-CHECK-SCAN)
	mkdir -p $(VERIFY)/bad_scan
	$(call write_netlist,$(BUILD)/dmsc_part/3_place.odb,$(VERIFY)/bad_scan/dmsc_part.v,tests/cases/checks/scan_enable_cut.tcl)
	$(expect_failure) 'SCAN MISMATCH chain' -- \
		$(scan_check) --level dmsc_part --netlist $(VERIFY)/bad_scan/dmsc_part.v --work $(VERIFY)/bad_scan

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
	$(expect_failure) 'met the margin after the clock tree and fail at sign-off' -- \
		$(margin_check) --work $(VERIFY)/bad_margin --extra-tcl tests/cases/checks/margin_late_derate.tcl

test-check-flat-timing: flat-netlists
	$(expect_failure) 'CHECK-FLAT-TIMING FAIL .*func_slow: setup slack' -- \
		$(flat_check) --work $(VERIFY)/bad_flat --mode func=tests/cases/checks/flat_timing_uncertainty.sdc
