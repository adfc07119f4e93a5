# Settings shared by the block and its ECO levels: power sources, modes,
# memories, scan, crossings, allowed structures and coverage exclusions

# Power and IR: the workload run's activity on the final netlist, and the
# supply fed at points on the M9 straps on the 30 um grid that the encoder
# core's grid gives the block. The points are generated from the routed DEF.
[power]
workload = "test=workload"
# 13 x 7 feed points a net, 30 um apart on M9 (scripts/feed_points.py)
sources.VDD = [
    ["M9", 17.660, 20.970], ["M9", 47.660, 20.970], ["M9", 77.660, 20.970], ["M9", 107.660, 20.970],
    ["M9", 137.660, 20.970], ["M9", 167.660, 20.970], ["M9", 197.660, 20.970], ["M9", 227.660, 20.970],
    ["M9", 257.660, 20.970], ["M9", 287.660, 20.970], ["M9", 317.660, 20.970], ["M9", 347.660, 20.970],
    ["M9", 377.660, 20.970], ["M9", 17.660, 50.970], ["M9", 47.660, 50.970], ["M9", 77.660, 50.970],
    ["M9", 107.660, 50.970], ["M9", 137.660, 50.970], ["M9", 167.660, 50.970], ["M9", 197.660, 50.970],
    ["M9", 227.660, 50.970], ["M9", 257.660, 50.970], ["M9", 287.660, 50.970], ["M9", 317.660, 50.970],
    ["M9", 347.660, 50.970], ["M9", 377.660, 50.970], ["M9", 17.660, 80.970], ["M9", 47.660, 80.970],
    ["M9", 77.660, 80.970], ["M9", 107.660, 80.970], ["M9", 137.660, 80.970], ["M9", 167.660, 80.970],
    ["M9", 197.660, 80.970], ["M9", 227.660, 80.970], ["M9", 257.660, 80.970], ["M9", 287.660, 80.970],
    ["M9", 317.660, 80.970], ["M9", 347.660, 80.970], ["M9", 377.660, 80.970], ["M9", 17.660, 110.970],
    ["M9", 47.660, 110.970], ["M9", 77.660, 110.970], ["M9", 107.660, 110.970], ["M9", 137.660, 110.970],
    ["M9", 167.660, 110.970], ["M9", 197.660, 110.970], ["M9", 227.660, 110.970], ["M9", 257.660, 110.970],
    ["M9", 287.660, 110.970], ["M9", 317.660, 110.970], ["M9", 347.660, 110.970], ["M9", 377.660, 110.970],
    ["M9", 17.660, 140.970], ["M9", 47.660, 140.970], ["M9", 77.660, 140.970], ["M9", 107.660, 140.970],
    ["M9", 137.660, 140.970], ["M9", 167.660, 140.970], ["M9", 197.660, 140.970], ["M9", 227.660, 140.970],
    ["M9", 257.660, 140.970], ["M9", 287.660, 140.970], ["M9", 317.660, 140.970], ["M9", 347.660, 140.970],
    ["M9", 377.660, 140.970], ["M9", 17.660, 170.970], ["M9", 47.660, 170.970], ["M9", 77.660, 170.970],
    ["M9", 107.660, 170.970], ["M9", 137.660, 170.970], ["M9", 167.660, 170.970], ["M9", 197.660, 170.970],
    ["M9", 227.660, 170.970], ["M9", 257.660, 170.970], ["M9", 287.660, 170.970], ["M9", 317.660, 170.970],
    ["M9", 347.660, 170.970], ["M9", 377.660, 170.970], ["M9", 17.660, 200.970], ["M9", 47.660, 200.970],
    ["M9", 77.660, 200.970], ["M9", 107.660, 200.970], ["M9", 137.660, 200.970], ["M9", 167.660, 200.970],
    ["M9", 197.660, 200.970], ["M9", 227.660, 200.970], ["M9", 257.660, 200.970], ["M9", 287.660, 200.970],
    ["M9", 317.660, 200.970], ["M9", 347.660, 200.970], ["M9", 377.660, 200.970],
]
sources.VSS = [
    ["M9", 15.160, 20.970], ["M9", 45.160, 20.970], ["M9", 75.160, 20.970], ["M9", 105.160, 20.970],
    ["M9", 135.160, 20.970], ["M9", 165.160, 20.970], ["M9", 195.160, 20.970], ["M9", 225.160, 20.970],
    ["M9", 255.160, 20.970], ["M9", 285.160, 20.970], ["M9", 315.160, 20.970], ["M9", 345.160, 20.970],
    ["M9", 375.160, 20.970], ["M9", 15.160, 50.970], ["M9", 45.160, 50.970], ["M9", 75.160, 50.970],
    ["M9", 105.160, 50.970], ["M9", 135.160, 50.970], ["M9", 165.160, 50.970], ["M9", 195.160, 50.970],
    ["M9", 225.160, 50.970], ["M9", 255.160, 50.970], ["M9", 285.160, 50.970], ["M9", 315.160, 50.970],
    ["M9", 345.160, 50.970], ["M9", 375.160, 50.970], ["M9", 15.160, 80.970], ["M9", 45.160, 80.970],
    ["M9", 75.160, 80.970], ["M9", 105.160, 80.970], ["M9", 135.160, 80.970], ["M9", 165.160, 80.970],
    ["M9", 195.160, 80.970], ["M9", 225.160, 80.970], ["M9", 255.160, 80.970], ["M9", 285.160, 80.970],
    ["M9", 315.160, 80.970], ["M9", 345.160, 80.970], ["M9", 375.160, 80.970], ["M9", 15.160, 110.970],
    ["M9", 45.160, 110.970], ["M9", 75.160, 110.970], ["M9", 105.160, 110.970], ["M9", 135.160, 110.970],
    ["M9", 165.160, 110.970], ["M9", 195.160, 110.970], ["M9", 225.160, 110.970], ["M9", 255.160, 110.970],
    ["M9", 285.160, 110.970], ["M9", 315.160, 110.970], ["M9", 345.160, 110.970], ["M9", 375.160, 110.970],
    ["M9", 15.160, 140.970], ["M9", 45.160, 140.970], ["M9", 75.160, 140.970], ["M9", 105.160, 140.970],
    ["M9", 135.160, 140.970], ["M9", 165.160, 140.970], ["M9", 195.160, 140.970], ["M9", 225.160, 140.970],
    ["M9", 255.160, 140.970], ["M9", 285.160, 140.970], ["M9", 315.160, 140.970], ["M9", 345.160, 140.970],
    ["M9", 375.160, 140.970], ["M9", 15.160, 170.970], ["M9", 45.160, 170.970], ["M9", 75.160, 170.970],
    ["M9", 105.160, 170.970], ["M9", 135.160, 170.970], ["M9", 165.160, 170.970], ["M9", 195.160, 170.970],
    ["M9", 225.160, 170.970], ["M9", 255.160, 170.970], ["M9", 285.160, 170.970], ["M9", 315.160, 170.970],
    ["M9", 345.160, 170.970], ["M9", 375.160, 170.970], ["M9", 15.160, 200.970], ["M9", 45.160, 200.970],
    ["M9", 75.160, 200.970], ["M9", 105.160, 200.970], ["M9", 135.160, 200.970], ["M9", 165.160, 200.970],
    ["M9", 195.160, 200.970], ["M9", 225.160, 200.970], ["M9", 255.160, 200.970], ["M9", 285.160, 200.970],
    ["M9", 315.160, 200.970], ["M9", 345.160, 200.970], ["M9", 375.160, 200.970],
]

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

