include tools/tools.mk

FLOW := build/flow
NETLIST := build/synth/mud.v
FUNC_SDC := constraints/mud_func_1250.sdc
# the frozen signal pins (flow/settings.tcl, frozen_pins)
PINS_FROZEN_LIST := flow/pins_release_2_0.tcl
PYTHON ?= python3

# The router takes OpenROAD's command line.
PNR = $(PNR_TOOL) -exit -no_splash

# stage inputs
# A trial file of settings (TRIAL_SETTINGS) counts among the inputs of every stage.
FLOW_COMMON := flow/settings.tcl flow/load.tcl $(PNR_HOOKS) $(TRIAL_SETTINGS)
floorplan_inputs := $(NETLIST) $(FUNC_SDC) $(FLOW_COMMON) flow/floorplan.tcl $(PINS_FROZEN_LIST)
power_grid_inputs := $(FLOW)/floorplan.odb $(FLOW_COMMON) flow/power_grid.tcl
scan_swap_inputs := $(FLOW)/power_grid.odb $(FLOW_COMMON) flow/scan_swap.tcl
global_place_inputs := $(FLOW)/scan_swap.odb $(FUNC_SDC) $(FLOW_COMMON) flow/global_place.tcl flow/scan_chains.tcl
spares_inputs := $(FLOW)/global_place.odb $(FLOW_COMMON) flow/spares.tcl flow/spare_clip_sketch.v scripts/spare_sizing.py
place_inputs := $(FLOW)/spares.odb $(FUNC_SDC) $(FLOW_COMMON) flow/place.tcl

STAGES := floorplan power_grid scan_swap global_place spares place

# Each stage has a stamp that holds the checksums of its inputs and is rewritten only when
# they change, so a stage runs again only when the content of an input has changed.
define stage_rules
$(FLOW)/$(1).sum: $$($(1)_inputs) FORCE
	@mkdir -p $$(@D)
	@sha256sum $$($(1)_inputs) > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi

$(FLOW)/$(1).odb: $(FLOW)/$(1).sum
	@test -n "$$(PNR_TOOL)" || { echo "tools/tools.mk sets no PNR_TOOL"; exit 1; }
	@mkdir -p $(FLOW)/logs
	FLOW_DIR=$(FLOW) NETLIST=$(NETLIST) $$(PNR) flow/$(1).tcl > $(FLOW)/logs/$(1).log 2>&1 \
	    || { rm -f $$@; tail -n 30 $(FLOW)/logs/$(1).log; exit 1; }

redo-$(1):
	rm -f $(FLOW)/$(1).sum
	$$(MAKE) $(FLOW)/$(1).odb
endef
$(foreach stage,$(STAGES),$(eval $(call stage_rules,$(stage))))

.PHONY: FORCE floorplan power-grid place check-floorplan check-floorplan-case picture ci-flow ci \
    $(addprefix redo-,$(STAGES))
FORCE:

floorplan: $(FLOW)/floorplan.odb
power-grid: $(FLOW)/power_grid.odb
place: $(FLOW)/place.odb

# floorplan and scan targets
PLACED_DEF ?= $(FLOW)/place.def
FLOORPLAN_DEF ?= $(FLOW)/floorplan.def

# The spare cells are held to the plan in the same step, at the places the spare stage gave them.
check-floorplan: $(FLOW)/floorplan.odb $(FLOW)/spares.odb
	$(PYTHON) scripts/check_floorplan.py --settings flow/settings.tcl \
	    --floorplan $(FLOORPLAN_DEF) --placed $(PLACED_DEF)
	$(MAKE) check-spares SPARES_DEF=$(PLACED_DEF) SPARES_REFERENCE=$(FLOW)/spares.def

# The case breaks several of the plan's rules, so the check must fail on it.
FLOORPLAN_CASE := tests/cases/floorplan_bad

