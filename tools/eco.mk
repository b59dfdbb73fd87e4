# the estimate-clip ECO's benches, synthesis and equivalence
ECO_TESTS ?= build/eco-tests
ECO_RELEASE_DIR ?= $(ECO_TESTS)/release-1-4
ECO_LANES4_DIR ?= $(ECO_TESTS)/lanes4

# Only these runs meet an estimate of -2048 before the clip, so only they may fail on release 1.4's
# RTL. The framing case, reset_post and the part of reset_pre that test=reset_compute reaches hold none.
ECO_RELEASE_FAILING ?= test=workload test=gaps,seed=1 test=gaps,seed=2 test=backpressure test=limits \
    test=reset_ring test=reset_both test=reset_minimum test=config test=idle

# read from the patched copy once eco-copy has made it
eco_design = $(shell python3 -c 'import json; d = json.load(open("$(ECO_COPY)/design.json")); print($(1))')
eco_bench_files = $(call eco_design," ".join(d["bench"]["files"])) $(ECO_COPY)/tb/ICGx2_ASAP7_75t_L.sv
eco_sim_files = $(call eco_design," ".join(d["files"])) $(eco_bench_files)

.PHONY: eco-bench-release-1-4 eco-bench-lanes4

# The patched bench must fail on release 1.4's RTL in the listed runs alone, through its range
# check (BENCH FAIL at ... 0x800), never through a build error or a crash. The target passes only then.
eco-bench-release-1-4: eco-copy
	rm -rf $(ECO_RELEASE_DIR)
	mkdir -p $(ECO_RELEASE_DIR)
	@$(MAKE) --no-print-directory -f tools/sim.mk sim-four-state SIM_DIR=$(ECO_RELEASE_DIR) \
	    SIM_FILES="$(RTL_FILES) $(eco_bench_files)" > $(ECO_RELEASE_DIR)/runs.txt 2>&1; \
	status=$$?; \
	echo "release 1.4's RTL under the patched bench: runs exit $$status, logs in $(ECO_RELEASE_DIR)/four-state"; \
	runs=0; wrong=0; failed=0; \
	for plusargs in $$(python3 -c 'import json; print(" ".join(a.replace("+", "").replace(" ", ",") for a in json.load(open("$(ECO_COPY)/design.json"))["bench"]["plusargs"]))'); do \
	    runs=$$((runs + 1)); \
	    log=$(ECO_RELEASE_DIR)/four-state/$$plusargs.log; \
	    last=$$(grep -v "^- " $$log 2>/dev/null | grep -v "^\s*$$" | tail -n 1); \
	    if [ "$$last" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" $$log; then \
	        outcome=pass; \
	    elif grep -q "^BENCH FAIL at.*is 0x800 (-2048)" $$log 2>/dev/null; then \
	        outcome=fail; failed=$$((failed + 1)); \
	    elif grep -q "^BENCH FAIL at" $$log 2>/dev/null; then \
	        outcome="fail without the range check"; \
	    else \
	        outcome=error; \
	    fi; \
	    case " $(ECO_RELEASE_FAILING) " in *" $$plusargs "*) expected=fail ;; *) expected=pass ;; esac; \
	    if [ "$$outcome" = "$$expected" ]; then verdict=ok; else verdict=FAIL; wrong=$$((wrong + 1)); fi; \
	    printf "%-4s  %-24s %s, expected %s\n" "$$verdict" "$$plusargs" "$$outcome" "$$expected"; \
	    grep -m 3 "^BENCH FAIL at" $$log 2>/dev/null | cut -c 1-200 | sed "s/^/      /"; \
	    if [ "$$outcome" = error ]; then tail -n 5 $$log 2>/dev/null | sed "s/^/      /"; fi; \
	done; \
	echo "$$runs runs, $$failed failing on release 1.4's RTL, $$wrong not as expected"; \
	test $$runs -gt 0 && test $$failed -gt 0 && test $$wrong -eq 0 && test $$status -ne 0

# the 4-lane count on the patched copy, with the bounds of tools/sim.mk
eco-bench-lanes4: eco-copy
	$(MAKE) --no-print-directory -f tools/sim.mk bench-lanes4 SIM_FILES="$(eco_sim_files)" \
	    LANES4_FILES="$(abspath $(eco_sim_files) $(ECO_COPY)/tb/mud_tb_lanes4.sv)" LANES4_DIR=$(ECO_LANES4_DIR) LANES4_ROOT=.

# synthesis of the patched RTL, for sign-off's equivalence with the ECO's netlist
ECO_SYNTH ?= $(ECO_COPY)/synth
eco_rtl_files = $(call eco_design," ".join(d["files"]))

.PHONY: eco-synth eco-equiv eco-equiv-synth eco-equiv-layout

# Synthesis runs again only when the content of the patched RTL or another input changes.
$(ECO_COPY)/synth.sum: $(ECO_COPY)/design.json FORCE
	@sha256sum $(eco_rtl_files) $(SYNTH_SDC) tools/synth.tcl tools/tools.mk $(ECO_COPY)/design.json > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(ECO_SYNTH)/mud.v: $(ECO_COPY)/synth.sum
	rm -rf $(ECO_SYNTH)
	mkdir -p $(ECO_SYNTH)
	$(call synth_run,$(ECO_SYNTH),$(SYNTH_LANES))
	cat $(ECO_SYNTH)/mix.txt

$(ECO_SYNTH)/mud.v: RTL_FILES = $(eco_rtl_files)

eco-synth: $(ECO_SYNTH)/mud.v

# The ECO's netlist is proved equal to the patched RTL in two steps: the patched RTL's synthesis
# against that RTL, then the ECO's layout netlist against that synthesis register by register,
# with scan_out off both and scan_en held low as in equiv-layout.
ECO_EQUIV_SYNTH = $(EQCHECK_ROOT)/eco/estimate_clip/eqcheck-synth
ECO_EQUIV_LAYOUT = $(EQCHECK_ROOT)/eco/estimate_clip/eqcheck-layout

eco-equiv-synth: $(ECO_SYNTH)/mud.v
eco-equiv-synth: RTL_FILES = $(eco_rtl_files)
eco-equiv-synth:
	test -d "$(EQCHECK_ROOT)"
	rm -rf $(ECO_EQUIV_SYNTH)
	mkdir -p $(ECO_EQUIV_SYNTH)/in
	cp $(ECO_SYNTH)/mud.v $(ECO_EQUIV_SYNTH)/in/mud.v
	cp -r $(ECO_SYNTH)/stages $(ECO_EQUIV_SYNTH)/in/stages
	$(call eqcheck_reference,,$(ECO_EQUIV_SYNTH))
	$(call eqcheck_job,synth,$(ECO_EQUIV_SYNTH))
	cd $(ECO_EQUIV_SYNTH) && $(EQCHECK_TOOL) --config job.yaml > eqcheck.out 2>&1 \
	    || { tail -n 20 eqcheck.out; exit 1; }
	tail -n 1 $(ECO_EQUIV_SYNTH)/eqcheck.out

# The layout netlist comes from the ECO's layout rules.
eco-equiv-layout: $(ECO_SYNTH)/mud.v $(ECO_FLOW)/final.v
	test -d "$(EQCHECK_ROOT)"
	rm -rf $(ECO_EQUIV_LAYOUT)
	mkdir -p $(ECO_EQUIV_LAYOUT)/in
	python3 tools/eqcheck/remove_port.py scan_out < $(ECO_SYNTH)/mud.v > $(ECO_EQUIV_LAYOUT)/in/synth.v
	python3 tools/eqcheck/remove_port.py scan_out < $(ECO_FLOW)/final.v > $(ECO_EQUIV_LAYOUT)/in/mud.v
	$(call eqcheck_job,layout,$(ECO_EQUIV_LAYOUT),$(LAYOUT_LIBERTY))
	cd $(ECO_EQUIV_LAYOUT) && $(EQCHECK_TOOL) --config job.yaml > eqcheck.out 2>&1 \
	    || { tail -n 20 eqcheck.out; exit 1; }
	tail -n 1 $(ECO_EQUIV_LAYOUT)/eqcheck.out

eco-equiv: eco-equiv-synth eco-equiv-layout
