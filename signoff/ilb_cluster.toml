# ============================================================================
# ilb_cluster.toml: sign-off configuration of the cluster top
# ============================================================================

include = "signoff/ilb_cluster.limits.toml"
design = "design.json"

# The timing audit walks each of the top's 6,341 ports twice, one at a time,
# which took over an hour at the slow corner in run top-08.
patience = 6

# -D layout=7_route judges an earlier stage of the flow
[vars]
layout = "8_final"

[files]
synth = "build/ilb_cluster/1_synth.v"
def   = "build/ilb_cluster/$layout.def"
gds   = "build/ilb_cluster/$layout.gds"

# ---------------------------------------------------------------------------
# Modes
# ---------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/ilb_cluster.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/ilb_cluster.shift.sdc"]

# ---------------------------------------------------------------------------
# Port environment and the ports that the limits leave open
# ---------------------------------------------------------------------------

[[timing.port]]
name    = "*"
driver  = "BUFx4_ASAP7_75t_R"
load_ff = 4

# test ports at speed in the functional mode; chain 7 runs on clk_cfg
[[timing.port]]
name      = "scan_in[7]"
modes     = ["func"]
input_ns  = [0.0, 2.0]

[[timing.port]]
name      = "scan_out[7]"
modes     = ["func"]
output_ns = [0.0, 2.0]

[[timing.port]]
name      = "scan_en"
modes     = ["func"]
input_ns  = [0.0, 0.4]

[[timing.port]]
name      = "scan_*"
modes     = ["func"]
input_ns  = [0.0, 0.1]
output_ns = [0.0, 0.1]

# shift mode: functional ports as in func, test ports half the shift period
[[timing.port]]
name      = "lane_*"
modes     = ["shift"]
input_ns  = [0.0, 0.33]
output_ns = [0.0, 0.33]

[[timing.port]]
name      = "pipe_*"
modes     = ["shift"]
input_ns  = [0.0, 0.54]
output_ns = [0.0, 0.54]

[[timing.port]]
name      = "cfg_*"
modes     = ["shift"]
input_ns  = [0.0, 2.0]
output_ns = [0.0, 2.0]

[[timing.port]]
name      = "scan_*"
modes     = ["shift"]
input_ns  = [0.0, 5.0]
output_ns = [0.0, 5.0]

# ---------------------------------------------------------------------------
# Partition, hardened once and placed eight times
# ---------------------------------------------------------------------------

[[macro]]
name = "ilb_port_group"
lef  = "build/ilb_cluster/partition/ilb_port_group.lef"
gds  = "build/ilb_port_group/8_final.gds"
lib  = { slow = "build/ilb_cluster/partition/ilb_port_group_slow.lib", typical = "build/ilb_cluster/partition/ilb_port_group_typical.lib", fast = "build/ilb_cluster/partition/ilb_port_group_fast.lib" }

# ---------------------------------------------------------------------------
# Register files inside the partitions, typical view only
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
reason = "flip-flops are swapped for scan twins after the floorplan, and the top's chains 4 to 7 are stitched after global placement"

[[allow]]
what   = "latch"
names  = ["gen_lockup_chain*.u_lockup.u_cell"]
reason = "lockup latches where chains 0 to 3 pass from one partition to the next"

# ---------------------------------------------------------------------------
# Asynchronous inputs and clock domain crossings
# ---------------------------------------------------------------------------

[[crossing]]
scheme = "reset"
from   = ["rst_core_n", "rst_cfg_n"]
modes  = ["func"]
reason = "asynchronous resets at the pins, each into a three-stage synchronizer of its own clock"

[[crossing]]
scheme = "other"
from   = ["rst_core_n", "rst_cfg_n"]
modes  = ["shift"]
reason = "in shift the synchronizers' later stages are on the scan chains and the resets are held by the tester"

[[crossing]]
scheme = "static"
from   = ["scan_en"]
reason = "scan enable is held low in functional operation and changes only while the clocks are stopped"

[[crossing]]
scheme = "synchroniser"
from   = ["u_cfg_port.request_held*", "u_cfg_port.core_ack*", "u_reset.u_cfg_sync.sync_stage3*"]
reason = "register port request and acknowledge, and the register port reset into clk_core, each through a three-stage synchronizer"

[[crossing]]
scheme = "qualified"
from   = ["u_cfg_port.held_write*", "u_cfg_port.held_address*", "u_cfg_port.held_write_data*", "u_cfg_port.core_read_data*"]
reason = "command and read data are held while the synchronized request or acknowledge selects them"

# ---------------------------------------------------------------------------
# Power: the bumps as landing pads, points on every M9 strap under a pad
# (written by scripts/ir_bumps.tcl from the floorplan)
# ---------------------------------------------------------------------------

