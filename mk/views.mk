# hand-off views of a routed database
VIEW_FLOW ?= $(FLOW)
VIEWS_DIR ?= $(VIEW_FLOW)/views
VIEWS := $(VIEWS_DIR)
VIEW_LOGS ?= $(VIEW_FLOW)/logs
VIEW_RELEASE ?=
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

.PHONY: views views-1.1 views-1.2 view-set check-lef check-lef-case check-manifest-case check-model-arcs \
    check-model-arcs-case view-slack

# releases
# Release 1.2 is the ECO on release 1.1's database. Its power runs take the patched copy's bench,
# whose release 1.1 counterpart the flow's own runs read from design.json.
RELEASE_1_1_VIEWS := $(FLOW)/views-1.1
view_bench = $(PYTHON) -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["bench"]["files"]))' $(1)

views: views-1.2

views-1.2:
	@test -s $(ECO_COPY)/design.json || { echo "FAIL $(ECO_COPY) holds no patched copy (make eco-copy)"; exit 1; }
	bench="$$($(call view_bench,$(ECO_COPY)/design.json))" && test -n "$$bench" \
	    && $(MAKE) --no-print-directory view-set VIEW_RELEASE=1.2 VIEW_FLOW=$(ECO_FLOW) power_bench="$$bench"

views-1.1:
	$(MAKE) --no-print-directory view-set VIEW_RELEASE=1.1 VIEW_FLOW=$(FLOW) VIEWS_DIR=$(RELEASE_1_1_VIEWS) \
	    VIEW_POWER_DIR=$(FLOW)/power-1.1 VIEW_LOGS=$(FLOW)/logs-1.1

view-set: $(VIEWS)/manifest.txt

# database stamp
# The views depend on this stamp of the database's content and never on the database itself, so
# make does not follow the stages that built it. It is rewritten only when the content changes.
VIEW_DATABASE := $(addprefix $(VIEW_FLOW)/,final.odb final.def final.v final.gds)
VIEW_STAMP := $(VIEWS).sum

$(VIEW_STAMP): FORCE
	@for file in $(VIEW_DATABASE); do \
	    test -s $$file || { echo "FAIL $$file is missing; the views are built from a finished database"; exit 1; }; \
	done
	@mkdir -p $(@D)
	@sha256sum $(VIEW_DATABASE) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# The manifest names the commit and the state of the tree, which change while the views stay
# the same, so it is written on every run. A database rewritten during the build fails it.
$(VIEWS)/manifest.txt: $(VIEW_FILES) scripts/view_manifest.py FORCE
	@sha256sum --check --quiet $(VIEW_STAMP) \
	    || { echo "FAIL the database changed while its views were built; build them again"; exit 1; }
	$(PYTHON) scripts/view_manifest.py --out $@ $(if $(VIEW_RELEASE),--release $(VIEW_RELEASE)) \
	    --layout-gds $(VIEW_FLOW)/final.gds --layouts runs/layouts.csv --signoff-reports $(SIGNOFF_OUT) $(VIEW_FILES)

# The parasitics of each corner are extracted by their own rule and kept for the hand-off.
.PRECIOUS: $(VIEWS)/mud_%.spef

# layout
$(VIEWS)/mud.gds: $(VIEW_STAMP)
	@mkdir -p $(@D)
	cp $(VIEW_FLOW)/final.gds $@

$(VIEWS)/mud.lef $(VIEWS)/mud.v &: $(VIEW_STAMP) flow/settings.tcl flow/view_layout.tcl
	@test -n "$(PNR_TOOL)" || { echo "tools/tools.mk sets no PNR_TOOL"; exit 1; }
	@mkdir -p $(VIEWS) $(VIEW_LOGS)
	FLOW_DIR=$(VIEW_FLOW) VIEWS_DIR=$(VIEWS) $(PNR) flow/view_layout.tcl > $(VIEW_LOGS)/view_layout.log 2>&1 \
	    || { rm -f $(VIEWS)/mud.lef $(VIEWS)/mud.v; tail -n 30 $(VIEW_LOGS)/view_layout.log; exit 1; }

# parasitics
# The default folder is that of the skew check, whose rule extracts them. Another folder gets its own run.
$(SPEF_VIEWS): flow/spef_extract.tcl

ifneq ($(abspath $(VIEWS)),$(abspath $(FLOW)/views))
$(VIEW_SPEFS) &: $(VIEW_STAMP) flow/spef.tcl flow/spef_extract.tcl flow/settings.tcl
	@test -n "$(PNR_TOOL)" || { echo "tools/tools.mk sets no PNR_TOOL"; exit 1; }
	@mkdir -p $(VIEWS) $(VIEW_LOGS)
	rm -f $(VIEW_SPEFS)
	FLOW_DIR=$(VIEW_FLOW) SPEF_DIR=$(VIEWS) $(PNR) flow/spef.tcl > $(VIEW_LOGS)/view_spef.log 2>&1 \
	    || { rm -f $(VIEW_SPEFS); tail -n 30 $(VIEW_LOGS)/view_spef.log; exit 1; }
	@for view in $(VIEW_SPEFS); do test -s $$view || { echo "the extraction wrote no $$view"; exit 1; }; done
