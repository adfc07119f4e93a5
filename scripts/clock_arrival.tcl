# Clock arrivals and edges of clk at the SRAMs and their register banks, skew, insertion delay and hold buffers

set corner [expr {[info exists ::env(REPORT_CORNER)] ? $::env(REPORT_CORNER) : "slow"}]
set corners [list $corner]
source flow/settings.tcl
source flow/libraries.tcl
set process [dict get {slow SS typical TT fast FF} $corner]
if {![llength [get_libs *_${process}_*]]} {
    error "clock arrival: no $process library was read for the $corner corner"
}

read_def $::env(REPORT_DEF)
read_sdc constraints/func.sdc
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set out $::env(REPORT_OUT)

# clock tree
# Before the tree is built, the clk port drives register and SRAM clock pins
# directly, and a propagated clock would time that one huge net. Such a
# database is reported with ideal clocks, which arrive everywhere at 0 ps.
# The clocks are propagated ahead of the parasitics, because the estimate
# leaves out the nets of ideal clocks.
set port_net [[$block findBTerm clk] getNet]
set clock_tree 1
foreach pin [get_pins -of_objects [get_nets [$port_net getName]]] {
    if {[get_property $pin is_register_clock]} {
        set clock_tree 0
        break
    }
}
if {$clock_tree} {
    set_propagated_clock [all_clocks]
}

# parasitics
source $platform/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
if {[info exists ::env(REPORT_SPEF)] && $::env(REPORT_SPEF) ne ""} {
    read_spef $::env(REPORT_SPEF)
    set parasitics "extracted ($::env(REPORT_SPEF))"
} else {
    estimate_parasitics -placement
    set parasitics "estimated from placement"
}

proc arrival {pin} {
    if {!$::clock_tree} {
        return 0.0
    }
    set time [get_property $pin arrival_max_rise]
    if {![string is double -strict $time] || abs($time) > 1e6} {
        error "clock arrival: no arrival of clk at [get_full_name $pin]"
    }
    return $time
}

# The slower of the rising and falling edges, as the timer gives it from the
# driving cell's library, which measures 10 to 90% where the SRAM views
# measure 20 to 80%.
proc edge {pin} {
    if {!$::clock_tree} {
        return 0.0
    }
    set time [get_property $pin slew_max]
    if {![string is double -strict $time] || $time < 0 || $time > 1e6} {
        error "clock arrival: no edge of clk at [get_full_name $pin]"
    }
    return $time
}

proc summary {times} {
    if {![llength $times]} {
        return {0 {} {} {}}
    }
    set sorted [lsort -real $times]
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    list [llength $times] [lindex $sorted 0] $mean [lindex $sorted end]
}

# Floorplan labels of the macros, from their instance names
proc label {name} {
    set component {y cb cr}
    if {[regexp {g_bank\[(\d)\]\.g_component\[(\d)\]} $name -> bank index]} {
        return S$bank[lindex $component $index]
    }
    if {[regexp {g_line\[(\d)\]} $name -> index]} {
        return L[lindex $component $index]
    }
    if {[regexp {gen_checkpoint\[(\d)\]} $name -> index]} {
        return K$index
    }
    if {[regexp {u_out_fifo\.u_(low|high)\.} $name -> half]} {
        return F[expr {$half eq "high"}]
    }
    regsub -all {\W+} $name _
}

# Register banks by their module instance, largest first
proc banks {instances} {
    set counts {}
    foreach name $instances {
        set path [string range $name 0 [expr {[string last . $name] - 1}]]
        dict incr counts [expr {$path eq "" ? "lira" : $path}]
    }
    lsort -integer -decreasing -stride 2 -index 1 $counts
}

