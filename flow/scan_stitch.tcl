source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/netlist.tcl

read_stage $::env(STITCH_START)
read_constraints

set block [ord::get_db_block]

proc port_net {block name} {
    set term [$block findBTerm $name]
    set net [$term getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $term connect $net
    }
    return $net
}

# DOMAINS
set domains [dict create]
set clock_of [dict create]
foreach inst [$block getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]]} continue
    set clock [clock_root [$inst findITerm CLK]]
    if {$clock eq ""} {
        error "stitch: no clock port found for [$inst getName]"
    }
    dict lappend domains $clock $inst
    dict set clock_of $inst $clock
}

# A flop within a few gates of a register of the other clock receives a crossing, like a synchronizer's first
# stage, and must not end a chain.
set first_stages [dict create]
dict for {clock flops} $domains {
    puts "stitch: [llength $flops] scan flops on $clock"
    foreach inst $flops {
        foreach source_clock [crossing_sources $inst $clock_of 3] {
            if {$source_clock ne $clock} { dict set first_stages $inst 1 }
        }
    }
}
puts "stitch: [dict size $first_stages] flops receive a crossing"

# RESET FLOPS
# A chain's last flop drives scan_out in functional mode too, so it must take a known value in reset and keep
# it after. With the synchronizers' flops held at 0 (QN at 1) and scan and test mode off, a flop with a
# synchronous reset or a constant input sees a constant at D. It is settled when every register in its D cone
# is such a flop as well. A macro's read data starts unknown, so a cone through a macro is not settled.
set_case_analysis 0 [get_ports {scan_en test_mode}]
set held {}
foreach inst [$block getInsts] {
    if {[is_register $inst] && ![string match SDF* [[$inst getMaster] getName]]} {
        lappend held [get_pins -of_objects [get_cells [$inst getName]] -filter "name == QN"]
    }
}
set_case_analysis 1 $held
set reset_flops [dict create]
dict for {clock flops} $domains {
    foreach inst $flops {
        set value [sta::pin_sim_logic_value [get_pins -of_objects [get_cells [$inst getName]] -filter "name == D"]]
        if {$value in {0 1}} { dict set reset_flops $inst 1 }
    }
}
unset_case_analysis $held
unset_case_analysis [get_ports {scan_en test_mode}]

proc settled {inst} {
    if {![dict exists $::reset_flops $inst]} { return 0 }
    set seen [dict create]
    set pins [list [$inst findITerm D]]
    while {[llength $pins]} {
        set pins [lassign $pins pin]
        set net [$pin getNet]
        if {$net eq "NULL" || [dict exists $seen $net]} continue
        dict set seen $net 1
        lassign [driver_of $net] kind driver
        if {$kind ne "cell"} continue
        set source [$driver getInst]
        if {[[$source getMaster] isBlock]} { return 0 }
        if {[is_register $source]} {
            if {[string match SDF* [[$source getMaster] getName]] && ![dict exists $::reset_flops $source]} { return 0 }
            continue
        }
        foreach input [$source getITerms] {
            if {[$input isInputSignal]} { lappend pins $input }
        }
    }
    return 1
}
puts "stitch: [dict size $reset_flops] scan flops have a reset or a constant input"

# CHAINS
set chain_count [llength [lsearch -all -glob [lmap term [$block getBTerms] {$term getName}] scan_in*]]
set reg_chains $::env(SCAN_REG_CHAINS)
set chains_of [dict create reg_clk $reg_chains]
set core_chains {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
    if {$chain ni $reg_chains} { lappend core_chains $chain }
}
dict set chains_of core_clk $core_chains
if {[lsort [dict keys $domains]] ne [lsort [dict keys $chains_of]]} {
    error "stitch: scan flops on clocks [dict keys $domains], chains planned for [dict keys $chains_of]"
}

proc location {inst} {
    lassign [$inst getLocation] x y
    list [microns $x] [microns $y]
}

proc band_order {flops band direction} {
    set keyed {}
    foreach inst $flops {
        lassign [location $inst] x y
        set row [expr {int(floor($y / $band))}]
        set along [expr {$row % 2 == 0 ? $x : -$x}]
        lappend keyed [list [expr {$direction * $row}] $along $inst]
    }
    lmap item [lsort -integer -index 0 [lsort -real -index 1 $keyed]] { lindex $item 2 }
}

proc x_sorted {flops} {
    set keyed [lmap inst $flops { list [lindex [location $inst] 0] $inst }]
    lmap item [lsort -real -index 0 $keyed] { lindex $item 1 }
}

