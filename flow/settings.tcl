# Layout settings of lira, by stage

# floorplan
set utilization 0.52
set utilization_tolerance 0.01
set aspect_ratio 1.8
# Outline frozen with the RTL: 24,779 um2 of synthesized cells and 19,427
# um2 of SRAMs at 52%, 1.80:1.
set core_width 390.960
set core_height 217.620
set core_margin 2.16
set macro_halo 1.08
set channel_min 12.0
set port_band 10.8
set site asap7sc7p5t
set tap_master TAPCELL_ASAP7_75t_L
set tap_distance 25

# routing
set signal_layers M2-M7
set clock_layers M4-M7
set power_layers {M8 M9}

# pins
set south_pin_layer M5
set west_pin_layer M4
set pin_corner_gap 10.0
set pin_group_gap 4

# power grid
set rail_width 0.018
set mesh_m5_width 0.12
set mesh_m5_pitch 10.8
set mesh_m6_width 0.288
set mesh_m6_pitch 10.8
set mesh_m7_width 0.544
set mesh_m7_pitch 10.8
set top_width 1.5
set top_pitch 5.0
set macro_strap_width 0.216
set macro_strap_pitch 4.0
# The register files are half as wide as the other macros and draw their
# current through the M5 straps over them alone, so the straps stand twice as
# close there (run 17).
set regfile_strap_pitch 2.0

# scan
set chain_count 16
set core_chains 15
set scan_flop_suffix _ASAP7_75t_L
set lockup_master DLLx1_ASAP7_75t_L
set scan_buffer BUFx4_ASAP7_75t_L
set scan_fanout 48

# placement
# Repair takes LVT and SLVT logic cells alone. Scan flops, latches and clock
# gates are placed by the scripts, and RVT serves only the port driver of the
# constraints.
set place_density 0.62
# Density in the band under the north row, where the read buses of the
# source banks run west to the block readers (run 12).
set row_band 21.6
set row_band_density 50
set repair_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFF* DHL* DLL* *_ASAP7_75t_R}

# clock tree
# The clock wires are estimated on M5, where the tree is routed, in place of
# the platform's average clock wire.
set clock_wire_layer M5
# The tree takes SLVT buffers, about 2,400 of some 180,000 cells, to keep its
# insertion delay under 350 ps; LVT buffers gave 348 ps before routing. With
# BUFx4 and BUFx8 at the leaves and the RTL's ICGx1 gates it reached 353 ps
# after routing; BUFx12f and BUFx16f alone with ICGx2 gates gave 323 ps (run 08).
set cts_root_buffer BUFx16f_ASAP7_75t_SL
set cts_buffers {BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL}
set clock_gate_cell ICGx2_ASAP7_75t_SL
# Clusters of 48 sinks took about 13 ps off the insertion delay against 24
# or 32 (run 05).
set cts_cluster_size 48
set cts_cluster_diameter 50
# SRAM clock pins: the plan's window is 30 to 40 ps ahead of the launching
# registers. Routing moved pins by up to 12 ps either way (run 05), so the
# tree aims at the window's centre and retunes any pin outside 33 to 37 ps,
# and the ECO on the routed design sets the rest by flavour swaps on their
# LVT branches. The tree lands the pins a little late of their aim on
# average, hence the lead.
set sram_aim 35.0
set sram_tune_window {33.0 37.0}
set sram_tree_lead 3.0
# The ECO on the routed design holds the pins to the plan's window itself,
# with half a ps to spare at each end.
set sram_eco_window {30.5 39.5}
set sram_branch_cells {BUFx24_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx10_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx5_ASAP7_75t_L BUFx4f_ASAP7_75t_L BUFx4_ASAP7_75t_L}
# Each SRAM clock pin has a clock gate of its own at the end of its branch.
# The gate drives the macro's 25 fF pin, where ICGx2 would take 80 ps with
# a 158 ps edge at the slow corner, so it takes the strong ICGx8DC and is
# tuned among the strong gates like a branch buffer (design review, R22).
set sram_gate_cell ICGx8DC_ASAP7_75t_SL
set sram_gate_cells {ICGx8DC_ASAP7_75t_L ICGx6p67DC_ASAP7_75t_L ICGx5p33DC_ASAP7_75t_L ICGx4DC_ASAP7_75t_L}
set setup_margin 10
set hold_margin 5
set hold_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}

# global and detailed route
# Cell pins sit on M1 and M2, so the reserve for pin access and vias is
# larger on the layers up to M4. M6 is the only horizontal layer over the
# north row, where half of the SRAM pins escape (run 12).
set route_adjustments {M2-M4 0.25 M5-M7 0.15}
# Each flavour's rows take its own filler and decap cells.
set filler_cells {}
foreach tag {L SL R} {
    foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
        lappend filler_cells ${cell}_ASAP7_75t_$tag
    }
}
