# ECO 2 ROUTE
# The touched nets are routed without timing, and antennas are cured with metal bridges alone, so
# that the route adds no cell.
export PNR_ECO_ROUTE_ARGS := -no_timing -bridge_antennas
