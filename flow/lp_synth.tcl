source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/eco_cells.tcl
source $::env(FLOW_DIR)/netlist.tcl
source $::env(FLOW_DIR)/lp_common.tcl

# The kit-update ECO's synthesized netlist with the patched wrappers' clock gates, as this level's
# synthesized netlist: each gate is the wrapper's own cell, between the core clock and the macro's pin.
read_verilog $::env(LP_START_NETLIST)
link_design $::env(DESIGN)
set changes [gate_macro_clocks $::env(LP_SYNTH_GATE_CELL) [test_enable_nets] 0]
write_gate_list $::env(BUILD_DIR)/synth/gates.txt $changes
puts "eco: [llength $changes] macro clock gates"
write_verilog $::env(BUILD_DIR)/synth/$::env(DESIGN).v
