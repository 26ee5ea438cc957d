include = "signoff/rce_top.limits.toml"
design = "designs/rce_top.json"

[files]
synth = "build/rce_top/synth.v"
def = "build/rce_top/place.def"

[[mode]]
name = "func"
sdc = ["constraints/rce_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rce_top.shift.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["macros/fakeram_256x64.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["macros/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["macros/fakeregfile_64x64.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched by the layout flow"

[[macro]]
name = "rce_bank"
lef = "build/rce_bank/views/rce_bank.lef"
lib = { slow = "build/rce_bank/views/rce_bank_ss.lib", typical = "build/rce_bank/views/rce_bank_tt.lib", fast = "build/rce_bank/views/rce_bank_ff.lib" }
