# parasitics of the routed layout at the corners of sign-off
LAYOUT_CORNERS := slow typical fast
SPEF_VIEWS := $(foreach corner,$(LAYOUT_CORNERS),$(FLOW)/views/mud_$(corner).spef)
SKEW_REPORTS := $(foreach corner,$(LAYOUT_CORNERS),$(FLOW)/reports/skew_$(corner).csv)

.PHONY: spef check-skew check-skew-case check-utilization check-utilization-case

spef: $(SPEF_VIEWS)

# One run extracts every corner.
$(SPEF_VIEWS) &: $(FLOW)/final.odb flow/spef.tcl flow/settings.tcl
	@test -n "$(PNR_TOOL)" || { echo "tools/tools.mk sets no PNR_TOOL"; exit 1; }
	@mkdir -p $(FLOW)/logs
	rm -f $(SPEF_VIEWS)
	FLOW_DIR=$(FLOW) $(PNR) flow/spef.tcl > $(FLOW)/logs/spef.log 2>&1 \
	    || { rm -f $(SPEF_VIEWS); tail -n 30 $(FLOW)/logs/spef.log; exit 1; }
	@for view in $(SPEF_VIEWS); do test -s $$view || { echo "the extraction wrote no $$view"; exit 1; }; done

# skew within the compute domain
# Each corner is timed in a session of its own, with its own cells and parasitics.
$(FLOW)/reports/skew_%.csv: $(FLOW)/views/mud_%.spef $(FLOW)/final.odb scripts/skew_report.tcl $(FUNC_SDC) flow/settings.tcl
	@test -n "$(PNR_TOOL)" || { echo "tools/tools.mk sets no PNR_TOOL"; exit 1; }
	@mkdir -p $(FLOW)/logs
	rm -f $@
	FLOW_DIR=$(FLOW) SKEW_CORNER=$* $(PNR) scripts/skew_report.tcl > $(FLOW)/logs/skew_$*.log 2>&1 \
	    || { rm -f $@; tail -n 30 $(FLOW)/logs/skew_$*.log; exit 1; }

check-skew: $(SKEW_REPORTS) $(FLOW)/final.v
	$(PYTHON) scripts/check_skew.py --netlist $(FLOW)/final.v --reports $(FLOW)/reports --corners $(LAYOUT_CORNERS)

# The case has a sink 100 ps late at the slow corner, a sink missing at the typical one and no
# arrivals at the fast one, and each must fail.
SKEW_CASE := tests/cases/skew_bad

check-skew-case:
	@mkdir -p $(FLOW)
	@if $(PYTHON) scripts/check_skew.py --netlist $(SKEW_CASE)/mud.v --reports $(SKEW_CASE) \
	    --corners slow typical fast > $(FLOW)/check_skew_case.txt 2>&1; then \
	    cat $(FLOW)/check_skew_case.txt; echo "the skew check passed a bad case"; exit 1; \
	fi
	@cat $(FLOW)/check_skew_case.txt
	@grep -q "^FAIL slow: skew" $(FLOW)/check_skew_case.txt \
	    && grep -q "^FAIL typical: 1 of the netlist's 8 sinks are missing" $(FLOW)/check_skew_case.txt \
	    && grep -q "^FAIL fast: no arrivals" $(FLOW)/check_skew_case.txt \
	    || { echo "the skew check failed the case, but not on each of its three faults"; exit 1; }
	@echo "the skew check fails on the bad case, as it must"

# utilization at the floorplan and after routing
check-utilization: $(FLOW)/floorplan.odb $(FLOW)/final.def
	$(PYTHON) scripts/check_utilization.py --floorplan $(FLOW)/floorplan.def --final $(FLOW)/final.def \
	    --settings flow/settings.tcl

# The case misses the starting utilization, the aspect and the final bar. A missing file must fail
# too, and so must the case's core against the frozen outline.
UTILIZATION_CASE := tests/cases/utilization_bad

