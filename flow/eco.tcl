# ECO on the routed design: SRAM clock pins into their window on extracted wires

set corners {slow fast}
source flow/settings.tcl
source flow/libraries.tcl
source flow/timing.tcl
read_db $::env(FLOW_IN)
set ::clock_tree_built 1
read_constraints $constraint_file
set_propagated_clock [all_clocks]

set spef [file rootname $::env(FLOW_OUT)].spef
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $spef
read_spef $spef

source flow/sram_clocks.tcl
measure_launch
report_sram routed

# Vt swaps on the branches
# Routing moves the SRAM pins by up to 16 ps either way against their
# launching registers. A pin outside the window has the buffers of its
# private branch tried in the other flavours of the same cell, which share
# its footprint and pins, so no wire changes and the extracted parasitics
# still hold. The branches are LVT, so SLVT speeds a pin up and RVT slows it
# down.
proc flavours {buffer} {
    set name [[$buffer getMaster] getName]
    lmap tag {SL L R} { flavour $name $tag }
}
set aim [expr {([lindex $sram_eco_window 0] + [lindex $sram_eco_window 1]) / 2}]
proc tune_branches {} {
    global sram_clock_pins sram_eco_window aim
    set swaps 0
    foreach iterm $sram_clock_pins {
        if {[outside $iterm $sram_eco_window]} {
            set before [lmap buffer [branch_of $iterm] { [$buffer getMaster] getName }]
            retune $iterm $aim {} flavours
            set after [lmap buffer [branch_of $iterm] { [$buffer getMaster] getName }]
            if {$before ne $after} {
                incr swaps
            }
        }
    }
    return $swaps
}
set swaps [tune_branches]

# shared SRAM buffers
# Where the tree gives a private branch a single buffer, one swap may not
# reach the window. The buffers above such a branch that drive SRAM clock
# pins alone are tried next, in every flavour, and a swap is kept when it
# brings the pins under that buffer nearer the window as a whole. The
# private branches are then tuned again.
proc sram_only {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        if {[[$inst getMaster] isBlock]} continue
        if {![branch_cell $inst]} {
            return 0
        }
        set output [expr {[string match ICG* [[$inst getMaster] getName]] ? "GCLK" : "Y"}]
        if {![sram_only [[$inst findITerm $output] getNet]]} {
            return 0
        }
    }
    return 1
}
proc shared_of {iterm} {
    set branch [branch_of $iterm]
    if {![llength $branch]} {
        return {}
    }
    set shared {}
    set net [[clock_input [lindex $branch end]] getNet]
    while {[sram_only $net]} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} break
        set buffer [$driver getInst]
        if {![branch_cell $buffer]} break
        lappend shared $buffer
        set net [[clock_input $buffer] getNet]
    }
    return $shared
}
proc excess {} {
    global sram_clock_pins sram_eco_window
    lassign $sram_eco_window low high
    set total 0.0
    foreach iterm $sram_clock_pins {
        set early [early_of $iterm]
        set total [expr {$total + max(0.0, $low - $early, $early - $high)}]
    }
    return $total
}
set db [ord::get_db]
set shared_swaps 0
foreach iterm $sram_clock_pins {
    if {![outside $iterm $sram_eco_window]} continue
    foreach buffer [shared_of $iterm] {
        set original [$buffer getMaster]
        set best $original
        set best_excess [excess]
        $buffer setDoNotTouch 0
        foreach master [flavours $buffer] {
            $buffer swapMaster [$db findMaster $master]
            set trial [excess]
            if {$trial < $best_excess - 0.05} {
                set best [$db findMaster $master]
                set best_excess $trial
            }
        }
        $buffer swapMaster $best
        $buffer setDoNotTouch 1
        if {[$best getName] ne [$original getName]} {
            incr shared_swaps
            puts "eco: shared [$buffer getName] [$original getName] to [$best getName]"
        }
    }
}
if {$shared_swaps} {
    incr swaps [tune_branches]
}
puts "eco: $swaps SRAM branches and $shared_swaps shared buffers swapped"

# launching leaves
# A pin can stay late when its branch is already in the fastest flavour and
# the buffer above it also drives registers. The leaf buffers of its
# launching registers are then slowed one flavour, those with the most
# launching registers first, until the pin is a picosecond inside the
# window. A swap is undone when it leaves the worst hold slack at either
# corner under the hold margin, since the same leaves clock other paths.
proc leaf_of {pin} {
    set inst [sta::sta_to_db_inst [get_property $pin instance]]
    foreach iterm [$inst getITerms] {
        if {[$iterm isClocked]} {
            set driver [[$iterm getNet] getFirstOutput]
            if {$driver eq "NULL"} {
                return ""
            }
            return [$driver getInst]
        }
    }
    return ""
}
proc launch_leaves {inst} {
    set inputs {}
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal]} continue
        if {[[$iterm getMTerm] getName] in {clk wclk rclk}} continue
        if {[$iterm getNet] eq "NULL"} continue
        lappend inputs [sta_pin $iterm]
    }
    set counts {}
    foreach start [get_fanin -to $inputs -startpoints_only -flat] {
        if {![get_property $start is_register_clock]} continue
        if {[string match fake* [get_property [get_property $start instance] ref_name]]} continue
        set leaf [leaf_of $start]
        if {$leaf eq "" || ![string match BUF* [[$leaf getMaster] getName]]} continue
        dict incr counts [$leaf getName]
    }
    lmap {name count} [lsort -integer -decreasing -stride 2 -index 1 $counts] { set name }
}
proc worst_hold {} {
    set worst 1e9
    foreach corner $::corners {
        set paths [find_timing_paths -corner $corner -path_delay min -group_path_count 1 -sort_by_slack]
        set worst [expr {min($worst, [sta::time_sta_ui [[lindex $paths 0] slack]])}]
    }
    return $worst
}
set leaf_swaps 0
set low [expr {[lindex $sram_eco_window 0] + 1.0}]
foreach iterm $sram_clock_pins {
    if {[early_of $iterm] >= [lindex $sram_eco_window 0]} continue
    foreach name [launch_leaves [$iterm getInst]] {
        if {[early_of $iterm] >= $low} break
        set leaf [[ord::get_db_block] findInst $name]
        set original [$leaf getMaster]
        set slower [flavour [$original getName] L]
        if {[$original getName] ne [flavour [$original getName] SL] || $slower eq ""} continue
        $leaf setDoNotTouch 0
        $leaf swapMaster [$db findMaster $slower]
        measure_launch
        if {[worst_hold] < $hold_margin} {
            $leaf swapMaster $original
            measure_launch
            puts "eco: leaf $name kept, hold"
            continue
        }
        incr leaf_swaps
        puts [format "eco: leaf %s to %s, %s/%s %.1f ps" $name $slower \
            [[$iterm getInst] getName] [[$iterm getMTerm] getName] [early_of $iterm]]
    }
}
puts "eco: $leaf_swaps launching leaves slowed"
report_sram eco

report_corners eco
write_db $::env(FLOW_OUT)
