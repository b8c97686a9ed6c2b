# Density counts the standard cells whose centre lies in a region against the area of its rows.
source $::env(FLOW_DIR)/common.tcl

set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "place"}]
read_stage $stage
read_constraints
set block [ord::get_db_block]

# REGIONS
set band {}
set regions {}
set report [open $::env(BUILD_DIR)/floorplan.txt]
foreach line [split [read $report] \n] {
    switch -regexp -matchvar match -- $line {
        {^band_um (\S+) (\S+)$} { set band [lrange $match 1 2] }
        {^channel (north|south) (\w+) (\S+) (\S+)$} { lappend regions [lrange $match 1 4] }
    }
}
close $report
if {[llength $band] != 2 || [llength $regions] == 0} {
    error "trial: floorplan.txt gives no band or no channels"
}
set core [$block getCoreArea]
set core_left [microns [$core xMin]]
set core_right [microns [$core xMax]]
set core_bottom [microns [$core yMin]]
set core_top [microns [$core yMax]]
lassign $band band_bottom band_top

# Boxes: the band, then each channel from the band's edge to the core's
set boxes [list [list band $core_left $band_bottom $core_right $band_top]]
foreach region $regions {
    lassign $region side kind left right
    set name [format "%s %s %.1f-%.1f" $side $kind $left $right]
    if {$side eq "north"} {
        lappend boxes [list $name $left $band_top $right $core_top]
    } else {
        lappend boxes [list $name $left $core_bottom $right $band_bottom]
    }
}

proc getdef {dictionary key} {
    expr {[dict exists $dictionary $key] ? [dict get $dictionary $key] : 0.0}
}

proc inside {box x y} {
    lassign $box - left bottom right top
    expr {$x >= $left && $x < $right && $y >= $bottom && $y < $top}
}

# Row area by region
set row_area [dict create]
set all_rows 0.0
foreach row [$block getRows] {
    set box [$row getBBox]
    set y [expr {([microns [$box yMin]] + [microns [$box yMax]]) / 2}]
    set height [expr {[microns [$box yMax]] - [microns [$box yMin]]}]
    set all_rows [expr {$all_rows + [microns [$box dx]] * $height}]
    foreach region $boxes {
        # A row may cross a channel's side: the part inside counts
        lassign $region name left - right -
        set from [expr {max($left, [microns [$box xMin]])}]
        set to [expr {min($right, [microns [$box xMax]])}]
        if {$to > $from && [inside [list - $left [lindex $region 2] $right [lindex $region 4]] [expr {($from + $to) / 2}] $y]} {
            dict set row_area $name [expr {[getdef $row_area $name] + ($to - $from) * $height}]
        }
    }
}

# Cell area by region
set cell_area [dict create]
set all_cells 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    set box [$inst getBBox]
    set area [expr {[microns [$box dx]] * [microns [$box dy]]}]
    set all_cells [expr {$all_cells + $area}]
    set x [expr {([microns [$box xMin]] + [microns [$box xMax]]) / 2}]
    set y [expr {([microns [$box yMin]] + [microns [$box yMax]]) / 2}]
    foreach region $boxes {
        if {[inside $region $x $y]} {
            dict set cell_area [lindex $region 0] [expr {[getdef $cell_area [lindex $region 0]] + $area}]
            break
        }
    }
}

set out [open $::env(BUILD_DIR)/$stage.trial.txt w]
proc say {line} {
    puts $::out $line
    puts "trial: $line"
}
say "# placement density at stage $stage: standard-cell area over row area"
set channel_cells 0.0
set channel_rows 0.0
foreach region $boxes {
    set name [lindex $region 0]
    set cells [getdef $cell_area $name]
    set rows [getdef $row_area $name]
    if {$rows <= 0} { error "trial: region $name has no rows" }
    if {$name ne "band"} {
        set channel_cells [expr {$channel_cells + $cells}]
        set channel_rows [expr {$channel_rows + $rows}]
    }
    say [format "%-28s %7.1f um2 of %7.1f um2  %5.1f%%" $name $cells $rows [expr {100 * $cells / $rows}]]
}
say [format "%-28s %7.1f um2 of %7.1f um2  %5.1f%%" "channels together" $channel_cells $channel_rows [expr {100 * $channel_cells / $channel_rows}]]
say [format "%-28s %7.1f um2 of %7.1f um2  %5.1f%%" "average over all rows" $all_cells $all_rows [expr {100 * $all_cells / $all_rows}]]

# GLOBAL ROUTE
# With the flow's layers and adjustment; the overflow and the crowded places come from the router's report.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_CLOCK_LAYER)-$::env(MAX_CLOCK_LAYER)
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) $::env(GLOBAL_ROUTE_ADJUSTMENT)
set congestion $::env(BUILD_DIR)/$stage.congestion.rpt
file delete $congestion
global_route -allow_congestion -congestion_report_file $congestion -verbose
set crowded 0
if {[file exists $congestion]} {
    set file [open $congestion]
    set crowded [llength [regexp -all -inline -line {^\s*violation type} [read $file]]]
    close $file
}
say "global route: $crowded crowded places in $stage.congestion.rpt"
close $out
