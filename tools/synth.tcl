# Synthesis of lira, with its inputs and output folder passed by make

set platform $::env(PLATFORM_DIR)
set libs $platform/lib/NLDM
set out $::env(SYNTH_OUT)
file mkdir $out

# slow corner libraries
# LVT comes first, so the library units are ps and fF. RVT is read for the
# port driver of the constraints and the clock gate cell that the RTL names.
foreach flavour {LVT SLVT RVT} {
    foreach group {SIMPLE AO OA} {
        read_liberty $libs/asap7sc7p5t_${group}_${flavour}_SS_nldm_211120.lib.gz
    }
    read_liberty $libs/asap7sc7p5t_INVBUF_${flavour}_SS_nldm_220122.lib.gz
    read_liberty $libs/asap7sc7p5t_SEQ_${flavour}_SS_nldm_220123.lib
}
foreach macro {fakeram_256x128 fakeram7_64x256 fakeregfile_128x64} {
    read_liberty $libs/$macro.lib
}

# wires
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach tag {L SL R} {
    read_lef $platform/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
}
foreach macro {fakeram_256x128 fakeram7_64x256 fakeregfile_128x64} {
    read_lef $platform/lef/$macro.lef
}

# cells
# Half-drive and fractional cells crowd the pins. Scan flops and clock gates
# come in later, by the scan swap and from the RTL. DFFHQx4 and the reset flop
# have no scan twin. Flops stay LVT, and RVT serves only the driver and the
# instantiated gate.
set_dont_use {
    *x1p*_ASAP7* *xp*_ASAP7*
    SDF* ICG*
    DFFHQx4_* DFFLQx4_* DFFASRHQN*
    DFF*_ASAP7_75t_SL DHL*_ASAP7_75t_SL DLL*_ASAP7_75t_SL
    *_ASAP7_75t_R
}

# design
set sources [split [string trim $::env(SYNTH_RTL)]]
read_rtl -top lira {*}$sources
set_thread_count $::env(THREADS)

# registers
# The sign-off RTL check pairs registers by name, so none is dropped or joined,
# and none may hold its complement.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# Clock gates come from the RTL, and one whose enable turns out constant
# would otherwise be dropped.
set clock_gates [get_cells -hierarchical -filter "ref_name =~ ICG*"]
puts "clock gates: [llength $clock_gates]"
set_dont_touch $clock_gates

synthesize -effort medium -stages $out/stages
report_results > $out/results.txt
report_cell_usage -flat > $out/cells.txt
report_checks -path_count 20 > $out/paths.txt
write_register_record -flat $out/registers.tsv
write_netlist -flat $out/lira.synth.v
