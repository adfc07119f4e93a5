# Clock tree, SRAM clock pins on the register tree, repair at both corners

set corners {slow fast}
source flow/settings.tcl
source flow/libraries.tcl
source flow/timing.tcl
read_db $::env(FLOW_IN)
read_constraints $constraint_file
source $platform/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $repair_dont_use

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

proc arrival {pin} {
    get_property $pin arrival_max_rise
}
proc location {iterm} {
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
        set box [[$iterm getInst] getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    list $x $y
}
proc sta_pin {iterm} {
    get_pins [list "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

# SRAM clock pins
# The clock plan has every SRAM clocked 30 to 40 ps ahead of the registers
# that launch into it, so that its hold needs few buffers. Each SRAM clock
# pin gets a negative latency, which the tree builder builds as skew
# against the registers around it, and is then set right by hand.
set sram_clock_pins {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getName] ni {clk wclk rclk}} continue
        lappend sram_clock_pins $iterm
    }
}
puts "sram clock pins: [llength $sram_clock_pins]"

proc build_tree {latencies} {
    global sram_clock_pins constraint_file cts_root_buffer cts_buffers cts_cluster_size cts_cluster_diameter
    foreach iterm $sram_clock_pins latency $latencies {
        set_clock_latency $latency [sta_pin $iterm]
    }
    clock_tree_synthesis -root_buf $cts_root_buffer -buf_list $cts_buffers \
        -sink_clustering_size $cts_cluster_size -sink_clustering_max_diameter $cts_cluster_diameter \
        {*}$::env(TREE_OPTIONS)
    set_propagated_clock [all_clocks]
    set ::clock_tree_built 1
    read_constraints $constraint_file
    estimate_parasitics -placement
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

# tree
build_tree [lmap iterm $sram_clock_pins { expr {-$sram_aim - $sram_tree_lead} }]
set launch_means {}
foreach iterm $sram_clock_pins {
    set name [[$iterm getInst] getName]
    if {![dict exists $launch_means $name]} {
        dict set launch_means $name [lindex [launch_arrival [$iterm getInst]] 0]
    }
}
proc early_of {iterm} {
    global launch_means
    expr {[dict get $launch_means [[$iterm getInst] getName]] - [arrival [sta_pin $iterm]]}
}

# SRAM pins outside the window
# The tree gives each SRAM pin a leaf net of its own, and the buffers on the
# way to it that drive nothing else form its private branch. A pin that lands
# outside the window has each buffer of its branch tried in every size of
# sram_branch_cells, and keeps the one change that brings it nearest the aim.
# A second pass takes the pins that a change on a shared branch moved out.
# The buffers of every branch are then kept from the repair.
# A net is private to SRAM clocks when it feeds one buffer of the branch or
# only SRAM clock pins.
proc private {net} {
    set buffers 0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal] && ![$iterm isClocked]} continue
        if {[[[$iterm getInst] getMaster] isBlock]} continue
        incr buffers
        if {$buffers > 1 || ![string match BUF* [[[$iterm getInst] getMaster] getName]]} { return 0 }
    }
    return 1
}
proc branch_of {iterm} {
    set branch {}
    set net [$iterm getNet]
    while {[private $net]} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} break
        set buffer [$driver getInst]
        if {![string match BUF* [[$buffer getMaster] getName]]} break
        lappend branch $buffer
        set net [[$buffer findITerm A] getNet]
    }
    return $branch
}
proc retune {iterm} {
    global db sram_aim sram_branch_cells
    set best ""
    set best_error [expr {abs([early_of $iterm] - $sram_aim)}]
    foreach buffer [branch_of $iterm] {
        set original [$buffer getMaster]
        foreach master $sram_branch_cells {
            $buffer swapMaster [$db findMaster $master]
            estimate_parasitics -placement
            set error [expr {abs([early_of $iterm] - $sram_aim)}]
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
    estimate_parasitics -placement
}
set db [ord::get_db]
for {set pass 0} {$pass < 2} {incr pass} {
    foreach iterm $sram_clock_pins {
        set early [early_of $iterm]
        if {$early < [lindex $sram_tune_window 0] || $early > [lindex $sram_tune_window 1]} {
            retune $iterm
        }
    }
}
foreach iterm $sram_clock_pins {
    foreach buffer [branch_of $iterm] {
        $buffer setDoNotTouch 1
    }
}

proc report_sram {stage} {
    global sram_clock_pins
    foreach iterm $sram_clock_pins {
        puts [format "sram %s %s/%s: %.1f ps before its launching registers" $stage \
            [[$iterm getInst] getName] [[$iterm getMTerm] getName] [early_of $iterm]]
    }
}
report_sram tree

# repair at both corners
# Setup first, then hold with the kit's delay cells freed, which hold the
# SRAM inputs for fewer cells than buffers do.
repair_design
repair_timing -setup -setup_margin $setup_margin
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $hold_margin
set_dont_use $hold_cells

detailed_placement
check_placement -verbose
estimate_parasitics -placement

report_sram repaired
report_corners cts
report_timing cts
write_db $::env(FLOW_OUT)
write_verilog [file rootname $::env(FLOW_OUT)].v
write_def [file rootname $::env(FLOW_OUT)].def
source flow/report.tcl
