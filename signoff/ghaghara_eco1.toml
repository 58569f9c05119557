include = ["signoff/ghaghara_eco1.limits.toml", "signoff/ghaghara_eco1_except.toml"]
design = "$eco/design.json"
# a flat block of about 90,000 cells with fill: every tool gets four times its default time
patience = 4

# the patched copy that make eco1-rtl writes, and the ECO's database: -D layout=8_eco1_groute judges the database
# of the global route, before the detailed route
[vars]
eco = "build/eco1"
flow = "build/flow"
layout = "8_eco1"

[files]
synth = "$eco/1_synth.v"
odb = "$eco/$layout.odb"
gds = "$eco/$layout.gds"

# The ECO keeps the released layout. Its own cells are named eco1_* and change nothing that the table keeps, nor do
# the released cells that its repair resizes in place, so the exceptions are the removed cells alone, listed by
# name in signoff/ghaghara_eco1_except.toml.
[frozen]
start = "$flow/8_eco.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
reason = "the released logic that the copied cones leave without a load is removed"

# the 711 cells of the copied cones, and a quarter more for the repair's buffers
[[goal]]
figure = "cells_added"
max = 888

[[goal]]
figure = "cells_moved"
max = 0

# the ECO's own views, committed beside the frozen design's (make eco1-views-commit)
[[rebuilt]]
committed = "views/eco1/ghaghara.lef"
built = "$eco/views/ghaghara.lef"

[[rebuilt]]
committed = "views/eco1/ghaghara_ss.lib"
built = "$eco/views/ghaghara_ss.lib"

[[rebuilt]]
committed = "views/eco1/ghaghara_ff.lib"
built = "$eco/views/ghaghara_ff.lib"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# the kit ships no usable model of these memories
[[macro]]
name = "fakeram7_128x64"
model = ["$eco/rtl/sim/fakeram7_128x64.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["$eco/rtl/sim/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["$eco/rtl/sim/fakeregfile_64x64.sv"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*", "scan_apb_*"]
stage = "layout"
reason = "scan flops replace the plain ones at the floorplan and the chains are stitched by placement; the clock gates' test pin is tied to test_mode at synthesis"

[[crossing]]
scheme = "reset"
from = ["rst_n", "presetn"]
modes = ["func"]
reason = "both resets assert asynchronously and are released through their own two-flop synchronisers"

[[crossing]]
scheme = "reset"
from = ["rst_n", "presetn"]
modes = ["shift"]
reason = "scan shift keeps the same reset synchronisers, which are not scanned"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb_bridge.req", "u_apb_regs.ack", "u_core_reset.in_reset"]
gated_by = ["u_core_reset.stretch"]
reason = "the APB request, the core acknowledge and the core reset flag each pass a two-flop synchroniser (sync2); the request's synchroniser in the core domain is cleared by the stretched core reset, a register of its own destination domain"

# unread inputs
[[allow]]
what = "unread_input"
names = ["paddr[0]", "paddr[1]"]
reason = "paddr is a byte address of 32-bit registers, and its two low bits are ignored (interface, APB)"

[[crossing]]
scheme = "qualified"
from = ["u_apb_bridge.core_write", "u_apb_bridge.core_addr", "u_apb_bridge.core_wdata"]
gated_by = ["u_apb_bridge.u_req_sync.stage2"]
reason = "the request words are held from the request until the acknowledge and taken by the core only once the synchronised request is seen"

[[crossing]]
scheme = "qualified"
from = ["u_apb_regs.ack_err", "u_apb_regs.ack_rdata"]
gated_by = ["u_apb_bridge.u_ack_sync.stage2"]
reason = "the response words are held with the acknowledge, through a core reset too, and taken by the APB side only once the synchronised acknowledge is seen"

# own checks, each shown failing on a planted bad input
# The register comparison fails when the patched netlist changes one register more than the plan lists: the data
# pin of u_apb_regs.threshold[0] is tied to its own inverted output.
[[fault]]
name = "register_outside_the_plan"
needs = ["$flow/1_synth.v", "$eco/1_synth.v"]
build = '''perl -0pi -e 's/(\\u_apb_regs\.threshold\[0\]\$_DFF_P_  \(\n    \.CLK\([^)]*\),\n    \.D\()[^)]*(\),\n    \.QN\()([^)]*)\)/$1$3$2$3)/' build/eco1/1_synth.v'''
command = "python3 scripts/eco1_diff.py build/flow/1_synth.v build/eco1/1_synth.v --expect eco/registers.txt --out build/faults/eco1_diff"
says = "changes, but is not expected to: u_apb_regs.threshold[0]"
