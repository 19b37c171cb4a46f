# Aggregation slice sign-off
include = "signoff/agg_slice.limits.toml"
design = "designs/agg_slice.json"

[files]
synth = "build/agg_slice/results/asap7/agg_slice/base/1_2_yosys.v"
odb = "build/agg_slice/results/asap7/agg_slice/base/6_final.odb"
gds = "build/agg_slice/results/asap7/agg_slice/base/6_final.gds"

[[macro]]
name = "fakeram_256x128"

# Each SRAM is counted at 4 mW. Its Liberty view gives 2.83 mW on the
# workload (2.831 to 2.834 mW, signoff run --only power on slice-route-9),
# so the rest is added.
[power]
macro_mw.fakeram_256x128 = 1.17

[[mode]]
name = "func"
sdc = ["constraints/agg_slice.sdc"]
vars = { SIGNOFF_MODE = "func" }

[[mode]]
name = "shift"
sdc = ["constraints/agg_slice.sdc"]
vars = { SIGNOFF_MODE = "shift" }

# drive and load of every port
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# row and gather links, 650 ps each way, the rest of the cycle is the top's wire
[[timing.port]]
name = "row_*"
modes = ["func", "shift"]
input_ns = [0.0, 0.65]
output_ns = [0.0, 0.65]

[[timing.port]]
name = "out_*"
modes = ["func", "shift"]
input_ns = [0.0, 0.65]
output_ns = [0.0, 0.65]

[[timing.port]]
name = "evt_*"
modes = ["func", "shift"]
output_ns = [0.0, 0.65]

[[timing.port]]
name = "cfg_*"
modes = ["func", "shift"]
input_ns = [0.0, 0.65]

# reset from the top's synchronizer, a data input here
[[timing.port]]
name = "rst_core_n"
modes = ["func", "shift"]
input_ns = [0.0, 0.65]

# scan ports in func, where scan_en is held low
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.65]
output_ns = [0.0, 0.65]

# scan ports in shift
[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

# scan stitched after synthesis
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and the chains stitched after synthesis, so the synthesized netlist has neither"

# The slice sends at most one spilled row a cycle, so only bit 0 of its
# spill count can be set; the port keeps the three bits that every event
# count has (specification, Event counts).
[[allow]]
what = "constant_output"
names = ["evt_spill[1]", "evt_spill[2]"]
reason = "at most one spill a cycle, so the upper bits of the three-bit event count stay 0"

# Probe limits run from 1 to 16, and the retry queue uses only limit - 1,
# whose four low bits carry it whole.
[[allow]]
what = "unread_input"
names = ["cfg_probe_limit[4]"]
reason = "the limit is 1 to 16 and only its value less one (four bits) is used"
