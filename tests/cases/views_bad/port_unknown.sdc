# fails: sdc/port_unknown/read: .*port 'src_vaild' not found
# LIRA functional mode at the slow corner, with src_valid misspelt
create_clock -name clk -period 1122 [get_ports clk]
set_input_delay -clock clk -max 815.49 [get_ports {src_vaild src_data[*]}]
set_input_delay -clock clk -min 264.56 [get_ports {src_vaild src_data[*]}]
