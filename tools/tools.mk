PNR_TOOL ?= laypnr
# options of the router's own that the flow's settings take
PNR_HOOKS ?= tools/pnr_hooks.tcl
export PNR_HOOKS
SYNTH_TOOL ?= gatesyn
EQCHECK_TOOL ?= eqcheck

FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME

SYNTH_PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
SYNTH_LIBERTY_DIR := $(SYNTH_PLATFORM_DIR)/lib/NLDM

RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

# cell flavours, LVT first (SL adds SLVT)
SYNTH_FLAVOURS ?= L
SYNTH_LANES ?= 8

liberty_of = $(foreach flavour,$(1),\
    $(SYNTH_LIBERTY_DIR)/asap7sc7p5t_INVBUF_$(flavour)VT_SS_nldm_220122.lib.gz \
    $(SYNTH_LIBERTY_DIR)/asap7sc7p5t_SIMPLE_$(flavour)VT_SS_nldm_211120.lib.gz \
    $(SYNTH_LIBERTY_DIR)/asap7sc7p5t_AO_$(flavour)VT_SS_nldm_211120.lib.gz \
    $(SYNTH_LIBERTY_DIR)/asap7sc7p5t_OA_$(flavour)VT_SS_nldm_211120.lib.gz \
    $(SYNTH_LIBERTY_DIR)/asap7sc7p5t_SEQ_$(flavour)VT_SS_nldm_220123.lib) \
    $(SYNTH_LIBERTY_DIR)/fakeregfile_128x64.lib \
    $(SYNTH_LIBERTY_DIR)/fakeregfile_64x64.lib

SYNTH_LIBERTY := $(call liberty_of,$(SYNTH_FLAVOURS))

# Synthesis meets the 1.25 GHz grade's functional constraints, which the layout is built against.
SYNTH_SDC ?= constraints/mud_func_1250.sdc

synth_run = SYNTH_OUT=$(1) SYNTH_SDC=$(SYNTH_SDC) SYNTH_PLATFORM_DIR=$(SYNTH_PLATFORM_DIR) SYNTH_LANES=$(2) SYNTH_FLAVOURS="$(SYNTH_FLAVOURS)" SYNTH_LIBERTY="$(strip $(SYNTH_LIBERTY))" \
    $(SYNTH_TOOL) --run-record $(1)/run.json tools/synth.tcl $(RTL_FILES) > $(1)/synth.log 2>&1 \
    || { rm -f $(1)/mud.v; tail -n 30 $(1)/synth.log; exit 1; }

.PHONY: synth synth-lanes4 equiv-synth equiv-layout

synth: build/synth/mud.v

# Synthesis runs again only when the content of an input changes, as the layout stages do.
SYNTH_INPUTS := $(RTL_FILES) $(SYNTH_SDC) tools/synth.tcl tools/tools.mk design.json

build/synth.sum: $(SYNTH_INPUTS) FORCE
	@mkdir -p $(@D)
	@sha256sum $(SYNTH_INPUTS) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

build/synth/mud.v: build/synth.sum
	rm -rf build/synth
	mkdir -p build/synth
	$(call synth_run,build/synth,$(SYNTH_LANES))
	cat build/synth/mix.txt

synth-lanes4: $(RTL_FILES) $(SYNTH_SDC) tools/synth.tcl tools/tools.mk design.json
	rm -rf build/synth-lanes4
	mkdir -p build/synth-lanes4
	$(call synth_run,build/synth-lanes4,4)
	cat build/synth-lanes4/mix.txt

# equivalence
# The checker refuses paths through links and inputs in its working folder, so each job runs in the real build folder with its inputs in in/.
EQCHECK_ROOT = $(realpath build)
EQCHECK_WALL_S ?= 3600

eqcheck_reference = $(SYNTH_TOOL) ref --top mud -G LANES=$(SYNTH_LANES) \
    $(foreach lib,$(SYNTH_LIBERTY),--lib $(lib)) $(1) -o $(2)/in/ref.v --findings $(2)/in/ref.findings $(RTL_FILES)

eqcheck_job = sed -e 's|@LIBERTY@|$(foreach lib,$(or $(3),$(SYNTH_LIBERTY)),"$(lib)",)|' -e 's|,]|]|' \
    -e 's|@WALL@|$(EQCHECK_WALL_S)|' tools/eqcheck/$(1).yaml > $(2)/job.yaml

equiv-synth: build/synth/mud.v
	test -d "$(EQCHECK_ROOT)"
	rm -rf $(EQCHECK_ROOT)/eqcheck-synth
	mkdir -p $(EQCHECK_ROOT)/eqcheck-synth/in
	cp build/synth/mud.v $(EQCHECK_ROOT)/eqcheck-synth/in/mud.v
	cp -r build/synth/stages $(EQCHECK_ROOT)/eqcheck-synth/in/stages
	$(call eqcheck_reference,,$(EQCHECK_ROOT)/eqcheck-synth)
	$(call eqcheck_job,synth,$(EQCHECK_ROOT)/eqcheck-synth)
	cd $(EQCHECK_ROOT)/eqcheck-synth && $(EQCHECK_TOOL) --config job.yaml > eqcheck.out 2>&1 \
	    || { tail -n 20 eqcheck.out; exit 1; }
	tail -n 1 $(EQCHECK_ROOT)/eqcheck-synth/eqcheck.out

# The layout's netlist is proved equal to the synthesized one register by register, which
# equiv-synth has proved equal to the RTL. Scan chains join in the layout, so scan_out leaves
# both netlists and scan_en is held low.
LAYOUT_NETLIST ?= build/flow/global_place.v

# Placement repair may use SLVT cells, so the layout's netlist reads both flavours.
LAYOUT_LIBERTY = $(call liberty_of,L SL)

equiv-layout: $(LAYOUT_NETLIST) build/synth/mud.v
	test -d "$(EQCHECK_ROOT)"
	rm -rf $(EQCHECK_ROOT)/eqcheck-layout
	mkdir -p $(EQCHECK_ROOT)/eqcheck-layout/in
	python3 tools/eqcheck/remove_port.py scan_out < build/synth/mud.v > $(EQCHECK_ROOT)/eqcheck-layout/in/synth.v
	python3 tools/eqcheck/remove_port.py scan_out < $(LAYOUT_NETLIST) > $(EQCHECK_ROOT)/eqcheck-layout/in/mud.v
	$(call eqcheck_job,layout,$(EQCHECK_ROOT)/eqcheck-layout,$(LAYOUT_LIBERTY))
	cd $(EQCHECK_ROOT)/eqcheck-layout && $(EQCHECK_TOOL) --config job.yaml > eqcheck.out 2>&1 \
	    || { tail -n 20 eqcheck.out; exit 1; }
	tail -n 1 $(EQCHECK_ROOT)/eqcheck-layout/eqcheck.out

# the project's own checks: scan shift, four-state reset, power
include tools/checks.mk
include tools/power.mk
