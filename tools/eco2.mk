# ECO 2 ROUTE
# The touched nets are routed without timing, and antennas are cured with metal bridges alone, so
# that the route adds no cell.
export PNR_ECO_ROUTE_ARGS := -no_timing -bridge_antennas

# The final check only warns of metal inside the spacing of a clock net's non-default rule; the ECO
# stage fails on it.
PNR_NDR_WARNING := DRT-9801