check-utilization-case:
	@mkdir -p $(FLOW)
	@if $(PYTHON) scripts/check_utilization.py --floorplan $(UTILIZATION_CASE)/floorplan.def \
	    --final $(UTILIZATION_CASE)/final.def > $(FLOW)/check_utilization_case.txt 2>&1; then \
	    cat $(FLOW)/check_utilization_case.txt; echo "the utilization check passed a bad case"; exit 1; \
	fi
	@cat $(FLOW)/check_utilization_case.txt
	@grep -q "^FAIL starting utilization" $(FLOW)/check_utilization_case.txt \
	    && grep -q "^FAIL core aspect" $(FLOW)/check_utilization_case.txt \
	    && grep -q "^FAIL final utilization" $(FLOW)/check_utilization_case.txt \
	    || { echo "the utilization check failed the case, but not on each of its three faults"; exit 1; }
	@if $(PYTHON) scripts/check_utilization.py --floorplan $(UTILIZATION_CASE)/floorplan.def \
	    --final $(UTILIZATION_CASE)/missing.def > $(FLOW)/check_utilization_missing.txt 2>&1; then \
	    cat $(FLOW)/check_utilization_missing.txt; echo "the utilization check passed a missing file"; exit 1; \
	fi
	@cat $(FLOW)/check_utilization_missing.txt
	@grep -q "^FAIL cannot read" $(FLOW)/check_utilization_missing.txt \
	    || { echo "the utilization check failed on a missing file, but not because it cannot read it"; exit 1; }
	@if $(PYTHON) scripts/check_utilization.py --floorplan $(UTILIZATION_CASE)/floorplan.def \
	    --final $(UTILIZATION_CASE)/final.def --settings flow/settings.tcl > $(FLOW)/check_utilization_frozen.txt 2>&1 \
	    || ! grep -q "^FAIL core .* differs from the frozen outline" $(FLOW)/check_utilization_frozen.txt; then \
	    cat $(FLOW)/check_utilization_frozen.txt; echo "the utilization check did not hold the case to the frozen outline"; exit 1; \
	fi
	@cat $(FLOW)/check_utilization_frozen.txt
	@echo "the utilization check fails on the bad case, on a missing file and off the frozen outline, as it must"

# windows of the die that sign-off's DRC runs drew, and their union
PYTHON_KLAYOUT ?= $(or $(PYTHON_EXE),python3)
DRC_RUNS ?= build/signoff/mud/drc
# places that the draws must cover, such as an ECO's cells and wires; empty checks none
DRC_CHANGES ?=

.PHONY: drc-windows drc-windows-case

drc-windows:
	$(PYTHON_KLAYOUT) scripts/drc_windows.py $(DRC_RUNS) $(if $(strip $(DRC_CHANGES)),--changes $(DRC_CHANGES))

# The first case's clip holds no layer confined to one window, so it can't be placed and must fail.
# The second case's change lies in a window that its one clip does not cover.
drc-windows-case:
	@if $(PYTHON_KLAYOUT) scripts/drc_windows.py tests/cases/drc_windows_bad > $(FLOW)/drc_windows_case.txt 2>&1; then \
	    cat $(FLOW)/drc_windows_case.txt; echo "the window count passed a clip that it can't place"; exit 1; \
	fi
	@cat $(FLOW)/drc_windows_case.txt
	@if $(PYTHON_KLAYOUT) scripts/drc_windows.py tests/cases/drc_windows_uncovered \
	    --changes tests/cases/drc_windows_uncovered/changes.txt > $(FLOW)/drc_windows_uncovered.txt 2>&1; then \
	    cat $(FLOW)/drc_windows_uncovered.txt; echo "the window count passed a change outside every drawn window"; exit 1; \
	fi
	@cat $(FLOW)/drc_windows_uncovered.txt
	@grep -q "^FAIL window 14,8 " $(FLOW)/drc_windows_uncovered.txt \
	    || { echo "the window count failed the case, but not on its undrawn window"; exit 1; }
	@echo "the window count fails on the bad cases, as it must"

# signal pins of a layout against the frozen set
PINS_DEF ?= $(FLOW)/final.def
PINS_FROZEN := flow/pins_release_2_0.tcl

.PHONY: check-pins check-pins-case freeze-pins

check-pins:
	@test -s $(PINS_FROZEN) || { echo "FAIL $(PINS_FROZEN) is missing"; exit 1; }
	$(PYTHON) scripts/freeze_pins.py compare $(PINS_DEF) $(PINS_FROZEN)

# The pin list is frozen once, from the first layout that meets both grades at global route, and
# a list already frozen is never written over. FREEZE_SOURCE names that layout and its commit.
FREEZE_DEF ?= $(FLOW)/global_route.def
FREEZE_SOURCE ?=

