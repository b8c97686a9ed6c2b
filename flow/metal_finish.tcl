set corners {slow fast}
source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/netlist.tcl

read_stage route
set ::clock_tree_built 1
read_constraints
set block [ord::get_db_block]

# PARASITICS
# As the base flow's finish: M8 and M9 take the extraction rules' resistance, and the SPEF is read back
# for each corner.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
extract_parasitics -ext_model_file $::env(RCX_RULES_FILE)
write_spef $::env(BUILD_DIR)/final.spef
foreach corner $corners {
    read_spef -corner $corner $::env(BUILD_DIR)/final.spef
}

report_stage final
write_stage final 1
report_clock_latency > $::env(BUILD_DIR)/final.latency.txt

# CELLS AGAINST THE START
# The COMPONENTS section of the DEF, which gives every instance's cell, place and orientation, equals the
# routed area derivative's line for line.
proc components {path} {
    set channel [open $path]
    set text [read $channel]
    close $channel
    set first [string first "\nCOMPONENTS " $text]
    set last [string first "\nEND COMPONENTS" $text]
    if {$first < 0 || $last < 0} { error "finish: no COMPONENTS section in $path" }
    string range $text $first $last
}
if {[components $::env(METAL_START_DEF)] ne [components $::env(BUILD_DIR)/final.def]} {
    error "finish: the cells differ from the routed area derivative's"
}
puts "finish: every cell as in the routed area derivative"

# CHANGE LIST
# One line a used spare: instance, cell, the statement it implements, and the nets on its pins; then the
# changed nets with their pins.
set used [dict create]
set channel [open $::env(BUILD_DIR)/used_spares.txt]
foreach line [split [read $channel] \n] {
    if {[string match #* $line] || $line eq ""} continue
    lassign [split $line "\t"] inst name kind statement
    dict set used $inst [list $name $statement]
}
close $channel
set listing [open $::env(BUILD_DIR)/change_list.txt w]
puts $listing "# instance\tcell\tgate\tRTL statement\tpins"
foreach inst_name [lsort [dict keys $used]] {
    set inst [$block findInst $inst_name]
    lassign [dict get $used $inst_name] name statement
    set pins [lmap iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        list [[$iterm getMTerm] getName] [$net getName]
    }]
    puts $listing [join [list $inst_name [[$inst getMaster] getName] $name $statement [concat {*}$pins]] "\t"]
}
close $listing

# REMAINING SPARES
# The spare list of the area derivative without the used spares, in its format
set input [open $::env(METAL_SPARE_LIST)]
set output [open $::env(BUILD_DIR)/spares.txt w]
set remaining 0
foreach line [split [string trimright [read $input] \n] \n] {
    if {[string match #* $line]} { puts $output $line; continue }
    if {[dict exists $used [lindex $line 0]]} continue
    puts $output $line
    incr remaining
}
close $input
close $output
puts "finish: [dict size $used] spares used, $remaining left in spares.txt"
