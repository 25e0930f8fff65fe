source [file dirname [info script]]/common.tcl

# One corner a session, since a session with several corners gives the fast view the slow clock to
# output. The constraints are a copy without the driving cells, which name the slow library and
# would count a port driver into every arc.
set corner $::env(HANDOFF_CORNER)
set out $::env(HANDOFF_DIR)
read_corner_libraries $corner
read_db $build/12_eco.odb
set ::clock_tree_built 1
read_sdc $out/timing_sdc/ppmd_func.sdc
source $platform/setRC.tcl
set_propagated_clock [all_clocks]
read_spef $build/12_eco.spef

write_timing_model -library_name ppmd_$corner -cell_name ppmd $out/ppmd_$corner.lib
