# hand-off views of the routed layout
VIEW_FLOW ?= $(FLOW)
VIEWS_DIR ?= $(VIEW_FLOW)/views
VIEWS := $(VIEWS_DIR)
VIEW_LOGS ?= $(VIEW_FLOW)/logs
VIEW_CORNERS := slow typical fast
VIEW_MODES := func func_1250 shift
VIEW_WINDOWS := full_load idle

# One layout is signed off as two grades, each by its own configuration. The functional views of the
# 1.25 GHz grade carry 1250 in their names, and the shift views serve both grades.
VIEW_CONFIGURATIONS := mud mud_1250

VIEW_SPEFS := $(foreach corner,$(VIEW_CORNERS),$(VIEWS)/mud_$(corner).spef)
VIEW_FUNC_LIBS := $(foreach corner,$(VIEW_CORNERS),$(VIEWS)/mud_$(corner).lib)
VIEW_FUNC_1250_LIBS := $(foreach corner,$(VIEW_CORNERS),$(VIEWS)/mud_1250_$(corner).lib)
VIEW_SHIFT_LIBS := $(foreach corner,$(VIEW_CORNERS),$(VIEWS)/mud_shift_$(corner).lib)
VIEW_SDCS := $(foreach mode,$(VIEW_MODES),$(VIEWS)/mud_$(mode).sdc)
VIEW_POWER := $(foreach window,$(VIEW_WINDOWS),$(VIEWS)/mud_$(window)_power.txt $(VIEWS)/mud_$(window).saif)
VIEW_POWER_1250 := $(foreach window,$(VIEW_WINDOWS),$(VIEWS)/mud_1250_$(window)_power.txt $(VIEWS)/mud_1250_$(window).saif)

VIEW_FILES := $(VIEWS)/mud.gds $(VIEWS)/mud.lef $(VIEWS)/mud.v $(VIEWS)/mud_spares.csv $(VIEW_SPEFS) $(VIEW_FUNC_LIBS) $(VIEW_FUNC_1250_LIBS) \
    $(VIEW_SHIFT_LIBS) $(VIEW_SDCS) $(VIEW_POWER) $(VIEW_POWER_1250)

.PHONY: views check-lef check-lef-case check-manifest-case check-model-arcs check-model-arcs-case view-slack

views: $(VIEWS)/manifest.txt

# database stamp
# The views depend on this stamp of the database's content and never on the database itself, so
# make does not follow the stages that built it. It is rewritten only when the content changes.
# The power runs of both grades read it at the same time, so each writes a file of its own first.
VIEW_DATABASE := $(addprefix $(VIEW_FLOW)/,final.odb final.def final.v final.gds)
VIEW_STAMP := $(VIEWS).sum

$(VIEW_STAMP): FORCE
	@for file in $(VIEW_DATABASE); do \
	    test -s $$file || { echo "FAIL $$file is missing; the views are built from a finished database"; exit 1; }; \
	done
	@mkdir -p $(@D)
	@sha256sum $(VIEW_DATABASE) > $@.$$$$ && if cmp -s $@.$$$$ $@; then rm $@.$$$$; else mv $@.$$$$ $@; fi

# The manifest names the commit and the state of the tree, which change while the views stay
# the same, so it is written on every run. A database rewritten during the build fails it.
$(VIEWS)/manifest.txt: $(VIEW_FILES) scripts/view_manifest.py FORCE
	@sha256sum --check --quiet $(VIEW_STAMP) \
	    || { echo "FAIL the database changed while its views were built; build them again"; exit 1; }
	$(PYTHON) scripts/view_manifest.py --out $@ $(addprefix --configuration ,$(VIEW_CONFIGURATIONS)) \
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

# spare cell inventory, with the router's pin access to each spare's inputs
$(VIEWS)/mud_spares.csv: $(VIEW_STAMP) flow/settings.tcl flow/view_spares.tcl
	@test -n "$(PNR_TOOL)" || { echo "tools/tools.mk sets no PNR_TOOL"; exit 1; }
	@mkdir -p $(VIEWS) $(VIEW_LOGS)
	FLOW_DIR=$(VIEW_FLOW) VIEWS_DIR=$(VIEWS) $(PNR) flow/view_spares.tcl > $(VIEW_LOGS)/view_spares.log 2>&1 \
	    || { rm -f $@; tail -n 30 $(VIEW_LOGS)/view_spares.log; exit 1; }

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

