proc read_withdrawn {} {
    set file [open $::env(KIT_WITHDRAWN)]
    set withdrawn [dict create]
    foreach name [split [string trim [read $file]] "\n"] { dict set withdrawn $name 1 }
    close $file
    if {![dict size $withdrawn]} { error "eco: the withdrawn-cell list is empty" }
    return $withdrawn
}

proc read_input_slack {path} {
    set file [open $path]
    set slacks [dict create]
    foreach line [split [string trim [read $file]] "\n"] {
        lassign [split $line "\t"] name pin slack
        dict set slacks $name $pin [expr {[string is double -strict $slack] ? $slack : 1e9}]
    }
    close $file
    return $slacks
}

# Input pins of a withdrawn cell, least setup slack last. Without a timed layout the order stays as given.
proc by_slack {name pins} {
    if {![dict exists $::input_slack $name]} { return $pins }
    set pairs [lmap pin $pins { list $pin [dict get $::input_slack $name $pin] }]
    lmap pair [lsort -real -decreasing -index 1 $pairs] { lindex $pair 0 }
}

proc master {name} {
    set master [[ord::get_db] findMaster $name]
    if {$master eq "NULL"} { error "eco: no master $name" }
    return $master
}

proc net_of {inst pin} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} { return NULL }
    $iterm getNet
}

proc add_cell {master name connections place} {
    set inst [odb::dbInst_create [ord::get_db_block] [master $master] $name]
    foreach {pin net} $connections {
        [$inst findITerm $pin] connect $net
    }
    if {[llength $place]} {
        lassign $place location orient
        $inst setOrient $orient
        $inst setLocation {*}$location
        $inst setPlacementStatus PLACED
    }
    return $inst
}

# REPLACEMENT
# A full adder becomes a half sum (XOR2 of two inputs), the inverted sum (XNOR2 of the half sum and the
# third input) and the inverted carry (AOI22 of the two inputs and of the third with the half sum). A
# majority cell becomes an AO21 of its third input with the OR2 and the AND2 of the other two, which
# keeps a carry chain at one stage per bit. The third input is the one with the least slack in the frozen
# layout, so it passes a single stage. The cell that drives the old output keeps the old name and place,
# so that the frozen placement keeps it.
proc replace_withdrawn {withdrawn} {
    set block [ord::get_db_block]
    set kept {}
    set counts [dict create full_adder 0 majority 0 flop_vt 0 drive 0]
    foreach inst [$block getInsts] {
        set name [$inst getName]
        set cell [[$inst getMaster] getName]
        if {![dict exists $withdrawn $cell]} continue
        if {![regexp {^(\w+?)_ASAP7_75t_(L|R|SL)$} $cell -> base vt]} { error "eco: no rule for $cell" }
        set place [expr {[$inst isPlaced] ? [list [$inst getLocation] [$inst getOrient]] : {}}]

        if {$base eq "FAx1"} {
            lassign [lmap pin [by_slack $name {A B CI}] { net_of $inst $pin }] first second late
            foreach pin {CON SN} { set $pin [net_of $inst $pin] }
            odb::dbInst_destroy $inst
            set half_sum [odb::dbNet_create $block ${name}eco_half_sum]
            set names [expr {$SN ne "NULL" ? [list $name ${name}eco_aoi] : [list ${name}eco_xnor $name]}]
            add_cell XOR2x2_ASAP7_75t_$vt ${name}eco_xor [list A $first B $second Y $half_sum] $place
            if {$SN ne "NULL"} {
                lappend kept [add_cell XNOR2x2_ASAP7_75t_$vt [lindex $names 0] [list A $half_sum B $late Y $SN] $place]
            }
            if {$CON ne "NULL"} {
                set carry [add_cell AOI22x1_ASAP7_75t_$vt [lindex $names 1] \
                    [list A1 $first A2 $second B1 $late B2 $half_sum Y $CON] $place]
                if {$SN eq "NULL"} { lappend kept $carry }
            }
            dict incr counts full_adder
        } elseif {$base in {MAJx2 MAJx3}} {
            lassign [lmap pin [by_slack $name {A B C}] { net_of $inst $pin }] first second late
            set Y [net_of $inst Y]
            odb::dbInst_destroy $inst
            set generate [odb::dbNet_create $block ${name}eco_generate]
            set propagate [odb::dbNet_create $block ${name}eco_propagate]
            add_cell AND2x2_ASAP7_75t_$vt ${name}eco_and [list A $first B $second Y $generate] $place
            add_cell OR2x2_ASAP7_75t_$vt ${name}eco_or [list A $first B $second Y $propagate] $place
            lappend kept [add_cell AO21x1_ASAP7_75t_$vt $name [list A1 $late A2 $propagate B $generate Y $Y] $place]
            dict incr counts majority
        } elseif {$base in {XOR2xp5 XNOR2xp5}} {
            $inst swapMaster [master [string map {xp5 x2} $base]_ASAP7_75t_$vt]
            dict incr counts drive
        } elseif {$vt eq "SL" && [regexp {^(DFF|SDF)} $base]} {
            $inst swapMaster [master ${base}_ASAP7_75t_L]
            dict incr counts flop_vt
        } else {
            error "eco: no rule for $cell"
        }
    }
    return [list $kept $counts]
}