endif

# timing models, one session for each corner and mode
$(VIEW_FUNC_LIBS): $(VIEWS)/mud_%.lib: $(VIEW_STAMP) $(VIEWS)/mud_%.spef constraints/mud_func.sdc \
    flow/settings.tcl flow/view_liberty.tcl
	@test -n "$(PNR_TOOL)" || { echo "tools/tools.mk sets no PNR_TOOL"; exit 1; }
	@mkdir -p $(VIEW_LOGS)
	FLOW_DIR=$(VIEW_FLOW) VIEWS_DIR=$(VIEWS) VIEW_CORNER=$* VIEW_MODE=func $(PNR) flow/view_liberty.tcl \
	    > $(VIEW_LOGS)/view_liberty_$*.log 2>&1 || { rm -f $@; tail -n 30 $(VIEW_LOGS)/view_liberty_$*.log; exit 1; }

# A shift model without arcs at the scan ports is deleted, so that it never reaches the hand-off.
MODEL_ARCS := --clock clk --clock ring_clk --setup "scan_in[0:8]" --setup scan_en --output "scan_out[0:8]"

$(VIEW_SHIFT_LIBS): $(VIEWS)/mud_shift_%.lib: $(VIEW_STAMP) $(VIEWS)/mud_%.spef constraints/mud_shift.sdc \
    flow/settings.tcl flow/view_liberty.tcl scripts/check_model_arcs.py
	@test -n "$(PNR_TOOL)" || { echo "tools/tools.mk sets no PNR_TOOL"; exit 1; }
	@mkdir -p $(VIEW_LOGS)
	FLOW_DIR=$(VIEW_FLOW) VIEWS_DIR=$(VIEWS) VIEW_CORNER=$* VIEW_MODE=shift $(PNR) flow/view_liberty.tcl \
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
$(VIEW_SDCS): $(VIEWS)/mud_%.sdc: $(VIEW_STAMP) $(VIEW_SPEFS) constraints/mud_%.sdc flow/settings.tcl flow/view_sdc.tcl
	@test -n "$(PNR_TOOL)" || { echo "tools/tools.mk sets no PNR_TOOL"; exit 1; }
	@mkdir -p $(VIEW_LOGS)
	FLOW_DIR=$(VIEW_FLOW) VIEWS_DIR=$(VIEWS) VIEW_MODE=$* $(PNR) flow/view_sdc.tcl > $(VIEW_LOGS)/view_sdc_$*.log 2>&1 \
	    || { rm -f $@; tail -n 30 $(VIEW_LOGS)/view_sdc_$*.log; exit 1; }

# power and its activity
# The power check's own rules make them, on the final layout with extracted wires as own-checks
# runs it, in a folder of their own so that a run of the check on the placed layout is never taken.
VIEW_POWER_DIR ?= $(VIEW_FLOW)/power
VIEW_POWER_SETTINGS := POWER_DIR=$(VIEW_POWER_DIR) POWER_LAYOUT=final POWER_PARASITICS=extract POWER_FLOW_DIR=$(VIEW_FLOW)

# The power rules read the database's netlist and DEF, so the sub-make holds those files old to
# keep off the stages behind them, and the runs start again from the stamp instead.
$(VIEW_POWER_DIR)/sim/windows.txt: $(VIEW_STAMP)

$(VIEW_POWER) &: $(VIEW_STAMP) FORCE
	$(MAKE) $(addprefix -o ,$(VIEW_DATABASE)) $(VIEW_POWER_DIR)/full_load_power.txt $(VIEW_POWER_DIR)/idle_power.txt \
	    $(VIEW_POWER_SETTINGS)
	@mkdir -p $(VIEWS)
	@for window in $(VIEW_WINDOWS); do \
	    for pair in "$${window}_power.txt mud_$${window}_power.txt" "$${window}.saif mud_$${window}.saif"; do \
	        set -- $$pair; cmp -s $(VIEW_POWER_DIR)/$$1 $(VIEWS)/$$2 || cp $(VIEW_POWER_DIR)/$$1 $(VIEWS)/$$2 || exit 1; \
	    done; \
	done

# slack of the routed block with the hand-off parasitics, one session for each mode and corner
VIEW_SLACK_DIR ?= $(VIEW_FLOW)/reports
VIEW_SLACK := $(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(VIEW_SLACK_DIR)/view_slack_$(mode)_$(corner).txt))

view-slack: $(VIEW_SLACK)
	@head -q -n 1 $(VIEW_SLACK)

view_slack = FLOW_DIR=$(VIEW_FLOW) VIEWS_DIR=$(VIEWS) VIEW_CORNER=$(2) VIEW_MODE=$(1) VIEW_SLACK_REPORT=$(3) \
    $(PNR) flow/view_slack.tcl > $(VIEW_LOGS)/view_slack_$(1)_$(2).log 2>&1 \
    || { rm -f $(3); tail -n 30 $(VIEW_LOGS)/view_slack_$(1)_$(2).log; exit 1; }

