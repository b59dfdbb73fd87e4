# power of each register file pin by pin on the routed layout
REGISTER_FILE_TOOL ?= openroad
REGISTER_FILE_THREADS ?= 4

# The parasitics and activity are those of the power check on the routed layout
# (make check-power with POWER_LAYOUT=final POWER_PARASITICS=extract), so they are not rebuilt here.
REGISTER_FILE_DEF ?= $(FLOW)/final.def
REGISTER_FILE_SAIF_DIR ?= build/power
REGISTER_FILE_SPEF ?= $(REGISTER_FILE_SAIF_DIR)/layout.spef
REGISTER_FILE_SDC ?= constraints/mud_func.sdc
REGISTER_FILE_PERIOD_NS ?= 0.889
REGISTER_FILE_LIMITS ?= signoff/mud.limits.toml
REGISTER_FILE_SIGNOFF ?= build/signoff/mud/report.json
REGISTER_FILE_GRADE ?= $(REGISTER_FILE_PERIOD_NS) ns
REGISTER_FILE_DIR ?= $(REGISTER_FILE_SAIF_DIR)/register_files

register_file_run = REGISTER_FILE_DEF=$(1) REGISTER_FILE_SPEF=$(2) REGISTER_FILE_SDC=$(3) \
    REGISTER_FILE_SAIF_DIR=$(4) REGISTER_FILE_DIR=$(5) \
    $(REGISTER_FILE_TOOL) -exit -no_splash -threads $(REGISTER_FILE_THREADS) flow/register_file_power.tcl

.PHONY: register-file-power register-file-power-case

register-file-power:
	@mkdir -p $(REGISTER_FILE_DIR)
	rm -f $(REGISTER_FILE_DIR)/*.tsv $(REGISTER_FILE_DIR)/*.txt $(REGISTER_FILE_DIR)/*.rst
	$(call register_file_run,$(REGISTER_FILE_DEF),$(REGISTER_FILE_SPEF),$(REGISTER_FILE_SDC),$(REGISTER_FILE_SAIF_DIR),$(REGISTER_FILE_DIR)) \
	    > $(REGISTER_FILE_DIR)/register_file_power.log 2>&1 \
	    || { grep "^Error" $(REGISTER_FILE_DIR)/register_file_power.log; tail -n 5 $(REGISTER_FILE_DIR)/register_file_power.log; exit 1; }
	$(PYTHON) scripts/register_file_power.py --dir $(REGISTER_FILE_DIR) --period-ns $(REGISTER_FILE_PERIOD_NS) \
	    --limits $(REGISTER_FILE_LIMITS) --signoff $(REGISTER_FILE_SIGNOFF) --grade "$(REGISTER_FILE_GRADE)"

# The case holds the tables of one results file. Its full-load report puts the instance 1% above
# its pins, and one idle write-data pin has no activity in the file. Both must be reported.
REGISTER_FILE_CASE := tests/cases/register_file_power_bad
REGISTER_FILE_CASE_DIR := $(REGISTER_FILE_DIR)/case

register-file-power-case:
	@rm -rf $(REGISTER_FILE_CASE_DIR)
	@mkdir -p $(REGISTER_FILE_CASE_DIR)
	@if $(PYTHON) scripts/register_file_power.py --dir $(REGISTER_FILE_CASE) --period-ns 0.889 \
	    --limits signoff/mud.limits.toml --signoff $(REGISTER_FILE_CASE)/report.json --out $(REGISTER_FILE_CASE_DIR) \
	    > $(REGISTER_FILE_CASE_DIR)/case.log 2>&1; then \
	    cat $(REGISTER_FILE_CASE_DIR)/case.log; echo "the register-file power passed a case whose pins miss the total"; exit 1; \
	fi
	@cat $(REGISTER_FILE_CASE_DIR)/case.log
	@grep -q "^Error: full_load: the pins of u_sram_res.u_macro add up to" $(REGISTER_FILE_CASE_DIR)/case.log \
	    || { echo "the register-file power failed the case, but not on the instance total"; exit 1; }
	@grep -q "^Error: idle: u_sram_res.u_macro/wdata_in\[5\] has no activity annotation" $(REGISTER_FILE_CASE_DIR)/case.log \
	    || { echo "the register-file power failed the case, but not on the pin without activity"; exit 1; }
	@echo "the register-file power fails on a wrong instance total and a pin without activity, as it must"
