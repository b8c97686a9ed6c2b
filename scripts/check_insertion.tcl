set mode $::env(MODE)
set corner $::env(CORNER)
set item "insertion $mode $corner"
set limit 350.0
if {[info exists ::env(INSERTION_LIMIT_PS)]} {
    set limit $::env(INSERTION_LIMIT_PS)
}

proc give_up {message} {
    puts "FAIL $::item: $message"
    exit 1
}

# DESIGN AND CORNER
set threads [expr {[info exists ::env(CHECK_THREADS)] ? $::env(CHECK_THREADS) : 4}]
set spef [expr {[info exists ::env(SPEF_FILE)] ? $::env(SPEF_FILE) : ""}]
set sdc [file join [expr {[info exists ::env(CHECK_SDC_DIR)] ? $::env(CHECK_SDC_DIR) : "constraints"}] $mode.sdc]
set status [catch {
    set_thread_count $threads
    foreach lef [concat $::env(TECH_LEF) $::env(SC_LEFS) $::env(MACRO_LEFS)] {
        read_lef $lef
    }
    foreach lib [concat $::env(CORNER_LIB_FILES) $::env(MACRO_LIB_FILES)] {
        read_liberty $lib
    }
    read_def $::env(DEF_FILE)
    source $::env(FLOW_DIR)/netlist.tcl

    set ::clock_tree_built 1
    read_sdc $sdc
    if {$mode eq "shift"} {
        # OpenSTA passes no rising edge through a clock gate whose test input is held at 1, which leaves
        # every gated register without a clock arrival. The gate's delay does not depend on that input,
        # so its case analysis is lifted for this measurement.
        unset_case_analysis [get_ports test_mode]
    }

    source $::env(SET_RC_FILE)
    if {$spef ne ""} {
        read_spef $spef
    } else {
        # The tree is built with this layer's RC, so its wires are estimated the same way rather than with
        # the platform's clock default.
        set_wire_rc -clock -layer $::env(CTS_CLOCK_LAYER)
        estimate_parasitics -placement
    }
} message]
if {$status} {
    give_up "cannot load the design: $message"
}

# CLOCK PINS OF CORE_CLK
# Registers and macros are found in the netlist, not by the timer, so a pin that the clock does not reach
# is counted and fails.
set block [ord::get_db_block]
set sinks {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        set iterm [$inst findITerm clk]
    } elseif {[is_register $inst]} {
        set iterm [$inst findITerm CLK]
    } else {
        continue
    }
    if {$iterm eq "NULL"} {
        give_up "[$inst getName] ([$master getName]) has no clock pin"
    }
    set root [clock_root $iterm]
    if {$root eq ""} {
        give_up "the clock of [$inst getName] cannot be traced to a port"
    }
    if {$root eq "core_clk"} {
        lappend sinks $iterm
    }
}
if {[llength $sinks] == 0} {
    give_up "no register or macro is clocked from core_clk"
}

# PARASITICS OF THE TREE
# A clock net that the SPEF misses would be timed without wire, so every driver on the way from the port to
# a sink must be annotated.
if {$spef ne ""} {
    set visited [dict create]
    set tree_drivers [dict create]
    foreach iterm $sinks {
        set net [$iterm getNet]
        while {$net ne "NULL" && ![dict exists $visited [$net getName]]} {
            dict set visited [$net getName] 1
            lassign [driver_of $net] kind driver
            if {$kind eq "port"} {
                dict set tree_drivers [$driver getName] 1
            }
            if {$kind ne "cell"} break
            set inst [$driver getInst]
            dict set tree_drivers [string map {\\ ""} "[$inst getName]/[[$driver getMTerm] getName]"] 1
            if {[string match ICG* [[$inst getMaster] getName]]} {
                set next [$inst findITerm CLK]
            } else {
                set next [single_input $inst]
            }
            if {$next eq ""} break
            set net [$next getNet]
        }
    }
    sta::redirect_string_begin
    report_parasitic_annotation -report_unannotated
    set unannotated [sta::redirect_string_end]
    set bare {}
    foreach line [split $unannotated "\n"] {
        set name [string map {\\ ""} [string trim $line]]
        if {[dict exists $tree_drivers $name]} {
            lappend bare $name
        }
    }
    if {[llength $bare] > 0} {
        give_up "[llength $bare] clock tree drivers have no parasitics in $spef, first [lindex $bare 0]"
    }
    puts "NOTE $item: [dict size $tree_drivers] clock tree drivers, all annotated"
}

# LATENCY
# Late arrivals are read, so the figures carry the mode's late derate as the timing reports do.
set latencies {}
set missing {}
set macro_count 0
set macro_latest 0.0
set register_latest 0.0
foreach iterm $sinks {
    set pin [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    if {$pin eq "NULL" || $pin eq ""} {
        give_up "the timer does not know [[$iterm getInst] getName]"
    }
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
        lappend missing [get_full_name $pin]
        continue
    }
    if {[[[$iterm getInst] getMaster] isBlock]} {
        incr macro_count
        set macro_latest [expr {max($macro_latest, $arrival)}]
    } else {
        set register_latest [expr {max($register_latest, $arrival)}]
    }
    lappend latencies [list $arrival [get_full_name $pin]]
}
if {[llength $missing] > 0} {
    give_up "[llength $missing] of [llength $sinks] clock pins have no core_clk arrival, first [lindex $missing 0]"
}

set latencies [lsort -real -index 0 $latencies]
lassign [lindex $latencies 0] minimum earliest
lassign [lindex $latencies end] maximum latest
set sum 0.0
foreach entry $latencies {
    set sum [expr {$sum + [lindex $entry 0]}]
}
set mean [expr {$sum / [llength $latencies]}]
set skew [expr {$maximum - $minimum}]
set parasitics [expr {$spef ne "" ? "extracted" : "estimated"}]

puts [format "NOTE %s: %d clock pins (%d macros), %s parasitics, latest register %.1f ps, latest macro %.1f ps" \
    $item [llength $latencies] $macro_count $parasitics $register_latest $macro_latest]
puts "NOTE $item: latest pin $latest, earliest $earliest"
set figures [format "max %.1f ps, min %.1f, mean %.1f, skew %.1f, limit %s ps" $maximum $minimum $mean $skew $limit]
if {$maximum <= $limit} {
    puts "PASS $item: $figures"
} else {
    puts "FAIL $item: $figures"
    exit 1
}
