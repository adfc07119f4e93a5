# Pin order: the four streams on the south edge, APB and test on the west

# Buses are taken from the netlist, LSB first.
proc bus {name} {
    set bits {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        set pin [$bterm getName]
        if {$pin eq $name} {
            return [list $pin]
        }
        if {[regexp "^${name}\\\[(\\d+)\\\]\$" $pin -> index]} {
            lappend bits [list $index $pin]
        }
    }
    if {![llength $bits]} {
        error "pins: no port $name"
    }
    lmap bit [lsort -integer -index 0 $bits] { lindex $bit 1 }
}
proc group {args} {
    set pins {}
    foreach name $args {
        lappend pins {*}[bus $name]
    }
    return $pins
}

# south edge, west to east
set south_groups [list \
    [group src_valid src_ready src_data] \
    [group cand_valid cand_ready cand_data] \
    [group clk rst_n] \
    [group res_valid res_ready res_data] \
    [group dec_valid dec_ready dec_data]]

# west edge, north to south
set west_groups [list \
    [group pclk presetn psel penable pwrite paddr pwdata prdata pready pslverr irq] \
    [group test_mode scan_en scan_in scan_out]]

# Each edge is filled at one pitch on the pin layer's tracks, with a few
# empty slots between groups.
proc slots {groups gap} {
    set count [expr {$gap * ([llength $groups] - 1)}]
    foreach pins $groups {
        incr count [llength $pins]
    }
    return $count
}
proc track_pitch {layer} {
    set tech [ord::get_db_tech]
    expr {double([[$tech findLayer $layer] getPitch]) / [$tech getDbUnitsPerMicron]}
}
proc track_offset {layer} {
    set tech [ord::get_db_tech]
    set layer [$tech findLayer $layer]
    set grid [[ord::get_db_block] findTrackGrid $layer]
    set origins [expr {[$layer getDirection] eq "VERTICAL" ? [$grid getGridX] : [$grid getGridY]}]
    expr {double([lindex $origins 0]) / [$tech getDbUnitsPerMicron]}
}
proc spread {groups gap low high layer} {
    set track [track_pitch $layer]
    set offset [track_offset $layer]
    set count [slots $groups $gap]
    set pitch [expr {floor(($high - $low) / ($count - 1) / $track) * $track}]
    if {$pitch < $track} {
        error "pins: $count slots do not fit between $low and $high um on $layer"
    }
    set start [expr {$offset + round(($low - $offset + ($high - $low - $pitch * ($count - 1)) / 2) / $track) * $track}]
    set places {}
    set slot 0
    foreach pins $groups {
        foreach pin $pins {
            lappend places $pin [expr {$start + $slot * $pitch}]
            incr slot
        }
        incr slot $gap
    }
    return $places
}

# west span
# West pins stay below the SRAMs that touch the west edge, where M4 is free.
set west_top [expr {$core_ury - $pin_corner_gap}]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [$inst isPlaced] && [um [[$inst getBBox] xMin]] < $core_llx + $macro_halo + 1} {
        set west_top [expr {min($west_top, [um [[$inst getBBox] yMin]] - $macro_halo - $pin_corner_gap)}]
    }
}

# Pins are 0.24 um deep and half a track wide, the layer's least width.
set depth 0.24
set width [expr {[track_pitch $south_pin_layer] / 2}]
foreach {pin x} [spread $south_groups $pin_group_gap [expr {$core_llx + $pin_corner_gap}] \
        [expr {$core_urx - $pin_corner_gap}] $south_pin_layer] {
    place_pin -pin_name $pin -layer $south_pin_layer -location [list $x [expr {$depth / 2}]] \
        -pin_size [list $width $depth]
}
set width [expr {[track_pitch $west_pin_layer] / 2}]
set south_to_north [lreverse [lmap pins $west_groups { lreverse $pins }]]
foreach {pin y} [spread $south_to_north $pin_group_gap [expr {$core_lly + $pin_corner_gap}] \
        $west_top $west_pin_layer] {
    place_pin -pin_name $pin -layer $west_pin_layer -location [list [expr {$depth / 2}] $y] \
        -pin_size [list $depth $width]
}

# Every port must have been placed by the lists above.
foreach bterm [$block getBTerms] {
    if {![llength [$bterm getBPins]]} {
        error "pins: [$bterm getName] is in no group"
    }
}
