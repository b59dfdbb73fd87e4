SIM_TOOL ?= poppy
CHECKS_DIR ?= build/checks
CHECK_THREADS ?= 4
CHECK_TIMEOUT_S ?= 900

CHECK_RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
CHECK_SRAM_MODELS := rtl/sim/fakeregfile_128x64.sv rtl/sim/fakeregfile_64x64.sv
CHECK_CELL_MODELS := $(CHECKS_DIR)/models/asap7_cells.v

# Netlists run from X with the cell models and no timing. A time-out ends the run with status 124,
# which the judges count as a failure like any other exit status.
check_sim = timeout $(CHECK_TIMEOUT_S) $(SIM_TOOL) sim --timescale 1ns/1ps -nospecify \
    --threads $(CHECK_THREADS) --build-threads $(CHECK_THREADS) --top $(1)

.PHONY: check-scan check-scan-case check-reset check-reset-case

$(CHECK_CELL_MODELS): scripts/cell_models.py
	python3 scripts/cell_models.py --out $@

# scan shift
SCAN_NETLIST ?= build/flow/place.v
SCAN_REPORT ?= build/flow/reports/scan_chains.txt

check-scan: $(CHECK_CELL_MODELS)
	rm -rf $(CHECKS_DIR)/scan
	python3 scripts/check_scan.py bench --report $(SCAN_REPORT) --netlist $(SCAN_NETLIST) --out-dir $(CHECKS_DIR)/scan
	$(call check_sim,mud_scan_check) $(SCAN_NETLIST) $(CHECK_SRAM_MODELS) $(CHECK_CELL_MODELS) \
	    $(CHECKS_DIR)/scan/mud_scan_check.sv > $(CHECKS_DIR)/scan/sim.log 2>&1; \
	python3 scripts/check_scan.py judge --plan $(CHECKS_DIR)/scan/plan.json --log $(CHECKS_DIR)/scan/sim.log \
	    --status $$? --label $(notdir $(SCAN_NETLIST)) > $(CHECKS_DIR)/scan/result.txt 2>&1; \
	status=$$?; cat $(CHECKS_DIR)/scan/result.txt; exit $$status

# The case breaks one link of chain 3, so the check must fail on that chain.
check-scan-case: $(CHECK_CELL_MODELS)
	rm -rf $(CHECKS_DIR)/scan-case
	mkdir -p $(CHECKS_DIR)/scan-case
	python3 tests/cases/scan_broken_link/make_case.py --netlist $(SCAN_NETLIST) --report $(SCAN_REPORT) \
	    --out $(CHECKS_DIR)/scan-case/mud.v
	python3 scripts/check_scan.py bench --report $(SCAN_REPORT) --netlist $(CHECKS_DIR)/scan-case/mud.v \
	    --out-dir $(CHECKS_DIR)/scan-case
	$(call check_sim,mud_scan_check) $(CHECKS_DIR)/scan-case/mud.v $(CHECK_SRAM_MODELS) $(CHECK_CELL_MODELS) \
	    $(CHECKS_DIR)/scan-case/mud_scan_check.sv > $(CHECKS_DIR)/scan-case/sim.log 2>&1; \
	if python3 scripts/check_scan.py judge --plan $(CHECKS_DIR)/scan-case/plan.json \
	    --log $(CHECKS_DIR)/scan-case/sim.log --status $$? --label case > $(CHECKS_DIR)/scan-case/result.txt 2>&1; then \
	    cat $(CHECKS_DIR)/scan-case/result.txt; echo "the scan check passed a netlist with a broken link"; exit 1; \
	fi; \
	cat $(CHECKS_DIR)/scan-case/result.txt; \
	grep -q "^FAIL chain 3:" $(CHECKS_DIR)/scan-case/result.txt \
	    || { echo "the scan check failed the case, but not on chain 3"; exit 1; }; \
	echo "the scan check fails on the broken link, as it must"

# four-state reset, on the RTL and on a netlist
RESET_NETLIST ?= build/flow/place.v

define reset_run
mkdir -p $(CHECKS_DIR)/reset/$(1); \
$(call check_sim,mud_reset_check) $(2) $(CHECK_SRAM_MODELS) $(CHECK_CELL_MODELS) $(CHECKS_DIR)/reset/mud_reset_check.sv \
    > $(CHECKS_DIR)/reset/$(1)/sim.log 2>&1; \
python3 scripts/check_reset.py judge --log $(CHECKS_DIR)/reset/$(1)/sim.log --status $$? --label $(1) \
    > $(CHECKS_DIR)/reset/$(1)/result.txt 2>&1
endef

# Both runs go ahead even when the first fails, and the target fails when either does.
check-reset: $(CHECK_CELL_MODELS)
	rm -rf $(CHECKS_DIR)/reset
	python3 scripts/check_reset.py bench --out $(CHECKS_DIR)/reset/mud_reset_check.sv
	@failed=0; \
	$(call reset_run,rtl,$(CHECK_RTL_FILES)) || failed=1; \
	cat $(CHECKS_DIR)/reset/rtl/result.txt; \
	$(call reset_run,$(basename $(notdir $(RESET_NETLIST))),$(RESET_NETLIST)) || failed=1; \
	cat $(CHECKS_DIR)/reset/$(basename $(notdir $(RESET_NETLIST)))/result.txt; \
	exit $$failed

# The case is the RTL with the reset taken off the results port's valid register.
RESET_CASE := tests/cases/reset_no_valid_reset

check-reset-case: $(CHECK_CELL_MODELS)
	python3 $(RESET_CASE)/make_case.py --check
	rm -rf $(CHECKS_DIR)/reset-case
	mkdir -p $(CHECKS_DIR)/reset-case
	python3 scripts/check_reset.py bench --out $(CHECKS_DIR)/reset-case/mud_reset_check.sv
	$(call check_sim,mud_reset_check) $(filter-out rtl/mud_res_out.sv,$(CHECK_RTL_FILES)) $(RESET_CASE)/mud_res_out.sv \
	    $(CHECK_SRAM_MODELS) $(CHECK_CELL_MODELS) $(CHECKS_DIR)/reset-case/mud_reset_check.sv \
	    > $(CHECKS_DIR)/reset-case/sim.log 2>&1; \
	if python3 scripts/check_reset.py judge --log $(CHECKS_DIR)/reset-case/sim.log --status $$? --label case \
	    > $(CHECKS_DIR)/reset-case/result.txt 2>&1; then \
	    cat $(CHECKS_DIR)/reset-case/result.txt; echo "the reset check passed the RTL without the valid reset"; exit 1; \
	fi; \
	cat $(CHECKS_DIR)/reset-case/result.txt; \
	grep -q "^FAIL res_tvalid is unknown" $(CHECKS_DIR)/reset-case/result.txt \
	    || { echo "the reset check failed the case, but not on res_tvalid"; exit 1; }; \
	echo "the reset check fails on the missing reset, as it must"
