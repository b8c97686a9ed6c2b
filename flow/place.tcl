source $::env(FLOW_DIR)/common.tcl

read_stage stitch
read_constraints
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_CLOCK_LAYER)-$::env(MAX_CLOCK_LAYER)
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) $::env(GLOBAL_ROUTE_ADJUSTMENT)
run_hook place

# PORT BUFFERS AND ELECTRICAL REPAIR
estimate_parasitics -placement
buffer_ports -inputs -outputs
repair_design -max_utilization $::env(MAX_UTILIZATION)

# SETUP REPAIR WITH IDEAL CLOCKS
estimate_parasitics -placement
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -max_utilization $::env(MAX_UTILIZATION)

# LEAKAGE RECOVERY
# Setup repair swaps freely to SLVT, so cells with slack to spare go back to LVT and RVT to keep the SLVT share low.
repair_timing -recover_power 100

# LEGAL PLACEMENT
detailed_placement
optimize_mirroring
improve_placement
check_placement -verbose
check_power_grid -net VDD
check_power_grid -net VSS

estimate_parasitics -placement
report_stage place
report_paths_by_unit $::env(BUILD_DIR)/place.units.txt 400
report_check_types -max_slew -max_capacitance -max_fanout -violators > $::env(BUILD_DIR)/place.electrical.txt
write_stage place 1
