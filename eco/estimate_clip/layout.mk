# layout of the estimate clip, wired in metal to release 1.4's spare cells on its final database
ECO_COPY ?= build/eco/estimate_clip
ECO_FLOW ?= $(ECO_COPY)/flow
ECO_LAYOUT_DIR := eco/estimate_clip

# forms of the clip, evaluated over every value before any wiring
ECO_FORMS := $(ECO_FLOW)/clip_true_pin.txt $(ECO_FLOW)/clip_complement_pin.txt

$(ECO_FLOW)/clip_%_pin.txt: $(ECO_LAYOUT_DIR)/clip_%_pin.v $(ECO_LAYOUT_DIR)/clip_form.py flow/settings.tcl scripts/spare_sizing.py
	@mkdir -p $(@D)
	$(PYTHON) $(ECO_LAYOUT_DIR)/clip_form.py $< --pin $* --out $@ || { rm -f $@; exit 1; }

# The case is release 1.4's sketch on the registers' QN nets and a complement pin, which turns
# +2047 into +2046 and leaves -2048 alone.
CLIP_FORM_CASE := tests/cases/clip_form_bad/clip_complement_pin.v

.PHONY: clip-forms clip-form-case
clip-forms: $(ECO_FORMS)

clip-form-case:
	@mkdir -p $(ECO_FLOW)
	@if $(PYTHON) $(ECO_LAYOUT_DIR)/clip_form.py $(CLIP_FORM_CASE) --pin complement > $(ECO_FLOW)/clip_form_case.txt 2>&1; then \
	    cat $(ECO_FLOW)/clip_form_case.txt; echo "the clip form check passed a bad form"; exit 1; \
	fi
	@cat $(ECO_FLOW)/clip_form_case.txt
	@grep -q "2 of 4096 values differ: 0x7ff 0x800" $(ECO_FLOW)/clip_form_case.txt \
	    || { echo "the clip form check failed the case, but not on +2047 and -2048"; exit 1; }
	@echo "the clip form check fails on the bad form, as it must"

# ECO stages on release 1.4's final database
ROUTE_COMMON_ECO := flow/settings.tcl flow/corners.tcl $(PNR_HOOKS)
eco_edit_inputs := $(FLOW)/final.odb $(ECO_FORMS) $(ROUTE_COMMON_ECO) $(ECO_LAYOUT_DIR)/edit.tcl \
    $(ECO_LAYOUT_DIR)/drc_window_map_1_4.txt
eco_route_inputs := $(ECO_FLOW)/eco_edit.def $(ECO_FLOW)/eco_nets.txt flow/settings.tcl $(ECO_LAYOUT_DIR)/route.tcl
eco_final_inputs := $(ECO_FLOW)/eco_edit.odb $(ECO_FLOW)/eco_route.def $(FUNC_SDC) $(ROUTE_COMMON_ECO) \
    $(ECO_LAYOUT_DIR)/final.tcl
eco_gds_inputs := $(ECO_FLOW)/final.def flow/settings.tcl flow/gds.tcl

# Each step runs again only when the content of an input changes, as the flow's stages do.
define eco_stage_rules
$(ECO_FLOW)/$(1).sum: $$($(1)_inputs) FORCE
	@mkdir -p $$(@D)
	@sha256sum $$($(1)_inputs) > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi

$(ECO_FLOW)/$(2): $(ECO_FLOW)/$(1).sum
	@test -n "$$(PNR_TOOL)" || { echo "tools/tools.mk sets no PNR_TOOL"; exit 1; }
	@mkdir -p $(ECO_FLOW)/logs
	FLOW_DIR=$(ECO_FLOW) $$(PNR) $(3) > $(ECO_FLOW)/logs/$(1).log 2>&1 \
	    || { rm -f $$@; tail -n 30 $(ECO_FLOW)/logs/$(1).log; exit 1; }
endef
$(eval $(call eco_stage_rules,eco_edit,eco_edit.def,$(ECO_LAYOUT_DIR)/edit.tcl))
$(eval $(call eco_stage_rules,eco_route,eco_route.def,$(ECO_LAYOUT_DIR)/route.tcl))
$(eval $(call eco_stage_rules,eco_final,final.odb,$(ECO_LAYOUT_DIR)/final.tcl))
$(eval $(call eco_stage_rules,eco_gds,final.gds,flow/gds.tcl))

