source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/eco_cells.tcl

# The ECO's cell replacement on the stitched placement of the frozen flow, which continuous integration
# holds to the level's constraints before any routing
read_db $::env(ECO_PLACED_START)
set input_slack [dict create]
lassign [replace_withdrawn [read_withdrawn]] kept counts
puts "eco: $counts"
global_connect
detailed_placement
check_placement -verbose
write_def $::env(BUILD_DIR)/stitch.def
