# The router's own netlist update: registers, macros and ports get the signals of the target,
# cells that still serve are kept, and new cells are put beside their neighbours.
set changed_nets [update_netlist $::eco_target]
puts "nets with other pins: $changed_nets"
