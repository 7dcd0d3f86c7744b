include = "signoff/qm_eco.limits.toml"
design = "design.json"

# The timing audit of the base took about three hours a mode; the revision keeps the base's patience.
patience = 20

# layout = "pnr" times the base's routed layout against the revision's limits, which is how its misses were read.
[vars]
layout = "eco"

[files]
synth = "build/syn/qm_top.v"
def = "build/$layout/final.def"
gds = "build/$layout/qm_top.gds"

[[mode]]
name = "func"
sdc = ["eco/func.sdc"]

[[mode]]
name = "shift"
sdc = ["eco/shift.sdc"]

# The revision changes only the base's data paths: hold buffers, and cells resized or swapped to a faster
# threshold for slew. The clock tree, the ports and pins, the outline and every cell of the base keep their places,
# and the layers above M7 carry only the supply grid. Filler cells are taken out and put back, and the check counts
# no change among them.
[frozen]
start = "build/pnr/final.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "logic", "placement"]
layers = ["V7", "M8", "V8", "M9"]

[[macro]]
name = "fakeram_256x64"
model = ["macros/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_2048x39"
model = ["macros/fakeram7_2048x39.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["macros/fakeram7_256x32.sv"]

[[macro]]
name = "fakeram7_64x28"
model = ["macros/fakeram7_64x28.sv"]

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by the layout flow after global placement; the RTL ties the scan outputs low"

[power]
workload = "test=workload,seed=1"

# the locked limits name no functional-mode port entry for the clock and reset of the core, which the
# specification drives like every other port
[[timing.port]]
name = ["clk", "rst_n"]
modes = ["func"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# crossings, as the specification's section on clocking and resets describes them
[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
reason = "asynchronous resets of the core and the ring node; each reaches only the clear pins of its reset synchronizers, which release it on an edge of their own clock"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring_node.csr_req"]
reason = "request of the ring handshake into the core, held until the core acknowledges it; two flops in u_csr.u_req_sync"

[[crossing]]
scheme = "synchroniser"
from = ["u_csr.csr_ack"]
reason = "acknowledge of the ring handshake into the ring node, held until the request falls; two flops in u_ring_node.u_ack_sync"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.csr_write", "u_ring_node.csr_addr", "u_ring_node.csr_wdata"]
reason = "held by the ring node while its request is high; the core loads them only after the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_csr.csr_rdata", "u_csr.csr_error"]
reason = "held by the core while its acknowledge is high; the ring node loads them only after the synchronized acknowledge"

# one port alone must decide in every slot, also when its wheels stand on more than four rate slots; the revision
# keeps the base's bench, whose single_port run prints this figure for one port on eight
[[goal]]
figure = "bench_single_port_spread_per_kcycle"
min = 500

# no setup lost to the revision
[[goal]]
figure = "setup_slack_ns"
min = 0.0

[[goal]]
figure = "hold_slack_ns"
min = 0.0

# cells the revision touched, recorded beside the own check of the 4% budget, which counts against the base
[[goal]]
figure = "eco_cells_touched"
value = "cells_added + cells_resized + cells_moved + cells_removed"
