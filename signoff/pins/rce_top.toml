include = "signoff/rce_top.limits.toml"
design = "designs/rce_top.json"

# a top layout's pins against release 1.1's top, run with --only frozen
[vars]
layout = "build/spare/rce_top/final.def"
bank_views = "build/spare/rce_bank/views"

[files]
def = "$layout"

[[macro]]
name = "fakeram_256x64"
model = ["macros/fakeram_256x64.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["macros/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["macros/fakeregfile_64x64.sv"]

[[macro]]
name = "rce_bank"
lef = "$bank_views/rce_bank.lef"
lib = { slow = "$bank_views/rce_bank_ss.lib", typical = "$bank_views/rce_bank_tt.lib", fast = "$bank_views/rce_bank_ff.lib" }

[frozen]
start = "build/eco1/rce_top/final.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "the chip is built on release 1.1's top pins"
