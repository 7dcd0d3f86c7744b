# Gaibandha-QM after the clock-jitter and aging review. A configuration cannot tighten a value that an included
# file sets, so this is a full copy of the locked limits of the level, with hold uncertainty raised to 10 ps on
# every clock and the data transition limit cut to 90 ps. Everything else must stay equal to the locked file.
kind = "block"
kit = "asap7"
cells = 140000                 # planned size at FLOWS = 1024, corrected to the synthesized netlist (138,279 cells)

[limits]
ir_drop_pct = 3.0              # static drop per rail

[routing]
top_layer = "M7"               # signals on M1 to M7
top_supply_layer = "M9"        # M8 and M9 carry power

[timing]
max_slew_ns = 0.090            # data nets; clock nets 80 ps, set in the SDC

# clocks: functional mode
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.176              # 850 MHz core
uncertainty_ns = [0.010, 0.035]

[[timing.clock]]
name = "ring_clk"
modes = ["func"]
period_ns = 5.0                # 200 MHz register ring, asynchronous to clk
uncertainty_ns = [0.010, 0.035]

# clocks: scan shift at 100 MHz
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.035]

# ports: functional mode, by interface
[[timing.port]]
name = ["ing_*"]               # ingress, north
modes = ["func"]
input_ns = [0.0, 0.530]
output_ns = [0.0, 0.530]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = ["egr_*"]               # egress commands and flow control, east
modes = ["func"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.470]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = ["ret_*"]               # pointer return, south
modes = ["func"]
input_ns = [0.0, 0.640]
output_ns = [0.0, 0.640]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = ["ring_*"]              # register ring, north, on ring_clk
modes = ["func"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = ["pt_*"]                # pass-through, west in and east out
modes = ["func"]
input_ns = [0.0, 0.590]
output_ns = [0.0, 0.590]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# scan ports in both modes, and every port in shift mode: the tester's 30% of the period
[[timing.port]]
name = ["scan_*"]
modes = ["func", "shift"]
input_pct = [0.0, 30.0]
output_pct = [0.0, 30.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 30.0]
output_pct = [0.0, 30.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# static IR drop: SRAM power as the specification estimates it
[power]
macro_mw.fakeram_256x64 = 1.5
macro_mw.fakeram7_256x32 = 1.5
macro_mw.fakeram7_2048x39 = 2.5
macro_mw.fakeram7_64x28 = 0.5

# throughput: one enqueue and one dequeue every two cycles, from the workload run
[[goal]]
figure = "bench_enqueue_per_kcycle"
min = 500

[[goal]]
figure = "bench_dequeue_per_kcycle"
min = 500

# outline fixed at RTL freeze: 189.00 x 302.40 um, 52% utilization over the core less macros and halos
[[goal]]
figure = "die_area_um2"
max = 57154
