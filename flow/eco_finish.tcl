source $::env(FLOW_DIR)/eco_common.tcl

read_stage repair
read_eco_constraints

# FILL
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

write_stage final 1
extract_and_read final
report_eco_stage final
report_clock_latency > $::env(BUILD_DIR)/final.latency.txt

# CHANGED INSTANCES
# Each instance that differs from the frozen layout, by name, with what changed. Fill and decap cells
# are taken out before the ECO and placed again after it, so they are counted and not listed.
proc cell_base {master} { regsub {_ASAP7_75t_(L|R|SL)$} $master "" }
proc cell_kind {master} { regsub {(x\d+(p\d+)?|xp\d+)\w*$} [cell_base $master] "" }

set frozen [dict create]
set frozen_fill 0
set file [open $::env(BUILD_DIR)/frozen.instances]
foreach line [split [string trim [read $file]] "\n"] {
    lassign [split $line "\t"] name master x y orient
    if {[string match FILLER_* $name]} { incr frozen_fill; continue }
    dict set frozen $name [list $master $x $y $orient]
}
close $file

set rows {}
set counts [dict create added 0 removed 0 rebuilt 0 resized 0 vt_swapped 0 moved 0]
set final_fill 0
foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[is_fill $inst]} { incr final_fill; continue }
    set master [[$inst getMaster] getName]
    lassign [$inst getLocation] x y
    set orient [$inst getOrient]
    if {![dict exists $frozen $name]} {
        lappend rows [list $name added - $master - "$x $y"]
        dict incr counts added
        continue
    }
    lassign [dict get $frozen $name] old_master old_x old_y old_orient
    dict unset frozen $name
    set kinds {}
    if {$old_master ne $master} {
        if {[cell_base $old_master] eq [cell_base $master]} {
            lappend kinds vt_swapped
        } elseif {[cell_kind $old_master] eq [cell_kind $master]} {
            lappend kinds resized
        } else {
            lappend kinds rebuilt
        }
    }
    if {$old_x != $x || $old_y != $y || $old_orient ne $orient} { lappend kinds moved }
    foreach kind $kinds { dict incr counts $kind }
    if {[llength $kinds]} {
        lappend rows [list $name [join $kinds ,] $old_master $master "$old_x $old_y" "$x $y"]
    }
}
dict for {name state} $frozen {
    lassign $state old_master old_x old_y
    lappend rows [list $name removed $old_master - "$old_x $old_y" -]
    dict incr counts removed
}

set listing [open $::env(BUILD_DIR)/eco_changes.txt w]
puts $listing "# instance\tchange\tfrozen cell\tECO cell\tfrozen place (dbu)\tECO place (dbu)"
foreach row [lsort -index 0 $rows] { puts $listing [join $row "\t"] }
close $listing
set summary [open $::env(BUILD_DIR)/eco_changes.summary.txt w]
dict for {kind count} $counts { puts $summary "$kind $count" }
puts $summary "fill_removed $frozen_fill"
puts $summary "fill_placed $final_fill"
close $summary
puts "eco changes: $counts, fill $frozen_fill removed and $final_fill placed"
