proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return [list cell $iterm] }
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} { return [list port $bterm] }
    }
    return {}
}

proc single_input {inst} {
    set inputs [lmap iterm [$inst getITerms] {
        if {![$iterm isInputSignal]} continue
        set iterm
    }]
    expr {[llength $inputs] == 1 ? [lindex $inputs 0] : ""}
}

proc is_register {inst} {
    regexp {^(SDF|DFF)} [[$inst getMaster] getName]
}

proc clock_root {iterm {through_gates 1}} {
    for {set depth 0} {$depth < 64} {incr depth} {
        set net [$iterm getNet]
        if {$net eq "NULL"} { return "" }
        lassign [driver_of $net] kind driver
        if {$kind eq "port"} { return [$driver getName] }
        if {$kind ne "cell"} { return "" }
        set inst [$driver getInst]
        if {[string match ICG* [[$inst getMaster] getName]]} {
            if {!$through_gates} { return "" }
            set iterm [$inst findITerm CLK]
        } else {
            set iterm [single_input $inst]
            if {$iterm eq ""} { return "" }
        }
    }
    return ""
}

proc crossing_sources {inst clock_of depth} {
    set found {}
    set pins [list [$inst findITerm D]]
    for {set level 0} {$level < $depth && [llength $pins]} {incr level} {
        set next {}
        foreach pin $pins {
            set net [$pin getNet]
            if {$net eq "NULL"} continue
            lassign [driver_of $net] kind driver
            if {$kind ne "cell"} continue
            set source [$driver getInst]
            if {[is_register $source]} {
                if {[dict exists $clock_of $source]} { lappend found [dict get $clock_of $source] }
                continue
            }
            foreach input [$source getITerms] {
                if {[$input isInputSignal]} { lappend next $input }
            }
        }
        set pins $next
    }
    lsort -unique $found
}
