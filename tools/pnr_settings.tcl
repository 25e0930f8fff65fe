set_effort high

# the router's antenna cure by metal bridges alone, adding no cell
set ::bridge_route_options {-bridge_antennas}
