# SRAM clock pins: their arrival against the registers that launch into
# them, and the private branch of the tree that feeds each one

proc arrival {pin} {
    get_property $pin arrival_max_rise
}
proc sta_pin {iterm} {
    get_pins [list "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

set sram_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getName] ni {clk wclk rclk}} continue
        lappend sram_clock_pins $iterm
    }
}

# launching registers of each SRAM
# The mean clock arrival at the registers whose data reach the macro's
# inputs, through any logic, is the reference for its clock pin.
proc launch_arrival {inst} {
    set inputs {}
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal]} continue
        if {[[$iterm getMTerm] getName] in {clk wclk rclk}} continue
        if {[$iterm getNet] eq "NULL"} continue
        lappend inputs [sta_pin $iterm]
    }
    set total 0.0
    set count 0
    foreach start [get_fanin -to $inputs -startpoints_only -flat] {
        if {![get_property $start is_register_clock]} continue
        if {[string match fake* [get_property [get_property $start instance] ref_name]]} continue
        set time [arrival $start]
        if {![string is double -strict $time] || $time < -1e6} continue
        set total [expr {$total + $time}]
        incr count
    }
    if {$count == 0} {
        error "cts: no register launches into [$inst getName]"
    }
    list [expr {$total / $count}] $count
}

# Each pin is timed against the launching registers' mean, taken once when
# measure_launch runs.
proc measure_launch {} {
    global sram_clock_pins launch_means
    set launch_means {}
    foreach iterm $sram_clock_pins {
        set name [[$iterm getInst] getName]
        if {![dict exists $launch_means $name]} {
            dict set launch_means $name [lindex [launch_arrival [$iterm getInst]] 0]
        }
    }
}
proc early_of {iterm} {
    global launch_means
    expr {[dict get $launch_means [[$iterm getInst] getName]] - [arrival [sta_pin $iterm]]}
}
proc outside {iterm window} {
    set early [early_of $iterm]
    expr {$early < [lindex $window 0] || $early > [lindex $window 1]}
}

# A branch is made of buffers and the SRAM's own clock gate, which the
# clock enters at A or at CLK.
proc branch_cell {inst} {
    expr {[string match BUF* [[$inst getMaster] getName]] || [string match ICG* [[$inst getMaster] getName]]}
}
proc clock_input {inst} {
    if {[string match ICG* [[$inst getMaster] getName]]} {
        return [$inst findITerm CLK]
    }
    return [$inst findITerm A]
}

# A net is private to SRAM clocks when it feeds one cell of the branch or
# only SRAM clock pins.
proc private {net} {
    set cells 0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal] && ![$iterm isClocked]} continue
        if {[[[$iterm getInst] getMaster] isBlock]} continue
        incr cells
        if {$cells > 1 || ![branch_cell [$iterm getInst]]} { return 0 }
        if {[$iterm getMTerm] ne [[clock_input [$iterm getInst]] getMTerm]} { return 0 }
    }
    return 1
}
proc branch_of {iterm} {
    set branch {}
    set net [$iterm getNet]
    while {[private $net]} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} break
        set cell [$driver getInst]
        if {![branch_cell $cell]} break
        lappend branch $cell
        set net [[clock_input $cell] getNet]
    }
    return $branch
}

proc report_sram {stage} {
    global sram_clock_pins
    foreach iterm $sram_clock_pins {
        puts [format "sram %s %s/%s: %.1f ps before its launching registers" $stage \
            [[$iterm getInst] getName] [[$iterm getMTerm] getName] [early_of $iterm]]
    }
}

# Each buffer of a pin's branch is tried in every cell that the choices
# command gives for it, and the pin keeps the one change that brings it
# nearest the aim. The update command brings the timing up to date after a
# swap. The branch is kept from the repair afterwards.
proc retune {iterm aim update choices} {
    set db [ord::get_db]
    set best ""
    set best_error [expr {abs([early_of $iterm] - $aim)}]
    foreach buffer [branch_of $iterm] {
        $buffer setDoNotTouch 0
        set original [$buffer getMaster]
        foreach master [{*}$choices $buffer] {
            $buffer swapMaster [$db findMaster $master]
            {*}$update
            set error [expr {abs([early_of $iterm] - $aim)}]
            if {$error < $best_error} {
                set best [list $buffer $master]
                set best_error $error
            }
        }
        $buffer swapMaster $original
    }
    if {$best ne ""} {
        lassign $best buffer master
        $buffer swapMaster [$db findMaster $master]
    }
    foreach buffer [branch_of $iterm] {
        $buffer setDoNotTouch 1
    }
    {*}$update
}

# the same cell in another flavour: SL, L or R
proc flavour {master tag} {
    if {![regexp {^(.*)_ASAP7_75t_(SL|L|R)$} $master -> base old]} {
        return ""
    }
    return ${base}_ASAP7_75t_$tag
}