$(ECO_FLOW)/eco_edit.odb $(ECO_FLOW)/eco_nets.txt $(ECO_FLOW)/eco_spares.txt: $(ECO_FLOW)/eco_edit.def
$(ECO_FLOW)/final.def $(ECO_FLOW)/final.v $(ECO_FLOW)/reports/eco_changes.txt: $(ECO_FLOW)/final.odb

.PHONY: eco-layout eco-edit eco-route
eco-edit: $(ECO_FLOW)/eco_edit.def
eco-route: $(ECO_FLOW)/eco_route.def
eco-layout: $(ECO_FLOW)/final.gds

# spare cells of the ECO's layout: the used ones as the ECO stage lists them, every other one tied
# and all at the spare stage's places
.PHONY: eco-check-spares eco-check-spares-case
eco-check-spares: $(ECO_FLOW)/final.def $(ECO_FLOW)/eco_spares.txt
	$(spares_check) --layout $(ECO_FLOW)/final.def --reference $(FLOW)/spares.def --used $(ECO_FLOW)/eco_spares.txt

# The case rings two spare inverters of the spare stage's layout and lists one as used, so the
# check must fail on the other.
SPARES_USED_CASE := $(FLOW)/spares_used_case

eco-check-spares-case: $(FLOW)/spares.odb
	@mkdir -p $(SPARES_USED_CASE)
	$(PYTHON) tests/cases/spares_used_bad/make_case.py $(FLOW)/spares.def $(SPARES_USED_CASE)
	@$(spares_check) --layout $(SPARES_USED_CASE)/used.def --used $(SPARES_USED_CASE)/used_listed.txt \
	    > $(SPARES_USED_CASE)/listed.txt 2>&1 \
	    || { cat $(SPARES_USED_CASE)/listed.txt; echo "the spare check failed the ring with both inverters listed"; exit 1; }
	@if $(spares_check) --layout $(SPARES_USED_CASE)/used.def --used $(SPARES_USED_CASE)/used_omitted.txt \
	    > $(SPARES_USED_CASE)/omitted.txt 2>&1; then \
	    cat $(SPARES_USED_CASE)/omitted.txt; echo "the spare check passed a used spare that the list omits"; exit 1; \
	fi
	@grep "^FAIL" $(SPARES_USED_CASE)/omitted.txt
	@grep -q "^FAIL input A of spare_x[0-9]*_y[0-9]*_[a-z]_inv_1 is on case_ring_0, not on its group's tie nets$$" \
	    $(SPARES_USED_CASE)/omitted.txt \
	    || { echo "the spare check failed the case, but not on the omitted inverter"; exit 1; }
	@echo "the spare check passes the ring with both inverters listed and fails on the omitted one, as it must"

# The project's own checks on the ECO's layout. Floorplan, pins and scan chains are release 1.4's,
# so their reports come from its flow folder; the layout's files are taken as built (-o).
ECO_CHECKS = FLOW=$(ECO_FLOW) -o $(ECO_FLOW)/final.odb -o $(ECO_FLOW)/final.def -o $(ECO_FLOW)/final.v \
    SCAN_NETLIST=$(ECO_FLOW)/final.v SCAN_REPORT=$(FLOW)/reports/scan_chains.txt \
    RESET_NETLIST=$(ECO_FLOW)/final.v RESET_PATHS_NETLIST=$(ECO_FLOW)/final.v VT_DESIGN=$(ECO_FLOW)/final.def \
    PINS_DEF=$(ECO_FLOW)/final.def CHECKS_DIR=$(ECO_COPY)/checks \
    POWER_FLOW_DIR=$(ECO_FLOW) POWER_LAYOUT=final POWER_PARASITICS=extract \
    CHECK_RTL_FILES="$(call eco_design," ".join(d["files"]))" \
    power_bench="$(call eco_design," ".join(d["bench"]["files"]))"
ECO_POWER_889 = POWER_DIR=$(ECO_COPY)/power
ECO_POWER_1250 = POWER_DIR=$(ECO_COPY)/power-1250 POWER_SDC=constraints/mud_func_1250.sdc POWER_PERIOD_NS=0.8

