# Standalone SDC view of one mode at one corner, for readers without the
# sign-off procedures

set mode $::env(VIEW_MODE)
set corner $::env(VIEW_CORNER)
set corners [list $corner]
set constraints constraints/$mode.sdc
source flow/settings.tcl
source flow/libraries.tcl
source flow/timing.tcl
read_db $::env(FLOW_IN)
read_spef [file rootname $::env(FLOW_IN)].spef
set ::clock_tree_built 1
read_constraints $constraints
set_propagated_clock [all_clocks]

# arrival at the reference register of each clock
# The constraints count every port budget from the register nearest the mean,
# whose early and late arrivals differ by the 5% derates. Sign-off times with
# both, so the view keeps both. They are that register's own, not the mean's,
# because the nearest register can lie a fraction of a ps from the mean.
set arrivals {}
foreach {clock edge} {clk core_edge pclk apb_edge} {
    set mean [mean_clock_arrival $clock]
    set pin [get_pins [lindex [set ::$edge] end]]
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    dict set arrivals $clock [list $mean $early $late]
    puts [format "sdc view: %s %s %s mean %.2f ps, early %.2f ps, late %.2f ps, reference %s at %.3f ps from the mean" \
        $mode $corner $clock $mean $early $late [get_full_name $pin] [expr {($early + $late) / 2 - $mean}]]
}

# Translation
# The constraints run in an interpreter of their own whose SDC commands only
# print themselves, with every variable, loop and query written out. The
# procedure file is skipped, and each delay against the mean register becomes
# a plain number against the clock.
set lines {}
set translator [interp create]
$translator eval {
    proc object_text {command arguments} {
        set words [list $command]
        foreach argument $arguments {
            if {[string match "\x01*" $argument]} {
                lappend words "\[[string range $argument 1 end]\]"
            } elseif {[llength $argument] > 1 && [lsearch -not -regexp $argument {^[][*/\w]+$}] < 0} {
                lappend words "{[join $argument { }]}"
            } else {
                lappend words [list $argument]
            }
        }
        join $words " "
    }
    proc unknown {command args} {
        if {[regexp {^(get|all)_} $command]} {
            return "\x01[object_text $command $args]"
        }
        emit [object_text $command $args]
    }
    proc source {file} {
        if {$file ne "/opt/signoff/sdc.tcl"} {
            error "sdc view: the constraints source $file"
        }
    }
    proc at_mean_arrival {clock} {
        list -clock $clock -reference_pin "\x02$clock"
    }
    proc set_input_delay {args} {
        port_delay set_input_delay $args
    }
    proc set_output_delay {args} {
        port_delay set_output_delay $args
    }
}
interp alias $translator emit {} lappend ::lines
interp alias $translator port_delay {} port_delay

proc port_delay {command arguments} {
    set clock ""
    set sides {}
    set kept {}
    set delay ""
    for {set index 0} {$index < [llength $arguments]} {incr index} {
        set word [lindex $arguments $index]
        if {$word eq "-reference_pin" && [string match "\x02*" [lindex $arguments $index+1]]} {
            set clock [string range [lindex $arguments [incr index]] 1 end]
        } elseif {$word in {-max -min}} {
            lappend sides [string range $word 1 end]
        } elseif {$word eq "-clock"} {
            incr index
        } elseif {[string is double -strict $word] && $delay eq ""} {
            set delay $word
        } else {
            lappend kept $word
        }
    }
    if {$clock eq ""} {
        $::translator eval [list emit [$::translator eval [list object_text $command $arguments]]]
        return
    }
    lassign [dict get $::arrivals $clock] mean early late
    if {![llength $sides]} {
        set sides {max min}
    }
    foreach side $sides {
        set offset [dict get {
            set_input_delay {max late min early}
            set_output_delay {max early min late}
        } $command $side]
        set value [expr {$command eq "set_input_delay" ? $delay + [set $offset] : $delay - [set $offset]}]
        set words [concat [list -clock $clock -$side [format %.2f $value]] $kept]
        $::translator eval [list emit [$::translator eval [list object_text $command $words]]]
    }
}

# header
set channel [open $constraints]
set text [read $channel]
close $channel
set source_lines [split [string trimright $text \n] \n]
set title [lindex $source_lines 0]
lappend lines [regsub { \(} $title " at the $corner corner ("]
lappend lines "# Written from $constraints and the routed database. The port delays"
lappend lines "# count from an ideal edge at each clock pin and hold the clock's arrival"
lappend lines "# at the block's registers:"
dict for {clock values} $arrivals {
    lassign $values mean early late
    lappend lines [format "#   %s mean insertion %.2f ps, register nearest it %.2f ps early and %.2f ps late" \
        $clock $mean $early $late]
}
lappend lines "# Input delays add the late arrival to -max and the early one to -min, and"
lappend lines "# output delays take the early one off -max and the late one off -min."

# body, command by command, with the comments in place
set chunk ""
foreach line [lrange $source_lines 1 end] {
    append chunk $line \n
    if {![info complete $chunk]} {
        continue
    }
    set trimmed [string trim $chunk]
    if {$trimmed eq "" || [string index $trimmed 0] eq "#"} {
        lappend lines [string trimright $chunk \n]
    } else {
        $translator eval $chunk
    }
    set chunk ""
}
if {[string trim $chunk] ne ""} {
    error "sdc view: $constraints ends inside a command"
}
interp delete $translator

# Blank lines are kept one at a time, so that a step whose commands wrote
# nothing leaves no gap.
set written {}
foreach line $lines {
    if {$line eq "" && ([llength $written] == 0 || [lindex $written end] eq "")} {
        continue
    }
    lappend written $line
}
set channel [open $::env(FLOW_OUT) w]
puts $channel [join $written \n]
close $channel
puts "sdc view: $mode $corner, $::env(FLOW_OUT)"
