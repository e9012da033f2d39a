include = "signoff/dsmc.limits.toml"
design = "trial/design.json"

# clk_cfg is clk_core divided by two in the chip, rising edges aligned
related_clocks = [["clk_core", "clk_cfg"]]

# Folders of the metal-fix trial, of its synthesis and of the released layout it starts from
[vars]
eco = "build/metal_eco"
trial = "build/trial"
start = "build/pnr"

# The trial's function changes, so its own synthesis is the reference of the patched layout.
[files]
synth = "$trial/syn/dsmc_synth.v"
def = "$eco/final.def"
gds = "$eco/final.gds"

# Supply feed at the parent's bumps
# A VDD and a VSS bump stand at each point of a lattice at x = 20, 60 and 100 um and
# y = 22.5, 67.5, 112.5 and 157.5 um, the VDD pad 9 um below the point and the VSS
# pad 9 um above it. Each pad is 16 um square, so it lands on every M9 strap of its
# net whose centre lies within 8 um of the pad's centre in x, and feeds each such
# strap at its own centre and 6 um either side.
[power]
sources.VDD = [
    ["M9", 16.48, 7.5], ["M9", 16.48, 13.5], ["M9", 16.48, 19.5], ["M9", 27.28, 7.5],
    ["M9", 27.28, 13.5], ["M9", 27.28, 19.5], ["M9", 16.48, 52.5], ["M9", 16.48, 58.5],
    ["M9", 16.48, 64.5], ["M9", 27.28, 52.5], ["M9", 27.28, 58.5], ["M9", 27.28, 64.5],
    ["M9", 16.48, 97.5], ["M9", 16.48, 103.5], ["M9", 16.48, 109.5], ["M9", 27.28, 97.5],
    ["M9", 27.28, 103.5], ["M9", 27.28, 109.5], ["M9", 16.48, 142.5], ["M9", 16.48, 148.5],
    ["M9", 16.48, 154.5], ["M9", 27.28, 142.5], ["M9", 27.28, 148.5], ["M9", 27.28, 154.5],
    ["M9", 59.68, 7.5], ["M9", 59.68, 13.5], ["M9", 59.68, 19.5], ["M9", 59.68, 52.5],
    ["M9", 59.68, 58.5], ["M9", 59.68, 64.5], ["M9", 59.68, 97.5], ["M9", 59.68, 103.5],
    ["M9", 59.68, 109.5], ["M9", 59.68, 142.5], ["M9", 59.68, 148.5], ["M9", 59.68, 154.5],
    ["M9", 92.08, 7.5], ["M9", 92.08, 13.5], ["M9", 92.08, 19.5], ["M9", 102.88, 7.5],
    ["M9", 102.88, 13.5], ["M9", 102.88, 19.5], ["M9", 92.08, 52.5], ["M9", 92.08, 58.5],
    ["M9", 92.08, 64.5], ["M9", 102.88, 52.5], ["M9", 102.88, 58.5], ["M9", 102.88, 64.5],
    ["M9", 92.08, 97.5], ["M9", 92.08, 103.5], ["M9", 92.08, 109.5], ["M9", 102.88, 97.5],
    ["M9", 102.88, 103.5], ["M9", 102.88, 109.5], ["M9", 92.08, 142.5], ["M9", 92.08, 148.5],
    ["M9", 92.08, 154.5], ["M9", 102.88, 142.5], ["M9", 102.88, 148.5], ["M9", 102.88, 154.5],
]
sources.VSS = [
    ["M9", 13.88, 25.5], ["M9", 13.88, 31.5], ["M9", 13.88, 37.5], ["M9", 24.68, 25.5],
    ["M9", 24.68, 31.5], ["M9", 24.68, 37.5], ["M9", 13.88, 70.5], ["M9", 13.88, 76.5],
    ["M9", 13.88, 82.5], ["M9", 24.68, 70.5], ["M9", 24.68, 76.5], ["M9", 24.68, 82.5],
    ["M9", 13.88, 115.5], ["M9", 13.88, 121.5], ["M9", 13.88, 127.5], ["M9", 24.68, 115.5],
    ["M9", 24.68, 121.5], ["M9", 24.68, 127.5], ["M9", 13.88, 160.5], ["M9", 13.88, 166.5],
    ["M9", 13.88, 172.5], ["M9", 24.68, 160.5], ["M9", 24.68, 166.5], ["M9", 24.68, 172.5],
    ["M9", 57.08, 25.5], ["M9", 57.08, 31.5], ["M9", 57.08, 37.5], ["M9", 67.88, 25.5],
    ["M9", 67.88, 31.5], ["M9", 67.88, 37.5], ["M9", 57.08, 70.5], ["M9", 57.08, 76.5],
    ["M9", 57.08, 82.5], ["M9", 67.88, 70.5], ["M9", 67.88, 76.5], ["M9", 67.88, 82.5],
    ["M9", 57.08, 115.5], ["M9", 57.08, 121.5], ["M9", 57.08, 127.5], ["M9", 67.88, 115.5],
    ["M9", 67.88, 121.5], ["M9", 67.88, 127.5], ["M9", 57.08, 160.5], ["M9", 57.08, 166.5],
    ["M9", 57.08, 172.5], ["M9", 67.88, 160.5], ["M9", 67.88, 166.5], ["M9", 67.88, 172.5],
    ["M9", 100.28, 25.5], ["M9", 100.28, 31.5], ["M9", 100.28, 37.5], ["M9", 100.28, 70.5],
    ["M9", 100.28, 76.5], ["M9", 100.28, 82.5], ["M9", 100.28, 115.5], ["M9", 100.28, 121.5],
    ["M9", 100.28, 127.5], ["M9", 100.28, 160.5], ["M9", 100.28, 166.5], ["M9", 100.28, 172.5],
]

