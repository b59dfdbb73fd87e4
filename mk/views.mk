# hand-off views of the routed block
VIEWS_DIR ?= $(FLOW)/views
VIEWS := $(VIEWS_DIR)
VIEW_LOGS ?= $(FLOW)/logs
VIEW_CORNERS := slow typical fast
VIEW_MODES := func shift
VIEW_WINDOWS := full_load idle

VIEW_SPEFS := $(foreach corner,$(VIEW_CORNERS),$(VIEWS)/mud_$(corner).spef)
VIEW_FUNC_LIBS := $(foreach corner,$(VIEW_CORNERS),$(VIEWS)/mud_$(corner).lib)
VIEW_SHIFT_LIBS := $(foreach corner,$(VIEW_CORNERS),$(VIEWS)/mud_shift_$(corner).lib)
VIEW_SDCS := $(foreach mode,$(VIEW_MODES),$(VIEWS)/mud_$(mode).sdc)
VIEW_POWER := $(foreach window,$(VIEW_WINDOWS),$(VIEWS)/mud_$(window)_power.txt $(VIEWS)/mud_$(window).saif)

VIEW_FILES := $(VIEWS)/mud.gds $(VIEWS)/mud.lef $(VIEWS)/mud.v $(VIEW_SPEFS) $(VIEW_FUNC_LIBS) $(VIEW_SHIFT_LIBS) \
    $(VIEW_SDCS) $(VIEW_POWER)

# The sign-off run named in the manifest, as "NAME COMMIT"; empty takes the last sign-off row of runs/runs.csv.
SIGNOFF_RUN ?=

.PHONY: views check-model-arcs check-model-arcs-case view-slack

views: $(VIEWS)/manifest.txt

# The manifest names the commit and the state of the tree, which change while the views stay
# the same, so it is written on every run.
$(VIEWS)/manifest.txt: $(VIEW_FILES) scripts/view_manifest.py FORCE
	$(PYTHON) scripts/view_manifest.py --out $@ $(if $(strip $(SIGNOFF_RUN)),--signoff-run "$(SIGNOFF_RUN)") $(VIEW_FILES)

# The parasitics of each corner are extracted by their own rule and kept for the hand-off.
.PRECIOUS: $(VIEWS)/mud_%.spef

# layout
$(VIEWS)/mud.gds: $(FLOW)/final.gds
	@mkdir -p $(@D)
	cp $< $@

$(VIEWS)/mud.lef $(VIEWS)/mud.v &: $(FLOW)/final.odb flow/settings.tcl flow/view_layout.tcl
	@test -n "$(PNR_TOOL)" || { echo "tools/tools.mk sets no PNR_TOOL"; exit 1; }
	@mkdir -p $(VIEWS) $(VIEW_LOGS)
	FLOW_DIR=$(FLOW) VIEWS_DIR=$(VIEWS) $(PNR) flow/view_layout.tcl > $(VIEW_LOGS)/view_layout.log 2>&1 \
	    || { rm -f $(VIEWS)/mud.lef $(VIEWS)/mud.v; tail -n 30 $(VIEW_LOGS)/view_layout.log; exit 1; }

# parasitics
# The default folder is that of the skew check, whose rule extracts them. Another folder gets its own run.
$(SPEF_VIEWS): flow/spef_extract.tcl

ifneq ($(abspath $(VIEWS)),$(abspath $(FLOW)/views))
$(VIEW_SPEFS) &: $(FLOW)/final.odb flow/spef.tcl flow/spef_extract.tcl flow/settings.tcl
	@test -n "$(PNR_TOOL)" || { echo "tools/tools.mk sets no PNR_TOOL"; exit 1; }
	@mkdir -p $(VIEWS) $(VIEW_LOGS)
	rm -f $(VIEW_SPEFS)
	FLOW_DIR=$(FLOW) SPEF_DIR=$(VIEWS) $(PNR) flow/spef.tcl > $(VIEW_LOGS)/view_spef.log 2>&1 \
	    || { rm -f $(VIEW_SPEFS); tail -n 30 $(VIEW_LOGS)/view_spef.log; exit 1; }
	@for view in $(VIEW_SPEFS); do test -s $$view || { echo "the extraction wrote no $$view"; exit 1; }; done
endif

# timing models, one session for each corner and mode
$(VIEW_FUNC_LIBS): $(VIEWS)/mud_%.lib: $(FLOW)/final.odb $(VIEWS)/mud_%.spef constraints/mud_func.sdc \
    flow/settings.tcl flow/view_liberty.tcl
	@test -n "$(PNR_TOOL)" || { echo "tools/tools.mk sets no PNR_TOOL"; exit 1; }
	@mkdir -p $(VIEW_LOGS)
	FLOW_DIR=$(FLOW) VIEWS_DIR=$(VIEWS) VIEW_CORNER=$* VIEW_MODE=func $(PNR) flow/view_liberty.tcl \
	    > $(VIEW_LOGS)/view_liberty_$*.log 2>&1 || { rm -f $@; tail -n 30 $(VIEW_LOGS)/view_liberty_$*.log; exit 1; }

# A shift model without arcs at the scan ports is deleted, so that it never reaches the hand-off.
MODEL_ARCS := --clock clk --clock ring_clk --setup "scan_in[0:8]" --setup scan_en --output "scan_out[0:8]"

