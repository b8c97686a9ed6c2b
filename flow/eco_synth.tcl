source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/eco_cells.tcl

# The frozen synthesis netlist with the same cell replacement, as the ECO level's synthesized netlist
read_verilog $::env(NETLIST)
link_design $::env(DESIGN)
set input_slack [dict create]
lassign [replace_withdrawn [read_withdrawn]] kept counts
puts "eco: $counts"
write_verilog $::env(BUILD_DIR)/synth/$::env(DESIGN).v
