# The prerequisites below read the Makefile's variables, so this file is included at its end.

# views for the chip from the final layout and the sign-off runs of both grades: GDS, abstract,
# netlists, parasitics, standalone constraints of each grade, mode and corner, Liberty of each corner
# in func and shift, power intent, IR drop and power of each grade and clock phases, the fill's summary, the spare list,
# the revision cells and the scan chains, then their checks and the block's ports timed from its Liberty in a wrapper
HANDOFF_DIR := build/handoff
HANDOFF_WORK := build/handoff-work/views
HANDOFF_SIGNOFF ?= build/signoff/full
HANDOFF_SIGNOFF_125 ?= build/signoff/grade125
# power and drop can also come from a run of those checks alone on the same layout
HANDOFF_IR ?= $(HANDOFF_SIGNOFF)
HANDOFF_IR_125 ?= $(HANDOFF_SIGNOFF_125)
HANDOFF_CORNERS := slow typ fast
HANDOFF_TIMED_CORNERS := slow fast
HANDOFF_GRADES := 115 125
# constraint files of both grades; shift is the same at both, so it is written once
HANDOFF_SETS := func pdoff shift func_125 pdoff_125
# The Liberty is written from the 115 MHz constraints, one model of func (which covers pdoff) and
# one of shift. An arc does not depend on the period, so the 125 MHz grade takes the same models
# with its own standalone constraints, and the wrapper times them so.
HANDOFF_MODELS := func shift
HANDOFF_WRAPPED_SETS := func shift func_125
HANDOFF_WRAPPER_LIMIT ?= 0.05
HANDOFF_LOGS := $(HANDOFF_WORK)/logs
HANDOFF_ENV = HANDOFF_DIR=$(HANDOFF_DIR) HANDOFF_WORK=$(HANDOFF_WORK) HANDOFF_SIGNOFF=$(HANDOFF_SIGNOFF)
# the standalone constraints are held to the sign-off run's port slacks in its own timer, which reads DEF
HANDOFF_TIMER = openroad -no_init -no_splash -threads $(THREADS) -exit
handoff_run = $(HANDOFF_ENV) $(1) $(or $(4),$(PNR_RUN)) $(2) > $(HANDOFF_LOGS)/$(3).log 2>&1 || (tail -20 $(HANDOFF_LOGS)/$(3).log; exit 1)
HANDOFF_SIGNOFF_LIMIT ?= 0.010
HANDOFF_TAPS ?= $(BUILD_DIR)/reports/supply_sources.toml
# the clamps' enable as the RTL names it
HANDOFF_ISOLATION_SIGNAL ?= clamp_enable
# ID's revision byte as the RTL sets it, which the revision cells of the layout must give
HANDOFF_REVISION ?= 0x14

# grade of a constraint file, its mode, its sign-off run, and a grade's suffix on the views
handoff_grade = $(if $(filter %_125,$(1)),125,115)
handoff_mode = $(firstword $(subst _, ,$(1)))
handoff_signoff = $(if $(filter 125,$(call handoff_grade,$(1))),$(HANDOFF_SIGNOFF_125),$(HANDOFF_SIGNOFF))
handoff_ir = $(if $(filter 125,$(1)),$(HANDOFF_IR_125),$(HANDOFF_IR))
handoff_suffix = $(if $(filter 125,$(1)),_125)
# Liberty of a mode at a corner, ppmd_slow for func as before and ppmd_shift_slow for shift
handoff_lib = $(DESIGN)_$(if $(filter func,$(1)),,$(1)_)$(2)

.PHONY: handoff handoff-runs handoff-checks handoff-ports phase-window

# Each sign-off run must have read this layout. The runs are checked apart from the views, so that
# make -k still writes and times the views when a run is found wrong.
handoff-runs: $(FINAL).def $(FILLED)
	@status=0; \
	python3 scripts/check_signoff_run.py $(HANDOFF_SIGNOFF) $(FINAL).def $(FILLED) --checks parasitics || status=1; \
	python3 scripts/check_signoff_run.py $(HANDOFF_SIGNOFF_125) $(FINAL).def $(FILLED) --checks parasitics || status=1; \
	python3 scripts/check_signoff_run.py $(HANDOFF_IR) $(FINAL).def --checks power ir || status=1; \
	python3 scripts/check_signoff_run.py $(HANDOFF_IR_125) $(FINAL).def --checks power ir || status=1; \
	exit $$status