freeze-pins:
	@test -n "$(FREEZE_SOURCE)" || { echo "FAIL FREEZE_SOURCE must name the layout and its commit"; exit 1; }
	@test ! -e $(PINS_FROZEN) || { echo "FAIL $(PINS_FROZEN) is frozen already"; exit 1; }
	@test -s $(FREEZE_DEF) || { echo "FAIL $(FREEZE_DEF) is missing"; exit 1; }
	$(PYTHON) scripts/freeze_pins.py freeze $(FREEZE_DEF) $(PINS_FROZEN) "$(FREEZE_SOURCE)"

# The case is written from the frozen list on every run, so that it follows the list. It moves the
# clock pin and lacks all but one other pin, so the comparison must fail.
PINS_CASE := $(FLOW)/pins_case.def

check-pins-case:
	@mkdir -p $(FLOW)
	$(PYTHON) tests/cases/pins_bad/make_case.py $(PINS_FROZEN) $(PINS_CASE)
	@if $(PYTHON) scripts/freeze_pins.py compare $(PINS_CASE) $(PINS_FROZEN) \
	    > $(FLOW)/check_pins_case.txt 2>&1; then \
	    cat $(FLOW)/check_pins_case.txt; echo "the pin comparison passed a moved pin"; exit 1; \
	fi
	@cat $(FLOW)/check_pins_case.txt
	@grep -q "^FAIL pin clk stands at" $(FLOW)/check_pins_case.txt \
	    || { echo "the pin comparison failed the case, but not on the moved clock pin"; exit 1; }
	@echo "the pin comparison fails on the bad case, as it must"

# spare cells of a layout against the plan
SPARES_DEF ?= $(FLOW)/spares.def
# the spare stage's DEF, whose places a later layout must keep; empty compares none
SPARES_REFERENCE ?=
SPARES_CASE := $(FLOW)/spares_case
spares_check = $(PYTHON) scripts/check_spares.py --settings flow/settings.tcl --floorplan $(FLOW)/floorplan.def \
    --global $(FLOW)/global_place.def

.PHONY: check-spares check-spares-case

check-spares:
	$(spares_check) --layout $(SPARES_DEF) $(if $(strip $(SPARES_REFERENCE)),--reference $(SPARES_REFERENCE))

# The cases are cut from the spare stage's layout: one lacks a group's NAND3 and one has an
# inverter's input on a functional net.
check-spares-case:
	@mkdir -p $(SPARES_CASE)
	$(PYTHON) tests/cases/spares_bad/make_case.py $(FLOW)/spares.def $(SPARES_CASE)
	@if $(spares_check) --layout $(SPARES_CASE)/missing.def > $(SPARES_CASE)/missing.txt 2>&1; then \
	    cat $(SPARES_CASE)/missing.txt; echo "the spare check passed a layout with a spare missing"; exit 1; \
	fi
	@cat $(SPARES_CASE)/missing.txt
	@grep -q "^FAIL group spare_x[0-9]*_y[0-9]*_[a-z] lacks nand3$$" $(SPARES_CASE)/missing.txt \
	    || { echo "the spare check failed the missing case, but not on the missing NAND3"; exit 1; }
	@if $(spares_check) --layout $(SPARES_CASE)/wired.def > $(SPARES_CASE)/wired.txt 2>&1; then \
	    cat $(SPARES_CASE)/wired.txt; echo "the spare check passed a spare wired to a functional net"; exit 1; \
	fi
	@cat $(SPARES_CASE)/wired.txt
	@grep -q "^FAIL input A of spare_x[0-9]*_y[0-9]*_[a-z]_inv_0 is on .*, not on its group's tie nets$$" $(SPARES_CASE)/wired.txt \
	    || { echo "the spare check failed the wired case, but not on the wired inverter input"; exit 1; }
	@echo "the spare check fails on a missing spare and on a wired spare, as it must"

# The case's sketch takes bit 10 for the sign, so it sends -2048 out unchanged and must fail.
SPARE_SKETCH_CASE := tests/cases/spare_sketch_bad/spare_clip_sketch.v

