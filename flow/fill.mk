# metal and active fill of the final GDS, with its own checkpoint (the fill alone) beside the filled
# layout that sign-off and the hand-off read

.PHONY: fill density-figures fill-summary fill-picture activ-estimate

FILL_DIR := $(BUILD_DIR)/fill
FILLED := $(FINAL)_filled.gds

# the wires that fill keeps further from: clock nets and the nets of the paths with the least slack
FILL_NETS := $(FILL_DIR)/nets.txt
$(FILL_NETS): $(call sum,$(FINAL).def $(FLOW_SDC) flow/fill_nets.tcl flow/clocks.tcl flow/settings/repair.tcl $(COMMON)) $(SUMS)/FLOW.vars.sum
	@mkdir -p $(FILL_DIR) $(LOGS)
	FILL_NETS=$@ $(PNR_RUN) flow/fill_nets.tcl > $(LOGS)/14_fill_nets.log 2>&1 || (tail -20 $(LOGS)/14_fill_nets.log; exit 1)
	@grep "^fill nets:" $(LOGS)/14_fill_nets.log

$(FILLED): $(call sum,$(FINAL).gds $(FILL_NETS) flow/fill.py flow/settings/fill.tcl)
	@mkdir -p $(FILL_DIR) $(LOGS)
	$(KLAYOUT) -b -r flow/fill.py -rd settings_file=flow/settings/fill.tcl -rd gds_file=$(FINAL).gds -rd top_name=$(DESIGN) \
	    -rd nets_file=$(FILL_NETS) -rd out_file=$(FILL_DIR)/fill.gds -rd filled_file=$@ > $(LOGS)/14_fill.log 2>&1 \
	    || (tail -20 $(LOGS)/14_fill.log; exit 1)
	@grep "^fill:" $(LOGS)/14_fill.log

fill: $(FILLED)

# each layer's density over the die and in the kit's 800 um windows, of a GDS (the filled layout unless
# told); it reads the file without a prerequisite
DENSITY_GDS ?= $(FILLED)
DENSITY_NAME ?= filled
density-figures:
	@test -f $(DENSITY_GDS) || (echo "density-figures: no layout $(DENSITY_GDS)"; exit 1)
	@mkdir -p $(BUILD_DIR)/reports
	$(KLAYOUT) -b -r scripts/density_figures.py -rd gds_file=$(abspath $(DENSITY_GDS)) \
	    -rd out_file=$(BUILD_DIR)/reports/density_$(DENSITY_NAME).json > $(BUILD_DIR)/reports/density_$(DENSITY_NAME).txt \
	    || (cat $(BUILD_DIR)/reports/density_$(DENSITY_NAME).txt; exit 1)
	@cat $(BUILD_DIR)/reports/density_$(DENSITY_NAME).txt

# Activ of a stage before detailed routing, once the decoupling cells, filler and Activ fill of the
# later stages are in; routing adds no Activ. It reads the stage without a prerequisite.
ACTIV_STAGE ?= $(BUILD_DIR)/10_groute.odb
ACTIV_LEAST ?= 35.5
ACTIV_DIR := $(BUILD_DIR)/activ
activ-estimate:
	@test -f $(ACTIV_STAGE) || (echo "activ-estimate: no stage database $(ACTIV_STAGE)"; exit 1)
	@rm -rf $(ACTIV_DIR)
	@mkdir -p $(ACTIV_DIR)
	ACTIV_STAGE=$(ACTIV_STAGE) ACTIV_DEF=$(ACTIV_DIR)/placed.def $(PNR_RUN) flow/activ_estimate.tcl > $(ACTIV_DIR)/place.log 2>&1 \
	    || (tail -20 $(ACTIV_DIR)/place.log; exit 1)
	@grep "^decaps" $(ACTIV_DIR)/place.log
	$(KLAYOUT) -b -r flow/gds.py -rd tech_file=$(PLATFORM_DIR)/sg13g2.lyt -rd def_file=$(ACTIV_DIR)/placed.def \
	    -rd lefs="$(LEF_FILES)" -rd cells="$(GDS_FILES)" -rd out_file=$(ACTIV_DIR)/placed.gds > $(ACTIV_DIR)/gds.log 2>&1 \
	    || (tail -20 $(ACTIV_DIR)/gds.log; exit 1)
	$(KLAYOUT) -b -r flow/fill.py -rd settings_file=flow/settings/fill.tcl -rd fill_layers=Activ -rd gds_file=$(ACTIV_DIR)/placed.gds \
	    -rd top_name=$(DESIGN) -rd out_file=$(ACTIV_DIR)/fill.gds -rd filled_file=$(ACTIV_DIR)/filled.gds > $(ACTIV_DIR)/fill.log 2>&1 \
	    || (tail -20 $(ACTIV_DIR)/fill.log; exit 1)
	@grep "^fill: Activ" $(ACTIV_DIR)/fill.log
	$(KLAYOUT) -b -r scripts/density_figures.py -rd gds_file=$(abspath $(ACTIV_DIR))/filled.gds -rd layers=Activ \
	    -rd out_file=$(ACTIV_DIR)/density.json > $(ACTIV_DIR)/density.txt 2>&1 || (cat $(ACTIV_DIR)/density.txt; exit 1)
	python3 scripts/activ_limit.py $(ACTIV_DIR)/density.json --least $(ACTIV_LEAST)

