if {[llength $argv] != 2} {
    puts "FAIL macro places: give the reference DEF and the DEF to check"
    exit 1
}
lassign $argv reference_path layout_path
set item "macro places [file tail $layout_path]"

proc give_up {message} {
    puts "FAIL $::item: $message"
    exit 1
}

# MACRO MASTERS
if {![info exists ::env(MACRO_LEFS)]} { give_up "no macro LEF given (MACRO_LEFS)" }
set masters {}
foreach lef $::env(MACRO_LEFS) {
    if {![file readable $lef]} { give_up "$lef cannot be read" }
    set channel [open $lef]
    set macro ""
    while {[gets $channel line] >= 0} {
        if {[regexp {^\s*MACRO\s+(\S+)} $line -> macro]} continue
        if {$macro ne "" && [regexp {^\s*CLASS\s+BLOCK\M} $line]} { lappend masters $macro }
        if {[string trim $line] eq "END $macro"} { set macro "" }
    }
    close $channel
}
if {[llength $masters] == 0} { give_up "no block macro in $::env(MACRO_LEFS)" }

# MACROS OF A DEF
# Places are kept in microns, so that two DEFs with different database units compare.
proc read_macros {path} {
    if {![file readable $path]} { give_up "$path cannot be read" }
    set macros [dict create]
    set units 0
    set inside 0
    set channel [open $path]
    while {[gets $channel line] >= 0} {
        if {!$inside} {
            regexp {^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)} $line -> units
            set inside [regexp {^\s*COMPONENTS\s+\d+\s*;} $line]
            continue
        }
        if {[regexp {^\s*END\s+COMPONENTS} $line]} break
        if {![regexp {^\s*-\s+(\S+)\s+(\S+)} $line -> name master] || $master ni $::masters} continue
        # A component may continue on the following lines up to its semicolon.
        while {[string first ";" $line] < 0 && [gets $channel more] >= 0} {
            append line " " $more
        }
        if {$units == 0} {
            close $channel
            give_up "$path gives no database units before its components"
        }
        if {[regexp {\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)} $line -> status x y orientation]} {
            set place [format "%.3f %.3f" [expr {double($x) / $units}] [expr {double($y) / $units}]]
        } else {
            set status UNPLACED
            set place "-"
            set orientation "-"
        }
        dict set macros $name [list $master $place $orientation $status]
    }
    close $channel
    return $macros
}

set reference [read_macros $reference_path]
set layout [read_macros $layout_path]
if {[dict size $reference] == 0} { give_up "no macro in the reference $reference_path" }

# COMPARISON
set faults 0
dict for {key wanted} $reference {
    set name [string map {\\ ""} $key]
    lassign $wanted master place orientation status
    if {![dict exists $layout $key]} {
        puts "FAIL $item: $name ($master) is missing"
        incr faults
        continue
    }
    lassign [dict get $layout $key] found_master found_place found_orientation found_status
    if {$found_master ne $master} {
        puts "FAIL $item: $name is $found_master, in the reference $master"
        incr faults
    }
    if {$found_place ne $place || $found_status eq "UNPLACED"} {
        puts "FAIL $item: $name at ($found_place) um, in the reference at ($place) um"
        incr faults
    }
    if {$found_orientation ne $orientation} {
        puts "FAIL $item: $name in orientation $found_orientation, in the reference $orientation"
        incr faults
    }
}
foreach key [dict keys $layout] {
    if {![dict exists $reference $key]} {
        puts "FAIL $item: [string map {\\ ""} $key] ([lindex [dict get $layout $key] 0]) is not in the reference"
        incr faults
    }
}
if {$faults} {
    puts "FAIL $item: $faults differences from [file tail $reference_path] in [dict size $layout] macros"
    exit 1
}
puts "PASS $item: [dict size $layout] macros at the places and in the orientations of $reference_path"
