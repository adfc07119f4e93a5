include = ["signoff/lira.limits.toml", "signoff/lira_common.toml"]
design = "design.json"

[files]
synth = "build/flow/synth/lira.synth.v"
def = "build/flow/final/lira.def"
gds = "build/flow/final/lira.gds"

# Workload power at the typical corner in func, measured as for release 1.1
# (the whole workload run, no window), a fifth below its 155.0 mW
[[goal]]
figure = "power_mw"
max = 124
