set corners {slow fast}
source $::env(FLOW_DIR)/common.tcl

read_stage route
set ::clock_tree_built 1
read_constraints

# FILL
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

# PARASITICS
# M8 and M9 carry no resistance in the kit's estimates, which stops the drop analysis.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
extract_parasitics -ext_model_file $::env(RCX_RULES_FILE)
write_spef $::env(BUILD_DIR)/final.spef
# The extraction reaches the timer only in part, and the report then read 30 to 65 ps more setup slack
# than the SPEF gives. The SPEF is read back for each corner instead.
foreach corner $corners {
    read_spef -corner $corner $::env(BUILD_DIR)/final.spef
}

report_stage final
write_stage final 1
