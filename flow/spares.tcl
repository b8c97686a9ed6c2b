# Spare cells for metal-only ECOs go in after global placement and before the chains are stitched, so that
# the spare flops join the chains. A group's logic inputs and flop data input are tied low through its own
# tie cell and its outputs are left open.
source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/netlist.tcl

read_stage global
read_constraints

set block [ord::get_db_block]
set db [ord::get_db]
set pitch [expr {double($::env(SPARE_PITCH))}]

# PLAN OF THE FLOORPLAN
# The band and the channels as the floorplan stage wrote them
set band {}
set channels {}
set report [open $::env(BUILD_DIR)/floorplan.txt]
foreach line [split [read $report] \n] {
    switch -regexp -matchvar match -- $line {
        {^band_um (\S+) (\S+)$} { set band [lrange $match 1 2] }
        {^channel (north|south) (\w+) (\S+) (\S+)$} { lappend channels [lrange $match 1 4] }
    }
}
close $report
if {[llength $band] != 2 || [llength $channels] == 0} {
    error "spares: floorplan.txt gives no band or no channels"
}
set core [$block getCoreArea]
set core_left [microns [$core xMin]]
set core_right [microns [$core xMax]]
set core_bottom [microns [$core yMin]]
set core_top [microns [$core yMax]]
lassign $band band_bottom band_top

# GRID POINTS
# The band gets whole columns and rows of about the pitch; each channel one column of as many points as
# its depth takes at that pitch.
proc split_span {from to pitch} {
    set count [expr {max(1, round(($to - $from) / $pitch))}]
    set step [expr {($to - $from) / $count}]
    set points {}
    for {set index 0} {$index < $count} {incr index} {
        lappend points [expr {$from + ($index + 0.5) * $step}]
    }
    return $points
}
set points {}
foreach y [split_span $band_bottom $band_top $pitch] {
    foreach x [split_span $core_left $core_right $pitch] {
        lappend points [list band $x $y]
    }
}
foreach channel $channels {
    lassign $channel side kind left right
    set from [expr {$side eq "north" ? $band_top : $core_bottom}]
    set to [expr {$side eq "north" ? $core_top : $band_bottom}]
    foreach y [split_span $from $to $pitch] {
        lappend points [list "$side $kind" [expr {($left + $right) / 2}] $y]
    }
}
puts "spares: [llength $points] group points, pitch $pitch um"

# OBSTACLES
# Fixed cells (taps, macro gates) and blockages, by row; each placed spare joins them.
set site_width [[lindex [$block getRows] 0] getSpacing]
set obstacles [dict create]
proc add_obstacle {y x_min x_max} {
    dict lappend ::obstacles $y [list $x_min $x_max]
}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] ni {FIRM FIXED LOCKED COVER}} continue
    set box [$inst getBBox]
    foreach row [$block getRows] {
        set row_box [$row getBBox]
        if {[$row_box yMin] < [$box yMax] && [$row_box yMax] > [$box yMin]} {
            add_obstacle [$row_box yMin] [$box xMin] [$box xMax]
        }
    }
}
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    foreach row [$block getRows] {
        set row_box [$row getBBox]
        if {[$row_box yMin] < [$box yMax] && [$row_box yMax] > [$box yMin]} {
            add_obstacle [$row_box yMin] [$box xMin] [$box xMax]
        }
    }
}

proc free_at {row x width} {
    set row_box [$row getBBox]
    if {$x < [$row_box xMin] || $x + $width > [$row_box xMax]} { return 0 }
    if {[dict exists $::obstacles [$row_box yMin]]} {
        foreach span [dict get $::obstacles [$row_box yMin]] {
            lassign $span x_min x_max
            if {$x < $x_max && $x + $width > $x_min} { return 0 }
        }
    }
    return 1
}

# The rows by distance from a point, and in each the legal start nearest the point's left edge that leaves
# room for the whole group
proc place_group {x y width} {
    set candidates {}
    foreach row [$::block getRows] {
        set box [$row getBBox]
        set centre [expr {([$box yMin] + [$box yMax]) / 2}]
        lappend candidates [list [expr {abs($centre - [dbu $y])}] $row]
    }
    foreach candidate [lsort -real -index 0 $candidates] {
        lassign $candidate distance row
        if {$distance > [dbu 10]} break
        set origin [lindex [$row getOrigin] 0]
        set want [expr {[dbu $x] - $width / 2}]
        set site [expr {round(double($want - $origin) / $::site_width)}]
        for {set step 0} {$step < 400} {incr step} {
            foreach direction {1 -1} {
                set start [expr {$origin + ($site + $direction * $step) * $::site_width}]
                if {[free_at $row $start $width]} {
                    return [list $row $start]
                }
            }
        }
    }
    return {}
}