check-floorplan-case:
	@if $(PYTHON) scripts/check_floorplan.py --settings $(FLOORPLAN_CASE)/settings.tcl \
	    --floorplan $(FLOORPLAN_CASE)/floorplan.def --placed $(FLOORPLAN_CASE)/placed.def \
	    > $(FLOW)/check_floorplan_case.txt 2>&1; then \
	    echo "the floorplan check passed a bad case"; exit 1; \
	else \
	    cat $(FLOW)/check_floorplan_case.txt; echo "the floorplan check fails on the bad case, as it must"; \
	fi
	@grep -q "^FAIL outline: die area 16250.3 um2, over 16000 um2" $(FLOW)/check_floorplan_case.txt \
	    && grep -q "^FAIL outline: core 130.680 x 108.000 um differs from the frozen" $(FLOW)/check_floorplan_case.txt \
	    && grep -q "^FAIL outline: starting utilization .* lies outside 55% to 70%" $(FLOW)/check_floorplan_case.txt \
	    && grep -q "^FAIL macro mf: 10.80 um from the west edge" $(FLOW)/check_floorplan_case.txt \
	    && grep -q "^FAIL macro res: 9.40 um inside the east edge" $(FLOW)/check_floorplan_case.txt \
	    || { echo "the floorplan check failed the case, but not on each of its outline and macro faults"; exit 1; }

# picture of the placed design
picture: doc/floorplan.png

# The picture is drawn wide enough to show the cells and then cut to sixteen colours.
doc/floorplan.png: $(FLOW)/place.odb scripts/picture.tcl
	rm -f $(FLOW)/place.png
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(FLOW)/place.def PICTURE_PNG=$(FLOW)/place.png PICTURE_WIDTH=640 \
	    openroad -gui -exit -no_splash scripts/picture.tcl > $(FLOW)/logs/picture.log 2>&1 \
	    || { tail -n 20 $(FLOW)/logs/picture.log; exit 1; }
	test -s $(FLOW)/place.png
	convert $(FLOW)/place.png -colors 16 $@

# continuous integration: synthesis through global placement with the scan chains stitched and the
# spare cells in place
ci-flow: $(FLOW)/spares.odb
	@mkdir -p $(FLOW)/logs
	FLOW_DIR=$(FLOW) $(PNR) flow/ci_checks.tcl > $(FLOW)/logs/ci_checks.log 2>&1 \
	    || { grep -i "^error" $(FLOW)/logs/ci_checks.log | head -n 40; tail -n 5 $(FLOW)/logs/ci_checks.log; exit 1; }
	grep "^check_setup\|^spare clock" $(FLOW)/logs/ci_checks.log
	$(MAKE) check-floorplan PLACED_DEF=$(FLOW)/spares.def
	$(MAKE) check-floorplan-case
	$(MAKE) check-spares-case
	$(MAKE) check-spare-sizing-case
	$(MAKE) check-pins PINS_DEF=$(FLOW)/spares.def
	$(MAKE) check-pins-case

# the steps of continuous integration, in order
SIGNOFF_OUT := build/signoff
CI_STEPS := ci-model ci-cases ci-function ci-grade sim-four-state ci-clock-edges synth equiv-synth ci-flow equiv-layout ci-checks ci-early

.PHONY: ci-steps ci-model ci-cases ci-function ci-grade ci-checks ci-early sim-four-state ci-clock-edges

ci-steps:
	@echo $(CI_STEPS)

ci: $(CI_STEPS)

ci-model:
	$(PYTHON) -m unittest -v model.test_model

ci-cases:
	$(PYTHON) model/gen_cases.py --check

ci-function:
	signoff run signoff/mud.toml --only lock,design,bench,coverage,mutants --out $(SIGNOFF_OUT)/ci-function

sim-four-state:
	$(MAKE) -f tools/sim.mk sim-four-state

# edges at every clock gate and register-file clock pin, with the read root gate held open as the bad case
ci-clock-edges:
	$(MAKE) -f tools/sim.mk check-clock-edges check-clock-edges-case

# the 1.25 GHz grade's design file and bench, at its own clock
ci-grade:
	signoff run signoff/mud_1250.toml --only lock,design,bench --out $(SIGNOFF_OUT)/ci-grade

# the 4-lane count, outside CI
.PHONY: bench-lanes4
bench-lanes4:
	$(MAKE) -f tools/sim.mk bench-lanes4

# the project's own checks on the globally placed design with its spare cells, and on their bad cases
CI_NETLISTS = SCAN_NETLIST=$(FLOW)/global_place.v SCAN_REPORT=$(FLOW)/reports/scan_chains.txt \
    RESET_NETLIST=$(FLOW)/global_place.v VT_DESIGN=$(FLOW)/spares.def \
    RESET_PATHS_NETLIST=$(FLOW)/global_place.v

