set corners {slow fast}
source $::env(FLOW_DIR)/common.tcl

# PROTECTED NETS
# The level's hand-off port figures must stay within 1 ps of the area derivative's, apart from the register
# port, whose paths pass through the change. A new wire beside a wire of those paths adds coupling that moves
# them: on the first metal-only layout of the repaired design, the reset net's new route beside the core
# reset synchronizer's output buffer (0.41 fF) and the register load's beside dwa_ready's flop output
# (0.11 fF) made dwa_ready 1.1 ps later at SS. This stage names the nets that carry those paths, from the
# routed area derivative with its own parasitics, so that the route stage keeps the change's wires away from
# them. A path counts if its slack lies within METAL_PROTECT_WINDOW of the worst of its figure, at SS or FF.
read_db $::env(METAL_START)
set block [ord::get_db_block]
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
source $::env(SET_RC_FILE)
read_spef -corner slow $::env(METAL_START_SPEF)
read_spef -corner fast $::env(METAL_START_SPEF)

set changed [dict create]
set channel [open $::env(METAL_CHANGED_NETS)]
foreach line [split [read $channel] \n] {
    if {[string match #* $line] || $line eq ""} continue
    dict set changed [lindex [split $line "\t"] 0] 1
}
close $channel

set window $::env(METAL_PROTECT_WINDOW)
set protected [dict create]
set counts {}
foreach corner {slow fast} {
    foreach interface $::env(METAL_PROTECT_PORTS) {
        set inputs [get_ports -filter "direction == input" ${interface}_*]
        set outputs [get_ports -filter "direction == output" ${interface}_*]
        if {[llength $inputs] == 0 || [llength $outputs] == 0} {
            error "protected nets: no input or output port named ${interface}_*"
        }
        foreach {figure direction ports delay} [list setup -from $inputs max hold -from $inputs min \
            out_max -to $outputs max out_min -to $outputs min] {
            set paths [find_timing_paths $direction $ports -path_delay $delay -corner $corner \
                -sort_by_slack -group_path_count 400 -endpoint_path_count 20 -unique_paths_to_endpoint]
            if {[llength $paths] == 0} {
                error "protected nets: no $delay path $direction $interface at $corner"
            }
            set worst [get_property [lindex $paths 0] slack]
            foreach path $paths {
                set slack [get_property $path slack]
                if {$slack < $worst} { set worst $slack }
            }
            set taken 0
            set per_end [dict create]
            foreach path $paths {
                if {[get_property $path slack] > $worst + $window} continue
                incr taken
                dict incr per_end [get_full_name [get_property $path endpoint]]
                foreach point [get_property $path points] {
                    set net [get_nets -quiet -of_objects [get_property $point pin]]
                    if {$net eq ""} continue
                    set name [get_full_name $net]
                    if {[dict exists $changed $name]} continue
                    dict set protected $name "$interface $figure"
                }
            }
            # The search stops at 400 paths, and at 20 to an endpoint: a window that reaches either bound may
            # have left paths out.
            set full [expr {[llength $paths] >= 400}]
            dict for {end count} $per_end {
                if {$count >= 20} { set full 1 }
            }
            if {$full} {
                error "protected nets: the $interface $figure paths at $corner within the window reach the search's bound"
            }
            lappend counts "$corner $interface $figure $taken"
        }
    }
}

set file [open $::env(METAL_PROTECTED_NETS) w]
puts $file "# Written by the protected-net stage of level sae_metal from the routed area derivative: nets of the"
puts $file "# port paths within $window ps of each figure's worst at SS and FF ([join $::env(METAL_PROTECT_PORTS) {, }])."
puts $file "# Paths taken: [join $counts {; }]"
puts $file "# net\tfirst port figure that takes it"
foreach name [lsort [dict keys $protected]] {
    if {[$block findNet $name] eq "NULL"} { error "protected nets: $name is not in the database" }
    puts $file "$name\t[dict get $protected $name]"
}
close $file
puts "protected nets: [dict size $protected] written to $::env(METAL_PROTECTED_NETS)"