# timing models, one session for each mode and corner
VIEW_MODEL_INPUTS := $(VIEW_STAMP) flow/settings.tcl flow/view_liberty.tcl

view_liberty = FLOW_DIR=$(VIEW_FLOW) VIEWS_DIR=$(VIEWS) VIEW_CORNER=$(2) VIEW_MODE=$(1) $(PNR) flow/view_liberty.tcl \
    > $(VIEW_LOGS)/view_liberty_$(1)_$(2).log 2>&1 || { rm -f $@; tail -n 30 $(VIEW_LOGS)/view_liberty_$(1)_$(2).log; exit 1; }

$(VIEW_FUNC_LIBS): $(VIEWS)/mud_%.lib: $(VIEWS)/mud_%.spef constraints/mud_func.sdc $(VIEW_MODEL_INPUTS)
	@test -n "$(PNR_TOOL)" || { echo "tools/tools.mk sets no PNR_TOOL"; exit 1; }
	@mkdir -p $(VIEW_LOGS)
	$(call view_liberty,func,$*)

$(VIEW_FUNC_1250_LIBS): $(VIEWS)/mud_1250_%.lib: $(VIEWS)/mud_%.spef constraints/mud_func_1250.sdc $(VIEW_MODEL_INPUTS)
	@test -n "$(PNR_TOOL)" || { echo "tools/tools.mk sets no PNR_TOOL"; exit 1; }
	@mkdir -p $(VIEW_LOGS)
	$(call view_liberty,func_1250,$*)

# A shift model without arcs at the scan ports is deleted, so that it never reaches the hand-off.
MODEL_ARCS := --clock clk --clock ring_clk --setup "scan_in[0:8]" --setup scan_en --output "scan_out[0:8]"

$(VIEW_SHIFT_LIBS): $(VIEWS)/mud_shift_%.lib: $(VIEWS)/mud_%.spef constraints/mud_shift.sdc $(VIEW_MODEL_INPUTS) \
    scripts/check_model_arcs.py
	@test -n "$(PNR_TOOL)" || { echo "tools/tools.mk sets no PNR_TOOL"; exit 1; }
	@mkdir -p $(VIEW_LOGS)
	$(call view_liberty,shift,$*)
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

# power and its activity at the clock of each grade
# The power check's own rules make them, on the final layout with extracted wires as own-checks
# runs it, in folders of their own so that a run of the check on the placed layout is never taken.
VIEW_POWER_DIR ?= $(VIEW_FLOW)/power
VIEW_POWER_1250_DIR ?= $(VIEW_FLOW)/power-1250
VIEW_POWER_SETTINGS := POWER_LAYOUT=final POWER_PARASITICS=extract POWER_FLOW_DIR=$(VIEW_FLOW)

# The power rules read the database's netlist and DEF, so the sub-make holds those files old to
# keep off the stages behind them, and the runs start again from the stamp instead.
$(VIEW_POWER_DIR)/sim/windows.txt $(VIEW_POWER_1250_DIR)/sim/windows.txt: $(VIEW_STAMP)

view_power = $(MAKE) $(addprefix -o ,$(VIEW_DATABASE)) $(1)/full_load_power.txt $(1)/idle_power.txt \
    $(VIEW_POWER_SETTINGS) $(2) POWER_DIR=$(1) \
    && mkdir -p $(VIEWS) \
    && for window in $(VIEW_WINDOWS); do \
        for pair in "$${window}_power.txt $(3)_$${window}_power.txt" "$${window}.saif $(3)_$${window}.saif"; do \
            set -- $$pair; cmp -s $(1)/$$1 $(VIEWS)/$$2 || cp $(1)/$$1 $(VIEWS)/$$2 || exit 1; \
        done; \
    done

$(VIEW_POWER) &: $(VIEW_STAMP) FORCE
	$(call view_power,$(VIEW_POWER_DIR),POWER_SDC=constraints/mud_func.sdc POWER_PERIOD_NS=0.889,mud)

# The grade's settings are those that own-checks gives the power check, in a folder of the views.
$(VIEW_POWER_1250) &: $(VIEW_STAMP) FORCE
	$(call view_power,$(VIEW_POWER_1250_DIR),$(POWER_1250),mud_1250)

# slack of the routed block with the hand-off parasitics, one session for each mode and corner
VIEW_SLACK_DIR ?= $(VIEW_FLOW)/reports
view_slack_reports = $(foreach corner,$(VIEW_CORNERS),$(VIEW_SLACK_DIR)/view_slack_$(1)_$(corner).txt)
VIEW_SLACK := $(foreach mode,$(VIEW_MODES),$(call view_slack_reports,$(mode)))

