# MACRO CLOCK GATES
# Each SRAM wrapper of the patched RTL gates its macro's clock: a clock gate named
# WRAPPER.u_clock_gate.u_icg, whose enable is the wrapper's access enable (the macro's ce_in net) and
# whose test enable is test_mode, drives the macro's clock pin.

proc macro_instances {} {
    set macros {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getType] eq "BLOCK"} { lappend macros $inst }
    }
    lsort -command {apply {{a b} { string compare [$a getName] [$b getName] }}} $macros
}

proc wrapper_of {macro} {
    regsub {\.u_ram$} [$macro getName] ""
}

proc gate_name {macro} { return "[wrapper_of $macro].u_clock_gate.u_icg" }
proc gated_net_name {macro} { return "[wrapper_of $macro].gated_clk" }

proc net_loads {net} {
    lmap iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set iterm
    }
}

proc output_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return NULL
}

proc iterm_centre {iterm} {
    set box [[$iterm getInst] getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# The nets that drive the present clock gates' test enables all carry test_mode; a new gate takes the one
# with a load nearest to it, so that its wire stays short.
proc test_enable_nets {} {
    set nets [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match ICG* [[$inst getMaster] getName]]} continue
        set net [[$inst findITerm SE] getNet]
        if {$net ne "NULL"} { dict set nets [$net getName] $net }
    }
    dict values $nets
}

proc nearest_net {nets x y} {
    set best NULL
    set best_distance inf
    foreach net $nets {
        foreach iterm [net_loads $net] {
            lassign [iterm_centre $iterm] lx ly
            set distance [expr {abs($lx - $x) + abs($ly - $y)}]
            if {$distance < $best_distance} {
                set best $net
                set best_distance $distance
            }
        }
    }
    return $best
}

# In a netlist without a tree, the gate goes between the clock net and the macro's pin. In the routed
# layout, a leaf buffer that drives only its macro is replaced in place by the gate, which then drives
# the leaf's net; a leaf with other loads keeps them, and the gate goes after it. Returns the list of
# changes: {gate macro leaf_removed_or_empty}.
proc gate_macro_clocks {gate_master test_nets {placed 1}} {
    set block [ord::get_db_block]
    set changes {}
    foreach macro [macro_instances] {
        set clk [$macro findITerm clk]
        set ce [[$macro findITerm ce_in] getNet]
        set clock_net [$clk getNet]
        set leaf [output_driver $clock_net]
        set removed ""
        set place {}
        if {$leaf ne "NULL" && [llength [net_loads $clock_net]] == 1 && [string match BUF* [[[$leaf getInst] getMaster] getName]]} {
            # The gate takes the leaf's place, input and output net.
            set leaf_inst [$leaf getInst]
            set input_net [[single_input $leaf_inst] getNet]
            set place [list [$leaf_inst getLocation] [$leaf_inst getOrient]]
            set removed [$leaf_inst getName]
            odb::dbInst_destroy $leaf_inst
            set output_net $clock_net
        } else {
            # The gate goes between the macro's clock pin and its present net.
            set input_net $clock_net
            set output_net [odb::dbNet_create $block [gated_net_name $macro]]
            $clk disconnect
            $clk connect $output_net
            if {$placed} {
                set pin [$clk getBBox]
                set place [list [list [$pin xMin] [$pin yMin]] R0]
            }
        }
        if {$placed} {
            set pin [$clk getBBox]
            set se [nearest_net $test_nets [$pin xMin] [$pin yMin]]
        } else {
            set se [lindex $test_nets 0]
        }
        set gate [add_cell $gate_master [gate_name $macro] \
            [list CLK $input_net ENA $ce SE $se GCLK $output_net] $place]
        lappend changes [list [$gate getName] [$macro getName] $removed [$input_net getName] [$output_net getName] [$ce getName] [$se getName]]
    }
    return $changes
}

proc write_gate_list {path changes} {
    set file [open $path w]
    puts $file "# gate\tmacro\treplaced leaf\tclock in\tgated clock\tenable\ttest enable"
    foreach change $changes { puts $file [join $change "\t"] }
    close $file
}
