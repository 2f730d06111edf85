include = "signoff/gcu_top.limits.toml"
design = "designs/gcu_top.json"

# axi_clk is clk divided by two outside the block, with its rising edges on clk's.
related_clocks = [["core_clk", "axi_clk"]]

[files]
synth = "build/gcu_top/synth.v"
def = "build/gcu_top/6_final.def"
gds = "build/gcu_top/6_final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/gcu_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/gcu_top.shift.sdc"]

# PORT BUDGETS
# The specification's budgets cover the functional ports in functional mode. The scan ports, and
# every port in shift mode, take the figures of the constraints.
[[timing.port]]
name = ["scan_in[16]", "scan_out[16]"]
modes = ["func"]
input_ns = [0.0, 1.000]
output_ns = [0.0, 1.000]

[[timing.port]]
name = ["scan_*"]
modes = ["func"]
input_ns = [0.0, 0.250]
output_ns = [0.0, 0.250]

[[timing.port]]
name = ["vtx_*", "idx_*"]
modes = ["shift"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.470]

[[timing.port]]
name = ["rec_*"]
modes = ["shift"]
input_ns = [0.0, 0.380]
output_ns = [0.0, 0.380]

[[timing.port]]
name = ["axi_*"]
modes = ["shift"]
input_ns = [0.0, 1.000]
output_ns = [0.0, 1.000]

[[timing.port]]
name = ["scan_*"]
modes = ["shift"]
input_ns = [0.0, 3.000]
output_ns = [0.0, 3.000]

# MACROS
[[macro]]
name = "gcu_slice"
lef = "build/gcu_slice/gcu_slice.lef"
gds = "build/gcu_slice/6_final.gds"
lib = { slow = "build/gcu_slice/gcu_slice_slow.lib", typical = "build/gcu_slice/gcu_slice_typical.lib", fast = "build/gcu_slice/gcu_slice_fast.lib" }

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
reason = "flops are swapped for scan flops and the top's sixteen core chains and AXI chain stitched by the layout flow"

# RESETS
[[crossing]]
scheme = "reset"
from = ["rst_n", "axi_rst_n"]
modes = ["func"]
reason = "both resets are asserted asynchronously at the pins and released through two-flop synchronizers"

# The synchronizer flops have an asynchronous clear and no scan twin, so they stay out of the
# chains and the reset reaches only them in shift mode as well.
[[crossing]]
scheme = "reset"
from = ["rst_n", "axi_rst_n"]
modes = ["shift"]
reason = "both resets are asserted asynchronously at the pins and released through two-flop synchronizers"

# POWER
[power]
workload = "test=workload"
