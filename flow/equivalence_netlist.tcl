source $::env(FLOW_DIR)/common.tcl

read_stage stitch
set block [ord::get_db_block]

# The scan outputs exist only once the chains are stitched, so the netlist for the proof leaves them out, and
# taps carry no logic.
foreach term [$block getBTerms] {
    if {[string match scan_out* [$term getName]]} {
        odb::dbBTerm_destroy $term
    }
}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "CORE_WELLTAP"} {
        odb::dbInst_destroy $inst
    }
}
write_verilog $::env(EQUIVALENCE_NETLIST)
