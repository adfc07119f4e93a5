# Repair after stitching, detailed placement and timing at the slow corner

source flow/settings.tcl
source flow/libraries.tcl
source flow/timing.tcl
read_db $::env(FLOW_IN)
read_constraints $constraint_file
check_constraints
source $platform/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $repair_dont_use

# Every switching port gets a buffer of its own. Ports under case analysis
# (test_mode, scan_en) are left out, and scan_en drives its own tree.
buffer_ports
estimate_parasitics -placement
repair_design

detailed_placement
improve_placement
check_placement -verbose

estimate_parasitics -placement
report_timing placed
write_db $::env(FLOW_OUT)
write_verilog [file rootname $::env(FLOW_OUT)].v
write_def [file rootname $::env(FLOW_OUT)].def
source flow/report.tcl
