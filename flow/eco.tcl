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
# Routing moves the SRAM pins by up to 12 ps either way against their
# launching registers. A pin outside the window has the buffers of its
# private branch tried in the other flavours of the same cell, which share
# its footprint and pins, so no wire changes and the extracted parasitics
# still hold. The branches are LVT, so SLVT speeds a pin up and RVT slows it
# down.
proc flavours {buffer} {
    set name [[$buffer getMaster] getName]
    lmap tag {SL L R} { flavour $name $tag }
}
set swaps 0
foreach iterm $sram_clock_pins {
    if {[outside $iterm $sram_eco_window]} {
        set before [lmap buffer [branch_of $iterm] { [$buffer getMaster] getName }]
        retune $iterm [expr {([lindex $sram_eco_window 0] + [lindex $sram_eco_window 1]) / 2}] {} flavours
        set after [lmap buffer [branch_of $iterm] { [$buffer getMaster] getName }]
        if {$before ne $after} {
            incr swaps
        }
    }
}
puts "eco: $swaps SRAM branches swapped"
report_sram eco

report_corners eco
write_db $::env(FLOW_OUT)
