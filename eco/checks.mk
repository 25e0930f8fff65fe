# The project's own checks on release 1.6's layout, as make signoff runs them on the base: clock trees
# with the spares that the change used, the spare clusters, TopMetal2 spacing, the stricter antenna
# deck, the kept masks, current density, gating slack, timer agreement and the clk_cfg phase window of
# both grades, the gate-level scan, reset and isolation simulations on its netlist with the patched
# copy's testbenches, and the latency harness on the copy. The final files are held old, so that make
# never runs a stage of the base flow in the ECO's folder.

ECO_SIGNOFF ?= build/signoff/eco
ECO_SIGNOFF_125 ?= build/signoff/eco125
ECO_GATE_DIR ?= build/eco/gates
ECO_LATENCY_DIR ?= build/eco/latency
ECO_USED := $(ECO_LAYOUT_DIR)/reports/eco_spares.txt
ECO_HELD = -o $(ECO_FINAL).def -o $(ECO_FINAL).gds
ECO_CHECK_VARS = BUILD_DIR=$(ECO_LAYOUT_DIR) CLOCK_STAGE=$(ECO_STAGE) ECO_SPARES=$(ECO_USED)

# the layers that a metal-only change keeps, as the kit's map numbers them
ECO_KEPT_LAYERS ?= Metal1:8/0+2,TopVia1:125/0,TopMetal1:126/0+2,TopVia2:133/0,TopMetal2:134/0+2

# the clk_cfg phase window that release 1.5 published, which the chip may be built to
PHASE_LEAD_MIN ?= 0.306
PHASE_LAG_MIN ?= 0.507
PHASE_CORNERS := slow typ fast

.PHONY: eco-final eco-checks eco-masks phase-window handoff-eco

# the patched copy first, since the synthesis finds the copy's sources when it starts
eco-final:
	$(MAKE) eco-copy
	$(MAKE) eco-synth eco-layout THREADS=$(THREADS)

eco-masks:
	@test -f $(ECO_FINAL).gds -a -f $(FINAL).gds || (echo "eco-masks: no layout $(ECO_FINAL).gds or $(FINAL).gds"; exit 1)
	@mkdir -p $(ECO_LAYOUT_DIR)/reports
	$(KLAYOUT) -b -r scripts/check_frozen_masks.py -rd start_gds=$(FINAL).gds -rd gds_file=$(ECO_FINAL).gds \
	    -rd layers="$(ECO_KEPT_LAYERS)" -rd report_file=$(ECO_LAYOUT_DIR)/reports/kept_masks.txt

# both grades at every corner, with each grade's sign-off parasitics of the layout in BUILD_DIR
PHASE_RUN ?= build/signoff/full
PHASE_RUN_125 ?= build/signoff/grade125
phase-window:
	@mkdir -p $(BUILD_DIR)/reports $(LOGS)
	$(foreach grade,115 125,$(foreach corner,$(PHASE_CORNERS),\
	    PHASE_CORNER=$(corner) PHASE_SDC=constraints/$(DESIGN)_func$(if $(filter 125,$(grade)),_125).sdc \
	    HANDOFF_SIGNOFF=$(if $(filter 125,$(grade)),$(PHASE_RUN_125),$(PHASE_RUN)) PHASE_LEAD_MIN=$(PHASE_LEAD_MIN) PHASE_LAG_MIN=$(PHASE_LAG_MIN) \
	    PHASE_REPORT=$(BUILD_DIR)/reports/phase_$(grade)_$(corner).txt $(PNR_RUN) scripts/clock_phase.tcl > $(LOGS)/phase_$(grade)_$(corner).log 2>&1 \
	    || (grep -h "ERROR\|Error" $(LOGS)/phase_$(grade)_$(corner).log; exit 1) &&)) true
	@$(foreach grade,115 125,echo "$(grade) MHz"; cat $(foreach corner,$(PHASE_CORNERS),$(BUILD_DIR)/reports/phase_$(grade)_$(corner).txt);) true
	@echo "phase window: clk_cfg may lead by $(PHASE_LEAD_MIN) ns and lag by $(PHASE_LAG_MIN) ns at every corner of both grades"

eco-checks: SHELL := /bin/bash
eco-checks:
	@status=0; \
	$(MAKE) $(ECO_HELD) clocks spares tm2-spacing antenna-strict $(ECO_CHECK_VARS) THREADS=$(THREADS) || status=1; \
	$(MAKE) eco-masks || status=1; \
	$(MAKE) $(ECO_HELD) current-density BUILD_DIR=$(ECO_LAYOUT_DIR) CURRENT_RUN=$(ECO_SIGNOFF) || status=1; \
	$(MAKE) $(ECO_HELD) current-density BUILD_DIR=$(ECO_LAYOUT_DIR) CURRENT_RUN=$(ECO_SIGNOFF_125) || status=1; \
	$(MAKE) gating-slack GATING_RUN=$(ECO_SIGNOFF) || status=1; \
	$(MAKE) gating-slack GATING_RUN=$(ECO_SIGNOFF_125) || status=1; \
	$(MAKE) $(ECO_HELD) timer-agreement BUILD_DIR=$(ECO_LAYOUT_DIR) AGREE_RUN=$(ECO_SIGNOFF) || status=1; \
	$(MAKE) $(ECO_HELD) timer-agreement BUILD_DIR=$(ECO_LAYOUT_DIR) AGREE_RUN=$(ECO_SIGNOFF_125) AGREE_SDC=constraints/$(DESIGN)_func_125.sdc AGREE_NAME=func_125 || status=1; \
	$(MAKE) phase-window BUILD_DIR=$(ECO_LAYOUT_DIR) PHASE_RUN=$(ECO_SIGNOFF) PHASE_RUN_125=$(ECO_SIGNOFF_125) || status=1; \
	$(MAKE) gate-checks GATE_NETLIST=$(ECO_FINAL).v GATE_DEF=$(ECO_FINAL).def GATE_SCAN_REPORT=$(ECO_LAYOUT_DIR)/reports/scan_chains.txt \
	    GATE_DIR=$(ECO_GATE_DIR) GATE_TB=$(ECO_SRC)/tb ECO_SPARES=$(ECO_USED) || status=1; \
	$(MAKE) latency BENCH_TB=$(ECO_SRC)/tb 'BENCH_RTL=$$(sort $$(wildcard $(ECO_SRC)/rtl/*.sv))' LATENCY_DIR=$(ECO_LATENCY_DIR) || status=1; \
	exit $$status

# Release 1.6's views beside release 1.5's, from the ECO's layout and its own sign-off runs, with the
# taps that the base's power grid made. make handoff writes both.
handoff-eco:
	$(MAKE) $(ECO_HELD) handoff-layout BUILD_DIR=$(ECO_LAYOUT_DIR) HANDOFF_DIR=build/handoff-eco HANDOFF_WORK=build/handoff-work/eco \
	    HANDOFF_SIGNOFF=$(ECO_SIGNOFF) HANDOFF_SIGNOFF_125=$(ECO_SIGNOFF_125) HANDOFF_TAPS=$(BUILD_DIR)/reports/supply_sources.toml \
	    HANDOFF_REVISION=0x14 ECO_SPARES=$(ECO_USED) THREADS=$(THREADS)

handoff: handoff-layout handoff-eco
