source $::env(FLOW_DIR)/common.tcl

# ROUTED DATABASE
# The connected DEF with the changed nets' new wiring spliced in
read_def $::env(BUILD_DIR)/route.def
set block [ord::get_db_block]

# Every signal net with two pins or more must have wires.
set bare {}
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    if {[$net getWire] eq "NULL"} { lappend bare [$net getName] }
}
if {[llength $bare]} { error "route: [llength $bare] nets without wires: [lrange $bare 0 9]" }
write_db $::env(BUILD_DIR)/route.odb
