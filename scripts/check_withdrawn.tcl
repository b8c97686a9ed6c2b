if {[llength $argv] != 2} {
    puts "FAIL withdrawn cells: give the withdrawn list and one netlist or DEF"
    exit 1
}
lassign $argv list_path netlist_path
set item "withdrawn cells [file tail $netlist_path]"

foreach path [list $list_path $netlist_path] {
    if {![file readable $path] || [file size $path] == 0} {
        puts "FAIL $item: $path is missing or empty"
        exit 1
    }
}

# WITHDRAWN LIST
set channel [open $list_path]
set withdrawn [lsort -unique [regexp -all -inline {\S+} [read $channel]]]
close $channel
if {[llength $withdrawn] == 0} {
    puts "FAIL $item: $list_path names no cell"
    exit 1
}

# INSTANCES
set counts [dict create]
set instances 0
set channel [open $netlist_path]
if {[string match *.def $netlist_path]} {
    set inside 0
    while {[gets $channel line] >= 0} {
        if {!$inside} {
            set inside [regexp {^\s*COMPONENTS\s+\d+\s*;} $line]
            continue
        }
        if {[regexp {^\s*END\s+COMPONENTS} $line]} break
        if {[regexp {^\s*-\s+\S+\s+(\S+)} $line -> master]} {
            incr instances
            dict incr counts $master
        }
    }
} else {
    set text [read $channel]
    regsub -all {/\*.*?\*/} $text " " text
    regsub -all {//[^\n]*} $text " " text
    foreach statement [split $text ";"] {
        if {[regexp {^\s*(?:endmodule\s+)?([A-Za-z_][\w$]*)\s+(?:\\\S+|[A-Za-z_][\w$]*)\s*\(} $statement -> master]
            && $master ni {module input output inout wire reg assign supply0 supply1 tri}} {
            incr instances
            dict incr counts $master
        }
    }
}
close $channel
if {$instances == 0} {
    puts "FAIL $item: no instance found in $netlist_path"
    exit 1
}

# RESULT
set found 0
foreach master $withdrawn {
    if {[dict exists $counts $master]} {
        puts "FAIL $item: [dict get $counts $master] $master"
        incr found [dict get $counts $master]
    }
}
if {$found > 0} {
    puts "FAIL $item: $found instances of withdrawn cells among $instances"
    exit 1
}
puts "PASS $item: none of the [llength $withdrawn] withdrawn cells among $instances instances"
