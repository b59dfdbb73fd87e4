# hand-off views of the routed block
VIEWS := $(FLOW)/views
VIEW_CORNERS := slow typical fast
VIEW_MODES := func shift
VIEW_SPEFS := $(foreach corner,$(VIEW_CORNERS),$(VIEWS)/mud_$(corner).spef)

VIEW_FILES := $(VIEWS)/mud.gds $(VIEWS)/mud.lef $(VIEWS)/mud.v $(VIEW_SPEFS) \
    $(foreach corner,$(VIEW_CORNERS),$(VIEWS)/mud_$(corner).lib) \
    $(foreach mode,$(VIEW_MODES),$(VIEWS)/mud_$(mode).sdc)

.PHONY: views
views: $(VIEW_FILES)

# The parasitics of each corner are extracted by their own rule and kept for the hand-off.
.PRECIOUS: $(VIEWS)/mud_%.spef

# layout
$(VIEWS)/mud.gds: $(FLOW)/final.gds
	@mkdir -p $(@D)
	cp $< $@

$(VIEWS)/mud.lef $(VIEWS)/mud.v &: $(FLOW)/final.odb flow/settings.tcl flow/view_layout.tcl
	@test -n "$(PNR_TOOL)" || { echo "tools/tools.mk sets no PNR_TOOL"; exit 1; }
	@mkdir -p $(VIEWS) $(FLOW)/logs
	FLOW_DIR=$(FLOW) $(PNR) flow/view_layout.tcl > $(FLOW)/logs/view_layout.log 2>&1 \
	    || { rm -f $(VIEWS)/mud.lef $(VIEWS)/mud.v; tail -n 30 $(FLOW)/logs/view_layout.log; exit 1; }

# timing, one session for each corner
$(VIEWS)/mud_%.lib: $(FLOW)/final.odb $(VIEWS)/mud_%.spef $(FUNC_SDC) flow/settings.tcl flow/view_liberty.tcl
	@test -n "$(PNR_TOOL)" || { echo "tools/tools.mk sets no PNR_TOOL"; exit 1; }
	@mkdir -p $(FLOW)/logs
	FLOW_DIR=$(FLOW) VIEW_CORNER=$* $(PNR) flow/view_liberty.tcl > $(FLOW)/logs/view_liberty_$*.log 2>&1 \
	    || { rm -f $@; tail -n 30 $(FLOW)/logs/view_liberty_$*.log; exit 1; }

# constraints, one session for each mode with every corner
$(VIEWS)/mud_%.sdc: $(FLOW)/final.odb $(VIEW_SPEFS) constraints/mud_%.sdc flow/settings.tcl flow/view_sdc.tcl
	@test -n "$(PNR_TOOL)" || { echo "tools/tools.mk sets no PNR_TOOL"; exit 1; }
	@mkdir -p $(FLOW)/logs
	FLOW_DIR=$(FLOW) VIEW_MODE=$* $(PNR) flow/view_sdc.tcl > $(FLOW)/logs/view_sdc_$*.log 2>&1 \
	    || { rm -f $@; tail -n 30 $(FLOW)/logs/view_sdc_$*.log; exit 1; }
