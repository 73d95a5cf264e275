include = "signoff/fetlar_pfu.limits.toml"
design = "design.json"
# Every tool's time-out times four: the timing audit of this flat level (156,000 cells, two modes)
# did not finish within the default 60 minutes in the sign-off run on route6.
patience = 4

# The layout stage that sign-off reads; -D layout=cts judges an earlier stage while routing is open.
[vars]
layout = "final"

[files]
synth = "build/fetlar_pfu/synth/fetlar_pfu.v"
def = "build/fetlar_pfu/$layout/fetlar_pfu.def"
gds = "build/fetlar_pfu/final/fetlar_pfu.gds"

# MODES
# The flow exports SCAN_EN_FREE=1 to repair shift paths, and sign-off must still hold scan_en low in func.
[[mode]]
name = "func"
sdc = ["constraints/fetlar_pfu_func.sdc"]
vars = { SCAN_EN_FREE = "0" }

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
# The locked cell count is a ceiling at twice the planned 80,000; this goal holds synthesis to 1.5 times the plan.
[[goal]]
figure = "logic_cells"
max = 120000

# STRUCTURE
[[allow]]
what = "unread_input"
names = ["leaf_record[72]", "leaf_record[73]", "leaf_record[74]", "leaf_record[75]", "leaf_record[76]",
         "leaf_record[77]", "leaf_record[78]", "leaf_record[79]", "leaf_record[80]", "leaf_record[81]",
         "leaf_record[82]", "leaf_record[83]", "leaf_record[84]", "leaf_record[85]", "leaf_record[86]",
         "leaf_record[87]", "leaf_record[88]", "leaf_record[89]", "leaf_record[90]", "leaf_record[91]",
         "leaf_record[92]", "leaf_record[93]", "leaf_record[94]", "leaf_record[95]", "leaf_record[96]",
         "leaf_record[97]", "leaf_record[98]", "leaf_record[99]", "leaf_record[100]", "leaf_record[101]",
         "leaf_record[102]", "leaf_record[103]", "leaf_record[104]", "leaf_record[105]", "leaf_record[106]",
         "leaf_record[107]", "leaf_record[108]", "leaf_record[109]", "leaf_record[110]", "leaf_record[111]",
         "leaf_record[112]", "leaf_record[113]", "leaf_record[114]", "leaf_record[115]", "leaf_record[116]",
         "leaf_record[117]", "leaf_record[118]", "leaf_record[119]", "leaf_record[120]", "leaf_record[121]",
         "leaf_record[122]", "leaf_record[123]", "leaf_record[124]", "leaf_record[125]", "leaf_record[126]",
         "leaf_record[127]"]
reason = "bits 127 to 72 of the leaf record are the traversal unit's own fields, which this block does not read"

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core_reset_sync.u_first", "u_core_reset_sync.u_second"]
reason = "core reset pin, asserted at once and released through pfu_reset_synchronizer on clk"

[[crossing]]
scheme = "reset"
from = ["presetn"]
to = ["u_apb_reset_sync.u_first", "u_apb_reset_sync.u_second"]
reason = "APB reset pin, asserted at once and released through pfu_reset_synchronizer on pclk"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb_interface.request", "u_config_crossing.acknowledge", "u_core_reset_sync.u_second"]
reason = "four-phase request and acknowledge levels, and the core-in-reset flag that lets the APB side answer with PSLVERR"

[[crossing]]
scheme = "qualified"
from = ["u_apb_interface.request_write", "u_apb_interface.request_error", "u_apb_interface.request_word",
        "u_apb_interface.request_write_data"]
reason = "loaded a pclk cycle before the request rises and held until the acknowledge returns; the core reads them only once the request synchronizer shows the request"

[[crossing]]
scheme = "qualified"
from = ["u_config_crossing.response_read_data", "u_config_crossing.response_error"]
reason = "loaded with the acknowledge and held until the request falls; the APB side reads them only once the acknowledge synchronizer shows the acknowledge"

# MACROS
# Liberty views are the kit's without their power groups (make macro-views), since the limits
# give each macro's power from the requirements.
[[macro]]
name = "fakeram7_64x256"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeram7_64x256.lef"
lib = { typical = "build/views/macros/fakeram7_64x256.lib" }
model = ["models/fakeram7_64x256.sv"]

[[macro]]
name = "fakeregfile_32x46"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_32x46.lef"
lib = { typical = "build/views/macros/fakeregfile_32x46.lib" }
model = ["models/fakeregfile_32x46.sv"]

[[macro]]
name = "fakeregfile_64x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_64x64.lef"
lib = { typical = "build/views/macros/fakeregfile_64x64.lib" }
model = ["models/fakeregfile_64x64.sv"]

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after the first global placement, and the RTL ties scan_out low"

# POWER
# Feed points are the M7 bumps of the current outline and grid, on a 40 um grid with VDD and VSS alternating.
# They move with the outline and the straps, so check-power-sources compares them with the grid stage's list,
# and scripts/flow/update_power_sources.py copies that list here.
[power]
sources.VDD = [
    ["M7", 15.248, 18.840], ["M7", 15.248, 98.840], ["M7", 55.248, 58.840], ["M7", 55.248, 138.840],
    ["M7", 95.248, 18.840], ["M7", 95.248, 98.840], ["M7", 135.248, 58.840], ["M7", 135.248, 138.840],
    ["M7", 175.248, 18.840], ["M7", 175.248, 98.840], ["M7", 215.248, 58.840], ["M7", 215.248, 138.840],
    ["M7", 255.248, 18.840], ["M7", 255.248, 98.840], ["M7", 295.248, 58.840], ["M7", 295.248, 138.840],
]
sources.VSS = [
    ["M7", 15.888, 58.840], ["M7", 15.888, 138.840], ["M7", 55.888, 18.840], ["M7", 55.888, 98.840],
    ["M7", 95.888, 58.840], ["M7", 95.888, 138.840], ["M7", 135.888, 18.840], ["M7", 135.888, 98.840],
    ["M7", 175.888, 58.840], ["M7", 175.888, 138.840], ["M7", 215.888, 18.840], ["M7", 215.888, 98.840],
    ["M7", 255.888, 58.840], ["M7", 255.888, 138.840], ["M7", 295.888, 18.840], ["M7", 295.888, 98.840],
]
