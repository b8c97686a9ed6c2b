set_thread_count $::env(FLOW_THREADS)

set level $::env(LEVEL)
set corner $::env(CORNER)

foreach lib [concat $::env(HANDOFF_LIB_FILES) $::env(MACRO_LIB_FILES)] {
    read_liberty $lib
}
read_db $::env(BUILD_DIR)/final.odb

set ::clock_tree_built 1
read_sdc $::env(HANDOFF_VIEW_SDC)
read_spef $::env(HANDOFF_DIR)/${level}_$corner.spef

report_worst_slack -max
report_worst_slack -min
write_timing_model -library_name ${level}_$corner -cell_name $::env(DESIGN) $::env(HANDOFF_LIBERTY)
