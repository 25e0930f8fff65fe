# The prerequisites below read the Makefile's variables, so this file is included at its end.

# views for the chip from the final layout and its full sign-off run: GDS, abstract, netlists,
# parasitics, standalone constraints of each mode and corner, Liberty of each corner, power intent
# and IR drop, then their checks and the block's ports timed from its Liberty in a wrapper
HANDOFF_DIR := build/handoff
HANDOFF_WORK := build/handoff-work/views
HANDOFF_SIGNOFF ?= build/signoff/full
# the drop can also come from a run of the ir check alone on the same layout
HANDOFF_IR ?= $(HANDOFF_SIGNOFF)
HANDOFF_CORNERS := slow typ fast
HANDOFF_MODES := func pdoff shift
HANDOFF_TIMED_CORNERS := slow fast
HANDOFF_WRAPPER_LIMIT ?= 0.05
HANDOFF_LOGS := $(HANDOFF_WORK)/logs
HANDOFF_ENV = HANDOFF_DIR=$(HANDOFF_DIR) HANDOFF_WORK=$(HANDOFF_WORK) HANDOFF_SIGNOFF=$(HANDOFF_SIGNOFF)
# the standalone constraints are held to the sign-off run's port slacks in its own timer, which reads DEF
HANDOFF_TIMER = openroad -no_init -no_splash -threads $(THREADS) -exit
handoff_run = $(HANDOFF_ENV) $(1) $(or $(4),$(PNR_RUN)) $(2) > $(HANDOFF_LOGS)/$(3).log 2>&1 || (tail -20 $(HANDOFF_LOGS)/$(3).log; exit 1)
HANDOFF_SIGNOFF_LIMIT ?= 0.010
HANDOFF_TAPS ?= $(BUILD_DIR)/reports/supply_sources.toml
handoff-views: $(FINAL).def $(FINAL).gds
	rm -rf $(HANDOFF_DIR) $(HANDOFF_WORK)
	mkdir -p $(HANDOFF_DIR)/lib $(HANDOFF_DIR)/sdc $(HANDOFF_LOGS) $(HANDOFF_WORK)/timing
	python3 scripts/check_signoff_run.py $(HANDOFF_SIGNOFF) $(FINAL).def $(FINAL).gds --checks parasitics
	python3 scripts/check_signoff_run.py $(HANDOFF_IR) $(FINAL).def --checks ir
	cp $(FINAL).gds $(HANDOFF_DIR)/$(DESIGN).gds
	$(call handoff_run,,flow/handoff.tcl,handoff)
	@grep "^handoff:" $(HANDOFF_LOGS)/handoff.log
	$(call handoff_run,,flow/handoff_upf.tcl,handoff_upf)
	@grep "^handoff upf:" $(HANDOFF_LOGS)/handoff_upf.log
	$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),\
	    $(call handoff_run,HANDOFF_MODE=$(mode) HANDOFF_CORNER=$(corner),flow/standalone_sdc.tcl,sdc_$(mode)_$(corner)) &&)) true
	@grep -h "port delays as numbers" $(HANDOFF_LOGS)/sdc_*.log
	$(foreach corner,$(HANDOFF_CORNERS),sed '/^set_driving_cell/d' $(HANDOFF_DIR)/sdc/$(DESIGN)_func_$(corner).sdc > $(HANDOFF_WORK)/$(DESIGN)_func_$(corner).model.sdc && \
	    $(call handoff_run,HANDOFF_CORNER=$(corner) HANDOFF_SDC=$(HANDOFF_WORK)/$(DESIGN)_func_$(corner).model.sdc,flow/timing_model.tcl,timing_model_$(corner)) &&) true
	@grep -h "^timing model:" $(HANDOFF_LOGS)/timing_model_*.log
	python3 flow/ir_report.py $(HANDOFF_IR) $(HANDOFF_DIR)/$(DESIGN)_ir.txt --def $(FINAL).def
	python3 scripts/check_abstract.py $(HANDOFF_DIR)/$(DESIGN).lef --tech-lef $(PLATFORM_DIR)/lef/sg13g2_tech.lef --def $(FINAL).def \
	    --taps $(HANDOFF_TAPS) --netlist $(HANDOFF_DIR)/$(DESIGN)_supplies.v
	$(KLAYOUT) -b -r scripts/check_gds_labels.py -rd gds_file=$(HANDOFF_DIR)/$(DESIGN).gds -rd def_file=$(FINAL).def
	python3 scripts/check_supplies.py $(HANDOFF_DIR)/$(DESIGN)_supplies.v --def $(FINAL).def --lef $(filter-out %_tech.lef,$(LEF_FILES))
	python3 scripts/check_upf.py $(HANDOFF_DIR)/$(DESIGN).upf --netlist $(HANDOFF_DIR)/$(DESIGN).v --def $(FINAL).def --domain PD=VDD_PD \
	    --liberty $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib $(foreach macro,$(MACROS),$(SRAM_DIR)/lib/$(macro)_typ_1p20V_25C.lib)
	$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_TIMED_CORNERS),\
	    $(call handoff_run,PORT_CORNER=$(corner) PORT_SDC=$(HANDOFF_DIR)/sdc/$(DESIGN)_$(mode)_$(corner).sdc PORT_REPORT=$(HANDOFF_WORK)/timing/standalone_$(mode)_$(corner).txt,scripts/port_slack.tcl,ports_standalone_$(mode)_$(corner)) && \
	    $(call handoff_run,PORT_DEF=$(FINAL).def PORT_CORNER=$(corner) PORT_SDC=$(HANDOFF_DIR)/sdc/$(DESIGN)_$(mode)_$(corner).sdc PORT_REPORT=$(HANDOFF_WORK)/timing/signoff_timer_$(mode)_$(corner).txt \
	        PORT_ARRIVALS=$(HANDOFF_WORK)/timing/arrivals_$(mode)_$(corner).txt,scripts/port_slack.tcl,ports_signoff_$(mode)_$(corner),$(HANDOFF_TIMER)) && \
	    python3 scripts/signoff_port_slack.py $(HANDOFF_SIGNOFF) $(mode) $(corner) $(HANDOFF_WORK)/timing/signoff_$(mode)_$(corner).txt \
	        --arrivals $(HANDOFF_WORK)/timing/arrivals_$(mode)_$(corner).txt --moved $(HANDOFF_WORK)/timing/moved_$(mode)_$(corner).txt && \
	    python3 scripts/compare_port_slack.py $(HANDOFF_WORK)/timing/signoff_$(mode)_$(corner).txt $(HANDOFF_WORK)/timing/signoff_timer_$(mode)_$(corner).txt \
	        --expect $(HANDOFF_WORK)/timing/moved_$(mode)_$(corner).txt --limit $(HANDOFF_SIGNOFF_LIMIT) --skip all \
	        --title "standalone against the sign-off run, $(mode) at $(corner)" &&)) true
	python3 scripts/port_wrapper.py $(HANDOFF_DIR)/$(DESIGN).v $(HANDOFF_WORK)/$(DESIGN)_wrapper.v
	$(foreach corner,$(HANDOFF_TIMED_CORNERS),\
	    $(call handoff_run,PORT_CORNER=$(corner) PORT_MODEL=$(HANDOFF_DIR)/lib/$(DESIGN)_$(corner).lib PORT_WRAPPER=$(HANDOFF_WORK)/$(DESIGN)_wrapper.v \
	        PORT_SDC=$(HANDOFF_DIR)/sdc/$(DESIGN)_func_$(corner).sdc PORT_REPORT=$(HANDOFF_WORK)/timing/model_func_$(corner).txt,scripts/port_slack.tcl,ports_model_$(corner)) && \
	    python3 scripts/compare_port_slack.py $(HANDOFF_WORK)/timing/standalone_func_$(corner).txt $(HANDOFF_WORK)/timing/model_func_$(corner).txt \
	        --limit $(HANDOFF_WRAPPER_LIMIT) --skip all --title "Liberty in a wrapper against flat timing, func at $(corner)" &&) true
	$(foreach corner,$(HANDOFF_CORNERS),\
	    $(call handoff_run,PHASE_CORNER=$(corner) PHASE_REPORT=$(HANDOFF_WORK)/timing/phase_$(corner).txt,scripts/clock_phase.tcl,phase_$(corner)) &&) true
	cat $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_WORK)/timing/phase_$(corner).txt) | tee $(HANDOFF_DIR)/$(DESIGN)_clock_phase.txt
	@ls -l $(HANDOFF_DIR) $(HANDOFF_DIR)/lib $(HANDOFF_DIR)/sdc

handoff: handoff-views