$(VIEW_SLACK_DIR)/view_slack_func_%.txt: $(VIEW_STAMP) $(VIEWS)/mud_%.spef constraints/mud_func.sdc flow/settings.tcl \
    flow/view_slack.tcl
	@mkdir -p $(VIEW_LOGS)
	$(call view_slack,func,$*,$@)

$(VIEW_SLACK_DIR)/view_slack_shift_%.txt: $(VIEW_STAMP) $(VIEWS)/mud_%.spef constraints/mud_shift.sdc flow/settings.tcl \
    flow/view_slack.tcl
	@mkdir -p $(VIEW_LOGS)
	$(call view_slack,shift,$*,$@)

# abstract of release 1.2 against release 1.1's
# Comment lines are left out of the comparison, since they carry the writer's name and version.
VIEW_CASES := build/view-cases

check-lef:
	$(PYTHON) scripts/compare_lef.py $(RELEASE_1_1_VIEWS)/mud.lef $(ECO_FLOW)/views/mud.lef

# The case moves res_tvalid by 0.192 um, and a missing abstract must fail as well.
LEF_CASE := tests/cases/lef_pin_moved

check-lef-case:
	@mkdir -p $(VIEW_CASES)
	@if $(PYTHON) scripts/compare_lef.py $(LEF_CASE)/release_1_1.lef $(LEF_CASE)/mud.lef > $(VIEW_CASES)/lef_moved.txt 2>&1; then \
	    cat $(VIEW_CASES)/lef_moved.txt; echo "the LEF check passed a moved pin"; exit 1; \
	fi
	@cat $(VIEW_CASES)/lef_moved.txt
	@grep -q "^FAIL .* the first in PIN res_tvalid" $(VIEW_CASES)/lef_moved.txt \
	    || { echo "the LEF check failed the case, but not on the moved pin"; exit 1; }
	@if $(PYTHON) scripts/compare_lef.py $(LEF_CASE)/release_1_1.lef $(LEF_CASE)/missing.lef > $(VIEW_CASES)/lef_missing.txt 2>&1; then \
	    cat $(VIEW_CASES)/lef_missing.txt; echo "the LEF check passed a missing file"; exit 1; \
	fi
	@cat $(VIEW_CASES)/lef_missing.txt
	@grep -q "^FAIL cannot read" $(VIEW_CASES)/lef_missing.txt \
	    || { echo "the LEF check failed on a missing file, but not because it cannot read it"; exit 1; }
	@echo "the LEF check fails on the moved pin and on a missing file, as it must"

# sign-off runs named by the manifest
# The case's GDS is held by no row of runs/layouts.csv and by no report of this build, so the
# manifest must name no run. The case's own tables check that a row holding it is named, and that
# a row with a short checksum or a missing table stops the manifest.
MANIFEST_CASE := tests/cases/manifest_unjudged
manifest_case = $(PYTHON) scripts/view_manifest.py --out $(VIEW_CASES)/manifest_$(1).txt --layout-gds $(MANIFEST_CASE)/mud.gds \
    --layouts $(2) --signoff-reports $(SIGNOFF_OUT) $(MANIFEST_CASE)/mud.gds > $(VIEW_CASES)/manifest_$(1).log 2>&1

check-manifest-case:
	@mkdir -p $(VIEW_CASES)
	@rm -f $(VIEW_CASES)/manifest_*
	@$(call manifest_case,unjudged,runs/layouts.csv) || { cat $(VIEW_CASES)/manifest_unjudged.log; exit 1; }
	@cat $(VIEW_CASES)/manifest_unjudged.txt
	@grep -q "^no sign-off run on record has judged this layout" $(VIEW_CASES)/manifest_unjudged.txt \
	    && grep -q "^no sign-off run in .* has judged this layout" $(VIEW_CASES)/manifest_unjudged.txt \
	    && ! grep -q "^sign-off run \|^this build's sign-off run" $(VIEW_CASES)/manifest_unjudged.txt \
	    || { echo "the manifest named a sign-off run for a layout that none has judged"; exit 1; }
	@$(call manifest_case,judged,$(MANIFEST_CASE)/layouts_judged.csv) || { cat $(VIEW_CASES)/manifest_judged.log; exit 1; }
	@grep "^sign-off run case-judged " $(VIEW_CASES)/manifest_judged.txt \
	    || { echo "the manifest did not name the row that holds the case's layout"; exit 1; }
	@if $(call manifest_case,bad,$(MANIFEST_CASE)/layouts_bad.csv); then \
	    echo "the manifest read a table with a row that cannot be read"; exit 1; \
	fi
	@cat $(VIEW_CASES)/manifest_bad.log
	@grep -q "line 3 cannot be read" $(VIEW_CASES)/manifest_bad.log \
	    || { echo "the manifest stopped on the bad table, but not on its bad row"; exit 1; }
	@if $(call manifest_case,missing,$(MANIFEST_CASE)/missing.csv); then \
	    echo "the manifest ran without its table"; exit 1; \
	fi
	@cat $(VIEW_CASES)/manifest_missing.log
	@echo "the manifest names no run for a layout that none has judged, and stops on a bad or missing table, as it must"
