# Scan swap: every flop becomes a mux-scan flop of the same drive

source flow/settings.tcl
source flow/libraries.tcl
read_db $::env(FLOW_IN)

set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
    set scan_enable [odb::dbNet_create $block scan_en]
    [$block findBTerm scan_en] connect $scan_enable
}

# The scan flop has no pin-compatible master, so each flop is rebuilt under
# its own name with the same clock, data and output nets. Like the plain
# flop it drives only QN, so a chain inverts at every stage. SI reads the
# flop's own QN until the chains are stitched after placement, so that the
# pin is timed meanwhile.
set swapped 0
set left {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    set master_name [[$inst getMaster] getName]
    if {![string match DFF* $master_name]} continue
    if {![regexp {^DFF([HL])QNx(\d)_} $master_name -> edge drive]} {
        lappend left $name
        continue
    }
    set scan_master [$db findMaster SDF${edge}x${drive}$scan_flop_suffix]
    set nets {}
    foreach pin {CLK D QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    set location [$inst getLocation]
    set orient [$inst getOrient]
    set status [$inst getPlacementStatus]
    odb::dbInst_destroy $inst

    set scan [odb::dbInst_create $block $scan_master $name]
    dict for {pin net} $nets {
        if {$net ne "NULL"} {
            [$scan findITerm $pin] connect $net
        }
    }
    [$scan findITerm SE] connect $scan_enable
    [$scan findITerm SI] connect [dict get $nets QN]
    $scan setOrient $orient
    $scan setLocation {*}$location
    $scan setPlacementStatus $status
    incr swapped
}
global_connect

puts "scan swap: $swapped flops"
if {[llength $left]} {
    error "scan swap: [llength $left] flops have no scan twin, such as [lindex $left 0]"
}

write_db $::env(FLOW_OUT)
