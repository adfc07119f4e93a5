include = "signoff/lira.limits.toml"
design = "design.json"

[files]
synth = "build/flow/synth/lira.synth.v"
def = "build/flow/final/lira.def"
gds = "build/flow/final/lira.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# behavioural views of the kit's memories, written for this project
[[macro]]
name = "fakeram_256x128"
model = ["rtl/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["rtl/models/fakeram7_64x256.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/models/fakeregfile_128x64.sv"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after global placement"

# Clock, reset and test-mode pins in func: the specification budgets only the
# data interfaces and APB there. The resets are asynchronous and bounded by
# set_max_delay, the test-mode pins are held by case analysis, and the clocks
# carry no data.
[[timing.port]]
name = ["clk", "pclk", "rst_n", "presetn", "test_mode", "scan_en"]
modes = ["func"]
input_ns = [0.0, 0.0]
output_ns = [0.0, 0.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# Scan pins in func: half a core period, as the constraints give them.
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.561]
output_ns = [0.0, 0.561]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10
