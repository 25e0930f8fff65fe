# gate-level checks in the event simulator (Poppy): four states, the kit's cells with no delays,
# and the SRAM models' functional branch

GATE_SIM ?= poppy
GATE_SIM_FLAGS = --timescale 1ns/1ps -nospecify -DFUNCTIONAL --threads 1 --build-threads $(GATE_THREADS)

# $(1) testbench top, $(2) file list
gate_sim = $(GATE_SIM) sim $(GATE_SIM_FLAGS) --seed $(GATE_SEED) --top $(1) -f $(2)
