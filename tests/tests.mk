# top-level testbench

BENCH_TOP := ppmd_tb
BENCH_DIR ?= build/tb
BENCH_THREADS ?= 2
BENCH_SEED ?= 1
PERIOD_NS ?= 8.695
TEST ?=

BENCH_TB ?= tb
BENCH_MODEL ?= $(BENCH_TB)/ppmd_model_pkg.sv
BENCH_RTL ?= $(RTL_FILES)
KIT_SRAM_MODELS ?= $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
KIT_CELL_MODELS ?= $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
BENCH_KIT_MODELS ?= $(addprefix $(KIT_SRAM_MODELS)/,$(addsuffix .v,$(MACROS)) RM_IHPSG13_1P_core_behavioral_bm_bist.v) \
	$(KIT_CELL_MODELS)/sg13g2_udp.v $(KIT_CELL_MODELS)/sg13g2_stdcell.v
BENCH_SOURCES = $(BENCH_MODEL) $(BENCH_RTL) $(BENCH_KIT_MODELS) $(BENCH_TB)/ppmd_tb.sv
BENCH_INCLUDE_DIRS = $(BENCH_TB)
BENCH_DEFINES ?= FUNCTIONAL
BENCH_RUNS := tests/runs.txt

include tools/sim.mk
include tests/model.mk
include tests/ci.mk
include tests/gates.mk
include tests/faults.mk
include tests/power.mk

# one line of runs.txt a run; TEST picks the runs whose plusargs name it
bench_lines = $(if $(TEST),grep -E '(^| )\+(test|then)=$(TEST)( |$$)' $(BENCH_RUNS),cat $(BENCH_RUNS))

.PHONY: bench bench-build bench-sim