# The fill's summary for the chip: density before and after, keep-outs, the abstract's closed layers,
# and each grade's port groups timed in func without and with the fill's load, from the sign-off runs
# and their fill-timing folders. It reads them without a prerequisite.
FILL_SUMMARY := $(BUILD_DIR)/reports/fill_summary.txt
FILL_PORTS = $(BUILD_DIR)/fill_ports
FILL_LEF ?= $(HANDOFF_DIR)/$(DESIGN).lef
fill_grade_run = $(if $(filter 125,$(1)),build/signoff/grade125,build/signoff/full)
fill_grade_sdc = constraints/$(DESIGN)_func$(if $(filter 125,$(1)),_125).sdc
fill_port_folder = $(if $(filter base,$(2)),$(call fill_grade_run,$(1)),$(BUILD_DIR)/fill_timing/$(notdir $(call fill_grade_run,$(1))))

fill-summary:
	@rm -rf $(FILL_PORTS)
	@mkdir -p $(FILL_PORTS) $(BUILD_DIR)/reports
	$(foreach grade,115 125,$(foreach corner,slow fast,$(foreach kind,base fill,\
	    HANDOFF_SIGNOFF=$(call fill_port_folder,$(grade),$(kind)) PORT_DEF=$(FINAL).def PORT_CORNER=$(corner) PORT_SDC=$(call fill_grade_sdc,$(grade)) \
	    PORT_REPORT=$(FILL_PORTS)/$(grade)_$(corner)_$(kind).txt $(HANDOFF_TIMER) scripts/port_slack.tcl > $(FILL_PORTS)/$(grade)_$(corner)_$(kind).log 2>&1 \
	    || (tail -20 $(FILL_PORTS)/$(grade)_$(corner)_$(kind).log; exit 1) &&))) true
	python3 scripts/fill_summary.py --settings flow/settings/fill.tcl --unfilled $(BUILD_DIR)/reports/density_unfilled.json \
	    --filled $(BUILD_DIR)/reports/density_filled.json --lef $(FILL_LEF) \
	    $(foreach grade,115 125,--grade "$(grade) MHz" $(BUILD_DIR)/fill_timing/$(notdir $(call fill_grade_run,$(grade)))/fill_timing.txt \
	        $(foreach corner,slow fast,$(foreach kind,base fill,$(FILL_PORTS)/$(grade)_$(corner)_$(kind).txt))) \
	    --out $(FILL_SUMMARY)

# a window of the filled layout: Metal2 and Metal3 wires with their fill
FILL_PICTURE_BOX ?= 1000,680,1120,760
fill-picture: $(FILLED)
	@mkdir -p $(BUILD_DIR)/reports
	QT_QPA_PLATFORM=offscreen $(KLAYOUT) -zz -r flow/fill_picture.py -rd gds_file=$(FILLED) -rd picture=$(BUILD_DIR)/reports/fill.png \
	    -rd box=$(FILL_PICTURE_BOX) > $(LOGS)/fill_picture.log 2>&1 || (tail -20 $(LOGS)/fill_picture.log; exit 1)
	@tail -1 $(LOGS)/fill_picture.log
