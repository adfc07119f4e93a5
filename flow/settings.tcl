# Layout settings of lira, by stage

# floorplan
set utilization 0.52
set aspect_ratio 1.8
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
# constraints and the clock gate cell of the RTL.
set place_density 0.62
set repair_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFF* DHL* DLL* *_ASAP7_75t_R}
