# Every macro's clock pin is driven through a clock gate whose enable is that macro's access enable and
# whose test enable is test_mode, and whose clock comes from core_clk.
#
#   DEF_FILE=layout.def openroad -no_init -no_splash -exit scripts/check_macro_gates.tcl
#
# The enable counts as the macro's access enable when the gate's ENA and the macro's ce_in are on one
# net, or on nets that buffers join to one driver. The test enable counts as test_mode when it reaches
# the test_mode port through buffers and an even number of inverters. Each failure is a FAIL line, and the
# script exits 1 on any, and on a layout without macros.
foreach lef [concat $::env(TECH_LEF) $::env(SC_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
}
read_def $::env(DEF_FILE)
source $::env(FLOW_DIR)/netlist.tcl

set block [ord::get_db_block]
set name [file tail $::env(DEF_FILE)]

proc is_buffer {inst} { string match BUF* [[$inst getMaster] getName] }
proc is_inverter {inst} { string match INV* [[$inst getMaster] getName] }

# Walks up from a net through buffers, and through inverters when allowed, to the first other driver.
# Returns {kind name inversions}: kind is port, cell or none.
proc source_of {net {through_inverters 0}} {
    set inversions 0
    for {set depth 0} {$depth < 32} {incr depth} {
        if {$net eq "NULL"} { return [list none "" $inversions] }
        lassign [driver_of $net] kind driver
        if {$kind eq "port"} { return [list port [$driver getName] $inversions] }
        if {$kind ne "cell"} { return [list none "" $inversions] }
        set inst [$driver getInst]
        if {[is_buffer $inst] || ($through_inverters && [is_inverter $inst])} {
            if {[is_inverter $inst]} { incr inversions }
            set net [[single_input $inst] getNet]
            continue
        }
        return [list cell "[$inst getName]/[[$driver getMTerm] getName]" $inversions]
    }
    return [list none "" $inversions]
}

# GATE SIZE AND PLACE
# Only where MACRO_GATE_MIN_CELL and MACRO_GATE_DISTANCE are given. The gate is the first cell above the
# clock pin that is not a buffer, so that a gate with a buffer left between it and the pin is still judged
# here, while the buffer fails the structure rule. The drive is read from the cell name (ICGx5p33DC
# drives 5.33), and distances run from a cell's centre to the pin's, in microns along x and y.
set sizing [expr {[info exists ::env(MACRO_GATE_MIN_CELL)] && [info exists ::env(MACRO_GATE_DISTANCE)]}]
set gate_notes {}
set gate_failures {}

proc drive_of {master} {
    if {![regexp {^ICGx(\d+)(?:p(\d+))?} $master -> whole fraction]} { return 0 }
    expr {$whole + ($fraction eq "" ? 0 : double("0.$fraction"))}
}

proc distance_to {inst pin} {
    set box [$inst getBBox]
    set pin_box [$pin getBBox]
    set dx [expr {abs(([$box xMin] + [$box xMax]) - ([$pin_box xMin] + [$pin_box xMax])) / 2.0}]
    set dy [expr {abs(([$box yMin] + [$box yMax]) - ([$pin_box yMin] + [$pin_box yMax])) / 2.0}]
    expr {($dx + $dy) / [[ord::get_db_block] getDefUnits]}
}

proc judge_gate {macro clk} {
    lassign [driver_of [$clk getNet]] kind driver
    if {$kind ne "cell"} {
        lappend ::gate_failures "$macro: the clock pin has no driver"
        return
    }
    set pin_driver [$driver getInst]
    set inst $pin_driver
    for {set depth 0} {$depth < 32 && [is_buffer $inst]} {incr depth} {
        set input [single_input $inst]
        if {$input eq ""} break
        lassign [driver_of [$input getNet]] kind driver
        if {$kind ne "cell"} break
        set inst [$driver getInst]
    }
    set cell [[$inst getMaster] getName]
    if {![string match ICG* $cell]} {
        lappend ::gate_failures "$macro: no clock gate above the clock pin, whose first cell past buffers is $cell"
        return
    }
    set distance [distance_to $inst $clk]
    set note [format "%s: gate %s %.3f um from the clock pin" $macro $cell $distance]
    if {$pin_driver ne $inst} {
        append note [format ", which %s %s drives from %.3f um" [[$pin_driver getMaster] getName] [$pin_driver getName] \
            [distance_to $pin_driver $clk]]
    }
    lappend ::gate_notes $note
    if {[drive_of $cell] < [drive_of $::env(MACRO_GATE_MIN_CELL)]} {
        lappend ::gate_failures "$macro: gate [$inst getName] is $cell, weaker than $::env(MACRO_GATE_MIN_CELL)"
    }
    if {$distance > $::env(MACRO_GATE_DISTANCE)} {
        lappend ::gate_failures [format "%s: gate %s stands %.3f um from the clock pin, more than %s um" \
            $macro [$inst getName] $distance $::env(MACRO_GATE_DISTANCE)]
    }
}

if {$sizing && [drive_of $::env(MACRO_GATE_MIN_CELL)] == 0} {
    puts "FAIL macro clock gates $name: $::env(MACRO_GATE_MIN_CELL) is not a clock gate of known drive"
    exit 1
}

set macros 0
set failures {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    incr macros
    set macro [$inst getName]
    set clk [$inst findITerm clk]
    set net [$clk getNet]
    if {$sizing} {
        judge_gate $macro $clk
    }
    lassign [driver_of $net] kind driver
    if {$kind ne "cell" || ![string match ICG* [[[$driver getInst] getMaster] getName]]} {
        set what [expr {$kind eq "cell" ? [[[$driver getInst] getMaster] getName] : "no clock gate"}]
        lappend failures "$macro: clock pin driven by $what, not by a clock gate"
        continue
    }
    set gate [$driver getInst]
    set gate_name [$gate getName]
    set enable [source_of [[$gate findITerm ENA] getNet]]
    set access [source_of [[$inst findITerm ce_in] getNet]]
    if {[lindex $enable 0] eq "none" || [lrange $enable 0 1] ne [lrange $access 0 1]} {
        lappend failures "$macro: gate $gate_name has enable from [lindex $enable 1], the macro's ce_in from [lindex $access 1]"
    }
    lassign [source_of [[$gate findITerm SE] getNet] 1] se_kind se_name se_inversions
    if {$se_kind ne "port" || $se_name ne "test_mode" || $se_inversions % 2} {
        lappend failures "$macro: gate $gate_name has test enable from $se_kind $se_name with $se_inversions inversions, not test_mode"
    }
    set root [clock_root [$gate findITerm CLK]]
    if {$root ne "core_clk"} {
        lappend failures "$macro: gate $gate_name is clocked from '$root', not core_clk"
    }
    if {[llength [lmap iterm [$net getITerms] { if {[$iterm isInputSignal]} { set iterm } else continue }]] != 1} {
        lappend failures "$macro: gate $gate_name drives other loads beside the macro"
    }
}
if {$macros == 0} {
    lappend failures "no macro in the layout"
}
foreach failure $failures {
    puts "FAIL macro clock gates $name: $failure"
}
if {[llength $failures]} {
    puts "FAIL macro clock gates $name: [llength $failures] faults in $macros macros"
} else {
    puts "PASS macro clock gates $name: each of $macros macro clock pins is driven by a clock gate on its own ce_in and on test_mode"
}
if {$sizing} {
    foreach note $gate_notes {
        puts "NOTE macro gate cells $name: $note"
    }
    foreach failure $gate_failures {
        puts "FAIL macro gate cells $name: $failure"
    }
    if {[llength $gate_failures]} {
        puts "FAIL macro gate cells $name: [llength $gate_failures] faults in $macros macros"
    } else {
        puts "PASS macro gate cells $name: each of the $macros macros' gates is $::env(MACRO_GATE_MIN_CELL) or stronger and within $::env(MACRO_GATE_DISTANCE) um of its macro's clock pin"
    }
}
exit [expr {[llength $failures] + [llength $gate_failures] > 0}]
