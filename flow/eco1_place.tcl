# Functional ECO, placement: new cells next to what they connect to, with
# every other cell locked in place

source flow/settings.tcl
source flow/libraries.tcl
read_db $::env(FLOW_IN)

set block [ord::get_db_block]
set base [file rootname $::env(FLOW_OUT)]

# The release's fillers are written down before they go, so that the routing
# step can put back every one whose place no new cell took.
set channel [open $base.fillers.txt w]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $filler_cells} continue
    puts $channel [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}
close $channel
remove_fillers

set channel [open $::env(ECO_ADDED)]
set added [split [string trim [read $channel]] \n]
close $channel
set new {}
foreach name $added {
    dict set new $name [$block findInst $name]
}

# first places
# A new cell goes to the mean of the pins that it connects to, the new
# cells' own guesses among them, over a few rounds. Nets with many pins,
# the clock and scan_en trees among them, are left out.
proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}
set guess {}
for {set round 0} {$round < 12} {incr round} {
    dict for {name inst} $new {
        set sum_x 0
        set sum_y 0
        set count 0
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK} || [$net getITermCount] > 32} continue
            foreach other [$net getITerms] {
                set cell [$other getInst]
                if {$cell eq $inst} continue
                if {[dict exists $new [$cell getName]]} {
                    if {![dict exists $guess [$cell getName]]} continue
                    lassign [dict get $guess [$cell getName]] x y
                } else {
                    lassign [centre $cell] x y
                }
                incr sum_x $x
                incr sum_y $y
                incr count
            }
            foreach bterm [$net getBTerms] {
                lassign [$bterm getFirstPinLocation] ok x y
                if {!$ok} continue
                incr sum_x $x
                incr sum_y $y
                incr count
            }
        }
        if {$count} {
            dict set guess $name [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
        }
    }
}
dict for {name inst} $new {
    if {![dict exists $guess $name]} {
        error "eco place: $name connects to nothing placed"
    }
    lassign [dict get $guess $name] x y
    set master [$inst getMaster]
    $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
    $inst setPlacementStatus PLACED
}

# Every cell of the release is locked through the legalization and set back
# after it, so that only the new cells move.
set held {}
foreach inst [$block getInsts] {
    if {[dict exists $new [$inst getName]]} continue
    set status [$inst getPlacementStatus]
    dict set held [$inst getName] [list $status {*}[$inst getLocation] [$inst getOrient]]
    if {$status eq "PLACED"} {
        $inst setPlacementStatus LOCKED
    }
}
detailed_placement
set moved {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $held $name]} continue
    lassign [dict get $held $name] status x y orient
    $inst setPlacementStatus $status
    if {[list {*}[$inst getLocation] [$inst getOrient]] ne [list $x $y $orient]} {
        lappend moved $name
    }
}
check_placement -verbose

set displacement 0.0
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
dict for {name inst} $new {
    lassign [dict get $guess $name] x y
    lassign [centre $inst] placed_x placed_y
    set displacement [expr {max($displacement, (abs($placed_x - $x) + abs($placed_y - $y)) / double($dbu))}]
}
puts [format "eco: %d new cells placed, largest step from the first place %.1f um" [dict size $new] $displacement]
puts "eco: [llength $moved] cells of the release moved"
if {[llength $moved]} {
    error "eco place: cells of the release moved, such as [lindex $moved 0]"
}

write_db $::env(FLOW_OUT)
