# CLOCKS
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name pclk -period 10000 [get_ports pclk]
set_clock_uncertainty -setup 26 [get_clocks {clk pclk}]
set_clock_uncertainty -hold 8 [get_clocks {clk pclk}]

# The flow sources this file again after the clock tree, and create_clock makes the clocks ideal again.
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# TEST CONTROL
# Scan enable is held high, so every scan flop shifts.
set_case_analysis 1 [get_ports scan_en]

# PORTS BY INTERFACE
set leaf_inputs [get_ports {leaf_valid leaf_record[*]}]
set leaf_outputs [get_ports leaf_ready]
set lookup_inputs [get_ports {lookup?_valid lookup?_query[*]}]
set lookup_outputs [get_ports {lookup?_ready lookup?_result_valid lookup?_result[*]}]
set l1_inputs [get_ports {l1_request?_credit l1_fill_valid l1_fill_tag[*] l1_fill_data[*]}]
set l1_outputs [get_ports {l1_request?_valid l1_request?_line[*] l1_request?_tag[*] l1_fill_ready}]
set node_return_inputs [get_ports {node_return_in_valid node_return_in_data[*]}]
set node_return_outputs [get_ports {node_return_out_valid node_return_out_data[*]}]
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set scan_clk_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]
    scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]
set scan_clk_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]
    scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}]
set scan_pclk_input [get_ports {scan_in[15]}]     ;# chain 15 holds the pclk flops
set scan_pclk_output [get_ports {scan_out[15]}]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [concat $leaf_inputs $leaf_outputs $lookup_inputs $lookup_outputs]
set_load 5 [concat $node_return_inputs $node_return_outputs $apb_inputs $apb_outputs]
set_load 10 [concat $l1_inputs $l1_outputs]
set_load 10 [get_ports {scan_in[*] scan_out[*]}]

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The SRAM and register-file macros have a typical view only, so they carry 10% in place of 5%.
foreach macro {fakeram7_64x256 fakeregfile_32x46 fakeregfile_64x64} {
    set_timing_derate -early -cell_delay 0.90 [get_lib_cells */$macro]
    set_timing_derate -late -cell_delay 1.10 [get_lib_cells */$macro]
}

# CORE CLOCK INTERFACES
source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival clk]

set_input_delay {*}$core_edge -max 350 $leaf_inputs
set_input_delay {*}$core_edge -min 0 $leaf_inputs
set_output_delay {*}$core_edge -max 350 $leaf_outputs
set_output_delay {*}$core_edge -min 0 $leaf_outputs

set_input_delay {*}$core_edge -max 390 $lookup_inputs
set_input_delay {*}$core_edge -min 0 $lookup_inputs
set_output_delay {*}$core_edge -max 390 $lookup_outputs
set_output_delay {*}$core_edge -min 0 $lookup_outputs

set_input_delay {*}$core_edge -max 435 $l1_inputs
set_input_delay {*}$core_edge -min 0 $l1_inputs
set_output_delay {*}$core_edge -max 435 $l1_outputs
set_output_delay {*}$core_edge -min 0 $l1_outputs

set_input_delay {*}$core_edge -max 475 $node_return_inputs
set_input_delay {*}$core_edge -min 0 $node_return_inputs
set_output_delay {*}$core_edge -max 435 $node_return_outputs
set_output_delay {*}$core_edge -min 0 $node_return_outputs

# Scan ports share the L1 ports' budget.
set_input_delay {*}$core_edge -max 435 $scan_clk_inputs
set_input_delay {*}$core_edge -min 0 $scan_clk_inputs
set_output_delay {*}$core_edge -max 435 $scan_clk_outputs
set_output_delay {*}$core_edge -min 0 $scan_clk_outputs

# APB CLOCK INTERFACES
set apb_edge [at_mean_arrival pclk]

set_input_delay {*}$apb_edge -max 4000 $apb_inputs
set_input_delay {*}$apb_edge -min 0 $apb_inputs
set_output_delay {*}$apb_edge -max 4000 $apb_outputs
set_output_delay {*}$apb_edge -min 0 $apb_outputs

set_input_delay {*}$apb_edge -max 435 $scan_pclk_input
set_input_delay {*}$apb_edge -min 0 $scan_pclk_input
set_output_delay {*}$apb_edge -max 435 $scan_pclk_output
set_output_delay {*}$apb_edge -min 0 $scan_pclk_output

# CLOCK CROSSINGS
# The APB request, the core acknowledge and the core-in-reset flag cross in two-flop synchronizers. Each
# first stage gets one core period (870 ps), so that the rest of the capturing period is left to resolve.
set request_first_stage [get_pins {u_config_crossing.u_request_sync.gen_bit*.u_first/D}]
set core_first_stages [get_pins {u_apb_interface.u_acknowledge_sync.gen_bit*.u_first/D
    u_apb_interface.u_core_reset_flag.gen_bit*.u_first/D}]
set_max_delay 870 -ignore_clock_latency -from [get_clocks pclk] -to $request_first_stage
set_max_delay 870 -ignore_clock_latency -from [get_clocks clk] -to $core_first_stages

# A synchronizer input may change at any time, so its first stage has no hold check.
set_false_path -hold -from [get_clocks pclk] -to $request_first_stage
set_false_path -hold -from [get_clocks clk] -to $core_first_stages

# The APB side loads the request word, flags and write data a pclk cycle before it raises the request, and
# holds them until the acknowledge returns. The core reads them only after the request synchronizer, so they
# share its 870 ps bound and have no hold check.
set request_data [get_cells {u_apb_interface.request_*}]
set_max_delay 870 -ignore_clock_latency -from $request_data -to [get_clocks clk]
set_false_path -hold -from $request_data -to [get_clocks clk]

# The core loads the read data and error flag with the acknowledge and changes them only with its next answer.
# They have no reset, so they hold through a core reset that clears an acknowledge already on its way. The APB
# side reads them only after the acknowledge synchronizer, so they share its bound and have no hold check.
set response_data [get_cells {u_config_crossing.response_*}]
set_max_delay 870 -ignore_clock_latency -from $response_data -to [get_clocks pclk]
set_false_path -hold -from $response_data -to [get_clocks pclk]

# RESETS
# Raw resets go only to their reset synchronizers and may switch at any time. A bound of one core period
# (870 ps) keeps their wires and buffering short.
set_max_delay 870 -ignore_clock_latency -from [get_ports {rst_n presetn}]

# The reset synchronizers settle a metastable first stage, so the raw resets need no hold check.
set_false_path -hold -from [get_ports {rst_n presetn}]
