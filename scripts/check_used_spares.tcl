set name [expr {[info exists ::env(DEF_FILE)] ? [file tail $::env(DEF_FILE)] : "layout"}]

proc give_up {message} {
    puts "FAIL spare use $::name: $message"
    exit 1
}

# INPUTS
foreach variable {DEF_FILE SPARE_LIST START_SPARE_LIST CHANGE_LIST SPARE_TIE TECH_LEF SC_LEFS MACRO_LEFS FLOW_DIR} {
    if {![info exists ::env($variable)] || [string trim $::env($variable)] eq ""} {
        give_up "no $variable given"
    }
}
foreach path [list $::env(DEF_FILE) $::env(SPARE_LIST) $::env(START_SPARE_LIST) $::env(CHANGE_LIST)] {
    if {![file readable $path] || [file size $path] == 0} {
        give_up "$path is missing or empty"
    }
}
set tie_cell $::env(SPARE_TIE)
set remaining_name [file tail $::env(SPARE_LIST)]
set change_name [file tail $::env(CHANGE_LIST)]

# SPARE LISTS
# instance cell x_um y_um orientation clock, after one header line
proc read_spare_list {path} {
    set listed [dict create]
    set channel [open $path]
    set number 0
    while {[gets $channel line] >= 0} {
        incr number
        set line [string trim $line]
        if {$line eq "" || [string index $line 0] eq "#"} continue
        set fields [regexp -all -inline {\S+} $line]
        lassign $fields instance cell x y orientation clock
        if {[llength $fields] != 6 || ![string is double -strict $x] || ![string is double -strict $y]
            || ![regexp {^spare_g\d+_[A-Za-z0-9]+$} $instance]} {
            close $channel
            give_up "line $number of $path not understood: $line"
        }
        if {[dict exists $listed $instance]} {
            close $channel
            give_up "$instance is listed twice in $path"
        }
        dict set listed $instance [lrange $fields 1 end]
    }
    close $channel
    if {[dict size $listed] == 0} {
        give_up "$path names no spare cell"
    }
    return $listed
}

set remaining [read_spare_list $::env(SPARE_LIST)]
set start [read_spare_list $::env(START_SPARE_LIST)]

# CHANGE LIST
# instance, cell, gate, RTL statement and pin-net pairs, tab-separated, after one header line
set changes [dict create]
set channel [open $::env(CHANGE_LIST)]
set number 0
while {[gets $channel line] >= 0} {
    incr number
    if {[string trim $line] eq "" || [string index $line 0] eq "#"} continue
    set fields [split $line \t]
    lassign $fields instance cell gate statement pins
    set pins [regexp -all -inline {\S+} $pins]
    if {[llength $fields] != 5 || [llength $pins] < 4 || [llength $pins] % 2} {
        close $channel
        give_up "line $number of $change_name not understood: $line"
    }
    if {[dict exists $changes $instance]} {
        close $channel
        give_up "$instance is listed twice in $change_name"
    }
    dict set changes $instance [list $cell $gate $pins]
}
close $channel
if {[dict size $changes] == 0} {
    give_up "$change_name names no used spare"
}

# LAYOUT
if {[catch {
    foreach lef [concat $::env(TECH_LEF) $::env(SC_LEFS) $::env(MACRO_LEFS)] {
        read_lef $lef
    }
    read_def $::env(DEF_FILE)
    source $::env(FLOW_DIR)/netlist.tcl
} message]} {
    give_up "cannot read the layout: $message"
}
set block [ord::get_db_block]
set dbu [$block getDefUnits]

set spares [dict create]
foreach inst [$block getInsts] {
    if {[string match spare_g* [$inst getName]]} {
        dict set spares [$inst getName] $inst
    }
}
if {[dict size $spares] == 0} {
    give_up "no spare cell (spare_g<NN>_<kind>) in the layout"
}
set used [lsort [lmap instance [dict keys $spares] { if {[dict exists $remaining $instance]} continue; set instance }]]

set faults [dict create]
proc fault {check detail} {
    dict lappend ::faults $check $detail
}

proc report {check summary} {
    if {![dict exists $::faults $check]} {
        puts "PASS spare use $::name: $check: $summary"
        return
    }
    set found [dict get $::faults $check]
    foreach detail [lrange $found 0 19] {
        puts "FAIL spare use $::name: $check: $detail"
    }
    if {[llength $found] > 20} {
        puts "FAIL spare use $::name: $check: [expr {[llength $found] - 20}] more faults"
    }
}

