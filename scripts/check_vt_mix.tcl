set failures 0
set vt_names {L LVT R RVT SL SLVT}
set physical {TAPCELL* FILLER* DECAP*}

proc result {ok item detail} {
    if {$ok} {
        puts "PASS $item: $detail"
    } else {
        puts "FAIL $item: $detail"
        incr ::failures
    }
}

proc count_master {counts master} {
    upvar $counts count
    if {[regexp {^(\w+)_ASAP7_75t_(SL|L|R)$} $master -> base vt]} {
        foreach pattern $::physical {
            if {[string match $pattern $base]} {
                dict incr count physical
                return
            }
        }
        dict incr count $vt
    } elseif {[string match fakeram* $master]} {
        dict incr count macro
    } else {
        dict incr count unknown
        dict lappend count unknown_masters $master
    }
}

# DEF COMPONENTS
proc read_def_cells {path} {
    set counts [dict create]
    set declared -1
    set inside 0
    set channel [open $path]
    while {[gets $channel line] >= 0} {
        if {!$inside} {
            if {[regexp {^\s*COMPONENTS\s+(\d+)\s*;} $line -> declared]} { set inside 1 }
            continue
        }
        if {[regexp {^\s*END\s+COMPONENTS} $line]} break
        if {[regexp {^\s*-\s+(\S+)\s+(\S+)} $line -> name master]} {
            count_master counts $master
        }
    }
    close $channel
    dict set counts declared $declared
    return $counts
}

# VERILOG INSTANCES
proc read_verilog_cells {path} {
    set counts [dict create]
    set channel [open $path]
    set text [read $channel]
    close $channel
    regsub -all {/\*.*?\*/} $text " " text
    regsub -all {//[^\n]*} $text " " text
    foreach statement [split $text ";"] {
        set statement [string trim $statement]
        regsub {^endmodule\s*} $statement "" statement
        if {$statement eq ""} continue
        set first [lindex [regexp -inline {^\S+} $statement] 0]
        if {$first in {module input output inout wire reg assign supply0 supply1 tri parameter localparam}} continue
        if {![regexp {^([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(} $statement -> master name]} {
            dict incr counts unparsed
            dict lappend counts unparsed_text [string range $statement 0 60]
            continue
        }
        count_master counts $master
    }
    dict set counts declared -1
    return $counts
}

if {![info exists ::env(SLVT_MAX_PCT)]} {
    puts "FAIL Vt mix: no limit given (SLVT_MAX_PCT)"
    exit 1
}
set limit $::env(SLVT_MAX_PCT)
if {[llength $argv] == 0} {
    puts "FAIL Vt mix: no DEF or netlist given"
    exit 1
}

foreach path $argv {
    set item "Vt mix [file tail $path]"
    if {![file readable $path]} {
        result 0 $item "$path cannot be read"
        continue
    }
    if {[string match *.def $path]} {
        set counts [read_def_cells $path]
    } else {
        set counts [read_verilog_cells $path]
    }
    foreach key {L R SL physical macro unknown unparsed} {
        if {![dict exists $counts $key]} { dict set counts $key 0 }
    }

    set declared [dict get $counts declared]
    set listed [expr {[dict get $counts L] + [dict get $counts R] + [dict get $counts SL] + [dict get $counts physical] \
        + [dict get $counts macro] + [dict get $counts unknown]}]
    if {$declared >= 0 && $declared != $listed} {
        result 0 $item "read $listed of the $declared components that the DEF declares"
        continue
    }
    if {[dict get $counts unparsed] > 0} {
        result 0 $item "[dict get $counts unparsed] statements not understood, first: [lindex [dict get $counts unparsed_text] 0]"
        continue
    }
    if {[dict get $counts unknown] > 0} {
        result 0 $item "[dict get $counts unknown] instances of unknown masters: [lrange [lsort -unique [dict get $counts unknown_masters]] 0 4]"
        continue
    }

    set total [expr {[dict get $counts L] + [dict get $counts R] + [dict get $counts SL]}]
    if {$total == 0} {
        result 0 $item "no standard cell found"
        continue
    }
    set shares {}
    foreach {tag vt} $vt_names {
        lappend shares [format "%s %d (%.2f%%)" $vt [dict get $counts $tag] [expr {100.0 * [dict get $counts $tag] / $total}]]
    }
    set slvt [expr {100.0 * [dict get $counts SL] / $total}]
    puts "NOTE $item: $total standard cells, [join $shares {, }]; [dict get $counts physical] tap, filler and decap cells and [dict get $counts macro] macros not counted"
    result [expr {$slvt <= $limit}] $item [format "SLVT %.2f%% of standard cells, limit %s%%" $slvt $limit]
}

exit [expr {$failures > 0}]
