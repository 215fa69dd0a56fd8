include = "signoff/rsq.limits.toml"
design = "design.json"

# ctl_clk is divided outside the block from core_clk's source, and each of
# its rising edges falls on one of core_clk's: paths between them are timed
# as single-cycle paths of core_clk and need no synchronizer
related_clocks = [["core_clk", "ctl_clk"]]

# The timing audit of the routed layout, one thread a mode and corner, had not
# ended after the default 60 minutes in the first whole run (S1); three times
# the time-outs
patience = 3

# The layout folder and the stage whose DEF is judged; a trial in another
# folder, or an earlier stage, is judged with -D layout=FOLDER -D stage=NAME
[vars]
layout = "build/rsq"
stage = "final"

[files]
synth = "$layout/1_synth/rsq_top.v"
def = "$layout/$stage.def"
gds = "$layout/final.gds"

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
names = ["axi_araddr[0]", "axi_araddr[1]", "axi_awaddr[0]", "axi_awaddr[1]",
         "axi_wdata[16]", "axi_wdata[17]", "axi_wdata[18]", "axi_wdata[19]", "axi_wdata[20]", "axi_wdata[21]", "axi_wdata[22]", "axi_wdata[23]", "axi_wdata[24]", "axi_wdata[25]", "axi_wdata[26]", "axi_wdata[27]", "axi_wdata[28]", "axi_wdata[29]", "axi_wdata[30]", "axi_wdata[31]",
         "axi_wstrb[2]", "axi_wstrb[3]"]
reason = "the register map is word-aligned, so address bits 1:0 are not decoded, and no writable field reaches above bit 15, so write data bits 31:16 and the strobes of the upper two bytes are not read (interface contract, Registers)"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "ctl_rst_n"]
modes = ["func", "mbist"]
reason = "asynchronous reset pins, each released through the two-flop rsq_reset_sync of its clock"

[[crossing]]
scheme = "other"
from = ["core_rst_n", "ctl_rst_n"]
modes = ["shift"]
reason = "with scan_mode high the synchronizers pass the pins straight through, and the tester drives them as timed inputs on the scan clocks"

# mbist_mode has no entry: every mode holds it by case analysis, so the check
# finds no crossing from it. Every register that acts on it, and the collars'
# select, take it through the two-flop rsq_sync u_mbist_sync, which the
# forced-split case of make bench-split covers.

[power]
workload = "test=workload"

# The scan pins, once the layout has stitched the chains, at the classifier's
# budget in the at-speed modes.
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

# In scan test the tester drives every pin at 200 MHz. The shift SDC keeps the
# functional budgets, the tightest of which is the classifier's 380 ps, and
# gives the scan and reset pins 2 ns.
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 0.380]
output_ns = [0.0, 0.380]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0
