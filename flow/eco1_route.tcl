# Functional ECO, routing: the touched nets routed again, hold repair with
# buffers alone, detailed route and filler cells

set corners {slow fast}
source flow/settings.tcl
source flow/libraries.tcl
source flow/timing.tcl
read_db $::env(FLOW_IN)
set ::clock_tree_built 1
read_constraints $constraint_file
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $repair_dont_use
set block [ord::get_db_block]
set base [file rootname $::env(FLOW_OUT)]
set folder [file dirname $::env(FLOW_OUT)]

# The power grid on M8 and M9 must come out as it went in.
proc grid_shapes {} {
    set shapes {}
    foreach net [[ord::get_db_block] getNets] {
        if {![$net isSpecial]} continue
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                set layer [$box getTechLayer]
                if {$layer eq "NULL" || [$layer getName] ni {M8 M9}} continue
                lappend shapes [list [$net getName] [$layer getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
    }
    lsort $shapes
}
set grid_before [grid_shapes]

# Parasitics: the release's extraction for the nets it has, the placement
# estimate for the new ones.
estimate_parasitics -placement
read_spef $::env(RELEASE_SPEF)
report_corners placed

# nets touched by the earlier stages
set touched {}
foreach path [split $::env(ECO_NETS)] {
    set channel [open $path]
    foreach name [split [string trim [read $channel]] \n] {
        if {$name ne ""} { dict set touched $name 1 }
    }
    close $channel
}

global_route -start_incremental

# hold repair
# Only buffers go in. Every cell is locked around the legalization, the
# new buffers aside, and any that moved or changed size stops the stage.
set before {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [$inst getPlacementStatus] {*}[$inst getLocation] [[$inst getMaster] getName]]
}
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $hold_margin -hold_missed_only -match_cell_footprint -skip_size_down
set_dont_use $hold_cells
set buffers {}
foreach inst [$block getInsts] {
    if {[dict exists $before [$inst getName]]} {
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
        }
    } else {
        lappend buffers $inst
    }
}
detailed_placement
set changed {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name]} continue
    lassign [dict get $before $name] status x y master
    $inst setPlacementStatus $status
    if {[list {*}[$inst getLocation] [[$inst getMaster] getName]] ne [list $x $y $master]} {
        lappend changed $name
    }
}
if {[llength $changed]} {
    error "eco route: hold repair moved or resized [llength $changed] cells, such as [lindex $changed 0]"
}
foreach buffer $buffers {
    foreach iterm [$buffer getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            dict set touched [$net getName] 1
        }
    }
}
set channel [open $base.hold.txt w]
puts $channel [join [lmap buffer $buffers { list [$buffer getName] [[$buffer getMaster] getName] }] \n]
close $channel
puts "eco: [llength $buffers] hold buffers added"

# incremental global route
set rebuilt 0
dict for {name flag} $touched {
    set net [$block findNet $name]
    if {$net eq "NULL"} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
    incr rebuilt
}
global_route -end_incremental -congestion_report_file $folder/route.congestion.rpt
puts "eco: $rebuilt nets rerouted"

# filler cells
# The release's fillers go back where no new cell stands, and only the gaps
# left beside the new cells get fillers of their own, ahead of detailed
# routing as in the release. Fillers that gave their place are listed.
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set bin [expr {10 * $dbu}]
set taken {}
foreach inst [$block getInsts] {
    set box [$inst getBBox]
    for {set x [expr {[$box xMin] / $bin}]} {$x <= [$box xMax] / $bin} {incr x} {
        dict lappend taken [$box yMin],$x [list [$box xMin] [$box xMax]]
    }
}
set restored 0
set given_up {}
set channel [open $::env(ECO_FILLERS)]
while {[gets $channel line] >= 0} {
    lassign $line name master_name x y orient
    set master [[ord::get_db] findMaster $master_name]
    set x_max [expr {$x + [$master getWidth]}]
    set overlap 0
    for {set column [expr {$x / $bin}]} {$column <= $x_max / $bin} {incr column} {
        if {![dict exists $taken $y,$column]} continue
        foreach span [dict get $taken $y,$column] {
            lassign $span left right
            if {$left < $x_max && $right > $x} {
                set overlap 1
            }
        }
    }
    if {$overlap} {
        lappend given_up $name
        continue
    }
    set inst [odb::dbInst_create $block $master $name]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    incr restored
}
close $channel
filler_placement $filler_cells
global_connect
check_placement -verbose
set channel [open $base.fillers_removed.txt w]
puts $channel [join $given_up \n]
close $channel
puts "eco: $restored fillers of the release kept, [llength $given_up] gave their place to new cells"

# detailed route
detailed_route -output_drc $folder/route.drc.rpt -bottom_routing_layer [lindex [split $signal_layers -] 0] \
    -top_routing_layer [lindex [split $signal_layers -] 1] -verbose 1

# antennas
# The kit's technology LEF carries no antenna rules, so the check has
# nothing to find. It runs to show that.
check_antennas


if {[grid_shapes] ne $grid_before} {
    error "eco route: the power grid on M8 and M9 changed"
}
puts "eco: M8 and M9 unchanged, [llength $grid_before] grid shapes"

report_timing route
write_db $::env(FLOW_OUT)
write_verilog $base.v
write_def $base.def
