# faults that the router plants in the sign-off run's copy of the build. They damage the checkpoint
# in place, so they are never run in a working tree. Each damages the stage that the clock check reads.

.PHONY: fault-clock-buffer fault-clock-gate fault-spare-leaf

fault-clock-buffer:
	@mkdir -p $(LOGS)
	CHECK_STAGE=$(CLOCK_STAGE) $(PNR_RUN) tests/faults/clock_extra_buffer.tcl > $(LOGS)/fault_clock_buffer.log 2>&1 \
	    || (tail -20 $(LOGS)/fault_clock_buffer.log; exit 1)
	@tail -1 $(LOGS)/fault_clock_buffer.log

# the first clock gate by name that matches the pattern; a pattern that matches none fails the build
CLOCK_FAULT_GATE ?= *.u_gate*.u_cell

fault-clock-gate:
	@mkdir -p $(LOGS)
	CHECK_STAGE=$(CLOCK_STAGE) CLOCK_FAULT_GATE='$(CLOCK_FAULT_GATE)' $(PNR_RUN) tests/faults/clock_gate_late.tcl > $(LOGS)/fault_clock_gate.log 2>&1 \
	    || (tail -20 $(LOGS)/fault_clock_gate.log; exit 1)
	@tail -1 $(LOGS)/fault_clock_gate.log

# the first datapath spare flip-flop by name
fault-spare-leaf:
	@mkdir -p $(LOGS)
	CHECK_STAGE=$(CLOCK_STAGE) $(PNR_RUN) tests/faults/spare_on_leaf.tcl > $(LOGS)/fault_spare_leaf.log 2>&1 \
	    || (tail -20 $(LOGS)/fault_spare_leaf.log; exit 1)
	@tail -1 $(LOGS)/fault_spare_leaf.log

# Planted faults of the checks that read a finished sign-off run: current density, gating slack, the
# phase window and the fill's timing. The sign-off command cannot plant them, since it copies the build
# while its own run folder is still being written, so this target runs after both grades' runs. Each
# fault damages a scratch copy of the files that its check reads, and the check must fail and print
# its own finding. The phase fault is judged at the slow corner alone, where it is planted. The fill
# fault is timed in func alone, the mode of the path that it loads, which saves the two other modes'
# twelve timing sessions; the check still times every corner and the phase window with the fill.
OWN_FAULT_RUN ?= build/signoff/full
OWN_FAULT_RUN_125 ?= build/signoff/grade125
OWN_FAULT_DIR ?= build/signoff/own_faults

.PHONY: own-check-faults

own-check-faults: SHELL := /bin/bash
own-check-faults:
	@rm -rf $(OWN_FAULT_DIR)
	@mkdir -p $(OWN_FAULT_DIR)
	@status=0; caught=0; \
	judge() { \
	    local name=$$1 check=$$2 says=$$3 log=$(OWN_FAULT_DIR)/$$1.log; shift 3; \
	    if "$$@" > $$log 2>&1; then \
	        echo "planted fault $$name: not caught, $$check passed ($$log)"; status=1; \
	    elif grep -q -E "$$says" $$log; then \
	        echo "planted fault $$name: caught by $$check ($$(grep -m 1 -E "$$says" $$log | sed 's/^ *//')), $$((SECONDS - start)) s"; \
	        caught=$$((caught + 1)); \
	    else \
	        echo "planted fault $$name: not caught, $$check failed without \"$$says\" ($$log)"; status=1; \
	    fi; \
	}; \
	planted() { echo "planted fault $$1: not planted ($(OWN_FAULT_DIR)/$$1.build.log)"; status=1; }; \
	\
	start=$$SECONDS; \
	if { mkdir -p $(OWN_FAULT_DIR)/current/ir && cp $(OWN_FAULT_RUN)/report.json $(OWN_FAULT_DIR)/current \
	    && cp $(OWN_FAULT_RUN)/ir/VDD_AO.current.csv $(OWN_FAULT_RUN)/ir/VSS.current.csv $(OWN_FAULT_DIR)/current/ir \
	    && python3 tests/faults/rail_current_crowded.py $(OWN_FAULT_RUN)/ir/VDD_PD.current.csv $(OWN_FAULT_DIR)/current/ir/VDD_PD.current.csv; \
	    } > $(OWN_FAULT_DIR)/rail_current_crowded.build.log 2>&1; then \
	    judge rail_current_crowded current-density "current-density: over the limit:" \
	        $(MAKE) --no-print-directory current-density CURRENT_RUN=$(OWN_FAULT_DIR)/current; \
	else planted rail_current_crowded; fi; \
	\
	start=$$SECONDS; \
	if { mkdir -p $(OWN_FAULT_DIR)/gating && (cd $(OWN_FAULT_RUN) && cp --parents timing/*/*/sta.tsv $(abspath $(OWN_FAULT_DIR))/gating) \
	    && python3 tests/faults/gate_enables_untimed.py $(OWN_FAULT_RUN)/timing/func/slow_1p08V_125C/sta.tsv \
	        $(OWN_FAULT_DIR)/gating/timing/func/slow_1p08V_125C/sta.tsv; \
	    } > $(OWN_FAULT_DIR)/gate_enables_untimed.build.log 2>&1; then \
	    judge gate_enables_untimed gating-slack "times [0-9]+ gate enables, under" \
	        $(MAKE) --no-print-directory gating-slack GATING_RUN=$(OWN_FAULT_DIR)/gating; \
	else planted gate_enables_untimed; fi; \
	\
	start=$$SECONDS; \
	if { mkdir -p $(OWN_FAULT_DIR)/phase/flow $(OWN_FAULT_DIR)/phase/run/parasitics \
	    && ln -s $(abspath $(FINAL).odb) $(OWN_FAULT_DIR)/phase/flow/final.odb \
	    && python3 tests/faults/cfg_chain_detour.py $(OWN_FAULT_RUN)/parasitics/slow_1p08V_125C.spef \
	        $(OWN_FAULT_DIR)/phase/run/parasitics/slow_1p08V_125C.spef; \
	    } > $(OWN_FAULT_DIR)/cfg_chain_detour.build.log 2>&1; then \
	    judge cfg_chain_detour phase-window "clk_cfg may lag by .* under the published" \
	        $(MAKE) --no-print-directory phase-window BUILD_DIR=$(OWN_FAULT_DIR)/phase/flow PHASE_RUN=$(OWN_FAULT_DIR)/phase/run \
	            PHASE_CORNERS=slow THREADS=1; \
	else planted cfg_chain_detour; fi; \
	\
	start=$$SECONDS; \
	if { mkdir -p $(OWN_FAULT_DIR)/fill \
	    && python3 tests/faults/fill_keepout_dropped.py $(FILL_NETS) \
	        flow/settings/fill.tcl $(FILLED) $(OWN_FAULT_DIR)/fill/final_filled.gds; \
	    } > $(OWN_FAULT_DIR)/fill_keepout_dropped.build.log 2>&1; then \
	    judge fill_keepout_dropped fill-timing "fill timing: FAIL " \
	        $(MAKE) --no-print-directory fill-timing FILL_TIMING_RUN=$(OWN_FAULT_RUN_125) FILL_GDS=$(OWN_FAULT_DIR)/fill/final_filled.gds \
	            FILL_TIMING_DIR=$(OWN_FAULT_DIR)/fill/timing FILL_TIMING_SDCS=constraints/$(DESIGN)_func_125.sdc; \
	else planted fill_keepout_dropped; fi; \
	\
	echo "planted faults of the run checks: $$caught of 4 caught"; \
	exit $$status
