# Views of the slow corner and the SRAMs

set platform $::env(PLATFORM_DIR)
set sram_masters {fakeram_256x128 fakeram7_64x256 fakeregfile_128x64}

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach tag {L SL R} {
    read_lef $platform/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
}
foreach master $sram_masters {
    read_lef $platform/lef/$master.lef
}

foreach flavour {LVT SLVT RVT} {
    foreach group {SIMPLE AO OA} {
        read_liberty $platform/lib/NLDM/asap7sc7p5t_${group}_${flavour}_SS_nldm_211120.lib.gz
    }
    read_liberty $platform/lib/NLDM/asap7sc7p5t_INVBUF_${flavour}_SS_nldm_220122.lib.gz
    read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${flavour}_SS_nldm_220123.lib
}
foreach master $sram_masters {
    read_liberty $platform/lib/NLDM/$master.lib
}
