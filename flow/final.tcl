# Final views of the routed design: DEF, netlist, parasitics and timing

set corners {slow fast}
source flow/settings.tcl
source flow/libraries.tcl
source flow/timing.tcl
read_db $::env(FLOW_IN)
set ::clock_tree_built 1
read_constraints $constraint_file
set_propagated_clock [all_clocks]
set base [file rootname $::env(FLOW_OUT)]

# Extraction drops the router's patches, so the layout is written first.
write_db $::env(FLOW_OUT)
write_def $base.def
write_verilog $base.v

extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $base.spef
read_spef $base.spef
report_corners final
report_timing final
report_check_types -max_slew -max_capacitance -max_fanout -violators > $base.electrical.rpt
source flow/report.tcl
