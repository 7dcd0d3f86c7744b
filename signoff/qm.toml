include = "signoff/qm.limits.toml"
design = "design.json"

# The timing audit searches from every port bit in turn, twice (with the path exceptions held back, then with
# them), and the block has 2,433 port bits. On the routed design of run 22 the audit of each mode took about three
# hours, in a whole run of 4 h 24 min with -j10 (runs/whole_signoff.rst); the base time-out of 20 minutes times 20
# gives it 400 minutes.
patience = 20

[files]
synth = "build/syn/qm_top.v"
def = "build/pnr/final.def"
gds = "build/pnr/qm_top.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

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

# one port alone must decide in every slot, also when its wheels stand on more than four rate slots; the single_port
# run prints this figure for one port on eight
[[goal]]
figure = "bench_single_port_spread_per_kcycle"
min = 500
