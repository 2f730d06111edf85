include = "signoff/gcu_top_compact.limits.toml"
design = "designs/gcu_top_compact.json"

# axi_clk is clk divided by two outside the block, with its rising edges on clk's.
related_clocks = [["core_clk", "axi_clk"]]

[files]
synth = "build/compact/gcu_top/synth.v"
def = "build/compact/gcu_top/6_final.def"
gds = "build/compact/gcu_top/6_final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/gcu_top_compact.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/gcu_top_compact.shift.sdc"]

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
lef = "build/compact/gcu_slice/gcu_slice.lef"
gds = "build/compact/gcu_slice/6_final.gds"
lib = { slow = "build/compact/gcu_slice/gcu_slice_slow.lib", typical = "build/compact/gcu_slice/gcu_slice_typical.lib", fast = "build/compact/gcu_slice/gcu_slice_fast.lib" }
report = "build/signoff/gcu_slice_compact/report.json"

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

# PORT BITS THE FORMAT IGNORES
[[allow]]
what = "constant_output"
names = ["axi_bresp", "axi_rresp"]
reason = "every AXI response is OKAY, as the register map specifies"

[[allow]]
what = "unread_input"
names = [
  "axi_araddr[0]", "axi_araddr[1]", "axi_awaddr[0]", "axi_awaddr[1]", "idx_data[24]", "idx_data[25]",
  "idx_data[26]", "idx_data[27]", "idx_data[28]", "idx_data[29]", "idx_data[30]", "idx_data[31]",
  "idx_data[56]", "idx_data[57]", "idx_data[58]", "idx_data[59]", "idx_data[60]", "idx_data[61]",
  "idx_data[62]", "idx_data[63]", "idx_data[88]", "idx_data[89]", "idx_data[90]", "idx_data[91]",
  "idx_data[92]", "idx_data[93]", "idx_data[94]", "idx_data[95]", "idx_data[120]", "idx_data[121]",
  "idx_data[122]", "idx_data[123]", "idx_data[124]", "idx_data[125]", "idx_data[126]", "idx_data[127]",
  "vtx_data[96]", "vtx_data[97]", "vtx_data[98]", "vtx_data[99]", "vtx_data[100]", "vtx_data[101]",
  "vtx_data[102]", "vtx_data[103]", "vtx_data[104]", "vtx_data[105]", "vtx_data[106]", "vtx_data[107]",
  "vtx_data[108]", "vtx_data[109]", "vtx_data[110]", "vtx_data[111]", "vtx_data[112]", "vtx_data[113]",
  "vtx_data[114]", "vtx_data[115]", "vtx_data[116]", "vtx_data[117]", "vtx_data[118]", "vtx_data[119]",
  "vtx_data[120]", "vtx_data[121]", "vtx_data[122]", "vtx_data[123]", "vtx_data[124]", "vtx_data[125]",
  "vtx_data[126]", "vtx_data[127]", "vtx_data[224]", "vtx_data[225]", "vtx_data[226]", "vtx_data[227]",
  "vtx_data[228]", "vtx_data[229]", "vtx_data[230]", "vtx_data[231]", "vtx_data[232]", "vtx_data[233]",
  "vtx_data[234]", "vtx_data[235]", "vtx_data[236]", "vtx_data[237]", "vtx_data[238]", "vtx_data[239]",
  "vtx_data[240]", "vtx_data[241]", "vtx_data[242]", "vtx_data[243]", "vtx_data[244]", "vtx_data[245]",
  "vtx_data[246]", "vtx_data[247]", "vtx_data[248]", "vtx_data[249]", "vtx_data[250]", "vtx_data[251]",
  "vtx_data[252]", "vtx_data[253]", "vtx_data[254]", "vtx_data[255]",
]
reason = "the interface ignores address bits 1:0, byte 3 of each triangle and bits 127:96 and 255:224 of a vertex beat"