$(VIEW_SHIFT_LIBS): $(VIEWS)/mud_shift_%.lib: $(FLOW)/final.odb $(VIEWS)/mud_%.spef constraints/mud_shift.sdc \
    flow/settings.tcl flow/view_liberty.tcl scripts/check_model_arcs.py
	@test -n "$(PNR_TOOL)" || { echo "tools/tools.mk sets no PNR_TOOL"; exit 1; }
	@mkdir -p $(VIEW_LOGS)
	FLOW_DIR=$(FLOW) VIEWS_DIR=$(VIEWS) VIEW_CORNER=$* VIEW_MODE=shift $(PNR) flow/view_liberty.tcl \
	    > $(VIEW_LOGS)/view_liberty_shift_$*.log 2>&1 || { rm -f $@; tail -n 30 $(VIEW_LOGS)/view_liberty_shift_$*.log; exit 1; }
	$(PYTHON) scripts/check_model_arcs.py $(MODEL_ARCS) $@ || { rm -f $@; exit 1; }

check-model-arcs: $(VIEW_SHIFT_LIBS)
	$(PYTHON) scripts/check_model_arcs.py $(MODEL_ARCS) $(VIEW_SHIFT_LIBS)

# The case is a shift model in which scan_in[3] has no hold arc, scan_en no arcs at all and
# scan_out[8] no clock-to-output arc, and each must fail.
MODEL_ARCS_CASE := tests/cases/model_arcs_bad

check-model-arcs-case:
	@mkdir -p $(FLOW)
	@if $(PYTHON) scripts/check_model_arcs.py $(MODEL_ARCS) $(MODEL_ARCS_CASE)/mud_shift_slow.lib \
	    > $(FLOW)/check_model_arcs_case.txt 2>&1; then \
	    cat $(FLOW)/check_model_arcs_case.txt; echo "the arc check passed a bad case"; exit 1; \
	fi
	@cat $(FLOW)/check_model_arcs_case.txt
	@grep -q "^FAIL .*: scan_in\[3\] has no hold_rising arc" $(FLOW)/check_model_arcs_case.txt \
	    && grep -q "^FAIL .*: scan_en has no setup_rising arc" $(FLOW)/check_model_arcs_case.txt \
	    && grep -q "^FAIL .*: scan_out\[8\] has no rising_edge arc" $(FLOW)/check_model_arcs_case.txt \
	    || { echo "the arc check failed the case, but not on each of its three faults"; exit 1; }
	@echo "the arc check fails on the bad case, as it must"

# constraints, one session for each mode with every corner
$(VIEW_SDCS): $(VIEWS)/mud_%.sdc: $(FLOW)/final.odb $(VIEW_SPEFS) constraints/mud_%.sdc flow/settings.tcl flow/view_sdc.tcl
	@test -n "$(PNR_TOOL)" || { echo "tools/tools.mk sets no PNR_TOOL"; exit 1; }
	@mkdir -p $(VIEW_LOGS)
	FLOW_DIR=$(FLOW) VIEWS_DIR=$(VIEWS) VIEW_MODE=$* $(PNR) flow/view_sdc.tcl > $(VIEW_LOGS)/view_sdc_$*.log 2>&1 \
	    || { rm -f $@; tail -n 30 $(VIEW_LOGS)/view_sdc_$*.log; exit 1; }

# power and its activity
# The power check's own rules make them, on the final layout with extracted wires as own-checks
# runs it, in a folder of their own so that a run of the check on the placed layout is never taken.
VIEW_POWER_DIR ?= $(FLOW)/power
VIEW_POWER_SETTINGS := POWER_DIR=$(VIEW_POWER_DIR) POWER_LAYOUT=final POWER_PARASITICS=extract POWER_FLOW_DIR=$(FLOW)

$(VIEW_POWER) &: $(FLOW)/final.odb FORCE
	$(MAKE) $(VIEW_POWER_DIR)/full_load_power.txt $(VIEW_POWER_DIR)/idle_power.txt $(VIEW_POWER_SETTINGS)
	@mkdir -p $(VIEWS)
	@for window in $(VIEW_WINDOWS); do \
	    for pair in "$${window}_power.txt mud_$${window}_power.txt" "$${window}.saif mud_$${window}.saif"; do \
	        set -- $$pair; cmp -s $(VIEW_POWER_DIR)/$$1 $(VIEWS)/$$2 || cp $(VIEW_POWER_DIR)/$$1 $(VIEWS)/$$2 || exit 1; \
	    done; \
	done

# slack of the routed block with the hand-off parasitics, one session for each mode and corner
VIEW_SLACK_DIR ?= $(FLOW)/reports
VIEW_SLACK := $(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(VIEW_SLACK_DIR)/view_slack_$(mode)_$(corner).txt))

view-slack: $(VIEW_SLACK)
	@head -q -n 1 $(VIEW_SLACK)

view_slack = FLOW_DIR=$(FLOW) VIEWS_DIR=$(VIEWS) VIEW_CORNER=$(2) VIEW_MODE=$(1) VIEW_SLACK_REPORT=$(3) \
    $(PNR) flow/view_slack.tcl > $(VIEW_LOGS)/view_slack_$(1)_$(2).log 2>&1 \
    || { rm -f $(3); tail -n 30 $(VIEW_LOGS)/view_slack_$(1)_$(2).log; exit 1; }

$(VIEW_SLACK_DIR)/view_slack_func_%.txt: $(FLOW)/final.odb $(VIEWS)/mud_%.spef constraints/mud_func.sdc flow/settings.tcl \
    flow/view_slack.tcl
	@mkdir -p $(VIEW_LOGS)
	$(call view_slack,func,$*,$@)

$(VIEW_SLACK_DIR)/view_slack_shift_%.txt: $(FLOW)/final.odb $(VIEWS)/mud_%.spef constraints/mud_shift.sdc flow/settings.tcl \
    flow/view_slack.tcl
	@mkdir -p $(VIEW_LOGS)
	$(call view_slack,shift,$*,$@)
