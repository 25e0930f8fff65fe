DESIGN := ppmd
THREADS ?= 8
LANES ?= 64

BUILD_DIR ?= build/flow
RTL_FILES ?= $(sort $(wildcard rtl/*.sv))
SYNTH_SDC ?= constraints/ppmd_flow.sdc
FLOW_SDC ?= constraints/ppmd_flow.sdc

PLATFORM_DIR ?= $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM_DIR ?= $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
MACROS := RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist RM_IHPSG13_1P_256x16_c2_bm_bist

export THREADS LANES BUILD_DIR RTL_FILES SYNTH_SDC FLOW_SDC PLATFORM_DIR SRAM_DIR MACROS

include tools/tools.mk
-include tests/tests.mk

.PHONY: all synth floorplan scan-swap grid global-place scan-stitch place report picture \
        clock-tree repair global-route route eco gds final layout-picture layout-picture-routed region-use clocks tm2-spacing antenna-strict border-drc layout-checks current-density gating-slack supply-sources timer-agreement handoff handoff-views signoff \
        check-flow check-floorplan equivalence signoff-early ci-flow clean-flow FORCE
.DELETE_ON_ERROR:

all: final

# content stamps: a stamp is rewritten only when the content of its file or setting changes,
# so a stage reruns only when what it reads has changed
SUMS := $(BUILD_DIR)/sums
sum = $(addprefix $(SUMS)/,$(addsuffix .sum,$(1)))

$(SUMS)/%.sum: % FORCE
	@mkdir -p $(@D)
	@sha256sum $< | cmp -s - $@ || sha256sum $< > $@

# settings given on the command line count as inputs too
SYNTH_VARS := LANES=$(LANES) RTL_FILES=$(RTL_FILES) SYNTH_SDC=$(SYNTH_SDC) PLATFORM_DIR=$(PLATFORM_DIR)
FLOW_VARS := FLOW_SDC=$(FLOW_SDC) PLATFORM_DIR=$(PLATFORM_DIR) SRAM_DIR=$(SRAM_DIR)
$(SUMS)/%.vars.sum: FORCE
	@mkdir -p $(@D)
	@echo "$($*_VARS)" | cmp -s - $@ || echo "$($*_VARS)" > $@

FORCE:

LOGS := $(BUILD_DIR)/logs
COMMON := flow/common.tcl flow/domains.tcl flow/pins.tcl flow/pins_release_1.2.txt flow/settings/floorplan.tcl $(PNR_SETTINGS_FILE)

# synthesis
SYNTH_DIR := $(BUILD_DIR)/synth
export SYNTH_DIR
NETLIST := $(SYNTH_DIR)/$(DESIGN).v

$(NETLIST): $(call sum,$(RTL_FILES) $(SYNTH_SDC) $(SYNTH_SCRIPT)) $(SUMS)/SYNTH.vars.sum
	@mkdir -p $(SYNTH_DIR) $(LOGS)
	$(SYNTH_RUN) > $(LOGS)/1_synth.log 2>&1 || (tail -20 $(LOGS)/1_synth.log; exit 1)
	@grep "FLOW-040" $(LOGS)/1_synth.log

synth: $(NETLIST)

# layout stages, each from the checkpoint before it
stage = $(PNR_RUN) flow/$(1).tcl > $(LOGS)/$(2).log 2>&1 || (tail -30 $(LOGS)/$(2).log; exit 1)

$(BUILD_DIR)/2_floorplan.def: $(call sum,$(NETLIST) $(FLOW_SDC) flow/floorplan.tcl $(COMMON)) $(SUMS)/FLOW.vars.sum
	@mkdir -p $(LOGS)
	NETLIST=$(NETLIST) $(call stage,floorplan,2_floorplan)

$(BUILD_DIR)/3_scan.def: $(call sum,$(BUILD_DIR)/2_floorplan.def flow/scan_swap.tcl flow/settings/scan.tcl $(COMMON))
	$(call stage,scan_swap,3_scan)

$(BUILD_DIR)/4_grid.def: $(call sum,$(BUILD_DIR)/3_scan.def flow/power_grid.tcl flow/settings/power_grid.tcl $(COMMON))
	@mkdir -p $(BUILD_DIR)/reports
	$(call stage,power_grid,4_grid)

$(BUILD_DIR)/5_global.def: $(call sum,$(BUILD_DIR)/4_grid.def $(FLOW_SDC) flow/global_place.tcl flow/settings/place.tcl $(COMMON)) $(SUMS)/FLOW.vars.sum
	$(call stage,global_place,5_global)

$(BUILD_DIR)/6_stitch.def: $(call sum,$(BUILD_DIR)/5_global.def flow/scan_stitch.tcl flow/scan_common.tcl flow/settings/scan.tcl $(COMMON))
	@mkdir -p $(BUILD_DIR)/reports
	$(call stage,scan_stitch,6_stitch)

$(BUILD_DIR)/7_placed.def: $(call sum,$(BUILD_DIR)/6_stitch.def $(FLOW_SDC) flow/detail_place.tcl flow/trees.tcl flow/spares.tcl flow/settings/place.tcl $(COMMON)) $(SUMS)/FLOW.vars.sum
	$(call stage,detail_place,7_placed)

$(BUILD_DIR)/8_cts.def: $(call sum,$(BUILD_DIR)/7_placed.def $(FLOW_SDC) flow/clock_tree.tcl flow/clocks.tcl flow/spares.tcl flow/settings/clock_tree.tcl flow/settings/place.tcl flow/settings/repair.tcl $(COMMON)) $(SUMS)/FLOW.vars.sum
	$(call stage,clock_tree,8_cts)

$(BUILD_DIR)/9_repaired.def: $(call sum,$(BUILD_DIR)/8_cts.def $(FLOW_SDC) flow/repair_timing.tcl flow/clocks.tcl flow/settings/repair.tcl $(COMMON)) $(SUMS)/FLOW.vars.sum
	$(call stage,repair_timing,9_repaired)

$(BUILD_DIR)/10_groute.def: $(call sum,$(BUILD_DIR)/9_repaired.def $(FLOW_SDC) flow/global_route.tcl flow/spares.tcl flow/revision.tcl flow/clocks.tcl flow/settings/route.tcl flow/settings/repair.tcl flow/settings/place.tcl $(COMMON)) $(SUMS)/FLOW.vars.sum
	$(PNR_RUN) flow/global_route.tcl > $(LOGS)/10_groute.log 2>&1; status=$$?; \
	    CHECK_STAGE=10_groute $(PNR_RUN) scripts/channel_ends.tcl > $(LOGS)/channel_ends.log 2>&1 && cat $(BUILD_DIR)/reports/channel_ends.txt; \
	    grep "^global route:" $(LOGS)/10_groute.log; test $$status = 0 || (tail -30 $(LOGS)/10_groute.log; exit 1)

$(BUILD_DIR)/11_routed.def: $(call sum,$(BUILD_DIR)/10_groute.def $(FLOW_SDC) flow/detail_route.tcl flow/decaps.tcl flow/spares.tcl flow/revision.tcl flow/settings/route.tcl flow/settings/place.tcl $(COMMON)) $(SUMS)/FLOW.vars.sum
	$(call stage,detail_route,11_routed)

# the ECO round on the routed design; it keeps the design as it is when nothing is left to fix
$(BUILD_DIR)/12_eco.def: $(call sum,$(BUILD_DIR)/11_routed.def $(FLOW_SDC) flow/eco.tcl flow/useful_skew.tcl flow/decaps.tcl flow/spares.tcl flow/revision.tcl flow/settings/place.tcl flow/settings/route.tcl flow/settings/repair.tcl flow/settings/clock_tree.tcl flow/clocks.tcl $(COMMON)) $(SUMS)/FLOW.vars.sum
	$(call stage,eco,12_eco)

# final database, netlist and GDS
FINAL := $(BUILD_DIR)/final
KLAYOUT ?= klayout
LEF_FILES = $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef $(foreach macro,$(MACROS),$(SRAM_DIR)/lef/$(macro).lef)
GDS_FILES = $(PLATFORM_DIR)/gds/sg13g2_stdcell.gds $(foreach macro,$(MACROS),$(SRAM_DIR)/gds/$(macro).gds)

$(FINAL).def: $(BUILD_DIR)/12_eco.def
	cp $(BUILD_DIR)/12_eco.odb $(FINAL).odb
	cp $(BUILD_DIR)/12_eco.v $(FINAL).v
	cp $< $@

$(FINAL).gds: $(call sum,$(FINAL).def flow/gds.py)
	$(KLAYOUT) -b -r flow/gds.py -rd tech_file=$(PLATFORM_DIR)/sg13g2.lyt -rd def_file=$(FINAL).def \
	    -rd lefs="$(LEF_FILES)" -rd cells="$(GDS_FILES)" -rd out_file=$@ > $(LOGS)/13_gds.log 2>&1 || (tail -20 $(LOGS)/13_gds.log; exit 1)
	@tail -1 $(LOGS)/13_gds.log

clock-tree: $(BUILD_DIR)/8_cts.def
repair: $(BUILD_DIR)/9_repaired.def
global-route: $(BUILD_DIR)/10_groute.def
route: $(BUILD_DIR)/11_routed.def
eco: $(BUILD_DIR)/12_eco.def
gds: $(FINAL).gds
final: $(FINAL).def $(FINAL).gds

# own checks on the final layout: insertion delay, skew and balance of the clock trees and of the
# branches behind their clock gates at both corners, and the spacing of wide TopMetal2 lines
CLOCK_CORNERS := slow fast
TREE_BALANCE_LIMIT ?= 0.15
GATE_MIN_REGISTERS ?= 8
CLOCK_STAGE ?= 12_eco
clocks: $(FINAL).def
	@mkdir -p $(BUILD_DIR)/reports $(LOGS)
	CLOCK_CORNERS="$(CLOCK_CORNERS)" CHECK_STAGE=$(CLOCK_STAGE) TREE_BALANCE_LIMIT=$(TREE_BALANCE_LIMIT) GATE_MIN_REGISTERS=$(GATE_MIN_REGISTERS) \
	    $(PNR_RUN) scripts/clock_report.tcl > $(LOGS)/clocks.log 2>&1 \
	    || (grep -v -E "^(read |generated-by|\[(WARNING|INFO) )" $(LOGS)/clocks.log; exit 1)
	@cat $(BUILD_DIR)/reports/clocks.txt

tm2-spacing: $(FINAL)_filled.gds
	$(KLAYOUT) -b -r scripts/check_tm2_spacing.py -rd gds_file=$< -rd report_file=$(BUILD_DIR)/reports/tm2_spacing.txt

# the kit's antenna deck, made stricter: a net's diffusion protects its gates only from the layer that
# joins it. It reads the final GDS without a prerequisite, so that it never starts the flow again.
ANTENNA_DECKS = $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks
ANTENNA_DIR = $(BUILD_DIR)/antenna
ANTENNA_GDS ?= $(FINAL)_filled.gds
ANTENNA_TOP ?= $(DESIGN)
antenna-strict:
	@test -f $(ANTENNA_GDS) || (echo "antenna-strict: no layout $(ANTENNA_GDS)"; exit 1)
	rm -rf $(ANTENNA_DIR)
	mkdir -p $(ANTENNA_DIR)
	sed -e 's/area(d) > 0.16 ? 1 : 0/0/; s/{ var =>/{ "d" => diode, var =>/; s/area(#{var})/area(d) > 0.16 ? 0 : &/' \
	    -e "s|^ *script_dir = .*|script_dir = '$(ANTENNA_DECKS)'|" $(ANTENNA_DECKS)/antenna.drc > $(ANTENNA_DIR)/strict.drc
	$(KLAYOUT) -b -r $(ANTENNA_DIR)/strict.drc -rd input=$(abspath $(ANTENNA_GDS)) -rd topcell=$(ANTENNA_TOP) \
	    -rd report=$(abspath $(ANTENNA_DIR))/antenna.lyrdb -rd threads=$(THREADS) > $(ANTENNA_DIR)/deck.log 2>&1 \
	    || (tail -20 $(ANTENNA_DIR)/deck.log; exit 1)
	$(KLAYOUT) -b -r scripts/check_antenna_strict.py -rd deck_file=$(ANTENNA_DIR)/strict.drc \
	    -rd log_file=$(ANTENNA_DIR)/deck.log -rd report_file=$(ANTENNA_DIR)/antenna.lyrdb

# the kit's main and extra DRC decks on windows cut along the borders between the switched and the
# always-on fences, where wells on different supplies meet (rule NW.b1). The decks' connectivity takes
# a transistor's Activ as conducting, which joins both supplies to the shared ground, so that wells of
# different supplies count as one net and NW.b1 can't fire between the domains, on the whole layout
# and in some windows. The well rules therefore run once more, on the same windows with Activ cut
# away under GatPoly. It reads the layout without a prerequisite.
KIT_DRC := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/run_drc.py
KIT_PYTHON ?= $(or $(PYTHON_EXE),/opt/eda/bin/python3)
BORDER_DIR = $(BUILD_DIR)/border_drc
BORDER_GDS ?= $(FINAL)_filled.gds
BORDER_DEF ?= $(FINAL).def
BORDER_MARGIN := 20
BORDER_JOBS ?= 4
border_runs = cut -d' ' -f1 $(BORDER_DIR)/windows.txt | xargs -P $(BORDER_JOBS) -I{} sh -c \
	    '$(KIT_PYTHON) $(KIT_DRC) --path=$(BORDER_DIR)/$(1)/{}.gds --topcell={} --run_dir=$(abspath $(BORDER_DIR))/$(1)_runs/{} \
	    --mp=1 --no_density $(2) > $(BORDER_DIR)/$(1)_runs/{}.log 2>&1; true'
border-drc:
	@test -f $(BORDER_GDS) || (echo "border-drc: no layout $(BORDER_GDS)"; exit 1)
	@test -f $(BORDER_DEF) || (echo "border-drc: no DEF $(BORDER_DEF)"; exit 1)
	@test -f $(KIT_DRC) || (echo "border-drc: no kit DRC runner $(KIT_DRC)"; exit 1)
	rm -rf $(BORDER_DIR)
	mkdir -p $(BORDER_DIR)/windows_runs $(BORDER_DIR)/wells_runs
	python3 scripts/border_windows.py $(BORDER_DEF) --margin $(BORDER_MARGIN) > $(BORDER_DIR)/windows.txt
	$(KLAYOUT) -b -r scripts/cut_windows.py -rd gds_file=$(abspath $(BORDER_GDS)) -rd windows_file=$(BORDER_DIR)/windows.txt \
	    -rd out_dir=$(BORDER_DIR)/windows > $(BORDER_DIR)/cut.log 2>&1 || (cat $(BORDER_DIR)/cut.log; exit 1)
	$(KLAYOUT) -b -r scripts/cut_windows.py -rd gds_file=$(abspath $(BORDER_GDS)) -rd windows_file=$(BORDER_DIR)/windows.txt \
	    -rd out_dir=$(BORDER_DIR)/wells -rd open_channels=1 > $(BORDER_DIR)/cut_wells.log 2>&1 || (cat $(BORDER_DIR)/cut_wells.log; exit 1)
	$(call border_runs,windows,)
	$(call border_runs,wells,--table=nwell)
	status=0; \
	$(KLAYOUT) -b -r scripts/border_drc.py -rd windows_file=$(BORDER_DIR)/windows.txt -rd runs_dir=$(BORDER_DIR)/windows_runs \
	    -rd margin=$(BORDER_MARGIN) -rd report_file=$(BORDER_DIR)/report.txt -rd label='main and extra decks' || status=1; \
	$(KLAYOUT) -b -r scripts/border_drc.py -rd windows_file=$(BORDER_DIR)/windows.txt -rd runs_dir=$(BORDER_DIR)/wells_runs \
	    -rd margin=$(BORDER_MARGIN) -rd report_file=$(BORDER_DIR)/report_wells.txt -rd reports='*_nwell.lyrdb' -rd label='well rules, channels open' || status=1; \
	exit $$status

layout-checks: clocks tm2-spacing antenna-strict spares border-drc

# DC current density of the supply grid against the technology LEF, from the currents of the full
# sign-off run's IR analysis of the final DEF. That analysis runs at the workload's own power, so the
# currents are scaled here, once, to the specification's 1.25 times the peak workload. It has no
# prerequisite, so that it judges the DEF that the run read and never starts the flow again.
CURRENT_RUN ?= build/signoff/full
CURRENT_SCALE := 1.25
current-density:
	python3 scripts/check_signoff_run.py $(CURRENT_RUN) $(FINAL).def --checks ir
	python3 scripts/check_current_density.py $(CURRENT_RUN)/ir --def $(FINAL).def --tech-lef $(PLATFORM_DIR)/lef/sg13g2_tech.lef \
	    --lef $(filter-out %_tech.lef,$(LEF_FILES)) --nets VDD_PD VDD_AO VSS --scale $(CURRENT_SCALE)

# worst setup and hold slack of the clock gates' enable checks, in every mode and corner of a sign-off run
GATING_RUN ?= build/signoff/full
GATING_LEAST ?= 300
gating-slack:
	python3 scripts/gating_slack.py $(GATING_RUN) --least-gates $(GATING_LEAST)

# The whole flow from an empty build folder: release 1.8's layout rebuilt from history, since both
# grades' frozen checks start from it, this tree's layout and its fill, then both grades' sign-off of the
# filled layout side by side, the kit's extra DRC rules on the same GDS in a run of each grade's own
# (a release run leaves them out at this size), the project's own checks, and the planted faults of
# those own checks that read the finished runs (make own-check-faults). The own checks that read only
# the layout and its netlist run while the sign-off runs do, and their output follows the 115 MHz
# run's in the console; the others wait for both runs. GRADE_FLAGS lets a
# release run hold the 115 MHz grade to the release bars while the faster grade still has items open.
# The console output, run time and peak memory of each run and the record's excerpts are kept in
# build/signoff.
GRADE_FLAGS ?= $(SIGNOFF_FLAGS)
signoff_side = (/usr/bin/time -v -o build/signoff/$(4)_time.txt signoff run signoff/$(1).toml -j $(2) $(3) --out build/signoff/$(4) \
	    > build/signoff/$(4)_console.txt 2>&1; echo $$? > build/signoff/$(4)_status.txt) &
signoff_wait = while [ ! -s build/signoff/$(1)_status.txt ]; do sleep 10; done
signoff: SHELL := /bin/bash
signoff:
	rm -rf $(BUILD_DIR) build/signoff
	$(MAKE) release-1.8
	$(MAKE) final THREADS=$(RELEASE_THREADS)
	$(MAKE) fill THREADS=$(RELEASE_THREADS)
	$(MAKE) supply-sources
	@mkdir -p build/signoff
	$(call signoff_side,$(DESIGN)_125,3,$(GRADE_FLAGS),grade125)
	$(call signoff_side,$(DESIGN),4,$(SIGNOFF_FLAGS),full)
	$(call signoff_side,$(DESIGN),4,--only drc,extra)
	$(call signoff_side,$(DESIGN)_125,2,--only drc,extra125)
	{ \
	status=0; \
	{ \
	$(MAKE) layout-checks THREADS=$(THREADS) || status=1; \
	$(MAKE) spare-reserve || status=1; \
	for target in gate-checks latency; do \
	    if $(MAKE) -q $$target > /dev/null 2>&1; [ $$? -le 1 ]; then \
	        $(MAKE) $$target GATE_STAGE=final || status=1; \
	    else \
	        echo "signoff: there is no $$target target, so its check did not run"; status=1; \
	    fi; \
	done; \
	$(MAKE) density-figures DENSITY_GDS=$(FINAL).gds DENSITY_NAME=unfilled || status=1; \
	$(MAKE) density-figures || status=1; \
	$(MAKE) activ-estimate THREADS=4 || status=1; \
	} > build/signoff/layout_checks.txt 2>&1; \
	$(call signoff_wait,full); \
	cat build/signoff/full_console.txt; \
	grep -h "Elapsed\|Maximum resident" build/signoff/full_time.txt; \
	[ "$$(cat build/signoff/full_status.txt)" = 0 ] || status=1; \
	cat build/signoff/layout_checks.txt; \
	$(call signoff_wait,grade125); \
	$(MAKE) current-density CURRENT_RUN=build/signoff/full || status=1; \
	$(MAKE) current-density CURRENT_RUN=build/signoff/grade125 || status=1; \
	$(MAKE) gating-slack GATING_RUN=build/signoff/full || status=1; \
	$(MAKE) gating-slack GATING_RUN=build/signoff/grade125 || status=1; \
	$(MAKE) timer-agreement || status=1; \
	$(MAKE) timer-agreement AGREE_RUN=build/signoff/grade125 AGREE_SDC=constraints/$(DESIGN)_func_125.sdc AGREE_NAME=func_125 || status=1; \
	$(MAKE) phase-window || status=1; \
	$(MAKE) fill-timing FILL_TIMING_RUN=build/signoff/full || status=1; \
	$(MAKE) fill-timing FILL_TIMING_RUN=build/signoff/grade125 \
	    FILL_TIMING_SDCS="constraints/$(DESIGN)_func_125.sdc constraints/$(DESIGN)_pdoff_125.sdc constraints/$(DESIGN)_shift.sdc" || status=1; \
	$(MAKE) own-check-faults || status=1; \
	exit $$status; \
	} 2>&1 | tee build/signoff/console.txt; \
	status=$${PIPESTATUS[0]}; \
	$(call signoff_wait,extra); $(call signoff_wait,extra125); \
	for run in grade125 extra extra125; do \
	    cat build/signoff/$${run}_console.txt; \
	    grep -h "Elapsed\|Maximum resident" build/signoff/$${run}_time.txt; \
	    [ "$$(cat build/signoff/$${run}_status.txt)" = 0 ] || status=1; \
	done; \
	python3 scripts/signoff_record.py build/signoff/console.txt build/signoff/full > build/signoff/record.rst || status=1; \
	python3 scripts/signoff_record.py build/signoff/grade125_console.txt build/signoff/grade125 --no-own-checks > build/signoff/record_125.rst || status=1; \
	for run in extra extra125; do \
	    { cat build/signoff/$${run}_console.txt; grep -h "Elapsed\|Maximum resident" build/signoff/$${run}_time.txt; } \
	        > build/signoff/record_$${run}.txt || status=1; \
	done; \
	exit $$status

# the IR analysis's supply sources in the project's configuration against the layout's taps
supply-sources:
	python3 scripts/check_supply_sources.py signoff/$(DESIGN)_project.toml $(BUILD_DIR)/reports/supply_sources.toml

# the flow's timer against a full sign-off run of the final layout, in func: the run's worst paths
# between registers and memories, setup at slow and hold at fast, timed again with the flow's own
# extraction
AGREE_RUN ?= build/signoff/full
AGREE_SDC ?= constraints/$(DESIGN)_func.sdc
AGREE_NAME ?= func
AGREE_LIMIT ?= 0.030
timer-agreement:
	@test -f $(FINAL).def || (echo "timer-agreement: no layout $(FINAL).def"; exit 1)
	@mkdir -p $(BUILD_DIR)/reports $(LOGS)
	python3 scripts/signoff_paths.py $(AGREE_RUN)/timing/func/slow_1p08V_125C/setup.rpt $(AGREE_RUN)/timing/func/fast_1p32V_m40C/hold.rpt \
	    > $(BUILD_DIR)/reports/timer_$(AGREE_NAME)_paths.txt
	AGREE_DEF=$(FINAL).def AGREE_PATHS=$(BUILD_DIR)/reports/timer_$(AGREE_NAME)_paths.txt AGREE_REPORT=$(BUILD_DIR)/reports/timer_$(AGREE_NAME).txt \
	    FLOW_SDC=$(AGREE_SDC) $(PNR_RUN) scripts/timer_agreement.tcl > $(LOGS)/timer_$(AGREE_NAME).log 2>&1 || (tail -20 $(LOGS)/timer_$(AGREE_NAME).log; exit 1)
	python3 scripts/compare_timer.py $(BUILD_DIR)/reports/timer_$(AGREE_NAME).txt --limit $(AGREE_LIMIT)

# placed timing under the flow's constraints and in each sign-off mode
MODES := flow func pdoff shift
$(BUILD_DIR)/reports/placed_timing.txt: $(call sum,$(BUILD_DIR)/7_placed.def $(wildcard constraints/*.sdc) flow/report_place.tcl $(COMMON))
	@mkdir -p $(@D)
	$(foreach mode,$(MODES),REPORT_MODE=$(mode) FLOW_SDC=$(if $(filter flow,$(mode)),$(FLOW_SDC),constraints/$(DESIGN)_$(mode).sdc) $(call stage,report_place,8_report_$(mode)) &&) true
	cat $(foreach mode,$(MODES),$(@D)/$(mode)/placed_timing.txt) > $@
	@cat $@

$(BUILD_DIR)/reports/placed.png: $(BUILD_DIR)/7_placed.def flow/picture.tcl
	@mkdir -p $(@D)
	DEF=$< PICTURE=$@ $(PICTURE_RUN) flow/picture.tcl > $(LOGS)/picture.log 2>&1 || (tail -20 $(LOGS)/picture.log; exit 1)

# the floorplan of the final layout: fences, SRAMs, pins and cells, without wires
$(BUILD_DIR)/reports/layout.png: $(FINAL).def flow/floorplan_picture.py
	@mkdir -p $(@D)
	$(KLAYOUT) -b -r flow/floorplan_picture.py -rd def_file=$< -rd lefs="$(LEF_FILES)" -rd picture=$@ \
	    > $(LOGS)/layout_picture.log 2>&1 || (tail -20 $(LOGS)/layout_picture.log; exit 1)
	@tail -1 $(LOGS)/layout_picture.log

# the routed layout with its signal wires, cut to 64 colours so that it stays small enough to be committed
IMAGE_CONVERT ?= convert
$(BUILD_DIR)/reports/layout_routed.png: $(FINAL).def flow/picture.tcl
	@mkdir -p $(@D)
	DEF=$< PICTURE=$(@D)/layout_routed_full.png PICTURE_WIRES=1 PICTURE_RESOLUTION=2 $(PICTURE_RUN) flow/picture.tcl \
	    > $(LOGS)/layout_routed_picture.log 2>&1 || (tail -20 $(LOGS)/layout_routed_picture.log; exit 1)
	$(IMAGE_CONVERT) $(@D)/layout_routed_full.png -colors 64 PNG8:$@

floorplan: $(BUILD_DIR)/2_floorplan.def
scan-swap: $(BUILD_DIR)/3_scan.def
grid: $(BUILD_DIR)/4_grid.def
global-place: $(BUILD_DIR)/5_global.def
scan-stitch: $(BUILD_DIR)/6_stitch.def
place: $(BUILD_DIR)/7_placed.def report picture
report: $(BUILD_DIR)/reports/placed_timing.txt
picture: $(BUILD_DIR)/reports/placed.png
layout-picture: $(BUILD_DIR)/reports/layout.png
layout-picture-routed: $(BUILD_DIR)/reports/layout_routed.png

# rows and cell area by region and unit, the figures for a new floorplan; the strip's length is the one
# that the 15% smaller outline leaves
REGION_DEF ?= $(FINAL).def
REGION_STRIP_LENGTH ?= 2019.84
region-use: $(REGION_DEF) scripts/region_use.py
	@mkdir -p $(BUILD_DIR)/reports
	python3 scripts/region_use.py $(REGION_DEF) --lef $(LEF_FILES) --strip-length $(REGION_STRIP_LENGTH) \
	    > $(BUILD_DIR)/reports/region_use.tmp && mv $(BUILD_DIR)/reports/region_use.tmp $(BUILD_DIR)/reports/region_use.txt
	@cat $(BUILD_DIR)/reports/region_use.txt

# checks on the flow; each fails the build
CHECK_SDC ?= $(FLOW_SDC)
check = CHECK_STAGE=$(2) CHECK_SDC=$(CHECK_SDC) $(PNR_RUN) scripts/$(1).tcl > $(LOGS)/$(1).log 2>&1 || (grep -v "^read" $(LOGS)/$(1).log | tail -20; exit 1)

check-flow: $(BUILD_DIR)/5_global.def
	$(call check,check_constraints,5_global)
	$(call check,check_macros,5_global)
	$(call check,check_supply,5_global)
	@grep -h "^constraints:\|^macros:\|^supply:" $(LOGS)/check_constraints.log $(LOGS)/check_macros.log $(LOGS)/check_supply.log

check-floorplan: $(BUILD_DIR)/7_placed.def
	$(call check,check_floorplan,7_placed)
	CHECK_LEGAL=1 $(call check,check_supply,7_placed)
	@grep -h "^floorplan: core\|^floorplan: escape\|^floorplan: [0-9]* faults" $(LOGS)/check_floorplan.log

# equivalence of the placed, stitched netlist with the text; the recipe is with the tool commands
EQ_STAGE ?= 7_placed
EQ_DIR = $(realpath $(dir $(BUILD_DIR)))/$(notdir $(BUILD_DIR))/equivalence
equivalence: $(BUILD_DIR)/$(EQ_STAGE).def $(NETLIST)

# constraints and taps of the placed design, in every mode and corner
signoff-early: $(BUILD_DIR)/7_placed.def
	signoff run -j $(THREADS) signoff/$(DESIGN).toml --early $(BUILD_DIR)/7_placed.def --out $(BUILD_DIR)/signoff-early

ci-flow: check-flow check-floorplan equivalence

clean-flow:
	rm -rf $(BUILD_DIR)

# views for the chip, and the released layouts rebuilt from history
include flow/fill.mk
include flow/handoff.mk
include flow/releases.mk
include tests/spares.mk
include flow/fill_timing.mk