set orders [dict create]
dict for {clock flops} $domains {
    set chains [dict get $chains_of $clock]
    set count [llength $chains]
    set flops [x_sorted $flops]
    set total [llength $flops]
    set slices {}
    for {set slice 0} {$slice < $count} {incr slice} {
        set first [expr {$slice * $total / $count}]
        set last [expr {($slice + 1) * $total / $count - 1}]
        lappend slices [lrange $flops $first $last]
    }
    # A slice without a settled flop to end on borrows the nearest one in x from a neighbouring slice
    # that has more than one, so that every chain's output is known once reset has settled.
    set ends [lmap members $slices {
        llength [lmap inst $members { if {[dict exists $first_stages $inst] || ![settled $inst]} continue; set inst }]
    }]
    for {set slice 0} {$slice < $count} {incr slice} {
        if {[lindex $ends $slice] > 0} continue
        set x [lindex [location [lindex [lindex $slices $slice] end]] 0]
        set best ""
        foreach other [list [expr {$slice - 1}] [expr {$slice + 1}]] {
            if {$other < 0 || $other >= $count || [lindex $ends $other] < 2} continue
            foreach inst [lindex $slices $other] {
                if {[dict exists $first_stages $inst] || ![settled $inst]} continue
                set distance [expr {abs([lindex [location $inst] 0] - $x)}]
                if {$best eq "" || $distance < [lindex $best 0]} { set best [list $distance $other $inst] }
            }
        }
        if {$best eq ""} {
            error "stitch: chain [lindex $chains $slice] on $clock has no settled flop to end on, nor a neighbour to lend one"
        }
        lassign $best distance other inst
        set from [lindex $slices $other]
        lset slices $other [lreplace $from [lsearch -exact $from $inst] [lsearch -exact $from $inst]]
        lset slices $slice [concat [lindex $slices $slice] [list $inst]]
        lset ends $other [expr {[lindex $ends $other] - 1}]
        lset ends $slice 1
        puts [format "stitch: chain %d on %s borrows %s from chain %d to end on (%.1f um away in x)" \
            [lindex $chains $slice] $clock [$inst getName] [lindex $chains $other] $distance]
    }
    for {set slice 0} {$slice < $count} {incr slice} {
        set members [lindex $slices $slice]
        set half [expr {[llength $members] / 2}]
        set up [band_order [lrange $members 0 $half-1] $::env(SCAN_BAND) 1]
        set down [band_order [lrange $members $half end] $::env(SCAN_BAND) -1]
        set order [concat $up $down]
        set at [expr {[llength $order] - 1}]
        while {$at >= 0 && ([dict exists $first_stages [lindex $order $at]] || ![settled [lindex $order $at]])} {
            incr at -1
        }
        if {$at < 0} {
            error "stitch: chain [lindex $chains $slice] on $clock has no settled flop to end on"
        }
        set order [concat [lrange $order 0 $at-1] [lrange $order $at+1 end] [list [lindex $order $at]]]
        if {[llength $order] > $::env(SCAN_MAX_CHAIN)} {
            error "stitch: chain [lindex $chains $slice] on $clock has [llength $order] flops, over $::env(SCAN_MAX_CHAIN)"
        }
        dict set orders [lindex $chains $slice] [list $clock $order]
    }
}

# STITCH
set listing [open $::env(BUILD_DIR)/scan_chains.txt w]
foreach chain [lsort -integer [dict keys $orders]] {
    lassign [dict get $orders $chain] clock order
    set previous [port_net $block scan_in\[$chain\]]
    foreach inst $order {
        [$inst findITerm SI] connect $previous
        set previous [[$inst findITerm QN] getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $block "scan_q_[$inst getId]"]
            [$inst findITerm QN] connect $previous
        }
    }

    set output [$block findBTerm scan_out\[$chain\]]
    set tied [$output getNet]
    if {$tied ne "NULL"} {
        $output disconnect
        lassign [driver_of $tied] kind driver
        if {[llength [$tied getITerms]] == 1 && [llength [$tied getBTerms]] == 0 && $kind eq "cell"} {
            odb::dbInst_destroy [$driver getInst]
            odb::dbNet_destroy $tied
        }
    }
    $output connect $previous

    puts [format "stitch: chain %d on %s, %d flops, from %s to %s" $chain $clock [llength $order] \
        [[lindex $order 0] getName] [[lindex $order end] getName]]
    puts $listing "chain $chain $clock [llength $order]"
    foreach inst $order {
        puts $listing "  [$inst getName]"
    }
}
close $listing

write_stage stitch 1
