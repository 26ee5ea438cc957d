include = "signoff/rce_bank.limits.toml"
design = "designs/rce_bank.json"

# a bank layout's pins against release 1.1's bank, run with --only frozen
[vars]
layout = "build/spare/rce_bank/final.def"

[files]
def = "$layout"

[[macro]]
name = "fakeregfile_128x64"
model = ["macros/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["macros/fakeregfile_64x64.sv"]

[frozen]
start = "build/eco1/rce_bank/final.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "the chip is built on release 1.1's bank pins"
