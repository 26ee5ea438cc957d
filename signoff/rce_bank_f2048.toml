include = "signoff/rce_bank_f2048.limits.toml"
design = "designs/rce_bank_f2048.json"

[files]
synth = "build/f2048/rce_bank/synth.v"
def = "build/f2048/rce_bank/final.def"
gds = "build/f2048/rce_bank/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/rce_bank_f2048.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rce_bank_f2048.shift.sdc"]

[[macro]]
name = "fakeregfile_128x64"
model = ["macros/fakeregfile_128x64.sv"]

[[inserted]]
stage = "layout"
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
reason = "scan flops are swapped in and stitched after synthesis, and the RTL ties the scan outputs low"

# port budgets of the derivative's single rebudget, first entry binds every port, others tighten it
[[timing.port]]
name = "*"
input_ns = [0.040, 0.135]
output_ns = [0.060, 0.175]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = "core_rst_n"
input_ns = [0.005, 0.135]

[[timing.port]]
name = "ev_valid"
input_ns = [0.020, 0.225]

[[timing.port]]
name = "ev_data*"
input_ns = [0.010, 0.200]

[[timing.port]]
name = "ev_credit"
output_ns = [-0.020, 0.175]

[[timing.port]]
name = "bank_ready"
output_ns = [0.060, 0.365]

[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [-0.020, 0.245]

[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [-0.020, 2.170]

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [-0.010, 0.235]

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_ns = [-0.010, 2.160]

[[timing.port]]
name = "cfg_line_rate*"
input_ns = [0.040, 0.340]

[[timing.port]]
name = "cfg_max_stage*"
input_ns = [0.035, 0.245]

[[timing.port]]
name = "cfg_burst_cap*"
input_ns = [0.040, 0.285]

[[timing.port]]
name = "pq_valid"
input_ns = [0.025, 0.205]

[[timing.port]]
name = "pq_flow*"
input_ns = [0.035, 0.250]

[[timing.port]]
name = "pq_len*"
input_ns = [0.035, 0.250]

[[timing.port]]
name = "pa_valid"
output_ns = [0.015, 0.225]

[[timing.port]]
name = "pa_grant"
output_ns = [0.015, 0.190]

[[timing.port]]
name = "pa_rate*"
output_ns = [0.005, 0.200]

[[timing.port]]
name = "scrub_hold"
output_ns = [0.020, 0.225]

# the abstract and timing views that the derivative's top reads, committed copies against those of this layout
[[rebuilt]]
committed = "views/rce_bank_f2048/rce_bank.lef"
built = "build/f2048/rce_bank/views/rce_bank.lef"

[[rebuilt]]
committed = "views/rce_bank_f2048/rce_bank_*.lib"
built = "build/f2048/rce_bank/views/rce_bank_*.lib"