ci-checks: $(FLOW)/spares.odb
	$(MAKE) check-scan check-reset check-vt check-reset-paths $(CI_NETLISTS)
	$(MAKE) check-scan-case check-reset-case check-vt-case check-reset-paths-case check-skew-case \
	    check-utilization-case drc-windows-case check-lef-case check-manifest-case check-drop-case \
	    register-file-power-case $(CI_NETLISTS)

ci-early: $(FLOW)/spares.odb
	signoff run signoff/mud.toml --early $(FLOW)/spares.def --out $(SIGNOFF_OUT)/ci-early

# worst setup slack of each stage of the recurrence after placement
recurrence-report: $(FLOW)/place.odb
	FLOW_DIR=$(FLOW) $(PNR) flow/recurrence_report.tcl > $(FLOW)/logs/recurrence_report.log 2>&1 \
	    || { tail -n 20 $(FLOW)/logs/recurrence_report.log; exit 1; }
	cat $(FLOW)/reports/recurrence_place.txt

# failing setup endpoints of a routed layout at SS under the 1.25 GHz grade's constraints, with
# the parasitics extracted from that layout, sorted by unit and stage
SPEED_FLOW ?= $(FLOW)
SPEED_SPEF ?= $(SPEED_FLOW)/views/mud_slow.spef
SPEED_SDC ?= constraints/mud_func_1250.sdc
SPEED_OUT ?= build/speed_read/read

.PHONY: speed-read

speed-read:
	@test -s $(SPEED_FLOW)/final.odb || { echo "FAIL $(SPEED_FLOW)/final.odb is missing"; exit 1; }
	@test -s $(SPEED_SPEF) || { echo "FAIL $(SPEED_SPEF) is missing"; exit 1; }
	@mkdir -p $(dir $(SPEED_OUT))
	FLOW_DIR=$(SPEED_FLOW) SPEED_SPEF=$(SPEED_SPEF) SPEED_SDC=$(SPEED_SDC) SPEED_REPORT=$(SPEED_OUT).txt \
	    SPEED_PATHS=$(SPEED_OUT)_paths.txt $(PNR) flow/speed_read.tcl > $(SPEED_OUT).log 2>&1 \
	    || { rm -f $(SPEED_OUT).txt; tail -n 30 $(SPEED_OUT).log; exit 1; }

# reset paths: no register is reached through an asynchronous clear but those of its own chain
RESET_PATHS_NETLIST ?= $(NETLIST)

check-reset-paths:
	@mkdir -p $(FLOW)/logs
	RESET_PATHS_NETLIST=$(RESET_PATHS_NETLIST) $(PNR) scripts/check_reset_paths.tcl > $(FLOW)/logs/check_reset_paths.log 2>&1; \
	    status=$$?; grep -A 12 "^reset paths\|^FAIL" $(FLOW)/logs/check_reset_paths.log; exit $$status

# The case drives a register's data pin from a synchronizer with an asynchronous clear, so the
# check must fail on it.
RESET_PATHS_CASE := tests/cases/reset_async_assert

check-reset-paths-case:
	@mkdir -p $(FLOW)/logs
	@if RESET_PATHS_NETLIST=$(RESET_PATHS_CASE)/mud.v $(PNR) scripts/check_reset_paths.tcl \
	    > $(FLOW)/logs/check_reset_paths_case.log 2>&1; then \
	    grep "^reset paths" $(FLOW)/logs/check_reset_paths_case.log; echo "the reset path check passed the bad case"; exit 1; \
	fi; \
	grep -A 3 "^reset paths\|^FAIL" $(FLOW)/logs/check_reset_paths_case.log; \
	grep -q "^FAIL rst_n: 1 pins" $(FLOW)/logs/check_reset_paths_case.log \
	    || { echo "the reset path check failed the case, but not on its one path"; exit 1; }; \
	echo "the reset path check fails on the bad case, as it must"

# Vt mix
VT_DESIGN ?= build/flow/place.def

check-vt:
	$(PYTHON) scripts/check_vt.py $(VT_DESIGN)

# The case has 40% SLVT cells, so the check must fail on it.
VT_CASE := tests/cases/vt_slvt_heavy

check-vt-case:
	@mkdir -p $(FLOW)
	@if $(PYTHON) scripts/check_vt.py $(VT_CASE)/mud.v > $(FLOW)/check_vt_case.txt 2>&1; then \
	    cat $(FLOW)/check_vt_case.txt; echo "the Vt check passed a netlist with too many SLVT cells"; exit 1; \
	else \
	    cat $(FLOW)/check_vt_case.txt; echo "the Vt check fails on the bad case, as it must"; \
	fi

