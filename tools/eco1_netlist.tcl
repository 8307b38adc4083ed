# The router's own netlist change: registers, macros and ports take the signals of the target
# netlist, cells that still serve stay, and new cells get a place near their loads.
set eco_changed_nets [update_netlist $::env(ECO_TARGET)]
report "netlist: update_netlist gave $eco_changed_nets nets with other pins"
