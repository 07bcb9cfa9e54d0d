kind = "block"
kit = "asap7"
cells = 100000

[limits]
ir_drop_pct = 2

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw = { fakeregfile_128x64 = 3.5 }

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.941177
uncertainty_ns = [0.008, 0.028236]

[[timing.clock]]
name = "axi_clk"
modes = ["func"]
period_ns = 1.882354
uncertainty_ns = [0.008, 0.056471]

[[timing.clock]]
name = "rx_clk*"
modes = ["func"]
period_ns = 2.1875
uncertainty_ns = [0.008, 0.065625]

[[timing.clock]]
name = "scan_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.3]

[[timing.port]]
name = "rx_data*"
modes = ["func"]
input_ns = [0.12, 0.875]
against = "pin"

[[timing.port]]
name = "tx_data*"
modes = ["func"]
output_ns = [-0.03, 0.376]

[[timing.port]]
name = "tx_valid*"
modes = ["func"]
output_ns = [-0.03, 0.376]

[[timing.port]]
name = "tx_ready*"
modes = ["func"]
input_ns = [0.0, 0.424]

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.941]
output_ns = [0.0, 0.941]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4.0

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 0.941]
output_ns = [0.0, 0.941]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4.0

[[goal]]
figure = "bench_lane_block_cycles"
max = 16

[[goal]]
figure = "die_area_um2"
max = 35528
