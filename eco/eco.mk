# release 1.6: the INIT_DONE interrupt of interface revision 1.4, applied as patches to a copy of the
# release 1.5 sources

ECO_SRC := build/eco/src
ECO_COPY_SUMS := build/eco/sums
ECO_COPY_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_COPY_INPUTS := $(sort $(wildcard rtl/*.sv tb/*.sv tb/*.svh power/*.upf)) design.json design_125.json tests/runs.txt \
	eco/design_paths.py eco/eco.mk $(ECO_COPY_PATCHES)

.PHONY: eco-copy

eco_copy_sum = $(addprefix $(ECO_COPY_SUMS)/,$(addsuffix .sum,$(1)))

$(ECO_COPY_SUMS)/%.sum: % FORCE
	@mkdir -p $(@D)
	@sha256sum $< | cmp -s - $@ || sha256sum $< > $@

# a file added to or taken from the sources changes the list
$(ECO_COPY_SUMS)/inputs.list: FORCE
	@mkdir -p $(@D)
	@echo "$(ECO_COPY_INPUTS)" | cmp -s - $@ || echo "$(ECO_COPY_INPUTS)" > $@

# A hunk that needs fuzz is refused, so that a patch made against other sources fails here.
$(ECO_SRC)/design.json: $(call eco_copy_sum,$(ECO_COPY_INPUTS)) $(ECO_COPY_SUMS)/inputs.list
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)/tests
	cp -r rtl tb power $(ECO_SRC)/
	cp tests/runs.txt $(ECO_SRC)/tests/
	$(foreach patch,$(ECO_COPY_PATCHES),patch -d $(ECO_SRC) -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch < $(patch) &&) true
	python3 eco/design_paths.py design_125.json $(ECO_SRC) > $(ECO_SRC)/design_125.json
	python3 eco/design_paths.py design.json $(ECO_SRC) > $@

eco-copy: $(ECO_SRC)/design.json
