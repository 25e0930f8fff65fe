# Released layouts, rebuilt from the repository's history with the flow and ECO stage of their own
# commit. Each rebuilt final DEF must have the SHA-256 recorded at its release. The flow repeats exactly
# only at a fixed thread count, so the release runs' count is kept.

.PHONY: release-1.2 release-1.3 release-1.4 release-1.5 release-1.6 release-1.7 release-1.8 release-1.9 release-1.10 release-1.11 release-1.12

RELEASE_DIR := build/release
RELEASE_THREADS := 8
RELEASE_HASHES := runs/release_layouts.sha256

# The settings that this make file exports, and any given on its command line, would replace the
# release's own defaults (today's RTL file list, say), so the release's make runs without them.
RELEASE_MAKE = env $(addprefix -u ,LANES BUILD_DIR RTL_FILES SYNTH_SDC FLOW_SDC PLATFORM_DIR SRAM_DIR) $(MAKE)
release-1.2 release-1.3 release-1.4 release-1.5 release-1.6 release-1.7 release-1.8 release-1.9 release-1.10 release-1.11 release-1.12: MAKEOVERRIDES :=

# A release checks only its own rows, and each of its layouts must have one. A layout that an earlier
# release made is held to that release's row, given as ROW=FILE.
release_row = awk '$$2 == "$(1)" { print $$1 "  $(2)" }' $(abspath $(RELEASE_HASHES))
check_release = cd $(RELEASE_DIR) && grep -F ' $(1)/' $(abspath $(RELEASE_HASHES)) > $(1)/layouts.sha256; \
    $(foreach pair,$(3),$(call release_row,$(firstword $(subst =, ,$(pair))),$(1)/$(lastword $(subst =, ,$(pair)))) >> $(1)/layouts.sha256;) \
    for def in $(2) $(foreach pair,$(3),$(lastword $(subst =, ,$(pair)))); do \
        grep -q " $(1)/$$def$$" $(1)/layouts.sha256 || { echo "$(RELEASE_HASHES): no row for $(1)/$$def"; exit 1; }; \
    done; \
    sha256sum --check --strict $(1)/layouts.sha256

# release 1.2: release 1.1's layout and the frame-error ECO on it
RELEASE_1.2_COMMIT := c103d7a793e54dc81d58cef1962cfa0427362ba6
RELEASE_1.2_TREE := $(RELEASE_DIR)/1.2/tree

release-1.2:
	rm -rf $(RELEASE_DIR)/1.2
	mkdir -p $(RELEASE_1.2_TREE)
	git archive $(RELEASE_1.2_COMMIT) | tar -x -C $(RELEASE_1.2_TREE)
	$(RELEASE_MAKE) -C $(RELEASE_1.2_TREE) final THREADS=$(RELEASE_THREADS) > $(RELEASE_DIR)/1.2/flow.log 2>&1 \
	    || (tail -20 $(RELEASE_DIR)/1.2/flow.log; exit 1)
	$(RELEASE_MAKE) -C $(RELEASE_1.2_TREE) eco-copy > $(RELEASE_DIR)/1.2/eco.log 2>&1 \
	    && $(RELEASE_MAKE) -C $(RELEASE_1.2_TREE) eco-synth build/eco/flow/final.def THREADS=$(RELEASE_THREADS) >> $(RELEASE_DIR)/1.2/eco.log 2>&1 \
	    || (tail -20 $(RELEASE_DIR)/1.2/eco.log; exit 1)
	cp $(RELEASE_1.2_TREE)/build/flow/final.def $(RELEASE_DIR)/1.2/final.def
	cp $(RELEASE_1.2_TREE)/build/eco/flow/final.def $(RELEASE_DIR)/1.2/eco.def
	$(call check_release,1.2,final.def eco.def)

# release 1.3: the 8.0 ns layout in release 1.2's outline and pins, both speed grades
RELEASE_1.3_COMMIT := c8d42af728b6cd611f5f49df98d4c1a384d4a2e6
RELEASE_1.3_TREE := $(RELEASE_DIR)/1.3/tree

release-1.3:
	rm -rf $(RELEASE_DIR)/1.3
	mkdir -p $(RELEASE_1.3_TREE)
	git archive $(RELEASE_1.3_COMMIT) | tar -x -C $(RELEASE_1.3_TREE)
	$(RELEASE_MAKE) -C $(RELEASE_1.3_TREE) final THREADS=$(RELEASE_THREADS) BUILD_DIR=build/flow > $(RELEASE_DIR)/1.3/flow.log 2>&1 \
	    || (tail -20 $(RELEASE_DIR)/1.3/flow.log; exit 1)
	cp $(RELEASE_1.3_TREE)/build/flow/final.def $(RELEASE_DIR)/1.3/final.def
	$(call check_release,1.3,final.def)

# release 1.4: the clock-gated layout in release 1.3's outline and pins, both speed grades
RELEASE_1.4_COMMIT := 816190b20fe67063336e1e0ab083363f0c0e97dc
RELEASE_1.4_TREE := $(RELEASE_DIR)/1.4/tree

