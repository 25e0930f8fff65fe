# Released layouts, rebuilt from the repository's history with the flow and ECO stage of their own
# commit. Each rebuilt final DEF must have the SHA-256 recorded at its release. The flow repeats exactly
# only at a fixed thread count, so the release runs' count is kept.

.PHONY: release-1.2

RELEASE_DIR := build/release
RELEASE_THREADS := 8
RELEASE_HASHES := runs/release_layouts.sha256

# release 1.2: release 1.1's layout and the frame-error ECO on it
RELEASE_1.2_COMMIT := c103d7a793e54dc81d58cef1962cfa0427362ba6
RELEASE_1.2_TREE := $(RELEASE_DIR)/1.2/tree

release-1.2:
	rm -rf $(RELEASE_DIR)/1.2
	mkdir -p $(RELEASE_1.2_TREE)
	git archive $(RELEASE_1.2_COMMIT) | tar -x -C $(RELEASE_1.2_TREE)
	$(MAKE) -C $(RELEASE_1.2_TREE) final THREADS=$(RELEASE_THREADS) > $(RELEASE_DIR)/1.2/flow.log 2>&1 \
	    || (tail -20 $(RELEASE_DIR)/1.2/flow.log; exit 1)
	$(MAKE) -C $(RELEASE_1.2_TREE) eco-copy > $(RELEASE_DIR)/1.2/eco.log 2>&1 \
	    && $(MAKE) -C $(RELEASE_1.2_TREE) eco-synth build/eco/flow/final.def THREADS=$(RELEASE_THREADS) >> $(RELEASE_DIR)/1.2/eco.log 2>&1 \
	    || (tail -20 $(RELEASE_DIR)/1.2/eco.log; exit 1)
	cp $(RELEASE_1.2_TREE)/build/flow/final.def $(RELEASE_DIR)/1.2/final.def
	cp $(RELEASE_1.2_TREE)/build/eco/flow/final.def $(RELEASE_DIR)/1.2/eco.def
	cd $(RELEASE_DIR) && sha256sum --check --strict $(abspath $(RELEASE_HASHES))
