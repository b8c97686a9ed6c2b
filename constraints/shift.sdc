# CLOCKS
create_clock -name core_clk -period 10000 [get_ports core_clk]
create_clock -name reg_clk -period 10000 [get_ports reg_clk]
set_clock_uncertainty -setup 27 [get_clocks core_clk]
set_clock_uncertainty -setup 150 [get_clocks reg_clk]
set_clock_uncertainty -hold 8 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# MODE
# Shift mode holds the scan enable high, so every scan flop takes its scan input.
set_case_analysis 1 [get_ports scan_en]
# Shift mode holds test mode high, so the reset synchronizers are bypassed and the clock gates are open.
set_case_analysis 1 [get_ports test_mode]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
set typical_only [get_lib_cells {*/fakeram_256x64 */fakeram7_256x32}]
set_timing_derate -early 0.90 -cell_delay $typical_only
set_timing_derate -late 1.10 -cell_delay $typical_only

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]
set_load 10 [get_ports {map_valid map_last map_data[*]}]

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set reg_outside [at_mean_arrival reg_clk]

# TESTER
set reg_chains {11}
set core_inputs [get_ports {dwa_valid dwa_sof dwa_frame[*] dwa_data[*] dwb_valid dwb_sof dwb_frame[*] dwb_data[*] map_ready scan_en test_mode}]
set core_outputs [get_ports {dwa_ready dwb_ready map_valid map_last map_data[*]}]
set reg_inputs [get_ports {csr_req csr_we csr_addr[*] csr_wdata[*]}]
set reg_outputs [get_ports {csr_ack csr_rdata[*]}]
foreach port [get_ports {scan_in[*] scan_out[*]}] {
    regexp {^(\w+)\[(\d+)\]} [get_name $port] -> bus chain
    set side [expr {$chain in $reg_chains ? "reg" : "core"}]
    set direction [expr {$bus eq "scan_in" ? "inputs" : "outputs"}]
    lappend ${side}_${direction} $port
}
set_input_delay {*}$core_outside -max 3000 $core_inputs
set_input_delay {*}$core_outside -min 0 $core_inputs
set_output_delay {*}$core_outside -max 3000 $core_outputs
set_output_delay {*}$core_outside -min 0 $core_outputs
set_input_delay {*}$reg_outside -max 3000 $reg_inputs
set_input_delay {*}$reg_outside -min 0 $reg_inputs
set_output_delay {*}$reg_outside -max 3000 $reg_outputs
set_output_delay {*}$reg_outside -min 0 $reg_outputs

# CROSSINGS AND ASYNCHRONOUS RESETS
# Configuration, status and macro reads cross by synchronized toggles, so the bus only needs to settle within one core period.
set_max_delay 909 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks reg_clk]
# The same bound holds for the crossings from the register clock to the core clock.
set_max_delay 909 -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks core_clk]
# The clocks are asynchronous, so a hold check between them has no meaning.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks reg_clk]
# The same holds from the register clock to the core clock.
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks core_clk]
# Test mode passes the resets around their synchronizers, so they reach the flops directly and are bounded to one core period.
set_max_delay 909 -ignore_clock_latency -from [get_ports {core_rst_n reg_rst_n}]
# An asynchronous reset has no hold relation to either clock.
set_false_path -hold -from [get_ports {core_rst_n reg_rst_n}]
# The resets also reach the handshake outputs through the gates that take them low as a reset is asserted.
# The tester captures only scan_out in shift mode, so those paths end at no register.
set_false_path -setup -from [get_ports {core_rst_n reg_rst_n}] -to [get_ports {dwa_ready dwb_ready map_valid csr_ack}]
