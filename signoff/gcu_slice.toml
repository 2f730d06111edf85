include = "signoff/gcu_slice.limits.toml"
design = "designs/gcu_slice.json"

[files]
synth = "build/gcu_slice/synth.v"
def = "build/gcu_slice/6_final.def"
gds = "build/gcu_slice/6_final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/gcu_slice.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/gcu_slice.shift.sdc"]

# SLICE PINS
# Each pin of the slice meets a top register across at most 600 um of spine. At the slow corner
# that wire, repeated every 100 um with LVT buffers, takes about 300 ps and the far register's
# clock-to-output 70 ps, so the top keeps 450 ps and the slice the rest of the period.
[[timing.port]]
name = "*"
input_ns = [0.0, 0.450]
output_ns = [0.0, 0.450]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# MACROS
[[macro]]
name = "fakeram7_128x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeram7_128x64.lef"
lib = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram7_128x64.lib" }
model = ["models/fakeram7_128x64.sv"]

[[macro]]
name = "fakeram7_64x256"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeram7_64x256.lef"
lib = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram7_64x256.lib" }
model = ["models/fakeram7_64x256.sv"]

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops are swapped for scan flops and the four chains stitched by the layout flow"

# POWER
[power]
workload = "test=workload"

# CLOCK TREE
# Release 1.1 rebuilt the tree to the insertion delay derived in the plan. These keep the
# slack of release 1.0 and ask for less clock power than its 1.35 mW.
[[goal]]
figure = "setup_slack_ns"
min = 0.0277

[[goal]]
figure = "clock_power_mw"
max = 1.34
