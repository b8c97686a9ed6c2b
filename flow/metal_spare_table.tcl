set corners {slow fast}
source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/netlist.tcl

# THE ROUTED AREA DERIVATIVE
read_db $::env(METAL_START)
set block [ord::get_db_block]

# GATE LIST
# The gate list is read as data: each spare names its kind, clock and pins, each move an existing pin and
# the new net it joins. A new net is any net name that the database lacks.
set statements {}
set spares {}
set moves {}
proc statement {text} {
    lappend ::statements $text
}
proc spare {name kind clock args} {
    lappend ::spares [list $name $kind $clock $args [expr {[llength $::statements] - 1}]]
}
proc move {inst pin net} {
    lappend ::moves [list $inst $pin $net [expr {[llength $::statements] - 1}]]
}
proc qn {name} {
    return "qn:$name"
}
set nearby [dict create]
proc near {name net} {
    dict set ::nearby $name $net
}
source $::env(METAL_GATES)
puts "spare table: [llength $statements] statements, [llength $spares] spare cells, [llength $moves] pins moved"

# SPARE LIST
# Free spares by kind, with their centres in um. A flop's clock is the one that the finish stage listed.
set free [dict create]
set place [dict create]
set channel [open $::env(METAL_SPARE_LIST)]
foreach line [split [read $channel] \n] {
    if {[string match #* $line] || [string trim $line] eq ""} continue
    lassign $line name cell x y orient clock
    set inst [$block findInst $name]
    if {$inst eq "NULL"} { error "spare table: $name of the spare list is not in the database" }
    set box [$inst getBBox]
    dict set place $name [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
        [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
    regsub {_ASAP7_75t_\w+$} $cell "" kind
    dict lappend free [expr {$kind eq "SDFHx1" ? "SDFHx1 $clock" : $kind}] $name
}
close $channel

# Spare flops that end a chain drive a scan output, through buffers and inverters at most
proc chain_end {name} {
    set net [[$::block findInst $name] findITerm QN]
    set net [$net getNet]
    for {set depth 0} {$depth < 8} {incr depth} {
        if {[llength [$net getBTerms]]} { return 1 }
        set next ""
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[$iterm isInputSignal] && [regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
                set next [[$inst findITerm Y] getNet]
            }
        }
        if {$next eq "" || $next eq "NULL"} { return 0 }
        set net $next
    }
    return 0
}
set chain_ends {}
foreach key [dict keys $free SDFHx1*] {
    foreach name [dict get $free $key] {
        if {[chain_end $name]} { lappend chain_ends $name }
    }
}
puts "spare table: [llength $chain_ends] spare flops end a chain: [join [lsort $chain_ends]]"

# ANCHORS
# Each spare is drawn to the cells that it joins: the driver of each existing net on its inputs and the
# cell of each pin moved onto its output. A spare's other neighbours are spares, whose places are settled
# by averaging from the anchors.
proc instance_centre {inst} {
    set box [$inst getBBox]
    list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
}
proc existing_net_point {name} {
    set net [$::block findNet $name]
    if {$net eq "NULL"} { return "" }
    lassign [driver_of $net] kind driver
    if {$kind eq "cell"} { return [instance_centre [$driver getInst]] }
    if {$kind eq "port"} {
        set box [$driver getBBox]
        return [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
    }
    error "spare table: net $name has no driver"
}

set output_of [dict create]
set anchors [dict create]
set links [dict create]
foreach spare $spares {
    lassign $spare name kind clock pins
    dict set anchors $name {}
    dict set links $name {}
    foreach {pin net} $pins {
        if {$pin in {Y QN} || ($kind eq "SDFHx1" && $pin eq "QN")} { dict set output_of $net $name }
    }
}
foreach spare $spares {
    lassign $spare name kind clock pins
    foreach {pin net} $pins {
        if {$pin eq "Y"} continue
        if {[string match qn:* $net]} {
            dict lappend links $name [string range $net 3 end]
            dict lappend links [string range $net 3 end] $name
        } elseif {[dict exists $output_of $net]} {
            dict lappend links $name [dict get $output_of $net]
            dict lappend links [dict get $output_of $net] $name
        } else {
            set point [existing_net_point $net]
            if {$point eq ""} { error "spare table: $name pin $pin takes $net, which nothing drives" }
            dict lappend anchors $name $point
        }
    }
}
foreach item $moves {
    lassign $item inst_name pin net
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} { error "spare table: no instance $inst_name" }
    if {[$inst findITerm $pin] eq "NULL"} { error "spare table: $inst_name has no pin $pin" }
    if {![dict exists $output_of $net]} { error "spare table: $net moved onto $inst_name/$pin has no spare driver" }
    dict lappend anchors [dict get $output_of $net] [instance_centre $inst]
}

# A spare that the list puts near a net's driver takes that driver alone as its target.
dict for {name net} $nearby {
    dict set anchors $name [list [existing_net_point $net]]
    dict set links $name {}
}

proc mean {points} {
    set x 0.0
    set y 0.0
    foreach point $points {
        set x [expr {$x + [lindex $point 0]}]
        set y [expr {$y + [lindex $point 1]}]
    }
    list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]
}
set target [dict create]
dict for {name points} $anchors {
    if {[llength $points]} { dict set target $name [mean $points] }
}
for {set round 0} {$round < 50} {incr round} {
    set next [dict create]
    dict for {name points} $anchors {
        set around $points
        if {[dict exists $nearby $name]} { dict set next $name [mean $around]; continue }
        foreach other [dict get $links $name] {
            if {[dict exists $target $other]} { lappend around [dict get $target $other] }
        }
        if {[llength $around]} { dict set next $name [mean $around] }
    }
    set target $next
}
foreach spare $spares {
    if {![dict exists $target [lindex $spare 0]]} { error "spare table: [lindex $spare 0] has no anchor" }
}

# CHOICE
# Flops first, since their clock and the chain ends narrow the choice, and among them first those that must
# not end a chain, then the gates in the order of the list. Each takes the nearest free spare of its kind to
# its target.
proc distance {a b} {
    expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}
set chosen [dict create]
set off_chain_ends $::env(METAL_OFF_CHAIN_ENDS)
foreach pass {off_chain_ends flops gates} {
    foreach spare $spares {
        lassign $spare name kind clock
        set flop [expr {$kind eq "SDFHx1"}]
        set kept [expr {$name in $off_chain_ends}]
        switch $pass {
            off_chain_ends { if {!$flop || !$kept} continue }
            flops { if {!$flop || $kept} continue }
            gates { if {$flop} continue }
        }
        set key [expr {$kind eq "SDFHx1" ? "SDFHx1 $clock" : $kind}]
        if {![dict exists $free $key]} { error "spare table: no spare $key at all" }
        set best ""
        foreach candidate [dict get $free $key] {
            if {$kept && $candidate in $chain_ends} continue
            set gap [distance [dict get $place $candidate] [dict get $target $name]]
            if {$best eq "" || $gap < $best_gap} {
                set best $candidate
                set best_gap $gap
            }
        }
        if {$best eq ""} { error "spare table: no free spare $key left for $name" }
        dict set chosen $name [list $best $best_gap]
        dict set free $key [lsearch -all -inline -not -exact [dict get $free $key] $best]
    }
}

# TABLE
# One row a spare: the statement, the gate's name and kind, the instance chosen, its distance from the
# target and the largest distance to the cell of any existing pin that it joins, and its pins with their
# nets. A new net is written metal_NAME, the QN net of a chosen flop qn:NAME. Then one row a pin moved.
set table [open $::env(METAL_SPARE_TABLE) w]
puts $table "# Generated by flow/metal_spare_table.tcl from flow/metal_gates.tcl, the spare list and the routed"
puts $table "# database of sae_compact. Columns: statement, spare, kind, instance, x_um, y_um, target_um,"
puts $table "# farthest_um, pins; moves: statement, move, instance, pin, new net."
set index 0
foreach text $statements {
    puts $table "statement\t$index\t$text"
    incr index
}
foreach spare $spares {
    lassign $spare name kind clock pins group
    lassign [dict get $chosen $name] inst gap
    set farthest 0.0
    foreach point [dict get $anchors $name] {
        set farthest [expr {max($farthest, [distance [dict get $place $inst] $point])}]
    }
    set shown [lmap {pin net} $pins {
        set net [expr {[$block findNet $net] eq "NULL" && ![string match qn:* $net] ? "metal_$net" : $net}]
        list $pin $net
    }]
    lassign [dict get $place $inst] x y
    puts $table [join [list $group $name $kind $inst [format %.3f $x] [format %.3f $y] \
        [format %.1f $gap] [format %.1f $farthest] [join [concat {*}$shown] " "]] "\t"]
}
foreach item $moves {
    lassign $item inst_name pin net group
    set old [[[$block findInst $inst_name] findITerm $pin] getNet]
    puts $table [join [list $group move $inst_name $pin [$old getName] metal_$net] "\t"]
}
close $table
puts "spare table: written to $::env(METAL_SPARE_TABLE)"

# SHIFT MODE'S RESET PATHS
# The reset nets that the change joins, timed in shift mode at SS with the parasitics
# of the area derivative's finish stage, because the new loads may use up what these paths have.
set ::clock_tree_built 1
read_sdc $::env(SHIFT_SDC_FILE)
source $::env(SET_RC_FILE)
read_spef -corner slow $::env(METAL_START_SPEF)
set report [open $::env(METAL_RESET_REPORT) w]
puts $report "# reset net joined\tworst shift-mode setup slack through it at SS (ps)"
foreach name $::env(METAL_RESET_NETS) {
    set paths [find_timing_paths -through [get_nets $name] -path_delay max -corner slow]
    set slack [expr {[llength $paths] ? [format %.1f [get_property [lindex $paths 0] slack]] : "unconstrained"}]
    puts $report "$name\t$slack"
}
close $report
