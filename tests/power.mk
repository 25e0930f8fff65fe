# power probes: the workload's window with the activity of the register banks in it, and the
# sign-off power by unit

POWER_DIR ?= build/power-probe
POWER_TSV ?= build/signoff/full/power/instances.tsv
POWER_NETLIST ?= build/flow/final.v

# POWER_REVISION takes the RTL of a commit into the build folder instead of rtl/
POWER_REVISION ?=
ifneq ($(POWER_REVISION),)
POWER_RTL_DIR = $(POWER_DIR)/rtl-$(POWER_REVISION)
POWER_RTL := $(addprefix $(POWER_RTL_DIR)/,$(notdir $(shell git ls-tree --name-only $(POWER_REVISION) rtl/ | grep '\.sv$$')))
ifeq ($(POWER_RTL),)
$(error no RTL in revision $(POWER_REVISION))
endif

$(POWER_RTL_DIR)/%.sv:
	@mkdir -p $(@D)
	git show $(POWER_REVISION):rtl/$*.sv > $@
else
POWER_RTL = $(RTL_FILES)
endif

POWER_OBJ_DIR = $(POWER_DIR)/obj-$(or $(POWER_REVISION),rtl)
POWER_EXE = $(POWER_OBJ_DIR)/ppmd_power_tb
POWER_TB = tests/power/ppmd_power_tb.sv

.PHONY: power-window power-units

$(POWER_EXE): BENCH_TOP = ppmd_power_tb
$(POWER_EXE): BENCH_OBJ_DIR = $(POWER_OBJ_DIR)
$(POWER_EXE): BENCH_RTL = $(POWER_RTL)
$(POWER_EXE): BENCH_SOURCES += $(POWER_TB)
$(POWER_EXE): $(POWER_RTL) $(BENCH_MODEL) $(BENCH_TB)/ppmd_tb.sv $(POWER_TB) $(wildcard $(BENCH_TB)/*.svh) tests/power.mk tools/sim.mk
	@mkdir -p $(POWER_OBJ_DIR)
	$(bench_build_short) > $(POWER_OBJ_DIR)/build.log 2>&1 || (tail -40 $(POWER_OBJ_DIR)/build.log; exit 1)
	@touch $@

# The first run finds the window, the second counts the bank enables inside it. Both runs are the
# same workload, so the second must find the same window.
power-window: SHELL := /bin/bash
power-window: $(POWER_EXE)
	@mkdir -p $(POWER_DIR)/logs
	@run=$(POWER_DIR)/logs/workload-$(PERIOD_NS); \
	$(POWER_EXE) +test=workload +period_ns=$(PERIOD_NS) > $$run-window.log 2>&1 < /dev/null; \
	code=$$?; \
	if [ $$code -ne 0 ] || ! grep -qx "BENCH PASS" $$run-window.log || grep -q "BENCH FAIL" $$run-window.log; then \
	  tail -20 $$run-window.log; echo "the workload failed ($$run-window.log)"; exit 1; fi; \
	window=$$(grep '^WINDOW' $$run-window.log); \
	from=$$(echo "$$window" | sed -n 's/^WINDOW from_ns=\([0-9.]*\) to_ns=\([0-9.]*\) .*/\1/p'); \
	to=$$(echo "$$window" | sed -n 's/^WINDOW from_ns=\([0-9.]*\) to_ns=\([0-9.]*\) .*/\2/p'); \
	if [ -z "$$from" ] || [ -z "$$to" ]; then echo "no window in $$run-window.log: $$window"; exit 1; fi; \
	$(POWER_EXE) +test=workload +period_ns=$(PERIOD_NS) +window_from_ns=$$from +window_to_ns=$$to > $$run-banks.log 2>&1 < /dev/null \
	  || { tail -20 $$run-banks.log; exit 1; }; \
	if grep -q "WINDOW MISMATCH" $$run-banks.log; then grep "WINDOW MISMATCH" $$run-banks.log; exit 1; fi; \
	set -o pipefail; \
	python3 tests/power/bank_table.py $$run-banks.log $(POWER_NETLIST) | tee $(POWER_DIR)/window-$(PERIOD_NS).txt

power-units: SHELL := /bin/bash
power-units:
	@mkdir -p $(POWER_DIR)
	@set -o pipefail; python3 scripts/power_by_unit.py $(POWER_TSV) $(POWER_NETLIST) | tee $(POWER_DIR)/units.txt
