# metal and active fill of the final layout, drawn into the design's top cell on each layer's filler
# datatype; every distance in um

set fill_layers {Activ Metal1 Metal2 Metal3 Metal4 Metal5}
set device_layers {Activ}

# the memories' own layouts meet the density rules up to Metal4 and carry their own shapes there, so
# device fill and fill up to Metal4 stay off them; Metal5 fill may stand over them
set memory_cells {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist RM_IHPSG13_1P_256x16_c2_bm_bist}
set memory_keepout_layers {Activ Metal1 Metal2 Metal3 Metal4}
set memory_margin 1.0

# Device fill stands clear of every cell's bounding box by the kit's space from active fill to
# contacts and GatPoly (1.1 um), so that no cell's own shapes need to be read for it. That box holds
# the NWell overhang, and neither the kit's cells nor the SRAMs draw PWell:block, TRANS or nBuLay, whose
# spaces would be larger.
set cell_margin 1.1

# pins keep the chip's access free, and nothing is drawn at the die's edge
set pin_layers {8/2 10/2 30/2 50/2 67/2 126/2 134/2}
set pin_keepout 5.0
set edge_margin 1.0

# Active fill takes the memories' halos, the channels and the core's margin in cells of 4.8 um, at the
# kit's least fill space, which holds 85% of that ground. The cell stays under the largest fill width
# of 5 um, which the kit checks by shrinking the fill by half of it.
set Activ_layers {1/0}
set Activ_fill 1/22
set Activ_space 0.6
set Activ_shape {4.8 4.8 0.42}

# Metal fill takes the free ground in cells of at most 4.6 um, 0.6 um apart, and on Metal2 and Metal3
# in cells of 4.8 um at the kit's least fill space. Every layer keeps the kit's least fill width and
# space, the same for active fill and metal fill. The metal's space to the block's own metal sets the
# load that it adds to the wires. Metal2 and Metal3 keep 0.6 um, because at the smaller die 0.9 and
# 0.8 um left them under 35% over the die.
set fill_least_width 1.0
set fill_least_space 0.42

# Clock nets and the nets of the paths with the least slack keep fill further off on their own layer,
# and off their footprint widened by the cover on the layers above and below. Critical nets keep the
# clocks' space and a cover of 1 um, wider than the 0.5 to 0.54 um between neighbouring metals, so
# that no fill above or below adds overlap or fringe to them. With a space of 1.6 um and no cover,
# the 125 MHz grade's path from the datapath reset through the estimator's slot register to
# s2_posterior took 56 fF of fill and lost 0.13 ns; with these it took 7 fF. A cover of 0.5 um alone
# gave 75 fF: the fill's tiling follows the free ground, and more of it stood beside the reset tree
# (12 fF on its root net against 6).
set fill_clock_space 2.0
set fill_clock_cover 0.5
set fill_critical_space 2.0
set fill_critical_cover 1.0
set Metal1_layers {8/0 8/2}
set Metal1_fill 8/22
set Metal1_space 1.0
set Metal1_shape {4.6 4.6 0.6}
set Metal2_layers {10/0 10/2}
set Metal2_fill 10/22
set Metal2_space 0.6
set Metal2_shape {4.8 4.8 0.42}
set Metal3_layers {30/0 30/2}
set Metal3_fill 30/22
set Metal3_space 0.6
set Metal3_shape {4.8 4.8 0.42}
set Metal4_layers {50/0 50/2}
set Metal4_fill 50/22
set Metal4_space 1.0
set Metal4_shape {4.6 4.6 0.6}
set Metal5_layers {67/0 67/2}
set Metal5_fill 67/22
set Metal5_space 1.0
set Metal5_shape {4.6 4.6 0.6}
