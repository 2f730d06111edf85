include = "signoff/gcu_slice_compact.limits.toml"
design = "designs/gcu_slice_compact.json"

[files]
synth = "build/compact/gcu_slice/synth.v"
def = "build/compact/gcu_slice/6_final.def"
gds = "build/compact/gcu_slice/6_final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/gcu_slice_compact.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/gcu_slice_compact.shift.sdc"]

# SLICE PINS
# The compact spine is shorter than A0's and its farthest slice pin nearer, so the top keeps A0's
# 450 ps for a crossing and the slice the rest of the period.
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
