include = ["signoff/fecd.limits.toml", "flow/feed_points.toml"]
design = "design.json"
# The timing audits and the RTL read of this block outlast the default time-outs.
patience = 3

[files]
synth = "build/fecd/synth.v"
def = "build/fecd/final.def"
gds = "build/fecd/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/fecd_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/fecd_shift.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["rtl/models/fakeram_256x128.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/models/fakeregfile_128x64.v"]

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched into 16 chains during layout"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
reason = "core reset pin, two-flop synchronizer in the clk domain"

[[crossing]]
scheme = "reset"
from = ["presetn"]
reason = "APB reset pin, two-flop synchronizer in the pclk domain"

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.record_req", "u_regs.core_running", "u_regs.ctrl_ack"]
reason = "record request toggle, core status and control acknowledge toggle into pclk"

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.record_ack", "u_regs.apb_running", "u_regs.ctrl_req"]
reason = "record acknowledge toggle, APB status and control request toggle into clk"

[[crossing]]
scheme = "qualified"
from = ["u_regs.record_held*", "u_regs.held_last_*"]
reason = "record sums held from the request toggle until the acknowledge returns"

[[crossing]]
scheme = "qualified"
from = ["u_regs.ctrl_held"]
reason = "control word held from the request toggle until the acknowledge returns"

[power]
workload = "test=workload"

[platform]
lef = ["build/platform7/lef/asap7_tech_1x_201209.lef", "build/platform7/lef/asap7sc7p5t_28_L_1x_220121a.lef", "build/platform7/lef/asap7sc7p5t_28_SL_1x_220121a.lef"]
