POWER_SIM_TOOL ?= poppy
POWER_REPORT_TOOL ?= openroad
POWER_THREADS ?= 4

# the layout under test, placed by default
POWER_LAYOUT ?= place
POWER_FLOW_DIR ?= build/flow
POWER_NETLIST ?= $(POWER_FLOW_DIR)/$(POWER_LAYOUT).v
POWER_DEF ?= $(POWER_FLOW_DIR)/$(POWER_LAYOUT).def
# placement, extract (the routed wires of the DEF) or a SPEF file
POWER_PARASITICS ?= placement
POWER_SDC ?= constraints/mud_func.sdc
# the bench's clock period, the grade's
POWER_PERIOD_NS ?= 0.889
POWER_DIR ?= build/power
POWER_LIMIT_PCT ?= 15

power_bench = $(shell python3 -c 'import json; d = json.load(open("design.json")); print(" ".join(d["bench"]["files"]))')
POWER_SIM_FILES = $(POWER_DIR)/sim/cells.v $(POWER_NETLIST) $(power_bench)

# The netlist runs in four states from X, with the cells' functions and without their delays.
power_sim = $(POWER_SIM_TOOL) sim -nospecify --timescale 1ns/1ps --threads $(POWER_THREADS) --build-threads $(POWER_THREADS) \
    --top mud_tb $(POWER_SIM_FILES) +test=workload +period_ns=$(POWER_PERIOD_NS)

.PHONY: check-power check-power-case

check-power: $(POWER_DIR)/full_load_power.txt $(POWER_DIR)/idle_power.txt
	python3 scripts/power_ratio.py check --full $(POWER_DIR)/full_load_power.txt --idle $(POWER_DIR)/idle_power.txt \
	    --limit-pct $(POWER_LIMIT_PCT) --summary $(POWER_DIR)/power_ratio.txt

# The activity files are part of the hand-off, so make keeps them.
.SECONDARY: $(POWER_DIR)/full_load.saif $(POWER_DIR)/idle.saif $(POWER_DIR)/sim/full_load_nets.saif $(POWER_DIR)/sim/idle_nets.saif

$(POWER_DIR)/sim/cells.v: scripts/cell_models.py
	mkdir -p $(@D)
	python3 scripts/cell_models.py --flavours L SL --out $@

# whole workload run, for the windows and the bench's verdict
$(POWER_DIR)/sim/windows.txt: $(POWER_SIM_FILES) tests/cases/workload_gram.hex scripts/power_ratio.py
	mkdir -p $(@D)
	rm -f $@
	$(power_sim) > $(POWER_DIR)/sim/workload.log 2>&1 || { tail -n 20 $(POWER_DIR)/sim/workload.log; exit 1; }
	python3 scripts/power_ratio.py windows --log $(POWER_DIR)/sim/workload.log > $@.new
	mv $@.new $@

# The run stops at the window's end, so it must end by the time limit, at that time.
$(POWER_DIR)/sim/%_nets.saif: $(POWER_DIR)/sim/windows.txt
	rm -f $@ $(POWER_DIR)/sim/$*.status
	set -- $$(grep "^$* " $<) && test $$# -eq 3 || { echo "no $* window in $<"; exit 1; }; \
	$(power_sim) --activity $@.new --activity-scope mud_tb.dut --activity-from $$2 -timeout $$3 \
	    --status $(POWER_DIR)/sim/$*.status --status-ended > $(POWER_DIR)/sim/$*.log 2>&1; \
	grep -qx "timeout $$3" $(POWER_DIR)/sim/$*.status \
	    || { echo "the $* window run did not end at $$3 ps"; tail -n 20 $(POWER_DIR)/sim/$*.log; exit 1; }
	mv $@.new $@

$(POWER_DIR)/%.saif: $(POWER_DIR)/sim/%_nets.saif $(POWER_DIR)/sim/windows.txt $(POWER_DEF) scripts/power_ratio.py
	set -- $$(grep "^$* " $(POWER_DIR)/sim/windows.txt) && \
	python3 scripts/power_ratio.py activity --saif $< --def $(POWER_DEF) --window-ps $$(($$3 - $$2)) --out $@.new
	mv $@.new $@

$(POWER_DIR)/full_load_power.txt $(POWER_DIR)/idle_power.txt &: $(POWER_DIR)/full_load.saif $(POWER_DIR)/idle.saif \
    $(POWER_DEF) $(filter-out placement extract,$(POWER_PARASITICS)) $(POWER_SDC) flow/power_report.tcl flow/settings.tcl
	rm -f $(POWER_DIR)/full_load_power.txt $(POWER_DIR)/idle_power.txt
	POWER_DEF=$(POWER_DEF) POWER_PARASITICS=$(POWER_PARASITICS) POWER_SDC=$(POWER_SDC) POWER_DIR=$(POWER_DIR) \
	    $(POWER_REPORT_TOOL) -exit -no_splash -threads $(POWER_THREADS) flow/power_report.tcl > $(POWER_DIR)/power_report.log 2>&1 \
	    || { rm -f $(POWER_DIR)/full_load_power.txt $(POWER_DIR)/idle_power.txt; tail -n 20 $(POWER_DIR)/power_report.log; exit 1; }

# The stored case has an idle window far above the limit, and an activity file in which nothing
# toggles. Each must fail, and for its own reason.
POWER_CASE := tests/cases/power_bad

check-power-case:
	mkdir -p $(POWER_DIR)/case
	@if python3 scripts/power_ratio.py check --full $(POWER_CASE)/full_load_power.txt --idle $(POWER_CASE)/idle_power.txt \
	    > $(POWER_DIR)/case/ratio.txt 2>&1 || ! grep -q "limit [0-9]*%: FAIL" $(POWER_DIR)/case/ratio.txt; then \
	    cat $(POWER_DIR)/case/ratio.txt; echo "the power check did not fail the case with too much idle power"; exit 1; \
	fi
	@if python3 scripts/power_ratio.py activity --saif $(POWER_CASE)/idle_nets.saif --def $(POWER_CASE)/layout.def \
	    --out $(POWER_DIR)/case/idle.saif > $(POWER_DIR)/case/activity.txt 2>&1 || ! grep -q "no net toggles" $(POWER_DIR)/case/activity.txt; then \
	    cat $(POWER_DIR)/case/activity.txt; echo "the power check did not refuse the activity file in which nothing toggles"; exit 1; \
	fi
	@cat $(POWER_DIR)/case/ratio.txt $(POWER_DIR)/case/activity.txt
	@echo "the power check fails on both bad cases, as it must"
