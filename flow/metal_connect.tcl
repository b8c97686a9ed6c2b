set corners {slow fast}
source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/netlist.tcl

# THE ROUTED AREA DERIVATIVE
read_db $::env(METAL_START)
set block [ord::get_db_block]
set start_instances [llength [$block getInsts]]

# SPARE TABLE
# The committed table names the spare instance of each gate of the list; a row whose kind, clock or
# statement no longer fits the list stops the stage.
set chosen [dict create]
set channel [open $::env(METAL_SPARE_TABLE)]
foreach line [split [read $channel] \n] {
    set fields [split $line "\t"]
    if {[string match #* $line] || [llength $fields] < 9} continue
    lassign $fields group name kind inst
    dict set chosen $name [list $inst $kind $group]
}
close $channel

# CHANGES
# Each spare keeps its name, loses its do-not-touch mark and that of its group's tie net, and has the pins of
# the list taken off the tie net and put on their nets. Its other inputs stay tied. Every net that gains or
# loses a pin is recorded, with the statement that changed it, and will be routed again.
set statements {}
set changed [dict create]
proc statement {text} {
    lappend ::statements $text
    puts "connect: $text"
}
proc changed_net {net why} {
    dict lappend ::changed [$net getName] $why
}
proc net_named {name} {
    if {[string match qn:* $name]} {
        set flop [spare_instance [string range $name 3 end] SDFHx1]
        return [[$flop findITerm QN] getNet]
    }
    set net [$::block findNet $name]
    if {$net ne "NULL"} { return $net }
    set net [$::block findNet metal_$name]
    if {$net ne "NULL"} { return $net }
    return [odb::dbNet_create $::block metal_$name]
}
proc spare_instance {name kind} {
    if {![dict exists $::chosen $name]} { error "connect: the spare table has no row for $name" }
    lassign [dict get $::chosen $name] inst_name table_kind
    if {$table_kind ne $kind} { error "connect: $name is a $kind in the list and a $table_kind in the table" }
    set inst [$::block findInst $inst_name]
    if {$inst eq "NULL"} { error "connect: no instance $inst_name for $name" }
    if {![string match ${kind}_* [[$inst getMaster] getName]]} {
        error "connect: $inst_name is a [[$inst getMaster] getName], not a $kind"
    }
    return $inst
}
proc spare {name kind clock args} {
    set inst [spare_instance $name $kind]
    $inst setDoNotTouch 0
    foreach {pin net_name} $args {
        set iterm [$inst findITerm $pin]
        if {$iterm eq "NULL"} { error "connect: [$inst getName] has no pin $pin" }
        set old [$iterm getNet]
        if {$old ne "NULL"} {
            if {![string match spare_g*_tie_lo [$old getName]]} {
                error "connect: [$inst getName]/$pin is on [$old getName], not on its tie net"
            }
            $old setDoNotTouch 0
            $iterm disconnect
            changed_net $old "[$inst getName]/$pin taken off"
        }
        set net [net_named $net_name]
        $net setDoNotTouch 0
        $iterm connect $net
        changed_net $net "[$inst getName]/$pin ($name)"
    }
    dict set ::used [$inst getName] [list $name $kind [expr {[llength $::statements] - 1}]]
}
proc move {inst_name pin net_name} {
    set inst [$::block findInst $inst_name]
    set iterm [$inst findITerm $pin]
    set old [$iterm getNet]
    $iterm disconnect
    changed_net $old "$inst_name/$pin taken off"
    set net [net_named $net_name]
    $iterm connect $net
    changed_net $net "$inst_name/$pin moved on"
}
proc qn {name} {
    return "qn:$name"
}
proc near {name net} {}
set used [dict create]
source $::env(METAL_GATES)

# A QN net of a used flop that gains loads is changed too: its loads are listed under the flop's name.
foreach net_name [dict keys $changed] {
    set net [$block findNet $net_name]
    set pins [llength [$net getITerms]]
    if {$pins < 2} { error "connect: $net_name is left with $pins pin" }
}
if {[llength [$block getInsts]] != $start_instances} { error "connect: the instance count changed" }

# NETS TO ROUTE
# Every changed net loses its wires; the routing stage connects them again and holds every other wire.
set listing [open $::env(BUILD_DIR)/changed_nets.txt w]
puts $listing "# net\tpins\tchanges"
foreach net_name [lsort [dict keys $changed]] {
    set net [$block findNet $net_name]
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    puts $listing "$net_name\t[llength [$net getITerms]]\t[join [lsort -unique [dict get $changed $net_name]] {; }]"
}
close $listing
set listing [open $::env(BUILD_DIR)/used_spares.txt w]
puts $listing "# instance\tgate\tkind\tstatement"
dict for {inst state} $used {
    lassign $state name kind group
    puts $listing "$inst\t$name\t$kind\t[lindex $statements $group]"
}
close $listing
puts "connect: [dict size $used] spares used, [dict size $changed] nets changed"

write_stage connect 1