[power]
mode = "func"
sources.VDD = [
    ["M9", 15.296, 19.230],
    ["M9", 15.296, 23.230],
    ["M9", 15.296, 27.230],
    ["M9", 15.296, 31.230],
    ["M9", 10.096, 19.230],
    ["M9", 10.096, 23.230],
    ["M9", 10.096, 27.230],
    ["M9", 10.096, 31.230],
    ["M9", 4.896, 19.230],
    ["M9", 4.896, 23.230],
    ["M9", 4.896, 27.230],
    ["M9", 4.896, 31.230],
    ["M9", 114.096, 19.230],
    ["M9", 114.096, 23.230],
    ["M9", 114.096, 27.230],
    ["M9", 114.096, 31.230],
    ["M9", 108.896, 19.230],
    ["M9", 108.896, 23.230],
    ["M9", 108.896, 27.230],
    ["M9", 108.896, 31.230],
    ["M9", 103.696, 19.230],
    ["M9", 103.696, 23.230],
    ["M9", 103.696, 27.230],
    ["M9", 103.696, 31.230],
    ["M9", 212.896, 19.230],
    ["M9", 212.896, 23.230],
    ["M9", 212.896, 27.230],
    ["M9", 212.896, 31.230],
    ["M9", 207.696, 19.230],
    ["M9", 207.696, 23.230],
    ["M9", 207.696, 27.230],
    ["M9", 207.696, 31.230],
    ["M9", 202.496, 19.230],
    ["M9", 202.496, 23.230],
    ["M9", 202.496, 27.230],
    ["M9", 202.496, 31.230],
    ["M9", 316.896, 19.230],
    ["M9", 316.896, 23.230],
    ["M9", 316.896, 27.230],
    ["M9", 316.896, 31.230],
    ["M9", 311.696, 19.230],
    ["M9", 311.696, 23.230],
    ["M9", 311.696, 27.230],
    ["M9", 311.696, 31.230],
    ["M9", 306.496, 19.230],
    ["M9", 306.496, 23.230],
    ["M9", 306.496, 27.230],
    ["M9", 306.496, 31.230],
    ["M9", 301.296, 19.230],
    ["M9", 301.296, 23.230],
    ["M9", 301.296, 27.230],
    ["M9", 301.296, 31.230],
    ["M9", 415.696, 19.230],
    ["M9", 415.696, 23.230],
    ["M9", 415.696, 27.230],
    ["M9", 415.696, 31.230],
    ["M9", 410.496, 19.230],
    ["M9", 410.496, 23.230],
    ["M9", 410.496, 27.230],
    ["M9", 410.496, 31.230],
    ["M9", 405.296, 19.230],
    ["M9", 405.296, 23.230],
    ["M9", 405.296, 27.230],
    ["M9", 405.296, 31.230],
    ["M9", 62.096, 69.230],
    ["M9", 62.096, 73.230],
    ["M9", 62.096, 77.230],
    ["M9", 62.096, 81.230],
    ["M9", 56.896, 69.230],
    ["M9", 56.896, 73.230],
    ["M9", 56.896, 77.230],
    ["M9", 56.896, 81.230],
    ["M9", 51.696, 69.230],
    ["M9", 51.696, 73.230],
    ["M9", 51.696, 77.230],
    ["M9", 51.696, 81.230],
    ["M9", 166.096, 69.230],
    ["M9", 166.096, 73.230],
    ["M9", 166.096, 77.230],
    ["M9", 166.096, 81.230],
    ["M9", 160.896, 69.230],
    ["M9", 160.896, 73.230],
    ["M9", 160.896, 77.230],
    ["M9", 160.896, 81.230],
    ["M9", 155.696, 69.230],
    ["M9", 155.696, 73.230],
    ["M9", 155.696, 77.230],
    ["M9", 155.696, 81.230],
    ["M9", 264.896, 69.230],
    ["M9", 264.896, 73.230],
    ["M9", 264.896, 77.230],
    ["M9", 264.896, 81.230],
    ["M9", 259.696, 69.230],
    ["M9", 259.696, 73.230],
    ["M9", 259.696, 77.230],
    ["M9", 259.696, 81.230],
    ["M9", 254.496, 69.230],
    ["M9", 254.496, 73.230],
    ["M9", 254.496, 77.230],
    ["M9", 254.496, 81.230],
    ["M9", 363.696, 69.230],
    ["M9", 363.696, 73.230],
    ["M9", 363.696, 77.230],
    ["M9", 363.696, 81.230],
    ["M9", 358.496, 69.230],
    ["M9", 358.496, 73.230],
    ["M9", 358.496, 77.230],
    ["M9", 358.496, 81.230],
    ["M9", 353.296, 69.230],
    ["M9", 353.296, 73.230],
    ["M9", 353.296, 77.230],
    ["M9", 353.296, 81.230],
    ["M9", 15.296, 119.230],
    ["M9", 15.296, 123.230],
    ["M9", 15.296, 127.230],
    ["M9", 15.296, 131.230],
    ["M9", 10.096, 119.230],
    ["M9", 10.096, 123.230],
    ["M9", 10.096, 127.230],
    ["M9", 10.096, 131.230],
    ["M9", 4.896, 119.230],
    ["M9", 4.896, 123.230],
    ["M9", 4.896, 127.230],
    ["M9", 4.896, 131.230],
    ["M9", 114.096, 119.230],
    ["M9", 114.096, 123.230],
    ["M9", 114.096, 127.230],
    ["M9", 114.096, 131.230],
    ["M9", 108.896, 119.230],
    ["M9", 108.896, 123.230],
    ["M9", 108.896, 127.230],
    ["M9", 108.896, 131.230],
    ["M9", 103.696, 119.230],
    ["M9", 103.696, 123.230],
    ["M9", 103.696, 127.230],
    ["M9", 103.696, 131.230],
    ["M9", 212.896, 119.230],
    ["M9", 212.896, 123.230],
    ["M9", 212.896, 127.230],
    ["M9", 212.896, 131.230],
    ["M9", 207.696, 119.230],
    ["M9", 207.696, 123.230],
    ["M9", 207.696, 127.230],
    ["M9", 207.696, 131.230],
    ["M9", 202.496, 119.230],
    ["M9", 202.496, 123.230],
    ["M9", 202.496, 127.230],
    ["M9", 202.496, 131.230],
    ["M9", 316.896, 119.230],
    ["M9", 316.896, 123.230],
    ["M9", 316.896, 127.230],
    ["M9", 316.896, 131.230],
    ["M9", 311.696, 119.230],
    ["M9", 311.696, 123.230],
    ["M9", 311.696, 127.230],
    ["M9", 311.696, 131.230],
    ["M9", 306.496, 119.230],
    ["M9", 306.496, 123.230],
    ["M9", 306.496, 127.230],
    ["M9", 306.496, 131.230],
    ["M9", 301.296, 119.230],
    ["M9", 301.296, 123.230],
    ["M9", 301.296, 127.230],
    ["M9", 301.296, 131.230],
    ["M9", 415.696, 119.230],
    ["M9", 415.696, 123.230],
    ["M9", 415.696, 127.230],
    ["M9", 415.696, 131.230],
    ["M9", 410.496, 119.230],
    ["M9", 410.496, 123.230],
    ["M9", 410.496, 127.230],
    ["M9", 410.496, 131.230],
    ["M9", 405.296, 119.230],
    ["M9", 405.296, 123.230],
    ["M9", 405.296, 127.230],
    ["M9", 405.296, 131.230],
    ["M9", 62.096, 169.230],
    ["M9", 62.096, 173.230],
    ["M9", 62.096, 177.230],
    ["M9", 62.096, 181.230],
    ["M9", 56.896, 169.230],
    ["M9", 56.896, 173.230],
    ["M9", 56.896, 177.230],
    ["M9", 56.896, 181.230],
    ["M9", 51.696, 169.230],
    ["M9", 51.696, 173.230],
    ["M9", 51.696, 177.230],
    ["M9", 51.696, 181.230],
    ["M9", 166.096, 169.230],
    ["M9", 166.096, 173.230],
    ["M9", 166.096, 177.230],
    ["M9", 166.096, 181.230],
    ["M9", 160.896, 169.230],
    ["M9", 160.896, 173.230],
    ["M9", 160.896, 177.230],
    ["M9", 160.896, 181.230],
    ["M9", 155.696, 169.230],
    ["M9", 155.696, 173.230],
    ["M9", 155.696, 177.230],
    ["M9", 155.696, 181.230],
    ["M9", 264.896, 169.230],
    ["M9", 264.896, 173.230],
    ["M9", 264.896, 177.230],
    ["M9", 264.896, 181.230],
    ["M9", 259.696, 169.230],
    ["M9", 259.696, 173.230],
    ["M9", 259.696, 177.230],
    ["M9", 259.696, 181.230],
    ["M9", 254.496, 169.230],
    ["M9", 254.496, 173.230],
    ["M9", 254.496, 177.230],
    ["M9", 254.496, 181.230],
    ["M9", 363.696, 169.230],
    ["M9", 363.696, 173.230],
    ["M9", 363.696, 177.230],
    ["M9", 363.696, 181.230],
    ["M9", 358.496, 169.230],
    ["M9", 358.496, 173.230],
    ["M9", 358.496, 177.230],
    ["M9", 358.496, 181.230],
    ["M9", 353.296, 169.230],
    ["M9", 353.296, 173.230],
    ["M9", 353.296, 177.230],
    ["M9", 353.296, 181.230],
    ["M9", 15.296, 219.230],
    ["M9", 15.296, 223.230],
    ["M9", 15.296, 227.230],
    ["M9", 15.296, 231.230],
    ["M9", 10.096, 219.230],
    ["M9", 10.096, 223.230],
    ["M9", 10.096, 227.230],
    ["M9", 10.096, 231.230],
    ["M9", 4.896, 219.230],
    ["M9", 4.896, 223.230],
    ["M9", 4.896, 227.230],
    ["M9", 4.896, 231.230],
    ["M9", 114.096, 219.230],
    ["M9", 114.096, 223.230],
    ["M9", 114.096, 227.230],
    ["M9", 114.096, 231.230],
    ["M9", 108.896, 219.230],
    ["M9", 108.896, 223.230],
    ["M9", 108.896, 227.230],
    ["M9", 108.896, 231.230],
    ["M9", 103.696, 219.230],
    ["M9", 103.696, 223.230],
    ["M9", 103.696, 227.230],
    ["M9", 103.696, 231.230],
    ["M9", 212.896, 219.230],
    ["M9", 212.896, 223.230],
    ["M9", 212.896, 227.230],
    ["M9", 212.896, 231.230],
    ["M9", 207.696, 219.230],
    ["M9", 207.696, 223.230],
    ["M9", 207.696, 227.230],
    ["M9", 207.696, 231.230],
    ["M9", 202.496, 219.230],
    ["M9", 202.496, 223.230],
    ["M9", 202.496, 227.230],
    ["M9", 202.496, 231.230],
    ["M9", 316.896, 219.230],
    ["M9", 316.896, 223.230],
    ["M9", 316.896, 227.230],
    ["M9", 316.896, 231.230],
    ["M9", 311.696, 219.230],
    ["M9", 311.696, 223.230],
    ["M9", 311.696, 227.230],
    ["M9", 311.696, 231.230],
    ["M9", 306.496, 219.230],
    ["M9", 306.496, 223.230],
    ["M9", 306.496, 227.230],
    ["M9", 306.496, 231.230],
    ["M9", 301.296, 219.230],
    ["M9", 301.296, 223.230],
    ["M9", 301.296, 227.230],
    ["M9", 301.296, 231.230],
    ["M9", 415.696, 219.230],
    ["M9", 415.696, 223.230],
    ["M9", 415.696, 227.230],
    ["M9", 415.696, 231.230],
    ["M9", 410.496, 219.230],
    ["M9", 410.496, 223.230],
    ["M9", 410.496, 227.230],
    ["M9", 410.496, 231.230],
    ["M9", 405.296, 219.230],
    ["M9", 405.296, 223.230],
    ["M9", 405.296, 227.230],
    ["M9", 405.296, 231.230],
    ["M9", 62.096, 269.230],
    ["M9", 62.096, 273.230],
    ["M9", 62.096, 277.230],
    ["M9", 62.096, 281.230],
    ["M9", 56.896, 269.230],
    ["M9", 56.896, 273.230],
    ["M9", 56.896, 277.230],
    ["M9", 56.896, 281.230],
    ["M9", 51.696, 269.230],
    ["M9", 51.696, 273.230],
    ["M9", 51.696, 277.230],
    ["M9", 51.696, 281.230],
    ["M9", 166.096, 269.230],
    ["M9", 166.096, 273.230],
    ["M9", 166.096, 277.230],
    ["M9", 166.096, 281.230],
    ["M9", 160.896, 269.230],
    ["M9", 160.896, 273.230],
    ["M9", 160.896, 277.230],
    ["M9", 160.896, 281.230],
    ["M9", 155.696, 269.230],
    ["M9", 155.696, 273.230],
    ["M9", 155.696, 277.230],
    ["M9", 155.696, 281.230],
    ["M9", 264.896, 269.230],
    ["M9", 264.896, 273.230],
    ["M9", 264.896, 277.230],
    ["M9", 264.896, 281.230],
    ["M9", 259.696, 269.230],
    ["M9", 259.696, 273.230],
    ["M9", 259.696, 277.230],
    ["M9", 259.696, 281.230],
    ["M9", 254.496, 269.230],
    ["M9", 254.496, 273.230],
    ["M9", 254.496, 277.230],
    ["M9", 254.496, 281.230],
    ["M9", 363.696, 269.230],
    ["M9", 363.696, 273.230],
    ["M9", 363.696, 277.230],
    ["M9", 363.696, 281.230],
    ["M9", 358.496, 269.230],
    ["M9", 358.496, 273.230],
    ["M9", 358.496, 277.230],
    ["M9", 358.496, 281.230],
    ["M9", 353.296, 269.230],
    ["M9", 353.296, 273.230],
    ["M9", 353.296, 277.230],
    ["M9", 353.296, 281.230],
    ["M9", 15.296, 319.230],
    ["M9", 15.296, 323.230],
    ["M9", 15.296, 327.230],
    ["M9", 15.296, 331.230],
    ["M9", 10.096, 319.230],
    ["M9", 10.096, 323.230],
    ["M9", 10.096, 327.230],
    ["M9", 10.096, 331.230],
    ["M9", 4.896, 319.230],
    ["M9", 4.896, 323.230],
    ["M9", 4.896, 327.230],
    ["M9", 4.896, 331.230],
    ["M9", 114.096, 319.230],
    ["M9", 114.096, 323.230],
    ["M9", 114.096, 327.230],
    ["M9", 114.096, 331.230],
    ["M9", 108.896, 319.230],
    ["M9", 108.896, 323.230],
    ["M9", 108.896, 327.230],
    ["M9", 108.896, 331.230],
    ["M9", 103.696, 319.230],
    ["M9", 103.696, 323.230],
    ["M9", 103.696, 327.230],
    ["M9", 103.696, 331.230],
    ["M9", 212.896, 319.230],
    ["M9", 212.896, 323.230],
    ["M9", 212.896, 327.230],
    ["M9", 212.896, 331.230],
    ["M9", 207.696, 319.230],
    ["M9", 207.696, 323.230],
    ["M9", 207.696, 327.230],
    ["M9", 207.696, 331.230],
    ["M9", 202.496, 319.230],
    ["M9", 202.496, 323.230],
    ["M9", 202.496, 327.230],
    ["M9", 202.496, 331.230],
    ["M9", 316.896, 319.230],
    ["M9", 316.896, 323.230],
    ["M9", 316.896, 327.230],
    ["M9", 316.896, 331.230],
    ["M9", 311.696, 319.230],
    ["M9", 311.696, 323.230],
    ["M9", 311.696, 327.230],
    ["M9", 311.696, 331.230],
    ["M9", 306.496, 319.230],
    ["M9", 306.496, 323.230],
    ["M9", 306.496, 327.230],
    ["M9", 306.496, 331.230],
    ["M9", 301.296, 319.230],
    ["M9", 301.296, 323.230],
    ["M9", 301.296, 327.230],
    ["M9", 301.296, 331.230],
    ["M9", 415.696, 319.230],
    ["M9", 415.696, 323.230],
    ["M9", 415.696, 327.230],
    ["M9", 415.696, 331.230],
    ["M9", 410.496, 319.230],
    ["M9", 410.496, 323.230],
    ["M9", 410.496, 327.230],
    ["M9", 410.496, 331.230],
    ["M9", 405.296, 319.230],
    ["M9", 405.296, 323.230],
    ["M9", 405.296, 327.230],
    ["M9", 405.296, 331.230],
]
sources.VSS = [
    ["M9", 64.696, 19.230],
    ["M9", 64.696, 23.230],
    ["M9", 64.696, 27.230],
    ["M9", 64.696, 31.230],
    ["M9", 59.496, 19.230],
    ["M9", 59.496, 23.230],
    ["M9", 59.496, 27.230],
    ["M9", 59.496, 31.230],
    ["M9", 54.296, 19.230],
    ["M9", 54.296, 23.230],
    ["M9", 54.296, 27.230],
    ["M9", 54.296, 31.230],
    ["M9", 163.496, 19.230],
    ["M9", 163.496, 23.230],
    ["M9", 163.496, 27.230],
    ["M9", 163.496, 31.230],
    ["M9", 158.296, 19.230],
    ["M9", 158.296, 23.230],
    ["M9", 158.296, 27.230],
    ["M9", 158.296, 31.230],
    ["M9", 153.096, 19.230],
    ["M9", 153.096, 23.230],
    ["M9", 153.096, 27.230],
    ["M9", 153.096, 31.230],
    ["M9", 262.296, 19.230],
    ["M9", 262.296, 23.230],
    ["M9", 262.296, 27.230],
    ["M9", 262.296, 31.230],
    ["M9", 257.096, 19.230],
    ["M9", 257.096, 23.230],
    ["M9", 257.096, 27.230],
    ["M9", 257.096, 31.230],
    ["M9", 251.896, 19.230],
    ["M9", 251.896, 23.230],
    ["M9", 251.896, 27.230],
    ["M9", 251.896, 31.230],
    ["M9", 366.296, 19.230],
    ["M9", 366.296, 23.230],
    ["M9", 366.296, 27.230],
    ["M9", 366.296, 31.230],
    ["M9", 361.096, 19.230],
    ["M9", 361.096, 23.230],
    ["M9", 361.096, 27.230],
    ["M9", 361.096, 31.230],
    ["M9", 355.896, 19.230],
    ["M9", 355.896, 23.230],
    ["M9", 355.896, 27.230],
    ["M9", 355.896, 31.230],
    ["M9", 12.696, 69.230],
    ["M9", 12.696, 73.230],
    ["M9", 12.696, 77.230],
    ["M9", 12.696, 81.230],
    ["M9", 7.496, 69.230],
    ["M9", 7.496, 73.230],
    ["M9", 7.496, 77.230],
    ["M9", 7.496, 81.230],
    ["M9", 2.296, 69.230],
    ["M9", 2.296, 73.230],
    ["M9", 2.296, 77.230],
    ["M9", 2.296, 81.230],
    ["M9", 116.696, 69.230],
    ["M9", 116.696, 73.230],
    ["M9", 116.696, 77.230],
    ["M9", 116.696, 81.230],
    ["M9", 111.496, 69.230],
    ["M9", 111.496, 73.230],
    ["M9", 111.496, 77.230],
    ["M9", 111.496, 81.230],
    ["M9", 106.296, 69.230],
    ["M9", 106.296, 73.230],
    ["M9", 106.296, 77.230],
    ["M9", 106.296, 81.230],
    ["M9", 215.496, 69.230],
    ["M9", 215.496, 73.230],
    ["M9", 215.496, 77.230],
    ["M9", 215.496, 81.230],
    ["M9", 210.296, 69.230],
    ["M9", 210.296, 73.230],
    ["M9", 210.296, 77.230],
    ["M9", 210.296, 81.230],
    ["M9", 205.096, 69.230],
    ["M9", 205.096, 73.230],
    ["M9", 205.096, 77.230],
    ["M9", 205.096, 81.230],
    ["M9", 314.296, 69.230],
    ["M9", 314.296, 73.230],
    ["M9", 314.296, 77.230],
    ["M9", 314.296, 81.230],
    ["M9", 309.096, 69.230],
    ["M9", 309.096, 73.230],
    ["M9", 309.096, 77.230],
    ["M9", 309.096, 81.230],
    ["M9", 303.896, 69.230],
    ["M9", 303.896, 73.230],
    ["M9", 303.896, 77.230],
    ["M9", 303.896, 81.230],
    ["M9", 413.096, 69.230],
    ["M9", 413.096, 73.230],
    ["M9", 413.096, 77.230],
    ["M9", 413.096, 81.230],
    ["M9", 407.896, 69.230],
    ["M9", 407.896, 73.230],
    ["M9", 407.896, 77.230],
    ["M9", 407.896, 81.230],
    ["M9", 402.696, 69.230],
    ["M9", 402.696, 73.230],
    ["M9", 402.696, 77.230],
    ["M9", 402.696, 81.230],
    ["M9", 64.696, 119.230],
    ["M9", 64.696, 123.230],
    ["M9", 64.696, 127.230],
    ["M9", 64.696, 131.230],
    ["M9", 59.496, 119.230],
    ["M9", 59.496, 123.230],
    ["M9", 59.496, 127.230],
    ["M9", 59.496, 131.230],
    ["M9", 54.296, 119.230],
    ["M9", 54.296, 123.230],
    ["M9", 54.296, 127.230],
    ["M9", 54.296, 131.230],
    ["M9", 163.496, 119.230],
    ["M9", 163.496, 123.230],
    ["M9", 163.496, 127.230],
    ["M9", 163.496, 131.230],
    ["M9", 158.296, 119.230],
    ["M9", 158.296, 123.230],
    ["M9", 158.296, 127.230],
    ["M9", 158.296, 131.230],
    ["M9", 153.096, 119.230],
    ["M9", 153.096, 123.230],
    ["M9", 153.096, 127.230],
    ["M9", 153.096, 131.230],
    ["M9", 262.296, 119.230],
    ["M9", 262.296, 123.230],
    ["M9", 262.296, 127.230],
    ["M9", 262.296, 131.230],
    ["M9", 257.096, 119.230],
    ["M9", 257.096, 123.230],
    ["M9", 257.096, 127.230],
    ["M9", 257.096, 131.230],
    ["M9", 251.896, 119.230],
    ["M9", 251.896, 123.230],
    ["M9", 251.896, 127.230],
    ["M9", 251.896, 131.230],
    ["M9", 366.296, 119.230],
    ["M9", 366.296, 123.230],
    ["M9", 366.296, 127.230],
    ["M9", 366.296, 131.230],
    ["M9", 361.096, 119.230],
    ["M9", 361.096, 123.230],
    ["M9", 361.096, 127.230],
    ["M9", 361.096, 131.230],
    ["M9", 355.896, 119.230],
    ["M9", 355.896, 123.230],
    ["M9", 355.896, 127.230],
    ["M9", 355.896, 131.230],
    ["M9", 12.696, 169.230],
    ["M9", 12.696, 173.230],
    ["M9", 12.696, 177.230],
    ["M9", 12.696, 181.230],
    ["M9", 7.496, 169.230],
    ["M9", 7.496, 173.230],
    ["M9", 7.496, 177.230],
    ["M9", 7.496, 181.230],
    ["M9", 2.296, 169.230],
    ["M9", 2.296, 173.230],
    ["M9", 2.296, 177.230],
    ["M9", 2.296, 181.230],
    ["M9", 116.696, 169.230],
    ["M9", 116.696, 173.230],
    ["M9", 116.696, 177.230],
    ["M9", 116.696, 181.230],
    ["M9", 111.496, 169.230],
    ["M9", 111.496, 173.230],
    ["M9", 111.496, 177.230],
    ["M9", 111.496, 181.230],
    ["M9", 106.296, 169.230],
    ["M9", 106.296, 173.230],
    ["M9", 106.296, 177.230],
    ["M9", 106.296, 181.230],
    ["M9", 215.496, 169.230],
    ["M9", 215.496, 173.230],
    ["M9", 215.496, 177.230],
    ["M9", 215.496, 181.230],
    ["M9", 210.296, 169.230],
    ["M9", 210.296, 173.230],
    ["M9", 210.296, 177.230],
    ["M9", 210.296, 181.230],
    ["M9", 205.096, 169.230],
    ["M9", 205.096, 173.230],
    ["M9", 205.096, 177.230],
    ["M9", 205.096, 181.230],
    ["M9", 314.296, 169.230],
    ["M9", 314.296, 173.230],
    ["M9", 314.296, 177.230],
    ["M9", 314.296, 181.230],
    ["M9", 309.096, 169.230],
    ["M9", 309.096, 173.230],
    ["M9", 309.096, 177.230],
    ["M9", 309.096, 181.230],
    ["M9", 303.896, 169.230],
    ["M9", 303.896, 173.230],
    ["M9", 303.896, 177.230],
    ["M9", 303.896, 181.230],
    ["M9", 413.096, 169.230],
    ["M9", 413.096, 173.230],
    ["M9", 413.096, 177.230],
    ["M9", 413.096, 181.230],
    ["M9", 407.896, 169.230],
    ["M9", 407.896, 173.230],
    ["M9", 407.896, 177.230],
    ["M9", 407.896, 181.230],
    ["M9", 402.696, 169.230],
    ["M9", 402.696, 173.230],
    ["M9", 402.696, 177.230],
    ["M9", 402.696, 181.230],
    ["M9", 64.696, 219.230],
    ["M9", 64.696, 223.230],
    ["M9", 64.696, 227.230],
    ["M9", 64.696, 231.230],
    ["M9", 59.496, 219.230],
    ["M9", 59.496, 223.230],
    ["M9", 59.496, 227.230],
    ["M9", 59.496, 231.230],
    ["M9", 54.296, 219.230],
    ["M9", 54.296, 223.230],
    ["M9", 54.296, 227.230],
    ["M9", 54.296, 231.230],
    ["M9", 163.496, 219.230],
    ["M9", 163.496, 223.230],
    ["M9", 163.496, 227.230],
    ["M9", 163.496, 231.230],
    ["M9", 158.296, 219.230],
    ["M9", 158.296, 223.230],
    ["M9", 158.296, 227.230],
    ["M9", 158.296, 231.230],
    ["M9", 153.096, 219.230],
    ["M9", 153.096, 223.230],
    ["M9", 153.096, 227.230],
    ["M9", 153.096, 231.230],
    ["M9", 262.296, 219.230],
    ["M9", 262.296, 223.230],
    ["M9", 262.296, 227.230],
    ["M9", 262.296, 231.230],
    ["M9", 257.096, 219.230],
    ["M9", 257.096, 223.230],
    ["M9", 257.096, 227.230],
    ["M9", 257.096, 231.230],
    ["M9", 251.896, 219.230],
    ["M9", 251.896, 223.230],
    ["M9", 251.896, 227.230],
    ["M9", 251.896, 231.230],
    ["M9", 366.296, 219.230],
    ["M9", 366.296, 223.230],
    ["M9", 366.296, 227.230],
    ["M9", 366.296, 231.230],
    ["M9", 361.096, 219.230],
    ["M9", 361.096, 223.230],
    ["M9", 361.096, 227.230],
    ["M9", 361.096, 231.230],
    ["M9", 355.896, 219.230],
    ["M9", 355.896, 223.230],
    ["M9", 355.896, 227.230],
    ["M9", 355.896, 231.230],
    ["M9", 12.696, 269.230],
    ["M9", 12.696, 273.230],
    ["M9", 12.696, 277.230],
    ["M9", 12.696, 281.230],
    ["M9", 7.496, 269.230],
    ["M9", 7.496, 273.230],
    ["M9", 7.496, 277.230],
    ["M9", 7.496, 281.230],
    ["M9", 2.296, 269.230],
    ["M9", 2.296, 273.230],
    ["M9", 2.296, 277.230],
    ["M9", 2.296, 281.230],
    ["M9", 116.696, 269.230],
    ["M9", 116.696, 273.230],
    ["M9", 116.696, 277.230],
    ["M9", 116.696, 281.230],
    ["M9", 111.496, 269.230],
    ["M9", 111.496, 273.230],
    ["M9", 111.496, 277.230],
    ["M9", 111.496, 281.230],
    ["M9", 106.296, 269.230],
    ["M9", 106.296, 273.230],
    ["M9", 106.296, 277.230],
    ["M9", 106.296, 281.230],
    ["M9", 215.496, 269.230],
    ["M9", 215.496, 273.230],
    ["M9", 215.496, 277.230],
    ["M9", 215.496, 281.230],
    ["M9", 210.296, 269.230],
    ["M9", 210.296, 273.230],
    ["M9", 210.296, 277.230],
    ["M9", 210.296, 281.230],
    ["M9", 205.096, 269.230],
    ["M9", 205.096, 273.230],
    ["M9", 205.096, 277.230],
    ["M9", 205.096, 281.230],
    ["M9", 314.296, 269.230],
    ["M9", 314.296, 273.230],
    ["M9", 314.296, 277.230],
    ["M9", 314.296, 281.230],
    ["M9", 309.096, 269.230],
    ["M9", 309.096, 273.230],
    ["M9", 309.096, 277.230],
    ["M9", 309.096, 281.230],
    ["M9", 303.896, 269.230],
    ["M9", 303.896, 273.230],
    ["M9", 303.896, 277.230],
    ["M9", 303.896, 281.230],
    ["M9", 413.096, 269.230],
    ["M9", 413.096, 273.230],
    ["M9", 413.096, 277.230],
    ["M9", 413.096, 281.230],
    ["M9", 407.896, 269.230],
    ["M9", 407.896, 273.230],
    ["M9", 407.896, 277.230],
    ["M9", 407.896, 281.230],
    ["M9", 402.696, 269.230],
    ["M9", 402.696, 273.230],
    ["M9", 402.696, 277.230],
    ["M9", 402.696, 281.230],
    ["M9", 64.696, 319.230],
    ["M9", 64.696, 323.230],
    ["M9", 64.696, 327.230],
    ["M9", 64.696, 331.230],
    ["M9", 59.496, 319.230],
    ["M9", 59.496, 323.230],
    ["M9", 59.496, 327.230],
    ["M9", 59.496, 331.230],
    ["M9", 54.296, 319.230],
    ["M9", 54.296, 323.230],
    ["M9", 54.296, 327.230],
    ["M9", 54.296, 331.230],
    ["M9", 163.496, 319.230],
    ["M9", 163.496, 323.230],
    ["M9", 163.496, 327.230],
    ["M9", 163.496, 331.230],
    ["M9", 158.296, 319.230],
    ["M9", 158.296, 323.230],
    ["M9", 158.296, 327.230],
    ["M9", 158.296, 331.230],
    ["M9", 153.096, 319.230],
    ["M9", 153.096, 323.230],
    ["M9", 153.096, 327.230],
    ["M9", 153.096, 331.230],
    ["M9", 262.296, 319.230],
    ["M9", 262.296, 323.230],
    ["M9", 262.296, 327.230],
    ["M9", 262.296, 331.230],
    ["M9", 257.096, 319.230],
    ["M9", 257.096, 323.230],
    ["M9", 257.096, 327.230],
    ["M9", 257.096, 331.230],
    ["M9", 251.896, 319.230],
    ["M9", 251.896, 323.230],
    ["M9", 251.896, 327.230],
    ["M9", 251.896, 331.230],
    ["M9", 366.296, 319.230],
    ["M9", 366.296, 323.230],
    ["M9", 366.296, 327.230],
    ["M9", 366.296, 331.230],
    ["M9", 361.096, 319.230],
    ["M9", 361.096, 323.230],
    ["M9", 361.096, 327.230],
    ["M9", 361.096, 331.230],
    ["M9", 355.896, 319.230],
    ["M9", 355.896, 323.230],
    ["M9", 355.896, 327.230],
    ["M9", 355.896, 331.230],
]

