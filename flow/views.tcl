# Hand-off views of the routed block at one corner: its timing model, and
# with the slow corner the LEF abstract
# Each corner is written in a session of its own, since with both loaded the
# fast model takes the slow clock-to-output delays.

set corners [list $::env(VIEW_CORNER)]
source flow/settings.tcl
source flow/libraries.tcl
source flow/timing.tcl
read_db $::env(FLOW_IN)
set ::clock_tree_built 1
read_constraints $::env(VIEW_SDC)
set_propagated_clock [all_clocks]
read_spef [file rootname $::env(FLOW_IN)].spef

write_timing_model -library_name lira_$::env(VIEW_CORNER) -cell_name lira $::env(FLOW_OUT)
if {$::env(VIEW_CORNER) eq "slow"} {
    write_abstract_lef -bloat_occupied_layers [file dirname $::env(FLOW_OUT)]/lira.lef
}
