source $::env(FLOW_DIR)/common.tcl

read_stage final
set block [ord::get_db_block]

# The proof leaves out the scan outputs, which the RTL reference does not drive, and the cells that carry
# no logic.
foreach term [$block getBTerms] {
    if {[string match scan_out* [$term getName]]} {
        odb::dbBTerm_destroy $term
    }
}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] in {CORE_WELLTAP CORE_SPACER} || [string match FILLER_* [$inst getName]]} {
        odb::dbInst_destroy $inst
    }
}
write_verilog $::env(EQUIVALENCE_NETLIST)