# stages after placement
ROUTE_COMMON := flow/settings.tcl flow/corners.tcl $(PNR_HOOKS) $(TRIAL_SETTINGS)
cts_inputs := $(FLOW)/place.odb $(FUNC_SDC) $(ROUTE_COMMON) flow/cts.tcl
global_route_inputs := $(FLOW)/cts.odb $(FUNC_SDC) $(ROUTE_COMMON) flow/global_route.tcl
detail_route_inputs := $(FLOW)/global_route.odb $(FUNC_SDC) $(ROUTE_COMMON) flow/detail_route.tcl
hold_eco_inputs := $(FLOW)/routed.odb $(FUNC_SDC) $(ROUTE_COMMON) flow/hold_eco.tcl
gds_inputs := $(FLOW)/final.def flow/settings.tcl flow/gds.tcl

ROUTE_STAGES := cts global_route
$(foreach stage,$(ROUTE_STAGES),$(eval $(call stage_rules,$(stage))))

# A stage whose result is named apart from the stage.
define named_stage_rules
$(FLOW)/$(1).sum: $$($(1)_inputs) FORCE
	@mkdir -p $$(@D)
	@sha256sum $$($(1)_inputs) > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi

$(FLOW)/$(2): $(FLOW)/$(1).sum
	@test -n "$$(PNR_TOOL)" || { echo "tools/tools.mk sets no PNR_TOOL"; exit 1; }
	@mkdir -p $(FLOW)/logs
	FLOW_DIR=$(FLOW) $$(PNR) flow/$(1).tcl > $(FLOW)/logs/$(1).log 2>&1 \
	    || { rm -f $$@; tail -n 30 $(FLOW)/logs/$(1).log; exit 1; }

redo-$(1):
	rm -f $(FLOW)/$(1).sum
	$$(MAKE) $(FLOW)/$(2)
endef
$(eval $(call named_stage_rules,detail_route,routed.odb))
$(eval $(call named_stage_rules,hold_eco,final.odb))
$(eval $(call named_stage_rules,gds,final.gds))

$(FLOW)/final.def $(FLOW)/final.v: $(FLOW)/final.odb

.PHONY: cts global-route route gds redo-detail_route redo-hold_eco redo-gds $(addprefix redo-,$(ROUTE_STAGES))

cts: $(FLOW)/cts.odb
global-route: $(FLOW)/global_route.odb
route: $(FLOW)/final.odb
gds: $(FLOW)/final.gds

# parasitics, skew and utilization of the routed layout, and the hand-off views
include mk/layout_checks.mk mk/views.mk
include mk/risks.mk
include mk/power_trials.mk
include mk/power_breakdown.mk
include mk/register_file_power.mk

# the whole sign-off of the routed block, with the project's own checks on the final layout
FINAL_CHECKS = SCAN_NETLIST=$(FLOW)/final.v SCAN_REPORT=$(FLOW)/reports/scan_chains.txt \
    RESET_NETLIST=$(FLOW)/final.v VT_DESIGN=$(FLOW)/final.def POWER_FLOW_DIR=$(FLOW) \
    RESET_PATHS_NETLIST=$(FLOW)/final.v \
    POWER_LAYOUT=final POWER_PARASITICS=extract PLACED_DEF=$(FLOW)/final.def

.PHONY: signoff own-checks check-reset-paths check-reset-paths-case

own-checks: $(FLOW)/final.gds
	$(MAKE) check-floorplan check-pins check-utilization check-skew check-scan check-reset check-reset-paths check-vt check-power \
	    $(FINAL_CHECKS)
	$(MAKE) check-power $(FINAL_CHECKS) $(POWER_1250)

# the idle and full-load power of the 1.25 GHz grade, at its clock
POWER_1250 = POWER_SDC=constraints/mud_func_1250.sdc POWER_PERIOD_NS=0.8 POWER_DIR=build/power-1250

# The layout signed off as both grades. Every part runs even when an earlier one fails, and the
# target fails when any does.
signoff: $(FLOW)/final.gds
	@failed=0; \
	$(MAKE) own-checks || failed=1; \
	signoff run signoff/mud.toml --out $(SIGNOFF_OUT)/mud || failed=1; \
	signoff run signoff/mud_1250.toml --out $(SIGNOFF_OUT)/mud_1250 || failed=1; \
	$(MAKE) check-drop || failed=1; \
	exit $$failed
