include = "signoff/moe_tile.limits.toml"
design = "designs/moe_tile.json"

[files]
synth = "build/moe_tile/1_synth.v"
odb = "build/moe_tile/6_final.odb"
gds = "build/moe_tile/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/moe_tile_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/moe_tile_shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after synthesis and the chains are stitched in the layout"

# PORT BUDGETS
# A tile-to-tile crossing is one cycle from a flop in one tile, over a 6 um
# channel, to a flop in the next; each side keeps its share of the period
# less uncertainty. Shift keeps the same shares of its 10 ns period, except
# the ready inputs and the weight ports, whose budgets do not scale. scan_en
# comes from the tester 1.0 to 1.5 ns after a clk edge and leaves the tile
# 3 ns for its SE net.

[[timing.port]]
name = "act_out_ready"
modes = ["func"]
input_ns = [0.0, 0.26]
output_ns = [0.0, 0.72]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "drain_out_ready"
modes = ["func"]
input_ns = [0.0, 0.26]
output_ns = [0.0, 0.72]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "act_in_ready"
modes = ["func"]
input_ns = [0.0, 0.26]
output_ns = [0.0, 0.72]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "drain_in_ready"
modes = ["func"]
input_ns = [0.0, 0.26]
output_ns = [0.0, 0.72]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "act_*"
modes = ["func"]
input_ns = [0.0, 0.49]
output_ns = [0.0, 0.49]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "drain_*"
modes = ["func"]
input_ns = [0.0, 0.49]
output_ns = [0.0, 0.49]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "wgt_*"
modes = ["func"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.57]
output_ns = [0.0, 0.57]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "act_out_ready"
modes = ["shift"]
input_ns = [0.0, 0.26]
output_ns = [0.0, 9.72]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "drain_out_ready"
modes = ["shift"]
input_ns = [0.0, 0.26]
output_ns = [0.0, 9.72]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "act_in_ready"
modes = ["shift"]
input_ns = [0.0, 0.26]
output_ns = [0.0, 9.72]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "drain_in_ready"
modes = ["shift"]
input_ns = [0.0, 0.26]
output_ns = [0.0, 9.72]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "act_*"
modes = ["shift"]
input_ns = [0.0, 4.99]
output_ns = [0.0, 4.99]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "drain_*"
modes = ["shift"]
input_ns = [0.0, 4.99]
output_ns = [0.0, 4.99]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "wgt_*"
modes = ["shift"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "scan_en"
modes = ["shift"]
input_ns = [1.0, 6.97]
output_ns = [0.0, 9.57]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 9.57]
output_ns = [0.0, 9.57]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5
