# standard-cell power of the routed layout by unit and by group
POWER_BREAKDOWN_TOOL ?= openroad
POWER_BREAKDOWN_THREADS ?= 4

BREAKDOWN_DEF ?= $(FLOW)/final.def
BREAKDOWN_POWER_DIR ?= build/power
BREAKDOWN_SPEF ?= $(BREAKDOWN_POWER_DIR)/layout.spef
BREAKDOWN_FULL_LOAD_SAIF ?= $(BREAKDOWN_POWER_DIR)/full_load.saif
BREAKDOWN_IDLE_SAIF ?= $(BREAKDOWN_POWER_DIR)/idle.saif
BREAKDOWN_SDC ?= $(FUNC_SDC)
BREAKDOWN_DIR ?= $(BREAKDOWN_POWER_DIR)/breakdown

# The layouts of the earlier stages tell which stage added a cell.
BREAKDOWN_STAGE_DIR ?= $(patsubst %/,%,$(dir $(BREAKDOWN_DEF)))
BREAKDOWN_STAGES ?= floorplan scan_swap global_place place cts global_route

breakdown_run = BREAKDOWN_DEF=$(1) BREAKDOWN_SPEF=$(2) BREAKDOWN_SDC=$(3) BREAKDOWN_FULL_LOAD_SAIF=$(4) \
    BREAKDOWN_IDLE_SAIF=$(5) BREAKDOWN_DIR=$(6) \
    $(POWER_BREAKDOWN_TOOL) -exit -no_splash -threads $(POWER_BREAKDOWN_THREADS) flow/power_breakdown.tcl

.PHONY: power-breakdown power-breakdown-case

# The parasitics and activity are those of the power check on the routed layout
# (make check-power with POWER_LAYOUT=final POWER_PARASITICS=extract), so they are not rebuilt here.
power-breakdown:
	@mkdir -p $(BREAKDOWN_DIR)
	rm -f $(BREAKDOWN_DIR)/*.tsv $(BREAKDOWN_DIR)/*.txt
	$(call breakdown_run,$(BREAKDOWN_DEF),$(BREAKDOWN_SPEF),$(BREAKDOWN_SDC),$(BREAKDOWN_FULL_LOAD_SAIF),$(BREAKDOWN_IDLE_SAIF),$(BREAKDOWN_DIR)) \
	    > $(BREAKDOWN_DIR)/power_breakdown.log 2>&1 \
	    || { grep "^Error" $(BREAKDOWN_DIR)/power_breakdown.log; tail -n 5 $(BREAKDOWN_DIR)/power_breakdown.log; exit 1; }
	$(PYTHON) scripts/power_breakdown.py --dir $(BREAKDOWN_DIR) \
	    $(foreach stage,$(BREAKDOWN_STAGES),--stage $(stage)=$(BREAKDOWN_STAGE_DIR)/$(stage).def)

# The case leaves one pin without idle activity, and its tables have a report total 1% above the
# sum of their cells. Each must fail, as must a missing layout.
BREAKDOWN_CASE := tests/cases/power_breakdown_bad
BREAKDOWN_CASE_DIR := $(BREAKDOWN_DIR)/case

power-breakdown-case:
	@rm -rf $(BREAKDOWN_CASE_DIR)
	@mkdir -p $(BREAKDOWN_CASE_DIR)
	@if $(call breakdown_run,$(BREAKDOWN_CASE)/layout.def,$(BREAKDOWN_CASE)/layout.spef,$(BREAKDOWN_CASE)/mud_func.sdc,$(BREAKDOWN_CASE)/full_load.saif,$(BREAKDOWN_CASE)/idle.saif,$(BREAKDOWN_CASE_DIR)) \
	    > $(BREAKDOWN_CASE_DIR)/unannotated.log 2>&1; then \
	    echo "the power breakdown passed an activity file that leaves a pin without activity"; exit 1; \
	fi
	@grep "^Error" $(BREAKDOWN_CASE_DIR)/unannotated.log
	@grep -q "^Error: 1 pins have no activity in $(BREAKDOWN_CASE)/idle.saif" $(BREAKDOWN_CASE_DIR)/unannotated.log \
	    || { echo "the power breakdown failed the case, but not on its pin without activity"; exit 1; }
	@if $(call breakdown_run,$(BREAKDOWN_CASE)/missing.def,$(BREAKDOWN_CASE)/layout.spef,$(BREAKDOWN_CASE)/mud_func.sdc,$(BREAKDOWN_CASE)/full_load.saif,$(BREAKDOWN_CASE)/idle.saif,$(BREAKDOWN_CASE_DIR)) \
	    > $(BREAKDOWN_CASE_DIR)/missing.log 2>&1; then \
	    echo "the power breakdown passed without a layout"; exit 1; \
	fi
	@grep "^Error" $(BREAKDOWN_CASE_DIR)/missing.log
	@grep -q "^Error: no layout: " $(BREAKDOWN_CASE_DIR)/missing.log \
	    || { echo "the power breakdown failed without a layout, but not because it is missing"; exit 1; }
	@if $(PYTHON) scripts/power_breakdown.py --dir $(BREAKDOWN_CASE)/tables --out $(BREAKDOWN_CASE_DIR) > $(BREAKDOWN_CASE_DIR)/sum.log 2>&1; then \
	    echo "the power breakdown passed tables whose cells do not add up to the report's total"; exit 1; \
	fi
	@cat $(BREAKDOWN_CASE_DIR)/sum.log
	@grep -q "^power breakdown: the full load cells add up to" $(BREAKDOWN_CASE_DIR)/sum.log \
	    || { echo "the power breakdown failed the tables, but not on their sum"; exit 1; }
	@echo "the power breakdown fails on a pin without activity, a missing layout and a wrong sum, as it must"
