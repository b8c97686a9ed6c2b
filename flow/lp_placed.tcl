source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/eco_cells.tcl
source $::env(FLOW_DIR)/netlist.tcl
source $::env(FLOW_DIR)/lp_common.tcl

# The macro clock gates on the kit-update ECO's stitched placement, which continuous integration holds to
# this level's constraints before any routing. Without a tree, each gate goes between the core clock and
# its macro's pin, beside the pin.
read_def $::env(LP_PLACED_START)
set changes [gate_macro_clocks $::env(LP_GATE_CELL) [test_enable_nets]]
puts "eco: [llength $changes] macro clock gates"
global_connect
detailed_placement
check_placement -verbose
write_def $::env(BUILD_DIR)/stitch.def
