source $::env(FLOW_DIR)/eco_common.tcl
source $::env(FLOW_DIR)/eco_cells.tcl
source $::env(FLOW_DIR)/netlist.tcl
source $::env(FLOW_DIR)/lp_common.tcl

# MACRO CLOCK GATES ON THE ROUTED KIT-UPDATE ECO
# The start is the handed-over layout of the kit-update ECO. Each macro's own leaf buffer of the clock
# tree gives way to a clock gate sized for the macro's clock pin, in its place and on its nets, so that
# the macro keeps its insertion delay and slew.
read_db $::env(LP_START)
read_eco_constraints
set block [ord::get_db_block]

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

set changes [gate_macro_clocks $::env(LP_GATE_CELL) [test_enable_nets]]
global_connect

# TEST ENABLES
# The gates' test enables hang on the nets that feed the present gates' test enables, which are now longer
# and more loaded. The constraints hold test_mode at 0 by case analysis, under which the timer gives those
# nets no slew at all, while sign-off judges their slew against the cells' 320 ps limit. So their slew is
# repaired here with the case analysis lifted, and then held again.
unset_case_analysis [get_ports test_mode]
repair_design -slew_margin $::env(LP_SLEW_MARGIN)
set_case_analysis 0 [get_ports test_mode]
write_gate_list $::env(BUILD_DIR)/gates.txt $changes
puts "eco: [llength $changes] macro clock gates, [llength [lmap change $changes { if {[lindex $change 2] eq ""} continue; set change }]] of them in place of a leaf buffer"

# LEGAL PLACEMENT
# Only the gates move, to the nearest free sites if a gate is wider than the buffer it replaces.
set changed [changed_instances $before]
set locked [lock_unchanged $changed]
detailed_placement
unlock $locked
check_placement -verbose

# ROUTING OF THE TOUCHED NETS
# The nets of the gates: each leaf's input and output, the access enable and the test enable.
set cleared [clear_wires $changed]
puts "eco: [llength $changed] instances changed, [llength $cleared] nets to route again"
route_cleared replace

# The database is written before extraction, which drops the router's patches.
write_stage replace 1
extract_and_read replace
report_eco_stage replace

# THE ENABLES AGAINST THE GATES
# Each gate checks its enable at its clock input, ahead of the macro's own check of ce_in.
set report [open $::env(BUILD_DIR)/replace.enables.txt w]
puts $report "# gate\tenable setup slack at the gate (ps)\tce_in setup slack at the macro (ps)\tenable hold slack at the gate (ps)"
foreach change $changes {
    lassign $change gate macro
    set gate_pin [get_pins "[string map {\\ \\\\} $gate]/ENA"]
    set macro_pin [get_pins "[string map {\\ \\\\} $macro]/ce_in"]
    set setup [get_property [lindex [find_timing_paths -to $gate_pin -path_delay max] 0] slack]
    set macro_setup [get_property [lindex [find_timing_paths -to $macro_pin -path_delay max] 0] slack]
    set hold [get_property [lindex [find_timing_paths -to $gate_pin -path_delay min] 0] slack]
    puts $report [format "%s\t%.1f\t%.1f\t%.1f" $gate $setup $macro_setup $hold]
}
close $report
