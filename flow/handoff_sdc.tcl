set_thread_count $::env(FLOW_THREADS)

foreach lib [concat $::env(HANDOFF_LIB_FILES) $::env(MACRO_LIB_FILES)] {
    read_liberty $lib
}
read_db $::env(BUILD_DIR)/final.odb

set ::clock_tree_built 1
read_sdc $::env(HANDOFF_MODE_SDC)
write_sdc -digits 3 $::env(HANDOFF_DIR)/$::env(LEVEL)_$::env(MODE).sdc
