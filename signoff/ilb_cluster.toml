# ============================================================================
# ilb_cluster.toml: sign-off configuration of the cluster top
# ============================================================================

include = "signoff/ilb_cluster.limits.toml"
design = "design.json"

# The timing audit walks each of the top's 6,341 ports twice, one at a time,
# which took over an hour at the slow corner in run top-08.
patience = 6

# -D layout=7_route judges an earlier stage of the flow, and -D build=DIR
# with -D partition=DIR a trial's build folders
[vars]
layout    = "8_final"
build     = "build/ilb_cluster"
partition = "build/ilb_port_group"

[files]
synth = "$build/1_synth.v"
def   = "$build/$layout.def"
gds   = "$build/$layout.gds"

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
# Register map testbench, for coverage and mutants
# ---------------------------------------------------------------------------

# Every register of the top and of each partition, written and read back at
# the register port, and every lane counter past 2^15 (tests/extra).
[[extra_bench]]
top      = "ilb_registers_tb"
files    = ["tests/extra/ilb_registers_tb.sv"]
plusargs = ["+test=counters +seed=1", "+test=registers +seed=2"]

# ---------------------------------------------------------------------------
# Partition, hardened once and placed eight times
# ---------------------------------------------------------------------------

# the views with scan_en's arcs; the layout is built on those that hold it at 0
[[macro]]
name = "ilb_port_group"
lef  = "$build/partition/ilb_port_group.lef"
gds  = "$partition/8_final.gds"
lib  = { slow = "$build/partition_full/ilb_port_group_slow.lib", typical = "$build/partition_full/ilb_port_group_typical.lib", fast = "$build/partition_full/ilb_port_group_fast.lib" }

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
reason = "scan enable, held low in the functional mode; in shift it is timed against clk_core, and its paths into the clk_cfg flip-flops are bounded by one shift period"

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
    ["M9", 15.296, 21.390],
    ["M9", 15.296, 25.390],
    ["M9", 15.296, 29.390],
    ["M9", 15.296, 33.390],
    ["M9", 10.096, 21.390],
    ["M9", 10.096, 25.390],
    ["M9", 10.096, 29.390],
    ["M9", 10.096, 33.390],
    ["M9", 4.896, 21.390],
    ["M9", 4.896, 25.390],
    ["M9", 4.896, 29.390],
    ["M9", 4.896, 33.390],
    ["M9", 114.096, 21.390],
    ["M9", 114.096, 25.390],
    ["M9", 114.096, 29.390],
    ["M9", 114.096, 33.390],
    ["M9", 108.896, 21.390],
    ["M9", 108.896, 25.390],
    ["M9", 108.896, 29.390],
    ["M9", 108.896, 33.390],
    ["M9", 103.696, 21.390],
    ["M9", 103.696, 25.390],
    ["M9", 103.696, 29.390],
    ["M9", 103.696, 33.390],
    ["M9", 212.896, 21.390],
    ["M9", 212.896, 25.390],
    ["M9", 212.896, 29.390],
    ["M9", 212.896, 33.390],
    ["M9", 207.696, 21.390],
    ["M9", 207.696, 25.390],
    ["M9", 207.696, 29.390],
    ["M9", 207.696, 33.390],
    ["M9", 202.496, 21.390],
    ["M9", 202.496, 25.390],
    ["M9", 202.496, 29.390],
    ["M9", 202.496, 33.390],
    ["M9", 316.896, 21.390],
    ["M9", 316.896, 25.390],
    ["M9", 316.896, 29.390],
    ["M9", 316.896, 33.390],
    ["M9", 311.696, 21.390],
    ["M9", 311.696, 25.390],
    ["M9", 311.696, 29.390],
    ["M9", 311.696, 33.390],
    ["M9", 306.496, 21.390],
    ["M9", 306.496, 25.390],
    ["M9", 306.496, 29.390],
    ["M9", 306.496, 33.390],
    ["M9", 415.696, 21.390],
    ["M9", 415.696, 25.390],
    ["M9", 415.696, 29.390],
    ["M9", 415.696, 33.390],
    ["M9", 410.496, 21.390],
    ["M9", 410.496, 25.390],
    ["M9", 410.496, 29.390],
    ["M9", 410.496, 33.390],
    ["M9", 405.296, 21.390],
    ["M9", 405.296, 25.390],
    ["M9", 405.296, 29.390],
    ["M9", 405.296, 33.390],
    ["M9", 67.296, 71.390],
    ["M9", 67.296, 75.390],
    ["M9", 67.296, 79.390],
    ["M9", 67.296, 83.390],
    ["M9", 62.096, 71.390],
    ["M9", 62.096, 75.390],
    ["M9", 62.096, 79.390],
    ["M9", 62.096, 83.390],
    ["M9", 56.896, 71.390],
    ["M9", 56.896, 75.390],
    ["M9", 56.896, 79.390],
    ["M9", 56.896, 83.390],
    ["M9", 51.696, 71.390],
    ["M9", 51.696, 75.390],
    ["M9", 51.696, 79.390],
    ["M9", 51.696, 83.390],
    ["M9", 166.096, 71.390],
    ["M9", 166.096, 75.390],
    ["M9", 166.096, 79.390],
    ["M9", 166.096, 83.390],
    ["M9", 160.896, 71.390],
    ["M9", 160.896, 75.390],
    ["M9", 160.896, 79.390],
    ["M9", 160.896, 83.390],
    ["M9", 155.696, 71.390],
    ["M9", 155.696, 75.390],
    ["M9", 155.696, 79.390],
    ["M9", 155.696, 83.390],
    ["M9", 264.896, 71.390],
    ["M9", 264.896, 75.390],
    ["M9", 264.896, 79.390],
    ["M9", 264.896, 83.390],
    ["M9", 259.696, 71.390],
    ["M9", 259.696, 75.390],
    ["M9", 259.696, 79.390],
    ["M9", 259.696, 83.390],
    ["M9", 254.496, 71.390],
    ["M9", 254.496, 75.390],
    ["M9", 254.496, 79.390],
    ["M9", 254.496, 83.390],
    ["M9", 363.696, 71.390],
    ["M9", 363.696, 75.390],
    ["M9", 363.696, 79.390],
    ["M9", 363.696, 83.390],
    ["M9", 358.496, 71.390],
    ["M9", 358.496, 75.390],
    ["M9", 358.496, 79.390],
    ["M9", 358.496, 83.390],
    ["M9", 353.296, 71.390],
    ["M9", 353.296, 75.390],
    ["M9", 353.296, 79.390],
    ["M9", 353.296, 83.390],
    ["M9", 15.296, 121.390],
    ["M9", 15.296, 125.390],
    ["M9", 15.296, 129.390],
    ["M9", 15.296, 133.390],
    ["M9", 10.096, 121.390],
    ["M9", 10.096, 125.390],
    ["M9", 10.096, 129.390],
    ["M9", 10.096, 133.390],
    ["M9", 4.896, 121.390],
    ["M9", 4.896, 125.390],
    ["M9", 4.896, 129.390],
    ["M9", 4.896, 133.390],
    ["M9", 114.096, 121.390],
    ["M9", 114.096, 125.390],
    ["M9", 114.096, 129.390],
    ["M9", 114.096, 133.390],
    ["M9", 108.896, 121.390],
    ["M9", 108.896, 125.390],
    ["M9", 108.896, 129.390],
    ["M9", 108.896, 133.390],
    ["M9", 103.696, 121.390],
    ["M9", 103.696, 125.390],
    ["M9", 103.696, 129.390],
    ["M9", 103.696, 133.390],
    ["M9", 212.896, 121.390],
    ["M9", 212.896, 125.390],
    ["M9", 212.896, 129.390],
    ["M9", 212.896, 133.390],
    ["M9", 207.696, 121.390],
    ["M9", 207.696, 125.390],
    ["M9", 207.696, 129.390],
    ["M9", 207.696, 133.390],
    ["M9", 202.496, 121.390],
    ["M9", 202.496, 125.390],
    ["M9", 202.496, 129.390],
    ["M9", 202.496, 133.390],
    ["M9", 316.896, 121.390],
    ["M9", 316.896, 125.390],
    ["M9", 316.896, 129.390],
    ["M9", 316.896, 133.390],
    ["M9", 311.696, 121.390],
    ["M9", 311.696, 125.390],
    ["M9", 311.696, 129.390],
    ["M9", 311.696, 133.390],
    ["M9", 306.496, 121.390],
    ["M9", 306.496, 125.390],
    ["M9", 306.496, 129.390],
    ["M9", 306.496, 133.390],
    ["M9", 415.696, 121.390],
    ["M9", 415.696, 125.390],
    ["M9", 415.696, 129.390],
    ["M9", 415.696, 133.390],
    ["M9", 410.496, 121.390],
    ["M9", 410.496, 125.390],
    ["M9", 410.496, 129.390],
    ["M9", 410.496, 133.390],
    ["M9", 405.296, 121.390],
    ["M9", 405.296, 125.390],
    ["M9", 405.296, 129.390],
    ["M9", 405.296, 133.390],
    ["M9", 67.296, 171.390],
    ["M9", 67.296, 175.390],
    ["M9", 67.296, 179.390],
    ["M9", 67.296, 183.390],
    ["M9", 62.096, 171.390],
    ["M9", 62.096, 175.390],
    ["M9", 62.096, 179.390],
    ["M9", 62.096, 183.390],
    ["M9", 56.896, 171.390],
    ["M9", 56.896, 175.390],
    ["M9", 56.896, 179.390],
    ["M9", 56.896, 183.390],
    ["M9", 51.696, 171.390],
    ["M9", 51.696, 175.390],
    ["M9", 51.696, 179.390],
    ["M9", 51.696, 183.390],
    ["M9", 166.096, 171.390],
    ["M9", 166.096, 175.390],
    ["M9", 166.096, 179.390],
    ["M9", 166.096, 183.390],
    ["M9", 160.896, 171.390],
    ["M9", 160.896, 175.390],
    ["M9", 160.896, 179.390],
    ["M9", 160.896, 183.390],
    ["M9", 155.696, 171.390],
    ["M9", 155.696, 175.390],
    ["M9", 155.696, 179.390],
    ["M9", 155.696, 183.390],
    ["M9", 264.896, 171.390],
    ["M9", 264.896, 175.390],
    ["M9", 264.896, 179.390],
    ["M9", 264.896, 183.390],
    ["M9", 259.696, 171.390],
    ["M9", 259.696, 175.390],
    ["M9", 259.696, 179.390],
    ["M9", 259.696, 183.390],
    ["M9", 254.496, 171.390],
    ["M9", 254.496, 175.390],
    ["M9", 254.496, 179.390],
    ["M9", 254.496, 183.390],
    ["M9", 363.696, 171.390],
    ["M9", 363.696, 175.390],
    ["M9", 363.696, 179.390],
    ["M9", 363.696, 183.390],
    ["M9", 358.496, 171.390],
    ["M9", 358.496, 175.390],
    ["M9", 358.496, 179.390],
    ["M9", 358.496, 183.390],
    ["M9", 353.296, 171.390],
    ["M9", 353.296, 175.390],
    ["M9", 353.296, 179.390],
    ["M9", 353.296, 183.390],
    ["M9", 15.296, 221.390],
    ["M9", 15.296, 225.390],
    ["M9", 15.296, 229.390],
    ["M9", 15.296, 233.390],
    ["M9", 10.096, 221.390],
    ["M9", 10.096, 225.390],
    ["M9", 10.096, 229.390],
    ["M9", 10.096, 233.390],
    ["M9", 4.896, 221.390],
    ["M9", 4.896, 225.390],
    ["M9", 4.896, 229.390],
    ["M9", 4.896, 233.390],
    ["M9", 114.096, 221.390],
    ["M9", 114.096, 225.390],
    ["M9", 114.096, 229.390],
    ["M9", 114.096, 233.390],
    ["M9", 108.896, 221.390],
    ["M9", 108.896, 225.390],
    ["M9", 108.896, 229.390],
    ["M9", 108.896, 233.390],
    ["M9", 103.696, 221.390],
    ["M9", 103.696, 225.390],
    ["M9", 103.696, 229.390],
    ["M9", 103.696, 233.390],
    ["M9", 212.896, 221.390],
    ["M9", 212.896, 225.390],
    ["M9", 212.896, 229.390],
    ["M9", 212.896, 233.390],
    ["M9", 207.696, 221.390],
    ["M9", 207.696, 225.390],
    ["M9", 207.696, 229.390],
    ["M9", 207.696, 233.390],
    ["M9", 202.496, 221.390],
    ["M9", 202.496, 225.390],
    ["M9", 202.496, 229.390],
    ["M9", 202.496, 233.390],
    ["M9", 316.896, 221.390],
    ["M9", 316.896, 225.390],
    ["M9", 316.896, 229.390],
    ["M9", 316.896, 233.390],
    ["M9", 311.696, 221.390],
    ["M9", 311.696, 225.390],
    ["M9", 311.696, 229.390],
    ["M9", 311.696, 233.390],
    ["M9", 306.496, 221.390],
    ["M9", 306.496, 225.390],
    ["M9", 306.496, 229.390],
    ["M9", 306.496, 233.390],
    ["M9", 415.696, 221.390],
    ["M9", 415.696, 225.390],
    ["M9", 415.696, 229.390],
    ["M9", 415.696, 233.390],
    ["M9", 410.496, 221.390],
    ["M9", 410.496, 225.390],
    ["M9", 410.496, 229.390],
    ["M9", 410.496, 233.390],
    ["M9", 405.296, 221.390],
    ["M9", 405.296, 225.390],
    ["M9", 405.296, 229.390],
    ["M9", 405.296, 233.390],
    ["M9", 67.296, 271.390],
    ["M9", 67.296, 275.390],
    ["M9", 67.296, 279.390],
    ["M9", 67.296, 283.390],
    ["M9", 62.096, 271.390],
    ["M9", 62.096, 275.390],
    ["M9", 62.096, 279.390],
    ["M9", 62.096, 283.390],
    ["M9", 56.896, 271.390],
    ["M9", 56.896, 275.390],
    ["M9", 56.896, 279.390],
    ["M9", 56.896, 283.390],
    ["M9", 51.696, 271.390],
    ["M9", 51.696, 275.390],
    ["M9", 51.696, 279.390],
    ["M9", 51.696, 283.390],
    ["M9", 166.096, 271.390],
    ["M9", 166.096, 275.390],
    ["M9", 166.096, 279.390],
    ["M9", 166.096, 283.390],
    ["M9", 160.896, 271.390],
    ["M9", 160.896, 275.390],
    ["M9", 160.896, 279.390],
    ["M9", 160.896, 283.390],
    ["M9", 155.696, 271.390],
    ["M9", 155.696, 275.390],
    ["M9", 155.696, 279.390],
    ["M9", 155.696, 283.390],
    ["M9", 264.896, 271.390],
    ["M9", 264.896, 275.390],
    ["M9", 264.896, 279.390],
    ["M9", 264.896, 283.390],
    ["M9", 259.696, 271.390],
    ["M9", 259.696, 275.390],
    ["M9", 259.696, 279.390],
    ["M9", 259.696, 283.390],
    ["M9", 254.496, 271.390],
    ["M9", 254.496, 275.390],
    ["M9", 254.496, 279.390],
    ["M9", 254.496, 283.390],
    ["M9", 363.696, 271.390],
    ["M9", 363.696, 275.390],
    ["M9", 363.696, 279.390],
    ["M9", 363.696, 283.390],
    ["M9", 358.496, 271.390],
    ["M9", 358.496, 275.390],
    ["M9", 358.496, 279.390],
    ["M9", 358.496, 283.390],
    ["M9", 353.296, 271.390],
    ["M9", 353.296, 275.390],
    ["M9", 353.296, 279.390],
    ["M9", 353.296, 283.390],
    ["M9", 15.296, 321.390],
    ["M9", 15.296, 325.390],
    ["M9", 15.296, 329.390],
    ["M9", 15.296, 333.390],
    ["M9", 10.096, 321.390],
    ["M9", 10.096, 325.390],
    ["M9", 10.096, 329.390],
    ["M9", 10.096, 333.390],
    ["M9", 4.896, 321.390],
    ["M9", 4.896, 325.390],
    ["M9", 4.896, 329.390],
    ["M9", 4.896, 333.390],
    ["M9", 114.096, 321.390],
    ["M9", 114.096, 325.390],
    ["M9", 114.096, 329.390],
    ["M9", 114.096, 333.390],
    ["M9", 108.896, 321.390],
    ["M9", 108.896, 325.390],
    ["M9", 108.896, 329.390],
    ["M9", 108.896, 333.390],
    ["M9", 103.696, 321.390],
    ["M9", 103.696, 325.390],
    ["M9", 103.696, 329.390],
    ["M9", 103.696, 333.390],
    ["M9", 212.896, 321.390],
    ["M9", 212.896, 325.390],
    ["M9", 212.896, 329.390],
    ["M9", 212.896, 333.390],
    ["M9", 207.696, 321.390],
    ["M9", 207.696, 325.390],
    ["M9", 207.696, 329.390],
    ["M9", 207.696, 333.390],
    ["M9", 202.496, 321.390],
    ["M9", 202.496, 325.390],
    ["M9", 202.496, 329.390],
    ["M9", 202.496, 333.390],
    ["M9", 316.896, 321.390],
    ["M9", 316.896, 325.390],
    ["M9", 316.896, 329.390],
    ["M9", 316.896, 333.390],
    ["M9", 311.696, 321.390],
    ["M9", 311.696, 325.390],
    ["M9", 311.696, 329.390],
    ["M9", 311.696, 333.390],
    ["M9", 306.496, 321.390],
    ["M9", 306.496, 325.390],
    ["M9", 306.496, 329.390],
    ["M9", 306.496, 333.390],
    ["M9", 415.696, 321.390],
    ["M9", 415.696, 325.390],
    ["M9", 415.696, 329.390],
    ["M9", 415.696, 333.390],
    ["M9", 410.496, 321.390],
    ["M9", 410.496, 325.390],
    ["M9", 410.496, 329.390],
    ["M9", 410.496, 333.390],
    ["M9", 405.296, 321.390],
    ["M9", 405.296, 325.390],
    ["M9", 405.296, 329.390],
    ["M9", 405.296, 333.390],
]
sources.VSS = [
    ["M9", 64.696, 21.390],
    ["M9", 64.696, 25.390],
    ["M9", 64.696, 29.390],
    ["M9", 64.696, 33.390],
    ["M9", 59.496, 21.390],
    ["M9", 59.496, 25.390],
    ["M9", 59.496, 29.390],
    ["M9", 59.496, 33.390],
    ["M9", 54.296, 21.390],
    ["M9", 54.296, 25.390],
    ["M9", 54.296, 29.390],
    ["M9", 54.296, 33.390],
    ["M9", 163.496, 21.390],
    ["M9", 163.496, 25.390],
    ["M9", 163.496, 29.390],
    ["M9", 163.496, 33.390],
    ["M9", 158.296, 21.390],
    ["M9", 158.296, 25.390],
    ["M9", 158.296, 29.390],
    ["M9", 158.296, 33.390],
    ["M9", 153.096, 21.390],
    ["M9", 153.096, 25.390],
    ["M9", 153.096, 29.390],
    ["M9", 153.096, 33.390],
    ["M9", 262.296, 21.390],
    ["M9", 262.296, 25.390],
    ["M9", 262.296, 29.390],
    ["M9", 262.296, 33.390],
    ["M9", 257.096, 21.390],
    ["M9", 257.096, 25.390],
    ["M9", 257.096, 29.390],
    ["M9", 257.096, 33.390],
    ["M9", 251.896, 21.390],
    ["M9", 251.896, 25.390],
    ["M9", 251.896, 29.390],
    ["M9", 251.896, 33.390],
    ["M9", 366.296, 21.390],
    ["M9", 366.296, 25.390],
    ["M9", 366.296, 29.390],
    ["M9", 366.296, 33.390],
    ["M9", 361.096, 21.390],
    ["M9", 361.096, 25.390],
    ["M9", 361.096, 29.390],
    ["M9", 361.096, 33.390],
    ["M9", 355.896, 21.390],
    ["M9", 355.896, 25.390],
    ["M9", 355.896, 29.390],
    ["M9", 355.896, 33.390],
    ["M9", 12.696, 71.390],
    ["M9", 12.696, 75.390],
    ["M9", 12.696, 79.390],
    ["M9", 12.696, 83.390],
    ["M9", 7.496, 71.390],
    ["M9", 7.496, 75.390],
    ["M9", 7.496, 79.390],
    ["M9", 7.496, 83.390],
    ["M9", 2.296, 71.390],
    ["M9", 2.296, 75.390],
    ["M9", 2.296, 79.390],
    ["M9", 2.296, 83.390],
    ["M9", 116.696, 71.390],
    ["M9", 116.696, 75.390],
    ["M9", 116.696, 79.390],
    ["M9", 116.696, 83.390],
    ["M9", 111.496, 71.390],
    ["M9", 111.496, 75.390],
    ["M9", 111.496, 79.390],
    ["M9", 111.496, 83.390],
    ["M9", 106.296, 71.390],
    ["M9", 106.296, 75.390],
    ["M9", 106.296, 79.390],
    ["M9", 106.296, 83.390],
    ["M9", 215.496, 71.390],
    ["M9", 215.496, 75.390],
    ["M9", 215.496, 79.390],
    ["M9", 215.496, 83.390],
    ["M9", 210.296, 71.390],
    ["M9", 210.296, 75.390],
    ["M9", 210.296, 79.390],
    ["M9", 210.296, 83.390],
    ["M9", 205.096, 71.390],
    ["M9", 205.096, 75.390],
    ["M9", 205.096, 79.390],
    ["M9", 205.096, 83.390],
    ["M9", 314.296, 71.390],
    ["M9", 314.296, 75.390],
    ["M9", 314.296, 79.390],
    ["M9", 314.296, 83.390],
    ["M9", 309.096, 71.390],
    ["M9", 309.096, 75.390],
    ["M9", 309.096, 79.390],
    ["M9", 309.096, 83.390],
    ["M9", 303.896, 71.390],
    ["M9", 303.896, 75.390],
    ["M9", 303.896, 79.390],
    ["M9", 303.896, 83.390],
    ["M9", 413.096, 71.390],
    ["M9", 413.096, 75.390],
    ["M9", 413.096, 79.390],
    ["M9", 413.096, 83.390],
    ["M9", 407.896, 71.390],
    ["M9", 407.896, 75.390],
    ["M9", 407.896, 79.390],
    ["M9", 407.896, 83.390],
    ["M9", 402.696, 71.390],
    ["M9", 402.696, 75.390],
    ["M9", 402.696, 79.390],
    ["M9", 402.696, 83.390],
    ["M9", 64.696, 121.390],
    ["M9", 64.696, 125.390],
    ["M9", 64.696, 129.390],
    ["M9", 64.696, 133.390],
    ["M9", 59.496, 121.390],
    ["M9", 59.496, 125.390],
    ["M9", 59.496, 129.390],
    ["M9", 59.496, 133.390],
    ["M9", 54.296, 121.390],
    ["M9", 54.296, 125.390],
    ["M9", 54.296, 129.390],
    ["M9", 54.296, 133.390],
    ["M9", 163.496, 121.390],
    ["M9", 163.496, 125.390],
    ["M9", 163.496, 129.390],
    ["M9", 163.496, 133.390],
    ["M9", 158.296, 121.390],
    ["M9", 158.296, 125.390],
    ["M9", 158.296, 129.390],
    ["M9", 158.296, 133.390],
    ["M9", 153.096, 121.390],
    ["M9", 153.096, 125.390],
    ["M9", 153.096, 129.390],
    ["M9", 153.096, 133.390],
    ["M9", 262.296, 121.390],
    ["M9", 262.296, 125.390],
    ["M9", 262.296, 129.390],
    ["M9", 262.296, 133.390],
    ["M9", 257.096, 121.390],
    ["M9", 257.096, 125.390],
    ["M9", 257.096, 129.390],
    ["M9", 257.096, 133.390],
    ["M9", 251.896, 121.390],
    ["M9", 251.896, 125.390],
    ["M9", 251.896, 129.390],
    ["M9", 251.896, 133.390],
    ["M9", 366.296, 121.390],
    ["M9", 366.296, 125.390],
    ["M9", 366.296, 129.390],
    ["M9", 366.296, 133.390],
    ["M9", 361.096, 121.390],
    ["M9", 361.096, 125.390],
    ["M9", 361.096, 129.390],
    ["M9", 361.096, 133.390],
    ["M9", 355.896, 121.390],
    ["M9", 355.896, 125.390],
    ["M9", 355.896, 129.390],
    ["M9", 355.896, 133.390],
    ["M9", 12.696, 171.390],
    ["M9", 12.696, 175.390],
    ["M9", 12.696, 179.390],
    ["M9", 12.696, 183.390],
    ["M9", 7.496, 171.390],
    ["M9", 7.496, 175.390],
    ["M9", 7.496, 179.390],
    ["M9", 7.496, 183.390],
    ["M9", 2.296, 171.390],
    ["M9", 2.296, 175.390],
    ["M9", 2.296, 179.390],
    ["M9", 2.296, 183.390],
    ["M9", 116.696, 171.390],
    ["M9", 116.696, 175.390],
    ["M9", 116.696, 179.390],
    ["M9", 116.696, 183.390],
    ["M9", 111.496, 171.390],
    ["M9", 111.496, 175.390],
    ["M9", 111.496, 179.390],
    ["M9", 111.496, 183.390],
    ["M9", 106.296, 171.390],
    ["M9", 106.296, 175.390],
    ["M9", 106.296, 179.390],
    ["M9", 106.296, 183.390],
    ["M9", 215.496, 171.390],
    ["M9", 215.496, 175.390],
    ["M9", 215.496, 179.390],
    ["M9", 215.496, 183.390],
    ["M9", 210.296, 171.390],
    ["M9", 210.296, 175.390],
    ["M9", 210.296, 179.390],
    ["M9", 210.296, 183.390],
    ["M9", 205.096, 171.390],
    ["M9", 205.096, 175.390],
    ["M9", 205.096, 179.390],
    ["M9", 205.096, 183.390],
    ["M9", 314.296, 171.390],
    ["M9", 314.296, 175.390],
    ["M9", 314.296, 179.390],
    ["M9", 314.296, 183.390],
    ["M9", 309.096, 171.390],
    ["M9", 309.096, 175.390],
    ["M9", 309.096, 179.390],
    ["M9", 309.096, 183.390],
    ["M9", 303.896, 171.390],
    ["M9", 303.896, 175.390],
    ["M9", 303.896, 179.390],
    ["M9", 303.896, 183.390],
    ["M9", 413.096, 171.390],
    ["M9", 413.096, 175.390],
    ["M9", 413.096, 179.390],
    ["M9", 413.096, 183.390],
    ["M9", 407.896, 171.390],
    ["M9", 407.896, 175.390],
    ["M9", 407.896, 179.390],
    ["M9", 407.896, 183.390],
    ["M9", 402.696, 171.390],
    ["M9", 402.696, 175.390],
    ["M9", 402.696, 179.390],
    ["M9", 402.696, 183.390],
    ["M9", 64.696, 221.390],
    ["M9", 64.696, 225.390],
    ["M9", 64.696, 229.390],
    ["M9", 64.696, 233.390],
    ["M9", 59.496, 221.390],
    ["M9", 59.496, 225.390],
    ["M9", 59.496, 229.390],
    ["M9", 59.496, 233.390],
    ["M9", 54.296, 221.390],
    ["M9", 54.296, 225.390],
    ["M9", 54.296, 229.390],
    ["M9", 54.296, 233.390],
    ["M9", 163.496, 221.390],
    ["M9", 163.496, 225.390],
    ["M9", 163.496, 229.390],
    ["M9", 163.496, 233.390],
    ["M9", 158.296, 221.390],
    ["M9", 158.296, 225.390],
    ["M9", 158.296, 229.390],
    ["M9", 158.296, 233.390],
    ["M9", 153.096, 221.390],
    ["M9", 153.096, 225.390],
    ["M9", 153.096, 229.390],
    ["M9", 153.096, 233.390],
    ["M9", 262.296, 221.390],
    ["M9", 262.296, 225.390],
    ["M9", 262.296, 229.390],
    ["M9", 262.296, 233.390],
    ["M9", 257.096, 221.390],
    ["M9", 257.096, 225.390],
    ["M9", 257.096, 229.390],
    ["M9", 257.096, 233.390],
    ["M9", 251.896, 221.390],
    ["M9", 251.896, 225.390],
    ["M9", 251.896, 229.390],
    ["M9", 251.896, 233.390],
    ["M9", 366.296, 221.390],
    ["M9", 366.296, 225.390],
    ["M9", 366.296, 229.390],
    ["M9", 366.296, 233.390],
    ["M9", 361.096, 221.390],
    ["M9", 361.096, 225.390],
    ["M9", 361.096, 229.390],
    ["M9", 361.096, 233.390],
    ["M9", 355.896, 221.390],
    ["M9", 355.896, 225.390],
    ["M9", 355.896, 229.390],
    ["M9", 355.896, 233.390],
    ["M9", 12.696, 271.390],
    ["M9", 12.696, 275.390],
    ["M9", 12.696, 279.390],
    ["M9", 12.696, 283.390],
    ["M9", 7.496, 271.390],
    ["M9", 7.496, 275.390],
    ["M9", 7.496, 279.390],
    ["M9", 7.496, 283.390],
    ["M9", 2.296, 271.390],
    ["M9", 2.296, 275.390],
    ["M9", 2.296, 279.390],
    ["M9", 2.296, 283.390],
    ["M9", 116.696, 271.390],
    ["M9", 116.696, 275.390],
    ["M9", 116.696, 279.390],
    ["M9", 116.696, 283.390],
    ["M9", 111.496, 271.390],
    ["M9", 111.496, 275.390],
    ["M9", 111.496, 279.390],
    ["M9", 111.496, 283.390],
    ["M9", 106.296, 271.390],
    ["M9", 106.296, 275.390],
    ["M9", 106.296, 279.390],
    ["M9", 106.296, 283.390],
    ["M9", 215.496, 271.390],
    ["M9", 215.496, 275.390],
    ["M9", 215.496, 279.390],
    ["M9", 215.496, 283.390],
    ["M9", 210.296, 271.390],
    ["M9", 210.296, 275.390],
    ["M9", 210.296, 279.390],
    ["M9", 210.296, 283.390],
    ["M9", 205.096, 271.390],
    ["M9", 205.096, 275.390],
    ["M9", 205.096, 279.390],
    ["M9", 205.096, 283.390],
    ["M9", 314.296, 271.390],
    ["M9", 314.296, 275.390],
    ["M9", 314.296, 279.390],
    ["M9", 314.296, 283.390],
    ["M9", 309.096, 271.390],
    ["M9", 309.096, 275.390],
    ["M9", 309.096, 279.390],
    ["M9", 309.096, 283.390],
    ["M9", 303.896, 271.390],
    ["M9", 303.896, 275.390],
    ["M9", 303.896, 279.390],
    ["M9", 303.896, 283.390],
    ["M9", 413.096, 271.390],
    ["M9", 413.096, 275.390],
    ["M9", 413.096, 279.390],
    ["M9", 413.096, 283.390],
    ["M9", 407.896, 271.390],
    ["M9", 407.896, 275.390],
    ["M9", 407.896, 279.390],
    ["M9", 407.896, 283.390],
    ["M9", 402.696, 271.390],
    ["M9", 402.696, 275.390],
    ["M9", 402.696, 279.390],
    ["M9", 402.696, 283.390],
    ["M9", 64.696, 321.390],
    ["M9", 64.696, 325.390],
    ["M9", 64.696, 329.390],
    ["M9", 64.696, 333.390],
    ["M9", 59.496, 321.390],
    ["M9", 59.496, 325.390],
    ["M9", 59.496, 329.390],
    ["M9", 59.496, 333.390],
    ["M9", 54.296, 321.390],
    ["M9", 54.296, 325.390],
    ["M9", 54.296, 329.390],
    ["M9", 54.296, 333.390],
    ["M9", 163.496, 321.390],
    ["M9", 163.496, 325.390],
    ["M9", 163.496, 329.390],
    ["M9", 163.496, 333.390],
    ["M9", 158.296, 321.390],
    ["M9", 158.296, 325.390],
    ["M9", 158.296, 329.390],
    ["M9", 158.296, 333.390],
    ["M9", 153.096, 321.390],
    ["M9", 153.096, 325.390],
    ["M9", 153.096, 329.390],
    ["M9", 153.096, 333.390],
    ["M9", 262.296, 321.390],
    ["M9", 262.296, 325.390],
    ["M9", 262.296, 329.390],
    ["M9", 262.296, 333.390],
    ["M9", 257.096, 321.390],
    ["M9", 257.096, 325.390],
    ["M9", 257.096, 329.390],
    ["M9", 257.096, 333.390],
    ["M9", 251.896, 321.390],
    ["M9", 251.896, 325.390],
    ["M9", 251.896, 329.390],
    ["M9", 251.896, 333.390],
    ["M9", 366.296, 321.390],
    ["M9", 366.296, 325.390],
    ["M9", 366.296, 329.390],
    ["M9", 366.296, 333.390],
    ["M9", 361.096, 321.390],
    ["M9", 361.096, 325.390],
    ["M9", 361.096, 329.390],
    ["M9", 361.096, 333.390],
    ["M9", 355.896, 321.390],
    ["M9", 355.896, 325.390],
    ["M9", 355.896, 329.390],
    ["M9", 355.896, 333.390],
]

