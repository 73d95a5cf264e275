include = "signoff/fetlar_pfu.limits.toml"
design = "design.json"

[files]
synth = "build/fetlar_pfu/synth/fetlar_pfu.v"
def = "build/fetlar_pfu/route/fetlar_pfu.def"
gds = "build/fetlar_pfu/final/fetlar_pfu.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/fetlar_pfu_func.sdc"]

[[mode]]
name = "scan_shift"
sdc = ["constraints/fetlar_pfu_scan_shift.sdc"]

# PORTS OUTSIDE THE LOCKED BUDGETS
# Scan ports take the L1 ports' budget in both modes, and clocks, resets and scan enable get the common driver.
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func", "scan_shift"]
input_ns = [0.0, 0.435]
output_ns = [0.0, 0.435]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = ["clk", "pclk", "rst_n", "presetn", "scan_en"]
modes = ["func", "scan_shift"]
driver = "BUFx4_ASAP7_75t_L"

# Shift mode keeps the functional budgets on the data ports.
[[timing.port]]
name = ["leaf_*"]
modes = ["scan_shift"]
input_ns = [0.0, 0.350]
output_ns = [0.0, 0.350]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = ["lookup*"]
modes = ["scan_shift"]
input_ns = [0.0, 0.390]
output_ns = [0.0, 0.390]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = ["l1_*"]
modes = ["scan_shift"]
input_ns = [0.0, 0.435]
output_ns = [0.0, 0.435]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = ["node_return_in*"]
modes = ["scan_shift"]
input_ns = [0.0, 0.475]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = ["node_return_out*"]
modes = ["scan_shift"]
output_ns = [0.0, 0.435]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = ["apb_*"]
modes = ["scan_shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

# SIZE
# The locked cell count is twice the planned 80,000, so this goal holds synthesis to 1.5 times the plan.
[[goal]]
figure = "logic_cells"
max = 120000

# MACROS
[[macro]]
name = "fakeram7_64x256"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeram7_64x256.lef"
lib = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram7_64x256.lib" }
model = ["models/fakeram7_64x256.sv"]

[[macro]]
name = "fakeregfile_32x46"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_32x46.lef"
lib = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_32x46.lib" }
model = ["models/fakeregfile_32x46.sv"]

[[macro]]
name = "fakeregfile_64x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_64x64.lef"
lib = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_64x64.lib" }
model = ["models/fakeregfile_64x64.sv"]

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after the first global placement, and the RTL ties scan_out low"
