include = ["signoff/fecd.limits.toml", "flow/feed_points.toml"]
design = "design.json"
# The timing audits and the RTL read of this block outlast the default time-outs.
# Alone on the machine the RTL read took 17 minutes and 25 GB, and at 3 times the
# time-outs it stopped twice when other checks shared the memory (run 11).
patience = 6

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

[[allow]]
what = "unread_input"
names = ["apb_wdata[1]", "apb_wdata[2]", "apb_wdata[3]", "apb_wdata[4]", "apb_wdata[5]", "apb_wdata[6]", "apb_wdata[7]", "apb_wdata[8]", "apb_wdata[9]", "apb_wdata[10]", "apb_wdata[11]", "apb_wdata[12]", "apb_wdata[13]", "apb_wdata[14]", "apb_wdata[15]", "apb_wdata[16]", "apb_wdata[17]", "apb_wdata[18]", "apb_wdata[19]", "apb_wdata[20]", "apb_wdata[21]", "apb_wdata[22]", "apb_wdata[23]", "apb_wdata[24]", "apb_wdata[25]", "apb_wdata[26]", "apb_wdata[27]", "apb_wdata[28]", "apb_wdata[29]", "apb_wdata[30]", "apb_wdata[31]"]
reason = "CTRL and CMD take write data bit 0 alone, and every other register is read-only, so the other bits of the APB write bus are not read"

[power]
workload = "test=workload"

[platform]
lef = ["build/platform7/lef/asap7_tech_1x_201209.lef", "build/platform7/lef/asap7sc7p5t_28_L_1x_220121a.lef", "build/platform7/lef/asap7sc7p5t_28_SL_1x_220121a.lef"]

# the hand-off views committed under views/, against those just built
[[rebuilt]]
committed = "views/fecd.lef"
built = "build/views/fecd.lef"

[[rebuilt]]
committed = "views/fecd_*.lib"
built = "build/views/fecd_*.lib"
