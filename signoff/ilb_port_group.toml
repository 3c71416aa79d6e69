# ============================================================================
# ilb_port_group.toml: sign-off configuration of the partition
# ============================================================================

include = "signoff/ilb_port_group.limits.toml"
design = "designs/ilb_port_group.json"

# -D layout=7_route judges an earlier stage of the flow, and -D build=DIR a
# trial's build folder
[vars]
layout = "8_final"
build  = "build/ilb_port_group"

[files]
synth = "$build/1_synth.v"
def   = "$build/$layout.def"
gds   = "$build/$layout.gds"

# ---------------------------------------------------------------------------
# Modes
# ---------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/ilb_port_group.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/ilb_port_group.shift.sdc"]

# ---------------------------------------------------------------------------
# Port budgets, from the cluster floorplan
# ---------------------------------------------------------------------------

# lanes: the cluster's 330 ps outside, the top's lane buffer and wire, and the
# partition's early clock (constraints/ilb_port_group.func.sdc)
[[timing.port]]
name      = "lane_*"
input_ns  = [0.0, 0.39]
output_ns = [0.0, 0.39]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 4

# towards the top: flip-flop to flip-flop, the top's wire takes 600 ps
[[timing.port]]
name      = "grant_*"
input_ns  = [0.0, 0.60]
output_ns = [0.0, 0.60]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 4

[[timing.port]]
name      = "queue_*"
input_ns  = [0.0, 0.60]
output_ns = [0.0, 0.60]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 4

[[timing.port]]
name      = "egress_*"
output_ns = [0.0, 0.60]
load_ff   = 4

[[timing.port]]
name      = "cfgbus_*"
input_ns  = [0.0, 0.60]
output_ns = [0.0, 0.60]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 4

[[timing.port]]
name      = "rst_core_n"
input_ns  = [0.0, 0.60]
driver    = "BUFx4_ASAP7_75t_R"

# scan: at speed in the functional mode, half the shift period in shift
[[timing.port]]
name      = "scan_*"
modes     = ["func"]
input_ns  = [0.0, 0.60]
output_ns = [0.0, 0.60]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 4

[[timing.port]]
name      = "scan_*"
modes     = ["shift"]
input_ns  = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 4

[[timing.port]]
name      = "clk_core"
driver    = "BUFx4_ASAP7_75t_R"

# ---------------------------------------------------------------------------
# Structure
# ---------------------------------------------------------------------------

[[allow]]
what   = "unread_input"
names  = ["cfgbus_write_data[13]", "cfgbus_write_data[14]", "cfgbus_write_data[15]", "cfgbus_write_data[16]", "cfgbus_write_data[17]", "cfgbus_write_data[18]", "cfgbus_write_data[19]", "cfgbus_write_data[20]", "cfgbus_write_data[21]", "cfgbus_write_data[22]", "cfgbus_write_data[23]", "cfgbus_write_data[24]", "cfgbus_write_data[25]", "cfgbus_write_data[26]", "cfgbus_write_data[27]", "cfgbus_write_data[28]", "cfgbus_write_data[29]", "cfgbus_write_data[30]", "cfgbus_write_data[31]"]
reason = "the register bus is 32 bits wide, and the partition's writable registers use bits 12:0"

# ---------------------------------------------------------------------------
# Register files, typical view only
# ---------------------------------------------------------------------------

[[macro]]
name  = "fakeregfile_128x64"
lef   = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_128x64.lef"
lib   = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib" }
model = ["macros/fakeregfile_128x64.v"]

[[macro]]
name  = "fakeregfile_64x64"
lef   = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_64x64.lef"
lib   = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_64x64.lib" }
model = ["macros/fakeregfile_64x64.v"]

# ---------------------------------------------------------------------------
# Scan, added by the layout flow
# ---------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "flip-flops are swapped for scan twins after the floorplan and stitched into four chains after global placement"
