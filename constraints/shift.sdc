# LIRA scan shift mode (ps, fF)

set shift_period 10000

# clk
create_clock -name clk -period $shift_period [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# pclk
create_clock -name pclk -period $shift_period [get_ports pclk]
set_clock_uncertainty -setup 30 [get_clocks pclk]
set_clock_uncertainty -hold 8 [get_clocks pclk]

# Test mode takes the port resets past their synchronizers, and scan_en
# puts every scan flop on its scan input and holds every clock gate open.
set_case_analysis 1 [get_ports test_mode]
# Shift enable held high, see above.
set_case_analysis 1 [get_ports scan_en]
# Both resets stay inactive while the chains shift, since a reset pulse
# would clear the chains through the synchronizer bypass.
set_case_analysis 1 [get_ports {rst_n presetn}]

# drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
set sram_cells [get_lib_cells {*/fakeram_256x128 */fakeram7_64x256 */fakeregfile_128x64}]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late 1.10 -cell_delay $sram_cells

source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival clk]
set apb_edge [at_mean_arrival pclk]
set port_delay [expr {$shift_period / 2}]

# Chains 0 to 14 shift on clk, chain 15 on pclk.
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 15} {incr chain} {
    lappend core_scan_in "scan_in\[$chain\]"
    lappend core_scan_out "scan_out\[$chain\]"
}

# clk ports
set core_inputs [get_ports [concat {src_valid src_data[*] cand_valid cand_data[*] res_ready dec_ready rst_n test_mode scan_en} $core_scan_in]]
set core_outputs [get_ports [concat {src_ready cand_ready res_valid res_data[*] dec_valid dec_data[*]} $core_scan_out]]
set_input_delay {*}$core_edge -max $port_delay $core_inputs
set_input_delay {*}$core_edge -min 0 $core_inputs
set_output_delay {*}$core_edge -max $port_delay $core_outputs
set_output_delay {*}$core_edge -min 0 $core_outputs

# pclk ports
set apb_inputs [get_ports {psel penable pwrite paddr[*] pwdata[*] presetn scan_in[15]}]
set apb_outputs [get_ports {prdata[*] pready pslverr irq scan_out[15]}]
set_input_delay {*}$apb_edge -max $port_delay $apb_inputs
set_input_delay {*}$apb_edge -min 0 $apb_inputs
set_input_delay {*}$apb_edge -max $port_delay -add_delay [get_ports {test_mode scan_en}]
set_input_delay {*}$apb_edge -min 0 -add_delay [get_ports {test_mode scan_en}]
set_output_delay {*}$apb_edge -max $port_delay $apb_outputs
set_output_delay {*}$apb_edge -min 0 $apb_outputs

# crossings
# No chain crosses between the clocks, and the functional crossings keep the
# bound of the functional mode: clk and pclk stay asynchronous.
set_max_delay 1100 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
# The same bound in the other direction.
set_max_delay 1100 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
# No hold check between the asynchronous clocks, see above.
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
# No hold check between the asynchronous clocks, see above.
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
