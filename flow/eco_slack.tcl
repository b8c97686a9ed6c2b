set corners {slow fast}
source $::env(FLOW_DIR)/common.tcl

# The frozen layout is timed once more with the kit as it was signed off, so that the replacement can
# put each withdrawn cell's most critical input on the fastest pin of the cells that replace it.
read_db $::env(ECO_START)
set ::clock_tree_built 1
read_constraints
foreach corner $corners {
    read_spef -corner $corner $::env(ECO_START_SPEF)
}

set file [open $::env(KIT_WITHDRAWN)]
set withdrawn [dict create]
foreach name [split [string trim [read $file]] "\n"] { dict set withdrawn $name 1 }
close $file

set report [open $::env(BUILD_DIR)/input_slack.tsv w]
foreach inst [[ord::get_db_block] getInsts] {
    set cell [[$inst getMaster] getName]
    if {![dict exists $withdrawn $cell] || ![regexp {^(FA|HA|MAJ)} $cell]} continue
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
        set pin [get_pins -quiet "[$inst getName]/[[$iterm getMTerm] getName]"]
        set slack [get_property $pin slack_max]
        puts $report [join [list [$inst getName] [[$iterm getMTerm] getName] [format %.1f $slack]] "\t"]
    }
}
close $report
report_worst_slack -max -digits 1
