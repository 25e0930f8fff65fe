set place_density 0.45
set ao_strip_density 30
set crossing_density 40
set crossing_reach 100
set place_seed 1
set setup_margin 0.0

# trees by location for nets of many loads
set tree_least_loads 200
set tree_tiles 12

# Spare clusters for metal-only changes. The datapath's clusters stand on a grid of this pitch turned
# by 45 degrees, which leaves every point within one pitch of a grid point, and alternate between two
# mixes; the strip's stand along its middle. Every flip-flop is then within spare_planned_reach of a
# cluster of its domain at placement, which leaves room for legalization within the 150 um asked for.
# At 200 um the strip's flip-flops were up to 148 um from a free spare of some kind once a change like
# release 1.6's had taken its cells from two neighbouring clusters, so the strip's pitch is closer.
set spare_reach 150
set spare_planned_reach 135
set spare_pitch 135
set spare_strip_pitch 160
set spare_width 24
set spare_row_width 80
set spare_pattern spare_*
set spare_pd_mixes {
    {sg13g2_nand2_1 sg13g2_nor2_1 sg13g2_inv_1 sg13g2_mux2_1 sg13g2_a21oi_1 sg13g2_sdfrbpq_1}
    {sg13g2_and2_1 sg13g2_or2_1 sg13g2_buf_1 sg13g2_xor2_1 sg13g2_xnor2_1 sg13g2_o21ai_1 sg13g2_sdfrbpq_1}
}
# The strip's clusters also carry the clamps' cells and two flip-flops for each of its two clocks.
# Each gate kind stands twice, so that a change that takes one of a kind from a cluster still leaves
# one there for the next.
set spare_ao_mix {
    sg13g2_nand2_1 sg13g2_nor2_1 sg13g2_and2_1 sg13g2_or2_1 sg13g2_inv_1 sg13g2_buf_1 sg13g2_mux2_1
    sg13g2_xor2_1 sg13g2_xnor2_1 sg13g2_a21oi_1 sg13g2_o21ai_1 sg13g2_and2_1 sg13g2_or2_1
    sg13g2_nand2_1 sg13g2_nor2_1 sg13g2_and2_1 sg13g2_or2_1 sg13g2_inv_1 sg13g2_buf_1 sg13g2_mux2_1
    sg13g2_xor2_1 sg13g2_xnor2_1 sg13g2_a21oi_1 sg13g2_o21ai_1 sg13g2_and2_1 sg13g2_or2_1
    sg13g2_sdfrbpq_1 sg13g2_sdfrbpq_1 sg13g2_sdfrbpq_1 sg13g2_sdfrbpq_1
}
set spare_tie sg13g2_tielo
set spare_tie_fanout 8

# revision cells, and the gap between bits in sites
set revision_pattern {u_regs.g_revision*.u_cell.u_buffer}
set revision_gap_sites 4
set revision_via Via1_YX
