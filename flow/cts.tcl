set corners {slow fast}
source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/netlist.tcl

read_stage place
read_constraints
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_CLOCK_LAYER)-$::env(MAX_CLOCK_LAYER)
run_hook cts

set block [ord::get_db_block]

# TREE
# The macros' clock pins stay on the clock net, so the tree builder balances them with the registers on
# the one tree and gives each macro a leaf of its own.
set_wire_rc -clock -layer $::env(CTS_CLOCK_LAYER)
set tool_args [expr {[info exists ::env(CTS_TOOL_ARGS)] ? $::env(CTS_TOOL_ARGS) : ""}]
clock_tree_synthesis -root_buf $::env(CTS_ROOT_BUFFER) -buf_list $::env(CTS_BUFFER) -apply_ndr none {*}$tool_args

# MACRO GATES
# The tree builder roots a tree on every gated net, even one whose only sink is a macro's clock pin. A gate
# that serves one macro alone is sized and placed to drive that pin itself, so the buffers between them
# come out again and the pin goes back on the gate's output.
proc clock_loads {net} {
    set loads [lmap iterm [$net getITerms] { if {![$iterm isInputSignal]} continue; set iterm }]
    expr {[llength [$net getBTerms]] ? [concat $loads [$net getBTerms]] : $loads}
}

set macros [lmap inst [$block getInsts] { if {![[$inst getMaster] isBlock]} continue; set inst }]
set unbuffered 0
foreach macro $macros {
    set pin [$macro findITerm clk]
    set net [$pin getNet]
    set buffers {}
    while {$net ne "NULL" && [llength [clock_loads $net]] == 1} {
        lassign [driver_of $net] kind driver
        if {$kind ne "cell"} break
        set source [$driver getInst]
        if {[string match ICG* [[$source getMaster] getName]]} {
            if {[llength $buffers]} {
                $pin disconnect
                $pin connect $net
                foreach buffer $buffers {
                    set output [[lindex [lmap iterm [$buffer getITerms] { if {![$iterm isOutputSignal]} continue; set iterm }] 0] getNet]
                    odb::dbInst_destroy $buffer
                    if {[llength [$output getITerms]] == 0 && [llength [$output getBTerms]] == 0} {
                        odb::dbNet_destroy $output
                    }
                }
                incr unbuffered [llength $buffers]
            }
            break
        }
        set input [single_input $source]
        if {$input eq ""} break
        lappend buffers $source
        set net [$input getNet]
    }
}
puts "cts: $unbuffered buffers taken out between macro clock gates and their macros"

# TRUNK
# Clock nets that reach no register or macro are the trunk, which routes on the clock layers at double
# spacing. Its width stays the least one, because M5 and M6 take no width between that and five times it
# (their width tables), and the router writes a wider rule as taper of least width.
create_ndr -name clock_trunk -width *1 -spacing *2
set pending [lmap port {core_clk reg_clk} { [$block findBTerm $port] getNet }]
set trunk 0
while {[llength $pending]} {
    set pending [lassign $pending net]
    set leaf 0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[[$inst getMaster] isBlock] || [is_register $inst]} {
            set leaf 1
        } elseif {[string match ICG* [[$inst getMaster] getName]]} {
            lappend pending [[$inst findITerm GCLK] getNet]
        } elseif {[single_input $inst] ne ""} {
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend pending [$output getNet] }
            }
        }
    }
    if {!$leaf} {
        assign_ndr -ndr clock_trunk -net [$net getName]
        incr trunk
    }
}
puts "cts: $trunk trunk nets at double spacing"

# REPAIR BEHIND THE TREE
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN)
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -max_utilization $::env(MAX_UTILIZATION)
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_clock_latency > $::env(BUILD_DIR)/cts.latency.txt
report_stage cts
write_stage cts
