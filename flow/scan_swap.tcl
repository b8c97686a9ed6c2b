source $::env(FLOW_DIR)/common.tcl

read_stage pdn
read_constraints

set block [ord::get_db_block]
set db [ord::get_db]

proc port_net {block name} {
    set term [$block findBTerm $name]
    set net [$term getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $term connect $net
    }
    return $net
}

# SWAP
set scan_enable [port_net $block scan_en]
set swapped 0
set kept {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^DFF([HL])QN(x\d+)(_ASAP7_75t_\w+)$} $master -> edge drive suffix]} {
        if {[string match DFF* $master] || [string match SDF* $master]} {
            dict incr kept $master
        }
        continue
    }
    set scan_master [$db findMaster SDF${edge}${drive}${suffix}]
    if {$scan_master eq "NULL"} {
        error "scan: no scan twin for $master"
    }
    set name [$inst getName]
    set connections {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
            lappend connections [[$iterm getMTerm] getName] $net
        }
    }
    odb::dbInst_destroy $inst
    set inst [odb::dbInst_create $block $scan_master $name]
    foreach {pin net} $connections {
        [$inst findITerm $pin] connect $net
    }
    [$inst findITerm SE] connect $scan_enable
    incr swapped
}
puts "scan: $swapped flops swapped to scan flops"
dict for {master count} $kept {
    puts "scan: $count $master left out of the chains"
}

source $::env(FLOW_DIR)/macro_gates.tcl

global_connect
write_stage scan
