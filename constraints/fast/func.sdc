# Level sae_fast, the 1.2 GHz speed grade: the released func-mode constraints with core_clk at 833 ps and the
# crossings and asynchronous resets bounded at one core period, 833 ps. Port budgets keep their values in ps.

# CLOCKS
create_clock -name core_clk -period 833 [get_ports core_clk]
create_clock -name reg_clk -period 5000 [get_ports reg_clk]
set_clock_uncertainty -setup 27 [get_clocks core_clk]
set_clock_uncertainty -setup 150 [get_clocks reg_clk]
set_clock_uncertainty -hold 8 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# MODE
# Functional mode holds test mode low, so the reset synchronizers and clock gates work normally. The layout
# flow holds it too, because test mode is static in every mode and its paths into the register clock would
# otherwise be timed as a crossing once the tree sets the port budgets.
set_case_analysis 0 [get_ports test_mode]
# The layout flow sets sdc_scan_free to time the shift paths as well, so that they get hold repair.
if {![info exists ::sdc_scan_free] || !$::sdc_scan_free} {
    # Functional mode holds the scan enable low, so every scan flop takes its D input.
    set_case_analysis 0 [get_ports scan_en]
}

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

# LENS-A AND LENS-B STRIP STREAMS
set strip_inputs [get_ports {dwa_valid dwa_sof dwa_frame[*] dwa_data[*] dwb_valid dwb_sof dwb_frame[*] dwb_data[*]}]
set strip_outputs [get_ports {dwa_ready dwb_ready}]
set_input_delay {*}$core_outside -max 410 $strip_inputs
set_input_delay {*}$core_outside -min 0 $strip_inputs
set_output_delay {*}$core_outside -max 410 $strip_outputs
set_output_delay {*}$core_outside -min 0 $strip_outputs

# MAP LINK
set map_inputs [get_ports map_ready]
set map_outputs [get_ports {map_valid map_last map_data[*]}]
set_input_delay {*}$core_outside -max 500 $map_inputs
set_input_delay {*}$core_outside -min 0 $map_inputs
set_output_delay {*}$core_outside -max 500 $map_outputs
set_output_delay {*}$core_outside -min 0 $map_outputs

# REGISTER PORT
set csr_inputs [get_ports {csr_req csr_we csr_addr[*] csr_wdata[*]}]
set csr_outputs [get_ports {csr_ack csr_rdata[*]}]
set_input_delay {*}$reg_outside -max 2000 $csr_inputs
set_input_delay {*}$reg_outside -min 0 $csr_inputs
set_output_delay {*}$reg_outside -max 2000 $csr_outputs
set_output_delay {*}$reg_outside -min 0 $csr_outputs

# TEST PORTS
set reg_chains {11}
set core_test_inputs [get_ports {scan_en test_mode}]
set core_test_outputs {}
set reg_test_inputs {}
set reg_test_outputs {}
foreach port [get_ports {scan_in[*] scan_out[*]}] {
    regexp {^(\w+)\[(\d+)\]} [get_name $port] -> bus chain
    set side [expr {$chain in $reg_chains ? "reg" : "core"}]
    set direction [expr {$bus eq "scan_in" ? "inputs" : "outputs"}]
    lappend ${side}_test_${direction} $port
}
set_input_delay {*}$core_outside -max [expr {0.45 * 833}] $core_test_inputs
set_input_delay {*}$core_outside -min 0 $core_test_inputs
set_output_delay {*}$core_outside -max [expr {0.45 * 833}] $core_test_outputs
set_output_delay {*}$core_outside -min 0 $core_test_outputs
set_input_delay {*}$reg_outside -max [expr {0.45 * 5000}] $reg_test_inputs
set_input_delay {*}$reg_outside -min 0 $reg_test_inputs
set_output_delay {*}$reg_outside -max [expr {0.45 * 5000}] $reg_test_outputs
set_output_delay {*}$reg_outside -min 0 $reg_test_outputs

# CROSSINGS AND ASYNCHRONOUS RESETS
# Configuration, status and macro reads cross by synchronized toggles, so the bus only needs to settle within one core period.
set_max_delay 833 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks reg_clk]
# The same bound holds for the crossings from the register clock to the core clock.
set_max_delay 833 -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks core_clk]
# The clocks are asynchronous, so a hold check between them has no meaning.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks reg_clk]
# The same holds from the register clock to the core clock.
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks core_clk]
# The resets are asserted asynchronously and released through synchronizers, so they are bounded to one core period.
set_max_delay 833 -ignore_clock_latency -from [get_ports {core_rst_n reg_rst_n}]
# An asynchronous reset has no hold relation to either clock.
set_false_path -hold -from [get_ports {core_rst_n reg_rst_n}]
# The reset synchronizers clear their flops asynchronously. The timer follows that clear to the flops' outputs
# only with preset and clear arcs enabled, which times the resets' assertion through the synchronizers.
set sta_preset_clear_arcs_enabled 1
# The core reset also takes dwa_ready, dwb_ready and map_valid low as it is asserted, so that no beat moves at
# its first edge. Those paths keep the bound above with the ports' output delays counted, 423 ps and 333 ps inside
# the block. The register reset's path to csr_ack cannot keep it, because the port's 2.0 ns output delay is
# longer than the bound. The reset is asserted asynchronously, so that path has no setup relation to reg_clk,
# and the testbench checks at every reg_clk edge that csr_ack is 0 while reg_rst_n is low.
set_false_path -setup -from [get_ports reg_rst_n] -to [get_ports csr_ack]
