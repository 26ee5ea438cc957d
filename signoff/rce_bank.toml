include = "signoff/rce_bank.limits.toml"
design = "designs/rce_bank.json"

[files]
synth = "build/rce_bank/synth.v"
def = "build/rce_bank/final.def"
gds = "build/rce_bank/final.gds"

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

# port budgets, first entry binds every port, others tighten it
[[timing.port]]
name = "*"
input_ns = [0.035, 0.180]
output_ns = [-0.020, 0.130]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = "cfg_*"
input_ns = [0.035, 0.505]

[[timing.port]]
name = "pq_*"
input_ns = [-0.030, 0.285]

[[timing.port]]
name = "pa_*"
output_ns = [-0.050, 0.270]

[[timing.port]]
name = "scrub_hold"
output_ns = [-0.050, 0.270]

[[timing.port]]
name = "bank_ready"
output_ns = [-0.020, 0.355]

[[timing.port]]
name = "ev_credit"
output_ns = [-0.060, 0.130]

[[timing.port]]
name = "scan_out*"
output_ns = [-0.060, 0.130]

[[timing.port]]
name = "ev_*"
input_ns = [-0.035, 0.180]

[[timing.port]]
name = "core_rst_n"
input_ns = [-0.035, 0.180]

[[timing.port]]
name = "scan_in*"
input_ns = [-0.035, 0.180]

[[allow]]
what = "unread_input"
names = ["ev_data[8]"]
reason = "bit 8 of the queue entry's flow index is used only at FLOWS_PER_BANK = 512, and the top drives it low at 256 (Queue entry in the specification)"
