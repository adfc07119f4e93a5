# Constraints and their checks, for the stages that time the design

set constraint_file constraints/func.sdc

# A constraint that matches nothing only warns in the timer, so every
# warning while the file is read stops the stage.
proc read_constraints {file} {
    set log [file join [file dirname $::env(FLOW_OUT)] [file tail [file rootname $::env(FLOW_OUT)]].sdc.log]
    log_begin $log
    read_sdc $file
    log_end
    set channel [open $log]
    set warnings [regexp -all -line {^\[WARNING STA-} [read $channel]]
    close $channel
    if {$warnings} {
        error "constraints: $warnings warnings while reading $file, see $log"
    }
}

# Unconstrained endpoints, unclocked registers, missing port delays and
# loops all stop the stage.
proc check_constraints {} {
    with_output_to_variable text { check_setup -verbose }
    set report [string trim $text]
    if {$report ne ""} {
        puts $report
        error "constraints: check_setup is not clean"
    }
}

proc report_timing {name} {
    set folder [file dirname $::env(FLOW_OUT)]
    report_checks -path_delay max -group_path_count 20 -format full_clock_expanded \
        -fields {slew cap fanout} -digits 1 > $folder/$name.setup.rpt
    report_checks -path_delay max -group_path_count 200 -format end > $folder/$name.ends.rpt
    report_worst_slack -max -digits 1
    report_tns -digits 1
    report_wns -digits 1
}

# worst setup and hold slack at each corner
proc report_corners {stage} {
    foreach corner $::corners {
        foreach {delay check} {max setup min hold} {
            set paths [find_timing_paths -corner $corner -path_delay $delay -group_path_count 1 -sort_by_slack]
            if {[llength $paths] == 0} {
                error "timing: no $check paths at corner $corner"
            }
            set worst [sta::time_sta_ui [[lindex $paths 0] slack]]
            puts [format "worst %s %s %s %.1f ps" $stage $corner $check $worst]
        }
    }
}