view-slack: $(VIEW_SLACK)
	@head -q -n 1 $(VIEW_SLACK)

define view_slack_rule
$(call view_slack_reports,$(1)): $(VIEW_SLACK_DIR)/view_slack_$(1)_%.txt: $(VIEW_STAMP) $(VIEWS)/mud_%.spef \
    constraints/mud_$(1).sdc flow/settings.tcl flow/view_slack.tcl
	@mkdir -p $(VIEW_LOGS)
	FLOW_DIR=$(VIEW_FLOW) VIEWS_DIR=$(VIEWS) VIEW_CORNER=$$* VIEW_MODE=$(1) VIEW_SLACK_REPORT=$$@ \
	    $(PNR) flow/view_slack.tcl > $(VIEW_LOGS)/view_slack_$(1)_$$*.log 2>&1 \
	    || { rm -f $$@; tail -n 30 $(VIEW_LOGS)/view_slack_$(1)_$$*.log; exit 1; }
endef
$(foreach mode,$(VIEW_MODES),$(eval $(call view_slack_rule,$(mode))))

# abstract against the frozen pins and the floorplan's die
LEF_FLOORPLAN ?= $(VIEW_FLOW)/floorplan.def

check-lef: $(VIEWS)/mud.lef
	$(PYTHON) scripts/compare_lef.py --pins $(PINS_FROZEN) --floorplan $(LEF_FLOORPLAN) $(VIEWS)/mud.lef

# The case's abstract as frozen must pass. Its first copy moves res_tvalid by 0.192 um, and its
# second lacks a pin, has a pin that is not frozen, gives a pin a second shape and is taller than
# the die. Each copy must fail on its own faults, and a missing abstract must fail as well.
VIEW_CASES := build/view-cases
LEF_CASE := tests/cases/lef_pin_moved
lef_case = $(PYTHON) scripts/compare_lef.py --pins $(LEF_CASE)/pins.tcl --floorplan $(LEF_CASE)/floorplan.def \
    $(LEF_CASE)/$(1).lef > $(VIEW_CASES)/lef_$(1).txt 2>&1

check-lef-case:
	@mkdir -p $(VIEW_CASES)
	@$(call lef_case,as_frozen) || { cat $(VIEW_CASES)/lef_as_frozen.txt; echo "the LEF check failed the abstract as frozen"; exit 1; }
	@cat $(VIEW_CASES)/lef_as_frozen.txt
	@if $(call lef_case,mud); then cat $(VIEW_CASES)/lef_mud.txt; echo "the LEF check passed a moved pin"; exit 1; fi
	@cat $(VIEW_CASES)/lef_mud.txt
	@grep -q "^FAIL pin res_tvalid stands at" $(VIEW_CASES)/lef_mud.txt \
	    && test "$$(grep -c "^FAIL" $(VIEW_CASES)/lef_mud.txt)" = 1 \
	    || { echo "the LEF check failed the case, but not on the moved pin alone"; exit 1; }
	@if $(call lef_case,outline); then cat $(VIEW_CASES)/lef_outline.txt; echo "the LEF check passed a changed outline"; exit 1; fi
	@cat $(VIEW_CASES)/lef_outline.txt
	@grep -q "^FAIL size 137.160 117.180 um differs" $(VIEW_CASES)/lef_outline.txt \
	    && grep -q "^FAIL pin res_tlast is missing" $(VIEW_CASES)/lef_outline.txt \
	    && grep -q "^FAIL pin res_tdebug is not in the frozen list" $(VIEW_CASES)/lef_outline.txt \
	    && grep -q "^FAIL pin gram_tvalid has 2 shapes" $(VIEW_CASES)/lef_outline.txt \
	    || { echo "the LEF check failed the changed outline, but not on each of its four faults"; exit 1; }
	@if $(call lef_case,missing); then cat $(VIEW_CASES)/lef_missing.txt; echo "the LEF check passed a missing file"; exit 1; fi
	@cat $(VIEW_CASES)/lef_missing.txt
	@grep -q "^FAIL cannot read" $(VIEW_CASES)/lef_missing.txt \
	    || { echo "the LEF check failed on a missing file, but not because it cannot read it"; exit 1; }
	@echo "the LEF check fails on a moved pin, on a changed outline and on a missing file, as it must"

