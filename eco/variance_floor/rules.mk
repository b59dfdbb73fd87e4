ECO_DIR := eco/variance_floor
ECO_COPY ?= build/eco/variance_floor
ECO_PATCH ?= $(ECO_DIR)/variance_floor.patch
ECO_CASES ?= $(ECO_DIR)/cases

# release 1.1's files that the patch changes or the patched bench needs
ECO_SOURCES := design.json $(wildcard rtl/*.sv rtl/sim/*.sv tb/*.sv model/*.py)
ECO_INPUTS := $(ECO_SOURCES) $(ECO_PATCH)

.PHONY: eco-copy eco-model eco-cases eco-cases-check

# The copy is made again only when the content of an input changes, as the layout stages are.
$(ECO_COPY).sum: $(ECO_INPUTS) FORCE
	@mkdir -p $(@D)
	@sha256sum $(ECO_INPUTS) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# The copy's flow folder belongs to the layout of the ECO and is left alone. The patched
# design.json is made last, so a patch that does not apply leaves no copy that looks finished.
$(ECO_COPY)/design.json: $(ECO_COPY).sum
	rm -rf $(ECO_COPY)/design.json $(ECO_COPY)/rtl $(ECO_COPY)/tb $(ECO_COPY)/model
	mkdir -p $(ECO_COPY)
	cp --parents $(ECO_SOURCES) $(ECO_COPY)/
	patch -p1 -d $(ECO_COPY) --dry-run --batch --forward --fuzz=0 < $(ECO_PATCH) > $(ECO_COPY).dry-run.txt 2>&1 \
	    || { cat $(ECO_COPY).dry-run.txt; rm -f $(ECO_COPY)/design.json; echo "FAIL  $(ECO_PATCH) does not apply cleanly"; exit 1; }
	patch -p1 -d $(ECO_COPY) --batch --forward --fuzz=0 --no-backup-if-mismatch < $(ECO_PATCH) \
	    || { rm -f $(ECO_COPY)/design.json; echo "FAIL  $(ECO_PATCH) does not apply cleanly"; exit 1; }
	touch $@

eco-copy: $(ECO_COPY)/design.json

eco-model: eco-copy
	cd $(ECO_COPY) && PYTHONDONTWRITEBYTECODE=1 $(PYTHON) -m unittest -v model.test_model

# The generator of the copy runs from the project's root and writes the ECO's own cases.
eco-cases: eco-copy
	PYTHONDONTWRITEBYTECODE=1 $(PYTHON) $(ECO_COPY)/model/gen_cases.py --cases $(ECO_CASES)

eco-cases-check: eco-copy
	PYTHONDONTWRITEBYTECODE=1 $(PYTHON) $(ECO_COPY)/model/gen_cases.py --check --cases $(ECO_CASES)

# layout of the ECO, on release 1.1's final database
ECO_FLOW := $(ECO_COPY)/flow
ECO_SIGNOFF ?= $(SIGNOFF_OUT)/mud_eco

eco_edit_inputs := $(FLOW)/final.odb $(FUNC_SDC) $(ROUTE_COMMON) flow/eco_variance_floor.tcl
eco_route_inputs := $(ECO_FLOW)/eco_edit.def $(ECO_FLOW)/eco_nets.txt flow/settings.tcl flow/eco_route.tcl
eco_final_inputs := $(ECO_FLOW)/eco_edit.odb $(ECO_FLOW)/eco_route.def $(FUNC_SDC) $(ROUTE_COMMON) flow/eco_final.tcl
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
	FLOW_DIR=$(ECO_FLOW) $$(PNR) flow/$(3) > $(ECO_FLOW)/logs/$(1).log 2>&1 \
	    || { rm -f $$@; tail -n 30 $(ECO_FLOW)/logs/$(1).log; exit 1; }
endef
$(eval $(call eco_stage_rules,eco_edit,eco_edit.def,eco_variance_floor.tcl))
$(eval $(call eco_stage_rules,eco_route,eco_route.def,eco_route.tcl))
$(eval $(call eco_stage_rules,eco_final,final.odb,eco_final.tcl))
$(eval $(call eco_stage_rules,eco_gds,final.gds,gds.tcl))

$(ECO_FLOW)/eco_edit.odb $(ECO_FLOW)/eco_nets.txt: $(ECO_FLOW)/eco_edit.def
$(ECO_FLOW)/final.def $(ECO_FLOW)/final.v: $(ECO_FLOW)/final.odb

.PHONY: eco-layout eco-timing-read eco-timing-after eco-own-checks eco-signoff

eco-layout: $(ECO_FLOW)/final.gds

# setup and hold into the result word's variance bits, at SS and FF a session each, on release
# 1.1's final layout before the edit (at SS with the term built in the timer alone) and on the
# ECO's after it, with parasitics extracted as sign-off extracts them
ECO_TIMING := $(ECO_COPY)/timing

eco_timing = FLOW_DIR=$(1) ECO_SPEF=$(1)/views/mud_$(2).spef ECO_CORNER=$(3) ECO_WHAT_IF=$(4) ECO_TIMING_REPORT=$@ \
    $(PNR) flow/eco_timing_read.tcl > $(basename $@).log 2>&1 || { rm -f $@; tail -n 30 $(basename $@).log; exit 1; }

$(ECO_TIMING)/before_%.txt: $(FLOW)/final.odb $(FLOW)/views/mud_%.spef $(FUNC_SDC) flow/settings.tcl flow/eco_timing_read.tcl
	@mkdir -p $(@D)
	$(call eco_timing,$(FLOW),$*,$(if $(filter slow,$*),SS,FF),$(if $(filter slow,$*),1,0))

$(ECO_TIMING)/after_%.txt: $(ECO_FLOW)/final.odb $(ECO_FLOW)/views/mud_%.spef $(FUNC_SDC) flow/settings.tcl \
    flow/eco_timing_read.tcl
	@mkdir -p $(@D)
	$(call eco_timing,$(ECO_FLOW),$*,$(if $(filter slow,$*),SS,FF),0)

eco-timing-read: $(ECO_TIMING)/before_slow.txt $(ECO_TIMING)/before_fast.txt
	head -n 10 $^

eco-timing-after: $(ECO_TIMING)/after_slow.txt $(ECO_TIMING)/after_fast.txt
	head -n 10 $^

# The project's own checks on the ECO's layout. Floorplan, pins and scan chains are release 1.1's,
# so their reports come from its flow folder; the layout's files are taken as built (-o).
ECO_CHECKS = FLOW=$(ECO_FLOW) -o $(ECO_FLOW)/final.odb -o $(ECO_FLOW)/final.def -o $(ECO_FLOW)/final.v \
    SCAN_NETLIST=$(ECO_FLOW)/final.v SCAN_REPORT=$(FLOW)/reports/scan_chains.txt \
    RESET_NETLIST=$(ECO_FLOW)/final.v RESET_PATHS_NETLIST=$(ECO_FLOW)/final.v VT_DESIGN=$(ECO_FLOW)/final.def \
    PINS_DEF=$(ECO_FLOW)/final.def CHECKS_DIR=$(ECO_COPY)/checks \
    POWER_FLOW_DIR=$(ECO_FLOW) POWER_LAYOUT=final POWER_PARASITICS=extract POWER_DIR=$(ECO_COPY)/power \
    CHECK_RTL_FILES="$(call eco_design," ".join(d["files"]))" \
    power_bench="$(call eco_design," ".join(d["bench"]["files"]))"

eco-own-checks: $(ECO_FLOW)/final.gds $(FLOW)/floorplan.odb eco-copy
	@failed=0; \
	$(PYTHON) scripts/check_floorplan.py --settings flow/settings.tcl --floorplan $(FLOW)/floorplan.def \
	    --placed $(ECO_FLOW)/final.def || failed=1; \
	$(PYTHON) scripts/check_utilization.py --floorplan $(FLOW)/floorplan.def --final $(ECO_FLOW)/final.def \
	    --settings flow/settings.tcl || failed=1; \
	$(MAKE) check-pins check-skew check-scan check-reset check-reset-paths check-vt check-power $(ECO_CHECKS) || failed=1; \
	exit $$failed

# the ECO's own checks and its sign-off
eco-signoff: $(ECO_FLOW)/final.gds eco-copy
	@failed=0; \
	$(MAKE) eco-synth || failed=1; \
	$(MAKE) eco-own-checks || failed=1; \
	signoff run signoff/mud_eco.toml --out $(ECO_SIGNOFF) || failed=1; \
	exit $$failed

# picture of the new cells (green) and the rerouted nets (yellow) among release 1.1's cells
.PHONY: eco-picture
eco-picture: runs/eco_variance_floor.png

runs/eco_variance_floor.png: $(ECO_FLOW)/final.def $(ECO_FLOW)/final.odb scripts/eco_picture.tcl
	rm -f $(ECO_FLOW)/eco.png
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(ECO_FLOW)/final.def PICTURE_CHANGES=$(ECO_FLOW)/reports/eco_changes.txt \
	    PICTURE_PNG=$(ECO_FLOW)/eco.png PICTURE_WIDTH=480 \
	    openroad -gui -exit -no_splash scripts/eco_picture.tcl > $(ECO_FLOW)/logs/picture.log 2>&1 \
	    || { tail -n 20 $(ECO_FLOW)/logs/picture.log; exit 1; }
	test -s $(ECO_FLOW)/eco.png
	convert $(ECO_FLOW)/eco.png -colors 48 $@