.PHONY: eco-own-checks
eco-own-checks: $(ECO_FLOW)/final.gds $(FLOW)/floorplan.odb $(FLOW)/spares.odb eco-copy
	@failed=0; \
	$(PYTHON) scripts/check_floorplan.py --settings flow/settings.tcl --floorplan $(FLOW)/floorplan.def \
	    --placed $(ECO_FLOW)/final.def || failed=1; \
	$(MAKE) eco-check-spares || failed=1; \
	$(PYTHON) scripts/check_utilization.py --floorplan $(FLOW)/floorplan.def --final $(ECO_FLOW)/final.def \
	    --settings flow/settings.tcl || failed=1; \
	$(MAKE) check-pins check-skew check-scan check-reset check-reset-paths check-vt $(ECO_CHECKS) || failed=1; \
	$(MAKE) check-power $(ECO_CHECKS) $(ECO_POWER_889) || failed=1; \
	$(MAKE) check-power $(ECO_CHECKS) $(ECO_POWER_1250) || failed=1; \
	exit $$failed

# picture of the used spares (green) and the rerouted nets (yellow) among release 1.4's cells
.PHONY: eco-picture
eco-picture: runs/release_1_5_change.png

runs/release_1_5_change.png: $(ECO_FLOW)/final.def $(ECO_FLOW)/reports/eco_changes.txt $(ECO_LAYOUT_DIR)/picture.tcl
	rm -f $(ECO_FLOW)/eco.png
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(ECO_FLOW)/final.def PICTURE_CHANGES=$(ECO_FLOW)/reports/eco_changes.txt \
	    PICTURE_PNG=$(ECO_FLOW)/eco.png PICTURE_WIDTH=560 \
	    openroad -gui -exit -no_splash $(ECO_LAYOUT_DIR)/picture.tcl > $(ECO_FLOW)/logs/picture.log 2>&1 \
	    || { tail -n 20 $(ECO_FLOW)/logs/picture.log; exit 1; }
	test -s $(ECO_FLOW)/eco.png
	convert $(ECO_FLOW)/eco.png -colors 48 $@

# DRC windows that the changed wires and used spares cross, against sign-off runs' draws
ECO_DRC_RUNS ?= $(SIGNOFF_OUT)/mud_clip/drc
.PHONY: eco-drc-windows
eco-drc-windows: $(ECO_FLOW)/reports/eco_changes.txt
	$(PYTHON_KLAYOUT) scripts/drc_windows.py $(ECO_DRC_RUNS) --changes $(ECO_FLOW)/reports/eco_changes.txt

# the ECO's layout, own checks and the whole sign-off of both grades on it
.PHONY: eco-signoff
eco-signoff: $(ECO_FLOW)/final.gds eco-copy
	@failed=0; \
	$(MAKE) eco-synth || failed=1; \
	$(MAKE) eco-own-checks || failed=1; \
	signoff run signoff/mud_clip.toml --out $(SIGNOFF_OUT)/mud_clip || failed=1; \
	signoff run signoff/mud_clip_1250.toml --out $(SIGNOFF_OUT)/mud_clip_1250 || failed=1; \
	exit $$failed

# hand-off views of the ECO's database, with the patched bench's activity for power; the abstract
# must equal release 1.4's
ECO_VIEWS = VIEW_FLOW=$(ECO_FLOW) VIEW_CONFIGURATIONS="mud_clip mud_clip_1250" \
    power_bench="$(call eco_design," ".join(d["bench"]["files"]))"

.PHONY: eco-views eco-check-lef eco-view-slack
eco-views: $(ECO_FLOW)/final.gds eco-copy
	$(MAKE) views $(ECO_VIEWS)
	$(MAKE) eco-check-lef

eco-check-lef: $(ECO_FLOW)/final.gds
	$(MAKE) $(FLOW)/views/mud.lef
	$(MAKE) check-lef $(ECO_VIEWS) LEF_REFERENCE=$(FLOW)/views/mud.lef

eco-view-slack: $(ECO_FLOW)/final.gds
	$(MAKE) view-slack $(ECO_VIEWS)