handoff-views: $(FINAL).def $(FILLED)
	rm -rf $(HANDOFF_DIR) $(HANDOFF_WORK)
	mkdir -p $(HANDOFF_DIR)/lib $(HANDOFF_DIR)/sdc $(HANDOFF_LOGS) $(HANDOFF_WORK)/timing
	cp $(FILLED) $(HANDOFF_DIR)/$(DESIGN).gds
	$(call handoff_run,,flow/handoff.tcl,handoff)
	@grep "^handoff:" $(HANDOFF_LOGS)/handoff.log
	$(MAKE) -o $(FINAL).def -o $(FINAL).gds -o $(FILLED) fill-summary FILL_LEF=$(HANDOFF_DIR)/$(DESIGN).lef
	cp $(FILL_SUMMARY) $(HANDOFF_DIR)/$(DESIGN)_fill.txt
	$(call handoff_run,,flow/handoff_upf.tcl,handoff_upf)
	@grep "^handoff upf:" $(HANDOFF_LOGS)/handoff_upf.log
	$(foreach set,$(HANDOFF_SETS),$(foreach corner,$(HANDOFF_CORNERS),\
	    $(call handoff_run,HANDOFF_SET=$(set) HANDOFF_CORNER=$(corner) HANDOFF_SIGNOFF=$(call handoff_signoff,$(set)),flow/standalone_sdc.tcl,sdc_$(set)_$(corner)) &&)) true
	@grep -h "port delays as numbers" $(HANDOFF_LOGS)/sdc_*.log
	$(foreach mode,$(HANDOFF_MODELS),$(foreach corner,$(HANDOFF_CORNERS),\
	    sed '/^set_driving_cell/d' $(HANDOFF_DIR)/sdc/$(DESIGN)_$(mode)_$(corner).sdc > $(HANDOFF_WORK)/$(DESIGN)_$(mode)_$(corner).model.sdc && \
	    $(call handoff_run,HANDOFF_CORNER=$(corner) HANDOFF_LIB=$(call handoff_lib,$(mode),$(corner)) HANDOFF_SDC=$(HANDOFF_WORK)/$(DESIGN)_$(mode)_$(corner).model.sdc,flow/timing_model.tcl,timing_model_$(mode)_$(corner)) &&)) true
	@grep -h "^timing model:" $(HANDOFF_LOGS)/timing_model_*.log
	$(foreach grade,$(HANDOFF_GRADES),\
	    python3 flow/ir_report.py $(call handoff_ir,$(grade)) $(HANDOFF_DIR)/$(DESIGN)_ir$(call handoff_suffix,$(grade)).txt --def $(FINAL).def &&) true
	python3 scripts/power_table.py $(foreach grade,$(HANDOFF_GRADES),"$(grade) MHz=$(call handoff_ir,$(grade))") --out $(HANDOFF_DIR)/$(DESIGN)_power.txt
	$(foreach grade,$(HANDOFF_GRADES),$(foreach corner,$(HANDOFF_CORNERS),\
	    $(call handoff_run,PHASE_CORNER=$(corner) PHASE_SDC=constraints/$(DESIGN)_func$(call handoff_suffix,$(grade)).sdc HANDOFF_SIGNOFF=$(call handoff_signoff,func$(call handoff_suffix,$(grade))) \
	        PHASE_REPORT=$(HANDOFF_WORK)/timing/phase_$(grade)_$(corner).txt,scripts/clock_phase.tcl,phase_$(grade)_$(corner)) &&) \
	    cat $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_WORK)/timing/phase_$(grade)_$(corner).txt) | tee $(HANDOFF_DIR)/$(DESIGN)_clock_phase$(call handoff_suffix,$(grade)).txt &&) true
	$(MAKE) -o $(FINAL).def -o $(FINAL).gds spare-list
	cp $(BUILD_DIR)/reports/spares_list.txt $(HANDOFF_DIR)/$(DESIGN)_spares.txt
	cp $(BUILD_DIR)/reports/scan_chains.txt $(HANDOFF_DIR)/$(DESIGN)_scan_chains.txt
	python3 scripts/revision_cells.py $(FINAL).def --expect $(HANDOFF_REVISION) --out $(HANDOFF_DIR)/$(DESIGN)_revision.txt
	python3 scripts/fill_note.py $(HANDOFF_DIR)/lib/*.lib $(HANDOFF_DIR)/$(DESIGN)_rcmax.spef $(HANDOFF_DIR)/$(DESIGN)_rcmin.spef \
	    $(HANDOFF_DIR)/$(DESIGN)_power.txt $(foreach grade,$(HANDOFF_GRADES),$(HANDOFF_DIR)/$(DESIGN)_ir$(call handoff_suffix,$(grade)).txt \
	    $(HANDOFF_DIR)/$(DESIGN)_clock_phase$(call handoff_suffix,$(grade)).txt)
	@ls -l $(HANDOFF_DIR) $(HANDOFF_DIR)/lib $(HANDOFF_DIR)/sdc

# the views' own checks; the supply check also reads every text view for the spelling of the SRAM supply pins
HANDOFF_TEXT_VIEWS = power/ppmd.upf $(addprefix $(HANDOFF_DIR)/$(DESIGN),.v .upf .lef _rcmax.spef _rcmin.spef _power.txt) \
    $(foreach grade,$(HANDOFF_GRADES),$(addprefix $(HANDOFF_DIR)/$(DESIGN),_ir$(call handoff_suffix,$(grade)).txt _clock_phase$(call handoff_suffix,$(grade)).txt)) \
    $(foreach mode,$(HANDOFF_MODELS),$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/lib/$(call handoff_lib,$(mode),$(corner)).lib)) \
    $(foreach set,$(HANDOFF_SETS),$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/sdc/$(DESIGN)_$(set)_$(corner).sdc))

handoff-checks: handoff-views
	python3 scripts/check_abstract.py $(HANDOFF_DIR)/$(DESIGN).lef --tech-lef $(PLATFORM_DIR)/lef/sg13g2_tech.lef --def $(FINAL).def \
	    --taps $(HANDOFF_TAPS) --netlist $(HANDOFF_DIR)/$(DESIGN)_supplies.v
	$(KLAYOUT) -b -r scripts/check_gds_labels.py -rd gds_file=$(HANDOFF_DIR)/$(DESIGN).gds -rd def_file=$(FINAL).def
	python3 scripts/check_supplies.py $(HANDOFF_DIR)/$(DESIGN)_supplies.v --def $(FINAL).def --lef $(filter-out %_tech.lef,$(LEF_FILES)) \
	    --views $(HANDOFF_TEXT_VIEWS)
	python3 scripts/check_upf.py $(HANDOFF_DIR)/$(DESIGN).upf --netlist $(HANDOFF_DIR)/$(DESIGN).v --def $(FINAL).def --domain PD=VDD_PD \
	    --lef $(filter-out %_tech.lef,$(LEF_FILES)) \
	    --isolation-signal $(HANDOFF_ISOLATION_SIGNAL) --isolation-sense high \
	    --liberty $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib $(foreach macro,$(MACROS),$(SRAM_DIR)/lib/$(macro)_typ_1p20V_25C.lib)

# Each standalone file is timed in sign-off's timer and held to its grade's sign-off run. The shift
# file serves both grades, so it is held to both runs.
handoff_signoff_compare = python3 scripts/signoff_port_slack.py $(2) $(call handoff_mode,$(1)) $(3) $(HANDOFF_WORK)/timing/signoff_$(1)_$(3)$(4).txt \
	    --arrivals $(HANDOFF_WORK)/timing/arrivals_$(1)_$(3).txt --moved $(HANDOFF_WORK)/timing/moved_$(1)_$(3)$(4).txt && \
	python3 scripts/compare_port_slack.py $(HANDOFF_WORK)/timing/signoff_$(1)_$(3)$(4).txt $(HANDOFF_WORK)/timing/signoff_timer_$(1)_$(3).txt \
	    --expect $(HANDOFF_WORK)/timing/moved_$(1)_$(3)$(4).txt --limit $(HANDOFF_SIGNOFF_LIMIT) --skip all \
	    --title "standalone $(1) against the sign-off run $(2), at $(3)"

# Outside shift, the reset ports' worst path in flat timing can end at an input of the test-mode reset
# mux, where the case analysis of test_mode stops it under the ports' delay bound. The timing model has
# no check there, so its reset group is compared by the lines of each reset port and the clock that it
# is captured by, not by the group's worst path. In shift those paths reach the registers.
handoff_wrapper_skip = $(if $(filter shift,$(call handoff_mode,$(1))),,reset)

handoff-ports: handoff-views
	$(foreach set,$(HANDOFF_SETS),$(foreach corner,$(HANDOFF_TIMED_CORNERS),\
	    $(call handoff_run,HANDOFF_SIGNOFF=$(call handoff_signoff,$(set)) PORT_CORNER=$(corner) PORT_SDC=$(HANDOFF_DIR)/sdc/$(DESIGN)_$(set)_$(corner).sdc \
	        PORT_REPORT=$(HANDOFF_WORK)/timing/standalone_$(set)_$(corner).txt PORT_CAPTURES=1 \
	        PORT_EXPECT=$(HANDOFF_WORK)/timing/standalone_model_$(set)_$(corner).txt,scripts/port_slack.tcl,ports_standalone_$(set)_$(corner)) && \
	    $(call handoff_run,HANDOFF_SIGNOFF=$(call handoff_signoff,$(set)) PORT_DEF=$(FINAL).def PORT_CORNER=$(corner) PORT_SDC=$(HANDOFF_DIR)/sdc/$(DESIGN)_$(set)_$(corner).sdc \
	        PORT_REPORT=$(HANDOFF_WORK)/timing/signoff_timer_$(set)_$(corner).txt PORT_LISTED=1 PORT_ARRIVALS=$(HANDOFF_WORK)/timing/arrivals_$(set)_$(corner).txt,scripts/port_slack.tcl,ports_signoff_$(set)_$(corner),$(HANDOFF_TIMER)) && \
	    $(call handoff_signoff_compare,$(set),$(call handoff_signoff,$(set)),$(corner)) &&)) true
	$(foreach corner,$(HANDOFF_TIMED_CORNERS),$(call handoff_signoff_compare,shift,$(HANDOFF_SIGNOFF_125),$(corner),_125) &&) true
	python3 scripts/port_wrapper.py $(HANDOFF_DIR)/$(DESIGN).v $(HANDOFF_WORK)/$(DESIGN)_wrapper.v
	$(foreach set,$(HANDOFF_WRAPPED_SETS),$(foreach corner,$(HANDOFF_TIMED_CORNERS),\
	    $(call handoff_run,PORT_CORNER=$(corner) PORT_MODEL=$(HANDOFF_DIR)/lib/$(call handoff_lib,$(call handoff_mode,$(set)),$(corner)).lib PORT_WRAPPER=$(HANDOFF_WORK)/$(DESIGN)_wrapper.v \
	        PORT_SDC=$(HANDOFF_DIR)/sdc/$(DESIGN)_$(set)_$(corner).sdc PORT_REPORT=$(HANDOFF_WORK)/timing/model_$(set)_$(corner).txt PORT_CAPTURES=1,scripts/port_slack.tcl,ports_model_$(set)_$(corner)) && \
	    python3 scripts/compare_port_slack.py $(HANDOFF_WORK)/timing/standalone_$(set)_$(corner).txt $(HANDOFF_WORK)/timing/model_$(set)_$(corner).txt \
	        --expect $(HANDOFF_WORK)/timing/standalone_model_$(set)_$(corner).txt --limit $(HANDOFF_WRAPPER_LIMIT) --skip all $(call handoff_wrapper_skip,$(set)) --title "Liberty in a wrapper against flat timing, $(set) at $(corner)" &&)) true

handoff: handoff-runs handoff-checks handoff-ports

# The clk_cfg phase window that release 1.5 published, which the chip may be built to, at every corner
# of both grades, with each grade's sign-off parasitics of the layout in BUILD_DIR
PHASE_LEAD_MIN ?= 0.306
PHASE_LAG_MIN ?= 0.507
PHASE_CORNERS := slow typ fast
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
