include = "signoff/qm.limits.toml"
design = "design.json"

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
workload = "test=workload"

# the locked limits name no functional-mode port entry for the clock and reset of the core, which the
# specification drives like every other port
[[timing.port]]
name = ["clk", "rst_n"]
modes = ["func"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10