# Crossings between clk and pclk, and the reset pins
[[crossing]]
scheme = "reset"
from = ["rst_n", "presetn"]
modes = ["func"]
reason = "each reset pin enters its own two-stage synchronizer, both edges taken on the domain's clock; test_mode, held at 0 in this mode, keeps the bypass cells shut"

[[crossing]]
scheme = "reset"
from = ["u_apb_reset.stage2", "u_core_reset.stage2"]
modes = ["func"]
reason = "each domain's synchronized reset is synchronized again into the other domain, so that either reset clears both ends of every crossing"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb_regs.enable", "u_sequencer.status_enabled", "u_sequencer.open", "u_sequencer.status_busy", "u_cdc.u_decision_count.request", "u_cdc.u_decision_count.acknowledge", "u_cdc.g_event[*].u_event.source_toggle", "u_cdc.g_event[*].u_event.destination_toggle"]
modes = ["func"]
reason = "levels on two-flop synchronizers: CTRL.ENABLE into the core, the three STATUS bits to APB, the request and acknowledge of the CU_COUNT snapshot, and the event toggles with their acknowledge"

[[crossing]]
scheme = "qualified"
from = ["u_apb_regs.pic_width", "u_apb_regs.pic_height", "u_apb_regs.slice_qp_written"]
modes = ["func"]
reason = "configuration, written only while CTRL.ENABLE is 0 and copied into the core once, in the cycle after the synchronized enable rises"

