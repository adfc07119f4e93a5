# Port slack of the routed block under a standalone SDC view and under the
# project's constraints of the same mode, in one session

set corner $::env(SLACK_CORNER)
set corners [list $corner]
source flow/settings.tcl
source flow/libraries.tcl
read_db $::env(SLACK_DB)
read_spef [file rootname $::env(SLACK_DB)].spef
set ::clock_tree_built 1

# worst setup and hold slack of every port, with the reconvergence credit
proc port_slacks {} {
    set found {}
    foreach port [get_ports *] {
        set direction [get_property $port direction]
        set figures {}
        foreach delay {max min} {
            if {$direction eq "input"} {
                set paths [find_timing_paths -from $port -path_delay $delay -group_path_count 1]
            } else {
                set paths [find_timing_paths -to $port -path_delay $delay -group_path_count 1]
            }
            if {[llength $paths]} {
                set path [lindex $paths 0]
                lappend figures [format "%.3f %.3f" [sta::time_sta_ui [$path slack]] [sta::time_sta_ui [$path check_crpr]]]
            } else {
                lappend figures "none none"
            }
        }
        dict set found [get_full_name $port] [list $direction {*}[join $figures]]
    }
    return $found
}

# The view goes first. Every line of it is then replaced by the project's
# constraints, whose input delays with a reference pin OpenSTA can't replace.
read_sdc $::env(SLACK_SDC)
set_propagated_clock [all_clocks]
set view [port_slacks]

read_sdc constraints/$::env(SLACK_MODE).sdc
set_propagated_clock [all_clocks]
set signoff [port_slacks]

set channel [open $::env(SLACK_OUT) w]
dict for {name figures} $view {
    lassign $figures direction view_setup - view_hold -
    lassign [dict get $signoff $name] - setup setup_credit hold hold_credit
    puts $channel "port $name $direction $view_setup $setup $setup_credit $view_hold $hold $hold_credit"
}
close $channel
puts "sdc slack: $::env(SLACK_MODE) $corner, $::env(SLACK_OUT)"