proc is_tie {inst} {
    string match TIE* [[$inst getMaster] getName]
}

proc pin_name {iterm} {
    [$iterm getMTerm] getName
}

proc signal_pins {inst} {
    lmap iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND}} continue
        set iterm
    }
}

# Loads of a net apart from the scan path. A flop's SI and a scan_out port belong to the chain, and buffers
# and inverters are followed to their own loads.
proc logic_loads {net {depth 0}} {
    if {$net eq "NULL" || $depth > 16} { return {} }
    set found {}
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT" && ![string match scan_out* [$bterm getName]]} {
            lappend found "port [$bterm getName]"
        }
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[is_register $inst] && [pin_name $iterm] eq "SI"} continue
        if {[regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]} {
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal]} {
                    lappend found {*}[logic_loads [$output getNet] [expr {$depth + 1}]]
                }
            }
        } else {
            lappend found "[$inst getName]/[pin_name $iterm]"
        }
    }
    return $found
}

proc load_count {net} {
    if {$net eq "NULL"} { return 0 }
    set count 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} { incr count }
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT"} { incr count }
    }
    return $count
}

# LIST
# The remaining list and the used spares together are the start's spare list, line for line.
dict for {instance entry} $remaining {
    if {![dict exists $start $instance]} {
        fault list "$instance of $remaining_name is not in the start's list"
    } elseif {[dict get $start $instance] ne $entry} {
        fault list "$instance is listed as '$entry', the start's list gives '[dict get $start $instance]'"
    }
    if {![dict exists $spares $instance]} {
        fault list "$instance of $remaining_name is not in the layout"
    }
}
foreach instance [dict keys $spares] {
    if {![dict exists $start $instance]} {
        fault list "$instance is in the layout but not in the start's list"
    }
}
dict for {instance entry} $start {
    if {[dict exists $remaining $instance]} continue
    if {![dict exists $spares $instance]} {
        fault list "$instance of the start's list is neither in the layout nor in $remaining_name"
        continue
    }
    lassign $entry cell x y orientation
    set inst [dict get $spares $instance]
    lassign [$inst getLocation] at_x at_y
    set master [[$inst getMaster] getName]
    if {$master ne $cell || abs($at_x / double($dbu) - $x) > 0.0005 || abs($at_y / double($dbu) - $y) > 0.0005
        || [$inst getOrient] ne $orientation} {
        fault list [format "%s is %s at (%.3f %.3f) %s, the start's list gives %s at (%s %s) %s" $instance $master \
            [expr {$at_x / double($dbu)}] [expr {$at_y / double($dbu)}] [$inst getOrient] $cell $x $y $orientation]
    }
}
report list [format "%d remaining and %d used spares are the %d of the start's list, each used one of the cell, place and orientation listed there" \
    [dict size $remaining] [llength $used] [dict size $start]]

# CHANGE LIST
# Each used spare is in the change list with its cell and exactly the connections of the layout.
foreach instance $used {
    if {![dict exists $changes $instance]} {
        fault changes "$instance is used but not in $change_name"
        continue
    }
    set inst [dict get $spares $instance]
    lassign [dict get $changes $instance] cell gate pins
    set master [[$inst getMaster] getName]
    if {$master ne $cell} {
        fault changes "$instance is $master, $change_name gives $cell"
    }
    set connected [dict create]
    foreach iterm [signal_pins $inst] {
        if {[$iterm getNet] ne "NULL"} {
            dict set connected [pin_name $iterm] [[$iterm getNet] getName]
        }
    }
    foreach {pin net} $pins {
        if {![dict exists $connected $pin]} {
            fault changes "$instance pin $pin is unconnected, $change_name gives $net"
        } elseif {[dict get $connected $pin] ne $net} {
            fault changes "$instance pin $pin is on [dict get $connected $pin], $change_name gives $net"
        }
    }
    dict for {pin net} $connected {
        if {![dict exists $pins $pin]} {
            fault changes "$instance pin $pin is on $net, which $change_name does not give"
        }
    }
}
foreach instance [dict keys $changes] {
    if {[dict exists $remaining $instance]} {
        fault changes "$instance of $change_name is still in $remaining_name"
    } elseif {![dict exists $spares $instance]} {
        fault changes "$instance of $change_name is not in the layout"
    }
}
report changes "each of the [llength $used] used spares is in $change_name with its cell and the pins and nets of the layout"