# clk sinks
# The register file's write clock has no clock-to-output arc, so the timer
# does not count it as a register clock. Each SRAM clock pin joins the
# sinks below.
set sinks {}
set sink_of {}
foreach pin [all_registers -clock clk -edge_triggered -clock_pins] {
    set cell [get_cells -of_objects $pin]
    dict set sinks [get_full_name $pin] [arrival $pin]
    dict set sink_of [get_full_name $cell] [get_full_name $pin]
}
set port_arrival [expr {$clock_tree ? [get_property [sta::get_port_pin [get_ports clk]] arrival_max_rise] : 0.0}]

# SRAMs
set macros [concat [get_cells -filter "ref_name =~ fakeram*"] [get_cells -filter "ref_name =~ fakeregfile*"]]
set rows {}
set edges {}
set figures [list macros [llength $macros]]
set floorplan_order {Ly Lcb Lcr S0y S0cb S0cr S1y S1cb S1cr K0 K1 K2 K3 F0 F1}
set ordered {}
foreach macro $macros {
    set rank [lsearch $floorplan_order [label [get_full_name $macro]]]
    lappend ordered [list [expr {$rank < 0 ? 99 : $rank}] [get_full_name $macro] $macro]
}
foreach entry [lsort -integer -index 0 [lsort -index 1 $ordered]] {
    set macro [lindex $entry 2]
    set name [get_full_name $macro]
    set inputs {}
    set outputs {}
    set clock_pins {}
    foreach pin [get_pins -of_objects $macro] {
        if {[get_property $pin is_clock]} {
            lappend clock_pins $pin
        } elseif {[llength [get_nets -quiet -of_objects $pin]] == 0} {
            continue
        } elseif {[get_property $pin direction] eq "input"} {
            lappend inputs $pin
        } elseif {[get_property $pin direction] eq "output"} {
            lappend outputs $pin
        }
    }
    if {![llength $clock_pins]} {
        error "clock arrival: $name has no clock pin"
    }

    # The register file has a write and a read clock, each with its own
    # inputs and outputs, so every clock pin gets its own banks.
    foreach clock_pin $clock_pins {
        set label [label $name]
        if {[llength $clock_pins] > 1} {
            append label _[get_property $clock_pin lib_pin_name]
        }
        set sram [arrival $clock_pin]
        dict set sinks [get_full_name $clock_pin] $sram
        set pin_edge [edge $clock_pin]
        lappend edges [list $label [get_property $macro ref_name] [get_property $clock_pin lib_pin_name] \
            $pin_edge [get_full_name $clock_pin]]
        set pin_inputs [lmap pin $inputs {
            if {![llength [get_timing_edges -from $clock_pin -to $pin]]} continue
            set pin
        }]
        set pin_outputs [lmap pin $outputs {
            if {![llength [get_timing_edges -from $clock_pin -to $pin]]} continue
            set pin
        }]

        # launching registers: every clk register whose data reach an input
        set launch {}
        set launch_names {}
        set foreign 0
        set starts [expr {[llength $pin_inputs] ? [get_fanin -to $pin_inputs -flat -startpoints_only -trace_arcs enabled] : {}}]
        foreach start $starts {
            if {[get_property $start is_port] || ![get_property $start is_register_clock]} continue
            set cell [get_cells -of_objects $start]
            if {[string match fake* [get_property $cell ref_name]]} continue
            if {![dict exists $sinks [get_full_name $start]]} {
                incr foreign
                continue
            }
            lappend launch [dict get $sinks [get_full_name $start]]
            lappend launch_names [get_full_name $cell]
        }

        # capturing registers: every clk register that an output reaches
        set capture {}
        set capture_names {}
        set ends [expr {[llength $pin_outputs] ? [get_fanout -from $pin_outputs -flat -endpoints_only -trace_arcs enabled] : {}}]
        foreach end $ends {
            if {[get_property $end is_port]} continue
            set cell [get_cells -of_objects $end]
            if {[string match fake* [get_property $cell ref_name]]} continue
            set cell [get_full_name $cell]
            if {![dict exists $sink_of $cell] || [dict exists $capture_names $cell]} continue
            lappend capture [dict get $sinks [dict get $sink_of $cell]]
            dict set capture_names $cell 1
        }

        lassign [summary $launch] launch_count launch_min launch_mean launch_max
        lassign [summary $capture] capture_count capture_min capture_mean capture_max
        lappend rows [list $label [get_full_name $clock_pin] [get_property $macro ref_name] $sram \
            $launch_count $launch_min $launch_mean $launch_max $capture_count $capture_min $capture_mean $capture_max \
            $foreign [banks $launch_names] [banks [dict keys $capture_names]]]
        lappend figures $corner.$label.sram_ps [format %.1f $sram] $corner.$label.sram_edge_ps [format %.1f $pin_edge] \
            $corner.$label.launch_count $launch_count
        if {$launch_count} {
            lappend figures $corner.$label.launch_min_ps [format %.1f $launch_min] \
                $corner.$label.launch_mean_ps [format %.1f $launch_mean] \
                $corner.$label.launch_max_ps [format %.1f $launch_max] \
                $corner.$label.sram_minus_launch_ps [format %.1f [expr {$sram - $launch_mean}]]
        }
        lappend figures $corner.$label.capture_count $capture_count
        if {$capture_count} {
            lappend figures $corner.$label.capture_min_ps [format %.1f $capture_min] \
                $corner.$label.capture_mean_ps [format %.1f $capture_mean] \
                $corner.$label.capture_max_ps [format %.1f $capture_max] \
                $corner.$label.sram_minus_capture_ps [format %.1f [expr {$sram - $capture_mean}]]
        }
    }
}

