ECO_DIR := eco/estimate_clip
ECO_COPY ?= build/eco/estimate_clip
ECO_FLOW := $(ECO_COPY)/flow
ECO_PATCH ?= $(ECO_DIR)/estimate_clip.patch
ECO_CASES ?= tests/cases/estimate_clip

# release 1.4's files that the patch changes or the patched bench needs
ECO_SOURCES := design.json design_1250.json $(wildcard rtl/*.sv rtl/sim/*.sv tb/*.sv model/*.py)
ECO_INPUTS := $(ECO_SOURCES) $(ECO_PATCH)

.PHONY: eco-copy eco-model eco-cases eco-cases-check

# The copy is made again only when the content of an input changes, as the layout stages are.
$(ECO_COPY).sum: $(ECO_INPUTS) FORCE
	@mkdir -p $(@D)
	@sha256sum $(ECO_INPUTS) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# The copy's flow and synthesis folders are left alone. The patched design files are made last, so
# a patch that does not apply leaves no copy that looks finished.
$(ECO_COPY)/design.json: $(ECO_COPY).sum
	rm -rf $(ECO_COPY)/design.json $(ECO_COPY)/design_1250.json $(ECO_COPY)/rtl $(ECO_COPY)/tb $(ECO_COPY)/model
	mkdir -p $(ECO_COPY)
	cp --parents $(ECO_SOURCES) $(ECO_COPY)/
	patch -p1 -d $(ECO_COPY) --dry-run --batch --forward --fuzz=0 < $(ECO_PATCH) > $(ECO_COPY).dry-run.txt 2>&1 \
	    || { cat $(ECO_COPY).dry-run.txt; rm -f $(ECO_COPY)/design.json $(ECO_COPY)/design_1250.json; \
	         echo "FAIL  $(ECO_PATCH) does not apply cleanly"; exit 1; }
	patch -p1 -d $(ECO_COPY) --batch --forward --fuzz=0 --no-backup-if-mismatch < $(ECO_PATCH) \
	    || { rm -f $(ECO_COPY)/design.json $(ECO_COPY)/design_1250.json; \
	         echo "FAIL  $(ECO_PATCH) does not apply cleanly"; exit 1; }
	touch $(ECO_COPY)/design_1250.json $@

$(ECO_COPY)/design_1250.json: $(ECO_COPY)/design.json

eco-copy: $(ECO_COPY)/design.json

eco-model: eco-copy
	cd $(ECO_COPY) && PYTHONDONTWRITEBYTECODE=1 $(PYTHON) -m unittest -v model.test_model

# The generator of the copy runs from the project's root and writes the ECO's own cases.
eco-cases: eco-copy
	PYTHONDONTWRITEBYTECODE=1 $(PYTHON) $(ECO_COPY)/model/gen_cases.py --cases $(ECO_CASES)

eco-cases-check: eco-copy
	PYTHONDONTWRITEBYTECODE=1 $(PYTHON) $(ECO_COPY)/model/gen_cases.py --check --cases $(ECO_CASES)
