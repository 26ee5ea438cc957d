include = "signoff/rce_bank_1250.limits.toml"
design = "designs/rce_bank_1250.json"

[files]
synth = "build/grade1250/rce_bank/synth.v"
def = "build/grade1250/rce_bank/final.def"
gds = "build/grade1250/rce_bank/final.gds"

# the grade drops into release 1.1's floorplan
[frozen]
start = "build/eco1/rce_bank/final.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "the grade keeps release 1.1's ports, pin places and outline; cells, clock tree and wires are its own"

[[mode]]
name = "func"
sdc = ["constraints/rce_bank_1250.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rce_bank_1250.shift.sdc"]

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

# first port budgets of the grade, first entry binds every port, others tighten it
[[timing.port]]
name = "*"
input_ns = [0.035, 0.180]
output_ns = [-0.015, 0.130]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = "core_rst_n"
input_ns = [-0.030, 0.180]

[[timing.port]]
name = "ev_valid"
input_ns = [-0.030, 0.180]

[[timing.port]]
name = "ev_data*"
input_ns = [-0.030, 0.180]

[[timing.port]]
name = "ev_credit"
output_ns = [-0.060, 0.130]

[[timing.port]]
name = "bank_ready"
output_ns = [-0.015, 0.355]

[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [-0.055, 0.250]

[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [-0.055, 2.180]

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [-0.055, 0.250]

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_ns = [-0.055, 2.175]

[[timing.port]]
name = "cfg_line_rate*"
input_ns = [0.035, 0.505]

[[timing.port]]
name = "cfg_max_stage*"
input_ns = [0.035, 0.505]

[[timing.port]]
name = "cfg_burst_cap*"
input_ns = [0.035, 0.505]

[[timing.port]]
name = "pq_valid"
input_ns = [-0.030, 0.285]

[[timing.port]]
name = "pq_flow*"
input_ns = [-0.030, 0.285]

[[timing.port]]
name = "pq_len*"
input_ns = [-0.030, 0.285]

[[timing.port]]
name = "pa_valid"
output_ns = [-0.045, 0.265]

[[timing.port]]
name = "pa_grant"
output_ns = [-0.045, 0.265]

[[timing.port]]
name = "pa_rate*"
output_ns = [-0.045, 0.265]

[[timing.port]]
name = "scrub_hold"
output_ns = [-0.045, 0.265]

[[allow]]
what = "unread_input"
names = ["ev_data[8]"]
reason = "bit 8 of the queue entry's flow index is used only at FLOWS_PER_BANK = 512, and the top drives it low at 256 (Queue entry in the specification)"

# the abstract and timing views that the grade's top reads, committed copies against those of this layout
[[rebuilt]]
committed = "views/rce_bank_1250/rce_bank.lef"
built = "build/grade1250/rce_bank/views/rce_bank.lef"

[[rebuilt]]
committed = "views/rce_bank_1250/rce_bank_*.lib"
built = "build/grade1250/rce_bank/views/rce_bank_*.lib"
