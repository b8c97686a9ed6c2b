source $::env(FLOW_DIR)/eco_common.tcl

read_stage replace
read_eco_constraints
foreach corner $corners {
    read_spef -corner $corner $::env(BUILD_DIR)/replace.spef
}
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

set before [snapshot]
global_route -start_incremental

# REPAIR UNDER THE UPDATED KIT
repair_design
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN)
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN)

# LEGAL PLACEMENT
set changed [changed_instances $before]
set locked [lock_unchanged $changed]
detailed_placement
unlock $locked
check_placement -verbose

# ROUTING OF THE CHANGED NETS
set cleared [clear_wires $changed]
puts "eco: [llength $changed] instances changed, [llength $cleared] nets to route again"
route_cleared repair

# The database is written before extraction, which drops the router's patches.
write_stage repair 1
extract_and_read repair
report_eco_stage repair
