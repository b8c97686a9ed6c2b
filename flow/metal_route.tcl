source $::env(FLOW_DIR)/common.tcl

# HELD WIRES
# The router moves wires of other nets, clock trunks included, whatever their marks. So every net but the
# changed ones is held: made special, with its wires copied as special wiring, which the router keeps as
# fixed shapes, and its own wire detached meanwhile. The connected database is read as written, so that
# its object order, and with it the abstract of the hand-off, stays the area derivative's.
read_stage connect
set block [ord::get_db_block]

set changed [dict create]
set channel [open $::env(BUILD_DIR)/changed_nets.txt]
foreach line [split [read $channel] \n] {
    if {[string match #* $line] || $line eq ""} continue
    dict set changed [lindex [split $line "\t"] 0] 1
}
close $channel

# Nets of the port paths that the hand-off compares with the area derivative's, from the protected-net stage
set protected [dict create]
set channel [open $::env(METAL_PROTECTED_NETS)]
foreach line [split [read $channel] \n] {
    if {[string match #* $line] || $line eq ""} continue
    dict set protected [lindex [split $line "\t"] 0] 1
}
close $channel

# A protected net's held copy is widened by METAL_PROTECT_TRACKS tracks on each side of each wire, on its own
# layer and on the routing layers above and below from METAL_PROTECT_LOWEST up, so that no new wire runs
# beside, over or under it. The widened shapes are the held net's own and go with its special copy.
set tech [ord::get_db_tech]
set lowest [[$tech findLayer $::env(METAL_PROTECT_LOWEST)] getRoutingLevel]
set highest [[$tech findLayer $::env(MAX_ROUTING_LAYER)] getRoutingLevel]
proc routing_layer {level} {
    foreach layer [$::tech getLayers] {
        if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] == $level} { return $layer }
    }
    return ""
}
set widened 0
proc widen {special layer box} {
    set level [$layer getRoutingLevel]
    foreach other [list [expr {$level - 1}] $level [expr {$level + 1}]] {
        if {$other < $::lowest || $other > $::highest} continue
        if {$other != $level && $level < $::lowest} continue
        set target [routing_layer $other]
        set margin [expr {$::env(METAL_PROTECT_TRACKS) * [$target getPitch]}]
        odb::dbSBox_create $special $target [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
            [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}] NONE
        incr ::widened
    }
}

set itr [odb::dbWireShapeItr]
set shape [odb::dbShape]
set held {}
set shapes 0
foreach net [$block getNets] {
    if {[$net isSpecial] || [dict exists $changed [$net getName]]} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        set special [odb::dbSWire_create $net ROUTED]
        $itr begin $wire
        while {[$itr next $shape]} {
            if {[$shape isVia]} {
                lassign [$shape getViaXY] x y
                set via [$shape getTechVia]
                if {$via eq "NULL"} { set via [$shape getVia] }
                odb::dbSBox_create $special $via $x $y NONE
            } else {
                set box [$shape getBox]
                odb::dbSBox_create $special [$shape getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] NONE
                if {[dict exists $protected [$net getName]]} {
                    widen $special [$shape getTechLayer] $box
                }
            }
            incr shapes
        }
        $wire detach
    }
    $net setSpecial
    lappend held [list $net $wire]
}
puts "route: [llength $held] nets held ($shapes shapes), [dict size $changed] nets to route"
puts "route: [dict size $protected] protected nets, $widened widened shapes"

# ROUTING OF THE CHANGED NETS
# A new wire beside a held one adds coupling to it, which moves the held net's delay and, beside a clock
# trunk, the block's clock arrivals. So the changed nets keep twice the least spacing.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
create_ndr -name metal_spaced -spacing *2
dict for {name flag} $changed {
    assign_ndr -ndr metal_spaced -net $name
}
global_route -congestion_report_file $::env(BUILD_DIR)/route.congestion.rpt -verbose
detailed_route -output_drc $::env(BUILD_DIR)/route.drc.held.rpt \
    -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER)

# The router's own report counts the widened shapes, which overlap other nets' wires. So the rule check runs
# again on the released layout below, and here, on the held one, it must find those overlaps, or it would
# not be seen to find a fault.
proc violations {report} {
    drt::check_drc -output_file $report
    set channel [open $report]
    set count [regexp -all -line {^violation type:} [read $channel]]
    close $channel
    return $count
}
if {$widened > 0} {
    set count [violations $::env(BUILD_DIR)/route.drc.widened.rpt]
    if {$count == 0} { error "route: the rule check finds no fault on the layout with widened shapes" }
    puts "route: the rule check finds $count faults with the widened shapes in place, as it must"
}

# RELEASE
# Each held net loses its special copy and takes its own wire back, as it was.
foreach item $held {
    lassign $item net wire
    foreach special [$net getSWires] { odb::dbSWire_destroy $special }
    $net clearSpecial
    if {$wire ne "NULL"} { $wire attach $net }
}
set unrouted {}
dict for {name flag} $changed {
    if {[[$block findNet $name] getWire] eq "NULL"} { lappend unrouted $name }
}
if {[llength $unrouted]} { error "route: no wires on [join $unrouted]" }
set count [violations $::env(BUILD_DIR)/route.drc.rpt]
if {$count} { error "route: $count rule faults on the released layout (route.drc.rpt)" }
puts "route: the rule check finds no fault on the released layout"

write_stage route
