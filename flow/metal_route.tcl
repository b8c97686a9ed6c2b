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
            }
            incr shapes
        }
        $wire detach
    }
    $net setSpecial
    lappend held [list $net $wire]
}
puts "route: [llength $held] nets held ($shapes shapes), [dict size $changed] nets to route"

# ROUTING OF THE CHANGED NETS
# A new wire beside a held one adds coupling to it, which moves the held net's delay and, beside a clock
# trunk, the block's clock arrivals. So the changed nets keep twice the least spacing.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
create_ndr -name metal_spaced -spacing *2
dict for {name flag} $changed {
    assign_ndr -ndr metal_spaced -net $name
}
global_route -congestion_report_file $::env(BUILD_DIR)/route.congestion.rpt -verbose
detailed_route -output_drc $::env(BUILD_DIR)/route.drc.rpt \
    -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER)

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

write_stage route
