# Two-TRP uplink precoder selector, hardened flat in ASAP7: the 1597.44 MHz speed grade
kind = "block"
kit = "asap7"

# ceiling: twice the planned 82,000 placed cells
cells = 164000

[limits]
ir_drop_pct = 3.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeram_256x64 = 1.2
macro_mw.fakeregfile_128x64 = 1.5

[timing]
max_delay_ns = 0.626001

# config clock, divided from the core clock by two (798.72 MHz)
[[timing.clock]]
name = "cfg_clk"
modes = ["func"]
period_ns = 1.252002
uncertainty_ns = [0.008, 0.020]

# core clock, 52 times the 30.72 MHz sample clock (1597.44 MHz)
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.626001
uncertainty_ns = [0.008, 0.020]

# scan shift, every clock at 100 MHz
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.020]

# channel stream from the SRS channel estimator, next to the block
[[timing.port]]
name = "ch_*"
modes = ["func"]
input_ns = [0.0, 0.270]
output_ns = [0.0, 0.270]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4.0

# results to the uplink scheduler, far away
[[timing.port]]
name = "res_*"
modes = ["func"]
input_ns = [0.0, 0.340]
output_ns = [0.0, 0.340]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4.0

# AXI4-Lite control on the config clock
[[timing.port]]
name = "s_axil_*"
modes = ["func"]
input_ns = [0.0, 0.610]
output_ns = [0.0, 0.610]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4.0

# any other port, timed as the far result stream
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.340]
output_ns = [0.0, 0.340]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4.0

# scan shift at 100 MHz
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4.0

# steady-state cycles between two UEs' results, in the bench's sustained workload
[[goal]]
figure = "bench_ue_cycles"
max = 13000

# four lanes take a UE every 6,600 cycles, two lanes every 13,000
[[goal]]
figure = "lane_cycles_per_ue"
value = "bench_ue_cycles * bench_lanes"
max = 26400

# outline at the RTL freeze: a 228.528 x 228.960 um bounding box, whose L-shaped core is sized for 63% utilization
[[goal]]
figure = "die_area_um2"
max = 52324