# SRAM clock edges
set slowest [lindex [lsort -real -decreasing -index 3 $edges] 0]
if {[llength $edges]} {
    lappend figures $corner.sram_edge_max_ps [format %.1f [lindex $slowest 3]]
}

# clk domain
lappend figures sram_clock_pins [llength $rows]
set earliest ""
set latest ""
dict for {pin time} $sinks {
    if {$earliest eq "" || $time < [dict get $sinks $earliest]} { set earliest $pin }
    if {$latest eq "" || $time > [dict get $sinks $latest]} { set latest $pin }
}
set arrival_min [dict get $sinks $earliest]
set arrival_max [dict get $sinks $latest]
set skew [expr {$arrival_max - $arrival_min}]
set insertion [expr {$arrival_max - $port_arrival}]
lappend figures $corner.sinks [dict size $sinks] \
    $corner.arrival_min_ps [format %.1f $arrival_min] \
    $corner.arrival_max_ps [format %.1f $arrival_max] \
    $corner.skew_ps [format %.1f $skew] \
    $corner.port_arrival_ps [format %.1f $port_arrival] \
    $corner.insertion_ps [format %.1f $insertion]

# hold buffers
# Hold repair names the buffers it inserts hold*, and it also swaps some
# port buffers for the hold cells of the settings. Those cells serve no other
# step, so a name or a master of either kind marks a hold buffer.
set hold_pattern [expr {[info exists ::env(HOLD_PATTERN)] ? $::env(HOLD_PATTERN) : "hold*"}]
set hold_count 0
set hold_area 0.0
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [string match TAPCELL* [$master getName]]} continue
    if {[string match FILLER* [$master getName]] || [string match DECAP* [$master getName]]} continue
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    set cell_area [expr {$cell_area + $area}]
    if {[string match $hold_pattern [$inst getName]] || [$master getName] in $hold_cells} {
        incr hold_count
        set hold_area [expr {$hold_area + $area}]
    }
}
set hold_share [expr {100.0 * $hold_area / $cell_area}]
lappend figures hold_buffers $hold_count \
    hold_buffer_area_um2 [format %.1f $hold_area] \
    cell_area_um2 [format %.1f $cell_area] \
    hold_buffer_pct [format %.2f $hold_share]

# figures
set figures [linsert $figures 0 database $::env(REPORT_DEF) clock_tree $clock_tree]
set channel [open $out.figures.txt w]
foreach {name value} $figures {
    puts $channel "$name $value"
}
close $channel

