# Functional ECO, scan: each new register joins a chain next to a placed
# neighbour of its own clock branch, on that neighbour's clock leaf and
# scan enable

source flow/settings.tcl
source flow/libraries.tcl
read_db $::env(FLOW_IN)

set block [ord::get_db_block]
set base [file rootname $::env(FLOW_OUT)]

proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# clock branch of a flop
# The clock pin is traced back through the tree's buffers and inverters to
# a port or to the first clock gate, as the scan stitching does.
proc branch_of {inst} {
    set net [[$inst findITerm CLK] getNet]
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] {
            return [list port [$bterm getName]]
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} break
        set cell [$driver getInst]
        set master [[$cell getMaster] getName]
        if {[string match ICG* $master]} {
            return [list gate [$cell getName]]
        }
        if {![regexp {^(BUF|HB|INV|CKINV)} $master]} break
        set net [[$cell findITerm A] getNet]
    }
    error "eco scan: the clock of [$inst getName] comes from no port or gate"
}

# The link after a flop or lockup latch is the scan input or latch that its
# output reaches, directly or through the buffers and inverters that the
# repairs put in,
# or a scan output port.
proc next_link {inst} {
    set output [expr {[string match scan_lockup_* [$inst getName]] ? "Q" : "QN"}]
    set nets [list [[$inst findITerm $output] getNet]]
    for {set depth 0} {$depth < 8 && [llength $nets]} {incr depth} {
        set buffered {}
        foreach net $nets {
            foreach bterm [$net getBTerms] {
                if {[string match scan_out* [$bterm getName]]} {
                    return [list bterm $bterm]
                }
            }
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} continue
                set cell [$iterm getInst]
                set pin [[$iterm getMTerm] getName]
                if {$pin eq "SI" || ($pin eq "D" && [string match scan_lockup_* [$cell getName]])} {
                    return [list iterm $iterm]
                }
                if {[regexp {^(BUF|HB|INV)} [[$cell getMaster] getName]]} {
                    lappend buffered [[$cell findITerm Y] getNet]
                }
            }
        }
        set nets $buffered
    }
    error "eco scan: the chain breaks after [$inst getName]"
}

# The chain of a flop is found by walking on from it to a scan output.
proc chain_of {inst} {
    for {set step 0} {$step < 10000} {incr step} {
        lassign [next_link $inst] kind link
        if {$kind eq "bterm"} {
            regexp {\[(\d+)\]} [$link getName] -> index
            return $index
        }
        set inst [$link getInst]
    }
    error "eco scan: no scan output after [$inst getName]"
}

# new registers and their branches
set new {}
set channel [open $::env(ECO_CONES)]
while {[gets $channel line] >= 0} {
    set words [split [string trim $line]]
    if {[lindex $words 0] eq "register"} {
        dict set new [string map [list \[ \\\[ \] \\\]] [lindex $words 1]] [lrange $words 3 4]
    }
}
close $channel

# candidate neighbours: placed scan flops that no chain ends on
set ends {}
set channel [open $::env(CHAINS_IN)]
set chain_lines [split [string trim [read $channel]] \n]
close $channel
foreach line $chain_lines {
    regexp {(\S+) \.\. (\S+)$} $line -> first last
    dict set ends $last 1
}
set by_branch {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![string match SDF* [[$inst getMaster] getName]] || [dict exists $new $name] || [dict exists $ends $name]} continue
    dict lappend by_branch [branch_of $inst] $inst
}

# The neighbour is taken from the new flop's own register if the release
# has other bits of it, else from its own unit, so that the new paths run
# between flops on the same or nearby leaves, like the old ones beside them.
proc register_of {name} {
    regsub {\$.*$} $name {} name
    regsub {\\?\[\d+\\?\]$} $name {} name
    return $name
}
proc nearby_kin {name candidates} {
    set register [register_of $name]
    set unit [lindex [split $name .] 0]
    set same_register {}
    set same_unit {}
    foreach candidate $candidates {
        set other [$candidate getName]
        if {[register_of $other] eq $register} {
            lappend same_register $candidate
        } elseif {[lindex [split $other .] 0] eq $unit} {
            lappend same_unit $candidate
        }
    }
    if {[llength $same_register]} {
        return $same_register
    }
    if {[llength $same_unit]} {
        return $same_unit
    }
    return $candidates
}

# stitching
# The new flop goes between its neighbour and the neighbour's successor, so
# the chain keeps its ends, and it takes the neighbour's clock leaf and
# scan enable net, so no lockup is needed.
set grown {}
set touched {}
set report {}
dict for {name branch} $new {
    set flop [$block findInst $name]
    if {![dict exists $by_branch $branch]} {
        error "eco scan: no flop of the release on branch $branch for $name"
    }
    lassign [centre $flop] x y
    set best ""
    set best_distance 0
    foreach candidate [nearby_kin $name [dict get $by_branch $branch]] {
        lassign [centre $candidate] cx cy
        set distance [expr {abs($cx - $x) + abs($cy - $y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $candidate
            set best_distance $distance
        }
    }
    set index [chain_of $best]
    lassign [next_link $best] kind successor
    set link [$successor getNet]
    $successor disconnect
    $successor connect [[$flop findITerm QN] getNet]
    [$flop findITerm SI] connect $link
    foreach pin {CLK SE} {
        set net [[$best findITerm $pin] getNet]
        [$flop findITerm $pin] connect $net
        dict set touched [$net getName] 1
    }
    foreach net [list $link [[$flop findITerm QN] getNet]] {
        dict set touched [$net getName] 1
    }
    dict incr grown $index
    dict lappend by_branch $branch $flop
    lappend report [format "eco scan: %s in chain %d after %s, %.1f um away" $name $index [$best getName] \
        [expr {$best_distance / double([[ord::get_db_tech] getDbUnitsPerMicron])}]]
}
puts [join $report \n]

# chain list of the ECO, in the stitching's format
set channel [open $base.chains.txt w]
foreach line $chain_lines {
    regexp {^chain\s+(\d+)\s+(\S+)\s+(\d+) flops\s+(\d+) lockups\s+(\S+) \.\. (\S+)$} $line -> index domain flops lockups first last
    if {[dict exists $grown $index]} {
        incr flops [dict get $grown $index]
    }
    puts $channel [format "chain %2d  %-4s  %5d flops  %3d lockups  %s .. %s" $index $domain $flops $lockups $first $last]
}
close $channel
set channel [open $base.nets.txt w]
puts $channel [join [lsort [dict keys $touched]] \n]
close $channel
puts "eco: [dict size $new] new flops stitched into [dict size $grown] chains"

write_db $::env(FLOW_OUT)
