# fails: sdc/signoff_procedure/file: file reference on line 40: source /opt/signoff/sdc.tcl
# LIRA functional mode (ps, fF)

set core_period 1122
set apb_period 10000

# clk
create_clock -name clk -period $core_period [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# pclk
create_clock -name pclk -period $apb_period [get_ports pclk]
set_clock_uncertainty -setup 30 [get_clocks pclk]
set_clock_uncertainty -hold 8 [get_clocks pclk]

# Scan is off in operation. With test_mode low the logic takes the synchronized
# resets, and with scan_en low every scan flop and clock gate takes its
# functional input.
set_case_analysis 0 [get_ports test_mode]
# Scan shift enable held low, see above.
set_case_analysis 0 [get_ports scan_en]

# drivers and loads
set south_outputs [get_ports {src_ready cand_ready res_valid res_data[*] dec_valid dec_data[*]}]
set west_outputs [get_ports {prdata[*] pready pslverr irq scan_out[*]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 $south_outputs
set_load 10 $west_outputs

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

# src_
set_input_delay {*}$core_edge -max 505 [get_ports {src_valid src_data[*]}]
set_input_delay {*}$core_edge -min 0 [get_ports {src_valid src_data[*]}]
set_output_delay {*}$core_edge -max 505 [get_ports src_ready]
set_output_delay {*}$core_edge -min 0 [get_ports src_ready]

# cand_
set_input_delay {*}$core_edge -max 450 [get_ports {cand_valid cand_data[*]}]
set_input_delay {*}$core_edge -min 0 [get_ports {cand_valid cand_data[*]}]
set_output_delay {*}$core_edge -max 450 [get_ports cand_ready]
set_output_delay {*}$core_edge -min 0 [get_ports cand_ready]

# res_
set_input_delay {*}$core_edge -max 560 [get_ports res_ready]
set_input_delay {*}$core_edge -min 0 [get_ports res_ready]
set_output_delay {*}$core_edge -max 560 [get_ports {res_valid res_data[*]}]
set_output_delay {*}$core_edge -min 0 [get_ports {res_valid res_data[*]}]

# dec_
set_input_delay {*}$core_edge -max 450 [get_ports dec_ready]
set_input_delay {*}$core_edge -min 0 [get_ports dec_ready]
set_output_delay {*}$core_edge -max 450 [get_ports {dec_valid dec_data[*]}]
set_output_delay {*}$core_edge -min 0 [get_ports {dec_valid dec_data[*]}]

# APB and irq
set apb_inputs [get_ports {psel penable pwrite paddr[*] pwdata[*]}]
set apb_outputs [get_ports {prdata[*] pready pslverr irq}]
set_input_delay {*}$apb_edge -max [expr {$apb_period / 2}] $apb_inputs
set_input_delay {*}$apb_edge -min 0 $apb_inputs
set_output_delay {*}$apb_edge -max [expr {$apb_period / 2}] $apb_outputs
set_output_delay {*}$apb_edge -min 0 $apb_outputs

# test pins
# The test pins are constant in operation. The scan pins get half a period of
# their chain's clock, as the other ports of a domain do; in this mode a scan
# input reaches only the disabled side of the scan muxes.
# Chains 0 to 14 shift on clk, chain 15 on pclk.
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 15} {incr chain} {
    lappend core_scan_in "scan_in\[$chain\]"
    lappend core_scan_out "scan_out\[$chain\]"
}
set_input_delay {*}$core_edge 0 -add_delay [get_ports {test_mode scan_en}]
set_input_delay {*}$apb_edge 0 -add_delay [get_ports {test_mode scan_en}]
set_input_delay {*}$core_edge -max [expr {$core_period / 2}] [get_ports $core_scan_in]
set_input_delay {*}$core_edge -min 0 [get_ports $core_scan_in]
set_input_delay {*}$apb_edge -max [expr {$apb_period / 2}] [get_ports {scan_in[15]}]
set_input_delay {*}$apb_edge -min 0 [get_ports {scan_in[15]}]
set_output_delay {*}$core_edge -max [expr {$core_period / 2}] [get_ports $core_scan_out]
set_output_delay {*}$core_edge -min 0 [get_ports $core_scan_out]
set_output_delay {*}$apb_edge -max [expr {$apb_period / 2}] [get_ports {scan_out[15]}]
set_output_delay {*}$apb_edge -min 0 [get_ports {scan_out[15]}]

# resets
set_input_delay {*}$core_edge 0 [get_ports rst_n]
set_input_delay {*}$apb_edge 0 [get_ports presetn]
# Both resets are asynchronous at the pins and enter two-stage synchronizers,
# so only a bound on the wire into the first stage is timed, with no hold check.
set_max_delay 1100 -ignore_clock_latency -from [get_ports {rst_n presetn}]
# No hold check on the asynchronous resets, see above.
set_false_path -hold -from [get_ports {rst_n presetn}]

# crossings
# clk and pclk are asynchronous. Every crossing is a synchronizer, a toggle or a
# request and acknowledge snapshot, or quasi-static configuration qualified by a
# synchronized enable, so a one-period bound keeps the skew between bits small.
set_max_delay 1100 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
# The same bound in the other direction.
set_max_delay 1100 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
# No hold check between the asynchronous clocks, see above.
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
# No hold check between the asynchronous clocks, see above.
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