# report
set channel [open $out.rpt w]
puts $channel "Clock arrivals of clk at the $corner corner"
puts $channel ""
puts $channel "database     $::env(REPORT_DEF)"
puts $channel "parasitics   $parasitics"
if {$clock_tree} {
    puts $channel "arrivals     latest arrival of the rising edge, with the constraints' derates"
} else {
    puts $channel "arrivals     ideal: the clk port drives register clock pins directly, so no tree is built yet"
}
puts $channel ""
puts $channel "SRAM clock pins against their register banks (ps)"
puts $channel ""
set format "%-9s %-19s %7s  %6s %7s %7s %7s  %6s %7s %7s %7s  %8s"
puts $channel [format $format label master sram launch min mean max capture min mean max "sram-lm"]
foreach row $rows {
    lassign $row label name master sram launch_count launch_min launch_mean launch_max \
        capture_count capture_min capture_mean capture_max foreign launch_banks capture_banks
    set cells [list $label $master [format %.1f $sram] $launch_count]
    foreach value [list $launch_min $launch_mean $launch_max] {
        lappend cells [expr {$launch_count ? [format %.1f $value] : "-"}]
    }
    lappend cells $capture_count
    foreach value [list $capture_min $capture_mean $capture_max] {
        lappend cells [expr {$capture_count ? [format %.1f $value] : "-"}]
    }
    lappend cells [expr {$launch_count ? [format %.1f [expr {$sram - $launch_mean}]] : "-"}]
    puts $channel [format $format {*}$cells]
}
puts $channel ""
puts $channel "sram-lm is the SRAM clock pin's arrival minus the mean of its launching registers."
puts $channel ""
puts $channel "Register banks"
foreach row $rows {
    lassign $row label name master sram launch_count launch_min launch_mean launch_max \
        capture_count capture_min capture_mean capture_max foreign launch_banks capture_banks
    puts $channel ""
    puts $channel "$label  $name"
    foreach {side banks} [list launch $launch_banks capture $capture_banks] {
        foreach {path count} $banks {
            puts $channel [format "    %-8s %6d  %s" $side $count $path]
        }
    }
    if {$foreign} {
        puts $channel [format "    %-8s %6d  registers of other clocks, left out" launch $foreign]
    }
}
puts $channel ""
puts $channel "SRAM clock edges (ps)"
puts $channel ""
set format "%-9s %-19s %-5s %6s  %s"
puts $channel [format $format label master pin edge "clock pin"]
foreach entry $edges {
    lassign $entry label master pin pin_edge name
    puts $channel [format $format $label $master $pin [format %.1f $pin_edge] $name]
}
if {[llength $edges]} {
    puts $channel ""
    puts $channel [format "slowest        %.1f ps at %s (%s)" [lindex $slowest 3] [lindex $slowest 0] [lindex $slowest 4]]
}
puts $channel ""
puts $channel "edge is the slower transition at the pin, rising or falling, measured 10 to 90%"
puts $channel "as in the kit's cell libraries."
puts $channel ""
puts $channel "clk domain"
puts $channel ""
puts $channel [format "sinks          %d (flops and SRAM clock pins)" [dict size $sinks]]
puts $channel [format "earliest       %.1f ps at %s" $arrival_min $earliest]
puts $channel [format "latest         %.1f ps at %s" $arrival_max $latest]
puts $channel [format "skew           %.1f ps" $skew]
puts $channel [format "clk port       %.1f ps" $port_arrival]
puts $channel [format "insertion      %.1f ps from the clk port" $insertion]
puts $channel ""
puts $channel "Hold buffers"
puts $channel ""
puts $channel [format "cells          %d (named %s, or of %s)" $hold_count $hold_pattern [join $hold_cells ", "]]
puts $channel [format "area           %.1f um2 of %.1f um2 cell area, %.2f%%" $hold_area $cell_area $hold_share]
puts $channel "               cell area leaves out macros, taps, fill and decap"
close $channel
puts "clock arrival: $out.rpt, $out.figures.txt"
