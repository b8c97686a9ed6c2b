set corners {slow fast}
source $::env(FLOW_DIR)/common.tcl

proc read_eco_constraints {} {
    set ::clock_tree_built 1
    set ::sdc_scan_free 1
    read_sdc $::env(SDC_FILE)
    source $::env(KIT_SET_RC)
    set_dont_use $::env(ECO_DONT_USE)
    set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
        -clock $::env(MIN_CLOCK_LAYER)-$::env(MAX_CLOCK_LAYER)
}

proc is_fill {inst} {
    string match FILLER_* [$inst getName]
}

# INSTANCE SNAPSHOTS
# A snapshot holds each instance's master, place and connections, so that a later one shows what a step
# changed and which nets need new wires.
proc instance_state {inst} {
    set pins [lsort [lmap iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        list [[$iterm getMTerm] getName] [$net getName]
    }]]
    list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient] $pins
}

proc snapshot {} {
    set state [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        if {[is_fill $inst]} continue
        dict set state [$inst getName] [instance_state $inst]
    }
    return $state
}

proc changed_instances {before} {
    set changed {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[is_fill $inst]} continue
        set name [$inst getName]
        if {![dict exists $before $name] || [dict get $before $name] ne [instance_state $inst]} {
            lappend changed $inst
        }
    }
    return $changed
}

proc lock_unchanged {changed} {
    set free [dict create]
    foreach inst $changed { dict set free [$inst getName] 1 }
    set locked {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[dict exists $free [$inst getName]] || [$inst getPlacementStatus] ne "PLACED"} continue
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
    return $locked
}

proc unlock {locked} {
    foreach inst $locked { $inst setPlacementStatus PLACED }
}

# Every net on a changed instance loses its wires, along with the nets of removed instances that the
# caller names, and the router then connects them again.
proc clear_wires {changed {nets {}}} {
    set block [ord::get_db_block]
    set cleared [dict create]
    foreach name $nets {
        set net [$block findNet $name]
        if {$net ne "NULL"} { dict set cleared $name $net }
    }
    foreach inst $changed {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
            dict set cleared [$net getName] $net
        }
    }
    dict for {name net} $cleared {
        set wire [$net getWire]
        if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    }
    return [dict keys $cleared]
}

proc remove_fill {} {
    set removed 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {[is_fill $inst]} {
            odb::dbInst_destroy $inst
            incr removed
        }
    }
    return $removed
}

proc route_cleared {name} {
    global_route -end_incremental -congestion_report_file $::env(BUILD_DIR)/$name.congestion.rpt
    detailed_route -output_drc $::env(BUILD_DIR)/$name.drc.rpt \
        -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER)
}

proc extract_and_read {name} {
    set_layer_rc -layer M8 -resistance 8.4e-3
    set_layer_rc -layer M9 -resistance 8.9e-3
    extract_parasitics -ext_model_file $::env(KIT_RCX_RULES)
    write_spef $::env(BUILD_DIR)/$name.spef
    foreach corner $::corners {
        read_spef -corner $corner $::env(BUILD_DIR)/$name.spef
    }
}

proc report_eco_stage {name} {
    report_stage $name
    report_check_types -max_slew -max_capacitance -max_fanout -violators > $::env(BUILD_DIR)/$name.electrical.txt
}
