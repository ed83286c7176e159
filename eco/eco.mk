# Release 1.2.1 ECO: patched sources and function checks

ECO_SOURCE := build/eco1/src
ECO_STAMPS := build/eco1/stamps
ECO_DESIGN := $(ECO_SOURCE)/design.json
ECO_PATCHES := eco/capped_counter_rtl.patch eco/capped_counter_bench.patch
ECO_INPUTS = design.json eco/eco.mk eco/write_design.py $(ECO_PATCHES) \
	$(shell find rtl tb model tests -type f -not -path '*/__pycache__/*' -not -path '*/.pytest_cache/*' | sort)

.PHONY: eco-source eco-model-test eco-cases-check eco-function

eco-source: $(ECO_DESIGN)

# The copy is remade whenever the content of a base source or a patch changes.
$(ECO_STAMPS)/source: FORCE
	@python3 flow/stamp.py $@ $(ECO_INPUTS)

# Copy the base sources, apply both patches, regenerate the cases and describe the copy
$(ECO_DESIGN): $(ECO_STAMPS)/source
	rm -rf $(ECO_SOURCE)
	mkdir -p $(ECO_SOURCE)
	cp -r rtl tb model tests $(ECO_SOURCE)/
	for patch in $(ECO_PATCHES); do \
		patch -p1 --fuzz=0 --batch --no-backup-if-mismatch -d $(ECO_SOURCE) -i $(CURDIR)/$$patch; \
	done
	rm -rf $(ECO_SOURCE)/tests/cases
	python3 $(ECO_SOURCE)/tests/gen_cases.py
	python3 eco/write_design.py --source $(ECO_SOURCE) --out $@

eco-model-test: $(ECO_DESIGN)
	cd $(ECO_SOURCE) && python3 -m pytest -q -p no:cacheprovider model

# Compare the patched cases with the base ones, then plant faults that must fail
eco-cases-check: $(ECO_DESIGN)
	python3 eco/check_cases.py tests/cases $(ECO_SOURCE)/tests/cases
	python3 eco/check_cases.py --fault tests/cases $(ECO_SOURCE)/tests/cases

eco-function: $(ECO_DESIGN)
	signoff run signoff/nice_eco1.toml --only lock,design,bench -j 3 --out build/signoff/eco1-function
