set corners {slow fast}
source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/netlist.tcl

read_stage place
read_constraints
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_CLOCK_LAYER)-$::env(MAX_ROUTING_LAYER)
run_hook cts

set block [ord::get_db_block]

# MACRO CLOCK PINS
# The tree builder would give the macros a tree of their own, clocked well before the flops. Their clock pins
# leave the clock net here and join the nearest ungated leaf of the register tree once that is built.
set macro_clocks {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set pin [$inst findITerm clk]
    lappend macro_clocks $pin [$pin getNet] [clock_root $pin]
    $pin disconnect
}

# TREE
set_wire_rc -clock -layer $::env(CTS_CLOCK_LAYER)
clock_tree_synthesis -root_buf $::env(CTS_ROOT_BUFFER) -buf_list $::env(CTS_BUFFER) -apply_ndr root_only

set leaves {}
foreach net [$block getNets] {
    lassign [driver_of $net] kind driver
    if {$kind ne "cell" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} continue
    set sinks [lmap iterm [$net getITerms] {
        if {![$iterm isInputSignal] || ![is_register [$iterm getInst]]} continue
        set iterm
    }]
    if {[llength $sinks] == 0} continue
    lappend leaves [list [clock_root [lindex $sinks 0] 0] $net {*}[[$driver getInst] getLocation]]
}

foreach {pin root clock} $macro_clocks {
    lassign [[$pin getInst] getLocation] x y
    set nearest $root
    set shortest 1e30
    foreach leaf $leaves {
        lassign $leaf leaf_clock net leaf_x leaf_y
        if {$leaf_clock ne $clock} continue
        set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
        if {$distance < $shortest} {
            set nearest $net
            set shortest $distance
        }
    }
    $pin connect $nearest
    puts "cts: [[$pin getInst] getName] clocked from [$nearest getName]"
}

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