$(BENCH_EXE): $(BENCH_SOURCES) $(wildcard $(BENCH_TB)/*.svh) tests/tests.mk tools/sim.mk
	@mkdir -p $(BENCH_OBJ_DIR)
	$(bench_build) > $(BENCH_DIR)/build.log 2>&1 || (tail -40 $(BENCH_DIR)/build.log; exit 1)

bench-build: $(BENCH_EXE)

# a run passes when its last line of its own is BENCH PASS and no line says BENCH FAIL
define bench_loop
	@mkdir -p $(BENCH_DIR)/logs
	@failed=0; total=0; lines=$$($(bench_lines)); \
	if [ -z "$$lines" ]; then echo "no run matches TEST=$(TEST)"; exit 1; fi; \
	while read -r args; do \
	  [ -z "$$args" ] && continue; \
	  name=$$(echo "$$args" | sed -e 's/^+//' -e 's/ +/,/g'); \
	  log=$(BENCH_DIR)/logs/$(1)-$$name.log; \
	  start=$$(date +%s.%N); \
	  $(2) $$args +period_ns=$(PERIOD_NS) > $$log 2>&1 < /dev/null; \
	  code=$$?; \
	  end=$$(date +%s.%N); \
	  seconds=$$(echo "$$end - $$start" | bc); \
	  last=$$(grep -Ev '$(BENCH_TRAILER)' $$log | grep -v '^$$' | tail -1); \
	  total=$$(echo "$$total + $$seconds" | bc); \
	  if [ "$$last" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" $$log && [ $$code -eq 0 ]; then \
	    printf "PASS  %-22s %6.1f s\n" "$$name" "$$seconds"; \
	  else \
	    printf "FAIL  %-22s %6.1f s  (%s)\n" "$$name" "$$seconds" "$$log"; failed=$$((failed + 1)); \
	  fi; \
	done <<< "$$lines"; \
	printf "%d failed, %.1f s in all\n" "$$failed" "$$total"; \
	[ $$failed -eq 0 ]
endef

bench: SHELL := /bin/bash
bench: $(BENCH_EXE)
	$(call bench_loop,compiled,$(bench_run))

bench-sim: SHELL := /bin/bash
bench-sim:
	$(call bench_loop,event,$(bench_sim))

# count-to-LLR-written latency: the bench under its own harness, which probes the LLR buffer's
# write pins, since the sign-off bench may not reach inside the design
LATENCY_DIR ?= $(BENCH_DIR)/latency
LATENCY_LIMIT ?= 8
LATENCY_TESTS ?= workload stalls
LATENCY_EXE = $(LATENCY_DIR)/obj/ppmd_latency_tb

.PHONY: latency

$(LATENCY_EXE): BENCH_TOP = ppmd_latency_tb
$(LATENCY_EXE): BENCH_OBJ_DIR = $(LATENCY_DIR)/obj
$(LATENCY_EXE): BENCH_SOURCES += $(BENCH_TB)/ppmd_latency_tb.sv
$(LATENCY_EXE): $(BENCH_SOURCES) $(BENCH_TB)/ppmd_latency_tb.sv $(wildcard $(BENCH_TB)/*.svh) tests/tests.mk tools/sim.mk
	@mkdir -p $(LATENCY_DIR)/obj
	$(bench_build_short) > $(LATENCY_DIR)/build.log 2>&1 || (tail -40 $(LATENCY_DIR)/build.log; exit 1)
	@touch $@

# a run passes with BENCH PASS last, exactly one figure and the figure within the limit; a latency
# over the limit is reported as such even where the run then fails on another check
latency: SHELL := /bin/bash
latency: $(LATENCY_EXE)
	@mkdir -p $(LATENCY_DIR)/logs
	@if ! [[ "$(LATENCY_LIMIT)" =~ ^[0-9]+$$ ]]; then echo "LATENCY_LIMIT is no cycle count: $(LATENCY_LIMIT)"; exit 1; fi; \
	failed=0; \
	for test in $(LATENCY_TESTS); do \
	  log=$(LATENCY_DIR)/logs/$$test.log; \
	  $(LATENCY_EXE) +test=$$test +llr_write_limit=$(LATENCY_LIMIT) +period_ns=$(PERIOD_NS) > $$log 2>&1 < /dev/null; \
	  code=$$?; \
	  last=$$(grep -Ev '$(BENCH_TRAILER)' $$log | grep -v '^$$' | tail -1); \
	  figures=$$(sed -n 's/^FIGURE llr_write_latency_cycles \([0-9][0-9]*\)$$/\1/p' $$log); \
	  beats=$$(sed -n 's/^cycle [0-9]*: \([0-9]*\) count beats measured .*/\1/p' $$log); \
	  over=$$(sed -n 's/^LATENCY llr_write_latency_cycles \([0-9][0-9]*\) over the limit.*/\1/p' $$log | tail -1); \
	  verdict=PASS; \
	  if [ -n "$$over" ]; then verdict=FAIL; figures=$$over; reason="over $(LATENCY_LIMIT) cycles"; \
	  elif [ $$code -ne 0 ] || [ "$$last" != "BENCH PASS" ] || grep -q "BENCH FAIL" $$log; then verdict=FAIL; reason="run failed"; \
	  elif [ $$(echo "$$figures" | grep -c .) -ne 1 ]; then verdict=FAIL; reason="no single figure"; \
	  elif [ "$$figures" -gt $(LATENCY_LIMIT) ]; then verdict=FAIL; reason="over $(LATENCY_LIMIT) cycles"; fi; \
	  printf "%s  %-9s llr_write_latency_cycles %s, %s beats" "$$verdict" "$$test" "$${figures:-none}" "$${beats:-no}"; \
	  if [ $$verdict = PASS ]; then echo; else echo "  $$reason ($$log)"; failed=$$((failed + 1)); fi; \
	done; \
	printf "%d failed, limit %s cycles\n" "$$failed" "$(LATENCY_LIMIT)"; \
	[ $$failed -eq 0 ]
