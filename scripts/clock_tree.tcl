foreach lef [concat $::env(TECH_LEF) $::env(SC_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
}
read_def $::env(DEF_FILE)
source $::env(FLOW_DIR)/netlist.tcl

# The clock network from each clock port, through buffers, inverters and clock gates, down to the
# register and macro pins, written in a form that two layouts can be compared by. Cells are named
# without their flavour, so a Vt swap is no change of structure, unless CLOCK_TREE_FLAVOURS is 1.
proc cell_name {inst} {
    set master [[$inst getMaster] getName]
    if {[info exists ::env(CLOCK_TREE_FLAVOURS)] && $::env(CLOCK_TREE_FLAVOURS) == 1} { return $master }
    regsub {_ASAP7_75t_(L|R|SL)$} $master ""
}
proc pin_name {iterm} { return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" }

set block [ord::get_db_block]
set lines {}
set pending [lmap port {core_clk reg_clk} { [$block findBTerm $port] getNet }]
set seen [dict create]
while {[llength $pending]} {
    set pending [lassign $pending net]
    if {[dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    lassign [driver_of $net] kind driver
    set source [expr {$kind eq "port" ? [$driver getName] : [pin_name $driver]}]
    set loads {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        lappend loads [pin_name $iterm]
        if {[[$inst getMaster] isBlock] || [is_register $inst]} continue
        set output {}
        if {[string match ICG* [[$inst getMaster] getName]]} {
            if {[[$iterm getMTerm] getName] ne "CLK"} continue
            set output [$inst findITerm GCLK]
        } elseif {[single_input $inst] ne ""} {
            foreach candidate [$inst getITerms] {
                if {[$candidate isOutputSignal]} { set output $candidate }
            }
        }
        if {$output eq "" || [$output getNet] eq "NULL"} continue
        lassign [$inst getLocation] x y
        lappend lines "cell [$inst getName] [cell_name $inst] $x $y [$inst getOrient]"
        lappend pending [$output getNet]
    }
    lappend lines "net $source -> [join [lsort $loads] { }]"
}
set file [open $::env(CLOCK_TREE_FILE) w]
puts $file [join [lsort -unique $lines] "\n"]
close $file
puts "clock tree: [dict size $seen] nets written to $::env(CLOCK_TREE_FILE)"
