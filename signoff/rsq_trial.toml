include = "signoff/rsq.limits.toml"
design = "tests/metal_eco_trial/design.json"

# The trial metal ECO (make trial) on the final layout of the release: the
# same limits, judged against the trial's RTL and its synthesized netlist.
# The settings below repeat those of signoff/rsq.toml, which an including
# file could not change.

related_clocks = [["core_clk", "ctl_clk"]]
patience = 3

# The release's layout folder and the trial's; -D release=FOLDER or
# -D trial=FOLDER judges a build elsewhere
[vars]
release = "build/rsq"
trial = "build/trial"

[files]
synth = "$trial/1_synth/rsq_top.v"
def = "$trial/final.def"
gds = "$trial/final.gds"

# A metal-only change: every cell of the release stays where it was, fill
# included, the spares too, and only the signal wiring changes. M1 cannot be
# held, because each rerouted net reaches its pins through new V1 vias,
# which count on M1 as well; the supply layers above the signal routing are.
[frozen]
start = "$release/final.def"
keep = ["base_layers", "pins", "outline"]
layers = ["V7", "M8", "V8", "M9"]
reason = "the trial is a metal-only ECO: new logic goes onto the spare cells of the base layers and the metal revision moves between its tie cells, so no cell may be added, moved or resized"

[[mode]]
name = "func"
sdc = ["constraints/rsq_func.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/rsq_mbist.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rsq_shift.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/macros/fakeram_256x64.v"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/macros/fakeram_256x128.v"]

[[macro]]
name = "fakeram7_256x32"
model = ["tb/macros/fakeram7_256x32.v"]

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan chains are swapped in and stitched by the layout flow; the RTL leaves scan_in unread and scan_out low"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches that the layout's scan stitching puts where a chain passes from one clock to the other"

[[allow]]
what = "unread_input"
names = ["axi_araddr[0]", "axi_araddr[1]", "axi_awaddr[0]", "axi_awaddr[1]", "axi_wdata", "axi_wstrb[2]", "axi_wstrb[3]"]
reason = "the register map is word-aligned, so address bits 1:0 are not decoded, and no register uses every bit of the write data, nor the strobes of its upper two bytes (register widths in the interface contract, register map)"

[[timing.port]]
name = "scan_in*"
modes = ["func", "mbist"]
input_ns = [0.0, 0.380]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

[[timing.port]]
name = "scan_out*"
modes = ["func", "mbist"]
output_ns = [0.0, 0.380]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 0.380]
output_ns = [0.0, 0.380]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0
