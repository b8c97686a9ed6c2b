source $::env(FLOW_DIR)/common.tcl

# SCRATCH SESSION
# The router moves wires of other nets, clock trunks included, whatever their marks. So it works on a
# scratch copy read from the connected DEF, in which every net but the changed ones is made special with
# its wires as special wiring, which the router holds as fixed shapes. Only the changed nets' wiring is
# taken from here, and spliced into the connected DEF.
read_def $::env(BUILD_DIR)/connect.def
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
set held 0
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
        odb::dbWire_destroy $wire
    }
    $net setSpecial
    incr held
}
puts "route: $held nets held as special wiring ($shapes shapes), [dict size $changed] nets to route"

# ROUTING OF THE CHANGED NETS
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
global_route -congestion_report_file $::env(BUILD_DIR)/route_changed.congestion.rpt -verbose
detailed_route -output_drc $::env(BUILD_DIR)/route_changed.drc.rpt \
    -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER)

set unrouted {}
dict for {name flag} $changed {
    if {[[$block findNet $name] getWire] eq "NULL"} { lappend unrouted $name }
}
if {[llength $unrouted]} { error "route: no wires on [join $unrouted]" }
write_def $::env(BUILD_DIR)/route_changed.def
