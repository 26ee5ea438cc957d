include = "signoff/rce_bank_spare.limits.toml"
design = "designs/rce_bank_spare.json"

[files]
synth = "build/spare/rce_bank/synth.v"
def = "build/spare/rce_bank/final.def"
gds = "build/spare/rce_bank/final.gds"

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

# the release's port budgets from the single rebudget, first entry binds every port, others tighten it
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

# the abstract and timing views that the spare base's top reads, committed copies against those of this layout
[[rebuilt]]
committed = "views/rce_bank_spare/rce_bank.lef"
built = "build/spare/rce_bank/views/rce_bank.lef"

[[rebuilt]]
committed = "views/rce_bank_spare/rce_bank_*.lib"
built = "build/spare/rce_bank/views/rce_bank_*.lib"

# release 1.1's bank pins, which the floorplan takes from that layout, so that the chip sees release 1.1
[frozen]
start = "build/eco1/rce_bank/final.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "the spare base keeps release 1.1's ports, pin places and outline; cells, clock tree and wires are laid out again"
