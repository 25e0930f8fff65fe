# tool commands of the flow; the rest of the make files name only these variables

SYNTH_TOOL := gatesyn
PNR_TOOL := laypnr
VIEWER := openroad
EQUIV_TOOL := eqcheck

# synthesis: script and its run
SYNTH_SCRIPT := tools/synth.tcl
SYNTH_RUN = $(SYNTH_TOOL) $(SYNTH_SCRIPT)

# place and route: one script a stage, headless
PNR_RUN = $(PNR_TOOL) -no_init -no_splash -threads $(THREADS) -exit

# pictures need the open viewer, which reads DEF
PICTURE_RUN = QT_QPA_PLATFORM=offscreen $(VIEWER) -no_init -no_splash -exit