# CLOCKS
# A group is in or beside the register block where it stands in the north gap, under the register port,
# or where reg_clk flops outnumber core_clk flops within SPARE_REG_DISTANCE of its point.
set flops {}
foreach inst [$block getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]]} continue
    lassign [$inst getLocation] fx fy
    lappend flops [list [microns $fx] [microns $fy] [clock_root [$inst findITerm CLK]]]
}
proc group_clock {area x y} {
    if {$area eq "north gap"} { return reg_clk }
    set near [dict create reg_clk 0 core_clk 0]
    foreach flop $::flops {
        lassign $flop fx fy clock
        if {hypot($fx - $x, $fy - $y) <= $::env(SPARE_REG_DISTANCE)} { dict incr near $clock }
    }
    expr {[dict get $near reg_clk] > 0 && [dict get $near reg_clk] >= [dict get $near core_clk] ? "reg_clk" : "core_clk"}
}

# GROUPS
# Do-not-touch keeps repair off the logic and tie cells and the tie nets. The flop is only fixed, because
# the stitch connects its scan input and the tree its clock pin, which a do-not-touch cell refuses.
set kinds $::env(SPARE_KINDS)
set masters [lmap kind [concat $kinds $::env(SPARE_TIE)] {
    set master [$db findMaster $kind]
    if {$master eq "NULL"} { error "spares: no cell $kind in the libraries" }
    set master
}]
set group_width [tcl::mathop::+ {*}[lmap master $masters { $master getWidth }]]
set scan_enable [[$block findBTerm scan_en] getNet]
set clock_nets [dict create]
foreach clock {core_clk reg_clk} {
    dict set clock_nets $clock [[$block findBTerm $clock] getNet]
}
set count 0
set cells 0
set on_clock [dict create core_clk 0 reg_clk 0]
set list [open $::env(BUILD_DIR)/spares.stage.txt w]
foreach point $points {
    lassign $point area x y
    set group [format "spare_g%02d" $count]
    set spot [place_group $x $y $group_width]
    if {$spot eq ""} {
        error "spares: no room for $group near ($x $y) um in the $area"
    }
    lassign $spot row start
    set clock [group_clock $area $x $y]
    set tie_net [odb::dbNet_create $block ${group}_tie_lo]
    set x_at $start
    set placed {}
    foreach master [concat [lrange $masters end end] [lrange $masters 0 end-1]] {
        set name ${group}_[regsub {_ASAP7_75t_\w+$} [$master getName] ""]
        set inst [odb::dbInst_create $block $master $name]
        $inst setOrient [$row getOrient]
        $inst setLocation $x_at [lindex [$row getOrigin] 1]
        $inst setPlacementStatus FIRM
        add_obstacle [[$row getBBox] yMin] $x_at [expr {$x_at + [$master getWidth]}]
        set x_at [expr {$x_at + [$master getWidth]}]
        foreach iterm [$inst getITerms] {
            if {[$iterm getSigType] in {POWER GROUND}} continue
            set pin [[$iterm getMTerm] getName]
            if {[$iterm isOutputSignal]} {
                if {[$master getName] eq $::env(SPARE_TIE)} { $iterm connect $tie_net }
                continue
            }
            switch -- $pin {
                CLK { $iterm connect [dict get $clock_nets $clock] }
                SE { $iterm connect $scan_enable }
                SI { }
                default { $iterm connect $tie_net }
            }
        }
        if {[string match SDF* [$master getName]]} {
            dict incr on_clock $clock
        } else {
            $inst setDoNotTouch 1
        }
        lappend placed $name
        incr cells
    }
    $tie_net setDoNotTouch 1
    puts $list [format "%s %s %.3f %.3f %s %s" $group [string map {" " _} $area] [microns $start] [microns [lindex [$row getOrigin] 1]] $clock $placed]
    incr count
}
close $list
global_connect
puts [format "spares: %d groups, %d cells (%d flops on core_clk, %d on reg_clk)" $count $cells \
    [dict get $on_clock core_clk] [dict get $on_clock reg_clk]]
write_stage spares