release-1.4:
	rm -rf $(RELEASE_DIR)/1.4
	mkdir -p $(RELEASE_1.4_TREE)
	git archive $(RELEASE_1.4_COMMIT) | tar -x -C $(RELEASE_1.4_TREE)
	$(RELEASE_MAKE) -C $(RELEASE_1.4_TREE) final THREADS=$(RELEASE_THREADS) BUILD_DIR=build/flow > $(RELEASE_DIR)/1.4/flow.log 2>&1 \
	    || (tail -20 $(RELEASE_DIR)/1.4/flow.log; exit 1)
	cp $(RELEASE_1.4_TREE)/build/flow/final.def $(RELEASE_DIR)/1.4/final.def
	$(call check_release,1.4,final.def)

# release 1.5: revision 1.3 with spare and revision cells, in release 1.4's outline and pins
RELEASE_1.5_COMMIT := deed4fcc7753f1de119552feda2c25fcdf2900aa
RELEASE_1.5_TREE := $(RELEASE_DIR)/1.5/tree

release-1.5:
	rm -rf $(RELEASE_DIR)/1.5
	mkdir -p $(RELEASE_1.5_TREE)
	git archive $(RELEASE_1.5_COMMIT) | tar -x -C $(RELEASE_1.5_TREE)
	$(RELEASE_MAKE) -C $(RELEASE_1.5_TREE) final THREADS=$(RELEASE_THREADS) BUILD_DIR=build/flow > $(RELEASE_DIR)/1.5/flow.log 2>&1 \
	    || (tail -20 $(RELEASE_DIR)/1.5/flow.log; exit 1)
	cp $(RELEASE_1.5_TREE)/build/flow/final.def $(RELEASE_DIR)/1.5/final.def
	$(call check_release,1.5,final.def)

# release 1.6: release 1.5's layout again, and the metal-only change of revision 1.4 on it
RELEASE_1.6_COMMIT := 87485f90c3dbd529fc0fb0285f5e60d6d75fcdce
RELEASE_1.6_TREE := $(RELEASE_DIR)/1.6/tree

release-1.6:
	rm -rf $(RELEASE_DIR)/1.6
	mkdir -p $(RELEASE_1.6_TREE)
	git archive $(RELEASE_1.6_COMMIT) | tar -x -C $(RELEASE_1.6_TREE)
	$(RELEASE_MAKE) -C $(RELEASE_1.6_TREE) final THREADS=$(RELEASE_THREADS) BUILD_DIR=build/flow > $(RELEASE_DIR)/1.6/flow.log 2>&1 \
	    || (tail -20 $(RELEASE_DIR)/1.6/flow.log; exit 1)
	$(RELEASE_MAKE) -C $(RELEASE_1.6_TREE) eco-final THREADS=$(RELEASE_THREADS) > $(RELEASE_DIR)/1.6/eco.log 2>&1 \
	    || (tail -20 $(RELEASE_DIR)/1.6/eco.log; exit 1)
	cp $(RELEASE_1.6_TREE)/build/flow/final.def $(RELEASE_DIR)/1.6/base.def
	cp $(RELEASE_1.6_TREE)/build/eco/flow/final.def $(RELEASE_DIR)/1.6/eco.def
	$(call check_release,1.6,eco.def,1.5/final.def=base.def)

# release 1.7: revision 1.4 laid out anew with fill, in release 1.5's outline and pins; its final DEF
# is the start of both grades' frozen checks of the smaller outline, which keep its pin order
RELEASE_1.7_COMMIT := 3f9c4732a7a82e3671b18d2e9be7fc2adc000325
RELEASE_1.7_TREE := $(RELEASE_DIR)/1.7/tree

release-1.7:
	rm -rf $(RELEASE_DIR)/1.7
	mkdir -p $(RELEASE_1.7_TREE)
	git archive $(RELEASE_1.7_COMMIT) | tar -x -C $(RELEASE_1.7_TREE)
	$(RELEASE_MAKE) -C $(RELEASE_1.7_TREE) final THREADS=$(RELEASE_THREADS) BUILD_DIR=build/flow > $(RELEASE_DIR)/1.7/flow.log 2>&1 \
	    || (tail -20 $(RELEASE_DIR)/1.7/flow.log; exit 1)
	cp $(RELEASE_1.7_TREE)/build/flow/final.def $(RELEASE_DIR)/1.7/final.def
	$(call check_release,1.7,final.def)

# release 1.8: revision 1.4 in the smaller outline, with release 1.7's pin order; its final DEF is the
# start of both grades' frozen checks
RELEASE_1.8_COMMIT := a68ccba96b2f55ed083515203d4370f2ce5f3ab8
RELEASE_1.8_TREE := $(RELEASE_DIR)/1.8/tree

