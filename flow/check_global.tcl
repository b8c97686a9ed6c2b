source $::env(FLOW_DIR)/common.tcl

read_stage stitch
read_constraints
set failures 0

# CONSTRAINTS
with_output_to_variable setup { check_setup -verbose }
set finding ""
foreach line [split $setup \n] {
    if {[regexp {^Warning: (.*)$} $line -> finding]} {
        if {![string match "*missing set_input_delay*" $finding]} {
            puts "FAIL constraints: $finding"
            incr failures
        }
    } elseif {[string match "*missing set_input_delay*" $finding] && [regexp {^\s+(\S+)$} $line -> port]} {
        if {$port ni $::env(ASYNC_INPUTS)} {
            puts "FAIL constraints: input $port has no delay"
            incr failures
        }
    }
}
puts "constraints: [llength [all_registers]] registers, check_setup finds [expr {$failures ? "faults" : "nothing beyond the asynchronous inputs"}]"

# SUPPLIES
set block [ord::get_db_block]
set open 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} { incr open }
    }
}
if {$open} {
    puts "FAIL supplies: $open supply pins unconnected"
    incr failures
} else {
    puts "supplies: every supply pin is on VDD or VSS"
}

puts "check: $failures failed"
exit [expr {$failures ? 1 : 0}]
