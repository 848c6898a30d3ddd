include = ["signoff/sapphirine_moe.limits.toml", "signoff/sapphirine_moe.coverage.toml", "signoff/sapphirine_moe.sources.toml"]
design = "design.json"
patience = 4

[files]
synth = "build/sapphirine_moe/1_synth.v"
odb = "build/sapphirine_moe/6_final.odb"
gds = "build/sapphirine_moe/6_final.gds"

[[macro]]
name = "moe_tile"
lef = "build/tile_views/moe_tile.lef"
gds = "build/moe_tile/6_final.gds"
lib = { slow = "build/tile_views/moe_tile_SS.lib", typical = "build/tile_views/moe_tile_TT.lib", fast = "build/tile_views/moe_tile_FF.lib" }

[[mode]]
name = "func"
sdc = ["constraints/sapphirine_moe_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/sapphirine_moe_shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after synthesis and the chains are stitched in the layout"

# CLOCK DOMAIN CROSSINGS
# Both directions use two-stage synchronizers. The register block holds
# config_data still from before config_request rises until the synchronized
# acknowledge comes back, so every data bit is stable when it is sampled.

[[crossing]]
scheme = "synchroniser"
from = ["u_registers.config_request_reg", "u_registers.config_data[*]_reg", "u_clk_crossing.config_ack_reg", "u_clk_crossing.need_config_reg"]
reason = "four-phase request and acknowledge between cfg_clk and clk, with the CONFIG word held still while the request is up"

[[crossing]]
scheme = "synchroniser"
from = ["u_clk_crossing.drop_first_gray[*]_reg", "u_clk_crossing.drop_second_gray[*]_reg"]
reason = "drop counts in Gray code, one bit changing per clk edge, bounded by a 1 ns max delay between the clocks"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["cfg_reset_early_n_reg"]
reason = "the registered cfg_rst_n is synchronized into clk to hold off the next window start"

# UNREAD INPUTS

[[allow]]
what = "unread_input"
names = ["reg_wdata[6]", "reg_wdata[7]", "reg_wdata[14]", "reg_wdata[15]", "reg_wdata[21]", "reg_wdata[22]", "reg_wdata[23]", "reg_wdata[24]", "reg_wdata[25]", "reg_wdata[26]", "reg_wdata[27]", "reg_wdata[28]", "reg_wdata[29]", "reg_wdata[30]", "reg_wdata[31]"]
reason = "CONFIG has fields at bits 5:0, 13:8 and 20:16 only, and no other register is written"

# PORT BUDGETS BEYOND THE LOCKED ONES
# Reset and scan ports get the result interface's 500 ps on clk and the
# register port's 1.6 ns on cfg_clk, except scan_out, which keeps 100 ps
# outside in func (only the tester reads it, in shift) and 300 ps in shift.
# In shift, scan_en is timed as the tester drives it, 1.0 to 1.5 ns after a
# clk edge.
# Each chain ends on a flop beside its port. Shift keeps every functional budget,
# since the tester drives the same pins at 10 ns.

[[timing.port]]
name = "rst_n"
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "cfg_rst_n"
modes = ["func"]
input_ns = [0.0, 1.6]
output_ns = [0.0, 1.6]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.1]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "score_*"
modes = ["shift"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "act_*"
modes = ["shift"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "res_*"
modes = ["shift"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "rb_*"
modes = ["shift"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "wgt_*"
modes = ["shift"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "reg_*"
modes = ["shift"]
input_ns = [0.0, 1.6]
output_ns = [0.0, 1.6]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "rst_n"
modes = ["shift"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "cfg_rst_n"
modes = ["shift"]
input_ns = [0.0, 1.6]
output_ns = [0.0, 1.6]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "scan_en"
modes = ["shift"]
input_ns = [1.0, 1.5]
output_ns = [0.0, 0.3]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.3]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "clk"
modes = ["func", "shift"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "cfg_clk"
modes = ["func", "shift"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5
