# Power grid: rails, core mesh up to M9, and a grid over each SRAM

source flow/settings.tcl
source flow/libraries.tcl
read_db $::env(FLOW_IN)

# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# core grid
# M5 to M7 carry the supply down to the rails and share the layers with
# signals, while M8 and M9 hold power alone, dense over the whole core,
# where the supply is fed at points on a 30 um grid (a multiple of their
# pitch).
define_pdn_grid -name core -starts_with POWER
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M5 -width $mesh_m5_width -pitch $mesh_m5_pitch \
    -spacing [expr {$mesh_m5_pitch / 2 - $mesh_m5_width}] -offset 1.0
add_pdn_stripe -grid core -layer M6 -width $mesh_m6_width -pitch $mesh_m6_pitch \
    -spacing [expr {$mesh_m6_pitch / 2 - $mesh_m6_width}] -offset 1.0
add_pdn_stripe -grid core -layer M7 -width $mesh_m7_width -pitch $mesh_m7_pitch \
    -spacing [expr {$mesh_m7_pitch / 2 - $mesh_m7_width}] -offset 1.0
add_pdn_stripe -grid core -layer M8 -width $top_width -pitch $top_pitch \
    -spacing [expr {$top_pitch / 2 - $top_width}] -offset 0.5
add_pdn_stripe -grid core -layer M9 -width $top_width -pitch $top_pitch \
    -spacing [expr {$top_pitch / 2 - $top_width}] -offset 0.5
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# Default V6 arrays stand 34 nm apart where the deck wants 45, so the cuts
# get their own pitch, as do the M8 to M9 arrays, which break the GDS wires
# otherwise.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# SRAM grids
# The SRAM supply pins run across each macro on M4. M5 straps over every
# macro pick them up and meet the core's M6 straps.
# Its halo is half the keep-out, so that the core straps still cross the
# rails of the rows beside a macro.
set grid_halo [expr {$macro_halo / 2}]
set regfile_masters [lsearch -all -inline $sram_masters fakeregfile*]
foreach {grid masters pitch} [list srams [lsearch -all -inline -not $sram_masters fakeregfile*] $macro_strap_pitch \
                                  regfiles $regfile_masters $regfile_strap_pitch] {
    define_pdn_grid -name $grid -macro -cells $masters -grid_over_boundary \
        -halo [list $grid_halo $grid_halo $grid_halo $grid_halo]
    add_pdn_stripe -grid $grid -layer M5 -width $macro_strap_width -pitch $pitch \
        -spacing [expr {$pitch / 2 - $macro_strap_width}] -offset 0.5
    add_pdn_connect -grid $grid -layers {M4 M5}
    add_pdn_connect -grid $grid -layers {M5 M6}
}

pdngen

# Every supply pin must reach the grid, or the stage stops here.
set unconnected 0
foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            puts "ERROR: [$inst getName]/[[$iterm getMTerm] getName] has no supply net"
            incr unconnected
        }
    }
}
if {$unconnected} {
    error "pdn: $unconnected supply pins unconnected"
}
# The supply comes in at points on M9 from the grid above, so the nets have
# no pins of their own.
check_power_grid -net VDD -dont_require_terminals
check_power_grid -net VSS -dont_require_terminals

write_db $::env(FLOW_OUT)
