# timing of the clipped fields, before and after the change
ECO_FLOW ?= build/eco/estimate_clip/flow
CLIP_TIMING ?= build/eco/estimate_clip/timing

# Each layout is read with the parasitics that its own sign-off runs extracted, one run for each grade.
CLIP_SIGNOFF_BEFORE ?= $(SIGNOFF_OUT)/mud
CLIP_SIGNOFF_BEFORE_1250 ?= $(SIGNOFF_OUT)/mud_1250
CLIP_SIGNOFF_AFTER ?= $(SIGNOFF_OUT)/mud_clip
CLIP_SIGNOFF_AFTER_1250 ?= $(SIGNOFF_OUT)/mud_clip_1250

.PHONY: eco-timing-read eco-timing-after

# reading, layout folder, sign-off run, corner, constraints
# A run whose inputs do not hold this layout's DEF extracted another layout, so it is refused.
clip_timing = \
    test -s $(2)/final.odb || { echo "FAIL $(2)/final.odb is missing"; exit 1; }; \
    test -s $(3)/parasitics/$(4).spef || { echo "FAIL $(3)/parasitics/$(4).spef is missing"; exit 1; }; \
    grep -q "$$(sha256sum $(2)/final.def | cut -c 1-64)" $(3)/report.json \
        || { echo "FAIL no sign-off run in $(3) has read $(2)/final.def"; exit 1; }; \
    mkdir -p $(CLIP_TIMING); \
    FLOW_DIR=$(2) ECO_SPEF=$(3)/parasitics/$(4).spef ECO_CORNER=$(4) ECO_SDC=$(5) ECO_TIMING_REPORT=$(CLIP_TIMING)/$(1).txt \
        $(PNR) flow/eco_timing_read.tcl > $(CLIP_TIMING)/$(1).log 2>&1 \
        || { rm -f $(CLIP_TIMING)/$(1).txt; tail -n 30 $(CLIP_TIMING)/$(1).log; exit 1; }

# One line for each reading and row: setup from the SS reports, hold from the FF one. The first
# line of each report, which names its layout and parasitics, heads the table.
clip_table = awk ' \
    FNR == 1 { \
        reading = FILENAME ~ /_ff\.txt$$/ ? "hold FF" : FILENAME ~ /_800\.txt$$/ ? "setup SS 800 ps" : "setup SS 889 ps"; \
        column = reading ~ /^hold/ ? 6 : 3; \
        print "  " $$0; \
    } \
    /^(field [IQ]|bit [0-9]+) / { \
        start = $$(column + 2); \
        sub(/^u_output\./, "", start); \
        sub(/\$$_DFFE_PP_$$/, "", start); \
        rows[++count] = sprintf("%-16s %-8s %8.1f  %-12s > write_word[%s]", reading, $$1 " " $$2, $$column, start, $$(column + 1)); \
    } \
    END { for (row = 1; row <= count; row++) print rows[row]; }' \
    $(addprefix $(CLIP_TIMING)/$(1)_,ss_889.txt ss_800.txt ff.txt) > $(CLIP_TIMING)/$(1).txt \
    && cat $(CLIP_TIMING)/$(1).txt

eco-timing-read:
	@test -n "$(PNR_TOOL)" || { echo "tools/tools.mk sets no PNR_TOOL"; exit 1; }
	@$(call clip_timing,before_ss_889,$(FLOW),$(CLIP_SIGNOFF_BEFORE),SS,constraints/mud_func.sdc)
	@$(call clip_timing,before_ss_800,$(FLOW),$(CLIP_SIGNOFF_BEFORE_1250),SS,constraints/mud_func_1250.sdc)
	@$(call clip_timing,before_ff,$(FLOW),$(CLIP_SIGNOFF_BEFORE),FF,constraints/mud_func.sdc)
	@$(call clip_table,before)

# The change is read against the table of the before read, row by row.
eco-timing-after:
	@test -n "$(PNR_TOOL)" || { echo "tools/tools.mk sets no PNR_TOOL"; exit 1; }
	@test -s $(CLIP_TIMING)/before.txt || { echo "FAIL $(CLIP_TIMING)/before.txt is missing; make eco-timing-read first"; exit 1; }
	@$(call clip_timing,after_ss_889,$(ECO_FLOW),$(CLIP_SIGNOFF_AFTER),SS,constraints/mud_func.sdc)
	@$(call clip_timing,after_ss_800,$(ECO_FLOW),$(CLIP_SIGNOFF_AFTER_1250),SS,constraints/mud_func_1250.sdc)
	@$(call clip_timing,after_ff,$(ECO_FLOW),$(CLIP_SIGNOFF_AFTER),FF,constraints/mud_func.sdc)
	@$(call clip_table,after)
	@awk ' \
	    !/^(setup|hold) / { next } \
	    FNR == NR { before[substr($$0, 1, 25)] = substr($$0, 27, 8); next } \
	    !(substr($$0, 1, 25) in before) { print "FAIL no row " substr($$0, 1, 25) " in the before table"; exit 1 } \
	    { printf "%s before %8.1f  after %8.1f  change %+6.1f  %s\n", substr($$0, 1, 25), before[substr($$0, 1, 25)], \
	        substr($$0, 27, 8), substr($$0, 27, 8) - before[substr($$0, 1, 25)], substr($$0, 37); }' \
	    $(CLIP_TIMING)/before.txt $(CLIP_TIMING)/after.txt > $(CLIP_TIMING)/change.txt \
	    || { cat $(CLIP_TIMING)/change.txt; exit 1; }
	@cat $(CLIP_TIMING)/change.txt