[[crossing]]
scheme = "qualified"
from = ["u_cdc.u_decision_count.captured"]
modes = ["func"]
reason = "the CU_COUNT snapshot is held from the request until the acknowledge and is taken on APB when the synchronized request arrives"

# Latches and unread inputs of the final netlist
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches that the scan stitching puts between clock-gated branches of a chain; transparent while the clock is low, they hold the bit for the next branch, and the scan shift simulation flushes every chain through them"

[[allow]]
what = "unread_input"
names = ["cand_data[21]", "cand_data[22]", "cand_data[23]", "cand_data[24]", "cand_data[25]", "cand_data[26]", "cand_data[27]", "cand_data[28]", "cand_data[29]", "cand_data[30]", "cand_data[31]", "cand_data[32]", "cand_data[33]", "cand_data[34]", "cand_data[35]", "cand_data[36]", "cand_data[37]", "cand_data[38]"]
reason = "candidate slots 3 to 5: with LANES = 3 only slots 0 to 2 are read, and the candidate word keeps six slots for every lane count"

[[allow]]
what = "unread_input"
names = ["pwdata[12]", "pwdata[13]", "pwdata[14]", "pwdata[15]", "pwdata[16]", "pwdata[17]", "pwdata[18]", "pwdata[19]", "pwdata[20]", "pwdata[21]", "pwdata[22]", "pwdata[23]", "pwdata[24]", "pwdata[25]", "pwdata[26]", "pwdata[27]", "pwdata[28]", "pwdata[29]", "pwdata[30]", "pwdata[31]"]
reason = "no APB register has a field above bit 11, so the upper write data is never read"

# Coverage: branches that no input reaches, and one that the lane count
# switches off. A text matches every point on its line.

[[coverage.exclude]]
module = "lira_sequencer"
text = ["slice_qp <= (config_slice_qp > MAX_QP) ? MAX_QP : config_slice_qp;"]
reason = "the APB register already limits SLICE_QP to 51, so the copy taken at enable is never above 51"

[[coverage.exclude]]
module = "lira_context_hub"
text = ["init_qp <= (slice_qp > 6'd51) ? 6'd51 : slice_qp;"]
reason = "the QP comes from the sequencer, which has limited it to 51 already"

[[coverage.exclude]]
module = "lira_context_hub"
text = ["end else if (pre > 10'sd126) begin"]
reason = "with the initValues of the set the largest preCtxState for any 6-bit QP is 104, so only the lower clip can act"

[[coverage.exclude]]
module = "lira_choice_stage"
text = ["end else if (choice_in.cost == lane_cost && choice_in.slot < SLOT) begin"]
reason = "with LANES = 3 the only stage with an outer neighbour is lane 1, on the upper chain, whose neighbour is lane 2 with the higher slot; the arm is reached from LANES = 4 on, where lane 1 takes lane 0 on the lower chain"

[[coverage.exclude]]
module = "lira_context_hub"
text = ["end else if (choice_in_right.cost == choice_in_left.cost && choice_in_right.slot < choice_in_left.slot) begin"]
reason = "the right input carries the upper lanes and the left input the lower lanes, so on a tie the right slot is never the lower one"
