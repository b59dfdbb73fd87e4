# known risks on the routed layout at the slow corner
RISK_DIR ?= $(FLOW)/reports/risks
RISK_SPEF ?= $(FLOW)/views/mud_slow.spef

.PHONY: risk-report risk-report-case

risk-report: $(FLOW)/final.odb $(RISK_SPEF) flow/risk_report.tcl $(FUNC_SDC) flow/settings.tcl
	@test -n "$(PNR_TOOL)" || { echo "tools/tools.mk sets no PNR_TOOL"; exit 1; }
	@mkdir -p $(RISK_DIR)
	rm -f $(RISK_DIR)/*.txt $(RISK_DIR)/*.rst
	FLOW_DIR=$(FLOW) RISK_DIR=$(RISK_DIR) RISK_SPEF=$(RISK_SPEF) $(PNR) flow/risk_report.tcl > $(RISK_DIR)/risk_report.log 2>&1 \
	    || { tail -n 20 $(RISK_DIR)/risk_report.log; exit 1; }
	cat $(RISK_DIR)/summary.txt

# The report must fail without parasitics, and on a layout whose nets carry only global routes.
RISK_CASE_DIR := $(RISK_DIR)/case

risk-report-case: $(FLOW)/global_route.odb $(RISK_SPEF) flow/risk_report.tcl
	@test -n "$(PNR_TOOL)" || { echo "tools/tools.mk sets no PNR_TOOL"; exit 1; }
	@rm -rf $(RISK_CASE_DIR)
	@mkdir -p $(RISK_CASE_DIR)
	@if FLOW_DIR=$(FLOW) RISK_DIR=$(RISK_CASE_DIR) RISK_SPEF=$(RISK_CASE_DIR)/missing.spef $(PNR) flow/risk_report.tcl \
	    > $(RISK_CASE_DIR)/no_spef.log 2>&1; then \
	    echo "the risk report passed without parasitics"; exit 1; \
	fi
	@grep "^Error" $(RISK_CASE_DIR)/no_spef.log
	@grep -q "^Error: no parasitics" $(RISK_CASE_DIR)/no_spef.log \
	    || { echo "the risk report failed without parasitics, but not because they are missing"; exit 1; }
	@ln -s $(abspath $(FLOW)/global_route.odb) $(RISK_CASE_DIR)/final.odb
	@cp $(RISK_SPEF) $(RISK_CASE_DIR)/mud_slow.spef
	@if FLOW_DIR=$(RISK_CASE_DIR) RISK_DIR=$(RISK_CASE_DIR) RISK_SPEF=$(RISK_CASE_DIR)/mud_slow.spef $(PNR) flow/risk_report.tcl \
	    > $(RISK_CASE_DIR)/unrouted.log 2>&1; then \
	    echo "the risk report passed a layout without routed wires"; exit 1; \
	fi
	@grep "^Error" $(RISK_CASE_DIR)/unrouted.log
	@grep -q "^Error: .* has no routed wire" $(RISK_CASE_DIR)/unrouted.log \
	    || { echo "the risk report failed on global routes, but not for want of routed wires"; exit 1; }
	@rm -f $(RISK_CASE_DIR)/mud_slow.spef
	@echo "the risk report fails without parasitics and without routed wires, as it must"
