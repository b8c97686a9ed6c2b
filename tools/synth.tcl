set_thread_count $::env(SYNTH_THREADS)

foreach lef $::env(SYNTH_LEFS) {
    read_lef $lef
}
foreach lib $::env(SYNTH_LIBS) {
    read_liberty $lib
}
set_dont_use $::env(SYNTH_DONT_USE)
set_tie_cells -low $::env(SYNTH_TIE_LOW) -high $::env(SYNTH_TIE_HIGH) -per_port

set_design_rules -same_polarity
set_reset_inputs $::env(SYNTH_RESETS)
set_register_policy keep
set_keep_registers

set parameters {}
foreach assignment $::env(SYNTH_PARAMETERS) {
    lappend parameters -parameter $assignment
}
if {$::env(SYNTH_BY_UNIT)} {
    set_keep_hierarchy -all
}
read_rtl -top $::env(SYNTH_TOP) {*}$parameters {*}$::env(SYNTH_RTL)
read_sdc -read_dir $::env(SYNTH_SDC_DIR) $::env(SYNTH_SDC)

set out $::env(SYNTH_OUT)
synthesize -effort $::env(SYNTH_EFFORT) -stages $out/stages

report_results
report_results > $out/results.txt
report_cell_usage > $out/cells.txt
report_checks -path_count 20 -format end > $out/paths.txt
write_register_record $out/registers.tsv
write_netlist $out/$::env(SYNTH_TOP).v
