source $::env(FLOW_DIR)/finish.tcl
source $::env(FLOW_DIR)/netlist.tcl

# SPARE LIST
# One line a spare cell: instance, cell, lower-left corner in um, orientation, and for a flop its clock
set block [ord::get_db_block]
set spares [open $::env(BUILD_DIR)/spares.txt w]
puts $spares "# instance cell x_um y_um orientation clock"
set count 0
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]] {
    if {![string match spare_g* [$inst getName]]} continue
    lassign [$inst getLocation] x y
    set clock -
    if {[is_register $inst]} {
        set clock [clock_root [$inst findITerm CLK]]
    }
    puts $spares [format "%s %s %.3f %.3f %s %s" [$inst getName] [[$inst getMaster] getName] \
        [microns $x] [microns $y] [$inst getOrient] $clock]
    incr count
}
close $spares
puts "finish: $count spare cells in spares.txt"
