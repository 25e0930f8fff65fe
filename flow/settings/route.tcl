# global routing capacity held back by layer; Metal2 carries the pin access and is kept lightest
set route_adjustments {Metal2 0.4 Metal3 0.35 Metal4 0.1 Metal5 0.1}
set route_congestion_iterations 100

# antennas, fill and the antenna diode
set antenna_margin 10
set antenna_diode sg13g2_antennanp
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
