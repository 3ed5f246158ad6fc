include = "signoff/tpmi_sel.limits.toml"
design = "design.json"
related_clocks = [["clk", "cfg_clk"]]
patience = 2

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]
vars = { CORE_PERIOD = "678.168" }

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]
vars = { CORE_PERIOD = "678.168" }

[vars]
layout = "build/tpmi_sel"

[files]
synth = "$layout/synth.v"
def = "$layout/final.def"
gds = "$layout/final.gds"

# own models: the kit's 256x64 model ORs writes, and its 128x64 model has the pins of a single-port RAM
[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.sv"]

[[extra_bench]]
top = "rotator_tb"
files = ["tb/rotator_tb.sv"]
plusargs = ["+test=rotator"]

[[extra_bench]]
top = "reciprocal_tb"
files = ["tb/reciprocal_tb.sv"]
plusargs = ["+test=reciprocal"]

[[extra_bench]]
top = "shift_saturate_tb"
files = ["tb/shift_saturate_tb.sv"]
plusargs = ["+test=shift_saturate"]

[[extra_bench]]
top = "axil_order_tb"
files = ["tb/axil_order_tb.sv"]
plusargs = ["+test=axil_order"]

# The lane assertions are bound into the RTL's lanes, which the design's own bench may not reach and
# a flat netlist does not have, so they run with the top bench here.
[[extra_bench]]
top = "tpmi_sel_tb"
files = ["tb/tpmi_sel_tb.sv", "tb/lane_checks.sv"]
plusargs = ["+test=directed", "+test=core_reset", "+test=min_reset +seed=3 +verilator+rand+reset+2 +verilator+seed+3"]

# The SRAM clock assertions and the column terms' comparison are bound into the memory wrappers and
# the product buffer, which a flat netlist does not have, so they run with the top bench here.
[[extra_bench]]
top = "tpmi_sel_tb"
files = ["tb/tpmi_sel_tb.sv", "tb/macro_clock_checks.sv", "tb/column_terms_checks.sv"]
plusargs = ["+test=directed", "+test=workload", "+test=core_reset", "+test=min_reset +seed=3 +verilator+rand+reset+2 +verilator+seed+3"]

# scan chains and their ports are stitched after placement
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped after the floorplan and the chains stitched after the first global placement"

# both resets enter through their own two-flop synchronizers
[[crossing]]
scheme = "reset"
from = ["rst_n", "cfg_rst_n"]
modes = ["func"]
reason = "asynchronous resets, each released through a two-flop synchronizer in its domain"

[[crossing]]
scheme = "other"
from = ["rst_n", "cfg_rst_n"]
modes = ["shift"]
reason = "scan mode bypasses the reset synchronizers, so the resets come straight from the tester"

# unreachable code
[[coverage.exclude]]
module = "log2_rom"
text = ["6'd1: begin", "6'd2: begin", "6'd3: begin", "6'd5: begin", "6'd7: begin"]
reason = "SINR 1 reads entry 0 and SINR 2 and 3 read entries 4 and 6, so no SINR addresses entries 1, 2, 3, 5 and 7"

# reserved bits
[[allow]]
what = "constant_output"
names = ["res_data[21]", "res_data[22]", "res_data[23]", "res_data[29]", "res_data[30]", "res_data[54]", "res_data[55]", "res_data[56]", "res_data[57]", "res_data[58]", "res_data[59]", "res_data[60]", "res_data[61]", "res_data[62]", "res_data[63]"]
reason = "reserved bits of the result beat, 0 by the interface"

[[allow]]
what = "unread_input"
names = ["s_axil_wdata[28]", "s_axil_wdata[29]", "s_axil_wdata[30]", "s_axil_wdata[31]"]
reason = "no register has bits above 27, so the top four data bits of a write are ignored"
