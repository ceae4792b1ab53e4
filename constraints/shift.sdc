# clocks
# both clock pins carry the tester's shift clock, and each scan chain stays on one of them
create_clock -name clk -period 40.0 [get_ports clk]
set_clock_uncertainty -setup 1.200 [get_clocks clk]
set_clock_uncertainty -hold 0.050 [get_clocks clk]

create_clock -name pclk -period 40.0 [get_ports pclk]
set_clock_uncertainty -setup 1.200 [get_clocks pclk]
set_clock_uncertainty -hold 0.050 [get_clocks pclk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# test pins held
# the tester drives both resets straight to the flops through the synchronizers' bypass muxes
set_case_analysis 1 [get_ports test_mode]

# ports by interface
# chains 0 to 14 hold the clk flops and chain 15 the pclk flops
set core_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}]
set apb_scan_inputs [get_ports {scan_in[15]}]
set apb_scan_outputs [get_ports {scan_out[15]}]
set aline_inputs [get_ports {aline_tdata[*] aline_tvalid aline_tlast aline_tuser}]
set aline_outputs [get_ports aline_tready]
set contour_inputs [get_ports contour_ready]
set contour_outputs [get_ports {contour_data[*] contour_valid}]
set ft_inputs [get_ports {ft_in[*]}]
set ft_outputs [get_ports {ft_out[*]}]
set apb_inputs [get_ports {apb_paddr[*] apb_psel apb_penable apb_pwrite apb_pwdata[*]}]
set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr}]

# port electrical
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_2 -pin X [all_inputs]
set_load 0.010 [all_outputs]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set apb [at_mean_arrival pclk]

# scan chains
set_input_delay {*}$core -max 8.0 $core_scan_inputs
set_input_delay {*}$core -min 0.0 $core_scan_inputs
set_output_delay {*}$core -max 8.0 $core_scan_outputs
set_output_delay {*}$core -min 0.0 $core_scan_outputs
set_input_delay {*}$apb -max 8.0 $apb_scan_inputs
set_input_delay {*}$apb -min 0.0 $apb_scan_inputs
set_output_delay {*}$apb -max 8.0 $apb_scan_outputs
set_output_delay {*}$apb -min 0.0 $apb_scan_outputs

# scan enable
# scan_en switches the scan muxes and the clock gates' test pins of both domains between shift and
# capture. both clock pins carry the one tester clock, so its budget counts from the core clock's
# mean arrival and it is timed into the pclk flops as well, on the same edge
set_input_delay {*}$core -max 8.0 [get_ports scan_en]
set_input_delay {*}$core -min 0.0 [get_ports scan_en]

# functional ports
# the neighbours keep their functional budgets while the tester shifts
set_input_delay {*}$core -max 3.7 $aline_inputs
set_input_delay {*}$core -min 0.0 $aline_inputs
set_output_delay {*}$core -max 3.7 $aline_outputs
set_output_delay {*}$core -min 0.0 $aline_outputs
set_input_delay {*}$core -max 4.6 $contour_inputs
set_input_delay {*}$core -min 0.0 $contour_inputs
set_output_delay {*}$core -max 4.6 $contour_outputs
set_output_delay {*}$core -min 0.0 $contour_outputs
set_input_delay {*}$core -max 4.6 $ft_inputs
set_input_delay {*}$core -min 0.0 $ft_inputs
set_output_delay {*}$core -max 4.6 $ft_outputs
set_output_delay {*}$core -min 0.0 $ft_outputs
set_input_delay {*}$apb -max 9.0 $apb_inputs
set_input_delay {*}$apb -min 0.0 $apb_inputs
set_output_delay {*}$apb -max 9.0 $apb_outputs
set_output_delay {*}$apb -min 0.0 $apb_outputs

# resets
# test_mode hands both resets straight to every flop of their domains; the tester changes them
# only between patterns, so they are bounded like a crossing and have no removal check
set_max_delay -ignore_clock_latency 9.259 -from [get_ports {rst_n presetn}]
set_false_path -hold -from [get_ports {rst_n presetn}]

# clock crossings
# the two shift clocks come from separate pins with trees of their own and capture pulses one
# domain per pattern, so crossings between registers stay asynchronous as in functional mode:
# bounded to the functional clk period, with no hold check. they start at registers, which
# leaves scan_en timed into both domains
set clk_registers [all_registers -clock clk]
set pclk_registers [all_registers -clock pclk]
set_max_delay -ignore_clock_latency 9.259 -from $clk_registers -to [get_clocks pclk]
set_max_delay -ignore_clock_latency 9.259 -from $pclk_registers -to [get_clocks clk]
set_false_path -hold -from $clk_registers -to [get_clocks pclk]
set_false_path -hold -from $pclk_registers -to [get_clocks clk]

# on-chip variation
set_timing_derate -early -cell_delay -net_delay 0.95
set_timing_derate -late -cell_delay -net_delay 1.05
# the sram has a typical view only, so its arcs carry a wider derate
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */sky130_sram_2kbyte_1rw1r_32x512_8]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */sky130_sram_2kbyte_1rw1r_32x512_8]

# slew limit
# the sram's own 0.04 ns limit on its address and mask pins is out of reach of any cell; those pins
# are held to this design limit, which keeps every slew inside the cells' characterized tables at ss
set_max_transition 0.75 [current_design]
