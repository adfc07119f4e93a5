# Global placement, timing-driven, with the scan flops in

source flow/settings.tcl
source flow/libraries.tcl
source flow/timing.tcl
read_db $::env(FLOW_IN)
read_constraints $constraint_file
check_constraints
source $platform/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

set_dont_use $repair_dont_use

# The scan_en tree is built by the stitching, after this step.
[[[ord::get_db_block] findBTerm scan_en] getNet] setDoNotTouch 1

global_placement -timing_driven -routability_driven -density $place_density

estimate_parasitics -placement
report_timing global
write_db $::env(FLOW_OUT)
write_verilog [file rootname $::env(FLOW_OUT)].v