.PHONY: check-spare-sizing-case
check-spare-sizing-case:
	@mkdir -p $(FLOW)
	@if $(PYTHON) scripts/spare_sizing.py need --sketch $(SPARE_SKETCH_CASE) > $(FLOW)/spare_sizing_case.txt 2>&1; then \
	    cat $(FLOW)/spare_sizing_case.txt; echo "the sizing sketch's evaluation passed a sketch that is no clip"; exit 1; \
	fi
	@cat $(FLOW)/spare_sizing_case.txt
	@grep -q "^FAIL the sketch is no symmetric clip: 1 of 4096 inputs differ, the first 0x800$$" $(FLOW)/spare_sizing_case.txt \
	    || { echo "the sizing evaluation failed the case, but not on input 0x800"; exit 1; }
	@echo "the sizing sketch's evaluation fails on the bad case, as it must"

# static drop of each rail in both grades' sign-off runs
# The block keeps release 1.5's drop on each rail, so that the chip grid keeps the rest of the 3%.
DROP_REPORT_889 ?= $(SIGNOFF_OUT)/mud/report.json
DROP_REPORT_800 ?= $(SIGNOFF_OUT)/mud_1250/report.json
DROP_BUDGET_889 := VDD=1.6433 VSS=1.6863
DROP_BUDGET_800 := VDD=1.8276 VSS=1.8731

.PHONY: check-drop check-drop-case

check-drop:
	@failed=0; \
	$(PYTHON) scripts/check_drop.py $(DROP_REPORT_889) --budget $(DROP_BUDGET_889) || failed=1; \
	$(PYTHON) scripts/check_drop.py $(DROP_REPORT_800) --budget $(DROP_BUDGET_800) || failed=1; \
	exit $$failed

# The case's VDD is 0.0001% over the budget and its VSS equals it, so the check must fail on VDD
# alone. The other reports lack a figure, a rail or the ir check, or carry a failed status.
DROP_CASE := tests/cases/drop_over
drop_case = $(PYTHON) scripts/check_drop.py $(DROP_CASE)/$(1).json --budget $(DROP_BUDGET_889) > $(FLOW)/check_drop_$(1).txt 2>&1

check-drop-case:
	@mkdir -p $(FLOW)
	@if $(call drop_case,report); then cat $(FLOW)/check_drop_report.txt; echo "the drop check passed a rail over its budget"; exit 1; fi
	@cat $(FLOW)/check_drop_report.txt
	@grep -q "^FAIL drop/VDD: 1.6434 % over the budget of 1.6433 %" $(FLOW)/check_drop_report.txt \
	    && test "$$(grep -c "^FAIL" $(FLOW)/check_drop_report.txt)" = 1 \
	    || { echo "the drop check failed the case, but not on VDD alone"; exit 1; }
	@if $(call drop_case,unread); then cat $(FLOW)/check_drop_unread.txt; echo "the drop check passed a failed run"; exit 1; fi
	@cat $(FLOW)/check_drop_unread.txt
	@grep -q "^FAIL the ir check's status is fail" $(FLOW)/check_drop_unread.txt \
	    && grep -q "^FAIL drop/VDD: cannot read a figure" $(FLOW)/check_drop_unread.txt \
	    && grep -q "^FAIL drop/VSS: status fail" $(FLOW)/check_drop_unread.txt \
	    || { echo "the drop check failed the failed run, but not on each of its three faults"; exit 1; }
	@if $(call drop_case,one_rail); then cat $(FLOW)/check_drop_one_rail.txt; echo "the drop check passed a missing rail"; exit 1; fi
	@cat $(FLOW)/check_drop_one_rail.txt
	@grep -q "^FAIL drop/VSS: no such item" $(FLOW)/check_drop_one_rail.txt \
	    || { echo "the drop check failed the case, but not on the missing rail"; exit 1; }
	@if $(call drop_case,no_ir); then cat $(FLOW)/check_drop_no_ir.txt; echo "the drop check passed a run without the ir check"; exit 1; fi
	@cat $(FLOW)/check_drop_no_ir.txt
	@grep -q "holds no ir check" $(FLOW)/check_drop_no_ir.txt \
	    || { echo "the drop check failed the case, but not on the missing ir check"; exit 1; }
	@if $(call drop_case,missing); then cat $(FLOW)/check_drop_missing.txt; echo "the drop check passed a missing report"; exit 1; fi
	@cat $(FLOW)/check_drop_missing.txt
	@grep -q "^FAIL cannot read" $(FLOW)/check_drop_missing.txt \
	    || { echo "the drop check failed on a missing report, but not because it cannot read it"; exit 1; }
	@echo "the drop check fails on a rail over its budget and on each report that it cannot judge, as it must"
