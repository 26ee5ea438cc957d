include = "signoff/rce_top_1250.limits.toml"
design = "designs/rce_top_1250_eco3.json"

# the grade's bank abstract and timing views that the top was built with
[vars]
bank_views = "build/grade1250/rce_bank/views"

[files]
synth = "build/eco3/grade/synth/synth.v"
def = "build/eco3/grade/rce_top/final.def"
gds = "build/eco3/grade/rce_top/final.gds"

# ECO 3 on the routed top: new cells on free sites, every other cell where it was, the mesh layers as they were
[frozen]
start = "build/grade1250/rce_top/final.def"
keep = ["ports", "clock_tree", "placement", "pins", "pin_order", "outline"]
layers = ["M8", "M9", "V7", "V8"]
reason = "ECO 3 adds a gate in front of each staging flop and a reset driver, and reroutes only the nets it touches"

[[mode]]
name = "func"
sdc = ["constraints/rce_top_1250.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rce_top_1250.shift.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["macros/fakeram_256x64.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["macros/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["macros/fakeregfile_64x64.sv"]

[[allow]]
what = "unread_input"
names = ["fb_data[10]", "fb_data[11]", "fb_data[23]", "fb_data[24]", "fb_data[25]", "fb_data[26]", "fb_data[27]", "fb_data[28]", "fb_data[29]", "fb_data[30]", "fb_data[31]", "fb_data[45]", "fb_data[46]", "fb_data[47]", "fb_data[48]", "fb_data[49]", "fb_data[50]", "fb_data[51]", "fb_data[52]", "fb_data[53]", "fb_data[54]", "fb_data[55]"]
reason = "the event's flow bits above FLOW_BITS, its reserved bit and the timestamp bits outside the coarse time (20:8) are ignored"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched by the layout flow"

[[macro]]
name = "rce_bank"
lef = "$bank_views/rce_bank.lef"
gds = "build/grade1250/rce_bank/final.gds"
lib = { slow = "$bank_views/rce_bank_ss.lib", typical = "$bank_views/rce_bank_tt.lib", fast = "$bank_views/rce_bank_ff.lib" }
report = "build/signoff/rce_bank_1250/report.json"

# Each bump of the integration notes, scaled to the outline, is fed as nine points on a 20 um grid
# over its 40 um pad, each moved across to the nearest full-height M9 strap of its rail.
[power]
sources.VDD = [["M9", 22.000, 14.965], ["M9", 22.000, 34.965], ["M9", 22.000, 54.965], ["M9", 40.000, 14.965], ["M9", 40.000, 34.965], ["M9", 40.000, 54.965], ["M9", 64.000, 14.965], ["M9", 64.000, 34.965], ["M9", 64.000, 54.965], ["M9", 190.000, 14.965], ["M9", 190.000, 34.965], ["M9", 190.000, 54.965], ["M9", 208.000, 14.965], ["M9", 208.000, 34.965], ["M9", 208.000, 54.965], ["M9", 232.000, 14.965], ["M9", 232.000, 34.965], ["M9", 232.000, 54.965], ["M9", 106.000, 84.895], ["M9", 106.000, 104.895], ["M9", 106.000, 124.895], ["M9", 124.000, 84.895], ["M9", 124.000, 104.895], ["M9", 124.000, 124.895], ["M9", 148.000, 84.895], ["M9", 148.000, 104.895], ["M9", 148.000, 124.895], ["M9", 274.000, 84.895], ["M9", 274.000, 104.895], ["M9", 274.000, 124.895], ["M9", 292.000, 84.895], ["M9", 292.000, 104.895], ["M9", 292.000, 124.895], ["M9", 316.000, 84.895], ["M9", 316.000, 104.895], ["M9", 316.000, 124.895]]
sources.VSS = [["M9", 103.000, 14.965], ["M9", 103.000, 34.965], ["M9", 103.000, 54.965], ["M9", 127.000, 14.965], ["M9", 127.000, 34.965], ["M9", 127.000, 54.965], ["M9", 145.000, 14.965], ["M9", 145.000, 34.965], ["M9", 145.000, 54.965], ["M9", 271.000, 14.965], ["M9", 271.000, 34.965], ["M9", 271.000, 54.965], ["M9", 295.000, 14.965], ["M9", 295.000, 34.965], ["M9", 295.000, 54.965], ["M9", 313.000, 14.965], ["M9", 313.000, 34.965], ["M9", 313.000, 54.965], ["M9", 19.000, 84.895], ["M9", 19.000, 104.895], ["M9", 19.000, 124.895], ["M9", 43.000, 84.895], ["M9", 43.000, 104.895], ["M9", 43.000, 124.895], ["M9", 61.000, 84.895], ["M9", 61.000, 104.895], ["M9", 61.000, 124.895], ["M9", 187.000, 84.895], ["M9", 187.000, 104.895], ["M9", 187.000, 124.895], ["M9", 211.000, 84.895], ["M9", 211.000, 104.895], ["M9", 211.000, 124.895], ["M9", 229.000, 84.895], ["M9", 229.000, 104.895], ["M9", 229.000, 124.895]]

# resets, each into its own two-flop synchronizer
[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_reset.u_core_sync.flops"]
modes = ["func"]
reason = "core reset pin, asserted at any time and released through its synchronizer"

[[crossing]]
scheme = "reset"
from = ["ring_rst_n"]
to = ["u_reset.u_ring_sync.flops"]
modes = ["func"]
reason = "ring reset pin, asserted at any time and released through its synchronizer"

[[crossing]]
scheme = "reset"
from = ["u_reset.core_reset_n", "u_reset.u_ring_sync.flops[1]"]
modes = ["func"]
reason = "reset status of each domain, synchronized into the other"

# ring access handshake
[[crossing]]
scheme = "synchroniser"
from = ["u_ring_node.request", "u_config.acknowledge"]
reason = "four-phase request and acknowledge, two flops on each side"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.held"]
to = ["u_config.address", "u_config.data", "u_config.write"]
reason = "address, data and direction held stable from before the request rises until the acknowledge is seen"

[[crossing]]
scheme = "qualified"
from = ["u_config.response_data", "u_config.response_error"]
to = ["u_ring_node.held", "u_ring_node.status"]
reason = "read data and error held from before the acknowledge rises until the request falls"
