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

# clock gates
# The RTL instantiates the kit's smallest gate, and a lane register sits
# behind two of them. Each takes the stronger SLVT cell before the tree is
# built, so that the tree is balanced on the delays that it will have. A
# gate that drives SRAM clock pins alone takes the SRAM gate cell.
proc drives_sram_only {inst} {
    foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
        if {[$iterm isOutputSignal]} continue
        if {![[[$iterm getInst] getMaster] isBlock]} { return 0 }
    }
    return 1
}
set db [ord::get_db]
set gates 0
set sram_gates 0
foreach inst [[ord::get_db_block] getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    if {[drives_sram_only $inst]} {
        $inst swapMaster [$db findMaster $sram_gate_cell]
        incr sram_gates
    } else {
        $inst swapMaster [$db findMaster $clock_gate_cell]
        incr gates
    }
}
puts "clock gates: $gates of $clock_gate_cell, $sram_gates of $sram_gate_cell"
detailed_placement
check_placement

# SRAM clock pins
# The clock plan has every SRAM clocked 30 to 40 ps ahead of the registers
# that launch into it, so that its hold needs few buffers. Each SRAM clock
# pin gets a negative latency, which the tree builder builds as skew
# against the registers around it, and is then set right by hand.
source flow/sram_clocks.tcl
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

# tree
build_tree [lmap iterm $sram_clock_pins { expr {-$sram_aim - $sram_tree_lead} }]
measure_launch

# LVT branches
# Every buffer of an SRAM branch takes the LVT flavour of its cell, the middle
# one, so that the ECO after routing can move a pin either way by a flavour
# swap, with no new wires.
set db [ord::get_db]
foreach iterm $sram_clock_pins {
    foreach buffer [branch_of $iterm] {
        $buffer swapMaster [$db findMaster [flavour [[$buffer getMaster] getName] L]]
    }
}
estimate_parasitics -placement

# SRAM pins outside the window
# The tree gives each SRAM pin a leaf net of its own, and the buffers on the
# way to it that drive nothing else form its private branch. A pin that lands
# outside the tuning window has each buffer of its branch tried in every LVT
# size of sram_branch_cells. A second pass takes the pins that a change on a
# shared branch moved out. Every branch is then kept from the repair.
proc branch_cells {cell} {
    global sram_branch_cells sram_gate_cells
    if {[string match ICG* [[$cell getMaster] getName]]} {
        return $sram_gate_cells
    }
    return $sram_branch_cells
}
for {set pass 0} {$pass < 2} {incr pass} {
    foreach iterm $sram_clock_pins {
        if {[outside $iterm $sram_tune_window]} {
            retune $iterm $sram_aim {estimate_parasitics -placement} branch_cells
        }
    }
}
foreach iterm $sram_clock_pins {
    foreach buffer [branch_of $iterm] {
        $buffer setDoNotTouch 1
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
