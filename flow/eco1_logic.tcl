# Functional ECO, logic: the changed cones of the resynthesized netlist
# copied into the routed design, new registers added and dead gates swept

source flow/settings.tcl
source flow/libraries.tcl
read_db $::env(FLOW_IN)

set db [ord::get_db]
set block [ord::get_db_block]
set prefix $::env(ECO_PREFIX)
set base [file rootname $::env(FLOW_OUT)]

# cone list
set registers {}
set cells {}
set leaves {}
set endpoints {}
set channel [open $::env(ECO_CONES)]
while {[gets $channel line] >= 0} {
    set words [split [string trim $line]]
    switch -- [lindex $words 0] {
        register { lappend registers [lrange $words 1 end] }
        cell { lappend cells [lrange $words 1 end] }
        leaf { dict set leaves [lindex $words 1] [lrange $words 2 end] }
        endpoint { lappend endpoints [lrange $words 1 end] }
    }
}
close $channel

# Nets of the new netlist take the prefix, except those that the layout
# already has: register, macro and port nets.
set touched {}
proc net_of {name} {
    global block leaves prefix touched
    if {[dict exists $leaves $name]} {
        set leaf [dict get $leaves $name]
        switch -- [lindex $leaf 0] {
            port {
                # A buffered input port meets only its input buffer in the
                # release, so a cone reads the buffer's output. The reset
                # and test pins drive their synchronizer cells directly.
                set net [[$block findBTerm [lindex $leaf 1]] getNet]
                set loads {}
                foreach iterm [$net getITerms] {
                    if {[$iterm isInputSignal]} {
                        lappend loads $iterm
                    }
                }
                if {[llength $loads] == 1 && [string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
                    set net [[[[lindex $loads 0] getInst] findITerm Y] getNet]
                }
            }
            pin {
                lassign $leaf kind inst_name pin
                set inst [$block findInst $inst_name]
                if {$inst eq "NULL"} {
                    error "eco logic: $inst_name, which a cone reads, is not in the layout"
                }
                set iterm [$inst findITerm $pin]
                set net [$iterm getNet]
                if {$net eq "NULL"} {
                    set net [odb::dbNet_create $block ${prefix}[string map {/ _} $inst_name]_$pin]
                    $iterm connect $net
                }
            }
            const {
                set net [$block findNet ${prefix}tie_$name]
                if {$net eq "NULL"} {
                    set net [odb::dbNet_create $block ${prefix}tie_$name]
                    set master [expr {[lindex $leaf 1] ? "TIEHIx1_ASAP7_75t_L" : "TIELOx1_ASAP7_75t_L"}]
                    set tie [odb::dbInst_create $block [[ord::get_db] findMaster $master] ${prefix}tie_$name]
                    [$tie findITerm [expr {[lindex $leaf 1] ? "H" : "L"}]] connect $net
                }
            }
            default {
                error "eco logic: net $name of the new netlist is [lindex $leaf 0]"
            }
        }
    } else {
        set net [$block findNet $prefix$name]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $block $prefix$name]
        }
    }
    dict set touched [$net getName] 1
    return $net
}

# new registers
# Each is the scan flop of its drive, as the scan swap makes it, under the
# new netlist's name. Clock, scan input and scan enable are joined after
# placement, next to a neighbour in a chain.
set added {}
foreach register $registers {
    set pins [lassign $register name master kind root]
    if {![regexp {^DFF([HL])QNx(\d)_} $master -> edge drive]} {
        error "eco logic: the new register $name is a $master"
    }
    # The layout keeps the brackets of escaped names behind a backslash.
    set name [string map [list \[ \\\[ \] \\\]] $name]
    set flop [odb::dbInst_create $block [$db findMaster SDF${edge}x${drive}$scan_flop_suffix] $name]
    foreach pin $pins {
        lassign [split $pin =] pin_name net_name
        [$flop findITerm $pin_name] connect [net_of $net_name]
    }
    lappend added $name
}

# cone cells
foreach cell $cells {
    set pins [lassign $cell name master]
    set inst [odb::dbInst_create $block [$db findMaster $master] $prefix$name]
    if {$inst eq "NULL"} {
        error "eco logic: $prefix$name could not be made as a $master"
    }
    foreach pin $pins {
        set split [string first = $pin]
        [$inst findITerm [string range $pin 0 [expr {$split - 1}]]] connect [net_of [string range $pin [expr {$split + 1}] end]]
    }
    lappend added [$inst getName]
}

# changed endpoints
set loose {}
foreach endpoint $endpoints {
    lassign $endpoint inst_name pin net_name
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} {
        error "eco logic: the changed register $inst_name is not in the layout"
    }
    set iterm [$inst findITerm $pin]
    set old [$iterm getNet]
    $iterm disconnect
    if {$old ne "NULL"} {
        lappend loose $old
        dict set touched [$old getName] 1
    }
    $iterm connect [net_of $net_name]
}
foreach inst [$block getInsts] {
    if {[string match ${prefix}tie_* [$inst getName]]} {
        lappend added [$inst getName]
    }
}

# dead gates
# A gate whose outputs drive nothing goes, and so do the gates that only it
# read, until none is left. Flops, latches, clock gates, macros, the clock
# tree, fill and tap cells stay, and so does any tie that still drives.
proc keeps {inst} {
    set master [$inst getMaster]
    if {[$master isBlock] || [regexp {^(SDF|DFF|DLL|DHL|ICG|TAPCELL|FILLER|DECAP)} [$master getName]]} {
        return 1
    }
    set outputs 0
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal]} continue
        incr outputs
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        if {[$net getSigType] eq "CLOCK" || [$net getBTermCount] > 0} {
            return 1
        }
        foreach load [$net getITerms] {
            if {[$load isInputSignal]} { return 1 }
        }
    }
    return [expr {$outputs == 0}]
}
set swept {}
while {[llength $loose]} {
    set next {}
    foreach net $loose {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} continue
        set inst [$driver getInst]
        if {[keeps $inst]} continue
        foreach iterm [$inst getITerms] {
            set input [$iterm getNet]
            if {$input ne "NULL" && [$iterm isInputSignal]} {
                lappend next $input
                dict set touched [$input getName] 1
            }
        }
        lappend swept "[$inst getName] [[$inst getMaster] getName]"
        odb::dbInst_destroy $inst
    }
    set loose {}
    foreach net [lsort -unique $next] {
        if {[$net getITermCount] + [$net getBTermCount] == 0} {
            dict unset touched [$net getName]
            odb::dbNet_destroy $net
        } else {
            lappend loose $net
        }
    }
}
foreach net [$block getNets] {
    if {[dict exists $touched [$net getName]] && [$net getITermCount] + [$net getBTermCount] == 0} {
        dict unset touched [$net getName]
        odb::dbNet_destroy $net
    }
}

# lists for the later stages and the run record
proc write_list {path items} {
    set channel [open $path w]
    if {[llength $items]} {
        puts $channel [join $items \n]
    }
    close $channel
}
write_list $base.added.txt $added
write_list $base.swept.txt $swept
write_list $base.nets.txt [lsort [dict keys $touched]]
puts "eco: [llength $registers] registers added, [expr {[llength $added] - [llength $registers]}] cells added, [llength $endpoints] endpoints rewired"
puts "eco: [llength $swept] cells swept"

write_db $::env(FLOW_OUT)
