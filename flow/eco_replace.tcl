source $::env(FLOW_DIR)/eco_common.tcl

read_db $::env(ECO_START)
read_eco_constraints

source $::env(FLOW_DIR)/eco_cells.tcl
set block [ord::get_db_block]
set withdrawn [read_withdrawn]
set input_slack [read_input_slack $::env(BUILD_DIR)/input_slack.tsv]

# FROZEN STATE
set before [snapshot]
set listing [open $::env(BUILD_DIR)/frozen.instances w]
foreach inst [$block getInsts] {
    puts $listing [join [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]] "\t"]
}
close $listing

set fill [remove_fill]
puts "eco: $fill fill and decap cells removed"
global_route -start_incremental

lassign [replace_withdrawn $withdrawn] kept counts
global_connect
puts "eco: $counts"

# LEGAL PLACEMENT
# Only the added and rebuilt cells move. The sum cells that kept an adder's name fit inside its old
# footprint and stay, and a flavour swap keeps its footprint.
set changed [changed_instances $before]
set kept_names [dict create]
foreach inst $kept { dict set kept_names [$inst getName] 1 }
set movable [lmap inst $changed {
    set name [$inst getName]
    if {[dict exists $kept_names $name]} continue
    if {[dict exists $before $name] && [lrange [dict get $before $name] 1 end] eq [lrange [instance_state $inst] 1 end]} continue
    set inst
}]
set locked [lock_unchanged $movable]
detailed_placement
unlock $locked
check_placement -verbose

# ROUTING OF THE CHANGED NETS
# A flavour swap keeps the footprint and pins, so only the rebuilt cells' nets lose their wires.
set rebuilt [lmap inst $changed {
    set name [$inst getName]
    if {[dict exists $before $name] && [lrange [dict get $before $name] 1 end] eq [lrange [instance_state $inst] 1 end]} continue
    set inst
}]
set cleared [clear_wires $rebuilt]
puts "eco: [llength $changed] instances changed, [llength $cleared] nets to route again"
route_cleared replace

# The database is written before extraction, which drops the router's patches.
write_stage replace 1
extract_and_read replace
report_eco_stage replace
