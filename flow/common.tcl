set_thread_count $::env(FLOW_THREADS)

foreach lef [concat $::env(TECH_LEF) $::env(SC_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
}
if {[info exists corners]} {
    define_corners {*}$corners
    foreach lib [concat $::env(LIB_FILES) $::env(MACRO_LIB_FILES)] {
        read_liberty -corner slow $lib
    }
    foreach lib [concat $::env(FAST_LIB_FILES) $::env(MACRO_LIB_FILES)] {
        read_liberty -corner fast $lib
    }
} else {
    foreach lib [concat $::env(LIB_FILES) $::env(MACRO_LIB_FILES)] {
        read_liberty $lib
    }
}

proc read_stage {name} {
    read_db $::env(BUILD_DIR)/$name.odb
}

proc read_constraints {} {
    set ::sdc_scan_free 1
    read_sdc $::env(SDC_FILE)
    # A level that sets FLOW_TEST_MODE_FREE also times the reset ports' paths through the synchronizers'
    # test-mode bypass, which the shift mode bounds at one core period and the functional hold leaves untimed.
    # test_mode itself is static in both modes, where case analysis holds it, so its own paths are false.
    if {[info exists ::env(FLOW_TEST_MODE_FREE)] && $::env(FLOW_TEST_MODE_FREE)} {
        unset_case_analysis [get_ports test_mode]
        set_false_path -from [get_ports test_mode]
    }
    source $::env(SET_RC_FILE)
    set_dont_use $::env(DONT_USE_CELLS)
}

proc write_stage {name {netlist 0}} {
    if {$netlist} {
        write_verilog $::env(BUILD_DIR)/$name.v
    }
    write_def $::env(BUILD_DIR)/$name.def
    write_db $::env(BUILD_DIR)/$name.odb
}

proc run_hook {name} {
    set variable HOOK_[string toupper $name]
    if {[info exists ::env($variable)] && $::env($variable) ne ""} {
        source $::env($variable)
    }
}

proc report_stage {name} {
    set report $::env(BUILD_DIR)/$name.timing.txt
    report_tns > $report
    report_wns >> $report
    report_worst_slack -max >> $report
    report_worst_slack -min >> $report
    report_checks -path_delay max -group_path_count 20 -format end >> $report
    report_checks -path_delay max -fields {slew cap fanout} -digits 1 >> $report
    report_design_area >> $report
    set flavours [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getType] in {CORE_SPACER CORE_WELLTAP}} continue
        if {[regexp {_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> flavour]} {
            dict incr flavours $flavour
        }
    }
    set total [tcl::mathop::+ {*}[dict values $flavours]]
    set mix [join [lmap {flavour count} $flavours { format "%s %.1f%%" $flavour [expr {100.0 * $count / $total}] }] ", "]
    puts "$name: $total cells, $mix"
    set file [open $report a]
    puts $file "cells $total, $mix"
    close $file
    puts [format "%s: worst setup slack %.1f ps, total negative %.1f ps" $name [worst_slack -max] [total_negative_slack -max]]
}

proc unit_of {name} {
    set path [lrange [split [string map {\\ ""} $name] .] 0 end-1]
    set path [lmap segment $path { regsub {\[\d+\]$} $segment "" }]
    expr {[llength $path] ? [join $path .] : "port"}
}

proc report_paths_by_unit {file count} {
    set pairs [dict create]
    foreach path [find_timing_paths -path_delay max -group_path_count $count -endpoint_path_count 1 -sort_by_slack] {
        set from [get_full_name [get_property $path startpoint]]
        set to [get_full_name [get_property $path endpoint]]
        set key "[unit_of $from] -> [unit_of $to]"
        if {![dict exists $pairs $key]} {
            dict set pairs $key [list [get_property $path slack] 0 $from $to]
        }
        dict set pairs $key [lreplace [dict get $pairs $key] 1 1 [expr {[lindex [dict get $pairs $key] 1] + 1}]]
    }
    set report [open $file w]
    dict for {key value} $pairs {
        lassign $value slack ends from to
        puts $report [format "%-70s %8.1f ps %4d ends  %s -> %s" $key $slack $ends $from $to]
    }
    close $report
}

proc microns {value} {
    expr {double($value) / [[ord::get_db] getDbuPerMicron]}
}

proc dbu {value} {
    expr {round($value * [[ord::get_db] getDbuPerMicron])}
}