# sign-off runs named by the manifest, for each grade
# The case's GDS is held by no row of runs/layouts.csv and by no report of this build, so the
# manifest must name no run for either grade. The case's own tables and reports check that a row
# holding it is named, that a run of one grade leaves the other unjudged, and that a row with a
# short checksum or a missing table stops the manifest.
MANIFEST_CASE := tests/cases/manifest_unjudged
manifest_case = $(PYTHON) scripts/view_manifest.py --out $(VIEW_CASES)/manifest_$(1).txt \
    $(addprefix --configuration ,$(VIEW_CONFIGURATIONS)) --layout-gds $(MANIFEST_CASE)/mud.gds \
    --layouts $(2) --signoff-reports $(3) $(MANIFEST_CASE)/mud.gds > $(VIEW_CASES)/manifest_$(1).log 2>&1

check-manifest-case:
	@mkdir -p $(VIEW_CASES)
	@rm -f $(VIEW_CASES)/manifest_*
	@$(call manifest_case,unjudged,runs/layouts.csv,$(SIGNOFF_OUT)) || { cat $(VIEW_CASES)/manifest_unjudged.log; exit 1; }
	@cat $(VIEW_CASES)/manifest_unjudged.txt
	@for configuration in $(VIEW_CONFIGURATIONS); do \
	    grep -q "^$$configuration: no sign-off run on record has judged this layout" $(VIEW_CASES)/manifest_unjudged.txt \
	        && grep -q "^$$configuration: no sign-off run in .* has judged this layout" $(VIEW_CASES)/manifest_unjudged.txt \
	        || { echo "the manifest did not say that no run of $$configuration has judged the layout"; exit 1; }; \
	done
	@! grep "^[a-z0-9_]*: sign-off run \|^[a-z0-9_]*: this build's sign-off run" $(VIEW_CASES)/manifest_unjudged.txt \
	    || { echo "the manifest named a sign-off run for a layout that none has judged"; exit 1; }
	@$(call manifest_case,judged,$(MANIFEST_CASE)/layouts_judged.csv,$(SIGNOFF_OUT)) \
	    || { cat $(VIEW_CASES)/manifest_judged.log; exit 1; }
	@grep "^mud: sign-off run case-judged " $(VIEW_CASES)/manifest_judged.txt \
	    || { echo "the manifest did not name the row that holds the case's layout"; exit 1; }
	@$(call manifest_case,one_grade,$(MANIFEST_CASE)/layouts_one_grade.csv,$(MANIFEST_CASE)/reports) \
	    || { cat $(VIEW_CASES)/manifest_one_grade.log; exit 1; }
	@cat $(VIEW_CASES)/manifest_one_grade.txt
	@grep -q "^mud: sign-off run case-one-grade " $(VIEW_CASES)/manifest_one_grade.txt \
	    && grep -q "^mud: this build's sign-off run in $(MANIFEST_CASE)/reports/mud (PASS)" $(VIEW_CASES)/manifest_one_grade.txt \
	    || { echo "the manifest did not name the runs of the grade that judged the layout"; exit 1; }
	@grep -q "^mud_1250: no sign-off run on record has judged this layout" $(VIEW_CASES)/manifest_one_grade.txt \
	    && grep -q "^mud_1250: no sign-off run in .* has judged this layout" $(VIEW_CASES)/manifest_one_grade.txt \
	    && ! grep -q "^mud_1250: sign-off run \|^mud_1250: this build's sign-off run" $(VIEW_CASES)/manifest_one_grade.txt \
	    || { echo "the manifest named a run for mud_1250, whose runs judged another layout"; exit 1; }
	@if $(call manifest_case,bad,$(MANIFEST_CASE)/layouts_bad.csv,$(SIGNOFF_OUT)); then \
	    echo "the manifest read a table with a row that cannot be read"; exit 1; \
	fi
	@cat $(VIEW_CASES)/manifest_bad.log
	@grep -q "line 3 cannot be read" $(VIEW_CASES)/manifest_bad.log \
	    || { echo "the manifest stopped on the bad table, but not on its bad row"; exit 1; }
	@if $(call manifest_case,missing,$(MANIFEST_CASE)/missing.csv,$(SIGNOFF_OUT)); then \
	    echo "the manifest ran without its table"; exit 1; \
	fi
	@cat $(VIEW_CASES)/manifest_missing.log
	@echo "the manifest names no run for a layout that none has judged, keeps each grade's runs apart, and stops on a bad or missing table, as it must"
