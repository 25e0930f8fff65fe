# testbench builds and runs: Verilator as sign-off runs it, and the event simulator (Poppy)

VERILATOR ?= verilator
POPPY ?= poppy

BENCH_OBJ_DIR = $(BENCH_DIR)/obj
BENCH_EXE = $(BENCH_OBJ_DIR)/$(BENCH_TOP)
BENCH_BUILD_FLAGS = --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN \
	--top-module $(BENCH_TOP) -Mdir $(BENCH_OBJ_DIR) -o $(BENCH_TOP) \
	--build-jobs $(BENCH_THREADS) $(addprefix -I,$(BENCH_INCLUDE_DIRS)) $(addprefix -D,$(BENCH_DEFINES))

bench_build = $(VERILATOR) $(BENCH_BUILD_FLAGS) $(BENCH_SOURCES)

# the short build that sign-off makes: the C++ split into groups and compiled at -O1
BENCH_SHORT_FLAGS = --output-groups 4 --output-split-cfuncs 1000 \
	-MAKEFLAGS OPT_FAST=-O1 -MAKEFLAGS OPT_GLOBAL=-O1
bench_build_short = $(VERILATOR) $(BENCH_BUILD_FLAGS) $(BENCH_SHORT_FLAGS) $(BENCH_SOURCES)
bench_run = $(BENCH_EXE)

# the event simulator compiles and runs in one call; the seed also sets its random start state
BENCH_EVENT_FLAGS = --top $(BENCH_TOP) --threads 1 --build-threads $(BENCH_THREADS) --timescale 1ns/1ps \
	$(addprefix -I,$(BENCH_INCLUDE_DIRS)) $(addprefix -D,$(BENCH_DEFINES)) \
	--two-state=random:$(BENCH_SEED) --two-state-module ppmd --seed $(BENCH_SEED)
bench_sim = $(POPPY) sim $(BENCH_EVENT_FLAGS) $(BENCH_SOURCES)

# lines that the simulators print after the bench's own last line
BENCH_TRAILER = ^- |^poppy: 