# USED SPARES
# An input may stay on a tie cell only where the change list puts it there, as for an AOI22 or OAI22 used
# as a two-input gate.
set driven_inputs 0
set kept_ties 0
set driving_outputs 0
foreach instance $used {
    set inst [dict get $spares $instance]
    set listed_pins [expr {[dict exists $changes $instance] ? [lindex [dict get $changes $instance] 2] : {}}]
    set register [is_register $inst]
    foreach iterm [signal_pins $inst] {
        set pin [pin_name $iterm]
        set net [$iterm getNet]
        if {[$iterm isOutputSignal]} {
            if {$net eq "NULL"} {
                fault used "$instance output $pin is unconnected"
                continue
            }
            set loads [expr {$register ? [llength [logic_loads $net]] : [load_count $net]}]
            if {$loads == 0} {
                set where [expr {$register ? "beyond the scan chain" : "at all"}]
                fault used "$instance output $pin drives no load $where on net [$net getName]"
            } else {
                incr driving_outputs
            }
            continue
        }
        if {![$iterm isInputSignal]} continue
        if {$net eq "NULL"} {
            fault used "$instance pin $pin is unconnected"
            continue
        }
        lassign [driver_of $net] kind driver
        if {$kind eq ""} {
            fault used "$instance pin $pin is on net [$net getName], which has no driver"
        } elseif {$kind eq "cell" && [is_tie [$driver getInst]]} {
            if {[dict exists $listed_pins $pin] && [dict get $listed_pins $pin] eq [$net getName]} {
                incr kept_ties
            } else {
                fault used "$instance pin $pin is on tie net [$net getName], which $change_name does not give"
            }
        } else {
            incr driven_inputs
        }
    }
}
report used "[llength $used] used spares, $driven_inputs inputs driven by logic, $kept_ties kept on a tie cell as $change_name gives, $driving_outputs outputs each driving at least one load (a flop's beyond the scan chain)"

# REMAINING SPARES
# Inputs and a flop's D stay on the group's tie cell, outputs stay open, and a flop's QN feeds the scan
# chain alone.
set tie_nets [dict create]
dict for {instance inst} $spares {
    if {[[$inst getMaster] getName] ne $tie_cell} continue
    regexp {^(spare_g\d+)_} $instance -> group
    foreach iterm [signal_pins $inst] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            dict set tie_nets $group [$iterm getNet]
        }
    }
}
set tied_inputs 0
set open_outputs 0
dict for {instance entry} $remaining {
    if {![dict exists $spares $instance]} continue
    set inst [dict get $spares $instance]
    if {[[$inst getMaster] getName] eq $tie_cell} continue
    regexp {^(spare_g\d+)_} $instance -> group
    set tie_net [expr {[dict exists $tie_nets $group] ? [dict get $tie_nets $group] : "NULL"}]
    set register [is_register $inst]
    foreach iterm [signal_pins $inst] {
        set pin [pin_name $iterm]
        set net [$iterm getNet]
        if {[$iterm isOutputSignal]} {
            if {$register} {
                set loads [logic_loads $net]
                if {[llength $loads]} {
                    fault remaining "$instance output $pin drives [llength $loads] loads beyond the scan chain: [join [lrange $loads 0 2] {, }]"
                    continue
                }
            } elseif {[load_count $net]} {
                fault remaining "$instance output $pin drives [load_count $net] loads on net [$net getName]"
                continue
            }
            incr open_outputs
            continue
        }
        if {![$iterm isInputSignal] || ($register && $pin ne "D")} continue
        if {$tie_net eq "NULL" || $net ne $tie_net} {
            set on [expr {$net eq "NULL" ? "unconnected" : "on net [$net getName]"}]
            fault remaining "$instance pin $pin is $on, not on its group's tie net"
        } else {
            incr tied_inputs
        }
    }
}
report remaining "[dict size $remaining] remaining spares, $tied_inputs logic inputs and flop D pins on their group's tie net, $open_outputs outputs open (flops' QN on the scan chain alone)"

# RESULT
set total 0
dict for {check found} $faults {
    incr total [llength $found]
}
if {$total} {
    puts "FAIL spare use $name: $total faults"
    exit 1
}
puts "PASS spare use $name: [llength $used] used and [dict size $remaining] remaining spares as $change_name and $remaining_name give"
