# WORST SETUP PATHS BY CLASS
# Reads a saved stage (STAGE, default global) of the level in BUILD_DIR and writes the worst setup slack of
# each path class of the speed grade's trial to BUILD_DIR/STAGE.classes.txt: the lanes' products, the macro
# read stages, map_ready and the map outputs, the dewarp ports, the crossings between the clocks, and the
# rest of core_clk; then the SLVT share of the cells. Clocks are ideal before the tree and propagated
# after it, as the stage's own report has them. A class with no path is written as such, never as a slack.
source $::env(FLOW_DIR)/common.tcl

set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "global"}]
read_stage $stage
if {$stage ni {floorplan pdn scan global stitch place}} {
    set ::clock_tree_built 1
}
read_constraints
if {$stage eq "final"} {
    read_spef $::env(BUILD_DIR)/final.spef
} elseif {$stage eq "route"} {
    estimate_parasitics -global_routing
} else {
    estimate_parasitics -placement
}

proc worst {args} {
    if {[catch {find_timing_paths -path_delay max -group_path_count 1 {*}$args} paths]} {
        error "path classes: $paths"
    }
    if {![llength $paths]} { return {} }
    set path [lindex $paths 0]
    list [get_property $path slack] [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]
}

set lane_products [get_pins -hierarchical {u_corr.g_lane*.u_lane.product_*/D}]
set macro_outputs [get_pins -of_objects [get_cells *u_ram] -filter "direction == output"]
set map_outputs [get_ports {map_valid map_last map_data[*]}]
set dewarp_inputs [get_ports {dwa_valid dwa_sof dwa_frame[*] dwa_data[*] dwb_valid dwb_sof dwb_frame[*] dwb_data[*]}]
set dewarp_outputs [get_ports {dwa_ready dwb_ready}]

set classes [list \
    "lane products" [list -to $lane_products] \
    "macro read stages" [list -through $macro_outputs] \
    "map_ready" [list -from [get_ports map_ready]] \
    "map outputs" [list -to $map_outputs] \
    "dewarp inputs" [list -from $dewarp_inputs] \
    "dewarp outputs" [list -to $dewarp_outputs] \
    "crossings core_clk to reg_clk" [list -from [get_clocks core_clk] -to [get_clocks reg_clk]] \
    "crossings reg_clk to core_clk" [list -from [get_clocks reg_clk] -to [get_clocks core_clk]] \
    "core_clk, all paths" [list -from [get_clocks core_clk] -to [get_clocks core_clk]] \
]

set report [open $::env(BUILD_DIR)/$stage.classes.txt w]
puts $report "# worst setup slack by path class at stage $stage, SS, [expr {[info exists ::clock_tree_built] ? "propagated" : "ideal"}] clocks"
foreach {name selection} $classes {
    set result [worst {*}$selection]
    if {![llength $result]} {
        puts $report [format "%-32s no path" $name]
        continue
    }
    lassign $result slack from to
    puts $report [format "%-32s %8.1f ps  %s -> %s" $name $slack $from $to]
}

set flavours [dict create]
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getType] in {CORE_SPACER CORE_WELLTAP BLOCK}} continue
    if {[regexp {_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> flavour]} {
        dict incr flavours $flavour
    }
}
set total [tcl::mathop::+ {*}[dict values $flavours]]
set slvt [expr {[dict exists $flavours SL] ? [dict get $flavours SL] : 0}]
puts $report [format "SLVT share %.2f%% of %d cells" [expr {100.0 * $slvt / $total}] $total]
close $report
puts "path classes: $::env(BUILD_DIR)/$stage.classes.txt"
