# A RELEASED LAYOUT AT THE SPEED GRADE'S PERIOD
# Reads a routed level (GAP_DIR) with its sign-off SPEF under this level's constraints and counts the
# setup endpoints at SS that miss, and that lie within GAP_MARGIN_PS of missing.
set corners {slow fast}
source $::env(FLOW_DIR)/common.tcl

read_db $::env(GAP_DIR)/final.odb
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_case_analysis 0 [get_ports scan_en]
foreach corner $corners {
    read_spef -corner $corner $::env(GAP_DIR)/final.spef
}

set report [open $::env(BUILD_DIR)/period_gap.txt w]
puts $report [format "layout %s under %s" $::env(GAP_DIR) $::env(SDC_FILE)]
puts $report [format "worst setup slack at SS %.1f ps" [worst_slack -max]]
foreach margin [list 0 $::env(GAP_MARGIN_PS)] {
    set count [llength [find_timing_paths -path_delay max -group_path_count 100000 -slack_max $margin -corner slow]]
    puts $report [format "endpoints below %s ps: %d" $margin $count]
}
close $report
report_checks -path_delay max -group_path_count 5 -format end >> $::env(BUILD_DIR)/period_gap.txt
