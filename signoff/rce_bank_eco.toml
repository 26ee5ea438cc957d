include = "signoff/rce_bank.limits.toml"
design = "designs/rce_bank_eco.json"

[files]
synth = "build/eco1/synth/synth.v"
def = "build/eco1/rce_bank/final.def"
gds = "build/eco1/rce_bank/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/rce_bank.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rce_bank.shift.sdc"]

[[macro]]
name = "fakeregfile_128x64"
model = ["macros/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["macros/fakeregfile_64x64.sv"]

[[inserted]]
stage = "layout"
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
reason = "scan flops are swapped in and stitched after synthesis, and the RTL ties the scan outputs low"

# port budgets from the single rebudget, first entry binds every port, others tighten it
[[timing.port]]
name = "*"
input_ns = [0.060, 0.230]
output_ns = [0.035, 0.245]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = "core_rst_n"
input_ns = [0.025, 0.230]

[[timing.port]]
name = "ev_valid"
input_ns = [0.030, 0.340]

[[timing.port]]
name = "ev_data*"
input_ns = [0.025, 0.330]

[[timing.port]]
name = "ev_credit"
output_ns = [-0.030, 0.295]

[[timing.port]]
name = "bank_ready"
output_ns = [0.035, 0.455]

[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [-0.010, 0.255]

[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [-0.010, 2.180]

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [-0.005, 0.255]

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_ns = [-0.005, 2.175]

[[timing.port]]
name = "cfg_line_rate*"
input_ns = [0.020, 0.260]

[[timing.port]]
name = "cfg_max_stage*"
input_ns = [0.020, 0.255]

[[timing.port]]
name = "cfg_burst_cap*"
input_ns = [0.015, 0.255]

[[timing.port]]
name = "pq_valid"
input_ns = [0.040, 0.320]

[[timing.port]]
name = "pq_flow*"
input_ns = [0.060, 0.385]

[[timing.port]]
name = "pq_len*"
input_ns = [0.060, 0.375]

[[timing.port]]
name = "pa_valid"
output_ns = [0.005, 0.335]

[[timing.port]]
name = "pa_grant"
output_ns = [-0.005, 0.245]

[[timing.port]]
name = "pa_rate*"
output_ns = [-0.010, 0.265]

[[timing.port]]
name = "scrub_hold"
output_ns = [0.015, 0.490]

[[allow]]
what = "unread_input"
names = ["ev_data[8]"]
reason = "bit 8 of the queue entry's flow index is used only at FLOWS_PER_BANK = 512, and the top drives it low at 256 (Queue entry in the specification)"

# the abstract and timing views that the top reads, committed copies against those of this layout
[[rebuilt]]
committed = "views/rce_bank_eco/rce_bank.lef"
built = "build/eco1/rce_bank/views/rce_bank.lef"

[[rebuilt]]
committed = "views/rce_bank_eco/rce_bank_*.lib"
built = "build/eco1/rce_bank/views/rce_bank_*.lib"

# ECO 1 on the routed bank of release 1.0, rebuilt by make
[frozen]
start = "build/rce_bank/final.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
# the cells that the ECO stage removed, as its eco.removed.txt lists them
except = ["_13885_", "_14071_", "_20861_", "_20865_", "_20869_", "_20873_", "_20877_", "_20881_", "_20884_", "_20886_", "_20887_", "_20888_", "_20889_", "_20890_", "_20891_", "_20892_", "_20856_", "_20860_", "_20864_", "_20868_", "_20872_", "_20876_", "_20880_", "_20883_", "_20885_", "_19678_", "_20859_", "_20863_", "_20867_", "_20871_", "_20875_", "_20879_", "_20882_", "_20874_", "_20878_", "_20870_", "_20866_", "_20862_"]
reason = "the released cones of the scrubber's walk pointers, its P2 valid and the pacing read enables drive nothing once the patch takes their endpoints, and are removed"

[[goal]]
figure = "power_mw"
max = 39.0
