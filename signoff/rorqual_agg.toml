# Rorqual-AGG top-level sign-off
include = "signoff/rorqual_agg.limits.toml"
design = "design.json"
patience = 4

# The top's build folder; another one is named with -D top_work=FOLDER
[vars]
top_work = "build/rorqual_agg"

[files]
synth = "$top_work/results/asap7/rorqual_agg/base/1_2_yosys.v"
odb = "$top_work/results/asap7/rorqual_agg/base/6_final.odb"
gds = "$top_work/results/asap7/rorqual_agg/base/6_final.gds"

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "agg_slice"
lef = "build/agg_slice/agg_slice.lef"
gds = "build/agg_slice/results/asap7/agg_slice/base/6_final.gds"
lib = { slow = "build/agg_slice/agg_slice_slow.lib", typical = "build/agg_slice/agg_slice_typical.lib", fast = "build/agg_slice/agg_slice_fast.lib" }

[[mode]]
name = "func"
sdc = ["constraints/rorqual_agg_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rorqual_agg_shift.sdc"]

# scan stitched after synthesis
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and the chains stitched after synthesis, so the synthesized netlist has neither"

# Clock-domain crossings (specification, Register port and Resets)
[[crossing]]
scheme = "reset"
from = ["rst_core_n"]
to = ["u_core_reset_sync.*", "u_port_reset_sync.*", "u_core_seen_sync.*"]
reason = "asynchronous core reset, asserted at once and released through two-stage synchronizers in clk_core (u_core_reset_sync, and u_port_reset_sync with a third stage for the stream handshakes) and in clk_reg (u_core_seen_sync, which holds the register port while the core is in reset); the slices' reset register slice_rst_n, cleared by it at once with the synchronized reset as its data, is the same register as u_port_reset_sync's third stage, with which synthesis merges it"

[[crossing]]
scheme = "reset"
from = ["rst_reg_n"]
to = ["u_reg_reset_sync.*"]
reason = "asynchronous register-port reset, released through a two-stage synchronizer in clk_reg"

[[crossing]]
scheme = "synchroniser"
from = ["u_reg_bridge.request_level", "u_reg_bridge.core_ack"]
reason = "the register bridge's four-phase handshake: the request level from clk_reg and the core's acknowledge from clk_core each pass a two-stage synchronizer (agg_sync) in the other clock"

[[crossing]]
scheme = "qualified"
from = ["u_reg_bridge.access_address", "u_reg_bridge.access_write", "u_reg_bridge.access_wdata"]
reason = "the register request's address, write flag and data are held in clk_reg from the request until its acknowledge falls; clk_core reads them only under access, which follows from the synchronized request level"

[[crossing]]
scheme = "qualified"
from = ["u_reg_bridge.core_rdata"]
to = ["u_reg_bridge.reg_rdata"]
reason = "read data held in clk_core while the core's acknowledge is up; clk_reg loads it only in WAIT with the synchronized acknowledge seen"

[[crossing]]
scheme = "other"
from = ["scan_in"]
to = ["u_slice_*.scan_in"]
modes = ["func"]
reason = "scan chain input, read only in shift mode, where it has an input delay; in func mode scan_en is held at 0 and each slice's scan muxes take the functional data, so the port is idle"
