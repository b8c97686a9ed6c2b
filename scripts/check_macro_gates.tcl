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

set macros 0
set failures {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    incr macros
    set macro [$inst getName]
    set clk [$inst findITerm clk]
    set net [$clk getNet]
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
    exit 1
}
puts "PASS macro clock gates $name: each of $macros macro clock pins is driven by a clock gate on its own ce_in and on test_mode"
