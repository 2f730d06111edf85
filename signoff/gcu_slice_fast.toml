include = "signoff/gcu_slice_fast.limits.toml"
design = "designs/gcu_slice_fast.json"

[files]
synth = "build/fast/gcu_slice/synth.v"
def = "build/fast/gcu_slice/6_final.def"
gds = "build/fast/gcu_slice/6_final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/gcu_slice_fast.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/gcu_slice_fast.shift.sdc"]

# SLICE PINS
# The spine is as long as at 943 ps, so the top keeps the same 450 ps and the slice the rest of
# the shorter period. The split is derived for 833 ps in the plan.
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