[[mode]]
name = "func"
sdc = ["constraints/dsmc_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/dsmc_shift.sdc"]

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/models/fakeregfile_128x64.sv"]

# Every register field sits in byte 0 of a word-aligned register, so address
# bits [1:0], write data bits [31:8] and strobes [3:1] are ignored by design.
[[allow]]
what = "unread_input"
names = [
    "cfg_araddr[0]", "cfg_araddr[1]", "cfg_awaddr[0]", "cfg_awaddr[1]", "cfg_wdata[8]", "cfg_wdata[9]",
    "cfg_wdata[10]", "cfg_wdata[11]", "cfg_wdata[12]", "cfg_wdata[13]", "cfg_wdata[14]", "cfg_wdata[15]",
    "cfg_wdata[16]", "cfg_wdata[17]", "cfg_wdata[18]", "cfg_wdata[19]", "cfg_wdata[20]", "cfg_wdata[21]",
    "cfg_wdata[22]", "cfg_wdata[23]", "cfg_wdata[24]", "cfg_wdata[25]", "cfg_wdata[26]", "cfg_wdata[27]",
    "cfg_wdata[28]", "cfg_wdata[29]", "cfg_wdata[30]", "cfg_wdata[31]", "cfg_wstrb[1]", "cfg_wstrb[2]",
    "cfg_wstrb[3]",
]
reason = "the interface ignores address bits [1:0], write data bits [31:8] and strobes [3:1]: every field lies in byte 0"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by location after the first global placement and again along the clock tree"

# Resets come from the chip's reset controller on their own clocks. Half the
# period is outside, and the other half is kept for the fan-out inside.
[[timing.port]]
name = "rst_core_n"
modes = ["func"]
input_ns = [0.0, 0.5]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "rst_cfg_n"
modes = ["func"]
input_ns = [0.0, 1.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

# Scan ports idle in function, timed at half the core period
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

# Clock ports
[[timing.port]]
name = "clk_*"
modes = ["func"]
driver = "BUFx2_ASAP7_75t_R"

# The trial's case: the protocol error flag read at counter index 35
[[extra_bench]]
top = "dsmc_tb_trial"
files = ["tb/dsmc_tb_trial.sv"]
plusargs = ["+test=error_seen"]

# A metal-only change: every start cell, spare cells included, stays where it was with
# its size. The layers listed are held unchanged: the power layers M8 and M9, and the
# vias V7 and V8 that land on them. Signal layers M1 to M7 may change.
[frozen]
start = "$start/final.def"
keep = ["ports", "pins", "pin_order", "outline", "base_layers"]
layers = ["M8", "M9", "V7", "V8"]
reason = "the trial's fix is made in metal on the released layout, with spare cells that the base layers already hold"
