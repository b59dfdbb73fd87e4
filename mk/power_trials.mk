# power trials from the placed layout, judged at global route
# A trial copies the flow's scripts, applies TRIAL_EDIT (a sed script, with $$ for each $) to
# TRIAL_FILES in the copy,
# and builds the tree and the global routes from the placed database in a folder of its own. Its
# figures are the power check on the global-routed layout with its estimated parasitics, the
# per-cell power by group, and the stage reports of timing at both corners.
TRIAL_NAME ?= base
TRIAL_EDIT ?=
TRIAL_FILES ?= settings.tcl
TRIAL_DIR = build/power-trials/$(TRIAL_NAME)
TRIAL_PLACED ?= $(FLOW)/place.odb

.PHONY: power-trial

power-trial: $(TRIAL_PLACED)
	@test -n "$(PNR_TOOL)" || { echo "tools/tools.mk sets no PNR_TOOL"; exit 1; }
	rm -rf $(TRIAL_DIR)
	mkdir -p $(TRIAL_DIR)/db/logs
	cp -r flow $(TRIAL_DIR)/flow
	cp $(TRIAL_PLACED) $(TRIAL_DIR)/db/place.odb
	cd $(TRIAL_DIR)/flow && for file in $(TRIAL_FILES); do cp $$file $$file.orig; sed -i -e '$(TRIAL_EDIT)' $$file; done
	cd $(TRIAL_DIR)/flow && changed=0; for file in $(TRIAL_FILES); do cmp -s $$file $$file.orig || changed=1; done; \
	    test -z '$(TRIAL_EDIT)' || test $$changed = 1 || { echo "the edit changed none of $(TRIAL_FILES)"; exit 1; }
	FLOW_DIR=$(TRIAL_DIR)/db $(PNR) $(TRIAL_DIR)/flow/cts.tcl > $(TRIAL_DIR)/db/logs/cts.log 2>&1
	FLOW_DIR=$(TRIAL_DIR)/db $(PNR) $(TRIAL_DIR)/flow/global_route.tcl > $(TRIAL_DIR)/db/logs/global_route.log 2>&1
	PREP_DB=$(TRIAL_DIR)/db/global_route.odb PREP_OUT=$(TRIAL_DIR)/gr $(PNR) scripts/placement_trial/power_prep.tcl \
	    > $(TRIAL_DIR)/db/logs/prep.log 2>&1
	$(MAKE) -f tools/power.mk check-power POWER_DIR=$(TRIAL_DIR)/gr/power POWER_NETLIST=$(TRIAL_DIR)/gr/global_route.v \
	    POWER_DEF=$(TRIAL_DIR)/gr/global_route.def POWER_PARASITICS=$(TRIAL_DIR)/gr/global_route.spef
	T_DEF=$(TRIAL_DIR)/gr/global_route.def T_SPEF=$(TRIAL_DIR)/gr/global_route.spef T_SAIF=$(TRIAL_DIR)/gr/power/full_load.saif \
	    T_OUT=$(TRIAL_DIR)/cells.tsv $(POWER_REPORT_TOOL) -exit -no_splash -threads $(POWER_THREADS) scripts/power_trial/cell_power.tcl \
	    > $(TRIAL_DIR)/cell_power.log 2>&1 || { tail -n 20 $(TRIAL_DIR)/cell_power.log; exit 1; }
	python3 scripts/power_trial/classify.py $(TRIAL_DIR)/cells.tsv | tee $(TRIAL_DIR)/groups.txt
	head -n 2 $(TRIAL_DIR)/db/reports/global_route_summary.txt
