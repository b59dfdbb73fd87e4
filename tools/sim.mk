SIM_TOOL ?= poppy
SIM_DIR ?= build/sim
SIM_JOBS ?= 4
SIM_PERIOD_NS ?= 0.889

sim_design = $(shell python3 -c 'import json; d = json.load(open("design.json")); print($(1))')
SIM_FILES := $(call sim_design,"\n".join(d["files"] + d["bench"]["files"]))
SIM_TOP := $(call sim_design,d["bench"]["top"])

# The sign-off brings its own models of kit cells, so the clock gate's model joins only these runs.
SIM_FILES += tb/ICGx2_ASAP7_75t_L.sv

# One run per line of the bench's plusargs; a run passes when it exits with 0 and its last line is
# BENCH PASS.
# Verilator's closing report lines start with "- " and are skipped.
define sim_runs
python3 -c 'import json; print("\n".join(json.load(open("design.json"))["bench"]["plusargs"]))' | { \
    failed=0; \
    while read -r plusargs; do \
        name=$$(echo "$$plusargs" | tr -d "+" | tr " " ","); \
        start=$$(date +%s%N); \
        $(1) $$plusargs +period_ns=$(SIM_PERIOD_NS) > $(2)/$$name.log 2>&1; \
        status=$$?; \
        milliseconds=$$(( ($$(date +%s%N) - start) / 1000000 )); \
        last=$$(grep -v "^- " $(2)/$$name.log | grep -v "^\s*$$" | tail -n 1); \
        if [ $$status -eq 0 ] && [ "$$last" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" $(2)/$$name.log; then \
            printf "pass  %-32s %6d ms\n" "$$name" "$$milliseconds"; \
        else \
            printf "FAIL  %-32s %6d ms  exit %d  %s\n" "$$name" "$$milliseconds" "$$status" "$(2)/$$name.log"; \
            grep -m 3 "BENCH FAIL" $(2)/$$name.log | cut -c 1-300; \
            failed=$$((failed + 1)); \
        fi; \
    done; \
    test $$failed -eq 0; }
endef

.PHONY: sim sim-build sim-four-state

sim-build: $(SIM_DIR)/verilator/mud_tb

$(SIM_DIR)/verilator/mud_tb: $(SIM_FILES) design.json tools/sim.mk
	mkdir -p $(SIM_DIR)/verilator
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
	    --top-module $(SIM_TOP) -j $(SIM_JOBS) -Mdir $(SIM_DIR)/verilator -o mud_tb \
	    $(SIM_FILES) > $(SIM_DIR)/verilator/build.log 2>&1 || { tail -n 30 $(SIM_DIR)/verilator/build.log; exit 1; }

sim: $(SIM_DIR)/verilator/mud_tb
	mkdir -p $(SIM_DIR)/logs
	$(call sim_runs,$(SIM_DIR)/verilator/mud_tb,$(SIM_DIR)/logs)

# the same runs in four states, compiled at each run
sim-four-state: $(SIM_FILES)
	mkdir -p $(SIM_DIR)/four-state
	$(call sim_runs,$(SIM_TOOL) sim --timescale 1ns/1ps --top $(SIM_TOP) $(SIM_FILES),$(SIM_DIR)/four-state)

# The 4-lane count, outside CI. A configuration gives the dut LANES = 4, since the bench itself
# must not override parameters, and +lanes=4 doubles the bench's bounds taken from the schedule.
# LANES4_ROOT is the folder the runs read tests/cases from.
LANES4_DIR ?= $(SIM_DIR)/lanes4
LANES4_CYCLES ?= 48
LANES4_ROOT ?= .
LANES4_FILES := $(abspath $(SIM_FILES) tb/mud_tb_lanes4.sv)

.PHONY: bench-lanes4

bench-lanes4: $(SIM_FILES) tb/mud_tb_lanes4.sv
	rm -rf $(LANES4_DIR)
	mkdir -p $(LANES4_DIR)
	$(call sim_runs,cd $(abspath $(LANES4_ROOT)) && $(SIM_TOOL) sim --timescale 1ns/1ps --top mud_tb_lanes4 $(LANES4_FILES) +lanes=4,$(abspath $(LANES4_DIR)))
	@awk '$$1 == "FIGURE" && $$2 == "cycles_per_subcarrier" { print; found = 1; if ($$3 != $(LANES4_CYCLES)) wrong = 1 } \
	    END { if (!found) print "no FIGURE cycles_per_subcarrier in the workload run"; \
	          else if (wrong) print "FAIL  $(LANES4_CYCLES) cycles per subcarrier expected"; \
	          exit !found || wrong }' $(LANES4_DIR)/test=workload.log

# The surviving reset mutants, outside CI. Each RTL patch takes one register's reset away as the
# mutant did, and the bench patch shortens test=reset_minimum's compute reset to +reset_edges=N.
# Every line of expected.txt names a copy (its patch, or unchanged), N and the outcome.
SURVIVORS_DIR ?= build/reset-survivors
SURVIVORS_CASE ?= tests/cases/reset_minimum
SURVIVORS_BENCH_PATCH ?= tests/cases/reset_minimum/bench.patch

.PHONY: reset-survivors

reset-survivors: $(SIM_FILES)
	rm -rf $(SURVIVORS_DIR)
	mkdir -p $(SURVIVORS_DIR)
	@test -s $(SURVIVORS_CASE)/expected.txt || { echo "FAIL  no outcomes in $(SURVIVORS_CASE)/expected.txt"; exit 1; }
	@start=$$(date +%s); rows=0; failed=0; \
	while read -r name edges expected extra; do \
	    rows=$$((rows + 1)); \
	    if ! [ "$$edges" -ge 1 ] 2>/dev/null || [ -n "$$extra" ] || { [ "$$expected" != pass ] && [ "$$expected" != fail ]; }; then \
	        echo "FAIL  line $$rows of $(SURVIVORS_CASE)/expected.txt is not NAME EDGES pass|fail"; exit 1; \
	    fi; \
	    copy=$(SURVIVORS_DIR)/$$name; \
	    if [ ! -d $$copy ]; then \
	        mkdir -p $$copy; \
	        cp --parents $(SIM_FILES) $$copy/; \
	        patch -d $$copy -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch -s < $(SURVIVORS_BENCH_PATCH) \
	            || { echo "FAIL  $(SURVIVORS_BENCH_PATCH) does not apply"; exit 1; }; \
	        if [ "$$name" != unchanged ]; then \
	            patch -d $$copy -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch -s < $(SURVIVORS_CASE)/$$name.patch \
	                || { echo "FAIL  $(SURVIVORS_CASE)/$$name.patch does not apply"; exit 1; }; \
	        fi; \
	    fi; \
	    log=$$copy/reset_edges=$$edges.log; \
	    $(SIM_TOOL) sim --threads $(SIM_JOBS) --build-threads $(SIM_JOBS) --timescale 1ns/1ps --top $(SIM_TOP) \
	        $(addprefix $$copy/,$(SIM_FILES)) +test=reset_minimum +reset_edges=$$edges +period_ns=$(SIM_PERIOD_NS) \
	        < /dev/null > $$log 2>&1; \
	    status=$$?; \
	    last=$$(grep -v "^- " $$log | grep -v "^\s*$$" | tail -n 1); \
	    if [ $$status -eq 0 ] && [ "$$last" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" $$log; then \
	        outcome=pass; \
	    elif [ $$status -ne 0 ] && grep -q "^BENCH FAIL at" $$log; then \
	        outcome=fail; \
	    else \
	        outcome="error (exit $$status)"; \
	    fi; \
	    if [ "$$outcome" = "$$expected" ]; then verdict=ok; else verdict=FAIL; failed=$$((failed + 1)); fi; \
	    printf "%-4s  %-10s  reset_edges=%d  %s, expected %s\n" "$$verdict" "$$name" "$$edges" "$$outcome" "$$expected"; \
	    if [ "$$outcome" != pass ]; then grep -m 1 "^BENCH FAIL at" $$log | cut -c 1-200 | sed "s/^/      /"; fi; \
	done < $(SURVIVORS_CASE)/expected.txt; \
	echo "$$rows runs, $$failed not as expected, $$(( $$(date +%s) - start )) s"; \
	test $$rows -gt 0 && test $$failed -eq 0

# clock edges at every gate output and register-file clock pin
# The workload runs from reset until the stall is held, and the idle test holds the stall while
# packets arrive and while nothing arrives. The monitor is bound into the design, so the bench
# stays as it is.
EDGES_DIR ?= $(SIM_DIR)/clock-edges
EDGES_TIMEOUT_S ?= 300
EDGES_MONITOR := tb/mud_clock_edges.sv
EDGES_CASE := tests/cases/clock_edges_read_gate_open

# $(1) is the run folder and $(2) the design and bench files. Both runs go ahead even when the
# first fails, and a run that cannot finish leaves its status for the judge.
define edges_runs
for run in workload idle; do \
    timeout $(EDGES_TIMEOUT_S) $(SIM_TOOL) sim --threads $(SIM_JOBS) --build-threads $(SIM_JOBS) --timescale 1ns/1ps \
        --top $(SIM_TOP) $(2) $(EDGES_MONITOR) +test=$$run +period_ns=$(SIM_PERIOD_NS) < /dev/null > $(1)/$$run.log 2>&1; \
    echo $$? > $(1)/$$run.status; \
done; \
python3 scripts/clock_edges.py --summary $(1)/summary.txt \
    --run workload $(1)/workload.log $$(cat $(1)/workload.status) running,quiet \
    --run idle $(1)/idle.log $$(cat $(1)/idle.status) traffic,quiet
endef

.PHONY: check-clock-edges check-clock-edges-case

check-clock-edges: $(SIM_FILES) $(EDGES_MONITOR)
	rm -rf $(EDGES_DIR)/design
	mkdir -p $(EDGES_DIR)/design
	@$(call edges_runs,$(EDGES_DIR)/design,$(SIM_FILES))

# The case holds the read root gate open, which no port shows, so the check must fail on that gate.
EDGES_CASE_DIR = $(EDGES_DIR)/case

check-clock-edges-case: $(SIM_FILES) $(EDGES_MONITOR) $(EDGES_CASE)/mud.patch
	rm -rf $(EDGES_CASE_DIR)
	mkdir -p $(EDGES_CASE_DIR)/rtl
	cp rtl/mud.sv $(EDGES_CASE_DIR)/rtl/mud.sv
	patch -d $(EDGES_CASE_DIR) -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch -s < $(EDGES_CASE)/mud.patch
	@if { $(call edges_runs,$(EDGES_CASE_DIR),$(patsubst rtl/mud.sv,$(EDGES_CASE_DIR)/rtl/mud.sv,$(SIM_FILES))); } \
	    > $(EDGES_CASE_DIR)/result.txt 2>&1; then \
	    cat $(EDGES_CASE_DIR)/result.txt; echo "the clock-edge check passed the read root gate held open"; exit 1; \
	fi; \
	cat $(EDGES_CASE_DIR)/result.txt; \
	if grep -Eq "^FAIL [a-z]+: (the simulation|the bench|no BENCH|cannot read|the edge counts|unparsed|bad arguments|[0-9]+ [a-z]+ rows)" \
	    $(EDGES_CASE_DIR)/result.txt; then \
	    echo "the clock-edge check could not judge the case"; exit 1; \
	fi; \
	grep -q "^FAIL workload: u_gate_read rose with its stall held" $(EDGES_CASE_DIR)/result.txt \
	    && grep -q "^FAIL idle: u_gate_read rose with its stall held" $(EDGES_CASE_DIR)/result.txt \
	    || { echo "the clock-edge check failed the case, but not on u_gate_read"; exit 1; }; \
	echo "the clock-edge check fails on the read root gate held open, as it must"
