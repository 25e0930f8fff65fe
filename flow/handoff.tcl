source [file dirname [info script]]/common.tcl

# abstract, netlist, parasitics and constraints of the final layout
set out $::env(HANDOFF_DIR)
open_timed_stage 12_eco
read_spef $build/12_eco.spef

write_abstract_lef $out/ppmd.lef
write_verilog -remove_cells {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8} $out/ppmd.v
write_sdc -map_hpins $out/ppmd.sdc
file copy -force $build/12_eco.spef $out/ppmd.spef
