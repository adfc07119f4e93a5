include = ["signoff/lira_eco1.limits.toml", "signoff/lira_common.toml"]
design = "build/eco1/design.json"

# The ECO's own synthesis of the patched RTL, and its layout, made from
# release 1.2's routed database by the ECO stages
[files]
synth = "build/eco1/synth/lira.synth.v"
def = "build/eco1/final/lira.def"
gds = "build/eco1/final/lira.gds"

[frozen]
start = "build/flow/final/lira.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
layers = ["M8", "M9"]
# swept gates (removed) and new flops (added clock-tree sinks), written by
# scripts/frozen_except.py from the ECO's logic step
except = [
    "_181226_",
    "_181227_",
    "_196316_",
    "_196317_",
    "_196318_",
    "_196319_",
    "_196320_",
    "_196321_",
    "_196322_",
    "_196323_",
    "_196856_",
    "_210419_",
    "_210420_",
    "_210421_",
    "_210422_",
    "_210423_",
    "_210424_",
    "_210425_",
    "_210426_",
    "_210427_",
    "_210428_",
    "_210429_",
    "_210430_",
    "_210431_",
    "_210432_",
    "_210433_",
    "_210434_",
    "_210482_",
    "_210483_",
    "_210484_",
    "_210485_",
    "_210487_",
    "_210488_",
    "_210489_",
    "_210490_",
    "_210491_",
    "_210492_",
    "_210493_",
    "_210494_",
    "_210495_",
    "_210496_",
    "_210497_",
    "_210498_",
    "_210520_",
    "_210521_",
    "_210522_",
    "_210523_",
    "_210524_",
    "_210525_",
    "_210526_",
    "_210527_",
    "_210528_",
    "_210599_",
    "_211356_",
    "_211357_",
    "_211944_",
    "_212166_",
    "_212167_",
    "_212168_",
    "_238783_",
    "_238784_",
    "_238785_",
    "_238786_",
    "_239337_",
    "_239338_",
    "_239339_",
    "_239340_",
    "_239341_",
    "_239342_",
    "_239343_",
    "_239344_",
    "_241873_",
    "_241874_",
    "_241875_",
    "_241876_",
    "_241877_",
    "_241878_",
    "_241879_",
    "_241880_",
    "_241881_",
    "_241882_",
    "_241883_",
    "_241884_",
    "_241885_",
    "_241886_",
    "_241911_",
    "_241912_",
    "_241913_",
    "_260610_",
    "_260611_",
    "_261060_",
    "_261061_",
    "_261319_",
    "_277164_",
    "_277165_",
    "_277264_",
    "_277265_",
    "_277283_",
    "rebuffer383",
    "rebuffer4761",
    "rebuffer4762",
    "rebuffer4763",
    "rebuffer4764",
    "rebuffer4765",
    "rebuffer4766",
    "rebuffer4767",
    "rebuffer4768",
    "rebuffer4769",
    "u_cdc.u_decision_count.captured[32]$_DFFE_PP_",
    "u_cdc.u_decision_count.captured[33]$_DFFE_PP_",
    "u_cdc.u_decision_count.captured[34]$_DFFE_PP_",
    "u_cdc.u_decision_count.captured[35]$_DFFE_PP_",
    "u_cdc.u_decision_count.captured[36]$_DFFE_PP_",
    "u_cdc.u_decision_count.captured[37]$_DFFE_PP_",
    "u_cdc.u_decision_count.captured[38]$_DFFE_PP_",
    "u_cdc.u_decision_count.captured[39]$_DFFE_PP_",
    "u_cdc.u_decision_count.captured[40]$_DFFE_PP_",
    "u_cdc.u_decision_count.captured[41]$_DFFE_PP_",
    "u_cdc.u_decision_count.captured[42]$_DFFE_PP_",
    "u_cdc.u_decision_count.captured[43]$_DFFE_PP_",
    "u_cdc.u_decision_count.captured[44]$_DFFE_PP_",
    "u_cdc.u_decision_count.captured[45]$_DFFE_PP_",
    "u_cdc.u_decision_count.captured[46]$_DFFE_PP_",
    "u_cdc.u_decision_count.captured[47]$_DFFE_PP_",
    "u_cdc.u_decision_count.destination_value[32]$_SDFFE_PP0P_",
    "u_cdc.u_decision_count.destination_value[33]$_SDFFE_PP0P_",
    "u_cdc.u_decision_count.destination_value[34]$_SDFFE_PP0P_",
    "u_cdc.u_decision_count.destination_value[35]$_SDFFE_PP0P_",
    "u_cdc.u_decision_count.destination_value[36]$_SDFFE_PP0P_",
    "u_cdc.u_decision_count.destination_value[37]$_SDFFE_PP0P_",
    "u_cdc.u_decision_count.destination_value[38]$_SDFFE_PP0P_",
    "u_cdc.u_decision_count.destination_value[39]$_SDFFE_PP0P_",
    "u_cdc.u_decision_count.destination_value[40]$_SDFFE_PP0P_",
    "u_cdc.u_decision_count.destination_value[41]$_SDFFE_PP0P_",
    "u_cdc.u_decision_count.destination_value[42]$_SDFFE_PP0P_",
    "u_cdc.u_decision_count.destination_value[43]$_SDFFE_PP0P_",
    "u_cdc.u_decision_count.destination_value[44]$_SDFFE_PP0P_",
    "u_cdc.u_decision_count.destination_value[45]$_SDFFE_PP0P_",
    "u_cdc.u_decision_count.destination_value[46]$_SDFFE_PP0P_",
    "u_cdc.u_decision_count.destination_value[47]$_SDFFE_PP0P_",
    "u_ref_builder.copy_made$_SDFFE_PP0P_",
    "u_ref_builder.finish_waiting$_SDFFE_PP0P_",
    "u_ref_builder.row_end$_DFF_P_",
    "u_sequencer.cu_interval[0]$_SDFFE_PP0P_",
    "u_sequencer.cu_interval[10]$_SDFFE_PP0P_",
    "u_sequencer.cu_interval[11]$_SDFFE_PP0P_",
    "u_sequencer.cu_interval[12]$_SDFFE_PP0P_",
    "u_sequencer.cu_interval[13]$_SDFFE_PP0P_",
    "u_sequencer.cu_interval[14]$_SDFFE_PP0P_",
    "u_sequencer.cu_interval[15]$_SDFFE_PP0P_",
    "u_sequencer.cu_interval[1]$_SDFFE_PP0P_",
    "u_sequencer.cu_interval[2]$_SDFFE_PP0P_",
    "u_sequencer.cu_interval[3]$_SDFFE_PP0P_",
    "u_sequencer.cu_interval[4]$_SDFFE_PP0P_",
    "u_sequencer.cu_interval[5]$_SDFFE_PP0P_",
    "u_sequencer.cu_interval[6]$_SDFFE_PP0P_",
    "u_sequencer.cu_interval[7]$_SDFFE_PP0P_",
    "u_sequencer.cu_interval[8]$_SDFFE_PP0P_",
    "u_sequencer.cu_interval[9]$_SDFFE_PP0P_",
    "u_sequencer.cu_interval_max[0]$_SDFFE_PP0P_",
    "u_sequencer.cu_interval_max[10]$_SDFFE_PP0P_",
    "u_sequencer.cu_interval_max[11]$_SDFFE_PP0P_",
    "u_sequencer.cu_interval_max[12]$_SDFFE_PP0P_",
    "u_sequencer.cu_interval_max[13]$_SDFFE_PP0P_",
    "u_sequencer.cu_interval_max[14]$_SDFFE_PP0P_",
    "u_sequencer.cu_interval_max[15]$_SDFFE_PP0P_",
    "u_sequencer.cu_interval_max[1]$_SDFFE_PP0P_",
    "u_sequencer.cu_interval_max[2]$_SDFFE_PP0P_",
    "u_sequencer.cu_interval_max[3]$_SDFFE_PP0P_",
    "u_sequencer.cu_interval_max[4]$_SDFFE_PP0P_",
    "u_sequencer.cu_interval_max[5]$_SDFFE_PP0P_",
    "u_sequencer.cu_interval_max[6]$_SDFFE_PP0P_",
    "u_sequencer.cu_interval_max[7]$_SDFFE_PP0P_",
    "u_sequencer.cu_interval_max[8]$_SDFFE_PP0P_",
    "u_sequencer.cu_interval_max[9]$_SDFFE_PP0P_",
    "u_sequencer.cu_interval_open$_SDFFE_PP0P_",
]
reason = "the first functional ECO rebuilds the read mux of 17 APB registers and the copy control of the reference builder, whose old gates that nothing else reads are swept, and adds 68 flops on leaves of the existing clock tree; every other cell, pin and grid shape of release 1.2 stays"

# Own targets of the ECO, derived in the plan (First functional ECO)
[[goal]]
figure = "cells_added"
max = 700

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 1500

# Workload power as for release 1.2
[[goal]]
figure = "power_mw"
max = 124
