# laypnr's update_netlist changes the database until registers, macros and
# ports get the signals of the patched netlist. Cells that still serve are
# kept, new cells get a place nearby and the wires of changed nets go.
set changed_nets [update_netlist $::env(ECO_NETLIST)]
puts "eco: netlist update changed $changed_nets nets"
