# Figures of the placed design

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set cells 0
set flops 0
set slvt 0
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        continue
    }
    if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} continue
    incr cells
    set cell_area [expr {$cell_area + $area}]
    if {[string match *_ASAP7_75t_SL [$master getName]]} { incr slvt }
    if {[regexp {^(SDF|DFF)} [$master getName]]} { incr flops }
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]

set figures [list \
    cells $cells \
    flops $flops \
    slvt_pct [format %.1f [expr {100.0 * $slvt / $cells}]] \
    cell_area_um2 [format %.0f $cell_area] \
    macro_area_um2 [format %.0f $macro_area] \
    utilization_pct [format %.1f [expr {100 * ($cell_area + $macro_area) / $core_area}]] \
    wns_ps [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd max]]] \
    tns_ps [format %.1f [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]]
set channel [open [file rootname $::env(FLOW_OUT)].figures.txt w]
foreach {name value} $figures {
    puts $channel "$name $value"
    puts "figure $name $value"
}
close $channel

# worst paths, one an endpoint
set channel [open [file rootname $::env(FLOW_OUT)].paths.txt w]
foreach path [find_timing_paths -path_delay max -group_path_count 40 -endpoint_path_count 1 -sort_by_slack] {
    set line [format "%8.1f ps  %s -> %s" [sta::time_sta_ui [$path slack]] \
        [get_full_name [$path startpoint]] [get_full_name [$path endpoint]]]
    puts $channel $line
}
close $channel