release-1.8:
	rm -rf $(RELEASE_DIR)/1.8
	mkdir -p $(RELEASE_1.8_TREE)
	git archive $(RELEASE_1.8_COMMIT) | tar -x -C $(RELEASE_1.8_TREE)
	$(RELEASE_MAKE) -C $(RELEASE_1.8_TREE) final THREADS=$(RELEASE_THREADS) BUILD_DIR=build/flow > $(RELEASE_DIR)/1.8/flow.log 2>&1 \
	    || (tail -20 $(RELEASE_DIR)/1.8/flow.log; exit 1)
	cp $(RELEASE_1.8_TREE)/build/flow/final.def $(RELEASE_DIR)/1.8/final.def
	$(call check_release,1.8,final.def)

# release 1.9: the mended datapath laid out anew in release 1.8's outline and pins
RELEASE_1.9_COMMIT := 228fb7acc2d09ed0b2a8523c5dfe4cfc81c6c5ee
RELEASE_1.9_TREE := $(RELEASE_DIR)/1.9/tree

release-1.9:
	rm -rf $(RELEASE_DIR)/1.9
	mkdir -p $(RELEASE_1.9_TREE)
	git archive $(RELEASE_1.9_COMMIT) | tar -x -C $(RELEASE_1.9_TREE)
	$(RELEASE_MAKE) -C $(RELEASE_1.9_TREE) final THREADS=$(RELEASE_THREADS) BUILD_DIR=build/flow > $(RELEASE_DIR)/1.9/flow.log 2>&1 \
	    || (tail -20 $(RELEASE_DIR)/1.9/flow.log; exit 1)
	cp $(RELEASE_1.9_TREE)/build/flow/final.def $(RELEASE_DIR)/1.9/final.def
	$(call check_release,1.9,final.def)

# release 1.10: release 1.9's layout, with the fill kept further from the paths with the least slack;
# its final DEF is held to release 1.9's row
RELEASE_1.10_COMMIT := 1d701b25f0b2c251d8c1d340fd4726c79ea8d986
RELEASE_1.10_TREE := $(RELEASE_DIR)/1.10/tree

release-1.10:
	rm -rf $(RELEASE_DIR)/1.10
	mkdir -p $(RELEASE_1.10_TREE)
	git archive $(RELEASE_1.10_COMMIT) | tar -x -C $(RELEASE_1.10_TREE)
	$(RELEASE_MAKE) -C $(RELEASE_1.10_TREE) final THREADS=$(RELEASE_THREADS) BUILD_DIR=build/flow > $(RELEASE_DIR)/1.10/flow.log 2>&1 \
	    || (tail -20 $(RELEASE_DIR)/1.10/flow.log; exit 1)
	cp $(RELEASE_1.10_TREE)/build/flow/final.def $(RELEASE_DIR)/1.10/final.def
	$(call check_release,1.10,,1.9/final.def=final.def)

# release 1.11: the rows split 2.88 um wide at the switched fence's west and east borders, laid out
# anew in release 1.8's outline, pins and taps
RELEASE_1.11_COMMIT := fdd90c26531951d968d6597070f81e4ff3750788
RELEASE_1.11_TREE := $(RELEASE_DIR)/1.11/tree

release-1.11:
	rm -rf $(RELEASE_DIR)/1.11
	mkdir -p $(RELEASE_1.11_TREE)
	git archive $(RELEASE_1.11_COMMIT) | tar -x -C $(RELEASE_1.11_TREE)
	$(RELEASE_MAKE) -C $(RELEASE_1.11_TREE) final THREADS=$(RELEASE_THREADS) BUILD_DIR=build/flow > $(RELEASE_DIR)/1.11/flow.log 2>&1 \
	    || (tail -20 $(RELEASE_DIR)/1.11/flow.log; exit 1)
	cp $(RELEASE_1.11_TREE)/build/flow/final.def $(RELEASE_DIR)/1.11/final.def
	$(call check_release,1.11,final.def)

# release 1.12: each always-on column's TopMetal1 straps run the core's full height, through the strip
# to its TopMetal2 pair, laid out anew in release 1.11's outline, rows, pins and taps
RELEASE_1.12_COMMIT := 92ea70d852340d1963a0949fdba4277053f67779
RELEASE_1.12_TREE := $(RELEASE_DIR)/1.12/tree

release-1.12:
	rm -rf $(RELEASE_DIR)/1.12
	mkdir -p $(RELEASE_1.12_TREE)
	git archive $(RELEASE_1.12_COMMIT) | tar -x -C $(RELEASE_1.12_TREE)
	$(RELEASE_MAKE) -C $(RELEASE_1.12_TREE) final THREADS=$(RELEASE_THREADS) BUILD_DIR=build/flow > $(RELEASE_DIR)/1.12/flow.log 2>&1 \
	    || (tail -20 $(RELEASE_DIR)/1.12/flow.log; exit 1)
	cp $(RELEASE_1.12_TREE)/build/flow/final.def $(RELEASE_DIR)/1.12/final.def
	$(call check_release,1.12,final.def)
