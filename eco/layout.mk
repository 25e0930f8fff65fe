# release 1.6's layout: a scripted stage on release 1.5's routed database, which it reads and never
# makes. The prerequisites read the Makefile's variables, so this file is included at its end.

.PHONY: eco-layout eco-synth eco-picture

ECO_LAYOUT_DIR ?= build/eco/flow
ECO_SYNTH_DIR ?= build/eco/synth
ECO_RTL_DIR ?= build/eco/src/rtl
ECO_BASE ?= build/flow
ECO_SPARE_LIST := $(ECO_BASE)/reports/spares_list.txt
ECO_FINAL := $(ECO_LAYOUT_DIR)/final
ECO_LOGS := $(ECO_LAYOUT_DIR)/logs
ECO_SUMS := $(ECO_LAYOUT_DIR)/sums
ECO_STAGE := 13_init_irq

eco_sum = $(addprefix $(ECO_SUMS)/,$(addsuffix .sum,$(1)))

$(ECO_SUMS)/%.sum: % FORCE
	@mkdir -p $(@D)
	@sha256sum $< | cmp -s - $@ || sha256sum $< > $@

ECO_VARS := FLOW_SDC=$(FLOW_SDC) PLATFORM_DIR=$(PLATFORM_DIR) SRAM_DIR=$(SRAM_DIR) ECO_BASE=$(ECO_BASE)
$(ECO_SUMS)/%.vars.sum: FORCE
	@mkdir -p $(@D)
	@echo "$($*_VARS)" | cmp -s - $@ || echo "$($*_VARS)" > $@

ECO_INPUTS := $(ECO_BASE)/final.odb $(ECO_BASE)/reports/scan_chains.txt $(ECO_SPARE_LIST) $(FLOW_SDC) flow/eco_init_irq.tcl flow/eco_route.tcl \
	flow/eco_splice.py flow/eco_finish.tcl flow/spares.tcl flow/revision.tcl flow/clocks.tcl flow/settings/route.tcl flow/settings/place.tcl $(COMMON)

# the base's spare list, with the leaves that each spare flip-flop can join
$(ECO_SPARE_LIST): $(ECO_BASE)/final.def scripts/check_spares.tcl scripts/spare_list.py
	$(MAKE) spare-list BUILD_DIR=$(ECO_BASE)

# the patch on spares, its nets routed in a scratch session, their wiring spliced into the patched DEF
$(ECO_LAYOUT_DIR)/$(ECO_STAGE).def: $(call eco_sum,$(ECO_INPUTS)) $(ECO_SUMS)/ECO.vars.sum
	@mkdir -p $(ECO_LOGS)
	BUILD_DIR=$(ECO_LAYOUT_DIR) ECO_BASE=$(ECO_BASE) ECO_SPARE_LIST=$(ECO_SPARE_LIST) $(PNR_RUN) flow/eco_init_irq.tcl > $(ECO_LOGS)/13_patch.log 2>&1 \
	    || (tail -30 $(ECO_LOGS)/13_patch.log; exit 1)
	BUILD_DIR=$(ECO_LAYOUT_DIR) $(PNR_RUN) flow/eco_route.tcl > $(ECO_LOGS)/13_route.log 2>&1 \
	    || (tail -30 $(ECO_LOGS)/13_route.log; exit 1)
	python3 flow/eco_splice.py $(ECO_LAYOUT_DIR)/13_patched.def $(ECO_LAYOUT_DIR)/13_scratch.def \
	    $(ECO_LAYOUT_DIR)/reports/eco_route_nets.txt $(ECO_LAYOUT_DIR)/13_spliced.def
	BUILD_DIR=$(ECO_LAYOUT_DIR) $(PNR_RUN) flow/eco_finish.tcl > $(ECO_LOGS)/13_finish.log 2>&1 \
	    || (tail -30 $(ECO_LOGS)/13_finish.log; exit 1)
	@grep -h "^\(init irq\|eco route\|revision cells\|\[INFO DRT-0199\]\|\[INFO ANT-000\)" $(ECO_LOGS)/13_patch.log $(ECO_LOGS)/13_route.log $(ECO_LOGS)/13_finish.log

# Checks that run on the ECO's layout set BUILD_DIR to its folder, where the base's rules for the
# final files already stand; every make of such a check holds the final files old (-o), since the
# base's rules would build the base's flow there.
ifneq ($(abspath $(ECO_LAYOUT_DIR)),$(abspath $(BUILD_DIR)))
$(ECO_FINAL).def: $(ECO_LAYOUT_DIR)/$(ECO_STAGE).def
	cp $(ECO_LAYOUT_DIR)/$(ECO_STAGE).odb $(ECO_FINAL).odb
	cp $(ECO_LAYOUT_DIR)/$(ECO_STAGE).v $(ECO_FINAL).v
	cp $< $@

$(ECO_FINAL).gds: $(call eco_sum,$(ECO_FINAL).def flow/gds.py)
	$(KLAYOUT) -b -r flow/gds.py -rd tech_file=$(PLATFORM_DIR)/sg13g2.lyt -rd def_file=$(ECO_FINAL).def \
	    -rd lefs="$(LEF_FILES)" -rd cells="$(GDS_FILES)" -rd out_file=$@ > $(ECO_LOGS)/14_gds.log 2>&1 || (tail -20 $(ECO_LOGS)/14_gds.log; exit 1)
	@tail -1 $(ECO_LOGS)/14_gds.log
endif

eco-layout: $(ECO_FINAL).def $(ECO_FINAL).gds

# synthesis of the patched text, in folders of its own
ECO_RTL_FILES = $(sort $(wildcard $(ECO_RTL_DIR)/*.sv))
eco-synth:
	@test -n "$(ECO_RTL_FILES)" || (echo "eco-synth: no text in $(ECO_RTL_DIR), run make eco-copy first"; exit 1)
	$(MAKE) synth BUILD_DIR=$(ECO_LAYOUT_DIR) SYNTH_DIR=$(ECO_SYNTH_DIR) RTL_FILES="$(ECO_RTL_FILES)"

# the changed part of the layout, cut to 64 colours so that it stays small enough to be committed
$(ECO_LAYOUT_DIR)/reports/eco.png: $(ECO_LAYOUT_DIR)/$(ECO_STAGE).def flow/eco_picture.tcl
	DEF=$< ECO_REPORTS=$(ECO_LAYOUT_DIR)/reports PICTURE=$(@D)/eco_full.png $(PICTURE_GUI_RUN) flow/eco_picture.tcl \
	    > $(ECO_LOGS)/eco_picture.log 2>&1 || (tail -20 $(ECO_LOGS)/eco_picture.log; exit 1)
	$(IMAGE_CONVERT) $(@D)/eco_full.png -colors 64 PNG8:$@

eco-picture: $(ECO_LAYOUT_DIR)/reports/eco.png
